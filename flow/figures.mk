# Own figures that the sign-off command does not measure

ZCE_BUILD ?= build/zce
PYTHON ?= python3
PYTHON_EXE ?= python3
FIGURES_DEF ?= $(ZCE_BUILD)/final.def
FIGURES_DB ?= $(ZCE_BUILD)/final.odb
FIGURES_SPEF ?= $(ZCE_BUILD)/final.spef
# --placement-parasitics times a database without extraction, for development
# only. Its figures are not extracted and not sign-off figures.
FIGURES_OPTIONS ?=
FIGURES_SELF_TEST = $(ZCE_BUILD)/reports/figures_self_test

.PHONY: slvt port-clocks bank-slack figures-self-test layout-picture

# SLVT share of the standard cells, at most 25%
slvt:
	$(PYTHON) scripts/check_slvt.py $(FIGURES_DEF)

# Clock arrival and skew at the port registers of each port group
port-clocks:
	bash scripts/check_port_clocks.sh --db $(FIGURES_DB) --spef $(FIGURES_SPEF) $(FIGURES_OPTIONS)

# Flat worst slack per staging bank on the request and return paths
bank-slack:
	bash scripts/check_bank_slack.sh --db $(FIGURES_DB) --spef $(FIGURES_SPEF) $(FIGURES_OPTIONS)

# Run each check once on its bad input, where it must fail for the expected reason
# The port check reads a SPEF with a single net. The bank check reads the
# database as bank-slack does, with the request paths of bank 5 cut.
figures-self-test:
	@mkdir -p $(FIGURES_SELF_TEST)
	@failed=0; \
	must_fail() { \
	    name=$$1; expect=$$2; shift 2; \
	    echo "=== $$name (must fail): $$*"; \
	    if "$$@" > $(FIGURES_SELF_TEST)/$$name.log 2>&1; then \
	        echo "FAIL  $$name passed its bad input, log $(FIGURES_SELF_TEST)/$$name.log"; failed=1; \
	    elif grep -q -- "$$expect" $(FIGURES_SELF_TEST)/$$name.log; then \
	        echo "PASS  $$name failed as it must: $$(grep -m 1 -- "$$expect" $(FIGURES_SELF_TEST)/$$name.log)"; \
	    else \
	        tail -n 5 $(FIGURES_SELF_TEST)/$$name.log; \
	        echo "FAIL  $$name failed without '$$expect', log $(FIGURES_SELF_TEST)/$$name.log"; failed=1; \
	    fi; \
	}; \
	must_fail slvt "FAIL  SLVT share: 3 of 8 standard cells" \
	    $(PYTHON) scripts/check_slvt.py tests/cases/slvt_over_share.def --report $(FIGURES_SELF_TEST)/slvt_share.txt; \
	must_fail port-clocks "FAIL  port clocks: parasitics missing" \
	    bash scripts/check_port_clocks.sh --db $(FIGURES_DB) --spef tests/cases/port_clocks_no_parasitics.spef \
	    --report $(FIGURES_SELF_TEST)/port_clocks.txt; \
	must_fail bank-slack "bank 5 has no request path" \
	    bash scripts/check_bank_slack.sh --db $(FIGURES_DB) --spef $(FIGURES_SPEF) $(FIGURES_OPTIONS) \
	    --extra-sdc tests/cases/bank_slack_no_request.sdc --report $(FIGURES_SELF_TEST)/bank_slack.txt; \
	if [ $$failed -ne 0 ]; then echo "FAIL  figures self-test"; exit 1; fi; \
	echo "PASS  figures self-test: each check fails on its bad input"

# Small picture of the routed layout for the README
layout-picture:
	$(PYTHON_EXE) scripts/layout_picture.py --gds $(ZCE_BUILD)/final.gds --def $(FIGURES_DEF) --out runs/final_layout.png
