# kb_top power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Widths and pitches in microns; a pitch repeats one VDD and one VSS strap
set rail_width 0.018
set rail_pitch 0.54
set cell_strap_width 0.12
set cell_strap_pitch 2.7
set cell_cross_width 0.288
set cell_cross_pitch 5.4
set tile_strap_width 0.544
set tile_strap_pitch 10.8
set mesh_width 1.6
set mesh_pitch 5.4

# The top's own rows: M1 and M2 rails, M5 and M6 straps over the strips and
# channels. The tiles block M1 to M6, so these stop at their edges.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
set cell_strap_offset 1.5
add_pdn_stripe -grid top -layer M5 -width $cell_strap_width -pitch $cell_strap_pitch -offset $cell_strap_offset \
    -starts_with GROUND
add_pdn_stripe -grid top -layer M6 -width $cell_cross_width -pitch $cell_cross_pitch -offset 1.5

# The M5 straps stand 2.7 um apart for each net. At 5.4 um, the crossing
# buffers in their dense boxes where the strips' rows end beside the tiles
# drew a net over their rails from a strap up to 4.3 um away and dropped
# 15.2 mV on VDD (the layout tool's solver on the top of r14, limit 12.6 mV;
# run r17); at 2.7 um the worst top cell dropped 8.6 mV. Between the rows'
# ends and the tiles' outer edges the straps are left out (the covers
# below), since there they hemmed in the wires to the tiles' edge pins. A
# net whose strap still stands more than 2 um inside the west strip's row
# ends or the east strip's row starts gets one more strap by them.
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set core [[db_block] getCoreArea]
set core_left [expr {double([$core xMin]) / $units}]
set row_boxes {}
foreach row [[db_block] getRows] {
    set box [$row getBBox]
    lappend row_boxes [list [$box xMin] [$box xMax]]
}
set first_left [tcl::mathfunc::min {*}[lmap box $row_boxes {lindex $box 0}]]
set last_right [tcl::mathfunc::max {*}[lmap box $row_boxes {lindex $box 1}]]
set west_ends [lmap box $row_boxes {expr {[lindex $box 0] == $first_left ? [lindex $box 1] : $last_right}}]
set east_starts [lmap box $row_boxes {expr {[lindex $box 1] == $last_right ? [lindex $box 0] : $first_left}}]
set row_edges [list [expr {double([tcl::mathfunc::min {*}$west_ends]) / $units}] -1 \
    [expr {double([tcl::mathfunc::max {*}$east_starts]) / $units}] 1]
set edge_reach 2.0
# Regular straps of a net: VSS first, VDD half a pitch later
proc regular_strap {net x step} {
    upvar core_left core_left cell_strap_offset offset cell_strap_pitch pitch
    set base [expr {$core_left + $offset + ($net eq "VDD" ? 0.5 * $pitch : 0.0)}]
    set steps [expr {($x - $base) / $pitch}]
    return [expr {$base + ($step < 0 ? floor($steps) : ceil($steps)) * $pitch}]
}
set extra_straps {}
foreach {edge inward} $row_edges {
    foreach net {VSS VDD} {
        set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
        set nearest [regular_strap $net $edge $inward]
        if {abs($nearest - $edge) <= $edge_reach} {
            continue
        }
        # The first inset that keeps 0.4 um from the other net's straps
        set chosen {}
        foreach inset {0.44 0.2 0.8 1.2} {
            set x [expr {$edge + $inward * $inset}]
            set others [list [regular_strap $other $x -1] [regular_strap $other $x 1]]
            foreach {extra_net extra_x} $extra_straps {
                if {$extra_net eq $other} {
                    lappend others $extra_x
                }
            }
            if {[tcl::mathfunc::min {*}[lmap y $others {expr {abs($y - $x)}}]] >= 0.4} {
                set chosen $x
                break
            }
        }
        if {$chosen eq ""} {
            error "grid: no room for an extra $net strap by the rows' edge at $edge um"
        }
        lappend extra_straps $net $chosen
        puts [format "grid: extra M5 %s strap at %.3f um, the regular one %.3f um from the rows' edge at %.3f um" \
            $net $chosen [expr {abs($nearest - $edge)}] $edge]
        add_pdn_stripe -grid top -layer M5 -width $cell_strap_width -pitch [expr {2 * $cell_strap_pitch}] \
            -offset [expr {$chosen - $core_left}] -nets $net -number_of_straps 1
    }
}

