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

In shift, ``test_mode`` and ``scan_en`` are high and the tester drives ``clk``
and ``cfg_clk`` from one 100 MHz waveform. A chain of odd length returns its
pattern complemented at ``scan_out``. The flow writes the full order of every
chain, with the clock and inversion of each element, to
``build/flow/scan_chains.json``. Its summary, for the routed design of this
revision, is below.

.. include:: scan_chains.rst


Memory BIST
===========

The BIST controller (``u_mbist``) runs March C- on every macro, one operation
a cycle on ``clk``. Each macro is reached through the BIST port of its wrapper,
which the controller owns from the start of a run until the last read has been
compared. The ingress holds ``s_axis_tready`` low for that time.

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
element 0, every write replaces a word by its complement, so all 64 bits of the
word flip.

A macro of N words takes 10 N operations. One address and data generator
serves all macros of a group, walking 256 words. The 128-word macros of the
egress buffer each take one half of that walk (walk addresses 0 to 127 or 128
to 255, bit 7 dropped), so every macro is walked over all its words in both
directions. The two-port macros are written through the write port and read
through the read port, never both in one cycle.

Each operation is registered at the macro inputs and taken by the macros at
the next edge. In the cycle after a read edge, the read data of each macro is
compared with the expected word and the result is registered. One cycle later
it is added to the macro's sticky fail bit, so a run ends three cycles after
its last operation has been registered.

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


Test power
----------

The groups come from the power-constrained scheduling of "Integrated Test
Scheduling, Test Parallelization and TAM Design". As in its section 3.1, each
test is given one fixed power. The limit is the macro power of the functional
case, where every macro reads every cycle: 6 x 3 mW + 4 x 2 mW = 26 mW.

A March write of alternating data flips every cell of the word and drives every
bit line of the macro full swing, where a read develops only a small bit-line
swing before sensing. A write cycle is therefore counted at twice the
specification's read figure. This factor is an estimate, because the macros'
Liberty (typical corner only) charges the same energy for every clock edge,
read or write. Element 0 writes every cycle for N cycles, which is long against
the settling of the power grid, so each test is counted at the write figure
throughout and not at the mean of its reads and writes.

The BIST logic (controller, comparators, and the wrappers' BIST multiplexers
with their wires to the macros) is estimated at 1 mW in all, shared as 0.1 mW
per macro. That is about five times what the synthesized controller alone draws
at 10% activity, to cover the multiplexers, the wires and their clock tree.

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 20 20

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

All ten tests at once would draw 53 mW, twice the limit, which is why the
macros run in groups.


Schedule
--------

In the system model of section 4 of the reference, each macro is a block with
one test of the time and power above, and the power limit is 26 mW. The tests
need no test access mechanism, because the controller is on chip, so each
test keeps its own time and power (bandwidth one). The algorithm of section
5.2 sorts the tests by time times power, largest first, and gives each test in
turn the earliest start at which the power of the tests running together stays
within the limit.

.. list-table::
   :header-rows: 1
   :widths: 14 20 20 46

   * - Test
     - Start (cycle)
     - End (cycle)
     - Power running after it starts (mW)
   * - 0
     - 0
     - 2,560
     - 6.1
   * - 1
     - 0
     - 2,560
     - 12.2
   * - 2
     - 0
     - 2,560
     - 18.3
   * - 3
     - 0
     - 2,560
     - 24.4 (test 4 would make it 30.5)
   * - 4
     - 2,560
     - 5,120
     - 6.1
   * - 5
     - 2,560
     - 5,120
     - 12.2
   * - 6
     - 2,560
     - 3,840
     - 16.3
   * - 7
     - 2,560
     - 3,840
     - 20.4
   * - 8
     - 2,560
     - 3,840
     - 24.5 (test 9 would make it 28.6)
   * - 9
     - 3,840
     - 5,120
     - 16.3

No schedule can be shorter, because at most four of the six 256-word tests fit
under the limit together, so two of them must run one after the other. The
controller runs the result as two groups of one 256-word walk each:

