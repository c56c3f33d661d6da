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

# Chains are cut from the placed flops sorted west to east, so each chain
# holds one vertical strip. It runs north through the strip's western half
# and back south through its eastern half, so both of its ends lie near the
# scan pins on the south edge. Every flop inverts, since SDFH has QN only.
proc stitch_scan_chains {chains limit order_file} {
    set flops [scan_flops]
    set total [llength $flops]
    set length [expr {($total + $chains - 1) / $chains}]
    if {$length > $limit} {
        error "scan: $total flops need chains of $length, over the limit of $limit with $chains chains"
    }

    set placed {}
    foreach flop $flops {
        lassign [inst_centre $flop] x y
        lappend placed [list $flop $x $y]
    }
    set placed [lsort -integer -index 1 $placed]

    set enable [port_net scan_en]
    foreach flop $flops {
        [$flop findITerm SE] connect $enable
    }

    set order [open $order_file w]
    puts $order "# chain position instance; each flop inverts (SDFH, QN only)"
    set start 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set size [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
        set strip [lrange $placed $start [expr {$start + $size - 1}]]
        incr start $size

        set half [expr {($size + 1) / 2}]
        set north [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
        set south [lsort -integer -decreasing -index 2 [lrange $strip $half end]]

        set previous [port_net "scan_in\[$chain\]"]
        set position 0
        foreach entry [concat $north $south] {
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
    close $order
    puts "scan: $total flops in $chains chains of at most $length"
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
