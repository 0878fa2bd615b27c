============
Verification
============

The encoder is verified at its top ports by a self-checking testbench
(``tb/oen_tb.sv``, top module ``oen_tb``) against a reference model
(``model/oen_model.py``). Both are written from the specification in
``doc/interface.rst`` and treat the design as a black box. The testbench drives
the two streams, the register port and the TAP, predicts every message byte,
every drop and every register value, and checks the latency of each order
record. It runs in Verilator (``--binary --timing``) in twelve runs, which
the sign-off bench check allows 40 s together. The sign-off bench check takes
at most twelve runs, so ``strings`` goes on with the parts ``lapping``,
``load_drop`` and ``entry_reuse``, ``latency`` with ``long_gap``, ``pause``
with ``pause_latency``, ``pause_rate``, ``body_slots``, ``short_flush`` and
``string_flush``, and ``config`` with ``register_meet`` and
``commit_backlog``, each part after a reset of its own. ``+test=NAME`` also
runs a part alone.

Assertions on the internal state of the packer are bound into its modules
from a file of their own (``tb/oen_checks.sv``). The sign-off bench check
refuses a bench that reaches inside the design, so that file is not listed
with the bench in ``design.json``. It is compiled beside the bench in the
project's own runs (see Running).


Reference model
===============

The model is a Python description of what the ports show. It holds the 256
templates, the 256 pool entries, the counters and LAST_ERROR, and the register
map with its error rules. ``Encoder.apply`` takes one record, as the beats up to
its ``s_axis_tlast``, and returns its drop cause or its message, and a string
load updates the pool in stream order. ``RegisterPort.access`` gives the read
data and ``cfg_err`` of one register access.

The model is checked by ``model/test_model.py`` (pytest). The tests work the
message format byte by byte on hand-worked examples, including the example of
the interface document, check L at its bounds of 7 and 395, each drop cause and
their priority, the ignored header bits, a dropped load that writes nothing and
the register map. One test regenerates the case files and requires them to
match the committed ones.

Case files
----------

The model writes the stimulus and the expected results of two runs into
``tests/cases/`` with ``python3 model/oen_model.py cases tests/cases``. Each
line of a case file is one 320-bit operation in hexadecimal, read with
``$readmemh``.

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Code
     - Operation
     - Content
   * - 8'h01
     - beat
     - [255:0] tdata, [287:256] tkeep, [288] tlast, [303:296] idle cycles
       before the beat
   * - 8'h02
     - record
     - the model's outcome of the beats above it: [2:0] cause, [15:8] header
       byte 1, [31:16] L, [32] string load
   * - 8'h03
     - message
     - 32 expected message bytes, ceil(L / 32) lines after the record
   * - 8'h04
     - write
     - [7:0] address, [39:8] data, [40] expected ``cfg_err``
   * - 8'h05
     - read
     - [7:0] address, [39:8] expected data, [71:40] compare mask, [72]
       expected ``cfg_err``
   * - 8'h06
     - drain
     - wait until every record is sent and the egress is idle
   * - 8'hFF
     - end
     -

``malformed.hex`` holds every drop cause, and ``registers.hex`` every register
and every ``cfg_err`` case. Register operations wait until the streams are
idle.


Testbench
=========

Scoreboard
----------

The testbench mirrors the model in SystemVerilog, so that runs with random or
timing-dependent traffic need no precomputed result. When the last beat of a
record is accepted, the scoreboard computes its drop cause, updates the pool or
queues the expected message, in stream order. The template of a record is the
one that the mirror holds when its header is accepted. A record accepted while
a template commit is open on its template is given both the old and the new
message, and the checker takes whichever the design sends. The mirror follows
every answered register access, so TPL_DATA, templates, TPL_RDATA, the counters
and LAST_ERROR are predicted exactly.

In the runs that play a case file, the scoreboard's outcome of each record and
each register read is compared with the model's before the design's output is
compared with either. The two models are thus held to each other.

Egress checker
--------------

The checker concatenates the kept bytes of each beat that the MAC samples,
parses messages by their length prefix and compares each byte with the
expected message. It fails on any of the following:

- a byte that differs from the expected message, or a message that is not
  expected;
- a beat without ``m_axis_tlast`` whose ``m_axis_tkeep`` is not all ones, or a
  ``m_axis_tlast`` beat whose keep is not the low r bits with r from 1 to 32;
