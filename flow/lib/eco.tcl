# Functional ECO on a routed database: the logic patch that scripts/eco_patch.py
# wrote, placed into sites freed of filler, clocked from the nearest leaf of its
# tree, stitched into the chains with room, and routed on the changed nets alone

source [file join [file dirname [info script]] scan.tcl]

# Instance names keep the netlist's escapes, as the database stores them
proc eco_db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc eco_find_inst {name} {
    set inst [[db_block] findInst [eco_db_name $name]]
    if {$inst eq "NULL"} {
        set inst [[db_block] findInst $name]
    }
    return $inst
}

# Nets of the patch: {new NAME} is created once, {pin INSTANCE PIN} is the
# net on a database pin, {port NAME} the port's net past its input buffer
proc eco_net {key} {
    lassign $key kind name pin
    switch $kind {
        new {
            set net_name "eco_[string trim $name _]"
            set net [[db_block] findNet $net_name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create [db_block] $net_name]
                lappend ::eco_touched_nets [$net getName]
            }
            return $net
        }
        pin {
            set inst [eco_find_inst $name]
            if {$inst eq "NULL"} {
                set inst [eco_find_inst "eco_[string trim $name _]"]
            }
            if {$inst eq "NULL"} {
                error "eco: no instance $name in the database"
            }
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} {
                error "eco: $name/$pin has no net"
            }
            lappend ::eco_touched_nets [$net getName]
            return $net
        }
        port {
            set net [[[db_block] findBTerm $name] getNet]
            set loads {}
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} {
                    lappend loads $iterm
                }
            }
            if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                set buffer [[lindex $loads 0] getInst]
                set net [[$buffer findITerm Y] getNet]
            }
            lappend ::eco_touched_nets [$net getName]
            return $net
        }
    }
    error "eco: unknown net key $key"
}

proc eco_connect {inst pin key} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    $iterm connect [eco_net $key]
}

proc eco_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "eco: no cell $name"
    }
    return $master
}

# Added registers take their scan twin at once, as the floorplan swaps the
# release's flops
proc eco_add_registers {registers} {
    set added {}
    foreach register $registers {
        lassign $register name master d_key q_key clock_key
        if {![regexp {^DFFHQN(x\d+_ASAP7_75t_\w+)$} $master -> size]} {
            error "eco: register $name is a $master, which has no scan twin"
        }
        set inst [odb::dbInst_create [db_block] [eco_master SDFH$size] [eco_db_name $name]]
        eco_connect $inst D $d_key
        eco_connect $inst QN $q_key
        dict set ::eco_clock_roots [$inst getName] $clock_key
        lappend added $inst
    }
    return $added
}

proc eco_add_cells {cells} {
    set added {}
    foreach cell $cells {
        lassign $cell name master pins
        set inst [odb::dbInst_create [db_block] [eco_master $master] "eco_[string trim $name _]"]
        foreach {pin key} $pins {
            eco_connect $inst $pin $key
        }
        lappend added $inst
    }
    return $added
}

proc eco_change_registers {registers} {
    set changed {}
    foreach register $registers {
        lassign $register name d_key
        set inst [eco_find_inst $name]
        if {$inst eq "NULL"} {
            error "eco: no register $name in the database"
        }
        set iterm [$inst findITerm D]
        lappend ::eco_touched_nets [[$iterm getNet] getName]
        $iterm disconnect
        $iterm connect [eco_net $d_key]
        lappend changed $inst
    }
    return $changed
}

# Cells of the old cones that nothing reads any more, and their nets
proc eco_sweep {names} {
    set swept {}
    foreach name $names {
        set inst [eco_find_inst $name]
        if {$inst eq "NULL"} {
            error "eco: no cell $name to sweep"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    if {![$load isOutputSignal] && [[$load getInst] getName] ni $names} {
                        error "eco: $name still drives [[$load getInst] getName]"
                    }
                }
            }
            lappend ::eco_touched_nets [$net getName]
        }
        lappend swept $name
        odb::dbInst_destroy $inst
    }
    foreach name [lsort -unique $::eco_touched_nets] {
        set net [[db_block] findNet $name]
        if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    return $swept
}

