# Floorplan and scan targets of a placed level
#
# Usage: openroad -exit -no_init scripts/check_floorplan.tcl
# with BLOCK (kb_tile or kb_top), DEF and LEFS (space separated, technology
# first) in the environment. Prints one line for each item and exits 1 if any
# item fails or cannot be measured.

set block_name $::env(BLOCK)
set def_file $::env(DEF)
set failures 0
set checked 0

proc result {name ok text} {
  global failures checked
  incr checked
  if {$ok} {
    puts "PASS $name: $text"
  } else {
    puts "FAIL $name: $text"
    incr failures
  }
}

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]
set die_width [expr {double($die_x1 - $die_x0) / $dbu}]
set die_height [expr {double($die_y1 - $die_y0) / $dbu}]

# chain counts from the RTL package
set package [open rtl/kb_pkg.sv]
set package_text [read $package]
close $package
foreach name {TILES TILE_CHAINS TOP_CORE_CHAINS TOP_REG_CHAINS} {
  if {![regexp "localparam int $name = (\\d+);" $package_text -> value]} {
    puts "FAIL package: $name not found in rtl/kb_pkg.sv"
    exit 1
  }
  set count($name) $value
}

# targets by level
if {$block_name eq "kb_tile"} {
  set aspect_range {1.15 1.35}
  set utilization_range {50.0 65.0}
  set top_pin_layer 6
  set chains_expected $count(TILE_CHAINS)
  set sides {
    west  {hdr_* cfg_*}
    east  {key_*}
    south {clk rst_n scan_*}
  }
} else {
  set aspect_range {1.30 1.50}
  set utilization_range {0.0 100.0}
  set top_pin_layer 7
  set chains_expected [expr {$count(TOP_CORE_CHAINS) + $count(TOP_REG_CHAINS)}]
  set sides {
    west  {hdr_*}
    east  {key_*}
    south {clk reg_clk rst_n reg_rst_n cfg_*}
    north {scan_*}
  }
}
set chain_limit 400

# outline
set aspect [expr {$die_height / $die_width}]
result outline [expr {$aspect >= [lindex $aspect_range 0] && $aspect <= [lindex $aspect_range 1]}] \
  [format "die %.2f x %.2f um, height over width %.3f (target %s)" $die_width $die_height $aspect $aspect_range]

# utilization of the core by standard cells, taps included
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match "FILLER*" [$master getName]] && ![string match "DECAP*" [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
result placed [expr {$unplaced == 0}] "$unplaced unplaced instances"
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
result utilization [expr {$utilization >= [lindex $utilization_range 0] && $utilization <= [lindex $utilization_range 1]}] \
  [format "%.1f %% of %.0f um2 free core (target %s)" $utilization [expr {$core_area - $macro_area}] $utilization_range]

# pin sides and layers
proc pin_side {box} {
  global die_x0 die_y0 die_x1 die_y1
  set distances [list \
    west [expr {[$box xMin] - $die_x0}] \
    east [expr {$die_x1 - [$box xMax]}] \
    south [expr {[$box yMin] - $die_y0}] \
    north [expr {$die_y1 - [$box yMax]}]]
  set best ""
  set least ""
  foreach {side distance} $distances {
    if {$least eq "" || $distance < $least} {
      set least $distance
      set best $side
    }
  }
  return $best
}

set wrong_side {}
set wrong_layer {}
set unmatched {}
set pins_seen 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set expected ""
  foreach {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $side
      }
    }
  }
  if {$expected eq ""} {
    lappend unmatched $name
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    lappend wrong_side "$name (no pin shape)"
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      incr pins_seen
      set side [pin_side $box]
      if {$side ne $expected} {
        lappend wrong_side "$name on $side"
      }
      set layer_number [string range [[$box getTechLayer] getName] 1 end]
      if {$layer_number > $top_pin_layer} {
        lappend wrong_layer "$name on M$layer_number"
      }
    }
  }
}
result pin_names [expr {[llength $unmatched] == 0}] "[llength $unmatched] ports with no planned side [lrange $unmatched 0 4]"
result pin_sides [expr {$pins_seen > 0 && [llength $wrong_side] == 0}] "$pins_seen pin shapes, [llength $wrong_side] off their edge [lrange $wrong_side 0 4]"
result pin_layers [expr {[llength $wrong_layer] == 0}] "[llength $wrong_layer] pins above M$top_pin_layer [lrange $wrong_layer 0 4]"

