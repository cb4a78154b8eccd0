synth-1: first synthesis at full size
=====================================

The whole RTL of commit 8e90ab3 was synthesized by ``make synth`` (yosys,
LVT, RVT and SLVT at SS, delay target 840 ps). It maps to 79,166 cells,
including the nine macros, with 6,865 registers and 12,643 um2, of which the
macros take 2,434 um2. SLVT cells are 7.4% of the total against the 35%
limit.

The unit figures are yosys generic gates before mapping, since ABC renames
the combinational cells, and registers from the mapped netlist.

=================  ===============  =========
Unit               Generic gates    Registers
=================  ===============  =========
cordic lanes (8)   63,720           2,938
u_correlator       28,297           392
u_pilot_est        8,587            580
u_phase_acc        3,098            325
u_tone_hold        2,422            824
u_peak_search      2,037            62
u_config_regs      1,582            427
u_read_align       991              138
u_window_ctrl      637              113
u_fft_rx           459              412
u_phy_capture      420              418
u_eq_out           298              204
u_clock_reset      85               22
u_sample_buffer    61               7
=================  ===============  =========

Mapped one at a time, the lanes come to about 28,000 cells, the correlator to
19,000 and the estimator to 7,500. An earlier estimator with four vectoring
datapaths mapped to 19,192 cells and was rebuilt around two shared ones
before this run.

Correlator window
-----------------

The planned total was about 53,000 cells with the correlator at 14,000. The
correlator costs about 142 cells per window sample, not 110, and the lanes
and the estimator are larger than planned, so the block is about 1.6 times
the plan at ``CORR_WINDOW = 128``. At 64 it would still be about 70,000
cells.

The window was tried at 64, 96 and 128 on the three test streams
(``model/make_cases.py``), comparing the training peak with the largest
correlation anywhere else:

=============  ================  ===================  ======
CORR_WINDOW    Lowest peak       Largest elsewhere    Margin
=============  ================  ===================  ======
64             56                51                   5
96             84                71                   13
128            112               89                   23
=============  ================  ===================  ======

At 64 no threshold separates the peak from the background with any margin,
and at 96 the margin is half that at 128. Since no window size in the range
brings the block near 50,000 cells, the window stays at 128, which keeps the
acquisition reliable. The cell count stands as an open item with these
figures.
