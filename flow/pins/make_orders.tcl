#!/usr/bin/env tclsh
# Writes the parser-side and TCAM-side pin orders of kb_top from the sizes in kb_pkg

set here [file dirname [file normalize [info script]]]
set package [file join $here .. .. rtl kb_pkg.sv]

# Sizes from the package
set handle [open $package]
set text [read $handle]
close $handle
foreach name {LANES TILES CONTAINERS CONTAINER_BITS CLASS_BITS PORT_BITS SEGMENTS SEGMENT_BITS TAG_BITS} {
    if {![regexp "localparam int $name = (\\d+);" $text -> value]} {
        error "no $name in $package"
    }
    set size($name) $value
}

proc write_order {path title lines} {
    set handle [open $path w]
    puts $handle "# $title"
    puts $handle "# written by make_orders.tcl, one pin a line, south to north"
    foreach line $lines {
        puts $handle $line
    }
    close $handle
}

# Parser side, in the order of a tile's west edge: valid, class and port,
# then the containers upwards in index order with each container's bits
# together, lowest bit to the south. The header then keeps its bit order from
# the parser through T1 and T2 into every tile, and no bus crosses itself.
set lines {middle hdr_valid}
for {set bit 0} {$bit < $size(CLASS_BITS)} {incr bit} {
    lappend lines "hdr_class\[$bit\]"
}
for {set bit 0} {$bit < $size(PORT_BITS)} {incr bit} {
    lappend lines "hdr_port\[$bit\]"
}
for {set container 0} {$container < $size(CONTAINERS)} {incr container} {
    for {set bit 0} {$bit < $size(CONTAINER_BITS)} {incr bit} {
        lappend lines "hdr_container\[[expr {$container * $size(CONTAINER_BITS) + $bit}]\]"
    }
}
write_order [file join $here parser_side.pins] "kb_top west edge, header from the parser" $lines

# TCAM side. Tiles 2r and 2r+1 form row r, west and east, so each row's keys
# leave beside that row. A tile's east edge has its segments in index order
# from south to north, each with its valid, tag and data together. Within a
# row the two tiles' segments of the same index sit next to each other in
# that order, so the west tile's keys, which cross the east tile, land beside
# the east tile's own.
set tile_segments [expr {$size(LANES) * $size(SEGMENTS)}]
set lines {}
for {set row 0} {$row < $size(TILES) / 2} {incr row} {
    lappend lines "row $row"
    for {set segment 0} {$segment < $tile_segments} {incr segment} {
        foreach tile [list [expr {2 * $row}] [expr {2 * $row + 1}]] {
            set key [expr {$tile * $tile_segments + $segment}]
            lappend lines "key_valid\[$key\]"
            for {set bit 0} {$bit < $size(TAG_BITS)} {incr bit} {
                lappend lines "key_tag\[[expr {$key * $size(TAG_BITS) + $bit}]\]"
            }
            for {set bit 0} {$bit < $size(SEGMENT_BITS)} {incr bit} {
                lappend lines "key_data\[[expr {$key * $size(SEGMENT_BITS) + $bit}]\]"
            }
        }
    }
}
write_order [file join $here tcam_side.pins] "kb_top east edge, keys to the TCAM array" $lines
