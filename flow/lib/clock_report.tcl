# Slack by corner, clock arrival at the registers and at the port registers, clock slew

# Clock pin of every register that the tree feeds, without the clock gates
proc register_clock_pins {} {
    set pins {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set cell [get_property [get_property $pin instance] ref_name]
        if {![string match ICG* $cell]} {
            lappend pins $pin
        }
    }
    return $pins
}

# Latency of the rising edge at each pin, midway between early and late
proc clock_arrivals {pins corner} {
    set arrivals {}
    foreach pin $pins {
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            dict set arrivals [get_full_name $pin] [expr {($early + $late) / 2}]
        } else {
            error "clock report: no rising arrival at [get_full_name $pin] ($corner)"
        }
    }
    return $arrivals
}

# Clock pins of the registers that port paths start or end at
proc port_register_pins {ports direction} {
    if {$direction eq "in"} {
        set ends [get_fanout -from $ports -endpoints_only -only_cells]
    } else {
        set ends [get_fanin -to $ports -startpoints_only -only_cells]
    }
    set names {}
    foreach inst $ends {
        set name [get_full_name $inst]
        if {$name ne ""} {
            dict set names $name 1
        }
    }
    set pins {}
    foreach pin [register_clock_pins] {
        if {[dict exists $names [get_full_name [get_property $pin instance]]]} {
            lappend pins [get_full_name $pin]
        }
    }
    return $pins
}

proc stats {values} {
    set count [llength $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
    list $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $count
}

proc report_clock_tree {stage corners} {
    set pins [register_clock_pins]
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni {clk scan_en}} {
            lappend inputs $port
        }
    }
    set west [port_register_pins $inputs in]
    set east [port_register_pins [all_outputs] out]

    set lines {}
    foreach corner $corners {
        lappend lines [format "%-28s %.1f / %.1f" "setup WNS / TNS $corner (ps)" \
            [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner]]
        lappend lines [format "%-28s %.1f / %.1f" "hold WNS / TNS $corner (ps)" \
            [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
    }
    foreach corner $corners {
        set arrivals [clock_arrivals $pins $corner]
        lassign [stats [dict values $arrivals]] mean low high count
        lappend lines [format "%-28s %.1f (%.1f to %.1f, skew %.1f)" "clock latency $corner (ps)" \
            $mean $low $high [expr {$high - $low}]]
        foreach side {west east} {
            set offsets [lmap pin [set $side] { expr {[dict get $arrivals $pin] - $mean} }]
            lassign [stats $offsets] offset_mean offset_low offset_high port_count
            lappend lines [format "%-28s %d registers, %+.1f to %+.1f of the mean" \
                "port registers $side $corner" $port_count $offset_low $offset_high]
        }
    }

    # The worst slew of the loaded corners, which is the slow one
    set slew 0.0
    set network [get_fanout -from [get_ports clk] -trace_arcs all]
    foreach pin $network {
        if {[get_property $pin is_port]} {
            continue
        }
        foreach edge {rise fall} {
            set slew [expr {max($slew, [get_property $pin slew_max_$edge])}]
        }
    }
    set pin_slew 0.0
    foreach pin $pins {
        set pin_slew [expr {max($pin_slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    lappend lines [format "%-28s %.1f" "clock pin slew, worst (ps)" $pin_slew]
    lappend lines [format "%-28s %.1f" "clock network slew (ps)" $slew]

    set out [open $::reports/${stage}_clock.rpt w]
    puts $out [join $lines \n]
    close $out
    puts [join $lines \n]

    report_clock_skew >> $::reports/${stage}_clock.rpt
    report_clock_skew -hold >> $::reports/${stage}_clock.rpt
    report_clock_latency >> $::reports/${stage}_clock.rpt
    report_checks -path_delay min -group_path_count 10 -digits 1 > $::reports/${stage}_hold.rpt
    return $lines
}

# Adds lines to a stage's summary
proc add_to_summary {stage lines} {
    set out [open $::reports/${stage}_summary.rpt a]
    puts $out [join $lines \n]
    close $out
}
