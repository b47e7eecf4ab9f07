# ---------------------------------------------------------------------------
# Makefile  Unit tests of the top's control units
# ---------------------------------------------------------------------------
ROOT    := $(abspath ../../..)
BUILD   := $(ROOT)/build/ctrl
COMMON  := $(ROOT)/rtl/common
TOP     := $(ROOT)/rtl/top
MODELS  := $(ROOT)/tb/models
STDCELL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELLS   := $(STDCELL)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(STDCELL)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
SEEDS   ?= 1 2 3 4 5

# Four-valued start states are random in two-valued simulation
SIM_FLAGS   := --binary --timing -j 2 --timescale 1ps/1ps --x-assign unique --x-initial unique \
               -Wno-lint -Wno-style -Wno-ZERODLY -Wno-SPECIFYIGN
LINT_FLAGS  := --lint-only -Wall lint.vlt
RUN_FLAGS   := +verilator+rand+reset+2

# ---------------------------------------------------------------------------
# Sources of each test
# ---------------------------------------------------------------------------
FILES_apb_regs  := $(COMMON)/dse_sync.sv $(COMMON)/dse_reset_sync.sv $(TOP)/dse_apb_regs.sv \
                   tb_apb_regs.sv
FILES_power_seq := $(COMMON)/dse_sync.sv $(COMMON)/dse_reset_sync.sv $(TOP)/dse_power_seq.sv \
                   tb_power_seq.sv
FILES_tap_bist  := $(COMMON)/dse_sync.sv $(COMMON)/dse_reset_sync.sv $(COMMON)/dse_march_engine.sv \
                   $(COMMON)/dse_sram_2048x39.sv $(COMMON)/dse_sram_256x256.sv \
                   $(MODELS)/fakeram7_2048x39.sv $(MODELS)/fakeram7_256x256.sv \
                   $(TOP)/dse_tap.sv $(TOP)/dse_bist_ctrl.sv tb_tap_bist.sv
FILES_isolation := $(STDCELL)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $(TOP)/dse_isolation.sv \
                   tb_isolation.sv

TESTS := apb_regs power_seq tap_bist isolation

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------
.PHONY: all lint $(TESTS)

all: lint $(TESTS)

$(TESTS): %: $(BUILD)/%/simulation
	@for seed in $(SEEDS); do \
	  echo "$* seed $$seed"; \
	  $< $(RUN_FLAGS) +verilator+seed+$$seed +seed=$$seed > $(BUILD)/$*/seed_$$seed.log 2>&1 \
	    || { tail -20 $(BUILD)/$*/seed_$$seed.log; exit 1; }; \
	  grep -q "^PASS" $(BUILD)/$*/seed_$$seed.log || { echo "no PASS line"; exit 1; }; \
	done

.SECONDEXPANSION:
$(BUILD)/%/simulation: $$(FILES_$$*)
	mkdir -p $(BUILD)/$*
	verilator $(SIM_FLAGS) --top-module tb_$* --Mdir $(BUILD)/$*/obj -o $@ $(FILES_$*)

lint:
	verilator $(LINT_FLAGS) --top-module dse_apb_regs $(COMMON)/dse_sync.sv $(TOP)/dse_apb_regs.sv
	verilator $(LINT_FLAGS) --top-module dse_power_seq $(COMMON)/dse_sync.sv $(TOP)/dse_power_seq.sv
	verilator $(LINT_FLAGS) --top-module dse_tap $(TOP)/dse_tap.sv
	verilator $(LINT_FLAGS) --top-module dse_bist_ctrl $(COMMON)/dse_sync.sv \
	  $(COMMON)/dse_march_engine.sv $(TOP)/dse_bist_ctrl.sv
	verilator $(LINT_FLAGS) --top-module dse_isolation $(STDCELL)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
	  $(TOP)/dse_isolation.sv
	verilator $(LINT_FLAGS) --top-module dse_lane_link $(CELLS) $(COMMON)/dse_clock_gate.sv \
	  $(TOP)/dse_isolation.sv $(TOP)/dse_lane_link.sv
