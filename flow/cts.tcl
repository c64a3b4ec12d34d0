# Clock tree
source build/flow/platform.tcl
source flow/corners.tcl
source flow/clock_trunk.tcl

# Read the placed design
read_corners {ss ff}
read_db build/flow/3_2_place.odb
read_sdc $::env(SDC_FUNC)
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Sort the loads of the clock port
set clock_net [[$block findBTerm clk] getNet]
set memory_pins {}
set register_pins {}
set gate_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend memory_pins $iterm
  } elseif {[get_property [sta_pin $iterm] is_register_clock]} {
    lappend register_pins $iterm
  } else {
    lappend gate_pins $iterm
  }
}
puts "clock loads: [llength $register_pins] registers, [llength $gate_pins] clock gates,\
  [llength $memory_pins] memory pins"

# Find the port registers from the ports
set west_pins [register_clock_pins [get_fanout -from [get_ports {wb_in[*]}] -endpoints_only -flat]]
set east_pins [register_clock_pins [get_fanin -to [get_ports {wb_out[*]}] -startpoints_only -flat]]
set north_pins [register_clock_pins \
  [get_fanout -from [get_ports {cdef_data[*] cdef_valid cdef_last}] -endpoints_only -flat]]
set north_pins [lmap iterm $north_pins {expr {[$iterm getNet] == $clock_net ? $iterm : [continue]}}]
set port_set [dict create]
foreach iterm [concat $west_pins $east_pins $north_pins] {
  if {[$iterm getNet] != $clock_net} {
    error "port register [[$iterm getInst] getName] is not clocked from the clock port"
  }
  dict set port_set $iterm 1
}
puts "port registers: [llength $west_pins] west, [llength $east_pins] east, [llength $north_pins] north"

# Take the memory clock pins off the clock
# The tree builder would put the macros on a tree of their own, apart from the registers. They are
# joined to the register tree once it is built.
foreach iterm $memory_pins {
  $iterm disconnect
}

# Run the trunk from the clock pin to the centre
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set trunk_net [clock_trunk $clock_net $pin_x [$core yMin] $centre_x $centre_y]
set centre_net [clock_buffer clock_centre $trunk_net $centre_x $centre_y]

# Split the other registers into quadrants
set quadrant_pins [dict create sw {} se {} nw {} ne {}]
foreach iterm $register_pins {
  if {[dict exists $port_set $iterm]} continue
  lassign [iterm_location $iterm] x y
  dict lappend quadrant_pins [expr {$y < $centre_y ? "s" : "n"}][expr {$x < $centre_x ? "w" : "e"}] $iterm
}

# Build the H-tree to the quadrant taps
# The arms end above the registers of each half, and each tap stands at the middle of its quadrant's
# registers, which lie low in the north half because the stripe macros fill its top.
set branches [dict create]
foreach column {w e} {
  set arm_x [mean_x [concat [dict get $quadrant_pins s$column] [dict get $quadrant_pins n$column]]]
  set arm_net [clock_buffer clock_arm_$column $centre_net $arm_x $centre_y]
  foreach row {s n} {
    set pins [dict get $quadrant_pins $row$column]
    set tap_net [clock_buffer clock_tap_$row$column $arm_net $arm_x [mean_y $pins]]
    move_sinks $pins $tap_net
    dict set branches $row$column $tap_net
  }
}

# Hang the clock gates beside the centre
# A gate drives a tree of its own as deep as a quadrant tree below its tap, and the gate is slower
# than a tap buffer. It therefore takes its clock one level above the taps, from a buffer at the
# centre for each half. Each gate is swapped to the fast flavour of the next size, which keeps its
# function and sharpens the edge into the root of its tree.
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
foreach column {w e} {
  set side_nets($column) [clock_buffer clock_side_$column $trunk_net $centre_x $centre_y \
    BUFx16f_ASAP7_75t_SL]
}
foreach iterm $gate_pins {
  lassign [iterm_location $iterm] x y
  set inst [$iterm getInst]
  $inst swapMaster $gate_master
  move_sinks [list $iterm] $side_nets([expr {$x < $centre_x ? "w" : "e"}])
  dict set branches [$inst getName] [driven_net $inst]
}

