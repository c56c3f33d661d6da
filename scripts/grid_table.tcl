# Power grid table of a built level, from its supply nets' wires (GRID_DB to GRID_TABLE)

foreach name {GRID_DB GRID_TABLE} {
    if {![info exists ::env($name)]} {
        error "grid table: $name is not set"
    }
}
if {![file exists $::env(GRID_DB)]} {
    error "grid table: $::env(GRID_DB) is missing"
}

read_db $::env(GRID_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

proc um {dbu} {
    set text [format %.4f [expr {double($dbu) / $::units}]]
    regsub {(\.\d\d\d)0$} $text {\1} text
    return $text
}

# Steps between neighbouring centre lines, gathered where they differ by a
# database unit, since straps at a pitch off the grid are rounded
# alternately up and down
proc step_groups {centres} {
    set steps {}
    foreach low [lrange $centres 0 end-1] high [lrange $centres 1 end] {
        lappend steps [expr {$high - $low}]
    }
    set groups {}
    foreach step [lsort -integer $steps] {
        if {[llength $groups] && $step - [lindex $groups end 0] <= 2} {
            lset groups end 1 [concat [lindex $groups end 1] $step]
        } else {
            lappend groups [list $step [list $step]]
        }
    }
    set result {}
    foreach group $groups {
        set members [lindex $group 1]
        lappend result [list [expr {double([tcl::mathop::+ {*}$members]) / [llength $members]}] [llength $members]]
    }
    lsort -integer -decreasing -index 1 $result
}

proc table {out header rows} {
    set widths [lmap cell $header {string length $cell}]
    foreach row $rows {
        set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set line [lmap width $widths cell $header {format %-*s $width $cell}]
    puts $out $rule
    puts $out [string trimright [join $line "  "]]
    puts $out $rule
    foreach row $rows {
        set line [lmap width $widths cell $row {format %-*s $width $cell}]
        puts $out [string trimright [join $line "  "]]
    }
    puts $out $rule
}

# Wires and vias of every supply net
set nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] && [$net getSigType] in {POWER GROUND}} {
        lappend nets $net
    }
}
if {![llength $nets]} {
    error "grid table: $::env(GRID_DB) has no supply net"
}

set straps [dict create]
set vias [dict create]
set via_counts [dict create]
foreach net $nets {
    set net_name [$net getName]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    set via [$box getTechVia]
                }
                dict set vias [$via getName] $via
                dict incr via_counts [list [$via getName] $net_name]
                continue
            }
            set layer [[$box getTechLayer] getName]
            set shape [string tolower [$box getWireShapeType]]
            if {[$box getDX] >= [$box getDY]} {
                set direction horizontal
                set width [$box getDY]
                set centre [expr {[$box yMin] + [$box yMax]}]
                set reach [list [$box xMin] [$box xMax]]
            } else {
                set direction vertical
                set width [$box getDX]
                set centre [expr {[$box xMin] + [$box xMax]}]
                set reach [list [$box yMin] [$box yMax]]
            }
            set key [list $layer $net_name $direction $width $shape]
            dict lappend straps $key [list $centre {*}$reach]
        }
    }
}

# One row for each layer, net, direction, width and kind of strap. Centre
# lines are kept doubled, in database units, so that odd widths stay exact.
set layer_order [lmap layer [[ord::get_db_tech] getLayers] {$layer getName}]
set strap_rows {}
foreach key [lsort -command {apply {{a b} {
    set rank [expr {[lsearch $::layer_order [lindex $a 0]] - [lsearch $::layer_order [lindex $b 0]]}]
    expr {$rank != 0 ? $rank : [string compare $a $b]}
}}} [dict keys $straps]] {
    lassign $key layer net_name direction width shape
    set segments [dict get $straps $key]
    set centres [lsort -integer -unique [lmap segment $segments {lindex $segment 0}]]
    set low [tcl::mathfunc::min {*}[lmap segment $segments {lindex $segment 1}]]
    set high [tcl::mathfunc::max {*}[lmap segment $segments {lindex $segment 2}]]
    set origin [expr {$direction eq "horizontal" ? [$core yMin] : [$core xMin]}]
    set offset [um [expr {[lindex $centres 0] / 2.0 - $origin}]]
    set pitch -
    set other -
    if {[llength $centres] > 1} {
        set groups [step_groups $centres]
        set pitch [um [expr {[lindex $groups 0 0] / 2.0}]]
        set others [lmap group [lrange $groups 1 end] {
            format "%s x%d" [um [expr {[lindex $group 0] / 2.0}]] [lindex $group 1]
        }]
        if {[llength $others]} {
            set other [join $others ", "]
        }
    }
    lappend strap_rows [list $layer $net_name $direction $shape [um $width] $pitch $offset \
        [llength $centres] [llength $segments] "[um $low] to [um $high]" $other]
}

