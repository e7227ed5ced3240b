# ============================================================================
# global_connect.tcl : tie supply pins of cells added by repair
# ============================================================================
# Buffers that repair_design adds during placement have floating supply pins
# until the next global_connect, which the flow runs only at its final report.
global_connect
