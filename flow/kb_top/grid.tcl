# kb_top power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Widths and pitches in microns; a pitch repeats one VDD and one VSS strap
set rail_width 0.018
set rail_pitch 0.54
set cell_strap_width 0.12
set cell_strap_pitch 5.4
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
add_pdn_stripe -grid top -layer M5 -width $cell_strap_width -pitch $cell_strap_pitch -offset 1.5
add_pdn_stripe -grid top -layer M6 -width $cell_cross_width -pitch $cell_cross_pitch -offset 1.5

# M7 runs over the whole die, tiles included, and meets each tile's M6
# straps. M8 and M9 carry power only, as a dense mesh under the bumps.
add_pdn_stripe -grid top -layer M7 -width $tile_strap_width -pitch $tile_strap_pitch -offset 2.7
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
# between the tiles stops two rows short of those edges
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
