# ============================================================================
# checks.mk
# Simulator command lines of the own checks
# ============================================================================

# The bench and the netlists run in four states with the kit's cell models
# and their specify blocks off. The check appends its file list.
SCAN_SIMULATOR    := poppy sim --top scan_bench -nospecify --threads 4 -f

# The reset bench runs the top netlist with the bank's in four states from an
# unknown start, with the same models. The check appends its file list.
RESET_X_SIMULATOR := poppy sim --top reset_x_bench -nospecify --threads 4 -f
