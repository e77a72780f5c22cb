Release run from a clean checkout
=================================

This record covers run 21, the whole flow from a clean checkout and its sign-off. It is the first run that takes the leaf buffers of commit cfb96b9 through routing. Timing is in ps.

How the run was made
--------------------

The run cloned commit 39f4f5b into a new folder, with its ``build`` link pointing at an empty folder. It ran at the pinned thread counts, 8 for the stages and 14 for detailed routing, with nothing else heavy beside it. It ran as ``make`` calls in the same checkout:

#. ``make route``: synthesis to the first detailed route, 94.3 minutes.
#. ``make final``: the post-route repair, the threshold-voltage touch-up and the finish, 120.1 minutes.
#. A fast-forward to commit 05fec83, then ``ZCE_SIGNOFF_RECORD=1 ZCE_SIGNOFF_RELEASE=1 make signoff``. Commit 05fec83 adds ``make swap-selftest`` and changes no input of any stage, and ``make -q final`` found every stage up to date. ``make signoff`` therefore rebuilt nothing and ran the project's checks. Its ``signoff run`` stopped at once with "SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own". The record and the release bars must go in separate runs, and ``scripts/signoff_all.sh`` now says so and stops before it builds anything when both are set.
#. A fast-forward to commit 4d7043e, which changes only that script, the README and ``signoff/pending``, then ``signoff run signoff/zce.toml -j 12 --record`` by hand, beside the project's checks of step 3.

The release bars were not applied: the release run compares the figures with the record that this run wrote, and it has misses.

The run time to the GDS was 214.4 minutes. The sign-off command took 85.2 minutes and the project's checks 36.6 minutes beside it, so a whole ``make signoff`` comes to about 5.0 hours at the pinned thread counts.

Stages
------

====================================  ========  ====================================================================
Stage                                 Minutes   Result
====================================  ========  ====================================================================
synthesis                             1.0       94,548 cells
floorplan, scan swap, power grid      0.2
global placement                      17.0
placement                             3.5       WNS +1.74, TNS 0 (placement parasitics, ideal clocks)
clock trees                           11.8      113 far leaf flops, 38 leaf buffer copies, 4 moves; WNS -6.6, TNS -22.8, hold +8.1; 3,076 hold buffers
global route                          11.0      WNS -219.9, TNS -43,456.0, hold -1.1; no overflow
repair stage                          29.8      WNS -25.4, TNS -97.9, hold +8.7; no overflow
first detailed route                  19.9      39,422 router violations after its one iteration (19.5 minutes)
post-route repair                     108.3     see below
threshold-voltage touch-up            5.3       1 swap (``_155084_``, AO32x1 from LVT to SLVT); setup +1.1 to +2.9
finish                                6.5       226,793 fillers; GDS, DEF and database
====================================  ========  ====================================================================

Placement and the tree stage repeat run 16's placement and the 40 um trial of *Leaf buffers at the tree stage, the repair without clock splits, and a threshold-voltage touch-up* exactly: 113 far flops, 38 copies, 4 moves, -6.6 and +8.1. The global route and the repair stage come out better than that trial, which ran at 3 threads: -219.9 against -257.4, and -25.4 against -38.5.

The post-route repair:

==========================================  ==================================================================
Step                                        Result
==========================================  ==================================================================
splits on the extracted routes              143 signal nets
``repair_design`` at SS                     23 buffers on 26 nets, 2 cells resized
``repair_timing -setup``, 12 ps margin      22 cells resized (16 of them by threshold voltage)
``repair_timing -hold``, 10 ps margin       3,152 hold buffers
legalization                                4,172 cells new, moved or resized, the rest locked
detailed route of all 109,497 nets          0 violations after 51 iterations, 102.1 minutes at 14 threads, 39.9 GB peak
==========================================  ==================================================================

The repair's own report::

    before
      slow: setup -6.1 ps, hold -2.0 ps
      fast: setup 182.2 ps, hold -24.2 ps
      endpoints failing at either corner: setup 3, hold 636
    after
      slow: setup 1.1 ps, hold 15.8 ps
      fast: setup 182.7 ps, hold 3.6 ps
      endpoints failing at either corner: setup 0, hold 0

Router violations fell from 49,564 after the first iteration to 6,275, 4,532, 272 and 43, then stayed between 2 and 14 for some 40 iterations before reaching 0. On the flow's estimate one pin, ``_101974_/Y``, read 339.4 ps of slew at SS against 320 ps after the repair. The touch-up stopped after one swap, at +2.9 ps, because the worst path then ended at ``gen_link[0].u_link_ingress.u_head_gate.u_icg/ENA`` with no cell left to swap.

