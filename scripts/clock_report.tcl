# Clock tree report
source build/flow/platform.tcl
source flow/corners.tcl

# Take the settings from the environment
proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}
set database [setting CLOCK_DATABASE build/cts/6_final.odb]
set corner [setting CLOCK_CORNER ss]
set mode [setting CLOCK_MODE func]
set sdc [setting CLOCK_SDC constraints/ostuni_lr_$mode.sdc]
set insertion_limit [setting CLOCK_INSERTION_LIMIT 350]
set skew_limit [setting CLOCK_SKEW_LIMIT 80]
set pair_limit [setting CLOCK_PORT_PAIR_LIMIT 25]
set mean_limit [setting CLOCK_PORT_MEAN_LIMIT 20]
puts "clock report: $database, corner $corner, mode $mode"

# Read the design at one corner
read_corners [list $corner]
read_db $database
source $::env(SET_RC_TCL)
set block [ord::get_db_block]

# Note any clock-path slew limit while the constraints are read
# The timer keeps no query for it, so the command is wrapped for the length of read_sdc.
set clock_slew_limit ""
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set value [sta::time_ui_sta [lindex [lsearch -inline -all -not -glob $args -*] 0]]
    if {$::clock_slew_limit eq "" || $value < $::clock_slew_limit} {
      set ::clock_slew_limit $value
    }
  }
  uplevel 1 sdc_set_max_transition $args
}
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $sdc
rename set_max_transition ""
rename sdc_set_max_transition set_max_transition
set_propagated_clock [all_clocks]

# Find the port registers
# The clock, the asynchronous reset, the slot strap and the static test controls carry no port budget.
proc clock_pins_of {pins} {
  set found {}
  foreach pin $pins {
    foreach other [get_pins -of_objects [$pin instance]] {
      if {[get_property $other is_register_clock]} {
        lappend found [get_full_name $other]
      }
    }
  }
  return [lsort -unique $found]
}
# The scan ports carry nothing in the functional mode and are timed in the shift mode at a tenth of the
# clock rate, so only that mode counts their registers.
set quiet {clk rst_n wb_id* scan_en test_mode}
if {$mode ne "shift"} {
  lappend quiet scan_in* scan_out*
}
set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set static 0
  foreach pattern $quiet {
    if {[string match $pattern $name]} {
      set static 1
      break
    }
  }
  if {$static} continue
  if {[$bterm getIoType] == "INPUT"} {
    lappend inputs $name
  } else {
    lappend outputs $name
  }
}
set west [clock_pins_of [get_fanout -from [get_ports {wb_in[*]}] -endpoints_only -flat]]
set east [clock_pins_of [get_fanin -to [get_ports {wb_out[*]}] -startpoints_only -flat]]
set ports [lsort -unique [concat \
  [clock_pins_of [get_fanout -from [get_ports $inputs] -endpoints_only -flat]] \
  [clock_pins_of [get_fanin -to [get_ports $outputs] -startpoints_only -flat]]]]

# Extract a routed design, estimate a placed one
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] != "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set spef [file rootname $database].spef
  puts "parasitics: $spef"
  read_spef $spef
} else {
  puts "parasitics: estimated from the placement"
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
sta::worst_slack_cmd max

# Arrival of the rising clock edge at a pin, midway between early and late, in ps
proc arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$early == "NULL" || $late == "NULL"} {
    error "no clock reaches [get_full_name $pin]"
  }
  return [expr {([$early arrival] + [$late arrival]) / 2 * 1e12}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Measure every register and memory clock pin
set registers [dict create]
set memories [dict create]
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    dict set memories $name [arrival $pin]
  } else {
    dict set registers $name [arrival $pin]
  }
}
set all [concat [dict values $registers] [dict values $memories]]
set register_mean [mean [dict values $registers]]
set insertion [tcl::mathfunc::max {*}$all]
set skew [expr {$insertion - [tcl::mathfunc::min {*}$all]}]
puts [format "registers: %d, mean arrival %.1f ps, from %.1f to %.1f ps" [dict size $registers] \
  $register_mean [tcl::mathfunc::min {*}[dict values $registers]] \
  [tcl::mathfunc::max {*}[dict values $registers]]]
puts [format "memory clock pins: %d, mean arrival %.1f ps, from %.1f to %.1f ps" [dict size $memories] \
  [mean [dict values $memories]] [tcl::mathfunc::min {*}[dict values $memories]] \
  [tcl::mathfunc::max {*}[dict values $memories]]]

# Compare the west and east port registers
set west_times [lmap name $west {dict get $registers $name}]
set east_times [lmap name $east {dict get $registers $name}]
set pair [expr {max([tcl::mathfunc::max {*}$west_times] - [tcl::mathfunc::min {*}$east_times], \
  [tcl::mathfunc::max {*}$east_times] - [tcl::mathfunc::min {*}$west_times])}]
puts [format "west port registers: %d, mean %.1f ps; east port registers: %d, mean %.1f ps" \
  [llength $west] [mean $west_times] [llength $east] [mean $east_times]]

# Compare every port register with the mean
set worst_port ""
set port_offset 0.0
foreach name $ports {
  set offset [expr {abs([dict get $registers $name] - $register_mean)}]
  if {$offset >= $port_offset} {
    set port_offset $offset
    set worst_port $name
  }
}
puts [format "port registers: %d, farthest from the mean %s at %.1f ps" [llength $ports] $worst_port \
  [dict get $registers $worst_port]]

# Read the slew at every pin of the tree
# The walk starts at the clock port and passes through every buffer and gate down to the clock pins.
set slew_figure ""
if {$clock_slew_limit ne ""} {
  set nets [list [[$block findBTerm clk] getNet]]
  set tree_pins {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      lappend tree_pins $iterm
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [$inst getMaster] == "NULL"} continue
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[get_property $pin is_register_clock]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  set worst_slew 0.0
  set over 0
  foreach iterm [lsort -unique $tree_pins] {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set vertex [lindex [$pin vertices] 0]
    set slew [expr {max([sta::Vertex_slew $vertex rise max], [sta::Vertex_slew $vertex fall max])}]
    if {$slew > $clock_slew_limit} {
      incr over
    }
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_slew_pin [get_full_name $pin]
    }
  }
  puts [format "clock tree pins: %d, slowest edge %.1f ps at %s, %d over the limit" \
    [llength [lsort -unique $tree_pins]] [expr {$worst_slew * 1e12}] $worst_slew_pin $over]
  set slew_figure [list "clock slew" [expr {$worst_slew * 1e12}] [expr {$clock_slew_limit * 1e12}]]
} else {
  puts "clock slew: the constraints set no clock-path limit"
}

# Hold the figures to their limits
set failed 0
set rows [list \
  [list "insertion delay" $insertion $insertion_limit] \
  [list "skew" $skew $skew_limit] \
  [list "west against east" $pair $pair_limit] \
  [list "port against mean" $port_offset $mean_limit]]
if {$slew_figure ne ""} {
  lappend rows $slew_figure
}
puts [format "%-20s %8s %8s" figure ps limit]
foreach row $rows {
  lassign $row label value limit
  set verdict ok
  if {$value > $limit} {
    set verdict OVER
    set failed 1
  }
  puts [format "%-20s %8.1f %8.1f  %s" $label $value $limit $verdict]
}
if {$failed} {
  puts "clock report: FAIL ($corner, $mode)"
  exit 1
}
puts "clock report: pass ($corner, $mode)"