- a ``m_axis_tlast`` that does not fall on the last byte of a message, so that
  the message after a flush must start in byte 0 of a new beat;
- a beat that changes or is withdrawn while ``m_axis_tready`` is low;
- a message still expected when the run ends.

Latency
-------

Latency is counted in ``clk`` edges from the edge that accepts a header to the
edge at which the beat holding the first byte of its message is sampled. The
limit of 13 is asserted on every order record that the testbench presented back
to back and for which ``m_axis_tready`` was high at the edge before the header
and at every edge since. All other records are counted as exempt. A stall of
``s_axis_tready`` inside a record counts against the design.

Ports and resets
----------------

The register port driver holds a request until ``cfg_ack``, takes
``cfg_rdata`` and ``cfg_err`` in that cycle and keeps ``cfg_req`` low for one
cycle before the next request. In one part of the ``registers`` run it holds
``cfg_req`` for one to three cycles after the answer instead, which the
interface allows. A monitor fails on a ``cfg_ack`` with no open request, on an
answer longer than one cycle, on ``cfg_ack`` after the third cycle of
``cfg_rst_n`` low, on a second ``cfg_ack`` while a request is held after its
answer, and on ``cfg_err`` or ``cfg_rdata`` high in a cycle without
``cfg_ack``, from the fourth ``cfg_clk`` edge after ``cfg_rst_n`` rises. A wait
of 400 ``cfg_clk`` cycles for an answer fails.

Every reset is held low for at least four cycles of its clock, as the
integration notes require. A core reset is applied at a falling edge of
``clk``. Counting the first edge
that samples ``rst_n`` low as edge 1, the testbench requires ``s_axis_tready``
and ``m_axis_tvalid`` low from edge 3 while ``rst_n`` is low and at the first
two edges after it rises, and it forgets the expected messages after edge 2,
since a burst in flight is cut. Every pool entry is then treated as unknown and
written again before use. Each run has a watchdog of 400,000 ``clk`` edges.
A run with the stall check on (``lapping``) also fails once records or
messages are pending and no beat has moved on either stream in 200 edges with
``m_axis_tready`` high. Edges with ``m_axis_tready`` low are not counted, so
that a MAC pause is not taken for a hang.

The TAP driver changes ``tms`` and ``tdi`` on the falling edge of ``tck`` and
samples ``tdo`` on the rising edge. The testbench follows the TAP state from
``tms`` and requires ``tdo`` low at every rising edge outside Shift-IR and
Shift-DR, and while ``trst_n`` is low. ``scan_out`` must stay low in every
run.


Test mode
---------

In ``test_mode`` each memory wrapper loads its multiplexed macro inputs into
observation flops at every edge and returns their fold as read data. Bit i of
the read data is the captured data bit i XOR bit (i mod 10) of
{``ce``, ``we``, ``addr``} in a single-port wrapper, and the captured write
data bit i XOR bit (i mod 16) of {``we``, ``waddr``, ``re``, ``raddr``} in a
two-port wrapper. ``doc/plan.rst`` (Memories) names the XOR fold and the
number of flops but not this bit order, which the bench takes from the
wrappers. The ``tap`` run reaches all ten wrappers through the ports, with
``scan_en`` low:

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - Wrappers
     - Inputs at the capture edge
     - Seen at the ports as
   * - egress buffer (4)
     - write port idle with the window beat of the third message from the
       end, write address 21, read enabled, read addresses 0 to 20
     - the 21 beats read from the buffer
   * - template store (2)
     - the staged template words, which a core access takes to the store,
       chip enable, template 8'hA5
     - the widths of one order (141 body bytes)
   * - string pool (4)
     - the data of the last load, chip enable, entries 8'h3C, 8'hC3, 8'h5A
       and 8'h81
     - the four 32-byte strings of that order

The staged words are chosen so that every folded width lies between 1 and 8,
and the bench mirror takes the folded widths and strings for that order.

Assertions on the packer
------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Assertion
     - Rule
     - Findings
   * - body slots (``oen_compactor_check``)
     - No body buffer slot from ``body_hold`` up to ``body_write``, which
       holds a beat still to be compacted, has its clock gate enabled at an
       edge, outside reset and with ``scan_en`` low.
     - R22
   * - continuing load (``oen_aligner_check``)
     - A message loaded at a final step that continues the burst (load and
       final step without flush) has ``geometry_ok`` set after that edge, so
       that its place is not worked out again.
     - R24