# signal wiring above the level's top layer
set high_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  # A routed layout's wires, read segment by segment
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [regexp {^M(\d+)$} [$layer getName] -> number] && $number > $top_pin_layer} {
      incr high_wires
    }
  }
}
result routing_layers [expr {$high_wires == 0}] "$high_wires signal shapes above M$top_pin_layer"

# M6 bands kept for the top
if {$block_name eq "kb_tile"} {
  set band_height [expr {($die_y1 - $die_y0) / 9.0}]
  set bands {}
  foreach centre {0.1666667 0.5 0.8333333} {
    set middle [expr {$die_y0 + $centre * ($die_y1 - $die_y0)}]
    lappend bands [list [expr {$middle - $band_height / 2.0}] [expr {$middle + $band_height / 2.0}]]
  }
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M6"} {
      continue
    }
    foreach band $bands {
      if {[$box yMin] <= [lindex $band 0] + 1 && [$box yMax] >= [lindex $band 1] - 1 \
          && [$box xMin] <= $die_x0 + 1 && [$box xMax] >= $die_x1 - 1} {
        incr covered
      }
    }
  }
  result m6_band_blockages [expr {$covered >= 3}] "$covered of 3 bands blocked on M6 over the full width"

  set strap_hits 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox getTechLayer] eq "NULL" || [[$sbox getTechLayer] getName] ne "M6"} {
          continue
        }
        foreach band $bands {
          if {[$sbox yMax] > [lindex $band 0] && [$sbox yMin] < [lindex $band 1]} {
            incr strap_hits
          }
        }
      }
    }
  }
  result m6_band_straps [expr {$strap_hits == 0}] "$strap_hits M6 supply shapes inside the bands"

  set band_pins 0
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M6"} {
          continue
        }
        foreach band $bands {
          if {[$box yMax] > [lindex $band 0] && [$box yMin] < [lindex $band 1]} {
            incr band_pins
          }
        }
      }
    }
  }
  result m6_band_pins [expr {$band_pins == 0}] "$band_pins M6 pins inside the bands"
}

# tiles, channels and orientation at the top
if {$block_name eq "kb_top"} {
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "kb_tile"} {
      lappend tiles $inst
    }
  }
  result tile_count [expr {[llength $tiles] == 8}] "[llength $tiles] kb_tile instances"
  set orientations {}
  foreach tile $tiles {
    lappend orientations [$tile getOrient]
  }
  set orientations [lsort -unique $orientations]
  result tile_orientation [expr {$orientations eq "R0"}] "orientations $orientations (header edge west is R0)"

  set xs {}
  set ys {}
  foreach tile $tiles {
    set box [$tile getBBox]
    lappend xs [list [$box xMin] [$box xMax]]
    lappend ys [list [$box yMin] [$box yMax]]
  }
  set widest 0.0
  foreach axis [list $xs $ys] {
    set starts [lsort -unique -integer [lmap span $axis {lindex $span 0}]]
    set ends [lsort -unique -integer [lmap span $axis {lindex $span 1}]]
    for {set index 1} {$index < [llength $starts]} {incr index} {
      set gap [expr {double([lindex $starts $index] - [lindex $ends [expr {$index - 1}]]) / $dbu}]
      if {$gap > $widest} {
        set widest $gap
      }
    }
  }
  result channels [expr {[llength $tiles] == 8 && $widest <= 12.0}] [format "widest channel %.2f um (limit 12)" $widest]
}