.. list-table::
   :header-rows: 1
   :widths: 12 22 42 24

   * - Group
     - Cycles
     - Macros working together
     - Power (mW)
   * - 1
     - 0 to 2,560
     - 0, 1, 2, 3
     - 24.4
   * - 2
     - 2,560 to 5,120
     - 4, 5, 6, 7, 8 (walk addresses 0 to 127), or 4, 5, 9 (walk
       addresses 128 to 255)
     - 24.5 or 16.3

In group 2 test 9 shares the walk with tests 6 to 8 instead of following
them. Each element then passes through both sets of macros, but at every cycle
the macros working together are one of the two sets of the schedule, and the
group ends at the same cycle. Sign-off charges the same power to every macro of
a type and cannot tell the groups apart, so a project script computes the
static IR drop of each group on the same grid and feed points, against the
functional limit.


Run time
--------

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Interval
     - Length
   * - operations, two groups of 10 x 256
     - 5,120 clk cycles
   * - controller owns the macros (operations and the last compare)
     - 5,123 clk cycles
   * - start bit rising to done (with the start synchronizer)
     - 5,126 clk cycles (5.13 us at 1.0 GHz)
   * - Update-DR that sets the start bit to a Capture-DR of MBIST_STATUS
       that sees done
     - at least 260 TCK periods at 50 MHz


Start, result and abort
-----------------------

A run starts when the start bit, synchronized into ``clk``, rises. Busy is high
while the controller owns the macros. Done rises after the last compare, and
the fail bits are then final and held. Done and the fail bits clear when the
start bit falls, so a second run needs the bit cleared and set again.

Clearing the start bit stops a run, and so does Test-Logic-Reset, whether
reached through ``trst_n`` or through five TCK cycles with ``tms`` high. A core
reset also stops a run and clears done and busy. A start bit that is still set
after the core reset starts no new run until it has been cleared and set again.
The fail bits are not cleared by the core reset, so that a status capture that
meets the reset sees stable bits, and they read as 0 because done is low.

A run overwrites every macro, so the templates and the string pool must be
loaded again afterwards. A run must start while the core is idle.


TAP
===

The TAP controller (``u_tap``) is the 16-state machine of IEEE 1149.1 on the
rising edge of ``tck``, reset asynchronously by ``trst_n``. Test-Logic-Reset
selects IDCODE and clears the BIST start bit. The instruction register has 4
bits and captures 4'b0001. The instruction and the start bit change on the
falling edge of ``tck`` in Update-IR and Update-DR. ``tdo`` changes on the
falling edge, is driven only in Shift-IR and Shift-DR, and is 0 in every other
state, with no tri-state. Every register shifts in from ``tdi`` and out to
``tdo``, bit 0 first.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 60

   * - IR
     - Instruction
     - Length
     - Capture-DR and Update-DR
   * - 4'b0001
     - IDCODE
     - 32
     - captures 32'h10E4E001: version 1, part 16'h0E4E, manufacturer field
       zero, bit 0 set
   * - 4'b1000
     - MBIST_CTRL
     - 1
     - captures the start bit, and Update-DR sets the start bit to the shifted
       value
   * - 4'b1001
     - MBIST_STATUS
     - 12
     - captures [0] done, [10:1] fail[9:0], [11] busy, with fail read as 0
       while done is low
   * - any other
     - BYPASS
     - 1
     - captures 0

The block has no boundary-scan register, so EXTEST and SAMPLE/PRELOAD are
absent and the TAP cannot serve board-level interconnect test.

The start bit crosses into ``clk`` through a two-flop synchronizer. Done and
busy cross into ``tck`` through two-flop synchronizers. The fail bits cross
without one and are sampled only while the synchronized done is high, because
the controller holds them while done is high. A status capture comes at least
ten TCK cycles after any change of the start bit, because an instruction scan
lies between, so it never meets the two TCK cycles in which the synchronized
done still lags a clear.

A BIST run from the tester:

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
     - wait in Run-Test/Idle for the run time
     - run ends
   * - 5
     - IR scan 4'b1001, DR scan of 12 bits
     - done 1, busy 0, fail[9:0] all 0 on a good part
   * - 6
     - IR scan 4'b1000, DR scan of 1 bit with value 0
     - done and fail cleared
