set level $::env(SIC_LEVEL)
set out $::env(SIC_OUT)
set stdcells $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# SESSION
read_liberty $stdcells/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $srams/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
if {[info exists ::env(SIC_PARTITION_LIB)]} {
  read_liberty $::env(SIC_PARTITION_LIB)
}
read_db $::env(SIC_ODB)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  utl::error FLW 960 "handoff: the database holds [$block getName], not $level"
}

# NETLIST
# Cells without function are left out as in the flow's own netlist: the
# physical-only types, and masters with neither a Liberty cell nor a
# signal pin.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set type [$master getType]
    if {[lsearch -glob {COVER* RING PAD_SPACER CORE_FEEDTHROUGH CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP*} $type] >= 0} {
      lappend physical [$master getName]
      continue
    }
    if {[get_lib_cells -quiet */[$master getName]] ne {}} continue
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
    }
    if {!$signal} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $out/$level.v

# PARASITICS
# Extracted with the kit's OpenRCX rules and sign-off's via resistances;
# the slow and fast corners are the nominal extraction at 1.12 and 0.88
# times its capacitance, as in the top's ECO stage.
set tech [ord::get_db_tech]
foreach {name ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [$tech findLayer $name] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $out/${level}_typ.spef

set handle [open $out/${level}_typ.spef]
set text [read $handle]
close $handle
if {![regexp -line {^\*C_UNIT 1 PF$} $text]} {
  utl::error FLW 961 "handoff: no '*C_UNIT 1 PF' line in the nominal SPEF"
}
foreach {corner scale} {slow 1.12 fast 0.88} {
  set handle [open $out/${level}_$corner.spef w]
  puts -nonewline $handle [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
  close $handle
}
utl::info FLW 962 "handoff: $level netlist and SPEF at slow, typ and fast written"
