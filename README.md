# Zapateado-ZCE

Zapateado-ZCE is the zone copy engine of a ZNS NVMe SSD controller. It executes NVMe Simple Copy commands and host zone appends into zoned namespaces: it reserves a contiguous destination range for each command in a 256-zone table, reads copy data from the flash back end over four out-of-order credit links, stages every 4 KB block in 16 SRAM banks, and drains finished blocks on two AXI4-Stream ports in write-pointer order, checking each block's CRC-16 guard and rewriting its reference tag. It is one flat ASAP7 block, `zce` (top module `zce_top`), with a 943 ps core clock (constrained at 941.6 ps), about 50,000 cells and 20 SRAM macros.

The interface is specified in [doc/interface.rst](doc/interface.rst), the design in [doc/specification.rst](doc/specification.rst), and integration in [doc/integration.rst](doc/integration.rst).

No layout picture yet: the design has not been placed.

## Status

The design is not signed off. The RTL and testbench are in place, but the bench does not build under the sign-off Verilator flags yet (listed in `tb/pending`), and the flow has not yet taken the design through placement, so no layout, timing or power figure exists.

## Targets and measured results

| target | specification | measured | commit and run |
|---|---|---|---|
| Core clock | 943 ps (1.06 GHz) at SS, 0.63 V, 100 C | not measured | |
| Setup / hold uncertainty | 28 ps / 8 ps | in the constraints | |
| Port budgets | as doc/integration.rst | not measured | |
| Outline | 1.6:1, long edge south, 52% starting utilization | not measured | |
| Signal layers | M1 to M7, power M8 and M9 | not measured | |
| SLVT share | at most 25% of cells | not measured | |
| Static IR drop | within 3% per rail | not measured | |
| Drain read latency | at most 8 cycles, equal for every bank | not measured | |
| Drain throughput | 257 cycles per block per port | not measured | |
| Back-to-back same-zone reservations | consecutive cycles | not measured | |
| Cells | about 50,000 (limit 100,000) | not measured | |

## Tools

The project needs the machine's `signoff` command, which is the sign-off (only SIGNOFF PASS signs the design off), and Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog and KLayout with the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`). `make model` also needs Debian's `rumur`.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model tests and `signoff run --only lock,design,bench`; mutants, coverage and the flow checks are not in CI yet |
| `make model-test` | the reference model's unit tests |
| `make bench` | every run of the top-level testbench in Verilator |
| `make model` | the Murphi protocol and pipeline models (outside CI) |
| `make place` | synthesis, floorplan, power grid and placement into `build/zce/` |
| `make signoff` | every stage to GDS, then `signoff run signoff/zce.toml` |

`build/` holds every result and is never committed.
