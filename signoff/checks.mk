# The project's own checks beside signoff, included by the top Makefile

CHECK_NETLIST ?= build/flow/1_synth.v
CHECK_SCAN_DESIGN ?= build/flow/6_final.odb
CHECK_PLACED_ODB ?= build/flow/4_place.odb
CHECK_CLOCK_ODB ?= build/flow/6_final.odb
CHECK_SETTINGS ?= flow/settings.mk
CHECK_LINE_BUFFER_BENCH ?= tb/unit/filter/run_frame.sh

check_openroad := openroad -python -no_splash -threads 2 -exit
own_checks := check-fourstate check-scan-shift check-cells check-vt check-withdrawn check-clock-tree check-line-buffer-latency

.PHONY: own-checks $(own_checks)

# four-state reset simulation
check-fourstate:
	scripts/check_fourstate.sh $(CHECK_NETLIST)

# scan shift through every chain
check-scan-shift:
	python3 scripts/check_scan_shift.py $(CHECK_SCAN_DESIGN)

# placed cells against the planned size
check-cells:
	$(check_openroad) scripts/check_cells.py $(CHECK_PLACED_ODB)

# SLVT share of the netlist's cells
check-vt:
	python3 flow/vt_share.py $(CHECK_NETLIST) $(SLVT_MAX_PCT)

# no withdrawn SRAM shape anywhere
check-withdrawn:
	$(check_openroad) scripts/check_withdrawn.py

# clock tree skew and insertion delay
check-clock-tree:
	python3 scripts/check_clock_tree.py $(CHECK_CLOCK_ODB) $(CHECK_SETTINGS)

# line-buffer read latency from the loop filter bench
check-line-buffer-latency:
	scripts/check_line_buffer_latency.sh $(CHECK_LINE_BUFFER_BENCH)

# Every check runs even when an earlier one fails, and the target fails if any did.
own-checks:
	@failed=""; \
	for check in $(own_checks); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

# Setup slack of the line-buffer paths at SS on the final database, a report
# for the rebanking record (doc/rebanking.rst), outside the own checks
LB_ODB ?= build/flow/6_final.odb
LB_SPEF ?= build/flow/6_final.spef
.PHONY: line-buffer-slack
line-buffer-slack:
	LB_ODB=$(LB_ODB) LB_SPEF=$(LB_SPEF) openroad -no_init -no_splash -threads 2 -exit scripts/line_buffer_slack.tcl
