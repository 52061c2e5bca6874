# Physical flow of harissa_idec from RTL to GDS and the hand-off views, included by the top Makefile

include flow/settings.mk
flow_settings := $(shell sed -n 's/^\([A-Z_0-9]*\) *=.*/\1/p' flow/settings.mk)
export $(flow_settings)

FLOW_DIR ?= build/flow
PLATFORM_DIR ?= build/platform
DESIGN_JSON ?= design.json
FLOW_THREADS ?= 14
SIGNOFF_CONFIG ?= signoff/harissa_idec.toml

flow_logs := $(FLOW_DIR)/logs
flow_reports := $(FLOW_DIR)/reports
flow_stamps := $(FLOW_DIR)/stamps

# kit views at the slow corner, from the run-time copy
nldm := $(PLATFORM_DIR)/lib/NLDM
vt_tags := $(patsubst %VT,%,$(VT_LIST))
primary_vt := $(firstword $(VT_LIST))
LIB_FILES = $(foreach vt,$(VT_LIST),\
  $(nldm)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(nldm)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(nldm)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(nldm)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(nldm)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
DFF_LIB_FILE = $(nldm)/asap7sc7p5t_SEQ_$(primary_vt)_SS_nldm_220123.lib
MACRO_LIB_FILES = $(MACRO_MASTERS:%=$(nldm)/%.lib)
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEF_FILES = $(vt_tags:%=$(PLATFORM_DIR)/lef/asap7sc7p5t_28_%_1x_220121a.lef)
MACRO_LEF_FILES = $(MACRO_MASTERS:%=$(PLATFORM_DIR)/lef/%.lef)
FAST_LIB_FILES = $(subst _SS_,_FF_,$(LIB_FILES))
TYPICAL_LIB_FILES = $(subst _SS_,_TT_,$(LIB_FILES))
FUNC_SDC = flow/harissa_idec.func.sdc
SHIFT_SDC = flow/harissa_idec.shift.sdc
export LIB_FILES FAST_LIB_FILES TYPICAL_LIB_FILES SHIFT_SDC DFF_LIB_FILE MACRO_LIB_FILES TECH_LEF SC_LEF_FILES MACRO_LEF_FILES FUNC_SDC PLATFORM_DIR

RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)
export RTL_FILES

openroad_tcl = openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit
openroad_python = openroad -python -no_splash -threads $(FLOW_THREADS) -exit

# A stage reruns when the content of its inputs changes, not their dates,
# because every session lays the checkout anew. The stamp is rewritten only
# when the hash of the listed files and text differs from the one it holds.
define content_stamp
	@mkdir -p $(@D)
	@sums=$$(sha256sum $(1)) && \
	new=$$(printf '%s\n' "$$sums" "$(2)" | sha256sum | cut -c1-64) && \
	if [ ! -f $@ ] || [ "$$(cat $@)" != "$$new" ]; then echo "$$new" > $@; fi
endef

.PHONY: platform synth floorplan scan-swap bin-loops pdn global-place clone-gates scan-stitch place cts global-route route eco final gds \
  layout-images bin-loop-reports handoff flow signoff release-check eco2 ci-flow ci flow-clean stage-digests
FORCE:

# run-time platform
platform: $(PLATFORM_DIR)/ready

$(flow_stamps)/platform: FORCE
	$(call content_stamp,flow/platform.sh,$(FLOW_HOME))

$(PLATFORM_DIR)/ready: $(flow_stamps)/platform
	flow/platform.sh $(PLATFORM_DIR)
	touch $@

# synthesis
synth: $(FLOW_DIR)/1_synth.v

$(flow_stamps)/synth: $(PLATFORM_DIR)/ready FORCE
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL files in $(DESIGN_JSON)" >&2; exit 1; }
	$(call content_stamp,$(DESIGN_JSON) $(RTL_FILES) flow/synth.tcl flow/settings.mk,$(RTL_FILES))

$(FLOW_DIR)/1_synth.v: $(flow_stamps)/synth
	@mkdir -p $(flow_logs) $(flow_reports)
	TMPDIR=/tmp NETLIST=$@ REPORTS_DIR=$(flow_reports) \
	  yosys -c flow/synth.tcl -l $(flow_logs)/1_synth.log > /dev/null
	set -o pipefail; python3 flow/vt_share.py $@ $(SLVT_MAX_PCT) | tee $(flow_reports)/synth_vt.txt

