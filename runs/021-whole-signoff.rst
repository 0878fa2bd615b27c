Whole sign-off run of the layout with the body slot fix, macro clock sinks and leaf-ordered chains
==================================================================================================

``signoff run signoff/oen.toml -j 6 --record`` ran on the layout that the flow builds from commit
51252f4. Three changes since ``runs/016-whole-signoff.rst`` reach the layout:

- The RTL change of review row R22 (commit 27de710): a body buffer slot's clock gate also needs
  ``body_free`` not zero. Synthesis gave 105,651 cells (104,913 before).
- The macros' clock pins stay on the clock during the tree step and each gets a leaf of its own
  (``runs/018-macro-clock-sinks.rst``).
- The chains are ordered by clock leaf after the tree (``runs/019-scan-order.rst``), which took
  3,945 buffers and inverters of the old order out before the shift hold repair.

The run was started three times. The first, at 20:40, lost its power check's activity build when
the machine's disk filled with old build folders, and was stopped. The second, at 21:10, was stopped
by the kernel for want of memory after 78 minutes (``Out of memory: Killed process (python3)``, 10.6
GB resident) while the project's own drop analyses and two more drc draws ran beside it. Neither is
counted. The third, recorded here, started at 23:26 on the same build with one own drop analysis
beside it, and ended after 2 hours 10 minutes. Before it the flow's own extraction read +21.2 ps of
setup at SS and +15.1 ps of hold at FF after ``9_eco``.

Verdicts
--------

::

    SIGNOFF FAIL oen (not signed off): 28 passed; failed: electrical;
        not applicable: frozen, antenna, levels, faults, record
    PASS  lock, rebuilt (3 of 3), size, structure (4 listed latches), design, equiv, placement,
          rtl, bench (17 of 17), coverage (100% of lines, 99.29% of branches), crossings, grid,
          gatesim (24 of 24), drc (3 of 3, 100 of 496 windows), mutants (100%, 100%), lvs, macros,
          parasitics, slack (84 of 84), corners (17 of 17), power (96.5 mW at TT), ir, exceptions,
          constrained, clocks (44 of 44), sdc (40 of 40), routing (5 of 5), goals (6 of 6)
    FAIL  electrical   20 of 25 items passed
            fail slew/func/SS: 6 pins over; worst u_offset_engine.out_index[2]$_DFF_P_/SI 0.4314 ns
                (at most 0.32), _111853_/B 0.4239 ns (at most 0.32); the same in shift, capture, mbist
            fail port_buffers: 1 ports meet logic with no buffer or pad between: cfg_rst_n

The clocks check, which failed in ``runs/016`` on clock slew at TT, passes. The record was written
to ``runs/signoff.csv`` (19 figures: setup slack 0.044 ns, hold slack 0.0149 ns, 96.517 mW,
1.0564e+05 synthesized cells, die aspect 2).

Electrical is the one failure, in two classes, both new with this layout and not yet fixed:

- Slew at SS over 320 ps on six pins. The worst is the scan input of a flop of the offset engine,
  a scan link that the leaf order made longer (``runs/019`` had already seen 305.9 ps on such a
  link). No repair sizes the scan links after the order step's own ``repair_design``. The other
  pins are not yet traced.
- ``cfg_rst_n`` has no port buffer. The placement stage buffers every signal port and holds the
  buffers with dont_touch; the step that removed this one is not yet traced.

Both stand in ``signoff/pending``.

Timing
------

Worst slack in ps of each mode and corner, from the timing reports of the command's own extraction
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``); the slack check passes all 84 items:

======== ======== ======== ======== ======== ======== ========
Mode     Setup SS Setup TT Setup FF Hold SS  Hold TT  Hold FF
======== ======== ======== ======== ======== ======== ========
func     +44.0    +202.2   +271.3   +35.3    +24.0    +14.9
capture  +44.0    +202.4   +271.0   +35.3    +24.0    +14.9
mbist    +44.0    +202.2   +271.3   +35.3    +24.0    +14.9
shift    +820.0   +882.9   +917.7   +35.3    +24.0    +14.9
======== ======== ======== ======== ======== ======== ========

Setup at SS rose from +33.1 ps (``runs/016``) and +14.6 ps (``runs/017``) to +44.0 ps. The
cause of the earlier loss (``runs/019``) was the shift hold repair padding the register port's
crossing into ``clk`` behind the multiplexer that the core state's path shares. With the macro
clock pins balanced in the tree and the chains ordered by leaf, the tree step's hold repair and
the later ones leave that path at +48.4 ps, and it is no longer the worst.

Worst five paths of each mode from the same reports of the second run, with the flow stage that
last sized their logic (the third run gave the same worst slacks):

