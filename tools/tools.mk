# -----------------------------------------------------------------
# tools.mk  Synthesis and layout stages on gatesyn and laypnr
# -----------------------------------------------------------------
# Included by the project's Makefile. Each stage keeps its database under
# build/LEVEL/ and runs again only when the content of its inputs (files,
# settings and tool versions) has changed: a stage's stamp holds the
# SHA-256 of all of them.

THREADS  ?= 8
BUILD    ?= build
GATESYN  ?= gatesyn
LAYPNR   ?= $(shell command -v laypnr)
OPENROAD ?= $(shell command -v openroad)
PYTHON   ?= python3

# The platform bars weak cells and scan flops; DFFHQx4 and DFFLQx4 have no
# scan twin, and FAx1 is slow (synth.tcl). Make's command line is the only
# place where the flow does not overwrite the list.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* FAx1_* SDF* ICG* DFFHQx4_* DFFLQx4_*

comma := ,
space := $(subst ,, )

TOOL_VERSIONS = $(shell $(GATESYN) --version 2>/dev/null | head -1) $(shell $(LAYPNR) -version 2>/dev/null | head -1)

# -----------------------------------------------------------------
# Stage runner
# -----------------------------------------------------------------
# $(1) stamp file, $(2) input files (shell words, read at run time),
# $(3) files the stage leaves, $(4) command
define content_stage
	@mkdir -p $(dir $(1))
	@sum=$$( { echo '$(TOOL_VERSIONS) $(THREADS)'; cat $(2); } | sha256sum | cut -d' ' -f1 ) || exit 1; \
	if [ -f $(1) ] && [ "$$(cat $(1))" = "$$sum" ] && ls $(3) >/dev/null 2>&1; then \
	  echo "$(notdir $(basename $(1))): inputs unchanged, kept"; \
	else \
	  rm -f $(1); \
	  echo "$(notdir $(basename $(1))): running"; \
	  $(4) && echo "$$sum" > $(1); \
	fi
endef

# Sources of a level from its design JSON, one a line
define file_list
$(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(["-I " + i for i in d.get("inc") or []] + d["files"]))' $(1) > $(2)
endef

# The layout flow on laypnr, in build/LEVEL/orfs
define orfs
$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) LANE_BUILD=$(abspath $(LANE)) \
  WORK_HOME=$(abspath $(BUILD)/$(1)/orfs) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' SKIP_REPORT_METRICS=1 \
  POST_DETAIL_ROUTE_TCL=$(abspath tools/route_repair.tcl)
endef

orfs_results = $(BUILD)/$(1)/orfs/results/asap7/$(1)/base

# Hooks and scripts that each stage runs
FLOORPLAN_SCRIPTS = flow/common/scan_swap.tcl flow/common/write_def.tcl
PLACE_SCRIPTS     = flow/common/scan_stitch.tcl flow/common/scan_common.tcl flow/common/place_repair.tcl flow/common/write_def.tcl \
                    flow/common/report_timing.tcl flow/common/save_image.tcl

# The top's flow also needs the lane's views. Its repair may size the
# clock gates, whose enables arrive from the stream pins and the context
# macros late in the cycle; the DC gates stay barred.
TOP_DONT_USE = $(filter-out ICG*,$(FLOW_DONT_USE)) *DC_ASAP7*

# The top's placement and repair give slack beyond the target back for
# area and power (top_opt.tcl).
define orfs_top
$(call orfs,dse_top) TOP_BUILD=$(abspath $(TOP)) LANE_VIEWS=$(abspath $(LANE)/views) DONT_USE_CELLS='$(TOP_DONT_USE)' \
  PNR_CLOSE_REACHABLE=1 TOP_CLAMPS_TCL=$(abspath flow/dse_top/clamps.tcl) \
  TOP_OPT_TCL=$(abspath tools/top_opt.tcl) PRE_GLOBAL_PLACE_TCL=$(abspath tools/top_opt.tcl)
endef

# -----------------------------------------------------------------
# Lane
# -----------------------------------------------------------------
LANE        = $(BUILD)/dse_lane
LANE_DESIGN ?= designs/dse_lane.json

.PHONY: synth-lane floorplan-lane place-lane
synth-lane:
	@mkdir -p $(LANE)/synth
	@$(call file_list,$(LANE_DESIGN),$(LANE)/synth/files.f)
	$(call content_stage,$(LANE)/synth.stamp, \
	  $(LANE)/synth/files.f $$(grep -v '^-I' $(LANE)/synth/files.f) constraints/dse_lane.sdc tools/synth.tcl, \
	  $(LANE)/synth/dse_lane.v, \
	  $(GATESYN) tools/synth.tcl dse_lane $(LANE)/synth/files.f $(LANE)/synth $(THREADS) > $(LANE)/synth.log 2>&1 \
	  && cat $(LANE)/synth/counts.txt)

