# Clock arrival window of the abutment
source scripts/abutment.tcl

# Give the worst slack over the hop endpoints
proc hop_slack {corner side} {
  global endpoints
  set ends [find_timing_paths -to $endpoints -path_delay $side -scenes $corner \
    -group_path_count [llength $endpoints] -endpoint_path_count 1]
  if {[llength $ends] != [llength $endpoints]} {
    puts "abutment window: $corner $side timed [llength $ends] of [llength $endpoints] hop endpoints"
    exit 1
  }
  set worst none
  foreach end $ends {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Derive the window at each corner
# The skew d is the east clk pin's arrival less the west one's. A later east clock delays the capture
# edge, so hold slack falls by d and setup slack rises by d. The edges are rounded inward to 0.1 ps.
set window [dict create]
foreach corner {ss ff} {
  set setup [hop_slack $corner max]
  set hold [hop_slack $corner min]
  set earliest [expr {-floor($setup * 10) / 10}]
  set latest [expr {floor($hold * 10) / 10}]
  dict set window $corner [list $setup $hold $earliest $latest]
  puts [format "abutment window: %s east clock from %.1f ps to %+.1f ps against the west one" \
    $corner $earliest $latest]
}
lassign [dict get $window ss] - - ss_earliest ss_latest
lassign [dict get $window ff] - - ff_earliest ff_latest
set earliest [expr {max($ss_earliest, $ff_earliest)}]
set latest [expr {min($ss_latest, $ff_latest)}]
puts [format "abutment window: both corners, east clock from %.1f ps to %+.1f ps against the west one" \
  $earliest $latest]

# Give the east instance a clock source of its own
# The pair has one clk port, and a source latency can be set only where a clock is defined, so the
# clock is defined at u_east/clk as well.
create_clock -name clk -period 1000 [list [get_ports clk] [get_pins u_east/clk]]

# Check that the second source leaves the slack as it was
# The clock keeps its propagation and uncertainty when it is defined again, which this confirms.
set failures 0
foreach corner {ss ff} {
  lassign [dict get $window $corner] setup hold
  set_clock_latency -source 0 [get_pins u_east/clk]
  set new_setup [hop_slack $corner max]
  set new_hold [hop_slack $corner min]
  if {abs($new_setup - $setup) > 0.01 || abs($new_hold - $hold) > 0.01} {
    puts [format "abutment window: %s slack moved to %.2f and %.2f ps with the east clock defined apart" \
      $corner $new_setup $new_hold]
    incr failures
  }
}

# Time the hop with the east clock moved
# A skew within the window must meet both checks. One beyond it must fail the check that sets that edge,
# and its path is reported.
proc time_skew {corner skew expected} {
  global endpoints failures work
  set_clock_latency -source $skew [get_pins u_east/clk]
  set setup_slack [hop_slack $corner max]
  set hold_slack [hop_slack $corner min]
  set met [expr {$setup_slack >= 0 && $hold_slack >= 0}]
  puts [format "abutment window: %s east clock %+.1f ps, setup slack %.2f ps, hold slack %.2f ps, %s" \
    $corner $skew $setup_slack $hold_slack [expr {$met ? "met" : "violated"}]]
  switch $expected {
    met {
      set right $met
    }
    setup {
      set right [expr {$setup_slack < 0}]
    }
    hold {
      set right [expr {$hold_slack < 0}]
    }
  }
  if {!$right} {
    puts "abutment window: $corner east clock $skew ps should give $expected"
    incr failures
  }
  foreach check {setup hold} side {max min} {
    report_checks -to $endpoints -path_delay $side -scenes $corner -format full_clock -digits 1 \
      > [format "%s/window_%s_%s_%+.1f.rpt" $work $corner $check $skew]
  }
}

# Time each corner's edges, 1 ps beyond them, and the edges of both corners
foreach corner {ss ff} {
  lassign [dict get $window $corner] - - corner_earliest corner_latest
  time_skew $corner $corner_earliest met
  time_skew $corner [expr {$corner_earliest - 1}] setup
  time_skew $corner $corner_latest met
  time_skew $corner [expr {$corner_latest + 1}] hold
  foreach skew [list $earliest $latest] {
    if {$skew != $corner_earliest && $skew != $corner_latest} {
      time_skew $corner $skew met
    }
  }
}

if {$failures == 0} {
  puts [format "ABUTMENT WINDOW PASS: the hop is met with the east clock from %.1f ps to %+.1f ps" \
    $earliest $latest]
} else {
  puts "ABUTMENT WINDOW FAIL: $failures window checks failed"
  exit 1
}
