Release 1.4: two latency faults of the packer mended, laid out again
====================================================================

Release 1.3 still gave a first byte 14 edges after its header in two cases, neither of which loses
or changes data (``doc/design_review.rst``, R40 and R41). Both lie in the aligner
(``rtl/oen_packer_aligner.sv``), and release 1.4 mends them there, in the sources, and lays the block
out again with the flow as the one level ``oen``. The admission rule in ``rtl/oen_ingress.sv`` is
unchanged apart from comments.

RTL
---

R40. Header-only orders of three or four strings take three aligner steps (one slot step, two
string steps). After a MAC pause the aligner reaches them faster than the pool reads their
strings, so each final step found the next order not ready and flushed its partial last beat, while
the egress still held the backlog of the pause. The admission rule counts such messages at their
length, so each flush put one uncounted beat ahead of the records taken after the pause. Counting
every message of three steps 31 bytes longer, as release 1.3 does for one and two steps, removed the
failures but slowed "header alone, four strings of 32 bytes" to 7.61 cycles a record against the
plan's 7.48, so it was not taken. A first version of this release held the final step itself while
the egress kept two beats queued. With it two existing parts no longer reached the state they were
written for, because the ingress took fewer headers during a MAC pause. A held final step also
keeps the message's string set from the pool, which is the likely cause (not traced). It was
dropped before the new parts existed. The taken version lets the final
step go and keeps the partial beat open instead (``tail_open``): while two beats wait ahead of it
(two in the window, one in the window and one queued in the egress, or two queued in the egress,
``egress_level > 2``) it gets no ``tlast``, and a next message that becomes ready meanwhile goes on
in it. Once fewer beats wait, it is closed with ``tlast`` and reaches the output register at the
edge at which an immediate flush would have brought it. A message loaded for the continuing
position whose beat is closed has its place worked out again, as after a flush.

R41. A final step whose next message was ready but not yet placed (``cont_placed`` low, one cycle
after ``head_ready``) waited that cycle, which R24's fix had added. With one beat in the window and
none queued in the egress, the window ran empty and the MAC got no beat at one edge. The final step
now goes on without loading the next message, which is loaded in the next cycle with its place
worked out for the position the final step left. It steps in the same cycle as before, and the
continuing load assertion of R24 still holds, since no message is loaded at a final step without
its place. The self-test of ``make bench-checks`` now takes this rule back in the ``load`` term.

Rates of the plan's table, measured on the RTL of release 1.3 and of release 1.4 with a scratch
part of the bench that sends 250 records of each kind (not committed):

============================================ ============== ==============
Traffic                                      release 1.3    release 1.4
============================================ ============== ==============
throughput workload                          12.341         12.341
nine beats, one 8-byte field a body beat     9.000          9.000
power case                                   4.000          4.000
header alone, four strings of 32 bytes       7.486          7.486
header alone, four strings of 6 bytes        5.992          5.992
============================================ ============== ==============

Bench
-----

Two parts, written from the interface specification, run inside existing runs:

=================== ================================================================ ===========
Part (run)          Release 1.3 (commit 882b5c6)                                     Release 1.4
=================== ================================================================ ===========
string_flush        record 216: first byte sampled 14 edges after its header         BENCH PASS
(pause)             (header at edge 1295, after MAC pause 5 of 34 cycles)
long_gap            record 5: first byte sampled 14 edges after its header, a        BENCH PASS
(latency)           7-byte order behind a 288-byte one on an idle encoder
=================== ================================================================ ===========

``string_flush`` sends 100 MAC pauses, three in four of 30 to 50 cycles, because on release 1.3 a
latency of 14 came only after such pauses and after about one pause in twenty; with pauses drawn
evenly from 30 to 200 cycles one stream in four of 72,000 cycles passed. ``long_gap``'s lane sweep
(the pair behind orders that put the 288-byte message in each of the 32 lanes) gave no latency over
13 on release 1.3, so only its idle pairs and random stretch are shown to catch R41.

