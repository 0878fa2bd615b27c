# Parasitics of the routed wires, read back into the timer at each corner. Extraction drops the router's
# patches from the database in memory, so a stage writes its database before it extracts, and routes again
# after an extraction before it writes.
proc extract_for_timing {name} {
    set spef $::env(FLOW_DIR)/$name.spef
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

proc slack_line {stage label} {
    puts [format "%s: %s setup %.1f ps, hold %.1f ps" $stage $label \
        [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
}
