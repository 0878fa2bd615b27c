# inputs come from the make include as environment variables
set out $::env(SYNTH_OUT)
set threads $::env(SYNTH_THREADS)

# libraries: slow corner, LVT and RVT, macros last
read_liberty -dont_use $::env(DONT_USE_CELLS) {*}$::env(SYNTH_LIBS)
read_lef {*}$::env(SYNTH_LEFS)

# registers pair by name with the RTL for the equivalence and sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
set parameters {}
foreach pair $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $pair
}
read_rtl -top $::env(SYNTH_TOP) {*}$parameters {*}$::env(SYNTH_SOURCES)
link_design

read_sdc -read_dir [file dirname $::env(SDC_HELPER)] $::env(SYNTH_SDC)

set_thread_count $threads
synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_self_check > $out/self_check.txt
write_register_record -flat $out/registers.tsv
write_netlist -flat $out/$::env(SYNTH_TOP).v
