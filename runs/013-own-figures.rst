Own figures of the routed design
================================

The project's own scripts ran on the routed design of the frozen RTL, first as built at commit
8e8fd0d and again at commit 3f5b87a (port buffers on the scan and test pins, signals routed from M2,
shift hold repaired on the global routes). The tables give the figures at 3f5b87a; those at 8e8fd0d
differed by under 3 ps in the clock report and by under 0.01 points in the drop. The sign-off command
measures none of these figures.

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
clk      SS      16,002      314.9 / 325.4 / 360.1 45.2        34.5 (3,201 registers)
clk      FF      16,002      165.8 / 172.6 / 190.0 24.2        17.5
cfg_clk  SS      185         121.0 / 124.5 / 126.5 5.5         3.5 (181 registers)
cfg_clk  FF      185         60.0 / 61.4 / 62.6    2.6         1.4
tck      SS      50          228.7 / 231.1 / 242.7 13.9
tck      FF      50          120.3 / 121.1 / 124.2 3.9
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
BIST group 1 (macros 0 to 3)    48.0        1.76%     0.77%     template store bank 1 (VDD)
BIST group 2 (macros 4 to 8)    48.0        1.11%     1.40%     egress bank 0 (VSS)
BIST group 2 (macros 4, 5, 9)   40.0        1.08%     0.85%     string pool bank 2 (VDD)
throughput workload             52.7        0.90%     0.79%     template store bank 1 (VDD)
power case (bench run power)    53.9        0.90%     0.80%     template store bank 1 (VDD)
=============================== =========== ========= ========= ==========================================

In BIST each working macro is charged at twice its read power (the write factor of
``doc/test.rst``), the idle ones at their Liberty leakage, the BIST logic at 0.1 mW a macro, and the
cells at their clock power alone, at SS. The workload's activity comes from a zero-delay
simulation of the routed netlist running the bench's ``workload`` run, over its measuring window
(198 to 1,731 ns), with every macro at the specification's read figure. These figures rest on the
macros' typical-only views and on estimated BIST power, and are estimates. ``make ir-test`` sees
the analysis fail on a sources file without VSS points and on each rail fed from one strap
(23.86% over the limit).

Other figures
-------------

``make vt-share VT_DEF=build/flow/final.def``: 5,260 SLVT cells of 126,064 (4.17%), against 28%
(4,209 of 124,440 at 8e8fd0d). ``make floorplan-check``: 47.77% utilization of the core after
placement (46% +- 2 with the outline frozen), macros, keep-outs, pin sides, layers and chains as the floorplan wants, and 13 of
13 damaged inputs caught.
