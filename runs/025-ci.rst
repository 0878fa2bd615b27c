Continuous integration of the R24 and electrical fixes
======================================================

``.ci/run`` ran on a fresh clone of commit c855259 with an empty build folder and an empty
``HOME`` (``CI=true``), with the specification's locked limits beside the clone. It passed in 12
minutes 29 seconds (``ci: 1 passed, 0 failed``), while the release run's own scripts
(``runs/024-release.rst``) and a partial sign-off run of the exceptions and constrained checks ran
on the same machine.

=============================================== =========================================
Step                                            Result
=============================================== =========================================
lock, design, bench                             pass, 17 of 17 items
coverage                                        pass (100% of lines, 99.29% of branches)
mutants                                         pass, 30 of 30 and 20 of 20 caught
synthesis, placement, placement checks          pass, each check's self-test caught
equivalence of the placed netlist to the RTL    pass
early sign-off of the placed DEF                PARTIAL with every check passing (lock,
                                                placement, exceptions, constrained, sdc)
floorplan and scan rules                        pass, 13 of 13 damaged inputs caught
=============================================== =========================================
