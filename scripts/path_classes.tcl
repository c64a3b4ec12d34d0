# Worst paths by class

# Run one corner and one mode per session:
#   PATHS_RUN=/var/cache/ostuni_r09 PATHS_CORNER=SS PATHS_MODE=func openroad -threads 4 -exit scripts/path_classes.tcl
# PATHS_OUT (default build/paths/<run>) and PATHS_COUNT (endpoints listed per check, default 200) are optional.

set root [file normalize [file join [file dirname [info script]] ..]]
set run [file normalize $::env(PATHS_RUN)]
set corner $::env(PATHS_CORNER)
set mode $::env(PATHS_MODE)
set count [expr {[info exists ::env(PATHS_COUNT)] ? $::env(PATHS_COUNT) : 200}]
set out [expr {[info exists ::env(PATHS_OUT)] ? $::env(PATHS_OUT) : "$root/build/paths/[file tail $run]"}]
set signoff $run/signoff/ostuni_lr
set here $out/${mode}_$corner
file mkdir $here
set started [clock seconds]

proc progress {text} {
    puts "path_classes [expr {[clock seconds] - $::started}] s: $text"
    flush stdout
}

# Read the views the sign-off reads
# The sign-off times the sequential cells with its own copy of the kit's SEQ libraries, so that copy is read
# here too. The kit holds two releases of some FF libraries, and the sign-off reads the older one.
set platform /opt/orfs/flow/platforms/asap7/lib/NLDM
suppress_message STA 1212
foreach vt {RVT LVT SLVT} {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
        set name asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib
        set library [expr {$group eq "SEQ" ? "$signoff/liberty$platform/$name" : "$platform/$name.gz"}]
        if {![file exists $library]} { error "missing library $library" }
        read_liberty $library
    }
}
read_liberty $platform/fakeram_256x128.lib
read_liberty $platform/fakeregfile_128x64.lib
progress "read the $corner libraries"

# Read the flat layout and its parasitics
set odb $signoff/layout/final.odb
set spef $signoff/parasitics/$corner.spef
read_db $odb
proc annotate {spef} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /
}
annotate $spef
progress "read $odb and $spef"

# Constrain as the sign-off does
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_CORNER $corner SIGNOFF_ROLE [dict get {SS slow TT typical FF fast} $corner] SIGNOFF_MODE $mode] {
    set ::$name $value
    set ::env($name) $value
}
cd $root
source constraints/ostuni_lr_$mode.sdc
cd $here
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Read the parasitics again
# Once the SDC has asked for the mean arrival, the timer keeps each net's reduced model, and set_load no
# longer reaches it until the SPEF is read again.
annotate $spef
set_cmd_units -time ns -capacitance fF -resistance kohm
write_sdc -no_timestamp -digits 6 effective.sdc
progress "constrained for $mode"

# Compare the constraints as read with the sign-off's
# write_sdc can list the derates of several library cells in either order, so the lines are sorted first.
proc contents {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}
set mismatches 0
set signed_sdc $signoff/timing/$mode/$corner/effective.sdc
if {[lsort [split [contents effective.sdc] \n]] eq [lsort [split [contents $signed_sdc] \n]]} {
    progress "constraints as read match $signed_sdc line for line"
} else {
    progress "constraints as read differ from $signed_sdc: MISMATCH"
    incr mismatches
}

