=====================
Kimball-OEN interface
=====================

The encoder takes order records from the host DMA on a 256-bit AXI4-Stream
input and sends length-prefixed messages to the MAC on a 256-bit AXI4-Stream
output. Both streams stand on the west edge and run on ``clk``. Templates,
counters and status are reached through a request-and-acknowledge register port
on ``cfg_clk``, and memory BIST through an IEEE 1149.1 TAP on ``tck``. Both
streams follow the AXI4-Stream handshake, and neither carries ``tstrb``,
``tid``, ``tdest`` or ``tuser``.


Ports
=====

The budget of a port is the delay outside the block, counted from the mean
clock arrival at the port registers, with a minimum of zero. In scan shift
all ports have a 5 ns budget on the 10 ns shift clock. The top has no
parameters.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 26 24

   * - Port
     - Width
     - Dir
     - Clock
     - Budget
     - Edge
   * - ``s_axis_tdata``
     - 256
     - in
     - ``clk``
     - 400 ps
     - west, upper half
   * - ``s_axis_tkeep``
     - 32
     - in
     - ``clk``
     - 400 ps
     - west, upper half
   * - ``s_axis_tlast``
     - 1
     - in
     - ``clk``
     - 400 ps
     - west, upper half
   * - ``s_axis_tvalid``
     - 1
     - in
     - ``clk``
     - 400 ps
     - west, upper half
   * - ``s_axis_tready``
     - 1
     - out
     - ``clk``
     - 400 ps
     - west, upper half
   * - ``m_axis_tdata``
     - 256
     - out
     - ``clk``
     - 450 ps
     - west, lower half
   * - ``m_axis_tkeep``
     - 32
     - out
     - ``clk``
     - 450 ps
     - west, lower half
   * - ``m_axis_tlast``
     - 1
     - out
     - ``clk``
     - 450 ps
     - west, lower half
   * - ``m_axis_tvalid``
     - 1
     - out
     - ``clk``
     - 450 ps
     - west, lower half
   * - ``m_axis_tready``
     - 1
     - in
     - ``clk``
     - 450 ps
     - west, lower half
   * - ``clk``
     - 1
     - in
     - core clock
     - 
     - north
   * - ``rst_n``
     - 1
     - in
     - none
     - asynchronous, active low
     - north
   * - ``cfg_clk``
     - 1
     - in
     - register clock
     - 
     - north
   * - ``cfg_rst_n``
     - 1
     - in
     - none
     - asynchronous, active low
     - north
   * - ``cfg_req``
     - 1
     - in
     - ``cfg_clk``
     - 2.5 ns
     - north
   * - ``cfg_we``
     - 1
     - in
     - ``cfg_clk``
     - 2.5 ns
     - north
   * - ``cfg_addr``
     - 8
     - in
     - ``cfg_clk``
     - 2.5 ns
     - north
   * - ``cfg_wdata``
     - 32
     - in
     - ``cfg_clk``
     - 2.5 ns
     - north
   * - ``cfg_ack``
     - 1
     - out
     - ``cfg_clk``
     - 2.5 ns
     - north
   * - ``cfg_err``
     - 1
     - out
     - ``cfg_clk``
     - 2.5 ns
     - north
   * - ``cfg_rdata``
     - 32
     - out
     - ``cfg_clk``
     - 2.5 ns
     - north
   * - ``test_mode``
     - 1
     - in
     - none
     - static in each mode
     - north
   * - ``scan_en``
     - 1
     - in
     - none
     - static in each mode
     - north
   * - ``scan_in``
     - 16
     - in
     - shift clock
     - 5 ns
     - north
   * - ``scan_out``
     - 16
     - out
     - shift clock
     - 5 ns
     - north
   * - ``tck``
     - 1
     - in
     - test clock
     - 
     - north
   * - ``trst_n``
     - 1
     - in
     - none
     - asynchronous, active low
     - north
   * - ``tms``
     - 1
     - in
     - ``tck``
     - 10 ns
     - north
   * - ``tdi``
     - 1
     - in
     - ``tck``
     - 10 ns
     - north
   * - ``tdo``
     - 1
     - out
     - ``tck``, falling edge
     - 10 ns, to the next falling edge
     - north

``m_axis_tready`` is the one stream input that is not captured in a flop
before use. All other stream ports are driven from, or captured in, flops at
the edge. ``tdo`` changes on the falling edge of ``tck``, and its budget counts
to the next falling edge, where the tester strobes it.

