release-1: release 1.0 from an empty build folder
=================================================

Run release-1 is ``make signoff THREADS=7 SIGNOFF_THREADS=7`` on a clean
checkout of commit 3b6d523, started with no build folder. It built the block
from synthesis to GDS in one pass, with no stage run by hand and no checkout
moved, then ran ``signoff run`` and every project script of ``make signoff``,
and wrote the hand-off views. That layout is release 1.0.

The commit differs from route-7's 7d5ab64 in the records and in two scripts
that only report: the clock report reads the corner named in
``CLOCK_CORNER``, and ``make views`` writes the skew table at FF as well as
at SS. Every stage's result equalled route-7's, to the slack figures, the
two threshold swaps and the layout picture.

Stages
------

================  ==========  =============================================
Stage             Seconds     Result
================  ==========  =============================================
synthesis         124         78,821 cells
floorplan         18
global place      510
detailed place    143
clock tree        535
hold FF / SS      62 / 40
global route      556         no overflow
route hold FF/SS  62 / 56
detailed route    1,301       0 violations, setup +6.8 ps extracted at SS
ECO, setup SS     81          nothing to repair
ECO, hold FF      1,408       hold -12.7 to +2.3 ps at SS, full reroute
ECO, hold SS      90          nothing to repair
ECO, threshold    110         2 swaps, setup -5.2 to +7.1 ps, no reroute
finish, GDS       152, 13
================  ==========  =============================================

The stages to GDS took 92 minutes, and the whole target 139 minutes.

Sign-off
--------

::

    PASS  slack        36 of 36 items passed, 697 s
    PASS  drc          3 of 3 items passed, 913 s
            note: the deck ran on 59 of the die's 294 windows; --seed draws others
    PASS  rtl          7 of 7 items passed, 1337 s
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_cycles_per_symbol=34 synth_cells=78821 die_area_um2=27098 core_area_um2=25986
      cell_area_um2=11471 wire_length_um=4.2837e+05 power_mw=116.15 period_ns=0.90909
      setup_slack_ns=0.007114 hold_slack_ns=0.001786 timed_endpoints=36553 exceptions=5
    SIGNOFF PASS str_channel: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check was not applicable in the run's checkout, which has no copy
of the locked limits beside it. ``signoff run --release`` on the same build
from the project's working tree, where the lock is compared, ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS str_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report gives ``release: true`` and no check left unrun.

The sign-off's DRC runs the deck on a sample of the die's windows, 59 of
294 in each run, and ``--seed`` draws another sample. Twenty further draws on
the release-1 layout (``signoff run --only drc --seed N``, N = 1 to 20) all
passed with no marker outside the rules that stock blocks break. With the
run's own draw, the deck has checked 261 distinct windows of the 21 x 14,
counted from the position of the cells in each window's GDS. The other 33
have not been checked by the deck. Seven of them lie in the westmost column
and seven in the eastmost, the die's edge columns, which the draws seldom
reached.

The smallest slacks by mode and corner:

======================  ==========  =============================================
Item                    Slack (ps)  Path
======================  ==========  =============================================
setup, func, SS         +7.1        phase accumulator register file read to write,
                                    an estimate on the typical-only view
hold, shift, SS         +1.8        ``scan_in[8]`` to ``u_config_regs.training[13]/SI``
hold, func, FF          +4.3        ``phy_data[221]`` to ``u_phy_capture.word_data[221]/D``
hold, func, TT          +15.4       ``u_phase_acc.lane[1].step_times[2]`` to
                                    ``u_phase_acc.lane_step[5][13]/SI``
output hold, func, FF   +33.8       ``u_eq_out.eq_data[45]`` to ``eq_data[45]``
======================  ==========  =============================================

Project checks
--------------

Latency and skew from ``make signoff-clocks`` at SS, and from the views'
report at FF, each with one corner loaded (ps):

=========  =====================  =====  =====================  =====
Clock      SS min / mean / max    Skew   FF min / mean / max    Skew
=========  =====================  =====  =====================  =====
clk_core   271.8 / 292.7 / 320.3  48.4   175.3 / 186.3 / 200.8  25.5
clk_half   299.9 / 328.7 / 353.6  53.6   180.9 / 206.0 / 230.1  49.2
clk_qtr    330.3 / 339.5 / 353.8  23.5   204.9 / 211.6 / 221.5  16.6
=========  =====================  =====  =====================  =====

