# ZCE hand-off views

ZCE_BUILD ?= build/zce
FLOW_DIR ?= flow
OPENROAD ?= openroad
HANDOFF_THREADS ?= 8
HANDOFF := $(ZCE_BUILD)/handoff

# Parasitics of the SPEF and the models
# Leave this at extracted for delivery. The setting placement estimates them
# on a clock tree or placement database during development only.
HANDOFF_PARASITICS ?= extracted
ifeq ($(filter extracted placement,$(HANDOFF_PARASITICS)),)
$(error HANDOFF_PARASITICS is '$(HANDOFF_PARASITICS)', expected extracted or placement)
endif

export ZCE_BUILD FLOW_HOME HANDOFF_PARASITICS

HANDOFF_VIEWS := $(addprefix $(HANDOFF)/,zce_top.gds zce_top.lef zce_top_slow.lib zce_top_fast.lib \
  zce_top.v zce_top.spef zce_func.sdc zce_shift.sdc zce_scan.sdc zce_top_pins.csv zce_top_scan_chains.csv \
  zce_top_ir.txt)

.PHONY: handoff handoff-selftest pin-order

handoff: $(HANDOFF_VIEWS)
	$(OPENROAD) -no_init -exit -threads 1 -log $(ZCE_BUILD)/10_handoff_check.log $(FLOW_DIR)/handoff_check.tcl

# Run-time copies of the slow and fast Liberty, unpacked once
# The fast corner takes the FF files of the flavours and dates that the flow
# reads at SS.
HANDOFF_SLOW_SOURCES := $(wildcard $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_, \
  $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,$(group)_$(vt)_SS_nldm_*.lib*))))
HANDOFF_SLOW_LIBS := $(patsubst %.gz,%,$(addprefix $(ZCE_BUILD)/lib/,$(notdir $(HANDOFF_SLOW_SOURCES))))
HANDOFF_FAST_LIBS := $(subst _SS_nldm_,_FF_nldm_,$(HANDOFF_SLOW_LIBS))

$(ZCE_BUILD)/lib/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

$(ZCE_BUILD)/lib/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	@mkdir -p $(@D)
	cp $< $@

# Record the parasitics setting
# The file changes only with the setting, so that switching it remakes the
# SPEF and the models and an estimated SPEF is never left for delivery.
HANDOFF_SETTING := $(ZCE_BUILD)/handoff_model/parasitics.txt
ifneq ($(filter handoff handoff-selftest,$(MAKECMDGOALS)),)
$(shell mkdir -p $(dir $(HANDOFF_SETTING)) && [ "$$(cat $(HANDOFF_SETTING) 2> /dev/null)" = "$(HANDOFF_PARASITICS)" ] \
  || echo $(HANDOFF_PARASITICS) > $(HANDOFF_SETTING))
endif

$(HANDOFF_SETTING):
	@mkdir -p $(@D)
	echo $(HANDOFF_PARASITICS) > $@

# Write the abstract, the netlist, the pin order and the scan chains
# With placement parasitics the same session writes the estimated SPEF.
HANDOFF_SESSION := $(HANDOFF)/zce_top.lef $(HANDOFF)/zce_top.v $(HANDOFF)/zce_top_pins.csv \
  $(HANDOFF)/zce_top_scan_chains.csv
ifeq ($(HANDOFF_PARASITICS),placement)
HANDOFF_SESSION += $(HANDOFF)/zce_top.spef
$(HANDOFF_SESSION): $(HANDOFF_SLOW_LIBS) $(HANDOFF_SETTING)
else
$(HANDOFF)/zce_top.spef: $(ZCE_BUILD)/final.spef $(HANDOFF_SETTING)
	@mkdir -p $(@D)
	cp $< $@
endif

$(HANDOFF_SESSION) &: $(FLOW_DIR)/handoff.tcl $(FLOW_DIR)/config.tcl $(ZCE_BUILD)/final.odb
	@mkdir -p $(HANDOFF)
	$(OPENROAD) -no_init -exit -threads $(HANDOFF_THREADS) -log $(ZCE_BUILD)/10_handoff.log $<

# Write one timing model per session
# With both corners in one session the fast model gets the slow corner's
# clock-to-output delays.
$(HANDOFF)/zce_top_slow.lib: $(HANDOFF_SLOW_LIBS)
$(HANDOFF)/zce_top_fast.lib: $(HANDOFF_SLOW_LIBS) $(HANDOFF_FAST_LIBS)

