Release run from a fresh clone: 29 checks pass, the record check fails
=====================================================================

The release of the layout of commit 806f9f8 (``runs/023-electrical-r24.rst``) was made from a fresh
clone of commit 438867b, whose build inputs equal those of 806f9f8 (the commits between them change
only ``signoff/pending``, the bench checks' self-test, records and documents), with an empty build
folder and the specification's locked limits beside it::

    git clone <main> main; ln -s <empty cache folder> main/build
    cd main && make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=6

``make signoff`` builds everything from the sources, runs the whole sign-off once, here with the
release bars, and then the project's own scripts. Beside it ran, in the main working copy and on
its build of the same layout, the equivalence check and early sign-off of the placed netlist (03:19
to 03:28) and ``make views`` with its drop analyses (03:28 to 04:38); from 05:33, while the own
scripts ran, the partial run described under "The record" below.

================================= =========== =========== ==========================================
Step                              Start       Duration    Result
================================= =========== =========== ==========================================
synthesis                         03:17:58    31 s        105,702 cells
flow, floorplan to GDS            03:18:29    10 min 48 s 0 router markers; setup +36.2 ps, hold
                                                          +14.8 ps on the flow's extraction
``signoff run ... --release -j 6`` 03:29:18    1 h 53 min  SIGNOFF FAIL: 29 passed, failed: record
own scripts                       05:22:58    see below   see below
================================= =========== =========== ==========================================

Verdicts
--------

::

    SIGNOFF FAIL oen (not signed off): 29 passed; failed: record;
        not applicable: frozen, antenna, levels, faults
    PASS  lock, rebuilt (3 of 3), design, size (105,692 cells), structure (3 listed latches),
          equiv, rtl, bench (17 of 17), coverage (100% of lines, 99.29% of branches),
          mutants (30 of 30, 20 of 20), gatesim (24 of 24), crossings (205), placement
          (48.8% utilization), macros, grid, routing (0 violations, 0 of 120,643 nets open),
          power (96.05 mW at TT), ir (1.36% VDD, 1.72% VSS), drc (100 of 496 windows), lvs,
          corners, parasitics, slack (84 of 84), clocks (44 of 44), electrical (25 of 25),
          sdc (40 of 40), constrained, exceptions (23), goals (6 of 6)
    FAIL  record       20 of 21 items passed
            fail excepted_endpoints: 1298, recorded as 1304 (within 0.02)

The electrical check, which failed in ``runs/021``, passes: worst slew at SS 266.4 ps at
``port_buffer14091/Y`` (limit 320 ps), no port without a buffer. ``signoff/pending`` is empty, and
no check but record fails.

The record
----------

The release compares the run's main figures with ``runs/signoff.csv``. The partial run with
``--record`` of ``runs/023`` wrote only the figures of the checks that it ran (slack, electrical,
bench, placement, power, size), and left those of the exceptions, constrained, routing and goals
checks from the layout of ``runs/021``. Wire length (+0.8%) and timed endpoints lie within their
room, but a count of endpoints is compared exactly: the exceptions check counts 1,298 endpoints
under an exception on this layout and 1,304 on that one. The miss is in the record, not in the
design; it is mended only by a run that writes the record for this layout. A partial run with
``--only exceptions,constrained --record`` on the main working copy's build of the same layout was
started at 05:33 for that. It passed both checks and wrote their four figures in 86 minutes
(``signoff run signoff/oen.toml --only exceptions,constrained --record -j 6 --out
build/signoff/rec2``: ``excepted_endpoints`` 1,298, ``timed_endpoints`` 137,104, ``exceptions`` 23,
``max_delays_ns`` 11). The record now holds this layout's figures but for the wire length, which
stays from ``runs/021`` (1,072,728 um against 1,081,337 um measured, within its 2%), since a routing
run takes two hours. A second release run takes another two hours and did not fit in this session,
so release 1.0 is not made.

Timing
------

Worst slack in ps of each mode and corner (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt`` of the
command's extraction; equal to ``runs/023``):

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

Worst five paths of each mode, setup at SS and hold at FF (slack in ps, start to end; the names'
``u_packer.`` and flop suffixes left out)::

    func     setup SS   +45.3  s_axis_tvalid -> u_ingress.in_keep[8]
    func     setup SS   +55.1  m_axis_tready -> u_egress.level[8]
    func     setup SS   +56.6  u_offset_engine.out_slot[14] -> u_compactor.setup_rotate[283]
    func     setup SS   +56.7  s_axis_tvalid -> u_ingress.in_keep[11]
    func     setup SS   +57.7  u_compactor.setup_low_need -> u_compactor.ring_base[3]
    func     hold FF    +14.4  u_ingress.in_data[78] -> u_aligner.message_index[2]
    func     hold FF    +14.6  u_ingress.late_size_index[2] -> u_ingress.e_bytes[1]
    func     hold FF    +14.7  u_regs.counters[225] -> u_regs.counters[227]
    func     hold FF    +14.8  u_ingress.open_field_bound[5] -> u_ingress.open_field_bound[3]
    func     hold FF    +14.9  u_compactor.setup_first -> u_offset_engine.template_2[7]
    shift    setup SS  +828.2  u_mbist.fail[3] -> u_tap.dr_shift[4]
    shift    setup SS  +828.3  u_mbist.fail[1] -> u_tap.dr_shift[2]
    shift    setup SS  +828.9  u_mbist.fail[2] -> u_tap.dr_shift[3]
    shift    setup SS  +828.9  u_mbist.fail[6] -> u_tap.dr_shift[7]
    shift    setup SS  +829.3  u_mbist.fail[5] -> u_tap.dr_shift[6]
    shift    hold FF    +14.4  u_ingress.in_data[78] -> u_aligner.message_index[2]
    shift    hold FF    +14.6  u_ingress.late_size_index[2] -> u_ingress.e_bytes[1]
    shift    hold FF    +14.7  u_regs.counters[225] -> u_regs.counters[227]
    shift    hold FF    +14.8  u_ingress.open_field_bound[5] -> u_ingress.open_field_bound[3]
    shift    hold FF    +14.9  u_compactor.setup_first -> u_offset_engine.template_2[7]
    capture  setup SS   +45.1  s_axis_tvalid -> u_ingress.in_keep[8]
    capture  setup SS   +54.9  m_axis_tready -> u_egress.level[8]
    capture  setup SS   +56.4  s_axis_tvalid -> u_ingress.in_keep[11]
    capture  setup SS   +56.6  u_offset_engine.out_slot[14] -> u_compactor.setup_rotate[283]
    capture  setup SS   +57.7  u_compactor.setup_low_need -> u_compactor.ring_base[3]
    capture  hold FF    +14.4  u_ingress.in_data[78] -> u_aligner.message_index[2]
    capture  hold FF    +14.6  u_ingress.late_size_index[2] -> u_ingress.e_bytes[1]
    capture  hold FF    +14.7  u_regs.counters[225] -> u_regs.counters[227]
    capture  hold FF    +14.8  u_ingress.open_field_bound[5] -> u_ingress.open_field_bound[3]
    capture  hold FF    +14.9  u_compactor.setup_first -> u_offset_engine.template_2[7]
    mbist    setup SS   +45.3  s_axis_tvalid -> u_ingress.in_keep[8]
    mbist    setup SS   +55.1  m_axis_tready -> u_egress.level[8]
    mbist    setup SS   +56.6  u_offset_engine.out_slot[14] -> u_compactor.setup_rotate[283]
    mbist    setup SS   +56.7  s_axis_tvalid -> u_ingress.in_keep[11]
    mbist    setup SS   +57.7  u_compactor.setup_low_need -> u_compactor.ring_base[3]
    mbist    hold FF    +14.4  u_ingress.in_data[78] -> u_aligner.message_index[2]
    mbist    hold FF    +14.6  u_ingress.late_size_index[2] -> u_ingress.e_bytes[1]
    mbist    hold FF    +14.7  u_regs.counters[225] -> u_regs.counters[227]
    mbist    hold FF    +14.8  u_ingress.open_field_bound[5] -> u_ingress.open_field_bound[3]
    mbist    hold FF    +14.9  u_compactor.setup_first -> u_offset_engine.template_2[7]

The setup paths are the ingress's ``s_axis_tvalid`` and the egress's ``m_axis_tready`` against
their budgets, and the offset engine into the compactor (synthesis; repair at ``7_groute`` and
``9_eco``). The register port's crossing path, second in ``runs/021``, is not among the five. The
hold paths are registers on neighbouring leaves, repaired to the flow's margin (``6_cts``,
``7_groute``, ``9_eco``). Shift setup is the TAP's capture of the BIST result, with 828 ps to spare.

Clocks (sign-off): latency 299.3 ps, skew 24.5 ps, port registers within 15.4 ps, worst clock slew
31.9 ps at TT.

Own scripts of the release run
------------------------------

``make signoff`` then ran the own scripts on the release clone's routed netlist, from 05:23 to
07:06; all passed. ``make signoff`` exits with status 2 because the sign-off run failed; its wall
time was 3 hours 48 minutes.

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
                                    registers within 17.2 ps of the mean, macro clock pins 312.8
                                    to 321.3 ps; worst clock slew at TT 32.5 ps on 17,018 pins
                                    (35.1 ps after the tree, 39.1 ps at global route), none over
                                    60 ps
``make floorplan-check``            pass, 13 of 13 damaged inputs caught
=================================== ==========================================================

``make signoff`` does not run the netlist simulations' self-tests. They ran on the main build of the
same layout (its DEF and netlist equal the release clone's byte for byte) from 07:06 to 07:13, and
all passed: ``make scan-sim-self-test`` (damaged chain lengths, swaps, a missing lockup and the
verdict script's damaged logs each fail as they must), ``make bist-sim-self-test`` (a stuck bit in
each macro model shows exactly its fail bit, also with SDF at SS) and ``make reset-sim-self-test``
(a floating ``cfg_rst_n`` leaves ``cfg_ack`` unknown).
