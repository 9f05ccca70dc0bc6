# Top scan chain stitching

source $::env(TOP_SCRIPTS)/top_scan_enable_buffer.tcl

set block [ord::get_db_block]

# Scan flip-flops that a clock port reaches through buffers, inverters and
# clock gates
proc clock_sinks {port_name} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm $port_name] getNet]]
  set flops {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend flops $inst
      } elseif {[regexp {^(BUF|INV|ICG)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $flops
}

# Centre of an instance
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flip-flops in horizontal bands about four cell rows high, west to
# east and back again, so that each link is short
proc snake {flops} {
  set band [expr {round(1.08 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set keyed {}
  foreach inst $flops {
    lassign [centre $inst] x y
    set row [expr {$y / $band}]
    lappend keyed [list $inst [expr {$row % 2 ? -$x : $x}] $row]
  }
  return [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $entry 0}]
}

# Remove the tie cells and buffers that drive only an unused net
proc remove_constant_driver {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[string match TIE* $master]} {
      odb::dbInst_destroy $driver
    } elseif {[string match BUF* $master]} {
      set input [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      remove_constant_driver $input
    } else {
      error "[$net getName] is driven by $master, not by a tie cell"
    }
  }
  odb::dbNet_destroy $net
}

# Connect an input pin to a chain's net, and drop the constant it had
proc link_input {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  remove_constant_driver $old
}

# Net on an output pin, made where the pin has none
proc output_net {iterm name} {
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] $name]
  }
  return [$iterm getNet]
}

# Flip-flops of each clock, the core clock's cut into one group a chain by x
set register_flops [clock_sinks reg_clk]
set core_flops [lsort -integer -index 1 [lmap inst [clock_sinks clk] {list $inst {*}[centre $inst]}]]
set core_chains 8
puts "Scan: [llength $core_flops] core flip-flops, [llength $register_flops] register flip-flops"

# End a chain at its port through a buffer beside the last flip-flop, so
# that a fixed spine register never drives the long link to the port and
# is never sized up in its slot
proc end_chain {chain previous last} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] scan_out_buffer_$chain]
  [$buffer findITerm A] connect $previous
  lassign [centre $last] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set port [$block findBTerm scan_out\[$chain\]]
  set tied [$port getNet]
  $port disconnect
  remove_constant_driver $tied
  set net [odb::dbNet_create $block scan_out\[$chain\]]
  $port connect $net
  [$buffer findITerm Y] connect $net
}

# Stitch the core chains, each from the top's own flip-flops of one share
# of the die
set total [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set previous [[$block findBTerm scan_in\[$chain\]] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block scan_in\[$chain\]]
    [$block findBTerm scan_in\[$chain\]] connect $previous
  }
  set members [lmap entry [lrange $core_flops [expr {$chain * $total / $core_chains}] [expr {($chain + 1) * $total / $core_chains - 1}]] {lindex $entry 0}]
  set ordered [snake $members]
  foreach inst $ordered {
    link_input [$inst findITerm SI] $previous
    set previous [output_net [$inst findITerm QN] [$inst getName]_scan]
  }
  end_chain $chain $previous [lindex $ordered end]
  puts "Scan chain $chain: [llength $members] flip-flops"
}

# Stitch the register clock's chain alone
set chain $core_chains
set previous [[$block findBTerm scan_in\[$chain\]] getNet]
if {$previous eq "NULL"} {
  set previous [odb::dbNet_create $block scan_in\[$chain\]]
  [$block findBTerm scan_in\[$chain\]] connect $previous
}
foreach inst [snake $register_flops] {
  link_input [$inst findITerm SI] $previous
  set previous [output_net [$inst findITerm QN] [$inst getName]_scan]
}
end_chain $chain $previous [lindex [snake $register_flops] end]
puts "Scan chain $chain: [llength $register_flops] register flip-flops"

# Check that every scan flip-flop is on a chain
set open 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    incr open
  }
}
puts "Stitched [expr {$total + [llength $register_flops]}] flip-flops into [expr {$core_chains + 1}] chains"
if {$open} {
  error "$open scan flip-flops are on no chain"
}
