# Hand-off read-back session

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set session [setting READBACK_SESSION]
set kind [setting READBACK_KIND]
set top [setting READBACK_TOP]
set supplies {VDD VSS}
set failures 0
set started [clock seconds]

proc progress {text} {
  puts [format "readback %s: %s (%d s)" $::session $text [expr {[clock seconds] - $::started}]]
  flush stdout
}

proc fail {text} {
  incr ::failures
  puts "readback $::session: FAIL $text"
  flush stdout
}

proc finish {} {
  progress "done, $::failures failures"
  exit [expr {$::failures ? 1 : 0}]
}

# Stop at the first missing input, since nothing after it can be judged
proc need {files} {
  foreach file $files {
    if {![file readable $file]} {
      fail "missing input $file"
      finish
    }
  }
}

# Compare two name lists and report what either side lacks
proc compare_names {what expected found} {
  set lacking [lsort -dictionary [lmap name $expected { expr {$name in $found ? [continue] : $name} }]]
  set extra [lsort -dictionary [lmap name $found { expr {$name in $expected ? [continue] : $name} }]]
  if {[llength $lacking] || [llength $extra]} {
    fail "$what: [llength $lacking] missing ([lrange $lacking 0 7]), [llength $extra] extra ([lrange $extra 0 7])"
  } else {
    progress "$what: all [llength $expected] match"
  }
}

# Ports of the linked design by name, with their directions
proc design_ports {} {
  set ports {}
  foreach port [get_ports *] {
    dict set ports [get_full_name $port] [get_property $port direction]
  }
  return $ports
}

# Read the netlists and link the level, in OpenSTA or OpenROAD
proc link_level {} {
  foreach liberty [setting READBACK_LIBS] {
    need $liberty
    read_liberty $liberty
  }
  set netlists [setting READBACK_NETLISTS]
  need $netlists
  foreach netlist $netlists {
    read_verilog $netlist
  }
  link_design $::top
  progress "linked $::top from [llength $netlists] netlists"
}