# Cut sizes, arrays and pitches from each via's own shapes
set via_rows {}
foreach name [lsort -dictionary [dict keys $vias]] {
    set via [dict get $vias $name]
    set cut_xs {}
    set cut_ys {}
    set cut_size {}
    set cut_layer -
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] ne "CUT"} {
            continue
        }
        set cut_layer [$layer getName]
        lappend cut_xs [expr {[$box xMin] + [$box xMax]}]
        lappend cut_ys [expr {[$box yMin] + [$box yMax]}]
        set cut_size "[um [$box getDX]] x [um [$box getDY]]"
    }
    set cut_xs [lsort -integer -unique $cut_xs]
    set cut_ys [lsort -integer -unique $cut_ys]
    set pitches {}
    foreach axis [list $cut_xs $cut_ys] {
        if {[llength $axis] > 1} {
            lappend pitches [um [expr {([lindex $axis 1] - [lindex $axis 0]) / 2.0}]]
        } else {
            lappend pitches -
        }
    }
    set rule -
    if {[$via getTypeName] eq "dbVia" && [$via getViaGenerateRule] ne "NULL"} {
        set rule [[$via getViaGenerateRule] getName]
    }
    set counts [lmap net $nets {
        set key [list $name [$net getName]]
        expr {[dict exists $via_counts $key] ? [dict get $via_counts $key] : 0}
    }]
    lappend via_rows [list $name [[$via getBottomLayer] getName] $cut_layer [[$via getTopLayer] getName] \
        $rule $cut_size "[llength $cut_ys] x [llength $cut_xs]" [join $pitches " x "] {*}$counts]
}

# Supply pins, by layer and width
set pin_rows {}
foreach net $nets {
    set groups [dict create]
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set wide [expr {max([$box getDX], [$box getDY])}]
                set narrow [expr {min([$box getDX], [$box getDY])}]
                set direction [expr {[$box getDX] >= [$box getDY] ? "horizontal" : "vertical"}]
                set key [list [$bterm getName] [[$box getTechLayer] getName] $direction $narrow]
                dict lappend groups $key $wide
            }
        }
    }
    dict for {key lengths} $groups {
        lassign $key pin layer direction narrow
        set lengths [lsort -integer $lengths]
        lappend pin_rows [list $pin [$net getName] [string tolower [$net getSigType]] $layer $direction \
            [um $narrow] [llength $lengths] [um [lindex $lengths 0]] [um [lindex $lengths end]]]
    }
}

set out [open $::env(GRID_TABLE) w]
puts $out "[$block getName] power grid"
puts $out ""
puts $out "Written by scripts/grid_table.tcl from the supply nets' wires of $::env(GRID_DB)."
puts $out "Lengths are in microns. The die spans ([um [$die xMin]], [um [$die yMin]]) to ([um [$die xMax]], [um [$die yMax]])"
puts $out "and the core ([um [$core xMin]], [um [$core yMin]]) to ([um [$core xMax]], [um [$core yMax]])."
puts $out "A strap's offset is its first centre line from the core's lower or left edge,"
puts $out "its pitch the commonest step between centre lines of the same net, and steps"
puts $out "that differ from the pitch are listed with their count."
puts $out ""
puts $out "Straps"
puts $out ""
table $out {layer net direction kind width pitch offset lines segments span "other steps"} $strap_rows
puts $out ""
puts $out "Vias"
puts $out ""
table $out [concat {via bottom cut top rule "cut size" "rows x columns" "cut pitch x y"} \
    [lmap net $nets {$net getName}]] $via_rows
puts $out ""
puts $out "Supply pins"
puts $out ""
table $out {pin net use layer direction width shapes "shortest" "longest"} $pin_rows
close $out
puts "grid table: [llength $strap_rows] strap groups, [llength $via_rows] vias, [llength $pin_rows] pin groups in $::env(GRID_TABLE)"
