# Top power grid

source $::env(TOP_PLAN)
lassign $top_core core_left core_bottom core_right core_top

# Supply connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Offset of a strap's lower or left edge from the core edge, within one pitch
proc strap_offset {edge core_edge pitch} {
  set offset [expr {fmod($edge - $core_edge, $pitch)}]
  if {$offset < 0} {
    set offset [expr {$offset + $pitch}]
  }
  return [format %.3f $offset]
}

# Rails, followpins and M5 straps of the top's own cells
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_strap(width) -spacing $m5_strap(spacing) -pitch $m5_strap(pitch) \
  -offset [strap_offset $m5_strap(vdd_left) $core_left $m5_strap(pitch)]

# Put the M6 straps where the tile has them in a band period, outside the bands
add_pdn_stripe -grid top -layer M6 -width $m6_strap(width) -spacing $m6_strap(spacing) -pitch $m6_strap(pitch) \
  -offset [strap_offset $m6_strap(vdd_bottom) $core_bottom $m6_strap(pitch)] -starts_with POWER

# Put M9 pairs over the middle of every channel and every tile
add_pdn_stripe -grid top -layer M9 -width $m9_strap(width) -spacing $m9_strap(spacing) -pitch $m9_strap(pitch) \
  -offset [strap_offset $m9_strap(vdd_left) $core_left $m9_strap(pitch)] -starts_with POWER

# Vias between the layers. M9 meets M6 through stacked vias with landings on
# M7 and M8. Above M6 the default via arrays break the kit's cut spacing, so
# the stacks get a wider cut pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M9} -cut_pitch {0.34 0.34}

# Drop stacked vias from M9 onto the tiles' M6 straps. The straps of the
# strips end one row nearer to a tile than the rows, so that the last rail
# before the tile still gets its vias to M5.
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y [expr {$::env(MACRO_ROWS_HALO_Y) - 0.27}]
define_pdn_grid -macro -cells vru_tile -name tile -voltage_domains CORE -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid tile -layers {M6 M9} -cut_pitch {0.34 0.34}
