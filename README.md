# Kimball-OEN order encoder

Kimball-OEN is the order encoder of a trading NIC. It takes order records from
the host DMA as 256-bit AXI4-Stream beats, looks up each record's template,
drops the absent fields, appends up to four strings from an on-chip pool and
sends the exchange's length-prefixed binary messages to the MAC as a continuous
byte stream of 32 bytes a cycle. The block is one flat level, `oen`, in the
ASAP7 PDK at 1.0 GHz at the SS corner, with ten SRAM macros, full scan, memory
BIST and an IEEE 1149.1 TAP.

![routed layout of release 1.1](doc/oen_bist_groups_routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports, formats and
registers are in [doc/interface.rst](doc/interface.rst), scan, BIST and the TAP
for the test team in [doc/test.rst](doc/test.rst), the test plan in
[doc/verification.rst](doc/verification.rst), integration notes in
[doc/integration.rst](doc/integration.rst) and the review table in
[doc/design_review.rst](doc/design_review.rst).

## Status

Release 1.1 is an ECO of the memory BIST schedule on release 1.0's routed
database, signed off as its own level, `oen_bist_groups`. It was released from
commit cfefc5b: `make signoff SIGNOFF_FLAGS=--release` from a fresh clone with
an empty build folder gave **SIGNOFF PASS** at both levels, `oen` (30 checks
passed) and `oen_bist_groups` (31 checks passed), with `signoff/pending` empty,
in 3 hours 7 minutes (`runs/031-release-1.1.rst`). The own scripts pass on the
ECO's layout; on release 1.0's layout all pass but `make ir-bist`, which fails
at SS by the miss that release 1.1 fixes.
Release 1.0 (`oen`) was signed off from commit 28dc7f5 (`runs/026-release.rst`)
but misses the BIST drop limit at SS, which release 1.1 fixes. The RTL was
frozen at commit bebfe40; two changes followed, for review rows R22 (commit
27de710) and R24 (commit fc92b3e), and the ECO's patch is in
[eco/bist_groups](eco/bist_groups). The outline is fixed at 154.44 x 308.88 um
(47,703 um2). The block is one flat level, so flat timing across a hierarchy
does not apply.

The next layout feeds its power grid at one 50 um bump array, 9 sites a rail,
as the chip places them (integration notes, Power grid, bumps and keep-outs).
The drop figures of both releases below rest on a bump of each rail every 50
um, twice the sites a rail. On the layout of commit bef6343, `make ir-workload`
and `make ir-bist` give at most 2.14% VDD and 2.36% VSS at SS, 1.74% and 1.92%
at TT and 1.45% and 1.60% at FF (BIST group 1, lower half, on VSS), within 2.4%
in every case; the power case reads 1.84% VDD and 2.15% VSS at SS. Sign-off was
not run on that layout.

## Release 1.1

Released from commit cfefc5b (`runs/031-release-1.1.rst`): **SIGNOFF PASS
oen_bist_groups** (31 checks passed; not applicable: antenna, levels, faults)
and **SIGNOFF PASS oen** (30 checks passed) with the release bars,
`signoff/pending` empty; the own scripts pass on the ECO's layout, and on
release 1.0's layout all but `make ir-bist` at SS (the miss fixed here).

The BIST controller walks the ten macros in two groups of 2,560 `clk` cycles.
Release 1.0's groups (macros 0 to 3, then 4 to 9 with three egress banks
together) reach 2.42% on VDD and 2.57% on VSS at SS against 2.4%
(`runs/028-bist-drop.rst`). Release 1.1 changes only the controller's group and
half tables (`MACRO_GROUP`, `MACRO_HALF` in `rtl/oen_mbist.sv`): group 1 takes
template store bank 0, string pool banks 0 and 1 and egress banks 0 and 1 (one
in each half of the walk), group 2 the other five the same way. The table is
the one with the most margin at SS of five two-walk candidates computed on
release 1.0's layout, and it follows the scheduling of the test document with
the drop's constraints ([doc/test.rst](doc/test.rst), Groups). No register,
port, pin, clock tree or scan chain changes, and the views seen by the chip
keep their ports and timing arcs.