# scan chains
proc net_of_bterm {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return "NULL"
  }
  return [$bterm getNet]
}

proc pass_through {master} {
  return [regexp {^(BUF|HB|INV)} [$master getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# next scan input reached from a net through buffers, or a scan_out port
proc next_stage {net depth} {
  if {$net eq "NULL" || $depth > 200} {
    return {}
  }
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
      lappend found [list tile [list $inst $bit]]
    } elseif {[pass_through [$inst getMaster]]} {
      set found [concat $found [next_stage [output_net $inst] [expr {$depth + 1}]]]
    }
  }
  return $found
}

proc clock_root {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    return "none"
  }
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return "undriven"
    }
    set next "NULL"
    foreach candidate [$driver getITerms] {
      if {[$candidate isInputSignal] && [[$candidate getMTerm] getName] in {A CLK}} {
        set next [$candidate getNet]
      }
    }
    set net $next
  }
  return "unknown"
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match "SDF*" [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set plain_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    incr plain_flops
  }
}
result scan_replaced [expr {$plain_flops == 0 && $scan_flops > 0}] "$scan_flops scan flip-flops, $plain_flops without scan"

set chains 0
set tile_chains 0
set longest 0
set chain_faults {}
set stitched 0
set domain_faults {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^scan_in\[(\d+)\]$} $name -> index]} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  set domains {}
  set ended ""
  set through_tile 0
  set seen [dict create]
  while {1} {
    set next [next_stage $net 0]
    if {[llength $next] != 1} {
      if {[llength $next] == 0} {
        lappend chain_faults "$name breaks after $length flip-flops"
      } else {
        lappend chain_faults "$name forks after $length flip-flops"
      }
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      set ended $object
      break
    }
    if {$kind eq "tile"} {
      lassign $object tile bit
      incr through_tile
      set net [[$tile findITerm "scan_out\[$bit\]"] getNet]
      continue
    }
    if {[dict exists $seen $object]} {
      lappend chain_faults "$name loops"
      break
    }
    dict set seen $object 1
    incr length
    lappend domains [clock_root $object]
    set net [output_net $object]
  }
  if {$ended ne "" && $through_tile > 0} {
    incr tile_chains
    if {$through_tile != 1 || $length != 0} {
      lappend chain_faults "$name crosses a tile boundary"
    }
    continue
  }
  if {$ended ne ""} {
    incr chains
    if {$ended ne "scan_out\[$index\]"} {
      lappend chain_faults "$name ends at $ended"
    }
    if {$length > $longest} {
      set longest $length
    }
    set stitched [expr {$stitched + $length}]
    set domains [lsort -unique $domains]
    if {[llength $domains] != 1 || [lindex $domains 0] ni {clk reg_clk}} {
      lappend domain_faults "$name clocks $domains"
    }
  }
}
result chain_count [expr {$chains == $chains_expected}] "$chains complete chains of this level (expected $chains_expected)"
if {$block_name eq "kb_top"} {
  set through_expected [expr {$count(TILES) * $count(TILE_CHAINS)}]
  result tile_chains [expr {$tile_chains == $through_expected}] "$tile_chains chains through tiles (expected $through_expected)"
}
result chain_length [expr {$chains > 0 && $longest <= $chain_limit}] "longest chain $longest flip-flops (limit $chain_limit)"
result chain_cover [expr {$stitched == $scan_flops && [llength $chain_faults] == 0}] \
  "$stitched of $scan_flops scan flip-flops on chains, faults: [lrange $chain_faults 0 4]"
result chain_domains [expr {$chains > 0 && [llength $domain_faults] == 0}] "[llength $domain_faults] chains mixing clocks [lrange $domain_faults 0 4]"

puts [format "%s: %d items, %d failed" $block_name $checked $failures]
if {$failures > 0 || $checked == 0} {
  exit 1
}
exit 0
