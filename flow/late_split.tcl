# ============================================================================
# late_split.tcl : patched logic into modules of its own (Yosys)
# ============================================================================
# Run as yosys -c on the canonical RTLIL of the patched RTL, before the
# flow's synthesis. The cells that Yosys builds from the lines the patch adds
# go into a submodule (late_change) of the module that holds them, so ABC
# maps them apart and their inputs stay the nets of the frozen layout.

foreach var {LATE_CANONICAL LATE_PATCH} {
  if {![info exists ::env($var)] || ![file exists $::env($var)]} {
    error "late_split: $var is missing"
  }
}

# ----------------------------------------------------------------------------
# Added lines
# ----------------------------------------------------------------------------
set handle [open $::env(LATE_PATCH)]
set file ""
set number 0
set added {}
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\+\+\+ b/(\S+)} $line -> path]} {
    set file [file tail $path]
  } elseif {[regexp {^--- } $line]} {
    continue
  } elseif {[regexp {^@@ -[0-9,]+ \+([0-9]+)} $line -> first]} {
    set number $first
  } elseif {$file eq ""} {
    continue
  } elseif {[string index $line 0] eq "+"} {
    lappend added "a:src=*$file:$number.*"
    incr number
  } elseif {[string index $line 0] eq " "} {
    incr number
  }
}
close $handle
if {[llength $added] == 0} {
  error "late_split: $::env(LATE_PATCH) adds no line"
}

# ----------------------------------------------------------------------------
# Cells of those lines
# ----------------------------------------------------------------------------
# Registers stay where they are, so that they keep their names. An enable
# that the patch adds becomes a mux of its own line ahead of the register.
yosys read_rtlil $::env(LATE_CANONICAL)
yosys select -set late {*}$added
yosys select -set late @late t:\$* %i t:*ff* %d t:*dlatch* %d t:\$mem* %d
yosys tee -q -o $::env(LATE_CANONICAL).cells select -list @late
set handle [open $::env(LATE_CANONICAL).cells]
set cells [llength [split [string trim [read $handle]] "\n"]]
close $handle
if {$cells == 0} {
  error "late_split: no cell comes from the lines the patch adds"
}
puts "late_split: [llength $added] added lines give $cells cells"

yosys setattr -set submod {"late_change"} @late
yosys submod
yosys write_rtlil $::env(LATE_CANONICAL)
