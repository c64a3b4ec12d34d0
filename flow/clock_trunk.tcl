# Clock trunk procedures

# Find the timer pin of a database pin
proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Name a database pin
proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Collect the clock pins of the registers that own some timer pins
proc register_clock_pins {pins} {
  set found [dict create]
  foreach pin $pins {
    foreach other [get_pins -of_objects [$pin instance]] {
      if {[get_property $other is_register_clock]} {
        dict set found [sta::sta_to_db_pin $other] 1
      }
    }
  }
  return [dict keys $found]
}

# Collect the register clock pins on a net
proc register_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [get_property [sta_pin $iterm] is_register_clock]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Find the clock input of a buffer or a clock gate
proc clock_input {inst} {
  set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $inputs] == 1} {
    return [lindex $inputs 0]
  }
  foreach iterm $inputs {
    if {[get_property [sta_pin $iterm] is_clock]} {
      return $iterm
    }
  }
  error "[$inst getName] has no clock input"
}

# Find the net that a clock cell drives
# The dummy loads of the tree builder drive nothing and give NULL.
proc driven_net {inst} {
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
      return [$output getNet]
    }
  }
  return NULL
}

# Walk the tree below a net
# The result holds the nets, the register clock pins and the memory clock pins.
proc clock_subtree {net} {
  set nets [list $net]
  set registers {}
  set memories {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        lappend memories $iterm
      } elseif {[get_property [sta_pin $iterm] is_register_clock]} {
        lappend registers $iterm
      } elseif {[driven_net $inst] != "NULL"} {
        lappend nets [driven_net $inst]
      }
    }
  }
  return [list $nets $registers $memories]
}

# Give the centre of a pin's instance in database units
proc iterm_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean_x {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [lindex [iterm_location $iterm] 0]}]
  }
  return [expr {round($sum / [llength $iterms])}]
}

