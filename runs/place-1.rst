place-1: first placement
========================

``make place`` on commit 09a6990 took the synthesized design through the
floorplan, scan swap and stitching and global and detailed placement at 7
threads. The core came out at 209.1 x 130.7 um from the 54% target, with
90,703 standard cells (11,661 um2), 4,390 taps and the nine macros at 52%
utilization. The 24 scan chains are 19 on clk_core (284 to 285 registers),
3 on clk_half (293) and 2 on clk_qtr (290). The floorplan check passed all
ten items.

Timing at SS with ideal clocks:

========  ==========  ==================================================
Clock     WNS (ps)    Worst path
========  ==========  ==================================================
clk_core  -826        ``lane[1].u_lane.stage_x[6]`` to ``stage_x[7]``
clk_half  -387        ``u_correlator.correlation[120]`` to
                      ``u_peak_search.word_hit``
clk_qtr   +78
========  ==========  ==================================================

TNS was -474.8 ns, and hold at FF before the clock tree -8.6 ps.

The lane path, from the report::

    lane[1].u_lane.stage_x[6][13]/QN (SDFHx1_ASAP7_75t_L)     65.35
    _102236_/Y (MAJx2_ASAP7_75t_R)                            255.27
    ...  nine more MAJx2 in a chain  ...
    _102253_/Y (MAJx2_ASAP7_75t_R)                            884.06
    _102325_/Y (OR3x1_ASAP7_75t_R)                           1223.15
    ...  AND3 and OR3 in a chain  ...
    lane[1].u_lane.stage_x[7][15]/D (SDFHx1_ASAP7_75t_L)     1684.97
    data required time                                         858.63
    slack (VIOLATED)                                          -826.35

Each lane stage holds two CORDIC iterations, two chained 16-bit add and
subtract operations. Both came out as ripple carries, a chain of majority
cells and then a chain of AND3 and OR3, although the synthesis script asks
for parallel-prefix carries. The correlator path is the popcount result
going through the threshold compare and the OR over 32 positions within one
clk_half cycle, with the popcount adders also mapped as ripple chains.

Global placement took 494 s of the 12.6 minutes of ``make ci-flow``, with
one timing-driven pass (two passes ran past 25 minutes).
