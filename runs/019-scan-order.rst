Scan chains ordered by clock leaf
=================================

The routed design of commit 6425644, the layout of ``runs/017-port-buffers.rst``, was taken apart
for its hold buffers and for the setup it lost since ``runs/014``. The flow then gained a step
after the clock tree, ``6_scan_order`` (``flow/scan_order.tcl``), that orders each chain by clock
leaf, and was run to the routed design. ``signoff run signoff/oen.toml --only slack,electrical -j 3
--out build/signoff/scan1`` judged the result, so this run is no sign-off.

Hold on the scan paths
----------------------

The chains were stitched in placement order before the clock tree, and 8,248 of the 16,935 links
between consecutive flops joined flops on different clock leaves. Two flops on one leaf share their
whole clock path, so the 5% derates cancel. Two flops on different leaves differ by the derate on the
path they do not share. The table gives the hold slack at the scan inputs in shift at ``6_cts``,
with the 3,171 buffers taken out that the clock tree step's repair had put on scan inputs alone.

======================================= ====== ====== ============= ==========
Link                                    Links  Missed Under 15 ps   Worst (ps)
======================================= ====== ====== ============= ==========
same leaf                               8,683  0      38            +10.2
other leaf, neither behind a clock gate 1,595  11     181           -21.3
other leaf, behind the same clock gate  423    0      6             +9.0
different clock gates, or one gated     6,230  69     2,958         -15.8
into or out of a lockup latch           8      0      0             +26.3
``scan_in`` to the first flop           16     7      7             -22.6
last flop to ``scan_out``               16     0      0             +75.4
======================================= ====== ====== ============= ==========

The slack falls with the part of the tree that the two flops do not share. Links between leaves of
one buffer fell under the repair's 15 ps margin in 38 of 1,333 cases, and links that part three
buffers up did so in 1,324 of 3,931. Of the 10,191 hold buffers of the routed design, 6,914 served
scan inputs alone (3,171 from ``6_cts``, 74 from ``6_test_hold``, 1,408 from ``7_groute``, 759 from
``7_groute_test`` and 1,499 from ``9_eco``). Of the 3,740 added after ``6_cts``, 2,807 sit on the
scan branch of a flop output that also drives logic.

After the new step, 1,341 links change leaf, one more than the chains' membership allows at the
least. The same table on ``6_scan_order``, before any hold repair, has 55 same-leaf links under the
margin and 110 between leaves (26, 3 and 81 in the three classes). One link between leaves misses,
and the first-flop class is unchanged, since the first flop of each chain keeps its place.

Setup since runs/014
--------------------

The worst setup path at SS in ``func`` is read from the sign-off reports of each run:

======== ========== ==================================================== ==============================
Run      Setup (ps) Worst path                                           ``core_state[1]`` to ``access_*``
======== ========== ==================================================== ==============================
014      +48.8      ``u_ingress.sample_bound[0]`` to ``[8]``             +261.1 ps
016      +33.1      ``u_regs.core_state[1]`` to ``access_address[5]``    +33.1 ps, 16 hold buffers
017      +14.6      ``u_regs.core_state[1]`` to ``access_value[7]``      +14.6 ps, 16 hold buffers
======== ========== ==================================================== ==============================

Both losses lie on the register port's capture registers in ``clk`` (``access_address``,
``access_value``), not on the chains. An AO32 in front of each takes either the request word from
``cfg_clk`` or the core state. In shift both clocks come from one waveform, and the ``cfg_clk``
tree reaches ``request_value[7]`` at 66 ps where the ``clk`` tree reaches ``access_value[7]`` at
206 ps (FF), so hold from the request word missed by up to 147 ps before repair. At ``6_cts`` 146
data pins missed in shift, all of them in ``u_regs``: 128 of ``access_template`` (worst -144.3
ps), 8 of ``access_address`` (-114.0), 8 of ``access_value`` (-112.6) and the two synchronizers of
the request and the responder reset. The shift repair pads behind the AO32, where the core-state
path also runs and has 10 ns in shift. The second shift repair on the global routes
(``7_groute_test``, from runs/016 on) added eight more buffers there, and the kept port buffers
of runs/017 moved the placement. These paths carry about 1,500 hold buffers, before and after this
change. The new order does not touch them, and they still set the worst setup below.

Results
-------

