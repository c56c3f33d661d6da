# Pins in a given order along one edge of the die

# Tracks of a layer across an edge, in dbu: y for west and east, x for south and north
proc edge_tracks {layer_name edge} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid [[db_block] findTrackGrid $layer]
    if {$edge in {west east}} {
        return [$grid getGridY]
    }
    return [$grid getGridX]
}

# Places PORTS in order along EDGE (west and east from south to north, south
# and north from west to east), taking LAYERS in turn. Each keepout is
# {layer low high} in microns along the edge. Pins keep their order, and
# neighbours on one layer leave a free track between them.
proc place_edge_pins {edge ports layers keepouts {margin 1.0}} {
    set die [[db_block] getDieArea]
    if {$edge in {west east}} {
        set low [$die yMin]
        set high [$die yMax]
        set across [expr {$edge eq "west" ? [$die xMin] : [$die xMax]}]
    } else {
        set low [$die xMin]
        set high [$die xMax]
        set across [expr {$edge eq "south" ? [$die yMin] : [$die yMax]}]
    }
    set low [expr {$low + [dbu $margin]}]
    set high [expr {$high - [dbu $margin]}]

    foreach layer $layers {
        set free {}
        foreach track [edge_tracks $layer $edge] {
            if {$track >= $low && $track <= $high && ![kept_out $layer $track $keepouts]} {
                lappend free $track
            }
        }
        dict set slots $layer $free
    }

    set count [llength $ports]
    set step [expr {double($high - $low) / $count}]
    set previous $low
    set index 0
    foreach port $ports {
        set target [expr {max(round($low + ($index + 0.5) * $step), $previous + 1)}]
        set turn [lindex $layers [expr {$index % [llength $layers]}]]
        set layer ""
        foreach candidate [concat [list $turn] $layers] {
            if {![kept_out $candidate $target $keepouts]} {
                set layer $candidate
                break
            }
        }
        if {$layer eq ""} {
            error "pins: every layer is kept out at $port on the $edge edge"
        }
        set free [dict get $slots $layer]
        set slot [lsearch -sorted -integer -bisect $free $target]
        if {[lindex $free $slot] != $target} {
            incr slot
        }
        while {[info exists taken($layer,[expr {$slot - 1}])]} {
            incr slot
        }
        if {$slot >= [llength $free]} {
            error "pins: no free $layer track for $port on the $edge edge"
        }
        set taken($layer,$slot) 1
        set previous [lindex $free $slot]
        place_pin -pin_name $port -layer $layer -location [pin_centre $edge $across $previous $layer] \
            -pin_size [pin_size $edge $layer]
        incr index
    }
}

set pin_length 0.2

proc kept_out {layer position keepouts} {
    foreach keepout $keepouts {
        lassign $keepout keep_layer keep_low keep_high
        if {$keep_layer eq $layer && $position >= [dbu $keep_low] && $position <= [dbu $keep_high]} {
            return 1
        }
    }
    return 0
}

proc pin_size {edge layer} {
    set width [microns [[[[ord::get_db] getTech] findLayer $layer] getWidth]]
    if {$edge in {west east}} {
        return [list $::pin_length $width]
    }
    list $width $::pin_length
}

proc pin_centre {edge across position layer} {
    set inset [expr {$::pin_length / 2}]
    switch $edge {
        west { list [expr {[microns $across] + $inset}] [microns $position] }
        east { list [expr {[microns $across] - $inset}] [microns $position] }
        south { list [microns $position] [expr {[microns $across] + $inset}] }
        north { list [microns $position] [expr {[microns $across] - $inset}] }
    }
}

# Bus bits by name, lowest index first
proc port_bits {pattern} {
    set bits {}
    foreach bterm [[db_block] getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name]} {
            regexp {\[(\d+)\]$} $name -> index
            lappend bits [list $name [expr {[info exists index] ? $index : 0}]]
            unset -nocomplain index
        }
    }
    lmap bit [lsort -integer -index 1 $bits] { lindex $bit 0 }
}
