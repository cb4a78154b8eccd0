route-1: first clock tree, routing and GDS
==========================================

The stages ``cts``, ``route`` and ``finish`` of commit d25d818 ran on the
place-2 database, whose netlist is the RTL of commit 0a99e44. The window
sequence change of d990783 is therefore not in this layout. The sign-off
figures below come from ``signoff run --only timing,layout`` on the
finished database, and the clock figures from ``scripts/clock_report.tcl``.

Clock tree
----------

The macro clock pins were taken off before the tree and hung on the
register tree afterwards, each behind its own buffer. The divider and mux
cells were kept beside the clock pin, since the tree builder had moved the
muxes into the middle of their sinks. The natural core tree came out at a
mean latency of about 343 ps. The divided sinks sit about 390 ps in,
because the divider register, its inverter, the kept BUFx4 (42 ps) and the
kept AO22x2 mux (36 ps) add about 150 ps ahead of their trees. The core root
was padded to match them, to keep the crossings within 80 ps:

========  =======================  =========  ============================
Clock     Latency min/mean/max     Skew       Insertion limit
========  =======================  =========  ============================
clk_core  371 / 386 / 409 ps       38 ps      350 ps, missed by 59 ps
clk_half  378 / 392 / 404 ps       27 ps      420 ps, met
clk_qtr   386 / 396 / 413 ps       27 ps      420 ps, met
========  =======================  =========  ============================

The worst crossing pairs are 13.9 ps (core to half), 13.6 ps (half to
core), 37.9 ps (core to qtr) and 23.9 ps (qtr to core), all within 80 ps.
The tree and hold repair ran with both corners loaded in one session, where
the divided clocks get the slow corner's latency at FF. Hold looked like
-32 ps there against -7 ps in an FF-only session, and repair added about
4,600 hold buffers for it (5,199 in all).

Routing
-------

Global routing on M2 to M7 had no overflow on any layer, 545,873 um of
wire. After repair, setup at SS was -7.8, -1.6 and -9.7 ps on the three
clocks. Detailed routing started with 17,346 violations after the first
pass and ended with none after iteration 7, with 432,438 um of wire and
809,982 vias, in 2,265 s.

Sign-off figures
----------------

==========================  ============================================
Item                        Result
==========================  ============================================
setup, func, SS             -2.6 ps, 2 of 14,450 endpoints
                            (``u_phase_acc.use_previous`` to a phase macro
                            write data pin)
setup, func, TT and FF      +159.8 and +190.6 ps
hold, func                  -8.1 ps (SS), -4.8 ps (TT), -5.2 ps (FF),
                            ``scan_in[2]`` to a lane's scan input
hold, shift                 -62.8 ps (SS) to -65.1 ps (FF), 77 to 241
                            endpoints, functional paths between the trees
                            such as ``u_pilot_est.result_load`` to
                            ``u_phase_acc.latest_load``
slew                        6,929 pins over at SS, worst 310 ns at
                            ``u_eq_out.eq_data[182]/SE``: ``scan_en`` is
                            one unbuffered net of 6,870 pins
port buffers                ``scan_clk`` meets the clock mux with no buffer
clocks, routing, antenna,   pass
placement, macros, grid,
parasitics, corners
DRC                         no violation in 62 of 308 windows of 10 um
                            (27,477 markers of the kind that stock blocks
                            show)
LVS                         pass (wires, cells, wells, ports, shorts,
                            opens)
power                       116.1 mW on the workload, 73.9 mW of it in the
                            macros (an estimate from typical views)
IR drop                     0.92% (6.5 mV), fed over every M7 pin shape,
                            not yet at the top's M8 crossings
utilization                 51.1%, 86,211 cells, 11,511 um2
==========================  ============================================

Next
----

The scan enable and the shift-mode hold misses have one cause. The flow
times with the func SDC, which holds ``scan_en`` at 0 by case analysis, so
repair sees a constant net and never buffers it, and no path of shift mode
is ever repaired. The flow must time with ``scan_en`` left free, and hold
repair must run in a session with the fast corner alone, which also avoids
the 4,600 extra hold buffers. The clk_core insertion delay needs a shorter
path ahead of the divided trees (a stronger kept buffer and mux) so that
the core tree need not be padded.
