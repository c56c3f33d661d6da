# kb_top floorplan

set block [db_block]
set tech [[ord::get_db] getTech]

proc gcd {a b} {
    while {$b != 0} {
        lassign [list $b [expr {$a % $b}]] a b
    }
    return $a
}

proc lcm {a b} {
    expr {$a / [gcd $a $b] * $b}
}

proc snap_down {value step} {
    expr {$value / $step * $step}
}

proc snap_up {value step} {
    expr {($value + $step - 1) / $step * $step}
}

# Tile size from its abstract
set tile [[ord::get_db] findMaster $tile_master]
if {$tile eq "NULL"} {
    error "floorplan: no abstract of $tile_master"
}
set tile_width [$tile getWidth]
set tile_height [$tile getHeight]

# Tiles sit on the rows and on the tracks of their pin layers, so every tile
# pin lies on a track of the top
set site NULL
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite asap7sc7p5t] ne "NULL"} {
        set site [$lib findSite asap7sc7p5t]
    }
}
set x_step [$site getWidth]
set y_step [$site getHeight]
foreach layer_name $tile_pin_layers {
    set layer [$tech findLayer $layer_name]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set y_step [lcm $y_step [$layer getPitch]]
    } else {
        set x_step [lcm $x_step [$layer getPitch]]
    }
}

# Outline. Channels are rounded down to the placement steps, so they never
# exceed the limit, and the width follows the height through the aspect. The
# height only needs whole rows.
set column_pitch [snap_down [expr {$tile_width + [dbu $channel]}] $x_step]
set row_pitch [snap_down [expr {$tile_height + [dbu $channel]}] $y_step]
set array_x [snap_up [dbu [expr {$core_space + $west_strip}]] $x_step]
set array_y [snap_up [dbu [expr {$core_space + $south_strip}]] $y_step]
set array_width [expr {($tile_columns - 1) * $column_pitch + $tile_width}]
set array_height [expr {($tile_rows - 1) * $row_pitch + $tile_height}]
set die_height [snap_up [expr {$array_y + $array_height + [dbu [expr {$north_margin + $core_space}]]}] [$site getHeight]]
set die_width [snap_up [expr {round($die_height / $aspect)}] $x_step]
set east_strip [expr {$die_width - $array_x - $array_width - [dbu $core_space]}]
if {$east_strip < [dbu $least_east_strip]} {
    error "floorplan: east strip of [microns $east_strip] um, under $least_east_strip um"
}

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [microns $die_width] [microns $die_height]] \
    -core_area [list $core_space $core_space [expr {[microns $die_width] - $core_space}] [expr {[microns $die_height] - $core_space}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

puts [format "floorplan: die %.3f x %.3f um, tile %.3f x %.3f um" \
    [microns $die_width] [microns $die_height] [microns $tile_width] [microns $tile_height]]
puts [format "floorplan: channels %.3f um between columns and %.3f um between rows" \
    [microns [expr {$column_pitch - $tile_width}]] [microns [expr {$row_pitch - $tile_height}]]]
puts [format "floorplan: strips west %.3f, east %.3f, south %.3f um" \
    [microns [expr {$array_x - [dbu $core_space]}]] [microns $east_strip] [microns [expr {$array_y - [dbu $core_space]}]]]

# Tiles by instance number
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} {
        continue
    }
    if {![regexp {(\d+)$} [$inst getName] -> number]} {
        error "floorplan: no tile number in [$inst getName]"
    }
    set row [expr {$number / $tile_columns}]
    set column [expr {$number % $tile_columns}]
    set x [expr {$array_x + $column * $column_pitch}]
    set y [expr {$array_y + $row * $row_pitch}]
    place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $y]] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    dict set tiles $number [list $row $column $x $y]
}
if {[dict size $tiles] != $tile_columns * $tile_rows} {
    error "floorplan: [dict size $tiles] tiles, expected [expr {$tile_columns * $tile_rows}]"
}

