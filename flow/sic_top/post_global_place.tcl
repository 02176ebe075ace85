# Each cell goes to its pipeline stage's band, the placement's buffer trees
# whose loads lie in both bands come out, nets that fan out into both bands
# get a branch buffer in the far band (flow/sic_top/band_assign.tcl), and
# the scan chains are stitched by location. The combiners' second-stage
# registers, fixed during global placement (pre_global_place.tcl), are
# released first.
::sic_release_combiner_anchors
source flow/sic_top/band_assign.tcl
::sic_cells_to_stage_bands
::sic_remove_crossing_trees
::sic_split_band_nets
source flow/common/scan_stitch.tcl

# TOP CHAIN INPUT BUFFERS
# Port buffering runs before the chains are stitched and skips unread
# inputs, so each of the top's own scan inputs gets its buffer here, at the
# pin, as the scan outputs do.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set core [$block getCoreArea]
foreach entry $::env(SIC_SCAN_CHAINS) {
  foreach bit [split [lindex [split $entry :] 1] ,] {
    set bterm [$block findBTerm "scan_in\[$bit\]"]
    set outside [$bterm getNet]
    set buffer [odb::dbInst_create $block $buffer_master "scan_port_buf_scan_in_${bit}_"]
    set inside [odb::dbNet_create $block "scan_chain_in_$bit"]
    foreach iterm [$outside getITerms] {
      $iterm disconnect
      $iterm connect $inside
    }
    [$buffer findITerm A] connect $outside
    [$buffer findITerm X] connect $inside
    set box [$bterm getBBox]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}

# One strong driver and one far load on each net between the bands
source flow/sic_top/crossings.tcl
::sic_drive_crossings
