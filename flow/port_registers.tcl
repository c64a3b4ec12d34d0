# Port register walk

# Follow a port's net through buffers and inverters to its registers
# Repair puts buffers between a port and its register. Inputs are followed to their loads and outputs
# back to their driver, and any other gate ends the walk.
proc direct_registers {bterm} {
  set inward [expr {[$bterm getIoType] == "INPUT"}]
  set nets [list [$bterm getNet]]
  set seen [dict create]
  set found {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net == "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {$inward != [$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential]} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        foreach other [$inst getITerms] {
          if {[$other getSigType] != "SIGNAL" || [$other getNet] == "NULL"} continue
          if {$inward ? [$other isOutputSignal] : [$other isInputSignal]} {
            lappend nets [$other getNet]
          }
        }
      }
    }
  }
  return [lsort -unique $found]
}