Clock slew at TT
----------------

Before the sign-off, a study script outside the repository timed every clock pin of ``final.odb`` with ``final.spef`` at TT. On run 20's database it gives the same 118.5 ps at ``gen_link[0].u_link_ingress.head_entry[130]`` as run 20's sign-off. On run 21 the worst flop clock pin reads 57.2 ps (``u_completion_queue.gen_record[17].record[75]``), and no flop is over 60 ps. The four link 0 flops and the eight bank 14 flops of run 20 are under 55 ps. The clock-slew row was therefore taken off ``signoff/pending`` before the sign-off run.

The same script reads the clock pins of integrated clock gates, which the sign-off's clock-pin count leaves out (it counts 23,564 register clock pins). Some of them are over 60 ps at TT in both runs:

=====================================================  ======  ======
Clock gate                                             run 20  run 21
=====================================================  ======  ======
``gen_drain[1].u_drain.u_input_gate``                  144.8   153.2
``u_completion_queue.gen_record[36].u_gate``           105.6   110.9
``u_completion_queue.gen_record[10].u_gate``           100.2   108.4
``u_completion_queue.gen_record[12].u_gate``           99.1    107.2
``u_completion_queue.gen_record[8].u_gate``            98.6    107.2
``gen_drain[0].u_drain.gen_entry`` gates               80.5 to 86.1  61.3 to 61.5 on three, the rest under 55
``gen_link[1].u_link_ingress.gen_entry`` gates         59.8 to 60.9  60.8 to 61.9
=====================================================  ======  ======

The leaf-buffer copies of cfb96b9 group flops only, so a clock gate far from its leaf buffer keeps its long wire. These pins are not in the sign-off's figure. They stay listed as an open item.

Sign-off
--------

``signoff run signoff/zce.toml -j 12 --record`` on commit 4d7043e, on this build, took 85.2 minutes and ended::

    SIGNOFF FAIL zce (not signed off): 26 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================  ==========================================  ==========================================
Check                              Run 20                                       Run 21
=================================  ==========================================  ==========================================
setup at SS, ``func``              +2.7                                         -15.4, ``desc_tvalid`` to ``u_desc_parser.beats[1][54]``, 10 of 49,696 endpoints (92.9 in all)
setup at TT / FF, ``func``         not recorded                                 +114.7 / +167.9
hold at SS / TT / FF, ``func``     +14.8 / +10.8 / +4.5                         +14.9 / +12.1 / +3.6
hold at SS / TT / FF, ``shift``    +10.2 / +8.1 / +4.5                          -12.1 / -3.3 / -1.3, ``s_axil_wdata`` to ``u_regs.access_write_data``, 5 / 4 / 1 of 73,398 endpoints
slew                               none over the limit                          ``_101974_/Y`` 339.4 ps at SS against 320 ps, in both modes; none at TT and FF
clock slew at TT                   118.47 ps on 12 of 23,564 pins               57.23 ps, 0 of 23,564 pins over
routing                            0 violations, 0 shorts, 0 opens              0 violations, 0 shorts, 0 of 113,777 nets open
DRC                                none beyond the stock rules                  deck passes (258 rules)
LVS                                clean                                        clean (7 of 7 items)
static IR drop (estimates)         2.11% on VDD, 2.81% on VSS                   2.22% on VDD, 2.88% on VSS, at 168.4 mW
=================================  ==========================================  ==========================================

The run wrote its 18 figures to ``runs/signoff.csv``, which is committed, and the clock-slew row stays off ``signoff/pending``. The three misses are new in ``signoff/pending``, with their figures and causes.

- **Setup on the input ports.** The flow's post-route repair and touch-up read +1.1 and +2.9 ps. A study session outside the repository read ``final.odb``, then ``final.spef``, then the constraints, at SS only, as the sign-off's session does, and gave the same -15.45 ps at ``u_desc_parser.beats[1][54]``. The flow's stages read the constraints before the parasitics, with SS and FF loaded, so ``at_mean_arrival`` picks another reference register for the input ports. The sign-off's is ``u_completion_queue.gen_record[5].record[28]``, whose clock arrives at 464.7 ps, against 401.0 ps at the capture flop. The ten paths share a front of LVT cells: the input buffer, a NAND2x1, a NOR2x1 and a BUFx2 with 28 loads at 186 ps slew. The touch-up can swap them to SLVT once it times the ports as the sign-off does.
- **Hold in shift mode.** In ``shift`` the lite registers take ``core_clk`` through the 18 lite delay buffers. The leaf buffer copy that the tree stage gave ``u_regs.access_write_data[2]`` (``clock_leaf_buffer_5``) adds 28.7 ps to its capture clock. The input delay of ``s_axil_wdata`` counts from a register of the core tree. The post-route repair times ``func`` only, where these paths hold at +14.9 ps, so no stage repairs hold in ``shift``. Placement forbids the RVT flavour, so the touch-up cannot slow a cell down without moving a wire.
- **Slew.** ``_101974_`` is an INVx1 that drives bank 8's SRAM pin ``wd_in[122]``. The post-route repair met slew before it routed every net again. Its own report after that route names this pin at 339.4 ps, and no later stage repairs slew.

