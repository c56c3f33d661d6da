# Stage reports: slack, area, Vt share and the worst paths

proc vt_counts {} {
    set counts [dict create R 0 L 0 SL 0]
    set cells 0
    set flops 0
    foreach inst [[db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} {
            continue
        }
        set name [$master getName]
        if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
            dict incr counts $vt
        }
        if {[string match SDFH* $name] || [string match DFF* $name]} {
            incr flops
        }
        incr cells
    }
    list $cells $flops $counts
}

# With several corners loaded, SCENE names the slow one, which the slack lines read
proc report_placement {stage {scene ""}} {
    set corner [expr {$scene eq "" ? {} : [list -scene $scene]}]
    set file $::reports/${stage}_summary.rpt
    lassign [vt_counts] cells flops counts
    # Hardened blocks count neither as cells nor as room for them
    set core [[db_block] getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set cell_area 0.0
    foreach inst [[db_block] getInsts] {
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master getType] in {CORE CORE_WELLTAP}} {
            set cell_area [expr {$cell_area + $area}]
        } elseif {[$master isBlock]} {
            set core_area [expr {$core_area - $area}]
        }
    }
    set die [[db_block] getDieArea]

    set out [open $file w]
    puts $out [format "%-28s %s" "stage" $stage]
    puts $out [format "%-28s %.2f x %.2f" "die (um)" [microns [$die dx]] [microns [$die dy]]]
    puts $out [format "%-28s %d" "cells (no taps)" $cells]
    puts $out [format "%-28s %d" "flops" $flops]
    puts $out [format "%-28s %.1f" "cell area with taps (um2)" $cell_area]
    puts $out [format "%-28s %.1f" "utilization (%)" [expr {100 * $cell_area / $core_area}]]
    foreach vt {SL L R} {
        puts $out [format "%-28s %d (%.1f%%)" "cells ${vt}VT" [dict get $counts $vt] \
            [expr {100.0 * [dict get $counts $vt] / $cells}]]
    }
    puts $out [format "%-28s %.1f" "setup WNS (ps)" [worst_slack -max {*}$corner]]
    puts $out [format "%-28s %.1f" "setup TNS (ps)" [total_negative_slack -max {*}$corner]]
    puts $out [format "%-28s %d" "setup failing endpoints" [llength [failing_endpoints]]]
    puts $out [format "%-28s %.1f" "hold WNS (ps, SS)" [worst_slack -min {*}$corner]]
    close $out
    puts [read_file $file]

    report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
        > $::reports/${stage}_paths.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports/${stage}_limits.rpt
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops \
        > $::reports/${stage}_check_setup.rpt
    run_hook ${stage}_reports
}

proc failing_endpoints {} {
    set ends {}
    foreach pin [all_registers -data_pins] {
        if {[get_property $pin slack_max] < 0} {
            lappend ends $pin
        }
    }
    foreach port [all_outputs] {
        if {[get_property $port slack_max] < 0} {
            lappend ends $port
        }
    }
    return $ends
}

proc read_file {file} {
    set in [open $file]
    set text [read $in]
    close $in
    return $text
}
