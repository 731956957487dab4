# ============================================================================
# flow.mk
# Tool command lines for the stage rules
# ============================================================================

# Synthesis: gatesyn runs tools/synth.tcl with LEVEL OUTPUT_DIR THREADS.
SYNTHESIS    := gatesyn tools/synth.tcl

# Floorplan, placement, routing and views: laypnr runs the OpenROAD scripts
# of flow/scripts, and each stage sources its own settings from the hook.
PLACE_ROUTE_HOOK := tools/hooks/stage.tcl
PLACE_ROUTE      := STAGE_HOOK=$(PLACE_ROUTE_HOOK) laypnr -exit

# Pictures and anything that must read DEF with the open tools: OpenROAD.
VIEWER       := QT_QPA_PLATFORM=offscreen openroad -no_init -exit

# The GDS merge: KLayout's Python module.
STREAM       := $(or $(PYTHON_EXE),python3)

# Versions go into every stage's input hash, so a new tool redoes the stages.
TOOL_VERSIONS := $(shell gatesyn --version 2>/dev/null | head -1) $(shell laypnr -version 2>/dev/null | tail -1) $(shell openroad -version 2>/dev/null | tail -1)
