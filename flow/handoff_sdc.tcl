# Standalone hand-off SDC
source build/flow/platform.tcl
source flow/corners.tcl
source scripts/handoff_timing.tcl

set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set database [expr {[info exists ::env(HANDOFF_DB)] ? $::env(HANDOFF_DB) : "build/cts/6_final.odb"}]
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/handoff/views"}]
set folder [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff/ostuni_lr"}]
set check [expr {[info exists ::env(HANDOFF_CHECK)] ? $::env(HANDOFF_CHECK) : "build/handoff/check"}]
set project constraints/ostuni_lr_$mode.sdc
set spef $views/ostuni_lr_$corner.spef
file mkdir $folder $check

# Read one corner with the parasitics of the views
puts "handoff sdc: reading $database at $corner"
source $::env(PLATFORM_TCL)
read_corner_libraries $corner $check/liberty_$corner
read_db $database
read_spef $spef

# Read the project SDC as sign-off reads it
# Sign-off marks the tree as built and names the mode and corner, so the budgets count from the mean
# clock arrival and the functional SDC takes its sign-off branch.
set ::SIGNOFF_MODE $mode
set ::SIGNOFF_CORNER [string toupper $corner]
set ::SIGNOFF_ROLE [dict get {ss slow tt typical ff fast} $corner]
set ::clock_tree_built 1
puts "handoff sdc: reading $project in the $mode mode"
read_sdc $project
set_propagated_clock [all_clocks]
read_spef $spef

# Find the register at the mean arrival
set outside [at_mean_arrival clk]
if {[lsearch -exact $outside -reference_pin] < 0} {
  error "at_mean_arrival gave '$outside' on $database, which has no clock tree"
}
set reference [lindex $outside end]
set reference_name [get_full_name $reference]
set mean [mean_clock_arrival clk]
set late [get_property $reference arrival_max_rise]
set early [get_property $reference arrival_min_rise]
puts [format "handoff sdc: mean clock arrival %.3f ps, %s at %.3f ps late and %.3f ps early" \
  $mean $reference_name $late $early]

# Time the ports with the project SDC
write_port_slacks $check/project_${mode}_$corner.slacks
puts "handoff sdc: wrote $check/project_${mode}_$corner.slacks"

# Resolve the budgets to numbers
# The timer counts a delay with a reference pin from that pin's late clock arrival for -max and its
# early one for -min, on inputs and outputs alike. An output delay moves the other way.
proc resolve {command side budget} {
  global late early
  set arrival [expr {$side eq "max" ? $late : $early}]
  set sign [expr {$command eq "input" ? 1 : -1}]
  return [format %.3f [expr {$budget + $sign * $arrival}]]
}

# Copy the project SDC with the numbers in place
# The sign-off branch of a mode test is kept and the flow's branch dropped. The comment block above
# such a test keeps only its first line, since the rest explains the flow's branch.
set in [open $project]
set lines [split [string trimright [read $in] \n] \n]
close $in
set body {}
set comments {}
set branch none
set resolved 0
foreach line $lines {
  if {$branch eq "signoff"} {
    if {[regexp {^\s*\}\s*else\s*\{\s*$} $line]} {
      set branch flow
    } elseif {[regexp {^\s*\}\s*$} $line]} {
      set branch none
    } else {
      lappend body [regsub {^  } $line {}]
    }
    continue
  }
  if {$branch eq "flow"} {
    if {[regexp {^\s*\}\s*$} $line]} {
      set branch none
    }
    continue
  }
  if {[regexp {^\s*#} $line]} {
    lappend comments $line
    continue
  }
  if {[regexp {^\s*source\s+\S*/signoff/sdc\.tcl\s*$} $line] \
      || [regexp {^\s*set\s+outside\s+\[at_mean_arrival\s+clk\]\s*$} $line]} {
    set comments {}
    continue
  }
  if {[regexp {^\s*if\s*\{\[info exists ::SIGNOFF_MODE\]\}\s*\{\s*$} $line]} {
    lappend body {*}[lrange $comments 0 0]
    set comments {}
    set branch signoff
    continue
  }
  if {[regexp {^(\s*)set_(input|output)_delay\s+\{\*\}\$outside\s+-(max|min)\s+(\S+)\s+(.*)$} $line \
      -> indent command side budget rest]} {
    if {![string is double -strict $budget]} {
      error "$project: budget '$budget' is not a number in: $line"
    }
    set line "${indent}set_${command}_delay -clock clk -$side [resolve $command $side $budget] $rest"
    incr resolved
  }
  lappend body {*}$comments $line
  set comments {}
}
lappend body {*}$comments
if {$branch ne "none"} {
  error "$project: the SIGNOFF_MODE test is not closed"
}
foreach line $body {
  if {[regexp {outside|SIGNOFF|at_mean_arrival|/opt/signoff} $line]} {
    error "$project: this line was left unresolved: $line"
  }
}
if {$resolved == 0} {
  error "$project: no budget counts from the mean clock arrival"
}

# Write the standalone SDC
# The first line keeps the project's title, and the header says where the numbers came from.
set CORNER [string toupper $corner]
set others [lmap other {ss tt ff} {
  if {$other eq $corner} continue
  format "ostuni_lr_%s_%s.sdc" $mode $other
}]
set header [list \
  "[lindex $body 0], standalone at $CORNER" \
  "" \
  "# Written by flow/handoff_sdc.tcl from $project and $database." \
  "# The project counts port budgets from the mean clock arrival at the registers, [format %.3f $mean] ps at" \
  "# $CORNER in this mode. The register nearest it ($reference_name)" \
  "# is reached at [format %.3f $late] ps late and [format %.3f $early] ps early. The -max delays here add the" \
  "# late arrival to the input budgets and take it from the output budgets, and the -min delays do the" \
  "# same with the early arrival. The files [join $others { and }] hold the" \
  "# numbers of the other corners. Test controls are held as in sign-off."]
set text {}
foreach line [concat $header [lrange $body 1 end]] {
  if {$line eq "" && [lindex $text end] eq ""} {
    continue
  }
  lappend text $line
}
set out [open $folder/ostuni_lr_${mode}_$corner.sdc w]
puts $out [join $text \n]
close $out
puts "handoff sdc: wrote $folder/ostuni_lr_${mode}_$corner.sdc with $resolved budgets resolved"

# Note the resolution for the record
set out [open $check/arrival_${mode}_$corner.txt w]
puts $out [format "%s %s mean %.3f reference %s late %.3f early %.3f budgets %d" \
  $mode $corner $mean $reference_name $late $early $resolved]
close $out
