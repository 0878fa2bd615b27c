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

FIGURES_TABLE

STATUS_TEXT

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
| `make scan-sim`, `make bist-sim`, `make reset-sim` | the netlist simulations of the routed design, each with a `-self-test` target that must see it fail |
| `make clocks`, `make ir-bist`, `make ir-workload`, `make vt-share VT_DEF=build/flow/final.def` | own figures: clock insertion and skew, static drop of each BIST group and of the throughput workload, SLVT share |
| `make views`, `make picture` | hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC); the routed picture |
| `make signoff` | everything from a clean checkout to GDS, then the whole sign-off and the own checks |

Open items of the sign-off stand in [signoff/pending](signoff/pending).
