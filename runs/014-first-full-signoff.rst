First whole sign-off run of the frozen design
=============================================

``signoff run signoff/oen.toml -j 3 --record`` ran on the routed design of the frozen RTL and outline
(commit 8e8fd0d; the flow then had no shift hold repair on the global routes and routed signals
from M1). It took over two hours with three jobs. An earlier whole run on the layout of the RTL before its last change
(the flow of commit 9855841) was stopped after lock, size, structure, design, placement, rtl, lvs,
grid, equiv, bench and coverage had passed, to move to the frozen RTL.

Verdicts
--------

::

    PASS  lock, rebuilt, design, size, structure, lvs, equiv, rtl, coverage, crossings, bench,
          placement, grid, gatesim, macros, power, parasitics, corners, ir, routing, mutants
    N/A   antenna      the kit has no antenna rules
    N/A   frozen       the configuration freezes nothing
    FAIL  electrical   24 of 25 items passed
            fail port_buffers: 21 ports meet logic with no buffer or pad between: scan_in[0],
            scan_in[11], scan_in[15], scan_in[2], scan_in[6] and 16 more
    FAIL  slack        81 of 84 items passed
            fail hold/shift/SS: -0.011648 ns (at least 0), scan_in[6] to
            u_string_pool.g_bank[1].u_ram.observe_data[43]$_DFF_P_/SI; 1 of 34706 endpoints miss
            fail hold/shift/TT: -0.006364 ns ...; fail hold/shift/FF: -0.004335 ns, 10 endpoints
    FAIL  drc          3 of 4 items passed
            fail rule/V0.M1.AUX.3: 4 of 'V0 must exactly be the same width as M1 along the direction
            perpendicular to the M1 length' at (67.91, 222.88), (80.97, 108.94), (17.14, 172.12) and 1 more
            note: the deck ran on 100 of the die's 496 windows
            note: 166931 markers lie in 17 rules that stock blocks break too, and are not judged

The run was stopped after two hours and forty minutes, while the clocks, sdc, constrained and
exceptions checks were auditing the constraints, to free memory for the next whole run on the
repaired layout; those four checks and record gave no verdict here. The early sign-off of the placed
design (CI) passes sdc, constrained and exceptions on the same constraints.

Timing
------

Worst slack from each mode's report, on the command's own extraction, with 5% derates, 10% on the
macros, 30 ps setup and 8 ps hold uncertainty:

======== ============= ============= ============= =================
Mode     Setup SS (ps) Hold SS (ps)  Hold TT (ps)  Hold FF (ps)
======== ============= ============= ============= =================
func     +48.8         +33.0         +23.0         +13.7
capture  +30.8         +33.0         +23.0         +13.5
mbist    +48.8         +33.0         +23.0         +13.7
shift    +626.7        -11.6         -6.4          -4.3
======== ============= ============= ============= =================

Power and drop
--------------

The power check ran the bench's ``power`` run on the routed netlist over its window of 407 to
2,407 ns and gave 96.1 mW at its typical corner, with every macro charged at the specification's
figure. The static drop fed at the 162 bump points of each rail was 9.48 mV, 1.35%, against 2.4%.
The macros have typical views only, so both figures are estimates.

Diagnosis and fixes
-------------------

- Shift hold. ``scan_in[6]`` enters at the north edge and runs to the first flop of chain 6, an
  observation flop of string pool bank 1 at the east edge whose clock comes through its gate. The
  repair after the clock tree met it on placement wires, and the long route took 27 ps from it. The
  flow now repairs shift hold once more on the global routes (stage ``7_groute_test``, commit
  384474e).
- Port buffers. ``buffer_ports`` leaves out the ports that the case analysis holds (``scan_in``,
  ``scan_out``, ``test_mode``). The placement stage now buffers every signal port that lacks a
  buffer (commit 3f5b87a, 33 ports).
- V0.M1.AUX.3. The detailed router was allowed M1, and its M1 wires widened the cells' M1 at their
  vias. Detailed routing now keeps to M2 to M7, as global routing did (commit 3f5b87a).

The own scripts on this layout are in ``runs/012`` and ``runs/013``. Not run here: the drc deck on
the other 396 windows.
