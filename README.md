# Kimball-OEN order encoder

Kimball-OEN is the order encoder of a trading NIC. It takes order records from
the host DMA as 256-bit AXI4-Stream beats, looks up each record's template,
drops the absent fields, appends up to four strings from an on-chip pool and
sends the exchange's length-prefixed binary messages to the MAC as a continuous
byte stream of 32 bytes a cycle. The block is one flat level, `oen`, in the
ASAP7 PDK at 1.0 GHz at the SS corner, with ten SRAM macros, full scan, memory
BIST and an IEEE 1149.1 TAP.

![routed layout of release 1.4](doc/oen_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports, formats and
registers are in [doc/interface.rst](doc/interface.rst), scan, BIST and the TAP
for the test team in [doc/test.rst](doc/test.rst), the test plan in
[doc/verification.rst](doc/verification.rst), integration notes in
[doc/integration.rst](doc/integration.rst) and the review table in
[doc/design_review.rst](doc/design_review.rst). The tools that the flow calls,
their versions and the step each one runs are in [tools/README.rst](tools/README.rst).

## Status

Release 1.4 mends two faults of release 1.3's packer that gave a first byte
14 cycles after its header, and the block is laid out again from its sources
by the flow, as one level, `oen`, with no ECO. Its whole sign-off with
`--record` (`runs/037-release-1.4.rst`, commit 63714fd, layout built from its
sources in an empty build folder) ended in 2 h 32 min with SIGNOFF FAIL: 28
checks passed and one failed, gatesim, whose `tap` run stopped on the routed
netlist. That run's `test_mode` step toggled `scan_en`, which shifts the scan
chains and the `cfg_clk` flops in them, and then reset only the core, so the
register port was left in a shifted state. The interface now requires both
resets after scan shift, and the bench applies them (commit 476838b). The
sign-off's gatesim check alone (`--only gatesim`) then passed all 24 netlist
runs on the same layout, but no whole sign-off has run since, so release 1.4
is **not signed off**. Every own script passed on the same layout.

The changes, each with a bench part that fails on release 1.3's RTL and passes
on release 1.4's (`doc/verification.rst`, `doc/design_review.rst` R40 and R41):

| Fault of release 1.3 | Repair | Bench part (run) |
|---|---|---|
| Header-only orders of three or four strings flushed a partial beat each behind the egress backlog of a MAC pause, beats that the admission rule did not count: latency 14 | a partial last beat stays open while two beats wait ahead of it and is closed with `tlast` once they do not, which brings it to the MAC at the same edge as a flush | `string_flush` (`pause`) |
| The last step of a long order waited one cycle for the next message's place, and the MAC got no beat at one edge: latency 14 | the last step goes on and the next message is taken in the following cycle with its place worked out | `long_gap` (`latency`) |

The outline is fixed at 154.44 x 308.88 um (47,703 um2). The block is one flat
level, so flat timing across a hierarchy does not apply. The figures below come
from that run, its own scripts and the flow on the same layout
(`runs/037-release-1.4.rst`).

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, every mode | slack >= 0 | sign-off slack 84 of 84 and corners 17 of 17: setup WNS at SS +55.6 ps in func, capture and mbist, +821.2 ps in shift; flow's extraction: setup WNS +48.8 ps in func, capture and mbist, +818.2 ps in shift | runs/037, make views |
| Hold at FF (and SS, TT) | slack >= 0 | sign-off hold WNS at FF +14.7 ps in every mode; flow's extraction +15.0 ps at FF in every mode | runs/037, make views |
| Slew and load | Liberty's 320 ps, 23.04 fF | sign-off electrical check 25 of 25 | runs/037 |
| Clock slew at TT | 60 ps | own 34.2 ps worst on 17,037 register and macro clock pins; `clk` 317.1 to 334.9 ps at SS, skew 17.8 ps | make clocks |
| Latency, header accepted to first byte sampled | 13 cycles | 12 on the throughput workload; every record of every bench run within 13, the parts on register accesses, MAC pauses, reused queue entries, flushing messages and messages behind long orders included | bench, runs/037 |
| Egress throughput on the workload | goal 31.5 bytes a cycle | 31.98; 32.00 before and after a one-cycle MAC pause | bench `workload`, `pause` |
| Static IR drop at 1.25 x the power case | 3% per rail (2.4% at the case's power) | sign-off 1.50% VDD, 1.78% VSS (TT); own 1.84%, 2.16% at 92.4 mW (SS), 1.50%, 1.78% at 98.6 mW (TT), 1.25%, 1.50% at 108.2 mW (FF) | runs/037, make ir-workload |
| IR on the throughput workload (own) | 2.4% | 1.83% VDD, 2.18% VSS (SS); 1.49%, 1.79% (TT); 1.24%, 1.52% (FF) | make ir-workload |
| BIST-mode IR of each group and half (own) | 2.4% | at SS 2.14% VDD (group 2), 2.38% VSS (group 1, lower half, egress bank 0); at TT 1.74%, 1.94%; at FF 1.45%, 1.63% | make ir-bist |
| SLVT share | at most 28% of cells | 4.16% (4,951 of 119,048 cells) | make vt-share |
| Scan | 16 chains within 10 flops, lockups at clock changes | 16 chains of 1,060 to 1,062 flops, 2 lockup latches; shift at three clock phasings and one capture at zero delay and with SDF at SS and FF, 16,971 flops, 0 differ, no timing check violation | make scan-sim |
| Memory BIST and TAP | all ten macros, through the TAP | IDCODE 10E4E001; walk 1 at clk cycles 4 to 2,563, walk 2 at 2,564 to 5,123, each macro in its group and half, no fail bit, at zero delay and with SDF at SS and FF | make bist-sim |
| Outline | tall 2:1 at 46%, fixed at RTL freeze | 154.44 x 308.88 um, 46.4% at the floorplan, 47.91% placed (46 +- 2 allowed by the floorplan rules) | runs/037 |
| Coverage | 90% of lines and branches | 100% of lines, 99.59% of branches (3 not reached) | runs/037 |
| Mutants | 26 of 30 and 14 of 20 caught | 30 of 30 and 20 of 20 | runs/037 |
| Size | about 50,000 cells (estimate; 150,000 allowed at synthesis) | 105,391 cells after synthesis (size check), 119,048 placed and routed | runs/037 |

Closed for release 1.4: the two faults of release 1.3's RTL, each with a
bench part that fails on release 1.3's RTL and passes on release 1.4's;
`make bench-checks` with no assertion firing and its self-test (the body slot
assertion fires 1,335 times with the R22 fix taken back, the continuing load
assertion 540 times with the continuation rule taken back); the layout
from the sources with 0 router markers; every own script (`make vt-share`,
`scan-sim`, `bist-sim`, `reset-sim`, `ir-bist`, `ir-workload`, `clocks`,
`floorplan-check`, `equiv-routed`); the hand-off views and their excerpt
([doc/views_excerpt.txt](doc/views_excerpt.txt)); `make ci` from a fresh
clone of commit 3e527d3 with an empty HOME (bench 17 of 17, coverage 100% of
lines and 99.59% of branches, mutants 30 of 30 and 20 of 20, the flow to
placement with its checks); the documents.

Open, and limits of what was shown:

- Release 1.4 is not signed off: its whole sign-off failed gatesim on the
  bench's `tap` run (see Status). With the bench mended at commit 476838b the
  gatesim check alone passes 24 of 24 runs, but the whole sign-off has not
  been run again. `runs/signoff.csv` holds the figures of the failed run,
  written by `--record`.
- No release run (`--release` from a fresh clone with an empty build) was made
  for release 1.4.
- The tightest drop is the BIST set of egress bank 0 at SS, 2.38% on VSS
  against 2.4%, an estimate on the macros' typical-only views.
- The placed block fills 47.91% of the core, 0.09 points inside the floorplan
  rules' 46 +- 2.
- The drc check runs its deck on a sample of the die's windows.
- `make schedule-mutants` was not run on releases 1.2 to 1.4. Its last result
  (14 of 14 mutants caught) is release 1.1's (`runs/031-release-1.1.rst`).
- CI from a fresh clone takes longer than the 20 minutes aimed at: `make ci`
  from a clone of commit 3e527d3 with an empty HOME passed in 37 min 45 s at
  low priority beside a sign-off run. Most of it is the compile of the bench.
- The `lapping` part checks no latency, the random second half of
  `short_flush` and the lane sweep of `long_gap` are not shown to catch a
  fault, and the stimulus of `string_flush` was tuned on release 1.3's RTL
  (`doc/verification.rst`, Limits of the testbench).
- A TPL_COMMIT behind a MAC pause waits for the pause to end
  (`doc/interface.rst`, Register port).
- The macros have typical-corner views only, so paths through them, their
  power and the drop are estimates.

## Earlier releases

Release 1.3 (commit 882b5c6) mended three faults of release 1.2's RTL; its
whole sign-off run did not end, so it was never signed off, and it holds the
two faults of the table above (`runs/035-release-1.3.rst`). Release 1.2
(commit 67284aa) repaired six faults of release 1.1's RTL and fed the grid at
one 50 um bump array; its whole sign-off run did not end either
(`runs/033-release-1.2.rst`). Release 1.1 (an ECO of the BIST schedule on
release 1.0's routed database, level `oen_bist_groups`) was released from
commit cfefc5b with SIGNOFF PASS at both levels (`runs/031-release-1.1.rst`),
and release 1.0 from commit 28dc7f5 (`runs/026-release.rst`). Both computed
the drop with two bump lattices, twice the bumps a rail of the array (review
row R35), and both hold the faults repaired in releases 1.2 to 1.4.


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
