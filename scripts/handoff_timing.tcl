# Hand-off timing procedures

# Read the Liberty views of one corner, with the clock gates opened to scan
# The kit's clock gates carry 'when : "(ENA) + (!ENA * SE)"' on the clock arc, and OpenSTA then
# passes no clock edge through a gate whose SE is held at 1. In the shift mode that leaves every
# register behind a gate untimed and moves the mean clock arrival. The sequential views are read
# from a copy without that condition, as sign-off reads them.
proc read_corner_libraries {corner scratch} {
  file mkdir $scratch
  foreach lib [corner_libraries $corner] {
    if {[string match *_SEQ_* [file tail $lib]]} {
      set in [open $lib]
      set text [read $in]
      close $in
      set removed [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]
      if {$removed == 0} {
        error "$lib has no clock gate condition to remove"
      }
      set lib $scratch/[file tail $lib]
      set out [open $lib w]
      puts -nonewline $out $text
      close $out
      puts "handoff timing: $lib read without $removed clock gate conditions"
    }
    read_liberty $lib
  }
}

# Give a port slack in ps, or none where no path is constrained
proc port_slack {port side} {
  set slack [get_property $port slack_$side]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    return none
  }
  return [format %.3f $slack]
}

# Write the worst setup and hold slack at every data port
# The slack at a port pin covers every path that starts or ends there, set_max_delay bounds included.
proc write_port_slacks {path} {
  set out [open $path w]
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    puts $out "[get_full_name $port] [get_property $port direction] [port_slack $port max] [port_slack $port min]"
  }
  close $out
}

# Read a slack file into a dict of port to {direction setup hold}
proc read_port_slacks {path} {
  set slacks [dict create]
  set in [open $path]
  while {[gets $in line] >= 0} {
    if {[llength $line] != 4} {
      close $in
      error "$path: cannot read the line '$line'"
    }
    dict set slacks [lindex $line 0] [lrange $line 1 end]
  }
  close $in
  if {[dict size $slacks] == 0} {
    error "$path holds no port"
  }
  return $slacks
}