if {[catch {

  # Netlist with the tile's netlist or view
  if {$kind in {level flat}} {
    link_level
    set leaf 0
    set hierarchical 0
    set masters {}
    foreach cell [get_cells -hierarchical *] {
      dict incr masters [get_property $cell ref_name]
      if {[get_property $cell is_hierarchical]} {
        incr hierarchical
      } else {
        incr leaf
      }
    }
    progress "$leaf leaf instances of [dict size $masters] cells, $hierarchical hierarchical instances"
    if {$hierarchical != [setting READBACK_HIERARCHICAL 0]} {
      fail "$hierarchical hierarchical instances, expected [setting READBACK_HIERARCHICAL 0]"
    }
    foreach pattern {FILLER* DECAP* TAPCELL* TIE*} {
      set count 0
      dict for {master number} $masters {
        if {[string match $pattern $master]} { incr count $number }
      }
      progress "instances of $pattern: $count"
    }
    set macro [setting READBACK_MACRO]
    if {$macro ne ""} {
      set copies [expr {[dict exists $masters $macro] ? [dict get $masters $macro] : 0}]
      progress "instances of $macro: $copies"
      if {$copies != [setting READBACK_MACRO_COPIES]} {
        fail "$copies instances of $macro, expected [setting READBACK_MACRO_COPIES]"
      }
    }
  }

  # Every driver with a load has its net in the SPEF
  if {$kind eq "level"} {
    set spef [setting READBACK_SPEF]
    need $spef
    read_spef $spef
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    if {[regexp -all {Found \d+} $text] != 2} {
      fail "cannot read report_parasitic_annotation"
    }
    set section whole
    set unannotated {}
    set partial {}
    set dangling 0
    foreach line [split $text \n] {
      if {[regexp {^Found \d+ (partially )?unannotated} $line -> partly]} {
        set section [expr {$partly eq "" ? "whole" : "partial"}]
        continue
      }
      set name [string trim $line]
      if {$name eq ""} {
        continue
      }
      if {$section eq "partial"} {
        lappend partial $name
        continue
      }

      # Count a driver that reaches no load apart, as an unread input port,
      # an unused tile output or a clock tree's dummy load
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        set port [get_ports -quiet $name]
        if {$port ne ""} {
          set pin [sta::get_port_pin_error pin $port]
        }
      }
      set loads [expr {$pin eq ""}]
      if {$pin ne ""} {
        foreach vertex [$pin vertices] {
          set edges [$vertex out_edge_iterator]
          while {[$edges has_next]} {
            if {[[$edges next] role] eq "wire"} { incr loads }
          }
          $edges finish
        }
      }
      if {$loads} {
        lappend unannotated $name
      } else {
        incr dangling
      }
    }
    progress "SPEF [file tail $spef]: [llength $unannotated] drivers with loads unannotated, [llength $partial] partially, $dangling without a load"
    if {[llength $unannotated] || [llength $partial]} {
      fail "SPEF [file tail $spef]: [llength $unannotated] drivers with loads unannotated ([lrange $unannotated 0 4]), [llength $partial] partially annotated"
    }
  }

  # The level's own view has a pin for every port, with its direction
  if {$kind eq "level"} {
    set view [setting READBACK_VIEW]
    need $view
    read_liberty $view
    set cell [get_lib_cells -quiet */$top]
    if {[llength $cell] != 1} {
      fail "[file tail $view] has no cell $top"
      finish
    }
    set pins {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
      set port [$ports next]
      if {[$port is_bus]} {
        set members [$port member_iterator]
        while {[$members has_next]} {
          set member [$members next]
          dict set pins [get_name $member] [get_property $member direction]
        }
        $members finish
      } else {
        dict set pins [get_name $port] [get_property $port direction]
      }
    }
    $ports finish
    set ports [design_ports]
    set signal_pins [lmap name [dict keys $pins] { expr {$name in $::supplies ? [continue] : $name} }]
    compare_names "pins of [file tail $view] against the netlist's ports" [dict keys $ports] $signal_pins
    set turned {}
    dict for {name direction} $ports {
      if {[dict exists $pins $name] && [dict get $pins $name] ne $direction} {
        lappend turned $name
      }
    }
    if {[llength $turned]} {
      fail "[llength $turned] pins of [file tail $view] differ in direction from the netlist ([lrange $turned 0 7])"
    }
  }

  # Constraints against the netlist
  if {$kind eq "constraints"} {
    link_level
    set sdc [setting READBACK_SDC]
    need $sdc
    read_sdc $sdc
    progress "read [file tail $sdc]: clocks [lsort [lmap clock [all_clocks] { get_full_name $clock }]]"
  }

  # Abstract LEF with the kit's LEF and a netlist that uses it
  if {$kind eq "abstract"} {
    set lefs [concat [setting READBACK_KIT_LEFS] [setting READBACK_ABSTRACTS]]
    need $lefs
    foreach lef $lefs {
      read_lef $lef
    }
    link_level
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $top]
    if {$master eq "NULL"} {
      fail "no abstract of $top was read"
      finish
    }
    set units [$block getDbUnitsPerMicron]
    set width [$master getWidth]
    set height [$master getHeight]
    progress [format "abstract %s: %.3f by %.3f um, %d pins" $top [expr {double($width) / $units}] \
      [expr {double($height) / $units}] [llength [$master getMTerms]]]

    # Signal pins against the linked netlist's ports
    set pins {}
    set sides {}
    set band_shapes {}
    foreach mterm [$master getMTerms] {
      set name [$mterm getName]
      set boxes {}
      foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
      }
      if {![llength $boxes]} {
        fail "pin $name of the abstract has no shape"
      }
      foreach box $boxes {
        set layer [[$box getTechLayer] getName]
        set side inside
        if {[$box xMin] == 0} {
          set side west
        } elseif {[$box xMax] == $width} {
          set side east
        } elseif {[$box yMin] == 0} {
          set side south
        } elseif {[$box yMax] == $height} {
          set side north
        }
        if {$name ni $::supplies} {
          dict incr sides "$side $layer"
        }
        if {$layer eq "M6"} {
          lappend band_shapes [list "pin $name" [$box yMin] [$box yMax]]
        }
      }
      if {$name ni $::supplies} {
        dict set pins $name [string tolower [$mterm getIoType]]
      }
    }
    set ports {}
    foreach bterm [$block getBTerms] {
      dict set ports [$bterm getName] [string tolower [$bterm getIoType]]
    }
    compare_names "signal pins of the abstract against the netlist's ports" [dict keys $ports] [dict keys $pins]
    set turned {}
    dict for {name direction} $ports {
      if {[dict exists $pins $name] && [dict get $pins $name] ne $direction} {
        lappend turned $name
      }
    }
    if {[llength $turned]} {
      fail "[llength $turned] pins of the abstract differ in direction from the netlist ([lrange $turned 0 7])"
    }
    foreach key [lsort [dict keys $sides]] {
      progress "pin shapes on the $key: [dict get $sides $key]"
    }

    # Reserved M6 bands free of every obstruction and pin shape
    foreach box [$master getObstructions] {
      if {[[$box getTechLayer] getName] eq "M6"} {
        lappend band_shapes [list obstruction [$box yMin] [$box yMax]]
      }
    }
    set bands {}
    foreach band [setting READBACK_BANDS] {
      lassign $band low high
      lappend bands [list [expr {round($low * $units)}] [expr {round($high * $units)}]]
    }
    set intrusions 0
    foreach band $bands {
      lassign $band low high
      foreach shape $band_shapes {
        lassign $shape what shape_low shape_high
        if {$shape_low < $high && $shape_high > $low} {
          incr intrusions
          if {$intrusions <= 8} {
            fail [format "M6 %s lies in the band from %.3f um" $what [expr {double($low) / $units}]]
          }
        }
      }
    }
    progress "M6 bands: [llength $bands] checked, $intrusions intrusions, [llength $band_shapes] M6 shapes"
    if {$intrusions > 8} {
      fail "$intrusions M6 shapes lie in the bands in all"
    }
    if {![llength $bands]} {
      fail "no M6 band to check"
    }
  }

  if {$kind ni {level flat constraints abstract}} {
    fail "unknown session kind '$kind'"
  }
} message]} {
  fail "Tcl error: $message"
}
finish