Each assertion reports its first three failures with ``$error`` and the
number of failures at the end of the run.


Runs
====

A run is selected with ``+test=NAME``. ``+seed=N`` changes the random traffic,
and ``+period_ns`` sets the ``clk`` period (1.0 ns by default). ``cfg_clk`` runs
at 5.0 ns and ``tck`` at 20 ns, offset so that no two clock edges meet.

.. list-table::
   :header-rows: 1
   :widths: 12 64 24

   * - Run
     - What it shows
     - Findings
   * - workload
     - Nine-beat records with all 32 fields of 8 bytes and four 32-byte
       strings, 120 messages of 395 bytes, byte-exact, with ``m_axis_tready``
       high. Its P steps by 11, so all 32 values are reached.
     - R1, R5, R6, R9
   * - latency
     - Field 31 alone with four short strings after idle gaps of 0 to 4
       cycles. Then 385-byte messages with a full first body beat, which move
       P by one byte each, and the run fails unless all 32 values of P are
       reached. Then short records of random length after idle gaps of 0 to 4
       cycles, so that releases meet flush decisions in every cycle. Then
       nine-beat records with at most one field in each body beat, and 600
       records on six random templates with sparse fields. Last, 200 records
       with every field present, widths 1 to 6, the first 40 of them
       seven-beat records with four 32-byte strings.
     - R1, R2, R3, R18, R19
   * - power
     - 600 back-to-back two-beat records with 32 fields of one byte and four
       strings of length 0 (43-byte messages), byte-exact.
     - power case
   * - random
     - Six random templates and one empty one, pool loads among the orders, 7%
       malformed records, idle gaps before and inside records, and
       ``m_axis_tready`` at 65% with MAC pauses, byte-exact. Then 600 records
       of the same kind at full rate, held to the latency limit. The counters
       are read at the end.
     - R6
   * - strings
     - 360 one-beat records with four strings at full input rate, with random
       lengths, lengths of 32 and lengths of 6. Then 120 pairs of such records,
       each pair back to back after 24 idle cycles. Every record is held to
       the latency limit. Then 200 one-beat records with four 32-byte strings,
       and string loads, through a MAC pause of 300 cycles.
     - R5, R9
   * - pause
     - Mixed traffic with MAC pauses of 1 to 150 cycles. The ingress must take
       at least 40 beats during each pause of 89 cycles or more, STATUS must
       show a level during a pause, and records must again meet the latency
       limit within 400 cycles after each pause. Last, in a pause of 1,500
       cycles, 27 one-beat orders with four 32-byte strings fill the egress
       and the window, an order of six ring slots and two header-only orders
       fill the ring, and a nine-beat order waits for ring room with its
       eight body beats in the full body buffer. The first body beat of the
       next order must be held on the stream for at least 1,000 cycles of the
       pause, and both messages must be byte-exact.
     - R5, R12, R22
   * - config
     - 24 template commits, alternating two layouts of equal length, on the
       template that the traffic uses. A record accepted during a commit must
       match the whole old or the whole new template. Then orders and loads
       alternate on the same four pool entries at full rate, and templates are
       read back through TPL_FETCH.
     - R13, R15
   * - malformed
     - The model's case of every drop cause, at the last beat and mid-record,
       with the priority between causes. Each drop is followed by an intact
       record and a read of its counter and LAST_ERROR. A dropped load must
       leave its entry unchanged. CONTROL clears the counters.
     - R4, R16
   * - registers
     - The model's case of every register, every ``cfg_err`` case, width codes
       9 to 15 in every position, commit and fetch on six templates, the
       counters after traffic and CONTROL with bit 0 clear and set. Then STATUS
       during a MAC pause, while a record is partly received and after the
       drain. Then three rounds of requests one ``cfg_clk`` cycle apart, and
       requests held one to three cycles after their answer, mixing core, ID,
       TPL_DATA and refused accesses.
     - R17
   * - reset_core
     - Core resets of 4 to 200 cycles in mid-traffic with register accesses
       around them, accesses during a long reset (core registers refused, ID
       and TPL_DATA served) and an access and a record in the first cycle
       after each. Then a core reset of four cycles at every ``clk`` cycle
       from 4 before to 36 after the request of a template commit. The
       template read back must be the old one after ``cfg_err`` and the new
       one otherwise. Last, strings loaded before a core reset must be read
       unchanged after it.
     - R7, R15, R17
   * - reset_cfg
     - Register-port resets of 20 to 50 ns in mid-traffic with accesses open,
       and an access in the first cycle after each. TPL_DATA must read 0 after
       it. A request held through the reset must be answered once after it.
       Then a register-port reset at every 1 ns step from 6 ns before to 34 ns
       after the request of a template commit, with traffic on other
       templates. The template read back must be whole, old or new. Traffic
       and counters must be unharmed.
     - R7, R15, R17
   * - tap
     - IDCODE after ``trst_n`` and by instruction, Capture-IR, BYPASS under
       eight codes, ``trst_n`` alone in mid-traffic, a BIST run through
       MBIST_CTRL and MBIST_STATUS with ten pass bits, the stream held while
       it runs, done and fail held and then cleared with the start bit, a run
       stopped by ``trst_n`` and one stopped by a core reset, and traffic
       after the macros are written again. IR and DR scans through Pause-IR
       and Pause-DR, and updates with nothing shifted, which must keep the
       start bit. A start bit cleared in the last compare of a run, after
       which done, busy and fail must read 0. String loads under
       ``test_mode`` with ``scan_en`` toggling must leave the pool unchanged.
       Last, ``test_mode`` capture into the observation flops of all ten
       wrappers (see Test mode). After a core reset, 24 messages of 32 bytes
       are held in the egress by a MAC pause, and each of the 21 beats then
       read from the buffer under ``test_mode`` must be the fold of the
       buffer inputs at its read. One order under ``test_mode`` must then
       carry the widths and strings that the template store and the pool
       fold from the staged words and the last load.
     - R10, R14
   * - lapping (in strings)
     - Header-only orders on a template that defines no field, each with
       four strings of 1 to 32 bytes from pool entries 3 to 6, and a one-beat
       record of kind 8'h80 as every sixth record, back to back with
       ``m_axis_tready`` high in 30% of the cycles, first alone and then with
       orders that read no string among them. Then the same with string loads
       through MAC pauses of 100 to 400 cycles, and last one- and two-beat
       orders on entries 3 to 10 with loads and KIND records while
       ``m_axis_tready`` is high in 10% of the cycles. Every message must be
       byte-exact, with each string as loaded before its order, and the
       stall check is on. Latency is not checked. ``+part=1`` to ``+part=3``
       runs one part alone.
     -
   * - load_drop (in strings)
     - A two-beat order, a string load header for entry 20 with
       ``s_axis_tlast`` (a FRAME drop) at edge 0, 4 edges after the order's
       header, a string load of entry 11 at edges 2 and 3, and a two-beat
       order that reads entry 12 at edges 7 and 8. Then 30 more cases with
       the load 1 to 5 edges after the cut one and the order 2 to 7 edges
       after the load, the order reading entries 12, 11 and 20. The first
       case's headers must be taken at the planned edges, while in the
       others the admission rule may hold the load or the order longer. Each
       order's message must leave within 200 cycles, byte-exact and within
       the latency limit.
     -
   * - register_meet (in config)
     - The plan's slowest record, an eight-beat order with one present
       one-byte field in each of body beats 1 to 6 and a present 8-byte field
       in body beat 7, on an idle encoder after a flush, first alone. Then a
       TPL_COMMIT of another template, and then a TPL_FETCH, with the header
       taken at every ``clk`` edge from 4 before to 16 after the first edge
       that samples ``cfg_req``. Every record is held to the latency limit.
       ``+part=1`` runs the commits alone and ``+part=2`` the fetches.
     -
   * - pause_latency (in pause)
     - Back-to-back two-beat orders of 32 one-byte fields through MAC pauses
       of 5 to 60 cycles, each length twice, 40 to 70 cycles apart. Every
       record taken with ``m_axis_tready`` high since the edge before its
       header is held to the latency limit, and at least one such record must
       come within 60 cycles after each pause.
     -
   * - pause_rate (in pause)
     - The throughput workload with ``m_axis_tready`` low for one cycle after
       1,200 cycles. The egress must send at least 31.5 bytes a cycle over
       the 1,000 cycles before the pause and over the 1,500 cycles after it,
       while the workload still runs.
     -
   * - body_slots (in pause)
     - Six-beat orders on a template of twenty 8-byte fields after a string
       load. The first has bitmap 32'h0008D0D8, which leaves body beat 3
       without a present byte, and 4 idle cycles after body beat 1 and 5
       after body beat 2. Then every pair of 0 to 6 idle cycles there, orders
       whose ``s_axis_tlast`` comes one to four beats early, 24 commits that
       switch a template between five and three body beats while an order on
       it arrives, and 200 orders with idle cycles inside and early
       ``s_axis_tlast`` mixed in. Byte-exact, and with ``tb/oen_checks.sv``
       compiled in the body slot assertion must not fire.
     -
   * - entry_reuse (in strings)
     - Template 1 of 32 one-byte fields, template 3 with none, pool entries
       20 to 23 of 32 bytes. MAC pauses of 5 to 8 cycles, with the first
       header 1 to 4 edges into the pause: two one-beat orders, a two-beat
       order of three fields, five one-beat orders, then a two-beat order of
       every field and four strings from entries 20 to 23 (171 bytes) on the
       queue entry that last held a 7-byte message, and one-beat orders
       behind it. Byte-exact, and every record taken with ``m_axis_tready``
       high is held to the latency limit.
     - R37
   * - short_flush (in pause)
     - Six one-beat orders of template 3 and one 171-byte order of template
       1, over and over, through nine MAC pauses of 43 to 57 cycles that
       start a set number of edges after a 171-byte header, so that many
       7-byte messages flush alone or in pairs after the pause. Then two-beat
       orders of template 1 with random bitmaps (7 to 39 bytes) in three
       streams of twelve pauses of 5 to 60 cycles. Byte-exact, every record
       taken with ``m_axis_tready`` high held to the latency limit.
     - R38
   * - commit_backlog (in config)
     - Template 77 with no field, template 78 of 32 8-byte fields. A nine-beat
       order of template 78 and eight one-beat orders of template 77, over
       and over, with ``m_axis_tready`` low for 480 cycles, until the ingress
       has taken no header for 16 cycles. Then TPL_DATA of four 2-byte fields
       and TPL_COMMIT of template 77 while the last template reads wait for
       room. Every order accepted before ``cfg_req`` rose must give its
       message under the old template, and one accepted after ``cfg_ack``
       rose under the new one.
     - R39
   * - string_flush (in pause)
     - Header-only orders of template 3, which defines no field, back to back
       on pool entries 5 to 8. Four orders in five have four strings and the
       rest three, with lengths of 0 to 12 bytes in half of the orders and 0
       to 32 in the others. 100 MAC pauses of 30 to 200 cycles, three in four
       of them 30 to 50 cycles long, come 100 to 140 cycles apart. Most
       messages leave in bursts of their own. The stream is fixed inside the
       part. Byte-exact, every record taken with ``m_axis_tready`` high
       held to the latency limit, and at least 800 such records. On release
       1.3's RTL a latency of 14 came only for the first record taken 21 to
       30 cycles after a pause of 30 to 51 cycles, after about one such pause
       in twenty, hence the weighting. The part fails there and passes on
       release 1.4's.
     - R40
   * - long_gap (in latency)
     - Template 142 of 32 fields of 4 to 8 bytes (215 body bytes, so
       eight-beat orders), pool entries 1, 2, 3 and 200, and
       ``m_axis_tready`` high throughout. An order of every field and two
       32-byte strings (a 288-byte message) with an order of no field and no
       string (7 bytes) right behind it, four times on an idle encoder. Then
       the same pair behind an order of every field whose length puts the
       first byte of the 288-byte message in each of the 32 lanes, which must
       all be reached. Last, 300 random orders of template 142 with the pair
       after every third. Every order must be held to the latency limit.
       On release 1.3's RTL the part fails at its first pair (latency 14),
       and it passes on release 1.4's.
     - R41


