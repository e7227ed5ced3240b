# Lowville-RPX thread payload repacking crossbar

The repacking crossbar sits beside the register file of one SM. The SM spills the live registers of diverged
threads into it as whole-thread records tagged with a 6-bit coherence key, and takes back full warps whose
threads share a bucket. It is built in ASAP7 at 1.1 GHz as a top level `repack` holding a spine and four copies
of one hardened partition `lane_partition`.

Status: the specification, RTL, testbench and flow are being brought up. Nothing is signed off yet.
