# Kimball-OEN order encoder

Kimball-OEN is the order encoder of a trading NIC. It takes order records from
the host DMA as 256-bit AXI4-Stream beats, looks up each record's template,
drops the absent fields, appends up to four strings from an on-chip pool and
sends the exchange's length-prefixed binary messages to the MAC as a continuous
byte stream of 32 bytes a cycle. The block is one flat level, `oen`, in the
ASAP7 PDK at 1.0 GHz at the SS corner, with ten SRAM macros, full scan, memory
BIST and an IEEE 1149.1 TAP.

![routed layout of release 1.2](doc/oen_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports, formats and
registers are in [doc/interface.rst](doc/interface.rst), scan, BIST and the TAP
for the test team in [doc/test.rst](doc/test.rst), the test plan in
[doc/verification.rst](doc/verification.rst), integration notes in
[doc/integration.rst](doc/integration.rst) and the review table in
[doc/design_review.rst](doc/design_review.rst). The tools that the flow calls,
their versions and the step each one runs are in [tools/README.rst](tools/README.rst).

## Status

Release 1.2 repairs six faults of release 1.1's RTL and feeds the power grid at
one 50 um bump array, and the block is laid out again from its sources by the
flow, as one level, `oen`, with no ECO. Its whole sign-off with `--record` (`runs/033-release-1.2.rst`, sources of
commit a5ccb56, layout as built from them) had passed every check it had
reported when this README was written (lock, rebuilt, design, size, structure,
placement, equiv, lvs, bench, coverage, grid, rtl, gatesim, drc, mutants,
power, crossings, macros, ir, parasitics, electrical, slack 84 of 84,
corners; antenna and frozen not applicable), with the constraint audits
(sdc, constrained, exceptions), clocks, routing, goals and record still
running, so release 1.2 is **not signed off** and `runs/signoff.csv` still
holds release 1.1's rows. Every own script passed beside it.

The changes, each with a bench part that fails on release 1.1's RTL and passes
on release 1.2's (`doc/verification.rst`, `doc/design_review.rst` R29 to R36):

| Fault of release 1.1 | Repair | Bench part (run) |
|---|---|---|
| The string-pool pointer lapped a full record queue: hang, or a message with another entry's string | the pointer stops at the allocation pointer, retirement compares all its bits | `lapping` (`strings`) |
| A load cut to its header cleared the data of the load behind it: hang | the skip frees the load register only if the load's own data beat filled it | `load_drop` (`strings`) |
| A template commit or fetch met a header read: latency 14 | header reads take the template-store port first; a waiting access gets the next free cycle, with `s_axis_tready` low for one header cycle after it has waited | `register_meet` (`config`) |
| Records accepted a few cycles after a MAC pause: latency 14 to 16 | the admission's aligner bound charges each ended record at least three cycles | `pause_latency` (`pause`) |
| One cycle of MAC pause kept the workload at 30.4 bytes a cycle | the final step also waits with one beat in the window and one in the egress, so the beat left by the pause drains | `pause_rate` (`pause`) |
| The body slot assertion fired on a correct buffer | the pass's hold stops at the record's arrived beats | `body_slots` (`pause`), `make bench-checks` |
| The drop was computed with twice the bumps a rail | one bump array with 50 um between neighbours of either rail, the M8 and M9 mesh at the rules' width limit, the array moved 16.9 um south | `make ir-workload`, `make ir-bist`, sign-off's ir |
| CI checked release 1.0's level only | the BIST schedule is in the sources and `make ci` runs every level | `make ci` |

The outline is fixed at 154.44 x 308.88 um (47,703 um2). The block is one flat
level, so flat timing across a hierarchy does not apply. The figures below come
from that run, its own scripts and the flow on the same layout (`runs/033-release-1.2.rst`).

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, every mode | slack >= 0 | sign-off slack check 84 of 84 and corners 17 of 17; flow's extraction: setup WNS +36.8 ps in func, capture and mbist, +605.6 ps in shift | runs/033, make views |
| Hold at FF (and SS, TT) | slack >= 0 | sign-off slack check as above; flow's extraction +14.3 ps at FF in every mode | runs/033, make views |
| Slew and load | Liberty's 320 ps, 23.04 fF | sign-off electrical check 25 of 25 | runs/033 |
| Clock slew at TT | 60 ps | own 33.6 ps worst on 17,019 register and macro clock pins; `clk` 309.9 to 331.8 ps at SS, skew 21.9 ps | make clocks |
| Latency, header accepted to first byte sampled | 13 cycles | 12 on the throughput workload; every record of every bench run within 13, the parts on register accesses and MAC pauses included | bench, runs/033 |
| Egress throughput on the workload | goal 31.5 bytes a cycle | 31.98; 32.00 in the 1,500 cycles after a one-cycle MAC pause | bench `workload`, `pause` |
| Static IR drop at 1.25 x the power case | 3% per rail (2.4% at the case's power) | sign-off 1.50% VDD, 1.77% VSS (TT); own 1.84%, 2.16% at 93.0 mW (SS), 1.50%, 1.77% at 99.1 mW (TT), 1.25%, 1.50% at 109.0 mW (FF) | runs/033, make ir-workload |
| IR on the throughput workload (own) | 2.4% | 1.84% VDD, 2.18% VSS (SS); 1.49%, 1.80% (TT); 1.25%, 1.53% (FF) | make ir-workload |
| BIST-mode IR of each group and half (own) | 2.4% | at SS 2.14% VDD (group 2), 2.36% VSS (group 1, lower half, egress bank 0); at TT 1.74%, 1.93%; at FF 1.45%, 1.61% | make ir-bist |
| SLVT share | at most 28% of cells | 4.81% (5,697 of 118,510 cells) | make vt-share |
| Scan | 16 chains within 10 flops, lockups at clock changes | 16 chains of 1,058 to 1,063 flops, 3 lockup latches; shift at three clock phasings and one capture at zero delay and with SDF at SS and FF, 16,952 flops, 0 differ, no timing check violation | make scan-sim |
| Memory BIST and TAP | all ten macros, through the TAP | IDCODE 10E4E001; walk 1 at clk cycles 4 to 2,563, walk 2 at 2,564 to 5,123, each macro in its group and half, no fail bit, at zero delay and with SDF at SS and FF | make bist-sim |
| Outline | tall 2:1 at 46%, fixed at RTL freeze | 154.44 x 308.88 um, 46.3% at the floorplan | runs/033 |
| Coverage | 90% of lines and branches | 100% of lines, 99.30% of branches | CI, runs/033 |
| Mutants | 26 of 30 and 14 of 20 caught | 30 of 30 and 20 of 20 | CI, runs/033 |
| Size | about 50,000 cells (estimate; 150,000 allowed at synthesis) | 105,027 cells after synthesis, 118,510 routed | runs/033 |

Closed for release 1.2: the six faults of release 1.1's RTL, each with a bench
part that fails on release 1.1's RTL and passes on release 1.2's; `make
bench-checks` with no assertion firing and its self-test; the grid fed at one
50 um bump array, with every drop case within 2.4% at SS, TT and FF by the own
scripts and at TT by sign-off; the BIST schedule in the sources and `make ci`
over every level of `signoff/` (from a fresh clone of commit affcdc2 it passed
with bench, coverage 100% of lines and 99.30% of branches, and mutants 30 of 30
and 20 of 20); the layout from the sources with 0 router markers;
every own script (`make vt-share`, `scan-sim`, `bist-sim`, `reset-sim`,
`ir-bist`, `ir-workload`, `clocks`, `floorplan-check`, `equiv-routed`) passed
beside it; the hand-off views and their excerpt
([doc/views_excerpt.txt](doc/views_excerpt.txt)); the documents.

Open, and limits of what was shown:

- Release 1.2 is not signed off: the whole sign-off run had not ended when
  the work was handed over (see Status), its record rows were not written,
  and no release run (`--release` from a fresh clone) was made.
- The sign-off's rtl check rests 68 of its 50,134 compare points on 20,000
  random cycles rather than a proof; the own `make equiv` (in CI) and `make
  equiv-routed` are full proofs.
- The tightest drop is the BIST set of egress bank 0 at SS, 2.36% on VSS
  against 2.4%, an estimate on the macros' typical-only views. Denser M5 and M7
  straps over the macros took it to 1.92% on release 1.1's routed layout, but
  laid out in full on release 1.2's sources they cost 28.7 ps of setup slack
  (+8.1 ps extracted), so they were not taken (`runs/033-release-1.2.rst`).
- The drc check runs its deck on a sample of 100 of the die's 496 windows.
- `make schedule-mutants` was not run to its end on release 1.2's RTL and
  bench; it was stopped after the unchanged design's build to leave the
  machine to the sign-off run. Its last result (14 of 14 mutants caught) is
  release 1.1's (`runs/031-release-1.1.rst`).
- CI from a fresh clone took 35 minutes 33 seconds on a machine shared with the
  whole sign-off run, against the 20 minutes aimed at. Its time is mostly the
  bench's compile, whose generated code grew by about a sixth with the new
  parts.
- The `lapping` part checks no latency. A run of one-step messages that each
  flush with less than a beat in the window adds a padding beat each, which
  the admission's beat bound does not count; this was found by reading the
  RTL, and no bench part drives it.
- A record accepted before `cfg_req` of a template commit rises can still get
  the new template when its template read waits for room in the offset engine
  behind a MAC pause (`doc/interface.rst`, Where requests meet). This was
  read from the RTL and not simulated.
- The macros have typical-corner views only, so paths through them, their
  power and the drop are estimates.


## Earlier releases

Release 1.1 (an ECO of the BIST schedule on release 1.0's routed database,
level `oen_bist_groups`) was released from commit cfefc5b with SIGNOFF PASS at
both levels (`runs/031-release-1.1.rst`), and release 1.0 from commit 28dc7f5
(`runs/026-release.rst`). Both computed the drop with two bump lattices, twice
the bumps a rail of the array (review row R35), and both hold the six RTL
faults of the table above.


## Building

The project needs the machine's sign-off command `signoff`, which is the
project's sign-off (only SIGNOFF PASS is signed off), the ASAP7 platform under
`$FLOW_HOME`, Verilator, OpenROAD, KLayout's Python (`$PYTHON_EXE`), Python 3,
and the synthesis, place-and-route, simulation and equivalence programs listed
in [tools/README.rst](tools/README.rst). `build/` holds every result and is
never committed.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants under the sign-off command, beside synthesis, the flow to legal placement with its checks, equivalence of the placed netlist to the RTL, the early sign-off of the placed DEF and the floorplan and scan rules |
| `make bench` | the twelve bench runs under the sign-off command |
| `make bench-checks` | the twelve bench runs with the assertions on the packer's internal state, which the sign-off bench leaves out; `make bench-checks-self-test` must see the body slot and the continuing load assertions fire on the design with the R22 or the R24 fix taken back |
| `make synth`, `make place`, `make final`, `make gds` | synthesis; the flow to placement, to the routed DEF, to the GDS |
| `make scan-sim`, `make bist-sim`, `make reset-sim` | the netlist simulations of the routed design (scan and BIST also with its SDF at SS and FF), each with a `-self-test` target that must see it fail |
| `make sdf` | the routed design's SDF at SS and FF, for the netlist simulations |
| `make clocks`, `make ir-bist`, `make ir-workload`, `make vt-share VT_DEF=build/flow/final.def` | own figures: clock insertion and skew, static drop of each BIST group and of the throughput workload, SLVT share |
| `make views`, `make views-excerpt` | hand-off views (GDS, database, DEF, netlist with and without supplies, LEF, Liberty at SS and FF, SPEF, the SDC of each mode) with the timing reports of every mode and the clock and IR reports; their short excerpt in doc/views_excerpt.txt |
| `make image`, `make picture` | the placed cells in the colour of their units, and the routed block with the wires between units, for the documents |
| `make equiv-routed` | own equivalence proof of the routed netlist against the RTL |
| `make schedule-mutants` | one mutant for each acting bit of the BIST group and half tables, each of which the bench's `tap` run must fail; `make schedule-mutants-self-test` takes the bench's stopped-run checks out and must see a mutant survive |
| `make ir-candidates` | the drop of each set of the candidate BIST tables on the current layout |
| `make signoff` | the level from a clean checkout to GDS, then its whole sign-off and the own checks beside it; `SIGNOFF_FLAGS=--release` makes it the release run, `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` |

The scripts of release 1.1's ECO (`eco/`, `flow/eco_cones.tcl`, `eco_place.tcl`,
`eco_route.tcl`, `eco_fill.tcl`, `eco_timing.tcl`, `eco_final.tcl` and
`scripts/eco_cones.py`)
stay in the tree outside the build and CI. They run at commit 8f3c58f, where
`make eco-sources`, `make eco-synth` and `make eco-layout` build the ECO on
release 1.0's routed database and `make <target> LEVEL=oen_bist_groups` checks
it.

Open items of the sign-off stand in [signoff/pending](signoff/pending).
The flow's stages, their inputs and the stamps that decide when a stage runs again are in
[flow/flow.mk](flow/flow.mk).
