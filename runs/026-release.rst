Release run from a fresh clone: SIGNOFF PASS
============================================

Release 1.0 was made from a fresh clone of commit 28dc7f5, whose layout is that of commit 806f9f8
(``runs/023-electrical-r24.rst``), with an empty build folder and the specification's locked limits
beside it, on a machine that had none of the earlier builds::

    git clone <main> main; ln -s <empty cache folder> main/build
    cd main && make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=6

``make signoff`` builds everything from the sources, runs the whole sign-off once with the release
bars, and then the project's own scripts. Beside it ran continuous integration on another fresh
clone of the same commit (08:50 to 09:02, ``runs/027-ci.rst``) and, once the sign-off had ended, two
more drc draws on the release clone's layout (11:00 to 11:18).

================================= =========== =========== ==========================================
Step                              Start       Duration    Result
================================= =========== =========== ==========================================
synthesis                         08:38:01    28 s        105,692 cells
flow, floorplan to GDS            08:38:29    8 min 0 s   0 router markers; setup +36.2 ps, hold
                                                          +14.8 ps on the flow's extraction
``signoff run ... --release -j 6`` 08:46:29   2 h 8 min   SIGNOFF PASS: 30 passed
own scripts                       10:54:46    1 h 39 min  all pass, see below
================================= =========== =========== ==========================================

Verdicts
--------

::

    SIGNOFF PASS oen: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  lock, rebuilt (3 of 3), design, size (105,692 cells), structure (3 listed latches),
          placement (48.8% utilization), equiv, grid, rtl, crossings (205), bench (17 of 17),
          coverage (100% of lines, 99.29% of branches), macros, gatesim (24 of 24), lvs,
          drc (100 of 496 windows), power (96.05 mW at TT), mutants (30 of 30, 20 of 20),
          ir (1.36% VDD, 1.72% VSS), electrical (25 of 25), parasitics, slack (84 of 84),
          corners, exceptions (23), constrained, clocks (44 of 44), sdc (40 of 40),
          routing (0 violations), goals (6 of 6), record (21 of 21)

``signoff/pending`` is empty. The record check passes on all 21 figures: the partial runs with
``--record`` after ``runs/024-release.rst`` wrote this layout's figures but for the wire length,
which stays from ``runs/021-whole-signoff.rst`` (1,072,728 um recorded, 1,081,337 um measured,
within its 2%).

Every figure of the run's report equals that of ``runs/024-release.rst``: the flow is pinned to a
thread count and rebuilds the same layout.

Notes the command gives with a passing check, kept here as limits of what it shows:

- rtl: not a full proof, since 67 of the 50,129 compare points (``u_ingress.e_last_count`` and
  others) rest on 20,000 random cycles. The project's own equivalence run of the placed netlist
  against the RTL (``make equiv``) ends EQUIVALENT with exit 0 in continuous integration.
- equiv and rtl compare with ``scan_en`` and ``test_mode`` at 0 and leave the 16 scan outputs out.
  Scan and BIST are shown by the netlist simulations below.
- crossings: the shift mode was not searched, ``trst_n`` is listed with a reason and not verified,
  and Gray coding, pulse widths and the data's stability are left to the bench.
- power and ir: activity from a run without cell delays, so glitch power is left out, and the
  macros' power is what Liberty and the configuration state. The drop is static.
- slack: paths through the macros rest on typical-corner views.
- lvs: the kit has no LVS deck, so the GDS's metal and vias were traced to the cells' pins and no
  device was extracted.
- routing: nets with a non-default rule were held to the LEF's spacing.

Timing
------

