Macro clock pins as sinks of the tree
=====================================

The whole sign-off run of ``runs/016-whole-signoff.rst`` failed clocks on the clock slew at TT:
92.02 ps against 60 ps on 178 register clock pins. The clock tree step had cut the 14 macro clock
pins (``clk`` of the eight fakeram_256x64, ``rclk`` and ``wclk`` of the two-port fakeregfile_128x64
pairs) off the clock before the tree was built and joined each to the leaf of a nearby register
afterwards. Each macro clock pin carries 25 fF, as much as some sixty register clock pins, so those
leaves drove a load and wire that the tree builder had never sized or balanced for.

The step cut the pins off because the tree builder was expected to put the macros on a tree of
their own, clocked well before the registers. Built with the macro clock pins left on the clock
(``tools/logs/018-macro-clock-sinks.txt``), the tree builder gave each of the 14 pins a BUFx12 leaf
of its own, 2.5 to 9.5 um from the pin, on the branches of the register tree and balanced with the
register leaves. No macro tree was built, so the pins now stay on the clock and
``flow/clock_nets.tcl`` only checks, after the tree, that each macro clock pin is the only load of
its net. ``flow/report_clocks.tcl`` gained the macros' insertion delay and skew against the
registers that launch into and capture from them, and the clock slew at TT on every register and
macro clock pin, which fails above 60 ps. ``make clocks`` runs it on ``6_cts`` and ``7_groute_test``
with estimated wires and on the routed design with extracted ones.

Flow
----

``make build/flow/7_groute_test.odb``, then ``make build/flow/final.def``, with the default
eight threads. Before is the layout of commit 6425644. Setup is at SS and hold the worst of SS and
FF, by the flow's own estimates until ``9_eco`` and on its extraction after it.

=============== ==================== ==================== ======================
Stage           Setup WNS (ps)       Hold (ps)            Hold buffers
=============== ==================== ==================== ======================
6_cts           +22.9 / +31.4        +14.6 / +14.9        4,185 / 4,318
6_test_hold     (shift)              +15.0 / +15.0        1,251 / 1,201
7_groute        +63.8 / +28.9        +15.0 / +15.0        1,865 / 2,339
7_groute_test   (shift)              +15.0 / +15.0        1,338 / 1,225
10_final        +5.9 / +33.4         +14.3 / +16.0        1,552 / 1,419 (9_eco)
=============== ==================== ==================== ======================

The routed design takes 10,502 hold buffers over all stages against 10,191, and 50.5% of the core
against 50.3%.

Clocks
------

The project's clock report before and after, at SS unless named. The skew of ``clk`` counts its
16,002 timed registers, the port registers' distance is from the mean arrival, and the slew is the
worst at TT over 17,019 register and macro clock pins, with the observation flops' gated clocks
running.

============================== ==================== ==================== ====================
Figure                         6_cts                7_groute_test        routed
============================== ==================== ==================== ====================
clk skew SS (ps)               46.4 / 11.2          56.7 / 33.0          44.2 / 17.6
clk skew FF (ps)               36.7 / 12.8          39.9 / 28.2          23.5 / 14.1
port registers from mean (ps)  39.2 / 5.8           36.7 / 21.1          34.6 / 8.3
clock slew TT, worst (ps)      106.8 / 34.7         115.5 / 41.7         90.8 / 33.4
pins over 60 ps at TT          182 / 0              243 / 0              201 / 0
============================== ==================== ==================== ====================

On the routed design the macro clock pins arrive 329 to 335 ps after the clock port at SS, against
344 to 365 ps before. Against the registers that launch into them and capture from them they now
lie between 11.4 ps early and 9.5 ps late at SS, where they were up to 46.7 ps late before::

    clocks: design slow  macro u_egress.g_bank[3].u_ram.u_macro/wclk insertion  334.6 ps, skew to 248 launching registers -5.0 to +7.3 ps, to 0 capturing registers none
    clocks: design slow  macro u_string_pool.g_bank[0].u_ram.u_macro/clk insertion  331.7 ps, skew to 86 launching registers -4.0 to +1.7 ps, to 513 capturing registers -6.9 to +6.7 ps
    clocks: design typical clock slew worst 33.4 ps at u_packer.u_aligner.g_set[0].g_string[3].data[248]$_DFF_P_/CLK, 0 of 17019 register and macro clock pins over 60 ps

Before the change the same report on the routed layout fails, with its worst pin the one that the
sign-off run named::

    clocks: design typical clock slew worst 90.8 ps at u_packer.u_aligner.place_ahead[193]$_DFF_P_/CLK, 201 of 17019 register and macro clock pins over 60 ps

The report's own damaged copies: the first macro clock pin behind the weakest buffer shows 266.1 ps
at TT, and an ingress register on the clock's root net 261.6 ps from the mean.

A timing session of the routed databases with their extraction, outside the project's scripts, gave
the worst setup slack at SS on paths into a macro as 103.8 ps before and 95.2 ps after (egress bank 3 in both), because the write paths lost the skew of the late macro clock. The
worst out of a macro went from 104.4 ps to 140.1 ps, and the worst hold into a macro from 20.8 ps to
21.5 ps.

Sign-off
--------

``signoff run signoff/oen.toml --only clocks,slack,electrical -j 3`` on the routed design::

    PASS  electrical   25 of 25 items passed
    PASS  slack        84 of 84 items passed
    PASS  clocks       44 of 44 items passed

The first such run lost its clocks check when the machine's disk filled, and is not counted; the
figures are those of the second. The worst register clock slew at TT was 32.6 ps, with none of
16,241 pins over 60 ps, and the clock port skew of ``clk`` 6.7 ps against its bound of 50. Setup
at SS was +43.0 ps in func, capture and mbist, and hold at FF +15.6 ps in func and mbist and
+14.5 ps in shift and capture.