# Wires that cross a neighbouring tile run in its M6 bands, where no buffer
# can stand. Repair would put buffers over the tile and legalizing would
# throw them out into the channels, so these nets keep one driver each. At
# the inner edge of the west strip, every input on an east tile's west edge
# gets a strong driver of its own, and every output there a receiver, so
# that the tile's answer drivers see only the wire across the west tile.
# Likewise a west tile's keys end in a receiver at the inner edge of the east
# strip, in front of the lane that they take across the east tile: ended
# straight at the key registers, which the placer spreads over the row, the
# routed wires ran up to 241 um and broke the flops' slew limit (run r10
# and its rebuild).
set crossing_driver BUFx12f_ASAP7_75t_R
set crossing_receiver BUFx4f_ASAP7_75t_R
set column_gap [expr {($column_pitch - $tile_width) / 2}]
set crossing_x(west) [microns [expr {$array_x - $column_gap - [dbu 1]}]]
set crossing_x(east) [microns [expr {$array_x + $array_width + $column_gap + [dbu 1]}]]
set crossing 0
set crossing_pins [dict create west {} east {}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tile_master} {
        continue
    }
    regexp {(\d+)$} [$inst getName] -> number
    lassign [dict get $tiles $number] row column x y
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set box [[$iterm getMTerm] getBBox]
        set west_edge [expr {[$box xMin] < [dbu 1]}]
        set east_edge [expr {[$box xMax] > $tile_width - [dbu 1]}]
        if {!($west_edge && $column > 0) && !($east_edge && $column < $tile_columns - 1)} {
            continue
        }
        # A tile output that the top leaves unread (the constant segment bit
        # of a segment 0 tag) crosses nothing
        if {[$iterm isOutputSignal] && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            continue
        }
        set strip [expr {$west_edge ? "west" : "east"}]
        dict update crossing_pins $strip side {
            dict lappend side $row [list [expr {$y + ([$box yMin] + [$box yMax]) / 2}] $inst $iterm]
        }
        incr crossing
    }
}

# Lanes across a tile: its M6 bands, which the tile's abstract leaves open,
# and the half channels below and above it. Left to the placer, the strip's
# buffers drifted away from the bands, and the router then took the
# channels for most wires, which overflowed at their west mouths. So the
# crossing pins of each row are dealt out in order of height: the bands take
# all that their tracks hold, the half channels share the rest, and every
# buffer is held in a box of the strip in front of its lane. The jog to
# the pin's height is left to the central channel.
set band_layer [$tech findLayer M6]
set tile_blocked {}
foreach obstruction [$tile getObstructions] {
    if {[$obstruction getTechLayer] eq $band_layer} {
        lappend tile_blocked [list [$obstruction yMin] [$obstruction yMax]]
    }
}
set tile_bands {}
set low 0
foreach blocked [lsort -integer -index 0 $tile_blocked] {
    lassign $blocked blocked_low blocked_high
    if {$blocked_low > $low} {
        lappend tile_bands [list $low $blocked_low]
    }
    set low [expr {max($low, $blocked_high)}]
}
if {$low < $tile_height} {
    lappend tile_bands [list $low $tile_height]
}
set half_channel [expr {($row_pitch - $tile_height) / 2}]
set band_pitch [$band_layer getPitch]

set crossing_buffers {}
dict for {strip rows} $crossing_pins {
  dict for {row pins} $rows {
    set west_y [lindex [dict get $tiles [expr {$row * $tile_columns}]] 3]
    set pins [lsort -integer -index 0 $pins]
    set lanes [list [list [expr {$west_y - $half_channel}] $west_y 0]]
    set band_total 0
    foreach band $tile_bands {
        lassign $band low high
        set count [expr {int(($high - $low) / $band_pitch * $band_share)}]
        lappend lanes [list [expr {$west_y + $low}] [expr {$west_y + $high}] $count]
        incr band_total $count
    }
    # The margin above the top row carries the tiles' scan wires to their
    # pins on the north edge, so that row's channel share goes below it
    set channel_count [expr {max(0, [llength $pins] - $band_total)}]
    set upper_count [expr {$row < $tile_rows - 1 ? $channel_count / 2 : 0}]
    lset lanes 0 2 [expr {$channel_count - $upper_count}]
    lappend lanes [list [expr {$west_y + $tile_height}] [expr {$west_y + $tile_height + $half_channel}] $upper_count]

    set next 0
    foreach lane $lanes {
        lassign $lane low high count
        set count [expr {min($count, [llength $pins] - $next)}]
        for {set index 0} {$index < $count} {incr index} {
            lassign [lindex $pins $next] pin_y inst iterm
            incr next
            set location [list $crossing_x($strip) [microns [expr {$low + ($index + 0.5) * ($high - $low) / $count}]]]
            set pin [$inst getName]/[[$iterm getMTerm] getName]
            if {[$iterm isInputSignal]} {
                set buffer [insert_buffer -load_pins [list $pin] -buffer_cell $crossing_driver \
                    -buffer_name crossing_drive -net_name crossing_drive -location $location]
            } else {
                set loads {}
                foreach other [[$iterm getNet] getITerms] {
                    if {[$other getInst] ne $inst} {
                        lappend loads [[$other getInst] getName]/[[$other getMTerm] getName]
                    }
                }
                set buffer [insert_buffer -load_pins $loads -buffer_cell $crossing_receiver \
                    -buffer_name crossing_receive -net_name crossing_receive -location $location]
            }
            set buffer [$block findInst [get_full_name $buffer]]
            $buffer setDoNotTouch 1
            [$iterm getNet] setDoNotTouch 1
            dict lappend crossing_buffers [list $strip $row $low $high] $buffer
        }
    }
    if {$next != [llength $pins]} {
        error "floorplan: lanes across row $row hold $next of [llength $pins] crossing nets"
    }
  }
}
puts "floorplan: $crossing nets cross a neighbouring tile, [llength [concat {*}[dict values $crossing_buffers]]] of them through buffers in the strips"

