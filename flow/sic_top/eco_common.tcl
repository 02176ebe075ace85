# SIGN-OFF PARASITICS
# Extracted as sign-off extracts them: its rules and via resistances, and
# the slow and fast corners at 1.12 and 0.88 times the nominal capacitance.
# The via resistances go back to the technology's after the extraction.
proc ::sic_eco_parasitics {eco_dir} {
  set tech [ord::get_db_tech]
  set saved {}
  foreach {name ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    set layer [$tech findLayer $name]
    lappend saved $layer [$layer getResistance]
    $layer setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $eco_dir/nominal.spef
  foreach {layer ohms} $saved { $layer setResistance $ohms }

  set handle [open $eco_dir/nominal.spef]
  set text [read $handle]
  close $handle
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set handle [open $eco_dir/$corner.spef w]
    puts -nonewline $handle [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $handle
    read_spef -corner $corner $eco_dir/$corner.spef
  }
}

proc ::sic_eco_report {label} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  utl::info FLW 990 [format "eco %s: setup %.3f ns (total %.1f), hold %.3f ns" $label $setup $tns $hold]
  return $setup
}
