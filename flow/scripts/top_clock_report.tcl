# Top clock tree and slack report

# Write the tree's latency and skew and the worst paths of each corner,
# tiles' insertion delay included
proc write_clock_report {path} {
  file delete $path
  sta::redirect_file_append_begin $path
  foreach corner $::env(CORNERS) {
    puts "Corner $corner"
    report_clock_latency -scenes $corner -include_internal_latency -digits 1
    report_clock_skew -setup -scenes $corner -include_internal_latency -digits 1
    report_clock_skew -hold -scenes $corner -include_internal_latency -digits 1
    report_checks -path_delay max -scenes $corner -group_path_count 10 -format end -digits 1
    report_checks -path_delay min -scenes $corner -group_path_count 10 -format end -digits 1
  }
  report_checks -path_delay max -group_path_count 2 -fields {slew capacitance fanout} -digits 1
  report_checks -path_delay min -group_path_count 2 -fields {slew capacitance fanout} -digits 1
  puts "Setup TNS [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
  puts "Hold TNS [sta::format_time [sta::total_negative_slack_cmd min] 1] ps"
  sta::redirect_file_end
  puts "Wrote the clock and slack report to $path"
  source $::env(TOP_SCRIPTS)/top_clock_tree.tcl
  write_clock_tree [file rootname $path]_tree.rpt slow
  puts "Worst setup slack [sta::format_time [sta::worst_slack_cmd max] 1] ps, worst hold slack [sta::format_time [sta::worst_slack_cmd min] 1] ps"
}
