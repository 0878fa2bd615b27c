Release 1.2: six RTL repairs and the grid fed at one bump array, laid out again
==============================================================================

Release 1.1 failed cases at its ports that come from five faults of the RTL and one wrong assertion,
computed its drop with twice the bumps a rail, and left the delivered BIST schedule out of CI
(``doc/design_review.rst``, R29 to R36). Release 1.2 repairs them in the sources and lays the block
out again with the flow, as the one level ``oen``; release 1.1's ECO level is gone and its scripts
stay in the tree, runnable at commit 8f3c58f.

Bench
-----

Each repair has a bench part written from the interface specification, run inside ``strings``,
``pause`` or ``config`` because the sign-off bench check takes at most twelve runs (a first list of
eighteen failed its design check: "bench/runs: 18 runs (at most 12)"). Each part alone, built as
``scripts/bench_checks.py`` does, on release 1.1's RTL and on release 1.2's:

================== ================================================================== =============
Part (run)         Release 1.1                                                        Release 1.2
================== ================================================================== =============
lapping            hang: no beat moved in 201 edges, 606 records still to send        BENCH PASS
(strings)
load_drop          no message in 200 cycles for the order after the cut load          BENCH PASS
(strings)
register_meet      first byte 14 edges after its header, at edge 6 from a TPL_COMMIT  BENCH PASS
(config)           (and from a TPL_FETCH)
pause_latency      first byte 14 edges after its header after a MAC pause of 7 cycles BENCH PASS
(pause)
pause_rate         30.41 bytes a cycle in the 1,500 cycles after a one-cycle pause    BENCH PASS,
(pause)                                                                               32.00
body_slots         passes; with ``tb/oen_checks.sv`` the body slot assertion fires    BENCH PASS,
(pause)            26 times, first at edge 479 (hold 0, write 15)                     no assertion
================== ================================================================== =============

The whole runs ``strings``, ``pause`` and ``config`` fail on release 1.1's RTL (a hang at edge
15,465; latency 14 after a MAC pause of 8 cycles; latency 14 at a TPL_COMMIT) and pass on release
1.2's. The first case of ``load_drop`` must get the edges of R30; in its sweep the repaired admission
may hold the good load one cycle longer, which is legal, so only the first case checks its edges.
``lapping`` checks no latency. On release 1.2's RTL ``make bench-checks`` passes its twelve runs with
no assertion firing, and ``make bench-checks-self-test`` sees the body slot assertion fire 1,350
times in ``pause`` with the R22 fix taken back and the continuing load assertion 387 times with the
R24 fix taken back.

Power grid
----------

With each rail fed only at the sites of one 50 um array (9 a rail, rails alternating), the grid of
release 1.1 (M8 and M9 straps of 1.6 um at 7.143 um a pair, pads of 16 um) dropped far over 2.4%.
The attempts, each judged by the own grid solver on the routed layout of the release 1.1 sources with
the grid rebuilt, worst BIST set at SS (VDD / VSS):

=========================================================================== ========= =========
Grid                                                                        VDD       VSS
=========================================================================== ========= =========
release 1.1's feed (two lattices, 18 bumps a rail)                          2.03%     2.40%
one array, centred, 1.6 um straps at 6.667 um, 16 um pads                   2.68%     4.08%
M8 and M9 at 2.0 um (their width limit) at 6.0 um, 25 um round pads         1.92%     2.97%
the same with the array 16.9 um south (taken)                               2.15%     2.34%
the same with M5 at 1.35 um and M7 at 2.7 um over the macros                not read  1.92%
=========================================================================== ========= =========

The drop map of the centred array put two thirds of egress bank 0's VSS drop in spreading through
the mesh from VSS sites 55 and 61 um away and a third in the macro's own path up to M8. The widest
straps the rules allow took the first part down; moving the array south brings VSS sites within 45
um of every egress bank, at the cost of the north-east corner's VDD. A pad of 25 um is about half
the pitch, as usual for micro-bumps.

The denser straps over the macros were laid out in full on release 1.2's sources beside the chosen
grid: 0 router markers, but the extracted setup slack fell to +8.1 ps from +36.8 ps (hold +15.2 and
+14.3 ps), because M5 and M7 over the macros carry signals. The chosen grid keeps the slack; its
tightest drop is the BIST set of egress bank 0 at SS.

Flow
----

``make final`` on release 1.2's sources at 8 threads took 9 min 40 s beside other work: 46.3% at the
floorplan, 16,952 flops in 16 chains of 1,058 to 1,063 flops with 3 lockup latches, global route 1
track of overflow on 1 gcell edge, 0 router markers, extracted setup +36.8 ps and hold +14.3 ps
(release 1.1's sources with release 1.1's grid: +36.2 and +14.8 ps). Synthesis gave 105,027 cells,
17,002 of them registers.

