First routed layout
===================

``make gds`` took the placed design of commit 8f0e43b through the new stages: clock tree
(``6_cts``), global route with repair (``7_groute``), detailed route (``8_route``), a repair round
on extracted parasitics with incremental rerouting (``9_eco``), fill (``10_final``) and the GDS.
The stages ran with eight threads and took under five minutes from the floorplan to the routed
DEF, and about three more for the GDS.

Detailed route left 635 markers
-------------------------------

The first detailed route ended with 635 markers, all but a few on M4 at x = 49.4 um, the west
edge of the two unmirrored egress macros (``u_egress.g_bank[2]`` and ``[3]``): 316 of metal spacing,
156 shorts and 105 end-of-line keep-outs on M4, the shorts between the macros' signal pins and
their VSS and VDD bars, and the router named the places as pins hemmed in by obstructions or supply
wires. The router's lines are in ``tools/logs/010-first-route.txt``.

The macros' signal pins are 24 nm squares at the edge, every 144 nm in the register file, and
their supply bars start 24 nm inside the pins. The mirrored stack across the channel, whose pins
face east, routed clean. The difference was the pins' place against the M5 tracks: the clean pins
had their west edges 20 nm past a track, the failing ones 8 nm past one, where the router's via
reached into the supply bar. Four trial routes moved the two macros in a scratch session:

=========== ==================================================
Move (nm)   Markers
=========== ==================================================
-8          758 at the end
+8          over 250 when stopped
+16         over 170 when stopped
+24         0 (pin edges 20 nm past a track, as the mirrored stack)
=========== ==================================================

The floorplan now moves every macro west to the nearest place where its pin edges lie 20 nm past
an M5 track (``flow/macros.tcl``, settings ``m5_track_offset`` and ``macro_pin_offset``), and the
floorplan rules check holds that, with a damaged input that it catches. With that, detailed route
ended with no marker.

Timing of the stages
--------------------

Figures from the stage logs of the second pass (commit 8f0e43b with the scan shift hold stage of
``runs/011-first-signoff-timing.rst``), at SS for setup and FF for hold, by the flow's own estimates
until ``9_eco`` and on extracted parasitics after it:

============== ========= ========= ========== ========= ======== ===============
Stage          WNS (ps)  TNS (ps)  Hold (ps)  Overflow  Markers  Utilization
============== ========= ========= ========== ========= ======== ===============
6_cts          +30.3     0         +14.9                         48.7%
6_test_hold    +768.9    (shift)   +15.0                         48.9%
7_groute       +52.9     0         +15.0      0                  49.3%
8_route                                                 0
9_eco          +58.6     0         +15.4                0        49.6%
10_final       +58.6     0         +15.4                0
============== ========= ========= ========== ========= ======== ===============

The clock tree builder found 16,766 sinks of ``clk`` (latency 311 to 325 ps, skew 14.4 ps in its
own report), 188 of ``cfg_clk`` and 50 of ``tck``. Hold repair added 4,341 buffers after the tree,
1,281 in scan shift and 1,764 at global route. The 14 macro clock pins were hung on register leaves
2.5 to 34 um from the nearest register of their clock. The global route's first pass had 2,015
tracks of overflow, all removed by its own further rounds.

Not run here: any check of the sign-off command (next record).
