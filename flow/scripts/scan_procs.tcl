# Scan stitching procedures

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

# Net on a scan input port, made where the port has none
proc scan_input_net {chain} {
  set block [ord::get_db_block]
  set port [$block findBTerm scan_in\[$chain\]]
  if {[$port getNet] eq "NULL"} {
    $port connect [odb::dbNet_create $block scan_in\[$chain\]]
  }
  return [$port getNet]
}