The project's checks
--------------------

``make signoff`` ran the project's checks beside the sign-off command, on this build (36.6 minutes). Its summary printed FAIL for ``signoff`` only, because of the refused option pair, and PASS for every other check:

- the floorplan check: 16 scan chains of 87 to 1,565 flops, the lite_clk flops alone in chain 15
- the scan shift simulation: all 16 chains shift (164 s)
- the reset X-check: all 20 control outputs known after reset
- the SLVT share: 2,147 of 111,933 standard cells, 1.92%
- the port clocks: 10 groups, skew 11.8 to 39.6 ps
- the per-bank slack: worst request setup at SS +87.4 ps (bank 15), request hold at FF +4.4 ps (bank 14, at the SRAM pins, an estimate), return setup at SS +84.2 ps and return hold at FF +9.0 ps (bank 14)
- the figure self-tests and the touch-up's self-test (each of its three faults stopped it, on this build's database)
- the drain latency: 6 cycles from every bank on the RTL and on the netlist, and its self-test
- the hand-off and its self-test; its IR report reads 2.19% on VDD and 2.81% on VSS of 0.63 V at 101.0 mW with the workload activity (estimates)

Before the sign-off, the layout picture of the README was drawn from this run's GDS by ``scripts/layout_picture.py``.

Other checks of this session
----------------------------

- ``make swap-selftest`` (commit 05fec83) ran on run 20's repaired database (run 19's routes). Each of the touch-up's three checks stopped the stage on its fault, and no database was written:

  - another drive strength: ``_154158_`` to OR3x2_ASAP7_75t_SL, stopped with "which is not a flavour of the same cell";
  - a deleted tap cell: stopped with "the swap removed instances";
  - a net without wires (``_000000_``): stopped with "1 connected nets have no wires after the swaps".

- CI test 21: ``.ci/run`` on a clean clone of 05fec83 passed 10 of 10 checks in 19.6 minutes at 6 threads, beside this run's placement.
- CI test 22: ``.ci/run`` on a clean clone of bf60f20 passed 10 of 10 checks in 18.0 minutes at 6 threads.
- ``make swap-selftest`` ran again with the touch-up of fcd3daa on run 21's repaired database, and each of the three faults stopped the stage with its check's message.

The touch-up after this run
---------------------------

``flow/vtswap.tcl`` now reads the parasitics before the constraints. After the setup swaps it swaps the driver of each pin over the slew limit at SS to its SLVT flavour, and it reports the pins left over the limit. It ran on run 21's repaired database (``8_eco.odb`` and ``8_eco.spef``) in a scratch folder at 4 threads::

    before
      slow: setup -17.1 ps, hold 14.9 ps
      fast: setup 167.9 ps, hold 2.9 ps
      endpoints failing at either corner: setup 10, hold 0
    after 7 swaps
      slow: setup 2.9 ps, hold 14.9 ps
      fast: setup 167.9 ps, hold 2.9 ps
      endpoints failing at either corner: setup 0, hold 0

It now sees the ten ``desc_tvalid`` endpoints. It swapped six cells on those paths and the worst path after them to SLVT: ``place13264`` (BUFx2), ``_132808_``, ``_132826_``, ``_149957_``, ``_155084_`` and ``_155087_``. It also swapped ``_101974_`` (INVx1) for its slew, and 0 pins were left over the limit at SS. The worst path then ended at ``gen_link[0].u_link_ingress.u_head_gate.u_icg/ENA``, with no cell left to swap. These are the stage's own figures, with SS and FF in one session. The result has not run through the finish or sign-off. Hold in ``shift`` is not in the stage's view.

One earlier try of this test stopped with "invalid command name", because the script was edited while OpenROAD read it. It was run again unchanged.

Next run
--------

Hold in ``shift`` needs a repair that times that mode. Then the touch-up, the finish, a recorded sign-off and the release run follow on run 21's repaired database.
