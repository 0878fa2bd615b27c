Crossings and structure of the placed netlist
=============================================

The crossing and structure checks of sign-off ran on the placed, scan-stitched netlist (a copy of
the configuration with ``files.def`` at ``build/flow/oen_placed.def``, ``--only crossings,structure``).
The netlist reader first refused the DEF because the flow's scan-enable buffers and lockup latches
share their names with their output nets::

    ERROR: Cannot add cell `\scan_enable_leaf_0' because a signal with the same name was already created

The 923 clashing instances (``scan_enable_root``, ``scan_enable_middle_N``, ``scan_enable_leaf_N``,
``scan_lockup_N``) were renamed in a copy of the DEF for this run, and the flow is to name them apart.

============ ================ ================ ==============================================
Check        First placement  After the fixes  What failed first
============ ================ ================ ==============================================
structure    5 of 6           7 of 7           the lockup latches were not listed
crossings    13 of 14         14 of 14         a lockup latch loads a reset synchronizer
============ ================ ================ ==============================================

Every one of the 205 crossings matches an entry of ``signoff/oen.toml``, and the entries' structure
holds in the func, capture and mbist modes (shift is not searched). The failure is in the chain
order::

    fail reset/rst_n: cfg_rst_n to u_regs.u_port_reset_sync.meta: stage 1 of 2
    (u_regs.u_port_reset_sync.meta) must feed one flip-flop of its own clock and nothing else,
    and feeds cell_scan_lockup_0, u_regs.u_port_reset_sync.q

A chain that leaves the register port's clock right after that synchronizer's first stage loads it
with a lockup latch, which has no scan multiplexer that case analysis could close. The stitch must
keep each synchronizer's two stages adjacent and put any lockup latch after the second. The lockup
latches are now listed under ``[[allow]]``.

The second run was on the placement that the continuous integration run made from the reworked RTL,
whose stitch keeps the six synchronizer pairs whole and whose buffers and latches have names of their
own. It passes both checks, with the five lockup latches listed. The RTL check of sign-off passed on the
same netlist in 26 minutes (7 of 7 items), with scan held off, and 219 of its 48,158 compare points
(``u_ingress.beats_ahead`` and others) rest on 20,000 random cycles rather than a proof. The crossing check took 28 minutes on
the first placement and 9.5 minutes on the second. Not run here: the clock tree, routing and every
check that needs them.
