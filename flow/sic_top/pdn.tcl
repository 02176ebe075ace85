# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELLS
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 50.4 -offset 12.6
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 50.4 -offset 12.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# PARTITIONS
# The partitions bring their supply up to vertical TopMetal1 pins and keep
# TopMetal2 free, so the core grid's TopMetal2 straps run on across them,
# and the partitions' grid only places the vias from those straps down to
# the pins. With TopMetal2 straps of its own, this grid blocked TopMetal2
# over each partition to the core grid, and its straps stood as islands
# joined to neither the core grid nor the supply pins of the top.
define_pdn_grid -name partitions -macro -cells sic_path -voltage_domains CORE
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# SRAMS
# Standing upright, the SRAMs' Metal4 supply pins run east to west, so
# TopMetal1 straps cross them through stacked vias.
define_pdn_grid -name srams -macro -cells RM_IHPSG13_1P_256x32_c2_bm_bist -halo {2 2 2 2} \
  -voltage_domains CORE
add_pdn_stripe -grid srams -layer TopMetal1 -width 2.2 -pitch 12.0 -offset 3.0
add_pdn_connect -grid srams -layers {Metal4 TopMetal1}
add_pdn_connect -grid srams -layers {TopMetal1 TopMetal2}
