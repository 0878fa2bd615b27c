Placement of the final RTL, every mode
======================================

``make place`` took the netlist of ``runs/006-final-rtl.rst`` (commit c1e14d3) through the floorplan,
scan swap, power grid, pins, global placement, scan stitching, a second placement and legalization,
and reported each mode on the legal placement with its own constraints, with ideal clocks. The
figures are at SS with 5% derates and 30 ps setup uncertainty, first with placement wires and then on
a trial global route that is not kept. Scan flops, clock gates and the lockup latches are in.

======== ================ ================ ================ ================ ========== =========
Mode     WNS placed (ps)  TNS placed (ps)  WNS routed (ps)  TNS routed (ps)  Hold (ps)  Overflow
======== ================ ================ ================ ================ ========== =========
func     -6.3             -6.3             -13.0            -19.5            26.6       0
capture  -6.3             -6.3             -10.9            -12.2            26.6       0
mbist    -6.3             -6.3             -13.0            -19.5            26.6       0
shift    +758.1           0                +770.1           0                -7.4       0
======== ================ ================ ================ ================ ========== =========

Every mode lies within 2% of the 1,000 ps period, inside the 5% that the next stages must recover.
The hold misses of shift mode come before the clock tree and hold repair. The die is 154.44 x 308.88
um (a tall 2:1 rectangle sized from the netlist, not yet frozen), with 47.3% utilization after
placement against 45.9% at the floorplan. Of 111,959 placed cells, 5,567 (5.0%) are SLVT, all from
placement repair.

The 16,951 scan flops form 16 chains of 1,057 to 1,062 flops, with 3 lockup latches at clock changes
and the 6 scanned synchronizers kept whole. In func and mbist 764 registers have their clock held by
the case analysis of ``test_mode = 0`` (the wrappers' observation flops and one lockup latch behind
their gate) and are not timed; no endpoint is unconstrained, no constraint matches nothing, and no
macro or supply fault is found in any mode. The self-tests of these checks and of the floorplan rules
caught each damaged input.

The capture mode had missed by 100 ps on an earlier netlist of this RTL, on paths from the ingress
through the template store's address into the observation flops, where an XOR of the address into
the data bits stood ahead of the flops. The fold was moved behind the flops (commit 3c01965), and
capture now equals func.

The placed netlist was proved equal to the RTL with ``scan_en`` held at 0 (``make equiv``, exit 0).

The early sign-off on the placed DEF (``make early``) gave SIGNOFF PARTIAL with every check it runs
passing, in all four modes and at every corner::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 30 s
    PASS  exceptions   3 of 3 items passed, 614 s
    PASS  constrained  33 of 33 items passed, 617 s
    PASS  sdc          40 of 40 items passed, 620 s
    figures: timed_endpoints=1.3699e+05 exceptions=23 excepted_endpoints=1298 max_delays_ns=11

Not run here: the clock tree, routing, extraction and every check of the whole sign-off run.
