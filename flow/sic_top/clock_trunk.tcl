# CLOCK TRUNK OF THE TOP
# The channels and margins between the partitions have no rows, so the tree
# builder can't place buffers over the partition cluster. The core clock
# crosses the cluster once, through the horizontal channel (Specification,
# Floorplan): a root buffer under the clk pin drives, at the channel's west
# mouth, the west band's tap buffer and a strong driver, which drives the
# east band's tap buffer at the east mouth across the channel. The trunk net
# has that one load, so the tree builder leaves it as it is, and builds the
# tree below each tap, with the partitions' insertion delay, and balances
# the whole clock.
proc ::sic_place_buffer {block name x y} {
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc ::sic_clock_trunk {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set halo [expr {round(20.0 * $dbu)}]
  set gap [expr {round(2.0 * $dbu)}]
  set bterm [$block findBTerm clk]
  set port_net [$bterm getNet]

  # GEOMETRY
  # The partitions' west and east column edges and the horizontal channel.
  set north [[$block findInst u_path_hh] getBBox]
  set south [[$block findInst u_path_hv] getBBox]
  set east_column [[$block findInst u_path_vh] getBBox]
  set west_edge [expr {[$north xMin] - $halo}]
  set east_edge [expr {[$east_column xMax] + $halo}]
  set channel_y [expr {([$south yMax] + [$north yMin]) / 2}]
  set middle [expr {([$north xMin] + [$east_column xMax]) / 2}]
  set width [[[ord::get_db] findMaster sg13g2_buf_16] getWidth]
  set height [[[ord::get_db] findMaster sg13g2_buf_16] getHeight]
  set pin [$bterm getBBox]
  set core [$block getCoreArea]

  # LOADS BY BAND
  set west {}
  set east {}
  foreach iterm [$port_net getITerms] {
    set box [[$iterm getInst] getBBox]
    if {([$box xMin] + [$box xMax]) / 2 < $middle} { lappend west $iterm } else { lappend east $iterm }
  }

  # BUFFERS
  set root_y [expr {min([$pin yMin], [$core yMax] - $height) - $gap}]
  set root [::sic_place_buffer $block clk_root_buf [expr {max([$pin xMin], [$core xMin])}] $root_y]
  set driver [::sic_place_buffer $block clk_trunk_drv [expr {$west_edge - 2 * $width - 2 * $gap}] $channel_y]
  set west_driver [::sic_place_buffer $block clk_west_drv [expr {$west_edge - 2 * $width - 2 * $gap}] \
    [expr {$channel_y + 2 * $height}]]
  set west_tap [::sic_place_buffer $block clk_west_buf [expr {$west_edge - $width - $gap}] $channel_y]
  set east_tap [::sic_place_buffer $block clk_east_buf [expr {$east_edge + $gap}] $channel_y]

  # NETS
  set root_net [odb::dbNet_create $block clk_root]
  set trunk_net [odb::dbNet_create $block clk_trunk]
  set west_trunk_net [odb::dbNet_create $block clk_west_trunk]
  set west_net [odb::dbNet_create $block clk_west]
  set east_net [odb::dbNet_create $block clk_east]
  foreach net [list $root_net $trunk_net $west_trunk_net $west_net $east_net] { $net setSigType CLOCK }
  foreach iterm $west { $iterm disconnect; $iterm connect $west_net }
  foreach iterm $east { $iterm disconnect; $iterm connect $east_net }
  [$root findITerm A] connect $port_net
  [$root findITerm X] connect $root_net
  [$driver findITerm A] connect $root_net
  [$west_driver findITerm A] connect $root_net
  [$west_driver findITerm X] connect $west_trunk_net
  [$west_tap findITerm A] connect $west_trunk_net
  [$driver findITerm X] connect $trunk_net
  [$east_tap findITerm A] connect $trunk_net
  [$west_tap findITerm X] connect $west_net
  [$east_tap findITerm X] connect $east_net

  utl::info FLW 920 "clock trunk: [llength $west] loads west, [llength $east] east"
  global_connect
}

::sic_clock_trunk

# The top's clock nets route on Metal4 and Metal5 (its FASTROUTE_TCL), so
# the tree is built and timed with Metal4's resistance, not the platform's
# clock estimate, which is nearer Metal2's and made the trunk 1 ns slow.
set_wire_rc -clock -layer Metal4
