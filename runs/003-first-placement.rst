First placement and early sign-off
==================================

The 16-lane netlist went through the flow to a legal placement with stitched scan chains
(``make place``), and ``make early`` ran the early sign-off on ``build/flow/oen_placed.def``. The
placement figures come from the flow's own report of each mode (``make place-report``).

======== ============== ============== ============ ===================
Mode     Setup WNS (ps) Setup TNS (ps) Hold (ps)    Overflow (gcells)
======== ============== ============== ============ ===================
func     -54.6          -556           25.6         0
capture  -110.2         -4,313         25.6         0
mbist    -54.6          -556           25.6         0
shift    821.7          0              -4.3         0
======== ============== ============== ============ ===================

Utilization is 47.9% with 120,330 instances. These are placement estimates with ideal clocks; the
clock tree, routing and extraction are still to come.

The early sign-off passes lock, placement (taps), sdc, constrained and exceptions in all four modes::

    PASS  exceptions   3 of 3 items passed, 381 s
    PASS  constrained  33 of 33 items passed, 384 s
    PASS  sdc          40 of 40 items passed, 385 s
    figures: timed_endpoints=1.2385e+05 exceptions=21 excepted_endpoints=1256 max_delays_ns=11

An early run on the synthesized netlist before it had failed one item::

    FAIL  exceptions   2 of 3 items passed, 450 s
            fail paths: 1 of 22 exceptions match no path in any mode: set_max_delay at constraints/ports.tcl:10

That bound covered the raw ``cfg_rst_n`` gating the register port's outputs, which had left the
RTL, and it was removed. The functional modes hold ``scan_in`` at 0 by case analysis, as they hold
``scan_en``: once the chains are stitched, ``scan_in`` reaches the scan input of the first flop in
each chain, whose setup check does not depend on ``scan_en``, and the locked limits give the scan
ports a budget in shift mode alone. With the stitched chains in this run, no input is left without a
delay.

The functional modes leave the 640 observation flops of the macro wrappers unclocked, because their
clock gate is closed while ``test_mode`` is 0. The capture and shift modes time them.
