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
pattern complemented at ``scan_out``. The ordering step writes every element of
every chain in shift order, with its clock, edge and inversion parity, and the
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
absent.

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
has been compared. ``s_axis_tready`` is low from the cycle after the
controller takes the macros until the cycle after it releases them.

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
addresses. The groups are fixed in the controller:

.. list-table::
   :header-rows: 1
   :widths: 12 22 42 24

   * - Group
     - Cycles of the walk
     - Macros working
     - Estimated power (mW)
   * - 1
     - 0 to 2,560
     - 0, 1, 2, 3
     - 24.4
   * - 2
     - 2,560 to 5,120
     - 4, 5, 6, 7, 8 at walk addresses 0 to 127, and 4, 5, 9 at walk
       addresses 128 to 255
     - 24.5 or 16.3

The 128-word macros take their words from the low seven address bits, so
macros 6 to 8 are walked over all their words in the lower half of each walk
and macro 9 in the upper half, in both directions. The two-port macros are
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
The algorithm of section 5.2 sorts the tests by time times power, largest
first, and gives each test in turn the earliest start at which the power of
the tests running together stays within the limit:

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 52

   * - Test
     - Start (cycle)
     - End (cycle)
     - Power running after it starts (mW)
   * - 0, 1, 2, 3
     - 0
     - 2,560
     - 6.1, 12.2, 18.3, 24.4 (test 4 would make it 30.5)
   * - 4, 5
     - 2,560
     - 5,120
     - 6.1, 12.2
   * - 6, 7, 8
     - 2,560
     - 3,840
     - 16.3, 20.4, 24.5 (test 9 would make it 28.6)
   * - 9
     - 3,840
     - 5,120
     - 16.3

No schedule can be shorter, because at most four of the six 256-word tests
fit under the limit together. The controller runs this schedule with test 9
sharing the walk of tests 6 to 8 instead of following them, so at every cycle
the macros working are one of the two sets of the schedule and group 2 ends
at the same cycle. Sign-off charges the same power to every macro of a type
and cannot tell the groups apart, so ``make ir-bist`` computes the static
drop of each group on the routed grid (see ``doc/integration.rst``).

The script (``make ir-bist``) charges every macro its Liberty power, adds the
write figure to each working macro and the BIST logic to the controller, and
holds the data of the core idle with every clock running. It solves the grid as
sign-off does, and on the functional power case it agrees with sign-off within
3% on each rail (``runs/022-own-drop.rst``). The worst drop of each group on the
layout of commit 806f9f8 (``make views``), with 2.4% allowed:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Group
     - VDD at TT
     - VSS at TT
     - VDD at FF
     - VSS at FF
   * - 1 (0 to 3)
     - 1.96%
     - 1.23%
     - 1.63%
     - 1.03%
   * - 2 (4 to 8)
     - 1.36%
     - 2.09%
     - 1.14%
     - 1.73%
   * - 2 (4, 5, 9)
     - 1.36%
     - 1.24%
     - 1.14%
     - 1.03%

TT is sign-off's corner and FF the corner of the most power. Group 1 peaks at
template store bank 1 and group 2 (4 to 8) at egress bank 0. At SS, the
specification's corner, the same layout misses the limit
(``runs/028-bist-drop.rst``): group 1 reaches 2.42% on VDD and group 2 (4 to 8)
2.57% on VSS, while group 2 (4, 5, 9) stays at 1.67% and 1.52%. Those figures
divide the macros' typical-only power by 0.63 V and overstate their current,
but the limit holds at SS as at TT and FF, so this schedule does not meet it.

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

A run overwrites every macro, so the templates and the string pool must be
loaded again afterwards. A run must start while the core is idle, with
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
