Bench and mutants under the sign-off command
============================================

``signoff run signoff/oen.toml --only lock,design,bench,mutants`` ran on the RTL of commit fdc160f
with six cores. All twelve bench runs passed (224 s with the build), and the mutants check passed
(697 s): of the mutants drawn, the bench caught enough of the 30 over all modules and of the 20 in
control logic to meet both bars.

The same run on the final RTL (commit c1e14d3, inside the continuous integration run of
``runs/009-ci.rst``) passed the bench in 233 s and the mutants in 547 s, with the same three
survivors. Three mutants survived, and each needs a better test. The reasons below are read from the mutant's
place and the runs' stimulus; no trace of the surviving runs was examined.

========================================== ===================================================
Survivor                                   Likely reason
========================================== ===================================================
an observation flop of an egress wrapper   no bench run sets ``test_mode``; the scan shift and
inverted (``oen_sram_2p_128x64``)          capture simulation, still to be written, would
bit 5 of the present-field count inverted  the count feeds only checks that no run drives with
(``oen_ingress``)                          exactly 32 present fields and a mismatched body
the register port's request match held at  a request that is still high with its answer already
1 (``oen_regs``, ``port_error``)           seen is never offered by the bench's requester
========================================== ===================================================

The earlier run on the RTL of 08:33 (``runs/005-ci.rst``) stopped before the mutants, because four
bench runs failed on latency; the admission fixes of commit fdc160f cleared them. Before that fix,
``random`` passed on only 10 of 40 seeds; after it, ``random``, ``strings``, ``pause``, ``latency``
and ``workload`` passed on each of 30 seeds.
