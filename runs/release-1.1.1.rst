release-1.1.1: the fixed RTL and PHY edges laid out from an empty build folder
==============================================================================

Run release-1.1.1 lays out the RTL of release 1.1 with the fixes F-1 to F-5
of the design review, under the constraints that give the PHY ports their
stated edges (F-6). It is one new run of the release's flow from an empty
build folder at 7 threads, not an ECO on the release 1.1 database, because
that database had to be built again as well and the new RTL adds a count
and a lock number across four units.

Synthesis to the ECO steps ran in a clone with the stage inputs of commit
``ad24365`` (``make -n route`` on that commit finds nothing to do). The make
run was stopped while the clock report after the threshold step was being
written. The step's database and its report were complete, and the step
stamp was set by hand. The finish with the tie step (commit ``473dd4a``) and
the sign-off ran on the same build.

Stages
------

Slack is at SS, with ideal clocks at placement, the built tree from the
clock tree on, global-route parasitics at global route and extracted
parasitics after detailed routing.

=================  =======  ==============================================================
Stage              Seconds  Result
=================  =======  ==============================================================
synthesis          113      78,928 cells, 9,324 SLVT (11.8%)
global place       505
detailed place     149      -82.2 ps, TNS -0.54 ns
clock tree         530      +0.6 ps after repair
hold FF / SS       75 / 47  3,206 hold buffers at FF, 8 at SS, -9.9 ps setup after them
global route       531      548,065 um, no overflow, -90.0 ps, repaired to -8.1 ps
route hold FF/SS   58 / 51  180 hold buffers at FF
detailed route     1,125    0 violations, setup +1.4 ps
ECO, setup SS      1,160    2 cells, setup +6.9 ps, 3 slew misses left
ECO, hold FF       1,356    1,147 cells new, moved or resized, FF hold -3.2 to +9.7 ps, full reroute
ECO, hold SS       1,598    4 cells, SS hold -14.0 to +10.3 ps, setup +5.4 ps, full reroute
ECO, threshold     91       nothing to repair
tie cell           88 + 729 one TIELO moved from x = 2.8 um to 201.3 um, 12 nets routed clean
finish, GDS        135, 16  54% utilization
=================  =======  ==============================================================

