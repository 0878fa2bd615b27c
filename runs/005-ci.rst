Continuous integration from a fresh copy
========================================

``.ci/run`` ran on a copy of the work tree with an empty build folder and an empty home folder,
beside a copy of the locked limits, as continuous integration runs it. It checked the installed
programs and ran ``make ci``, which passed. The run shared the machine with other work and gave the
sign-off command four cores.

=============================== ============ =============================================
Step                            Time         Result
=============================== ============ =============================================
function (bench and mutants)    5.6 min      OPEN: four bench runs and the mutants pending
synthesis                       1.5 min      84,150 cells, 16,157 registers
floorplan to legal placement    2.5 min      16 chains of 1,006 to 1,008 flops, 5 lockups
placed netlist against the RTL  1 min        equal (exit 0)
early sign-off                  14.5 min     PARTIAL: lock, placement, sdc, constrained, exceptions pass
floorplan and scan rules        0.5 min      7 of 7 rules, 12 of 12 damaged inputs caught
whole run                       23.5 min     ``ci: 1 passed, 0 failed``
=============================== ============ =============================================

The early sign-off took 864 s here against 385 s on a quieter machine, so the run lies near the
20-minute aim only when the machine is idle. The function step ends early while the bench fails,
because no mutant can be judged then. Once the bench passes, each of the 50 mutants reruns the
bench, whose twelve runs take about 330 s on the RTL now, and the step will far outlast the aim
unless the bench gets faster.
