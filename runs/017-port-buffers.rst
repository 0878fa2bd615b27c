Partial sign-off of the layout that keeps its port buffers
==========================================================

``signoff run signoff/oen.toml -j 4 --only electrical,slack,drc,routing,clocks`` ran on the routed
design of commit adad5fb, whose placement stage marks the port buffers that it adds as not to be
touched, so that the later repairs keep them. The run is no sign-off; it judges only what the whole
run of ``runs/016-whole-signoff.rst`` failed or what the change could move.

::

    FAIL  electrical   25 of 26 items passed
            fail pending/port_buffers: nothing fails under the pending row oen:electrical:port_buffers: remove the row
    PASS  slack        84 of 84 items passed

Every signal port now has its buffer (33 added at placement, all four scan inputs of ``runs/016``
among them), and the pending row is removed. Setup at SS fell to +14.6 ps in func, capture and
mbist, since the kept buffers moved the placement; hold at FF is +14.2 ps in func and mbist and
+14.0 ps in shift and capture.

The drc, routing and clocks checks of this run had not ended when this record was written, and no
verdict of theirs is claimed. The clock slew miss of ``runs/016`` is not addressed by this change.
