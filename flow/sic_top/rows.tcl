source flow/common/rows.tcl

# The north and south margins are wider than the partitions' halo, so the
# cut leaves rows in them over the partition cluster, and global placement
# put about 400 cells there. Rows over the cluster go, so that the margins,
# like the channels, hold no cells.
proc ::sic_cut_cluster_rows {} {
  set block [ord::get_db_block]
  set halo [expr {round(20.0 * [$block getDefUnits])}]
  set west [expr {[[[$block findInst u_path_hh] getBBox] xMin] - $halo}]
  set east [expr {[[[$block findInst u_path_vh] getBBox] xMax] + $halo}]
  set cut 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $west || [$box xMin] >= $east} continue
    set site [$row getSite]
    set width [$site getWidth]
    set name [$row getName]
    set y [$box yMin]
    set orient [$row getOrient]
    set x0 [$box xMin]
    set x1 [$box xMax]
    odb::dbRow_destroy $row
    incr cut
    if {$west - $x0 >= $width} {
      odb::dbRow_create $block ${name}_w $site $x0 $y $orient HORIZONTAL \
        [expr {($west - $x0) / $width}] $width
    }
    if {$x1 - $east >= $width} {
      set start [expr {$east + ($width - ($east - $x0) % $width) % $width}]
      odb::dbRow_create $block ${name}_e $site $start $y $orient HORIZONTAL \
        [expr {($x1 - $start) / $width}] $width
    }
  }
  utl::info FLW 952 "rows cut over the partition cluster: $cut"
}
::sic_cut_cluster_rows
