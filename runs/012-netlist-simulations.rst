Netlist simulations and the last RTL change
===========================================

The project's own netlist simulations (``sim/gate.mk``) ran in the simulator on the routed netlist
(``build/flow/final.v``), four-state from X, with the kit's cell models and no timing.

Reset from X: a miss on the RTL before freeze
---------------------------------------------

On the routed netlist of commit 8f0e43b, ``make reset-sim`` failed: ``s_axis_tready``,
``m_axis_tvalid`` and ``m_axis_tlast`` stayed unknown in all 1,000 checked cycles after reset,
while ``cfg_ack``, ``cfg_err``, ``tdo`` and ``scan_out`` were known. The unknown was traced to
``u_packer.u_aligner.step_placed``, which had no reset and changes only on a load or a step. The
window fill adds ``placed_next - step_placed`` in every cycle, which is zero in hardware for any
held value but X - X in four states. From the first edge after reset the fill was unknown, and from
it the egress level and pointers and the ingress admission counts. Holding the nine flops at 0
during reset made all seven outputs known, which confirmed the cause.

Commit bebfe40 resets ``step_placed`` together with its load. All twelve bench runs passed on the
changed RTL, and it is the frozen RTL.

Results on the frozen design
----------------------------

On the routed netlist of the frozen RTL (commit 8e8fd0d, the frozen outline), every run passed:

=================== ========================================================================
Run                 Result
=================== ========================================================================
scan-sim            16 chains, 2,154 shift cycles of a flush pattern and a random one,
                    17,529 ``scan_out`` strobes checked, with ``clk`` and ``cfg_clk`` in phase
                    and each 1.5 ns late
bist-sim            IDCODE 10E4E001; done on the 16th status read, 5,650 ``clk`` cycles after
                    the start bit; no fail bit; group 1 (macros 0 to 3) at cycles 4 to 2,563,
                    group 2 (4 to 9) at 2,564 to 5,123, 5,120 operation cycles in all
reset-sim           the seven control outputs known in all 1,000 cycles from 20 cycles after
                    the resets end; ``m_axis_tdata``, ``m_axis_tkeep`` and ``cfg_rdata`` stay
                    unknown, and are not judged
=================== ========================================================================

Each self-test failed as it must: a chain description one flop short and one with two chains
swapped (only those chains fail), a lockup latch replaced by a buffer (its chain fails with
``clk`` late), a read data bit stuck in each of the ten macros (exactly that macro's fail bit),
and an undriven ``cfg_rst_n`` (``cfg_ack`` and ``cfg_err`` unknown).

Not checked here: capture of the scan flops, flop order within a chain (only length, inversion
and the lockups' action), timing of any kind, and the data outputs after reset.