In operation ``test_mode`` and ``scan_en`` are held low. ``scan_in`` is then
unused and ``scan_out`` is low. With ``test_mode`` high, ``scan_en`` high
shifts the scan chains, which hold flops of ``clk`` and ``cfg_clk``, so the
state of both domains is lost. Before the ports are used again, ``rst_n`` and
``cfg_rst_n`` must both be applied.


West edge pin order
===================

The stream pins follow the bit order of the DMA and MAC neighbours. From north
to south along the west edge:

.. list-table::
   :header-rows: 1
   :widths: 16 70 14

   * - Positions
     - Pins
     - Count
   * - 1 to 3
     - ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tlast``
     - 3
   * - 4 to 291
     - byte lanes k = 31 down to 0, each as ``s_axis_tkeep[k]`` followed by
       ``s_axis_tdata[8k+7]`` down to ``s_axis_tdata[8k]``
     - 288
   * - 292 to 579
     - byte lanes k = 31 down to 0, each as ``m_axis_tkeep[k]`` followed by
       ``m_axis_tdata[8k+7]`` down to ``m_axis_tdata[8k]``
     - 288
   * - 580 to 582
     - ``m_axis_tlast``, ``m_axis_tvalid``, ``m_axis_tready``
     - 3

The ingress pins (1 to 291) take the upper half of the edge and the egress pins
(292 to 582) the lower half. The north edge holds the clocks, resets, register
port, scan and TAP pins, grouped by interface, in an order that no neighbour
fixes.


Records
=======

Byte k of a beat is ``tdata[8k+7:8k]``, qualified by ``tkeep[k]``, and byte 0
comes first in stream order. A record is the run of beats up to and including
the beat with ``s_axis_tlast``. Framing is by ``s_axis_tlast`` alone. The first
beat of a record is its header. Header fields are read from ``tdata`` whatever
``s_axis_tkeep`` holds.

Header beat
-----------

.. list-table::
   :header-rows: 1
   :widths: 14 24 62

   * - Bytes
     - Bits of ``tdata``
     - Field
   * - 0
     - [7:0]
     - kind (8'h01 order, 8'h02 string load, any other value unknown)
   * - 1
     - [15:8]
     - template number (order) or pool index (string load)
   * - 2 to 5
     - [47:16]
     - presence bitmap, bit i set when field i is present, little-endian
   * - 6
     - [51:48]
     - string mask, bit k set when string k is present (bits [55:52] ignored)
   * - 7
     - [63:56]
     - ignored
   * - 8 + 2k
     - [64+16k +: 8]
     - pool index of string k (k = 0 to 3)
   * - 9 + 2k
     - [72+16k +: 8]
     - length of string k in bytes (0 to 32 are legal)
   * - 16 to 31
     - [255:128]
     - ignored

Order record
------------

The template t named in the header gives each field i a width w(i) of 1 to 8
bytes, or 0 when the template does not define the field. The slot offset of
field i is S(i), the sum of w(f) over the fields f < i, and the body holds
B = S(32) bytes. The body follows the header in n = ceil(B / 32) beats (0 to 8),
so an order record is 1 to 9 beats long. Body byte j is byte (j mod 32) of body
beat floor(j / 32), which is beat 1 + floor(j / 32) of the record. Field i
occupies body bytes S(i) to S(i) + w(i) - 1. Absent fields still occupy their
slots, and bytes of the last body beat beyond B are ignored.

String load record
------------------

A string load is a header with kind 8'h02, whose byte 1 names the pool entry,
followed by one data beat. Its 32 bytes become bytes 0 to 31 of that entry.

Keep rule
---------

Every beat must have ``s_axis_tkeep`` all ones, except the last body beat of an
order with B mod 32 = r > 0, which must have exactly the low r bits set. A beat
with no keep bit set is checked like any other and is not skipped.

Drop rules
----------

A record that breaks a rule is dropped. No byte of it is sent, a string load
writes nothing, and the record is counted under one cause, the first that
applies in this order:

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - Code
     - Cause
     - Condition
   * - 1
     - KIND
     - the kind is neither 8'h01 nor 8'h02
   * - 2
     - FRAME
     - ``s_axis_tlast`` is not on the expected last beat (beat n of an order,
       beat 1 of a string load), either early, or missing there, in which case
       the record runs to the next ``s_axis_tlast`` and all of it is dropped
   * - 3
     - KEEP
     - a beat breaks the keep rule
   * - 4
     - FIELD
     - (order) the bitmap marks a field that the template does not define
   * - 5
     - STRING
     - (order) a string whose mask bit is set has a length above 32

