# Shared by every layout stage; BLOCK selects the level

set block_name $::env(BLOCK)
set build $::env(BUILD_DIR)
set flow $::env(FLOW_DIR)
set reports $build/reports
file mkdir $reports

# A level that holds hardened blocks names their views in its setup.tcl
set block_lefs {}
array set block_libs {SS {} FF {} TT {}}

# Sizes that the RTL package fixes, such as the chain counts
proc package_value {name} {
    set file [open rtl/kb_pkg.sv]
    set text [read $file]
    close $file
    if {![regexp "localparam int $name = (\\d+);" $text -> value]} {
        error "rtl/kb_pkg.sv has no $name"
    }
    return $value
}

source $flow/setup.tcl

proc read_views {corner} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::block_lefs] {
        read_lef $lef
    }
    foreach lib [concat $::env(LIBS_$corner) $::block_libs($corner)] {
        read_liberty $lib
    }
}

# Several corners in one session, for the repairs from the clock tree on
proc read_corners {corners} {
    define_corners {*}$corners
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::block_lefs] {
        read_lef $lef
    }
    foreach corner $corners {
        foreach lib [concat $::env(LIBS_$corner) $::block_libs($corner)] {
            read_liberty -corner $corner $lib
        }
    }
}

# The platform's clock wire value is for thin layers. The tree is routed on
# M5 and above, which has about a third of that resistance.
proc set_wire_values {} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
}

proc open_stage {stage} {
    read_db $::build/$stage.odb
}

proc save_stage {stage} {
    write_db $::build/$stage.odb
    write_def $::build/$stage.def
}

# Hooks hold commands of the layout tool that OpenROAD lacks
proc run_hook {name} {
    source [file join $::env(PNR_HOOKS) $name.tcl]
}

proc db_block {} {
    ord::get_db_block
}

proc microns {dbu} {
    expr {double($dbu) / [[db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
    expr {round($microns * [[db_block] getDbUnitsPerMicron])}
}
