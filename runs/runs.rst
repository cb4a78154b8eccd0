Runs
====

Every flow run that decided something, in order. Slack is at the slow corner
(SS), with ideal clocks before the clock tree and extracted parasitics after
routing, and hold is the worst over the modes and corners that the run
reports. From route-5 on, the routed figures are those of the whole
sign-off run, recorded in ``runs/signoff.csv``.
Area is the standard cell area of the netlist at that stage, macros
excluded. A dash marks a figure that the stage does not produce, and n/r
one that was not recorded before the run's build was given up.

==============  ========  ===========  ==============================  ==========  ========  ========  =====  ===========  ========
Run             Commit    Stage        WNS core / half / qtr (ps)      TNS (ns)    Hold      Overflow  DRC    Cells        Area um2
==============  ========  ===========  ==============================  ==========  ========  ========  =====  ===========  ========
synth-1         8e90ab3   synthesis    --                              --          --        --        --     79,166       10,209
place-1         09a6990   detailed     -826 / -387 / +78               -474.8      -8.6      --        --     90,703       11,661
place-2         0a99e44   detailed     -18.8 / -1.7 / -42.5            -0.211      -7.2      --        --     79,674       10,900
route-1         d25d818   finish       -2.6 / +37.9 / +57.8            -0.003      -65.1     0         0      86,211       11,511
route-2         d25d818   finish       -4.5 (worst of all clocks)      -0.009      -70.2     0         --     85,851       11,470
route-3         9ffdae5   routed       +0.5 (worst of all clocks)      0.000       n/r       0         0      n/r          11,571
route-4         9ffdae5   routed       -28.2 (worst of all clocks)     n/r         n/r       0         0      n/r          n/r
route-5         49efffd   finish       -5.0 (worst of all clocks)      -0.005      -27.2     0         0      84,343       11,407
route-6         4415e59   finish       +10.9 (worst of all clocks)     0.000       -6.0      0         0      84,030       11,509
route-7         7d5ab64   finish       +7.1 (worst of all clocks)      0.000       +1.8      0         0      85,222       11,471
route-7b        dd706ed   sign-off     +7.1 (worst of all clocks)      0.000       +1.8      0         0      85,222       11,471
eco-trial-1     cdf7f80   ECO hold SS  -17.5 (worst of all clocks)     --          +10.0     --        0      --           --
release-1       3b6d523   sign-off     +7.1 (worst of all clocks)      0.000       +1.8      0         0      85,222       11,471
release-1.0.1   2d40e49   sign-off     +7.1 (worst of all clocks)      0.000       +1.8      0         0      85,222       11,471
eco-bench-1     4b8d7c5   bench        --                              --          --        --        --     --           --
release-1.1     34c9607   sign-off     +1.8 (worst of all clocks)      0.000       +1.9      0         0      85,250       11,474
eco-bench-2     1dec278   bench        --                              --          --        --        --     --           --
release-1.1b    1bce286   sign-off     +7.1 (worst of all clocks)      0.000       +1.8      0         0      85,222       11,471
release-1.1b    270c4ef   sign-off     +1.8 (worst of all clocks)      0.000       +1.9      0         0      85,250       11,474
grade-plan      0b1efc8   release@833  -66.4 / -139.3 / -217.4         -30.550     --        --        --     --           --
grade-1         b49f84a   detailed     -72.9 / +16.3 / +98.5           -3.068      -9.3      --        --     --           11,269
grade-1         b49f84a   routed       -0.26 (worst of all clocks)     -0.000      -70.6     0         0      87,128       11,752
release-1.1.1   ad24365   routed       +1.4 (worst of all clocks)      0.000       n/r       0         0      n/r          n/r
release-1.1.1   16ffe69   sign-off     +5.5 (worst of all clocks)      0.000       +1.1      0         0      86,281       11,563
release-1.1.1b  e6a7ec2   sign-off     +5.5 (worst of all clocks)      0.000       +1.1      0         0      86,281       11,563
grade-2         29a9828   routed       +8.2 (worst of all clocks)      0.000       -15.8     0         0      n/r          n/r
grade-2         5741335   sign-off     +0.3 (worst of all clocks)      0.000       +1.5      0         0      88,094       11,700
release-1.1.2   57ad807   routed       +1.8 (worst of all clocks)      0.000       -67.2     0         0      n/r          n/r
release-1.1.2   562ac1e   sign-off     +7.1 (worst of all clocks)      0.000       +4.0      0         0      86,016       11,555
grade-3         a6425ac   routed       -13.0 (worst of all clocks)     n/r         -66.1     0         0      n/r          n/r
grade-3         c56ead4   sign-off     +2.2 (worst of all clocks)      0.000       +4.0      0         0      88,216       11,723
==============  ========  ===========  ==============================  ==========  ========  ========  =====  ===========  ========

Records:

* synth-1 (cell count by unit, choice of CORR_WINDOW)
* place-1 (first placement, worst paths)
* place-2 (adders mapped per clock)
* route-1 (first routed block and GDS)
* route-2 (the whole flow on the current RTL, first whole sign-off run)
* route-3 (both modes in the flow, clock gates at the clock pin, RTL freeze)
* route-4 (the fixed outline, crossing skew missed at the tree)
* route-5 (the tree built below its branch heads, ECOs, sign-off)
* route-6 (the 1.6:1 die, offset copies, hold at both corners, ECO steps)
* route-7 (the whole sign-off from a clean checkout, and route-7b, SIGNOFF PASS on dd706ed)
* eco-trial-1 (design-rule repair in the ECO's SS hold step, on weakened drivers)
* release-1 (release 1.0: make signoff from an empty build folder, and signoff run --release)
* release-1.0.1 (new timing models, renamed nets before every extraction, tone hold read counts)
* eco-bench-1 (the LOOP_RESTART patch: bench on the patched and the released RTL)
* release-1.1 (the LOOP_RESTART ECO on the release database: cone copy, routing of the touched nets, sign-off)
* eco-bench-2 (the remaining LOOP_RESTART cases in double_restart, the lock drop after REACQUIRE)
* release-1.1b (make signoff from an empty build folder: the release and its sign-off, the ECO and its sign-off, signoff run --release on the ECO, paths without an ECO cell, DRC windows of the new cells)
* grade-plan (release 1.1 timed at 833 ps, the paths that set the grade's plan)
* grade-1 (the 1.2 GHz grade from an empty build folder, to the routed database's ECO steps; the tie cell slew)
* release-1.1.1 (the relock and lag fixes and the PHY edges laid out from an empty build folder, the tie step in the release's finish, sign-off with the sdc check's driver items open)
* release-1.1.1b (the release-1.1.1 layout signed off again with the block reset rule and its bench case)
* grade-2 (the 1.2 GHz grade on the release 1.1.1 RTL from an empty build folder, the PHY hold step in the grade's finish, sign-off with only the sdc check's driver items open)
* release-1.1.2 (the window count kept through the block reset and the power-on reset por_n laid out from an empty build folder, the ECO's incremental global route allowed to leave a few edges over, sign-off with the sdc check's driver items open and the skew at core to clk_qtr crossings missed)
* grade-3 (the 1.2 GHz grade on the release 1.1.2 RTL from an empty build folder, the tie step at FF, sign-off parts run by name with only the sdc check's driver items open)