Worst slack in ps of each mode and corner (the command's extraction):

======== ======= ======= =======
mode     corner  setup   hold
======== ======= ======= =======
func     SS      +45.3   +34.0
func     TT      +189.5  +22.3
func     FF      +260.2  +14.4
shift    SS      +828.2  +34.0
shift    TT      +886.2  +22.3
shift    FF      +920.7  +14.4
capture  SS      +45.1   +34.0
capture  TT      +189.4  +22.3
capture  FF      +260.9  +14.4
mbist    SS      +45.3   +34.0
mbist    TT      +189.5  +22.3
mbist    FF      +260.2  +14.4
======== ======= ======= =======

The worst five paths of each mode are those listed in ``runs/024-release.rst``. Clocks: latency
299.3 ps at SS, skew 24.5 ps, port registers within 15.4 ps, worst clock slew 31.9 ps at TT.
Power 96.05 mW at TT on the bench's power window; static drop 1.36% VDD and 1.72% VSS (12.0 mV).
Wire length 1,081,337 um with 1,456,467 vias on M2 to M7, 0 router violations.

DRC samples
-----------

The drc check runs the kit's deck on 100 of the die's 496 windows. Two more draws ran on the
release clone's layout with ``signoff run signoff/oen.toml --only drc --seed N --out
build/signoff/drc-seedN``:

======== ======= ======== ======== ============================================
Draw     Windows Verdict  Time     Markers in rules that stock blocks break
======== ======= ======== ======== ============================================
default  100     PASS     (in run) 165,225 in 15 rules
seed 2   100     PASS     1,065 s  166,672 in 13 rules
seed 3   100     PASS     1,059 s  161,647 in 14 rules
======== ======= ======== ======== ============================================

No draw found a marker in a rule that stock blocks keep. The three draws cover at most 300 of the
496 windows; their overlap was not counted, so at least 196 windows were never checked.

Own scripts of the release run
------------------------------

``make signoff`` then ran the own scripts on the release clone's routed netlist, from 10:55 to
12:34, and all passed. ``make signoff`` exited with status 0 after 3 hours 56 minutes.

=================================== ==========================================================
Script                              Result
=================================== ==========================================================
``make vt-share``                   pass: SLVT 3.72% (4,414 of 118,681 cells); its self-test
                                    caught a design all in SLVT
``make scan-sim``                   pass: zero delay, SDF at SS and at FF, each at clk lags 0,
                                    +1.5 and -1.5 ns; 17,529 strobes a run; capture of 16,951
                                    flops, 1,426 changed, none unknown, none differing from the
                                    zero-delay netlist; no timing check violation
``make bist-sim``                   pass: zero delay, SDF at SS and at FF; IDCODE 10E4E001;
                                    done 5,650 clk cycles after the start bit; groups at clk
                                    cycles 4 to 2,563 and 2,564 to 5,123; no fail bit
``make reset-sim``                  pass: no control output unknown in 1,000 cycles after reset
``make ir-bist``                    TT: group 1 1.96% VDD, 1.23% VSS at 91.7 mW; group 2 (4 to 8)
                                    1.36%, 2.09% at 91.8 mW; (4, 5, 9) 1.36%, 1.24% at 83.6 mW.
                                    FF: 1.63%, 1.03%; 1.14%, 1.73%; 1.14%, 1.03%. All under 2.4%
``make ir-workload``                power case 1.31% VDD, 1.70% VSS at 98.6 mW (TT), 1.09%,
                                    1.42% at 108.0 mW (FF); workload 1.31%, 1.71% at 97.2 mW
                                    (TT), 1.09%, 1.44% at 106.0 mW (FF)
``make clocks``                     routed, SS: clk 308.1 to 335.0 ps, skew 27.0 ps, port
                                    registers within 17.2 ps of the mean; worst clock slew at TT
                                    32.5 ps on 17,018 register and macro clock pins (35.1 ps
                                    after the tree, 39.1 ps at global route), none over 60 ps
``make floorplan-check``            pass, 13 of 13 damaged inputs caught
=================================== ==========================================================

Every figure equals that of the own scripts in ``runs/024-release.rst``.

``make signoff`` does not run the netlist simulations' self-tests. They ran afterwards in the release
clone, on the same routed netlist and SDF, from 13:04 to 13:08, and all passed: ``make
scan-sim-self-test`` (damaged chain descriptions, a chain length, a swap, a lockup latch replaced
by a buffer and the verdict script's damaged logs each fail as they must), ``make
bist-sim-self-test`` (a stuck bit in each of the ten macro models shows exactly its fail bit through
the TAP, and in macro 7 also with SDF at SS) and ``make reset-sim-self-test`` (a floating
``cfg_rst_n`` leaves ``cfg_ack`` and ``cfg_err`` unknown).

The main working copy's build of commit 28dc7f5, made on the same machine, has a synthesized
netlist, routed DEF and routed netlist equal to the release clone's byte for byte.

Hand-off views
--------------

``make views`` and ``make views-excerpt`` ran on the main working copy's build of the same layout
from 12:08 to 13:16. Every view was written: the GDS, the routed database, the DEF, the netlist with
and without supplies, the LEF abstract, Liberty at SS and FF, the SPEF, the SDC of each mode and
the timing reports of every mode, and the views' check test caught a report with an ingress budget
of 350 ps. The excerpt step then failed on this clean build (``views_excerpt: no IR report
build/flow/ir/power.txt``): it read the drop reports from the top of the drop folder, while the drop
scripts have written one folder a corner since commit e0db0bf. The excerpt committed before had
been made on a build that still held the older single-corner reports, so its drop section showed
figures of the older scripts (54.1 mW at SS). Commit 44a85ba reads each corner's folder; the rerun
passed, its self-test caught 12 of 12 damaged inputs, and the excerpt's timing, clock and pin
sections are unchanged while its drop section now gives the TT and FF figures above.
