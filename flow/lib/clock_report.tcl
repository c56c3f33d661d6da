# Slack by corner, clock arrival at the registers and at the port registers, clock slew

# Clock pin of every register that the tree feeds, of one clock or of all,
# without the clock gates and hardened blocks
proc register_clock_pins {{clock ""}} {
    set pins {}
    set of_clock [expr {$clock eq "" ? {} : [list -clock $clock]}]
    foreach pin [all_registers {*}$of_clock -edge_triggered -clock_pins] {
        set inst [get_property $pin instance]
        if {![string match ICG* [get_property $inst ref_name]] && ![get_property $inst is_macro]} {
            lappend pins $pin
        }
    }
    return $pins
}

# Latency of the rising edge at each pin, midway between early and late
proc clock_arrivals {pins corner {clock clk}} {
    set arrivals {}
    foreach pin $pins {
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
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

# Insertion delay of a hardened block's clock pin at one corner, from the
# clock tree path arcs of its Liberty view: the mean of the earliest and the
# latest register, at the given slew on the pin
proc block_insertion {corner pin_name slew} {
    set templates {}
    set tables {}
    foreach lib $::block_libs($corner) {
        set in [open $lib]
        set template ""
        set pin ""
        set kind ""
        foreach line [split [read $in] \n] {
            if {[regexp {lu_table_template\((\w+)\)} $line -> template]} {
                continue
            }
            if {$template ne "" && [regexp {index_1\("([^"]+)"\)} $line -> index]} {
                dict set templates $template [split $index ,]
                set template ""
            } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
                set kind ""
            } elseif {[regexp {timing_type : (min|max)_clock_tree_path} $line -> kind]} {
            } elseif {$kind ne "" && [regexp {cell_rise\((\w+)\)} $line -> table_template]} {
            } elseif {$kind ne "" && [regexp {values\("([^"]+)"\)} $line -> values]} {
                dict set tables $pin $kind [list $table_template [split $values ,]]
                set kind ""
            }
        }
        close $in
    }
    if {![dict exists $tables $pin_name min] || ![dict exists $tables $pin_name max]} {
        error "clock report: no clock tree path of $pin_name in $::block_libs($corner)"
    }
    set delays {}
    foreach kind {min max} {
        lassign [dict get $tables $pin_name $kind] table_template values
        set index [dict get $templates $table_template]
        set at [expr {min(max($slew, [lindex $index 0]), [lindex $index end])}]
        for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $at} {incr i} {}
        lassign [lrange $index $i-1 $i] low high
        lassign [lrange $values $i-1 $i] low_value high_value
        lappend delays [expr {$low_value + ($high_value - $low_value) * ($at - $low) / ($high - $low)}]
    }
    expr {([lindex $delays 0] + [lindex $delays 1]) / 2}
}

proc stats {values} {
    set count [llength $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
    list $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $count
}

proc report_clock_tree {stage corners} {
    set clocks [lsort [lmap clock [all_clocks] { get_full_name $clock }]]
    set clock_ports [lmap clock $clocks { get_full_name [get_property [get_clocks $clock] sources] }]
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni [concat $clock_ports scan_en]} {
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

    # The core clock's lines keep their plain names, other clocks' lines begin
    # with the clock
    set pins {}
    foreach clock $clocks {
        set clock_pins [register_clock_pins $clock]
        lappend pins {*}$clock_pins
        set label [expr {$clock eq "clk" ? "clock" : $clock}]
        set prefix [expr {$clock eq "clk" ? "" : "$clock "}]
        foreach corner $corners {
            set arrivals [clock_arrivals $clock_pins $corner $clock]
            lassign [stats [dict values $arrivals]] mean low high count
            dict set means $clock $corner $mean
            lappend lines [format "%-28s %.1f (%.1f to %.1f, skew %.1f)" "$label latency $corner (ps)" \
                $mean $low $high [expr {$high - $low}]]
            foreach side {west east} {
                set offsets {}
                foreach pin [set $side] {
                    if {[dict exists $arrivals $pin]} {
                        lappend offsets [expr {[dict get $arrivals $pin] - $mean}]
                    }
                }
                if {[llength $offsets]} {
                    lassign [stats $offsets] offset_mean offset_low offset_high port_count
                    lappend lines [format "%-28s %d registers, %+.1f to %+.1f of the mean" \
                        "${prefix}port registers $side $corner" $port_count $offset_low $offset_high]
                }
            }
        }
    }
    if {[llength $::block_lefs]} {
        lappend lines {*}[report_block_clocks $corners [register_clock_pins clk]]
    }

    # The worst slew of the loaded corners, which is the slow one
    set slew 0.0
    set network [get_fanout -from [get_ports $clock_ports] -trace_arcs all]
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

# Hardened blocks on the core clock: arrival at each block's clock pin
# against the mean of the level's own registers, the block's registers (pin
# and insertion delay) against the registers that send to the block and
# those that take from it, and the worst hold slack of paths into the
# blocks and out of them
proc report_block_clocks {corners clock_pins_of_registers} {
    set blocks {}
    foreach inst [[db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set cell [get_cells [$inst getName]]
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin is_clock]} {
                set inputs [get_pins -of_objects $cell -filter "direction == input"]
                set outputs [get_pins -of_objects $cell -filter "direction == output"]
                dict set blocks [get_full_name $pin] [list $pin \
                    [partner_clock_pins [get_fanin -to $inputs -startpoints_only -only_cells]] \
                    [partner_clock_pins [get_fanout -from $outputs -endpoints_only -only_cells]]]
            }
        }
    }
    set lines {}
    foreach corner $corners {
        set arrivals [clock_arrivals $clock_pins_of_registers $corner]
        lassign [stats [dict values $arrivals]] mean
        set pins {}
        set senders {}
        set takers {}
        dict for {name block} $blocks {
            lassign $block pin inputs outputs
            set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            set arrival [dict get [clock_arrivals [list $pin] $corner] $name]
            lappend pins [expr {$arrival - $mean}]
            set registers [expr {$arrival + [block_insertion $corner [lindex [split $name /] end] $slew]}]
            foreach side {inputs outputs} list {senders takers} {
                set partners [lmap partner [set $side] { dict get $arrivals $partner }]
                lappend $list [expr {$registers - [lindex [stats $partners] 0]}]
            }
        }
        lassign [stats $pins] offset low high count
        lappend lines [format "%-28s %d pins, %+.1f to %+.1f of the mean" "block clock pins $corner" $count $low $high]
        lassign [stats $senders] offset low high
        lappend lines [format "%-28s %+.1f to %+.1f" "block registers - senders $corner" $low $high]
        lassign [stats $takers] offset low high
        lappend lines [format "%-28s %+.1f to %+.1f" "block registers - takers $corner" $low $high]
        set inputs [get_pins -of_objects [get_cells -of_objects [dict keys $blocks]] -filter "direction == input"]
        lappend lines [format "%-28s %.1f / %.1f" "hold into / out of blocks $corner" \
            [path_slack min $corner [list -to $inputs]] [path_slack min $corner [list -from [dict keys $blocks]]]]
    }
    return $lines
}

# Clock pins of the level's own registers among the given cells
proc partner_clock_pins {cells} {
    set pins {}
    foreach cell $cells {
        if {[get_full_name $cell] eq "" || [get_property $cell is_macro]} {
            continue
        }
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $pin is_clock]} {
                lappend pins [get_full_name $pin]
            }
        }
    }
    return $pins
}

# Worst slack of the paths that report_checks finds with the given options
proc path_slack {delay corner options} {
    with_output_to_variable text [list report_checks -path_delay $delay -scene $corner {*}$options -format end -digits 3]
    if {![regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} {
        error "clock report: no path for report_checks $options ($corner)"
    }
    return $slack
}

# Adds lines to a stage's summary
proc add_to_summary {stage lines} {
    set out [open $::reports/${stage}_summary.rpt a]
    puts $out [join $lines \n]
    close $out
}
