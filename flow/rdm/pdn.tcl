# Power grid of rdm

source flow/lib/setup.tcl
load_stage 1_floorplan

# Supply nets; the SRAM array supply joins the core supply
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid. Metal5 straps run in the middle of a row, clear of the via
# stacks that join the rails to TopMetal1, and cross the SRAMs.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $grid_rail_width -followpins
dict with grid_metal5 {
  add_pdn_stripe -grid core -layer Metal5 -width $width -pitch $pitch -offset $offset
}
dict with grid_topmetal1 {
  add_pdn_stripe -grid core -layer TopMetal1 -width $width -pitch $pitch -offset $offset
}

# TopMetal2 straps stay at or under 5 um wide, so the wide-line spacing of
# the kit never applies between them.
dict with grid_topmetal2 {
  add_pdn_stripe -grid core -layer TopMetal2 -width $width -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMs: the core's Metal5 straps cross their upright Metal4 supply pins
define_pdn_grid -name sram -macro -cells $macro_cells -grid_over_pg_pins
add_pdn_connect -grid sram -layers {Metal4 Metal5}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_stage 2_pdn
