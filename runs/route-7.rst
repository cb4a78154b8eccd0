route-7: the whole sign-off from a clean checkout
=================================================

Run route-7 is ``make signoff THREADS=7`` on a clean checkout of commit
7d5ab64, built from synthesis to GDS in one build folder. Synthesis to
global placement ran on commit b1dc3ce, and the checkout was moved on at
points where no input of a finished stage had changed, so that each later
stage ran on the final scripts:

* after global placement, to 918fe0d (crossing pads named without
  brackets), which changes only ``flow/cts.tcl``,
* after detailed routing, to 03195b9 (the ECO hold margins), and during the
  ECO's threshold step to 7d5ab64, which change the ECO's scripts, its
  stage key and the pending list and add the hand-off views, so the whole
  ECO ran again on 7d5ab64.

The stage keys of the Makefile confirmed that the finished stages matched
the final commit's inputs, so make reran only the stages after each move.

Stages
------

================  ==========  =============================================
Stage             Seconds     Result
================  ==========  =============================================
synthesis         107         78,821 cells, 12.6% SLVT
global place      489
detailed place    166
clock tree        551         leaf pads on 65 leaves, crossing pads on 150
hold FF / SS      72 / 41     2,637 and 3 buffers
global route      548         no overflow, 539,387 um, setup -83.7 to -10.5
route hold FF/SS  67 / 70     90 and 2 buffers
detailed route    1,363       0 violations, setup +6.8 ps extracted at SS
ECO, setup SS     67          nothing to repair, 0 slew misses
ECO, hold FF      1,343       457 buffers, hold -3.5 to +8.3 ps, full reroute
ECO, hold SS      70          nothing to repair, hold +2.3 ps
ECO, threshold    99          2 swaps, setup -5.2 to +7.1 ps, no reroute
finish, GDS       113, 12
================  ==========  =============================================

The first pass through the ECO (on 03195b9) used a threshold step which
asked only for cells of one footprint. The resizer still sized one cell
up, so the step routed every net again. The run was stopped there, and the
step now calls ``repair_timing -sequence vt_swap``, which on the same
database made two threshold swaps and left every wire in place.

The FF hold step's margin of 12 ps left +8.3 ps at FF after 457 hold
buffers (1,268 cells new, resized or moved by legalization). The SS hold step found nothing
to repair, so no reroute followed it, and the FF figure stood.

Global route had no overflow on any layer::

    M2              640718        269238           42.02%             0 /  0 /  0
    M3              848827        224768           26.48%             0 /  0 /  0
    M4              654586        143071           21.86%             0 /  0 /  0
    M5              650546         30820            4.74%             0 /  0 /  0
    M6              441385         51239           11.61%             0 /  0 /  0
    M7              228712          1645            0.72%             0 /  0 /  0

The worst setup path at SS on the final layout is the phase accumulator's
read, add and write back through one register file, which rests on the
macro's typical-only view and its 10% derate, so its slack is an
estimate::

    Startpoint: u_phase_acc.bank[0].u_regfile.u_macro
      286.03 ^ u_phase_acc.bank[0].u_regfile.u_macro/rclk (fakeregfile_64x64)
      525.83 ^ u_phase_acc.bank[0].u_regfile.u_macro/rdata_out[16] (fakeregfile_64x64)
      668.31 ^ _074405_/Y (MAJx2_ASAP7_75t_R)
      ... carry chain ...
     1103.26 v u_phase_acc.bank[0].u_regfile.u_macro/wdata_in[31] (fakeregfile_64x64)
     1110.37   data required time
        7.11   slack (MET)

Sign-off
--------

``signoff run`` within ``make signoff`` passed every check but one::

    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  routing      6 of 6 items passed
    FAIL  record       14 of 15 items passed
            fail hold_slack_ns: 0.001786, recorded as -0.027152 (within 0.0182)
    SIGNOFF FAIL str_channel (not signed off): 27 passed; failed: record

The record check compares the run's figures with ``runs/signoff.csv``,
which still held route-5's hold slack. ``signoff run --record`` on the same
layout wrote this run's figures into ``runs/signoff.csv`` and ended::

    SIGNOFF PASS str_channel: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record The lock check
reads the locked limits from outside the checkout and was not applicable
there. It passes in the project's own tree.

