# Timing model against its database
source scripts/view_timing.tcl

set corner $::env(VIEWS_CORNER)
set folder [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/handoff/views"}]
set check $folder/check
set limit 10.0

# Wrap the model in a top with the same ports
set wrapper $check/model_$corner.v
set out [open $wrapper w]
set names {}
set declarations {}
foreach port [netlist_ports $folder/ostuni_lr.v] {
  lassign $port direction range name
  lappend names $name
  lappend declarations "  $direction $range $name;"
}
puts $out "module ostuni_lr_model ([join $names {, }]);"
puts $out [join $declarations \n]
puts $out "  ostuni_lr u_model ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
puts $out "endmodule"
close $out

# Time the models as the database was timed
# The late model serves setup and the early one hold, as a chip-level timer reads them.
puts "view check: ostuni_lr_$corner.lib and ostuni_lr_${corner}_min.lib"
read_liberty -max $folder/ostuni_lr_$corner.lib
read_liberty -min $folder/ostuni_lr_${corner}_min.lib
read_verilog $wrapper
link_design ostuni_lr_model
read_sdc $check/view_$corner.sdc
set_propagated_clock [all_clocks]
constrain_ports
write_port_timing $check/model_$corner.ports

# Compare the port checks of the database and the model
proc compare_ports {database_path model_path limit load} {
  global corner summary
  set database [read_port_timing $database_path]
  set model [read_port_timing $model_path]
  set worst [dict create setup 0.0 hold 0.0]
  set worst_port [dict create setup none hold none]
  set compared [dict create setup 0 hold 0]
  set bound {}
  set bound_arcs {}
  set untimed {}
  set faults 0
  foreach name [lsort -dictionary [dict keys $database]] {
    if {![dict exists $model $name]} {
      puts "view check: $name is not a pin of the model"
      incr faults
      continue
    }
    lassign [dict get $database $name] direction database_setup database_hold
    lassign [dict get $model $name] - model_setup model_hold
    foreach kind {setup hold} database_slack [list $database_setup $database_hold] \
        model_slack [list $model_setup $model_hold] {
      if {$database_slack eq $model_slack && $database_slack in {none bound}} {
        if {$database_slack eq "bound"} {
          if {$name ni $bound} {
            lappend bound $name
          }
          lappend bound_arcs "$name $kind"
        } elseif {$database_slack eq "none"} {
          lappend untimed "$name $kind"
        }
        continue
      }
      if {![string is double -strict $database_slack] || ![string is double -strict $model_slack]} {
        puts "view check: $name $kind slack is $database_slack on the database and $model_slack in the model"
        incr faults
        continue
      }
      dict incr compared $kind
      set difference [expr {abs($model_slack - $database_slack)}]
      if {$difference > [dict get $worst $kind]} {
        dict set worst $kind $difference
        dict set worst_port $kind "$name (database $database_slack ps, model $model_slack ps)"
      }
      if {$difference > $limit} {
        if {$faults < 20} {
          puts "view check: $name $kind slack differs by [format %.2f $difference] ps\
            (database $database_slack, model $model_slack)"
        }
        incr faults
      }
    }
  }
  if {[llength $bound]} {
    puts "view check: not compared, bound by set_max_delay on both: [join $bound {, }]"
  }
  if {[llength $untimed]} {
    puts "view check: not compared, no path on either: [join $untimed {, }]"
  }
  puts "view check: [dict get $compared setup] setup and [dict get $compared hold] hold port arcs compared"
  foreach kind {setup hold} {
    set difference [format %.2f [dict get $worst $kind]]
    puts "view check: worst $kind difference $difference ps at [dict get $worst_port $kind]"
  }

  # Note the figures for the record
  foreach kind {setup hold} {
    puts $summary [list $corner $load $kind [format %.2f [dict get $worst $kind]] [dict get $compared $kind] \
      [dict get $worst_port $kind]]
  }
  foreach item $bound_arcs {
    puts $summary [list $corner $load left_out {*}$item "bound by set_max_delay"]
  }
  foreach item $untimed {
    puts $summary [list $corner $load left_out {*}$item "no path on either"]
  }
  puts $summary [list $corner $load faults $faults]
  return $faults
}

# Compare at the SDC load
set summary [open $check/summary_$corner.txt w]
puts "view check: ports with the SDC load on the outputs"
set faults [compare_ports $check/database_$corner.ports $check/model_$corner.ports $limit sdc_load]

# Compare with no outside load
puts "view check: ports with no outside load"
set_load 0 [all_outputs]
write_port_timing $check/model_${corner}_unloaded.ports
set unloaded [compare_ports $check/database_${corner}_unloaded.ports $check/model_${corner}_unloaded.ports $limit \
  no_load]
incr faults $unloaded
close $summary

if {$faults == 0} {
  puts "VIEW PASS: $corner models within $limit ps of the database at every port"
} else {
  puts "VIEW FAIL: $faults port checks of the $corner models differ from the database or are missing"
  exit 1
}
