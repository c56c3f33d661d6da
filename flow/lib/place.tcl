# Placement stage: scan chains, timing-driven placement, repair and legal placement

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] report.tcl]

read_views SS
open_stage floorplan
read_sdc $::env(SDC_FILE)
set_wire_values
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# A level may ask the placer to swell cells where routes are congested,
# aiming at a share of the routing capacity (place_routability)
set routability {}
if {[info exists place_routability]} {
    set routability [list -routability_driven -routability_target_rc_metric $place_routability]
}

# First placement, which gives the chains their order
global_placement -timing_driven {*}$routability -density $place_density
stitch_scan_chains $scan_domains $scan_chain_limit $build/scan_chains.txt

# Port buffers. The scan enable is held by case analysis, which buffer_ports
# passes over, so it gets its own buffer and repair builds its tree.
buffer_ports
insert_buffer -net [get_nets -of_objects [get_ports scan_en]] -buffer_cell BUFx4_ASAP7_75t_R \
    -buffer_name scan_en_buffer -net_name scan_en_tree

# A level may size the drivers of some outputs for the wire that the level
# above hangs on them. They are held at that size, because the level's own
# repair sees only the load in its constraints.
if {[info exists output_drivers]} {
    foreach {pattern cell} $output_drivers {
        set master [[ord::get_db] findMaster $cell]
        if {$master eq "NULL"} {
            error "place: no cell $cell for the drivers of $pattern"
        }
        set sized 0
        foreach port [get_ports $pattern] {
            set driver {}
            foreach iterm [[[[db_block] findBTerm [get_full_name $port]] getNet] getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend driver [$iterm getInst]
                }
            }
            if {[llength $driver] != 1} {
                error "place: output [get_full_name $port] has [llength $driver] drivers"
            }
            [lindex $driver 0] swapMaster $master
            [lindex $driver 0] setDoNotTouch 1
            incr sized
        }
        if {$sized == 0} {
            error "place: no output matches $pattern"
        }
        puts "place: $sized drivers of $pattern are $cell"
    }
}

global_placement -timing_driven {*}$routability -incremental -density $place_density
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup

# Repair leaves new cells where timing wants them. Some stand inside another
# region's box, and some join the group of the cell that they drive from far
# away. The legalizer keeps cells of no group out of every region and pulls a
# group's cells into its box, so either can send cells across the die. Each
# cell therefore belongs to the region that it stands in, or to none.
set boxes {}
foreach region [[db_block] getRegions] {
    foreach box [$region getBoundaries] {
        lappend boxes [list [[db_block] findGroup [$region getName]] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach inst [[db_block] getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    lassign [$inst getLocation] x y
    set home NULL
    foreach box $boxes {
        lassign $box group low_x low_y high_x high_y
        if {$x >= $low_x && $x < $high_x && $y >= $low_y && $y < $high_y} {
            set home $group
            break
        }
    }
    set current [$inst getGroup]
    if {$current ne $home} {
        if {$current ne "NULL"} {
            $current removeInst $inst
        }
        if {$home ne "NULL"} {
            $home addInst $inst
        }
    }
}

detailed_placement
check_placement

estimate_parasitics -placement
report_placement place
save_stage place
write_verilog $build/place.v