# Row spans along the tile array, each with half a channel on either side
set half_channel [expr {($row_pitch - $tile_height) / 2}]
for {set row 0} {$row < $tile_rows} {incr row} {
    set low [expr {$array_y + $row * $row_pitch - $half_channel}]
    dict set row_spans $row [list $low [expr {$low + $row_pitch}]]
}

# Pins in order, spread evenly over a span of one edge and kept at least two
# tracks apart on each layer
proc place_span_pins {edge ports layers low high} {
    set die [[db_block] getDieArea]
    set across [dict get [list west [$die xMin] east [$die xMax] south [$die yMin] north [$die yMax]] $edge]
    foreach layer $layers {
        dict set last $layer -1
        dict set layer_tracks $layer [edge_tracks $layer $edge]
    }
    set step [expr {double($high - $low) / [llength $ports]}]
    set index 0
    foreach port $ports {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set tracks [dict get $layer_tracks $layer]
        set target [expr {round($low + ($index + 0.5) * $step)}]
        set slot [expr {max([lsearch -integer -sorted -bisect $tracks $target], [dict get $last $layer] + 2, 0)}]
        if {$slot >= [llength $tracks] || [lindex $tracks $slot] > $high} {
            error "pins: no $layer track left for $port on the $edge edge"
        }
        dict set last $layer $slot
        set position [lindex $tracks $slot]
        if {$edge in {west east}} {
            set location [list [microns $across] [microns $position]]
        } else {
            set location [list [microns $position] [microns $across]]
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# Order file: groups headed "middle" or "row N", one pin a line below
proc read_pin_order {path} {
    set groups {}
    set group ""
    set handle [open $path]
    foreach line [split [read $handle] \n] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {$line eq "middle" || [regexp {^row \d+$} $line]} {
            set group $line
            dict set groups $group {}
            continue
        }
        if {$group eq ""} {
            error "pins: $path names $line before any group"
        }
        if {[[db_block] findBTerm $line] eq "NULL"} {
            error "pins: $path names $line, which is no port of the top"
        }
        dict lappend groups $group $line
    }
    close $handle
    return $groups
}

# Header pins, west edge, over the middle half of the tile array, so that T1
# is no further than half the array from any row's bank
set middle [expr {$array_y + $array_height / 2}]
set header_low [expr {$middle - $array_height / 4}]
set header_high [expr {$middle + $array_height / 4}]
dict for {group ports} [read_pin_order $pin_orders/parser_side.pins] {
    place_span_pins west $ports $edge_pin_layers $header_low $header_high
}

# Key pins, east edge, each row's keys beside that row
dict for {group ports} [read_pin_order $pin_orders/tcam_side.pins] {
    lassign [dict get $row_spans [lindex $group 1]] low high
    place_span_pins east $ports $edge_pin_layers $low $high
}

# Register port and resets, south edge under the west strip, where the
# register front end sits. The core clock enters in the middle of the die.
set south_ports [concat cfg_req cfg_write [port_bits cfg_addr*] [port_bits cfg_wdata*] \
    cfg_ack [port_bits cfg_rdata*] reg_clk reg_rst_n rst_n]
place_span_pins south $south_ports $south_pin_layers [dbu $core_space] [expr {$array_x - [dbu $pin_clearance]}]
place_span_pins south clk $south_pin_layers [expr {$die_width / 2 - [dbu 1]}] [expr {$die_width / 2 + [dbu 1]}]

# Scan, north edge. Each tile's chains sit above its column, the top's own
# chains above the west strip, and scan_en above the central channel.
set tile_chains 0
foreach mterm [$tile getMTerms] {
    if {[string match {scan_in\[*} [$mterm getName]]} {
        incr tile_chains
    }
}
set chains [llength [port_bits scan_in*]]
set column_ports {}
dict for {number place} $tiles {
    lassign $place row column
    for {set chain [expr {$number * $tile_chains}]} {$chain < ($number + 1) * $tile_chains} {incr chain} {
        dict lappend column_ports $column "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
}
for {set column 0} {$column < $tile_columns} {incr column} {
    set low [expr {$array_x + $column * $column_pitch}]
    place_span_pins north [dict get $column_ports $column] $north_pin_layers $low [expr {$low + $tile_width}]
}
set top_ports {}
for {set chain [expr {[dict size $tiles] * $tile_chains}]} {$chain < $chains} {incr chain} {
    lappend top_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_span_pins north $top_ports $north_pin_layers [dbu $core_space] [expr {$array_x - [dbu $pin_clearance]}]
set centre [expr {$array_x + $tile_width + ($column_pitch - $tile_width) / 2}]
place_span_pins north scan_en $north_pin_layers [expr {$centre - [dbu 1]}] [expr {$centre + [dbu 1]}]

# Placement regions. Every group keeps its cells inside its box, and other
# cells may still use the room left there.
proc make_region {name box members} {
    set region [odb::dbRegion_create [db_block] $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    puts "floorplan: region $name holds [llength $members] cells"
}

# Instances whose name, read without escapes, starts with PREFIX and a bus
# index, by tile. The bus holds every tile's copy one after the other, so the
# tile is the index over the copy's width.
proc members_by_tile {prefix tiles} {
    set found {}
    foreach inst [[db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[string first $prefix $name] == 0 && [regexp {^(\w+)\[(\d+)\]} [string range $name [string length $prefix] end] -> signal index]} {
            dict lappend found $signal [list $index $inst]
        }
    }
    set members {}
    dict for {signal entries} $found {
        set top_index [tcl::mathfunc::max {*}[lmap entry $entries { lindex $entry 0 }]]
        set width [expr {($top_index + 1) / $tiles}]
        if {$width * $tiles != $top_index + 1} {
            error "floorplan: $prefix$signal ends at bit $top_index, not a whole copy for each of $tiles tiles"
        }
        foreach entry $entries {
            lassign $entry index inst
            dict lappend members [expr {$index / $width}] $inst
        }
    }
    return $members
}

proc members_by_pattern {patterns} {
    set members {}
    foreach inst [[db_block] getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
                lappend members $inst
                break
            }
        }
    }
    return $members
}

# Logic that serves a region's registers alone goes with them: gates whose
# every load is in the region, such as the clearing of an idle key segment,
# and gates whose every input comes from it, such as the inverter behind a
# scan flop's QN pin. Left free, such a gate between a west tile and its T3
# would be placed over the east tile, where there are no rows.
proc region_logic {registers} {
    foreach inst $registers {
        dict set inside [$inst getName] 1
    }
    set added {}
    set grown 1
    while {$grown} {
        set grown 0
        set candidates {}
        foreach inst [concat $registers $added] {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
                    continue
                }
                foreach other [$net getITerms] {
                    set candidate [$other getInst]
                    if {![dict exists $inside [$candidate getName]]} {
                        lappend candidates $candidate
                    }
                }
            }
        }
        foreach candidate [lsort -unique $candidates] {
            if {[dict exists $inside [$candidate getName]]} {
                continue
            }
            set master [$candidate getMaster]
            if {[$master isBlock] || [$master isSequential] || [$master getType] ne "CORE" || [$candidate isDoNotTouch]} {
                continue
            }
            set all_loads 1
            set all_inputs 1
            foreach iterm [$candidate getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                    continue
                }
                foreach other [$net getITerms] {
                    if {[$other getInst] eq $candidate} {
                        continue
                    }
                    set known [dict exists $inside [[$other getInst] getName]]
                    if {[$iterm isOutputSignal] && !$known} {
                        set all_loads 0
                    }
                    if {[$iterm isInputSignal] && [$other isOutputSignal] && !$known} {
                        set all_inputs 0
                    }
                }
                if {[llength [$net getBTerms]] > 0} {
                    if {[$iterm isOutputSignal]} {
                        set all_loads 0
                    } else {
                        set all_inputs 0
                    }
                }
            }
            if {$all_loads || $all_inputs} {
                dict set inside [$candidate getName] 1
                lappend added $candidate
                set grown 1
            }
        }
    }
    return $added
}

set tile_count [dict size $tiles]
set core_right [expr {$die_width - [dbu $core_space]}]
set strip_inner [expr {$array_x - [dbu $pin_clearance]}]

# T1 by the header pins
make_region header_capture \
    [list [dbu $core_space] $header_low [expr {[dbu $core_space] + [dbu $capture_depth]}] $header_high] \
    [concat [set capture [members_by_pattern {u_hdr_broadcast.capture_*}]] [region_logic $capture]]

# T2 banks, each tile's register bus stage and reset register in the west
# strip beside their tile's row, with a narrow box for the buffers of the
# wires across the west tile where the strip's rows end, half a channel
# short of the tiles. In the east strip, the west tiles' key receivers stand
# in a narrow box where its rows begin, and T3 stands by the key pins at
# the die's east edge: its path to the pin has the tighter budget (335 ps
# from the clock, against about 400 ps from a tile's key register to T3),
# and with T3 by the tiles' east edge it missed setup by 18.7 ps on 84 um
# of wire to the pin (the top's rebuild after r10). Both tiles of a row
# share each box.
set east_array [expr {$array_x + $array_width + $column_gap}]
set west_rows_end [expr {$array_x - $column_gap}]
set banks [members_by_tile u_hdr_broadcast.tile_hdr_ $tile_count]
set keys [members_by_tile u_key_out.key_ $tile_count]
for {set row 0} {$row < $tile_rows} {incr row} {
    lassign [dict get $row_spans $row] low high
    set bank_members {}
    set key_members {}
    dict for {number place} $tiles {
        if {[lindex $place 0] != $row} {
            continue
        }
        lappend bank_members {*}[dict get $banks $number]
        lappend bank_members {*}[members_by_pattern [list "g_bus\\\[$number\\\].*" "tile_reset_n\\\[$number\\\]*"]]
        lappend key_members {*}[dict get $keys $number]
    }
    lappend bank_members {*}[region_logic $bank_members]
    lappend key_members {*}[region_logic $key_members]
    set drive_edge [expr {$west_rows_end - [dbu $crossing_depth]}]
    make_region header_bank_$row [list [expr {$drive_edge - [dbu $bank_depth]}] $low $drive_edge $high] $bank_members
    set lane 0
    dict for {key buffers} $crossing_buffers {
        lassign $key strip lane_row lane_low lane_high
        if {$lane_row != $row} {
            continue
        }
        if {$strip eq "west"} {
            make_region crossing_${row}_$lane [list $drive_edge $lane_low $west_rows_end $lane_high] $buffers
        } else {
            make_region crossing_${row}_$lane \
                [list $east_array $lane_low [expr {$east_array + [dbu $crossing_depth]}] $lane_high] $buffers
        }
        incr lane
    }
    make_region key_output_$row [list [expr {$core_right - [dbu $key_depth]}] $low $core_right $high] $key_members
}

# The register bus relay halfway up the west strip, between T1 and the banks,
# so that neither of its hops is longer than about half the array
set relay_low [expr {$middle - [dbu $relay_height] / 2}]
make_region bus_relay [list [dbu [expr {$core_space + $capture_depth}]] $relay_low \
    [expr {$west_rows_end - [dbu [expr {$crossing_depth + $bank_depth}]]}] [expr {$relay_low + [dbu $relay_height]}]] \
    [concat [set relay [members_by_pattern {u_bus_relay.*}]] [region_logic $relay]]

# Register front end, the core side of the register port and the reset
# synchronizers in the south strip, under the west strip, by the register
# pins
make_region register_front \
    [list [dbu $core_space] [dbu $core_space] $strip_inner [expr {$array_y - $half_channel}]] \
    [members_by_pattern {u_reg_front.* u_core_regs.* u_core_reset_sync.* u_reg_reset_sync.* core_reset_delay*}]


# The horizontal channels carry the header to the east column, so only
# buffers go there
for {set row 0} {$row < $tile_rows - 1} {incr row} {
    set low [expr {$array_y + $row * $row_pitch + $tile_height}]
    set blockage [odb::dbBlockage_create $block $array_x $low [expr {$array_x + $array_width}] [expr {$low + $row_pitch - $tile_height}]]
    $blockage setSoft
}

# The central channel takes the short jogs to the east tiles' header pins and
# the west tiles' keys. Its row pieces are too short for taps of their own,
# so rows stop half a channel short of every tile's long edges.
cut_rows -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x [microns [expr {($column_pitch - $tile_width) / 2}]] \
    -halo_width_y 0