The three slew misses that no ECO step mended are the inputs of three
buffers driven by one TIELO (``_146365_``), 353 ps against the 320 ps limit
at SS. The tie cell sat at the west edge and its loads at the east edge.
Repair leaves tie nets alone, so the release's finish now runs the grade's
tie step (design review F-8), which moved the cell to the centre of its
loads and routed its net and its neighbours again in one pass.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` on commit ``16ffe69``, whose stage
keys are those of the run, and ``signoff run signoff/str_channel.toml
--release`` beside it on the same build::

    OPEN  sdc          19 of 21 items passed, 1089 s
            fail driver/func: phy_data[0], phy_data[100], phy_data[101] and 254 more: no set_driving_cell for both edges, min and max [open: tool: ...]
    SIGNOFF OPEN str_channel (not signed off): 27 passed; open: sdc; not applicable: frozen, antenna, rebuilt, levels, faults, record

    FAIL  sdc          19 of 21 items passed, 1037 s
    SIGNOFF FAIL str_channel (not signed off): 28 passed; failed: sdc; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed in both runs, the record check among them in the
release run. The two sdc items are the sign-off's demand for a driving cell
on each PHY port, which the stated 60 ps edge with no driver delay rules
out. They stand in ``signoff/pending`` as ``tool:`` rows, and the PHY port
check stands in for them::

    phy ports at scene default: 257 loaded, max 60.0 to 60.0 ps (stated 60), min 25.0 to 25.0 ps (stated 25)
    phy_port_transition: all 257 ports at the stated 60 ps (max) and 25 ps (min)

Every project script of ``make signoff`` passed, and each fault case failed
as it should: scan shift, the four-state and clock-phase simulations, the
clock report and its copy with instance-named nets, the floorplan check,
the PHY port check, the views with their read-back checks, and the bench on
the RTL of release 1.1. The abstract equals ``handoff/str_channel.lef`` byte
for byte, and the timing models are within 0.01 ps of the block's slack at
every timed port at SS and FF.

==========================  ==============  ==============
Figure                      release-1.1b    release-1.1.1
==========================  ==============  ==============
Setup at SS                 +7.1 ps         +5.5 ps
Hold, worst                 +1.8 ps         +1.1 ps (shift, FF)
PHY input hold at FF        +4.3 ps (1)     +8.9 ps
PHY input hold at SS        n/r             +16.0 ps
Cells after synthesis       78,821          78,928
Cell area                   11,471 um2      11,563 um2
Wire                        428,370 um      435,705 um
Skew core / half / qtr      48.8 / 53.3 /   60.4 / 57.2 /
                            22.9 ps         15.9 ps
Crossing skew, worst        56.8 ps         70.1 ps
Insertion at SS, most       320.7 / 353.3   327.4 / 356.9
                            / 352.8 ps      / 360.4 ps
IR drop VDD / VSS           1.10 / 1.06%    1.10 / 1.06%
Power on the workload       116.2 mW        116.5 mW
==========================  ==============  ==============

(1) With the driving cell of release 1.1's constraints in the arrival,
23.9 to 64.7 ps at a 3.4 fF pin. On the placed database of this run the new
constraints gave -9.2 ps at FF before any hold repair, so the flow's repair
now pads the PHY capture paths.

Report excerpts
---------------

Global route, final congestion (no overflow on any layer)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              640759        269873           42.12%             0 /  0 /  0
    M3              848827        229712           27.06%             0 /  0 /  0
    M4              654586        144846           22.13%             0 /  0 /  0
    M6              441385         58390           13.23%             0 /  0 /  0

Worst setup at SS in func, from the estimator's result to the phase
accumulator across clk_qtr to clk_core, as in release 1.1::

    Startpoint: u_pilot_est.result_offset[0] (clk_qtr)
    Endpoint: u_phase_acc.latest_seven[15] (clk_core)
                                            0.0055   slack (MET)

Worst PHY input hold at FF, through four hold buffers that the flow added
now that no driver delay is in the arrival::

    Startpoint: phy_data[238] (input port clocked by clk_half)
    Endpoint: u_phy_capture.word_data[238]
                                            0.0089   slack (MET)

Clock skew at SS on the final layout (``make signoff-clocks``)::

    clock      sinks   min_ps  mean_ps   max_ps  skew_ps
    clk_core    5450    267.0    293.2    327.4     60.4
    clk_half     879    299.7    329.7    356.9     57.2
    clk_qtr      582    344.4    351.0    360.4     15.9
    clk_qtr  -> clk_core    631 pairs, worst skew   70.1 ps  u_pilot_est.result_slip -> u_window_ctrl.flight_state

Bench
-----

``make bench-release-1.1`` runs the three runs that hold the new cases on
the RTL of release 1.1 (commit ``1f18948``)::

    half_reset     FAIL  BENCH FAIL half_reset: cycle 2479: equalizer symbol (window 29 of lock 2, tag 1, last tone beat at cycle 2388) beat 0 at cycle 2448: ...
    reacquire      FAIL  BENCH FAIL reacquire: cycle 645: lost first symbol with a LOOP_RESTART: STATUS read at cycle 613 returned RESTART_WAIT = 0 before the first symbol of lock 2 (last tone beat at cycle 596) was measured
    cadence        FAIL  BENCH FAIL cadence: cycle 8750: window 105 of lock 2 (start address 1873) starts 79 samples behind the writer, fewer than 80

Each run stops at its first failure. With the error limit raised
(``+verilator+error+limit+1000``), release 1.1 also fails the later checks
of each case: the new lock's first symbol with four old windows in the FFT
does not leave with R = 0 and the next three are rotated by more than 8
(F-1), a slip is taken in the new lock's first cycles in 4 of 16 relocks
(F-3), and LAG_ERROR is set for 4 of the 8 start addresses (F-4). On the
release's RTL all three pass, and the sum of the twelve sign-off runs went
from 10.9 s to 12.3 s.

Not run
-------

A scout run of the same flow on the RTL of release 1.1 with the new PHY
edges ran beside this one to detailed routing and its first ECO step
(setup +7.5 ps there), and was stopped once this run had caught up. No
figure above comes from it.

The DRC checked its own draw of 59 of the 294 windows. The grade
``str_channel_1200`` was not built on the new RTL and constraints. No flat
timing of four copies at a chip top was made with the new views.
