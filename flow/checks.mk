# Scan and reset simulations

ZCE_BUILD ?= build/zce
SCAN_DB ?= $(ZCE_BUILD)/final.odb
XCHECK_NETLIST ?= $(ZCE_BUILD)/synth.v

.PHONY: scan-sim reset-xcheck

# Shift through all chains of a placed or routed database
scan-sim:
	bash scripts/scan_shift_sim.sh $(SCAN_DB)

# Four-state reset of the synthesized netlist
reset-xcheck: $(XCHECK_NETLIST)
	bash scripts/reset_xcheck.sh $(XCHECK_NETLIST)
