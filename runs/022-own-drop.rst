Own drop analysis against sign-off's
====================================

The project's drop scripts gave 0.90% on VDD and 0.80% on VSS for the power case (``runs/013``),
where the whole sign-off run gave 1.35% and 1.73% (``runs/016``). Both were run again on the routed
design of commit 6425644, the own scripts as they stood and ``signoff run signoff/oen.toml --only
power,ir -j 2 --out build/signoff/ir-tt``::

    PASS  power        5 of 5 items passed
            note: activity is counted from 407 to 2407 ns of the run's 2687
    PASS  ir           2 of 2 items passed
    figures: power_mw=96.543, ir_drop_pct=1.730, ir_drop_mv=12.111

Sign-off's worst VDD pin is template store bank 1 (9.48 mV at 0.70 V) and its worst VSS pin egress
bank 0 (12.11 mV).

Causes
------

The difference was taken apart one input at a time on the power case, each row adding one change to
the row above it.

===================================================== ======= ======= ======= ==============================
Own analysis                                          mW      VDD     VSS     Worst VDD pin, worst VSS pin
===================================================== ======= ======= ======= ==============================
as in ``runs/013``: SS, macros at the limits' figure  54.5    0.90%   0.80%   template store 1, a clock leaf
TT Liberty and supply                                 60.2    0.78%   0.78%   a clock leaf, a clock leaf
macros at Liberty plus the limits' figure             99.1    1.74%   2.16%   egress 1, egress 0
M8 and M9 at 0.401 ohm a square                       99.1    1.78%   2.28%   egress 1, egress 0
grid solved by OpenROAD                               99.1    1.31%   1.71%   template store 1, egress 0
sign-off                                              96.5    1.35%   1.73%   template store 1, egress 0
===================================================== ======= ======= ======= ==============================

Corner. The own scripts read the SS Liberty and took 0.63 V. Sign-off takes the typical corner.

Macro power. The own scripts replaced each macro's power by the limits' figure (3 and 2 mW, 26 mW
in all). Sign-off adds that figure to the macro's Liberty power, which charges 1.345 pJ on each edge
of each macro clock, so that the ten macros draw 65.0 mW and not 26 mW.

Current at the macros. The router's grid analysis spreads a macro's current evenly over every node
of its M4 pin bars (1,496 sinks on one egress macro) and reports the worst of them; OpenROAD, which
sign-off runs, joins the bars of a pin at one node. Given sign-off's own table of instance powers and
its resistances, the router gave 1.78% and 2.28% and OpenROAD 1.31% and 1.71%
(``tools/logs/022-own-drop.txt``). The cells agree within 9% between the two; the macro pins do not
(egress bank 1 on VDD, 12.19 mV against 6.08 mV).

Resistance of M8 and M9. The kit's RC script stops at M7, and the own scripts took the extraction
rules' 0.336 and 0.356 ohm a square. Sign-off takes M7's 0.401 for both. On the same powers the lower
values gave 1.20% and 1.61% in OpenROAD, 9% and 6% below.

Two differences were left, each under a tenth. The own feed points are the 162 points of each rail
given to the analysis as sources of the mesh width, where sign-off makes the same squares into pins:
with sign-off's powers and resistances that gave 1.31% against 1.35% on VDD. The own activity comes
from a simulation that starts from random register values, over 430 to 2,430 ns, and gives the cells
34.2 mW against sign-off's 31.6 mW, the excess in the south-east quarter, away from both worst pins;
with sign-off's table in place of the own one the drop was the same to three digits.

Fix
---

``flow/ir.tcl``, ``ir_workload.tcl`` and ``ir_bist.tcl`` take the power of every cell from the
router's timer at each corner (TT and FF by default, SS on request), add the limits' figure to each
macro's Liberty power, set M8 and M9 to 0.401 ohm a square, and write one table of instance powers
per case with the corner's supply and the layers' resistances. ``flow/ir_grid.tcl`` reads the routed
DEF and that table in OpenROAD, feeds each rail at the 162 points that the power grid step writes
(``signoff/oen.sources.toml``), and judges each rail against 2.4%. ``make ir-workload`` and ``make ir-bist`` run both steps.

Figures
-------

``make ir-workload`` and ``make ir-bist`` on the routed design of commit 6425644, with the changed
scripts.

