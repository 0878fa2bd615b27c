# Kimball-OEN order encoder

Kimball-OEN is the order encoder of a trading NIC. It takes order records from
the host DMA as 256-bit AXI4-Stream beats, looks up each record's template,
drops the absent fields, appends up to four strings from an on-chip pool and
sends the exchange's length-prefixed binary messages to the MAC as a continuous
byte stream of 32 bytes a cycle. The block is one flat level, `oen`, in the
ASAP7 PDK at 1.0 GHz at the SS corner, with ten SRAM macros, full scan, memory
BIST and an IEEE 1149.1 TAP.

![placed layout](doc/oen_placed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports, formats and
registers are in [doc/interface.rst](doc/interface.rst), test in
[doc/test.rst](doc/test.rst), the test plan in
[doc/verification.rst](doc/verification.rst), integration notes in
[doc/integration.rst](doc/integration.rst) and the review table in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. The RTL, testbench, constraints and the flow
through global placement with scan stitching are in place; clock tree,
routing, GDS and the full sign-off run are not done yet, and RTL freeze is not
declared. The figures below come from commit c1e14d3 unless a row says otherwise (run records in
[runs/](runs/)).

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, all modes | 1.0 ns, slack >= 0 | placement estimate: func -6.3 ps, capture -6.3 ps, mbist -6.3 ps, shift +758.1 ps setup; placement wires, ideal clocks; -13.0 ps at a trial global route; not routed, not signed off | runs/007 |
| Hold at FF | slack >= 0 | not measured (no clock tree yet) | |
| Latency, header accepted to first byte sampled | 13 cycles | 12 on the throughput workload; every record of every bench run within 13 | bench `workload` and all runs, runs/008 |
| Egress throughput on the workload | goal 31.5 bytes a cycle | 31.98 | bench `workload` |
| Static IR drop at 1.25 x the power case | 3% per rail | not measured (no routed design) | |
| SLVT share | at most 28% of cells | 5.0% at placement, from timing repair only (`make vt-share`) | runs/007 |
| Scan | 16 chains within 10 flops, lockups at clock changes | 16 chains of 1,057 to 1,062 flops, 3 lockup latches, synchronizer pairs whole | runs/007 |
| Outline | tall 2:1 at 46% utilization, fixed at RTL freeze | 154.44 x 308.88 um, 47.3% placed; outline not frozen | runs/007 |
| Size | about 50,000 cells (estimate; ceiling 100,000 planned, 150,000 allowed at synthesis) | 102,894 cells after synthesis | runs/006 |
| Mutants | 26 of 30 and 14 of 20 caught | passed, three survivors listed | runs/008 (commit fdc160f) |

Closed: the specification and review table, the reference model and the
twelve-run self-checking testbench (all runs pass), the RTL of every unit, the
constraints of the four modes, synthesis, the floorplan, pins, macros, power
grid, scan swap and stitching, global placement, equivalence of the placed
netlist to the RTL, and the early sign-off of the placed design.

Open: clock tree, routing, fill and GDS; the full sign-off run in every mode
(timing with extracted parasitics at SS and FF, power, IR, DRC, LVS, gate
simulation, coverage); the scan shift and BIST simulations of the routed
netlist and the four-state reset simulation; the skew and IR scripts and the
bump feed points in the sign-off configuration;
RTL freeze and the frozen outline; better tests for the three surviving
mutants; CI takes about 26 minutes (runs/009), over the 20-minute aim, mostly in
the mutants and the early sign-off. The cell count is about twice the plan's
estimate, because the sparse-record latency case needed a two-beat compactor
(see doc/design_review.rst, R18 and R19).

## Building

The project needs the machine's sign-off command `signoff`, which is the
project's sign-off (only SIGNOFF PASS is signed off), the ASAP7 platform under
`$FLOW_HOME`, Verilator, Python 3, and the synthesis, place-and-route,
simulation and equivalence programs listed in [tools/README.rst](tools/README.rst).
`build/` holds every result and is never committed.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench and mutants under the sign-off command, synthesis, floorplan to legal placement with scan stitching and the placement checks, equivalence of the placed netlist to the RTL, early sign-off of the placed DEF, floorplan and scan rules |
| `make bench` | the twelve bench runs under the sign-off command |
| `make synth`, `make place` | synthesis; the flow through placement |
| `make signoff` | every level from a clean checkout and the whole sign-off (fails until routing exists) |

Open items of the sign-off stand in [signoff/pending](signoff/pending).