From the flow's logs, the build before the change (``runs/017`` layout) against this one:

=============================================== ================= =================
Figure                                          Before            After
=============================================== ================= =================
hold buffers, ``6_test_hold`` (shift)           1,251             1,365
hold buffers, ``7_groute_test`` (shift)         1,338             816
hold buffers, ``7_groute`` and ``9_eco``        1,865 and 1,552   479 and 126
hold buffers in the routed design               10,191            3,808
of them on scan inputs alone                    6,914             406
func setup WNS, ``7_groute``                    +63.8 ps          +43.6 ps
func setup WNS, ``9_eco`` and ``10_final``      +5.9 ps           +6.4 ps
shift hold WNS, ``6_test_hold`` before repair   -144.3 ps         -146.7 ps
shift hold WNS, ``7_groute_test`` before repair -32.6 ps          -33.5 ps
shift hold WNS at FF, routed (flow extraction)  +14.3 ps          +12.2 ps
cells (final DEF, without taps, fill, macros)   125,401           118,619
clock leaf changes along the chains             8,248             1,341
Manhattan length between consecutive flops      34,632 um         49,675 um
=============================================== ================= =================

The shift repair at ``6_test_hold`` now pads the scan links that the clock tree step had padded
for the old order (183 buffers where there were 74), so its count rises. ``6_scan_order`` repairs
setup in ``func`` once more after rewiring, to +30.8 ps, since the new scan wires load flop outputs.

Sign-off, worst slack in ps, before (``runs/017``) and after:

======== =============== ============= ============= =============
Mode     Setup SS        Hold SS       Hold TT       Hold FF
======== =============== ============= ============= =============
func     +14.6, +13.4    +34.8, +32.9  +22.4, +23.1  +14.2, +14.9
shift    +825.7, +822.7  +34.8, +32.9  +22.4, +23.1  +14.0, +12.0
capture  +14.6, +13.4    +34.8, +32.9  +22.4, +23.1  +14.0, +12.0
mbist    +14.6, +13.4    +34.8, +32.9  +22.4, +23.1  +14.2, +14.9
======== =============== ============= ============= =============

::

    PASS  electrical   25 of 25 items passed
    PASS  slack        84 of 84 items passed
    figures: period_ns=1 setup_slack_ns=0.013367 hold_slack_ns=0.012023
    setup/func/SS | 0.013367 ns (at least 0), u_regs.core_state[1]$_DFFE_PP_/QN to u_regs.access_address[6]$_DFFE_PP_/D
    hold/shift/FF | 0.012023 ns (at least 0), u_egress.m_axis_tdata[63]$_DFFE_PP_/QN to
                    u_egress.g_bank[1].u_ram.observe_control[14]$_DFF_P_/SI

Endpoints of shift under 20 ps of hold slack at FF fell from 432 to 252, all of them scan inputs.
The netlist simulations ``make scan-sim`` and ``make scan-sim-self-test`` pass on the routed netlist
with the new description. The chain rule of ``scripts/check_floorplan.py`` passes on it, and its
self-test catches all 13 damaged inputs.

Open and unchecked
------------------

- Setup stays at +13.4 ps, set by the ``u_regs`` crossing above. Matching the ``cfg_clk`` tree's
  latency to that of ``clk`` in shift, or padding the ``cfg_clk`` branch in front of the AO32,
  would remove it. Neither is done. Timing ``func`` and shift together in the ``6_test_hold``
  repair was tried on this layout, and the repair still padded behind the AO32, since ``func``
  kept 87 ps there at placement.
- Away from ``u_regs`` the worst setup at SS is +51.8 ps against +74.3 ps before. The flops at
  its start keep short scan links, and this run does not separate the change from the variation
  between layouts (``runs/014`` had +48.8 ps on the same ingress paths).
- The scan wires are 43% longer, and 115 links exceed 50 um (51 before), where a clock branch
  holds flops of one chain in two tiles. The worst slew at sign-off is 305.9 ps at SS, on
  ``u_offset_engine.out_end[227]/SI``, against 320 ps.
- The order depends on the clock tree, so any change to it changes ``doc/scan_chains.txt``, which
  must then be taken again from the build for the rebuilt check.
- Not run: the whole sign-off, and with it the rebuilt check of the two chain files, drc, lvs,
  routing, clocks and equivalence of the routed netlist.
