================
Production test
================

The block is tested by full scan of its ``clk`` and ``cfg_clk`` logic and by
memory BIST of its ten SRAM macros. An IEEE 1149.1 TAP on ``tck`` starts the
BIST and reads its result. The TAP flops stay out of the scan chains and are
tested through IDCODE and BYPASS.


Scan
====

Every flop of the ``clk`` and ``cfg_clk`` domains is a scan flop (SDFHx1, whose
output QN inverts). The chains are stitched by the flow after the first global
placement (``flow/scan_stitch.tcl``). The flops are cut into segments by
placement, and the segments are given to the 16 chains largest first and then
balanced by pairwise swaps, as in sections II and III of "A New Test Technique
of SOC Test Based on Embedded Cores for Reducing SOC Test Time". A DLLx1 lockup
latch, open while its clock is low, stands wherever a chain passes from
``cfg_clk`` flops to ``clk`` flops, and every synchronizer's first stage is
followed directly by its second stage. ``scan_en`` reaches the flops through a
buffer tree, and ``scan_out`` is gated by ``scan_en``.

After the clock tree is built, each chain is ordered again by clock leaf
(``flow/scan_order.tcl``). A chain keeps its flops, so the balance is that of
the stitching, and the first and last flop of each clock keep their places
beside the scan ports and the lockup latches. Between them the flops are taken
leaf by leaf in the order of the clock tree, so that consecutive flops share as
much of the tree as they can. At each branch point the nearest branch goes
next, where each ps by which its clock comes later than the last leaf counts as
10 um. Inside a leaf the flops follow a short path. Two flops on one leaf have
no skew and no on-chip variation between them, so the scan path between them
seldom needs a hold buffer. In the stitched order about half the consecutive
flops sat on different leaves, and their scan paths took most of the hold
buffers of the design (``runs/019-scan-order.rst``).

In shift, ``test_mode`` and ``scan_en`` are high and the tester drives ``clk``
and ``cfg_clk`` from one 100 MHz waveform. A chain of odd length returns its
pattern complemented at ``scan_out``. Shift loads every flop of the chains,
those of ``cfg_clk`` included, so after scan test ``rst_n`` and ``cfg_rst_n``
must both be applied before the ports are used again. The ordering step
writes every element of every chain in shift order, with its clock, edge and
inversion parity, and the
test protocol to ``build/flow/scan_chains.txt``, which is committed as
``doc/scan_chains.txt``. It writes the same order for the netlist simulation to
``build/flow/scan_order.json``. The summary, for the routed design of this
revision, is below.

.. include:: scan_chains.rst


TAP
===

The TAP controller (``u_tap``) is the 16-state machine of IEEE 1149.1. Its
state flops take ``tms`` on the rising edge of ``tck`` and are reset
asynchronously by ``trst_n``. The instruction, the BIST start bit and ``tdo``
change on the falling edge of ``tck``. Test-Logic-Reset, whether reached
through ``trst_n`` or through five rising edges with ``tms`` high, selects
IDCODE and clears the start bit. The TAP flops are not in the scan chains, and
the block has no boundary-scan register, so EXTEST and SAMPLE/PRELOAD are
absent. The TAP keeps its state while ``tck`` is stopped low, in any state.
``tck`` is stopped only while low.

Instruction register
--------------------

The instruction register is 4 bits long. Capture-IR loads 4'b0001, Shift-IR
shifts it towards ``tdo`` bit 0 first with ``tdi`` entering at bit 3, and the
instruction takes the shifted value on the falling edge in Update-IR.

.. list-table::
   :header-rows: 1
   :widths: 14 20 20 46

   * - Opcode
     - Instruction
     - Data register
     - Use
   * - 4'b0001
     - IDCODE
     - IDCODE, 32 bits
     - identification, selected after Test-Logic-Reset
   * - 4'b1000
     - MBIST_CTRL
     - MBIST_CTRL, 1 bit
     - sets or clears the BIST start bit
   * - 4'b1001
     - MBIST_STATUS
     - MBIST_STATUS, 12 bits
     - reads done, busy and the fail bits
   * - every other value
     - BYPASS
     - BYPASS, 1 bit
     - captures 0

Data registers
--------------

