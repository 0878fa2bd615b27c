Lane count from synthesis
=========================

The RTL was synthesized with ``make synth FIELDS_PER_CYCLE=N`` at 16, 24 and 32 lanes, each into a
folder of its own (``SYNTH_DIR``), on the slow-corner LVT and RVT Liberty with
``constraints/func.sdc``. The work tree was uncommitted, on top of 716180c. Two sweeps were made, on
the first complete RTL and on the RTL after the packer had been reworked, each on one copy of the
sources so that every lane count saw the same text.

=========== ====== ======== ========== ============ ================ =====================
RTL         Lanes  Cells    Registers  Area (um2)   Worst slack (ps) Estimate after trees
=========== ====== ======== ========== ============ ================ =====================
first       16     103,582  15,291     19,122       -391             -250 ps
first       24     118,926  15,587     20,850       -468             -255 ps
first       32     135,906  15,874     22,733       -697             -302 ps
reworked    16     83,661   15,900     16,948       -121             +12 ps
reworked    24     84,269   15,900     17,080       -166             -2 ps
reworked    32     84,693   15,891     17,157       -92              +29 ps
=========== ====== ======== ========== ============ ================ =====================

The area includes the ten macros (5,228 um2). Slack is from the synthesis report, with ideal clocks
and wires by fan-out, before any repair. The last column is the synthesis estimate of the layout with
clock trees.

Every count lies above the planned 50,000 cells, and 16 lanes come nearest in both sweeps, so the
design is built at 16. In the first RTL one rotator per lane and window beat (37 of them, 44,496
cells) made the lane count expensive. The reworked packer shares five rotators, and the lane count
now moves the total by 1%. A synthesis that keeps the module boundaries (effort 0, for the count
alone) shows where the cells of the reworked RTL go at 16 lanes:

=============================== ============ ==========
Module                          Instances    Cells
=============================== ============ ==========
``oen_packer_compactor``        1            27,401
``oen_packer_aligner``          1            18,700
``oen_ingress``                 1            9,739
``oen_packer_rotate``           5            9,393
``oen_offset_engine``           1            6,432
``oen_egress``                  1            5,340
``oen_regs``                    1            3,036
macro wrappers                  10           3,457
=============================== ============ ==========

The packer holds 64% of the cells. The size check of sign-off allows 1.5 times the limits file's
ceiling of 100,000 cells, so both sweeps pass it, but the planned size is missed by two thirds.

In the first RTL the worst path ran inside the ingress, from ``u_ingress.check_pointer`` to
``u_ingress.beats_ahead``, through about 28 gates. In the reworked RTL at 16 lanes it runs from the
port ``m_axis_tready`` to the egress level counter ``u_egress.level``, which the plan wants shallow
because the port's budget leaves about 520 ps inside the block. The reference written for the
equivalence check of the first RTL also reported three reads past the end of an array in
``rtl/oen_packer_aligner.sv``, which leave x in simulation and any value in the netlist. The
synthesis lines are in ``tools/logs/001-lanes.txt``.

Not done here: no layout was made of the 24 and 32 lane netlists.

The lane setting was removed later, when the two-beat compactor made every pass resolve all 32
fields and the lane count stopped changing the netlist (``runs/006-final-rtl.rst``).
