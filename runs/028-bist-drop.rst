BIST drop from the controller's schedule, at SS, TT and FF
==========================================================

The memory BIST works the ten macros in two walks of 2,560 clk cycles, and a 128-word egress bank
works only in the half of its walk that ``MACRO_HALF`` gives it (``rtl/oen_mbist.sv``). The drop
scripts held release 1.0's three BIST cases as a list of their own in ``flow/ir_bist.tcl`` and
judged TT and FF only. ``runs/022`` found two of those cases over 2.4% at SS, the specification's
corner, on an earlier layout, so SS is now judged and the schedule is read from the RTL.

Method
------

``flow/ir_bist.tcl`` reads ``SINGLE_PORT``, ``TWO_PORT``, ``MACROS``, ``LAST_GROUP``,
``MACRO_GROUP`` and ``MACRO_HALF`` from the localparam lines of the level's ``rtl/oen_mbist.sv``
and requires the controller's selection rule as it stands, so that an RTL of another form fails
before the database is read. Each walk gives one set of working macros in each half of the walk.
A walk whose halves work the same macros is one set, and an empty set or one equal to an earlier
set is dropped. Release 1.0's table gives the three cases as before: walk 1 (0 1 2 3), walk 2 low
(4 5 6 7 8) and walk 2 high (4 5 9). The table and the RTL file's sha256 are written into
``bist.power.txt``, and at the end of ``make ir-bist`` ``scripts/bist_table.py check`` compares
each corner's report with the level's RTL: the two constants, the digest, the sets of the timer's
step and both rails of every set in ``bist.txt``. The power of each set, the resistances and the
feed points are as in ``runs/022``.

``IR_CORNERS`` is now SS, TT and FF. The macros' views are typical only, so their power is the same
at every corner and at SS their current is overstated by the ratio of the supplies. The SS figures
are estimates on the high side.

``make ir-candidates`` writes a copy of release 1.0's ``rtl/oen_mbist.sv`` for each candidate table
under ``build/ir_candidates/<name>/`` and runs the same two steps on release 1.0's layout for each
corner. A case over the limit is reported there and does not stop the study. Each candidate was
solved on its own, and the sets that two candidates share gave the same figures in both.

Release 1.0
-----------

This record's run on the layout of commit 28dc7f5 (release 1.0), ``make ir-bist ir-workload
ir-candidates ir-test``. At TT and FF every figure equals the one in the README's target table
(``runs/026``).

==================================== ====== ====== ======= ======= ==============================
Case                                 Corner mW     VDD     VSS     Worst pins (VDD, VSS)
==================================== ====== ====== ======= ======= ==============================
bist walk 1 (0 1 2 3)                SS     86.1   2.42%   1.51%   template store 1, egress 0
bist walk 2 low (4 5 6 7 8)          SS     86.2   1.67%   2.57%   string pool 2, egress 0
bist walk 2 high (4 5 9)             SS     78.0   1.67%   1.52%   string pool 2, egress 0
power case                           SS     92.4   1.62%   2.08%   template store 1, egress 0
throughput workload                  SS     91.3   1.62%   2.09%   template store 1, egress 0
bist walk 1 (0 1 2 3)                TT     91.7   1.96%   1.23%   template store 1, egress 0
bist walk 2 low (4 5 6 7 8)          TT     91.8   1.36%   2.09%   string pool 2, egress 0
bist walk 2 high (4 5 9)             TT     83.6   1.36%   1.24%   string pool 2, egress 0
power case                           TT     98.6   1.31%   1.70%   template store 1, egress 0
throughput workload                  TT     97.2   1.31%   1.71%   template store 1, egress 0
bist walk 1 (0 1 2 3)                FF     99.6   1.63%   1.03%   template store 1, egress 0
bist walk 2 low (4 5 6 7 8)          FF     99.7   1.14%   1.73%   string pool 2, egress 0
bist walk 2 high (4 5 9)             FF     91.5   1.14%   1.03%   string pool 2, egress 0
power case                           FF     108.0  1.09%   1.42%   template store 1, egress 0
throughput workload                  FF     106.0  1.09%   1.44%   template store 1, egress 0
==================================== ====== ====== ======= ======= ==============================

At SS two BIST cases are over the limit::

    ir: bist walk 1 (0 1 2 3) SS VDD 2.42% 15.23 mV at 86.1 mW, over the limit of 2.40%, worst at u_template_store.g_bank[1].u_ram.u_macro (143.9, 285.9)
    ir: bist walk 2 low (4 5 6 7 8) SS VSS 2.57% 16.19 mV at 86.2 mW, over the limit of 2.40%, worst at u_egress.g_bank[0].u_ram.u_macro (23.6, 18.7)

``make ir-bist`` therefore fails on release 1.0 at SS, and so do the targets that depend on it.

Candidate tables
----------------

The string pool banks stand in one column on the east edge, north to south template store bank 1
(macro 1), string pool banks 0 to 3 (macros 2 to 5), with template store bank 0 west of bank 1.
The egress banks stand as two stacks in the south-west, egress 0 under 1 in the west stack and 2
under 3 in the east one (``flow/macros.tcl``).