$(HANDOFF)/zce_top_%.lib: $(FLOW_DIR)/handoff_model.tcl $(FLOW_DIR)/config.tcl $(ZCE_BUILD)/final.odb \
    $(HANDOFF)/zce_top.spef constraints/zce_func.sdc constraints/zce_scan.sdc
	ZCE_CORNER=$* $(OPENROAD) -no_init -exit -threads $(HANDOFF_THREADS) -log $(ZCE_BUILD)/10_handoff_$*.log $<

# Simulate the workload on the hand-off netlist
# The run writes a VCD of the design under test and a summary beside it,
# and the IR analysis takes its logic activity from them.
ACTIVITY_DIR := $(ZCE_BUILD)/activity
HANDOFF_ACTIVITY := $(ACTIVITY_DIR)/workload.vcd

.PHONY: workload-activity

workload-activity: $(HANDOFF_ACTIVITY)

$(HANDOFF_ACTIVITY): scripts/workload_activity.sh scripts/cell_models.py tb/activity_bench.sv tb/zce_tb.sv \
    tb/zce_tb_pkg.sv tb/models/fakeram7_128x64.sv $(HANDOFF)/zce_top.v
	bash scripts/workload_activity.sh $(HANDOFF)/zce_top.v $(ACTIVITY_DIR)

# Analyse the static IR drop of both nets
# The finishing stage takes the macros' Liberty power, so the hand-off runs
# its own analysis with the locked macro powers.
$(HANDOFF)/zce_top_ir.txt: $(FLOW_DIR)/handoff_ir.tcl $(FLOW_DIR)/config.tcl $(ZCE_BUILD)/final.odb \
    $(HANDOFF)/zce_top.spef signoff/zce.limits.toml constraints/zce_func.sdc constraints/zce_scan.sdc \
    $(HANDOFF_SLOW_LIBS) $(HANDOFF_ACTIVITY)
	$(OPENROAD) -no_init -exit -threads $(HANDOFF_THREADS) -log $(ZCE_BUILD)/10_handoff_ir.log $<

# Copy the layout and the constraints
$(HANDOFF)/zce_top.gds: $(ZCE_BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# Write the pin order table of the documents
# The table is committed, so it is rewritten only on request, and the check
# of the hand-off fails once it no longer agrees with the pin order view.
PIN_ORDER_TABLE ?= doc/pin_order.csv

pin-order: $(ZCE_BUILD)/final.odb
	PIN_ORDER_DB=$< PIN_ORDER_TABLE=$(PIN_ORDER_TABLE) $(OPENROAD) -no_init -exit -threads 1 scripts/pin_order.tcl

# Run the check once on a broken copy of the hand-off
# The copy links every view and the case replaces a few of them, writes a
# moved pin into a copy of the pin order table and cuts a scan chain in a
# copy of the database, so the check must report exactly the failures that
# the case lists.
HANDOFF_BAD := $(ZCE_BUILD)/handoff_bad

handoff-selftest: $(HANDOFF_VIEWS)
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)
	ln -s $(abspath $(HANDOFF_VIEWS)) $(HANDOFF_BAD)/
	HANDOFF_DIR=$(HANDOFF_BAD) $(OPENROAD) -no_init -exit -threads 1 tests/cases/handoff_bad_views.tcl
	HANDOFF_DIR=$(HANDOFF_BAD) HANDOFF_DATABASE=$(HANDOFF_BAD)/final.odb HANDOFF_PIN_TABLE=$(HANDOFF_BAD)/pin_order.csv \
	  $(OPENROAD) -no_init -exit -threads 1 $(FLOW_DIR)/handoff_check.tcl \
	  > $(HANDOFF_BAD)/check.log 2>&1; status=$$?; cat $(HANDOFF_BAD)/check.log; \
	if [ $$status -eq 0 ]; then echo "FAIL  the check passed a broken hand-off"; exit 1; fi
	@while read -r pattern; do \
	  grep -Eq "$$pattern" $(HANDOFF_BAD)/check.log || { echo "FAIL  the check did not report: $$pattern"; exit 1; }; \
	done < $(HANDOFF_BAD)/expected_failures.txt
	@expected=$$(wc -l < $(HANDOFF_BAD)/expected_failures.txt); found=$$(grep -c '^FAIL' $(HANDOFF_BAD)/check.log); \
	if [ $$found -ne $$expected ]; then echo "FAIL  the check reported $$found failures, the case expects $$expected"; exit 1; fi
	@echo "handoff self-test: the check failed the broken hand-off as expected"
