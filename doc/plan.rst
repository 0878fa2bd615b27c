=========================
Kimball-OEN order encoder
=========================

Kimball-OEN turns order records from the host DMA into the length-prefixed
binary messages of the exchange and hands them to the MAC. Records arrive as
256-bit AXI4-Stream beats, one beat a cycle on a 1.0 GHz core clock. For each
order the encoder looks up a template of field widths, computes the position of
every present field in one pass, drops the absent fields, appends up to four
strings from an on-chip pool and packs the result into a continuous byte stream
of 32 bytes a cycle. Templates are written through a register port on its own
clock, and strings are loaded by records on the same stream as the orders.

The block is one flat level named ``oen`` in the ASAP7 PDK, with ten SRAM
macros. A partition would only add interface budgets, because about 100,000
cells and ten macros fit one placement and one sign-off run.

This document is the specification of the block and its implementation. The
ports, formats, registers and ordering rules seen from outside are specified in
``doc/interface.rst``, memory BIST and the TAP in ``doc/test.rst``, and the test
plan in ``doc/verification.rst``.


Targets
=======

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Value
   * - Timing
     - all clocks at their periods below, at SS (0.63 V, 100 C) with 5% OCV, and
       hold also at FF, closed in all four modes
   * - Clock uncertainty
     - 30 ps setup and 8 ps hold, on all clocks
   * - Latency and egress throughput
     - as defined, with their conditions, in ``doc/interface.rst`` (Latency and
       throughput)
   * - Static IR drop
     - 3% per rail at 1.25 times the power case, in functional and BIST modes
   * - SLVT share
     - at most 28% of cells
   * - Scan
     - 16 chains balanced to within 10 flops, lockup latches at clock changes
   * - Outline
     - tall 2:1 rectangle at 46% utilization, fixed at RTL freeze
   * - Routing layers
     - signals on M1 to M7, M8 and M9 carry power only

The power case is a stream of back-to-back shortest messages with every field
and string present. That is 32 fields of one byte and four strings of length
zero, giving records of two beats and messages of 43 bytes. Each 256x64 macro
counts 3 mW and each 128x64 macro 2 mW, as if it read in each cycle.


Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 18 12 30 40

   * - Clock
     - Port
     - Period
     - Domain
   * - core
     - ``clk``
     - 1.0 ns (10 ns in scan shift)
     - datapath, memories, BIST controller, core side of the register port
   * - register port
     - ``cfg_clk``
     - 5.0 ns (10 ns in scan shift)
     - register port
   * - test access
     - ``tck``
     - 20 ns
     - TAP controller

The three clocks are mutually asynchronous in all modes except scan shift, in
which the tester drives ``clk`` and ``cfg_clk`` from one waveform, so the two
are timed together.

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 60

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - What is timed
   * - ``func``
     - 0
     - 0
     - the encoder in operation
   * - ``shift``
     - 1
     - 1
     - scan chains, lockup latches and all ports, on the shift clock
   * - ``capture``
     - 1
     - 0
     - at-speed capture with the test logic in place
   * - ``mbist``
     - 0
     - 0
     - the BIST controller and the memory paths it drives

``rst_n`` and ``cfg_rst_n`` are asynchronous active-low inputs. Each passes a
two-flop synchronizer (``oen_sync``) whose first stage samples the raw reset
level, and then acts as a synchronous active-high reset inside its domain. The
synchronizer flops themselves have no reset. No functional flop has an
asynchronous reset, because no ASAP7 scan flop has one, and flops that hold
only data have no reset at all. ``cfg_rst_n`` is also synchronized into
``clk``, where it resets the core side of the register port. ``trst_n`` resets
the TAP controller asynchronously, as IEEE 1149.1 requires. What each reset
does at the ports is specified in ``doc/interface.rst``.


Units and pipeline
==================

.. list-table::
   :header-rows: 1
   :widths: 20 20 45 15

   * - Unit
     - Instance
     - Function
     - Macros
   * - record ingress
     - ``u_ingress``
     - input register, framing and checks, record queue, admission, string
       pool operations in stream order
     -
   * - template store
     - ``u_template_store``
     - 256 templates of 32 width codes
     - 2 x 256x64
   * - offset engine
     - ``u_offset_engine``
     - slot and message offsets, field rotations, body beats to pass,
       message length
     -
   * - string pool
     - ``u_string_pool``
     - 256 strings of up to 32 bytes, one read or load write a cycle
     - 4 x 256x64
   * - byte packer
     - ``u_packer``
     - body buffer, compactor with a two-beat byte crossbar, ring of
       compacted slots, aligner with the running pointer, window, two string
       sets and flush
     -
   * - egress buffer
     - ``u_egress``
     - 128 assembled beats, cut-through when empty, output register and skid
     - 4 x 128x64
   * - register port
     - ``u_regs``
     - registers, template commit and fetch, counters, crossing to ``clk``
     -
   * - memory BIST
     - ``u_mbist``
     - March C- controller, compare, grouped schedule
     -
   * - TAP
     - ``u_tap``
     - IEEE 1149.1 controller, IDCODE, BYPASS, BIST control and status
     -