The ECO is a script on release 1.0's routed database: `make eco-sources`
applies the patches of `eco/bist_groups` to a copy of the sources, `make
eco-synth` synthesizes the copy with release 1.0's settings, and `make
eco-layout` finds the six issue registers whose logic changed, copies their
cones in (22 cells), places them with every other cell fixed, routes the changed
nets and writes the GDS and parasitics. Sign-off's frozen check counts 22 cells
added, 0 removed, 0 resized, 0 moved and 199 nets rerouted. `make <target>
LEVEL=oen_bist_groups` runs the views and own scripts on the ECO's layout.

Figures of the ECO's layout, from the release run (`runs/031-release-1.1.rst`,
commit cfefc5b) and the own scripts in it; every figure equals that of the
level's first whole run (`runs/029-eco-bist-groups.rst`, scripts of commit
9c9490f with the patches of commit e8384ae):

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, every mode | slack >= 0 | setup WNS func +47.0 ps, capture +45.3 ps, mbist +47.0 ps, shift +828.2 ps; slack check 84 of 84 | runs/031 |
| Hold at FF (and SS, TT) | slack >= 0 | +14.4 ps at FF in every mode; +22.3 ps at TT, +34.0 ps at SS | runs/031 |
| Slew and load | Liberty's 320 ps, 23.04 fF | worst slew 300.1 ps at SS, at a new gate of the ECO; electrical check 25 of 25 | runs/031 |
| Clock slew at TT | 60 ps | 31.8 ps, clocks check passed; own clk 308.2 to 335.3 ps, skew 27.1 ps | runs/031, make clocks |
| Latency, header accepted to first byte sampled | 13 cycles | 12 | bench `workload`, runs/031 |
| Egress throughput on the workload | goal 31.5 bytes a cycle | 31.98 | bench `workload`, runs/031 |
| Static IR drop at 1.25 x the power case | 3% per rail (2.4% at the case's power) | sign-off 1.72% VSS (12.0 mV) at 96.06 mW (TT); own 1.62%, 2.08% (SS), 1.31%, 1.70% (TT), 1.09%, 1.42% (FF) | runs/031, make ir-workload |
| IR on the throughput workload (own) | 2.4% | 1.62% VDD, 2.09% VSS (SS); 1.31%, 1.71% (TT); 1.09%, 1.44% (FF) | make ir-workload, runs/031 |
| BIST-mode IR of each group and half (own), at SS, TT and FF | 2.4% | at SS 2.04% VDD (group 2), 2.37% VSS (group 1, lower half); at TT 1.66%, 1.93%; at FF 1.37%, 1.60% | make ir-bist, runs/031 |
| Memory BIST and TAP | all ten macros, through the TAP | each macro in its new group and half, no fail bit, at zero delay and with SDF at SS and FF; a stuck bit in each macro model shows exactly its fail bit | make bist-sim, runs/031 |
| Scan | 16 chains, shift and capture | the chains of release 1.0; shift at three phasings and one capture at zero delay and with SDF at SS and FF, 0 flops differ | make scan-sim, runs/031 |
| Equivalence | the netlist equals the RTL | sign-off's equiv and rtl pass; own proof of the routed netlist against the patched RTL | runs/031, make equiv-routed |
| Coverage | 90% of lines and branches | 100% of lines, 99.29% of branches | runs/031 |
| Mutants | 26 of 30 and 14 of 20 caught | 30 of 30 and 20 of 20 | runs/031 |
| Size | about 50,000 cells (estimate; 150,000 allowed at synthesis) | 105,584 cells after synthesis, 118,703 routed | runs/031 |

Closed for release 1.1: the drop scripts read the schedule from the RTL that
they analyse and judge SS as well as TT and FF; the candidates' figures and the
choice; the patches, the ECO's synthesis and layout stages; the ECO level's
sign-off configuration with its own design description (a damaged patched file
fails its design check) and frozen table; its first whole run with `--record`;
its netlist simulations, drop analyses, clock report, own equivalence proof and
hand-off views ([doc/views_excerpt_bist_groups.txt](doc/views_excerpt_bist_groups.txt),
written again byte for byte in the release clone); the release run of both
levels (`runs/031-release-1.1.rst`); a mutant of each acting bit of the BIST
group and half tables fails the ECO bench's `tap` run, 14 of 14 (`make
schedule-mutants LEVEL=oen_bist_groups`, `doc/verification.rst`).

Open for release 1.1:

- The VSS margin at SS is 0.03 points, at egress bank 0 working alone; no
  two-walk table gives more on this layout, and the figure rests on the
  macros' typical-only views.
- The drc check samples windows: on the ECO's layout the release run's draw
  and seeds 2 to 8 passed and covered 313 distinct windows of 496, so 183
  were never checked; later draws add fewer and fewer new windows
  (`runs/031-release-1.1.rst`). About 9 of the 22 new gates lay in the first
  three draws' windows (`runs/029-eco-bist-groups.rst`); that count was not
  made again for the eight draws.
- Release 1.0's own `make ir-bist` fails at SS, so `make signoff` of both
  levels reports that miss for level `oen` and exits with status 2 (it did in
  the release run), and `make views` of release 1.0 stops there; it is a fact
  of release 1.0, whose committed excerpt (`doc/views_excerpt.txt`) holds its
  TT and FF figures.

## Release 1.0

Release 1.0 is `make signoff SIGNOFF_FLAGS=--release` from a fresh clone with
an empty build folder: synthesis, the flow to GDS, the whole sign-off with the
release bars, then the project's own scripts. It was made from commit 28dc7f5
and took 3 hours 56 minutes (`runs/026-release.rst`). Its layout is that of commit
806f9f8 (`runs/023-electrical-r24.rst`); the flow is pinned to a thread count,
so every figure of the sign-off report equals that of the earlier release
attempt (`runs/024-release.rst`), which failed the record check alone on a
count left from an older layout. Every figure below comes from the release run
or from the own scripts on its layout, as the last column says.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, every mode | slack >= 0 | setup WNS func +45.3 ps, capture +45.1 ps, mbist +45.3 ps, shift +828.2 ps; slack check 84 of 84 | runs/026 |
| Hold at FF (and SS, TT) | slack >= 0 | +14.4 ps at FF in every mode; +22.3 ps at TT, +34.0 ps at SS | runs/026 |
| Slew and load | Liberty's 320 ps, 23.04 fF | worst slew 266.4 ps at SS; electrical check 25 of 25 | runs/026 |
| Clock slew at TT | 60 ps | sign-off 31.9 ps, clocks check 44 of 44; own 32.5 ps on 17,018 register and macro clock pins | runs/026, make clocks |
| Latency, header accepted to first byte sampled | 13 cycles | 12 on the throughput workload; every record of every bench run within 13 | bench `workload`, runs/026 |
| Egress throughput on the workload | goal 31.5 bytes a cycle | 31.98 | bench `workload`, runs/026 |
| Static IR drop at 1.25 x the power case | 3% per rail (2.4% at the case's power) | sign-off 1.36% VDD, 1.72% VSS at 96.05 mW (TT); own 1.31%, 1.70% at 98.6 mW (TT), 1.09%, 1.42% at 108.0 mW (FF) | runs/026, make ir-workload |
| IR on the throughput workload (own) | 2.4% | 1.31% VDD, 1.71% VSS at 97.2 mW (TT); 1.09%, 1.44% at 106.0 mW (FF) | make ir-workload |
| BIST-mode IR of each group (own), at SS, TT and FF | 2.4% | **missed at SS** (fixed in release 1.1): walk 1 (macros 0 to 3) 2.42% VDD, walk 2 low (4 to 8) 2.57% VSS; at TT walk 1 1.96% VDD, 1.23% VSS, walk 2 1.36%, 2.09% (4 to 8) and 1.36%, 1.24% (4, 5, 9); at FF 1.73% at most | make ir-bist, runs/028 |
| SLVT share | at most 28% of cells | 3.72% (4,414 of 118,681 cells) | make vt-share |
| Scan | 16 chains within 10 flops, lockups at clock changes | 16 chains of 1,058 to 1,061 flops ordered by clock leaf, 3 lockup latches, synchronizer pairs whole; shift at three clock phasings and one capture on the routed netlist at zero delay and with SDF at SS and FF, 17,529 strobes a run, 16,951 captured flops equal to the zero-delay netlist, no timing check violation | make scan-sim, runs/026 |
| Memory BIST and TAP | all ten macros, through the TAP | IDCODE 10E4E001; March C- in two groups (clk cycles 4 to 2,563 and 2,564 to 5,123), no fail bit, at zero delay and with SDF at SS and FF; a stuck bit in each macro model shows exactly its fail bit | make bist-sim, runs/026 |
| Outline | tall 2:1 at 46%, fixed at RTL freeze | 154.44 x 308.88 um, 46.4% at the floorplan, 48.8% routed; goals 6 of 6 | runs/026 |
| Coverage | 90% of lines and branches | 100% of lines, 99.29% of branches | runs/026 |
| Mutants | 26 of 30 and 14 of 20 caught | 30 of 30 and 20 of 20 | runs/026 |
| Size | about 50,000 cells (estimate; 150,000 allowed at synthesis) | 105,692 cells after synthesis, 118,681 routed (without fill and macros) | runs/026 |

The own scripts' figures (make scan-sim, bist-sim, reset-sim, clocks,
ir-workload, ir-bist, vt-share, floorplan-check) come from the release run's
own scripts, which all passed (`runs/026-release.rst`). Clock skew and
insertion delay (own, `make clocks`, SS, routed): `clk` 308.1 to 335.0 ps,
skew 27.0 ps, the port registers within 17.2 ps of the mean, the ten macros'
fourteen clock pins at 312.8 to 321.3 ps; `cfg_clk` 105.6 to 110.0 ps; `tck`
216.3 to 228.3 ps. CI from a fresh clone takes 9 to 12 minutes
(`runs/027-ci.rst`).

The hand-off views (`make views`: GDS, routed database, DEF, netlists with and
without supplies, LEF abstract, Liberty at SS and FF written one corner a
session, SPEF, the SDC of each mode, the chain description, and the timing,
clock and IR reports of every mode) build from the routed layout; none is
committed, and their excerpt is [doc/views_excerpt.txt](doc/views_excerpt.txt).
[doc/integration.rst](doc/integration.rst) gives how each is made and the
figures for chip integration.

Closed: release 1.0 with SIGNOFF PASS and nothing pending; RTL freeze and the
two changes after it (R22, R24); the electrical misses of `runs/021` at their
causes (slew repaired in scan shift, where the observation flops are clocked,
at global route and on the routed wires; the port buffer of `cfg_rst_n` kept);
the clock tree with every macro clock pin as a sink of its own leaf; the chains
ordered by clock leaf after the tree, with the full chain listing and test
protocol in [doc/scan_chains.txt](doc/scan_chains.txt); routing on M2 to M7,
fill, the GDS and the hand-off views; the scan shift and capture,
BIST-through-TAP and four-state reset simulations of the routed netlist, with
SDF at SS and FF; every mutant caught; coverage and mutants in CI.

Open, and limits of what was shown:

- The drc check runs its deck on a sample of windows. On the release layout
  three draws of 100 of the die's 496 windows passed (the release run, and
  seeds 2 and 3). Together they covered 214 distinct windows (43.1%; 100, then
  71 and 43 not drawn before, counted by `scripts/drc_windows.py` from the
  windows that the command's reports keep), so 282 windows were never checked.
- The sign-off's rtl check rests 67 of its 50,129 compare points
  (`u_ingress.e_last_count` and others) on 20,000 random cycles rather than a
  proof. The own equivalence run of the placed netlist against the RTL
  (`make equiv`, in CI) is a full proof.
- The BIST schedule misses the drop limit at SS, the specification's corner,
  on the release layout: walk 1 (macros 0 to 3) reaches 2.42% on VDD at
  template store bank 1 and walk 2 in its low half (macros 4 to 8) 2.57% on
  VSS at egress bank 0, against 2.4% (`make ir-bist`, `runs/028-bist-drop.rst`;
  estimates, since the macros' views are typical only). TT and FF are within
  it. Release 1.1 changes the schedule. The own drop scripts agree with the
  command within 3% on each rail (`runs/022-own-drop.rst`).
- The record (`runs/signoff.csv`) was written for this layout by partial runs
  with `--record` (`runs/023-electrical-r24.rst`, `runs/024-release.rst`),
  not by one whole run; its wire length stays from the layout of
  `runs/021-whole-signoff.rst` (1,072,728 um against 1,081,337 um measured,
  within its 2%).
- The macros have typical-corner views only, so paths through them, their
  power and the drop are estimates.
- The register port's crossing path, which the shift hold repair slowed
  (`runs/019-scan-order.rst`), is no longer among the five worst setup paths;
  its cause was not changed.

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
| `make eco-sources`, `make eco-synth`, `make eco-layout` | release 1.1's ECO: the patched copy of the sources, its synthesis, and the ECO's stages on release 1.0's routed database to the GDS |
| `make <target> LEVEL=oen_bist_groups` | the views, netlist simulations, drop analyses, clock report and own equivalence (`make equiv-routed`) of the ECO's layout, and `make bench` or `make function` on its patched sources |
| `make schedule-mutants LEVEL=oen_bist_groups` | one mutant for each acting bit of the BIST group and half tables, each built with the ECO's bench, whose `tap` run must fail; `make schedule-mutants-self-test LEVEL=oen_bist_groups` takes the bench's stopped-run checks out and must see a mutant survive |
| `make ir-candidates` | the drop of each set of the candidate BIST tables on release 1.0's layout |
| `make signoff` | both levels from a clean checkout to GDS, then each level's whole sign-off (one after the other) and the own checks of both beside them; `SIGNOFF_LEVELS` chooses one level, `SIGNOFF_FLAGS=--release` makes it the release run, `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` |

Open items of the sign-off stand in [signoff/pending](signoff/pending).
The flow's stages, their inputs and the stamps that decide when a stage runs again are in
[flow/flow.mk](flow/flow.mk).
