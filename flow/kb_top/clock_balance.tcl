# kb_top clock balance: delay cells that bring every tap of the trunk to the
# latest register arrival, and every tile's clock pin to that less the tile's
# insertion delay, plus the lag that clock.tcl gives. The caller gives the
# estimate and what an edit needs around it (balance_estimate,
# balance_edit_begin, balance_edit_end).

# Register clock pins below a clock cell, through the buffers of its tree
proc tree_registers {driver} {
    set registers {}
    set drivers [list $driver]
    while {[llength $drivers]} {
        set drivers [lassign $drivers pin]
        foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            if {[regexp {^(BUF|INV)} [get_property $cell ref_name]]} {
                lappend drivers [get_pins -of_objects $cell -filter "direction == output"]
            } else {
                lappend registers $load
            }
        }
    }
    return $registers
}

proc input_pin {cell} {
    get_pins -of_objects $cell -filter "direction == input"
}

# Cells of the core clock's network, down to the registers and tile pins
proc clock_cells {} {
    set cells {}
    set nets [list [get_nets clk]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            if {[regexp {^(BUF|INV)} [get_property $cell ref_name]]} {
                lappend cells $cell
                lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            }
        }
    }
    return $cells
}

# Repair would size and swap the tree's cells for timing, which undoes the
# balance, so they stay untouched between the balancing steps
set balance_cells [clock_cells]
unset_dont_touch $balance_cells

# Each tap with its registers, and each tile's clock pin with its driver
set balance_groups {}
foreach cell [get_cells clock_tap*] {
    dict set balance_groups [get_full_name $cell] \
        [list $cell [tree_registers [get_pins -of_objects $cell -filter "direction == output"]]]
}
set balance_tiles {}
foreach inst [[db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[get_property $pin is_clock]} {
            set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
            dict set balance_tiles [get_full_name $pin] [list [get_cells -of_objects $driver] $pin]
        }
    }
}

# The tile's tree and the top's delay cells scale a little differently
# between corners, so arrivals are compared as the sum of the slow and the
# fast one, which leaves each corner off by about as much the other way. A
# round adds only the whole cells that fit, so the arrivals approach from
# below.
proc corner_sum {pins} {
    set sum 0.0
    foreach corner {SS FF} {
        set sum [expr {$sum + [lindex [stats [dict values [clock_arrivals $pins $corner]]] 0]}]
    }
    return $sum
}

set pad_delay [expr {1.2 * $pad_buffer_delay}]
for {set round 1} {1} {incr round} {
    eval $balance_estimate
    set arrivals {}
    dict for {name group} $balance_groups {
        dict set arrivals $name [corner_sum [lindex $group 1]]
    }
    dict for {name tile} $balance_tiles {
        set pin [lindex $tile 1]
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        set insertion 0.0
        foreach corner {SS FF} {
            set insertion [expr {$insertion + [block_insertion $corner [lindex [split $name /] end] $slew]}]
        }
        dict set arrivals $name [expr {[corner_sum [list $pin]] + $insertion - 2 * $block_clock_lag}]
    }
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set spread [expr {$latest - [tcl::mathfunc::min {*}[dict values $arrivals]]}]
    puts [format "clock balance: round %d, slow and fast arrivals summed %.1f ps, %.1f apart" $round $latest $spread]
    if {$round > $pad_rounds} {
        break
    }

    eval $balance_edit_begin
    set added 0
    dict for {name arrival} $arrivals {
        if {[dict exists $balance_groups $name]} {
            set target [input_pin [lindex [dict get $balance_groups $name] 0]]
        } else {
            set target [input_pin [lindex [dict get $balance_tiles $name] 0]]
        }
        set count [expr {int(($latest - $arrival) / $pad_delay)}]
        for {set pad 0} {$pad < $count} {incr pad} {
            insert_buffer -load_pins $target -buffer_cell $pad_buffer -buffer_name clock_pad -net_name clock_pad
        }
        incr added $count
    }
    eval $balance_edit_end
    puts "clock balance: round $round, $added cells"

    if {$added == 0} {
        break
    }
    set pad_delay $pad_buffer_delay
}

# What is left, less than one delay cell, is made up by slower flavours of
# the group's own cells: the tap or the tile pin's driver first, then its
# delay cells. A swap keeps the cell's footprint and pins, so it needs no
# placement or routing, and one that overshoots is taken back.
proc group_cells {head} {
    set cells [list $head]
    while {1} {
        set driver [get_pins -of_objects [get_nets -of_objects [input_pin [lindex $cells end]]] -filter "direction == output"]
        set cell [get_cells -of_objects $driver]
        if {![string match clock_pad* [get_full_name $cell]]} {
            return $cells
        }
        lappend cells $cell
    }
}

set swapped 0
dict for {name arrival} $arrivals {
    if {[dict exists $balance_groups $name]} {
        set head [lindex [dict get $balance_groups $name] 0]
        set pins [lindex [dict get $balance_groups $name] 1]
        set offset 0.0
    } else {
        set head [lindex [dict get $balance_tiles $name] 0]
        set pins [list [lindex [dict get $balance_tiles $name] 1]]
        set offset [expr {$arrival - [corner_sum $pins]}]
    }
    foreach cell [group_cells $head] {
        if {$latest - $arrival <= $balance_tolerance} {
            break
        }
        set master [get_property $cell ref_name]
        if {![regexp {^(.*_ASAP7_75t_)SL$} $master -> stem]} {
            continue
        }
        foreach flavour {R L} {
            replace_cell $cell ${stem}$flavour
            set trial [expr {[corner_sum $pins] + $offset}]
            if {$trial - $latest <= $balance_tolerance} {
                set arrival $trial
                incr swapped
                break
            }
            replace_cell $cell $master
        }
    }
}
puts "clock balance: $swapped cells in slower flavours"
set_dont_touch [clock_cells]