A record longer than nine beats is a FRAME drop, and the beats past the room of
the body buffer are not stored. A record is released for encoding only after
its last beat has passed all checks.

Templates and pool entries hold undefined values after power-up. After a BIST
run they hold what ``doc/test.rst`` gives in its Run section. The host must commit each template and load each string before an
order uses it.


Messages
========

Each order record that is not dropped gives one message.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Offset
     - Bytes
     - Content
   * - 0
     - 2
     - L, big-endian (byte 0 is L[15:8]), counting all bytes of the message
       including these two
   * - 2
     - 1
     - template number
   * - 3
     - 4
     - bitmap, big-endian (byte 3 is bitmap[31:24], byte 6 is bitmap[7:0])
   * - 7
     - sum of w(i) over present i
     - the present fields in ascending i, each as its w(i) body bytes in slot
       order, body byte S(i) first
   * - after the fields
     - 1 + len_k for each present string
     - for k = 0 to 3 with mask bit k set, the length byte len_k followed by
       bytes 0 to len_k - 1 of pool entry index_k

L = 7 + (sum of w(i) over present fields) + (sum of 1 + len_k over present
strings), so 7 <= L <= 395.

Output framing
--------------

Messages leave back to back as one byte stream, 32 bytes a beat, each starting
in the byte after the end of the one before. A run of beats up to
``m_axis_tlast`` is a burst.

- A beat without ``m_axis_tlast`` has ``m_axis_tkeep`` all ones.
- A beat with ``m_axis_tlast`` has the low r bits of ``m_axis_tkeep`` set, with
  r from 1 to 32.
- ``m_axis_tlast`` falls only on a beat that holds the last byte of a message.
- The message after a burst starts in byte 0 of a new beat.
- ``m_axis_tvalid`` may be low between the beats of a burst.

A flush ends a burst. The packer decides it in the cycle in which it places
the last bytes of a message. When no further record has been released to the
packer by that cycle, the beat holding those bytes leaves with
``m_axis_tlast`` and ``m_axis_tkeep`` set to its filled bytes. If that beat is
partial and at least two beats wait to be sent ahead of it, besides the one on
the output, it is kept open instead. A record released meanwhile continues the
burst in it, and it is closed with ``m_axis_tlast`` once fewer beats wait ahead.
A checker can thus concatenate the kept bytes, parse the messages by L and
require each ``m_axis_tlast`` to fall on the end of a message.

Example
-------

Template 5 defines w(0) = 2, w(1) = 4 and w(2) = 1, and no other field, so
B = 7 and the record has one body beat with ``s_axis_tkeep`` = 32'h0000007F.
Pool entry 8'h21 starts with the bytes 41 42 43.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Beat
     - Bytes, from byte 0 (hex)
   * - header
     - 01 05 05 00 00 00 02 00, then 00 00 21 03 in bytes 8 to 11, the rest
       ignored
   * - body
     - 11 22 33 44 55 66 77

Fields 0 and 2 are present, and string 1 with length 3. The message is the 14
bytes 00 0E 05 00 00 00 05 11 22 77 03 41 42 43.


Latency and throughput
======================

Latency is the number of ``clk`` edges from the edge that accepts the header
beat of an order record to the edge at which the MAC samples the first byte of
its message (``m_axis_tvalid`` and ``m_axis_tready`` high on the beat that
holds that byte). It is at most 13 for each order record that gives a message
and whose beats the host presents back to back, when ``m_axis_tready`` was high
at the edge before the one that accepts the header, and at every edge since. A
record is exempt when ``m_axis_tready`` was low at the edge before the one that
accepts its header. After a MAC pause the ingress accepts no header until the
backlog lets a new record meet the limit, so every record accepted after the
pause is held to it.

The throughput workload is a stream of nine-beat records with all 32 fields
present at 8 bytes and four strings of 32 bytes, giving messages of 395 bytes.
With ``m_axis_tready`` held high, the egress sends at least 31.5 bytes a cycle
on average over it, from its first beat sent to its last.


Register port
=============

Handshake
---------

- The requester raises ``cfg_req`` with ``cfg_we`` (1 for a write),
  ``cfg_addr`` (a word address) and ``cfg_wdata``, and holds them until
  ``cfg_ack`` is high.
