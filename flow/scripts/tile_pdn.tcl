# Tile power grid

source $::env(TILE_PLAN)
set core_bottom [lindex $tile_core 1]

# Supply connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and followpins, M5 straps across the rows
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300

# Place one VDD and VSS pair of M6 straps in every band period, below its
# reserved band. The offset counts from the core's lower edge to the centre
# of the first strap.
set strap_offset [expr {$strap_bottom + $strap_width / 2 - $core_bottom}]
while {$strap_offset < 0} {
  set strap_offset [expr {$strap_offset + $band_period}]
}
add_pdn_stripe -grid tile -layer M6 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset -starts_with POWER

# Vias between the layers
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
