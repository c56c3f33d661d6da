# Scan flops and chains by odb, since the layout tools have no scan commands

# SDFH has QN only, like DFFHQN, and with SE low it stores D, so each flop
# keeps its D, CLK and QN nets. The master can't be swapped in place because
# the pin lists differ, so the flop is built anew under its own name.
proc swap_scan_flops {} {
    set block [db_block]
    set db [ord::get_db]
    set count 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {^DFFHQN(x\d+_ASAP7_75t_\w+)$} $name -> size]} {
            continue
        }
        set twin [$db findMaster SDFH$size]
        if {$twin eq "NULL"} {
            error "no scan twin for $name"
        }
        set nets {}
        foreach term {D CLK QN} {
            dict set nets $term [[$inst findITerm $term] getNet]
        }
        set inst_name [$inst getName]
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $twin $inst_name]
        dict for {term net} $nets {
            if {$net ne "NULL"} {
                [$flop findITerm $term] connect $net
            }
        }
        incr count
    }
    puts "scan: $count flops swapped for their scan twins"
    return $count
}

proc scan_flops {} {
    set flops {}
    foreach inst [[db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {name} {
    set bterm [[db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [db_block] $name]
        $bterm connect $net
    }
    return $net
}

# The port that clocks a flop, traced back through buffers and clock gates
proc clock_port {flop} {
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms] > 0} {
            return [[lindex $bterms 0] getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    error "scan: no clock port found for [$flop getName]"
}

# Each domain is {clock chains first}: the flops clocked from port CLOCK form
# CHAINS chains on scan_in and scan_out bits FIRST onwards. Chains are cut
# from the domain's placed flops sorted west to east, so each chain holds one
# vertical strip. It runs away from its scan pins through the strip's western
# half and back through its eastern half, so both of its ends lie near the
# pins, on the south or the north edge. Every flop inverts, since SDFH has QN
# only.
proc stitch_scan_chains {domains limit order_file} {
    set flops [scan_flops]
    foreach domain $domains {
        dict set placed [lindex $domain 0] {}
    }
    foreach flop $flops {
        set clock [clock_port $flop]
        if {![dict exists $placed $clock]} {
            error "scan: [$flop getName] is clocked from $clock, which has no chains"
        }
        lassign [inst_centre $flop] x y
        dict lappend placed $clock [list $flop $x $y]
    }

    set enable [port_net scan_en]
    foreach flop $flops {
        [$flop findITerm SE] connect $enable
    }

    set die [[db_block] getDieArea]
    set middle [expr {([$die yMin] + [$die yMax]) / 2}]
    set order [open $order_file w]
    puts $order "# chain position instance; each flop inverts (SDFH, QN only)"
    foreach domain $domains {
        lassign $domain clock chains first
        set members [lsort -integer -index 1 [dict get $placed $clock]]
        set total [llength $members]
        set length [expr {($total + $chains - 1) / $chains}]
        if {$length > $limit} {
            error "scan: $total flops on $clock need chains of $length, over the limit of $limit with $chains chains"
        }

        set start 0
        for {set index 0} {$index < $chains} {incr index} {
            set chain [expr {$first + $index}]
            set size [expr {$total / $chains + ($index < $total % $chains ? 1 : 0)}]
            set strip [lrange $members $start [expr {$start + $size - 1}]]
            incr start $size

            set previous [port_net "scan_in\[$chain\]"]
            set from_north [expr {[lindex [port_location "scan_in\[$chain\]"] 1] > $middle}]
            set half [expr {($size + 1) / 2}]
            set outward [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
            set back [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
            if {$from_north} {
                lassign [list [lreverse $outward] [lreverse $back]] outward back
            }

            set position 0
            foreach entry [concat $outward $back] {
                set flop [lindex $entry 0]
                [$flop findITerm SI] connect $previous
                set previous [[$flop findITerm QN] getNet]
                if {$previous eq "NULL"} {
                    set previous [odb::dbNet_create [db_block] "[$flop getName]_scan"]
                    [$flop findITerm QN] connect $previous
                }
                puts $order "$chain $position [$flop getName]"
                incr position
            }
            connect_scan_out $chain $previous
        }
        puts "scan: $total flops on $clock in $chains chains of at most $length, scan bits $first to [expr {$first + $chains - 1}]"
    }
    close $order
}

# Centre of a port's first pin, in dbu
proc port_location {name} {
    set bterm [[db_block] findBTerm $name]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The RTL ties scan_out low. The port leaves its tie net for the last flop's
# output, and a tie cell left driving nothing is removed.
proc connect_scan_out {chain net} {
    set bterm [[db_block] findBTerm "scan_out\[$chain\]"]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    if {$old eq "NULL" || [llength [$old getBTerms]] > 0} {
        return
    }
    set loads 0
    set ties {}
    foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend ties [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads == 0} {
        foreach tie $ties {
            odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $old
    }
}