Field rate
----------

The design resolves all 32 fields of a record in each cycle, and the top has
no parameter for a narrower datapath. The plan had left the number of field
lanes open between 16 and 32, to be chosen from the first synthesis. The
sweep in ``runs/001-lanes.rst`` gave 103,582, 118,926 and 135,906 cells at
16, 24 and 32 lanes on the first RTL. Once the packer shared its rotators the
counts were 83,661, 84,269 and 84,693, so the lane count moved the size by
about 1%. The latency limit then required a compactor that takes two body
beats in each pass (``doc/design_review.rst``, R18 and R19). That compactor
handles all 32 fields in every pass whatever the lane count, and 16 and 32
lanes synthesized to the same netlist. The parameter was therefore removed.

Record path
-----------

The ingress captures each beat in its input register. Framing is by
``s_axis_tlast`` alone. Each record takes an entry in a record queue of eight,
which holds its header fields, its results and its progress through the
packer. At the edge after the header, its template number addresses both
template-store macros, and the width codes are registered one edge later.

The offset engine computes, for each field i, the slot offset S(i), which is
the sum of the widths of the fields before i, and the message offset M(i), the
same sum over present fields only. It works in three stages. The first sums
the widths of each group of four fields, over all fields and over the absent
ones. The second forms the offset of each group. The third registers the
layout of the order, which holds S(i), the end of each field, its rotation
(7 + M(i) - S(i)) mod 32, its compacted byte (7 + M(i)) mod 32, one pass bit
for each body beat that holds a present byte, the field byte count and the
message length L. The layout register is wide and loads once an order, so its
clock is gated. The results that the checks need (the FIELD cause, the beat
count and the remainder of the last beat) are taken from the second stage and
never wait for the compactor.

The ingress checks each beat as it arrives (the drop causes are listed in
``doc/interface.rst``). A record is released to the aligner only after its last
beat has passed all checks, and a dropped record sends no byte.

Strings
-------

An order reads the pool once for each present string of non-zero length. A
string of length zero needs only its length byte and takes no read. Reads and
the writes of string loads are issued in queue order, one a cycle. Loads and
orders therefore take effect in stream order. Each pool operation is
registered before it reaches the macros, which stand at the far edge, and the
read data is captured two edges after the operation. The strings of an order
go into one of two string sets, which hold all four strings of a record until
the aligner has placed them.

Packer
------

The packer works in two steps, so that the fields are gathered while the body
arrives and the running pointer enters only at the end.

The compactor takes the layout of an order from the offset engine and writes
the seven header bytes into the next free 32-byte slot of a ring. It then
moves the present bytes of the body into the ring in passes of
two body beats. The first pass takes beats 0 and 1, and each later pass the
next two beats that hold a present byte. Body beats without a present byte
take no pass. In a pass both beats go through a byte crossbar, which moves
body byte S(i) + j of each present field i to compacted byte
(7 + M(i) + j) mod 32 and drops the bytes of absent fields. The merged bytes
are written into the ring slot that the message has reached, with the overflow
in the slot after it. When the two beats hold more than 32 present bytes, the
pass writes the low beat in one cycle and the high beat in the next.

The number of present bytes in each beat follows from the compacted position
at each beat boundary. It is registered one cycle after the layout arrives.
The next pass, with the byte masks and rotations of all 32 fields for both of
its beats, is worked out while the current pass runs. A beat is taken from the
body buffer when it is stored, or straight from the stream input in the cycle
it arrives. The ring then holds the header and present fields of each order as
dense bytes, counted from message byte 0.

The aligner takes released orders in queue order. In each step it places the
next ring slot of the message, rotated up by P bytes. With the last slot, or in
later steps, it places each string whose bytes fit in the room left, as its
length byte followed by its bytes from the string set of the order. Its bytes
go into an assembly window three beats (96 bytes) wide, whose oldest beat
leaves for the egress when it is full. The aligner holds when the bytes of a
step would not fit, and the hold reaches the ingress through the ring, the
body buffer and the admission rule.

The running pointer P is the byte of the output beat at which the current
message starts. It advances by L mod 32 once a message, in one cycle. Only the
rotations of the aligner depend on P, which keeps the pointer loop out of the
compactor. The place of the next message in the window is worked out in every
cycle from the end of the current one, so that taking the next message only
copies it.

