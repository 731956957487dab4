# ============================================================================
# clock.tcl
# Bank partition clock tree, registers and SRAMs together
# ============================================================================

# One tree from the clk pin drives the registers, the clock gates and the
# SRAMs' clock pins alike, so that an SRAM is clocked with the flops that
# feed it and its inputs need no more hold buffers than the kit's 50 ps.
build_clock_tree

report_cts -out_file $build/reports/clock_tree.rpt
