# Proves one level's last netlist equal to its RTL; exits 0 only on a proof

proc setting {name {default ""}} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}

proc run_logged {log args} {
    if {[catch {exec {*}$args >& $log} message options]} {
        set code [lindex [dict get $options -errorcode] 2]
        return [expr {$code eq "" ? 1 : $code}]
    }
    return 0
}

proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

proc fail {message} {
    puts stderr "equivalence: $message"
    exit 1
}

proc yaml_list {items} {
    set quoted {}
    foreach item $items {
        lappend quoted '$item'
    }
    return "\[[join $quoted {, }]\]"
}

set top [setting EQUIV_TOP]
set netlist [setting EQUIV_NETLIST]
set stages [setting EQUIV_STAGES]
set clocks [setting EQUIV_CLOCKS]
set rtl [setting EQUIV_RTL]
set libs [setting EQUIV_LIBS]
set boxes [setting EQUIV_BOXES]
set parameters [setting EQUIV_PARAMETERS]
set constants [setting EQUIV_CONSTANTS]
set scan_outputs [setting EQUIV_REMOVE_PORTS]
set budget [setting EQUIV_BUDGET_S 300]
set memory [setting EQUIV_BUDGET_GB 8]
set threads [setting THREADS 4]
set synth [setting SYNTH gatesyn]
set equiv [setting EQUIV eqcheck]

foreach {name value} [list EQUIV_TOP $top EQUIV_NETLIST $netlist EQUIV_STAGES $stages \
        EQUIV_CLOCKS $clocks EQUIV_RTL $rtl EQUIV_LIBS $libs EQUIV_DIR [setting EQUIV_DIR]] {
    if {$value eq ""} {
        fail "$name is not set"
    }
}
foreach path [concat $netlist $rtl $libs] {
    if {![file isfile $path]} {
        fail "$path is missing"
    }
}
if {![file isfile $stages/ladder.txt]} {
    fail "$stages holds no synthesis stages"
}

# The checker refuses paths through a link and inputs in its own folder, so it
# runs in the resolved folder with every input copied one level down.
file mkdir [setting EQUIV_DIR]
set folder [exec realpath [setting EQUIV_DIR]]
set inputs $folder/in
foreach old {in job.yaml reference.log run.log report.json eqcheck.log result.txt} {
    file delete -force $folder/$old
}
file mkdir $inputs

# Reference
set command [list $synth ref --top $top --threads $threads]
foreach lib $libs {
    lappend command --lib $lib
}
foreach parameter $parameters {
    lappend command -G $parameter
}
foreach box $boxes {
    lappend command --blackbox $box
}
foreach port $scan_outputs {
    lappend command --remove-port $port
}
lappend command --findings $inputs/ref.findings -o $inputs/ref.v {*}$rtl
if {[run_logged $folder/reference.log {*}$command] != 0} {
    puts stderr [read_file $folder/reference.log]
    fail "the reference of $top could not be written"
}

# Findings of x and the like are listed. Under golden_x free the netlist must
# agree whatever such an x holds, so they make the proof harder, not weaker.
set kinds {}
foreach line [split [read_file $inputs/ref.findings] \n] {
    if {[regexp {^(\S+)} $line -> kind] && $kind in {x z undriven full_case parallel_case latch async init}} {
        dict incr kinds $kind
    }
}
dict for {kind count} $kinds {
    puts "equivalence: reference finding $kind ($count)"
}

# Netlist copy. The scan outputs become plain wires, because in the netlist
# only the stitched chains drive them. Cells with no pin connected (taps,
# fillers) go, so that the checker is left nothing to drop on its own.
set text [read_file $netlist]
if {![regexp -indices "module\\s+$top\\s*\\((\[^)\]*)\\);" $text header ports]} {
    fail "$netlist has no module $top"
}
set names {}
foreach port [split [string range $text {*}$ports] ,] {
    set port [string trim $port]
    if {$port ni $scan_outputs} {
        lappend names $port
    }
}
set text [string replace $text {*}$ports [join $names ",\n    "]]
foreach port $scan_outputs {
    set pattern "\n(\\s*)output(\\s+\\\[\[^\]\]*\\\])?\\s+$port\\s*;"
    if {![regsub $pattern $text "\n\\1wire\\2 $port;" text]} {
        fail "$netlist has no output $port"
    }
}
set removed [regsub -all -line {^\s*\S+\s+\S+\s*\(\s*\)\s*;\s*$\n} $text {} text]
write_file $inputs/net.v $text
puts "equivalence: $removed cells without connections left out of the netlist copy"

file copy $stages $inputs/stages

# Job
set golden [list in/ref.v in/ref.v.boxes]
set candidate [list in/net.v in/ref.v.boxes]
set held {}
foreach constant $constants {
    lassign [split $constant =] port value
    lappend held "$port: $value"
}
set job [list \
    "input_paths:" \
    "  - [yaml_list $golden]" \
    "  - [yaml_list $candidate]" \
    "verilog_design1_top: '$top'" \
    "verilog_design2_top: '$top'" \
    "liberty_files: [yaml_list $libs]" \
    "mode: replace" \
    "golden_x: free" \
    "coarse_cells: true" \
    "no_guess: true" \
    "clock: [yaml_list $clocks]"]
if {[llength $held] > 0} {
    lappend job "constants: {[join $held {, }]}"
}
if {[llength $clocks] > 1} {
    lappend job "control_rule: off"
}
lappend job \
    "hints: [yaml_list in/stages]" \
    "threads: $threads" \
    "budget_wall_s: $budget" \
    "budget_rss_gb: $memory" \
    "report_json: report.json" \
    "log_file: eqcheck.log"
write_file $folder/job.yaml "[join $job \n]\n"

# Proof
cd $folder
set start [clock seconds]
set code [run_logged $folder/run.log $equiv --config job.yaml]
set seconds [expr {[clock seconds] - $start}]
set lines [split [read_file $folder/run.log] \n]
set verdict "no verdict"
foreach line $lines {
    if {[regexp {Verdict: (.*)$} $line -> found]} {
        set verdict $found
    }
}
write_file $folder/result.txt "$top exit $code in $seconds s\n$verdict\n"
puts "equivalence: $top exit $code in $seconds s"
puts "equivalence: $verdict"
if {$code != 0} {
    foreach line $lines {
        if {[regexp {(Found difference.*|diagnosis: .*)$} $line -> found]} {
            puts stderr "equivalence: $found"
        }
    }
    puts stderr "equivalence: $top is not proved (log in $folder)"
    exit 1
}
