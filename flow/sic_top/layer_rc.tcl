# Wire RC by corner as sign-off extracts it: the slow corner at 1.12 times
# the nominal capacitance and the fast corner at 0.88, resistance nominal.
# Repair at placement, after the tree and at global route then sees the
# loads that sign-off will see, not the nominal ones.
source $::env(PLATFORM_DIR)/setRC.tcl

set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_lines [split [read $rc_file] "\n"]
close $rc_file
foreach {corner scale} {slow 1.12 fast 0.88} {
  foreach line $rc_lines {
    if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s.*-capacitance\s+(\S+)} $line -> command value]} continue
    regsub -- {-capacitance\s+\S+} $line "-capacitance [expr {$value * $scale}]" line
    eval "$line -corner $corner"
  }
}