================ ====== ============================================= ============================= ==============================================
Mode, check      Slack  Start                                         End                           Stage
================ ====== ============================================= ============================= ==============================================
func setup SS    +44.0  u_offset_engine.out_end[285]                  u_compactor.setup_rotate[126] synthesis; repair at 7_groute and 9_eco
func setup SS    +48.4  u_regs.core_state[2]                          u_regs.access_value[7]        shift hold repair (6_test_hold, 7_groute_test)
func setup SS    +48.7  u_offset_engine.out_end[285]                  u_compactor.setup_rotate[129] synthesis; repair at 7_groute and 9_eco
func setup SS    +49.5  u_offset_engine.out_end[140]                  u_compactor.setup_rotate[190] synthesis; repair at 7_groute and 9_eco
func setup SS    +50.2  u_aligner.next_lane[0]                        u_aligner.end_beat[1]         synthesis; repair at 7_groute and 9_eco
func hold FF     +14.9  u_aligner.cur_offset[28]                      u_aligner.cur_offset[2]       hold repair at 6_cts and 7_groute
func hold FF     +14.9  u_ingress.e_released[1]                       u_ingress.e_released[0]       hold repair at 6_cts and 7_groute
func hold FF     +15.0  u_ingress.open_end_bytes[0]                   u_ingress.e_ended[0]          hold repair at 6_cts and 7_groute
func hold FF     +15.1  u_ingress.in_data[40]                         u_ingress.in_data[41]         hold repair at 6_cts and 7_groute
func hold FF     +15.2  u_ingress.open_keep[7]                        u_ingress.open_keep[5]        hold repair at 6_cts and 7_groute
capture setup SS +44.0  u_offset_engine.out_end[285]                  u_compactor.setup_rotate[126] synthesis; repair at 7_groute and 9_eco
capture setup SS +45.8  u_string_pool.g_bank[0].u_ram.observe_data[5] u_mbist.mismatch[2]           synthesis; repair at 7_groute
capture setup SS +48.4  u_regs.core_state[2]                          u_regs.access_value[7]        shift hold repair (6_test_hold, 7_groute_test)
capture setup SS +48.7  u_offset_engine.out_end[285]                  u_compactor.setup_rotate[129] synthesis; repair at 7_groute and 9_eco
capture setup SS +49.5  u_offset_engine.out_end[140]                  u_compactor.setup_rotate[190] synthesis; repair at 7_groute and 9_eco
capture hold FF  +14.9  u_aligner.cur_offset[28]                      u_aligner.cur_offset[2]       hold repair at 6_cts and 7_groute
capture hold FF  +14.9  u_ingress.e_released[1]                       u_ingress.e_released[0]       hold repair at 6_cts and 7_groute
capture hold FF  +15.0  u_ingress.open_end_bytes[0]                   u_ingress.e_ended[0]          hold repair at 6_cts and 7_groute
capture hold FF  +15.1  u_ingress.in_data[40]                         u_ingress.in_data[41]         hold repair at 6_cts and 7_groute
capture hold FF  +15.2  u_ingress.open_keep[7]                        u_ingress.open_keep[5]        hold repair at 6_cts and 7_groute
mbist setup SS   +44.0  u_offset_engine.out_end[285]                  u_compactor.setup_rotate[126] synthesis; repair at 7_groute and 9_eco
mbist setup SS   +48.4  u_regs.core_state[2]                          u_regs.access_value[7]        shift hold repair (6_test_hold, 7_groute_test)
mbist setup SS   +48.7  u_offset_engine.out_end[285]                  u_compactor.setup_rotate[129] synthesis; repair at 7_groute and 9_eco
mbist setup SS   +49.5  u_offset_engine.out_end[140]                  u_compactor.setup_rotate[190] synthesis; repair at 7_groute and 9_eco
mbist setup SS   +50.2  u_aligner.next_lane[0]                        u_aligner.end_beat[1]         synthesis; repair at 7_groute and 9_eco
mbist hold FF    +14.9  u_aligner.cur_offset[28]                      u_aligner.cur_offset[2]       hold repair at 6_cts and 7_groute
mbist hold FF    +14.9  u_ingress.e_released[1]                       u_ingress.e_released[0]       hold repair at 6_cts and 7_groute
mbist hold FF    +15.0  u_ingress.open_end_bytes[0]                   u_ingress.e_ended[0]          hold repair at 6_cts and 7_groute
mbist hold FF    +15.1  u_ingress.in_data[40]                         u_ingress.in_data[41]         hold repair at 6_cts and 7_groute
mbist hold FF    +15.2  u_ingress.open_keep[7]                        u_ingress.open_keep[5]        hold repair at 6_cts and 7_groute
shift setup SS   +820.0 u_mbist.fail[4]                               u_tap.dr_shift[5]             synthesis; TAP capture of the BIST result
shift setup SS   +825.3 u_mbist.fail[8]                               u_tap.dr_shift[9]             synthesis; TAP capture of the BIST result
shift setup SS   +825.7 u_mbist.fail[3]                               u_tap.dr_shift[4]             synthesis; TAP capture of the BIST result
shift setup SS   +826.5 u_mbist.fail[1]                               u_tap.dr_shift[2]             synthesis; TAP capture of the BIST result
shift setup SS   +826.5 u_mbist.fail[6]                               u_tap.dr_shift[7]             synthesis; TAP capture of the BIST result
shift hold FF    +14.9  u_aligner.cur_offset[28]                      u_aligner.cur_offset[2]       hold repair at 6_cts and 7_groute
shift hold FF    +14.9  u_ingress.e_released[1]                       u_ingress.e_released[0]       hold repair at 6_cts and 7_groute
shift hold FF    +15.0  u_ingress.open_end_bytes[0]                   u_ingress.e_ended[0]          hold repair at 6_cts and 7_groute
shift hold FF    +15.1  u_ingress.in_data[40]                         u_ingress.in_data[41]         hold repair at 6_cts and 7_groute
shift hold FF    +15.2  u_ingress.open_keep[7]                        u_ingress.open_keep[5]        hold repair at 6_cts and 7_groute
================ ====== ============================================= ============================= ==============================================

