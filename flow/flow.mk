# ZCE physical flow

DESIGN_JSON ?= design.json
NUM_BANKS ?= 16
ZCE_THREADS ?= 8
ZCE_ROUTE_THREADS ?= 14
ZCE_BUILD ?= build/zce
FLOW_DIR := flow
OPENROAD ?= openroad
YOSYS ?= yosys
PYTHON ?= python3

export ZCE_BUILD NUM_BANKS FLOW_HOME ZCE_THREADS ZCE_ROUTE_THREADS

design_field = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]] or []))' $(DESIGN_JSON) $(1))
DESIGN_FILES = $(call design_field,files)
SDC_FILES := constraints/zce_func.sdc constraints/zce_shift.sdc constraints/zce_scan.sdc

# Run-time copies of the slow Liberty, unpacked once
LIB_SOURCES := $(wildcard $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_, \
  $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,$(group)_$(vt)_SS_nldm_*.lib*))))
LIB_COPIES := $(patsubst %.gz,%,$(addprefix $(ZCE_BUILD)/lib/,$(notdir $(LIB_SOURCES))))

.PHONY: synth floorplan scan pdn gplace place clean-zce

synth: $(ZCE_BUILD)/synth.v
floorplan: $(ZCE_BUILD)/2_floorplan.odb
scan: $(ZCE_BUILD)/3_scan.odb
pdn: $(ZCE_BUILD)/4_pdn.odb
gplace: $(ZCE_BUILD)/5_1_gplace.odb
place: $(ZCE_BUILD)/5_place.odb

$(ZCE_BUILD)/lib/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

$(ZCE_BUILD)/lib/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib
	@mkdir -p $(@D)
	cp $< $@

$(ZCE_BUILD)/synth.v: $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/config.tcl $(DESIGN_JSON) $(DESIGN_FILES) $(LIB_COPIES)
	@if [ -z "$(DESIGN_FILES)" ]; then echo "no RTL files in $(DESIGN_JSON)"; exit 1; fi
	DESIGN_FILES="$(DESIGN_FILES)" $(YOSYS) -q -l $(ZCE_BUILD)/1_synth.log -c $<

$(ZCE_BUILD)/2_floorplan.odb: $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/config.tcl $(ZCE_BUILD)/synth.v $(SDC_FILES)
	$(OPENROAD) -no_init -exit -threads $(ZCE_THREADS) -log $(ZCE_BUILD)/2_floorplan.log $<

$(ZCE_BUILD)/3_scan.odb: $(FLOW_DIR)/scan.tcl $(FLOW_DIR)/config.tcl $(ZCE_BUILD)/2_floorplan.odb
	$(OPENROAD) -no_init -exit -threads $(ZCE_THREADS) -log $(ZCE_BUILD)/3_scan.log $<

$(ZCE_BUILD)/4_pdn.odb: $(FLOW_DIR)/pdn.tcl $(FLOW_DIR)/config.tcl $(ZCE_BUILD)/3_scan.odb
	$(OPENROAD) -no_init -exit -threads $(ZCE_THREADS) -log $(ZCE_BUILD)/4_pdn.log $<

$(ZCE_BUILD)/5_1_gplace.odb: $(FLOW_DIR)/gplace.tcl $(FLOW_DIR)/scan_enable.tcl $(FLOW_DIR)/config.tcl $(ZCE_BUILD)/4_pdn.odb $(SDC_FILES)
	$(OPENROAD) -no_init -exit -threads $(ZCE_THREADS) -log $(ZCE_BUILD)/5_1_gplace.log $<

$(ZCE_BUILD)/5_place.odb: $(FLOW_DIR)/place.tcl $(FLOW_DIR)/scan_enable.tcl $(FLOW_DIR)/config.tcl $(ZCE_BUILD)/5_1_gplace.odb $(SDC_FILES)
	$(OPENROAD) -no_init -exit -threads $(ZCE_THREADS) -log $(ZCE_BUILD)/5_place.log $<

clean-zce:
	rm -rf $(ZCE_BUILD)

# Clock tree, routing and finishing
.PHONY: cts groute grepair route eco swap final

cts: $(ZCE_BUILD)/6_cts.odb
groute: $(ZCE_BUILD)/7_groute.odb
grepair: $(ZCE_BUILD)/7_repair.odb
route: $(ZCE_BUILD)/8_route.odb
eco: $(ZCE_BUILD)/8_eco.odb
swap: $(ZCE_BUILD)/8_swap.odb
final: $(ZCE_BUILD)/final.odb $(ZCE_BUILD)/final.gds

$(ZCE_BUILD)/6_cts.odb: $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/scan_enable.tcl $(FLOW_DIR)/config.tcl $(ZCE_BUILD)/5_place.odb $(SDC_FILES)
	$(OPENROAD) -no_init -exit -threads $(ZCE_THREADS) -log $(ZCE_BUILD)/6_cts.log $<

$(ZCE_BUILD)/7_groute.odb: $(FLOW_DIR)/groute.tcl $(FLOW_DIR)/scan_enable.tcl $(FLOW_DIR)/config.tcl $(ZCE_BUILD)/6_cts.odb $(SDC_FILES)
	$(OPENROAD) -no_init -exit -threads $(ZCE_THREADS) -log $(ZCE_BUILD)/7_groute.log $<

