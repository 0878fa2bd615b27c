=============================
Kimball-OEN integration notes
=============================

Kimball-OEN is delivered as one hardened block, ``oen``, that sits between the
host DMA and the MAC. Both 256-bit streams leave the west edge in the bit order
of those neighbours, and the clocks, resets, register port, scan and TAP pins
leave the north edge. The ports and their behaviour are specified in
``doc/interface.rst``, and the clocks, floorplan and budgets in
``doc/plan.rst``. This page gives what the chip needs beyond them.

The figures on this page come from the layout that the flow builds from the
release 1.4 sources (commit 63714fd), through the reports of ``make views``,
``make clocks``, ``make ir-bist`` and ``make ir-workload`` on that layout,
unless a sentence names another. Their short excerpt is
``doc/views_excerpt.txt``, which ``make views-excerpt`` writes. The sign-off
state is in Known limits.


Release 1.4
===========

Release 1.4 is laid out from its sources by the flow, with no ECO. For the
chip the ports, pin order, outline (154.44 by 308.88 um) and the 16 scan chains
are those of release 1.3, and the BIST run through the TAP keeps its
instructions, registers and length (5,126 ``clk`` cycles from the start bit to
done, ``doc/test.rst``). Every pin keeps its edge and layer, and every group
keeps the span that release 1.3's excerpt of the views gave, as listed in Pins.
The positions of single pins were not compared with those of earlier releases.
The power bumps are one 50 um array (see Power grid, bumps and keep-outs).

The one change that the ports show is in how a burst ends behind a backlog, as
``doc/interface.rst`` gives under Output framing and in the row Flush and a
newly released record of Where requests meet. The framing rules themselves are
unchanged. A template commit waits for the template reads of every
accepted header, and a fetch for the header reads of the template store, as
``doc/interface.rst`` gives under Where requests meet and Register port.


Hand-off views
==============

``make views`` writes every view into ``build/flow/views/``, none of which is
committed. The routed design's own files are hard links to those of the flow.

.. list-table::
   :header-rows: 1
   :widths: 20 24 56

   * - View
     - File
     - How it is made
   * - layout
     - ``oen.gds``
     - ``make gds``, which streams the routed DEF with the kit's cell layouts
       (``scripts/def_to_gds.py``), the fake memories staying black boxes
   * - routed database
     - ``oen.odb``
     - the last stage of the flow (``flow/final.tcl``), after fill
   * - DEF
     - ``oen.def``
     - the same stage
   * - netlist
     - ``oen.v``
     - the same stage, with scan and BIST, without fill and tap cells
   * - netlist with supplies
     - ``oen_supplies.v``
     - ``flow/views.tcl``, the same netlist with VDD and VSS on every cell
   * - abstract
     - ``oen.lef``
     - ``flow/views.tcl``: outline, signal pins, the M9 supply straps as
       pins, and every layer from M1 to M9 blocked over the die
   * - timing
     - ``oen_ss.lib``, ``oen_ff.lib``
     - ``flow/views.tcl``, one session a corner with only that corner's
       libraries, on the extracted parasitics, in the func mode
   * - parasitics
     - ``oen.spef``
     - the flow's extraction of the routed database with the kit's rules
       (``flow/extract.tcl``), one RC set
   * - constraints
     - ``oen_func.sdc``, ``oen_shift.sdc``, ``oen_capture.sdc``,
       ``oen_mbist.sdc``
     - ``flow/report_timing.tcl``, written by the timer after it has read
       ``constraints/MODE.sdc`` on this layout
   * - timing reports
     - ``timing/MODE.setup.rpt``, ``timing/MODE.hold.rpt``
     - ``flow/report_timing.tcl``: setup at SS and hold at FF of each mode,
       one corner a session, each with its summary, the mean clock arrival,
       the port budgets and the worst 50 paths
   * - IR reports
     - ``build/flow/ir/CORNER/power.txt``, ``workload.txt``, ``bist.txt``
     - ``make ir-workload`` and ``make ir-bist``, one folder for each of SS,
       TT and FF
   * - clock report
     - ``build/flow/reports/clocks.txt``
     - ``make clocks``

