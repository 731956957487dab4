# ============================================================================
# checks.mk
# Own checks of targets that sign-off does not measure
# ============================================================================

# Run from the project root. CHECKS_DATA=final reads the sign-off output and
# the routed layouts. CHECKS_DATA=placed reads the placed databases, with
# parasitics estimated from placement, while no routed level exists.

include tools/checks.mk

# The including makefile keeps its own default goal.
CHECKS_GOAL         := $(.DEFAULT_GOAL)
CHECKS_MAKEFILE     := $(firstword $(MAKEFILE_LIST))
CHECKS_DATA         ?= final
CHECKS_THREADS      ?= 2
CHECKS_JOBS         ?= 3
CHECKS_PRE_ROUTE    ?= 3_4_place_detail 4_1_clock_tree 5_1_global_route
CHECKS_GLOBAL_ROUTE ?= 5_1_global_route
CHECKS_LOGS         := build/checks/logs
CHECKS_CASES        := tests/cases/own_checks
CHECKS_PYTHON       ?= python3 -B

OWN_CHECKS := own-check-flat-timing own-check-clock-tree own-check-utilization own-check-slvt \
              own-check-ir own-check-wire-cap own-check-preroute-slack own-check-scan \
              own-check-reset-x own-check-reset-paths

OWN_CHECKS_BAD := own-check-flat-timing-bad own-check-flat-timing-scan-bad own-check-clock-tree-bad own-check-utilization-low-bad \
                  own-check-utilization-channel-bad own-check-slvt-bad own-check-ir-bad \
                  own-check-wire-cap-bad own-check-preroute-slack-bad own-check-scan-bad \
                  own-check-reset-x-bad own-check-reset-paths-arcs-bad own-check-reset-paths-slow-bad

.PHONY: own-checks own-checks-bad own-checks-good own-check-scan-cut $(OWN_CHECKS) $(OWN_CHECKS_BAD)

# ----------------------------------------------------------------------------
# Runners
# ----------------------------------------------------------------------------

# own_check: name, command, time limit in seconds, log name (the name by
# default). A check passes only when it exits 0 and its last line is
# 'PASS name'. A crash, a time-out or a missing verdict fails.
define own_check
	@mkdir -p $(CHECKS_LOGS)
	@log=$(CHECKS_LOGS)/$(or $(4),$(1)).log; status=0; timeout $(3) $(2) > $$log 2>&1 || status=$$?; \
	cat $$log; \
	last=$$(tail -n 1 $$log); \
	if [ $$status -eq 124 ]; then echo "FAIL $(1): timed out after $(3) s"; exit 1; fi; \
	if [ $$status -eq 0 ] && [ "$$last" = "PASS $(1)" ]; then exit 0; fi; \
	case "$$last" in "FAIL $(1):"*) ;; *) echo "FAIL $(1): no verdict (exit $$status), see $$log" ;; esac; \
	exit 1
endef

# own_check_fails: name, log, command, phrase. Passes only when the check
# fails and its verdict holds the phrase, so that a bad case cannot pass by
# failing for another reason, such as a missing file.
define own_check_fails
	@mkdir -p $(CHECKS_LOGS)
	@status=0; timeout 900 $(3) > $(CHECKS_LOGS)/$(2).log 2>&1 || status=$$?; \
	last=$$(tail -n 1 $(CHECKS_LOGS)/$(2).log); \
	case "$$status:$$last" in \
	    0:*) tail -n 20 $(CHECKS_LOGS)/$(2).log; echo "$(2): $(1) passed its bad case"; exit 1 ;; \
	    *:"FAIL $(1): "*"$(4)"*) echo "$(2): fails as it must, $$last" ;; \
	    *) tail -n 20 $(CHECKS_LOGS)/$(2).log; echo "$(2): $(1) did not fail with '$(4)'"; exit 1 ;; \
	esac
endef

# own_check_group: targets, title. Runs every target, then fails if any did.
define own_check_group
	@failed=""; \
	for target in $(1); do \
	    $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "$(2): failed:$$failed"; exit 1; fi; \
	echo "$(2): all passed"
endef

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

own-checks:
	$(call own_check_group,$(OWN_CHECKS),own checks on $(CHECKS_DATA) data)

own-check-flat-timing:
	$(call own_check,flat_timing,$(CHECKS_PYTHON) checks/flat_timing.py --data $(CHECKS_DATA) \
	    --threads $(CHECKS_THREADS) --jobs $(CHECKS_JOBS),1800)

