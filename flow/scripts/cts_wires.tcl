# Clock wire estimate

# Estimate the tree's wires as M5, like its trunks on M4 and M5 (19 and
# 20 ohm/um). The platform's clock estimate of 51 ohm/um is over twice that.
set_wire_rc -clock -layer M5