# floorplan: outline, macros, pins and taps
floorplan: $(FLOW_DIR)/2_floorplan.odb

$(flow_stamps)/floorplan: $(FLOW_DIR)/1_synth.v FORCE
	$(call content_stamp,$< flow/floorplan.py flow/settings.mk,$(CORE_AREA_OVERRIDE_UM2))

$(FLOW_DIR)/2_floorplan.odb: $(flow_stamps)/floorplan
	NETLIST=$(FLOW_DIR)/1_synth.v ODB=$@ REPORTS_DIR=$(flow_reports) \
	  $(openroad_python) -log $(flow_logs)/2_floorplan.log flow/floorplan.py

# scan flops in place of the functional flops
scan-swap: $(FLOW_DIR)/2_1_scan_swap.odb

$(flow_stamps)/scan_swap: $(FLOW_DIR)/2_floorplan.odb FORCE
	$(call content_stamp,$< flow/scan_swap.py flow/settings.mk,)

$(FLOW_DIR)/2_1_scan_swap.odb: $(flow_stamps)/scan_swap
	INPUT_ODB=$(FLOW_DIR)/2_floorplan.odb ODB=$@ REPORTS_DIR=$(flow_reports) \
	  $(openroad_python) -log $(flow_logs)/2_1_scan_swap.log flow/scan_swap.py

# SLVT for the cells of both bin loops
bin-loops: $(FLOW_DIR)/2_2_bin_loops.odb

$(flow_stamps)/bin_loops: $(FLOW_DIR)/2_1_scan_swap.odb FORCE
	$(call content_stamp,$< flow/bin_loops_vt.tcl flow/bin_loops.tcl flow/settings.mk,)

$(FLOW_DIR)/2_2_bin_loops.odb: $(flow_stamps)/bin_loops
	INPUT_ODB=$(FLOW_DIR)/2_1_scan_swap.odb ODB=$@ REPORTS_DIR=$(flow_reports) \
	  $(openroad_tcl) -log $(flow_logs)/2_2_bin_loops.log flow/bin_loops_vt.tcl

# power grid
pdn: $(FLOW_DIR)/3_pdn.odb

$(flow_stamps)/pdn: $(FLOW_DIR)/2_2_bin_loops.odb FORCE
	$(call content_stamp,$< flow/pdn.tcl flow/settings.mk,)

$(FLOW_DIR)/3_pdn.odb: $(flow_stamps)/pdn
	INPUT_ODB=$(FLOW_DIR)/2_2_bin_loops.odb ODB=$@ REPORTS_DIR=$(flow_reports) \
	  $(openroad_tcl) -log $(flow_logs)/3_pdn.log flow/pdn.tcl

# global placement
global-place: $(FLOW_DIR)/4_1_global_place.odb

$(flow_stamps)/global_place: $(FLOW_DIR)/3_pdn.odb FORCE
	$(call content_stamp,$< flow/global_place.tcl flow/layer_rc.tcl flow/settings.mk $(FUNC_SDC),$(PLACE_TIMING_DRIVEN))

$(FLOW_DIR)/4_1_global_place.odb: $(flow_stamps)/global_place
	INPUT_ODB=$(FLOW_DIR)/3_pdn.odb ODB=$@ REPORTS_DIR=$(flow_reports) \
	  $(openroad_tcl) -log $(flow_logs)/4_1_global_place.log flow/global_place.tcl

# copies of the large clock gates, each at the centre of its sinks
clone-gates: $(FLOW_DIR)/4_1_1_clone_gates.odb

$(flow_stamps)/clone_gates: $(FLOW_DIR)/4_1_global_place.odb FORCE
	$(call content_stamp,$< flow/clone_gates.py flow/settings.mk,)

$(FLOW_DIR)/4_1_1_clone_gates.odb: $(flow_stamps)/clone_gates
	INPUT_ODB=$(FLOW_DIR)/4_1_global_place.odb ODB=$@ REPORTS_DIR=$(flow_reports) \
	  $(openroad_python) -log $(flow_logs)/4_1_1_clone_gates.log flow/clone_gates.py