# Map instance names to modules
set modules {}
foreach file [glob $root/rtl/*.sv] {
    set text [read [set channel [open $file]]]
    close $channel
    foreach {- module instance} [regexp -all -inline {(?:^|\n)\s*(lr_\w+)\s*(?:#\s*\([^;]*?\))?\s*(u_\w+)\s*\(} $text] {
        dict set modules $instance $module
    }
}

proc module_of {name} {
    set module ostuni_lr
    foreach part [split [regsub {/[^/]*$} $name {}] .] {
        regsub {\[.*$} $part {} part
        if {[dict exists $::modules $part]} { set module [dict get $::modules $part] }
    }
    return $module
}

proc macro_of {pin} {
    if {[$pin is_top_level_port]} { return "" }
    set cell [get_property [$pin instance] ref_name]
    expr {[string match fake* $cell] ? $cell : ""}
}

# Sort a path into its class
# A read class holds every endpoint that a macro output reaches, with the endpoint's worst path, which can
# start at the word select rather than at the macro.
proc classify {start end} {
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    if {[string match */SI $end_name]} { return scan }
    if {[$start is_top_level_port] || [$end is_top_level_port]} { return port }
    if {[macro_of $end] eq "fakeregfile_128x64"} { return "window read-modify-write" }
    if {[macro_of $end] eq "fakeram_256x128"} { return "stripe write" }
    if {[dict exists $::reached $end_name]} { return [dict get $::reached $end_name] }
    set sgr {lr_sgr_box lr_sgr_gain lr_sgr_table}
    if {[module_of $end_name] in $sgr || [module_of $start_name] in $sgr} { return "self-guided gain" }
    return [module_of $end_name]
}

# Find the clock arrival at the register or macro that launches a path
# The path's own launch latency reads zero under propagated clocks, so the clock pin's arrival is read instead.
proc launch_arrival {start side} {
    if {[$start is_top_level_port]} { return "" }
    set arrival ""
    foreach pin [lsort -command {apply {{a b} { expr {[string match *rclk [get_full_name $b]] - [string match *rclk [get_full_name $a]]} }}} \
                     [get_pins -of_objects [$start instance]]] {
        if {![sta::is_clock $pin]} continue
        dict for {key seconds} [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side] { set arrival [expr {$seconds * 1e12}] }
        if {$arrival ne ""} break
    }
    if {$arrival eq ""} { error "no clock arrival at [get_full_name [$start instance]]" }
    return $arrival
}

# Measure one path: depth, cell and wire delay, clock terms, all in ps
proc measure {end side} {
    set points [get_property $end points]
    set depth 0
    set buffers 0
    set cell 0.0
    set wire 0.0
    set previous ""
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne ""} {
            if {[get_property $pin direction] eq "output" && ![$pin is_top_level_port]} {
                set cell [expr {$cell + $arrival - $previous}]
                incr depth
                if {[regexp {^(BUF|INV|HB)} [get_property [$pin instance] ref_name]]} { incr buffers }
            } else {
                set wire [expr {$wire + $arrival - $previous}]
            }
        }
        set previous $arrival
    }
    set start_pin [get_property [lindex $points 0] pin]
    set launch [launch_arrival $start_pin $side]
    set capture [expr {[$end target_clk_delay] * 1e12}]
    set first [expr {[get_property [lindex $points 0] arrival] * 1e3}]
    # Leave the launch terms of a port path empty, as its input delay stands in for them
    if {$launch eq ""} {
        set launch_terms {- - -}
    } else {
        set launch_terms [lmap value [list [expr {$first - $launch}] $launch [expr {$capture - $launch}]] { format %.1f $value }]
    }
    lassign $launch_terms clock_to_q launch skew
    list $depth $buffers $clock_to_q [format %.1f [expr {$cell * 1e3}]] [format %.1f [expr {$wire * 1e3}]] \
        $launch [format %.1f $capture] $skew [format %.1f [expr {[$end margin] * 1e12}]]
}

# Read the sign-off's figures
set report [contents $signoff/report.json]
set macro_outputs [dict create "SRAM read, stripe" [get_pins *.u_macro/rd_out*] "SRAM read, window" [get_pins *.u_macro/rdata_out*]]
dict for {class pins} $macro_outputs {
    if {[llength $pins] == 0} { error "no macro outputs for $class" }
}
set header {slack_ps class endpoint startpoint depth buffers clock_to_q_ps cell_ps wire_ps launch_ps capture_ps skew_ps check_ps}

