=========================
Kimball-OEN design review
=========================

The architecture of the block was reviewed twice before design work, each time
from the requirements and the plan alone. Each finding below is a fault shown
on a concrete case, worked by hand and, where figures were needed, from the
Liberty and LEF files of the kit. No flow was run for either round. Findings
R1 to R11 come from the first round and R12 to R17 from the second. R18 and R19
were found in simulation while the RTL was written, against the latency limit.
R22 to R24 come from a review of the changed packer, ingress, register port,
egress, wrappers and BIST after RTL freeze, made by reading the specification
and the RTL and working cases cycle by cycle through it, with no simulation.
R25 to R28 come from a review of the release 1.1 plan (the BIST schedule as an
ECO), made from the requirements, that plan and the signed-off design, with
three read-only trials on a copy (the lock and design checks, one with a
damaged copied RTL file, and an include-order test of the simulator).
R29 to R36 are faults of release 1.1 seen in simulation at its ports, in its
power grid and in its CI, and release 1.2 fixes them. R37 to R39 are faults
of release 1.2 seen in simulation at its ports, and release 1.3 fixes them.
R40 and R41 are faults of release 1.3 seen in the same way, and release 1.4
fixes them.
Each fault is fixed in ``doc/plan.rst`` or ``doc/interface.rst``, and no target
was eased. The covering runs are those of the testbench, named as in
``doc/verification.rst``, or runs of the flow.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - R1
     - With an assembly window of two beats, a message starting at P = 31
       needs 70 bytes for its header and first body beat, and byte 64 wraps
       onto live data. Both workloads reach all 32 values of P. The
       throughput workload also fed the window faster than the egress drains
       it, with no hold.
     - high
     - A window of three beats, into which the aligner writes each slot across
       two beats, and a hold on the aligner whenever the bytes of a step would
       not fit, reaching the ingress.
     - latency, workload
   * - R2
     - P was kept after a flush. A lone 47-byte message flushes 15 bytes, and
       the next message after an idle gap starts in byte 15 of a new beat,
       behind keep zeros. The flush was also decided after the rotations of
       the next record had been registered.
     - high
     - The flush is decided in the cycle that places the last bytes of a
       message, when no further record has been released, and P returns to 0.
     - latency
   * - R3
     - Strings were placed one a cycle after the fields. With 32 fields of 8
       bytes, only field 31 present and four short strings, the first byte was
       sampled at edge 15.
     - high
     - Strings are read from edge 3 into one of two string sets, and the
       aligner places them in the step of the last slot while the window has
       room. That record is now sampled at edge 12.
     - latency
   * - R4
     - Malformed records were found after cut-through. A nine-beat record
       without ``s_axis_tlast`` on its last beat is seen wrong at edge 9, after
       the MAC has sampled its first beat at edge 8.
     - high
     - A record is released only after its last beat has passed all checks,
       and the body buffer holds a whole body. The fields are compacted while
       the checks run (R19), and the worst latency is 13 edges.
     - malformed
   * - R5
     - Queued work had no bound. One-beat records with four strings arrive
       one a cycle but need four pool reads each, and nothing lowered
       ``s_axis_tready``. Latency grew by about three cycles a record and
       passed the limit by the third record.
     - high
     - A header is accepted only when the work committed ahead lets the record
       meet the latency limit, at no cost in throughput on the throughput
       workload, and the specification states the rate bounds.
     - workload, strings, pause. The ``strings`` run first failed here. Of two
       one-beat records with four strings sent back to back after an idle
       gap, the second (45 bytes, one message ahead) was sampled at edge 14,
       because the rule took the first message's beats as already leaving.
       The rule now tracks the edge at which the MAC samples the beat that
       holds the next message byte.
   * - R6
     - ``m_axis_tready`` was captured in a flop. When the MAC lowers ready
       while beat k is shown, the output register has already loaded beat
       k + 1 and beat k is lost. Waiting for the registered ready halves the
       rate.
     - medium
     - ``m_axis_tready`` drives the load enable of the output register and a
       one-beat skid directly, with about 520 ps inside its budget.
     - random, workload
   * - R7
     - A template write landing as ``rst_n`` falls lost its completion and
       ended with ``cfg_err``, though the macro held the new widths. A
       ``cfg_rst_n`` while a write waited cleared its address and data under an
       open core request.
     - medium
     - The core captures address, direction and data on the synchronized
       request. The completion scheme was replaced by the fix of R17.
     - reset_core, reset_cfg
   * - R8
     - ``tdo`` leaves on the falling edge of ``tck``, and its 10 ns budget
       timed against the next rising edge left about -0.2 ns in all modes.
     - medium
     - The budget is timed against the next falling edge, where the tester
       strobes ``tdo``, with the reason beside the constraint. The limit is
       unchanged.
     - sign-off timing in every mode
   * - R9
     - The claim of 32 bytes a cycle whenever messages are longer than their
       records fails for short records with strings. A header with four 6-byte
       strings gives 35 bytes in the four cycles of its pool reads. The IR
       power case is bound by string reads and is lighter than the throughput
       workload.
     - medium
     - The specification states the rate bound. IR is signed off on the power
       case as defined, and the run records add the drop on the throughput
       workload.
     - workload, strings, IR figure of the throughput workload in ``runs/``
   * - R10
     - The functional power case already counts all ten macros as reading
       each cycle, so a BIST schedule held to it puts them all in one group.
       Sign-off adds one power to all macros of a type and cannot show a
       group at all.
     - medium
     - The BIST power of a macro is its functional figure times a factor for
       March writes (an estimate) plus its share of the BIST logic, scheduled
       against the functional macro power. A project script gives the
       BIST-mode drop of each group.
     - tap, BIST IR figure per group in ``runs/``
   * - R11
     - Four egress macros in one column need 134.4 um plus halos, more than
       the lower half of a 230 um core. The don't-use list of the platform
       also barred the scan flops and clock gates that test needs.
     - low
     - Two stacks of two, facing each other (MY and R0) across the output
       stage. The flow takes the scan flops and clock gates off the don't-use
       list.
     - floorplan rules check in CI
   * - R12
     - After one MAC pause, output-bound traffic did not return to the latency
       limit. With the admission rule given way to the buffer limit, each
       record of the throughput workload added about 3.3 beats of backlog
       until the buffer was full. Each later record waited over 120 cycles
       and was exempt.
     - high
     - The rule is suspended only while the registered ready is low. Once it is
       high, no header is accepted until the backlog lets a new record meet the
       limit, and only records accepted during the pause are exempt.
     - pause. It first failed here. A nine-beat record accepted eight edges
       after a pause, with 15 messages ahead, was sampled at edge 65, because
       the sum of the beats ahead wrapped in a 6-bit register. The sum is now
       7 bits wide.
   * - R13
     - A string load could overtake the pool reads of an earlier order, or a
       later order could read the text from before the load, depending on
       which took the pool port first. The message is well framed but carries
       the wrong string.
     - high
     - Pool reads and load writes share one in-order queue, and loads and
       orders take effect in stream order.
     - config
   * - R14
     - Neither scan nor BIST reached the functional logic at the macro pins. A
       stuck-at fault on the functional input of a BIST multiplexer (pool
       address bit 3, for instance) reaches only a disabled macro in scan and
       is deselected in BIST, and the part reads the wrong string. The macro
       outputs were also unknown in capture.
     - medium
     - In ``test_mode`` each wrapper captures every multiplexed macro input
       in an observation flop in the chains and drives its read data from the
       XOR fold of those flops. The fold stands behind the flops so that it
       does not lengthen the late address and enable paths in capture.
     - scan shift simulation through every chain (no fault simulation is run,
       so the coverage of these paths is not measured)
   * - R15
     - Template writes were not atomic. A template takes four register
       accesses, and an order arriving between them is cut at field boundaries
       that match neither layout, while its lengths still pass the checks.
     - high
     - Four staging words and a commit that writes both macros in one cycle.
       A record gets the whole old or the whole new template.
     - config, reset_core, reset_cfg
   * - R16
     - String lengths above 32 were not rejected. An order with one string of
       length 40 gives L = 48, with eight bytes that the pool cannot supply.
     - medium
     - Such a record is dropped and counted under cause STRING.
     - malformed
   * - R17
     - A register write could take effect after ``cfg_err`` had reported that
       it did not. The core left reset with the synchronized request still
       high and performed the write after the register side had answered, and
       the late completion could then acknowledge the next access early.
     - medium
     - A responder on the core side, reset only by the register-port reset,
       decides done or error alone in a four-phase handshake and answers each
       request once.
     - reset_core, reset_cfg, registers
   * - R18
     - Records with one present byte in each body beat were outside the
       latency limit. With one compactor pass for each body beat from edge 7,
       the first output beat waited for every pass, and such a record with
       nothing ahead was sampled at edge 16.
     - high
     - The compactor takes two body beats a pass through a two-beat byte
       crossbar, so that the passes at edges 7 to 10 bring in the first 25
       field bytes and the first byte is sampled by edge 13. That four passes
       suffice is shown by argument and by a random search of 3.4 million
       layouts, not by a proof.
     - latency (random templates with sparse fields over several body beats)
   * - R19
     - The plan placed the fields through lanes after the release, with P in
       each lane, so the passes over the body could start only at the
       release. A nine-beat record with one 8-byte field in each body beat is
       released at edge 9, and the plan sampled its first byte at edge 14 at
       P = 0.
     - high
     - The fields are compacted into a ring of 32-byte slots while the body
       arrives, before the release, and an aligner applies P to the slots
       after it. The field lanes and their parameter are gone, and all 32
       fields are resolved in each pass. That record is now sampled at edge
       12.
     - latency (nine-beat records with at most one field in each body beat)
   * - R20
     - The aligner's count of placed bytes had no reset, and the window fill
       adds its change in every cycle. From X after power-up, a four-state
       simulation of the routed netlist kept ``s_axis_tready``,
       ``m_axis_tvalid`` and ``m_axis_tlast`` unknown for 1,000 cycles after
       reset, although the hardware adds zero for any held value.
     - low
     - The count clears on reset (the last RTL change before freeze).
     - reset-sim on the routed netlist (``runs/012-netlist-simulations.rst``)
   * - R21
     - In scan shift ``clk`` and ``cfg_clk`` come from one waveform, so the
       paths between the register port and the core, which carry only a
       maximum delay in operation, become hold checks across trees whose
       insertion delays differ by about 220 ps. The first routed layout
       missed hold by up to 161.6 ps on 160 of them.
     - medium
     - Hold is repaired with the shift constraints after the clock tree
       (stage ``6_test_hold``).
     - sign-off slack in shift mode (``runs/011-first-signoff-timing.rst``)
   * - R22
     - A body buffer slot was loaded while it still held a beat. The slot's
       clock gate was enabled by ``body_expect`` and the write index alone.
       With the MAC paused past the egress depth, the ring full and a
       nine-beat order D waiting for ring room with its body buffer full, the
       first body beat of the next order E, held on the bus while
       ``s_axis_tready`` is low, was loaded over D's beat 0 on every cycle.
       D then left with correct length and framing but E's bytes in its body
       bytes 0 to 31, and no drop was counted.
     - high
     - A slot's clock gate also needs ``body_free`` not zero, so only a free
       slot loads. No stream input reaches the gate enable. This is an RTL
       change after freeze, made for this row.
     - pause (the case, byte-exact); the body slot assertion of
       ``make bench-checks`` in every run
   * - R23
     - The plan said that the admission rule is suspended while a registered
       copy of ``m_axis_tready`` is low. The RTL, the interface document and
       the bench use the input itself.
     - low
     - The plan now says what the RTL does.
     - document only
   * - R24
     - A continuing burst can load a message whose place must be worked out
       again. ``head_ready`` looks at a sized flag one cycle old, while
       ``geometry_ok`` takes one two cycles old, so a message that was sized
       one edge before the final step of the one ahead is loaded with
       ``geometry_ok`` low and takes one more cycle to fix its place.
     - low
     - A message is taken at a final step that continues the burst only
       once its place has been worked out for the lane and beat where the
       current one ends (``cont_placed``), and otherwise in the next cycle
       (R41). Commit fc92b3e made that final step wait the cycle instead. Before the fix the assertion that a continuing
       load has ``geometry_ok`` set failed in seven of the twelve runs
       (latency, strings, tap, random, pause, reset_cfg, reset_core), with
       every message byte-exact and within the latency limit; with it, it
       holds in all twelve, and the workload still gives 31.98 bytes a cycle
       and a worst latency of 12 cycles.
     - the continuing load assertion of ``make bench-checks``
   * - R25
     - ``make signoff`` of both levels one after the other: release 1.0's
       took 3 h 56 min (sign-off 2 h 8 min at -j 6, own scripts 1 h 39 min),
       and the ECO level adds at least as much before its own synthesis and
       routing, 7 h 43 min in all. The new level also has no rows in the
       record, so its first release run fails the record check.
     - high
     - The ECO starts as soon as release 1.0's routed database exists. The
       peak memory of one sign-off run was measured first (28.7 GB), so the
       two levels' sign-off runs follow each other on ``SIGNOFF_JOBS``
       cores, and the own scripts of both levels run beside them (``make
       signoff``, ``OWN_JOBS``). The ECO level's first whole run is made with
       ``--record``.
     - ``runs/029-eco-bist-groups.rst`` (first whole run of the ECO level,
       its record rows and peak memory); ``runs/031-release-1.1.rst`` (the
       release run of both levels: 3 h 7 min, record check 21 of 21 at the
       ECO level)
   * - R26
     - The drop script holds its own copy of release 1.0's groups (macros 0
       to 3, 4 to 8, and 4, 5, 9). Run on the ECO's layout, it judges a set
       of macros that no longer runs and never computes the new sets.
     - high
     - The drop scripts read the group and half tables from the RTL of the
       level that they analyse (``scripts/bist_table.py``), and each report
       records the table and the RTL file's digest, which ``make ir-bist``
       checks against the level's RTL.
     - ``make ir-bist`` on both levels at SS, TT and FF, and the table
       self-tests of ``make ir-test`` (``runs/028-bist-drop.rst``)
   * - R27
     - The design description names files from the project's root, so a
       copied description beside the patched sources still names the frozen
       RTL, and a syntax error planted in the copied ``oen_mbist.sv`` did not
       fail the design check. The netlist simulations' include path also
       names ``sim/gate`` first, so the frozen BIST checks shadow the patched
       ones.
     - medium
     - The ECO level has its own committed description
       (``eco/bist_groups/design.json``) naming the patched copy under
       ``build/eco/bist_groups/src``, and its netlist simulations take their
       include folder from the level (``GATE_BENCH_DIR``).
     - a damaged patched ``oen_mbist.sv`` fails the ECO level's design check
       (``runs/029-eco-bist-groups.rst``); the patched BIST netlist run fails
       on release 1.0's netlist and the frozen one on the ECO's
   * - R28
     - A third walk widens ``group`` to two bits, so the register is renamed
       and one is added: the cone copy cannot match it by name, the frozen
       placement and clock tree see a removed and an added flop, the scan
       chains grow by one, and the run grows to about 387 TCK periods
       against the 260 that the test document gives a tester. The only
       two-walk table measured at SS had passed by 0.02 points.
     - medium
     - A third walk is not an ECO. The table is chosen first, by the drop of
       each two-walk candidate at SS, TT and FF on release 1.0's layout, and
       the ECO is made only if one meets 2.4% at SS on both rails.
     - the candidates' drop on release 1.0's layout
       (``runs/028-bist-drop.rst``, ``doc/test.rst``)
   * - R29
     - With all eight queue entries valid, the pool-operation pointer passes
       every entry and wraps onto the oldest, which has not yet retired, and
       reads its strings a second time. The ingress and the aligner then
       disagree on which string set is busy and no header is admitted, or a
       message carries another entry's string.
     - high
     - The pointer has one bit more than the queue index and stops at the
       allocation pointer, and retirement compares all its bits. The other
       queue pointers were traced by hand and cannot act on an entry twice,
       and a monitor of them in the twelve runs (not committed) saw none pass
       the allocation pointer.
     - ``strings`` (part ``lapping``), which hangs on release 1.1
   * - R30
     - A string load cut to its header by ``s_axis_tlast`` is dropped in the
       cycle in which the next load's data enters the load register, and the
       skip of the dropped load clears that register. The next load is never
       written and the encoder hangs.
     - high
     - The skip of a dropped load frees the register only if the load's own
       data beat filled it.
     - ``strings`` (part ``load_drop``)
   * - R31
     - A template commit or fetch took the template-store port ahead of a
       header read, so the plan's slowest record reached its first byte 14
       cycles after its header.
     - medium
     - Header reads take the port first. A waiting access gets the next
       cycle without one, and the ingress holds ``s_axis_tready`` low for
       one header cycle after an access has waited, so it is never starved.
     - ``config`` (part ``register_meet``)
   * - R32
     - After a MAC pause of 5 to 60 cycles, records accepted a few cycles
       later reached latency 14 to 16, because the admission's aligner bound
       left out the cycles the aligner spends on a held final step and on a
       place worked out again after a flush.
     - medium
     - The bound charges each ended record at least three cycles.
     - ``pause`` (part ``pause_latency``)
   * - R33
     - One cycle of MAC pause left a beat in the egress, after which every
       message of the throughput workload flushed and the rate stayed at
       30.4 bytes a cycle.
     - medium
     - The final step also waits with one whole beat in the window and one in
       the egress, once the message has placed 32 bytes, so the extra beat
       drains.
     - ``pause`` (part ``pause_rate``)
   * - R34
     - The body slot assertion fired on a correct buffer when a pass waited
       for a body beat that had not arrived (gaps inside a record, early
       ``s_axis_tlast``), since the pass's hold ran ahead of the write slot.
     - low
     - The hold stops at the record's arrived beats. The assertion is
       unchanged.
     - ``pause`` (part ``body_slots``) in ``make bench-checks``
   * - R35
     - The drop was computed with each rail fed at its own 50 um lattice, VSS
       offset by (25, 25) um, so neighbouring bumps stood 35.4 um apart and
       each rail had twice the bumps of a 50 um array.
     - high
     - One array, 50 um between neighbours of either rail, with the M8 and M9
       mesh at the width limit of both layers and the array placed so that
       the egress banks have sites of both rails near them.
     - ``make ir-workload``, ``make ir-bist`` and sign-off's ir check
       (``runs/033-release-1.2.rst``)
   * - R36
     - CI checked only release 1.0's level while the delivered BIST schedule
       lived in patches applied outside CI.
     - medium
     - The schedule is in the sources, and ``make ci`` runs every level of
       ``signoff/``.
     - ``make ci``
   * - R37
     - An order that ends in the beat after its header was counted with the
       length of its queue entry's previous record, because the entry's sized
       flag and length clear only at the allocating edge. A 171-byte order on
       the entry of a 7-byte message was counted as 7 bytes until the offset
       engine sized it, and a header admitted meanwhile was sampled 15 edges
       after it was accepted.
     - medium
     - The open record's byte bound reads the entry only when no header is
       being allocated.
     - ``strings`` (part ``entry_reuse``)
   * - R38
     - Short messages flush in runs after a MAC pause, since the aligner
       spends at least three cycles on each, and every flush leaves the rest
       of a beat empty. The admission's beat bound counted bytes only, so a
       one-beat order behind such a run was sampled 14 edges after its
       header.
     - medium
     - Each message of one or two aligner steps is counted 31 bytes longer in
       the beat bound and the sample bound. Longer messages are counted at
       their length, so the throughput workload keeps its rate.
     - ``pause`` (part ``short_flush``)
   * - R39
     - A template commit took the template-store port in any cycle without a
       header read, so a read held back for room in the width entries behind
       a MAC pause got the new template although its record was accepted
       before the commit's request. Two such orders were dropped as FRAME
       errors under the new template.
     - high
     - The commit waits until no accepted header has its template read still
       to come, and the ingress takes no header in the cycle after each cycle
       in which it waited. Header reads still go first.
     - ``config`` (part ``commit_backlog``)
   * - R40
     - Header-only orders of three or four strings take three aligner steps.
       Behind the egress backlog of a MAC pause each flushed when the next
       order's strings were not yet read, and the admission rule counted
       them at their length. A four-string order taken 23 edges after the
       pause had its first byte sampled 14 edges after its header, behind 14
       beats of which seven were partial.
     - medium
     - A partial last beat is kept open while two beats wait ahead of it
       and closed once they do not, which brings it to the output at the
       same edge as a flush. Messages that end behind a backlog add no
       partial beat to it.
     - ``pause`` (part ``string_flush``)
   * - R41
     - The last step of a 288-byte order waited one cycle for the place of
       the next, a 7-byte order sized in that cycle, while the window held
       one beat and the egress none behind its output register. No beat
       reached the MAC at one edge, and the 7-byte message was sampled 14
       edges after its header. The admission rule counts no such wait.
     - medium
     - The last step goes on without waiting, and the next message is taken
       in the following cycle with its place worked out. It steps when it
       did before, and the beats ahead of the last one are not held.
     - ``latency`` (part ``long_gap``)

The review after freeze traced the following and found that they hold: the
compactor's beat sizes, masks, rotations, split and empty passes, its room
check, ring advance and drop path, and back-to-back bodies; the aligner's
rotation by P, string length bytes at lane 31 and length 32, room, fill and
flush rounding, ``tkeep`` and ``tlast`` of flushed beats, and the ring read
against the ring base; the egress commit, skid order, partial-beat count and
128-beat bound; the register port's four-phase order, staging stability, reset
order and atomic commit; the offset engine's timing against the compactor; the
wrappers' observation flops and enables in ``test_mode``; and BIST across a
core reset.

The reviews also checked the following and found them sound: the memory
organizations, the rotation of each field to its message byte (field 31 at
P = 0, narrow records at P = 15), the pin counts against the edges, a cycle of
the plan's packer path at SS with derates and uncertainty, the port budgets and
the scaled form of the IR limit.

The reviews put the plan at about 76,000 cells with 32 lanes, against an
estimate of 50,000. This is a matter of size, not a fault. The design as built
resolves 32 fields a cycle in about 100,000 cells, which the specification's
limits allow, and ``doc/plan.rst`` (Field rate, Size) gives the figures.