Sign-off
--------

The whole sign-off ran with ``--record`` in the working build, not from a fresh clone, on the sources
of commit a5ccb56 with the layout above (``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8
OWN_JOBS=3``, from 19:23). Its first command run failed ``rebuilt`` in its first second, because the
committed chain listing (``doc/scan_chains.rst``, ``doc/scan_chains.txt``) was still release 1.1's::

    FAIL  rebuilt      1 of 3 items passed, 0 s
            fail doc/scan_chains.rst: differs from build/flow/scan_chains.rst

The two files were copied from the build (commit affcdc2), that command run was stopped after 43
minutes, and the command was run again alone (``make signoff-command SIGNOFF_FLAGS=--record``, from
20:16:06) while the own scripts of the first ``make signoff`` went on. The bench's comment changed
during it (commit 2476581); nothing else that it reads.

Checks reported by 23:10, when the records were committed, with the constraint audits of every
mode still running (``sdc``, ``constrained``, ``exceptions``, then ``clocks``, ``routing``,
``goals`` and ``record``)::

    PASS  lock, rebuilt (3 of 3), design (14 of 14), size, structure (3 latches listed),
          placement (4 of 4), equiv (6 of 6), lvs (7 of 7), bench (17 of 17), coverage (3 of 3),
          grid (7 of 7), rtl (7 of 7; 68 of 50,134 compare points on 20,000 random cycles),
          gatesim (24 of 24), drc (100 of 496 windows), mutants (2 of 2), power (5 of 5),
          crossings (14 of 14), macros (11 of 11), ir (1.50% VDD, 1.77% VSS at TT), parasitics,
          electrical (25 of 25), slack (84 of 84), corners (17 of 17)
    N/A   frozen, antenna

The bench check took 4,434 s and the run as a whole over 2 h 50 min, on a machine that also ran the
own scripts, the CI clone and the views. No verdict line and no record rows exist for this run, so
``runs/signoff.csv`` still holds release 1.1's rows and release 1.2 is not signed off.

Own scripts
-----------

Beside it, from 19:23:09 to 21:03:47, every own script passed: ``make vt-share`` 4.81% SLVT (5,697
of 118,510 cells); ``make scan-sim`` shift at three clock phasings and one capture at zero delay and
with SDF at SS and FF, 16,952 flops, 0 differ, no timing check violation; ``make bist-sim`` IDCODE
10E4E001, walk 1 at clk cycles 4 to 2,563 and walk 2 at 2,564 to 5,123, each macro in its group and
half, no fail bit, at zero delay and with SDF at SS and FF; ``make reset-sim`` no control output
unknown in 1,000 cycles; ``make clocks`` clk 309.9 to 331.8 ps at SS, skew 21.9 ps, port registers
within 13.1 ps of the mean, worst clock slew 33.6 ps at TT; ``make floorplan-check`` 7 of 7 and 13
of 13 damaged inputs caught; ``make equiv-routed`` equivalent. The drop, worst of each rail (own
grid solver, ``make ir-workload`` and ``make ir-bist``):

======================= ================ ================ ================
Case                    SS VDD / VSS     TT VDD / VSS     FF VDD / VSS
======================= ================ ================ ================
power case              1.84% / 2.16%    1.50% / 1.77%    1.25% / 1.50%
throughput workload     1.84% / 2.18%    1.49% / 1.80%    1.25% / 1.53%
BIST 1, lower half      1.65% / 2.36%    1.34% / 1.93%    1.13% / 1.61%
BIST 1, upper half      1.75% / 1.63%    1.44% / 1.33%    1.21% / 1.12%
BIST 2, lower half      2.14% / 1.89%    1.74% / 1.54%    1.45% / 1.29%
BIST 2, upper half      2.14% / 1.67%    1.74% / 1.37%    1.45% / 1.15%
======================= ================ ================ ================

``make views`` timing on the flow's extraction: setup at SS +36.8 ps in func, capture and mbist,
+605.6 ps in shift; hold at FF +14.3 ps in every mode.

CI
--

``.ci/run`` from a fresh clone of commit affcdc2 with an empty HOME passed in 2,133 s (35 min 33 s),
beside the sign-off run on the same machine. Its ``make function`` gave coverage of 100% of the
lines (1,457) and 99.30% of the branches (710 of 715), and mutants 30 of 30 and 20 of 20, with the
bench check at 1,769 s, most of it the bench's compile.

Not run
-------

``make schedule-mutants`` was started on release 1.2 and stopped after the unchanged design's build,
to leave the machine to the sign-off run. The release run (``--release`` from a fresh clone) was not
made.