# M7 runs over the whole die, tiles included, and meets each tile's M6
# straps. M8 and M9 carry power only, as a dense mesh under the bumps.
# The sign-off's drop analysis draws a tile's current from the middle of
# each of its supply pins, so a VDD and a VSS strap stand side by side over
# every tile's centre line, 0.2 um apart: the pitch divides the distance
# between the two columns' centre lines into whole steps near 10.8 um, and
# of those the one nearest that keeps every strap 1.5 um from the tiles'
# long edges, where the router reaches the tiles' edge pins (at 10.33 um a
# strap stood 0.18 um from them, and 97 router violations stayed there).
# With the straps 10.8 um apart and none over the centre line, that analysis
# put 16.8 mV on VDD at the tiles (the tiles' current alone, run r17); with
# the pairs 11.36 um apart, 11.4 mV on VDD and on VSS (limit 12.6 mV).
set strap_gap 0.2
set strap_clearance 1.5
set centres {}
set tile_edges {}
foreach inst [[db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $tile_master} {
        set box [$inst getBBox]
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend tile_edges [expr {double([$box xMin]) / $units}] [expr {double([$box xMax]) / $units}]
    }
}
set centres [lsort -integer -unique $centres]
set tile_edges [lsort -real -unique $tile_edges]
if {[llength $centres] != $tile_columns} {
    error "grid: tile centre lines at $centres, expected $tile_columns"
}
set first_centre [expr {double([lindex $centres 0]) / $units}]
set span [expr {double([lindex $centres end] - [lindex $centres 0]) / $units}]
set steps [expr {round($span / $tile_strap_pitch)}]
set candidates [lsort -real -index 0 [lmap n [list [expr {$steps - 1}] $steps [expr {$steps + 1}]] {
    list [expr {abs($span / $n - $tile_strap_pitch)}] $n
}]]
set chosen_pitch {}
foreach candidate $candidates {
    set pitch [expr {$span / [lindex $candidate 1]}]
    # Straps' nearest edges to the centre line of a pair: gap/2 and gap/2 + width
    set clear 1
    foreach edge $tile_edges {
        set offset [expr {$edge - $first_centre}]
        set nearest [expr {$offset - round($offset / $pitch) * $pitch}]
        if {abs($nearest) < $strap_gap / 2 + $tile_strap_width + $strap_clearance} {
            set clear 0
        }
    }
    if {$clear} {
        set chosen_pitch $pitch
        break
    }
}
if {$chosen_pitch eq ""} {
    error "grid: no M7 pitch near $tile_strap_pitch um keeps $strap_clearance um from the tiles' edges"
}
set tile_strap_pitch $chosen_pitch
# pdngen measures the offset from the core's edge to the first strap's middle
set first_strap [expr {$first_centre - $strap_gap / 2 - $tile_strap_width / 2}]
set tile_strap_offset [expr {fmod($first_strap - $core_left, $tile_strap_pitch)}]
puts [format "grid: M7 pitch %.4f um, offset %.4f um" $tile_strap_pitch $tile_strap_offset]
add_pdn_stripe -grid top -layer M7 -width $tile_strap_width -pitch $tile_strap_pitch \
    -offset $tile_strap_offset -spacing $strap_gap
add_pdn_stripe -grid top -layer M8 -width $mesh_width -pitch $mesh_pitch -offset 1.35
add_pdn_stripe -grid top -layer M9 -width $mesh_width -pitch $mesh_pitch -offset 1.35

# Vias. pdngen's default V6 and V8 arrays break the kit's cut spacing, so
# those two connections get an explicit cut pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tiles take their supply from the M7 straps above their M6 pins
define_pdn_grid -name tile -macro -cells $tile_master -voltage_domains CORE
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.34 0.08}

# A tile's abstract leaves its M6 bands open for the top's signals, and
# pdngen would put M5 and M6 straps into them. Each tile is covered on those
# layers while the grid is built, and uncovered after. So is the central
# channel, which has no rows: there the M6 straps ran into the west tiles'
# key pins at the tile edge and shorted them, and the M5 straps took tracks
# from the jogs to the east tiles' bands.
# The channel rows' outer rails run along the tile edges, so the cover
# between the tiles stops two rows short of those edges. Beside the tiles'
# outer edges, between them and the strips' rows, M5 is covered too.
set rail_margin [expr {2 * [[[lindex [[db_block] getRows] 0] getSite] getHeight]}]
set covers {}
foreach inst [[db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} {
        continue
    }
    set box [$inst getBBox]
    set boxes [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    if {![regexp {(\d+)$} [$inst getName] -> number]} {
        error "grid: no tile number in [$inst getName]"
    }
    if {$number % $tile_columns < $tile_columns - 1} {
        set neighbour [[db_block] findInst [regsub {\d+$} [$inst getName] [expr {$number + 1}]]]
        lappend boxes [list [$box xMax] [expr {[$box yMin] + $rail_margin}] [[$neighbour getBBox] xMin] [expr {[$box yMax] - $rail_margin}]]
    }
    set column [expr {$number % $tile_columns}]
    set outer {}
    if {$column == 0} {
        set outer [list [expr {round([lindex $row_edges 0] * $units)}] [expr {[$box yMin] + $rail_margin}] [$box xMin] [expr {[$box yMax] - $rail_margin}]]
    } elseif {$column == $tile_columns - 1} {
        set outer [list [$box xMax] [expr {[$box yMin] + $rail_margin}] [expr {round([lindex $row_edges 2] * $units)}] [expr {[$box yMax] - $rail_margin}]]
    }
    if {$outer ne ""} {
        lappend covers [odb::dbObstruction_create [db_block] [[[ord::get_db] getTech] findLayer M5] {*}$outer]
    }
    foreach cover $boxes {
        foreach layer_name {M5 M6} {
            set layer [[[ord::get_db] getTech] findLayer $layer_name]
            lappend covers [odb::dbObstruction_create [db_block] $layer {*}$cover]
        }
    }
}

pdngen

foreach cover $covers {
    odb::dbObstruction_destroy $cover
}

# Every strap, tile pin and row reached from the bumps' layer
foreach net {VDD VSS} {
    tee -file $reports/floorplan_grid_$net.rpt [list check_power_grid -net $net -floorplanning \
        -error_file $reports/floorplan_grid_$net.faults]
}

# Bump assignment for the drop analysis
source scripts/bumps.tcl
write_bumps $build/bumps.toml $build/bumps.csv
