# Top timing model for one corner

# Load this corner's cells and the tile's view of the same corner alone,
# so that no arc of the model comes from another corner
foreach liberty $::env(ABSTRACT_LIBS) {
  read_liberty $liberty
}
read_db $::env(ABSTRACT_ODB)
puts "Corner $::env(ABSTRACT_CORNER), database $::env(ABSTRACT_ODB)"

# Read the flow constraints without their port drivers. write_timing_model
# counts a driver's delay into every arc, and the core has drivers of its own.
rename set_driving_cell flow_set_driving_cell
proc set_driving_cell {args} {
  puts "Left out a port driver on [llength [lindex $args end]] ports"
}
read_sdc $::env(ABSTRACT_SDC)
rename set_driving_cell {}
rename flow_set_driving_cell set_driving_cell

# Read the sign-off parasitics
read_spef $::env(ABSTRACT_SPEF)
report_parasitic_annotation

# Propagate both clocks from their ports
set_propagated_clock [all_clocks]

# Leave the source latency to the core. reg_clk keeps its relation to clk
# through the generated clock, with its rising edges on those of clk. The
# divider is outside the unit, so OpenSTA warns that no path from clk
# reaches the reg_clk port.
set_clock_latency -source 0 [all_clocks]
report_clock_properties

# Write the model. Its arcs are nominal, because write_timing_model leaves
# out the timing derates of the constraints, and the table pass below puts
# them back.
set design [[ord::get_db_block] getName]
set model $::env(ABSTRACT_LIB).model
write_timing_model -library_name ${design}_$::env(ABSTRACT_CORNER) -cell_name $design $model
puts "Wrote $model"

# Relate each port to the clock of its own data, as the constraints set
# it: an input to the clock of its input delay, an output to the clock
# that launches it. A port that reaches registers of the other clock as
# well, such as scan_en, is timed against its own clock alone, with the
# rising edges of reg_clk on those of clk.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set related {}
set untimed {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_ports} continue
  set domains [get_property [sta::get_port_pin $port] clock_domains]
  if {[llength $domains] == 0} {
    lappend untimed $name
    continue
  }
  if {[llength $domains] > 1} {
    error "Port $name carries data of [llength $domains] clocks, and one table set holds one related clock"
  }
  dict set related $name [get_name [lindex $domains 0]]
}

# Write the related clocks for liberty_tables.py
set clocks [open $::env(ABSTRACT_LIB).clocks w]
puts $clocks "# port clock"
set counts {}
dict for {name clock} $related {
  puts $clocks "$name $clock"
  dict incr counts $clock
}
close $clocks
dict for {clock count} $counts {
  puts "Related to $clock: $count ports"
}
puts "Ports without clocked data: [lsort -dictionary $untimed]"

# Tables of the top's own timing at each port against its related clock,
# with the slews that the core gives a port as the table indexes
# (flow/liberty_tables.py writes them into the model):
#  - setup and hold of each input, from the derated paths that the core
#    times as one check arc, over data and clock slew
#  - related clock to each output, nominal as the core derates the arc,
#    over clock slew and load, the latest path and the earliest apart,
#    with the slew at the port of each
# Every port is timed from its clock pin's edge with no uncertainty,
# budget or exception, so a slack is the arc's value seen from that edge.
set_clock_uncertainty 0 [all_clocks]
foreach from [all_clocks] {
  foreach to [all_clocks] {
    set_clock_uncertainty -from $from -to $to -setup 0
    set_clock_uncertainty -from $from -to $to -hold 0
  }
}
unset_path_exceptions -setup -from [get_ports scan_en]
unset_path_exceptions -hold -from [get_ports scan_en]

set inputs {}
set outputs {}
set periods {}
dict for {name clock} $related {
  set port [get_ports $name]
  dict set periods $name [get_property [get_clocks $clock] period]
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0 -clock $clock $port
    lappend inputs $port
  } else {
    set_output_delay 0 -clock $clock $port
    lappend outputs $port
  }
}
set clock_pins [get_ports $clock_ports]

set data_slews {5 40 100 200}
set clock_slews {10 50 100 180}
set loads {1.44 2.88 5.76 11.52 23.04 46.08 92.16}

# Keep a port's rows only where every table point times it. Right after
# write_timing_model, OpenSTA gives a port without a path a slack of 0 at
# the first point and an infinite one later, so a single infinite value
# marks a port without a path.
set rows {}
set unconstrained {}
foreach data_slew $data_slews {
  foreach clock_slew $clock_slews {
    puts "Checks at data slew $data_slew ps, clock slew $clock_slew ps"
    set_input_transition $data_slew $inputs
    set_input_transition $clock_slew $clock_pins
    foreach port $inputs {
      set name [get_full_name $port]
      foreach edge {rise fall} {
        set setup [get_property $port slack_max_$edge]
        set hold [get_property $port slack_min_$edge]
        if {abs($setup) > 1e6 || abs($hold) > 1e6} {
          dict set unconstrained $name 1
          continue
        }
        dict lappend rows $name [format "setup %s %s %g %g - %.5f" $name $edge $data_slew $clock_slew \
          [expr {[dict get $periods $name] - $setup}]]
        dict lappend rows $name [format "hold %s %s %g %g - %.5f" $name $edge $data_slew $clock_slew [expr {-$hold}]]
      }
    }
  }
}

# Clock to output without derates
set_timing_derate -early -cell_delay 1.0
set_timing_derate -late -cell_delay 1.0
set_timing_derate -early -net_delay 1.0
set_timing_derate -late -net_delay 1.0
set_input_transition 0 $inputs

# A load set after the parasitics is timed wrongly until they are read
# again. The load is the outer loop, so that the SPEF is read once a load.
foreach load $loads {
  set_load $load $outputs
  read_spef $::env(ABSTRACT_SPEF)
  foreach clock_slew $clock_slews {
    puts "Outputs at load $load fF, clock slew $clock_slew ps"
    set_input_transition $clock_slew $clock_pins
    foreach port $outputs {
      set name [get_full_name $port]
      foreach edge {rise fall} {
        set latest [get_property $port slack_max_$edge]
        set earliest [get_property $port slack_min_$edge]
        if {abs($latest) > 1e6 || abs($earliest) > 1e6} {
          dict set unconstrained $name 1
          continue
        }
        dict lappend rows $name [format "latest %s %s - %g %g %.5f" $name $edge $clock_slew $load \
          [expr {[dict get $periods $name] - $latest}]]
        dict lappend rows $name [format "earliest %s %s - %g %g %.5f" $name $edge $clock_slew $load $earliest]
        dict lappend rows $name [format "latest_slew %s %s - %g %g %.5f" $name $edge $clock_slew $load \
          [get_property $port slew_max_$edge]]
        dict lappend rows $name [format "earliest_slew %s %s - %g %g %.5f" $name $edge $clock_slew $load \
          [get_property $port slew_min_$edge]]
      }
    }
  }
}

# Write the rows of the timed ports
set table [open $::env(ABSTRACT_LIB).tables w]
puts $table "# kind port edge data_slew clock_slew load value"
dict for {name lines} $rows {
  if {[dict exists $unconstrained $name]} continue
  puts $table [join $lines "\n"]
}
close $table
puts "Ports without a path to or from their clock: [lsort -dictionary [dict keys $unconstrained]]"
puts "Wrote $::env(ABSTRACT_LIB).tables"