With release 1.4 the messages behind a MAC pause pack back to back, so the egress fills more
slowly. The body buffer case of ``pause`` (27 orders of 139 bytes) no longer filled egress and
window, and ``commit_backlog`` (pause of 480 cycles) saw the ingress take headers until 74 cycles
before the pause ended. Their stimulus was lengthened to 31 orders and 540 cycles, which reach the
states their comments give (egress level 131, ring full, eight body beats buffered; 134 cycles of
pause left), with their checks unchanged.

Every run of the bench passed in the simulator on release 1.4 (workload, latency, power, random,
strings, pause, config, malformed, registers, reset_core, reset_cfg, tap).

Flow
----

``make final`` and ``make gds`` at 8 threads took about 4 minutes on this machine: 46.4% at the
floorplan and 47.91% placed (46 +- 2 allowed), 16,971 flops in 16 chains of 1,060 to 1,062 flops
with 2 lockup latches, global route 2 tracks of overflow on 2 gcell edges, 0 router markers, extracted setup +48.8 ps and hold +15.0 ps in func
(release 1.3: +28.9 and +15.0 ps). Synthesis gave 105,401 cells, 17,021 of them registers; the
routed block has 119,048 cells besides fillers and taps, 4.16% of them SLVT.

Own scripts
-----------

``make signoff`` ran the own scripts beside the sign-off command (``OWN_JOBS=3``) on this layout,
and every one passed: ``vt-share`` 4.16% SLVT (4,951 of 119,048 cells); ``scan-sim`` shift at three
clock phasings and one capture at zero delay and with SDF at SS and FF, 16,971 flops, 0 differ, no
timing check violation; ``bist-sim`` IDCODE 10E4E001, walk 1 at clk cycles 4 to 2,563 and walk 2
at 2,564 to 5,123, each macro in its group and half, no fail bit, at zero delay and with SDF at SS
and FF; ``reset-sim``; ``clocks`` clk 317.1 to 334.9 ps at SS, skew 17.8 ps, port registers within
9.4 ps of the mean, worst clock slew 34.2 ps at TT; ``floorplan-check`` 7 of 7 with every damaged
input caught; ``equiv-routed`` equivalent. The drop, worst of each rail:

======================= ================ ================ ================
Case                    SS VDD / VSS     TT VDD / VSS     FF VDD / VSS
======================= ================ ================ ================
power case              1.84% / 2.16%    1.50% / 1.78%    1.25% / 1.50%
throughput workload     1.83% / 2.18%    1.49% / 1.79%    1.24% / 1.52%
BIST 1, lower half      1.64% / 2.38%    1.34% / 1.94%    1.12% / 1.63%
BIST 1, upper half      1.73% / 1.64%    1.42% / 1.35%    1.19% / 1.13%
BIST 2, lower half      2.14% / 1.90%    1.74% / 1.55%    1.45% / 1.29%
BIST 2, upper half      2.14% / 1.68%    1.74% / 1.37%    1.45% / 1.15%
======================= ================ ================ ================

The power case draws 92.4, 98.6 and 108.2 mW at SS, TT and FF, each BIST set 83.8, 89.3 and 97.0
mW. The BIST figures rest on the macros' typical-only views and are estimates.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10 OWN_JOBS=3`` ran from 17:56 on commit 63714fd,
in a build folder that this session had filled from empty (synthesis, ``make final``, ``make gds``
from the committed sources; the comment-only commits after the layout left the netlist and every
stage unchanged). Later commits changed the bench, documents and records while the command ran,
after its bench, coverage, mutants and gatesim checks had read the tree. Checks reported::

    PASS  lock, rebuilt (3 of 3), size, design (14 of 14), structure (7 of 7), lvs (7 of 7)
          2,304 s, equiv (6 of 6) 2,367 s, bench (17 of 17) 3,364 s, coverage (3 of 3),
          crossings (14 of 14), grid (7 of 7), rtl (7 of 7), drc (3 of 3), mutants (30 of 30,
          20 of 20), placement (4 of 4), macros (11 of 11), power (5 of 5), parasitics (3 of 3),
          electrical (25 of 25), slack (84 of 84), corners (17 of 17), ir (1.50% VDD, 1.78% VSS
          at TT) 5,734 s, routing (5 of 5) 8,090 s, exceptions (3 of 3) 9,099 s, clocks (44 of 44),
          constrained (33 of 33), sdc (40 of 40) 9,103 s, goals (6 of 6)
    N/A   frozen, antenna, levels, faults, record (19 figures written to runs/signoff.csv)
    FAIL  gatesim      23 of 24 items passed, 4751 s
            fail final/test=tap: fails from seed1, seed2, seed3, ones: BENCH FAIL tap: register
            access to 09 never answered (clk edge 48550, 48550230)
    SIGNOFF FAIL oen (not signed off): 28 passed; failed: gatesim; not applicable: frozen,
          antenna, levels, faults, record