==================  ====================  ====================
Figure              route-5               route-7
==================  ====================  ====================
setup at SS         -5.0 ps               +7.1 ps
hold, all modes     -27.2 ps              +1.8 ps
slew misses         86 (worst 343 ps)     0
worst crossing      79.8 ps               57.3 ps
cell area           11,407 um2            11,471 um2
power               116.1 mW              116.2 mW
IR drop VDD / VSS   pass                  1.10% / 1.06%
==================  ====================  ====================

Five mutants still survive (10, 16, 94, 100 and 106), with the reasons in
the specification's Verification limits section.

The project's own checks of ``make signoff`` on the final layout:

===============  =====================  =======
Clock            Latency min/mean/max   Skew
===============  =====================  =======
clk_core         271.8 / 292.7 / 320.3  48.4
clk_half         299.9 / 328.7 / 353.6  53.6
clk_qtr          330.3 / 339.5 / 353.8  23.5
===============  =====================  =======

::

    clk_core -> clk_half    327 pairs, worst skew   55.4 ps  u_clock_reset.rst_half -> u_phy_capture.sign_history[138]
    clk_half -> clk_core    140 pairs, worst skew   49.0 ps  u_peak_search.boundary[3] -> u_config_regs.queue_entry[2][3]
    clk_core -> clk_qtr    2439 pairs, worst skew   57.3 ps  u_tone_hold.pilot_ready[1] -> u_pilot_est.pilot_q[1][3]
    clk_qtr  -> clk_core    631 pairs, worst skew   54.2 ps  u_pilot_est.result_sequence[1] -> u_window_ctrl.flight_state

The floorplan check passed utilization (0.540), the outline (core and die
at 1.600), macros, pin sides, scan (24 chains of 285 to 293), layers, the
spine (33.4% of M7 tracks), taps, supplies and SLVT (8,221 of 85,222
cells, 9.6%). The PHY ports see at least 88.1 ps at SS, and the scan shift,
four-state and clock-phase simulations passed on the final netlist, each
with its fault case failing as it should.

Hand-off views
--------------

``make views`` within ``make signoff`` wrote every view in 698 s. Each
hand-off SDC reproduced the source constraints' port slacks within 0.5 ps,
and the abstract check failed on the uncut cover, as it should. Worst slack
by clock group and interface in func at SS and in shift at FF, from the
hand-off files::

    group        setup_ps endpoints    hold_ps endpoints
    clk_core          7.1     11627       19.8     11627
    clk_half          7.7      2047       23.8      2047
    clk_qtr          67.9      1161       16.3      1161

    group        setup_ps endpoints    hold_ps endpoints
    scan_clk       5357.4     21718        3.5     21718

The Liberty model at SS against the flat timing of the routed block (ps,
``flat_der`` with the 5% derates, ``flat`` and the model without)::

    interface timed   port                           check     flat_der     flat    model   diff
    phy       0/257   phy_data[4] (clk_half)         setup        -74.6    -99.1        -      -
    fft_rx    199/199 fft_rx_data[155] (clk_core)    setup        -53.8    -74.9    -74.9    0.0
                      fft_rx_data[155] (clk_core)    hold         140.1    119.5    119.5    0.0
    fft_tx    133/133 fft_tx_data[121] (clk_core)    clk_q_max    474.9    452.3    452.6    0.3
                      fft_tx_data[121] (clk_core)    clk_q_min    406.1    427.5    445.0   17.5
    eq        199/202 eq_data[146] (clk_core)        clk_q_max    486.3    463.2    463.4    0.2
                      eq_data[146] (clk_core)        clk_q_min    411.2    432.8    450.6   17.8

The PHY inputs have no arcs, since they are timed against clk_half, a clock
inside the block. Each output keeps only its latest clock-to-output, which
reads 17.5 ps late for hold at SS (8.5 ps at FF).

Second sign-off on dd706ed (route-7b)
-------------------------------------

The checkout was then moved to dd706ed, which changes only the README,
the records, the design review and ``runs/signoff.csv``. Make found every
stage up to date by its keys and ran only the parts of ``make signoff``::

    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS str_channel: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check was not applicable there, since the checkout has no copy
of the locked limits beside it. In the project's working tree the same
check passes (route-6's sign-off). The netlist simulations, the clock
report, the floorplan check, the PHY transition check and the hand-off
views passed again on the same layout.