# scan chains by clock gate and location
scan-stitch: $(FLOW_DIR)/4_2_scan_stitch.odb

$(flow_stamps)/scan_stitch: $(FLOW_DIR)/4_1_1_clone_gates.odb FORCE
	$(call content_stamp,$< flow/scan_stitch.py flow/settings.mk,)

$(FLOW_DIR)/4_2_scan_stitch.odb: $(flow_stamps)/scan_stitch
	INPUT_ODB=$(FLOW_DIR)/4_1_1_clone_gates.odb ODB=$@ REPORTS_DIR=$(flow_reports) \
	  $(openroad_python) -log $(flow_logs)/4_2_scan_stitch.log flow/scan_stitch.py

# port buffers, electrical repair and detailed placement
place: $(FLOW_DIR)/4_place.odb

$(flow_stamps)/place: $(FLOW_DIR)/4_2_scan_stitch.odb FORCE
	$(call content_stamp,$< flow/bin_loops.tcl flow/detail_place.tcl flow/layer_rc.tcl flow/flow_constraints.tcl flow/settings.mk $(FUNC_SDC),)

$(FLOW_DIR)/4_place.odb: $(flow_stamps)/place
	INPUT_ODB=$(FLOW_DIR)/4_2_scan_stitch.odb ODB=$@ REPORTS_DIR=$(flow_reports) \
	  $(openroad_tcl) -log $(flow_logs)/4_place.log flow/detail_place.tcl

# clock tree and timing repair at both corners
cts: $(FLOW_DIR)/5_cts.odb

$(flow_stamps)/cts: $(FLOW_DIR)/4_place.odb FORCE
	$(call content_stamp,$< flow/bin_loops.tcl flow/cts.tcl flow/layer_rc.tcl flow/corners.tcl flow/flow_constraints.tcl flow/settings.mk $(FUNC_SDC),)

$(FLOW_DIR)/5_cts.odb: $(flow_stamps)/cts
	INPUT_ODB=$(FLOW_DIR)/4_place.odb ODB=$@ REPORTS_DIR=$(flow_reports) \
	  $(openroad_tcl) -log $(flow_logs)/5_cts.log flow/cts.tcl

# global route and antenna check
global-route: $(FLOW_DIR)/5_1_global_route.odb

$(flow_stamps)/global_route: $(FLOW_DIR)/5_cts.odb FORCE
	$(call content_stamp,$< flow/bin_loops.tcl flow/global_route.tcl flow/layer_rc.tcl flow/congestion_map.py flow/png.py flow/corners.tcl flow/flow_constraints.tcl flow/settings.mk $(FUNC_SDC),)

$(FLOW_DIR)/5_1_global_route.odb: $(flow_stamps)/global_route
	INPUT_ODB=$(FLOW_DIR)/5_cts.odb ODB=$@ REPORTS_DIR=$(flow_reports) GUIDE=$(FLOW_DIR)/route.guide \
	  $(openroad_tcl) -log $(flow_logs)/5_1_global_route.log flow/global_route.tcl
	$(openroad_python) flow/congestion_map.py $@ $(flow_reports)/congestion_map.png > $(flow_reports)/congestion_map.txt

# detailed route
route: $(FLOW_DIR)/5_2_route.odb

$(flow_stamps)/route: $(FLOW_DIR)/5_1_global_route.odb FORCE
	$(call content_stamp,$< flow/detail_route.tcl flow/settings.mk,)

$(FLOW_DIR)/5_2_route.odb: $(flow_stamps)/route
	INPUT_ODB=$(FLOW_DIR)/5_1_global_route.odb ODB=$@ REPORTS_DIR=$(flow_reports) GUIDE=$(FLOW_DIR)/route.guide \
	  $(openroad_tcl) -log $(flow_logs)/5_2_route.log flow/detail_route.tcl

# timing ECO on extracted parasitics, with incremental legalisation and routing
eco: $(FLOW_DIR)/5_3_eco.odb

$(flow_stamps)/eco: $(FLOW_DIR)/5_2_route.odb FORCE
	$(call content_stamp,$< flow/bin_loops.tcl flow/eco_guides.tcl flow/guides.tcl flow/eco.tcl flow/eco_route.tcl flow/eco_route.sh flow/layer_rc.tcl flow/corners.tcl flow/flow_constraints.tcl flow/settings.mk $(FUNC_SDC),)