::

    clk_core -> clk_half    327 pairs, worst skew   55.4 ps  u_clock_reset.rst_half -> u_phy_capture.sign_history[138]
    clk_half -> clk_core    140 pairs, worst skew   49.0 ps  u_peak_search.boundary[3] -> u_config_regs.queue_entry[2][3]
    clk_core -> clk_qtr    2439 pairs, worst skew   57.3 ps  u_tone_hold.pilot_ready[1] -> u_pilot_est.pilot_q[1][3]
    clk_qtr  -> clk_core    631 pairs, worst skew   54.2 ps  u_pilot_est.result_sequence[1] -> u_window_ctrl.flight_state

The floorplan check passed utilization (0.540), the outline (core and die
at 1.600), macros, pin sides, scan (24 chains of 285 to 293), layers, the
spine (33.4% of M7 tracks), taps, supplies and SLVT (8,221 of 85,222
cells, 9.6%). The PHY ports see at least 88.1 ps at SS. The scan shift
simulation returned every chain, the four-state simulation found every
control output known from the end of reset, and the clock-phase simulation
saw clk_half and clk_qtr rise with clk_core after each reset, each with its
fault case failing as it should.

Hand-off views
--------------

``make views`` wrote every view in 793 s. The four hand-off SDC files
reproduced the source constraints' slacks within 0.5 ps, the abstract check
passed and failed on the uncut cover, as it should.

The models of release 1.0 have been replaced. ``make views`` of commit
2d40e49 on a build of 3b6d523 made again from an empty folder (DEF and
netlist identical to this run's) wrote the early and late models and compared
every timed port's setup and hold slack through them with the block's own, at
both corners. Every figure was within 0.01 ps and no arc was missing, and the
check failed on a late view with one arc moved, as it should. The SS report::

    interface  check    arcs optimist port                 pessimist port                 missing
    eq         hold      398     0.00 eq_data[18]             -0.00 eq_data[188]               0
    eq         setup     398     0.01 eq_data[80]             -0.00 eq_data[28]                0
    fft_rx     hold      398     0.00 fft_rx_data[21]         -0.00 fft_rx_data[73]            0
    fft_rx     setup     398     0.01 fft_rx_data[36]         -0.00 fft_rx_data[81]            0
    fft_tx     hold      266     0.00 fft_tx_data[23]         -0.00 fft_tx_data[66]            0
    fft_tx     setup     266     0.00 fft_tx_data[112]        -0.00 fft_tx_data[56]            0
    phy        hold      514     0.00 phy_data[125]           -0.00 phy_data[202]              0
    phy        setup     514     0.00 phy_data[35]            -0.01 phy_data[113]              0
    phy_phase  hold        2    -0.00 phy_phase               -0.00 phy_phase                  0
    phy_phase  setup       2     0.00 phy_phase                0.00 phy_phase                  0
    rst_n      hold        2     0.00 rst_n                    0.00 rst_n                      0
    rst_n      setup       2     0.00 rst_n                   -0.00 rst_n                      0
    scan_in    hold       48     0.00 scan_in[7]              -0.00 scan_in[16]                0
    scan_in    setup      48     0.00 scan_in[18]             -0.00 scan_in[9]                 0
    scan_out   hold       48     0.00 scan_out[18]            -0.00 scan_out[1]                0
    scan_out   setup      48     0.00 scan_out[23]            -0.00 scan_out[7]                0

The 1.0 models of this run, compared with flat timing by the older check, were
8.5 to 22.5 ps optimistic for hold at the outputs and 11.4 to 11.7 ps for the
FFT return inputs at FF, and had no PHY arcs (``runs/release-1.0.1.rst``).

============================  ============  ===================================
File                          Size (bytes)  Written from
============================  ============  ===================================
``str_channel.gds``           124,165,820   the finished layout with fill
``str_channel.def``           114,456,599   the final database
``str_channel.ss.spef``       123,209,970   extraction at SS
``str_channel.ff.spef``       123,209,970   extraction at FF (same rules)
``str_channel.v``             9,594,739     the final netlist
``str_channel.lvs.v``         37,808,502    the same with supplies and
                                            physical cells
``str_channel.lef``           147,876       the abstract
``str_channel.func.ss.lib``   538,573       the 1.0 model at SS
``str_channel.func.ff.lib``   536,958       the 1.0 model at FF
============================  ============  ===================================

Not run
-------

Every part of ``make signoff`` ran. The sign-off's DRC covers a sample of
the die's windows in each run, and 33 of the 294 windows were in none of the
21 draws above.