A flush is decided in the step that places the last bytes of a message. When no
further record has been released by then, the beat holding those bytes leaves
with ``m_axis_tlast`` and P returns to 0. The next message then starts in byte
0 of a new beat, and its place in the window is worked out again in the cycle
after it is taken.

The last step of a message waits while the next order is still arriving and
two whole beats are ahead of the MAC, so that the burst goes on without a flush
and the egress is not starved. The two beats are two in the window, or, once
the message has placed 32 bytes, one in the window and one in the egress behind
its output register.

A partial last beat is kept open, in place of the flush, while two beats wait
to be sent ahead of it: two in the window, one in the window and one in the
egress behind its output register, or two in the egress behind it. A record
released meanwhile continues the burst in that beat. Once fewer beats are
ahead, the beat is closed with ``m_axis_tlast`` and P returns to 0. Closed
then, it reaches the output register in the cycle after the last beat ahead of
it, the edge at which an immediate flush would have brought it, so keeping it
open delays no byte. A flush behind a backlog would instead add a partial beat
that the admission rule does not count (review row R40).

The next message's place for the lane and beat where the current one ends is
known one cycle after the message can first be taken. A last step that goes on
before then does not take the next message, which is taken in the following
cycle with its place already worked out. It steps in the cycle in which it
would have after being taken at the last step and worked out again, and the
last step does not wait, so the beats ahead of its last one are not held back
(review rows R24 and R41).

Egress
------

Finished beats enter the egress buffer, or go straight to the output register
by cut-through when the buffer is empty. ``m_axis_tready`` drives the load
enable of the output register and the skid behind it directly. The skid holds
the beats already on their way to the output when ready falls, including one
read from the buffer macros, which take a cycle. ``m_axis_tready`` is the one
stream input that is not captured in a flop first, because a registered ready
would either lose the beat shown when ready falls or halve the rate. The buffer
never reads an entry in the cycle in which it is written, and the cut-through
path serves that case.

Latency
-------

Latency is counted from the edge that accepts the header beat (edge 0) to the
edge at which the MAC samples the first byte of the message. The table gives
the edges measured in simulation of the RTL for a record with nothing ahead of
it, after an idle gap that ended with a flush, so that P = 0. The body beats
arrive back to back, and the last beat of a nine-beat record is accepted at
edge 8. The design meets these figures.

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - Step
     - Two-beat record
     - Nine-beat record
   * - header accepted into the input register
     - 0
     - 0
   * - template address taken by the macros, ahead of any register access
     - 1
     - 1
   * - width codes registered
     - 2
     - 2
   * - offset engine stages
     - 3, 4, 5
     - 3, 4, 5
   * - reads of four strings taken by the pool macros
     - 3 to 6
     - 3 to 6
   * - compactor writes the header into a ring slot
     - 6
     - 6
   * - compactor passes
     - 7
     - from 7, two cycles for a pair of dense beats
   * - record released, once its last beat is checked
     - 7
     - 9
   * - aligner takes the message, and works out its place again
     - 8, 9
     - 8, 9
   * - first aligner step into the window
     - 10
     - 10
   * - first beat in the output register by cut-through
     - 11
     - 11
   * - first byte sampled by the MAC
     - 12
     - 12 or 13

A record is released at edge 7, or at the edge after its last beat when that
comes later. The first aligner step needs the first ring slot complete, which
holds the header and the first 25 field bytes, or every field byte when there
are fewer. Passes write the ring at edges 7 to 10 within the limit, so four
passes must bring in the bytes of the first output beat. A record whose fourth
pass completes that slot takes its first step at edge 11 and is sampled at
edge 13. An eight-beat record with one-byte fields in six body beats and an
8-byte field in the seventh is such a record. Records whose first slot is
complete earlier, dense nine-beat records and records with one 8-byte field in
each body beat included, are sampled at edge 12.

That four passes always suffice is shown by an argument over the limits of 32
fields and widths of at most 8 bytes, and by a search of 3.4 million random
layouts that never needed a fifth pass. It is not proved formally.

Admission
---------

A record that arrives behind other work waits for it. The ingress therefore
accepts a header only when the work committed ahead of it still lets the record
meet the latency limit. The work ahead is bounded in five ways.

