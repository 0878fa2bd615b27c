Whole sign-off run of the repaired layout
=========================================

``signoff run signoff/oen.toml -j 6 --record`` ran on the routed design of commit 3f5b87a: the
frozen RTL and outline, with the repairs that ``runs/014-first-full-signoff.rst`` called for (shift
hold repaired again on the global routes, a buffer on every signal port at placement, detailed
routing on M2 to M7).

Verdicts
--------

::

    PASS  lock, frozen (N/A), rebuilt, size, design, structure, antenna (N/A), placement, equiv,
          bench, coverage, rtl, grid, gatesim, crossings, lvs, drc, power, mutants, macros, ir,
          parasitics, slack, corners
    FAIL  electrical   24 of 25 items passed
            fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_in[0],
            scan_in[11], scan_in[15], scan_in[2]
    PASS  slack        84 of 84 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 100 of the die's 496 windows; --seed draws others
            note: 161376 markers lie in 14 rules that stock blocks break too, and are not judged

After two hours and fifteen minutes the constraint audits ended::

    PASS  exceptions   3 of 3 items passed
    PASS  constrained  33 of 33 items passed
    PASS  sdc          40 of 40 items passed
    FAIL  clocks       40 of 44 items passed
            fail slew/func/TT: 92.02 ps (at most 60), u_packer.u_aligner.place_ahead[193]$_DFF_P_/CLK;
            178 of 16241 pins over (the same in shift, capture and mbist)

The routing check and the record were still running when this record was written, and their
verdicts are not given here. The clocks check's port-register items passed in every mode and
corner: the registers on port paths lie within its bound of the mean arrival.

Timing
------

======== ============= ============= ============= =================
Mode     Setup SS (ps) Hold SS (ps)  Hold TT (ps)  Hold FF (ps)
======== ============= ============= ============= =================
func     +33.1         +32.9         +22.7         +14.7
capture  +33.1         +32.9         +22.7         +14.7
mbist    +33.1         +32.9         +22.7         +14.7
shift    +655.9        +17.4         +14.1         +9.6
======== ============= ============= ============= =================

Against ``runs/014`` the shift hold miss is gone and every drc rule beyond the stock ones is clean;
setup at SS fell from +48.8 ps to +33.1 ps with the 1,160 shift hold buffers of the second repair and
the 33 port buffers.

Power and drop
--------------

The bench's ``power`` run on the routed netlist, over 407 to 2,407 ns, gave 96.1 mW at the typical
corner. The static drop fed at the 162 bump points of each rail was 1.35% on VDD and 1.73% on VSS,
against 2.4%. Both rest on the macros' typical-only views and are estimates.

Diagnosis
---------

Clock slew. The register in the report hangs on ``clknet_leaf_243_clk``, which also drives the
``wclk`` and ``rclk`` pins of an egress macro: the clock tree step joins each macro's clock pins to
the leaf net of a nearby register after the tree is built, and the macro pins' load slows that leaf.
The 178 pins over the limit are the registers on the leaves that carry macro clock pins. The fix,
not made in this run, is to give each macro its own clock buffer on that leaf, so that the leaf
keeps the load that the tree builder sized it for.

Port buffers. The four scan inputs had a port buffer after placement, but a later repair took it out, since
their paths to the first scan flop had slack to spare. The placement stage now marks the buffers
that it adds as not to be touched (commit after 3f5b87a), which sign-off has not yet seen.
