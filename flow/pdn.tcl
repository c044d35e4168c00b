# Power grid

# Connect the supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Define the core grid
# The block's supply pins are the M8 and M9 straps, where the top level joins
# them. The notch's routing obstructions cut every strap at its edge, so the
# grid stays out of the PHY's quarter.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}

# Lay rails on M1, doubled on M2 as in the platform grid
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Run straps across the core and over the macros
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Build the mesh to the top
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 21.6 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 21.6 -offset 5.4

# Connect the layers
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default V6 array stands 34 nm apart where the rule wants 45, and the
# default V8 array also breaks cut spacing, so both get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Add the macro grids
# Fakeram supply pins are M4 bars across the whole macro. The core's M5
# straps run over them, and these grids only add the M4 to M5 vias.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch -exact $macro_masters [$master getName]] < 0} {
    lappend macro_masters [$master getName]
  }
}
# Keep this halo half a row inside the rows' halo. Macros stand on the
# 2.16 um grid, eight rows, and rows stop 2.16 um below them, so the rail on
# the halo's lower edge is always VSS, and pdngen drops every M2 to M5 stack
# whose via touches a halo. Run-9 lost 38 VSS stacks that way, leaving up to
# 49 um of rail without one, and read 3.85% of drop on VSS against 1.94% on VDD.
set row_height [ord::dbu_to_microns [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]]
set halo_x [expr {$::env(MACRO_ROWS_HALO_X) - $row_height / 2}]
set halo_y [expr {$::env(MACRO_ROWS_HALO_Y) - $row_height / 2}]
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
  -halo [list $halo_x $halo_y $halo_x $halo_y] -grid_over_boundary
add_pdn_connect -grid macros -layers {M4 M5}
