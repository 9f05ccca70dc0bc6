# Checks after global placement

set block [ord::get_db_block]
set problems {}

# Read the flow constraints once more, and keep any name that matches nothing
sta::redirect_string_begin
read_sdc $::env(TILE_FLOW_SDC)
set messages [sta::redirect_string_end]
foreach line [split $messages \n] {
  if {[string match "*not found*" $line]} {
    lappend problems "constraint: $line"
  }
}

# Look for unconstrained endpoints, ports without delays and unclocked registers
sta::redirect_string_begin
set clean [check_setup -verbose -unconstrained_endpoints -no_input_delay -no_clock -multiple_clock -loops -generated_clocks]
set messages [sta::redirect_string_end]
if {!$clean} {
  lappend problems "timing setup: [string trim $messages]"
}

# Connect the supply pins of cells added since the power grid, then look
# for any left open
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend problems "supply: [$inst getName] [[$iterm getMTerm] getName] is open"
    }
  }
}

# Stop the flow on any problem
if {[llength $problems]} {
  foreach problem $problems {
    puts $problem
  }
  error "[llength $problems] problems after global placement"
}
puts "Checks after global placement: constraints, timing setup and supplies are clean"
