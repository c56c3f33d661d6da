# Placement regions after cells were added

# The legalizer keeps cells of no group out of every region and pulls a
# group's cells into its box, so a buffer that repair or the clock tree puts
# into a region's box would be thrown out of it, and one that joined the
# group of a far load would be pulled across the die. Each movable cell
# therefore belongs to the region that it stands in, or to none.
proc join_regions {} {
    set boxes {}
    foreach region [[db_block] getRegions] {
        foreach box [$region getBoundaries] {
            lappend boxes [list [[db_block] findGroup [$region getName]] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {![llength $boxes]} {
        return
    }
    foreach inst [[db_block] getInsts] {
        if {[$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} {
            continue
        }
        lassign [$inst getLocation] x y
        set home NULL
        foreach box $boxes {
            lassign $box group low_x low_y high_x high_y
            if {$x >= $low_x && $x < $high_x && $y >= $low_y && $y < $high_y} {
                set home $group
                break
            }
        }
        set current [$inst getGroup]
        if {$current ne $home} {
            if {$current ne "NULL"} {
                $current removeInst $inst
            }
            if {$home ne "NULL"} {
                $home addInst $inst
            }
        }
    }
}
