# Adder stage timing report

# Data pins of the registers of one adder stage, found by name
proc stage_data_pins {adder stage} {
  set patterns [list $adder.adder.stage${stage}_*]
  if {$stage == 4} {
    lappend patterns $adder.adder.out_*
  }
  set pins {}
  foreach pattern $patterns {
    foreach pin [get_pins -quiet $pattern/D] {
      lappend pins $pin
    }
  }
  return $pins
}

# Tabulate the worst setup path into each stage of both adders, at the
# named corner where the session has several
proc report_adder_stages {table_file paths_file {corner {}}} {
  set scenes [expr {$corner ne "" ? [list -scenes $corner] : {}}]
  set stage_names {1 alignment 2 add 3 normalization 4 rounding}
  set table [open $table_file w]
  puts $table [format "%-5s %-5s %-14s %9s %9s  %s" adder stage name slack arrival "startpoint -> endpoint"]
  close [open $paths_file w]

  foreach adder {lane node} {
    set arrivals {}
    dict for {stage name} $stage_names {
      set pins [stage_data_pins $adder $stage]
      if {![llength $pins]} {
        puts $table [format "%-5s %-5s %-14s %9s" $adder $stage $name "none"]
        continue
      }
      set path [find_timing_paths -to $pins -path_delay max -group_path_count 1 {*}$scenes]
      set slack [get_property $path slack]
      set arrival [sta::time_sta_ui [$path data_arrival_time]]
      lappend arrivals $arrival
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      puts $table [format "%-5s %-5s %-14s %9.1f %9.1f  %s -> %s" $adder $stage $name $slack $arrival $start $end]

      # Keep the full path for the diagnosis
      report_checks -to $pins -path_delay max {*}$scenes -fields {fanout cap slew} -digits 1 >> $paths_file
    }

    # Spread of the four stages' worst arrivals
    if {[llength $arrivals] == 4} {
      set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
      puts $table [format "%-5s arrival spread over the four stages %.1f ps" $adder $spread]
    }
  }
  close $table

  set table [open $table_file r]
  puts [read $table]
  close $table
}
