# kb_tile power grid: M1/M2 rails, M5 and M6 straps, supply pins on M6

set rail_width 0.018
# M5 carries the current of the cells under the top's M6 bands, where the
# tile has no M6 strap, to the M6 straps beside the band. At 0.216 um every
# 2.7 um, the key drivers at the east edge of the upper band dropped 5.2 mV
# on VSS (0.74 %, limit 0.6 %; whole run r12); M5 was 39 % used.
set m5_width 0.312
set m5_spacing 0.072
set m5_pitch 2.16
set m5_offset 0.3
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset

# M6 straps fill the four stretches between the bands, a strap pair's height
# clear of each band edge
set core_bottom [microns [[[db_block] getCoreArea] yMin]]
set core_top [microns [[[db_block] getCoreArea] yMax]]
set pair_height [expr {2 * $m6_width + $m6_spacing}]
set stretch_low $core_bottom
foreach band [concat $bands [list [list $core_top $core_top]]] {
    lassign $band band_low band_high
    set low [expr {$stretch_low + $pair_height}]
    set high [expr {min($band_low, $core_top) - $pair_height}]
    set count [expr {int(floor(($high - $low) / $m6_pitch)) + 1}]
    if {$high > $low} {
        add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch \
            -offset [expr {$low - $core_bottom}] -number_of_straps $count
    }
    set stretch_low $band_high
}

add_pdn_connect -grid core -layers {M1 M2}
# Each M2 rail meets each M5 strap through a stack of V2 to V4. At full
# width the stack's M3 landing covers eight or nine M3 tracks, and the stacks
# stand every 0.27 um up each strap, so they close every M3 track under the
# straps. A level may narrow them to m2_m5_columns cuts (runs/r25).
set m2_m5_options {}
if {[info exists m2_m5_columns]} {
    lappend m2_m5_options -max_columns $m2_m5_columns
}
add_pdn_connect -grid core -layers {M2 M5} {*}$m2_m5_options
add_pdn_connect -grid core -layers {M5 M6}

pdngen
