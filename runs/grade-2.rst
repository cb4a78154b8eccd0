grade-2: the 1.2 GHz grade on the release 1.1.1 RTL, from an empty build folder
===============================================================================

Run grade-2 builds ``str_channel_1200`` with ``make GRADE=1200 finish`` in an
empty ``build/str_channel_1200`` at 7 threads, on the RTL and PHY edges of
release 1.1.1. Synthesis to the ECO steps ran on the stage inputs of commit
``29a9828``, which later commits up to ``22d76a5`` left unchanged. The first
sign-off found seven PHY hold misses at FF, and the finish was run again on
commit ``5741335`` with the new hold step. The grade is not signed off at
``--release``, for the same sdc items as the release.

Stages
------

Slack is at SS, with ideal clocks at placement, the built tree from the
clock tree on, global-route parasitics at global route and extracted
parasitics after detailed routing.

=================  =======  ==============================================================
Stage              Seconds  Result
=================  =======  ==============================================================
synthesis          163      78,872 cells
global place       585
detailed place     189      -38.7 ps, TNS -1.91 ns
clock tree         771      -102.2 ps before repair, +1.6 ps after it
hold FF / SS       90 / 64  3,278 hold buffers at FF, 8 at SS, -16.6 ps setup after them
global route       810      543,897 um, no overflow, -10.1 ps after repair
route hold FF/SS   69 / 63  95 hold buffers at FF
detailed route     1,500    0 violations
ECO, setup SS      87       setup +8.2 ps extracted, nothing to repair
ECO, hold FF       1,744    1,875 cells new, moved or resized, FF hold -15.8 to +6.4 ps, full reroute
ECO, hold SS       90       setup +0.3 ps, hold +4.1 ps, nothing to repair
ECO, threshold     87       nothing to repair
hold swap          67       FF hold -2.8 to +1.5 ps, 48 buffers to RVT, no wire moved
tie cell           79 + 29  nothing over the slew limit
finish, GDS        127, 12  55% utilization
=================  =======  ==============================================================

The grade's setup closed where grade-1 did not. The placement started
34 ps better than grade-1's on the same settings, and the routed layout had
+8.2 ps at SS, so no ECO step had setup to mend and the one full reroute,
after the FF hold step, left +0.3 ps.

PHY hold at FF
--------------

The first sign-off of the finished grade failed one item::

    FAIL  slack        35 of 36 items passed, 608 s
            fail hold/func/FF: -0.002765 ns (at least 0), phy_data[118] to u_phy_capture.word_data[118]/D; 7 of 14528 endpoints miss, by 0.005304 ns in all

The ECO steps had timed these paths at +10.5 ps. The PHY input delay counts
from ``at_mean_arrival clk_half``, which picks the register nearest the
mean clock arrival when the SDC is read. The ECO steps read the SDC before
extraction and picked ``u_correlator.training_local[126]``. Sign-off reads
it after the parasitics and picked ``u_phy_capture.word_data[93]``, whose
extracted latency is about 13 ps earlier, so the PHY arrivals came 13 ps
earlier too. Read in sign-off's order on the same database, the flow gave
-2.77 ps for ``phy_data[118]``.

The grade's finish now runs ``flow/hold_swap.tcl`` first. It times FF in
sign-off's order and swaps the first LVT or SLVT buffer on each PHY path
under 3 ps to the RVT flavour of the same footprint, in up to three rounds.
The 48 swaps took FF hold from -2.8 to +1.5 ps and moved no wire, and
setup at SS still passes on every path. The
release's steps are unchanged, because its sign-off gives +8.9 ps on the
same paths.

Sign-off
--------

``make signoff-1200 SIGNOFF_ARGS=--record`` and ``signoff run
signoff/str_channel_1200.toml --release`` on commit ``5741335``::

    PASS  slack        36 of 36 items passed, 518 s
    OPEN  sdc          19 of 21 items passed
    SIGNOFF OPEN str_channel_1200 (not signed off): 27 passed; open: sdc; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL str_channel_1200 (not signed off): 28 passed; failed: sdc; not applicable: frozen, antenna, rebuilt, levels, faults

=================================  ===========================================
Figure                             grade-2
=================================  ===========================================
Setup at SS                        +0.3 ps (``u_pilot_est.result_offset[0]``)
Hold at FF, func                   +1.5 ps (``phy_data[31]``)
Hold at SS, func                   +9.9 ps
Hold in shift                      +2.8 ps at SS, +7.9 ps at FF
Skew core / half / qtr             56.2 / 49.4 / 14.2 ps
Skew at crossings                  64.6 ps worst
Insertion delay at SS              326.4 / 347.7 / 349.4 ps at most
IR drop                            1.20% VDD, 1.15% VSS (1.25% limit)
Power on the workload              129.3 mW
SLVT share                         7.2% of 88,094 cells
Utilization                        54.9% of the release's core
=================================  ===========================================

Worst setup path at SS (func), from sign-off's report::

    Startpoint: u_pilot_est.result_offset[0] (clk_qtr)
    Endpoint: u_phase_acc.latest_seven[15] (clk_core)
                                            1.0490   data required time
                                           -1.0486   data arrival time
                                            0.0003   slack (MET)

Clock skew at SS on the final layout (``make signoff-clocks``)::

    clock      sinks   min_ps  mean_ps   max_ps  skew_ps
    clk_core    5450    270.2    288.4    326.4     56.2
    clk_half     879    298.3    328.1    347.7     49.4
    clk_qtr      582    335.2    340.7    349.4     14.2
    clk_qtr  -> clk_core    631 pairs, worst skew   64.6 ps  u_pilot_est.tau[4] -> u_config_regs.queue_entry[3][4]

Global route congestion before detailed routing::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              640783        266838           41.64%             0 /  0 /  0
    M3              848827        234046           27.57%             0 /  0 /  0
    M4              654586        136679           20.88%             0 /  0 /  0
    Total          3464839        725164           20.93%             0 /  0 /  0

Every project script passed, and each fault case failed as it should. The
abstract equals ``handoff/str_channel.lef`` in outline and every pin shape,
and the timing models are within 0.01 ps of the block's slack. The sdc
items are the driving-cell demand on the PHY ports, open under the grade's
``tool:`` rows. The DRC checked 59 of the die's 294 windows.

One more DRC draw, ``signoff run signoff/str_channel_1200.toml --only drc
--seed 11``, passed on 59 windows. The windows outside both draws were not
checked.