# The repair stage runs in two sessions: the first repair window and the
# full route, then the final rounds
$(ZCE_BUILD)/7_repair_route.odb: $(FLOW_DIR)/grepair.tcl $(FLOW_DIR)/grepair_setup.tcl $(FLOW_DIR)/scan_enable.tcl $(FLOW_DIR)/config.tcl $(ZCE_BUILD)/7_groute.odb $(SDC_FILES)
	$(OPENROAD) -no_init -exit -threads $(ZCE_THREADS) -log $(ZCE_BUILD)/7_repair_route.log $<

$(ZCE_BUILD)/7_repair.odb: $(FLOW_DIR)/grepair_final.tcl $(FLOW_DIR)/grepair_setup.tcl $(FLOW_DIR)/scan_enable.tcl $(FLOW_DIR)/config.tcl $(ZCE_BUILD)/7_repair_route.odb $(SDC_FILES)
	$(OPENROAD) -no_init -exit -threads $(ZCE_THREADS) -log $(ZCE_BUILD)/7_repair.log $<

$(ZCE_BUILD)/8_route.odb: $(FLOW_DIR)/droute.tcl $(FLOW_DIR)/config.tcl $(ZCE_BUILD)/7_repair.odb
	$(OPENROAD) -no_init -exit -threads $(ZCE_ROUTE_THREADS) -log $(ZCE_BUILD)/8_route.log $<

# Post-route repair at SS and FF together
FAST_LIB_COPIES := $(subst _SS_nldm_,_FF_nldm_,$(LIB_COPIES))

$(ZCE_BUILD)/8_eco.odb: $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/split_nets.tcl $(FLOW_DIR)/scan_enable.tcl $(FLOW_DIR)/config.tcl $(ZCE_BUILD)/8_route.odb $(SDC_FILES) $(LIB_COPIES) $(FAST_LIB_COPIES)
	$(OPENROAD) -no_init -exit -threads $(ZCE_ROUTE_THREADS) -log $(ZCE_BUILD)/8_eco.log $<

# Setup touch-up by threshold-voltage swaps on the routed database
$(ZCE_BUILD)/8_swap.odb: $(FLOW_DIR)/vtswap.tcl $(FLOW_DIR)/scan_enable.tcl $(FLOW_DIR)/config.tcl $(ZCE_BUILD)/8_eco.odb $(SDC_FILES) $(LIB_COPIES) $(FAST_LIB_COPIES)
	$(OPENROAD) -no_init -exit -threads $(ZCE_THREADS) -log $(ZCE_BUILD)/8_swap.log $<

# Run the touch-up once for each fault that its checks must catch
# Each case runs in a scratch folder with links to the repaired database,
# its parasitics and the Liberty copies, and must stop with its message.
SWAP_SELF_TEST := $(ZCE_BUILD)/swap_selftest
.PHONY: swap-selftest
swap-selftest: $(ZCE_BUILD)/8_eco.odb $(LIB_COPIES) $(FAST_LIB_COPIES)
	@failed=0; \
	for case in "flavour:which is not a flavour of the same cell" \
	            "instance:the swap removed instances" \
	            "wire:connected nets have no wires after the swaps"; do \
	    fault=$${case%%:*}; expect=$${case#*:}; dir=$(SWAP_SELF_TEST)/$$fault; \
	    rm -rf $$dir; mkdir -p $$dir; \
	    ln -s $(abspath $(ZCE_BUILD))/8_eco.odb $(abspath $(ZCE_BUILD))/8_eco.spef $(abspath $(ZCE_BUILD))/lib $$dir/; \
	    echo "=== $$fault (must fail)"; \
	    if ZCE_BUILD=$$dir ZCE_SWAP_FAULT=$$fault $(OPENROAD) -no_init -exit -threads $(ZCE_THREADS) \
	        -log $$dir/8_swap.log scripts/vtswap_selftest.tcl > $$dir/run.log 2>&1; then \
	        echo "FAIL  $$fault: the touch-up passed its bad input, log $$dir/run.log"; failed=1; \
	    elif grep -q -- "$$expect" $$dir/run.log; then \
	        echo "PASS  $$fault: $$(grep -m 1 'self-test:' $$dir/run.log); stopped with: $$(grep -m 1 -- "$$expect" $$dir/run.log)"; \
	    else \
	        tail -n 5 $$dir/run.log; \
	        echo "FAIL  $$fault: the touch-up stopped without '$$expect', log $$dir/run.log"; failed=1; \
	    fi; \
	    test ! -e $$dir/8_swap.odb || { echo "FAIL  $$fault: the touch-up wrote a database"; failed=1; }; \
	done; \
	if [ $$failed -ne 0 ]; then echo "FAIL  swap self-test"; exit 1; fi; \
	echo "PASS  swap self-test: each check stops the touch-up on its fault"

# finish.tcl writes the database, the DEF and the GDS in one run
$(ZCE_BUILD)/final.odb $(ZCE_BUILD)/final.gds &: $(FLOW_DIR)/finish.tcl $(FLOW_DIR)/gds.py $(FLOW_DIR)/config.tcl $(ZCE_BUILD)/8_swap.odb $(SDC_FILES)
	$(OPENROAD) -no_init -exit -threads $(ZCE_THREADS) -log $(ZCE_BUILD)/9_finish.log $<
