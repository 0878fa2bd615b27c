# the slow corner alone up to placement; from the clock tree on, the fast one too, for hold
if {[info exists ::env(FLOW_FAST_LIBS)]} {
    define_corners slow fast
    foreach liberty $::env(FLOW_LIBS) {
        read_liberty -corner slow $liberty
    }
    foreach liberty $::env(FLOW_FAST_LIBS) {
        read_liberty -corner fast $liberty
    }
} else {
    foreach liberty $::env(FLOW_LIBS) {
        read_liberty $liberty
    }
}
