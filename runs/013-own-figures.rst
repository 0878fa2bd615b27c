Own figures of the routed design
================================

The project's own scripts ran on the routed design of the frozen RTL (commit 8e8fd0d): the clock
report, the static drop of each BIST group and of the throughput workload, the SLVT share and the
floorplan and scan rules. The sign-off command measures none of these figures.

Clock trees
-----------

``make clocks`` (``flow/report_clocks.tcl``) reads the routed database with its extracted parasitics
and takes each register's clock arrival at SS (late) and FF (early). Registers whose clock the
func constraints hold off (764 observation flops and lockups behind ``test_mode``) have no
arrival and are left out; the TAP's falling-edge registers count from the falling edge.

======== ======= =========== ===================== =========== ============================
Clock    Corner  Registers   Insertion min / mean  Skew (ps)   Port registers, furthest
                             / max (ps)                        from the mean (ps)
======== ======= =========== ===================== =========== ============================
clk      SS      16,002      315.2 / 324.5 / 361.9 46.7        36.9 (3,201 registers)
clk      FF      16,002      165.6 / 171.7 / 191.7 26.1        18.2
cfg_clk  SS      185         120.5 / 123.6 / 125.4 4.8         3.1 (181 registers)
cfg_clk  FF      185         59.7 / 61.0 / 62.0    2.3         1.3
tck      SS      50          229.9 / 232.3 / 243.4 13.5
tck      FF      50          120.7 / 121.6 / 124.5 3.8
======== ======= =========== ===================== =========== ============================

The report is seen to work on a damaged copy in the same run: an ingress register moved from its
leaf to the clock's root net shows 253.5 ps from the mean at SS.

Static drop
-----------

``make ir-bist`` and ``make ir-workload`` (``flow/ir*.tcl``) feed each rail only at the 162 points
under its bumps, with the kit's sheet resistances (M8 and M9 at 0.336 and 0.356 ohm a square), on
the routed wires. The limit is 2.4% at the case's own power (3% at 1.25 times).

=============================== =========== ========= ========= ==========================================
Case                            Power (mW)  VDD       VSS       Worst place
=============================== =========== ========= ========= ==========================================
BIST group 1 (macros 0 to 3)    47.9        1.76%     0.78%     template store bank 1 (VDD)
BIST group 2 (macros 4 to 8)    47.9        1.11%     1.40%     egress bank 0 (VSS)
BIST group 2 (macros 4, 5, 9)   39.9        1.08%     0.85%     string pool bank 2 (VDD)
throughput workload             52.3        0.90%     0.81%     template store bank 1 (VDD)
power case (bench run power)    53.5        0.90%     0.82%     template store bank 1 (VDD)
=============================== =========== ========= ========= ==========================================

In BIST each working macro is charged at twice its read power (the write factor of
``doc/test.rst``), the idle ones at their Liberty leakage, the BIST logic at 0.1 mW a macro, and the
cells at their clock power alone, at SS. The workload's activity comes from a zero-delay
simulation of the routed netlist running the bench's ``workload`` run, over its measuring window
(198 to 1,731 ns), with every macro at the specification's read figure. These figures rest on the
macros' typical-only views and on estimated BIST power, and are estimates. ``make ir-test`` sees
the analysis fail on a sources file without VSS points and on each rail fed from one strap
(23.82% over the limit).

Other figures
-------------

``make vt-share VT_DEF=build/flow/final.def``: 4,209 SLVT cells of 124,440 (3.38%), against 28%.
``make floorplan-check``: 47.76% utilization of the core after placement (46% +- 2 with the
outline frozen), macros, keep-outs, pin sides, layers and chains as the floorplan wants, and 13 of
13 damaged inputs caught.
