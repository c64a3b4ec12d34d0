# Detailed routing
source build/flow/platform.tcl
source flow/corners.tcl
source flow/routed.tcl
set back_end [expr {[info exists ::env(BACK_END)] ? $::env(BACK_END) : "build/cts"}]

# Read the global routes
read_routing_design $back_end/5_1_grt.odb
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

# Write, extract and report the routed design
# Timing repair on the extracted wires is the ECO stage's.
write_db $back_end/5_2_route.odb
extract_routes $back_end/5_2_route.spef
report_routed $reports route
report_wire_length -summary
