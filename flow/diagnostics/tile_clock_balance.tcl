# Prototype, not in the flow: bring each tile to the top registers' mean
# clock arrival at the clock tree stage. A late tile is hung above the delay
# buffers that the tree builder put before it for its leaf's clock gates; an
# early one gets a buffer of its own before its clock pin, of the size that
# brings it nearest the target.
source [file dirname [info script]]/tile_clock_common.tcl

lassign [report_state before] target tiles
set added 0
foreach tile [lsort -dictionary [dict keys $tiles]] {
  set arrival [dict get $tiles $tile]
  set iterm [$block findITerm $tile/clk]
  # Late: hang the tile above the delay buffers that balance its leaf's clock gates
  while {$arrival > $target + 6.0} {
    set driver [delay_driver $tile]
    if {$driver eq ""} break
    set upstream ""
    foreach it [$driver getITerms] { if {[$it isInputSignal] && [$it getNet] ne "NULL"} { set upstream [$it getNet] } }
    $iterm disconnect
    $iterm connect $upstream
    set previous $arrival
    set arrival [tile_arrival $tile]
    puts [format "  %s: above %s, %.1f -> %.1f" $tile [$driver getName] $previous $arrival]
  }
  # Early: a buffer chain of its own before the tile's clock pin
  set box [$iterm getBBox]
  set location [list [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}]]
  set step 8.0
  while {$arrival < $target - $step / 2} {
    set net [$iterm getNet]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] -load_pins [get_pins $tile/clk] -location $location \
      -buffer_name tile_clock_delay_$added -net_name tile_clock_delay_$added
    set buffer ""
    foreach it [[$iterm getNet] getITerms] { if {[$it isOutputSignal]} { set buffer [$it getInst] } }
    puts "  inserted [$buffer getName]"
    incr added
    set previous $arrival
    # the size whose delay brings the tile nearest the target
    set best ""
    foreach master {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} {
      replace_cell [get_cells [$buffer getName]] $master
      set value [tile_arrival $tile]
      if {$best eq "" || abs($value - $target) < abs($best_value - $target)} {
        set best $master
        set best_value $value
      }
    }
    replace_cell [get_cells [$buffer getName]] $best
    set arrival [tile_arrival $tile]
    set step [expr {max($arrival - $previous, 1.0)}]
    puts [format "  %s: %s, %.1f -> %.1f" $tile $best $previous $arrival]
  }
}
report_state after
puts "added $added buffers"
