# ============================================================================
# pre_detail_place.tcl : region groups and partition input buffers
# ============================================================================
# Placement adds port buffers and repair buffers after the floorplan made the
# regions. Those that the global placer put inside a region would otherwise
# have to leave it, and the overflow pins' buffers at the north edge lay
# deeper in the overflow engine's region than the legalizer reaches
# (DPL-0036 on 139 of them).
source [file join [file dirname [info script]] regions.tcl]
puts "pre_detail_place: [join_region_groups] cells joined a region"

source [file join [file dirname [info script]] repack partition_inputs.tcl]
puts "pre_detail_place: [isolate_stacked_inputs BUFx2_ASAP7_75t_L 2.5 1.5 8] partition inputs buffered"