Every timing session reads the extracted parasitics before the constraints, so
that the reference pin of the port budgets is chosen on the routed wires, and
takes the 5% OCV that the constraints set. Each Liberty view is written from
the func constraints without the ports' driving cells, which the model would
otherwise count into every arc from a clock port, so its arcs hold the block
alone and the chip adds its own drivers. The fast view holds its own
clock-to-output times (the longest arc from ``clk`` to ``s_axis_tready`` at the
smallest clock slew and load is 319.0 ps, against 575.1 ps in the slow view).
The written constraints name register clock pins of this layout as the
reference of the port budgets, so they change with every layout. A report step
fails when its report lacks a section or a number cannot be read, and ``make
views-check-test`` sees the budget check fail on constraints with a wrong
ingress budget.

On the earlier layout of commit 6425644, ``make views`` took 26 minutes of
wall time on a shared machine, starting from a build folder that held the
routed layout and its GDS. The views, the eight timing reports, the clock
report and the BIST drop took under three minutes of it, and the gate-level
simulations of the throughput workload and the power case, with their drop
analyses, the rest.


Pins
====

Every signal pin is a rectangle 0.2 um deep at the die edge, of the width of
its layer's wires. The table groups the pins as ``build/flow/views/oen.lef``
gives them (the span runs along the edge, y on the west edge from the south,
x on the north edge from the west). The order within each group is the bit
order of ``doc/interface.rst`` on the west edge and the order of
``flow/pins.tcl`` on the north edge, with neighbouring pins on alternate
layers.

.. list-table::
   :header-rows: 1
   :widths: 40 8 10 12 30

   * - Pins
     - Count
     - Edge
     - Layers
     - Span (um)
   * - ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tlast``
     - 3
     - west
     - M4, M6
     - y 302.604 to 303.612
   * - ``s_axis_tkeep``, ``s_axis_tdata``, byte lanes 31 to 0
     - 288
     - west
     - M4, M6
     - y 157.212 to 302.096
   * - ``m_axis_tkeep``, ``m_axis_tdata``, byte lanes 31 to 0
     - 288
     - west
     - M4, M6
     - y 6.736 to 151.692
   * - ``m_axis_tlast``, ``m_axis_tvalid``, ``m_axis_tready``
     - 3
     - west
     - M4, M6
     - y 5.244 to 6.252
   * - ``cfg_clk``, ``cfg_rst_n``, ``cfg_req``, ``cfg_we``, ``cfg_addr``,
       ``cfg_wdata``, ``cfg_ack``, ``cfg_err``, ``cfg_rdata``
     - 78
     - north
     - M5, M7
     - x 5.388 to 65.040
   * - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``
     - 4
     - north
     - M5, M7
     - x 65.772 to 68.176
   * - ``scan_in[i]`` and ``scan_out[i]`` in pairs, i = 0 to 15
     - 32
     - north
     - M5 (in), M7 (out)
     - x 68.940 to 92.944
   * - ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``
     - 5
     - north
     - M5, M7
     - x 93.756 to 96.828
   * - VDD, VSS
     - 25, 24 straps
     - top
     - M9
     - the height of the core, see Power grid, bumps and keep-outs

The east and south edges have no pins. Every signal port has a buffer next to
its pin inside the block.


Clocks
======

``clk``, ``cfg_clk`` and ``tck`` are mutually asynchronous. The chip needs no
phase relation between them, and in operation ``clk`` must run at least twice as
fast as ``cfg_clk``. All crossings between them are
synchronized inside the block, and the chip drives each port from the clock
that ``doc/interface.rst`` gives for it. In scan shift the tester drives
``clk`` and ``cfg_clk`` from one waveform, because the chains pass between the
two domains through lockup latches and are timed as one clock.

