ECO of the BIST schedule on release 1.0's routed database
=========================================================

Release 1.0's BIST schedule misses the drop limit at SS (``runs/028-bist-drop.rst``). The ECO
changes only the controller's group and half tables, to the ``apart`` table of that record
(``MACRO_GROUP = 10'b11_0011_0010``, ``MACRO_HALF = 10'b10_1000_0000``). The frozen RTL, bench and
flow stay as they are. ``eco/bist_groups/`` holds three patches (the RTL, the netlist BIST bench's
table and windows, and the bench's TAP run), which ``make eco-sources`` applies without fuzz to a
copy under ``build/eco/bist_groups/src``. The copy is synthesized with release 1.0's settings
(``make eco-synth``, 105,594 cells), and the ECO's stages (``eco/layout.mk``) work on release 1.0's
routed database, one saved database a step. All figures below come from the build of commit
9c9490f's scripts with the patches of commit e8384ae.

Changed logic
-------------

``scripts/eco_cones.py compare`` pairs the two synthesized netlists at 35,509 points (the inputs of
registers, clock gates and macros, and the output ports), by register and port names. 22,342 cones
have the same structure, 13,161 were restructured and proved equal by ABC's ``cec``, and 6 differ,
each shown by a counterexample in 4,096 random vectors of its leaves::

    point                                         old cone  new cone
    u_mbist.issue_read[1]$_DFF_P_/D                     14        11
    u_mbist.issue_read[6]$_DFF_P_/D                     16        13
    u_mbist.issue_read[7]$_DFF_P_/D                     16        14
    u_mbist.issue_write[1]$_DFF_P_/D                    13        14
    u_mbist.issue_write[6]$_DFF_P_/D                    15        14
    u_mbist.issue_write[7]$_DFF_P_/D                    15        15
    unexpected changes 0 (expected: u_mbist.issue_*)

These are the issue registers of the three macros whose group or half changes (template store bank
1, egress banks 0 and 1). The new cones read ``group``, ``address[7]``, ``element``, ``state``,
``pair_write`` and the core reset's synchronizer, so the change is the decode of ``group`` and
``address[7]`` with the write-step and reset terms that it shares. No register is added or
renamed, so the clock tree and the chains stay as built.

Stages
------

=========== ======================================================================== ========
Stage       Summary line                                                             Time
=========== ======================================================================== ========
eco_cones   22 cells added, 0 removed, 6 register pins moved, 35 nets changed        seconds
eco_place   22 cells placed, 2,848 fillers taken out, 65 of them left out, 19 added  seconds
eco_route   0 markers, 35 nets changed, 180 rerouted, repair not needed              0.5 min
eco_final   41 cells added (19 fillers), 65 removed (65 fillers), 0 resized, 0 moved 0.3 min
GDS         ``build/eco/bist_groups/flow/final.gds``                                 3.5 min
=========== ======================================================================== ========

No old gate was left without load: each old cone still feeds an issue register that keeps its
group (macros 0, 2 to 5, 8 and 9), so the new cones duplicate part of that decode rather than
reuse it. The new cells stand beside the registers that they feed, from 51 to 106 um in x and 61 to
198 um in y, 0.08 to 0.88 um from the point that the placement step aimed at. The router moved 145
neighbouring nets besides the 35 changed ones. ``eco-layout-check`` compares the routed netlist
with the ECO's synthesized one by ABC's ``cec``: 35,493 points, 0 changed, with the scan pins left
out. The ECO's stages to the GDS, with the layout check and the timing reports, took 6 minutes.

The frozen check of sign-off counts 22 cells added, 0 removed, 0 resized, 0 moved and 199 nets
rerouted; it does not count fillers, so the 65 that the new gates replaced need no entry under
``except``. Its start is release 1.0's routed DEF, since the command's reader refuses the router's
database (``incompatible database schema revision 0.139 > 0.129``).

Timing before and after
-----------------------

The router's timer on the extracted parasitics of each layout (``make eco-timing``, setup at SS,
hold at FF, worst slack of the design and of the paths into the changed registers):