.. list-table::
   :header-rows: 1
   :widths: 40 45 15

   * - Bound
     - Counted
     - Limit
   * - output beats ahead of the first byte of the new record
     - the beats held in the egress, at least one, and the bytes of ended
       orders not yet sent, with 31 more for each message of one or two
       aligner steps
     - 14
   * - cycles until the aligner is free for the new record
     - the steps of each ended order, at least three, after the time at which
       it can be placed, and three for each other ended record
     - 12
   * - cycles until the compactor is free for the new record
     - a start cycle and the passes of each ended order, after its layout can
       arrive
     - 6
   * - pool operations ahead of the first read of the new record
     - reads and load writes in the queue
     - 5
   * - string sets held by earlier orders
     - sets taken or about to be taken
     - 1

The aligner spends at least three cycles on each record in a run of queued
ones, because the place of the next message is worked out two cycles after
that message becomes the head. After a message of one or two steps the next
one is therefore taken a cycle after the last step, or has its place worked
out again after a flush, and a record that gives no message is skipped with
the same wait. Records accepted during a
MAC pause form such a run, so the aligner bound charges each ended record at
least three cycles.

A message of one or two steps that flushes leaves the rest of its last beat
empty, and short messages flush in runs. The beat bound, and the bound on the
edge at which the MAC samples the new record's first byte, therefore count
each such message 31 bytes longer than it is. Until the offset engine has
sized an order, the ingress takes it as one slot step and the string steps
of its header, which never counts it shorter than the exact figure that
replaces it. A message of three steps or more is counted at its length. When
it ends behind a backlog its partial last beat is kept open (Packer), so it
adds no beat there, and a beat closed once fewer than two beats wait ahead of
it reaches the output register at the edge at which a flush would have. The
throughput workload's messages take 11 steps (nine slot steps and two string
steps), so the allowance costs it nothing.

The ingress keeps each bound from the state two edges before it takes the
header, for timing, and the limits allow for those two edges. With
``m_axis_tready`` high, two beats leave in those edges, so at most 12 beats
are ahead when the header is taken. They leave one a cycle from edge 1, and
the first beat of the new record, which reaches the output register at edge 11
at the earliest, follows them.

On the throughput workload the rule costs no throughput. A header is admitted
as soon as 12 beats or fewer are ahead, and those beats keep the egress busy
while the new record passes the compactor and aligner. On short records the
compactor and string set bounds set the rate (see Rate).

In every cycle in which ``m_axis_tready`` is low, the rule is suspended and
the egress buffer absorbs the pause while the ingress goes on accepting
records. The input itself, not a registered copy, takes part in the decision
that sets the next cycle's ``s_axis_tready``, so a pause is seen by the
admission rule in the cycle it starts. Once ready is high again, no header is accepted until the backlog has
drained far enough for a new record to meet the limit. Only records accepted
during the pause are outside the limit.

Rate
----

A record occupies the encoder for at least max(b, s, L / 32) cycles, where b
is its number of beats, s the number of pool reads (present strings of
non-zero length) and L the message length in bytes. The admission rule adds
two more bounds, which govern short records. The compactor bound holds a
record of one to three beats to about two cycles more than its beats. The
string set bound admits a header only while one of the two string sets is
free, so one-beat records with strings follow one another at the pace at which
the aligner frees a set.

The table gives the rates measured in simulation of the RTL, with
``m_axis_tready`` high, over 200 to 300 back-to-back records of each kind. The
design meets these figures, the rates within 1%.

.. list-table::
   :header-rows: 1
   :widths: 38 6 6 10 10 30

   * - Traffic
     - b
     - L
     - Cycles a record
     - Bytes a cycle
     - Limited by
   * - throughput workload
     - 9
     - 395
     - 12.35
     - 32.0
     - egress
   * - nine beats, one 8-byte field in each body beat, no strings
     - 9
     - 71
     - 9
     - 7.9
     - record beats at the ingress
   * - power case
     - 2
     - 43
     - 4
     - 10.75
     - compactor bound of the admission rule
   * - header alone, four strings of 32 bytes
     - 1
     - 139
     - 7.48
     - 18.6
     - string set bound of the admission rule
   * - header alone, four strings of 6 bytes
     - 1
     - 35
     - 6
     - 5.9
     - string set bound of the admission rule

The throughput workload is bound by the egress, and admission throttles the
ingress to match. The power case needs no pool read, because its strings
have length zero, and its two beats alone would allow twice the measured
rate.

Sizes
-----

Assembly window
   A ring slot that starts anywhere in a beat covers two window beats, while
   the oldest beat may be leaving in the same cycle. Three beats let a slot go
   in at each cycle in which a beat leaves. Strings go in as far as the room
   left allows.

Longest message
   7 + 32 x 8 + 4 x (1 + 32) = 395 bytes. The shortest is the 7-byte header
   alone.

