# -----------------------------------------------------------------
# checks.mk  Simulation checks on poppy: unknowns, power-off, scan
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
scan_database = $(firstword $(wildcard $(1)/final.odb $(1)/route.odb $(1)/cts.odb $(1)/place.odb) $(1)/place.odb)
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