Each clock has its own tree from its pin. The table gives the insertion delay
from the clock pin to the register clock pins, late at SS and early at FF
(``make clocks``), and the mean of the early and late arrival at SS and FF
from which the port budgets count (``make views``, func mode).

.. list-table::
   :header-rows: 1
   :widths: 12 12 24 24 12 16

   * - Clock
     - Registers
     - SS, late: min / mean / max (ps)
     - FF, early: min / mean / max (ps)
     - Skew SS / FF (ps)
     - Budget reference SS / FF (ps)
   * - ``clk``
     - 16,022
     - 317.1 / 325.5 / 334.9
     - 166.1 / 176.3 / 186.0
     - 17.8 / 20.0
     - 303.0 / 189.9
   * - ``cfg_clk``
     - 185
     - 115.7 / 118.3 / 119.7
     - 57.8 / 58.9 / 59.9
     - 4.0 / 2.1
     - 110.2 / 63.4
   * - ``tck``
     - 50
     - 221.1 / 221.8 / 222.2
     - 113.1 / 117.0 / 117.8
     - 1.1 / 4.6
     - 208.7 / 125.3

The 3,201 port registers of ``clk`` lie within 9.4 ps (SS) and 7.1 ps (FF) of
that clock's mean, and the 181 of ``cfg_clk`` within 2.6 ps and 1.2 ps. The
counts leave out the 764 observation flops and lockup latches that the func
constraints hold off, and the TAP's falling-edge registers count from the
falling edge. The 14 clock pins of the ten macros are sinks of the ``clk``
tree, reached in 320.1 to 328.8 ps at SS and 172.3 to 180.7 ps at FF. The
Liberty views include the insertion delay in their arcs, so the chip balances
its DMA and MAC registers against the clock pin of the block as those views
give it.


Port budgets as met
===================

The budgets are the specification's delays outside the block, counted from
the mean clock arrival at the registers (``doc/interface.rst``). The table
gives, for the func mode, the worst slack of each port group with its budget
outside at SS and with nothing outside at FF, and the room that the block
leaves outside, which is the budget plus the setup slack. The pin times count
from the clock's edge at its own pin. They are the setup and hold time of an
input and the longest and shortest clock-to-output time of an output.

.. list-table::
   :header-rows: 1
   :widths: 24 10 10 10 10 10 13 13

   * - Ports
     - Budget (ps)
     - Setup slack SS (ps)
     - Room outside (ps)
     - Hold slack FF (ps)
     - At the pin SS (ps)
     - At the pin FF (ps)
     - Worst port at SS
   * - ingress inputs
     - 400
     - 54.4
     - 454.4
     - 30.7
     - setup 219.5
     - hold 146.6
     - ``s_axis_tdata[5]``
   * - ``s_axis_tready``
     - 400
     - 232.2
     - 632.2
     - 100.7
     - 633.6
     - 302.3
     -
   * - egress outputs
     - 450
     - 149.3
     - 599.3
     - 51.5
     - 666.5
     - 248.7
     - ``m_axis_tdata[180]``
   * - ``m_axis_tready``
     - 450
     - 63.1
     - 513.1
     - 37.7
     - setup 160.9
     - hold 139.6
     -
   * - register inputs
     - 2,500
     - 1,713.5
     - 4,213.5
     - 18.6
     - setup 666.9
     - hold 41.0
     - ``cfg_addr[1]``
   * - register outputs
     - 2,500
     - 2,231.2
     - 4,731.2
     - 57.2
     - 348.2
     - 129.3
     - ``cfg_rdata[10]``
   * - ``tms``, ``tdi``
     - 10,000
     - 9,470.5
     - 19,470.5
     - 82.0
     - setup 305.6
     - hold 36.5
     - ``tms``
   * - ``tdo``, from the falling edge
     - 10,000
     - 9,574.8
     - 19,574.8
     - 148.0
     - 627.1
     - 283.8
     -