own-check-clock-tree:
	$(call own_check,clock_tree,$(CHECKS_PYTHON) checks/clock_tree.py --data $(CHECKS_DATA) \
	    --threads $(CHECKS_THREADS) --jobs $(CHECKS_JOBS),2400)

own-check-utilization:
	$(call own_check,utilization,$(CHECKS_PYTHON) checks/utilization.py --data $(CHECKS_DATA) \
	    --threads $(CHECKS_THREADS),900)

own-check-slvt:
	$(call own_check,slvt_share,$(CHECKS_PYTHON) checks/slvt_share.py --data $(CHECKS_DATA),900)

own-check-ir:
	$(call own_check,ir_sum,$(CHECKS_PYTHON) checks/ir_sum.py --data $(CHECKS_DATA),300)

own-check-wire-cap:
	$(call own_check,wire_cap,$(CHECKS_PYTHON) checks/wire_cap.py --data $(CHECKS_DATA) \
	    --stage $(CHECKS_GLOBAL_ROUTE) --threads $(CHECKS_THREADS),1200)

own-check-preroute-slack:
	$(call own_check,preroute_slack,$(CHECKS_PYTHON) checks/preroute_slack.py --data $(CHECKS_DATA) \
	    $(addprefix --stage ,$(CHECKS_PRE_ROUTE)) --threads $(CHECKS_THREADS) --jobs $(CHECKS_JOBS),1800)

own-check-scan:
	$(call own_check,scan_shift,$(CHECKS_PYTHON) checks/scan_shift.py --data $(CHECKS_DATA) \
	    --simulator "$(SCAN_SIMULATOR)",1800)

# A copy of the bank's netlist with one chain cut must fail the scan check.
own-check-scan-cut:
	@mkdir -p build/checks/scan_cut
	@$(CHECKS_PYTHON) -c "import sys; sys.path.insert(0, 'checks'); import common; \
	    print(common.Inputs('$(CHECKS_DATA)').netlist(common.BANK))" > build/checks/scan_cut/source.txt || \
	    { echo "own-check-scan-cut: no $(CHECKS_DATA) bank netlist to cut"; exit 1; }
	@$(CHECKS_PYTHON) $(CHECKS_CASES)/scan/cut_chain.py $$(cat build/checks/scan_cut/source.txt) build/checks/scan_cut/l15_bank.v
	$(call own_check_fails,scan_shift,scan_shift.cut,$(CHECKS_PYTHON) checks/scan_shift.py \
	    --case build/checks/scan_cut --level l15_bank --simulator "$(SCAN_SIMULATOR)",is cut at)

own-check-reset-x:
	$(call own_check,reset_x,$(CHECKS_PYTHON) checks/reset_x.py --data $(CHECKS_DATA) \
	    --simulator "$(RESET_X_SIMULATOR)",600)

own-check-reset-paths:
	$(call own_check,reset_paths,$(CHECKS_PYTHON) checks/reset_paths.py --data $(CHECKS_DATA) \
	    --threads $(CHECKS_THREADS) --jobs $(CHECKS_JOBS),900)

# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------

own-checks-bad:
	$(call own_check_group,$(OWN_CHECKS_BAD),own checks on their bad cases)

own-check-flat-timing-bad:
	$(call own_check_fails,flat_timing,flat_timing.bad,$(CHECKS_PYTHON) checks/flat_timing.py \
	    --case $(CHECKS_CASES)/flat/slow_path --case $(CHECKS_CASES)/flat,setup WNS)

# A copy of the small top whose one scan flop has its enable tied low must
# fail the scan enable's reach.
own-check-flat-timing-scan-bad:
	$(call own_check_fails,flat_timing,flat_timing.scan.bad,$(CHECKS_PYTHON) checks/flat_timing.py \
	    --case $(CHECKS_CASES)/flat/stray_enable --case $(CHECKS_CASES)/flat,scan_en reaches 1 of 2)

own-check-clock-tree-bad:
	$(call own_check_fails,clock_tree,clock_tree.bad,$(CHECKS_PYTHON) checks/clock_tree.py \
	    --case $(CHECKS_CASES)/flat/late_bank --case $(CHECKS_CASES)/flat,insertion)

own-check-utilization-low-bad:
	$(call own_check_fails,utilization,utilization.low.bad,$(CHECKS_PYTHON) checks/utilization.py \
	    --case $(CHECKS_CASES)/utilization/low --case $(CHECKS_CASES)/utilization,utilization 16.5% is outside)

