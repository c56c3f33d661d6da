# Flat timing of kb_top with every kb_tile copy in place

set step $::env(FLAT_STEP)
set out_dir $::env(FLAT_DIR)
set modes $::env(FLAT_MODES)
set corners $::env(FLAT_CORNERS)

# The registers on both sides of a tile boundary should be clocked within
# this many ps of each other at the fast corner, where hold binds; at the
# slow corner each boundary should keep this much setup and hold (plan,
# Clock tree across the boundary)
set skew_aim 15.0
set slow_setup_aim 40.0
set slow_hold_aim 25.0

# Tile pins that cross the boundary
set in_pins {hdr_* cfg_req cfg_write cfg_addr* cfg_wdata*}
set out_pins {key_* cfg_ack cfg_rdata*}

proc seconds_since {start} {
    expr {([clock milliseconds] - $start) / 1000.0}
}

proc ps {seconds} {
    sta::time_sta_ui $seconds
}

proc figure {text pattern what} {
    if {![regexp $pattern $text -> value] || ![string is double -strict $value]} {
        error "flat timing: no $what in '$text'"
    }
    return $value
}

# Session
proc line {args} {
    puts $::results [join $args \t]
    flush $::results
}

# The kit's clock gates carry a falling CLK to GCLK arc with a condition that
# holds whenever ENA or SE is tied high. The timer then drops the default
# arc, so a gate held open in shift mode passes no rising edge and leaves
# every register behind it untimed. The condition is dropped in a copy.
proc timer_view {lib} {
    if {![string match *SEQ*.lib $lib]} {
        return $lib
    }
    set input [open $lib]
    set text [read $input]
    close $input
    set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {!$count} {
        return $lib
    }
    set folder $::out_dir/liberty/$::env(FLAT_MODE)
    file mkdir $folder
    set copy $folder/[file tail $lib]
    set output [open $copy w]
    puts -nonewline $output $text
    close $output
    return $copy
}

proc leaf_check {} {
    set leaves 0
    set black {}
    foreach inst [sta::network_leaf_instances] {
        if {[$inst liberty_cell] ne "NULL"} {
            incr leaves
            continue
        }
        set cell [$inst cell]
        dict set black [$cell name] $cell
    }
    # Fillers and taps have no pins but their supplies. Any other cell
    # without Liberty is a fault.
    foreach {name cell} $black {
        set count 0
        if {[namespace exists ::ord]} {
            # a layout database: the cell's abstract gives its pins' kinds
            set master [[ord::get_db] findMaster $name]
            if {$master eq "NULL"} {
                error "flat timing: $name has neither Liberty nor an abstract"
            }
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} {
                    incr count
                }
            }
        } else {
            set ports [$cell port_iterator]
            while {[$ports has_next]} {
                $ports next
                incr count
            }
            $ports finish
        }
        if {$count > 0} {
            error "flat timing: $name has no Liberty cell but $count connected ports"
        }
    }
    return [list $leaves [dict keys $black]]
}

# Before the tree is built one net clocks thousands of registers, so a placed
# netlist is refused here rather than timed.
proc tree_check {clock_pins} {
    set loads {}
    foreach pin $clock_pins {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            dict incr loads [get_full_name $net]
        }
    }
    set worst 0
    set worst_net ""
    dict for {net count} $loads {
        if {$count > $worst} {
            set worst $count
            set worst_net $net
        }
    }
    return [list $worst $worst_net]
}

proc arrival_range {pin clock} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "flat timing: no rising $clock arrival at [get_full_name $pin]"
    }
    list $early $late
}

proc rising_arrival {pin clock} {
    lassign [arrival_range $pin $clock] early late
    expr {($early + $late) / 2}
}

# The top's sign-off times each tile as a Liberty macro, so its port budgets
# count from the top's own register whose clock arrives nearest the mean of
# the top's own registers (ties go to the first name). The result is
# {pin early late mean registers}.
proc top_reference {clock} {
    set_propagated_clock [get_clocks $clock]
    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        if {[lindex [split $name /] 0] in $::tiles} {
            continue
        }
        if {1 in [lmap out [get_pins -of_objects [$pin instance] -filter "direction == output"] { sta::is_clock $out }]} {
            continue
        }
        lassign [arrival_range $pin $clock] early late
        lappend arrivals [list [expr {($early + $late) / 2}] $name $early $late]
    }
    if {![llength $arrivals]} {
        error "flat timing: no register of the top is clocked by $clock"
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals { lindex $item 0 }]] / [llength $arrivals]}]
    set ranked [lmap item $arrivals { lreplace $item 0 0 [expr {abs([lindex $item 0] - $mean)}] }]
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] gap name early late
    list $name $early $late [format %.2f $mean] [llength $arrivals]
}

