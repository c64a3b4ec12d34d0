# Timing ECO on the routed database
# Reads the routed design with its extracted wires at both corners. A setup miss at SS is first
# repaired by swapping cells for faster ones of the same footprint, which keeps every pin and wire in
# place. What is left, any hold miss at FF and any clock leaf with a slow clock pin are repaired in
# place: cells already in the design are locked, so that only new and resized cells move; the wires of
# every net on a new, resized or moved cell, and of every split clock leaf, are taken out; and the
# incremental global router gives those nets new routes. A design that meets both and has no slow
# clock leaf is passed on as it is, as 5_3_eco.odb with its extraction. A repaired one is written as
# 5_2_eco_placed.odb with the list of nets to route again, and flow/eco_route.sh routes it in detail.
source build/flow/platform.tcl
source flow/corners.tcl
source flow/routed.tcl
set back_end [expr {[info exists ::env(BACK_END)] ? $::env(BACK_END) : "build/cts"}]

read_routing_design $back_end/5_2_route.odb
set block [ord::get_db_block]
set reports $back_end/reports
file mkdir $reports
foreach stale {5_3_eco.odb 5_3_eco.spef 5_2_eco_placed.odb eco_route_nets.txt} {
  file delete $back_end/$stale
}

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
# extraction stays valid. Registers keep their flavour, so that no launch gets faster for hold.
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

# Buffer the hold endpoints that repair_timing left
# repair_timing -hold can leave a few endpoints (RSZ-0064). A buffer ahead of the endpoint's pin mends
# them, where setup has room for it.
proc buffer_hold_endpoints {rounds} {
  for {set round 1} {$round <= $rounds} {incr round} {
    set pins {}
    foreach end [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
        -slack_max 0] {
      lappend pins [get_property $end endpoint]
    }
    set buffered 0
    set skipped 0
    foreach pin $pins {
      if {[get_property $pin slack_max] < 20} {
        incr skipped
        continue
      }
      insert_buffer -load_pins [get_full_name $pin] -buffer_cell BUFx2_ASAP7_75t_L \
        -buffer_name hold_eco -net_name hold_eco
      incr buffered
    }
    set slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "hold round %d: %d buffers, %d endpoints without setup room, hold %.1f ps" \
      $round $buffered $skipped $slack]
    if {!$buffered || $slack >= 0} break
  }
}

# Swap the drivers of slew misses to the fastest flavour
# The flow's extraction read a few ps of slew under sign-off's on r13, so the search uses a limit 10 ps
# under the kit's 320 ps. A swap keeps the footprint, pins and wires, and all swaps are undone if hold
# at FF then fails.
proc swap_slew_drivers {limit report_file} {
  set_max_transition $limit [current_design]
  report_check_types -max_slew -violators > $report_file
  set_max_transition 320 [current_design]
  set channel [open $report_file]
  set report [read $channel]
  close $channel

  set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set drivers [dict create]
  foreach line [split $report "\n"] {
    if {![regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} continue
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1} {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
    }
    if {[llength $pin] == 1} {
      set net [[sta::sta_to_db_pin $pin] getNet]
    } else {
      set port [[ord::get_db_block] findBTerm $pin_name]
      if {$port eq "NULL"} {
        error "slew: no pin or port $pin_name in the design"
      }
      set net [$port getNet]
    }
    if {[$net getSigType] eq "CLOCK"} {
      puts "slew: $pin_name is on the clock net [$net getName], left to the tree"
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers [$iterm getInst] $pin_name
      }
    }
  }

  set swapped {}
  foreach inst [dict keys $drivers] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isSequential] || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} {
      puts "slew: [$inst getName] ($name) drives [dict get $drivers $inst] and has no faster flavour"
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster ${stem}SL]
    lappend swapped [list $inst $name]
    puts "slew: [$inst getName] $name to ${stem}SL for [dict get $drivers $inst]"
  }

  set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
  if {$hold_after < 0 && $hold_after < $hold_before} {
    foreach entry $swapped {
      lassign $entry inst name
      $inst swapMaster [[ord::get_db] findMaster $name]
    }
    puts [format "slew: hold fell to %.1f ps, %d swaps undone" $hold_after [llength $swapped]]
    return
  }
  puts [format "slew: %d drivers swapped, hold %.1f ps" [llength $swapped] $hold_after]
}

# Find the clock leaves whose register clock pins have slow edges
# Sign-off limits the slew at register clock pins to 60 ps at TT. On r14 one leaf of 40 registers,
# spread over 10 by 21 um and wired mostly on M2 and M3, reached 64.3 ps at TT, and 67.9 ps at SS on
# both this stage's extraction and sign-off's; no other leaf passed 56.3 ps at SS. The search runs at
# SS, where TT read 0.947 of SS on that leaf, so a limit of 57 ps at SS is about 54 ps at TT.
proc slow_leaves {limit} {
  set leaves [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set worst 0.0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || ![$master isSequential] || [$master isBlock]} continue
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst > $limit} {
      dict set leaves $net $worst
    }
  }
  return $leaves
}

# Give the mean of some integers, rounded
proc mean_of {values} {
  return [expr {round(double([tcl::mathop::+ {*}$values]) / [llength $values])}]
}

