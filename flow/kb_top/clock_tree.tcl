# kb_top clock tree: trunk, leaf trees, and the delay cells that balance them

set die [[db_block] getDieArea]
set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]

# Tiles by row, and the boundaries between rows halfway across each channel
set tiles {}
foreach inst [[db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $tile_master} {
        regexp {(\d+)$} [$inst getName] -> number
        dict set tiles $number $inst
    }
}
set row_bounds {}
set row_anchors {}
for {set row 0} {$row < $tile_rows} {incr row} {
    set box [[dict get $tiles [expr {$row * $tile_columns}]] getBBox]
    set pin_box [[[dict get $tiles [expr {$row * $tile_columns}]] findITerm clk] getBBox]
    lappend row_anchors [microns [expr {[$pin_box yMin] - [dbu 1.0]}]]
    if {$row > 0} {
        lappend row_bounds [microns [expr {($previous_top + [$box yMin]) / 2}]]
    }
    set previous_top [$box yMax]
}

proc row_at {y} {
    set row 0
    foreach bound $::row_bounds {
        if {$y > $bound} {
            incr row
        }
    }
    return $row
}

# Sinks of the core clock by strip and row. Each tile's clock pin goes with
# the strip on its own side, and the two strips each hold half of the
# tile's partners (the header banks in the west, the key registers in the east).
set groups {}
set spine_sums {}
foreach pin [get_pins -of_objects [get_nets clk]] {
    set inst [[db_block] findInst [get_full_name [get_property $pin instance]]]
    set box [$inst getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set side [expr {$x < [microns $die_middle] ? "west" : "east"}]
    if {[[$inst getMaster] getName] eq $tile_master} {
        dict set tile_pins [$inst getName] [list $pin $side [row_at $y] [$inst findITerm clk]]
        continue
    }
    dict lappend groups "$side [row_at $y]" $pin
    dict lappend spine_sums $side $x
}

# Each strip's spine runs up the middle of its registers
foreach side {west east} {
    set xs [dict get $spine_sums $side]
    dict set spine $side [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
}

# Repeaters from one point to another, the horizontal leg first unless
# told otherwise, each driving PINS; returns the last
proc run_trunk {pins from to name {first horizontal}} {
    lassign $from x0 y0
    lassign $to x1 y1
    set across [expr {abs($x1 - $x0)}]
    set up [expr {abs($y1 - $y0)}]
    set length [expr {$across + $up}]
    set steps [expr {max(1, int(ceil($length / $::trunk_hop - 0.01)))}]
    for {set step 1} {$step <= $steps} {incr step} {
        set along [expr {$length * $step / $steps}]
        if {$first eq "horizontal"} {
            set dx [expr {min($along, $across)}]
            set dy [expr {$along - $dx}]
        } else {
            set dy [expr {min($along, $up)}]
            set dx [expr {$along - $dy}]
        }
        set point [list [expr {$x0 + ($x1 >= $x0 ? $dx : -$dx)}] [expr {$y0 + ($y1 >= $y0 ? $dy : -$dy)}]]
        set buffer [insert_buffer -load_pins $pins -buffer_cell $::trunk_buffer -location $point \
            -buffer_name clock_$name -net_name clock_$name]
    }
    return $buffer
}

proc output_net {buffer} {
    get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]
}

# Root by the clock pin
set port_box [[[[db_block] findBTerm clk] getBPins] getBBox]
set root_point [list [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]] [microns [expr {[$port_box yMax] + [dbu 2.0]}]]]
insert_buffer -net [get_nets clk] -buffer_cell $trunk_root_buffer -location $root_point \
    -buffer_name clock_root -net_name clock_root

# Each strip's spine is an H-tree over the rows: its node for a set of rows
# stands at the middle of their anchors, so every row's node is as far from
# the root as every other. A row's anchor is level with its tiles' clock
# pins, so that the run to a pin is short and only its tap climbs to the
# registers.
proc build_spine {side rows from} {
    set pins {}
    foreach row $rows {
        lappend pins {*}[dict get $::groups "$side $row"]
        dict for {name tile} $::tile_pins {
            if {[lindex $tile 1] eq $side && [lindex $tile 2] == $row} {
                lappend pins [lindex $tile 0]
            }
        }
    }
    set anchors [lmap row $rows { lindex $::row_anchors $row }]
    set to [list [dict get $::spine $side] [expr {[tcl::mathop::+ {*}$anchors] / [llength $anchors]}]]
    run_trunk $pins $from $to ${side}_[join $rows {}]
    if {[llength $rows] == 1} {
        dict set ::row_nodes "$side $rows" $to
        return
    }
    set half [expr {[llength $rows] / 2}]
    build_spine $side [lrange $rows 0 $half-1] $to
    build_spine $side [lrange $rows $half end] $to
}

set rows {}
for {set row 0} {$row < $tile_rows} {incr row} {
    lappend rows $row
}
foreach side {west east} {
    build_spine $side $rows $root_point
}

# At each row's node, a tap for the strip's registers and a run along the
# channel under the tile's clock pin, which ends in a driver just below it
set taps {}
dict for {group pins} $groups {
    set tap [insert_buffer -load_pins $pins -buffer_cell $trunk_buffer -location [dict get $row_nodes $group] \
        -buffer_name clock_tap -net_name clock_tap]
    lappend taps [output_net $tap]
}
dict for {name tile} $tile_pins {
    lassign $tile pin side row iterm
    set box [$iterm getBBox]
    set pin_point [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [lindex $row_anchors $row]]
    run_trunk [list $pin] [dict get $row_nodes "$side $row"] $pin_point tile
}

join_regions
detailed_placement

# Leaf trees under the taps, and the register clock's own tree, which has
# too few registers for a trunk
lappend taps [get_nets -of_objects [get_ports reg_clk]]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -clk_nets $taps \
    -max_slew $clock_max_slew -max_skew $clock_max_skew -distance_between_buffers $clock_buffer_distance

# Delay cells on placement estimates; the routing stage balances again on
# the global routes
set balance_estimate {estimate_parasitics -placement}
set balance_edit_begin {}
set balance_edit_end {join_regions; detailed_placement}
source $flow/clock_balance.tcl