======= ================= ================= ================= =================
Mode    Setup, design     Setup, changed    Hold, design      Hold, changed
======= ================= ================= ================= =================
func    36.2 / 36.2 ps    236.1 / 142.5 ps  14.8 / 14.8 ps    103.4 / 105.3 ps
capture 36.2 / 36.2 ps    236.1 / 142.5 ps  14.8 / 14.8 ps    103.4 / 105.3 ps
mbist   36.2 / 36.2 ps    236.1 / 142.5 ps  14.8 / 14.8 ps    103.4 / 105.3 ps
shift   827.2 / 827.2 ps  9,236.1 / 9,142.5 14.8 / 14.8 ps    103.4 / 105.3 ps
======= ================= ================= ================= =================

Release 1.0 first, then the ECO. The worst five setup paths of func mode into the changed registers
after the ECO (``build/eco/bist_groups/flow/timing/eco.func.setup.rpt``)::

    u_mbist.element[0]$_DFFE_PP_ -> u_mbist.issue_read[6]$_DFF_P_   142.5 ps
    u_mbist.state[1]$_DFFE_PP_   -> u_mbist.issue_write[6]$_DFF_P_  155.6 ps
    u_mbist.element[0]$_DFFE_PP_ -> u_mbist.issue_read[7]$_DFF_P_   159.0 ps
    u_mbist.element[0]$_DFFE_PP_ -> u_mbist.issue_read[1]$_DFF_P_   189.6 ps
    u_mbist.state[1]$_DFFE_PP_   -> u_mbist.issue_write[1]$_DFF_P_  190.6 ps

and of hold at FF::

    u_mbist.address[7]$_DFFE_PP_ -> u_mbist.issue_read[6]$_DFF_P_   105.3 ps
    u_mbist.address[7]$_DFFE_PP_ -> u_mbist.issue_write[6]$_DFF_P_  107.9 ps
    u_mbist.address[7]$_DFFE_PP_ -> u_mbist.issue_write[7]$_DFF_P_  125.9 ps
    u_mbist.address[7]$_DFFE_PP_ -> u_mbist.issue_read[7]$_DFF_P_   128.4 ps
    u_mbist.group$_DFFE_PP_      -> u_mbist.issue_read[1]$_DFF_P_   144.8 ps

The paths are the same in capture and mbist, and in shift the setup slack is the func one plus the
shift period's spare. The changed paths lose 94 ps of setup, because their leaves and the issue
registers stand up to 140 um apart and the new gates are small, but keep more than 100 ps over the
block's worst path.

Sign-off
--------

``signoff run signoff/oen_bist_groups.toml --record -j 6`` on that build, started at 18:37 and ended
2 hours 1 minute later, with the ECO's own scripts beside it::

    PASS  lock, rebuilt (3 of 3), size, structure (7 of 7), design (14 of 14), equiv (6 of 6),
          frozen (6 of 6), coverage (100% of lines, 99.29% of branches), grid (7 of 7),
          bench (17 of 17), crossings (14 of 14), rtl (7 of 7), power (96.06 mW at TT),
          gatesim (24 of 24), lvs (7 of 7), macros (11 of 11), placement (4 of 4),
          drc (3 of 3, 100 of 496 windows), mutants (100%, 100%), ir (1.717% VSS, 12.0 mV),
          parasitics, electrical (25 of 25), slack (84 of 84), corners (17 of 17), clocks,
          sdc, constrained, exceptions (23), routing (0 violations), goals (6 of 6)
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS oen_bist_groups: 30 passed; not applicable: antenna, levels, faults, record

Setup at SS: func and mbist +47.0 ps, capture +45.3 ps, shift +828.2 ps (release 1.0,
``runs/026``: +45.3, +45.1, +828.2); hold +14.4 ps at FF, +22.3 ps at TT and +34.0 ps at SS in
every mode, as in release 1.0. The worst slew at SS is now at a new gate,
``eco_bist_groups_133785/A``, 300.1 ps against 320 (release 1.0: 266.4 ps at a port buffer), on
one of the long nets of the copied cones. The rtl check rests 68 of its 50,129 compare points on
random cycles (67 in release 1.0), the same ingress counters. The tree of the run's processes held
28.7 GB at its peak (15 to 25 GB for most of the run); the machine held 41.9 GB at its peak with
the drop analyses beside it.

