# Top power grid

# Join cell and SRAM supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, TopMetal1 straps and TopMetal2 straps, which are the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Cross the segment banks' upright Metal4 supply pins with Metal5 straps, sparse enough to leave
# Metal5 to the signals that pass over the banks
define_pdn_grid -name banks -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist -voltage_domains CORE -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid banks -layer Metal5 -width 2.0 -pitch 30.24 -offset 4.0
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

# Join the lanes' TopMetal1 supply pins from the TopMetal2 straps
define_pdn_grid -name lanes -macro -cells duc_lane -voltage_domains CORE -halo 0.0 -grid_over_boundary
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

pdngen
