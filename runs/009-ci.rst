Continuous integration of the final RTL from a fresh copy
=========================================================

``.ci/run`` ran on a fresh clone of commit 0883675 (RTL and flow of c1e14d3), with an empty build
folder, an empty home folder, the machine's programs and a copy of the locked limits beside the
clone, as continuous integration runs it. It passed (``ci: 1 passed, 0 failed``, exit 0) in about
26 minutes, from 10:03 to 10:29 on a machine that ran one other job.

================================ ============ ==============================================================
Step                             End          Result
================================ ============ ==============================================================
bench and mutants                10:13        PARTIAL: lock, design, bench (233 s), mutants (547 s) pass
synthesis, floorplan, placement  10:18        102,894 cells; 16 chains of 1,057 to 1,062; every placement check passes
placed netlist against the RTL   10:18        equal (exit 0)
early sign-off                   10:29        PARTIAL: lock, placement, exceptions, constrained, sdc pass
floorplan and scan rules         10:29        7 of 7 rules pass, 12 of 12 damaged inputs caught
================================ ============ ==============================================================

The run is about six minutes over the 20-minute aim. The mutants and the early sign-off take two
thirds of it; both belong to the sign-off command, and the early run's time follows the size of the
placed design in four modes at two corners.