# Placement targets: each new cell goes to the mean place of the cells that
# it shares nets with, new cells included once they have a place. Nets with
# many pins say little about where a cell belongs, so they are left out,
# unless the cell has no other net.
proc eco_neighbour_places {inst places {most_pins 24}} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
            continue
        }
        set pins [$net getITerms]
        if {[llength $pins] > $most_pins} {
            continue
        }
        foreach other $pins {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} {
                continue
            }
            if {[dict exists $places $other_inst]} {
                lassign [dict get $places $other_inst] x y
            } elseif {[$other_inst isPlaced]} {
                lassign [inst_centre $other_inst] x y
            } else {
                continue
            }
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
        foreach bterm [$net getBTerms] {
            lassign [port_location [$bterm getName]] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    if {$count == 0} {
        if {$most_pins < 1000000} {
            return [eco_neighbour_places $inst $places 1000000]
        }
        return {}
    }
    list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
}

proc eco_place {insts {placed {}}} {
    set places {}
    for {set round 0} {$round < 12} {incr round} {
        foreach inst $insts {
            set place [eco_neighbour_places $inst $places]
            if {$place ne {}} {
                dict set places $inst $place
            }
        }
    }

    foreach inst $insts {
        if {![dict exists $places $inst]} {
            error "eco: no place found for [$inst getName]"
        }
        lassign [dict get $places $inst] x y
        set master [$inst getMaster]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
    }

    # Every unchanged cell is locked, so that the legalizer moves only the
    # new ones
    eco_legalize [concat $insts $placed]
}

# The clock's leaf nets below a root net: nets that reach register clock
# pins through buffers alone
proc eco_clock_leaves {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                lappend pending [[$inst findITerm Y] getNet]
            } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                incr sinks
            }
        }
        if {$sinks > 0} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc eco_clock_root {key} {
    lassign $key kind name pin
    if {$kind eq "port"} {
        return [[[db_block] findBTerm $name] getNet]
    }
    set inst [eco_find_inst $name]
    if {$inst eq "NULL"} {
        error "eco: no clock gate $name"
    }
    [$inst findITerm $pin] getNet
}

# Each new register hangs on the nearest leaf buffer of its own clock
proc eco_clock {registers} {
    foreach inst $registers {
        set root [eco_clock_root [dict get $::eco_clock_roots [$inst getName]]]
        lassign [inst_centre $inst] x y
        set best {}
        foreach leaf [eco_clock_leaves $root] {
            set driver NULL
            foreach iterm [$leaf getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "NULL"} {
                set distance 0
            } else {
                lassign [inst_centre $driver] leaf_x leaf_y
                set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            }
            if {$best eq {} || $distance < [lindex $best 0]} {
                set best [list $distance $leaf]
            }
        }
        if {$best eq {}} {
            error "eco: no clock leaf for [$inst getName]"
        }
        [$inst findITerm CLK] connect [lindex $best 1]
        lappend ::eco_touched_nets [[lindex $best 1] getName]
        puts [format "eco: %s clocked from %s, %.1f um from its buffer" [$inst getName] \
            [[lindex $best 1] getName] [microns [lindex $best 0]]]
    }
}

# The clock port that a clock net comes from, through buffers and clock gates
proc eco_clock_port {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set upstream NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match BUF* $master]} {
                    set upstream [[$inst findITerm A] getNet]
                } elseif {[string match ICG* $master]} {
                    set upstream [[$inst findITerm CLK] getNet]
                }
            }
        }
        if {$upstream eq "NULL"} {
            error "eco: clock net [$net getName] comes from no clock port"
        }
        set net $upstream
    }
}

# New registers go into the chains of their own clock that have room, each
# between the two neighbours that add the least wire. The released order file
# gives the chains; the new one is written beside the ECO's database.
proc eco_stitch {registers chain_file new_chain_file limit} {
    set chains {}
    set input [open $chain_file]
    foreach line [split [read $input] \n] {
        if {[regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name]} {
            dict lappend chains $chain $name
        }
    }
    close $input

    set chain_ports {}
    dict for {chain members} $chains {
        set first [eco_find_inst [lindex $members 0]]
        dict set chain_ports $chain [eco_clock_port [[$first findITerm CLK] getNet]]
    }

    foreach inst $registers {
        lassign [inst_centre $inst] x y
        set port [eco_clock_port [[$inst findITerm CLK] getNet]]
        set best {}
        dict for {chain members} $chains {
            if {[llength $members] >= $limit || [dict get $chain_ports $chain] ne $port} {
                continue
            }
            for {set index 0} {$index < [llength $members] - 1} {incr index} {
                set before [eco_find_inst [lindex $members $index]]
                set after [eco_find_inst [lindex $members [expr {$index + 1}]]]
                lassign [inst_centre $before] before_x before_y
                lassign [inst_centre $after] after_x after_y
                set added [expr {abs($before_x - $x) + abs($before_y - $y) + abs($after_x - $x) + abs($after_y - $y)
                    - abs($before_x - $after_x) - abs($before_y - $after_y)}]
                if {$best eq {} || $added < [lindex $best 0]} {
                    set best [list $added $chain $index $after]
                }
            }
        }
        if {$best eq {}} {
            error "eco: no chain of $port has room for [$inst getName]"
        }
        lassign $best added chain index after

        # The next flop's scan input, with any hold buffer on it, now comes
        # from the new flop
        set next_input [$after findITerm SI]
        set net [$next_input getNet]
        [$inst findITerm SI] connect $net
        $next_input disconnect
        $next_input connect [[$inst findITerm QN] getNet]
        lappend ::eco_touched_nets [$net getName] [[[$inst findITerm QN] getNet] getName]

        # The scan enable comes from the leaf that serves the next flop
        set enable [[$after findITerm SE] getNet]
        [$inst findITerm SE] connect $enable
        lappend ::eco_touched_nets [$enable getName]

        set members [dict get $chains $chain]
        dict set chains $chain [linsert $members [expr {$index + 1}] [$inst getName]]
        puts [format "eco: %s joins chain %d at %d, %.1f um more wire" [$inst getName] $chain [expr {$index + 1}] [microns $added]]
    }

    set output [open $new_chain_file w]
    puts $output "# chain position instance; each flop inverts (SDFH, QN only)"
    dict for {chain members} $chains {
        set position 0
        foreach name $members {
            puts $output "$chain $position $name"
            incr position
        }
    }
    close $output
}