floorplan-lane: synth-lane
	$(call content_stage,$(LANE)/floorplan.stamp, \
	  $(LANE)/synth/dse_lane.v constraints/dse_lane.sdc flow/dse_lane/config.mk flow/dse_lane/*.tcl $(FLOORPLAN_SCRIPTS), \
	  $(LANE)/floorplan.odb $(LANE)/floorplan.def, \
	  mkdir -p $(call orfs_results,dse_lane) \
	  && cp $(LANE)/synth/dse_lane.v $(call orfs_results,dse_lane)/1_2_yosys.v \
	  && cp constraints/dse_lane.sdc $(call orfs_results,dse_lane)/1_2_yosys.sdc \
	  && $(call orfs,dse_lane) do-1_synth do-floorplan > $(LANE)/floorplan.log 2>&1 \
	  && cp $(call orfs_results,dse_lane)/2_floorplan.odb $(LANE)/floorplan.odb \
	  && cp $(call orfs_results,dse_lane)/2_floorplan.sdc $(LANE)/floorplan.sdc \
	  && IN=$(LANE)/floorplan.odb OUT=$(LANE)/floorplan.def $(LAYPNR) -exit -threads $(THREADS) flow/common/write_def.tcl >> $(LANE)/floorplan.log 2>&1)

place-lane: floorplan-lane
	$(call content_stage,$(LANE)/place.stamp, \
	  $(LANE)/floorplan.odb $(LANE)/floorplan.sdc flow/dse_lane/config.mk $(PLACE_SCRIPTS), \
	  $(LANE)/place.odb $(LANE)/place.def $(LANE)/place_timing.txt, \
	  cp $(LANE)/floorplan.odb $(call orfs_results,dse_lane)/2_floorplan.odb \
	  && cp $(LANE)/floorplan.sdc $(call orfs_results,dse_lane)/2_floorplan.sdc \
	  && $(call orfs,dse_lane) do-place > $(LANE)/place.log 2>&1 \
	  && cp $(call orfs_results,dse_lane)/3_place.odb $(LANE)/place.odb \
	  && IN=$(LANE)/place.odb OUT=$(LANE)/place.def $(LAYPNR) -exit -threads $(THREADS) flow/common/write_def.tcl >> $(LANE)/place.log 2>&1 \
	  && IN=$(LANE)/place.odb SDC=constraints/dse_lane.sdc SDC_MODE=func OUT=$(LANE)/place_timing.txt \
	     $(LAYPNR) -exit -threads $(THREADS) flow/common/report_timing.tcl > $(LANE)/place_timing.log 2>&1 \
	  && DEF=$(LANE)/place.def OUT=doc/images/dse_lane_place.png QT_QPA_PLATFORM=offscreen \
	     $(OPENROAD) -exit -no_init -threads $(THREADS) flow/common/save_image.tcl > $(LANE)/place_image.log 2>&1 \
	  && grep -E '^(wns|tns|hold)' $(LANE)/place_timing.txt)

# -----------------------------------------------------------------
# Lane: clock tree, routing, finishing and views
# -----------------------------------------------------------------
# Each stage starts from the database that the stage before it saved
# under $(LANE), so that a change reruns only the stages behind it.
LANE_RESULTS = $(call orfs_results,dse_lane)
LANE_LOGS    = $(BUILD)/dse_lane/orfs/logs/asap7/dse_lane/base

# Timing of a saved lane database: $(1) database, $(2) parasitics
# (placement, global_route or extract), $(3) corner (SS or FF), $(4) report
define lane_timing
IN=$(1) SDC=constraints/dse_lane.sdc SDC_MODE=func CLOCKS=propagated PARASITICS=$(2) CORNER=$(3) OUT=$(4) \
  $(LAYPNR) -exit -threads $(THREADS) flow/common/report_timing.tcl
endef

CTS_SCRIPTS   = flow/common/pre_cts.tcl flow/common/post_cts.tcl flow/common/report_timing.tcl \
                flow/common/scan_common.tcl flow/common/scan_restitch.tcl
GRT_SCRIPTS   = flow/common/report_timing.tcl
ROUTE_SCRIPTS = flow/common/report_timing.tcl tools/route_repair.tcl
FINAL_SCRIPTS = flow/common/report_timing.tcl flow/common/save_image.tcl

.PHONY: cts-lane grt-lane route-lane final-lane views-lane abstract-lane lane
cts-lane: place-lane
	$(call content_stage,$(LANE)/cts.stamp, \
	  $(LANE)/place.odb $(LANE)/floorplan.sdc flow/dse_lane/config.mk $(CTS_SCRIPTS), \
	  $(LANE)/cts.odb $(LANE)/cts.sdc $(LANE)/cts_timing.txt, \
	  cp $(LANE)/place.odb $(LANE_RESULTS)/3_place.odb \
	  && cp $(LANE)/floorplan.sdc $(LANE_RESULTS)/3_place.sdc \
	  && $(call orfs,dse_lane) do-cts > $(LANE)/cts.log 2>&1 \
	  && cp $(LANE_RESULTS)/4_cts.odb $(LANE)/cts.odb \
	  && cp $(LANE_RESULTS)/4_cts.sdc $(LANE)/cts.sdc \
	  && $(call lane_timing,$(LANE)/cts.odb,placement,SS,$(LANE)/cts_timing.txt) > $(LANE)/cts_timing.log 2>&1 \
	  && $(call lane_timing,$(LANE)/cts.odb,placement,FF,$(LANE)/cts_timing_fast.txt) >> $(LANE)/cts_timing.log 2>&1 \
	  && grep -h 'CTS-0901' $(LANE_LOGS)/4_1_cts.log \
	  && grep -E '^(mode|wns|tns|hold)' $(LANE)/cts_timing.txt $(LANE)/cts_timing_fast.txt)

# Global route with repair on its wires; the overflow left is printed
grt-lane: cts-lane
	$(call content_stage,$(LANE)/grt.stamp, \
	  $(LANE)/cts.odb $(LANE)/cts.sdc flow/dse_lane/config.mk $(GRT_SCRIPTS), \
	  $(LANE)/grt.odb $(LANE)/grt.sdc $(LANE)/grt_timing.txt, \
	  cp $(LANE)/cts.odb $(LANE_RESULTS)/4_cts.odb \
	  && cp $(LANE)/cts.sdc $(LANE_RESULTS)/4_cts.sdc \
	  && $(call orfs,dse_lane) do-grt > $(LANE)/grt.log 2>&1 \
	  && cp $(LANE_RESULTS)/5_1_grt.odb $(LANE)/grt.odb \
	  && cp $(LANE_RESULTS)/5_1_grt.sdc $(LANE)/grt.sdc \
	  && $(call lane_timing,$(LANE)/grt.odb,global_route,SS,$(LANE)/grt_timing.txt) > $(LANE)/grt_timing.log 2>&1 \
	  && $(call lane_timing,$(LANE)/grt.odb,global_route,FF,$(LANE)/grt_timing_fast.txt) >> $(LANE)/grt_timing.log 2>&1 \
	  && { grep -h -E 'GRT-9010|GRT-9011|GRT-9038' $(LANE_LOGS)/5_1_grt.log | tail -2; true; } \
	  && grep -E '^(mode|wns|tns|hold)' $(LANE)/grt_timing.txt $(LANE)/grt_timing_fast.txt)

# Detailed route and filler cells; the router's violations are printed
route-lane: grt-lane
	$(call content_stage,$(LANE)/route.stamp, \
	  $(LANE)/grt.odb $(LANE)/grt.sdc flow/dse_lane/config.mk $(ROUTE_SCRIPTS), \
	  $(LANE)/route.odb $(LANE)/route.sdc $(LANE)/route_timing.txt, \
	  cp $(LANE)/grt.odb $(LANE_RESULTS)/5_1_grt.odb \
	  && cp $(LANE)/grt.sdc $(LANE_RESULTS)/5_1_grt.sdc \
	  && $(call orfs,dse_lane) do-route > $(LANE)/route.log 2>&1 \
	  && cp $(LANE_RESULTS)/5_route.odb $(LANE)/route.odb \
	  && cp $(LANE_RESULTS)/5_route.sdc $(LANE)/route.sdc \
	  && $(call lane_timing,$(LANE)/route.odb,extract,SS,$(LANE)/route_timing.txt) > $(LANE)/route_timing.log 2>&1 \
	  && $(call lane_timing,$(LANE)/route.odb,extract,FF,$(LANE)/route_timing_fast.txt) >> $(LANE)/route_timing.log 2>&1 \
	  && grep -h -E 'DRT-9910|DRT-0199' $(LANE_LOGS)/5_2_route.log | tail -1 \
	  && grep -E '^(mode|wns|tns|hold)' $(LANE)/route_timing.txt $(LANE)/route_timing_fast.txt)

# Final database, DEF, netlist and GDS merged with the kit's cells, and
# the picture of the routed lane
final-lane: route-lane
	$(call content_stage,$(LANE)/final.stamp, \
	  $(LANE)/route.odb $(LANE)/route.sdc flow/dse_lane/config.mk $(FINAL_SCRIPTS), \
	  $(LANE)/final.odb $(LANE)/final.def $(LANE)/final.gds $(LANE)/final.v, \
	  cp $(LANE)/route.odb $(LANE_RESULTS)/5_route.odb \
	  && cp $(LANE)/route.sdc $(LANE_RESULTS)/5_route.sdc \
	  && $(call orfs,dse_lane) do-finish do-gds > $(LANE)/final.log 2>&1 \
	  && cp $(LANE_RESULTS)/6_final.odb $(LANE)/final.odb \
	  && cp $(LANE_RESULTS)/6_final.def $(LANE)/final.def \
	  && cp $(LANE_RESULTS)/6_final.v $(LANE)/final.v \
	  && cp $(LANE_RESULTS)/6_final.gds $(LANE)/final.gds \
	  && $(call lane_timing,$(LANE)/final.odb,extract,SS,$(LANE)/final_timing.txt) > $(LANE)/final_timing.log 2>&1 \
	  && $(call lane_timing,$(LANE)/final.odb,extract,FF,$(LANE)/final_timing_fast.txt) >> $(LANE)/final_timing.log 2>&1 \
	  && DEF=$(LANE)/final.def OUT=doc/images/dse_lane.png WIDTH=276 QT_QPA_PLATFORM=offscreen \
	     $(OPENROAD) -exit -no_init -threads $(THREADS) flow/common/save_image.tcl > $(LANE)/final_image.log 2>&1 \
	  && grep -E '^(mode|wns|tns|hold)' $(LANE)/final_timing.txt $(LANE)/final_timing_fast.txt)

# LEF and a timing view for each corner, each corner in a session of its
# own, from the routed lane with extracted wires and the built tree
views-lane: final-lane
	$(call content_stage,$(LANE)/views.stamp, \
	  $(LANE)/final.odb constraints/dse_lane.sdc flow/common/write_abstract.tcl, \
	  $(LANE)/views/dse_lane.lef $(LANE)/views/dse_lane_slow.lib $(LANE)/views/dse_lane_typ.lib $(LANE)/views/dse_lane_fast.lib, \
	  mkdir -p $(LANE)/views \
	  && IN=$(LANE)/final.odb SPEF_DIR=$(LANE) SDC=constraints/dse_lane.sdc SDC_VIEWS=1 SDC_MODE=func CORNER=SS \
	     LEF=$(LANE)/views/dse_lane.lef LIB=$(LANE)/views/dse_lane_slow.lib \
	     $(LAYPNR) -exit -threads $(THREADS) flow/common/write_abstract.tcl > $(LANE)/views.log 2>&1 \
	  && IN=$(LANE)/final.odb SPEF_DIR=$(LANE) SDC=constraints/dse_lane.sdc SDC_VIEWS=1 SDC_MODE=func CORNER=TT \
	     LIB=$(LANE)/views/dse_lane_typ.lib \
	     $(LAYPNR) -exit -threads $(THREADS) flow/common/write_abstract.tcl >> $(LANE)/views.log 2>&1 \
	  && IN=$(LANE)/final.odb SPEF_DIR=$(LANE) SDC=constraints/dse_lane.sdc SDC_VIEWS=1 SDC_MODE=func CORNER=FF \
	     LIB=$(LANE)/views/dse_lane_fast.lib \
	     $(LAYPNR) -exit -threads $(THREADS) flow/common/write_abstract.tcl >> $(LANE)/views.log 2>&1 \
	  && grep -h 'Lane view' $(LANE)/views.log)

# The top's flow reads the lane's views under this name
abstract-lane: views-lane

lane: views-lane

# The placed lane's netlist against the RTL, with scan_en held low and the
# scan outputs left out of both, from the state after four cycles of reset
# (the reset synchronizer's two and the synchronous clears). The RTL reads
# past the ends of some tables, so an x of the reference takes any value.
# eqcheck refuses inputs in its working folder and paths through links, so
# it runs in the real folder with the inputs one below.
EQCHECK  ?= eqcheck
EQ_LANE   = $(realpath $(BUILD))/dse_lane/eqcheck
NLDM      = $(FLOW_HOME)/platforms/asap7/lib/NLDM
LANE_SS_LIBS = $(foreach vt,RVT LVT SLVT,$(NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                 $(NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz $(NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                 $(NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz $(NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
               $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_256x32,$(NLDM)/$(macro).lib)

EQ_LANE_JOB = { echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: dse_lane"; echo "verilog_design2_top: dse_lane"; \
  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(LANE_SS_LIBS)))]"; \
  echo "mode: reset"; echo "reset: {rst_n: 0}"; echo "reset_cycles: 4"; \
  echo "golden_x: dont_care"; echo "coarse_cells: true"; \
  echo "clock: [clk]"; echo "constants: {scan_en: 0, test_mode: 0}"; \
  echo "hints: ['in/stages']"; echo "budget_wall_s: 1800"; echo "threads: $(THREADS)"; \
  echo "report_json: report.json"; } > $(EQ_LANE)/job.yaml

.PHONY: equiv-lane
equiv-lane: place-lane
	$(call content_stage,$(LANE)/eqcheck.stamp, \
	  $(LANE)/place.odb $(LANE)/synth/files.f $$(grep -v '^-I' $(LANE)/synth/files.f) flow/common/write_netlist.tcl, \
	  $(LANE)/eqcheck/report.json, \
	  rm -rf $(EQ_LANE) && mkdir -p $(EQ_LANE)/in \
	  && $(GATESYN) ref --top dse_lane $(foreach lib,$(LANE_SS_LIBS),--lib $(lib)) --remove-port scan_out \
	     -o $(EQ_LANE)/in/ref.v -f $(LANE)/synth/files.f > $(LANE)/eqcheck.log 2>&1 \
	  && IN=$(LANE)/place.odb OUT=$(EQ_LANE)/in/net.v $(LAYPNR) -exit -threads $(THREADS) flow/common/write_netlist.tcl >> $(LANE)/eqcheck.log 2>&1 \
	  && cp -r $(LANE)/synth/stages $(EQ_LANE)/in/stages \
	  && $(EQ_LANE_JOB) \
	  && ( cd $(EQ_LANE) && $(EQCHECK) --config job.yaml ) >> $(LANE)/eqcheck.log 2>&1)

# The placed lane against its floorplan and scan targets
.PHONY: check-floorplan-lane
check-floorplan-lane: place-lane
	LEVEL=dse_lane DEF=$(LANE)/place.def $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl

# -----------------------------------------------------------------
# Top
# -----------------------------------------------------------------
TOP        = $(BUILD)/dse_top
TOP_DESIGN ?= designs/dse_top.json

.PHONY: synth-top floorplan-top place-top check-floorplan-top
# The lanes enter as cells of their slow-corner view
synth-top: abstract-lane
	@mkdir -p $(TOP)/synth
	@$(call file_list,$(TOP_DESIGN),$(TOP)/synth/files.f)
	$(call content_stage,$(TOP)/synth.stamp, \
	  $(TOP)/synth/files.f $$(grep -v '^-I' $(TOP)/synth/files.f) constraints/dse_top.sdc tools/synth.tcl $(LANE)/views/dse_lane_slow.lib, \
	  $(TOP)/synth/dse_top.v, \
	  $(GATESYN) tools/synth.tcl dse_top $(TOP)/synth/files.f $(TOP)/synth $(THREADS) $(LANE)/views/dse_lane_slow.lib > $(TOP)/synth.log 2>&1 \
	  && cat $(TOP)/synth/counts.txt)

floorplan-top: synth-top
	$(call content_stage,$(TOP)/floorplan.stamp, \
	  $(TOP)/synth/dse_top.v constraints/dse_top.sdc flow/dse_top/config.mk flow/dse_top/*.tcl $(FLOORPLAN_SCRIPTS) $(LANE)/views/*, \
	  $(TOP)/floorplan.odb $(TOP)/floorplan.def, \
	  mkdir -p $(call orfs_results,dse_top) \
	  && cp $(TOP)/synth/dse_top.v $(call orfs_results,dse_top)/1_2_yosys.v \
	  && cp constraints/dse_top.sdc $(call orfs_results,dse_top)/1_2_yosys.sdc \
	  && $(call orfs_top) do-1_synth do-floorplan > $(TOP)/floorplan.log 2>&1 \
	  && cp $(call orfs_results,dse_top)/2_floorplan.odb $(TOP)/floorplan.odb \
	  && cp $(call orfs_results,dse_top)/2_floorplan.sdc $(TOP)/floorplan.sdc \
	  && IN=$(TOP)/floorplan.odb OUT=$(TOP)/floorplan.def $(LAYPNR) -exit -threads $(THREADS) flow/common/write_def.tcl >> $(TOP)/floorplan.log 2>&1)

place-top: floorplan-top
	$(call content_stage,$(TOP)/place.stamp, \
	  $(TOP)/floorplan.odb $(TOP)/floorplan.sdc flow/dse_top/config.mk flow/dse_top/place_repair.tcl flow/dse_top/clamps.tcl tools/top_opt.tcl $(PLACE_SCRIPTS), \
	  $(TOP)/place.odb $(TOP)/place.def $(TOP)/place_timing.txt, \
	  cp $(TOP)/floorplan.odb $(call orfs_results,dse_top)/2_floorplan.odb \
	  && cp $(TOP)/floorplan.sdc $(call orfs_results,dse_top)/2_floorplan.sdc \
	  && $(call orfs_top) do-place > $(TOP)/place.log 2>&1 \
	  && cp $(call orfs_results,dse_top)/3_place.odb $(TOP)/place.odb \
	  && IN=$(TOP)/place.odb OUT=$(TOP)/place.def $(LAYPNR) -exit -threads $(THREADS) flow/common/write_def.tcl >> $(TOP)/place.log 2>&1 \
	  && IN=$(TOP)/place.odb SDC=constraints/dse_top.sdc SDC_MODE=func OUT=$(TOP)/place_timing.txt \
	     EXTRA_LIBS=$(LANE)/views/dse_lane_slow.lib \
	     $(LAYPNR) -exit -threads $(THREADS) flow/common/report_timing.tcl > $(TOP)/place_timing.log 2>&1 \
	  && DEF=$(TOP)/place.def OUT=doc/images/dse_top_place.png EXTRA_LEFS=$(LANE)/views/dse_lane.lef QT_QPA_PLATFORM=offscreen \
	     $(OPENROAD) -exit -no_init -threads $(THREADS) flow/common/save_image.tcl > $(TOP)/place_image.log 2>&1 \
	  && grep -E '^(wns|tns|hold)' $(TOP)/place_timing.txt)

# The placed top against its floorplan and scan targets
check-floorplan-top: place-top
	LEVEL=dse_top DEF=$(TOP)/place.def EXTRA_LEFS=$(LANE)/views/dse_lane.lef \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl

# The bump settings of the top's flow, for the feed points of its bumps
TOP_BUMP_SETTINGS = $(shell sed -n 's/^export \(TOP_BUMP_[A-Z]*\|TOP_STRAP_PAIRS\|TOP_SOURCE_STEP\) *= *\([0-9.]*\)$$/\1=\2/p' flow/dse_top/config.mk)

# Timing of a saved top at the slow and the fast corner:
# $(1) layout, $(2) stage (place, cts or route), $(3) report prefix
define top_timing
IN=$(1) STAGE=$(2) SDC=constraints/dse_top.sdc SDC_MODE=func LANE_VIEWS=$(abspath $(LANE)/views) CORNER=SS \
  OUT=$(3)_ss.txt $(LAYPNR) -exit -threads $(THREADS) flow/dse_top/report_timing.tcl > $(3)_ss.log 2>&1 \
&& IN=$(1) STAGE=$(2) SDC=constraints/dse_top.sdc SDC_MODE=func LANE_VIEWS=$(abspath $(LANE)/views) CORNER=FF \
  OUT=$(3)_ff.txt $(LAYPNR) -exit -threads $(THREADS) flow/dse_top/report_timing.tcl > $(3)_ff.log 2>&1 \
&& grep -H -E '^(wns|tns|hold)' $(3)_ss.txt $(3)_ff.txt
endef

.PHONY: cts-top route-top eco-top final-top
# Clock tree, balanced to the lanes' insertion delay, and repair at both
# corners against the built tree
cts-top: place-top
	$(call content_stage,$(TOP)/cts.stamp, \
	  $(TOP)/place.odb $(TOP)/floorplan.sdc flow/dse_top/config.mk flow/dse_top/pre_cts.tcl flow/dse_top/post_cts.tcl flow/dse_top/useful_skew.tcl flow/dse_top/clamps.tcl \
	  flow/dse_top/report_timing.tcl flow/common/scan_common.tcl flow/common/scan_restitch.tcl tools/top_opt.tcl constraints/dse_top.sdc $(LANE)/views/*, \
	  $(TOP)/cts.odb $(TOP)/cts.sdc $(TOP)/cts_timing_ss.txt, \
	  cp $(TOP)/place.odb $(call orfs_results,dse_top)/3_place.odb \
	  && cp $(TOP)/floorplan.sdc $(call orfs_results,dse_top)/3_place.sdc \
	  && $(call orfs_top) do-cts > $(TOP)/cts.log 2>&1 \
	  && cp $(call orfs_results,dse_top)/4_cts.odb $(TOP)/cts.odb \
	  && cp $(call orfs_results,dse_top)/4_cts.sdc $(TOP)/cts.sdc \
	  && $(call top_timing,$(TOP)/cts.odb,cts,$(TOP)/cts_timing))

# Global route with repair, detailed route and fill cells
route-top: cts-top
	$(call content_stage,$(TOP)/route.stamp, \
	  $(TOP)/cts.odb $(TOP)/cts.sdc flow/dse_top/config.mk tools/route_repair.tcl tools/top_opt.tcl flow/dse_top/clamps.tcl \
	  flow/dse_top/grt_hold.tcl flow/dse_top/grt_release.tcl flow/dse_top/report_timing.tcl, \
	  $(TOP)/route.odb $(TOP)/route.sdc $(TOP)/route_timing_ss.txt, \
	  cp $(TOP)/cts.odb $(call orfs_results,dse_top)/4_cts.odb \
	  && cp $(TOP)/cts.sdc $(call orfs_results,dse_top)/4_cts.sdc \
	  && $(call orfs_top) do-route > $(TOP)/route.log 2>&1 \
	  && cp $(call orfs_results,dse_top)/5_route.odb $(TOP)/route.odb \
	  && cp $(call orfs_results,dse_top)/5_route.sdc $(TOP)/route.sdc \
	  && $(call top_timing,$(TOP)/route.odb,route,$(TOP)/route_timing))

# Surplus hold buffers of the input port paths removed on the routed
# top, and their nets routed again
eco-top: route-top
	$(call content_stage,$(TOP)/eco.stamp, \
	  $(TOP)/route.odb $(TOP)/route.sdc flow/dse_top/eco_ports.tcl flow/dse_top/report_timing.tcl \
	  constraints/dse_top.sdc $(LANE)/views/*, \
	  $(TOP)/eco.odb $(TOP)/eco.sdc $(TOP)/eco_ports.txt $(TOP)/eco_timing_ss.txt, \
	  IN=$(TOP)/route.odb OUT=$(TOP)/eco.odb REPORT=$(TOP)/eco_ports.txt SDC=constraints/dse_top.sdc SDC_MODE=func \
	    LANE_VIEWS=$(abspath $(LANE)/views) $(LAYPNR) -exit -threads $(THREADS) flow/dse_top/eco_ports.tcl > $(TOP)/eco.log 2>&1 \
	  && cp $(TOP)/route.sdc $(TOP)/eco.sdc \
	  && tail -1 $(TOP)/eco.log \
	  && $(call top_timing,$(TOP)/eco.odb,route,$(TOP)/eco_timing))

# Final database, DEF and GDS with the lanes' GDS merged, the bumps'
# feed points for sign-off and the picture of the routed top
final-top: eco-top
	@test -f $(LANE)/final.gds || { echo "final-top: no $(LANE)/final.gds of the routed lane"; exit 1; }
	$(call content_stage,$(TOP)/final.stamp, \
	  $(TOP)/eco.odb $(TOP)/eco.sdc $(LANE)/final.gds flow/dse_top/config.mk flow/dse_top/final_rc.tcl \
	  flow/dse_top/power_sources.tcl flow/dse_top/bumps.tcl flow/dse_top/save_image.tcl, \
	  $(TOP)/final.odb $(TOP)/final.def $(TOP)/final.gds doc/images/dse_top.png, \
	  cp $(TOP)/eco.odb $(call orfs_results,dse_top)/5_route.odb \
	  && cp $(TOP)/eco.sdc $(call orfs_results,dse_top)/5_route.sdc \
	  && $(call orfs_top) do-finish do-gds > $(TOP)/final.log 2>&1 \
	  && cp $(call orfs_results,dse_top)/6_final.odb $(TOP)/final.odb \
	  && cp $(call orfs_results,dse_top)/6_final.def $(TOP)/final.def \
	  && cp $(call orfs_results,dse_top)/6_final.gds $(TOP)/final.gds \
	  && IN=$(TOP)/final.odb TOML=signoff/dse_top.toml $(TOP_BUMP_SETTINGS) \
	     $(LAYPNR) -exit -threads $(THREADS) flow/dse_top/power_sources.tcl > $(TOP)/power_sources.log 2>&1 \
	  && DEF=$(TOP)/final.def OUT=doc/images/dse_top.png EXTRA_LEFS=$(LANE)/views/dse_lane.lef QT_QPA_PLATFORM=offscreen \
	     $(OPENROAD) -exit -no_init -threads $(THREADS) flow/dse_top/save_image.tcl > $(TOP)/final_image.log 2>&1 \
	  && tail -1 $(TOP)/power_sources.log)

# -----------------------------------------------------------------
# Hand-off
# -----------------------------------------------------------------
# Netlists, parasitics, the top's LEF and Liberty and one SDC a mode of
# both levels, written from the final layouts, each corner and each mode
# in a session of its own; handoff_manifest.py then copies the GDS, the
# lane's views and the UPF, holds them to the sign-off runs' records and
# writes the manifest. make handoff runs final-top first.
HANDOFF            ?= $(BUILD)/handoff
HANDOFF_LOGS        = $(HANDOFF).logs
HANDOFF_SIGNOFF    ?= $(BUILD)/signoff
HANDOFF_UP_TO_DATE ?=

# The top's sessions of one corner: $(1) corner, $(2) view name, $(3)
# outputs written only once
define handoff_top_corner
IN=$(TOP)/final.odb CORNER=$(1) SDC=constraints/dse_top.sdc SDC_VIEWS=1 SDC_MODE=func \
  EXTRA_LIBS=$(LANE)/views/dse_lane_$(2).lib SPEF=$(HANDOFF)/dse_top/dse_top_$(2).spef \
  LIB=$(HANDOFF)/dse_top/dse_top_$(2).lib $(3) \
  $(LAYPNR) -exit -threads $(THREADS) flow/common/write_handoff.tcl > $(HANDOFF_LOGS)/dse_top_$(2).log 2>&1 \
  && tail -1 $(HANDOFF_LOGS)/dse_top_$(2).log || { tail -3 $(HANDOFF_LOGS)/dse_top_$(2).log; exit 1; }
endef

# One mode's SDC, written and then read back: $(1) level, $(2) mode,
# $(3) slow-corner SPEF, $(4) the lanes' slow view at the top
define handoff_sdc
IN=$(BUILD)/$(1)/final.odb SPEF=$(3) EXTRA_LIBS='$(4)' SDC=constraints/$(1).sdc SDC_MODE=$(2) \
  OUT=$(HANDOFF)/$(1)/$(1)_$(2).sdc FIGURES=$(HANDOFF_LOGS)/$(1)_$(2).slack \
  $(LAYPNR) -exit -threads $(THREADS) flow/common/write_mode_sdc.tcl > $(HANDOFF_LOGS)/$(1)_$(2).log 2>&1 \
  && IN=$(BUILD)/$(1)/final.odb SPEF=$(3) EXTRA_LIBS='$(4)' SDC=$(HANDOFF)/$(1)/$(1)_$(2).sdc SDC_MODE=$(2) \
  COMPARE=$(HANDOFF_LOGS)/$(1)_$(2).slack \
  $(LAYPNR) -exit -threads $(THREADS) flow/common/write_mode_sdc.tcl >> $(HANDOFF_LOGS)/$(1)_$(2).log 2>&1 \
  && tail -1 $(HANDOFF_LOGS)/$(1)_$(2).log || { tail -3 $(HANDOFF_LOGS)/$(1)_$(2).log; exit 1; }
endef

.PHONY: handoff-views
handoff-views:
	@for file in $(LANE)/final.odb $(TOP)/final.odb; do \
	  test -f $$file || { echo "FAIL handoff: no $$file (make final-top writes it)"; exit 1; }; \
	done
	@rm -rf $(HANDOFF) $(HANDOFF_LOGS)
	@mkdir -p $(HANDOFF)/dse_lane $(HANDOFF)/dse_top $(HANDOFF_LOGS)
	@IN=$(LANE)/final.odb CORNER=SS \
	  NETLIST=$(HANDOFF)/dse_lane/dse_lane.v PHYSICAL_NETLIST=$(HANDOFF)/dse_lane/dse_lane_physical.v \
	  $(LAYPNR) -exit -threads $(THREADS) flow/common/write_handoff.tcl > $(HANDOFF_LOGS)/dse_lane.log 2>&1 \
	  && tail -1 $(HANDOFF_LOGS)/dse_lane.log || { tail -3 $(HANDOFF_LOGS)/dse_lane.log; exit 1; }
	@for mode in func shift mbist; do \
	  $(call handoff_sdc,dse_lane,$$mode,$(LANE)/dse_lane_slow.spef,); \
	done
	@$(call handoff_top_corner,SS,slow,NETLIST=$(HANDOFF)/dse_top/dse_top.v \
	  PHYSICAL_NETLIST=$(HANDOFF)/dse_top/dse_top_physical.v LEF=$(HANDOFF)/dse_top/dse_top.lef)
	@$(call handoff_top_corner,TT,typ,)
	@$(call handoff_top_corner,FF,fast,)
	@for mode in func lanes_off shift mbist; do \
	  $(call handoff_sdc,dse_top,$$mode,$(HANDOFF)/dse_top/dse_top_slow.spef,$(LANE)/views/dse_lane_slow.lib); \
	done
	@$(PYTHON) flow/common/handoff_manifest.py --handoff $(HANDOFF) --build $(BUILD) --signoff $(HANDOFF_SIGNOFF) \
	  $(if $(HANDOFF_UP_TO_DATE),--up-to-date)

# -----------------------------------------------------------------
# Congestion maps
# -----------------------------------------------------------------
# The global router's last congestion report of each level drawn over
# its macros, with the overflow by tile, from the saved global route
.PHONY: congestion-maps
congestion-maps:
	@for level in dse_lane dse_top; do \
	  results=$(BUILD)/$$level/orfs/results/asap7/$$level/base; \
	  report=$(BUILD)/$$level/orfs/reports/asap7/$$level/base/congestion_post_recover_power.rpt; \
	  test -f $$results/5_1_grt.odb -a -f $$report || { echo "FAIL congestion-maps: no global route of $$level"; exit 1; }; \
	  IN=$$results/5_1_grt.odb OUT=$(BUILD)/$$level/grt.def \
	    $(LAYPNR) -exit -threads $(THREADS) flow/common/write_def.tcl > $(BUILD)/$$level/grt_def.log 2>&1 || exit 1; \
	  $(PYTHON) scripts/congestion_map.py --def $(BUILD)/$$level/grt.def \
	    $(foreach lef,$(wildcard $(FLOW_HOME)/platforms/asap7/lef/fakeram*.lef),--lef $(lef)) --lef $(LANE)/views/dse_lane.lef \
	    --report $$report --out doc/images/congestion_$$level.png --tile 25 > doc/images/congestion_$$level.txt || exit 1; \
	  head -1 doc/images/congestion_$$level.txt; \
	done
