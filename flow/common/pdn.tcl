# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# the SRAMs bring VDD!, VDDARRAY! and VSS! up on upright Metal4 bars.
# Metal5 stripes cross them, a pair every 10 um, so that four VDD stripes
# land on the short VDD! section at the pin edge.
proc sram_grid {grid masters top_layer} {
  define_pdn_grid -name $grid -macro -cells $masters -grid_over_boundary \
    -voltage_domains CORE -halo {0 0 0 0}
  add_pdn_stripe -grid $grid -layer Metal5 -width 2.0 -pitch 10.0 -offset 2.0 -starts_with POWER
  add_pdn_connect -grid $grid -layers {Metal4 Metal5}
  add_pdn_connect -grid $grid -layers [list Metal5 $top_layer]
}
