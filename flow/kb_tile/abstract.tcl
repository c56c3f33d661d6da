# kb_tile LEF: the tile blocks M1 to M6 for the top, but for the M6 bands

# The bands are the M6 routing obstructions of the floorplan
set die [[db_block] getDieArea]
set bands {}
foreach obstruction [[db_block] getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $band_layer} {
        lappend bands [list [$box yMin] [$box yMax]]
        odb::dbObstruction_destroy $obstruction
    }
}
if {[llength $bands] != [llength $band_centre_shares]} {
    error "abstract: found [llength $bands] M6 bands"
}

# Every layer in use is blocked over the whole tile, then the M6 blockage is
# cut into the stretches between the bands.
set lef $views/$block_name.lef
write_abstract_lef -bloat_occupied_layers $lef

set stretches {}
set low [$die yMin]
foreach band [lsort -integer -index 0 $bands] {
    lassign $band band_low band_high
    lappend stretches [list $low $band_low]
    set low $band_high
}
lappend stretches [list $low [$die yMax]]

set rects {}
foreach stretch $stretches {
    lassign $stretch low high
    lappend rects [format "     RECT  %.3f %.3f %.3f %.3f ;" [microns [$die xMin]] [microns $low] \
        [microns [$die xMax]] [microns $high]]
}

set in [open $lef]
set lines [split [read $in] \n]
close $in
set whole [format "     RECT  %s %s %s %s ;" {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
    string trimright [string trimright [format %.3f [microns $value]] 0] .
}]]
set at [lsearch -exact $lines "    LAYER $band_layer ;"]
if {$at < 0 || [lindex $lines $at+1] ne $whole} {
    error "abstract: no whole-tile $band_layer blockage in $lef"
}
set lines [lreplace $lines $at+1 $at+1 {*}$rects]
set out [open $lef w]
puts -nonewline $out [join $lines \n]
close $out
