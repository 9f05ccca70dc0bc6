# Tile timing model for one corner

# Load only this corner's cells. With several corners in one session, every
# view gets the slow corner's clock-to-output and hides hold misses at the top.
foreach liberty $::env(ABSTRACT_LIBS) {
  read_liberty $liberty
}
read_db $::env(ABSTRACT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set stage [string index [file tail $::env(ABSTRACT_ODB)] 0]
puts "Corner $::env(ABSTRACT_CORNER), stage $stage database $::env(ABSTRACT_ODB)"

# Read the flow constraints without their port drivers. write_timing_model
# counts a driver's delay into every arc, and the top has drivers of its own.
rename set_driving_cell flow_set_driving_cell
proc set_driving_cell {args} {
  puts "Left out a port driver on [llength [lindex $args end]] ports"
}
read_sdc $::env(ABSTRACT_SDC)
rename set_driving_cell {}
rename flow_set_driving_cell set_driving_cell

# Take extracted parasitics where the tile is routed, else estimate them
if {[info exists ::env(ABSTRACT_SPEF)] && [file exists $::env(ABSTRACT_SPEF)]} {
  read_spef $::env(ABSTRACT_SPEF)
} else {
  estimate_parasitics -placement
}

# Propagate the clock once the tree is built
if {$stage >= 4} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
}

# Leave the source latency to the top
set_clock_latency -source 0 [all_clocks]

# Write the model
set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$::env(ABSTRACT_CORNER) -cell_name $design $::env(ABSTRACT_LIB)
puts "Wrote $::env(ABSTRACT_LIB)"
