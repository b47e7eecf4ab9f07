# -----------------------------------------------------------------
# checks.mk  The project's own checks of the targets after layout
# -----------------------------------------------------------------

CHECKS        ?= build/checks
SIGNOFF_OUT   ?= build/signoff
CHECK_THREADS ?= 2
OPENROAD      ?= openroad
STA           ?= sta
PYTHON        ?= python3

LANE_FINAL = build/dse_lane/final.def
TOP_FINAL  = build/dse_top/final.def
LANE_LEF   = build/dse_lane/views/dse_lane.lef
LANE_OUT   = $(SIGNOFF_OUT)/dse_lane
TOP_OUT    = $(SIGNOFF_OUT)/dse_top

CHECK_OPENROAD = $(OPENROAD) -exit -no_init -threads $(CHECK_THREADS)
CHECK_STA      = $(STA) -no_init -exit -threads $(CHECK_THREADS)

.PHONY: checks check-upf check-connectivity flat-timing idle-power check-figures ir-maps cell-classes

checks: check-upf check-connectivity flat-timing idle-power check-figures ir-maps cell-classes

# -----------------------------------------------------------------
# Power intent and supply connections
# -----------------------------------------------------------------
check-upf:
	UPF=upf/dse_lane.upf DEF=$(LANE_FINAL) $(CHECK_OPENROAD) scripts/check_upf.tcl
	UPF=upf/dse_top.upf DEF=$(TOP_FINAL) EXTRA_LEFS=$(LANE_LEF) $(CHECK_OPENROAD) scripts/check_upf.tcl

check-connectivity:
	LEVEL=dse_lane DEF=$(LANE_FINAL) $(CHECK_OPENROAD) scripts/check_connectivity.tcl
	LEVEL=dse_top DEF=$(TOP_FINAL) EXTRA_LEFS=$(LANE_LEF) $(CHECK_OPENROAD) scripts/check_connectivity.tcl

# -----------------------------------------------------------------
# Flat timing
# -----------------------------------------------------------------
# One session for each mode and corner, side by side under make -j. Each
# session leaves its exit status beside its log, and the verdict reads
# them all, so a session that did not run fails the check.
FLAT_MODES    = func lanes_off shift mbist
FLAT_CORNERS  = SS FF
FLAT_SESSIONS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(CHECKS)/flat/$(mode)_$(corner).status))

