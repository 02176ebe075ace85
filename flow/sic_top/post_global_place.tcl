# Each cell goes to its pipeline stage's band, the placement's buffer trees
# whose loads lie in both bands come out, nets that fan out into both bands
# get a branch buffer in the far band (flow/sic_top/band_assign.tcl), and
# the scan chains are stitched by location.
source flow/sic_top/band_assign.tcl
::sic_cells_to_stage_bands
::sic_remove_crossing_trees
::sic_split_band_nets
source flow/common/scan_stitch.tcl