# Nets whose pins changed lose their wires, so that the router takes them again
proc eco_unroute {names} {
    set count 0
    foreach name [lsort -unique $names] {
        set net [[db_block] findNet $name]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr count
    }
    return $count
}

# Masters of every placed cell before the patch, to find the cells that
# repair resizes
proc eco_masters {} {
    set masters {}
    foreach inst [[db_block] getInsts] {
        dict set masters $inst [[$inst getMaster] getName]
    }
    return $masters
}

# Legal places for the cells given, with every other placed cell locked
proc eco_legalize {movable} {
    set free {}
    foreach inst $movable {
        dict set free $inst 1
    }
    set locked {}
    foreach inst [[db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
}

# Cells that are new since the masters were taken, or of another size now
proc eco_changed_cells {masters} {
    set changed {}
    foreach inst [[db_block] getInsts] {
        if {![dict exists $masters $inst] || [dict get $masters $inst] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        }
    }
    return $changed
}

# Repair may size and buffer the patch's cells and nets, but no cell or net
# that the release had: every other cell is held in size and place, and
# every other net unbuffered, while the hook runs. A first tile ECO held
# cells alone, and repair put a buffer on the released input path of
# hdr_port[1], which cost it 3.6 ps of setup at FF.
proc eco_repair {new_cells hook} {
    set new {}
    set free_nets {}
    foreach inst $new_cells {
        dict set new $inst 1
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set free_nets [[$iterm getNet] getName] 1
            }
        }
    }
    foreach name $::eco_touched_nets {
        dict set free_nets $name 1
    }
    set held_nets {}
    foreach net [[db_block] getNets] {
        if {![dict exists $free_nets [$net getName]] && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held_nets $net
        }
    }
    set held {}
    set locked {}
    foreach inst [[db_block] getInsts] {
        if {[dict exists $new $inst]} {
            continue
        }
        if {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    run_hook $hook
    foreach net $held_nets {
        $net setDoNotTouch 0
    }
    foreach inst $held {
        $inst setDoNotTouch 0
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# The level's released database, with its fillers out and the router ready
# to take changed nets
proc eco_open {start} {
    read_corners {SS FF}
    read_db $start
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_wire_values
    set_dont_use $::env(DONT_USE)
    uplevel #0 [list source $::flow/clock.tcl]
    set_routing_layers -signal $::min_routing_layer-$::max_routing_layer -clock $::min_clock_layer-$::max_routing_layer
    foreach {layers share} $::routing_adjustments {
        set_global_routing_layer_adjustment $layers $share
    }
    remove_fillers
    set ::eco_start_masters [eco_masters]
    set ::eco_start_nets {}
    foreach net [[db_block] getNets] {
        dict set ::eco_start_nets [$net getName] 1
    }
    set ::eco_touched_nets {}
    set ::eco_clock_roots {}
    global_route -start_incremental
}

# A released net that takes many of the patch's input pins gets a buffer of
# its own for them, beside the net's driver, so that its released loads see
# one pin more and keep their timing. Without it, slew repair put its buffer in series with the
# released loads of the tile's local reset, which cost a clock gate's enable
# 35 ps.
proc eco_isolate {cells registers fanout master} {
    set loads {}
    set iterms {}
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} {
                lappend iterms $iterm
            }
        }
    }
    foreach inst $registers {
        lappend iterms [$inst findITerm D]
    }
    foreach iterm $iterms {
        set net [$iterm getNet]
        if {$net ne "NULL" && [dict exists $::eco_start_nets [$net getName]]} {
            dict lappend loads [$net getName] $iterm
        }
    }

    set buffers {}
    dict for {name pins} $loads {
        if {[llength $pins] < $fanout} {
            continue
        }
        set index [llength $buffers]
        set buffer [odb::dbInst_create [db_block] [eco_master $master] "eco_isolate_$index"]
        set output [odb::dbNet_create [db_block] "eco_isolated_$index"]
        set net [[db_block] findNet $name]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        foreach iterm $pins {
            $iterm disconnect
            $iterm connect $output
        }
        lappend ::eco_touched_nets $name [$output getName]
        lappend buffers $buffer

        # Beside the net's driver, so that the released net gains a short stub
        # and the buffer's own net takes the wire to the patch's cells
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [inst_centre [$iterm getInst]] x y
                set master [$buffer getMaster]
                $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
                $buffer setPlacementStatus PLACED
            }
        }
        if {![$buffer isPlaced]} {
            error "eco: $name has no driver to put [$buffer getName] beside"
        }
        puts "eco: [llength $pins] of the patch's loads on $name moved behind [$buffer getName]"
    }
    return $buffers
}