The capture mode differs from func by at most 11.0 ps, and mbist not at all.
In shift every stream, register and scan port has 5 ns outside and keeps at
least 4,213.5 ps of setup slack and 18.6 ps of hold slack. The timing summary
of every mode is below.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Mode
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Failing endpoints
   * - func
     - +48.8
     - +15.0
     - none of 35,892
   * - shift
     - +818.2
     - +15.0
     - none of 35,806
   * - capture
     - +48.8
     - +15.0
     - none of 35,790
   * - mbist
     - +48.8
     - +15.0
     - none of 35,892

The worst setup path of func, capture and mbist runs inside the register
block, from ``u_regs.core_state[2]`` to ``u_regs.access_address[0]``. The
worst hold path of every mode runs inside the ingress, from
``u_ingress.open_keep[15]`` to ``u_ingress.in_keep[31]``. These figures rest
on the flow's own extraction. The sign-off's extraction of this layout was not
read for this page.


Resets
======

Each reset is synchronized inside its domain and then acts synchronously, so
its clock must run while it is low. Hold ``rst_n`` and ``cfg_rst_n`` low for at
least four cycles of their clocks. ``trst_n`` acts at once.

At power-up, assert all three resets. The BIST start bit has no defined value
until the TAP has passed Test-Logic-Reset, and a stray BIST run would stop the
stream and overwrite the templates and strings. Keep ``trst_n`` low whenever
the TAP is not in use.

The resets may be released in any order. Core-domain registers answer with
``cfg_err`` until the core has left reset. Firmware can poll STATUS until it
reads without error. Templates and strings are then written through TPL_DATA
and TPL_COMMIT and by string-load records, before the first order. They survive
a core reset, but not power-up or a BIST run.


Stream neighbours
=================

A core reset discards all records and messages in flight and cuts the burst
being sent, which then has no ``m_axis_tlast``. The MAC must drop an unfinished
burst when the core is reset. The host DMA must start again at a record
boundary, because the ingress takes the first beat after the reset as a
header. The simplest way to meet both is to reset the stream logic of the DMA
and the MAC with the same reset as the core.

``m_axis_tvalid`` may be low between the beats of one burst, because a burst
goes on for as long as records keep arriving in time. A MAC that cannot accept
gaps inside a frame must collect a whole burst before it sends it.

``m_axis_tready`` is used inside the block without a register, and with its
budget outside it keeps only 63.1 ps of setup slack (see Port budgets as met).
The MAC must meet its budget in ``doc/interface.rst``, most simply by driving
it from a flop. A pause of the
MAC is absorbed by the egress buffer, and after the pause the latency limit
holds again once the backlog has drained.


Register port
=============

The requester must keep to the handshake of ``doc/interface.rst``. It must
drop ``cfg_req`` while ``cfg_rst_n`` is low, because a request that is still
high when the reset ends is taken as a new access. An access open at a
register-port reset may or may not have taken effect, so firmware reads back
what it wrote after such a reset.


TAP timing
==========

``tdo`` changes on the falling edge of ``tck``. Its 10 ns output budget counts
to the next falling edge, where the tester strobes it. The block uses at most
0.63 ns of it (clock-to-output at SS, see Port budgets as met), and the chip
path from ``tdo`` to the tester has the rest. A TAP chained after this one
samples ``tdo`` on the next rising edge instead, so the chip must time that
path with the clock-to-output delay of the Liberty view and not with the
budget. ``tdo`` has no enable and is driven low outside the shift states.

The block has no boundary-scan register. Boundary scan, where the chip has it,
belongs to the pads. The TAP instructions, registers and BIST sequence are in
``doc/test.rst``.


Scan
====

