# Harissa-IDEC: model, benches, physical flow and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := all

include flow/flow.mk
include signoff/checks.mk

.PHONY: all cases vectors model-check roms unit bench bench-lanes bench-lanes4 bench-lanes8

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

# Top-level bench at another lane count (make bench-lanes LANES=8). Sign-off
# runs the design's default, so these builds pass LANES with the options that
# sign-off gives Verilator, and add the units' cycle counts per MB. Each run's
# verdict, rate and counts are gathered in rates.txt in the build directory.
LANES ?= 4
BENCH_LANES_ROOT ?= build
BENCH_LANES_DIR ?= $(BENCH_LANES_ROOT)/bench_lanes$(LANES)
bench_sources = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
bench_tests = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(a.split("=", 1)[1] for a in d["bench"]["plusargs"]))')
BENCH_LANES_TESTS ?= $(bench_tests)

bench-lanes:
	mkdir -p $(BENCH_LANES_DIR)
	verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
	  --top-module harissa_idec_tb -GLANES=$(LANES) +define+BENCH_SETS_LANES +define+BENCH_STAGE_COUNTS \
	  --Mdir $(BENCH_LANES_DIR) -o bench $(bench_sources) > $(BENCH_LANES_DIR)/build.log 2>&1 \
	  || { tail -n 20 $(BENCH_LANES_DIR)/build.log; exit 1; }
	@failed=""; \
	: > $(BENCH_LANES_DIR)/rates.txt; \
	for run in $(BENCH_LANES_TESTS); do \
	  log=$(BENCH_LANES_DIR)/$$run.log; \
	  $(BENCH_LANES_DIR)/bench +verilator+seed+1 +test=$$run +period_ns=1.25 > $$log 2>&1; \
	  result=$$(grep -E "^BENCH (PASS|FAIL)" $$log | tail -n 1); \
	  if [ "$$result" != "BENCH PASS" ]; then result="BENCH FAIL"; failed="$$failed $$run"; fi; \
	  { echo "LANES = $(LANES), test=$$run: $$result"; \
	    grep -E "^(FIGURE|stage) |mode bins:|bin rate:|over the stage budget" $$log | sed -e 's/^ */  /'; } \
	    | tee -a $(BENCH_LANES_DIR)/rates.txt; \
	done; \
	if [ -n "$$failed" ]; then echo "bench-lanes at LANES = $(LANES) failed:$$failed"; exit 1; fi

bench-lanes4 bench-lanes8:
	$(MAKE) --no-print-directory bench-lanes LANES=$(subst bench-lanes,,$@)
