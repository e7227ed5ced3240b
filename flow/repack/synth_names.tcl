# ============================================================================
# synth_names.tcl : per-bucket arrays mapped to registers by word
# ============================================================================
# Synthesis otherwise merges the words of an unpacked array before mapping it
# to registers (16 words of 8 bits became 2 of 64), so the registers lose the
# names that the RTL gives them and cannot be paired with it. Mapping here,
# ahead of that merge, keeps one register per word with its RTL name.
memory_collect
memory_map
opt_clean
