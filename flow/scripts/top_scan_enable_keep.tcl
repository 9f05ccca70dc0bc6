# Scan enable kept from global placement

# Keep the timing-driven placer off the scan enable net. Its buffering of
# that net, which reaches every tile and clock gate, stops with RSZ-2008
# (wire step options empty); repair_design buffers it after placement.
set_dont_touch [get_nets scan_en]
puts "Kept scan_en, with [llength [get_pins -of_objects [get_nets scan_en]]] loads, from global placement"
