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

# M7 straps of 0.544 um under the middle of every M9 strap. A via stack
# straight from M6 to M9 leaves landings on M7 1.3 um wide and 32 nm tall
# on M8, which break the kit's M7 width rules (signoff-top-1's DRC).
set m7_width 0.544
set m7_left [expr {$m9_strap(vdd_left) + ($m9_strap(width) - $m7_width) / 2}]
set m7_spacing [expr {$m9_strap(width) + $m9_strap(spacing) - $m7_width}]
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m9_strap(pitch) \
  -offset [strap_offset $m7_left $core_left $m9_strap(pitch)] -starts_with POWER

# M8 pairs across the die every four M6 band periods, between the M7 and
# M9 straps
set m8_pitch [expr {4 * $m6_strap(pitch)}]
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.8 -pitch $m8_pitch -offset [expr {$m8_pitch / 2 - 2.0}] \
  -starts_with POWER

# Put M9 pairs over the middle of every channel and every tile
add_pdn_stripe -grid top -layer M9 -width $m9_strap(width) -spacing $m9_strap(spacing) -pitch $m9_strap(pitch) \
  -offset [strap_offset $m9_strap(vdd_left) $core_left $m9_strap(pitch)] -starts_with POWER

# Vias between the layers. Above M5 the default via arrays break the kit's
# cut spacing, so they get a wider cut pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Vias from the top's M7 straps onto the tiles' M6 straps. The straps of the
# strips end one row nearer to a tile than the rows, so that the last rail
# before the tile still gets its vias to M5.
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y [expr {$::env(MACRO_ROWS_HALO_Y) - 0.27}]
define_pdn_grid -macro -cells vru_tile -name tile -voltage_domains CORE -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.34 0.08}