All data registers share one shift register. Shift-DR moves it towards ``tdo``
bit 0 first, with ``tdi`` entering at the top bit of the selected register,
so each register has exactly the length below. Update-DR changes only the
start bit, and only under MBIST_CTRL.

.. list-table::
   :header-rows: 1
   :widths: 18 10 36 36

   * - Register
     - Length
     - Capture-DR
     - Update-DR
   * - IDCODE
     - 32
     - 32'h10E4E001
     - none
   * - MBIST_CTRL
     - 1
     - [0] the start bit
     - the start bit takes [0] on the falling edge
   * - MBIST_STATUS
     - 12
     - [0] done, [10:1] fail[9:0], [11] busy, with fail read as 0 while
       done is low
     - none
   * - BYPASS
     - 1
     - 0
     - none

.. list-table:: IDCODE fields
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Value
     - Field
   * - [31:28]
     - 4'h1
     - version
   * - [27:12]
     - 16'h0E4E
     - part number
   * - [11:1]
     - 11'h000
     - manufacturer identity, zero
   * - [0]
     - 1
     - fixed by IEEE 1149.1

Done and busy are sampled in Capture-DR through two-flop synchronizers on
``tck``. The fail bits come from ``clk`` without a synchronizer and are taken
only while the synchronized done is high, because the controller holds them
stable from done until the start bit is cleared. Fail bit m belongs to BIST
index m (see Memory BIST).

Timing
------

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Signal
     - Edge of ``tck``
     - At the pins
   * - ``tms``, ``tdi``
     - taken on the rising edge, driven by the tester from the falling edge
     - setup 0.57 ns before the rising edge (SS), hold -0.01 ns after it (FF)
   * - ``tdo``
     - changes on the falling edge in Shift-IR and Shift-DR and is 0 in every
       other state, strobed by the tester at the next falling edge
     - valid at most 0.70 ns after the falling edge (SS), changes no earlier
       than 0.33 ns after it (FF)
   * - instruction, start bit
     - change on the falling edge in Update-IR and Update-DR
     -
   * - ``trst_n``
     - asynchronous, active low, released with ``tms`` high
     - reaches the TAP flops within the 10 ns bound of the constraints

The pin times count from the edge of ``tck`` at its own pin and come from
``make views`` (func mode, ``doc/views_excerpt.txt``) on the routed layout of
the flow at commit 806f9f8. With the 20 ns TCK period of the constraints, an
input driven at the falling edge has 9.43 ns to reach its pin, and ``tdo``
leaves more than 19 ns before the strobe. The block has no enable for
``tdo``, which is driven low outside the shift states, so TAPs that share one
wire need a multiplexer in the chip.


Memory BIST
===========

The BIST controller (``u_mbist``) runs March C- on every macro, one operation
a cycle on ``clk``. Each macro is reached through the BIST port of its
wrapper, which the controller owns from the start of a run until the last read
has been compared. ``s_axis_tready`` is sampled low at edges 5 to 5,127, in
the edges of the Run table below.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Element
     - Order
     - Operations
   * - 0
     - up
     - w0
   * - 1
     - up
     - r0, w1
   * - 2
     - up
     - r1, w0
   * - 3
     - down
     - r0, w1
   * - 4
     - down
     - r1, w0
   * - 5
     - up
     - r0

The data word 0 is 64'h5555_5555_5555_5555 and 1 is its complement. After
element 0, every write replaces a word by its complement, so all 64 bits of
the word flip. A paired element reads an address in one cycle and writes it
in the next, so element 0 and element 5 take N cycles on a macro of N words
and the others 2 N, which is 10 N in all.

Fail bit m belongs to BIST index m:

.. list-table::
   :header-rows: 1
   :widths: 12 34 18 12 24

   * - Index
     - Macro
     - Type
     - Words
     - Port used
   * - 0, 1
     - template store, fields 0 to 15 and 16 to 31
     - ``fakeram_256x64``
     - 256
     - single port
   * - 2 to 5
     - string pool, bytes 0 to 7 up to 24 to 31
     - ``fakeram_256x64``
     - 256
     - single port
   * - 6 to 9
     - egress buffer, bytes 0 to 7 up to 24 to 31 of a beat
     - ``fakeregfile_128x64``
     - 128
     - write port and read port

