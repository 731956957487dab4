# ============================================================================
# sim.mk
# Bench builds and runs in Verilator and Poppy
# ============================================================================

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

ifeq ($(FLOW_HOME),)
$(error FLOW_HOME must point at the flow scripts that hold the ASAP7 platform)
endif

SIM_BUILD    ?= build/tb
SIM_PERIOD   ?= 0.909
SIM_THREADS  ?= 4
SIM_SEEDS    ?= 1 2 3

SIM_RTL      := rtl/l15_pkg.sv $(filter-out rtl/l15_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_MACROS   := $(sort $(wildcard model/macro/*.sv))
SIM_CELLS    := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_BENCH    := model/l15_ref_model.sv \
                tb/l15_tb_pkg.sv \
                tb/l15_tb_core.sv \
                tb/l15_tb_l2.sv \
                tb/l15_tb_apb.sv \
                tb/l15_tb_monitor.sv \
                tb/l15_tb.sv
SIM_FILES    := $(SIM_RTL) $(SIM_MACROS) $(SIM_CELLS) $(SIM_BENCH)
SIM_TOP      := l15_tb

# One word per run; commas stand for the spaces between plusargs
SIM_RUNS     := test=workload \
                test=latency \
                test=random,seed=1 \
                test=random,seed=2,l2=hostile \
                test=merge \
                test=invalidate \
                test=pins \
                test=starve \
                test=reset_core \
                test=reset_apb \
                test=reset_both \
                test=registers

# A run passes when its last own line is BENCH PASS; the closing lines that
# Verilator adds after $$finish start with "- " and are skipped.

# ----------------------------------------------------------------------------
# Verilator
# ----------------------------------------------------------------------------

SIM_VL_DIR   := $(SIM_BUILD)/verilator
SIM_VL_BIN   := $(SIM_VL_DIR)/$(SIM_TOP)
SIM_VL_FLAGS := --binary --timing -j $(SIM_THREADS) --timescale 1ns/1ps -Wno-fatal \
                --top-module $(SIM_TOP) -Mdir $(SIM_VL_DIR) -o $(SIM_TOP)

$(SIM_VL_BIN): $(SIM_FILES)
	@mkdir -p $(SIM_VL_DIR)
	verilator $(SIM_VL_FLAGS) $(SIM_FILES) > $(SIM_VL_DIR)/build.log 2>&1 || \
	  { grep -E '^%Error' -A3 $(SIM_VL_DIR)/build.log | head -40; exit 1; }

.PHONY: bench bench-build
bench-build: $(SIM_VL_BIN)

bench: $(SIM_VL_BIN)
	@failed=0; \
	for run in $(SIM_RUNS); do \
	  log=$(SIM_VL_DIR)/$$(echo $$run | tr ',=' '_-').log; \
	  args="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(SIM_PERIOD)"; \
	  start=$$(date +%s%N); \
	  ./$(SIM_VL_BIN) $$args > $$log 2>&1; \
	  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  if grep -v '^- ' $$log | tail -n 1 | grep -qx 'BENCH PASS'; then \
	    echo "pass $$run ($$ms ms)"; \
	  else \
	    echo "FAIL $$run ($$ms ms), see $$log"; failed=1; \
	  fi; \
	  grep '^FIGURE' $$log || true; \
	done; \
	exit $$failed

# ----------------------------------------------------------------------------
# Poppy
# ----------------------------------------------------------------------------

SIM_PP_DIR   := $(SIM_BUILD)/poppy
SIM_PP_LIST  := $(SIM_PP_DIR)/files.f
SIM_PP_FLAGS := --timescale 1ns/1ps --top $(SIM_TOP) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

$(SIM_PP_LIST): $(SIM_FILES)
	@mkdir -p $(SIM_PP_DIR)
	@printf '%s\n' $(SIM_FILES) > $@

# $(1) log folder, $(2) extra options, $(3) runs, $(4) seeds
define sim_poppy_runs
	@mkdir -p $(1); failed=0; \
	for seed in $(4); do \
	  for run in $(3); do \
	    log=$(1)/$$(echo $$run | tr ',=' '_-')_seed$$seed.log; \
	    args="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(SIM_PERIOD)"; \
	    poppy sim -f $(SIM_PP_LIST) $(SIM_PP_FLAGS) --seed $$seed $(subst SEED,$$seed,$(2)) $$args > $$log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 0 ] && grep -v '^- ' $$log | tail -n 1 | grep -qx 'BENCH PASS'; then \
	      echo "pass $$run seed $$seed"; \
	    else \
	      echo "FAIL $$run seed $$seed (exit $$status), see $$log"; failed=1; \
	    fi; \
	  done; \
	done; \
	exit $$failed
endef

.PHONY: bench-4state bench-random xcheck
bench-4state: $(SIM_PP_LIST)
	$(call sim_poppy_runs,$(SIM_PP_DIR)/four_state,,$(SIM_RUNS),1)

bench-random: $(SIM_PP_LIST)
	$(call sim_poppy_runs,$(SIM_PP_DIR)/random,--two-state=random:SEED --two-state-module l15,$(SIM_RUNS),$(SIM_SEEDS))

# No control output may be unknown once reset has acted
xcheck: $(SIM_PP_LIST)
	$(call sim_poppy_runs,$(SIM_PP_DIR)/xcheck,,test=xcheck,1)
