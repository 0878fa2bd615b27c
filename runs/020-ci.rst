Continuous integration after the body slot fix and the new bench case
=====================================================================

``.ci/run`` ran on a fresh clone of commit e6dd5d7 with an empty build folder and an empty
``HOME``. It passed in 19 minutes 4 seconds (``ci: 1 passed, 0 failed``). A whole sign-off run
with six jobs, the project's own IR analyses and the scan simulations' self-tests ran on the same
machine at the time, with a load of 14 to 24 on 15 cores, so the time is longer than the 12 to
13 minutes of ``runs/015-ci.rst``. A first attempt stopped when the machine's disk filled with old
build folders, and is not counted.

=============================================== =========================================
Step                                            Result
=============================================== =========================================
lock, design, bench                             pass, all twelve runs, 13.6 s of simulation
coverage                                        pass (100% of lines, 99.29% of branches)
mutants                                         pass, 100% over all modules and 100% in
                                                control logic; the observation flop of
                                                egress bank 3 is now caught by ``tap``
synthesis, placement, placement checks          pass, each check's self-test caught
equivalence of the placed netlist to the RTL    pass
early sign-off of the placed DEF                PARTIAL with every check passing
floorplan and scan rules                        pass, 13 of 13 damaged inputs caught
=============================================== =========================================

The bench's figures are unchanged: 31.98 bytes a cycle on the throughput workload and a worst
latency of 12 cycles.

A later clone of commit b5b021a, which adds the corrected drop scripts and the records of the whole
sign-off run, passed in 11 minutes 12 seconds on an otherwise idle machine.
