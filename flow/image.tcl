# Shapes for the layout pictures
source flow/port_registers.tcl
set database [expr {[info exists ::env(IMAGE_DB)] ? $::env(IMAGE_DB) : "build/flow/3_2_place.odb"}]
set shapes [expr {[info exists ::env(IMAGE_SHAPES)] ? $::env(IMAGE_SHAPES) : "build/flow/reports/place_shapes.txt"}]
read_db $database
set block [ord::get_db_block]
file mkdir [file dirname $shapes]
set out [open $shapes w]

# Write a box line
proc put_box {out kind box} {
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Give the centre of a box
proc centre {box} {
  return "[expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]"
}

# Die and core
put_box $out die [$block getDieArea]
put_box $out core [$block getCoreArea]

# Bus port registers
set bus_ports [dict create]
foreach bterm [$block getBTerms] {
  if {![regexp {^wb_(in|out)\[} [$bterm getName]]} continue
  if {[$bterm getNet] eq "NULL"} continue
  foreach inst [direct_registers $bterm] {
    dict set bus_ports [$inst getName] 1
  }
}
puts "bus port registers: [dict size $bus_ports]"

# Instances by kind
# The buffers that flow/clock_trunk.tcl places are all named clock_*.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[regexp {^(FILLER|DECAP)} $name]} {
    continue
  } elseif {[string match TAPCELL* $name]} {
    set kind tap
  } elseif {[dict exists $bus_ports [$inst getName]]} {
    set kind port
  } elseif {[string match clock_* [$inst getName]]} {
    set kind clock
  } elseif {[$master isSequential]} {
    set kind flop
  } elseif {[string match ICG* $name]} {
    set kind gate
  } elseif {[regexp {^(BUF|INV|HB)} $name]} {
    set kind buffer
  } else {
    set kind logic
  }
  put_box $out $kind [$inst getBBox]
}

# Clock trunk and the branches of flow/clock_trunk.tcl, driver to load
# The lines join the centres of the clock pin and of the buffers named clock_*, so they show the
# topology of the trunk, the H-tree and the memory feeds, not the routed wires.
foreach net [$block getNets] {
  set driver ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "clk"} {
      set driver [centre [[lindex [$bterm getBPins] 0] getBBox]]
    }
  }
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match clock_* [$inst getName]]} continue
    if {[$iterm isOutputSignal]} {
      set driver [centre [$inst getBBox]]
    } elseif {[$iterm isInputSignal]} {
      lappend loads [centre [$inst getBBox]]
    }
  }
  if {$driver eq ""} continue
  foreach load $loads {
    puts $out "trunk $driver $load"
  }
}

# Signal pins
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set kind [expr {[regexp {^wb_(in|out)\[} [$bterm getName]] ? "bus_pin" : "pin"}]
    put_box $out $kind [$bpin getBBox]
  }
}

close $out
puts "wrote $shapes"
