# Net names apart from instance names
#
# A net that carries the name of an instance stops Yosys and Verilator on
# the final netlist, and the SPEF reader takes it for the instance, which
# leaves the net without parasitics. The clock stage's delay stages are
# named so (register_delay_N_M, cell and net). Sourced before the final
# database, netlist and SPEF are written.

set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[llength [$net getBTerms]] || [$block findInst $name] eq "NULL"} {
    continue
  }
  set new ${name}_net
  while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
    append new _
  }
  $net rename $new
  incr renamed
}
puts "Net names: renamed $renamed nets that carried an instance's name"
