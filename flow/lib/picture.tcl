# Picture of a level's layout from its DEF: openroad -exit picture.tcl, with
# PICTURE_DEF and PICTURE_PNG set

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

save_image -resolution 0.05 $::env(PICTURE_PNG)
