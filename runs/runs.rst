Runs
====

Every flow run that decided something, in order. Slack is at the slow corner
(SS), with ideal clocks before the clock tree and extracted parasitics after
routing, and hold is the worst over the modes and corners that the run
reports.
Area is the standard cell area of the netlist at that stage, macros
excluded. A dash marks a figure that the stage does not produce.

=========  ========  ===========  ==============================  ==========  ========  ========  =====  ===========  ========
Run        Commit    Stage        WNS core / half / qtr (ps)      TNS (ns)    Hold      Overflow  DRC    Cells        Area um2
=========  ========  ===========  ==============================  ==========  ========  ========  =====  ===========  ========
synth-1    8e90ab3   synthesis    --                              --          --        --        --     79,166       10,209
place-1    09a6990   detailed     -826 / -387 / +78               -474.8      -8.6      --        --     90,703       11,661
place-2    0a99e44   detailed     -18.8 / -1.7 / -42.5            -0.211      -7.2      --        --     79,674       10,900
route-1    d25d818   finish       -2.6 / +37.9 / +57.8            -0.003      -65.1     0         0      86,211       11,511
route-2    d25d818   finish       -4.5 (worst of all clocks)      -0.009      -70.2     0         --     85,851       11,470
=========  ========  ===========  ==============================  ==========  ========  ========  =====  ===========  ========

Records:

* synth-1 (cell count by unit, choice of CORR_WINDOW)
* place-1 (first placement, worst paths)
