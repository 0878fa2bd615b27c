# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the macros have typical views only, so they take twice the margin
foreach macro {fakeram_256x64 fakeregfile_128x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}