- ``cfg_ack`` is high for one ``cfg_clk`` cycle, and ``cfg_rdata`` and
  ``cfg_err`` are valid in that cycle. ``cfg_rdata`` is defined only for a read
  that ends without ``cfg_err``. In every cycle in which ``cfg_ack`` is low,
  ``cfg_err`` and ``cfg_rdata`` are low.
- ``cfg_req`` must then be low for at least one cycle before the next request.
- ``cfg_err`` = 1 means that the access had no effect, and ``cfg_err`` = 0 that
  it took effect.

An access ends with ``cfg_err`` for an unmapped address, a write to a read-only
register, a read of a write-only register, a TPL_DATA write with a width code
above 8, and any access to a core-domain register while the core is in reset.
Core-domain accesses cross into ``clk`` and back, and take a few ``cfg_clk``
cycles longer than the others. A TPL_COMMIT also waits until every record
accepted before it has read its template. Behind a MAC pause those reads can
wait for room in the offset engine, so ``cfg_ack`` of a commit can come as late
as the end of the pause plus the time that the queued records, eight at most,
take to move on into the offset engine.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 8 12 42

   * - Address
     - Name
     - Access
     - Domain
     - Reset value
     - Content
   * - 8'h00
     - ID
     - R
     - cfg
     - 32'h4F454E01
     - identification, constant
   * - 8'h01
     - STATUS
     - R
     - core
     - live
     - [8:0] egress level in beats, [16] core idle
   * - 8'h02
     - CONTROL
     - W
     - core
     -
     - a write with bit 0 set clears all counters and LAST_ERROR
   * - 8'h04 to 8'h07
     - TPL_DATA0 to 3
     - RW
     - cfg
     - 0
     - staged template, [4j+3:4j] of TPL_DATAw is the width code of field
       8w + j
   * - 8'h08
     - TPL_COMMIT
     - W
     - core
     -
     - [7:0] template number, writes the four staged words into it in one
       cycle
   * - 8'h09
     - TPL_FETCH
     - W
     - core
     -
     - [7:0] template number, reads that template into TPL_RDATA0 to 3
   * - 8'h0C to 8'h0F
     - TPL_RDATA0 to 3
     - R
     - core
     - 0
     - last fetched template, laid out as TPL_DATA
   * - 8'h10
     - CNT_RECORDS
     - R
     - core
     - 0
     - order records released for encoding
   * - 8'h11
     - CNT_MESSAGES
     - R
     - core
     - 0
     - messages whose last byte has been placed by the packer
   * - 8'h12
     - CNT_LOADS
     - R
     - core
     - 0
     - string loads written
   * - 8'h13
     - CNT_DROP_KIND
     - R
     - core
     - 0
     - records dropped for KIND
   * - 8'h14
     - CNT_DROP_FRAME
     - R
     - core
     - 0
     - records dropped for FRAME
   * - 8'h15
     - CNT_DROP_KEEP
     - R
     - core
     - 0
     - records dropped for KEEP
   * - 8'h16
     - CNT_DROP_FIELD
     - R
     - core
     - 0
     - records dropped for FIELD
   * - 8'h17
     - CNT_DROP_STRING
     - R
     - core
     - 0
     - records dropped for STRING
   * - 8'h18
     - LAST_ERROR
     - R
     - core
     - 0
     - [2:0] cause code of the last dropped record, [15:8] its header byte 1

All other addresses are unmapped. Bits not listed read as 0 and are ignored on
a write. A register takes its reset value at the reset of its own domain. The
core-domain registers clear with ``rst_n`` and TPL_DATA with ``cfg_rst_n``.
Counters are 32 bits wide and wrap. The core is idle when no record is in
flight, partly received ones included, and the egress is empty. The egress
level counts the beats held in the buffer, the output register and the skid.
A read returns the counts of one ``clk`` cycle between the rise of ``cfg_req``
and ``cfg_ack``, and every event of a record is counted before STATUS can next
read the core idle.

TPL_COMMIT ends only after both template-store macros have been written, and
the staged words keep their values. TPL_FETCH ends after TPL_RDATA holds the
template. The width codes of a template are 0 (field not defined) and 1 to 8
(width in bytes).


TAP and memory BIST
===================

