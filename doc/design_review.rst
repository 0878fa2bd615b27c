=========================
Kimball-OEN design review
=========================

The architecture of the block was reviewed twice before design work, each time
from the requirements and the plan alone. Each finding below is a fault shown
on a concrete case, worked by hand and, where figures were needed, from the
Liberty and LEF files of the kit. No flow was run for either round. Findings
R1 to R11 come from the first round and R12 to R17 from the second. R18 was
found while the RTL was written, against the latency budget of the plan. Each
fault is fixed in ``doc/plan.rst`` or ``doc/interface.rst`` except the part of
R18 marked open, and no target was eased. The covering runs are those of the
testbench, named as in ``doc/verification.rst``, or runs of the flow.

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
     - A window of three beats with a beat select in each lane, and a hold on
       the packer input whenever the bytes of a cycle would not fit, reaching
       the ingress.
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
     - Strings are read in the four edges after the header into string
       registers, and placed through the lanes with the last body beat while
       the window has room.
     - latency
   * - R4
     - Malformed records were found after cut-through. A nine-beat record
       without ``s_axis_tlast`` on its last beat is seen wrong at edge 9, after
       the MAC has sampled its first beat at edge 8.
     - high
     - A record is released only after its last beat has passed all checks,
       and the body buffer holds a whole body and the beats that arrive
       meanwhile. The worst latency becomes 11 edges.
     - malformed
   * - R5
     - Queued work had no bound. One-beat records with four strings arrive
       one a cycle but need four pool reads each, and nothing lowered
       ``s_axis_tready``. Latency grew by about three cycles a record and
       passed the limit by the third record.
     - high
     - A header is accepted only when the work committed ahead lets the record
       meet the latency limit, at no cost in throughput, and the specification
       states the rate bound.
     - workload, strings, pause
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
     - pause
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
     - In ``test_mode`` each wrapper captures the XOR fold of its multiplexed
       macro inputs in an observation register in the chains and drives its
       read data from it.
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
     - Records with sparse fields were outside the latency budget. The first
       output beat leaves only when full, so it waits for the passes that bring
       its field bytes. With the packer starting on the body at the release, a
       nine-beat record with one 8-byte field in each body beat had its first
       byte sampled at edge 14 at P = 0.
     - high
     - The fields are compacted while the body arrives and aligned by P after
       the release, which brings that record to edge 13. A record whose body
       beats hold one or two present bytes each still takes one pass a beat
       and misses the limit. That part is open.
     - latency (these records at P = 0 are not yet among its cases)

The reviews also checked the following and found them sound: the memory
organizations, the lane rotation (field 31 at P = 0, narrow records at P = 15),
the pin counts against the edges, the packer lane path at SS with derates and
uncertainty, the port budgets and the scaled form of the IR limit.

At 32 lanes the lanes alone come to about 41,000 two-input multiplexer
equivalents and the block to about 76,000 cells, against an estimate of 50,000
that about 16 lanes come nearest. This is a matter of size, not a fault, and the
first synthesis decides the lane count.
