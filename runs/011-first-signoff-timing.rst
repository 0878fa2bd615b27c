First sign-off timing of the routed layout
==========================================

``signoff run signoff/oen.toml --only slack,clocks,electrical -j 4`` ran on the first routed DEF
(commit 8f0e43b, before the scan shift hold stage). It was stopped after func, shift and capture
had been timed at every corner and mbist had started, because the shift results called for a new
layout; clocks and electrical gave no verdict, and nothing below comes from a finished check.
The figures are read from each mode's ``sta.tsv``, on the command's own extraction.

======== ======= ============== ============= =====================================================
Mode     Corner  Setup WNS (ps) Hold WNS (ps) Worst hold endpoint
======== ======= ============== ============= =====================================================
func     SS      +52.9          +35.9         ``u_packer.u_compactor.setup_valid`` SI
func     TT      +186.8         +23.1
func     FF      +251.2         +14.9         ``u_ingress.e_sized[2]`` SI
shift    SS      +783.2         -161.6        ``u_regs.u_request_sync.meta`` D from ``u_regs.core_request``
shift    TT      +855.5         -134.3
shift    FF      +895.0         -119.6
capture  SS      +52.9
capture  FF      +251.3         -0.4          ``u_egress.m_axis_tdata[46]`` SI from an egress observation flop
======== ======= ============== ============= =====================================================

Shift hold
----------

In scan shift the tester drives ``clk`` and ``cfg_clk`` from one waveform, so the constraints time
them as one clock. The data paths between the register port and the core, which the synchronizers
and the held request serve in operation, then become hold checks across the two trees: ``cfg_clk``
arrives at about 118 ps and ``clk`` at about 340 ps. All 160 failing endpoints at SS are such
paths (``u_regs.access_template``, ``access_address``, ``access_value`` and the request
synchronizer). The flow repairs hold only with the func constraints, where these paths carry a
maximum delay and no hold check. A new stage ``6_test_hold`` repairs hold with the shift
constraints after the clock tree; on the next layout it found 188 endpoints and added 1,281 buffers
(``runs/010-first-route.rst``).

Capture hold
------------

Three scan inputs fed by the egress wrappers' observation flops missed hold by under 0.4 ps at FF
in capture mode. Those flops are clocked only in test mode, so the func constraints hold their clock
off and the flow's repair did not see them; the shift stage now repairs their scan paths as well.
