# Timing ECO on the routed database
# Reads the routed design with its extracted wires at both corners. A setup miss at SS is first
# repaired by swapping cells for faster ones of the same footprint, which keeps every pin and wire in
# place. What is left, and any hold miss at FF, is repaired in place: cells already in the design are
# locked, so that only new and resized cells move; the wires of every net on a new, resized or moved
# cell are taken out; and the router builds those nets again from incremental global routes. A design
# that meets both is passed on as it is. The result is 5_3_eco.odb with its extraction.
source build/flow/platform.tcl
source flow/corners.tcl
source flow/routed.tcl
set back_end [expr {[info exists ::env(BACK_END)] ? $::env(BACK_END) : "build/cts"}]

read_routing_design $back_end/5_2_route.odb
set block [ord::get_db_block]
set reports $back_end/reports
file mkdir $reports

# Time the routed design on its extraction
read_spef -corner ss $back_end/5_2_route.spef
read_spef -corner ff $back_end/5_2_route.spef
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "routed: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 > $reports/eco_before_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 > $reports/eco_before_hold.rpt

# Swap the cells of the failing setup paths to the fastest flavour
# The three flavours of a cell share one layout, so a swap keeps every pin and wire in place and the
# extraction stays valid. Registers keep their flavour, so that no launch gets faster for hold. The
# resizer cannot do this on extracted wires alone: with the incremental global router started it
# stops on nets whose guides it cannot rebuild (RSZ-0074), and without it it crashed (r08).
proc swap_setup_paths {rounds} {
  for {set round 1} {$round <= $rounds} {incr round} {
    set swapped 0
    foreach end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
        -slack_max 0] {
      foreach point [get_property $end points] {
        set inst [[sta::sta_to_db_pin [get_property $point pin]] getInst]
        if {[[$inst getMaster] isSequential]} continue
        set name [[$inst getMaster] getName]
        if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} continue
        set master [[ord::get_db] findMaster ${stem}SL]
        if {$master == "NULL"} continue
        $inst swapMaster $master
        incr swapped
      }
    }
    set slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
    puts [format "swap round %d: %d cells to SLVT, setup %.1f ps" $round $swapped $slack]
    if {!$swapped || $slack >= 0} break
  }
}

if {$setup_slack < 0} {
  swap_setup_paths 5
  set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "after the swaps: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
}

if {$setup_slack >= 0 && $hold_slack >= 0} {
  puts "no rerouting repair needed"
  write_db $back_end/5_3_eco.odb
  file copy -force $back_end/5_2_route.spef $back_end/5_3_eco.spef
} else {
  # Note every cell's place and master
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  # Repair setup at SS, then hold at FF, on the extracted wires
  global_route -start_incremental
  repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_pin_swap
  repair_timing -hold -hold_margin 15

  # Legalize with the unchanged cells locked, so that only new and resized cells move
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }

  # Take out the wires of every net on a changed cell
  set touched [dict create]
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] == [list [$inst getLocation] \
        [[$inst getMaster] getName]]} continue
    incr changed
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
  puts "$changed new, resized or moved cells, [dict size $touched] nets to route again"

  # Route the changed nets
  global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
  detailed_route -output_drc $reports/eco_drc.rpt -output_maze $back_end/eco_maze.log \
    -droute_end_iter 30 -verbose 1
  puts "detailed route violations after the repair: [drt::detailed_route_num_drvs]"
  write_db $back_end/5_3_eco.odb
  extract_routes $back_end/5_3_eco.spef
}

# Report the repaired design
report_routed $reports eco
