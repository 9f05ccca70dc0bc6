# Clock path from the clk port to each tile's clock pin at the clock tree
# stage: the pin's arrival at the slow corner, the number of buffers and each
# buffer with its cell, place (um) and fan-out.
source [file dirname [info script]]/tile_clock_common.tcl
sta::worst_slack_cmd max
set names {}
foreach cell [get_cells u_tile_*] { lappend names [get_full_name $cell] }
foreach tile [lsort -dictionary $names] {
  set pin [get_pins $tile/clk]
  # walk back from the pin to the port through the clock buffers
  set chain {}
  set iterm [$block findITerm $tile/clk]
  set net [$iterm getNet]
  set wire 0
  while {1} {
    set driver ""
    foreach it [$net getITerms] { if {[$it isOutputSignal]} { set driver $it } }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    lappend chain "[$inst getName]:[string map {_ASAP7_75t_ {} } $master]@[expr {$x/1000}],[expr {$y/1000}]:fo[llength [$net getITerms]]"
    set in ""
    foreach it [$inst getITerms] { if {[$it isInputSignal] && [$it getNet] ne "NULL"} { set in $it } }
    if {$in eq ""} break
    set net [$in getNet]
  }
  set arrival [sta::time_sta_ui [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk slow]]
  puts [format "%-10s %7.1f levels %2d  %s" $tile $arrival [llength $chain] [join [lreverse $chain] " > "]]
}
