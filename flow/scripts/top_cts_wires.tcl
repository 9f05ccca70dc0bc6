# Clock tree wire estimate

# Estimate the tree's wires on M5, where its long runs go. The platform's
# clock estimate of 51 ohm/um is over twice M5's.
set_wire_rc -clock -layer M5
