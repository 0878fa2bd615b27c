Release 1.1: both levels from a fresh clone
===========================================

Release 1.1 was made from a fresh clone of commit cfefc5b with an empty build folder and the
specification's locked limits beside it::

    git clone <main> main; ln -s <empty cache folder> main/build
    cd main && make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=6 OWN_JOBS=2

``make signoff`` synthesizes and lays out release 1.0 (level ``oen``), builds the ECO on its routed
database (level ``oen_bist_groups``), then runs the two levels' whole sign-offs one after the other
with the release bars (``SIGNOFF_FLAGS`` reaches both, so the second is ``signoff run
signoff/oen_bist_groups.toml --release``), and beside them the own scripts of both levels, two
steps at a time. One sign-off run held up to 28.7 GB in ``runs/029``, so the two were not run side
by side on the machine's 47 GB.

The run started at 21:19:15 and ``make signoff`` ended at 00:26:09, after 3 hours 7 minutes:

=================================== =========== =========== ====================================
Step                                Start       Duration    Result
=================================== =========== =========== ====================================
synthesis of ``oen``                21:19:15    19 s        105,692 cells
flow, floorplan to routed database  21:19:34    3 min 45 s  0 router markers
GDS of ``oen``                      21:23:19    2 min 22 s
ECO sources, synthesis, comparison  21:25:41    57 s        105,584 cells; 6 changed registers
ECO stages to the routed database   21:26:38    35 s        22 cells added, 0 moved
GDS of the ECO                      21:27:13    2 min 28 s
sign-off of ``oen``, ``-j 6``       21:29:41    1 h 23 min  SIGNOFF PASS, 30 passed
own scripts of ``oen``              21:29:41    54 min      all pass but ``ir-bist`` (see below)
own scripts of ``oen_bist_groups``  22:23:13    57 min      all pass
sign-off of ``oen_bist_groups``     22:53:11    1 h 33 min  SIGNOFF PASS, 31 passed
=================================== =========== =========== ====================================

Memory, sampled every 20 seconds as the resident size of each process tree: the sign-off run of
``oen`` held 24.4 GB at its peak (21:40), that of ``oen_bist_groups`` 27.5 GB (23:45); the tree of
``make signoff`` as a whole held 32.6 GB at its peak (21:40, with ``oen``'s sign-off and own scripts
side by side), and the machine 34.4 GB of 47 GB, with the schedule mutants below also running.
``make signoff`` exited with status 2, because the own ``make ir-bist`` of level ``oen`` fails at
SS (below); every other step ended with status 0.

Verdicts
--------