========== ================= ================= ======================== ========================
Candidate  MACRO_GROUP       MACRO_HALF        Walk 1                   Walk 2
========== ================= ================= ======================== ========================
plan       10'b11_0010_1010  10'b10_1000_0000  0 2 4, 6 low, 7 high     1 3 5, 8 low, 9 high
runs022    10'b11_0010_0110  10'b10_1000_0000  0 3 4, 6 low, 7 high     1 2 5, 8 low, 9 high
split      10'b01_1010_1010  10'b10_1000_0000  0 2 4, 6 low, 9 high     1 3 5, 8 low, 7 high
split022   10'b01_1010_0110  10'b10_1000_0000  0 3 4, 6 low, 9 high     1 2 5, 8 low, 7 high
apart      10'b11_0011_0010  10'b10_1000_0000  0 2 3, 6 low, 7 high     1 4 5, 8 low, 9 high
========== ================= ================= ======================== ========================

``apart`` keeps template store bank 1, the worst VDD pin of every other table, with the two string
pool banks furthest from it. The worst set of each rail (``build/ir_candidates/summary.txt``):

========== ====== ======================= ======================= ==========================
Candidate  Corner VDD, worst set          VSS, worst set          Margin at SS (VDD, VSS)
========== ====== ======================= ======================= ==========================
plan       SS     2.08%, walk 2 (1 3 5)   2.37%, walk 1 low       0.32, 0.03
plan       TT     1.69%                   1.93%
plan       FF     1.40%                   1.60%
runs022    SS     2.25%, walk 2 (1 2 5)   2.37%, walk 1 low       0.15, 0.03
runs022    TT     1.83%                   1.93%
runs022    FF     1.51%                   1.60%
split      SS     2.08%, walk 2 (1 3 5)   2.37%, walk 1 low       0.32, 0.03
split      TT     1.69%                   1.93%
split      FF     1.40%                   1.60%
split022   SS     2.25%, walk 2 (1 2 5)   2.37%, walk 1 low       0.15, 0.03
split022   TT     1.83%                   1.93%
split022   FF     1.51%                   1.60%
apart      SS     2.04%, walk 2 (1 4 5)   2.37%, walk 1 low       0.36, 0.03
apart      TT     1.66%                   1.93%
apart      FF     1.37%                   1.60%
========== ====== ======================= ======================= ==========================

The worst VDD pin is template store bank 1 in every candidate, and the worst VSS pin egress bank 0
in the set where it works. Each set of every candidate is within 2.4% at every corner.

The VSS figure at egress bank 0 is the bank's own. With egress 0 working and no other egress bank
it is 14.95 mV (2.37%) at SS in every candidate, whichever 256-word macros work beside it, and
with egress 0 idle it is 9.59 mV (1.52%). Release 1.0's 2.57% came from egress banks 0, 1 and 2
working at once. No table that works one egress bank at a time gives VSS more than 0.03 points of
margin at SS on this layout. Where the egress banks of a stack go (``split`` against ``plan``)
moves no worst figure. On VDD, the string pool bank that works beside template store bank 1
decides: bank 0, its neighbour, gives 2.25%, bank 1 gives 2.08% and banks 2 and 3 give 2.04%.

Choice
------

``apart`` is taken for the ECO (``eco/bist_groups/rtl.patch``). Every candidate ties on VSS at
SS, so VDD decides, where ``apart`` leaves 0.36 points against 0.32 for ``plan`` and ``split``; it
is also the lowest on VDD at TT and FF. The lead of 0.04 points is smaller than the scripts'
3% agreement with sign-off (``runs/022``), so ``plan`` would serve nearly as well. Each walk of
``apart`` takes three 256-word macros and one egress bank in each half, 22.4 mW under the
schedule's power model against the limit of 26 mW, and template store bank 1, where the VDD drop
peaks, runs apart from both macros beside it (template store bank 0 and string pool bank 0).

Self-tests
----------

``make ir-test`` saw each new check fail on a damaged copy under ``build/flow/ir/test/``, beside
the nine of ``runs/022``, which passed again:

===================================== ====== ============================================================
Damage                                Step   Message
===================================== ====== ============================================================
macro 0 moved to walk 2 in the RTL    check  bist.power.txt was made from MACRO_GROUP = 10'b11_1111_0000, but .../oen_mbist.sv gives 10'b11_1111_0001
a comment added to the RTL            check  ... was made from rtl/oen_mbist.sv of sha256 f9eb70c273a4f9f4, but .../oen_mbist.sv has sha256 275eb41a8239c743
MACRO_HALF line removed               check  .../oen_mbist.sv gives no localparam MACRO_HALF
VSS lines removed from bist.txt       check  .../bist.txt gives no VSS drop of bist walk 1 (0 1 2 3)
MACRO_HALF line removed               timer  ir: .../oen_mbist.sv gives no localparam MACRO_HALF
===================================== ====== ============================================================

What was not checked
--------------------

All figures rest on the assumptions of ``runs/022``: the macros' typical-only views, the limits'
read figure, the write factor of two in BIST, an estimated BIST logic power and every standard-cell
clock running. The candidates were analysed on release 1.0's layout with the candidate's table,
not on a layout built from a candidate's RTL, whose logic cells differ. The selection rule is
matched as text, and the set building was not compared with a simulation of the controller's
enables. The hand-off excerpt (``make views-excerpt``) was not run with the SS reports.
