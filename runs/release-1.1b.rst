release-1.1b: make signoff from an empty build folder
=====================================================

Release-1.1 ran only the ECO's part of ``make signoff``, on the build of
release-1.0.1. This run starts from an empty build folder. The release's
stages ran first as ``make finish`` on commit e175d26, and ``make signoff``
followed on commit 1bce286 on the same build. The release's stage keys are
the same on both commits, so ``make signoff`` started at the release's sign-off
parts and the ECO stages, which ran side by side. It was still running when
this record was written, and the state below is the state at that time.

The release's stages took 2.2 to 2.7 times as long as in release-1 and
route-7. They ran beside bench, mutant and CI runs of up to 15 more threads
on a 15-core host at 2.0 GHz, and the share of each cause was not measured.
The ECO stages, which ran beside the release's sign-off run alone, took
about as long as in release-1.1.

Release stages
--------------

================  ==========  ==========  ======================================
Stage             release-1   this run    Result
================  ==========  ==========  ======================================
synthesis         124         298
floorplan         18          31
global place      510         1,154
detailed place    143         410
clock tree        535         1,479
hold FF / SS      62 / 40     166 / 114
global route      556         1,360       setup -10.5 ps
route hold FF/SS  62 / 56     160 / 136
detailed route    1,301       2,940       0 violations
ECO, setup SS     81          188         nothing to repair
ECO, hold FF      1,408       3,338       0 routing violations, full reroute
ECO, hold SS      90          205         nothing to repair
ECO, threshold    110         285         no reroute
finish, GDS       152, 13     325, 35     setup +7.11 ps in the flow's report
================  ==========  ==========  ======================================

The stages to GDS took 3 hours 42 minutes.

Release sign-off
----------------

``signoff run signoff/str_channel.toml --record``, the first of the
release's parts::

    PASS  slack        36 of 36 items passed, 988 s
    PASS  drc          3 of 3 items passed, 2191 s
    PASS  mutants      2 of 2 items passed, 2299 s
    PASS  rtl          7 of 7 items passed, 2865 s
    SIGNOFF PASS str_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every recorded figure equals release-1.0.1's, so ``--record`` left
``runs/signoff.csv`` unchanged: setup +7.114 ps, hold +1.786 ps, 78,821
cells after synthesis, 11,471 um2 of cells, 428,370 um of wire and 116.15
mW. Every project script then passed, each with its fault case where it
has one: the scan shift through all 24 chains, the four-state and
clock-phase simulations, the clock report, the floorplan and scan check, the
PHY transition check (88.1 ps at ``phy_data[255]``) and the views (1,226 s,
models within 0.5 ps of the block at SS and FF). The figures equal
release-1.0.1's::

    clock      sinks   min_ps  mean_ps   max_ps  skew_ps
    clk_core    5427    271.8    292.7    320.3     48.4
    clk_half     879    299.9    328.7    353.6     53.6
    clk_qtr      580    330.3    339.5    353.8     23.5
    clk_core -> clk_qtr    2439 pairs, worst skew   57.3 ps
    PASS slvt         8221 of 85222 cells SLVT (9.6%)

ECO stages
----------

=============  ==============  ==========  =================================================
Step           release-1.1 s   this run s  Result
=============  ==============  ==========  =================================================
synthesis      --              360         same cone figures as release-1.1
logic          1,865           1,997       setup +1.8, hold -31.2, 1,280 nets, clean in pass 1
hold, FF       1,932           1,445       hold -33.9 to -0.6, 144 nets, clean in pass 1
hold, SS       1,757           1,156       hold -2.9 to +3.3, 2 nets
setup, SS      86              100         nothing to repair
hold, FF, last 1,494           1,178       hold -0.6 to +8.2, 2 nets, clean in pass 1
=============  ==============  ==========  =================================================

The cone comparison gave the same figures as release-1.1::

    cones: 78830 cells before, 78722 after
    cones: 5291 endpoints restructured, 9 changed, 1 registers added, 42 gates to copy

The logic step added 43 cells, swept the same 20 gates and joined
``restart_due`` to chain 11 after ``u_window_ctrl.slips_earlier[10]``. Every
figure of the logic and the four repair steps equals release-1.1's. The
finish step was running.

The setup path
--------------

``eco/trace_path.tcl`` on this run's release layout, with its own SS
extraction, gives the ECO's worst setup path (``u_fft_rx.tone_data[39]`` to
``u_config_regs.queue_entry[0][1]``) +17.3 ps, so the path lost 15.5 ps in
release-1.1. Its AND3 drives an 80 um wire (14.5 fF) to two gates at (141,
52) and (136, 52) um::

    _122564_/Y (AND3x1_ASAP7_75t_R)   15.58 fF   245.88 ps slew   141.92 ps
    _122565_/Y (AND2x2_ASAP7_75t_R)    3.63 fF    40.07 ps slew    82.96 ps

Those gates stand beside the new cells, where release-1.1's first routing
attempt left its shorts at (137.9, 51.4) um, so the path's nets are likely
among the neighbours that the ECO routes again. ``make eco-trace`` compares
both layouts once the ECO's final layout is rebuilt.

Not run
-------

The ECO's finish and its sign-off had not ended when
this record was written, so the ECO's gate-level runs with the bench of
eco-bench-2, its layout checks on this build and ``signoff run --release``
on its configuration are not part of this record.
