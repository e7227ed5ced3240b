# ============================================================================
# layout_picture.tcl : PNG of a placed or routed level
# ============================================================================
# Run as openroad -gui -exit under Qt's offscreen platform, which needs no
# display. PICTURE_DATABASE and PICTURE_FILE come from the Makefile.

foreach name {PICTURE_DATABASE PICTURE_FILE PICTURE_PIXELS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "layout_picture: $name is not set"
  }
}
if {![file exists $::env(PICTURE_DATABASE)]} {
  error "layout_picture: $::env(PICTURE_DATABASE) is missing"
}
read_db $::env(PICTURE_DATABASE)

# ----------------------------------------------------------------------------
# Display
# ----------------------------------------------------------------------------
# The supply straps cover the whole block, so they are hidden to show the
# cells, macros and pins under them.

gui::set_display_controls "Nets/Power"            visible false
gui::set_display_controls "Nets/Ground"           visible false
gui::set_display_controls "Misc/Instances/Names"  visible false

# ----------------------------------------------------------------------------
# Image
# ----------------------------------------------------------------------------
# The longer side of the die gets PICTURE_PIXELS. The margin keeps the edge
# pins in view. save_image only warns when it can't write, so the file is
# checked here.

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set width  [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set margin [expr {0.02 * max($width, $height)}]
set area   [list [expr {[$die xMin] / double($dbu) - $margin}] [expr {[$die yMin] / double($dbu) - $margin}] \
                 [expr {[$die xMax] / double($dbu) + $margin}] [expr {[$die yMax] / double($dbu) + $margin}]]
set pixels [expr {int($::env(PICTURE_PIXELS) * ($width + 2 * $margin) / (max($width, $height) + 2 * $margin))}]

file mkdir [file dirname $::env(PICTURE_FILE)]
file delete -force $::env(PICTURE_FILE)
save_image -area $area -width $pixels $::env(PICTURE_FILE)
if {![file exists $::env(PICTURE_FILE)] || [file size $::env(PICTURE_FILE)] == 0} {
  error "layout_picture: $::env(PICTURE_FILE) was not written"
}
puts [format "layout_picture: %s, %.2f x %.2f um, %d px wide" $::env(PICTURE_FILE) $width $height $pixels]