Groups
------

One address and data generator serves all macros of a group, walking 256
addresses, and the groups run one after the other. The groups and the half of
the walk in which each 128-word macro works are fixed in the controller
(``MACRO_GROUP`` and ``MACRO_HALF``). Since release 1.1:

.. list-table::
   :header-rows: 1
   :widths: 10 10 14 26 20 20

   * - Index
     - Group
     - Half of the walk
     - ``clk`` cycles after the start bit
     - Test power (mW)
     - Macro
   * - 0
     - 1
     - both
     - 4 to 2,563
     - 6.1
     - template store bank 0
   * - 2, 3
     - 1
     - both
     - 4 to 2,563
     - 6.1 each
     - string pool banks 0 and 1
   * - 6
     - 1
     - lower
     - 4 to 2,435
     - 4.1
     - egress bank 0
   * - 7
     - 1
     - upper
     - 132 to 2,563
     - 4.1
     - egress bank 1
   * - 1
     - 2
     - both
     - 2,564 to 5,123
     - 6.1
     - template store bank 1
   * - 4, 5
     - 2
     - both
     - 2,564 to 5,123
     - 6.1 each
     - string pool banks 2 and 3
   * - 8
     - 2
     - lower
     - 2,564 to 4,995
     - 4.1
     - egress bank 2
   * - 9
     - 2
     - upper
     - 2,692 to 5,123
     - 4.1
     - egress bank 3

The cycles are those of the first and last operation registered at the macro
inputs, as ``make bist-sim`` sees them at the macro pins. The 128-word macros
take their words from the low seven address bits, so each is walked over all
its words in its half of every element, in both directions; in a down element
the upper half comes first. At every cycle three 256-word macros and one
egress bank work, 22.4 mW under the power model below. The two-port macros are
written through the write port and read through the read port, never both in
one cycle.

