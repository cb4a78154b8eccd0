grade-3: the 1.2 GHz grade on the release 1.1.2 RTL, from an empty build folder
===============================================================================

Run grade-3 builds ``str_channel_1200`` with ``make GRADE=1200 finish`` in an
empty ``build/str_channel_1200`` at 7 threads, beside release-1.1.2, on the
RTL of release 1.1.2 with ``por_n`` and the window count kept through the
block reset. Synthesis to the ECO steps ran on the stage inputs of commit
``a6425ac``. The ECO's setup step and first FF hold step ran with the
``flow/eco.tcl`` of that commit, and the later steps with the one of
commit ``57ad807``, which lets the incremental global route leave a few
edges over capacity. None of the grade's global routes overflowed, so that
line changed nothing here.

A make target that depends on the finish, started on this build by
mistake, was stopped 25 seconds in. It had removed the ECO stage's stamp
and ``routed_eco_untied.odb`` and overwritten the setup step's log, and
touched no other database. The finish was run again on commit ``c56ead4``
with ``make GRADE=1200 finish -o`` on the ECO stamp, which copied
``routed_eco.odb`` back to ``routed_eco_untied.odb`` (equal, since neither
the hold swap nor the tie step had changed anything then). The sign-off
parts of ``make signoff-1200`` were run by name on the same build, so that
the ECO steps were not run again, and ``make signoff-1200`` on a clean
checkout runs them from the start. The grade is not signed off at
``--release``, for the same sdc items as the release.

Stages
------

Slack is at SS, with ideal clocks at placement, the built tree from the
clock tree on, global-route parasitics at global route and extracted
parasitics after detailed routing. The setup step's figures come from its
log as read during the run, and the first FF hold step's from its copy.

=================  =======  ==============================================================
Stage              Seconds  Result
=================  =======  ==============================================================
synthesis          120      78,733 cells, 7,943 SLVT (10.1%)
global place       433
detailed place     141      -45.7 ps, TNS -2.75 ns
clock tree         758      -65.3 ps before repair, +0.1 ps after it
hold FF / SS       80 / 51  3,425 hold buffers at FF, 4 at SS, -16.0 ps setup after them
global route       711      539,788 um, no overflow, -59.0 ps, repaired to -15.4 ps
route hold FF/SS   84 / 64  93 hold buffers at FF, 3 at SS
detailed route     1,519    0 violations, setup -13.0 ps
ECO, setup SS      n/r      4 cells, setup -11.7 to -4.4 ps, 27 slew misses at SS after it
ECO, hold FF       n/r      1,093 cells new, moved or resized, FF hold -6.3 to +7.4 ps, full reroute
ECO, hold SS       1,346    1 cell, slew misses cleared, setup -6.5 ps, hold +5.9 ps
ECO, threshold     112      3 threshold swaps, setup +2.0 ps
ECO, hold FF       75       nothing to repair
hold swap          59       FF hold +4.0 ps in sign-off's order, no swap
tie cell           136+591  nothing at SS, one TIELO over the limit at FF, moved, 11 nets routed
finish, GDS        111, 12  55% utilization
=================  =======  ==============================================================

The first sign-off of the grade, stopped before its end, had failed the
electrical check at FF::

    fail slew/func/FF: 3 pins over; worst _145990_/A 0.3209 ns (at most 0.32), _145991_/A 0.3209 ns (at most 0.32)

The three pins are buffers at the east edge on one net driven by a TIELO
at x = 7.6 um, the case of design review G-13. The tie step timed SS alone,
where the net passed, so it moved nothing. The step now looks at both
corners (``flow/tie_move.tcl``), and the finish run again moved that cell
to its loads and routed its 11 nets clean. The runs below are on the new
finish.

Sign-off
--------

``make GRADE=1200 grade-json`` and ``make GRADE=1200 signoff-run
SIGNOFF_ARGS=--record`` on commit ``c56ead4``, the other parts of ``make
signoff-1200`` by name beside it, and ``signoff run
signoff/str_channel_1200.toml --release`` on the same build::

    SIGNOFF OPEN str_channel_1200 (not signed off): 27 passed; open: sdc; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL str_channel_1200 (not signed off): 28 passed; failed: sdc; not applicable: frozen, antenna, rebuilt, levels, faults

The sdc check failed its driver items alone, as in the release. Every
project part passed, and each fault case failed as it should. The worst
paths and the clock report::

    setup/func/SS   +2.2 ps  lane[3].u_lane.tone_i[0]/QN to lane[3].u_lane.stage_y[1][14]/D
    hold/func/FF    +4.0 ps  phy_data[2] to u_phy_capture.word_data[2]/D
    hold/shift/FF   +5.2 ps  fft_rx_data[149] to u_fft_rx.port_data[149]/D

    clk_core    5460    268.8    296.4    330.7     61.9
    clk_half     879    289.4    318.3    334.3     44.9
    clk_qtr      582    344.6    350.6    356.8     12.2
    clk_qtr  -> clk_core    631 pairs, worst skew   74.4 ps  u_pilot_est.tau[27] -> u_config_regs.queue_entry[1][27]

The global route had no overflow (539,788 um)::

    M2              640708        268402           41.89%             0 /  0 /  0
    M3              848827        236904           27.91%             0 /  0 /  0
    M4              654586        130994           20.01%             0 /  0 /  0
    Total          3464764        717708           20.71%             0 /  0 /  0

The abstract equals the release's new one in outline and every pin shape::

    PASS outline SIZE 208.224 BY 130.14, ORIGIN 0 0, CLASS BLOCK
    PASS pins 848 pins, 913 shapes

==============================  ===============  ===============
Figure                          grade-2          grade-3
==============================  ===============  ===============
Setup at SS                     +0.3 ps          +2.2 ps
Worst hold                      +1.5 ps          +4.0 ps
Skew at crossings, worst        64.6 ps          74.4 ps
Insertion delay, most           349.4 ps         356.8 ps
Static IR drop, VDD             1.20%            1.20%
Power on the workload           129.3 mW         129.1 mW
SLVT share                      7.2%             7.3%
Utilization                     54.9%            55.0%
==============================  ===============  ===============

DRC ran on the sign-off's sample of 59 windows, and one more draw
(``signoff run signoff/str_channel_1200.toml --only drc --seed 11``) passed
as well. The windows outside both draws were not checked.