# Stands in for set_input_delay and set_output_delay while the SDC is read.
# A budget with a reference pin is set from the clock edge instead, moved by
# the sign-off's reference arrival (late for -max, early for -min). We drop
# the pin that at_mean_arrival gives, because here it is chosen among the
# tiles' registers too, and because this timer takes a reference's early
# arrival for output setup where the sign-off takes the late one.
proc budget_delay {command args} {
    set words $args
    sta::parse_key_args $command words keys {-clock -reference_pin} \
        flags {-rise -fall -max -min -clock_fall -source_latency_included -network_latency_included -add_delay}
    if {![info exists keys(-reference_pin)]} {
        return [uplevel 1 [list ::flat_$command {*}$args]]
    }
    if {[info exists flags(-max)] == [info exists flags(-min)]} {
        error "flat timing: $command with a reference pin needs exactly one of -max and -min"
    }
    set clock [get_name [lindex [get_clocks $keys(-clock)] 0]]
    if {![dict exists $::references $clock]} {
        dict set ::references $clock [top_reference $clock]
    }
    lassign [dict get $::references $clock] pin early late
    set reference [expr {[info exists flags(-max)] ? $late : $early}]
    lassign $words delay ports
    set delay [expr {$command eq "set_input_delay" ? $delay + $reference : $delay - $reference}]
    set options [list -clock $clock]
    foreach flag [array names flags] {
        lappend options $flag
    }
    uplevel 1 [list ::flat_$command {*}$options $delay $ports]
}

proc arrival_line {instance side role cells} {
    set times {}
    foreach cell $cells {
        set name [get_full_name $cell]
        if {[dict exists $::register_clock $name]} {
            lappend times [rising_arrival [dict get $::register_clock $name] $::clock_name]
        }
    }
    if {![llength $times]} {
        error "flat timing: no $role register on the $side side of $instance"
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    line arrival $instance $side $role [llength $times] \
        [format %.2f $mean] [format %.2f [tcl::mathfunc::min {*}$times]] [format %.2f [tcl::mathfunc::max {*}$times]]
}

proc worst_through {instance side check pins} {
    set min_max [expr {$check eq "setup" ? "max" : "min"}]
    set worst ""
    foreach end [find_timing_paths -through $pins -path_delay $min_max -group_path_count 1 -endpoint_path_count 1] {
        set slack [ps [$end slack]]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set start [get_full_name [[[$end path] start_path] pin]]
            set finish [get_full_name [$end pin]]
        }
    }
    if {$worst eq ""} {
        error "flat timing: no $check path crosses the $side side of $instance"
    }
    line boundary $instance $side $check [format %.2f $worst] $start $finish
}

# Worst slack, the sum of the negative slacks and the worst path's ends over
# the paths that the options select, one path an endpoint
proc path_slack {min_max options} {
    set worst ""
    foreach end [find_timing_paths {*}$options -path_delay $min_max -group_path_count 1] {
        set slack [ps [$end slack]]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set start [get_full_name [[[$end path] start_path] pin]]
            set finish [get_full_name [$end pin]]
        }
    }
    if {$worst eq ""} {
        error "flat timing: no $min_max path for $options"
    }
    set total 0.0
    foreach end [find_timing_paths {*}$options -path_delay $min_max -group_path_count 1000000 \
                     -endpoint_path_count 1 -slack_max 0] {
        set total [expr {$total + [ps [$end slack]]}]
    }
    return [list [format %.2f $worst] [format %.2f $total] $start $finish]
}

