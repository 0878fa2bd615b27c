Equivalence of the synthesized and placed netlists
==================================================

``make equiv-synth`` and ``make equiv`` prove a netlist equal to the RTL at 16 lanes. The reference
is the RTL with ``scan_out`` removed, the job lists the three clocks, turns the control rule off and
holds ``scan_en`` at 0, and the netlist copy has ``scan_out`` removed as well.

================================= ======== =========== ==========================================
Netlist                           Cells    Time        Verdict
================================= ======== =========== ==========================================
synthesized                       103,702  2 min       equal (exit 0)
synthesized, one gate changed     103,702  1 min       differs (exit 1)
placed, first try                 120,330  4 s         refused (exit 3)
placed, with the SLVT Liberty     120,330  49 s        equal (exit 0)
================================= ======== =========== ==========================================

The changed netlist had one ``AND2x2`` turned into an ``OR2x2``, and the check showed the
difference at the write enable of the first template store macro, with 85 points in its cone. The
first try on the placed netlist stopped because timing repair in placement had used SLVT cells,
whose Liberty the job did not list. The job now lists the SLVT Liberty too (``EQUIV_LIBS`` in
``tools/tools.mk``). The placed netlist holds the scan flops, the 16 stitched chains and their
lockup latches, and is proved with the chains idle. The checker's verdict lines are in
``tools/logs/002-equivalence.txt``, with the lint run that was refused for an undriven wire.

The reference names x values (reads past an array's end in the aligner), so the job lets an x of the
RTL take either value. Glitches on clocks and resets and the clock-domain crossings are not judged by
this check, and are left to the crossing and timing checks of sign-off. The scan modes are not
compared.
