# Harissa-IDEC: model, benches, physical flow and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := all

include flow/flow.mk
include signoff/checks.mk

.PHONY: all cases vectors model-check roms unit bench bench-lanes4

all: place

# test data and reference model
cases:
	python3 scripts/make_cases.py

vectors:
	python3 scripts/make_vectors.py

model-check:
	python3 scripts/model_check.py

roms:
	python3 scripts/gen_roms.py

# unit benches, outside sign-off
unit:
	@set -e; for script in tb/unit/*/run*.sh; do echo "== $$script"; bash $$script; done

# top-level bench through sign-off
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

# Workload and mode-bin runs at LANES = 4, built with the options that
# sign-off gives Verilator, since sign-off itself runs the design's default.
BENCH_LANES4_DIR ?= build/bench_lanes4
bench_sources = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')

bench-lanes4:
	verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
	  --top-module harissa_idec_tb -GLANES=4 +define+BENCH_SETS_LANES \
	  --Mdir $(BENCH_LANES4_DIR) -o bench $(bench_sources)
	@failed=""; \
	for run in workload mode_bins; do \
	  echo "== LANES = 4, test=$$run"; \
	  $(BENCH_LANES4_DIR)/bench +verilator+seed+1 +test=$$run +period_ns=1.25 > $(BENCH_LANES4_DIR)/$$run.log 2>&1; \
	  grep -v "^- " $(BENCH_LANES4_DIR)/$$run.log | tail -n 6; \
	  grep -q "^BENCH PASS" $(BENCH_LANES4_DIR)/$$run.log || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "bench-lanes4 failed:$$failed"; exit 1; fi
