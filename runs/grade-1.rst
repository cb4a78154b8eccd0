grade-1: the 1.2 GHz grade from an empty build folder
=====================================================

Run grade-1 builds ``str_channel_1200`` with ``make GRADE=1200 route`` and
then ``make GRADE=1200 finish`` in an empty ``build/str_channel_1200`` at 7
threads. Synthesis to detailed routing ran on the grade settings of commit
``b49f84a``. Later commits changed only recipes, CI targets and the finish
stage of the grade, never a key of a finished stage (``make -n GRADE=1200``
showed nothing to do before each later stage). The run was still in the
routed database's ECO steps when this record was written, and the grade is
not signed off.

Settings
--------

The release's flow scripts with ``flow/grade_1200.tcl`` read over them: the
grade's constraints, synthesis at 765 ps, and logic mapped to LVT and SLVT
only. The outline, the macro rows, the pins, the grid, the clock tree build
and the repair margins are the release's.

Stages
------

Slack is at SS, with ideal clocks at placement, the built tree from the
clock tree on, global-route parasitics at global route and extracted
parasitics after detailed routing.

=================  =======  ==============================================================
Stage              Seconds  Result
=================  =======  ==============================================================
synthesis          320      78,576 cells, 7,591 SLVT (9.7%), 14 RVT (hand-placed clock cells)
global place       1,099    timing-driven worst slack -412 ps (release -450 ps at 909 ps)
detailed place     313      -72.9 / +16.3 / +98.5 ps (core / half / qtr), TNS -3.07 ns
clock tree         1,495    +1.4 / +23.1 / +49.9 ps after repair, TNS 0
hold FF / SS       175/107  +6.0 and +6.6 ps
global route       1,699    no overflow, 545,731 um, -59.1 ps, repaired to -15.8 ps
route hold FF/SS   152/147  +5.0 and +8.0 ps
detailed route     3,045    0 violations, setup -0.26 ps (one endpoint), 55% utilization
ECO, setup SS      2,987    2 cells, setup +3.4 ps, 3 slew misses left, full reroute
ECO, hold FF       3,752    1,891 cells new, moved or resized, FF hold -4.9 to +8.5 ps
=================  =======  ==============================================================

The clock tree repair brought the CORDIC stages from -72.9 ps to +1.4 ps,
as the plan expected, with the SLVT share at 6.5% of cells after the tree
and 7.1% after routing. The release at 909 ps gave -42.1, +1.3, -10.5 and
+6.8 ps at the same four points, so the grade follows it within a few
picoseconds at a period 76 ps shorter.

Clock figures after the FF hold step, at SS::

    clock      sinks   min_ps  mean_ps   max_ps  skew_ps
    clk_core    5428    265.8    287.0    314.7     48.9
    clk_half     879    300.2    324.8    342.1     41.9
    clk_qtr      580    339.4    347.1    354.2     14.8
    clk_core -> clk_qtr    2439 pairs, worst skew   70.2 ps

Every insertion and skew figure is within its limit (350 / 420 ps, 80 ps).

``runs/grade-1_routed.png`` is the routed block after the SS hold step
(``routed_hold_ss.odb``): the release's floorplan, with the CORDIC lanes in
the upper half, the correlator in the lower half and the nine macros in
their rows at the east edge.

Tie cell slew
-------------

The three slew misses that no ECO step mended are the loads of one TIELO
(``_145688_``), which holds ``eq_index[0]`` to ``eq_index[2]`` low from the
west edge, 257 um away. ``signoff run --only electrical`` on
``routed_setup.odb`` failed them in every mode and corner (362 ps against
320 ps at SS). Repair leaves tie nets alone. The grade's finish stage now
moves such a tie cell to its loads first (``flow/tie_move.tcl``, design
review G-13).

A trial of that step on ``routed_setup.odb`` (commit ``c2f84f3``) moved the
cell to (201.204, 128.25) um, next to its three loads, and routed its net
with 8 neighbours. The first pass stopped on an untouched pin with no
access point (DRT-1231 on the scan enable pin of
``u_phase_acc.lane_step[3][11]``), so the second pass routed that pin's net
too and ended with 0 violations::

    tie_move: pass 1 stopped on u_phase_acc.lane_step\[3\]\[11\]/SE, net net8241 routed again
    tie_move: pass 2, 0 routing violations
    tie_move: 1 tie cells moved, 10 nets routed

In that trial the step handed the router its report path unexpanded, so
the report went to a file named ``$drc_report`` (empty) and the step's own
count read nothing. The router's count was 0 (``Number of violations = 0``),
and the step now passes the path itself. The step's own check on the
result, with a new extraction at SS, found no
pin over its slew limit (``tie_find: 0 tie cells over the slew limit, 0
other pins over it``). Each pass spends most of its 14 minutes on pin
access for the whole block.

Where it stopped
----------------

The FF hold step's full reroute moved setup at SS from +3.4 to -2.8 ps, and
SS hold read -2.1 ps. The SS hold step mended hold with one cell and routed
every net again, which left SS hold at +8.2 ps and setup at SS at -7.0 ps::

    eco_hold_ss after: setup -7.0 ps, hold 8.2 ps, 3 slew and 0 capacitance violations

The threshold step, which swaps flavours for setup without routing, was
next. The last FF hold step, the tie step, the finish and the sign-off had
not run. Each full reroute of the
ECO steps takes about 50 minutes at this size.

Not checked
-----------

No sign-off, view, simulation or project script has run on a final layout
of the grade. The tie step has run only on the trial database above, not on
the ECO's final database.