A copy of the design description that named the frozen RTL did not fail the design check on a
damaged patched file (review row R27), so the ECO level has its own description,
``eco/bist_groups/design.json``. With a syntax error planted in the patched copy's
``oen_mbist.sv``, ``--only lock,design`` failed::

    ERROR design       11 of 12 items passed
            error ports: the RTL does not elaborate: %Error: build/eco/bist_groups/src/rtl/oen_mbist.sv:34:3:
            syntax error, unexpected assign, expecting ';'

and passed 14 of 14 once ``make eco-sources`` had restored the copy.

Own scripts on the ECO's layout
-------------------------------

==================================== ======================================================================
Target (``LEVEL=oen_bist_groups``)   Result
==================================== ======================================================================
``bist-sim``                         zero delay, SDF at SS and FF: pass, no timing check violation; each
                                     macro in its new group and half (macros 0, 2, 3 in clk cycles 4 to
                                     2,563; 6 in 4 to 2,435; 7 in 132 to 2,563; 1, 4, 5 in 2,564 to 5,123;
                                     8 in 2,564 to 4,995; 9 in 2,692 to 5,123)
``bist-sim-self-test``               a stuck bit in each macro shows exactly its fail bit (ten at zero
                                     delay, macro 7 with the SS SDF)
``scan-sim``                         shift and capture at three phasings, zero delay and SDF at SS and FF:
                                     pass, 0 flops differ
``reset-sim``, its self-test         pass; floating ``cfg_rst_n`` fails on ``cfg_ack``
``equiv-routed``                     the routed netlist equals the patched RTL (full proof)
``clocks``                           clk 308.2 to 335.3 ps, skew 27.1 ps (release 1.0: 308.1 to 335.0,
                                     27.0)
``ir-bist``, ``ir-workload``         every set and case within 2.4% at SS, TT and FF (``doc/test.rst``)
==================================== ======================================================================

The patched netlist bench fails on release 1.0's synthesized netlist (``macro 1 works in clk cycles
4 to 2563, outside walk 2``) and the frozen one on the ECO's (``macro 1 out of step with group 1``),
so each bench tells the two schedules apart. The own equivalence run first took release 1.0's
synthesis stages as hints and ended undecided after 15 minutes; with the ECO's own stages it proved
the netlist equal in about a minute, and ``make equiv-routed`` now takes the level's own.

The drop of each set on this layout equals that of the ``apart`` candidate on release 1.0's layout
to the hundredth, so the 22 new cells change nothing that the grid sees:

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

What was not checked
--------------------

The VSS margin at SS is 0.03 points, at egress bank 0 working alone, and rests on the macros'
typical-only views. The drc check passed on the sign-off run's draw and on two more
(``--only drc --seed 2`` and ``--seed 3``, 1,366 s and 1,001 s, 166,739 and 161,688 stock markers);
the three draws covered 214 distinct windows of 496 (``scripts/drc_windows.py``), the same ones
as release 1.0's draws. By the extent of each window's clipped shapes, 9 of the 22 new gates lie in
a drawn window; that estimate was not checked against the command's own window list. The bench's schedule check reads
back a sample of words after a run stopped in each walk (templates and strings at two words,
egress words 40 to 95), because the bench may not reach inside the design; only the netlist bench
counts each macro's operations, and the mutant draw held no mutant of the group table. The bench
reads its data files from the frozen ``tests/`` and not from the patched copy, which are equal
today. The dead-gate sweep and the repair and route-recovery branches of the ECO stages did not act
on this change. Release 1.0's own ``make ir-bist`` fails at SS (``runs/028``), so ``make signoff`` of
both levels reports that miss for level ``oen``. The release run of both levels
from a fresh clone has not been made.
