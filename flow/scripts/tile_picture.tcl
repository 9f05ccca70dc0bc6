# Placed tile outline for the picture

# Group of an instance: the adder stage of a register, or its kind
proc picture_group {inst} {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} {
    return tap
  }
  if {![string match SDFH* [$master getName]]} {
    return logic
  }
  foreach adder {lane node} {
    foreach stage {1 2 3} {
      if {[string match $adder.adder.stage${stage}_* $name]} {
        return $adder$stage
      }
    }
    if {[string match $adder.adder.out_* $name] || [string match $adder.adder.stage4_* $name]} {
      return ${adder}4
    }
  }
  if {[string match lane.accumulator* $name] || [string match lane.hold_* $name]} {
    return accumulator
  }
  return control
}

# Write one box a line, in um: group, left, bottom, right, top
proc write_picture_boxes {file_name} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set out [open $file_name w]
  set box [$block getDieArea]
  puts $out [format "die %.3f %.3f %.3f %.3f" [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]

  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    puts $out [format "%s %.3f %.3f %.3f %.3f" [picture_group $inst] [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
  }

  # Reserved bands and M6 straps
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    puts $out [format "band %.3f %.3f %.3f %.3f" [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} {
          puts $out [format "strap %.3f %.3f %.3f %.3f" [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
        }
      }
    }
  }

  # Pins, drawn 0.1 um larger all round
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $out [format "pin %.3f %.3f %.3f %.3f" [expr {[$box xMin] / $units - 0.1}] [expr {[$box yMin] / $units - 0.1}] [expr {[$box xMax] / $units + 0.1}] [expr {[$box yMax] / $units + 0.1}]]
      }
    }
  }
  close $out
}
