# Output port buffers at their pins

# Move every output port's buffer beside its pin, ahead of repair and
# legalization. Global placement leaves a buffer whose input net has other
# loads at the edge of that net: each lane sum's shares its net with the
# four accumulators and the hold register, and stood up to 40 um from its
# pin. The wire from buffer to pin then lies outside the tile's timing arcs,
# and the view, which lumps the load at the pin, misses its resistance.
set block [ord::get_db_block]
set core [$block getCoreArea]
set units [$block getDbUnitsPerMicron]
set moved 0
set distances {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }

  # Find the port's buffer
  set drivers [lmap iterm [[$bterm getNet] getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  set buffer [[lindex $drivers 0] getInst]
  if {[llength $drivers] != 1 || ![string match BUF* [[$buffer getMaster] getName]]} {
    error "Output [$bterm getName] is not driven by one port buffer"
  }

  # Take the pin's centre into the core, less the buffer's size
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set master [$buffer getMaster]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2 - [$master getHeight] / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]

  # Move the buffer there, for the legalizer to settle
  lassign [$buffer getLocation] old_x old_y
  lappend distances [expr {(abs($x - $old_x) + abs($y - $old_y)) / double($units)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr moved
}
if {!$moved} {
  error "No output port buffer was found"
}
set distances [lsort -real $distances]
puts [format "Moved %d output port buffers beside their pins, by a median %.1f um and at most %.1f um" \
  $moved [lindex $distances [expr {$moved / 2}]] [lindex $distances end]]