# Build the bus port branch
# The bus port registers hang on one branch from the centre at the depth of the quadrant taps. Their
# taps stand at mirrored places, so the west and east halves match.
set port_y [mean_y [concat $west_pins $east_pins]]
set port_offset [expr {([mean_x $west_pins] - [$core xMin] + [$core xMax] - [mean_x $east_pins]) / 2}]
set port_net [clock_buffer clock_port $centre_net $centre_x $port_y]
set west_tap [clock_buffer clock_port_w $port_net [expr {[$core xMin] + $port_offset}] $port_y]
set east_tap [clock_buffer clock_port_e $port_net [expr {[$core xMax] - $port_offset}] $port_y]
move_sinks $west_pins $west_tap
move_sinks $east_pins $east_tap
dict set branches port_w $west_tap
dict set branches port_e $east_tap

# Build the stream port branch
# The registers behind the CDEF pins stand in the middle channel far from the lanes, so they get a
# tap of their own at the depth of the quadrant taps. Up to release 1.0 a few of them sat 70 um further
# south beside the logic they feed. On the shared tap they hung on a leaf 65 um from its parent and
# arrived 20 ps after the others (r07), so every group of them within 30 um of its first register gets
# a tap.
set north_net [clock_buffer clock_north $trunk_net $centre_x $centre_y]
set reach [ord::microns_to_dbu 30.0]
set north_x [median [lmap iterm $north_pins {lindex [iterm_location $iterm] 0}]]
set north_y [median [lmap iterm $north_pins {lindex [iterm_location $iterm] 1}]]
set rest $north_pins
set count 0
while {[llength $rest]} {
  lassign [split_near $rest $north_x $north_y $reach] group rest
  set name [expr {$count ? "port_n_$count" : "port_n"}]
  set tap [clock_buffer clock_$name $north_net [mean_x $group] [mean_y $group]]
  move_sinks $group $tap
  dict set branches $name $tap
  puts "stream port tap $name: [llength $group] registers"
  incr count
  if {[llength $rest]} {
    lassign [iterm_location [lindex $rest 0]] north_x north_y
  }
}

# Legalize and fix the trunk
detailed_placement
foreach inst [$block getInsts] {
  if {[string match clock_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# Build the leaves under the taps and the gates
set cts_nets {}
dict for {name net} $branches {
  lappend cts_nets [$net getName]
}
clock_tree_synthesis -clk_nets [join $cts_nets " "] \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -root_buf BUFx12f_ASAP7_75t_SL \
  -sink_clustering_enable \
  -sink_clustering_size 40 \
  -sink_clustering_max_diameter 40 \
  -balance_levels \
  -repair_clock_nets

# Level and pull the leaves
dict for {name net} $branches {
  lassign [refine_leaves $net] leaves depth moved
  puts "branch $name: $leaves leaves at depth $depth, $moved registers moved"
}
detailed_placement

# Join the memory clock pins to the tree
set_propagated_clock [all_clocks]
set roots [dict create]
set memory_net [clock_buffer clock_memory $trunk_net $centre_x $centre_y]
foreach inst [lsort -unique [lmap iterm $memory_pins {$iterm getInst}]] {
  dict set roots memory_[$inst getName] [join_memory_clock $inst $memory_pins $memory_net]
}

# Balance the branches
dict for {name net} $branches {
  dict set roots $name [clock_input [[$net getFirstOutput] getInst]]
}
# The stream port branches are built of delay buffers where the others are built of long trunk
# wires, whose placement estimate overstates their delay. Routed, they arrived 25 ps later against the
# mean than estimated (r07), so they are balanced to 25 ps ahead of the mean.
set lead [dict create]
foreach name [dict keys $branches port_n*] {
  dict set lead $name 25.0
}
balance_branches $roots 8 $lead
set all_registers {}
dict for {name net} $branches {
  lappend all_registers {*}[lindex [clock_subtree $net] 1]
}
trim_port_taps [dict filter $branches key port_*] $all_registers 6 $lead
estimate_parasitics -placement
report_branches $branches $memory_pins

# Time the design against the built tree
# The port budgets count from the mean arrival of the registers, which the constraints take from the
# tree once it is marked as built.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Repair setup at the slow corner and hold at the fast corner
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 15
detailed_placement
check_placement -verbose

# Report the tree and the timing
file mkdir build/cts/reports
estimate_parasitics -placement
report_branches $branches $memory_pins
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > build/cts/reports/cts_electrical.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 > build/cts/reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 > build/cts/reports/cts_hold.rpt
report_design_area

write_db build/cts/4_cts.odb
