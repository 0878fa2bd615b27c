Continuous integration on a new machine
=======================================

``.ci/run`` ran on a fresh clone of commit 28dc7f5 with an empty build folder and an empty
``HOME`` (``CI=true``), with the specification's locked limits beside the clone, on a machine that
had none of the earlier builds. It passed in 12 minutes 6 seconds (``ci: 1 passed, 0 failed``), from
08:50 to 09:02, while the release run (``runs/026-release.rst``) went through its flow and the first
checks of its sign-off on the same machine.

=============================================== =========================================
Step                                            Result
=============================================== =========================================
lock, design, bench                             pass, 17 of 17 items
coverage                                        pass (100% of lines, 99.29% of branches)
mutants                                         pass, 30 of 30 and 20 of 20 caught
synthesis, placement, placement checks          pass, each check's self-test caught
equivalence of the placed netlist to the RTL    pass (EQUIVALENT, exit 0)
early sign-off of the placed DEF                PARTIAL with every check passing (lock,
                                                placement, exceptions, constrained, sdc)
floorplan and scan rules                        pass, 13 of 13 damaged inputs caught
=============================================== =========================================

After the views excerpt's fix (commit 44a85ba, which changes the Makefile), ``.ci/run`` ran again in
the same way on a fresh clone of commit 17558a5, with nothing else running. It passed in 9 minutes 1
second with the same results (mutants 30 of 30 and 20 of 20, equivalence EQUIVALENT with exit 0,
the early sign-off's five checks passing, 13 of 13 damaged floorplan inputs caught).
