# ============================================================================
# spef.tcl
# Parasitics of a routed level at each corner
# ============================================================================

# ASAP7's extraction rules hold a single model (DensityModel 0), and the
# router's extraction takes no corner of its own (-corner_cnt has no effect),
# so every corner is extracted with model 0. The three files hold the same
# parasitics, and the corners differ only in their Liberty views.

# The session loads the final stage's libraries, because with one corner's
# alone the bank's scan enable net came out changed in its sixth digit. Each
# file must equal 6_final.spef, by which the views and reports were timed.

set ::clock_tree_built 1
source flow/scripts/open.tcl
open_stage 6_final {slow fast}

#             corner    model
set models {
              slow      0
              typical   0
              fast      0
}

foreach {corner model} $models {
    define_process_corner -ext_model_index $model $corner
    extract_parasitics -ext_model_file $kit(rcx_rules)
    write_spef $build/6_final_$corner.spef

    if {[catch {exec cmp -s $build/6_final_$corner.spef $build/6_final.spef}]} {
        error "spef: the $corner extraction differs from $build/6_final.spef; redo the final stage"
    }
}