The command ended at 20:28:27, 2 h 32 min after it started, against more than 4 h without a verdict
for release 1.3 on the machine of that session. The constraint audits that had not ended then took
about 1 h here, after the parasitics. Coverage 100% of lines and 99.59% of branches, mutants 30 of
30 and 20 of 20, 105,391 cells at the size check (the synthesis log gives 105,401).

The sign-off's own timing (``timing/MODE/CORNER/sta.tsv``): setup WNS at SS +55.6 ps in func,
capture and mbist, +821.2 ps in shift; hold WNS at FF +14.7 ps and at SS +35.4 ps in every mode.

gatesim. The ``tap`` run passed on the RTL and the synthesized netlist and stopped on the routed
one at the TPL_FETCH that follows its ``test_mode`` step. That step toggles ``scan_en`` twenty times
with ``test_mode`` high, which on the routed netlist shifts the scan chains, and then resets only the
core. The chains hold the ``cfg_clk`` flops too, so the register port was left in a shifted state,
which no core reset clears (which flops held what was not traced). Runs of the sign-off's own build of the routed netlist, copied with a bench
changed by plusargs:

================================================= ============================
Bench, routed netlist, seed 1                     Result
================================================= ============================
as committed at 63714fd                           register access to 09 never answered
without the ``scan_en`` toggling                  BENCH PASS
with a register port reset after the core reset   BENCH PASS (seeds 1 to 3 and all ones)
================================================= ============================

Release 1.3's layout passed the same run, its chains giving a harmless shifted state. The interface
and test documents now say that scan shift loads the flops of both domains and that ``rst_n`` and
``cfg_rst_n`` must both be applied after it (commit 75b1ad5), and the bench resets the register port
after that step (commit 476838b). The same build with the bench of commit 476838b passed the
``tap`` run from seeds 1 to 3 and from all ones. The fault lies in the bench's stimulus, not in the
design, whose RTL and layout are unchanged.

The sign-off's gatesim check alone, on the same layout and the tree of commit f401934
(``signoff run signoff/oen.toml --only gatesim -j 10``, with the row above in ``signoff/pending``),
then passed every netlist run and failed only on the pending row itself, which was removed::

    FAIL  gatesim      24 of 25 items passed, 2191 s
            fail pending/final/test=tap: nothing fails under the pending row
            oen:gatesim:final/test=tap: remove the row

No whole sign-off has run with the mended bench, so release 1.4 is not signed off.

``make bench-checks`` on release 1.4's RTL and the bench of commit 02e4eb6 passed its twelve runs
with no assertion firing. ``make bench-checks-self-test`` saw the body slot assertion fire 1,335
times in ``pause`` with the R22 fix taken back, and the continuing load assertion 540 times in
``strings`` with the continuation rule taken back in the load term.

CI
--

``.ci/run`` on a fresh clone of commit 3e527d3 with an empty HOME, at nice 19 beside a sign-off run,
passed in 2,265 s: bench 17 of 17 (1,873 s, most of it the compile), mutants 30 of 30 and 20 of 20,
coverage 100% of lines and 99.59% of branches, the flow to placement, equivalence of the placed
netlist, the early sign-off and the floorplan rules.