The groups follow the power-constrained scheduling of "Integrated Test
Scheduling, Test Parallelization and TAM Design". As in its section 3.1, each
test is given one fixed power. The limit is the macro power of the functional
case, in which every macro reads every cycle: 6 x 3 mW + 4 x 2 mW = 26 mW.
The macros' Liberty also charges every macro its clock energy in every mode,
2.8 mW for a 256x64 macro and 5.5 mW for a 128x64 one, whether it works or
not. That power is the same under any schedule, so it is left out of the test
powers, as the idle power of a block is left out of the system model of
section 4 of the reference.
The power of a test is an estimate. A March write flips every cell of the
word and drives every bit line full swing, so a write cycle is counted at
twice the specification's read figure, and a test at its write figure
throughout, because element 0 writes for N cycles on end. The macros' Liberty
(typical corner only) charges the same energy for a read and a write, so it
cannot settle this factor. The BIST logic (controller, comparators, the
wrappers' multiplexers and their wires) is estimated at 0.1 mW a macro.

.. list-table::
   :header-rows: 1
   :widths: 24 18 20 18 20

   * - Test (BIST index)
     - Time (cycles)
     - Macro (mW)
     - BIST logic (mW)
     - Test power (mW)
   * - 0 to 5, 256 words
     - 2,560
     - 2 x 3 = 6
     - 0.1
     - 6.1
   * - 6 to 9, 128 words
     - 1,280
     - 2 x 2 = 4
     - 0.1
     - 4.1

In the system model of section 4 of the reference, each macro is a block with
one test of the time and power above. The controller is on chip, so no test
access mechanism is shared and each test keeps bandwidth one (section 5.1).
The static drop adds constraints of the kind that the model's constraint lists
hold: macros that share the worst region of a rail are not tested together.
On release 1.0's layout (``runs/028-bist-drop.rst``) the VSS drop peaks at
egress bank 0, which shares the south-west corner with the other three egress
banks, and the VDD drop at template store bank 1, beside template store bank
0 and string pool bank 0. So no two egress tests run together, and test 1
runs with neither test 0 nor test 2. The algorithm of section 5.2 gives each
test in turn the earliest start at which the power of the tests running
together stays within the limit and no constraint is broken. The egress tests
come first, because their constraints leave each of them one start in a
schedule of two walks, and the 256-word tests follow in index order:

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 52

   * - Test
     - Start (cycle)
     - End (cycle)
     - Power running after it starts (mW)
   * - 6, 7, 8, 9
     - 0, 1,280, 2,560, 3,840
     - 1,280 later
     - 4.1
   * - 0
     - 0
     - 2,560
     - 10.2
   * - 1
     - 2,560
     - 5,120
     - 10.2 (test 0 is running before 2,560)
   * - 2, 3
     - 0
     - 2,560
     - 16.3, 22.4
   * - 4, 5
     - 2,560
     - 5,120
     - 16.3, 22.4 (from cycle 0 either would make 28.5)

No schedule can be shorter, because at most four of the six 256-word tests
fit under the limit together, and with an egress test beside them only three.
Release 1.0 ran the algorithm with the power limit alone: macros 0 to 3 in
group 1, and macros 4 and 5 in group 2 with egress banks 0 to 2 in its lower
half and bank 3 in its upper half. That schedule misses the drop limit at SS
(group 1 2.42% on VDD, group 2 2.57% on VSS in its lower half, estimates on
release 1.0's layout, ``runs/028-bist-drop.rst``), and release 1.1 changes it
by an ECO on the routed database (``runs/029-eco-bist-groups.rst``).

The table was chosen from five two-walk candidates by the drop that ``make
ir-candidates`` computed for every set (group and half) on release 1.0's
layout. All five meet 2.4% at SS, TT and FF. At SS every candidate leaves
0.03 points on VSS, where egress bank 0 working alone sets the drop, so VDD
decides:

.. list-table::
   :header-rows: 1
   :widths: 14 22 20 14 14 16

   * - Candidate
     - Group 1 (egress lower, upper)
     - Group 2 (egress lower, upper)
     - VDD at SS
     - VSS at SS
     - VDD, VSS at TT; FF
   * - plan
     - 0, 2, 4 (6, 7)
     - 1, 3, 5 (8, 9)
     - 2.08%
     - 2.37%
     - 1.69%, 1.93%; 1.40%, 1.60%
   * - runs022
     - 0, 3, 4 (6, 7)
     - 1, 2, 5 (8, 9)
     - 2.25%
     - 2.37%
     - 1.83%, 1.93%; 1.51%, 1.60%
   * - split
     - 0, 2, 4 (6, 9)
     - 1, 3, 5 (8, 7)
     - 2.08%
     - 2.37%
     - 1.69%, 1.93%; 1.40%, 1.60%
   * - split022
     - 0, 3, 4 (6, 9)
     - 1, 2, 5 (8, 7)
     - 2.25%
     - 2.37%
     - 1.83%, 1.93%; 1.51%, 1.60%
   * - apart (taken)
     - 0, 2, 3 (6, 7)
     - 1, 4, 5 (8, 9)
     - 2.04%
     - 2.37%
     - 1.66%, 1.93%; 1.37%, 1.60%

``apart``, which is also what the constraints above give, has the most
margin at SS on both rails. Its lead on VDD (0.04 points over ``plan``) is
smaller than the scripts' agreement with sign-off, so the choice is the best
of equals rather than a clear win.

The script (``make ir-bist``) reads the table from the RTL that it analyses,
charges every macro its Liberty power, adds the write figure to each working
macro and the BIST logic to the controller, and holds the data of the core
idle with every clock running. It solves the grid as sign-off does, and on the
functional power case it agrees with sign-off within 3% on each rail
(``runs/022-own-drop.rst``). The worst drop of each set on release 1.3's
layout, whose grid is fed at one 50 um bump array, with 2.4% allowed
(``make ir-bist`` in ``runs/035-release-1.3.rst``):

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Group, half (macros)
     - VDD at SS
     - VSS at SS
     - VDD at TT
     - VSS at TT
     - VDD at FF
     - VSS at FF
   * - 1, lower (0, 2, 3, 6)
     - 1.65%
     - 2.36%
     - 1.35%
     - 1.93%
     - 1.13%
     - 1.61%
   * - 1, upper (0, 2, 3, 7)
     - 1.75%
     - 1.63%
     - 1.44%
     - 1.33%
     - 1.21%
     - 1.12%
   * - 2, lower (1, 4, 5, 8)
     - 2.14%
     - 1.89%
     - 1.75%
     - 1.54%
     - 1.46%
     - 1.29%
   * - 2, upper (1, 4, 5, 9)
     - 2.14%
     - 1.67%
     - 1.75%
     - 1.37%
     - 1.46%
     - 1.14%

Each set draws 84.3 mW at SS, 89.9 mW at TT and 97.8 mW at FF. The VDD drop
peaks at template store bank 1 in group 2, and in group 1 at template store
bank 0 (lower half) or egress bank 1 (upper half). The VSS drop peaks at the egress bank
that works, except in group 1's upper half, where it peaks at egress bank 0
beside the working bank 1. The tightest figure is egress bank 0 at SS, 0.04 points under the
limit, where the nearest VSS bumps are 44 and 54 um away.

The figures at SS divide the macros' typical-only power by 0.63 V, so they
overstate the macros' current and are estimates on the high side.

Run
---

Counting the first ``clk`` edge that samples the raised start bit as edge 1:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Event
   * - 2
     - the start bit leaves its two-flop synchronizer
   * - 3
     - busy rises and the controller owns the macros, and the walk of group
       1 starts at address 0 of element 0
   * - 4
     - the first operation is registered at the macro inputs, and one is
       registered at every edge up to edge 5,123 (5,120 operations)
   * - 5,123
     - the last read of group 2 is registered
   * - 5,124
     - the macros take the last read
   * - 5,125
     - its compare is registered
   * - 5,126
     - the compare is added to the fail bits, busy falls and done rises

The run thus takes 5,126 ``clk`` cycles from the start bit to done (5.13 us
at 1.0 GHz), with the macros owned for 5,123 of them. Done crosses into
``tck`` through its synchronizer in two rising edges. At 1.0 GHz ``clk`` and
a 20 ns TCK, a Capture-DR of MBIST_STATUS that comes 260 TCK periods or more
after the Update-DR that set the start bit sees done.

Done and the fail bits clear once the cleared start bit has passed the
synchronizer, so a second run needs the bit cleared and set again. Clearing
the start bit stops a run, and so does Test-Logic-Reset. A core reset
(``rst_n``) also stops a run and clears done and busy. A start bit that is
still set after the core reset starts no new run until it has been cleared
and set again. The fail bits are not cleared by the core reset, so that a
status capture that meets the reset sees stable bits, and they read as 0
because done is low.

A completed run leaves data word 0 in every word of every macro, and a stopped
run leaves them undefined. The templates and the string pool must therefore be
loaded again after any run. A run must start while the core is idle, with
``test_mode`` and ``scan_en`` low and ``clk`` at its functional period.

Tester sequence
---------------

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Step
     - TAP operation
     - Result
   * - 1
     - ``trst_n`` pulsed low and released with ``tms`` high, or five TCK
       cycles with ``tms`` high
     - Test-Logic-Reset, IDCODE selected, start bit clear
   * - 2
     - DR scan of 32 bits
     - 32'h10E4E001
   * - 3
     - IR scan 4'b1000, DR scan of 1 bit with value 1
     - start bit set, run begins
   * - 4
     - 260 TCK periods or more in Run-Test/Idle
     - run ends
   * - 5
     - IR scan 4'b1001, DR scan of 12 bits
     - done 1, busy 0, fail[9:0] all 0 on a good part
   * - 6
     - IR scan 4'b1000, DR scan of 1 bit with value 0
     - done and fail cleared


Netlist simulations
===================

The routed netlist (``build/flow/final.v``) is simulated in four states from
X with the kit's cell models and the project's macro models (``sim/gate.mk``).
Scan and BIST run at zero delay and with the SDF of the routed design at the
SS corner (maximum delays) and at the FF corner (minimum delays). ``make sdf``
writes the two files from the routed database and its extracted parasitics,
one corner a session, with the capture mode's constraints. Arcs that the
mode's constants disable are written as well, so the same file serves shift,
capture and BIST. With SDF every timing check of the cell models acts, a
violation makes the flop or latch unknown, and a run with any violation
fails. The macro models have no timing of their own, so the simulator times
the macros at their pins from the SDF file, and a violation at a macro pin is
counted but leaves the macro's data known.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Target
     - Timing
     - Run
   * - ``scan-sim``
     - zero delay, SS, FF; each with ``clk`` in phase with ``cfg_clk`` and
       each clock 1.5 ns late
     - A flush pattern (0011) and then a pseudo-random pattern for each chain
       are shifted through all 16 chains and checked at ``scan_out``. With
       the last pattern loaded, ``scan_en`` falls, ``clk`` pulses once while
       ``cfg_clk`` is held, ``scan_en`` rises and every chain is unloaded.
       The unloaded value of every flop is compared with the zero-delay run
       in phase, and a difference names the flop and its chain.
   * - ``bist-sim``
     - zero delay, SS, FF
     - Through the TAP alone: ``trst_n``, an IDCODE read, the start bit set
       through MBIST_CTRL, MBIST_STATUS read until done, and the ten fail bits
       read. The macro pins are watched to check the groups and the number of
       operations of each macro.
   * - ``reset-sim``
     - zero delay
     - All clocks run and every input is idle while the resets are held for
       40 ``clk`` cycles and released. The seven control outputs must be
       known in each of the 1,000 ``clk`` cycles from 20 cycles after the
       release.

The waveforms:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Signal
     - Waveform
   * - shift clocks
     - 10 ns period, rising at 0 and falling at 5 ns; ``scan_in`` changes and
       ``scan_out`` is strobed at 7.5 ns
   * - capture pulse
     - ``clk`` high for 0.5 ns (the 1.0 GHz waveform), 5 ns after ``scan_en``
       falls and 4.5 ns before it rises
   * - ``clk``, ``cfg_clk``, ``tck`` in BIST and reset runs
     - 1.0 ns, 5.0 ns and 20 ns periods
   * - ``trst_n`` in BIST runs
     - released 5 ns after a falling edge of ``tck``, with ``tms`` high

The capture pulse has the width of the at-speed waveform, but the data it
captures settled long before, because the pattern is loaded at the shift
rate. The capture therefore checks function, hold and the clock skew at the
capture edge, and not setup at 1.0 GHz, which the sign-off timing of the
capture mode covers. The ``cfg_clk`` flops keep their loaded value. Flops
outside the chains (the TAP's) are not compared.

The chain order, the length and inversion of each chain and the flop behind
each unloaded bit are read from the scan stitching step's description
(``build/flow/scan_chains.json``), so a new chain order needs no change here.

A ``trst_n`` release at a falling edge of ``tck`` breaks the removal time
(up to 24 ps) of the TAP's falling-edge flops at the FF corner. Their data input
equals their reset value in Test-Logic-Reset, so the part is unaffected, but
the simulation makes them unknown and the start bit carries the unknown into
the BIST controller. The simulation therefore releases ``trst_n`` away from
that edge, as a tester must.

Each run prints one verdict line, its name followed by PASS or FAIL and the
reason, and fails on a missing input, a run that passes its simulated time
limit (500 us) or the wall-clock limit (``GATE_TIMEOUT``, 3,600 s), a log
without the testbench's result line, an SDF annotation that misses a cell or
a wire, and a missing timing check summary. Each target has a self-test that
must see the run fail:

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Target
     - Damaged input
     - Must show
   * - ``scan-sim-self-test``
     - a chain description one flop short; two chains swapped; a lockup
       latch replaced by a buffer (``clk`` 1.5 ns late)
     - a failure on each chain touched
   * -
     - a zero-delay capture record with one bit inverted
     - that flop named, with its chain
   * -
     - an extra SDF file that asks a 0.8 ns clock pulse of one flop whose bit
       the zero-delay capture changes (SS)
     - a timing check violation on that flop, and the flop named
   * -
     - a simulated time limit of 2 us; a missing vector file; damaged copies
       of a passing SDF log (no result line, no summary, a time-out, a
       violation in the report)
     - a failure for that reason
   * - ``bist-sim-self-test``
     - read data bit 17 of one macro model held at 0 (``MACRO_FAULTS``), for
       each macro at zero delay and for macro 7 with SS delays
     - exactly that macro's fail bit through the TAP
   * - ``reset-sim-self-test``
     - ``cfg_rst_n`` left undriven
     - ``cfg_ack`` unknown
