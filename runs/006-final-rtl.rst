Synthesis of the RTL with the two-beat compactor
================================================

The RTL of commit c1e14d3 was synthesized by ``make synth`` (flat, the flow's netlist) and by
``make synth-units`` (each unit kept as a module, for the count by unit alone), on the slow-corner
LVT and RVT Liberty with ``constraints/func.sdc``. The compactor now takes two body beats a pass and
resolves all 32 fields in every pass, so the design has no lane parameter.

The flat netlist has 102,894 cells, 17,001 of them registers, and 19,461 um2 of cell and macro
area. The synthesis estimate misses the 1,000 ps clock by 39 ps with ideal clocks and meets it by
15 ps with clock trees; the latest path runs from the ingress header register into the assembly
window of the aligner. Placement of this netlist meets the clock to within 7 ps
(``runs/007-placement.rst``).

================= ======= =============================================================
Unit              Cells   Content
================= ======= =============================================================
compactor         46,504  two-beat byte crossbar, pass planning, ring of slots
aligner           24,954  running pointer, rotators, string placement, window
ingress           12,009  input register, record queue, checks, admission
offset engine     6,987   slot and message offsets, pass bits
egress            6,151   buffer control, output register, skid, four wrappers
regs              2,974   register port, responder, counters
template store    2,421   two wrappers and the commit path
mbist             1,939   March C- controller
string pool       1,393   four wrappers
top and TAP       432     reset synchronizers, scan outputs, TAP
total             105,764 with module boundaries kept
================= ======= =============================================================

The count is about twice the plan's estimate of 50,000 cells and above the 100,000 of the limits
file, which is the planned size; the size check allows 1.5 times that at synthesis. The compactor
alone is 45% of the cells. Its one-beat form was about 24,600 cells but sampled a record with one
present byte in each body beat at edge 16 (review row R18); the two-beat form holds every bench run
within 13 edges. The function was kept and the size is reported as it is.

Messages of the tools are in ``tools/logs/006-final-rtl.txt``.
