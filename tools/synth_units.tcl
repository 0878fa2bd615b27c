# the synthesis of tools/synth.tcl with each unit kept as a module, for cell counts by unit
set out $::env(SYNTH_OUT)

read_liberty -dont_use $::env(DONT_USE_CELLS) {*}$::env(SYNTH_LIBS)
read_lef {*}$::env(SYNTH_LEFS)

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -ports {*}$::env(SYNTH_UNITS)

read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_SOURCES)
link_design
read_sdc -read_dir [file dirname $::env(SDC_HELPER)] $::env(SYNTH_SDC)

set_thread_count $::env(SYNTH_THREADS)
synthesize

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