$(FLOW_DIR)/5_3_eco.odb: $(flow_stamps)/eco
	INPUT_ODB=$(FLOW_DIR)/5_2_route.odb ODB=$(FLOW_DIR)/5_3_eco_guides.odb SPEF=$(FLOW_DIR)/5_3_eco_placed.spef \
	  REPORTS_DIR=$(flow_reports) STAGE_CORNERS=slow $(openroad_tcl) -log $(flow_logs)/5_3_eco_guides.log flow/eco_guides.tcl
	INPUT_ODB=$(FLOW_DIR)/5_3_eco_guides.odb ODB=$(FLOW_DIR)/5_3_eco_placed.odb SPEF=$(FLOW_DIR)/5_3_eco_placed.spef \
	  REPORTS_DIR=$(flow_reports) STAGE_CORNERS="slow typical fast" $(openroad_tcl) -log $(flow_logs)/5_3_eco.log flow/eco.tcl
	INPUT_ODB=$(FLOW_DIR)/5_3_eco_placed.odb ODB=$@ REPORTS_DIR=$(flow_reports) \
	  bash flow/eco_route.sh $(flow_logs)/5_3_eco_route.log $(openroad_tcl)

# The ECO once more on its own route: up to run 23 the route moved every
# net, and in run 14 the first pass's +10 ps of setup and hold on its
# estimate read -3.9 ps of setup and -8.1 ps of hold at SS on two endpoints
# after it (runs/14); the new nets' detailed routes still differ from their
# estimates. The second pass repairs what its route left, with the same
# script; its reports go to reports/eco2. It runs only when the first pass's
# extraction shows a violation. In run 17 the first pass left none, and the
# second stopped in its incremental global route on a net whose guides reach
# two of its three pins (RSZ-0074); so did run 18's, on the same net. Each
# pass now starts by routing such nets again (flow/eco_guides.tcl), and the
# first pass's database goes on as it is when flow/eco_check.tcl finds it
# clean. ECO2=always runs the second pass on a clean first pass too, as on
# run 17's database in runs/20.
ECO2 ?= auto
eco2: $(FLOW_DIR)/5_4_eco.odb

$(flow_stamps)/eco2: $(FLOW_DIR)/5_3_eco.odb FORCE
	$(call content_stamp,$< flow/bin_loops.tcl flow/eco_guides.tcl flow/guides.tcl flow/eco.tcl flow/eco_check.tcl flow/eco_route.tcl flow/eco_route.sh flow/layer_rc.tcl flow/corners.tcl flow/flow_constraints.tcl flow/settings.mk $(FUNC_SDC),$(ECO2))

$(FLOW_DIR)/5_4_eco.odb: $(flow_stamps)/eco2
	mkdir -p $(flow_reports)/eco2
	rm -f $(flow_reports)/eco2/eco_check.txt
	INPUT_ODB=$(FLOW_DIR)/5_3_eco.odb REPORTS_DIR=$(flow_reports)/eco2 STAGE_CORNERS="slow typical fast" \
	  $(openroad_tcl) -log $(flow_logs)/5_4_eco_check.log flow/eco_check.tcl
	@verdict=$$(cat $(flow_reports)/eco2/eco_check.txt) || exit 1; echo "eco2: $$verdict"; \
	case "$(ECO2)" in auto|always) ;; *) echo "eco2: ECO2 is auto or always, not $(ECO2)"; exit 1 ;; esac; \
	if [ "$(ECO2)" = always ] && [ "$$verdict" = clean ]; then verdict="repair: ECO2=always"; echo "eco2: $$verdict"; fi; \
	case "$$verdict" in \
	  clean) cp $(FLOW_DIR)/5_3_eco.odb $@ ;; \
	  repair*) INPUT_ODB=$(FLOW_DIR)/5_3_eco.odb ODB=$(FLOW_DIR)/5_4_eco_guides.odb SPEF=$(FLOW_DIR)/5_4_eco_placed.spef \
	      REPORTS_DIR=$(flow_reports)/eco2 STAGE_CORNERS=slow $(openroad_tcl) -log $(flow_logs)/5_4_eco_guides.log flow/eco_guides.tcl && \
	    INPUT_ODB=$(FLOW_DIR)/5_4_eco_guides.odb ODB=$(FLOW_DIR)/5_4_eco_placed.odb SPEF=$(FLOW_DIR)/5_4_eco_placed.spef \
	      REPORTS_DIR=$(flow_reports)/eco2 STAGE_CORNERS="slow typical fast" $(openroad_tcl) -log $(flow_logs)/5_4_eco.log flow/eco.tcl && \
	    INPUT_ODB=$(FLOW_DIR)/5_4_eco_placed.odb ODB=$@ REPORTS_DIR=$(flow_reports)/eco2 \
	      bash flow/eco_route.sh $(flow_logs)/5_4_eco_route.log $(openroad_tcl) ;; \
	  *) echo "eco2: no verdict in $(flow_reports)/eco2/eco_check.txt"; exit 1 ;; \
	esac

