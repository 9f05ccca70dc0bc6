# Top layout picture

foreach lef $::env(TOP_LEFS) {
  read_lef $lef
}
read_db $::env(TOP_ODB)
set block [ord::get_db_block]

# Show tiles, cells, signal wires and pins, without the supply grid, with
# the spine, the sequencer and the clock tree buffers in colour
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/Routing/*" visible true
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Regions" visible true
select -type Inst -name "u_spine.*" -highlight 0
select -type Inst -name "u_sequencer.*" -highlight 2
select -type Inst -name "clkbuf*" -highlight 1
select -type Inst -name "u_regs.*" -highlight 3
gui::clear_selections

# Save the whole die
set die [$block getDieArea]
set units [expr {double([$block getDbUnitsPerMicron])}]
set area [list [expr {[$die xMin] / $units}] [expr {[$die yMin] / $units}] [expr {[$die xMax] / $units}] [expr {[$die yMax] / $units}]]
save_image -area $area -width $::env(TOP_PICTURE_WIDTH) $::env(TOP_PICTURE)
puts "Wrote $::env(TOP_PICTURE)"
