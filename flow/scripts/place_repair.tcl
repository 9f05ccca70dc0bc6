# Setup repair at placement

# Repair to 30 ps of positive slack, which the clock tree's skew and the
# routed wires will take later
estimate_parasitics -placement
repair_timing_helper -setup -setup_margin 30
