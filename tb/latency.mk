# Drain read latency

ZCE_BUILD ?= build/zce
LATENCY_DB ?= $(ZCE_BUILD)/final.odb

.PHONY: drain-latency drain-latency-self-test

# Every bank on the RTL and on the netlist of a database
drain-latency:
	bash scripts/drain_latency.sh $(LATENCY_DB)

# One bank made late must be reported
drain-latency-self-test:
	bash scripts/drain_latency.sh --self-test
