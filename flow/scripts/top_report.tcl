# Top timing report and picture

foreach lef $::env(TOP_LEFS) {
  read_lef $lef
}
foreach liberty $::env(TOP_LIBS) {
  read_liberty $liberty
}
read_db $::env(TOP_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
set block [ord::get_db_block]
set report_file $::env(TOP_REPORTS)/3_top_timing.rpt
set paths_file $::env(TOP_REPORTS)/3_top_paths.rpt
close [open $paths_file w]

# Pins of the tiles and the data pins of registers, by name
proc tile_pins {pattern} {
  get_pins -quiet u_tile_*/$pattern
}
proc register_inputs {pattern} {
  get_pins -quiet -of_objects [get_cells -quiet $pattern] -filter "direction == input && name == D"
}

# Path groups by the spine's data flow: from and to, each a list of pins or ports
set groups [list \
  "tile sum to hop register" [list [tile_pins {*sum*}] [register_inputs {u_spine.hop*}]] \
  "hop register to tile node input" [list {} [tile_pins {node_*}]] \
  "element port to element register" [list [get_ports {elem_data[*] elem_mask[*]}] {}] \
  "element register to tile lane input" [list {} [tile_pins {lane_data* lane_active}]] \
  "lane_valid and lane_last broadcast" [list {} [tile_pins {lane_valid lane_last}]] \
  "elem_valid input" [list [get_ports elem_valid] {}] \
  "reset copies to tiles" [list {} [tile_pins rst_n]] \
  "scan enable" [list [get_ports scan_en] {}] \
  "tile 15 result to result FIFO" [list [get_pins -quiet u_tile_15/node_sum*] {}] \
  "result outputs" [list {} [get_ports {res_*}]] \
  "command inputs" [list [get_ports {cmd_*}] {}] \
  "AXI4-Lite" [list [get_ports {s_axi_* reg_rst_n}] {}] \
]

# Tabulate the worst path of each group
set table [open $report_file w]
puts $table [format "%-38s %9s %9s %7s  %s" group slack_ps arrival endpoints "worst startpoint -> endpoint"]
foreach {group ends} $groups {
  set start [clock milliseconds]
  lassign $ends from to
  set arguments {}
  if {[llength $from]} {
    lappend arguments -from $from
  }
  if {[llength $to]} {
    lappend arguments -to $to
  }
  set paths [find_timing_paths {*}$arguments -path_delay max -group_path_count 10000 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    puts $table [format "%-38s %9s" $group "no path"]
    continue
  }
  set worst [lindex $paths 0]
  set failing [llength [lsearch -all -inline -not [lmap path $paths {expr {[get_property $path slack] < 0}}] 0]]
  puts $table [format "%-38s %9.1f %9.1f %4d/%-4d %s -> %s" $group [get_property $worst slack] \
    [sta::time_sta_ui [$worst data_arrival_time]] $failing [llength $paths] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]

  # Keep the worst path of the group in full
  set stream [open $paths_file a]
  puts $stream "\n=== $group"
  close $stream
  report_checks {*}$arguments -path_delay max -fields {fanout cap slew} -digits 1 >> $paths_file
  puts [format "Reported %s in %.1f s" $group [expr {([clock milliseconds] - $start) / 1000.0}]]
}

# Whole design
puts $table ""
puts $table [format "WNS %.1f ps, TNS %.1f ps, %d failing endpoints" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::endpoint_violation_count max]]
close $table
set table [open $report_file]
puts [read $table]
close $table

# Picture of the placed top: tiles, cells and pins, no wires or grid, with
# the element registers, hop registers and west region cells in colour
if {[info exists ::env(TOP_PICTURE)] && [ord::openroad_gui_compiled]} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Regions" visible true
  select -type Inst -name "u_spine.element_port*" -highlight 0
  select -type Inst -name "u_spine.hop*" -highlight 1
  select -type Inst -name "u_sequencer.*" -highlight 2
  select -type Inst -name "u_regs.*" -highlight 3
  select -type Inst -name "u_reset_pipe.*" -highlight 4
  gui::clear_selections
  set die [$block getDieArea]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set area [list [expr {[$die xMin] / $units}] [expr {[$die yMin] / $units}] [expr {[$die xMax] / $units}] [expr {[$die yMax] / $units}]]
  save_image -area $area -width 1600 $::env(TOP_PICTURE)
  puts "Wrote $::env(TOP_PICTURE)"
}
