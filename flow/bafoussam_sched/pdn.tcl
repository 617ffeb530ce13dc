add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# cell grid
# the straps repeat every 41.5 um from x = 20.96, which lays them on the partitions' own supply pins
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0 -pitch 41.5 -offset 20.0 -spacing 16.75 -extend_to_boundary
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# fifo srams
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} \
  -voltage_domains CORE -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 4.0 -pitch 24.0 -offset 6.0 -spacing 8.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
