release-1.1: the LOOP_RESTART ECO on the release database
=========================================================

Release 1.1 is the final database of release 1.0.1 with the cones of the
patched LOOP_RESTART rule copied in (``doc/eco.rst``). The ECO stages ran at
7 threads on the build of release-1.0.1, whose stage keys are unchanged, and
the sign-off and the project's checks of the ECO ran as ``make eco-signoff``
on commit 34c9607, which is the part of ``make signoff`` that follows the
release's own parts.

Logic
-----

The patched RTL was synthesized twice with the release's script, and the two
netlists were identical. ``eco/cones.py`` compared it with the release's
synthesis::

    cones: 78830 cells before, 78722 after
    cones: 5291 endpoints restructured, 9 changed, 1 registers added, 42 gates to copy

The nine endpoints are the inputs of ``restart_count[2:0]``,
``restart_late``, ``restart_wait``, ``rst_qtr``, ``restart_pending``, and the
new ``restart_due`` with its clock. The logic stage copied the cones and
swept the old ones::

    eco: 43 cells added, 20 swept: _146170_ _146168_ _146171_ _136079_ ...
    eco: u_clock_reset.restart_due joins chain 11 after u_window_ctrl.slips_earlier\[10\]

The legalizer moved the new cells by 1.8 um at most, and no other cell.

Routing only the touched nets
-----------------------------

The first attempt routed only the 82 touched nets, with the guides of every
other net cleared. Track assignment took only those nets, and the router kept
the 428,565 um of wire in place, so the route-6 failure did not recur. Six
shorts on M2 remained after eight iterations, between new wires and
untouched ones next to the new cells::

    violation type: Short
        srcs: net:_065044_ net:eco_net_27
        bbox = (137.9470, 51.4440) - (138.0110, 51.4620) on Layer M2
    violation type: Short
        srcs: net:_035063_ inst:u_clock_reset.restart_due

The run was stopped. The untouched wires were held fixed, so the router could
not move them aside. The stage now also routes the untouched nets that have a
guide within 1 um of a changed cell, and routes the nets of any remaining
violation again, for up to three passes. The second attempt routed 1,280 nets
(82 touched, 1,198 near 51 changed cells) and was clean in one pass::

    [INFO DRT-0199]   Number of violations = 3337.
    [INFO DRT-0199]   Number of violations = 137.
    [INFO DRT-0199]   Number of violations = 46.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.
    eco_logic: pass 1, 0 routing violations

Repair
------

