# Flat static timing of sic_top with its four sic_path partitions, in sta,
# at one mode and one corner per session: both levels' final netlists, the
# top's extracted parasitics, and each partition's read under its instance.
# Driven by scripts/flat_timing.py, which gives the environment below and
# judges what this writes.
#
#   SIC_MODE, SIC_CORNER            func or shift; slow or fast
#   SIC_TOP_NETLIST, SIC_TOP_SPEF   the top's final netlist and parasitics
#   SIC_PATH_NETLIST, SIC_PATH_SPEF the partition's
#   SIC_INSTANCES                   the partition instances
#   SIC_PORTS                       the partition's timed ports
#   SIC_OUT                         folder for this session's reports

set mode $::env(SIC_MODE)
set corner $::env(SIC_CORNER)
set out $::env(SIC_OUT)
file mkdir $out
set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$suffix.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$sram_suffix.lib
read_verilog $::env(SIC_PATH_NETLIST)
read_verilog $::env(SIC_TOP_NETLIST)
link_design sic_top

# Every level's parasitics are read whole; a net left without them fails.
read_spef $::env(SIC_TOP_SPEF)
foreach inst $::env(SIC_INSTANCES) {
  read_spef -path $inst $::env(SIC_PATH_SPEF)
}

# The top's sign-off SDC of this mode, with the tree built: its port budgets
# count from the mean clock arrival, here over every register of both levels.
set ::clock_tree_built 1
read_sdc constraints/sic_top_$mode.sdc
set_propagated_clock [all_clocks]

proc ns {seconds} { return [format %.4f [expr {$seconds * 1e9}]] }

# PARASITICS
# A driver that the SPEF files leave out counts only where its net has a
# load: unconnected outputs and unread inputs carry no parasitics.
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set handle [open $out/annotation.rpt]
set loaded 0
set unloaded 0
set partial ""
while {[gets $handle line] >= 0} {
  if {[regexp {^Found (\d+) partially unannotated} $line -> partial]} continue
  if {![regexp {^ (\S+)$} $line -> name]} continue
  # sta gives the net of a pin, not of a port: a port's net bears its name.
  set object [get_pins -quiet $name]
  if {[llength $object]} {
    set net [get_nets -quiet -of_objects $object]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    error "unannotated driver $name is neither a pin nor a port"
  }
  set loads 0
  if {[llength $net]} {
    foreach load [get_pins -quiet -of_objects $net] {
      if {[get_property $load direction] eq "input"} { incr loads }
    }
  }
  if {$loads} { incr loaded; puts "unannotated loaded driver: $name" } else { incr unloaded }
}
close $handle
if {$partial eq ""} { error "report_parasitic_annotation gave no count of partially annotated drivers" }

set summary [open $out/summary.txt w]
puts $summary "unannotated_loaded $loaded"
puts $summary "unannotated_unloaded $unloaded"
puts $summary "partially_annotated $partial"

# SLACK
foreach side {max min} name {setup hold} {
  puts $summary "${name}_wns [ns [sta::worst_slack_cmd $side]]"
  puts $summary "${name}_tns [ns [sta::total_negative_slack_cmd $side]]"
  puts $summary "${name}_violations [sta::endpoint_violation_count $side]"
  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $out/worst_$name.rpt
}

# CLOCK ARRIVAL
# The mean arrival of each partition's registers and of the top's own.
set groups {}
dict for {clock pins} [::clock_arrival::latencies] {
  dict for {pin corners} $pins {
    set name [sta::get_full_name $pin]
    set group top
    foreach inst $::env(SIC_INSTANCES) {
      if {[string match "$inst/*" $name]} { set group $inst }
    }
    dict for {c seconds} $corners { dict lappend groups "$clock $group" $seconds }
  }
}
dict for {key values} $groups {
  puts $summary "latency $key [ns [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]] [llength $values]"
}

# PATHS THROUGH THE PARTITIONS' PORTS
# For each port pin of each instance, the worst late and early path through
# it, as JSON, each after a line '@@ PIN SIDE'.
set ports_file $out/ports.json.txt
close [open $ports_file w]
set count 0
foreach inst $::env(SIC_INSTANCES) {
  foreach pattern $::env(SIC_PORTS) {
    foreach pin [get_pins -quiet $inst/$pattern] {
      set name [get_full_name $pin]
      foreach side {max min} {
        set handle [open $ports_file a]
        puts $handle "@@ $name $side"
        close $handle
        report_checks -through $pin -path_delay $side -format json >> $ports_file
        incr count
      }
    }
  }
}
puts $summary "port_reports $count"
close $summary
puts "FLAT TIMING SESSION DONE $mode $corner"
