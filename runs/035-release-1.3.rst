Release 1.3: admission counts and template commits mended, laid out again
========================================================================

Release 1.2 still gave a first byte 14 to 16 edges after its header after a MAC pause, from two
faults of the admission in ``rtl/oen_ingress.sv``, and a template commit could change or drop
records accepted before its request (``doc/design_review.rst``, R37 to R39). Release 1.3 mends the
three in the sources and lays the block out again with the flow, as the one level ``oen``. Release
1.2's layout was never signed off, since its whole sign-off run had not ended (``runs/033``).

RTL
---

R37. While a header sits in the input register, ``stored_index`` is the queue entry being
allocated, whose sized flag and length still belong to its previous record and clear only at that
edge. ``open_end_bytes`` read them, so an order that ended in the next beat was counted at the old
length (7 bytes for a 171-byte order) until the offset engine sized it. The register now reads the
entry only when no header is being allocated. The aligner bound and the open record's terms already
read the entry only once its header had left the input register.

R38. A message of fewer than three aligner steps can end before the next message's place is known
and flush, and the rest of its last beat leaves empty. The beat bound counted bytes only. Each such
message is now counted 31 bytes longer: from its header's string mask while unsized (one slot step
assumed, which never counts it shorter than the exact figure), and from the offset engine's result
once sized (one flag a queue entry). The sample bound takes the same byte counts. A first version
kept a padded length of 10 bits a queue entry and summed the allowance into the ending order's bound:

====================================================== ========== ============== ===========
Version                                                synth area estimate (ps)  with trees
====================================================== ========== ============== ===========
release 1.2                                            19,664.2   -49            +19
padded length a queue entry, allowance in the bound    19,681.5   -114           +10
the same, header and string bytes summed at the header 19,871.4   -59            +18
a flag a queue entry (taken)                           19,718.4   -80            +12
====================================================== ========== ============== ===========

The third version filled the placed block to 48.21% of the core after the clock tree, outside the
floorplan rule's 46 +- 2 points, and was stopped there; the flag version came to 47.95%.

R39. A commit took the template-store port in any cycle without a header read, and a header read
needs a free width entry, so a read held back behind a MAC pause got the new template. The ingress
now reports ``template_pending`` (a header in the input register or an entry behind the template
pointer), and the commit writes only when it is low. Header reads still go first, and the ingress
takes no header in the cycle after each cycle in which the commit waited.

Bench
-----

Three parts, written from the interface specification, run inside existing runs because the
sign-off bench takes at most twelve. Each alone (``+test=NAME``) on release 1.2's RTL (commit
67284aa) and on release 1.3's:

=================== ================================================================ ===========
Part (run)          Release 1.2                                                      Release 1.3
=================== ================================================================ ===========
entry_reuse         record 31: first byte sampled 15 edges after its header          BENCH PASS
(strings)           (MAC pause of 5 cycles, first header 2 edges into it)
short_flush         record 22: first byte sampled 15 edges after its header; with    BENCH PASS
(pause)             R37 alone mended in a copy, 14 in all nine pauses
commit_backlog      2 messages still expected after 2,000 cycles: the orders held    BENCH PASS
(config)            before the request were dropped under the new template
=================== ================================================================ ===========

The second half of ``short_flush`` (two-beat orders of random bitmaps through random pauses, three
streams) gave no latency over 13 on any RTL tried, including 50 streams searched on a copy with R37
alone mended, so it is in the bench but not shown to catch a fault. The ``lapping`` part left
``m_axis_tready`` at 10% when it ended, so ``load_drop`` behind it checked few latencies; it now
gives it back at 100%, and ``strings`` checks 988 latencies (769 before), all within 13. On release
1.2's RTL a two-beat order on a queue entry never used since power-up read the entry's unreset sized
flag and made ``s_axis_tready`` unknown in simulation; the R37 guard removes that read, and the new
parts load eight strings first so that they also run on release 1.2.

Every bench run passes on release 1.3 (``make bench`` under the sign-off command: bench 17 of 17 in
1,887 s, most of it the compile): workload 31.98 bytes a cycle and latency 12, the throughput
workload 32.00 bytes a cycle before and after a one-cycle MAC pause, every record of every run
within 13. Seeds 2 to 6 of ``pause`` also passed, on the first version of the R38 mend. ``make bench-checks``
passes its twelve runs with no assertion firing, and ``make bench-checks-self-test`` sees the body
slot assertion fire 1,350 times in ``pause`` with the R22 fix taken back and the continuing load
assertion 444 times with the R24 fix taken back.

Flow
----

