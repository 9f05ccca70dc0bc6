# Take the register leaf buffers off the tiles' leaf nets at the clock tree
# stage and report the tiles' clock arrivals without their load.
source [file dirname [info script]]/tile_clock_common.tcl

lassign [report_state before] target tiles
# take the register leaf buffers off the tiles' leaf nets, as before the register-tap step
set removed 0
foreach cell [get_cells u_tile_*] {
  set net [[$::block findITerm [get_full_name $cell]/clk] getNet]
  foreach it [$net getITerms] {
    if {[string match register_leaf_buffer_* [[$it getInst] getName]] && [$it isInputSignal]} {
      $it disconnect
      incr removed
    }
  }
}
puts "removed $removed register leaf buffer inputs from tile leaf nets"
report_state "without register taps"
