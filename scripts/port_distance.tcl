# Port register distances
source build/flow/platform.tcl
source flow/corners.tcl
source flow/port_registers.tcl

# Take the settings from the environment
proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}
set database [setting PORT_DATABASE build/cts/6_final.odb]
set listing [setting PORT_LIST ""]
set worst_count [setting PORT_WORST 5]
puts "port distance: $database"

# Read the design
read_corners ss
read_db $database
set block [ord::get_db_block]
set interfaces {
  cdef_data north  cdef_valid north  cdef_last north  cdef_ready north
  wb_in west  wb_out east
  lr_error south  scan_in south  scan_out south  rst_n south  wb_id south
}

# Centre of a port's pin and of an instance, in um
proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Find the first registers behind a port through any logic, as the clock report does
proc stage_registers {bterm} {
  set port [get_ports [$bterm getName]]
  if {[$bterm getIoType] == "INPUT"} {
    set pins [get_fanout -from $port -endpoints_only -flat]
  } else {
    set pins [get_fanin -to $port -startpoints_only -flat]
  }
  set found {}
  foreach pin $pins {
    if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm == "NULL"} continue
    if {[[[$iterm getInst] getMaster] isSequential]} {
      lappend found [$iterm getInst]
    }
  }
  return [lsort -unique $found]
}

# Measure every register against the pin of its port
# A register behind several ports of one interface counts once, at its nearest pin.
set direct [dict create]
set stage [dict create]
set ports 0
foreach {prefix side} $interfaces {
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name ne $prefix && ![string match "$prefix\\\[*" $name]} continue
    lassign [pin_centre $bterm] pin_x pin_y
    foreach kind {direct stage} {
      foreach inst [${kind}_registers $bterm] {
        lassign [inst_centre $inst] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        set key [list $prefix [$inst getName]]
        if {![dict exists [set $kind] $key] || [lindex [dict get [set $kind] $key] 0] > $distance} {
          dict set $kind $key [list $distance $name $x $y]
        }
      }
    }
    if {[incr ports] % 100 == 0} {
      puts "port distance: $ports ports walked"
    }
  }
}
puts "port distance: $ports ports walked"
if {$ports == 0 || [dict size $stage] == 0} {
  error "port distance: no port register found"
}

# Summarize by interface
# The path column says whether every register of an interface is reached through buffers alone.
proc summary {table direct interfaces worst_count} {
  puts ""
  puts [format "%-12s %-6s %-8s %9s %8s %8s %8s" interface edge path registers min median max]
  set worst {}
  foreach {prefix side} $interfaces {
    set distances {}
    set path buffers
    foreach key [dict keys $table [list $prefix *]] {
      lassign [dict get $table $key] distance port x y
      lappend distances $distance
      lappend worst [list $distance [lindex $key 1] $port $x $y]
      if {![dict exists $direct $key]} {
        set path logic
      }
    }
    if {![llength $distances]} {
      puts [format "%-12s %-6s %-8s %9d %8s %8s %8s" $prefix $side - 0 - - -]
      continue
    }
    set sorted [lsort -real $distances]
    puts [format "%-12s %-6s %-8s %9d %8.1f %8.1f %8.1f" $prefix $side $path [llength $sorted] \
      [lindex $sorted 0] [lindex $sorted [expr {[llength $sorted] / 2}]] [lindex $sorted end]]
  }
  puts "farthest:"
  foreach row [lrange [lsort -real -decreasing -index 0 $worst] 0 [expr {$worst_count - 1}]] {
    lassign $row distance inst port x y
    puts [format "  %7.1f um  %-44s from %-14s at (%.1f, %.1f)" $distance $inst $port $x $y]
  }
}
puts ""
puts "first registers behind each port (um, register centre to pin centre)"
summary $stage $direct $interfaces $worst_count

# Group the stream port registers as the clock tree stage does
# Only a database without a clock tree has the register clock pins on the clock port's net.
source flow/clock_trunk.tcl
set clock_net [[$block findBTerm clk] getNet]
set north_pins [register_clock_pins \
  [get_fanout -from [get_ports {cdef_data[*] cdef_valid cdef_last}] -endpoints_only -flat]]
set north_pins [lmap iterm $north_pins {expr {[$iterm getNet] == $clock_net ? $iterm : [continue]}}]
puts ""
if {![llength $north_pins]} {
  puts "stream port tap groups: not counted, the clock tree is built"
} else {
  set reach [ord::microns_to_dbu 30.0]
  set north_x [median [lmap iterm $north_pins {lindex [iterm_location $iterm] 0}]]
  set north_y [median [lmap iterm $north_pins {lindex [iterm_location $iterm] 1}]]
  set rest $north_pins
  set sizes {}
  while {[llength $rest]} {
    lassign [split_near $rest $north_x $north_y $reach] group rest
    lappend sizes [llength $group]
    if {[llength $rest]} {
      lassign [iterm_location [lindex $rest 0]] north_x north_y
    }
  }
  puts "stream port tap groups: [llength $sizes] ([join $sizes {, }] registers)"
}

# Write the whole list
if {$listing ne ""} {
  set out [open $listing w]
  dict for {key value} $stage {
    lassign $value distance port x y
    set path [expr {[dict exists $direct $key] ? "buffers" : "logic"}]
    puts $out [format "%s %s %s %s %.2f %.2f %.2f" {*}$key $port $path $x $y $distance]
  }
  close $out
  puts "port distance: list written to $listing"
}
