# SESSION
set libs $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

read_liberty $libs/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $srams/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
if {[info exists ::env(SIC_PARTITION_LIB)]} {
  read_liberty $::env(SIC_PARTITION_LIB)
}
read_db $::env(SIC_ODB)

# NAMES THAT MATCH NOTHING
# OpenSTA only warns about a query that finds nothing, so the queries are
# counted here as well as the warnings in the log.
set unmatched 0
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename ::$command ::sic_plain_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::sic_plain_COMMAND {*}$args]
    if {![llength $found] && [lsearch -exact $args -quiet] < 0} {
      incr ::unmatched
      puts "CHECK unmatched: COMMAND $args"
    }
    return $found
  }]
}
read_sdc $::env(SIC_SDC)

# SETUP CHECKS
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
puts "CHECK unmatched names: $unmatched"
if {$unmatched} { puts "CHECK FAIL" }
