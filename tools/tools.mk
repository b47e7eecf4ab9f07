# -----------------------------------------------------------------
# tools.mk  Synthesis and layout stages on gatesyn and laypnr
# -----------------------------------------------------------------
# Included by the project's Makefile. Each stage keeps its database under
# build/LEVEL/ and runs again only when the content of its inputs (files,
# settings and tool versions) has changed: a stage's stamp holds the
# SHA-256 of all of them.

THREADS  ?= 6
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
  DONT_USE_CELLS='$(FLOW_DONT_USE)' SKIP_REPORT_METRICS=1
endef

orfs_results = $(BUILD)/$(1)/orfs/results/asap7/$(1)/base

# Hooks and scripts that each stage runs
FLOORPLAN_SCRIPTS = flow/common/scan_swap.tcl flow/common/write_def.tcl
PLACE_SCRIPTS     = flow/common/scan_stitch.tcl flow/common/place_repair.tcl flow/common/write_def.tcl \
                    flow/common/report_timing.tcl flow/common/save_image.tcl

# The top's flow also needs the lane's views
define orfs_top
$(call orfs,dse_top) TOP_BUILD=$(abspath $(TOP)) LANE_VIEWS=$(abspath $(LANE)/views)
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

# Abstract and timing views of the placed lane, for the top's floorplan
.PHONY: abstract-lane
abstract-lane: place-lane
	$(call content_stage,$(LANE)/views.stamp, \
	  $(LANE)/place.odb constraints/dse_lane.sdc flow/common/write_abstract.tcl, \
	  $(LANE)/views/dse_lane.lef $(LANE)/views/dse_lane_slow.lib $(LANE)/views/dse_lane_typ.lib $(LANE)/views/dse_lane_fast.lib, \
	  mkdir -p $(LANE)/views \
	  && IN=$(LANE)/place.odb SDC=constraints/dse_lane.sdc SDC_VIEWS=1 SDC_MODE=func CORNER=SS \
	     LEF=$(LANE)/views/dse_lane.lef LIB=$(LANE)/views/dse_lane_slow.lib \
	     $(LAYPNR) -exit -threads $(THREADS) flow/common/write_abstract.tcl > $(LANE)/views.log 2>&1 \
	  && IN=$(LANE)/place.odb SDC=constraints/dse_lane.sdc SDC_VIEWS=1 SDC_MODE=func CORNER=TT \
	     LIB=$(LANE)/views/dse_lane_typ.lib \
	     $(LAYPNR) -exit -threads $(THREADS) flow/common/write_abstract.tcl >> $(LANE)/views.log 2>&1 \
	  && IN=$(LANE)/place.odb SDC=constraints/dse_lane.sdc SDC_VIEWS=1 SDC_MODE=func CORNER=FF \
	     LIB=$(LANE)/views/dse_lane_fast.lib \
	     $(LAYPNR) -exit -threads $(THREADS) flow/common/write_abstract.tcl >> $(LANE)/views.log 2>&1)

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
	  $(TOP)/floorplan.odb $(TOP)/floorplan.sdc flow/dse_top/config.mk $(PLACE_SCRIPTS), \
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
