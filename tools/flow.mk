# ============================================================================
# flow.mk
# Tool command lines for the stage rules
# ============================================================================

# Synthesis: gatesyn runs tools/synth.tcl with LEVEL OUTPUT_DIR THREADS.
SYNTHESIS    := gatesyn tools/synth.tcl

# Floorplan, placement and views: laypnr runs the OpenROAD scripts of
# flow/scripts.
PLACE_ROUTE  := laypnr -exit

# Pictures and anything that must read DEF with the open tools: OpenROAD.
VIEWER       := QT_QPA_PLATFORM=offscreen openroad -no_init -exit

# Versions go into every stage's input hash, so a new tool redoes the stages.
TOOL_VERSIONS := $(shell gatesyn --version 2>/dev/null | head -1) $(shell laypnr -version 2>/dev/null | tail -1) $(shell openroad -version 2>/dev/null | tail -1)
