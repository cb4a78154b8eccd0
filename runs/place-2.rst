place-2: adders mapped per clock
================================

Cause
-----

In place-1 the lane adders and the correlator's popcount adders came out as
ripple chains. The synthesis script ran one ABC mapping over the whole
flattened design with the clk_core target. The slowest path that ABC could
reach was a clk_qtr path in the estimator at about 2,100 ps, and ABC then
recovered area against that figure everywhere, which turned the core
domain's parallel-prefix adders into majority-cell chains. ABC also treated
the SRAM read data as arriving at time 0, so the phase accumulator's read,
add and write-back path was mapped for far too much time.

Fix
---

``flow/synth.tcl`` now maps each clock's logic on its own: the cones of the
clk_half units (phy_capture, correlator, peak_search) at two periods and of
pilot_est at four, logic shared by two clocks with the faster, each target
less 190 ps for the flop's own times and the wires, and the logic after the
macro read ports 175 ps shorter again. Each lane step in
``rtl/cordic_lane.sv`` became one adder on a conditionally inverted operand
with a carry-in, proved equal to the previous form. Every data input of a
kept clock cell now gets its own buffer in the floorplan, since the
detailed placement's repair stopped with RSZ-3006 on the estimator's clock
gate enable, a net that ended on a dont-touch pin.

Result
------

``make place`` on commit 0a99e44, at SS with ideal clocks:

========  =========  ==========  ============  ========================================
Clock     place-1    place-2     Target        Worst path in place-2
========  =========  ==========  ============  ========================================
clk_core  -826 ps    -18.8 ps    -45 ps        ``lane[1].u_lane.phase_q[14]`` to
                                               ``stage_x[1][14]``
clk_half  -387 ps    -1.7 ps     -90 ps        ``u_correlator`` to
                                               ``u_peak_search.word_hit``
clk_qtr   +78 ps     -42.5 ps    -180 ps       ``u_pilot_est.lane[1].middle_y[8]`` to
                                               ``u_pilot_est.error[25]``
========  =========  ==========  ============  ========================================

TNS fell from -474.8 ns to -0.211 ns, and hold at FF before the clock tree
is -7.2 ps. Synthesis gave 79,137 cells and 12,695 um2 with the macros, 12.7%
SLVT. After placement there are 79,674 standard cells (10,900 um2), 4,402
taps and the nine macros in a core of 210.0 x 131.2 um at 49% utilization.
The worst clk_core path is the lane's input stage, the quadrant select and
the first two iterations, where ``phase_q[14]`` drives 19 loads through a
placement buffer. The floorplan check passed every item.