proc mean_y {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [lindex [iterm_location $iterm] 1]}]
  }
  return [expr {round($sum / [llength $iterms])}]
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Find the net among some nets whose driver is nearest to a pin
proc nearest_net {iterm nets} {
  lassign [iterm_location $iterm] x y
  set best ""
  foreach net $nets {
    lassign [iterm_location [$net getFirstOutput]] net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$best == "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# Split pins into those within a Manhattan distance of a place and the others
proc split_near {iterms x y reach} {
  set near {}
  set far {}
  foreach iterm $iterms {
    lassign [iterm_location $iterm] pin_x pin_y
    if {abs($pin_x - $x) + abs($pin_y - $y) < $reach} {
      lappend near $iterm
    } else {
      lappend far $iterm
    }
  }
  return [list $near $far]
}

# Centre an instance on a place in database units
proc place_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
}

# Add a clock buffer and return the net that it drives
proc clock_buffer {name input_net x y {master_name BUFx12f_ASAP7_75t_SL}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  place_at $inst $x $y
  $inst setPlacementStatus PLACED
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  return $output_net
}

proc move_sinks {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# Run the trunk from the clock pin towards the centre
# Buffers stand at equal steps of at most 120 um along an L that runs east along the south edge and
# then north. The last net is left for the buffers at the centre.
proc clock_trunk {clock_net from_x from_y to_x to_y} {
  set step [ord::microns_to_dbu 120.0]
  set east [expr {abs($to_x - $from_x)}]
  set length [expr {$east + abs($to_y - $from_y)}]
  set count [expr {int(ceil(double($length) / $step))}]
  set net $clock_net
  for {set index 0} {$index < $count} {incr index} {
    set distance [expr {$length * $index / $count}]
    if {$distance <= $east} {
      set x [expr {$from_x + ($to_x > $from_x ? $distance : -$distance)}]
      set y $from_y
    } else {
      set x $to_x
      set y [expr {$from_y + ($to_y > $from_y ? 1 : -1) * ($distance - $east)}]
    }
    set net [clock_buffer clock_trunk_$index $net $x $y BUFx16f_ASAP7_75t_SL]
  }
  return $net
}

# Give a memory its own clock branch from the memory root
# A feed buffer at the root drives the long wire to a buffer at the memory pins. The wire then loads
# no register net, and the large clock pin load of the macro sees a short wire. The branch starts
# early and is brought to the mean arrival with the other branches. Its delay buffers go ahead of the
# buffer at the memory pins: ahead of the feed buffer, up to five for each of the ten macros piled up
# at the die centre and left global routing with 180 tracks of overflow there (r08).
proc join_memory_clock {inst memory_pins root_net} {
  set pins {}
  foreach iterm $memory_pins {
    if {[$iterm getInst] == $inst} {
      lappend pins $iterm
    }
  }
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
  lassign [iterm_location [$root_net getFirstOutput]] root_x root_y
  set name clock_memory_[string map {\\ "" [ "" ] "" . _} [$inst getName]]
  set feed_net [clock_buffer ${name}_feed $root_net $root_x $root_y BUFx16f_ASAP7_75t_SL]
  set net [clock_buffer $name $feed_net $pin_x $pin_y BUFx16f_ASAP7_75t_SL]
  foreach iterm $pins {
    $iterm connect $net
  }
  return [[[ord::get_db_block] findInst $name] findITerm A]
}

# Level and pull the leaves of one branch
# The tree builder hangs a few registers on nets above its last level, and it places leaf buffers on
# its H-tree grid, which can leave them tens of microns from their registers where registers are
# sparse, as in the macro channels. Registers above the usual depth move down to the nearest leaf,
# registers far from their leaf move to a nearer leaf of the same depth, registers that no leaf is
# near get a leaf of their own, and each leaf buffer then moves to the median place of its registers.
proc refine_leaves {root_net} {
  # Find the depth of every net
  set depth [dict create $root_net 0]
  set nets [list $root_net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [get_property [sta_pin $iterm] is_register_clock]} continue
      set next [driven_net [$iterm getInst]]
      if {$next != "NULL" && ![[[$iterm getInst] getMaster] isBlock]} {
        dict set depth $next [expr {[dict get $depth $net] + 1}]
        lappend nets $next
      }
    }
  }

  # Take the depth that holds most registers as the leaf level
  set counts [dict create]
  foreach net $nets {
    dict incr counts [dict get $depth $net] [llength [register_sinks $net]]
  }
  set leaf_depth [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  set leaves [lmap net $nets {expr {[dict get $depth $net] == $leaf_depth ? $net : [continue]}}]

  # Move registers above the leaf level down to the nearest leaf
  set moved 0
  foreach net $nets {
    if {[dict get $depth $net] == $leaf_depth} continue
    foreach iterm [register_sinks $net] {
      move_sinks [list $iterm] [lindex [nearest_net $iterm $leaves] 0]
      incr moved
    }
  }

  set reach [ord::microns_to_dbu 15.0]
  foreach pass {1 2} {
    # Centre each leaf buffer and its dummy load on its registers
    foreach net $leaves {
      set sinks [register_sinks $net]
      if {![llength $sinks]} continue
      set x [median [lmap iterm $sinks {lindex [iterm_location $iterm] 0}]]
      set y [median [lmap iterm $sinks {lindex [iterm_location $iterm] 1}]]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ([driven_net $inst] == "NULL" && ![[$inst getMaster] isSequential])} {
          place_at $inst $x $y
        }
      }
    }
    if {$pass == 2} break

    # Move far registers to the nearest leaf
    set strays {}
    foreach net $leaves {
      lassign [iterm_location [$net getFirstOutput]] x y
      foreach iterm [register_sinks $net] {
        lassign [iterm_location $iterm] sink_x sink_y
        if {abs($sink_x - $x) + abs($sink_y - $y) < $reach} continue
        lassign [nearest_net $iterm $leaves] best distance
        if {$best != $net} {
          move_sinks [list $iterm] $best
          incr moved
        }
        if {$distance > 2 * $reach} {
          lappend strays $iterm
        }
      }
    }

    # Give each group of stray registers a leaf beside the nearest one
    while {[llength $strays]} {
      lassign [iterm_location [lindex $strays 0]] x y
      lassign [split_near $strays $x $y $reach] group strays
      set driver [[[lindex [nearest_net [lindex $group 0] $leaves] 0] getFirstOutput] getInst]
      set parent [[$driver findITerm A] getNet]
      set name clock_stray_[llength $leaves]_[$root_net getId]
      set net [clock_buffer $name $parent [mean_x $group] [mean_y $group] [[$driver getMaster] getName]]
      move_sinks $group $net
      lappend leaves $net
    }

    # Split the leaves that the moves have overloaded
    # A leaf buffer left with 54 registers gave clock-pin slews up to 72 ps at TT once routed (r07),
    # against 60. The western half of the registers of a leaf with more than the cluster size of 40
    # moves to a twin on the same parent.
    foreach net $leaves {
      set sinks [register_sinks $net]
      if {[llength $sinks] <= 40} continue
      set sorted [lsort -integer -index 1 [lmap iterm $sinks {list $iterm [lindex [iterm_location $iterm] 0]}]]
      set half [lmap pair [lrange $sorted 0 [expr {[llength $sorted] / 2 - 1}]] {lindex $pair 0}]
      set driver [[$net getFirstOutput] getInst]
      set parent [[$driver findITerm A] getNet]
      set name clock_split_[llength $leaves]_[$root_net getId]
      set twin [clock_buffer $name $parent [mean_x $half] [mean_y $half] [[$driver getMaster] getName]]
      move_sinks $half $twin
      lappend leaves $twin
    }
  }
  return [list [llength $leaves] $leaf_depth $moved]
}

