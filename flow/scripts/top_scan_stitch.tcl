# Top scan chain stitching

# The sequencer's and the result FIFO's fences first, with their members
# moved into them, so that the chains follow the cells' final places
source $::env(TOP_SCRIPTS)/top_fence.tcl

source $::env(TOP_SCRIPTS)/top_scan_enable_buffer.tcl
source $::env(TOP_SCRIPTS)/scan_procs.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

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

# Order flip-flops in horizontal stripes of a given height, north to south,
# the first stripe east to west and the next back, so that each link is
# short. Stripes of about 4 um suit the density of the top's registers.
proc snake {flops height} {
  set width [expr {round($height * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set keyed {}
  foreach inst $flops {
    lassign [centre $inst] x y
    lappend keyed [list $inst $x [expr {$y / $width}]]
  }
  set order {}
  set stripes [lsort -integer -decreasing -unique [lmap entry $keyed {lindex $entry 2}]]
  foreach stripe $stripes {
    set members [lsearch -all -inline -index 2 $keyed $stripe]
    set direction [expr {[lsearch $stripes $stripe] % 2 ? "-increasing" : "-decreasing"}]
    lappend order {*}[lmap entry [lsort -integer $direction -index 1 $members] {lindex $entry 0}]
  }
  return $order
}

# Tiles of each row, west to east
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vru_tile"} {
    lassign [centre $inst] x y
    lappend tiles [list $inst $x $y [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
  }
}
set tiles [lsort -integer -index 2 $tiles]
set half [expr {[llength $tiles] / 2}]
set south_row [lmap tile [lsort -integer -index 1 [lrange $tiles 0 [expr {$half - 1}]]] {lindex $tile 0}]
set north_row [lmap tile [lsort -integer -index 1 [lrange $tiles $half end]] {lindex $tile 0}]
set south_top [lindex [lsort -integer -index 4 [lrange $tiles 0 [expr {$half - 1}]]] end 4]
set north_bottom [lindex [lsort -integer -index 3 [lrange $tiles $half end]] 0 3]
set north_top [lindex [lsort -integer -index 4 [lrange $tiles $half end]] end 4]
set south_bottom [lindex [lsort -integer -index 3 [lrange $tiles 0 [expr {$half - 1}]]] 0 3]
set tile_west [lindex [lsort -integer [lmap tile $tiles {[[lindex $tile 0] getBBox] xMin}]] 0]
puts "Scan: [llength $north_row] tiles in the north row, [llength $south_row] in the south row"

# Top flip-flops of each clock: the core clock's in the north strip, the
# middle channel and the south strip, which run along the tile rows, and
# in the west region
set register_flops [clock_sinks reg_clk]
foreach region {north middle south west} {
  set region_flops($region) {}
}
foreach inst [clock_sinks clk] {
  lassign [centre $inst] x y
  if {$x < $tile_west} {
    set region west
  } elseif {$y > ($north_top + $north_bottom) / 2} {
    set region north
  } elseif {$y > ($south_top + $south_bottom) / 2} {
    set region middle
  } else {
    set region south
  }
  lappend region_flops($region) [list $inst $x $y]
}
puts "Scan: [join [lmap region {north middle south west} {format "%d core flip-flops %s" [llength $region_flops($region)] $region}] {, }],\
  [llength $register_flops] register flip-flops"

# Cut flip-flops into shares by height, north first
proc shares {flops count} {
  set flops [lsort -integer -decreasing -index 2 $flops]
  set total [llength $flops]
  set result {}
  for {set share 0} {$share < $count} {incr share} {
    lappend result [lrange $flops [expr {$share * $total / $count}] [expr {($share + 1) * $total / $count - 1}]]
  }
  return $result
}

# Deal a region's flip-flops from east to west to its chains in turn, so
# that every share starts at the region's east end, beside the last lockup
# latch of its row, and runs the region's whole length. Shares cut by
# height alone could start far to the west where the lowest band holds
# only the west region's overflow (a 480 um link in the first pass).
proc deal {flops count} {
  set result [lrepeat $count {}]
  set index 0
  foreach entry [lsort -integer -decreasing -index 1 $flops] {
    set share [expr {$index % $count}]
    lset result $share [concat [lindex $result $share] [list $entry]]
    incr index
  }
  return $result
}

# Give each region along the rows chains in proportion to its flip-flops,
# and deal it to them from east to west, north first, so that the north
# row's chains take the northern shares. A share runs from east to west,
# from beside the last lockup latch of its row to the west region, where
# each chain then takes one share of the west region's flip-flops.
set core_chains 8
set regions {north middle south}
set along [llength [concat {*}[lmap region $regions {set region_flops($region)}]]]
set counts {}
set remainders {}
foreach region $regions {
  set exact [expr {double([llength $region_flops($region)]) * $core_chains / $along}]
  lappend counts [expr {max(1, int($exact))}]
  lappend remainders [list $region [expr {$exact - int($exact)}]]
}
foreach entry [lsort -real -decreasing -index 1 $remainders] {
  if {[tcl::mathop::+ {*}$counts] >= $core_chains} {
    break
  }
  set index [lsearch $regions [lindex $entry 0]]
  lset counts $index [expr {[lindex $counts $index] + 1}]
}
set row_shares {}
foreach region $regions count $counts {
  foreach share [deal $region_flops($region) $count] {
    lappend row_shares [lmap entry $share {lindex $entry 0}]
  }
}
set west_shares [lmap share [shares $region_flops(west) $core_chains] {lmap entry $share {lindex $entry 0}}]
puts "Scan: chains along the rows by region, [join [lmap region $regions count $counts {format "%s %d" $region $count}] {, }]"

# Lockup latch on the core clock at a link between clock trees. It holds
# the data of the tree that launched it for half a cycle, so that the skew
# between a tile's tree, the next tile's and the top's cannot break hold
# in shift.
set ::core_clock [[$block findBTerm clk] getNet]
proc lockup {name net x y} {
  global core_clock
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_L] $name]
  [$latch findITerm D] connect $net
  [$latch findITerm CLK] connect $core_clock
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  # Name the output net apart from the latch. Verilator and the SPEF reader
  # take a net of the same name for the instance.
  return [output_net [$latch findITerm Q] ${name}_q]
}

# End a chain at its port through a buffer beside the last flip-flop, so
# that a fixed spine register never drives the link and is never sized up
# in its slot, and a second one beside the port, so that the link between
# them is an inner net, which repair buffers to the slew limit
proc end_chain {chain previous last} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set port [$block findBTerm scan_out\[$chain\]]

  # Buffer beside the last flip-flop
  set near [odb::dbInst_create $block $master scan_out_buffer_${chain}_0]
  [$near findITerm A] connect $previous
  lassign [centre $last] x y
  $near setLocation $x $y
  $near setPlacementStatus PLACED
  set link [output_net [$near findITerm Y] scan_out_link_$chain]

  # Buffer beside the port
  set far [odb::dbInst_create $block $master scan_out_buffer_${chain}_1]
  [$far findITerm A] connect $link
  lassign [$port getFirstPinLocation] found x y
  $far setLocation $x [expr {$y + round(1.0 * [$block getDbUnitsPerMicron])}]
  $far setPlacementStatus PLACED

  # Move the port from the RTL's constant to the chain
  set tied [$port getNet]
  $port disconnect
  remove_constant_driver $tied
  set net [odb::dbNet_create $block scan_out\[$chain\]]
  $port connect $net
  [$far findITerm Y] connect $net
}