``make final`` at 8 threads took 625 s beside the bench: 46.5% at the floorplan and 47.95% after
the clock tree (46 +- 2 allowed), 16,962 flops in 16 chains of 1,059 to 1,062 flops with 3 lockup
latches, global route 2 tracks of overflow on 2 gcell edges, 0 router markers, extracted setup
+28.9 ps and hold +15.0 ps (release 1.2: +36.8 and +14.3 ps). Synthesis gave 105,753 cells, 17,012
of them registers; the routed block has 118,360.

Own scripts
-----------

``make own-checks`` on this layout (run before the bench parts were merged, on the same RTL, flow
and layout; 5,252 s at ``-j 3``) passed every script: ``vt-share`` 5.69% SLVT (6,733 of 118,360
cells); ``scan-sim`` shift at three clock phasings and one capture at zero delay and with SDF at SS
and FF, 16,962 flops, 0 differ, no timing check violation; ``bist-sim`` IDCODE 10E4E001, walk 1 at
clk cycles 4 to 2,563 and walk 2 at 2,564 to 5,123, each macro in its group and half, no fail bit,
at zero delay and with SDF at SS and FF; ``reset-sim`` no control output unknown in 1,000 cycles;
``clocks`` clk 344.2 to 361.4 ps at SS, skew 17.3 ps, port registers within 6.9 ps of the mean,
worst clock slew 34.7 ps at TT; ``floorplan-check`` 7 of 7 with every damaged input caught;
``equiv-routed`` equivalent. The drop, worst of each rail:

======================= ================ ================ ================
Case                    SS VDD / VSS     TT VDD / VSS     FF VDD / VSS
======================= ================ ================ ================
power case              1.85% / 2.16%    1.50% / 1.78%    1.26% / 1.50%
throughput workload     1.84% / 2.19%    1.50% / 1.80%    1.25% / 1.53%
BIST 1, lower half      1.65% / 2.36%    1.35% / 1.93%    1.13% / 1.61%
BIST 1, upper half      1.75% / 1.63%    1.44% / 1.33%    1.21% / 1.12%
BIST 2, lower half      2.14% / 1.89%    1.75% / 1.54%    1.46% / 1.29%
BIST 2, upper half      2.14% / 1.67%    1.75% / 1.37%    1.46% / 1.14%
======================= ================ ================ ================

The power case draws 93.0, 99.0 and 109.0 mW at SS, TT and FF, each BIST set 84.3, 89.9 and 97.8 mW.

Sign-off
--------

The whole sign-off ran with ``--record`` in the working build, on commit db22eaf with the layout
above (``make signoff-command SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8``, from 02:36:50), with the own
scripts' second pass, ``make bench-checks``, its self-test, the views and a CI clone at low priority
beside it. Later commits changed documents and records and renamed one loop variable of the bench
(commit f5dbc12), nothing that the run reads otherwise. Checks reported by 06:41, when the records were committed::

    PASS  lock, rebuilt (3 of 3), design (14 of 14), size, structure (3 latches listed),
          equiv (6 of 6) 6,647 s, bench (17 of 17) 7,796 s, lvs (7 of 7), rtl (7 of 7; 69 of
          50,179 compare points on 20,000 random cycles), coverage (3 of 3), gatesim (24 of 24),
          placement (4 of 4), drc (100 of 496 windows), crossings (14 of 14), mutants (2 of 2),
          grid (7 of 7), macros (11 of 11), power (5 of 5), parasitics (3 of 3), electrical (25 of
          25), slack (84 of 84), corners (17 of 17) 10,565 s, ir (2 of 2; 1.50% VDD, 1.78% VSS
          at TT) 13,555 s, routing (5 of 5) 14,588 s
    N/A   frozen, antenna

Still running then: the constraint audits of every
mode (``sdc``, ``constrained``, ``exceptions``; ``timing/MODE/SS/audit.tcl`` for func, capture and
shift had each run over 30 minutes), ``clocks``, ``goals`` and ``record``.
Release 1.2's run stopped at the same audits after 2 h 50 min. On this machine the bench compile
alone takes one compiler process about half an hour, and the run kept at most three jobs busy in its
last hour although it was given eight. No verdict line and no record rows exist for this run, so
``runs/signoff.csv`` still holds release 1.1's rows and release 1.3 is not signed off.

The sign-off's own timing (``timing/MODE/CORNER/sta.tsv``): setup WNS at SS +41.2 ps in func and
mbist, +35.8 ps in capture, +795.1 ps in shift; hold WNS at FF +14.9 ps and at SS +34.5 ps in every
mode.
