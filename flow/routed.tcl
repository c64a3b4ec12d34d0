# Procedures of the stages that work on routes: detailed routing and the timing ECO

# Read a database of the back end for timing at SS and FF with the built clock tree
proc read_routing_design {database} {
  read_corners {ss ff}
  read_db $database
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FUNC)
  source $::env(SET_RC_TCL)
  set_dont_use $::env(DONT_USE_CELLS)
  set_propagated_clock [all_clocks]
}

# Extract the routed wires and time both corners on them
# Both corners read the one extraction, since the kit has a single set of wire rules. Write the
# database first: extraction drops the router's patches.
proc extract_routes {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef -corner ss $spef
  read_spef -corner ff $spef
}

# Report the timing and the electrical checks of a routed design under a name
proc report_routed {reports name} {
  report_tns
  report_wns
  report_worst_slack -max
  report_worst_slack -min
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
    -digits 1 > $reports/${name}_setup.rpt
  report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
    -digits 1 > $reports/${name}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${name}_electrical.rpt
  report_design_area
}

# Print the setup misses at SS and the hold misses at FF
proc report_misses {name} {
  set figures {}
  foreach min_max {max min} {
    lappend figures [sta::time_sta_ui [sta::worst_slack_cmd $min_max]] \
      [sta::time_sta_ui [sta::total_negative_slack_cmd $min_max]] [sta::endpoint_violation_count $min_max]
  }
  puts [format "%s: setup %.1f ps, TNS %.1f ps, %d endpoints; hold %.1f ps, TNS %.1f ps, %d endpoints" \
    $name {*}$figures]
}