Body buffer and ring
   Beats wait in the body buffer only until their compactor pass, and a beat
   whose pass is due is taken straight from the stream input. The buffer holds
   8 beats, one whole body. The ring holds 8 slots (256 bytes). The aligner
   starts on a released message while its later passes still run, so the ring
   need not hold the 263 bytes of header and fields of the longest message.

Egress buffer
   4 x 128 words of 8 bytes give 4096 bytes, or 128 beats. With the packer
   producing a beat each cycle, a MAC pause of up to 128 cycles that starts
   with the buffer empty is absorbed before the packer holds and the hold
   reaches ``s_axis_tready``. The level counts the buffer, the output register
   and the skid. It can exceed 128 and therefore has 9 bits.


Register port and crossings
===========================

The identification register and the four template staging words live in the
``cfg_clk`` domain. All other registers live in the core domain and are
reached through a four-phase handshake. The register side raises a request
level, which crosses into ``clk`` through an ``oen_sync``, with address,
direction and data held stable behind it. A responder in the core domain
performs the access and raises an answer level that carries done or error and
the read data back through an ``oen_sync``. The register side then completes
the access on the port and drops its request, the responder drops its answer,
and the handshake is idle again.

The responder is reset by ``cfg_rst_n`` synchronized into ``clk``, not by the
core reset. It keeps running through a core reset and answers each request
once. It alone decides the outcome. When the core is in reset in the cycle in
which the responder sees a request, it answers error and does nothing, and
otherwise it performs the access and answers done. A register-port reset
returns both ends of the handshake to idle.

A template commit writes the four staged words into both template-store macros
in one cycle, and a template fetch reads both macros in one cycle. Header reads
take the template-store port first, so a register access never moves a
template read and the latency table holds at every offset of a commit or
fetch. A fetch takes the first cycle in which no header read takes the port. A
commit waits longer, until no accepted header has its template read still to
come (``template_pending`` from the ingress: a header in the input register
or an entry behind the template pointer). A read held back for room in the two
width entries would otherwise get the new template, although its record was
accepted before the commit. After each cycle in which an access has waited,
the ingress keeps ``s_axis_tready`` low in the next cycle if that cycle would
take a header. Body beats are never held back, and latency counts from
the accepted header, so the withheld cycles cost no record its limit. The
access therefore waits only for the template reads of records already
accepted. That is two cycles at most behind back-to-back one-beat records. A
read held back for room waits for the offset engine, which waits for the
packer and, behind a MAC pause, for the egress, so a commit can wait as long
as the pause lasts plus the time that the queued records, eight at most, take
to move on into the offset engine. The core copies
the staged words when it first sees the request, before it asks for the port,
so the clock ratio that keeps a commit whole (Kimball-OEN integration notes,
Clocks) is not changed by the wait.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Crossing
     - Direction
     - Scheme
   * - ``rst_n``
     - into ``clk``
     - reset synchronizer
   * - ``cfg_rst_n``
     - into ``cfg_clk`` and ``clk``
     - reset synchronizers
   * - register request
     - ``cfg_clk`` to ``clk``
     - level through ``oen_sync``, address, direction, data and staged
       template held stable behind it
   * - register answer
     - ``clk`` to ``cfg_clk``
     - level through ``oen_sync``, result and read data held stable behind it
   * - BIST start
     - ``tck`` to ``clk``
     - level through ``oen_sync``
   * - BIST done and busy
     - ``clk`` to ``tck``
     - levels through ``oen_sync``, fail bits held stable while done is high
       and sampled only then
   * - ``trst_n``
     - ``tck`` domain
     - asynchronous reset of the TAP controller

All crossings in the block are of these kinds, and each is listed with its
scheme in the sign-off configuration.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 22 8 16 22 32

   * - Macro
     - Count
     - Size (um)
     - Pins
     - Use
   * - ``fakeram_256x64``
     - 6
     - 16.72 x 42.0
     - 139 signal pins, one edge, M4
     - template store (2), string pool (4)
   * - ``fakeregfile_128x64``
     - 4
     - 8.36 x 33.6
     - 210 signal pins, one edge, M4
     - egress buffer, separate read and write ports

Each organization fills its macros with no spare bits:

- Template store. Template t is word t of both macros. Fields 0 to 15 are in
  macro 0 and fields 16 to 31 in macro 1, with the code of field i at bits
  [4(i mod 16) + 3 : 4(i mod 16)], 16 codes to a 64-bit word.
- String pool. String s is word s of all four macros, with bytes 8m to 8m + 7
  in macro m. One read returns a whole string.
- Egress buffer. Beat k is word k of all four macros, with bytes 8m to 8m + 7
  in macro m. The write mask is tied to all ones.

