# Clock tree wire estimate

# Clock buffers that the tree puts in the sequencer's fence stay in it
source $::env(TOP_SCRIPTS)/top_fence_procs.tcl

# Layer resistances of an experiment, where TOP_LAYER_RC names a file of them
if {[info exists ::env(TOP_LAYER_RC)] && $::env(TOP_LAYER_RC) ne ""} {
  source $::env(TOP_LAYER_RC)
}

# Estimate the tree's wires on M5, where its long runs go. The platform's
# clock estimate of 51 ohm/um is over twice M5's.
set_wire_rc -clock -layer M5