=================  ==============================  ================================  ========
Step               Before                          After                             Seconds
=================  ==============================  ================================  ========
logic, SS          setup +7.1 (release's flow)     setup +1.8, hold -31.2            1,865
hold, FF           setup +209.8, hold -33.9        hold -0.6, 3 buffers, 144 nets    1,932
hold, SS           setup +1.8, hold -2.9           hold +3.3, 1 buffer, 2 nets       1,757
setup, SS          setup +1.8, hold +3.3           nothing to repair                 86
hold, FF, last     setup +209.9, hold -0.6         hold +8.2, 1 buffer, 2 nets       1,494
finish and GDS     --                              164 fillers out, 90 new           221
=================  ==============================  ================================  ========

Slack is in ps, from the flow's own extraction with one corner loaded. The
hold misses were all on the new cones: at SS and FF the shift-mode path from
``u_peak_search.locked`` (clocked from the clk_half tree) to
``u_window_ctrl.restart_pending`` (from the clk_core tree), which the
release's cone had carried with hold buffers, and at SS the new scan link
from ``restart_due`` to ``u_config_regs.training[56]``. The first FF step
inserted three buffers, sized with estimated wires, and left that endpoint
0.6 ps short once they were routed, so the repair ends with a second FF step.

The setup slack of 1.8 ps at SS in the flow is on ``u_fft_rx.tone_data[39]``
to ``u_config_regs.queue_entry[0][1]``, 5.3 ps less than the release's
+7.1 ps. That path has no ECO cell. The rerouted neighbours of the new cells
are the likely cause, but the path's nets were not traced to them.

Worst setup path in the ECO's final report at SS (``eco/finish.tcl``)::

    worst slack max 1.80
    Startpoint: u_fft_rx.tone_data[39]
    Endpoint: u_config_regs.queue_entry[0][1]

Sign-off
--------

``signoff run signoff/str_channel_eco.toml --record`` (from ``make
eco-signoff``)::

    PASS  equiv        6 of 6 items passed, 317 s
    PASS  frozen       7 of 7 items passed, 513 s
    PASS  slack        36 of 36 items passed, 627 s
    PASS  gatesim      24 of 24 items passed, 1330 s
    PASS  drc          3 of 3 items passed, 2146 s
    PASS  mutants      2 of 2 items passed, 2314 s
    PASS  rtl          7 of 7 items passed, 2513 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS str_channel_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

==========================  ===============  ===============
Figure                      release-1.0.1    release-1.1
==========================  ===============  ===============
setup at SS                 +7.1 ps          +1.8 ps
hold, worst                 +1.8 ps          +1.9 ps (shift, SS)
hold, func at FF            --               +4.4 ps
cells after synthesis       78,821           78,713
registers                   --               6,880
placed cells                85,222           85,250
cell area                   11,471 um2       11,474 um2
wire length                 428,370 um       428,590 um
static IR drop VDD / VSS    1.10 / 1.06%     1.10 / 1.06%
power on the workload       116.2 mW         116.2 mW
coverage, lines / branches  --               98.8 / 98.3%
mutants, all / control      29/30, 17/20     29/30, 17/20
==========================  ===============  ===============

``signoff run signoff/str_channel_eco.toml --release`` on commit a0d589a,
which adds the recorded figures, from a checkout where the locked limits are
compared::

    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS str_channel_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The four surviving mutants are the release's (10, 94, 100 and 106), and
none lies in the changed RTL. The 30 and 20 mutants are a sample, so the
changed lines were not necessarily mutated.

The project's own checks of ``make eco-signoff`` passed on the ECO layout:
the scan shift through all 24 chains (chain 11 now 286 flops), the
four-state and clock-phase simulations with their fault cases, the clock
report, the floorplan and scan check, the PHY transition check (88.1 ps at
``phy_data[255]``) and the views (1,867 s, beside the other sign-off run)::

    clock      sinks   min_ps  mean_ps   max_ps  skew_ps
    clk_core    5428    271.9    292.6    320.7     48.8
    clk_half     879    299.9    328.6    353.3     53.3
    clk_qtr      580    330.0    338.9    352.8     22.9
    clk_core -> clk_qtr    2439 pairs, worst skew   56.8 ps
    eco: the abstract is the release's
    str_channel.func.ss.late.lib: 3352 tables, 2455 differ by more than 0.005 ps, 0 only in the release, 0 only in the ECO
      phy_data[6]          clk_core   setup_rising     rise_constraint      4.68 ps

Release-1.0.1 gave skews of 48.4, 53.6 and 23.5 ps, crossings of 57.3 ps
and insertion of 320.3, 353.6 and 353.8 ps. The timing models matched the
block's own slack within 0.01 ps at SS and FF, as in release-1.0.1. The
Liberty views moved by up to 4.7 ps at SS and 3.7 ps at FF against
release-1.0.1's, and the cause of the largest shifts was not traced.

Frozen figures
--------------

Against the release's final database, from the sign-off's frozen check:

=================  =====  =====
Figure             Value  Bound
=================  =====  =====
``cells_added``    48     90
``cells_removed``  20     20
``cells_resized``  0      40
``cells_moved``    0      0
``nets_rerouted``  1,083  2,000
=================  =====  =====

The 48 added cells are the 42 cone gates, the new register and five hold
buffers. The removed cells are the 20 swept gates. Ports, pins, pin order,
outline, placement and clock tree are unchanged but for the listed
exceptions. Of the release's 398,128 fillers, 164 gave way to new cells and
90 new ones (``ECO_FILLER_*``) fill the gaps, which the placement check does
not count.

The ECO stages took 2 hours 6 minutes at 7 threads from the release database to
GDS (synthesis 232 s, logic 1,865 s, repair 5,269 s, finish and GDS 221 s).
Each detailed route spent about 7 minutes in pin access and 8 minutes in
its first iteration over the whole die, however few nets it had.

Not run or not checked
----------------------

* ``make signoff`` was not run end to end. The release's parts were not run
  again, since their inputs and configuration are those of release-1.0.1.
* The logic stage was run by its script, with the environment that ``make
  eco-logic`` gives it, while the target was being written. The hold at SS
  step was the last that make ran itself: the target then gained the last
  FF step, and the setup and last FF steps were run with the commands that
  ``make -n eco-repair`` printed. The stamps of those two stages were
  written by hand. ``make eco-finish`` and ``make eco-signoff`` ran under
  make.
* The DRC sample was the run's own 59 of 294 windows, and whether it held
  the windows of the new cells was not established.
* The four surviving mutants and the mutant sample are as in release-1.0.1.
