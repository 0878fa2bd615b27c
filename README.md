# Kimball-OEN order encoder

Kimball-OEN is the order encoder of a trading NIC. It takes order records from
the host DMA as 256-bit AXI4-Stream beats, looks up each record's template,
drops the absent fields, appends up to four strings from an on-chip pool and
sends the exchange's length-prefixed binary messages to the MAC as a continuous
byte stream of 32 bytes a cycle. The block is one flat level, `oen`, in the
ASAP7 PDK at 1.0 GHz at the SS corner, with ten SRAM macros, full scan, memory
BIST and an IEEE 1149.1 TAP.

![routed layout of release 1.3](doc/oen_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports, formats and
registers are in [doc/interface.rst](doc/interface.rst), scan, BIST and the TAP
for the test team in [doc/test.rst](doc/test.rst), the test plan in
[doc/verification.rst](doc/verification.rst), integration notes in
[doc/integration.rst](doc/integration.rst) and the review table in
[doc/design_review.rst](doc/design_review.rst). The tools that the flow calls,
their versions and the step each one runs are in [tools/README.rst](tools/README.rst).

## Status

Release 1.3 mends three faults of release 1.2's RTL, two in the admission rule
that holds each record to the latency limit and one in how a template commit
meets the records before it, and the block is laid out again from its sources
by the flow, as one level, `oen`, with no ECO. Its whole sign-off with `--record`
(`runs/035-release-1.3.rst`, commit db22eaf, layout as built from its
sources) had passed every check it had reported when this README was written
(lock, rebuilt, design, size, structure, equiv, bench, lvs, rtl, coverage,
gatesim, placement, drc, crossings, mutants, grid, macros, power, parasitics,
electrical, slack 84 of 84, corners 17 of 17, ir, routing; antenna and
frozen not applicable), with the constraint audits (sdc, constrained,
exceptions), clocks, goals and record still running after 4 h, so release 1.3 is **not signed off** and
`runs/signoff.csv` still holds release 1.1's rows. Every own script passed
on the same layout.

The changes, each with a bench part that fails on release 1.2's RTL and passes
on release 1.3's (`doc/verification.rst`, `doc/design_review.rst` R37 to R39):

| Fault of release 1.2 | Repair | Bench part (run) |
|---|---|---|
| An order ending in the beat after its header was counted at the size of its queue entry's previous record: latency 15 to 16 after a MAC pause | the open record's byte bound reads the entry only when no header is being allocated | `entry_reuse` (`strings`) |
| Short messages that flush in runs after a MAC pause add partial beats that the beat bound did not count: latency 14 | each message of one or two aligner steps is counted 31 bytes longer in the beat and sample bounds | `short_flush` (`pause`) |
| A template commit wrote while a record accepted before its request still waited to read its template: that record dropped or encoded under the new template | the commit waits until no accepted header has its template read still to come; header reads still go first | `commit_backlog` (`config`) |

The outline is fixed at 154.44 x 308.88 um (47,703 um2). The block is one flat
level, so flat timing across a hierarchy does not apply. The figures below come
from that run, its own scripts and the flow on the same layout
(`runs/035-release-1.3.rst`).

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, every mode | slack >= 0 | sign-off slack 84 of 84 and corners 17 of 17: setup WNS at SS +41.2 ps in func and mbist, +35.8 ps in capture, +795.1 ps in shift; flow's extraction: setup WNS +28.9 ps in func and mbist, +12.6 ps in capture, +793.2 ps in shift | runs/035, make views |
| Hold at FF (and SS, TT) | slack >= 0 | sign-off hold WNS at FF +14.9 ps in every mode; flow's extraction +15.0 ps at FF in every mode | runs/035, make views |
| Slew and load | Liberty's 320 ps, 23.04 fF | sign-off electrical check 25 of 25 | runs/035 |
| Clock slew at TT | 60 ps | own 34.7 ps worst on 17,029 register and macro clock pins; `clk` 344.2 to 361.4 ps at SS, skew 17.3 ps | make clocks |
| Latency, header accepted to first byte sampled | 13 cycles | 12 on the throughput workload; every record of every bench run within 13, the parts on register accesses, MAC pauses, reused queue entries and flushing messages included | bench, runs/035 |
| Egress throughput on the workload | goal 31.5 bytes a cycle | 31.98; 32.00 before and after a one-cycle MAC pause | bench `workload`, `pause` |
| Static IR drop at 1.25 x the power case | 3% per rail (2.4% at the case's power) | sign-off 1.50% VDD, 1.78% VSS (TT); own 1.85%, 2.16% at 93.0 mW (SS), 1.50%, 1.78% at 99.0 mW (TT), 1.26%, 1.50% at 109.0 mW (FF) | runs/035, make ir-workload |
| IR on the throughput workload (own) | 2.4% | 1.84% VDD, 2.19% VSS (SS); 1.50%, 1.80% (TT); 1.25%, 1.53% (FF) | make ir-workload |
| BIST-mode IR of each group and half (own) | 2.4% | at SS 2.14% VDD (group 2), 2.36% VSS (group 1, lower half, egress bank 0); at TT 1.75%, 1.93%; at FF 1.46%, 1.61% | make ir-bist |
| SLVT share | at most 28% of cells | 5.69% (6,733 of 118,360 cells) | make vt-share |
| Scan | 16 chains within 10 flops, lockups at clock changes | 16 chains of 1,059 to 1,062 flops, 3 lockup latches; shift at three clock phasings and one capture at zero delay and with SDF at SS and FF, 16,962 flops, 0 differ, no timing check violation | make scan-sim |
| Memory BIST and TAP | all ten macros, through the TAP | IDCODE 10E4E001; walk 1 at clk cycles 4 to 2,563, walk 2 at 2,564 to 5,123, each macro in its group and half, no fail bit, at zero delay and with SDF at SS and FF | make bist-sim |
| Outline | tall 2:1 at 46%, fixed at RTL freeze | 154.44 x 308.88 um, 46.5% at the floorplan, 47.95% after the clock tree (46 +- 2 allowed by the floorplan rules) | runs/035 |
| Coverage | 90% of lines and branches | 100% of lines (1,461), 99.58% of branches (711 of 714) | CI, runs/035 |
| Mutants | 26 of 30 and 14 of 20 caught | 30 of 30 and 20 of 20 | CI, runs/035 |
| Size | about 50,000 cells (estimate; 150,000 allowed at synthesis) | 105,753 cells after synthesis, 118,360 routed | runs/035 |

Closed for release 1.3: the three faults of release 1.2's RTL, each with a
bench part that fails on release 1.2's RTL and passes on release 1.3's; the
interface's rule for a template commit and the records before it, with no
exception; `make bench-checks` with no assertion firing and its self-test;
the layout from the sources with 0 router markers; every own script (`make
vt-share`, `scan-sim`, `bist-sim`, `reset-sim`, `ir-bist`, `ir-workload`,
`clocks`, `floorplan-check`, `equiv-routed`); `make ci` from a fresh clone
of commit d7193fe with an empty HOME (bench, coverage 100% of lines and
99.58% of branches, mutants 30 of 30 and 20 of 20); the hand-off views and
their excerpt ([doc/views_excerpt.txt](doc/views_excerpt.txt)); the
documents.

Open, and limits of what was shown:

- Release 1.3 is not signed off: its whole sign-off run had not ended when
  the work was handed over (see Status), so it has no verdict line and its
  record rows were not written.
- No release run (`--release` from a fresh clone with an empty build) was made
  for release 1.3.
- The sign-off's rtl check rests 69 of its 50,179 compare points on 20,000
  random cycles rather than a proof; the own `make equiv` (in CI) and `make equiv-routed`
  are full proofs.
- The tightest drop is the BIST set of egress bank 0 at SS, 2.36% on VSS
  against 2.4%, an estimate on the macros' typical-only views. Denser M5 and M7
  straps over the macros cost setup slack on release 1.2's sources
  (`runs/033-release-1.2.rst`) and were not taken.
- The placed block fills 47.95% of the core after the clock tree, 0.05 points
  inside the floorplan rules' 46 +- 2.
- The drc check runs its deck on a sample of 100 of the die's 496 windows.
- `make schedule-mutants` was not run on release 1.2's or 1.3's RTL and bench.
  Its last result (14 of 14 mutants caught) is release 1.1's
  (`runs/031-release-1.1.rst`).
- CI from a fresh clone took 44 minutes at low priority beside the whole
  sign-off run, against the 20 minutes aimed at. Most of it is the compile of
  the bench, whose largest generated file takes one compiler process about
  half an hour.
- The `lapping` part checks no latency, and the random second half of
  `short_flush` is not shown to catch a fault (`doc/verification.rst`,
  Limits of the testbench).
- A TPL_COMMIT behind a MAC pause now waits for the pause to end
  (`doc/interface.rst`, Register port).
- The macros have typical-corner views only, so paths through them, their
  power and the drop are estimates.

## Earlier releases

Release 1.2 (commit 67284aa) repaired six faults of release 1.1's RTL and fed
the grid at one 50 um bump array; its whole sign-off run did not end, so it
was never signed off, and it holds the three faults of the table above
(`runs/033-release-1.2.rst`). Release 1.1 (an ECO of the BIST schedule on
release 1.0's routed database, level `oen_bist_groups`) was released from
commit cfefc5b with SIGNOFF PASS at both levels (`runs/031-release-1.1.rst`),
and release 1.0 from commit 28dc7f5 (`runs/026-release.rst`). Both computed
the drop with two bump lattices, twice the bumps a rail of the array (review
row R35), and both hold the faults repaired in releases 1.2 and 1.3.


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
