# Diodes at the SRAM's inputs (flow/common/sram_diodes.tcl), legalized with
# the rest of the placement left where it is.
source flow/common/sram_diodes.tcl
::sic_sram_diodes
global_connect
detailed_placement
check_placement
::sic_sram_diode_report
