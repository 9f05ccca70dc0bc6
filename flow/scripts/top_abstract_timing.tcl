# Top timing model for one corner

# Load this corner's cells and the tile's view of the same corner alone,
# so that no arc of the model comes from another corner
foreach liberty $::env(ABSTRACT_LIBS) {
  read_liberty $liberty
}
read_db $::env(ABSTRACT_ODB)
puts "Corner $::env(ABSTRACT_CORNER), database $::env(ABSTRACT_ODB)"

# Read the flow constraints without their port drivers. write_timing_model
# counts a driver's delay into every arc, and the core has drivers of its own.
rename set_driving_cell flow_set_driving_cell
proc set_driving_cell {args} {
  puts "Left out a port driver on [llength [lindex $args end]] ports"
}
read_sdc $::env(ABSTRACT_SDC)
rename set_driving_cell {}
rename flow_set_driving_cell set_driving_cell

# Read the sign-off parasitics
read_spef $::env(ABSTRACT_SPEF)
report_parasitic_annotation

# Propagate both clocks from their ports
set_propagated_clock [all_clocks]

# Leave the source latency to the core. reg_clk keeps its relation to clk
# through the generated clock, with its rising edges on those of clk. The
# divider is outside the unit, so OpenSTA warns that no path from clk
# reaches the reg_clk port.
set_clock_latency -source 0 [all_clocks]
report_clock_properties

# Write the model. Its arcs are nominal, because write_timing_model leaves
# out the timing derates of the constraints.
set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$::env(ABSTRACT_CORNER) -cell_name $design $::env(ABSTRACT_LIB)
puts "Wrote $::env(ABSTRACT_LIB)"