The register port's path is the second worst. The hold paths at FF are the tree's own: registers
within one unit on neighbouring leaves, each repaired to the 15 ps margin that the flow keeps.

Hold buffers by stage: 4,300 at ``6_cts``, 26 at ``6_scan_order``, 1,269 at ``6_test_hold``
(shift), 445 at ``7_groute``, 841 at ``7_groute_test`` (shift) and 174 at ``9_eco``. The layout
of ``runs/018`` (macro clock sinks, chains in their old order) took 4,318 at ``6_cts``, 1,201 at
``6_test_hold``, 2,339 at ``7_groute``, 1,225 at ``7_groute_test`` and 1,419 at ``9_eco``.

DRC samples
-----------

The drc check runs the deck on 100 of the die's 496 windows. Two more draws ran with
``--only drc --seed 2`` and ``--seed 3``, each with its own ``--out``:

======== ======= ======== ==========================================
Draw     Windows Verdict  Markers in rules that stock blocks break
======== ======= ======== ==========================================
default  100     PASS     161,618 in 16 rules
seed 2   100     PASS     163,080 in 16 rules
seed 3   100     PASS     159,578 in 15 rules
======== ======= ======== ==========================================

The three draws cover up to 300 windows; their overlap was not counted.

Own scripts on the same layout
------------------------------

=================================== ==========================================================
Script                              Result
=================================== ==========================================================
``make scan-sim``                   pass: zero delay, SDF at SS and at FF, each at clk lags 0,
                                    +1.5 and -1.5 ns; 17,529 strobes a run; capture of 16,951
                                    flops, 2,034 changed, none unknown, none differing from
                                    the zero-delay netlist; no timing check violation
``make bist-sim``                   pass: zero delay, SDF at SS and at FF; IDCODE 10E4E001;
                                    done 5,650 clk cycles after the start bit; groups at clk
                                    cycles 4 to 2,563 and 2,564 to 5,123; no fail bit
``make reset-sim``                  pass: seven control outputs known for 1,000 cycles
self-tests of the three             pass: each damaged input fails as it must, a stuck bit in
                                    each macro model shows exactly its fail bit
``make clocks``                     clk 318.3 to 341.2 ps, skew 22.9 ps at SS; port registers
                                    within 13.6 ps of the mean; macro clock pins 323.4 to
                                    331.8 ps; worst clock slew at TT 28.3 ps, none over 60 ps
``make ir-bist``, ``ir-workload``   scripts of ``runs/022``, run after the stop: power case
                                    1.32% VDD, 1.71% VSS at 99.1 mW (TT), 1.09%, 1.43% at
                                    109.0 mW (FF); workload 1.31%, 1.72% (TT); BIST group 1
                                    1.96%, 1.24%; group 2 1.36%, 2.09% (TT); all under 2.4%
``make vt-share``                   SLVT 4.85% (5,776 of 119,171 cells)
``make floorplan-check``            pass, 13 of 13 damaged inputs caught
``make bench-checks``               fails: the continuing load assertion of R24 fires in 7 of
                                    12 runs; the body slot assertion of R22 holds in all
=================================== ==========================================================

What is open
------------

- The two electrical classes above.
- The continuing load assertion of review row R24 (``make bench-checks``).

