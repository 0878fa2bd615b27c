# Kimball-OEN order encoder

Kimball-OEN is the order encoder of a trading NIC. It takes order records from
the host DMA as 256-bit AXI4-Stream beats, looks up each record's template,
drops the absent fields, appends up to four strings from an on-chip pool and
sends the exchange's length-prefixed binary messages to the MAC as a continuous
byte stream of 32 bytes a cycle. The block is one flat level, `oen`, in the
ASAP7 PDK at 1.0 GHz at the SS corner, with ten SRAM macros, full scan, memory
BIST and an IEEE 1149.1 TAP.

![routed layout](doc/oen_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports, formats and
registers are in [doc/interface.rst](doc/interface.rst), scan, BIST and the TAP
for the test team in [doc/test.rst](doc/test.rst), the test plan in
[doc/verification.rst](doc/verification.rst), integration notes in
[doc/integration.rst](doc/integration.rst) and the review table in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off** yet. The whole sign-off run of the layout of
commit 51252f4 gave SIGNOFF FAIL on electrical alone (`runs/021-whole-signoff.rst`).
Both of its classes are fixed at their causes in the flow, and review row R24
in the RTL (`runs/023-electrical-r24.rst`): on the layout that the flow builds
from commit 806f9f8 a partial sign-off passes slack, electrical, bench, power,
placement, size, mutants and coverage, and `signoff/pending` is empty. The
release run of that layout from a fresh clone has not given its verdict yet.
The RTL was frozen at commit bebfe40; two changes followed, for review rows
R22 (commit 27de710) and R24 (commit fc92b3e). The outline is fixed at
154.44 x 308.88 um (47,703 um2). The block is one flat level, so flat timing
across a hierarchy does not apply.

Unless a row says otherwise, the figures below come from the layout of commit
51252f4 and the whole sign-off run of it (`runs/021-whole-signoff.rst`); those
of the layout of commit 806f9f8 are in `runs/023-electrical-r24.rst`.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, every mode | slack >= 0 | setup WNS func +44.0 ps, capture +44.0 ps, mbist +44.0 ps, shift +820.0 ps (sign-off's extracted timing; slack check passes 84 of 84) | runs/021 |
| Hold at FF (and SS, TT) | slack >= 0 | +14.9 ps at FF in every mode; +24.0 ps at TT, +35.3 ps at SS | runs/021 |
| Clock slew at TT | 60 ps | own: 28.3 ps worst on 17,019 register and macro clock pins; sign-off's clocks check passes 44 of 44 | make clocks, runs/021 |
| Latency, header accepted to first byte sampled | 13 cycles | 12 on the throughput workload; every record of every bench run within 13 | bench `workload`, runs/021 |
| Egress throughput on the workload | goal 31.5 bytes a cycle | 31.98 | bench `workload`, runs/021 |
| Static IR drop at 1.25 x the power case | 3% per rail (2.4% at the case's power) | sign-off: ir check passes at 96.5 mW (TT); own at the command's corner and macro power: 1.32% VDD, 1.71% VSS at 99.1 mW (TT), 1.09%, 1.43% at 109.0 mW (FF) | make ir-workload, runs/022 |
| IR on the throughput workload (own) | 2.4% | 1.31% VDD, 1.72% VSS at 97.3 mW (TT); 1.09%, 1.44% at 107.0 mW (FF) | make ir-workload |
| BIST-mode IR of each group (own) | 2.4% | at TT: group 1 1.96% VDD, 1.24% VSS; group 2 1.36% VDD, 2.09% VSS (macros 4 to 8), 1.36%, 1.25% (4, 5, 9); at FF 1.74% at most | make ir-bist |
| SLVT share | at most 28% of cells | 4.85% (5,776 of 119,171 cells) | make vt-share, runs/021 |
| Scan | 16 chains within 10 flops, lockups at clock changes | 16 chains of 1,059 to 1,061 flops ordered by clock leaf, 4 lockup latches, synchronizer pairs whole; shift and one capture simulated on the routed netlist at zero delay and with SDF at SS and FF, 17,529 strobes a run, 16,951 captured flops equal to the zero-delay netlist, no timing check violation | make scan-sim, runs/021 |
| Memory BIST and TAP | all ten macros, through the TAP | IDCODE 10E4E001; March C- in two groups (clk cycles 4 to 2,563 and 2,564 to 5,123), no fail bit, at zero delay and with SDF at SS and FF; a stuck bit in each macro model shows exactly its fail bit | make bist-sim, runs/021 |
| Outline | tall 2:1 at 46%, fixed at RTL freeze | 154.44 x 308.88 um, 46.3% at the floorplan, 47.9% placed, 49.1% routed | runs/021 |
| Coverage | 90% of lines and branches | 100% of lines, 99.29% of branches | runs/021 |
| Mutants | 26 of 30 and 14 of 20 caught | 30 of 30 and 20 of 20 | runs/020, runs/021 |
| Size | about 50,000 cells (estimate; 150,000 allowed at synthesis) | 105,651 cells after synthesis, 119,171 routed (without fill and macros) | runs/021 |

Clock skew and insertion delay (own, `make clocks`, SS, routed): `clk` 318.3
to 341.2 ps, skew 22.9 ps, the port registers within 13.6 ps of the mean, the
ten macros' clock pins at 323.4 to 331.8 ps; `cfg_clk` 117.7 to 119.9 ps;
`tck` 225.6 to 240.3 ps. Worst clock slew at TT on the 17,019 register and
macro clock pins: 28.3 ps against 60 ps. CI takes about 19 minutes on a loaded
machine (`runs/020-ci.rst`).

Closed: RTL freeze and the one change after it (R22); the clock tree with
every macro clock pin as a sink of its own leaf; the chains ordered by clock
leaf after the tree, with the full chain listing and test protocol in
[doc/scan_chains.txt](doc/scan_chains.txt); routing on M2 to M7, fill, the GDS
and the hand-off views with the timing reports of every mode
([doc/views_excerpt.txt](doc/views_excerpt.txt)); the scan shift and capture,
BIST-through-TAP and four-state reset simulations of the routed netlist, with
SDF at SS and FF; every mutant caught; coverage and mutants in CI.

Open, each also in [signoff/pending](signoff/pending) where it is a miss:

- The setup loss of the shift hold repair on the register port's crossing into
  `clk` is understood (`runs/019-scan-order.rst`) but not fixed at its cause;
  that path is now the second worst at +48.4 ps.
- The own drop scripts agree with the command within 3% on each rail
  (`runs/022-own-drop.rst`: TT, the command's macro power, the grid solved as
  the command does). At SS, which is not judged, BIST group 1 reached 2.41% on
  VDD and group 2 2.58% on VSS on the layout of that record; a regrouping that
  meets 2.4% there is given in it and not made.
- The drc check runs its deck on a sample of windows: three draws of 100 of
  the die's 496 windows passed (`runs/021-whole-signoff.rst`).
- Release 1.0 (`signoff run signoff/oen.toml --release` after `make signoff`
  from a fresh clone) has not been made.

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
| `make image`, `make picture` | the placed units with a legend, and the routed block, for the documents |
| `make signoff` | everything from a clean checkout to GDS, then the whole sign-off and the own checks |

Open items of the sign-off stand in [signoff/pending](signoff/pending).