proc run_session {} {
    set mode $::env(FLAT_MODE)
    set corner $::env(FLAT_CORNER)
    set start [clock milliseconds]
    set ::results [open $::out_dir/${mode}_$corner.tsv w]
    line session $mode $corner

    # Netlists and libraries. A timer that builds a layout database links
    # the netlists against the cells' abstracts too (FLAT_LEFS).
    foreach lib $::env(LIBS_$corner) {
        read_liberty [timer_view $lib]
    }
    if {[info exists ::env(FLAT_LEFS)]} {
        foreach lef $::env(FLAT_LEFS) {
            read_lef $lef
        }
    }
    read_verilog $::env(FLAT_TILE_NETLIST)
    read_verilog $::env(FLAT_TOP_NETLIST)
    if {[namespace exists ::ord]} {
        # a layout database keeps the tile copies as modules only when asked
        link_design -hier kb_top
    } else {
        link_design kb_top
    }
    lassign [leaf_check] leaves empty_cells
    set ::tiles [lsort [lsearch -all -inline -regexp [lmap cell [get_cells u_tile*] { get_full_name $cell }] {^u_tile\d+$}]]
    if {[llength $::tiles] != 8} {
        error "flat timing: [llength $::tiles] tile instances in the top, not 8"
    }
    line netlists $::env(FLAT_TOP_NETLIST) $::env(FLAT_TILE_NETLIST)
    line cells $leaves [join $empty_cells ,]
    line time link [seconds_since $start]

    # Clock tree present on both levels
    set ::clock_name $::env(FLAT_CLOCK)
    set clock_pins [all_registers -edge_triggered -clock_pins]
    lassign [tree_check $clock_pins] sinks net
    line tree $sinks $net
    if {$sinks > $::env(FLAT_TREE_SINKS)} {
        error "flat timing: $net clocks $sinks registers, so the clock tree is not built in this netlist"
    }

    # Parasitics: the top's own, then the tile's in each copy
    if {$::env(FLAT_TOP_SPEF) eq ""} {
        line parasitics top none
    } else {
        read_spef $::env(FLAT_TOP_SPEF)
        line parasitics top $::env(FLAT_TOP_SPEF)
    }
    foreach tile $::tiles {
        read_spef -path $tile $::env(FLAT_TILE_SPEF)
    }
    line parasitics tile $::env(FLAT_TILE_SPEF)
    with_output_to_variable text report_parasitic_annotation
    line annotation [figure $text {Found (\d+) unannotated drivers} "unannotated count"] \
        [figure $text {Found (\d+) partially unannotated drivers} "partly annotated count"]
    line time parasitics [seconds_since $start]

    # Constraints with the tree built, port budgets from the sign-off's reference
    set ::clock_tree_built 1
    set ::references {}
    foreach command {set_input_delay set_output_delay} {
        rename $command ::flat_$command
        interp alias {} $command {} budget_delay $command
    }
    read_sdc constraints/kb_top.$mode.sdc
    foreach command {set_input_delay set_output_delay} {
        interp alias {} $command {}
        rename ::flat_$command $command
    }
    set_propagated_clock [all_clocks]
    dict for {clock reference} $::references {
        line reference $clock {*}$reference
    }
    line time constraints [seconds_since $start]

    # Slack between registers, across and inside the hierarchy, and at the
    # top's ports
    foreach check {setup hold} min_max {max min} {
        lassign [path_slack $min_max [list -from [all_registers] -to [all_registers]]] worst total
        line slack $check worst $worst
        line slack $check total $total
        line ports $check in {*}[path_slack $min_max [list -from [all_inputs]]]
        line ports $check out {*}[path_slack $min_max [list -to [all_outputs]]]
    }
    report_checks -path_delay max -format full_clock_expanded -digits 2 > $::out_dir/${mode}_${corner}_paths.rpt
    report_checks -path_delay min -format full_clock_expanded -digits 2 >> $::out_dir/${mode}_${corner}_paths.rpt
    report_checks -path_delay max -group_path_count 20 -format end -digits 2 >> $::out_dir/${mode}_${corner}_paths.rpt
    report_checks -path_delay min -group_path_count 20 -format end -digits 2 >> $::out_dir/${mode}_${corner}_paths.rpt
    line time slack [seconds_since $start]

    # Boundary paths and the clock on both sides, tile by tile
    set ::register_clock {}
    foreach pin $clock_pins {
        dict set ::register_clock [get_full_name [$pin instance]] $pin
    }
    foreach tile $::tiles {
        set inputs [get_pins -quiet [lmap pattern $::in_pins { string cat $tile/ $pattern }] -filter "direction == input"]
        set outputs [get_pins -quiet [lmap pattern $::out_pins { string cat $tile/ $pattern }] -filter "direction == output"]
        if {![llength $inputs] || ![llength $outputs]} {
            error "flat timing: $tile has no boundary pins"
        }
        foreach side {in out} pins [list $inputs $outputs] {
            foreach check {setup hold} {
                worst_through $tile $side $check $pins
            }
        }
        arrival_line $tile in launch [get_fanin -to $inputs -startpoints_only -flat -only_cells]
        arrival_line $tile in capture [get_fanout -from $inputs -endpoints_only -flat -only_cells]
        arrival_line $tile out launch [get_fanin -to $outputs -startpoints_only -flat -only_cells]
        arrival_line $tile out capture [get_fanout -from $outputs -endpoints_only -flat -only_cells]
    }
    line time boundary [seconds_since $start]
    line done
    close $::results
}