Scan runs with ``test_mode`` high. Shift holds ``scan_en`` high, with ``clk``
and ``cfg_clk`` at the shift period, and capture lowers ``scan_en`` and runs
the clocks at their functional periods. Chain i runs from ``scan_in[i]`` to
``scan_out[i]``, for the 16 chains. On this layout they hold 16,971 flops,
1,060 to 1,062 a chain, and 2 lockup latches (``doc/scan_chains.rst``). The
chain description, with the test protocol, is ``doc/scan_chains.txt``,
generated by the flow step that orders the chains after the clock tree. It
gives each chain with its order, its length, the clock of each element, the
lockup latches and the inversions.

Hold ``trst_n`` low during scan, since the TAP flops are not in the chains. In
``test_mode`` the macros are disabled, and the wrappers capture and drive their
observation registers in their place, so no pattern needs a model of the
memories. The stream and register outputs toggle during scan, and the chip must
ignore them. In operation ``test_mode`` and ``scan_en`` must be tied
low.


Memory BIST
===========

BIST runs in the ``mbist`` mode, with ``test_mode`` and ``scan_en`` low,
``clk`` at its functional period and the core out of reset and idle. The
sequence of TAP operations, the groups and the run time are given in
``doc/test.rst``. The run overwrites every macro, so firmware writes the
templates and loads the strings again before traffic resumes.


Power grid, bumps and keep-outs
===============================

The block has one supply pair, VDD and VSS, with a mesh of its own on M8
(horizontal) and M9 (vertical) over M5 to M7 straps and the M1 and M2 rails
(``flow/pdn.tcl``). The mesh straps are 2.0 um wide, the widest that M8 and M9
allow, with a VDD and VSS pair every 6.0 um, which leaves the 1.0 um spacing
that wide metal needs. The M9 straps are the supply pins of the abstract, 25 of
VDD from x = 6.72 um and 24 of VSS from x = 9.72 um, each running the height
of the core.

The chip's bumps must land on the block's bump sites, because the drop was
computed with each rail fed only at the M9 straps under its own bumps. The
bumps form one array with 50 um between neighbours of either rail, VDD and VSS
alternating as on a checkerboard, 9 sites a rail. The array is centred on the
die in x and starts 12.5 um from its south edge, so that VSS sites lie within
45 um of each egress bank. The pads are taken as round and 25 um wide, and the
feed points of ``signoff/oen.sources.toml`` lie every 2.5 um along each M9
strap of the pad's rail inside the pad, 252 a rail.

.. list-table::
   :header-rows: 1
   :widths: 12 12 38 38

   * - Rail
     - Bumps
     - Pad centres, x (um)
     - Pad centres, y (um)
   * - VDD
     - 6
     - 27.22, 127.22
     - 12.5, 112.5, 212.5
   * - VDD
     - 3
     - 77.22
     - 62.5, 162.5, 262.5
   * - VSS
     - 6
     - 27.22, 127.22
     - 62.5, 162.5, 262.5
   * - VSS
     - 3
     - 77.22
     - 12.5, 112.5, 212.5

The abstract blocks every layer from M1 to M9 over the whole die, so the chip
routes no wire and places no cell over the block, and reaches the pins at the
die edge. Inside, the macros keep cells 2.16 um away beside them and 1.08 um
above and below them, and the macro power grid keeps a halo of 1.08 by
0.54 um. ``doc/oen_placed.png`` (``make image``) shows each placed cell in the
colour of its unit, taken from the nearest named registers or macros along
the nets, with a legend; ``doc/oen_routed.png`` (``make picture``) adds the
routed wires between units and to the ports on M4 to M7.


Power and IR drop
=================

The power of each case is the total of the static drop analysis at SS, the
specification's corner, at TT, the sign-off's power corner, and at FF, where
the block's power is highest, with the activity named in the table and each
macro's Liberty power plus the limits' figure. The drop is static, fed at the
bump array's feed points, on the routed wires, against the specification's 3%
at 1.25 times the power case, which is 2.4% at the case's own power.