# fill, final database, netlist, DEF and reports
final: $(FLOW_DIR)/6_final.odb

$(flow_stamps)/final: $(FLOW_DIR)/5_4_eco.odb FORCE
	$(call content_stamp,$< flow/final.tcl flow/corners.tcl flow/settings.mk $(FUNC_SDC),)

$(FLOW_DIR)/6_final.odb: $(flow_stamps)/final
	INPUT_ODB=$(FLOW_DIR)/5_4_eco.odb ODB=$@ DEF=$(FLOW_DIR)/6_final.def NETLIST=$(FLOW_DIR)/6_final.v \
	  REPORTS_DIR=$(flow_reports) STAGE_CORNERS="slow typical fast" \
	  $(openroad_tcl) -log $(flow_logs)/6_final.log flow/final.tcl

# GDS from the final DEF and the kit's cell layouts
gds: $(FLOW_DIR)/6_final.gds

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb flow/stream_gds.py
	klayout -zz -rd def_file=$(FLOW_DIR)/6_final.def -rd gds_file=$@ -rd top=$(DESIGN_TOP) \
	  -rd lefs="$(abspath $(TECH_LEF) $(SC_LEF_FILES) $(MACRO_LEF_FILES))" \
	  -rd cells="$(foreach vt,$(vt_tags),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -r flow/stream_gds.py > $(flow_logs)/6_gds.log 2>&1 || { tail -20 $(flow_logs)/6_gds.log; rm -f $@; exit 1; }

# pictures of the placed and the final layout
layout-images: $(flow_reports)/layout_place.png $(flow_reports)/layout_final.png

$(flow_reports)/layout_place.png: $(FLOW_DIR)/4_place.odb flow/placement_image.py flow/png.py
	$(openroad_python) flow/placement_image.py $< $@

$(flow_reports)/layout_final.png: $(FLOW_DIR)/6_final.gds flow/layout_image.py
	klayout -zz -rd gds_file=$< -rd png=$@ -rd layers=$(PLATFORM_DIR)/KLayout/asap7.lyp -r flow/layout_image.py

# Delay of each bin loop at SS against its placed target, on the placed and
# the final database. A report beside sign-off, which does not measure it:
# it fails only when it cannot time a loop.
bin-loop-reports: $(flow_reports)/bin_loops_place.rpt $(flow_reports)/bin_loops_final.rpt

$(flow_reports)/bin_loops_place.rpt: $(FLOW_DIR)/4_place.odb flow/bin_loop_report.tcl flow/bin_loops.tcl flow/layer_rc.tcl $(FUNC_SDC)
	LOOP_ODB=$< LOOP_SPEF= LOOP_REPORT=$@ \
	  $(openroad_tcl) -log $(flow_logs)/bin_loops_place.log flow/bin_loop_report.tcl || { rm -f $@; exit 1; }

$(flow_reports)/bin_loops_final.rpt: $(FLOW_DIR)/6_final.odb flow/bin_loop_report.tcl flow/bin_loops.tcl $(FUNC_SDC)
	LOOP_ODB=$< LOOP_SPEF=$(FLOW_DIR)/6_final.spef LOOP_REPORT=$@ \
	  $(openroad_tcl) -log $(flow_logs)/bin_loops_final.log flow/bin_loop_report.tcl || { rm -f $@; exit 1; }

