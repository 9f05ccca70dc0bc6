# Tile timing model for one corner

# Load only this corner's cells. With several corners in one session, every
# view gets the slow corner's clock-to-output and hides hold misses at the top.
foreach liberty $::env(ABSTRACT_LIBS) {
  read_liberty $liberty
}
read_db $::env(ABSTRACT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set stage [string index [file tail $::env(ABSTRACT_ODB)] 0]
puts "Corner $::env(ABSTRACT_CORNER), stage $stage database $::env(ABSTRACT_ODB)"

# Read the flow constraints without their port drivers. write_timing_model
# counts a driver's delay into every arc, and the top has drivers of its own.
rename set_driving_cell flow_set_driving_cell
proc set_driving_cell {args} {
  puts "Left out a port driver on [llength [lindex $args end]] ports"
}
read_sdc $::env(ABSTRACT_SDC)
rename set_driving_cell {}
rename flow_set_driving_cell set_driving_cell

# Take extracted parasitics where the tile is routed, else estimate them
if {[info exists ::env(ABSTRACT_SPEF)] && [file exists $::env(ABSTRACT_SPEF)]} {
  read_spef $::env(ABSTRACT_SPEF)
} else {
  estimate_parasitics -placement
}

# Propagate the clock once the tree is built
if {$stage >= 4} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
}

# Leave the source latency to the top
set_clock_latency -source 0 [all_clocks]

# Write the model. Its arcs are the tile's nominal delays at a clock and
# input slew of 0: write_timing_model leaves out the timing derates and
# the port slews, and the table pass below puts both back.
set design [[ord::get_db_block] getName]
set model $::env(ABSTRACT_LIB).model
write_timing_model -library_name ${design}_$::env(ABSTRACT_CORNER) -cell_name $design $model
puts "Wrote $model"

# Tables of the tile's own timing at each port, with the slews that the top
# gives a port as the table indexes (flow/liberty_tables.py writes them into
# the model):
#  - the early and late capacitance of each input's net
#  - setup and hold of each input against clk, from the derated paths that
#    the top times as one check arc, over data and clock slew
#  - clk to each output, nominal as the top derates the arc, over clock
#    slew and load, the latest path and the earliest apart, with the slew
#    at the port of each
# Every port is timed from the clock pin's edge with no uncertainty,
# budget or exception, so a slack is the arc's value seen from that edge.
set period [get_property [get_clocks clk] period]
set clock_port [get_ports clk]
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk VDD VSS}} { lappend inputs $port }
}
set outputs [all_outputs]
set_clock_uncertainty 0 [all_clocks]
unset_path_exceptions -setup -from [get_ports scan_en]
unset_path_exceptions -hold -from [get_ports scan_en]
set_input_delay 0 -clock clk $inputs
set_output_delay 0 -clock clk $outputs
set data_slews {5 40 100 200}
set clock_slews {10 50 100 180}
set loads {1.44 2.88 5.76 11.52 23.04 46.08 92.16}

set table [open $::env(ABSTRACT_LIB).tables w]
puts $table "# kind port edge data_slew clock_slew load value"

# Early and late capacitance of each input's net, clk included. The model
# gives a pin the late total only, and the kit's cells take less on the
# earliest paths (clkbuf_0_clk 1.62 against 2.26 fF at the slow corner).
set scene [sta::cmd_scene]
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in {VDD VSS}} continue
  set net [get_nets $name]
  puts $table [format "early_capacitance %s - - - - %.5f" $name [expr {[$net capacitance $scene min] * 1e15}]]
  puts $table [format "late_capacitance %s - - - - %.5f" $name [expr {[$net capacitance $scene max] * 1e15}]]
}

set unconstrained {}
foreach data_slew $data_slews {
  foreach clock_slew $clock_slews {
    set_input_transition $data_slew $inputs
    set_input_transition $clock_slew $clock_port
    foreach port $inputs {
      foreach edge {rise fall} {
        set setup [get_property $port slack_max_$edge]
        set hold [get_property $port slack_min_$edge]
        if {abs($setup) > 1e6 || abs($hold) > 1e6} {
          dict set unconstrained [get_full_name $port] 1
          continue
        }
        puts $table [format "setup %s %s %g %g - %.5f" [get_full_name $port] $edge $data_slew $clock_slew [expr {$period - $setup}]]
        puts $table [format "hold %s %s %g %g - %.5f" [get_full_name $port] $edge $data_slew $clock_slew [expr {-$hold}]]
      }
    }
  }
}

# Mean clock arrival at the tile's registers, midway between early and
# late as the top's port budgets count its own, for the top to balance
# the tiles against. Clock gates are no sinks.
set_input_transition 40 $clock_port
set arrivals {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {[string match ICG* [get_property [$pin instance] ref_name]]} continue
  lappend arrivals [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}
set arrivals [lsort -real $arrivals]
set latency [open $::env(ABSTRACT_LIB).latency w]
puts $latency [format "registers %d clock_slew_ps 40 min_ps %.2f mean_ps %.2f max_ps %.2f" [llength $arrivals] \
  [lindex $arrivals 0] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [lindex $arrivals end]]
close $latency

# Clock to output without derates
set_timing_derate -early -cell_delay 1.0
set_timing_derate -late -cell_delay 1.0
set_timing_derate -early -net_delay 1.0
set_timing_derate -late -net_delay 1.0
set_input_transition 0 $inputs
foreach clock_slew $clock_slews {
  set_input_transition $clock_slew $clock_port
  foreach load $loads {
    set_load $load $outputs
    # A load set after the parasitics is timed wrongly until they are read again
    if {[info exists ::env(ABSTRACT_SPEF)] && [file exists $::env(ABSTRACT_SPEF)]} {
      read_spef $::env(ABSTRACT_SPEF)
    } else {
      estimate_parasitics -placement
    }
    foreach port $outputs {
      foreach edge {rise fall} {
        set latest [get_property $port slack_max_$edge]
        set earliest [get_property $port slack_min_$edge]
        if {abs($latest) > 1e6 || abs($earliest) > 1e6} {
          dict set unconstrained [get_full_name $port] 1
          continue
        }
        puts $table [format "latest %s %s - %g %g %.5f" [get_full_name $port] $edge $clock_slew $load [expr {$period - $latest}]]
        puts $table [format "earliest %s %s - %g %g %.5f" [get_full_name $port] $edge $clock_slew $load $earliest]
        puts $table [format "latest_slew %s %s - %g %g %.5f" [get_full_name $port] $edge $clock_slew $load \
          [get_property $port slew_max_$edge]]
        puts $table [format "earliest_slew %s %s - %g %g %.5f" [get_full_name $port] $edge $clock_slew $load \
          [get_property $port slew_min_$edge]]
      }
    }
  }
}
close $table
puts "Ports without a path to or from clk: [lsort -dictionary [dict keys $unconstrained]]"
puts "Wrote $::env(ABSTRACT_LIB).tables"
