# Synthesis of one level, driven by the variables that tools.mk exports

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(THREADS)

# ASAP7 SS libraries, every Vt of SYNTH_LIBS; the first file sets the units
file mkdir $::env(SYNTH_CACHE)
foreach lib $::env(SYNTH_LIBS) {
    read_liberty -cache $::env(SYNTH_CACHE) $lib
}
foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# Sources, with the level's parameters
set options {}
foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend options -parameter $parameter
}

# Hardened blocks stay boxes; the layout reads their abstracts
foreach module $::env(SYNTH_BLACKBOXES) {
    lappend options -blackbox $module
}
read_rtl -top $top {*}$options {*}$::env(SYNTH_RTL)

# Registers stay as written, so that register-based checks can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Inner stages guide the equivalence check and leave the netlist unchanged
file delete -force $out/stages
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

write_netlist $out/synth.v
report_results > $out/results.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 10 > $out/paths.rpt