# Give the late arrival at a clock pin in ps
proc clock_arrival {iterm} {
  set vertex [lindex [[sta_pin $iterm] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path == "NULL"} {
    error "no clock arrival at [iterm_name $iterm]"
  }
  return [expr {[$path arrival] * 1e12}]
}

# Give the mean late arrival below a net and the number of pins
# A branch without registers is a memory branch and is measured at its memory pins.
proc mean_arrival {net} {
  lassign [clock_subtree $net] nets sinks memories
  if {![llength $sinks]} {
    set sinks $memories
  }
  set times [lmap iterm $sinks {clock_arrival $iterm}]
  return [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times]]
}

# Delay the early branches to the mean arrival
# Each round measures every branch and puts one more buffer ahead of the input of each branch that is
# early by more than 12 ps, or takes one away from a branch that is late by more than 16 ps. The
# buffers are tree cells, so the delay follows the tree across corners. The uneven bounds keep a
# branch from swinging between two rounds, since one buffer is worth about 25 ps. A branch named in
# lead is aimed that many ps ahead of the mean.
proc balance_branches {roots rounds {lead {}}} {
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set total 0.0
    set count 0
    set means [dict create]
    dict for {name input} $roots {
      lassign [mean_arrival [driven_net [$input getInst]]] mean sinks
      dict set means $name $mean
      if {![string match memory* $name]} {
        set total [expr {$total + $mean * $sinks}]
        incr count $sinks
      }
    }
    set target [expr {$total / $count}]
    set added 0
    dict for {name input} $roots {
      set early [expr {$target - [dict get $means $name]}]
      if {[dict exists $lead $name]} {
        set early [expr {$early - [dict get $lead $name]}]
      }
      set driver [[$input getNet] getFirstOutput]
      if {$early < -16.0 && [string match clock_delay_* [[$driver getInst] getName]]} {
        set delay [$driver getInst]
        set delay_net [$input getNet]
        set parent [[$delay findITerm A] getNet]
        $input disconnect
        $input connect $parent
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $delay_net
        incr added -1
      } elseif {$early > 12.0} {
        lassign [iterm_location $input] x y
        set delay_net [clock_buffer clock_delay_${round}_[$input getId] [$input getNet] $x $y \
          BUFx4_ASAP7_75t_SL]
        $input disconnect
        $input connect $delay_net
        incr added
      }
    }
    puts [format "balance round %d: mean %.1f ps, %d buffers added" $round $target $added]
    if {$added == 0} break
  }
}

# Trim the port taps to the mean arrival
# A delay buffer is too coarse for the port registers, so each port tap is resized one step at a
# time towards the mean of all registers, or that many ps ahead of it for a branch named in lead.
# The tap drives only the root of its subtree, so a step moves its registers by a few picoseconds.
proc trim_port_taps {taps registers rounds {lead {}}} {
  set sizes {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
    BUFx6f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set times [lmap iterm $registers {clock_arrival $iterm}]
    set target [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set changed 0
    dict for {name net} $taps {
      set inst [[$net getFirstOutput] getInst]
      set offset [expr {[lindex [mean_arrival $net] 0] - $target}]
      if {[dict exists $lead $name]} {
        set offset [expr {$offset + [dict get $lead $name]}]
      }
      set index [lsearch $sizes [[$inst getMaster] getName]]
      if {$offset > 3.0 && $index > 0} {
        incr index -1
      } elseif {$offset < -3.0 && $index < [llength $sizes] - 1} {
        incr index
      } else {
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster [lindex $sizes $index]]
      incr changed
    }
    puts [format "trim round %d: mean %.1f ps, %d port taps resized" $round $target $changed]
    if {!$changed} break
  }
}

# Print the arrivals of one group of pins
proc arrival_summary {name times} {
  return [format "%-34s %5d pins  mean %6.1f  min %6.1f  max %6.1f ps" $name [llength $times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Print the late arrivals of every branch at the slow corner
proc report_branches {branches memory_pins} {
  sta::worst_slack_cmd max
  set all {}
  dict for {name net} $branches {
    set times [lmap iterm [lindex [clock_subtree $net] 1] {clock_arrival $iterm}]
    set all [concat $all $times]
    puts [arrival_summary $name $times]
  }
  puts [arrival_summary registers $all]
  puts [arrival_summary memories [lmap iterm $memory_pins {clock_arrival $iterm}]]
}