Each macro sits behind a wrapper (``oen_sram_sp_256x64``,
``oen_sram_2p_128x64``) that holds the BIST multiplexers and forces the chip,
read and write enables low while ``test_mode`` is high, to keep scan from
writing or reading a macro. In ``test_mode`` the wrapper also loads every
multiplexed macro input (data, address and enables) into observation flops,
clocked through an ``oen_clock_gate`` enabled by ``test_mode``, and drives its
read data from the XOR fold of those flops (74 flops for a single-port macro,
80 for a two-port one). Scan capture thus observes the functional and BIST
paths up to the macro pins and controls the logic behind the read data. The
fold stands behind the flops, because an XOR ahead of them lengthened the late
address paths by 100 ps in capture. Outside ``test_mode`` the read data is that of
the macro, valid in the cycle after the read edge.

Clock gates (``oen_clock_gate``, on ``ICGx1_ASAP7_75t_R`` with its test enable
on ``scan_en``) and synchronizers (``oen_sync``) are wrapped too. The simulation
model of the two-port macro that comes with the platform does not match its
LEF, and the project writes its own models of both macros from the LEF and
Liberty.

Both macros have typical-corner timing only, with 218 ps from clock to read
data and 50 ps of setup and hold. They take a 10% derate, which makes 240 ps to
read data, and each macro output is registered before it enters wide logic.
All figures that rest on these views are estimates.


Size
====

The requirements estimate the block at about 50,000 cells. A synthesis of the
final RTL (``runs/006-final-rtl.rst``) gives 102,894 cells, 17,001 of them
registers, about twice the estimate. The specification's limits give 100,000
cells as the planned size, and the size check at sign-off allows a synthesized
count of up to 1.5 times that figure. The design lies just above the planned
size and well inside the check, with no cut in function. The table counts the
cells of each unit in a synthesis of the same RTL that keeps the unit
boundaries, which gives 105,764 cells in all.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Unit
     - Cells (thousands)
     - Main contents
   * - compactor
     - 46.5
     - two-beat byte crossbar, field masks for both beats, body buffer, ring
   * - aligner
     - 25.0
     - slot and string rotations, window, string sets
   * - ingress
     - 12.0
     - checks, record queue, admission
   * - offset engine
     - 7.0
     - three stages and the layout register
   * - egress
     - 6.2
     - output register, skid, buffer control, macro wrappers
   * - register port
     - 3.0
     -
   * - template store
     - 2.4
     - width slots, macro wrappers
   * - memory BIST
     - 1.9
     -
   * - string pool
     - 1.4
     - macro wrappers
   * - top and TAP
     - 0.4
     - reset synchronizers, scan outputs, TAP controller

The packer holds two thirds of the cells. The compactor that takes two body
beats a pass, which the latency limit required (``doc/design_review.rst``,
R18), accounts for about 20,000 of them.


Floorplan
=========

Outline
-------

The die takes the outline of the targets, with cells, taps and macros counted
over the core. Its size is set at RTL freeze from the synthesized area. Before
freeze the flow starts from about 115 x 230 um and follows the synthesized
area. On that outline the ten macros take 5,337 um2, about a fifth of the area,
and 46% leaves about 6,800 um2 for cells and taps. Taps, the clock tree and
timing repair raise the utilization by several points after placement.

Placement of the units
----------------------

The data flow forms a U that opens to the west. Records enter at the upper
west, run east and down through decode, the template store and the offset
engine to the packer in the middle, and return west to the egress in the
lower west. The die is 154.44 x 308.88 um. The picture of the placed units
(``doc/oen_placed.png``, made by ``make image`` from the placed database)
shows the layout as built, and the table gives each macro's lower left corner
in the routed DEF. Heights of the units below are the middle 80% of their
cells' y coordinates in the routed DEF.

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - Macros
     - Orientation
     - x (um)
     - y (um)
   * - template store, banks 0 and 1
     - R0
     - 99.39 and 135.54
     - 264.72
   * - string pool, banks 0 to 3
     - R0
     - 135.54
     - 220.56, 176.40, 132.24, 88.08
   * - egress buffer, banks 0 and 1
     - MY
     - 19.44
     - 2.16 and 37.92
   * - egress buffer, banks 2 and 3
     - R0
     - 49.38
     - 2.16 and 37.92

- The ingress and body buffer form a band along the upper half of the west
  edge, next to their pins, from about 120 um to 225 um.
- The two template-store macros stand side by side in the north-east corner,
  pins facing west. The offset engine lies west of them, from about 240 um to
  275 um, between the template store, the register port and the ingress,
  because the width codes go from the macros to the offset engine and its
  results to the compactor.
- The compactor fills the middle of the die, from about 115 um to 200 um,
  and the aligner lies below it, from about 30 um to 100 um in the lower
  middle and east, next to the egress.
