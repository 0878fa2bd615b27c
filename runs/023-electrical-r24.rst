Electrical misses fixed at their causes, and the R24 continuation rule
======================================================================

Three changes since ``runs/021-whole-signoff.rst``, each at the cause that the run or the review
named:

- Slew at SS on the wrappers' observation flops (commit 806f9f8). The six pins over 320 ps in
  ``runs/021`` were two nets: the QN output of the observation flops ``observe_data[5]`` of string
  pool bank 0 and ``observe_data[8]`` of bank 3 (SDFHx1), each driving the folding XOR beside it and
  a scan link to the next flop of its chain, 110 um away (``u_offset_engine.out_index[2]``,
  ``out_end[189]``). Loading the routed layout in the router's timer gave the cause: with the
  functional constraints the observation flops are not clocked (their clock gate is enabled only in
  ``test_mode``), so their outputs have no slew there, and every repair of the flow after the order
  step ran with those constraints. With ``constraints/shift.sdc`` the same timer read 423.2 ps at the
  QN pin and 430.9 ps at the scan input, as sign-off did. The flow now repairs slew and load with
  the shift constraints at global route (``7_groute_test``: 3 slew violations, 7 buffers) and, as a
  new stage ``9_eco_test``, on the extracted routed wires, with a 10% slew margin; the stage stops the
  flow if a slew or load violation is left in scan shift. Its count was seen to fail on a bad input:
  on the routed layout with the slew limit set to 150 ps it counts 7,549 violations, and 0 as built.
- ``cfg_rst_n`` without a port buffer (commit 806f9f8). Tracing the port's net through the saved
  databases of the layout of 51252f4 showed that it drove ``rebuffer12574`` (BUFx3), inserted by an
  earlier repair, from ``4_scan_stitch`` to ``5_place``, and the synchronizer's first flop directly
  from ``6_cts`` on. The placement stage adds a port buffer only where the port does not already
  drive one, and held only its own ones with dont_touch, so the tree stage's repair removed the
  earlier buffer as having slack to spare. The placement stage now also holds such a buffer
  (``placement: 33 port buffers inserted, 37 kept from earlier repairs``). In this build
  ``buffer_ports`` buffers ``cfg_rst_n`` itself (``input13452``), and the routed port drives it.
- Review row R24 (commit fc92b3e). The burst goes on only once the next message's place has been
  worked out for the lane and beat where the current one ends (``cont_placed`` in
  ``oen_packer_aligner``); a final step whose next message is otherwise ready waits that one cycle,
  which is the cycle that the old fix-up of the place took. ``make bench-checks``: the continuing
  load assertion fired in 7 of 12 runs before the change (``runs/021``), and holds in 12 of 12
  after it; its self-test takes the change back and sees the assertion fire 113 times in the
  ``strings`` run. Synthesis: 105,702 cells (105,651 before).

The whole flow was rebuilt from synthesis with these commits' files (the settings changed, so every
stage ran again), at 8 threads.

Partial sign-off and record
---------------------------

``signoff run signoff/oen.toml --only slack,electrical,bench,placement,power,size --record -j 6
--out build/signoff/rec1`` on that build, 51 minutes::

    PASS  size         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  bench        17 of 17 items passed
    PASS  power        5 of 5 items passed
    PASS  electrical   25 of 25 items passed
    PASS  slack        84 of 84 items passed
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF PARTIAL oen (not signed off): 6 passed

Electrical: worst slew at SS 266.4 ps at ``port_buffer14091/Y`` (limit 320), no port without a
buffer. Bench: 31.98 bytes a cycle on the workload, worst latency 12 cycles, 1,731 cycles, as
before. Power 96.05 mW at TT (96.52 before). The record's 13 rewritten figures are those of these
checks; the other six (wire length, endpoints, exceptions, die aspect) stay from ``runs/021``. The
wire length that the routing check gives is the sum of the DEF's routed segments, which an own
reading of both DEFs reproduces (1,072,728 um for the layout of ``runs/021``); this layout has
1,081,337 um, 0.8% more.

``signoff run signoff/oen.toml --only lock,design,mutants,coverage -j 3 --out build/signoff/mc1``:
PASS, mutants 30 of 30 and 20 of 20 caught, 100% of lines and 99.29% of branches covered.

Worst slack in ps, from the command's timing reports (``timing/MODE/CORNER``):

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

The worst setup path at SS runs from ``s_axis_tvalid`` to ``u_ingress.in_keep[8]`` (+45.3 ps),
then ``m_axis_tready`` to ``u_egress.level[8]`` (+55.1) and ``u_offset_engine.out_slot[14]`` to
``u_compactor.setup_rotate[283]`` (+56.6). The worst hold at FF is ``u_ingress.in_data[78]`` to
``u_aligner.message_index[2]`` (+14.4 ps). The flow's own extraction read +36.2 ps of setup and
+14.8 ps of hold after ``10_final``.

Own scripts on the same build
-----------------------------

- ``make scan-sim``: PASS at zero delay and with SDF at SS and FF, each at three clock phasings;
  16 chains of 1,058 to 1,061 flops, 3 lockup latches, 17,529 strobes, 16,951 captured flops equal
  to the zero-delay netlist, no timing check violation.
- ``make bist-sim``: PASS at zero delay, SS and FF; IDCODE 10E4E001, group 1 in clk cycles 4 to
  2,563 and group 2 in 2,564 to 5,123, no fail bit.
- ``make reset-sim``: PASS; no control output unknown after reset.
- ``make clocks`` (routed): ``clk`` 308.1 to 335.0 ps at SS, skew 27.0 ps, the port registers within
  17.2 ps of the mean, the fourteen macro clock pins at 312.8 to 321.3 ps; ``cfg_clk`` 105.6 to
  110.0 ps; ``tck`` 216.3 to 228.3 ps. Worst clock slew at TT 32.5 ps on 17,018 register and macro
  clock pins, none over 60 ps.
- ``make floorplan-check``: PASS (utilization, macros, keep-outs, pins, layers, chains).
- ``make vt-share``: 4,414 SLVT cells of 118,681 (3.72%).
