# ============================================================================
# equiv.mk
# Equivalence of the placed bank netlist with its RTL
# ============================================================================

# eqcheck refuses paths through a link and inputs in its working folder, so
# the job runs in the real build folder with its inputs one folder below.

EQUIV_DIR   = $(realpath $(BUILD))/equiv
EQUIV_LIBS  = $(PLATFORM_DIR)/lib/NLDM
BANK_RTL    = rtl/l15_pkg.sv rtl/l15_bank.sv rtl/l15_bank_inq.sv rtl/l15_bank_mshr.sv \
              rtl/l15_bank_pipe.sv rtl/l15_bank_replay.sv rtl/l15_bank_state.sv \
              rtl/l15_sram_tag.sv rtl/l15_sram_data.sv rtl/l15_icg.sv
EQUIV_CELLS = $(filter-out %SRAM% %DFFHQN% %250407%,$(wildcard $(EQUIV_LIBS)/asap7sc7p5t_*_SS_*.lib*))
EQUIV_MACROS = $(EQUIV_LIBS)/fakeram_256x128.lib $(EQUIV_LIBS)/fakeram7_64x28.lib

.PHONY: equivalence

# Scan is compared in functional mode: scan_en is held low and the chain
# ends are taken off both designs.
equivalence: l15_bank-place_global
	@rm -rf $(EQUIV_DIR)/bank && mkdir -p $(EQUIV_DIR)/bank
	gatesyn ref --top l15_bank $(addprefix --lib ,$(EQUIV_CELLS) $(EQUIV_MACROS)) \
	    --remove-port scan_out -o $(EQUIV_DIR)/bank/ref.v --findings $(EQUIV_DIR)/bank/ref.findings \
	    $(abspath $(BANK_RTL)) > $(EQUIV_DIR)/bank/ref.log 2>&1 || { cat $(EQUIV_DIR)/bank/ref.log; exit 1; }
	python3 tools/equiv/drop_ports.py $(BUILD)/l15_bank/3_3_place_global.v $(EQUIV_DIR)/bank/net.v scan_out
	@{ echo "input_paths: [bank/ref.v, bank/net.v]"; \
	   echo "verilog_design1_top: l15_bank"; \
	   echo "verilog_design2_top: l15_bank"; \
	   echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(EQUIV_CELLS) $(EQUIV_MACROS)))]"; \
	   echo "clock: [clk]"; \
	   echo "constants: {scan_en: 0}"; \
	   echo "coarse_cells: true"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "threads: $(THREADS)"; \
	   echo "budget_wall_s: 900"; \
	   echo "report_json: bank/report.json"; \
	   echo "log_file: bank/equiv.log"; } > $(EQUIV_DIR)/bank.yaml
	cd $(EQUIV_DIR) && eqcheck --config bank.yaml > bank/run.log 2>&1; status=$$?; \
	    grep "Verdict" bank/run.log; \
	    if [ $$status -ne 0 ]; then tail -20 bank/run.log; echo "equivalence failed (exit $$status)"; exit 1; fi

comma := ,
