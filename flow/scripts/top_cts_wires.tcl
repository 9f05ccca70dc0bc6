# Clock tree wire estimate

# Estimate the tree's wires on M5, where its long runs go. The platform's
# clock estimate of 51 ohm/um is over twice M5's.
set_wire_rc -clock -layer M5

# Take the tiles off the clock net, so that the tree builder builds the tree
# of the top's registers and clock gates alone; the clock tree stage gives
# the tiles a tree of their own (flow/scripts/top_tile_clock.tcl)
source $::env(TOP_SCRIPTS)/top_tile_clock.tcl
tile_clock::detach
