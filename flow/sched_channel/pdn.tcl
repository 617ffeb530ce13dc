add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# cell grid
# rails go straight up to topmetal1, because metal5 straps over the cells left rails that pdngen could not join
# (PDN-0179). the top joins its own topmetal1 straps to these, so their 41.5 um pitch divides the 1,452.5 um
# partition pitch. each strap stands on a via stack down to every rail, which blocks metal2 to metal5 across its
# width, so the straps are 2.2 um wide, within the top's 4 um straps. at 4 um global routing counted
# 12% fewer metal2 and metal4 tracks
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -pitch 41.5 -offset 10.9 -spacing 18.55
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# sram straps
define_pdn_grid -name sram_grid -macro -cells RM_IHPSG13_1P_256x48_c2_bm_bist -voltage_domains CORE \
  -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 4.0 -pitch 24.0 -offset 6.0 -spacing 8.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