# The patch's logic, placed, clocked, stitched and repaired on placement
# estimates
proc eco_patch_logic {patch chains new_chains} {
    source $patch
    set registers [eco_add_registers $eco_registers_added]
    set cells [eco_add_cells $eco_cells_added]
    set changed [eco_change_registers $eco_registers_changed]
    set swept [eco_sweep $eco_cells_swept]
    puts "eco: [llength $registers] registers and [llength $cells] cells added, [llength $changed] registers changed, [llength $swept] cells swept"
    set buffers [eco_isolate $cells [concat $registers $changed] $::eco_isolation_fanout $::eco_isolation_buffer]

    eco_place [concat $registers $cells] $buffers
    lappend cells {*}$buffers
    eco_clock $registers
    if {[llength $registers] > 0} {
        eco_stitch $registers $chains $new_chains $::scan_chain_limit
    } else {
        file copy -force $chains $new_chains
    }

    # The patch's cells come from synthesis at their smallest, and its new
    # loads slow nets that the release timed. Repair sizes and buffers them,
    # and the cells that it adds or resizes are placed again with the rest
    # locked.
    # The scan enable is held by case analysis, which gives its nets a
    # nominal slew, so the new flops' loads on its tree are repaired with
    # the constant lifted, as the flow's route stage does. The first ECO
    # left 12 new scan enable pins at 426 ps against 320.
    estimate_parasitics -placement
    unset_case_analysis [get_ports scan_en]
    eco_repair [concat $registers $cells] eco_repair_design
    read_sdc $::env(SDC_FILE)
    eco_repair [eco_changed_cells $::eco_start_masters] eco_repair
    set repaired [eco_changed_cells $::eco_start_masters]
    eco_legalize $repaired
    foreach inst $repaired {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend ::eco_touched_nets [[$iterm getNet] getName]
            }
        }
    }
    puts "eco: [llength $repaired] cells new or resized after repair"
}

# Changed nets routed, repaired on extracted wires, filled, checked, and the
# level's final views written as the flow's final stage writes them; the
# routed summary is read afterwards in a session of its own
# (flow/lib/eco_report.tcl)
proc eco_finish {} {
    set rerouted [eco_unroute $::eco_touched_nets]
    global_route -end_incremental
    detailed_route -output_drc $::reports/eco_drc.rpt \
        -bottom_routing_layer $::min_routing_layer -top_routing_layer $::max_routing_layer
    puts "eco: $rerouted nets rerouted"

    eco_repair [eco_changed_cells $::eco_start_masters] eco_routed_repair

    filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
    global_connect
    check_placement
    detailed_route -check_only -output_drc $::reports/final_drc.rpt
    set drc_count [drt::detailed_route_num_drvs]

    save_stage final
    write_verilog $::build/final.v
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::build/final.spef
    read_spef $::build/final.spef

    set out [open $::reports/eco_checks.rpt w]
    puts $out [format "%-28s %d" "nets rerouted by the ECO" $rerouted]
    puts $out [format "%-28s %d" "router DRC after fill" $drc_count]
    close $out
    if {$drc_count > 0} {
        error "eco: $drc_count router DRC violations on the filled layout"
    }
}
