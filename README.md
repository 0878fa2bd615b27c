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

The design is **not signed off**. RTL freeze is declared: the RTL is that of
commit bebfe40, and from then on an RTL change needs a reason from a report, a
review or a failing test, named in its commit. The outline is fixed at
154.44 x 308.88 um (47,703 um2), 46.3% utilization at the floorplan (commit
8e8fd0d). The block is one flat level, so flat timing across a hierarchy does
not apply.

The figures below come from the whole sign-off run of commit 3f5b87a
(`runs/016-whole-signoff.rst`, the layout of the frozen RTL with the repairs
of `runs/014`) and the project's own scripts on the same layout (`runs/012`,
`runs/013`), unless a row says otherwise.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, every mode | slack >= 0 | setup WNS func +33.1 ps, capture +33.1 ps, mbist +33.1 ps, shift +655.9 ps (sign-off, extracted; slack check passes in every mode and corner; clocks check fails on clock slew at TT, see below) | runs/016 |
| Hold at FF (and SS, TT) | slack >= 0 | func +14.7 ps, capture +14.7 ps, shift +9.6 ps at FF | runs/016 |
| Latency, header accepted to first byte sampled | 13 cycles | 12 on the throughput workload; every record of every bench run within 13 | bench `workload`, runs/016 |
| Egress throughput on the workload | goal 31.5 bytes a cycle | 31.98 | bench `workload` |
| Static IR drop at 1.25 x the power case | 3% per rail (2.4% at the case's power) | sign-off: 1.35% VDD, 1.73% VSS at 96.5 mW (TT); own: 1.31%, 1.71% at 99.1 mW (TT), 1.09%, 1.44% at 108.9 mW (FF) | runs/018 |
| IR on the throughput workload (own) | 2.4% | 1.31% VDD, 1.73% VSS at 97.6 mW (TT); 1.08%, 1.45% at 106.9 mW (FF) | runs/018 |
| BIST-mode IR of each group (own) | 2.4% | at TT group 1 1.96% VDD; group 2 2.10% VSS (macros 4 to 8), 1.36% VDD (4, 5, 9); lower at FF; at SS, not judged, 2.41% and 2.58% | runs/018 |
| SLVT share | at most 28% of cells | 4.17% (5,260 of 126,064 cells) | runs/013 |
| Scan | 16 chains within 10 flops, lockups at clock changes | 16 chains of 1,058 to 1,061 flops, 4 lockup latches, synchronizer pairs whole; shift simulated through every chain on the routed netlist | runs/012 |
| Memory BIST and TAP | all ten macros, through the TAP | March C- in two groups, 5,120 operation cycles, no fail bit, on the routed netlist | runs/012 |
| Outline | tall 2:1 at 46%, fixed at RTL freeze | 154.44 x 308.88 um, 46.3% at the floorplan, 47.8% placed | runs/013 |
| Coverage | 90% of lines and branches | 100% of lines, 99.29% of branches | runs/016 |
| Mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 20 of 20; one survivor listed | runs/016 |
| Size | about 50,000 cells (estimate; 150,000 allowed at synthesis) | 104,913 cells after synthesis, 126,064 routed | runs/013 |

Clock skew and insertion delay (own, SS): `clk` 314.9 to 360.1 ps, skew
45.2 ps, the port registers within 34.5 ps of the mean; `cfg_clk` 121.0 to
126.5 ps; `tck` 228.7 to 242.7 ps (`runs/013`). CI takes about 12 minutes
(`runs/015-ci.rst`).

Closed: RTL freeze; the clock tree, routing on M2 to M7, fill, the GDS and the
hand-off views; whole sign-off runs of the routed design in every mode and
corner, recorded; the scan shift, BIST-through-TAP and four-state reset
simulations of the routed netlist; coverage, which joins CI; the own figures
that the command does not measure.

Open, each also in [signoff/pending](signoff/pending):

- The whole sign-off run of commit 3f5b87a fails clocks: the clock slew at
  the registers reaches 92 ps at TT against 60 ps on 178 pins, the registers
  on the leaves that also drive a macro's clock pins. Each macro needs its own
  clock buffer on its leaf; not done yet.
- The same run failed electrical on four scan inputs without a port buffer,
  which a later repair had removed. Commit adad5fb keeps the port buffers; a
  partial sign-off of that layout passes electrical and slack (setup +14.6 ps
  at SS, hold +14.0 ps at FF, `runs/017-port-buffers.rst`), and no whole run
  of it has been made yet.
- One surviving mutant (an inverted observation flop of an egress wrapper,
  seen only in `test_mode`) needs a better test; no simulation captures into
  the observation flops.
- The drc check runs its deck on a sample of the die's windows (100 of 496).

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
| `make synth`, `make place`, `make final`, `make gds` | synthesis; the flow to placement, to the routed DEF, to the GDS |
| `make scan-sim`, `make bist-sim`, `make reset-sim` | the netlist simulations of the routed design (scan and BIST also with its SDF at SS and FF), each with a `-self-test` target that must see it fail |
| `make sdf` | the routed design's SDF at SS and FF, for the netlist simulations |
| `make clocks`, `make ir-bist`, `make ir-workload`, `make vt-share VT_DEF=build/flow/final.def` | own figures: clock insertion and skew, static drop of each BIST group and of the throughput workload, SLVT share |
| `make views`, `make views-excerpt` | hand-off views (GDS, database, DEF, netlist with and without supplies, LEF, Liberty at SS and FF, SPEF, the SDC of each mode) with the timing reports of every mode and the clock and IR reports; their short excerpt in doc/views_excerpt.txt |
| `make image`, `make picture` | the placed units with a legend, and the routed block, for the documents |
| `make signoff` | everything from a clean checkout to GDS, then the whole sign-off and the own checks |

Open items of the sign-off stand in [signoff/pending](signoff/pending).
