# -----------------------------------------------------------------
# checks.mk  Simulation checks on poppy: unknowns, power-off, scan, BIST
# -----------------------------------------------------------------
# Included by the project's Makefile after tools.mk. Every target prints
# one verdict line (PASS or FAIL with the reason) and fails on FAIL. The
# benches and scripts are in tests/; their logs go to build/checks/.

BUILD        ?= build
PYTHON       ?= python3
LAYPNR       ?= laypnr
POPPY        ?= poppy
SIM_THREADS  ?= 2
CHECK_SEED   ?= 1
CHECK_TIMEOUT ?= 900

CHECKS        = $(BUILD)/checks
VERDICT       = tests/common/verdict.sh
STDCELL_V     = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SEQ_LIBERTY   = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
KIT_CELLS     = $(CHECKS)/kit/cells.v

# Four states from an unknown start; kit models without their timing
POPPY_SIM = timeout $(CHECK_TIMEOUT) $(POPPY) sim -nospecify --seed $(CHECK_SEED) \
            --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# RTL in the order the simulator needs: kit cells, the package, the rest
RTL_COMMON  = rtl/common/dse_pkg.sv $(filter-out rtl/common/dse_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
RTL_LANE    = $(sort $(wildcard rtl/lane/*.sv))
RTL_TOP     = $(sort $(wildcard rtl/top/*.sv))
SRAM_MODELS = $(sort $(wildcard tb/models/*.sv))
RTL_CHECK   = $(STDCELL_V)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(STDCELL_V)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
              $(RTL_COMMON) $(RTL_LANE) $(RTL_TOP) $(SRAM_MODELS)
BENCH_PARTS = tests/common/bench_memory.sv tests/common/bench_regulator.sv tests/common/bench_case.sv

# Runs each case of $(3) with the file list $(2) and top $(4); $(1) names the check
define case_runs
	failed=0; \
	for case in $(3); do \
	  $(VERDICT) "$(1) $$case" $(CHECKS)/$(1)/$$case.log \
	    $(POPPY_SIM) -f $(2) $(5) --top $(4) +case=tests/cases/$$case || failed=1; \
	done; \
	exit $$failed
endef

.PHONY: xcheck xcheck-netlist power-off-proof scan-sim-lane scan-sim-top sim-checks

sim-checks: xcheck power-off-proof scan-sim-lane scan-sim-top

$(KIT_CELLS): tests/common/kit_cells.sh
	@tests/common/kit_cells.sh $(STDCELL_V) $@

# -----------------------------------------------------------------
# No unknown control output after reset
# -----------------------------------------------------------------
# mixed_blocks moves pages, so AW, W and AR all carry traffic
XCHECK_CASES ?= stream_end mixed_blocks

xcheck:
	@mkdir -p $(CHECKS)/xcheck
	@printf '%s\n' $(RTL_CHECK) $(BENCH_PARTS) tests/xcheck/tb_xcheck.sv > $(CHECKS)/xcheck/rtl.f
	@printf '%s\n' $(RTL_CHECK) tb/unit/ctrl/tb_top_xcheck.sv > $(CHECKS)/xcheck/unit.f
	@( $(call case_runs,xcheck,$(CHECKS)/xcheck/rtl.f,$(XCHECK_CASES),tb_xcheck,) ); status=$$?; \
	$(VERDICT) "xcheck power cycle" $(CHECKS)/xcheck/power_cycle.log \
	  $(POPPY_SIM) -f $(CHECKS)/xcheck/unit.f --top tb_top_xcheck || status=1; \
	if [ $$status -eq 0 ]; then echo "PASS xcheck: RTL"; else echo "FAIL xcheck: a run above failed"; exit 1; fi

# The synthesized netlists of both levels, as the flow last wrote them
XCHECK_TOP_NETLIST  ?= $(BUILD)/dse_top/synth/dse_top.v
XCHECK_LANE_NETLIST ?= $(BUILD)/dse_lane/synth/dse_lane.v

xcheck-netlist: $(KIT_CELLS)
	@for file in $(XCHECK_TOP_NETLIST) $(XCHECK_LANE_NETLIST); do \
	  test -f $$file || { echo "FAIL xcheck-netlist: no $$file (make synth-top writes it)"; exit 1; }; \
	done
	@mkdir -p $(CHECKS)/xcheck-netlist
	@printf '%s\n' $(KIT_CELLS) $(SRAM_MODELS) $(XCHECK_LANE_NETLIST) $(XCHECK_TOP_NETLIST) $(BENCH_PARTS) \
	  tests/xcheck/tb_xcheck.sv > $(CHECKS)/xcheck-netlist/files.f
	@( $(call case_runs,xcheck-netlist,$(CHECKS)/xcheck-netlist/files.f,$(XCHECK_CASES),tb_xcheck,) ) \
	  && echo "PASS xcheck-netlist: synthesized netlists" || { echo "FAIL xcheck-netlist: a run above failed"; exit 1; }

# -----------------------------------------------------------------
# Power-off proof
# -----------------------------------------------------------------
POWER_CASES ?= stream_end fixed_literals mixed_blocks

power-off-proof:
	@mkdir -p $(CHECKS)/power-off-proof
	@printf '%s\n' $(RTL_COMMON) $(RTL_LANE) $(SRAM_MODELS) > $(CHECKS)/power-off-proof/lane.f
	@$(PYTHON) tests/power/lane_state.py --files $(CHECKS)/power-off-proof/lane.f --liberty $(SEQ_LIBERTY) \
	  --scope tb_power_off.dut.u_lane --out $(CHECKS)/power-off-proof/lane_state.svh \
	  || { echo "FAIL power-off-proof: the lane's registers could not be listed"; exit 1; }
	@printf '%s\n' $(RTL_CHECK) $(BENCH_PARTS) tests/power/tb_power_off.sv > $(CHECKS)/power-off-proof/files.f
	@( $(call case_runs,power-off-proof,$(CHECKS)/power-off-proof/files.f,$(POWER_CASES),tb_power_off,+incdir+$(CHECKS)/power-off-proof) ) \
	  && echo "PASS power-off-proof: $(POWER_CASES)" || { echo "FAIL power-off-proof: a run above failed"; exit 1; }

# -----------------------------------------------------------------
# Scan shift through every chain of the placed netlists
# -----------------------------------------------------------------
# The latest layout of each level: final, routed, clock tree or placed
scan_database = $(firstword $(wildcard $(1)/final.odb $(1)/eco.odb $(1)/route.odb $(1)/cts.odb $(1)/place.odb) $(1)/place.odb)
SCAN_LANE_DB ?= $(call scan_database,$(BUILD)/dse_lane)
SCAN_TOP_DB  ?= $(call scan_database,$(BUILD)/dse_top)

# Netlist of a database: $(1) check, $(2) database, $(3) output
define scan_netlist
	test -f $(2) || { echo "FAIL $(1): no $(2) (the layout flow writes it)"; exit 1; }; \
	IN=$(2) OUT=$(3) $(LAYPNR) -exit -threads $(SIM_THREADS) tests/scan/write_scan_netlist.tcl \
	  > $(3).log 2>&1 || { echo "FAIL $(1): no netlist from $(2) (log $(3).log)"; exit 1; }
endef

scan-sim-lane: $(KIT_CELLS)
	@mkdir -p $(CHECKS)/scan-sim-lane
	@$(call scan_netlist,scan-sim-lane,$(SCAN_LANE_DB),$(CHECKS)/scan-sim-lane/dse_lane.v)
	@$(PYTHON) tests/scan/scan_chains.py --top dse_lane --chains 4 --netlist $(CHECKS)/scan-sim-lane/dse_lane.v \
	  --dut tb_scan_lane.dut --out $(CHECKS)/scan-sim-lane/chains.svh || { echo "FAIL scan-sim-lane: chains"; exit 1; }
	@printf '%s\n' $(KIT_CELLS) $(SRAM_MODELS) $(CHECKS)/scan-sim-lane/dse_lane.v tests/scan/scan_shifter.sv \
	  tests/scan/tb_scan_lane.sv > $(CHECKS)/scan-sim-lane/files.f
	@$(VERDICT) scan-sim-lane $(CHECKS)/scan-sim-lane/sim.log $(POPPY_SIM) -f $(CHECKS)/scan-sim-lane/files.f \
	  +incdir+$(CHECKS)/scan-sim-lane --top tb_scan_lane

scan-sim-top: $(KIT_CELLS)
	@mkdir -p $(CHECKS)/scan-sim-top
	@$(call scan_netlist,scan-sim-top,$(SCAN_LANE_DB),$(CHECKS)/scan-sim-top/dse_lane.v)
	@$(call scan_netlist,scan-sim-top,$(SCAN_TOP_DB),$(CHECKS)/scan-sim-top/dse_top.v)
	@$(PYTHON) tests/scan/scan_chains.py --top dse_top --chains 22 --netlist $(CHECKS)/scan-sim-top/dse_top.v \
	  --netlist $(CHECKS)/scan-sim-top/dse_lane.v --block dse_lane=4 --load-zero u_power_seq. \
	  --dut tb_scan_top.dut --out $(CHECKS)/scan-sim-top/chains.svh || { echo "FAIL scan-sim-top: chains"; exit 1; }
	@printf '%s\n' $(KIT_CELLS) $(SRAM_MODELS) $(CHECKS)/scan-sim-top/dse_lane.v $(CHECKS)/scan-sim-top/dse_top.v \
	  tests/scan/scan_shifter.sv tests/scan/tb_scan_top.sv > $(CHECKS)/scan-sim-top/files.f
	@$(VERDICT) scan-sim-top $(CHECKS)/scan-sim-top/sim.log $(POPPY_SIM) -f $(CHECKS)/scan-sim-top/files.f \
	  +incdir+$(CHECKS)/scan-sim-top --top tb_scan_top

# -----------------------------------------------------------------
# Memory BIST on the final netlists
# -----------------------------------------------------------------
# The routed lane's netlist four times under the routed top's, with the
# March C- of all 60 macros run from the TAP: once with the SRAM models of
# tb/models, then once for each run of the fault plan with the models of
# tests/bist/models, which plant that run's faults. BIST_DELAYS=sdf
# annotates the routed delays of both layouts (slow corner, mbist mode);
# zero runs without delays, as synthesized netlists must.
LANE_NETLIST ?= $(BUILD)/dse_lane/final.v
TOP_NETLIST  ?= $(HANDOFF)/dse_top/dse_top.v
BIST_DELAYS  ?= sdf
BIST_CORNER  ?= SS
BIST_LANE_DB ?= $(BUILD)/dse_lane/final.odb
BIST_TOP_DB  ?= $(BUILD)/dse_top/final.odb
BIST_VIEWS   ?= $(BUILD)/dse_lane/views
BIST_FAULTS  ?= tests/cases/bist_faults.txt
BIST_RUNS    ?= $(shell grep -v '^\#' $(BIST_FAULTS) | awk '{ print $$1 }' | uniq)
BIST_OUT      = $(CHECKS)/bist-netlist
BIST_MACROS   = fakeram_256x128,fakeram_256x64,fakeram7_256x32,fakeram7_2048x39,fakeram7_256x256

# The lanes' delays sit under each lane instance and the top's above them,
# without the top's entries for the lane cells and for the wires into
# their pins (drop_sdf_cells.py prints the longest). The macro models are
# timed at their pins.
BIST_SDF_ARGS = -sdf max:tb_bist_netlist.dut=$(BIST_OUT)/dse_top_cells.sdf \
                $(foreach lane,0 1 2 3,-sdf max:tb_bist_netlist.dut.u_lane$(lane)=$(BIST_OUT)/dse_lane.sdf) \
                -sdf_port_wires -sdf_macro $(BIST_MACROS)
BIST_SIM      = timeout $(CHECK_TIMEOUT) $(POPPY) sim --seed $(CHECK_SEED) --threads $(SIM_THREADS) \
                --build-threads $(SIM_THREADS) $(if $(filter sdf,$(BIST_DELAYS)),$(BIST_SDF_ARGS),-nospecify) \
                +delays=$(BIST_DELAYS)

# Each timing violation is reported (-tchk_report), not turned into an
# unknown. Without delays there are no checks, and the report would slow
# the run about fifty times.

# Every cell and wire of each of the five files must have been annotated:
# $(1) log, $(2) run
define bist_sdf_applied
	grep '^\[sdf\]' $(1) | grep -v -q -E 'cells ([0-9]+)/\1 matched \(0 not found, 0 CELLTYPE mismatch\).* 0 unresolved\).* parse errors 0;' \
	  && { echo "FAIL bist-netlist $(2): SDF not fully applied (log $(1))"; exit 1; }; \
	test "$$(grep -c '^\[sdf\]' $(1))" -eq 5 || { echo "FAIL bist-netlist $(2): not all five SDF files read (log $(1))"; exit 1; }
endef

# The flops start unknown, so the first clock edges under reset violate,
# and a synchronizer's first flop sees asynchronous data by design. Any
# other violation after the resets' release fails: $(1) log, $(2) report
# (times in ps), $(3) run
define bist_timing_checks
	released=$$(sed -n 's/^resets released at \([0-9.]*\) ns$$/\1/p' $(1)); \
	test -n "$$released" && test -f $(2) || { echo "FAIL bist-netlist $(3): no reset release or no timing report"; exit 1; }; \
	awk -F'\t' -v from="$$released" -v run="$(3)" ' \
	  NR > 1 && $$1 / 1000.0 <= from { early++ } \
	  NR > 1 && $$1 / 1000.0 > from && $$2 ~ /_sync\.stage1/ { synchronizer++ } \
	  NR > 1 && $$1 / 1000.0 > from && $$2 !~ /_sync\.stage1/ { other++; if (other <= 5) print "ERROR " run ": " $$4 " at " $$1 " ps on " $$2 } \
	  END { printf "timing %s: %d violations under reset; after it %d at synchronizer inputs and %d elsewhere\n", \
	        run, early, synchronizer, other; exit other > 0 }' $(2)
endef

# The runs go side by side under make -j, after the SDF files and file
# lists are written. Each run leaves its exit status beside its log, and
# the verdict reads them all, so a run that did not happen fails.
BIST_STATUS = $(foreach run,clean $(BIST_RUNS),$(BIST_OUT)/$(run).status)

.PHONY: bist-netlist bist-prepare $(BIST_STATUS)
bist-prepare: $(KIT_CELLS)
	@for file in $(LANE_NETLIST) $(TOP_NETLIST) $(BIST_FAULTS); do \
	  test -f $$file || { echo "FAIL bist-netlist: no $$file (final-lane and handoff-views write the netlists)"; exit 1; }; \
	done
	@case "$(BIST_DELAYS)" in zero|sdf) ;; *) echo "FAIL bist-netlist: BIST_DELAYS must be zero or sdf"; exit 1;; esac
	@mkdir -p $(BIST_OUT)
	@rm -f $(BIST_OUT)/*.status
	@echo "bist-netlist: commit $$(git rev-parse --short HEAD 2>/dev/null || echo unknown), delays $(BIST_DELAYS)"
	@for file in $(LANE_NETLIST) $(TOP_NETLIST); do \
	  echo "bist-netlist: $$file sha256 $$(sha256sum $$file | cut -c1-12), $$(date -r $$file '+%F %T')"; \
	done
	@if [ "$(BIST_DELAYS)" = sdf ]; then \
	  for file in $(BIST_LANE_DB) $(BIST_TOP_DB) $(BIST_VIEWS)/dse_lane_slow.lib; do \
	    test -f $$file || { echo "FAIL bist-netlist: no $$file for the routed delays"; exit 1; }; \
	  done; \
	  IN=$(BIST_LANE_DB) SDC=constraints/dse_lane.sdc SDC_MODE=mbist CORNER=$(BIST_CORNER) OUT=$(BIST_OUT)/dse_lane.sdf \
	    $(LAYPNR) -exit -threads $(SIM_THREADS) flow/common/write_sdf.tcl > $(BIST_OUT)/dse_lane_sdf.log 2>&1 \
	    || { echo "FAIL bist-netlist: no SDF of $(BIST_LANE_DB) (log $(BIST_OUT)/dse_lane_sdf.log)"; exit 1; }; \
	  IN=$(BIST_TOP_DB) SDC=constraints/dse_top.sdc SDC_MODE=mbist CORNER=$(BIST_CORNER) LANE_VIEWS=$(BIST_VIEWS) \
	    OUT=$(BIST_OUT)/dse_top.sdf $(LAYPNR) -exit -threads $(SIM_THREADS) flow/common/write_sdf.tcl \
	    > $(BIST_OUT)/dse_top_sdf.log 2>&1 \
	    || { echo "FAIL bist-netlist: no SDF of $(BIST_TOP_DB) (log $(BIST_OUT)/dse_top_sdf.log)"; exit 1; }; \
	  $(PYTHON) tests/bist/drop_sdf_cells.py --celltype dse_lane $(BIST_OUT)/dse_top.sdf $(BIST_OUT)/dse_top_cells.sdf \
	    || { echo "FAIL bist-netlist: the lanes' entries could not be taken out of the top's SDF"; exit 1; }; \
	  tail -1 $(BIST_OUT)/dse_lane_sdf.log; \
	  tail -1 $(BIST_OUT)/dse_top_sdf.log; \
	fi
	@printf '%s\n' $(KIT_CELLS) $(SRAM_MODELS) $(LANE_NETLIST) $(TOP_NETLIST) "-f tests/bist/bist_netlist.f" \
	  > $(BIST_OUT)/clean.f
	@printf '%s\n' $(KIT_CELLS) $(sort $(wildcard tests/bist/models/*.sv)) $(LANE_NETLIST) $(TOP_NETLIST) \
	  "-f tests/bist/bist_netlist.f" > $(BIST_OUT)/faults.f

# One run: the clean one with the plain models, each other one with the
# fault models and that run's faults
$(BIST_STATUS): bist-prepare
	@run=$(basename $(notdir $@)); \
	if [ $$run = clean ]; then files=$(BIST_OUT)/clean.f; args=; \
	else files=$(BIST_OUT)/faults.f; args="+bist_faults=$(BIST_FAULTS) +bist_run=$$run"; fi; \
	$(VERDICT) "bist-netlist $$run" $(BIST_OUT)/$$run.log $(BIST_SIM) \
	  $(if $(filter sdf,$(BIST_DELAYS)),-tchk_report $(BIST_OUT)/$$run.tchk) \
	  -f $$files --top tb_bist_netlist $$args; \
	echo $$? > $@

bist-netlist: $(BIST_STATUS)
	@failed=0; \
	for run in clean $(BIST_RUNS); do \
	  test "$$(cat $(BIST_OUT)/$$run.status 2>/dev/null)" = 0 || failed=1; \
	  if [ "$(BIST_DELAYS)" = sdf ]; then \
	    ( $(call bist_sdf_applied,$(BIST_OUT)/$$run.log,$$run) ) || failed=1; \
	    ( $(call bist_timing_checks,$(BIST_OUT)/$$run.log,$(BIST_OUT)/$$run.tchk,$$run) ) || failed=1; \
	  fi; \
	done; \
	grep -h -E '^(MBIST_STAT|CYCLES)' $(BIST_OUT)/clean.log; \
	if [ $$failed -eq 0 ]; then \
	  echo "PASS bist-netlist: the clean run and $(words $(BIST_RUNS)) fault runs, delays $(BIST_DELAYS)"; \
	else \
	  echo "FAIL bist-netlist: a run above failed"; exit 1; \
	fi
