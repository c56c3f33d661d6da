# kb_tile outline, M6 bands and pins

# Outline from the scan netlist's cell area
set cell_area 0.0
foreach inst [[db_block] getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_target [expr {$cell_area * $growth / $utilization}]

set site_width 0.054
set row_height 0.27
set core_width [expr {sqrt($core_target / $aspect)}]
set sites [expr {2 * int(ceil($core_width / $site_width / 2))}]
set rows [expr {2 * int(ceil($core_width * $aspect / $row_height / 2))}]
set core_right [expr {$core_space + $sites * $site_width}]
set core_top [expr {$core_space + $rows * $row_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_right + $core_space}] [expr {$core_top + $core_space}]] \
    -core_area [list $core_space $core_space $core_right $core_top]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set die [[db_block] getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
puts [format "floorplan: scan netlist %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
    $cell_area [expr {$sites * $site_width}] [expr {$rows * $row_height}] $die_width $die_height]

# M6 bands, blocked for the tile's own wiring
set band_height [expr {$band_height_share * $die_height}]
set bands {}
foreach share $band_centre_shares {
    set centre [expr {$share * $die_height}]
    lappend bands [list [expr {$centre - $band_height / 2}] [expr {$centre + $band_height / 2}]]
}
set layer [[[ord::get_db] getTech] findLayer $band_layer]
foreach band $bands {
    lassign $band low high
    odb::dbObstruction_create [db_block] $layer [$die xMin] [dbu $low] [$die xMax] [dbu $high]
}

# Pins on M6 stay two tracks clear of the bands
set pin_keepouts {}
foreach band $bands {
    lassign $band low high
    lappend pin_keepouts [list M6 [expr {$low - 0.128}] [expr {$high + 0.128}]]
}

# West edge: register port at the south end, then the header
set west [concat \
    [port_bits cfg_req] [port_bits cfg_write] [port_bits cfg_addr*] [port_bits cfg_wdata*] \
    [port_bits cfg_ack] [port_bits cfg_rdata*] \
    [port_bits hdr_valid] [port_bits hdr_class*] [port_bits hdr_port*] [port_bits hdr_container*]]
place_edge_pins west $west {M4 M6} $pin_keepouts

# East edge: one segment after another in key index order, each with its valid and tag
set segments [llength [port_bits key_valid*]]
set east {}
for {set key 0} {$key < $segments} {incr key} {
    lappend east "key_valid\[$key\]"
    for {set bit 0} {$bit < 4} {incr bit} {
        lappend east "key_tag\[[expr {4 * $key + $bit}]\]"
    }
    for {set bit 0} {$bit < 80} {incr bit} {
        lappend east "key_data\[[expr {80 * $key + $bit}]\]"
    }
}
place_edge_pins east $east {M4 M6} $pin_keepouts

# South edge: each chain's pins below its strip, clock and reset in the middle
set chains [llength [port_bits scan_in*]]
set south {}
for {set chain 0} {$chain < $chains} {incr chain} {
    if {$chain == $chains / 2} {
        lappend south clk rst_n scan_en
    }
    lappend south "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_edge_pins south $south {M5} {}

# Every port has its pin
foreach bterm [[db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
        error "floorplan: port [$bterm getName] has no pin"
    }
}