# Report
proc read_session {file} {
    set result {}
    set input [open $file]
    foreach text [split [read $input] \n] {
        if {$text ne ""} {
            lappend result [split $text \t]
        }
    }
    close $input
    return $result
}

proc pending_keys {file} {
    set keys {}
    if {[file exists $file]} {
        set input [open $file]
        foreach text [split [read $input] \n] {
            set word [lindex [regexp -inline {^\S+} $text] 0]
            if {$word ne "" && ![string match #* $word]} {
                dict set keys $word 1
            }
        }
        close $input
    }
    return $keys
}

proc json_string {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc log_error {log} {
    if {![file exists $log]} {
        return "no log"
    }
    set input [open $log]
    set found [lsearch -inline -all -regexp [split [read $input] \n] {^Error|flat timing:}]
    close $input
    if {![llength $found]} {
        return "no error in the log"
    }
    return [lindex $found end]
}

# A SPEF written for another netlist names nets and pins that are not there.
# The timer only warns, and leaves those wires out. OpenSTA words it in one
# of two ways, alone or inside a layout tool.
proc spef_warnings {log} {
    set input [open $log]
    set found [regexp -all -inline -line {^(?:Warning \d+: \S+\.spef line |\[WARNING STA-\d+\] \S+\.spef: ).*$} [read $input]]
    close $input
    return [list [llength $found] [lindex $found 0]]
}

proc judge {worst key pending pending_file} {
    if {$worst >= 0} {
        return pass
    }
    if {[dict exists $pending $key]} {
        return "open, listed in $pending_file"
    }
    return FAIL
}

proc session_report {mode corner rows pending pending_file} {
    set lines {}
    set missed {}
    set slack {}
    set ports {}
    set references {}
    set boundary {}
    set arrival {}
    set times {}
    set top_spef ""
    foreach row $rows {
        switch [lindex $row 0] {
            slack { dict set slack [lindex $row 1] [lindex $row 2] [lindex $row 3] }
            ports { dict set ports [lindex $row 1] [lindex $row 2] [lrange $row 3 end] }
            reference { dict set references [lindex $row 1] [lrange $row 2 end] }
            boundary { dict set boundary [lindex $row 1] [lindex $row 2] [lindex $row 3] [lrange $row 4 end] }
            arrival { dict set arrival [lindex $row 1] [lindex $row 2] [lindex $row 3] [lrange $row 4 end] }
            time { dict set times [lindex $row 1] [lindex $row 2] }
            cells { set cells [lindex $row 1] }
            annotation { set unannotated [lindex $row 1] }
            parasitics { if {[lindex $row 1] eq "top"} { set top_spef [lindex $row 2] } }
        }
    }

    # Register-to-register slack against the pending list
    lappend lines "" "$mode mode, $corner corner: $cells cells, [format %.0f [dict get $times boundary]] s"
    if {$top_spef eq "none"} {
        lappend lines "  the top's nets carry no parasitics (not extracted)"
    }
    lappend lines "  unannotated drivers: $unannotated"
    set verdicts {}
    foreach check {setup hold} {
        set worst [dict get $slack $check worst]
        set total [dict get $slack $check total]
        set key kb_top.flat.$mode.$corner.$check
        set verdict [judge $worst $key $pending $pending_file]
        if {$verdict eq "FAIL"} {
            lappend missed "$key: worst slack $worst ps, TNS $total ps"
        }
        dict set verdicts $check $verdict
        lappend lines [format "  %-6s worst %9.2f  TNS %12.2f  %s" $check $worst $total $verdict]
    }

    # Port slack against the pending list
    if {![dict size $references]} {
        error "no port budget reference"
    }
    dict for {clock reference} $references {
        lassign $reference pin early late mean count
        lappend lines [format "  %-6s port budgets from %s, early %.2f, late %.2f (mean %.2f of %d registers in the top)" \
            $clock $pin $early $late $mean $count]
    }
    foreach check {setup hold} {
        set worst ""
        foreach side {in out} {
            lassign [dict get $ports $check $side] side_worst side_total start finish
            if {$worst eq "" || $side_worst < $worst} {
                lassign [list $side_worst $side_total $start $finish] worst total worst_start worst_finish
            }
        }
        set key kb_top.flat.$mode.$corner.ports.$check
        set verdict [judge $worst $key $pending $pending_file]
        if {$verdict eq "FAIL"} {
            lappend missed "$key: worst port slack $worst ps ($worst_start to $worst_finish), TNS $total ps"
        }
        dict set verdicts ports_$check $verdict
        foreach side {in out} label {inputs outputs} {
            lassign [dict get $ports $check $side] side_worst side_total start finish
            lappend lines [format "  %-6s %-7s %9.2f  TNS %12.2f  %s  %s to %s" $check $label $side_worst \
                $side_total [expr {$side_worst >= 0 ? "pass" : $verdict}] $start $finish]
        }
    }

    # Boundary table
    lappend lines [format "  %-8s %-9s %9s %9s %6s %9s %9s %7s %9s %9s %7s" \
        instance boundary setup hold launch mean spread capture mean spread skew]
    foreach tile [lsort [dict keys $arrival]] {
        foreach side {in out} label {"T2>S1" "S5>T3"} {
            set figures {}
            foreach check {setup hold} {
                lappend figures [lindex [dict get $boundary $tile $side $check] 0]
            }
            lassign [dict get $arrival $tile $side launch] launch_count launch_mean launch_min launch_max
            lassign [dict get $arrival $tile $side capture] capture_count capture_mean capture_min capture_max
            set skew [expr {$capture_mean - $launch_mean}]
            if {$corner eq "SS"} {
                lassign $figures setup hold
                set mark [expr {$setup < $::slow_setup_aim || $hold < $::slow_hold_aim ? "margin under $::slow_setup_aim / $::slow_hold_aim" : ""}]
            } else {
                set mark [expr {abs($skew) > $::skew_aim ? "over $::skew_aim" : ""}]
            }
            lappend lines [format "  %-8s %-9s %9s %9s %6d %9.2f %9.2f %7d %9.2f %9.2f %7.2f %s" \
                $tile $label {*}$figures $launch_count $launch_mean [expr {$launch_max - $launch_min}] \
                $capture_count $capture_mean [expr {$capture_max - $capture_min}] $skew $mark]
            dict set arrival $tile $side skew $skew
        }
    }

    # Summary entry
    set entry [list "\"mode\": [json_string $mode]" "\"corner\": [json_string $corner]" \
        "\"cells\": $cells" "\"seconds\": [dict get $times boundary]" \
        "\"top_parasitics\": [json_string $top_spef]"]
    foreach check {setup hold} {
        lappend entry "\"${check}_worst_ps\": [dict get $slack $check worst]" \
            "\"${check}_tns_ps\": [dict get $slack $check total]" \
            "\"${check}_verdict\": [json_string [dict get $verdicts $check]]"
        foreach side {in out} label {inputs outputs} {
            lassign [dict get $ports $check $side] side_worst side_total start finish
            lappend entry "\"${check}_${label}_ps\": $side_worst" "\"${check}_${label}_tns_ps\": $side_total" \
                "\"${check}_${label}_path\": \[[json_string $start], [json_string $finish]\]"
        }
        lappend entry "\"${check}_ports_verdict\": [json_string [dict get $verdicts ports_$check]]"
    }
    set references_json {}
    dict for {clock reference} $references {
        lassign $reference pin early late mean count
        lappend references_json "[json_string $clock]: {\"pin\": [json_string $pin], \"early_ps\": $early,\
            \"late_ps\": $late, \"mean_ps\": $mean, \"registers\": $count}"
    }
    lappend entry "\"references\": {[join $references_json {, }]}"
    set tiles_json {}
    foreach tile [lsort [dict keys $arrival]] {
        set sides {}
        foreach side {in out} {
            set fields {}
            foreach check {setup hold} {
                set value [lindex [dict get $boundary $tile $side $check] 0]
                lappend fields "\"${check}_ps\": $value"
            }
            foreach role {launch capture} {
                lassign [dict get $arrival $tile $side $role] count mean low high
                lappend fields "\"${role}_registers\": $count" "\"${role}_mean_ps\": $mean" \
                    "\"${role}_spread_ps\": [format %.2f [expr {$high - $low}]]"
            }
            lappend fields "\"skew_ps\": [format %.2f [dict get $arrival $tile $side skew]]"
            lappend sides "\"$side\": {[join $fields {, }]}"
        }
        lappend tiles_json "[json_string $tile]: {[join $sides {, }]}"
    }
    lappend entry "\"tiles\": {[join $tiles_json {, }]}"
    return [list $lines "  {[join $entry {, }]}" $missed]
}

proc run_report {} {
    set pending_file signoff/pending
    if {[info exists ::env(FLAT_PENDING)]} {
        set pending_file $::env(FLAT_PENDING)
    }
    set pending [pending_keys $pending_file]
    set failures {}
    set report {}
    set json_sessions {}
    lappend report "kb_top flat timing, every kb_tile copy in place (ps)"
    foreach corner $::corners {
        foreach mode $::modes {
            set file $::out_dir/${mode}_$corner.tsv
            set log $::out_dir/${mode}_$corner.log
            if {![file exists $file]} {
                lappend failures "$mode $corner: no results ($log)"
                continue
            }
            set rows [read_session $file]
            if {[lindex $rows end 0] ne "done"} {
                lappend failures "$mode $corner: the session stopped early ([log_error $log]; log $log)"
                continue
            }
            if {![file exists $log]} {
                lappend failures "$mode $corner: no log $log"
                continue
            }
            lassign [spef_warnings $log] count example
            if {$count} {
                lappend failures "$mode $corner: the parasitics do not match the netlists\
                    ($count SPEF warnings, first: $example)"
                continue
            }
            if {[catch {session_report $mode $corner $rows $pending $pending_file} result]} {
                lappend failures "$mode $corner: unreadable results in $file ($result)"
                continue
            }
            lassign $result lines entry missed
            lappend report {*}$lines
            lappend json_sessions $entry
            lappend failures {*}$missed
        }
    }
    if {[file exists $::out_dir/times.txt]} {
        set input [open $::out_dir/times.txt]
        lappend report "" "wall time of each corner's sessions: [join [split [string trim [read $input]] \n] {, }]"
        close $input
    }
    lappend report "" \
        "setup, hold: worst and total negative slack of the paths from register to register, across" \
        "and inside the tiles. inputs, outputs: the same from the top's inputs and to its outputs." \
        "As in the top's sign-off, each port budget counts from the top's own register nearest the" \
        "mean clock arrival of the top's registers, at its late arrival for setup and its early one" \
        "for hold. A negative figure fails unless the pending list names it." \
        "boundary: worst slack through the tile's header and register inputs (T2 and the bus stage" \
        "to S1) and through its key and register outputs (S5 to T3 and the bus stage). launch and" \
        "capture: register count, mean clock arrival and its spread, midway between early and late." \
        "skew: capture mean less launch mean, aimed within $::skew_aim at FF; at SS each boundary" \
        "aims at $::slow_setup_aim ps of setup and $::slow_hold_aim ps of hold."

    set verdict [expr {[llength $failures] ? "FLAT TIMING FAIL" : "FLAT TIMING PASS"}]
    foreach failure $failures {
        lappend report "FAIL $failure"
    }
    lappend report $verdict
    set output [open $::out_dir/report.txt w]
    puts $output [join $report \n]
    close $output
    set output [open $::out_dir/summary.json w]
    puts $output "{\"verdict\": [json_string $verdict], \"failures\": \[[join [lmap failure $failures { json_string $failure }] {, }]\],"
    puts $output "\"sessions\": \[\n[join $json_sessions ,\n]\n\]}"
    close $output
    puts [join $report \n]
    exit [expr {[llength $failures] ? 1 : 0}]
}

# One mode at one corner in a timer, or every session's results gathered in tclsh
if {$step eq "session"} {
    run_session
} elseif {$step eq "report"} {
    run_report
} else {
    error "flat timing: FLAT_STEP is session or report, not $step"
}
