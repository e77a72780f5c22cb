# Zapateado-ZCE build

SHELL := /bin/bash
BUILD := build
export TMPDIR := /tmp

.PHONY: all bench model-test model ci signoff clean

all: place

-include flow/flow.mk
-include flow/checks.mk
-include flow/handoff.mk
-include flow/figures.mk
-include tb/latency.mk
-include model/murphi/model.mk

# Reference model tests
model-test:
	python3 -m unittest discover -s model -v

# Top-level testbench, every run
bench:
	bash tb/run_bench.sh

# Checks that CI runs at every landing
ci:
	bash scripts/ci_checks.sh

# Whole sign-off from a clean checkout
signoff:
	bash scripts/signoff_all.sh

clean:
	rm -rf $(BUILD)/zce $(BUILD)/bench $(BUILD)/signoff