own-check-utilization-channel-bad:
	$(call own_check_fails,utilization,utilization.channel.bad,$(CHECKS_PYTHON) checks/utilization.py \
	    --case $(CHECKS_CASES)/utilization/wide --case $(CHECKS_CASES)/utilization,plain channel between)

own-check-slvt-bad:
	$(call own_check_fails,slvt_share,slvt_share.bad,$(CHECKS_PYTHON) checks/slvt_share.py \
	    --case $(CHECKS_CASES)/slvt --case $(CHECKS_CASES)/scan,SLVT share 50.0%)

own-check-ir-bad:
	$(call own_check_fails,ir_sum,ir_sum.bad,$(CHECKS_PYTHON) checks/ir_sum.py \
	    --case $(CHECKS_CASES)/ir_sum,VDD drops)

own-check-wire-cap-bad:
	$(call own_check_fails,wire_cap,wire_cap.bad,$(CHECKS_PYTHON) checks/wire_cap.py \
	    --case $(CHECKS_CASES)/wire_cap --level l15_bank,within 15%)

own-check-preroute-slack-bad:
	$(call own_check_fails,preroute_slack,preroute_slack.bad,$(CHECKS_PYTHON) checks/preroute_slack.py \
	    --case $(CHECKS_CASES)/preroute --level l15_bank --stage 3_4_place_detail,better than routed)

own-check-scan-bad:
	$(call own_check_fails,scan_shift,scan_shift.bad,$(CHECKS_PYTHON) checks/scan_shift.py \
	    --case $(CHECKS_CASES)/scan/cut --case $(CHECKS_CASES)/scan --simulator "$(SCAN_SIMULATOR)",is cut at)

# Copies of both synthesized netlists, with the top's axi_arvalid register
# cut off from its reset, must fail the reset check. They are built from a
# clean checkout in a minute, so the bad case needs no routed level.
own-check-reset-x-bad: build/l15/stamps/synth.done build/l15_bank/stamps/synth.done
	@mkdir -p build/checks/reset_x/bad
	@$(CHECKS_PYTHON) $(CHECKS_CASES)/reset_x/break_reset.py build/l15/1_synth.v build/l15_bank/1_synth.v build/checks/reset_x/bad
	$(call own_check_fails,reset_x,reset_x.bad,$(CHECKS_PYTHON) checks/reset_x.py \
	    --case build/checks/reset_x/bad --simulator "$(RESET_X_SIMULATOR)",axi_arvalid is unknown)

# The small top's constraints without the timer's clear and preset arcs must
# fail for want of a path from presetn, and with pready loaded past its bound
# for its delay.
own-check-reset-paths-arcs-bad: kit
	$(call own_check_fails,reset_paths,reset_paths.arcs.bad,$(CHECKS_PYTHON) checks/reset_paths.py \
	    --case $(CHECKS_CASES)/reset_paths/no_arcs --case $(CHECKS_CASES)/reset_paths,no timed path from presetn)

own-check-reset-paths-slow-bad: kit
	$(call own_check_fails,reset_paths,reset_paths.slow.bad,$(CHECKS_PYTHON) checks/reset_paths.py \
	    --case $(CHECKS_CASES)/reset_paths/slow_output --case $(CHECKS_CASES)/reset_paths,presetn to pready takes)

# ----------------------------------------------------------------------------
# Good cases
# ----------------------------------------------------------------------------

# The same small inputs without their faults must pass.
own-checks-good:
	$(call own_check,flat_timing,$(CHECKS_PYTHON) checks/flat_timing.py --case $(CHECKS_CASES)/flat,300,flat_timing.good)
	$(call own_check,clock_tree,$(CHECKS_PYTHON) checks/clock_tree.py --case $(CHECKS_CASES)/flat,300,clock_tree.good)
	$(call own_check,utilization,$(CHECKS_PYTHON) checks/utilization.py \
	    --case $(CHECKS_CASES)/utilization,300,utilization.good)
	$(call own_check,scan_shift,$(CHECKS_PYTHON) checks/scan_shift.py --case $(CHECKS_CASES)/scan \
	    --simulator "$(SCAN_SIMULATOR)",300,scan_shift.good)
	$(call own_check,reset_paths,$(CHECKS_PYTHON) checks/reset_paths.py --case $(CHECKS_CASES)/reset_paths,300,reset_paths.good)

.DEFAULT_GOAL := $(CHECKS_GOAL)