foreach {side check} {max setup min hold} {
    # List the paths that the macro outputs launch, and note the endpoints they reach
    set reached {}
    set listing [open ${check}_from_macros.tsv w]
    puts $listing [join $header \t]
    dict for {class pins} $macro_outputs {
        set at 0
        foreach end [sta::find_timing_paths -from $pins -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack] {
            dict set reached [get_full_name [$end pin]] $class
            if {[incr at] <= $count} {
                puts $listing [join [list [format %.1f [expr {[$end slack] * 1e12}]] $class [get_full_name [$end pin]] \
                    [get_full_name [get_property $end startpoint]] {*}[measure $end $side]] \t]
            }
        }
        progress "$check: $class reaches $at endpoints"
    }
    close $listing

    # Read every endpoint's worst path
    set ends [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1]
    set rows {}
    foreach end $ends {
        set start [get_property $end startpoint]
        lappend rows [list [expr {[$end slack] * 1e12}] $end $start [classify $start [$end pin]]]
    }
    set rows [lsort -real -index 0 $rows]
    progress "$check: [llength $rows] endpoints"

    # Compare the worst slack with the sign-off's
    set worst [format %.1f [lindex $rows 0 0]]
    if {![regexp "\"${check}_slack_${mode}_${corner}_ns\": (\[-0-9.e\]+)" $report -> signed]} {
        error "report.json holds no ${check}_slack_${mode}_${corner}_ns"
    }
    set signed [format %.1f [expr {$signed * 1e3}]]
    if {$worst == $signed} {
        progress "$check worst $worst ps, as the sign-off's $signed ps"
    } else {
        progress "$check worst $worst ps, but the sign-off's is $signed ps: MISMATCH"
        incr mismatches
    }

    # List the top endpoints with their measures
    set listing [open ${check}.tsv w]
    puts $listing [join $header \t]
    set classes {}
    set worst_pins {}
    set at 0
    foreach row $rows {
        lassign $row slack end start class
        set top [expr {$at < $count}]
        if {![dict exists $classes $class]} {
            dict set classes $class [list [format %.1f $slack] 0 [get_full_name [$end pin]] [get_full_name $start] {*}[measure $end $side]]
            dict set worst_pins $class [$end pin]
        }
        if {$top} {
            dict set classes $class [lreplace [dict get $classes $class] 1 1 [expr {[lindex [dict get $classes $class] 1] + 1}]]
            puts $listing [join [list [format %.1f $slack] $class [get_full_name [$end pin]] [get_full_name $start] {*}[measure $end $side]] \t]
        }
        incr at
    }
    close $listing

    # Summarize by class, worst first
    set summary [open ${check}_classes.tsv w]
    puts $summary [join [list class worst_ps in_top_$count endpoint startpoint depth buffers clock_to_q_ps cell_ps wire_ps launch_ps capture_ps skew_ps check_ps] \t]
    set order [lsort -real -index 1 [lmap {class row} $classes { list $class [lindex $row 0] }]]
    foreach pair $order {
        puts $summary [join [list [lindex $pair 0] {*}[dict get $classes [lindex $pair 0]]] \t]
    }
    close $summary

    # Report each class's worst path
    # Reporting frees the path ends found above, so this waits until they are no longer read.
    dict for {class pin} $worst_pins {
        sta::redirect_file_begin "${check}_[string map {" " _ , {}} $class].rpt"
        report_checks -path_delay $side -to $pin -format full_clock_expanded -fields {slew cap fanout} -digits 4
        sta::redirect_file_end
    }
    dict for {class pins} $macro_outputs {
        sta::redirect_file_begin "${check}_from_[lindex $class end].rpt"
        report_checks -path_delay $side -from $pins -format full_clock_expanded -fields {slew cap fanout} -digits 4
        sta::redirect_file_end
    }
    progress "$check: [dict size $classes] classes written to $here/${check}_classes.tsv"
}

if {$mismatches} { error "$mismatches result(s) differ from the sign-off's" }
progress done
