source $flow/settings.tcl
set_thread_count $::env(FLOW_THREADS)

# the database under analysis, as a database or as a DEF
set database $::env(IR_DB)
if {[file extension $database] == ".def"} {
    foreach lef $::env(FLOW_LEFS) {
        read_lef $lef
    }
    read_def $database
} else {
    read_db $database
}
source $flow/libraries.tcl
