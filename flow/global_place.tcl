# Global placement
source build/flow/platform.tcl
source $::env(PLATFORM_TCL)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db build/flow/2_5_pdn.odb
read_sdc $::env(SDC_FUNC)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# Keep signals off M7
set_routing_layers -signal M2-M6 -clock M2-M6
set_global_routing_layer_adjustment M2-M6 0.25

# Swap in the scan flops
source $::env(SCAN_SWAP)

# Drop synthesis buffers and buffer the ports
remove_buffers
buffer_ports

# Find the register behind a bus port
# The walk passes through the port buffer and any inverter on the way, so it finds the west
# register from wb_in and the east register from wb_out.
proc port_register {block port_name} {
  set inward [string match wb_in* $port_name]
  set net [[$block findBTerm $port_name] getNet]
  for {set step 0} {$step < 4} {incr step} {
    set next NULL
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$inward != [$iterm isInputSignal]} {
        continue
      }
      if {[[$inst getMaster] isSequential]} {
        return $inst
      }
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        foreach other [$inst getITerms] {
          if {[$other getSigType] == "SIGNAL" && [$other getNet] != $net && [$other getNet] != "NULL"} {
            set next [$other getNet]
          }
        }
      }
    }
    if {$next == "NULL"} {
      break
    }
    set net $next
  }
  error "no register found behind $port_name"
}

# Hold the bus port registers beside their pins
# Bit i of each port register stands in the row of its pin, in two columns from the core edge, so
# the west and east registers mirror each other. They stay fixed while the rest is placed and are
# released for legalization afterwards.
set block [ord::get_db_block]
set core [$block getCoreArea]
set endcap [[[ord::get_db] findMaster $::env(TAP_CELL_NAME)] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach row [$block getRows] {
  set row_orient([lindex [$row getOrigin] 1]) [$row getOrient]
}
set port_registers {}
set bus_bits [llength [get_ports {wb_in[*]}]]
for {set bit 0} {$bit < $bus_bits} {incr bit} {
  foreach side {west east} port_name [list "wb_in\[$bit\]" "wb_out\[$bit\]"] {
    set register [port_register $block $port_name]
    set pin_box [[lindex [[$block findBTerm $port_name] getBPins] 0] getBBox]
    set y [expr {[$core yMin] + ([$pin_box yMin] - [$core yMin]) / $row_height * $row_height}]
    set column [incr taken($side,$y)]
    set width [[$register getMaster] getWidth]
    if {$side == "west"} {
      set x [expr {[$core xMin] + $endcap + ($column - 1) * $width}]
    } else {
      set x [expr {[$core xMax] - $endcap - $column * $width}]
    }
    $register setOrient $row_orient($y)
    $register setLocation $x $y
    $register setPlacementStatus FIRM
    lappend port_registers $register
  }
}
puts "holding [llength $port_registers] bus port registers beside their pins"

# Place
global_placement -timing_driven -routability_driven -density 0.62 -force_center_initial_place

# Release the port registers
foreach register $port_registers {
  $register setPlacementStatus PLACED
}

# Find the stream port registers
# These are the first registers behind the CDEF inputs, as the clock tree stage finds them.
set stream_registers [dict create]
foreach pin [get_fanout -from [get_ports {cdef_data[*] cdef_valid cdef_last}] -endpoints_only -flat] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL" && [[[$iterm getInst] getMaster] isSequential]} {
    dict set stream_registers [$iterm getInst] 1
  }
}
set stream_registers [dict keys $stream_registers]

# Pull stray stream port registers back to the others
# A stream port register with few loads can follow them far from its pin. Four copies of the head
# beat stood 70 um south in r09 and needed a clock tap of their own. Each register more than 20 um
# from the median of all of them moves to that median, and legalization finds it a site there. Moved,
# the four kept over 170 ps of setup slack on both sides at placement.
set centres [lmap register $stream_registers {
  set box [$register getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}]
set middle [expr {[llength $centres] / 2}]
set median_x [lindex [lsort -integer [lmap centre $centres {lindex $centre 0}]] $middle]
set median_y [lindex [lsort -integer [lmap centre $centres {lindex $centre 1}]] $middle]
set reach [ord::microns_to_dbu 20.0]
set row_y [expr {[$core yMin] + ($median_y - [$core yMin]) / $row_height * $row_height}]
set pulled 0
foreach register $stream_registers centre $centres {
  lassign $centre x y
  if {abs($x - $median_x) + abs($y - $median_y) <= $reach} continue
  puts [format "pulling %s from (%.1f, %.1f) um" [$register getName] [ord::dbu_to_microns $x] \
    [ord::dbu_to_microns $y]]
  $register setOrient $row_orient($row_y)
  $register setLocation [expr {$median_x - [[$register getMaster] getWidth] / 2}] $row_y
  incr pulled
}
puts [format "pulled %d of %d stream port registers to (%.1f, %.1f) um" $pulled \
  [llength $stream_registers] [ord::dbu_to_microns $median_x] [ord::dbu_to_microns $median_y]]

# Stitch the scan chains by location
source $::env(SCAN_STITCH)

# Connect the supplies of the new cells
global_connect

# Report
estimate_parasitics -placement
report_design_area
report_wns
report_tns

write_db build/flow/3_1_global_place.odb
