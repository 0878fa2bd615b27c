foreach liberty $::env(FLOW_LIBS) {
    read_liberty $liberty
}
