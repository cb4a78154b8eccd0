route-2: the whole flow on the current RTL
==========================================

``make finish`` on commit d25d818 rebuilt the block from synthesis to GDS,
so this layout carries the window sequence fix of d990783 that route-1
lacked. The flow scripts are those of route-1. The figures come from
``signoff run --only timing,layout`` on the finished database,
``make clock-report`` and the three netlist simulations on
``final/final.v``. DRC and LVS were not run on this layout (both passed on
route-1).

========================  ==========================  ==========================
Item                      route-1                     route-2
========================  ==========================  ==========================
setup, func, SS           -2.6 ps, 2 endpoints        -4.5 ps, 5 endpoints
hold, func, FF            -5.2 ps                     -5.5 ps, 30 endpoints
hold, shift               -65.1 ps                    -70.2 ps, 222 endpoints
clk_core latency max      409 ps                      417.7 ps (limit 350)
clk_half, clk_qtr max     404, 413 ps                 400.0, 396.6 ps (limit 420)
skew in each domain       38 / 27 / 27 ps             46.7 / 24.6 / 17.9 ps
worst crossing skew       37.9 ps                     31.3 ps
clock pin slew at TT      within 60 ps                71.1 ps at the
                                                      ``phy_phase`` register
router violations         0                           0
IR drop                   0.92%                       0.92%
power                     116.1 mW                    116.1 mW
utilization               51.1%                       50.9%
four-state simulation     fail (older netlist)        pass
scan shift, clock phase   pass                        pass
========================  ==========================  ==========================

Detailed routing took 2,146 s and the clock tree 321 s. The misses are the
same as in route-1 and have the causes given there, plus one clock pin: the
``phy_phase`` register, kept beside the south pins, sits at the end of a
long clock branch whose slew is 71 ps at the typical corner.