Figures
=======

.. list-table::
   :header-rows: 1
   :widths: 36 14 50

   * - Line
     - Run
     - Meaning
   * - ``FIGURE egress_bytes_per_cycle``
     - workload
     - bytes sent divided by the ``clk`` edges from the first beat of the
       workload to its last, with ``m_axis_tready`` high (goal 31.5)
   * - ``FIGURE first_byte_latency_cycles``
     - workload
     - the largest latency over the workload's records (limit 13)
   * - ``FIGURE cycles``
     - workload
     - ``clk`` edges of the whole run
   * - ``FIGURE power_from_ns``, ``FIGURE power_to_ns``
     - power
     - a window of steady traffic, from the 50th to the 550th message, for the
       activity of the power case

Every run ends with a summary line (messages, bursts, latency checked and
exempt) and ``BENCH PASS``, or stops at the first fault with ``BENCH FAIL``,
the reason and the ``clk`` edge.


Running
=======

The model's tests and the case files::

    python3 -m pytest model
    python3 model/oen_model.py cases tests/cases

One run, from the project root::

    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Itb --top-module oen_tb \
        -Mdir build/tb/obj rtl/oen_pkg.sv rtl/*.sv sim/*.v tb/oen_tb.sv
    build/tb/obj/Voen_tb +test=latency +period_ns=1.0

The sign-off bench check builds and runs the same twelve runs
(``signoff run signoff/oen.toml --only bench``).

The assertions on the packer join a run when ``tb/oen_checks.sv`` is compiled
after the bench::

    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Itb --top-module oen_tb \
        -Mdir build/tb/checks rtl/oen_pkg.sv rtl/*.sv sim/*.v tb/oen_tb.sv tb/oen_checks.sv
    build/tb/checks/Voen_tb +test=pause +verilator+error+limit+100000

Verilator stops a run at its first failed assertion. With the error limit
raised as above the run goes on and ends with the count of each assertion,
but it then exits with 0, so its log must be read for ``CHECK FAIL``.


Coverage and mutants
====================

The sign-off command measures the coverage of the runs together and
draws mutants of the RTL (``make function``, which CI runs). On release 1.3's
RTL the runs reach 100% of the lines (1,461 of 1,461) and 99.58% of the
branches (711 of 714), against 90%, in the CI run from a fresh clone of commit
d7193fe (``runs/035-release-1.3.rst``). The three branches not reached are the
saturation of the compactor bound of the ingress admission, which the queue
depth keeps below its limit, and two for a body of more than eight beats,
which needs width codes that the register port refuses.

The mutants check of the same run catches 30 of 30 mutants over all modules
and 20 of 20 in control logic, against 85% and 70%. The check needs every run
to pass with no mutant on, so it cannot run on the RTL of release 1.1, on which
``strings``, ``pause`` and ``config`` fail.


Mutants of the BIST schedule
----------------------------

The mutant draws of the sign-off runs held no change to the schedule table
of ``rtl/oen_mbist.sv``. ``make schedule-mutants``
(``scripts/schedule_mutants.py``) makes one mutant for each bit of the table
that acts: each of the ten ``MACRO_GROUP`` bits, and the ``MACRO_HALF`` bits of
the four egress banks (the 256-word macros work through the whole walk, so
their ``MACRO_HALF`` bits act on nothing and give no mutant). It builds each
mutant of the RTL with the bench and runs ``tap``; the
unchanged design must pass and every mutant must fail. In the run beside the
release run of release 1.1 (``runs/031-release-1.1.rst``) the unchanged design
passed and all 14 mutants failed: the template store and egress bank mutants
on the stopped-run checks, which name the macro and word, and the string pool
bank mutants (macros 2 to 5) as a message byte mismatch in the order that
reads strings 40 and 230. ``make schedule-mutants-self-test`` takes the two
stopped-run checks out of a copy of the bench and must see the first mutant
(template store bank 0 in walk 2) survive, which it did.

Findings of the assertions
==========================

``make bench-checks`` builds the bench with ``tb/oen_checks.sv`` and runs
every run of the bench, and fails when a run fails or an assertion fires.
``make bench-checks-self-test`` takes the body slot enable of R22 back in a
copy of the RTL and must see the body slot assertion fire in ``pause``.

On the RTL of commit bebfe40 (RTL freeze) the ``pause`` run failed on message
bytes (record 735, message byte 7, at clk edge 7855). The waiting nine-beat
order left with the held first body beat of the next order in its body bytes 0
to 31, with the right length and framing and no drop counted. The body slot
assertion fired 1,371 times in ``pause`` from edge 6350, and 7 times in
``registers`` from edge 14326, where the overwritten slot held a beat that the
compactor already kept in its beat register, so no byte was lost (R22). The
slot's clock gate is now also enabled only while ``body_free`` is not zero.
With that RTL the ``pause`` run passes in the sign-off bench check and the
body slot assertion holds in all twelve runs.

The continuing load assertion failed on the RTL before commit fc92b3e
(R24), in the following runs:

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Check
     - Failures
     - Cause
   * - continuing load
     - ``latency`` 56, ``strings`` 113, ``tap`` 35, ``random`` 22, ``pause``
       13, ``reset_cfg`` 7, ``reset_core`` 3, none in the other five runs
     - A load follows ``head_ready``, which sees the sized flag of the head
       entry one cycle late, while ``geometry_ok`` is set from the same flag
       two cycles late. A next order whose layout arrives one edge before the
       final step of the current message, or a head entry that changed in
       the cycle before, leaves the loaded message to work out its place
       again, at the cost of one cycle. The messages stay byte-exact and
       within the latency limit.

With commit fc92b3e the burst went on only once the next message's place was
worked out for where the current one ends, and the assertion held in all
twelve runs of ``make bench-checks`` (``runs/023-electrical-r24.rst``). From
release 1.4 a final step that goes on before then loads the next message in
the following cycle, with its place (R41), and the self-test takes that rule
back in the load term.

On the RTL of release 1.1 the body slot assertion fires 26 times in
``body_slots``, first at clk edge 479 (slot 7 loaded at hold 0 and write 15),
while the part passes without the checks, every message byte-exact. It does
not fire in the runs before it.

On release 1.4's RTL ``make bench-checks`` passes its twelve runs with no
assertion firing (bench of commit 02e4eb6, before the tap run's register port
reset), and ``make bench-checks-self-test`` sees the body slot assertion fire
1,335 times in ``pause`` with the R22 fix taken back and the continuing load
assertion 540 times in ``strings`` with the continuation rule taken back
(``runs/037-release-1.4.rst``).


Limits of the testbench
=======================

- The order in which BIST runs its groups is not visible at the ports. The
  ``tap`` run sees only the whole run (ingress held, duration of at least one
  March C- pass over 256 words, pass bits), and a fail bit is never seen set,
  because no fault can be put into a macro from the ports. The ``tap`` run
  checks the groups from the ports instead: in each group it clears the start bit at walk address 192
  of element 1 and reads back template words, strings and held egress beats,
  which show which macros that group had written and, for an egress bank,
  which half. It samples a few words of each macro and counts no operations;
  the netlist simulation (``make bist-sim``) counts them at the macro pins.
  Every single-bit change of the table fails this check (see Mutants of the
  BIST schedule); changes of two or more bits at once were not tried.
- Counters are never taken past 32 bits, so their wrap is not shown.
- Scan shift is not exercised here. It is simulated through every chain on
  the routed netlist (``make scan-sim``) with one capture, which is compared
  with the same netlist at zero delay, not with the RTL. Capture into the observation flops
  is seen only through the ports, in one state of each wrapper (see Test
  mode), and never with the BIST side of the multiplexers selected.
- The assertions on the packer are not part of the sign-off bench, so the
  coverage and mutants checks do not count them.
- The BIST fail bits are seen set only in the netlist simulation
  (``make bist-sim-self-test``), which holds a read data bit of each macro
  model at 0.
- The flush decision against a release in the same cycle cannot be observed
  directly. The ``latency`` run sweeps the idle gap so that the case occurs,
  and both outcomes are legal at the ports.
- Latency is checked only on records presented back to back. Records with
  idle cycles inside them, as in the ``random`` run, are counted as exempt.
- The ``lapping`` part checks no latency.
- The second half of ``short_flush`` (two-beat orders of random bitmaps
  through random MAC pauses) gave no latency over 13 on release 1.2's RTL or
  on a copy with only R37 mended, in 50 streams searched, so it is not shown
  to catch a fault. The first half catches R38 on that copy.
- The stimulus of ``entry_reuse`` and ``short_flush`` was tuned on release
  1.2's RTL, and that of ``string_flush`` (its pause lengths and fixed stream)
  on release 1.3's. A later change to the admission or the packer can move the
  edges at which their faults would show.
- The lane sweep of ``long_gap`` (the pair behind orders that put the 288-byte
  message in each of the 32 lanes) gave no latency over 13 on release 1.3's
  RTL, so that stage is not shown to catch R41. Its pairs on an idle encoder
  and in the random stretch are.
- The filling stimulus of the body buffer case at the end of the ``pause``
  part (31 orders of 139 bytes, 27 before
  release 1.4) and the MAC pause of ``commit_backlog`` (540 cycles, 480
  before) were lengthened for release 1.4, whose messages pack back to back
  behind a pause. Each reaches the state its comment gives, with its checks
  unchanged.
- ``start_run`` does not reset the edge count or the latency counts, so edge
  numbers in a run count from its start and the summary line spans its parts.
