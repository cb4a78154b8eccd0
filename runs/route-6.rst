route-6: closure of slack and slew on the 1.6:1 die
===================================================

Run route-6 rebuilt the block from synthesis on the die of 208.224 x
130.14 um with the fixes that route-5's sign-off asked for. It was built by
``make route`` and ``make finish`` at 7 threads from the working tree that
became commits 7815635 to 5052c5c. The ECO's setup and hold steps ran with
an earlier ``flow/eco.tcl`` (no design-rule repair in the SS hold step, no
threshold step), and the threshold step and the finish stage were then run
by hand with the scripts of 4415e59. Its sign-off figures are therefore
those of a run assembled by hand, and are not in ``runs/signoff.csv``.

Changes from route-5
--------------------

* The die keeps the core's 1.6:1 (margins of 2.16 um east and west, 1.35 um
  north and south).
* The read offset of ``read_align`` is held in four registers, one for each
  quarter of the rotate selects. In route-5 one register (merged by synthesis
  with ``u_window_ctrl.start_address``) drove 110 select pins through a
  repair buffer and held both the worst slew and the worst setup path.
  Synthesis first merged the four copies again, since ``keep`` on the output
  wires did not reach the registers, and the run was restarted with ``keep``
  on the registers themselves (78,821 cells, 20 offset flops).
* The flow SDC adds the shift mode's port budgets against ``scan_clk``, and
  hold is repaired at FF and then at SS, after the tree and at global route.
* Design-rule repair aims 15% under the slew and capacitance limits.
* Core registers in a crossing more than 50 ps ahead of their latest
  divided partner get one clock pad (150 of 945 registers).
* The ECO runs in steps, one corner a session: setup and design rules at SS,
  hold at FF, hold at SS, and a last setup step that only swaps threshold
  voltages.

Stages
------

================  ==========  =============================================
Stage             Seconds     Result
================  ==========  =============================================
synthesis         119         78,821 cells, 12.6% SLVT
global place      517
detailed place    152
clock tree        582         leaf pads on 65 leaves, crossing pads on 150
hold FF / SS      69 / 45     2,637 and 3 buffers, hold +6.0 ps
global route      503         no overflow, 539,387 um, setup -83.7 to -10.5
route hold FF/SS  55 / 52     90 and 2 buffers
detailed route    1,191       0 violations, setup +4.5 ps extracted at SS
================  ==========  =============================================

ECO steps
---------

===============  ==============================  ==============================  ========
Step             Before                          After                           Seconds
===============  ==============================  ==============================  ========
setup, SS        setup +4.5, 0 slew misses       nothing to repair               73
hold, FF         hold -3.0                       hold +2.4, 74 buffers           1,279
hold, SS         setup -9.2, hold -3.3, 9 slew   setup -5.7, hold +1.8, 0 slew   1,287
threshold, SS    setup -5.7                      setup +10.9, 1 swap             190
===============  ==============================  ==============================  ========

Routing only the nets that the hold step touched (148 nets) was tried
first. The router, in a session of its own, assigned tracks to every net
with a guide, broke the wires that it found in place and stopped::

    Error: checkConnectivity break, net phy_data[106]
    Segmentation fault

with 9,722 broken nets reported, so each hold step routes every signal net
again. That full reroute moves timing: setup at SS fell from +4.5 ps to
-9.2 ps and nine slew misses appeared between the FF and SS hold steps.
The threshold step was added for that reason, since a swap keeps every pin
and wire in place.

The first version of the threshold step wrote its database after the
session's extraction, which drops the router's patches: sign-off found
23,345 minimum-area violations on M2, five opens and nine wires missing
from the GDS. The step now applies its swaps to a fresh copy of the input
in a session of its own (``flow/eco_swap.tcl``), and sign-off then passed
routing, DRC and LVS on the same layout.

Clocks
------

From ``make signoff-clocks`` on the final layout:

===============  =====================  =======
Clock            Latency min/mean/max   Skew
===============  =====================  =======
clk_core         272.3 / 292.3 / 321.0  48.6
clk_half         301.3 / 329.1 / 351.5  50.2
clk_qtr          328.9 / 338.2 / 351.8  23.0
===============  =====================  =======

::

    clk_core -> clk_half    327 pairs, worst skew   57.1 ps  u_clock_reset.rst_half -> u_phy_capture.sign_history[138]
    clk_half -> clk_core    140 pairs, worst skew   49.7 ps  u_peak_search.boundary[6] -> u_config_regs.queue_entry[2][6]
    clk_core -> clk_qtr    2439 pairs, worst skew   56.4 ps  u_tone_hold.pilot_ready[0] -> u_pilot_est.pilot_q[1][3]
    clk_qtr  -> clk_core    631 pairs, worst skew   53.2 ps  u_pilot_est.result_sequence[1] -> u_window_ctrl.flight_state

The crossing pads took the worst crossing from 79.8 ps to 57.1 ps, and every
ECO step reported the clock figures after its change (within 1.4 ps of
each other). The skew within clk_core is set by the equalizer output
registers at the north edge (``u_eq_out.eq_data``, 272.3 ps), which hang
from the register branch at the clock pin, against the training registers
behind the configuration bank's clock gate (``u_config_regs.training``,
321.0 ps), which the branch pads take up to the core's latest branch.

Sign-off
--------

``signoff run`` on the layout with the first threshold step failed
routing, DRC, LVS, parasitics, power and IR, as above. On the layout with
the fixed step, ``signoff run --only slack,electrical,routing,drc,lvs,parasitics``
gave::

    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    fail hold/shift/FF: -0.006038 ns (at least 0), fft_rx_data[125] to u_fft_rx.port_data[125]/D; 83 of 21361 endpoints miss
    fail SS: 175 of 84557 loaded nets have no or partial parasitics (unrouted or open?): u_config_regs_queue_entry[2][8]_crossing_pad5714, ...

Setup, func hold and every slew and capacitance limit passed, so the
electrical row of the pending list failed only for being stale. The
crossing pads were named after their register bit, brackets included, and
those names do not survive the SPEF that sign-off reads, which failed the
parasitics check here and the power and IR checks in the first run. They
are named without brackets from 918fe0d on. The shift-mode hold misses at
FF are the FF hold step's +2.4 ps moved by the SS step's full reroute, so
the FF step now aims 12 ps above zero (f334088).

The project's own checks on the final layout passed: ``make
signoff-clocks``, ``signoff-floorplan`` (utilization 0.537, die and core at
1.600, SLVT 9.8%, spine 33.4% of M7 tracks), ``signoff-phy`` (88.1 ps) and
``signoff-netsim``.
