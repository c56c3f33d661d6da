# Static IR drop of one rail of the routed top, solved by the layout tool's
# own grid solver. Each instance draws the power that the sign-off's power
# step found for it (a tile its own run's total), and the bumps' feed points
# are the only sources. Inputs come from scripts/ir_check.py prepare:
#   IR_DB        routed top database
#   IR_DIR       folder with rc.tcl, power.tsv and NET.vsrc; gets NET.voltage.csv
#   IR_NET       VDD or VSS
#   IR_VOLTS     the supply of the corner at which the power was taken

foreach name {IR_DB IR_DIR IR_NET IR_VOLTS} {
    if {![info exists ::env($name)]} {
        error "ir check: $name is not set"
    }
}
set dir $::env(IR_DIR)
set net_name $::env(IR_NET)
foreach file [list $::env(IR_DB) $dir/rc.tcl $dir/power.tsv $dir/$net_name.vsrc] {
    if {![file exists $file]} {
        error "ir check: $file is missing"
    }
}

read_db $::env(IR_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Sheet and cut resistances of every layer
source $dir/rc.tcl

foreach net [$block getNets] {
    switch [$net getSigType] {
        POWER { set_pdnsim_net_voltage -net [$net getName] -voltage $::env(IR_VOLTS) }
        GROUND { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
    }
}

# Power of each instance: name (without escapes) and watts, a line each
set power [dict create]
set stream [open $dir/power.tsv]
while {[gets $stream line] >= 0} {
    set words [split $line "\t"]
    if {[llength $words] != 2} {
        error "ir check: unreadable line in power.tsv: $line"
    }
    dict set power [lindex $words 0] [lindex $words 1]
}
close $stream

set found 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $power $name]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $power $name]
        dict unset power $name
        incr found
    }
}
if {[dict size $power] > 0} {
    error "ir check: [dict size $power] instances of power.tsv are not in the layout, such as [lindex [dict keys $power] 0]"
}
puts "ir check: power set on $found instances"

analyze_power_grid -net $net_name -vsrc $dir/$net_name.vsrc -voltage_file $dir/$net_name.voltage.csv
puts "ir check: solved $net_name"