=============================== ====== ====== ============ ============ ==========================
Case                            Corner mW     VDD          VSS          Worst pins (VDD, VSS)
=============================== ====== ====== ============ ============ ==========================
power case, sign-off            TT     96.5   1.35%        1.73%        template store 1, egress 0
power case, own                 TT     99.1   1.31%        1.71%        template store 1, egress 0
power case, own                 FF     108.9  1.09%        1.44%        template store 1, egress 0
throughput workload             TT     97.6   1.31%        1.73%        template store 1, egress 0
throughput workload             FF     106.9  1.08%        1.45%        template store 1, egress 0
BIST group 1 (0 to 3)           TT     91.7   1.96%        1.24%        template store 1, egress 0
BIST group 1 (0 to 3)           FF     99.6   1.62%        1.04%        template store 1, egress 0
BIST group 2 (4 to 8)           TT     91.8   1.36%        2.10%        string pool 2, egress 0
BIST group 2 (4 to 8)           FF     99.7   1.14%        1.75%        string pool 2, egress 0
BIST group 2 (4, 5, 9)          TT     83.6   1.36%        1.25%        string pool 2, egress 0
BIST group 2 (4, 5, 9)          FF     91.5   1.14%        1.05%        string pool 2, egress 0
=============================== ====== ====== ============ ============ ==========================

The power case draws 93.4 mW at SS, 99.1 mW at TT and 108.9 mW at FF. The cells' leakage is highest
at SS (1.15 mW against 0.16 at TT and 0.10 at FF), but the switching power at 0.77 V outweighs it, so
FF is the corner of the most power. The drop as a share of the supply is highest at SS instead:

=============================== ====== ====== ============ ============ ==========================
Case                            Corner mW     VDD          VSS          Worst pins (VDD, VSS)
=============================== ====== ====== ============ ============ ==========================
power case, own                 SS     93.4   1.61%        2.09%        template store 1, egress 0
throughput workload             SS     92.2   1.61%        2.11%        template store 1, egress 0
BIST group 1 (0 to 3)           SS     86.3   2.41%        1.52%        template store 1, egress 0
BIST group 2 (4 to 8)           SS     86.4   1.67%        2.58%        string pool 2, egress 0
BIST group 2 (4, 5, 9)          SS     78.2   1.67%        1.53%        string pool 2, egress 0
=============================== ====== ====== ============ ============ ==========================

Every case is within 2.4% at TT and FF, so the BIST schedule of ``doc/test.rst`` stands. At SS two
BIST cases are over, group 1 on VDD and group 2 (4 to 8) on VSS. That figure rests on the macros'
typical-only Liberty, whose power is divided by 0.63 V, which overstates their current at SS, and SS
is not judged; it is listed here as unmet there.

One regrouping was tried at SS with the same scripts, from a copy outside the repository: macros 0,
3 and 4 with egress bank 0 on the low half of the walk and bank 1 on the high half, then macros 1, 2
and 5 with banks 2 and 3 the same way. It keeps two walks of 2,560 cycles and 22.4 mW a cycle under
the schedule's power model, and its worst cases at SS were 2.38% on VSS (egress bank 0) and 2.24% on
VDD (template store bank 1). In ``rtl/oen_mbist.sv`` that is ``MACRO_GROUP = 10'b11_0010_0110`` and
``MACRO_HALF = 10'b10_1000_0000``; the RTL was not changed.

``make ir-test`` saw each step fail on a damaged copy of one input:

================================ ====== ==========================================
Damage                           Step   Message
================================ ====== ==========================================
no VSS points                    grid   gives no sources of VSS
each rail on one strap           grid   power TT VDD 29.62% ..., over the limit
a source line without its comma  grid   unparsed line of sources.VDD
a negative cell power            grid   line 21: unparsed line
no table                         grid   couldn't open
no 128x64 macro power            timer  gives no macro_mw
run without BENCH PASS           timer  the power run did not pass
window end not a number          timer  gives no FIGURE power_to_ns
no simulation log                timer  couldn't open
================================ ====== ==========================================

What was not checked
--------------------

All figures rest on the macros' typical-only views, on the limits' read figure added to them, on
the write factor of two in BIST and on an estimated BIST logic power, and are estimates. In BIST
every clock of the standard cells counts as running, gated clocks included, which gives the cells
28.3 mW at TT in group 1 against 34.2 mW in the power case with its data switching; the figure is
high on that account. The own scripts read the flow's extraction and sign-off its own at TT, and
that difference was not taken apart. The causes were taken apart on the power case alone. Sign-off
ran only its power and ir checks on this layout, and no whole sign-off run has been made of it.
