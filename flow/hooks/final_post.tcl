# After the final report

# Annotate each corner from the extracted parasitics. The stock report reads
# the SPEF once, and the fast corner is then timed with the wrong set.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Report setup and hold at each corner
set report [open $::env(REPORTS_DIR)/6_final_corners.rpt w]
foreach corner $::env(CORNERS) {
  foreach {side label} {max setup min hold} {
    # Read each search's paths before the next search frees them
    set paths [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set failing [llength $paths]
    set total 0.0
    foreach path $paths {
      set total [expr {$total + [get_property $path slack]}]
    }
    set worst [get_property [lindex [find_timing_paths -path_delay $side -scenes $corner \
      -sort_by_slack -group_path_count 1] 0] slack]
    set line [format "%-5s %-5s worst %8.1f ps  total %9.1f ps  failing endpoints %d" \
      $corner $label $worst $total $failing]
    puts $report $line
    puts "Final: $line"
  }
}
close $report
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -scenes $corner -fields {slew cap fanout} -digits 1 \
    >> $::env(REPORTS_DIR)/6_final_corners.rpt
  report_checks -path_delay min -scenes $corner -fields {slew cap fanout} -digits 1 \
    >> $::env(REPORTS_DIR)/6_final_corners.rpt
}