.PHONY: $(FLAT_SESSIONS)
$(FLAT_SESSIONS):
	@mkdir -p $(CHECKS)/flat
	@rm -f $@
	@session=$(basename $(notdir $@)); \
	MODE=$${session%_*} CORNER=$${session##*_} LANE_OUT=$(LANE_OUT) TOP_OUT=$(TOP_OUT) \
	  REPORT=$(CHECKS)/flat/$$session.txt \
	  $(CHECK_STA) scripts/flat_timing.tcl > $(CHECKS)/flat/$$session.log 2>&1; \
	echo $$? > $@; \
	tail -1 $(CHECKS)/flat/$$session.log

flat-timing: $(FLAT_SESSIONS)
	@failed=0; \
	for status in $(FLAT_SESSIONS); do \
	  test "$$(cat $$status 2>/dev/null)" = 0 || { echo "flat_timing: $$status is not 0"; failed=1; }; \
	done; \
	if [ $$failed -ne 0 ]; then echo "flat_timing: FAIL"; exit 1; fi; \
	echo "flat_timing: PASS"

# -----------------------------------------------------------------
# Idle power
# -----------------------------------------------------------------
# The workload on the RTL gives the windows, a run on the final netlists
# the activity of each, and saif_pins.py moves it onto the cell pins
POWER = $(CHECKS)/power
POWER_SCOPE = power_window_tb/u_bench/dut

idle-power:
	@mkdir -p $(POWER)
	@set -e; \
	bash tools/power_activity.sh figures $(POWER)/rtl_workload.log > /dev/null; \
	figure() { sed -n "s/^FIGURE $$1 \([0-9.]*\)$$/\1/p" $(POWER)/rtl_workload.log | tail -1; }; \
	for name in peak_start_ns peak_end_ns idle_start_ns idle_end_ns; do \
	  if [ -z "$$(figure $$name)" ]; then echo "FAIL idle_power: the workload prints no FIGURE $$name"; exit 1; fi; \
	done; \
	for window in peak idle; do \
	  bash tools/power_activity.sh window $$(figure $${window}_start_ns) $$(figure $${window}_end_ns) \
	    $(LANE_OUT)/layout/final.v $(TOP_OUT)/layout/final.v $(POWER)/$${window}_nets.saif; \
	  $(PYTHON) scripts/saif_pins.py $(POWER)/$${window}_nets.saif $(POWER)/$$window.saif \
	    --scope $(POWER_SCOPE) --top dse_top $(LANE_OUT)/layout/final.v $(TOP_OUT)/layout/final.v; \
	done; \
	LANE_OUT=$(LANE_OUT) TOP_OUT=$(TOP_OUT) PEAK_SAIF=$(POWER)/peak.saif IDLE_SAIF=$(POWER)/idle.saif \
	  ACTIVITY_SCOPE=$(POWER_SCOPE) $(CHECK_STA) scripts/idle_power.tcl > $(POWER)/idle_power.log 2>&1 \
	  || { tail -1 $(POWER)/idle_power.log; exit 1; }; \
	tail -1 $(POWER)/idle_power.log

# -----------------------------------------------------------------
# Figures and IR maps
# -----------------------------------------------------------------
check-figures:
	LANE_DEF=$(LANE_FINAL) TOP_DEF=$(TOP_FINAL) LANE_REPORT=$(LANE_OUT)/report.json TOP_REPORT=$(TOP_OUT)/report.json \
	  EXTRA_LEFS=$(LANE_LEF) $(CHECK_OPENROAD) scripts/check_figures.tcl

# The maps go into doc/images, one for each net of each level, with the
# worst pin of each in ir_LEVEL.txt, and beside them the bump plan of the
# final top from the flow's bump rule and settings. The top's maps take
# the die and the lane boxes from the bump sites.
BUMP_SITES = $(CHECKS)/bump_sites.csv

ir-maps:
	@mkdir -p $(CHECKS)
	DEF=$(TOP_FINAL) EXTRA_LEFS=$(LANE_LEF) OUT=$(BUMP_SITES) $(TOP_BUMP_SETTINGS) $(CHECK_OPENROAD) scripts/bump_plan.tcl
	$(PYTHON) scripts/ir_maps.py --bumps $(BUMP_SITES) --source $(TOP_FINAL)
	$(PYTHON) scripts/ir_maps.py --ir $(LANE_OUT)/ir --level dse_lane --nets VDD_LANE:power VSS:ground
	$(PYTHON) scripts/ir_maps.py --ir $(TOP_OUT)/ir --level dse_top --nets VDD:power VDD_LANE:power VSS:ground \
	  --outline $(BUMP_SITES)

# -----------------------------------------------------------------
# Cells by class
# -----------------------------------------------------------------
# Placed cells of each final layout by class, with area and leakage at
# TT, and the hold buffers on the scan paths against the scan flops
cell-classes:
	@mkdir -p $(CHECKS)/cells
	@status=0; \
	DEF=$(LANE_FINAL) SYNTH=build/dse_lane/synth/dse_lane.v OUT=$(CHECKS)/cells/dse_lane.csv \
	  $(CHECK_OPENROAD) scripts/cell_classes.tcl > $(CHECKS)/cells/dse_lane.log 2>&1 || status=1; \
	DEF=$(TOP_FINAL) SYNTH=build/dse_top/synth/dse_top.v EXTRA_LEFS=$(LANE_LEF) OUT=$(CHECKS)/cells/dse_top.csv \
	  $(CHECK_OPENROAD) scripts/cell_classes.tcl > $(CHECKS)/cells/dse_top.log 2>&1 || status=1; \
	for level in dse_lane dse_top; do \
	  sed -n '/class  *count/,/^Placed cells/p' $(CHECKS)/cells/$$level.log; \
	  grep -E '^(PASS|FAIL)' $(CHECKS)/cells/$$level.log || { echo "FAIL cell-classes: no verdict for $$level"; status=1; }; \
	done; \
	exit $$status