.. list-table::
   :header-rows: 1
   :widths: 12 34 12 12 12 18

   * - Mode
     - Case
     - Power SS / TT / FF (mW)
     - VDD drop SS / TT / FF
     - VSS drop SS / TT / FF
     - Made by
   * - func
     - power case (bench ``power`` run on the routed netlist, 407 to
       2,407 ns)
     - 92.4 / 98.6 / 108.2
     - 1.84% / 1.50% / 1.25%
     - 2.16% / 1.78% / 1.50%
     - ``make ir-workload``
   * - func
     - throughput workload (bench ``workload``, 198 to 1,731 ns)
     - 91.0 / 96.8 / 105.9
     - 1.83% / 1.49% / 1.24%
     - 2.18% / 1.79% / 1.52%
     - ``make ir-workload``
   * - mbist
     - group 1, lower half, macros 0, 2, 3 and 6
     - 83.8 / 89.3 / 97.0
     - 1.64% / 1.34% / 1.12%
     - 2.38% / 1.94% / 1.63%
     - ``make ir-bist``
   * - mbist
     - group 1, upper half, macros 0, 2, 3 and 7
     - 83.8 / 89.3 / 97.0
     - 1.73% / 1.42% / 1.19%
     - 1.64% / 1.35% / 1.13%
     - ``make ir-bist``
   * - mbist
     - group 2, lower half, macros 1, 4, 5 and 8
     - 83.8 / 89.3 / 97.0
     - 2.14% / 1.74% / 1.45%
     - 1.90% / 1.55% / 1.29%
     - ``make ir-bist``
   * - mbist
     - group 2, upper half, macros 1, 4, 5 and 9
     - 83.8 / 89.3 / 97.0
     - 2.14% / 1.74% / 1.45%
     - 1.68% / 1.37% / 1.15%
     - ``make ir-bist``
   * - shift, capture
     - not measured
     -
     -
     -
     -

In BIST each working macro is charged at twice its read power (the estimate
of ``doc/test.rst``), the idle ones at their leakage, and the other cells at
their clock power. The worst BIST drops lie at the template store's bank 1
(VDD) and at the egress buffer's bank 0 (VSS), and so do the worst drops of
both func cases. The drops of the block and
of the chip add, so whatever the chip loses between its supply and the bump
pads must fit in the rest of the chip's budget.


Known limits
============

- Release 1.4's whole sign-off run is described in
  ``runs/037-release-1.4.rst``.
- The continuing load assertion of review row R24 (``doc/design_review.rst``)
  failed in 7 of the 12 bench runs of ``make bench-checks`` until commit
  fc92b3e, and holds in all 12 since (``runs/023-electrical-r24.rst``).
- The timing of the views rests on the flow's extraction. On release 1.0's
  layout it read setup at SS 9.1 ps lower and hold at FF 0.4 ps higher than
  the sign-off's extraction (+36.2 against +45.3 ps, +14.8 against +14.4 ps,
  ``runs/023-electrical-r24.rst``). The two were not compared on this layout.
- The macros have typical-corner views only and take a 10% derate, so every
  path through a macro, the BIST power and the IR figures are estimates.
- The Liberty views model the func mode only. Their writer leaves out the
  path exceptions with ``-to`` or ``-through``, which here are the bounds and
  hold exclusions between clocks inside the block, so a view can be tighter
  than the block. Their effect on the arcs was not checked.
- The mode constraints name register clock pins of this layout as the
  reference of the port budgets and must be written again for a new layout.
- The power and drop of scan shift and capture were not measured, and the
  drop is static only.
- The manufacturer field of the IDCODE is zero, ``tdo`` has no enable and the
  block has no boundary-scan register.
- The GDS holds the fake memories as black boxes, since the kit draws no
  layout for them.
