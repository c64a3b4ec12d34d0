# Standalone SDC against the project SDC
source build/flow/platform.tcl
source flow/corners.tcl
source scripts/handoff_timing.tcl

set corner $::env(HANDOFF_CORNER)
set modes [expr {[info exists ::env(HANDOFF_MODES)] ? $::env(HANDOFF_MODES) : "func shift"}]
set database [expr {[info exists ::env(HANDOFF_DB)] ? $::env(HANDOFF_DB) : "build/cts/6_final.odb"}]
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/handoff/views"}]
set folder [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff/ostuni_lr"}]
set check [expr {[info exists ::env(HANDOFF_CHECK)] ? $::env(HANDOFF_CHECK) : "build/handoff/check"}]
set spef $views/ostuni_lr_$corner.spef
set limit 0.01

# Read one corner
puts "handoff sdc check: reading $database at $corner"
source $::env(PLATFORM_TCL)
read_corner_libraries $corner $check/liberty_$corner
read_db $database

# Compare the port slacks of one mode
# The project slacks were written by flow/handoff_sdc.tcl with sign-off's reading of the project SDC.
proc compare_slacks {project_path standalone_path limit} {
  set project [read_port_slacks $project_path]
  set standalone [read_port_slacks $standalone_path]
  set faults 0
  set compared 0
  set untimed 0
  set worst 0.0
  set worst_at none
  foreach name [lsort -dictionary [lsort -unique [concat [dict keys $project] [dict keys $standalone]]]] {
    if {![dict exists $project $name] || ![dict exists $standalone $name]} {
      puts "handoff sdc check: $name is timed in one file only"
      incr faults
      continue
    }
    lassign [dict get $project $name] direction project_setup project_hold
    lassign [dict get $standalone $name] - standalone_setup standalone_hold
    foreach kind {setup hold} old [list $project_setup $project_hold] new [list $standalone_setup $standalone_hold] {
      if {$old eq "none" && $new eq "none"} {
        incr untimed
        continue
      }
      if {$old eq "none" || $new eq "none"} {
        puts "handoff sdc check: $name $kind slack is $old ps with the project SDC and $new ps standalone"
        incr faults
        continue
      }
      incr compared
      set difference [expr {abs($new - $old)}]
      if {$difference > $worst} {
        set worst $difference
        set worst_at "$name $kind ($old ps, standalone $new ps)"
      }
      if {$difference > $limit} {
        if {$faults < 20} {
          puts "handoff sdc check: $name $kind slack $new ps standalone, $old ps with the project SDC"
        }
        incr faults
      }
    }
  }
  puts [format "handoff sdc check: %d port slacks compared, %d untimed in both, worst difference %.3f ps at %s" \
    $compared $untimed $worst $worst_at]
  return $faults
}

set faults 0
foreach mode $modes {
  set sdc $folder/ostuni_lr_${mode}_$corner.sdc
  if {![file exists $sdc]} {
    error "$sdc does not exist"
  }

  # Time the ports with the standalone SDC
  # Each mode starts from a cleared timer, and the parasitics are read after the SDC sets its loads.
  puts "handoff sdc check: reading $sdc"
  sta::clear_sta
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_spef $spef
  write_port_slacks $check/standalone_${mode}_$corner.slacks

  set mode_faults [compare_slacks $check/project_${mode}_$corner.slacks \
    $check/standalone_${mode}_$corner.slacks $limit]
  if {$mode_faults} {
    puts "handoff sdc check: $mode at $corner has $mode_faults port slacks apart by more than $limit ps"
  }
  incr faults $mode_faults
}

if {$faults == 0} {
  puts "SDC PASS: the standalone SDC of [join $modes { and }] at $corner gives the project's port slacks within $limit ps"
} else {
  puts "SDC FAIL: $faults port slacks at $corner differ from the project SDC's or are missing"
  exit 1
}
