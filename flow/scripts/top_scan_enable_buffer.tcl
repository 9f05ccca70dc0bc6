# Scan enable port buffer

# Give scan_en back to the resizer, with a buffer at its pin as every other input has
unset_dont_touch [get_nets scan_en]
set block [ord::get_db_block]
set pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set units [expr {double([$block getDbUnitsPerMicron])}]
set location [list [expr {[$pin_box xCenter] / $units}] [expr {([$pin_box yMax] + 1000) / $units}]]
insert_buffer -net scan_en -buffer_cell BUFx2_ASAP7_75t_L -location $location -buffer_name input_scan_en
puts "Buffered scan_en at its pin, [format {%.2f %.2f} {*}$location] um"
