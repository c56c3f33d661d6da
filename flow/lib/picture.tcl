# Picture of a level's layout from its DEF: openroad -exit picture.tcl, with
# PICTURE_DEF, PICTURE_LEFS (hardened blocks, may be empty) and PICTURE_PNG set

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(PICTURE_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# About 2,000 pixels across, and never finer than 0.05 um a pixel
set die [[ord::get_db_block] getDieArea]
set width [expr {double([$die dx]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
# The supply mesh would hide everything below it
save_image -resolution [expr {max(0.05, $width / 2000)}] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PICTURE_PNG)
