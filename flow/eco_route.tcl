# Detailed route of the ECO's rerouted nets
# Reads the database that flow/eco.tcl left with new global routes for the nets on changed cells, and
# routes those nets in detail around the wires of every other net. A net that keeps its wires loses its
# guides: the detailed router assigns tracks to every net with guides, on top of the wires it keeps
# (966,000 wires in run r10), and it counts a net with wires and no guides as routed.
# By default every net loses its wires and keeps its guides, and the router routes the whole design
# again from the global routes, the repaired nets' new ones among them: in run r10 that ended with no
# marker (attempt 13), where routing around the kept wires left 186 (attempt 12). With ECO_ROUTE_ALL
# set to 0 only the repaired nets and the nets below are routed, around the wires of the others.
# Some nets that keep their wires are routed again too. For a net with wires, the router takes a pin
# into a tile when a wire end or a via of the net in that tile lies on one of the pin's shapes, and
# stops with DRT-1231 when none of the pin's access points lies in the tile. On a pin whose shapes
# reach Metal2, a Metal2 wire can end on the pin away from its access points, and a tile edge can fall
# between the two. Run r10 stopped so four times, on SDFHx1 registers: twice on the scan-enable pin
# (two Metal1 legs 1 um apart, joined by a Metal2 bar), where a Metal2 wire ends on the bar a few
# nanometres beside the access point, and twice on the scan input, where a Metal2 wire ends on the pin
# about 90 nm from it. Every net on a pin with shapes above Metal1 is therefore routed again from its
# guides, except the clock nets, whose wires the repair leaves as built. A pin listed in
# eco_open_pins.txt stopped an earlier attempt on some other net; its net is opened too, a clock net
# as well.
source build/flow/platform.tcl
source flow/corners.tcl
source flow/routed.tcl
set back_end [expr {[info exists ::env(BACK_END)] ? $::env(BACK_END) : "build/cts"}]

read_routing_design $back_end/5_2_eco_placed.odb
set block [ord::get_db_block]
set reports $back_end/reports
file mkdir $reports

# Read a list of names, one a line
proc read_names {path} {
  set names {}
  if {[file exists $path]} {
    set file [open $path]
    foreach line [split [read $file] "\n"] {
      if {[string trim $line] ne ""} {
        lappend names [string trim $line]
      }
    }
    close $file
  }
  return $names
}

# The nets to route
set reroute [dict create]
foreach name [read_names $back_end/eco_route_nets.txt] {
  set net [$block findNet $name]
  if {$net == "NULL"} {
    error "net $name of eco_route_nets.txt is not in the database"
  }
  dict set reroute $net 1
}
if {![dict size $reroute]} {
  error "$back_end/eco_route_nets.txt lists no net"
}

# Tell whether a cell's pin has a shape on a routing layer above Metal1
proc reaches_metal2 {mterm} {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer != "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2} {
        return 1
      }
    }
  }
  return 0
}

# Take out the wires of a net that keeps them, and route it again from its guides
proc open_net {net reason} {
  if {[llength [$net getGuides]] == 0} {
    error "net [$net getName] ($reason) has no guides to be routed from"
  }
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict set ::reroute $net 1
}

# Open every net, or else every net on a pin that reaches Metal2
set route_all [expr {![info exists ::env(ECO_ROUTE_ALL)] || $::env(ECO_ROUTE_ALL) ne "0"}]
if {$route_all} {
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
    if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      error "net [$net getName] has no guides to be routed from"
    }
    dict set reroute $net 1
  }
  puts "every net routed again from its guides: wires taken off $destroyed nets"
} else {
  set upper [dict create]
  set upper_pins 0
  set opened [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"
          || [dict exists $reroute $net]} continue
      set key [$master getName]/[[$iterm getMTerm] getName]
      if {![dict exists $upper $key]} {
        dict set upper $key [reaches_metal2 [$iterm getMTerm]]
      }
      if {[dict get $upper $key]} {
        incr upper_pins
        dict set opened $net 1
      }
    }
  }
  foreach net [dict keys $opened] {
    open_net $net "a pin that reaches Metal2"
  }
  set kinds {}
  dict for {key value} $upper {
    if {$value} {
      lappend kinds $key
    }
  }
  puts "pins that reach Metal2: [lsort $kinds]; $upper_pins such pins on [dict size $opened] nets that\
    are routed again"
}

# Open the nets of the pins that stopped an earlier attempt
foreach name [read_names $back_end/eco_open_pins.txt] {
  set iterm [$block findITerm $name]
  if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
    error "pin $name of eco_open_pins.txt is not on a net in the database"
  }
  open_net [$iterm getNet] "pin $name"
  puts "opened net [[$iterm getNet] getName] of pin $name"
}

# Take the guides off every net that keeps its wires
set cleared 0
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $reroute $net]} {
    $net clearGuides
    incr cleared
  }
}
puts "[dict size $reroute] nets to route, guides taken off $cleared nets that keep their wires"

detailed_route -output_drc $reports/eco_drc.rpt -output_maze $back_end/eco_maze.log \
  -droute_end_iter 30 -verbose 1
puts "detailed route violations after the repair: [drt::detailed_route_num_drvs]"
check_antennas -report_file $reports/eco_antennas.rpt

# Write, extract and report the repaired design
write_db $back_end/5_3_eco.odb
extract_routes $back_end/5_3_eco.spef
report_misses "after the repair, extracted"

# Report the slowest register clock pin at SS, which flow/eco.tcl split leaves to keep under 57 ps
set worst_clock_slew 0.0
set worst_clock_pin ""
set over 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || ![$master isSequential] || [$master isBlock]} continue
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set slew [get_property [get_pins $name] slew_max]
    if {$slew > 57.0} {
      incr over
    }
    if {$slew > $worst_clock_slew} {
      set worst_clock_slew $slew
      set worst_clock_pin $name
    }
  }
}
puts [format "register clock pins after the repair, extracted: worst slew %.1f ps at SS on %s, %d over 57 ps" \
  $worst_clock_slew $worst_clock_pin $over]
report_routed $reports eco
