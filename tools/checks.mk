# ============================================================================
# checks.mk
# Simulator command line of the scan shift check
# ============================================================================

# The bench and the netlists run in four states with the kit's cell models
# and their specify blocks off. The check appends its file list.
SCAN_SIMULATOR := poppy sim --top scan_bench -nospecify --threads 4 -f