Level ``oen`` (release 1.0's layout)::

    PASS  lock, rebuilt (3 of 3), size (105,692 cells), structure, design (14 of 14), equiv,
          crossings, lvs, placement (48.8%), rtl, bench (17 of 17), grid, coverage (100% of
          lines, 99.29% of branches), gatesim (24 of 24), macros, drc (100 of 496 windows),
          mutants (30 of 30, 20 of 20), power (96.05 mW at TT), parasitics, electrical (25 of 25),
          slack (84 of 84), corners, ir (1.36% VDD, 1.72% VSS), exceptions, constrained,
          clocks (44 of 44), sdc (40 of 40), routing (0 violations), goals (6 of 6),
          record (21 of 21)
    N/A   frozen, antenna, levels, faults
    SIGNOFF PASS oen: 30 passed; not applicable: frozen, antenna, levels, faults

Level ``oen_bist_groups`` (the ECO's layout)::

    PASS  lock, rebuilt (3 of 3), size (105,584 cells), structure, design (14 of 14),
          frozen (6 of 6: cells added 22, removed 0, resized 0, moved 0, nets rerouted 199),
          equiv, bench (17 of 17), crossings, rtl, coverage (100%, 99.29%), placement, grid,
          gatesim (24 of 24), lvs, drc (100 of 496 windows), mutants (30 of 30, 20 of 20),
          power (96.06 mW at TT), macros, ir (1.36% VDD, 1.72% VSS), electrical (25 of 25),
          parasitics, slack (84 of 84), corners, exceptions, constrained, clocks (44 of 44),
          sdc (40 of 40), routing (0 violations), goals (6 of 6), record (21 of 21)
    N/A   antenna, levels, faults
    SIGNOFF PASS oen_bist_groups: 31 passed; not applicable: antenna, levels, faults

``signoff/pending`` is empty. Every figure of both reports equals that of the level's earlier
whole run (``oen``: ``runs/026-release.rst``; ``oen_bist_groups``: ``runs/029-eco-bist-groups.rst``)
but the RTL simulation's run time: for ``oen``, 141 figures were compared with the report of the
release run of ``runs/026`` kept in that run's build folder, and its 36 inputs' digests are equal
but the GDS's, whose records differ only in the dates of the library and of its 294 structures; for ``oen_bist_groups``, 146 figures
with the report of ``runs/029``. The record check of ``oen_bist_groups``, which wrote its rows in
``runs/029``, passes 21 of 21 figures. Setup at SS and hold at FF (ps):

======================= ========= ========= ========= ========= =====================================
Level                   func      capture   mbist     shift     hold at FF, TT, SS (every mode)
======================= ========= ========= ========= ========= =====================================
``oen``                 +45.3     +45.1     +45.3     +828.2    +14.4, +22.3, +34.0
``oen_bist_groups``     +47.0     +45.3     +47.0     +828.2    +14.4, +22.3, +34.0
======================= ========= ========= ========= ========= =====================================

Worst slew at SS 266.4 ps (``oen``, a port buffer) and 300.1 ps (``oen_bist_groups``, a gate of the
ECO), against 320; clock slew at TT 31.9 and 31.8 ps; power 96.05 and 96.06 mW at TT; static drop
1.36% VDD and 1.72% VSS (12.0 mV) at both levels. The rtl check rests 67 (``oen``) and 68
(``oen_bist_groups``) of its 50,129 compare points on random cycles.

Own scripts
-----------

=================================== ============================= =================================
Script                              ``oen`` (release 1.0)         ``oen_bist_groups`` (release 1.1)
=================================== ============================= =================================
``make vt-share``                   pass, SLVT 3.72%              pass, SLVT 3.72%
``make scan-sim``                   pass: 9 runs (zero delay,     pass: the same 9 runs, 0 flops
                                    SDF at SS and FF, clk lags    differ
                                    0 and +-1.5 ns), 0 flops
                                    differ
``make bist-sim``                   pass at zero delay and SS and pass at zero delay and SS and
                                    FF: walk 1 macros 0 to 3,     FF: walk 1 macros 0, 2, 3, 6
                                    walk 2 macros 4 to 9          (lower half), 7 (upper); walk 2
                                                                  macros 1, 4, 5, 8 (lower), 9
                                                                  (upper); no fail bit
``make reset-sim``                  pass                          pass
``make ir-bist``                    **fails at SS**: walk 1       pass: every set within 2.4% at
                                    2.42% VDD, walk 2 low 2.57%   SS, TT and FF; worst 2.04% VDD,
                                    VSS (as ``runs/028``)         2.37% VSS at SS
``make ir-workload``                pass: SS 1.62%, 2.09%; TT     pass: the same figures
                                    1.31%, 1.71%; FF 1.09%, 1.44%
``make clocks``                     pass                          pass
``make floorplan-check``            pass, 13 of 13 damaged inputs pass, 13 of 13 damaged inputs
                                    caught                        caught
``make equiv-routed``               EQUIVALENT                    EQUIVALENT (against the patched
                                                                  RTL)
=================================== ============================= =================================

The drop of each BIST set and case on the ECO's layout, from its own scripts in this run, equals
``runs/029``'s to the hundredth:

=========================== ====== ====== ====== ====== ====== ======
Set                         SS VDD SS VSS TT VDD TT VSS FF VDD FF VSS
=========================== ====== ====== ====== ====== ====== ======
group 1, lower (0 2 3 6)    1.77%  2.37%  1.44%  1.93%  1.20%  1.60%
group 1, upper (0 2 3 7)    1.77%  1.82%  1.44%  1.49%  1.20%  1.24%
group 2, lower (1 4 5 8)    2.04%  1.92%  1.66%  1.56%  1.37%  1.30%
group 2, upper (1 4 5 9)    2.04%  1.52%  1.66%  1.24%  1.37%  1.03%
power case                  1.62%  2.08%  1.31%  1.70%  1.09%  1.42%
throughput workload         1.62%  2.09%  1.31%  1.71%  1.09%  1.44%
=========================== ====== ====== ====== ====== ====== ======

On release 1.0's layout ``make ir-bist`` fails at SS as in ``runs/028-bist-drop.rst``: walk 1 (0 1
2 3) 2.42% VDD at template store bank 1, walk 2 low (4 to 8) 2.57% VSS at egress bank 0. That is
the miss that release 1.1 fixes, and a fact of release 1.0; its other own scripts pass. Clocks on
the routed layouts at SS: ``oen`` clk 308.1 to 335.0 ps, skew 27.0 ps; ``oen_bist_groups`` 308.2
to 335.3 ps, skew 27.1 ps; worst clock slew at TT 32.5 ps on both.

``make signoff`` does not run the netlist simulations' self-tests. They ran in the release clone on
the ECO's routed netlist after its own scripts, from 23:23 to 23:26, and passed: ``make
bist-sim-self-test`` (a stuck read data bit in each of the ten macro models shows exactly its fail
bit through the TAP, at zero delay, and in macro 7 with the SS SDF too), ``make scan-sim-self-test``
and ``make reset-sim-self-test``, each with ``LEVEL=oen_bist_groups``.

``make views-excerpt LEVEL=oen_bist_groups`` then ran in the release clone (23:29) and wrote every
view of the ECO's layout: GDS, database, DEF, netlists with and without supplies, LEF, Liberty at
SS and FF, SPEF, the SDC of each mode, the timing reports of every mode, the clock report and the
drop reports of every BIST set at SS, TT and FF. Its excerpt is byte-identical to the committed
``doc/views_excerpt_bist_groups.txt``.

Beside the release run
----------------------

Schedule mutants. ``make schedule-mutants LEVEL=oen_bist_groups`` (commit 6302b4c; the RTL, bench
and patches of cfefc5b) ran in the main working copy from 21:24 to 22:43 at 3 threads a build,
beside the release run: the unchanged design passed ``tap``, and each of the 14 mutants failed it:

================= =======================================================================
Mutant            First failure in ``tap``
================= =======================================================================
group bits 0, 1   template store bank 0 or 1, word 40 after a run stopped in walk 1:
                  expected March ones (bank 0) or its own contents (bank 1)
group bits 2 to 5 message byte mismatch in the order that reads strings 40 and 230 (record
                  2121, bytes 8, 16, 24, 32)
group bits 6 to 9 56 egress words after a run stopped in walk 1 do not follow the schedule
half bits 6, 7    33 and 27 egress words after a run stopped in walk 1 do not follow it
half bits 8, 9    33 and 27 egress words after a run stopped in walk 2 do not follow it
================= =======================================================================

``make schedule-mutants-self-test LEVEL=oen_bist_groups`` (3 min 25 s) took the two stopped-run
checks out of a copy of the bench and saw the group bit 0 mutant survive, as it must.

DRC draws. The drc check runs the kit's deck on 100 of the die's 496 windows. More draws ran on the
release clone's ECO layout during and after the release run, with ``signoff run
signoff/oen_bist_groups.toml --only drc --seed N -j 2 --out build/eco/bist_groups/signoff/drc-seedN``
(each held about 5 GB):

======== ======== ======== =============== ====================== ================================
Draw     Verdict  Time     New windows     Markers in rules that  Where
                                           stock blocks break
======== ======== ======== =============== ====================== ================================
default  PASS     (in run) 100             165,287 in 15 rules    release run
seed 2   PASS     1,366 s  71              166,739                ``runs/029``, same DEF
seed 3   PASS     1,001 s  43              161,688                ``runs/029``, same DEF
seed 4   PASS     1,929 s  31              165,834 in 13 rules    release clone
seed 5   PASS     1,936 s  21              162,927 in 14 rules    release clone
seed 6   PASS     2,028 s  16              165,473 in 15 rules    release clone
seed 7   PASS     2,051 s  14              166,113 in 14 rules    release clone
seed 8   PASS     1,983 s  17              159,311 in 14 rules    release clone
======== ======== ======== =============== ====================== ================================

No draw found a marker in a rule that stock blocks keep. ``scripts/drc_windows.py`` counts 313
distinct windows of 496 (63.1%) in the eight draws; each draw from the fifth on added fewer than
25 new windows, so more draws approach the whole die only slowly, and 183 windows were never
checked. Seeds 2 and 3 ran on the main working copy's ECO layout, whose DEF equals the release
clone's byte for byte; a record-by-record comparison of the two GDS files finds only the date
records of the library and of its 294 structures different.