# Start a chain at its port through a buffer beside the port, so that no
# scan input meets a flip-flop or a tile directly
proc port_buffer {chain} {
  set block [ord::get_db_block]
  set port [$block findBTerm scan_in\[$chain\]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] scan_in_buffer_$chain]
  [$buffer findITerm A] connect [scan_input_net $chain]
  lassign [$port getFirstPinLocation] found x y
  $buffer setLocation $x [expr {$y + round(1.0 * [$block getDbUnitsPerMicron])}]
  $buffer setPlacementStatus PLACED
  return [output_net [$buffer findITerm Y] scan_in_link_$chain]
}

# Stitch the core chains. Chain k runs from scan_in[k] through tile chain
# k mod 4 of every tile of its row, west to east (the north row for chains
# 0 to 3), then back west through its share of the top's flip-flops along
# the rows, and through its share of the west region to scan_out[k].
set gap [expr {round(0.5 * $units)}]
set latches 0
set total 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set row [expr {$chain < $core_chains / 2 ? $north_row : $south_row}]
  set tile_chain [expr {$chain % ($core_chains / 2)}]
  set previous [port_buffer $chain]
  set index 0
  foreach tile $row {
    link_input [$tile findITerm scan_in\[$tile_chain\]] $previous
    set output [$tile findITerm scan_out\[$tile_chain\]]
    set previous [output_net $output [$tile getName]_scan_out_$tile_chain]
    lassign [$output getAvgXY] found x y
    set previous [lockup scan_lockup_${chain}_$index $previous [expr {$x + $gap}] $y]
    incr latches
    incr index
  }
  set members [concat [lindex $row_shares $chain] [snake [lindex $west_shares $chain] 4.0]]
  foreach inst $members {
    link_input [$inst findITerm SI] $previous
    set previous [output_net [$inst findITerm QN] [$inst getName]_scan]
  }
  end_chain $chain $previous [lindex $members end]
  incr total [llength $members]
  puts "Scan chain $chain: tile chain $tile_chain of [llength $row] tiles, [llength $members] top flip-flops"
}

# Stitch the register clock's chain alone
set chain $core_chains
set previous [port_buffer $chain]
set ordered [snake $register_flops 4.0]
foreach inst $ordered {
  link_input [$inst findITerm SI] $previous
  set previous [output_net [$inst findITerm QN] [$inst getName]_scan]
}
end_chain $chain $previous [lindex $ordered end]
puts "Scan chain $chain: [llength $register_flops] register flip-flops"

# Check that every scan flip-flop and every tile chain is on a chain
set open 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match SDFH* [$master getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    incr open
  }
  if {[$master getName] eq "vru_tile"} {
    for {set tile_chain 0} {$tile_chain < 4} {incr tile_chain} {
      if {[[$inst findITerm scan_out\[$tile_chain\]] getNet] eq "NULL"} {
        incr open
      }
    }
  }
}
puts "Stitched [expr {$total + [llength $register_flops]}] top flip-flops and [llength $tiles] tiles into\
  [expr {$core_chains + 1}] chains with $latches lockup latches"
if {$open} {
  error "$open scan flip-flops or tile chains are on no chain"
}
