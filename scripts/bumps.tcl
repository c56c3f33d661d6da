# Bump assignment of kb_top, written from the die and the M9 straps of the grid

# Bumps stand on a square grid over the whole die, centred, VDD and VSS in a
# checkerboard with VDD at the south-west corner. Each bump lands on a square
# pad, and every M9 strap of its own net under the pad takes current at
# points spaced along the strap.
set bump_pitch 50.0
set bump_pad 16.0
set bump_layer M9
set point_spacing 4.0

proc bump_sites {} {
    set die [[ord::get_db_block] getDieArea]
    set width [expr {[$die dx] / 1000.0}]
    set height [expr {[$die dy] / 1000.0}]
    set columns [expr {int(floor(($width - $::bump_pad) / $::bump_pitch)) + 1}]
    set rows [expr {int(floor(($height - $::bump_pad) / $::bump_pitch)) + 1}]
    set x0 [expr {($width - ($columns - 1) * $::bump_pitch) / 2}]
    set y0 [expr {($height - ($rows - 1) * $::bump_pitch) / 2}]
    set sites {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set net [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
            lappend sites [list $row $column $net [expr {$x0 + $column * $::bump_pitch}] [expr {$y0 + $row * $::bump_pitch}]]
        }
    }
    return $sites
}

# Centre lines of a net's straps on the bump layer, in microns
proc strap_lines {net_name} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set lines {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $::bump_layer} {
                continue
            }
            lappend lines [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
                [expr {[$box yMin] / double($units)}] [expr {[$box yMax] / double($units)}]]
        }
    }
    return $lines
}

proc write_bumps {toml csv} {
    set half [expr {$::bump_pad / 2}]
    set steps [expr {int(floor($::bump_pad / $::point_spacing))}]
    foreach net {VDD VSS} {
        dict set straps $net [strap_lines $net]
        dict set points $net {}
        dict set count $net 0
    }

    set table [open $csv w]
    puts $table "row,column,net,x_um,y_um,points"
    foreach site [bump_sites] {
        lassign $site row column net x y
        set found 0
        foreach strap [dict get $straps $net] {
            lassign $strap strap_x low high
            if {abs($strap_x - $x) > $half} {
                continue
            }
            for {set step 0} {$step < $steps} {incr step} {
                set point_y [expr {$y - $half + ($step + 0.5) * $::point_spacing}]
                if {$point_y >= $low && $point_y <= $high} {
                    dict lappend points $net [format {["%s", %.3f, %.3f]} $::bump_layer $strap_x $point_y]
                    incr found
                }
            }
        }
        if {$found == 0} {
            error "bumps: no $net strap on $::bump_layer under the bump at ($x, $y)"
        }
        dict incr count $net
        puts $table [format "%d,%d,%s,%.3f,%.3f,%d" $row $column $net $x $y $found]
    }
    close $table

    set out [open $toml w]
    puts $out "# kb_top bumps: $::bump_pitch um pitch, $::bump_pad um pads, feed points on $::bump_layer"
    puts $out "\[power\]"
    foreach net {VDD VSS} {
        puts $out "sources.$net = \["
        puts $out "  [join [dict get $points $net] ",\n  "]"
        puts $out "\]"
    }
    close $out
    puts "bumps: [dict get $count VDD] VDD and [dict get $count VSS] VSS bumps,\
        [llength [dict get $points VDD]] and [llength [dict get $points VSS]] feed points"
}