- The four string-pool macros stand in a column along the east edge, unrotated,
  pins facing west toward the packer. Read data has a cycle of its own to
  reach the string sets beside the aligner, which lets the pool stand furthest
  from the pins and keeps the middle free. The column of 4 x 42.0 = 168 um fits
  the height under the template store.
- The four egress-buffer macros stand in the lower west in two stacks of two,
  which face each other (MY and R0) across a channel that holds the output
  register and skid. One column of four would need 134.4 um plus halos, more
  than the lower half.
- The register port stands in a band under the north edge, next to its pins,
  from about 280 um up. The TAP and the BIST controller are not held in that
  band. The placer draws them to the east half at about 110 um, beside the
  string-pool column, where they meet the wrappers of all ten macros.

Macros are placed R0 or MY only, each with a halo, and with a channel on the
pin side wide enough for its pins to escape on M4 and M5. The single-port
macros have a pin pitch of 0.30 um and the two-port macros of 0.16 um.
The macros block M1 to M4 only, and signals cross them on M5 to M7. A macro
stands flush with the core edge where the row beside it would be shorter than
14 um, because such a row gets no tap. The placement scripts find macros and
pins by query and derive all coordinates from the die size. The outline can
then change at freeze without an edit to them.

Pins
----

Both streams stand on the west edge, ingress in the upper half and egress in
the lower half, in the bit order of the DMA and MAC given in
``doc/interface.rst``. West pins use M4 and M6. The clocks, resets, register
port, scan and TAP pins stand on the north edge on M5 and M7.

.. list-table::
   :header-rows: 1
   :widths: 28 12 20 20 20

   * - Edge segment
     - Pins
     - Length on the start outline
     - Tracks on both layers
     - Share of tracks
   * - west, upper half (ingress)
     - 291
     - 115 um
     - about 4,190 (M4, M6)
     - 7%
   * - west, lower half (egress)
     - 291
     - 115 um
     - about 4,190 (M4, M6)
     - 7%
   * - north
     - 119
     - 115 um
     - about 4,190 (M5, M7)
     - 3%

A stream half has a pin pitch of 0.40 um, which leaves room for the pins to
alternate between the two layers.

Power grid
----------

There is one supply pair, VDD and VSS.

- M1 and M2 carry the followpins of the cell rows.
- M5 and M6 carry straps over the cells.
- The macros are joined at their M4 power pins by M5 straps in a macro grid.
- M7 carries sparse straps only where the stack needs them.
- M8 and M9 carry nothing but a power mesh.

The bumps over the block form one array with 50 um between neighbours of
either rail, VDD and VSS alternating as on a checkerboard, so each rail has 9
of the 18 sites over the die and is fed only at the M9 straps under its own
pads. The drop scales with the current, and sign-off therefore holds the power
case itself to 3 / 1.25 = 2.4%. The power case moves about a third of the bytes
a cycle of the throughput workload (see Rate). The run records therefore also
give the drop on the throughput workload, as a figure of the project. With
sites of one rail 70 um apart, most of the drop is spreading in the M8 and M9
mesh, so its straps are as wide and as dense as the rules allow. The array is
placed so that the egress banks, whose drop is the highest, have sites of both
rails near them.

Synthesis maps to LVT and RVT only. SLVT cells enter only through timing
repair, and a project script counts their share.

Clock tree
----------

Each of ``clk``, ``cfg_clk`` and ``tck`` gets its own tree from its north-edge
pin, built from LVT buffers (BUFx4 to BUFx12, with a BUFx16f at the root),
because the insertion delay counts against every port budget. The tree builder
is held to 25 ps of skew, and its wires are estimated on M5, where the tree is
routed. Clock gates take their place in the tree and are balanced with the
ungated branches.

The clock pins of the ten macros are sinks of the register tree. Each pin
loads its net with 25 fF, as much as some sixty register clock pins, so each
gets a leaf buffer of its own a few microns away, balanced with the register
leaves. The clock tree step stops if a macro clock pin shares its net with any
other pin, because register leaves that also drove macro pins broke the clock
slew limit of 60 ps at TT (``runs/016-whole-signoff.rst``).

``flow/report_clocks.tcl`` measures the insertion delay and skew of each tree,
how far the port registers lie from the mean arrival, the skew of each macro
clock pin against the registers that launch into its macro and capture from
it, and the clock slew at TT on every register and macro clock pin. It fails
on a pin over that limit. ``make clocks`` runs it after the tree and on the global
routes with estimated wires, and on the routed design with extracted ones.

