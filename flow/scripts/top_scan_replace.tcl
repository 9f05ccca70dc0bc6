# Top scan flip-flop replacement

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Replace each DFFHQN by the SDFH of the same drive and threshold voltage,
# keeping its name and its nets, with SE on scan_en. The spine registers
# are fixed after this, so their slots are sized for the scan flip-flop.
set replaced 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> drive voltage]} {
    continue
  }
  set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$voltage]
  set name [$inst getName]

  # Note the signal nets of the flip-flop
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr replaced
}

# Check that no flip-flop is left without a scan input
set plain [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
puts "Replaced $replaced flip-flops by scan flip-flops, $plain plain flip-flops left"
if {$plain} {
  error "$plain flip-flops have no scan twin"
}
