# ============================================================================
# repair_cells.tcl : cells that timing repair may size
# ============================================================================

# Scan flop sizes
# Synthesis must not map scan flops, so the flow lists SDF* as don't-use,
# which also kept repair from sizing the swapped flops. Flops that drive the
# operand and thread-select fan-outs need the larger drives.
unset_dont_use [get_lib_cells {*/SDFHx2_ASAP7_75t_* */SDFHx3_ASAP7_75t_* */SDFHx4_ASAP7_75t_*}]

# Clock gates stay on the don't-use list, so repair never sizes one, and
# repair never clones a cell that drives only clock pins. The gates are
# sized with the tree (cts_build.tcl).
