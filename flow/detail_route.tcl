# Detailed routing
source build/flow/platform.tcl
source flow/corners.tcl
set back_end [expr {[info exists ::env(BACK_END)] ? $::env(BACK_END) : "build/cts"}]

# Read the global routes
read_corners {ss ff}
read_db $back_end/5_1_grt.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $back_end/reports
file mkdir $reports
if {![grt::have_routes]} {
  error "$back_end/5_1_grt.odb holds no global routes"
}

# Route in detail
# The router stops after 30 passes, so that a run that is not converging ends with its markers written
# out for reading, instead of running its default 64 passes.
detailed_route -output_drc $reports/route_drc.rpt -output_maze $back_end/route_maze.log \
  -droute_end_iter 30 -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "detailed route violations: $violations"
check_antennas -report_file $reports/route_antennas.rpt

# Extract and time the routed design
# Both corners read the one extraction, since the kit has a single set of wire rules.
proc extract_routes {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef -corner ss $spef
  read_spef -corner ff $spef
}
write_db $back_end/5_2_route.odb
extract_routes $back_end/5_2_route.spef
report_worst_slack -max
report_worst_slack -min

# Repair hold on the routed design
# Hold buffers go in with their nets routed afresh. The wires of every net that a new or moved cell
# touches are taken out first, so that the router builds them again from the new guides.
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$hold_slack < 0} {
  puts "hold slack $hold_slack ps after routing, repairing"
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  global_route -start_incremental
  repair_timing -hold -hold_margin 15
  detailed_placement
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] == [$inst getLocation]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && ![$net isSpecial]} {
        dict set touched $net 1
      }
    }
  }
  foreach net [dict keys $touched] {
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "[dict size $touched] nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $reports/route_drc.rpt -output_maze $back_end/route_maze.log \
    -droute_end_iter 30 -verbose 1
  set violations [drt::detailed_route_num_drvs]
  puts "detailed route violations after hold repair: $violations"
  write_db $back_end/5_2_route.odb
  extract_routes $back_end/5_2_route.spef
}

# Report the routed design
puts "detailed route violations: $violations"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 > $reports/route_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 > $reports/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.rpt
report_wire_length -summary
report_design_area