# Split slow clock leaves
# As the tree stage does for a leaf of more than 40 registers, the registers of a slow leaf are split
# in two along its longer side, and the half whose centre lies farther from the leaf buffer moves to
# a twin of that buffer on the same parent net, placed at the half's centre. The leaf buffer moves to
# the centre of the registers that it keeps. Returns the nets whose pins changed.
proc split_leaves {leaves report_file} {
  set block [ord::get_db_block]
  set report [open $report_file w]
  set changed {}
  set index 0
  dict for {net worst} $leaves {
    set driver [$net getFirstOutput]
    if {$driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      close $report
      error "slow clock leaf [$net getName] has no buffer driving it"
    }
    set buffer [$driver getInst]
    set parent [[$buffer findITerm A] getNet]
    set sinks {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || ![$master isSequential] || [$master isBlock]} continue
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      lappend sinks [list $iterm $x $y]
      lappend xs $x
      lappend ys $y
    }
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set middle [expr {[llength $sorted] / 2}]
    set low [lrange $sorted 0 [expr {$middle - 1}]]
    set high [lrange $sorted $middle end]
    set box [$buffer getBBox]
    set origin [expr {$axis == 1 ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
    set centre_low [mean_of [lmap sink $low {lindex $sink $axis}]]
    set centre_high [mean_of [lmap sink $high {lindex $sink $axis}]]
    set half [expr {abs($centre_high - $origin) >= abs($centre_low - $origin) ? $high : $low}]
    set rest [expr {$half eq $high ? $low : $high}]
    set x [mean_of [lmap sink $half {lindex $sink 1}]]
    set y [mean_of [lmap sink $half {lindex $sink 2}]]
    set rest_x [mean_of [lmap sink $rest {lindex $sink 1}]]
    set rest_y [mean_of [lmap sink $rest {lindex $sink 2}]]

    set name clock_eco_split_$index
    incr index
    set master [$buffer getMaster]
    set twin [odb::dbInst_create $block $master $name]
    $twin setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $twin setPlacementStatus PLACED
    $buffer setPlacementStatus PLACED
    $buffer setLocation [expr {$rest_x - [$master getWidth] / 2}] [expr {$rest_y - [$master getHeight] / 2}]
    set twin_net [odb::dbNet_create $block ${name}_net]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect $parent
    [$twin findITerm Y] connect $twin_net
    foreach sink $half {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $twin_net
    }
    lappend changed $net $parent $twin_net
    set line [format "%s: %d registers, worst clock-pin slew %.1f ps at SS; %d moved to %s (%s)" \
      [$net getName] [llength $sinks] $worst [llength $half] $name [$master getName]]
    puts "clock split: $line"
    puts $report $line
  }
  close $report
  return $changed
}

swap_slew_drivers 310 $reports/eco_slew_search.rpt
set slow [slow_leaves 57.0]
puts "clock leaves with a clock pin over 57 ps at SS: [dict size $slow]"

if {$setup_slack < 0} {
  swap_setup_paths 5
  set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "after the swaps: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
}

if {$setup_slack >= 0 && $hold_slack >= 0 && ![dict size $slow]} {
  puts "no rerouting repair needed"
  write_db $back_end/5_3_eco.odb
  file copy -force $back_end/5_2_route.spef $back_end/5_3_eco.spef
  report_routed $reports eco
} else {
  report_misses "before the repair"

  # Note every cell's place and master
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  # Start the incremental router on the stored global routes
  # The resizer buffers a net along its global route. On a routed design -start_incremental only sets
  # up the router's grid and leaves every route empty, so on r08 the resizer stopped on the first net
  # it tried to buffer (RSZ-0074, route found to 1 of 13 pins). Loading the guides that the global
  # route stage stored in the database gives each net its route again.
  set_routing_layers -signal M2-M6 -clock M5-M6
  set_global_routing_layer_adjustment M2-M6 0.15
  global_route -start_incremental
  if {![grt::have_routes]} {
    error "$back_end/5_2_route.odb holds no global routes"
  }

  # Split the slow clock leaves on the router's grid, so that their nets are routed again
  set split_nets [split_leaves $slow $reports/eco_clock_split.rpt]

  # Repair setup at SS, then hold at FF
  # The nets that the resizer changes are estimated on their new global routes, and the rest keep
  # their extraction.
  repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_pin_swap
  repair_timing -hold -hold_margin 5
  buffer_hold_endpoints 3
  report_misses "after the repair, estimated on the changed nets"

  # Legalize with the unchanged cells locked, so that only new, resized and moved cells move
  # The tap cells and the macros were locked before and stay locked. A cell counts as unchanged only
  # with its noted place and master: the leaf buffer that split_leaves moves must be legalized.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [dict get $before $name] == [list [$inst getLocation] [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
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
  foreach net $split_nets {
    dict set touched $net 1
  }
  foreach net [dict keys $touched] {
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "$changed new, resized or moved cells, [dict size $touched] nets to route again"

  # Route the changed nets
  # The incremental route is allowed congestion: it counts the stored guides as the usage of the
  # untouched nets and stopped on it (GRT-0116, r10), while the detailed router finds the real tracks.
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_eco.rpt

  # Hand the rerouted nets to the detailed route
  # The router's first pass takes about 40 GB on this design however few nets it routes, so it runs
  # in a session of its own, which flow/eco_route.sh repeats when a pin stops it.
  set names [open $back_end/eco_route_nets.txt w]
  foreach net [dict keys $touched] {
    puts $names [$net getName]
  }
  close $names
  write_db $back_end/5_2_eco_placed.odb
  puts "[dict size $touched] nets written to $back_end/eco_route_nets.txt for the detailed route"
}
