# Hand-off SDC of one level, mode and corner, written from the final database or read back (SDC_STEP)

foreach name {SDC_STEP SDC_CORNER SDC_ROLE SDC_DB SDC_IN SDC_FIGURES SDC_VIEWS} {
    if {![info exists ::env($name)]} {
        error "handoff sdc: $name is not set"
    }
}
set step $::env(SDC_STEP)
set corner $::env(SDC_CORNER)
set role $::env(SDC_ROLE)
set sdc_in $::env(SDC_IN)
set figures_file $::env(SDC_FIGURES)
switch $step {
    write { set needed SDC_OUT }
    check { set needed SDC_REFERENCE }
    default { error "handoff sdc: SDC_STEP must be write or check, not $step" }
}
foreach name [list $needed LIBS_$corner] {
    if {![info exists ::env($name)]} {
        error "handoff sdc: $name is not set"
    }
}
foreach file [list $::env(SDC_DB) $sdc_in] {
    if {![file exists $file]} {
        error "handoff sdc: $file is missing"
    }
}

# One corner a session, as at sign-off. With several corners loaded, the
# helper ranks the reference registers over all of them, and the layout tool
# times a block's fast view with slow delays.
define_corners $corner
foreach lib $::env(LIBS_$corner) {
    read_liberty -corner $corner $lib
}
read_db $::env(SDC_DB)

# Hardened blocks' Liberty of this corner, from the hand-off
set blocks {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} {
            lappend blocks [$master getName]
        }
    }
}
foreach block [lsort -unique $blocks] {
    set lib $::env(SDC_VIEWS)/$block/${block}_$role.lib
    if {![file exists $lib]} {
        error "handoff sdc: no Liberty of $block at $corner ($lib)"
    }
    read_liberty -corner $corner $lib
}

# The level's own SPEF of this corner, from the hand-off
set block_name [[ord::get_db_block] getName]
set spef $::env(SDC_VIEWS)/$block_name/${block_name}_$role.spef
if {![file exists $spef]} {
    error "handoff sdc: $spef is missing"
}
read_spef -corner $corner $spef

if {$step eq "write"} {
    # Port budgets count from the built tree, and clocks are propagated on
    # the routed layout as at sign-off
    set ::clock_tree_built 1
    read_sdc $sdc_in
    set_propagated_clock [all_clocks]
} else {
    # The chip team has no helper of the sign-off, so the hand-off SDC may
    # read no other file
    rename source source_outside
    proc source {args} {
        error "handoff sdc: $::sdc_in reads [lindex $args end], which is not in the hand-off"
    }
    read_sdc $sdc_in
}

# Once an SDC has asked for a clock arrival, the timer keeps each net's
# reduced load, and the port loads set after that count only once the
# parasitics are read again
read_spef -corner $corner $spef

# Figures that the two steps compare: the constraint checks, listed by pin,
# and the worst setup and hold slack of all paths, of those from the inputs
# and of those to the outputs
proc worst_slack {min_max corner args} {
    set worst ""
    foreach end [find_timing_paths {*}$args -path_delay $min_max -scenes $corner -group_path_count 1] {
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    expr {$worst eq "" ? "none" : [format %.2f $worst]}
}

check_setup -verbose > $figures_file.checks
set stream [open $figures_file.checks]
set checks [string trim [read $stream]]
close $stream
file delete $figures_file.checks

set figures {}
foreach line [split $checks \n] {
    lappend figures "check\t[string trim $line]"
}
foreach {check min_max} {setup max hold min} {
    lappend figures "slack\t$corner\t$check\tall\t[worst_slack $min_max $corner]"
    lappend figures "slack\t$corner\t$check\tinputs\t[worst_slack $min_max $corner -from [all_inputs]]"
    lappend figures "slack\t$corner\t$check\toutputs\t[worst_slack $min_max $corner -to [all_outputs]]"
}
set stream [open $figures_file w]
puts $stream [join $figures \n]
close $stream

if {$step eq "write"} {
    set sdc_out $::env(SDC_OUT)
    write_sdc -digits 4 $sdc_out.body
    set stream [open $sdc_out.body]
    set text [read $stream]
    close $stream
    file delete $sdc_out.body

    # The driving cell is named without its library, as in the project's SDC
    regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text

    set mode [string trimleft [file extension [file rootname $sdc_in]] .]
    set stream [open $sdc_out w]
    puts $stream "# $block_name, $mode mode, $role corner ($corner), every value resolved on the routed layout"
    puts $stream "# Written by scripts/handoff_sdc.tcl from $sdc_in and $::env(SDC_DB),"
    puts $stream "# with the kit's $corner Liberty and [file tail $spef]"
    puts -nonewline $stream $text
    close $stream
    puts "handoff sdc: wrote $sdc_out and its figures $figures_file"
} else {
    # Read back: every figure as written
    if {![file exists $::env(SDC_REFERENCE)]} {
        error "handoff sdc: the write step's figures $::env(SDC_REFERENCE) are missing"
    }
    set stream [open $::env(SDC_REFERENCE)]
    set reference [split [string trim [read $stream]] \n]
    close $stream
    set written [dict create]
    foreach line $reference {
        dict set written $line 1
    }
    set read_back [dict create]
    foreach line $figures {
        dict set read_back $line 1
    }
    set differences {}
    foreach line $reference {
        if {![dict exists $read_back $line]} {
            lappend differences "only with the project's SDC: $line"
        }
    }
    foreach line $figures {
        if {![dict exists $written $line]} {
            lappend differences "only with $sdc_in: $line"
        }
    }
    foreach line [lrange $differences 0 19] {
        puts "handoff sdc: $line"
    }
    if {[llength $differences]} {
        error "handoff sdc: $sdc_in differs from the project's SDC in [llength $differences] figures"
    }
    puts "handoff sdc: $sdc_in reads clean at $corner, [llength $figures] figures as written"
    foreach check {setup hold} {
        set worst {}
        foreach line $figures {
            lassign [split $line \t] kind - line_check paths slack
            if {$kind eq "slack" && $line_check eq $check} {
                lappend worst "$paths $slack"
            }
        }
        puts "handoff sdc: $corner worst $check slack (ps): [join $worst {, }]"
    }
}
