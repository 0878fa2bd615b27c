Continuous integration from a fresh clone
=========================================

``.ci/run`` ran on a fresh clone of commit 9105f5b with an empty build folder and an empty
``HOME``, while a whole sign-off run used six cores of the same machine. It passed in 12 minutes
42 seconds (``ci: 1 passed, 0 failed``); an earlier clone of commit 49d36fb passed in 11 minutes
5 seconds, and a later one of commit adad5fb, whose placement stage keeps its port buffers, in
12 minutes 50 seconds.

``make ci`` now runs the bench, coverage and mutants under the sign-off command beside the flow to
placement, so the two halves overlap:

=============================================== =========================================
Step                                            Result
=============================================== =========================================
lock, design, bench                             pass, all twelve runs
coverage                                        pass (100% of lines, 99.29% of branches)
mutants                                         pass, one survivor (observation flop of
                                                egress bank 3)
synthesis, placement, placement checks          pass, each check's self-test caught
equivalence of the placed netlist to the RTL    pass
early sign-off of the placed DEF                PARTIAL with every check passing
floorplan and scan rules                        pass, 13 of 13 damaged inputs caught
=============================================== =========================================

The 26 minutes of ``runs/009-ci.rst`` fell to about 12, under the 20-minute aim.
