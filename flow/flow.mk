# ============================================================================
# flow.mk
# Stage rules of the bank partition and the top
# ============================================================================

# Run from the project root: make -f flow/flow.mk TARGET. Each stage is
# redone when the content of its inputs changes; the stamps under
# build/LEVEL/stamps hold the input hashes, since the checkout's dates are new
# in every session.

THREADS ?= 4
BUILD   := build

include tools/flow.mk

.PHONY: FORCE kit
FORCE:

RTL          := $(sort $(wildcard rtl/*.sv))

# The bank's synthesis reads only its own modules, so an edit of the top's
# RTL leaves the hardened bank as it is. A module that the bank comes to
# instantiate must be added here.
RTL_l15_bank := rtl/l15_pkg.sv $(sort $(wildcard rtl/l15_bank*.sv)) rtl/l15_icg.sv rtl/l15_sram_tag.sv rtl/l15_sram_data.sv
RTL_l15      := $(RTL)
KIT          := $(BUILD)/kit/kit.tcl
COMMON       := $(KIT) flow/scripts/open.tcl flow/common/layer_rc.tcl flow/common/margins.tcl $(PLACE_ROUTE_HOOK)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------------
# Stamps
# ----------------------------------------------------------------------------

# hash_inputs: FILES, previous stamp; rewrites $@ only when the hash changes.
define hash_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(1) | sed 's,  *, ,'; $(if $(2),cat $(2);) echo "tools $(TOOL_VERSIONS) threads $(THREADS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# run_stage: LEVEL, log name, command; the log keeps the tool's output.
define run_stage
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "[$(1)] $(2)"
	@start=$$(date +%s); \
	if ! ( $(3) ) > $(BUILD)/$(1)/logs/$(2).log 2>&1; then \
	    tail -25 $(BUILD)/$(1)/logs/$(2).log; echo "[$(1)] $(2) failed, see $(BUILD)/$(1)/logs/$(2).log"; exit 1; \
	fi; \
	echo "[$(1)] $(2) done in $$(( $$(date +%s) - start )) s"
endef

# ----------------------------------------------------------------------------
# Kit restrictions
# ----------------------------------------------------------------------------

$(BUILD)/kit/stamps/kit.inputs: FORCE
	$(call hash_inputs,flow/setup/kit.tcl $(sort $(wildcard $(PLATFORM_DIR)/lef/*.lef $(PLATFORM_DIR)/lib/NLDM/*)))

$(KIT): $(BUILD)/kit/stamps/kit.inputs
	tclsh flow/setup/kit.tcl $(PLATFORM_DIR) $@

kit: $(KIT)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# stage: LEVEL, STAGE, previous stage, own inputs, command.
define stage
$(BUILD)/$(1)/stamps/$(2).inputs: FORCE $(if $(3),$(BUILD)/$(1)/stamps/$(3).done) $(KIT)
	$$(call hash_inputs,$(4),$(if $(3),$(BUILD)/$(1)/stamps/$(3).done))

$(BUILD)/$(1)/stamps/$(2).done: $(BUILD)/$(1)/stamps/$(2).inputs
	$$(call run_stage,$(1),$(2),$(5))
	@cp $$< $$@

.PHONY: $(1)-$(2)
$(1)-$(2): $(BUILD)/$(1)/stamps/$(2).done
endef

# pnr_command: LEVEL, environment, script.
pnr_command = LEVEL=$(1) THREADS=$(THREADS) $(2) $(PLACE_ROUTE) flow/scripts/$(3).tcl

# Every layout stage reads the level's constraints and settings.
level_inputs = $(COMMON) constraints/$(1).sdc flow/$(1)/settings.tcl

# pnr_stages: LEVEL, inputs that the floorplan adds.
define pnr_stages
$(call stage,$(1),synth,,tools/synth.tcl constraints/$(1).sdc $(RTL_$(1)) $(COMMON),$(SYNTHESIS) $(1) $(BUILD)/$(1) $(THREADS))
$(call stage,$(1),floorplan,synth,flow/scripts/floorplan.tcl flow/$(1)/floorplan.tcl $(call level_inputs,$(1)) $(2),$(call pnr_command,$(1),,floorplan))
$(call stage,$(1),power_grid,floorplan,flow/scripts/power_grid.tcl flow/$(1)/grid.tcl $(call level_inputs,$(1)),$(call pnr_command,$(1),,power_grid))
$(call stage,$(1),pins,power_grid,flow/scripts/pins.tcl flow/$(1)/pins.tcl $(call level_inputs,$(1)),$(call pnr_command,$(1),,pins))
$(call stage,$(1),scan_swap,pins,flow/scripts/scan_swap.tcl $(call level_inputs,$(1)),$(call pnr_command,$(1),,scan_swap))
$(call stage,$(1),place_initial,scan_swap,flow/scripts/place_initial.tcl $(call level_inputs,$(1)),$(call pnr_command,$(1),,place_initial))
$(call stage,$(1),scan_stitch,place_initial,flow/scripts/scan_stitch.tcl $(call level_inputs,$(1)),$(call pnr_command,$(1),,scan_stitch))
$(call stage,$(1),place_global,scan_stitch,flow/scripts/place_global.tcl flow/scripts/verify.tcl $(call level_inputs,$(1)),$(call pnr_command,$(1),,place_global))
$(call stage,$(1),place_detail,place_global,flow/scripts/place_detail.tcl flow/scripts/verify.tcl $(call level_inputs,$(1)),$(call pnr_command,$(1),,place_detail))
$(call stage,$(1),report,place_detail,flow/scripts/report.tcl flow/scripts/image.tcl $(call level_inputs,$(1)),$(call pnr_command,$(1),,report) && LEVEL=$(1) STAGE=3_4_place_detail IMAGE=$(BUILD)/$(1)/reports/3_4_place_detail.png $(VIEWER) flow/scripts/image.tcl)
endef

# route_stages: LEVEL, GDS of hardened blocks; each stage from the clock tree
# on writes its summary.
route_inputs = flow/scripts/summary.tcl flow/scripts/verify.tcl $(call level_inputs,$(1))

# image_command: LEVEL, STAGE.
image_command = LEVEL=$(1) STAGE=$(2) IMAGE=$(BUILD)/$(1)/reports/$(2).png $(VIEWER) flow/scripts/image.tcl

# gds_command: LEVEL, GDS of hardened blocks. The fakerams have no layout.
gds_command = $(STREAM) flow/scripts/gds.py --kit $(KIT) --def $(BUILD)/$(1)/6_final.def \
    $(foreach gds,$(2),--lef $(BUILD)/l15_bank/views/l15_bank.lef --block $(gds)) \
    --empty fakeram --out $(BUILD)/$(1)/6_final.gds

define route_stages
$(call stage,$(1),clock_tree,place_detail,flow/scripts/clock_tree.tcl flow/scripts/scan_order.tcl flow/$(1)/clock.tcl $(call route_inputs,$(1)),$(call pnr_command,$(1),,clock_tree))
$(call stage,$(1),global_route,clock_tree,flow/scripts/route_global.tcl $(call route_inputs,$(1)),$(call pnr_command,$(1),,route_global))
$(call stage,$(1),detail_route,global_route,flow/scripts/route_detail.tcl $(call route_inputs,$(1)),$(call pnr_command,$(1),,route_detail))
$(call stage,$(1),eco,detail_route,flow/scripts/eco.tcl $(call route_inputs,$(1)),$(call pnr_command,$(1),,eco))
$(call stage,$(1),fill,eco,flow/scripts/fill.tcl $(call route_inputs,$(1)),$(call pnr_command,$(1),,fill))
$(call stage,$(1),final,fill,flow/scripts/final.tcl flow/scripts/image.tcl $(call route_inputs,$(1)),$(call pnr_command,$(1),,final) && $(call image_command,$(1),6_final))
$(call stage,$(1),gds,final,flow/scripts/gds.py $(2) $(if $(2),$(BUILD)/l15_bank/views/l15_bank.lef),$(call gds_command,$(1),$(2)))
endef

$(eval $(call pnr_stages,l15_bank,))
$(eval $(call pnr_stages,l15,$(BUILD)/l15_bank/stamps/views.done))
$(eval $(call route_stages,l15_bank,))
$(eval $(call route_stages,l15,$(BUILD)/l15_bank/6_final.gds))

# Feed points of the chip's bumps on the top's M9 straps, in the form of the
# sign-off's power.sources.
$(eval $(call stage,l15,bumps,final,flow/scripts/bumps.tcl,LEVEL=l15 OUTPUT=$(BUILD)/l15/reports/bumps.toml $(VIEWER) flow/scripts/bumps.tcl))

# The top's floorplan reads the bank's views, and its GDS holds the bank's.
$(BUILD)/l15/stamps/floorplan.inputs: $(BUILD)/l15_bank/stamps/views.done
$(BUILD)/l15/stamps/gds.inputs: $(BUILD)/l15_bank/stamps/gds.done

# ----------------------------------------------------------------------------
# Views and hand-off
# ----------------------------------------------------------------------------

# Timing views one corner a session, from the routed level; the slow session
# also writes the abstract LEF. The top reads the bank's. The spef stage
# writes the parasitics of each corner.
# views_stages: LEVEL.
define views_stages
$(call stage,$(1),views_slow,final,flow/scripts/views.tcl $(call level_inputs,$(1)),$(call pnr_command,$(1),CORNER=slow,views))
$(call stage,$(1),views_fast,views_slow,flow/scripts/views.tcl $(call level_inputs,$(1)),$(call pnr_command,$(1),CORNER=fast,views))
$(call stage,$(1),views,views_fast,flow/scripts/views.tcl $(call level_inputs,$(1)),$(call pnr_command,$(1),CORNER=typical,views))
$(call stage,$(1),sdc_func,final,flow/scripts/sdc.tcl $(call level_inputs,$(1)),$(call pnr_command,$(1),SIGNOFF_MODE=func,sdc))
$(call stage,$(1),sdc,sdc_func,flow/scripts/sdc.tcl $(call level_inputs,$(1)),$(call pnr_command,$(1),SIGNOFF_MODE=shift,sdc))
$(call stage,$(1),spef,final,flow/scripts/spef.tcl $(PLATFORM_DIR)/rcx_patterns.rules $(call level_inputs,$(1)),$(call pnr_command,$(1),,spef))
endef

$(eval $(call views_stages,l15_bank))
$(eval $(call views_stages,l15))

# The chip's integration takes from each level, under build/handoff/LEVEL,
# the GDS with the kit's cells, the abstract LEF, the Liberty of each corner,
# the final netlist, the SPEF of each corner and the SDC of each mode. Each
# file is copied once the stage that writes it is done.
HANDOFF  := $(BUILD)/handoff
MANIFEST := $(HANDOFF)/manifest.json

# handoff_view: LEVEL, hand-off name, file under build/LEVEL, stage.
define handoff_view
$(HANDOFF)/$(1)/$(2): $(BUILD)/$(1)/stamps/$(4).done
	@mkdir -p $$(@D)
	cp $(BUILD)/$(1)/$(3) $$@

$(1)-handoff: $(HANDOFF)/$(1)/$(2)
HANDOFF_VIEWS += $(1)/$(2)=$(BUILD)/$(1)/$(3)@$(4)
endef

define handoff_views
.PHONY: $(1)-handoff
$(call handoff_view,$(1),$(1).gds,6_final.gds,gds)
$(call handoff_view,$(1),$(1).lef,views/$(1).lef,views_slow)
$(call handoff_view,$(1),$(1)_slow.lib,views/$(1)_slow.lib,views_slow)
$(call handoff_view,$(1),$(1)_typical.lib,views/$(1)_typical.lib,views)
$(call handoff_view,$(1),$(1)_fast.lib,views/$(1)_fast.lib,views_fast)
$(call handoff_view,$(1),$(1).v,6_final.v,final)
$(call handoff_view,$(1),$(1)_slow.spef,6_final_slow.spef,spef)
$(call handoff_view,$(1),$(1)_typical.spef,6_final_typical.spef,spef)
$(call handoff_view,$(1),$(1)_fast.spef,6_final_fast.spef,spef)
$(call handoff_view,$(1),$(1)_func.sdc,6_final_func.sdc,sdc_func)
$(call handoff_view,$(1),$(1)_shift.sdc,6_final_shift.sdc,sdc)
HANDOFF_DATABASES += --database $(1)=$(BUILD)/$(1)/6_final.odb
endef

$(eval $(call handoff_views,l15_bank))
$(eval $(call handoff_views,l15))

# The commit and the state of the tree can change while every view stays
# the same, so the manifest is written on every call.
$(MANIFEST): FORCE l15_bank-handoff l15-handoff
	@python3 -B flow/scripts/manifest.py --handoff $(HANDOFF) --out $@ --tools "$(TOOL_VERSIONS)" \
	    $(HANDOFF_DATABASES) $(HANDOFF_VIEWS)

handoff: $(MANIFEST)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The placed design and the flow settings against the floorplan and scan
# targets; STAGE picks the database.
layout_check = LEVEL=$(1) STAGE=$(2) $(VIEWER) flow/checks/layout.tcl

.PHONY: l15_bank-check l15-check check-bad-case
l15_bank-check: l15_bank-place_global
	$(call run_stage,l15_bank,check,$(call layout_check,l15_bank,$(or $(STAGE),3_3_place_global)))
	@grep -E "^(PASS|FAIL)" $(BUILD)/l15_bank/logs/check.log

l15-check: l15-place_global
	$(call run_stage,l15,check,$(call layout_check,l15,$(or $(STAGE),3_3_place_global)))
	@grep -E "^(PASS|FAIL)" $(BUILD)/l15/logs/check.log

# The layout check must fail on the small broken bank in tests/cases.
check-bad-case: $(KIT)
	@if LEVEL=l15_bank DEF=tests/cases/layout_check/bad_bank.def SYNC=tests/cases/layout_check/bad_bank.sync $(VIEWER) flow/checks/layout.tcl > $(BUILD)/bad_case.log 2>&1; then \
	    cat $(BUILD)/bad_case.log; echo "layout check passed a broken layout"; exit 1; \
	fi
	@grep -E "^(FAIL|PASS)" $(BUILD)/bad_case.log
	@echo "layout check rejects the broken case, as it must"

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

.PHONY: ci bank bank-placed top-placed bank-routed top-routed handoff
ci: l15_bank-place_global l15_bank-check check-bad-case
bank: l15_bank-report
bank-placed: l15_bank-report l15_bank-views
top-placed: bank-placed l15-report
bank-routed: l15_bank-gds l15_bank-views l15_bank-sdc
top-routed: bank-routed l15-gds l15-views l15-sdc l15-bumps
handoff: l15_bank-handoff l15-handoff

# ----------------------------------------------------------------------------
# Layer RC table
# ----------------------------------------------------------------------------

# The table is fitted to the sign-off's slow-corner extraction of both routed
# levels, so a whole sign-off comes first. RC_SOURCE names that run in the
# table. The fit reads the flow's own estimates of the same databases, made
# with unit values, so that it needs no model of how the estimates draw wires.
RC_FIT := $(BUILD)/layer_rc

# unit_estimates: LEVEL, stage database, kind of estimate.
unit_estimates = LEVEL=$(1) THREADS=$(THREADS) UNIT_STAGE=$(2) UNIT_ESTIMATE=$(3) \
    UNIT_OUTPUT=$(RC_FIT)/$(1)/$(2) $(PLACE_ROUTE) flow/setup/unit_estimates.tcl

.PHONY: layer-rc-fit
layer-rc-fit:
	@test -n "$(RC_SOURCE)" || { echo "layer-rc-fit: give RC_SOURCE, the run that the extraction comes from"; exit 1; }
	$(call run_stage,l15_bank,unit_route,$(call unit_estimates,l15_bank,5_1_global_route,global_routing))
	$(call run_stage,l15_bank,unit_placed,$(call unit_estimates,l15_bank,3_4_place_detail,placement))
	$(call run_stage,l15_bank,unit_tree,$(call unit_estimates,l15_bank,4_1_clock_tree,placement))
	$(call run_stage,l15,unit_route,$(call unit_estimates,l15,5_1_global_route,global_routing))
	$(call run_stage,l15,unit_placed,$(call unit_estimates,l15,3_4_place_detail,placement))
	$(call run_stage,l15,unit_tree,$(call unit_estimates,l15,4_1_clock_tree,placement))
	$(or $(PYTHON),python3) -B flow/setup/fit_layer_rc.py --work $(RC_FIT) --source "$(RC_SOURCE)" $(if $(RC_FIT_WIRES),--fit-wires) \
	    --level l15_bank=$(BUILD)/signoff/l15_bank/parasitics/SS.spef \
	    --level l15=$(BUILD)/signoff/l15/parasitics/SS.spef
