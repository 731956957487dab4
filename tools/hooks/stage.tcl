# ============================================================================
# stage.tcl
# laypnr settings sourced by every layout stage
# ============================================================================

# laypnr's repairs also buffer nets against crosstalk from their neighbours,
# which no limit of this project asks for. At the top, repair_design put
# 39,152 buffers on 32,744 nets into and over the partitions at global
# route (RSZ-9972), and the incremental route then overflowed, so the cures
# are off there.
if {$level eq "l15"} {
    set_signoff_parts -noise_cures 0
}