The TAP is an IEEE 1149.1 controller on ``tck``. Its instructions, data
registers and BIST status, the meaning of each fail bit and the March C-
algorithm are specified in ``doc/test.rst``. The block has no boundary-scan
register.

A BIST run needs ``clk`` running and the core out of reset, and it must start
while the core is idle. While it runs, ``s_axis_tready`` is low and no message
is produced. What the templates and pool entries hold afterwards is given in
the Run section of ``doc/test.rst``.


Resets
======

Each reset acts on its own domain and leaves the others running. No port
accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Reset
     - Effect
     - Ports while in reset
   * - ``rst_n``
     - All records, string loads and messages in flight are discarded, and a
       message partly sent is cut without ``m_axis_tlast``. The counters,
       LAST_ERROR, TPL_RDATA and the BIST controller are cleared. Templates,
       pool entries and TPL_DATA keep their contents.
     - ``s_axis_tready`` and ``m_axis_tvalid`` low. Core-domain register
       accesses end with ``cfg_err``.
   * - ``cfg_rst_n``
     - TPL_DATA clears, and an open access is abandoned, and can still be
       answered at edge 3 or earlier after the fall. Traffic, counters and templates are not affected.
     - ``cfg_ack`` low
   * - ``trst_n``
     - The TAP goes to Test-Logic-Reset with IDCODE selected. The start bit
       clears in Test-Logic-Reset, however it is reached, and a BIST run
       stops.
     - ``tdo`` low

``rst_n`` and ``cfg_rst_n`` act through two-flop synchronizers. Counting the
first edge of the clock of the domain that samples the new level as edge 1, no
transfer takes place at edge 4 or later while the reset is low, and none before
edge 4 after it rises. A transfer at edge 3 or earlier after the fall may still
be taken in, and is then discarded with the rest of the work in flight.

After a core reset the ingress takes the next beat as a header. A register
request that is still high when ``cfg_rst_n`` rises starts a new access once
the register port has left reset.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Requests
     - Outcome
   * - Template commit and a record that uses that template
     - The record gets the whole old template or the whole new one, never a
       mix. It gets the old one if its template read comes before the write
       cycle of the commit, and the new one otherwise. A header read takes the
       template-store port first, so a commit never delays a record. The
       commit writes in the first cycle in which no accepted header still has
       its template to read. After each cycle in which the commit has waited,
       ``s_axis_tready`` is low in the next cycle if that cycle would take a
       header. Seen from the ports, a record
       whose header is accepted before ``cfg_req`` of the commit rises gets
       the old template, one whose header is accepted after ``cfg_ack`` rises
       gets the new one, and for a record accepted between the two the order
       is free.
   * - Template fetch and a record's template read
     - They share the template-store port like a commit and a record. The
       header read goes first and the fetch reads in the first cycle without
       one, with ``s_axis_tready`` low in the next cycle if that cycle would
       take a header after the fetch has waited. The fetch never delays a
       record and returns the template as last committed.
   * - Template fetch and template commit
     - They use the one template-store port in register-port order, since the
       register port handles one access at a time.
   * - String load and an order that reads the string
     - Loads and orders take effect in stream order. An order reads each
       string as left by all string loads before it in the stream and by none
       after it.
   * - Egress buffer read and write of one entry
     - An entry is never read in the cycle in which it is written. The
       cut-through path serves that case, and it is not visible at the ports.
   * - Flush and a newly released record
     - A record released in the cycle of the flush decision or earlier, or
       while the last beat is kept open, continues the burst. One released
       after the beat is closed starts in a new beat. Seen from the ports the
       order is free, and both outcomes meet the framing rules.
   * - CONTROL clear and a counted event
     - The order is free. An event in the cycle of the clear may or may not be
       counted.
   * - Register access and core reset
     - The core side of the register port decides alone. An access that it
       sees while the core is in reset ends with ``cfg_err`` and no effect, and
       any other access takes effect and ends without ``cfg_err``. Accesses to
       ID and TPL_DATA are not affected.
   * - Register access and register-port reset
     - An open access is abandoned. The core may still perform it, and a
       template commit then leaves the template whole, old or new.
   * - Template commit or fetch and a BIST run
     - The access ends without ``cfg_err``, but what it writes or reads is
       undefined, because BIST owns the macros.
   * - Core reset and a BIST run
     - The run stops, done and busy clear, and the fail bits read as 0. A start
       bit still set when the reset ends starts no new run, and the next run
       starts when the bit is cleared and set again.