# hand-off views: netlist, SDC by mode, SPEF and timing model per corner,
# abstract, pin order and GDS. Each text view starts with a line that names
# the commit and run that made it, and the manifest lists every view's hash.
handoff_dir := $(FLOW_DIR)/handoff
HANDOFF_RUN ?= unrecorded
handoff_commit = $(shell git rev-parse --short=12 HEAD 2>/dev/null || echo unknown)$(shell git diff --quiet HEAD -- 2>/dev/null || echo -modified)
handoff_stamp = harissa_idec hand-off view from commit $(handoff_commit), run $(HANDOFF_RUN)
handoff: $(handoff_dir)/manifest.txt

$(handoff_dir)/manifest.txt: $(FLOW_DIR)/6_final.gds flow/handoff.tcl
	@rm -rf $(handoff_dir) && mkdir -p $(handoff_dir)
	cp $(FLOW_DIR)/6_final.gds $(handoff_dir)/$(DESIGN_TOP).gds
	{ echo "// $(handoff_stamp)"; cat $(FLOW_DIR)/6_final.v; } > $(handoff_dir)/$(DESIGN_TOP).v
	for mode in func shift; do \
	  { echo "# $(handoff_stamp)"; cat flow/$(DESIGN_TOP).$$mode.sdc; } > $(handoff_dir)/$(DESIGN_TOP).$$mode.sdc; \
	done
	for corner in slow typical fast; do \
	  INPUT_ODB=$(FLOW_DIR)/6_final.odb HANDOFF_DIR=$(handoff_dir) CORNER=$$corner \
	    $(openroad_tcl) -log $(flow_logs)/handoff_$$corner.log flow/handoff.tcl || exit 1; \
	  { echo "// $(handoff_stamp); ASAP7 has one extraction rule set, so the three corners' parasitics are equal"; \
	    cat $(FLOW_DIR)/6_final.spef; } > $(handoff_dir)/$(DESIGN_TOP)_$$corner.spef; \
	  sed -i "1i /* $(handoff_stamp) */" $(handoff_dir)/$(DESIGN_TOP)_$$corner.lib; \
	done
	sed -i "1i # $(handoff_stamp)" $(handoff_dir)/$(DESIGN_TOP).lef $(handoff_dir)/$(DESIGN_TOP)_pins.csv
	cd $(handoff_dir) && { echo "$(handoff_stamp)"; sha256sum $$(ls | grep -v manifest.txt); } > manifest.txt

# the whole flow, then sign-off and the project's own checks on it
flow: gds layout-images handoff

SIGNOFF_JOBS ?= 12
# The own checks run even when sign-off fails, and the target fails if either did.
signoff: flow
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record || status=1; \
	$(MAKE) own-checks CHECK_NETLIST=$(FLOW_DIR)/6_final.v CHECK_SCAN_DESIGN=$(FLOW_DIR)/6_final.odb \
	  CHECK_PLACED_ODB=$(FLOW_DIR)/4_place.odb CHECK_CLOCK_ODB=$(FLOW_DIR)/6_final.odb || status=1; \
	$(MAKE) bin-loop-reports || status=1; \
	$(MAKE) stage-digests || status=1; \
	exit $$status

# The machine and the sha256 of each stage's output, so that two builds can
# be compared stage by stage.
stage-digests:
	FLOW_THREADS=$(FLOW_THREADS) scripts/stage_digests.sh $(FLOW_DIR) $(flow_reports)/stage_digests.txt

# The release bars on the build that make signoff left, in a run of their
# own: beside make signoff's sign-off run, run 17's release run read the RTL
# another way and reported registers that it could not pair as different,
# where alone it passed (runs/19).
release-check:
	signoff run $(SIGNOFF_CONFIG) --release -j $(SIGNOFF_JOBS) --out build/signoff/release

# CI: the flow through global placement with its own checks
ci-flow: place
	openroad -python -no_splash -exit scripts/check_floorplan.py $(FLOW_DIR)/4_place.odb

# CI stops at placement, because the clock tree and routing take hours.
ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants
	$(MAKE) ci-flow PLACE_TIMING_DRIVEN=0
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/4_place.odb

flow-clean:
	rm -rf $(FLOW_DIR) $(PLATFORM_DIR)
