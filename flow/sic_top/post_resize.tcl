# Cells over the partition cluster go to the bands before the repair, and
# again after it, since repair buffers can land there too; the design rules
# are repaired once more where that lengthened a wire.
source flow/sic_top/band_cells.tcl
::sic_cells_to_bands
source flow/common/repair_placed.tcl
if {[::sic_cells_to_bands]} {
  estimate_parasitics -placement
  repair_design_helper
  ::sic_cells_to_bands
}