Hold is repaired after the tree with the func constraints, and then with the
shift constraints, and the shift repair is made again on the global routes. In
scan shift ``clk`` and ``cfg_clk`` come from one waveform, so the paths between
the register port and the core become hold checks across the two trees, whose
insertion delays differ by about 200 ps. The scan inputs run from the north
edge to the first flops of their chains, some of them across the die, and their
hold moves with the routed wire.

Routing
-------

Signals route on M2 to M7 and clocks on M4 to M7, in global and in detailed
routing. M1 is left to the cells' own pins, because router wires on it change
the width of M1 at the cells' vias. M8 and M9 carry only the power mesh. Every
signal port has a buffer next to its pin, the scan and test ports included,
which the case analysis of the operating mode would otherwise leave out. After detailed routing, one repair round runs on extracted
parasitics and reroutes the nets that it changes. The rows are then filled
with filler cells, which have no metal above the rails, so the routed wires
keep their spacing. No metal density fill is added, because the kit's DRC deck
has no density rule. The GDS is streamed from the routed
DEF with the kit's cell layouts. The kit draws no layout for its fake memories,
which stay black boxes in the GDS.

The macros' signal pins are 24 nm squares on M4 at one edge. The router
reaches a column of them cleanly only where their west edges lie 20 nm past an
M5 track, so the floorplan moves each macro west to such a place
(``runs/010-first-route.rst``).


Timing budgets
==============

Port budgets are the delays outside the block, given per port in
``doc/interface.rst``. They count from the mean clock arrival at the registers,
so each port register sits on a branch of the clock tree balanced to the mean.
The clock pins of the macros are sinks of the same tree.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Budget
     - Derivation or reason
   * - derate on the macros
     - 10%
     - the macros have typical views only
   * - macro read to first register
     - 240 ps of 1000 (estimate)
     - 218 ps from the typical view plus 10%
   * - compactor crossbar, aligner rotation
     - one cycle each
     - the synthesis figures are in ``runs/``
   * - ``s_axis_*`` inside the block
     - 570 ps
     - 1000 ps less 400 outside and 30 uncertainty
   * - ``m_axis_*`` and ``m_axis_tready`` inside
     - 520 ps
     - 1000 ps less 450 outside and 30 uncertainty, and the ready path to the
       output register and skid must stay shallow
   * - ``cfg_*`` inside the block
     - 2470 ps
     - 5000 ps less 2500 outside and 30 uncertainty
   * - ``tdo`` inside the block
     - half the ``tck`` period
     - launched on the falling edge, its outside budget counts to the next
       falling edge where the tester strobes it
   * - crossings between clocks
     - 1.0 ns maximum, no hold check
     - data is held stable behind a synchronized level for the whole handshake
   * - ``rst_n``, ``cfg_rst_n``
     - 1.0 ns maximum, no clock relation
     - synchronized inside the block
   * - ``trst_n``
     - 10 ns maximum, no clock relation
     - asynchronous reset of the TAP controller


Test
====

Every flop in the ``clk`` and ``cfg_clk`` domains is a scan flop, the
observation registers of the memory wrappers included. The flops of the TAP
controller are left out of the chains, because they hold the test access state
and reset asynchronously, and they are tested through IDCODE and BYPASS.

The flops are stitched into 16 chains after the first global placement, in
placement order, and balanced to within 10 flops by the largest-first
assignment with pairwise swaps of "A New Test Technique of SOC Test Based on
Embedded Cores for Reducing SOC Test Time" (sections II and III). A DLLx1
lockup latch is placed wherever a chain passes between ``clk`` and ``cfg_clk``
flops. No chain ends on the first stage of a synchronizer. The ASAP7 scan flop
has only an inverted output. Chains therefore invert where they pass through
it, and the chain description records the inversions. After the clock tree each
chain is ordered again by clock leaf, keeping its flops, its lockup latches and
its ends, so that consecutive flops share a clock leaf where they can. The
chain description (chain, order, length, clock of each segment, lockup latches
and inversions) is generated by that ordering step.

Clock gates take ``scan_en`` as their test enable. Gated registers then shift,
and their enables stay testable. ``scan_out`` is gated by ``scan_en`` and stays
low outside shift. ``test_mode`` disables the macros and selects the
observation registers of the wrappers (see Memories).

Memory BIST runs March C- on all ten macros in groups, one group after another,
started and read through the TAP. The groups follow the power-constrained
scheduling of "Integrated Test Scheduling, Test Parallelization and TAM Design"
(sections 3.1, 4 and 5.2). ``doc/test.rst`` derives them and describes the
check of the BIST-mode IR drop of each group.

The scan shift simulation through every chain and the BIST run through the TAP
both run on the final routed netlist.
