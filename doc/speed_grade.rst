Speed grade str_channel_1200
============================

``str_channel_1200`` is the 1.2 GHz grade of the release, for a PHY at
19.2 GS/s. It has the release's RTL and the same testbench. It is laid out again at 833 ps in the release's outline,
with the release's pins, macro placement, supply grid and M7 spine stripes,
so that its abstract equals the release's in outline and in every pin shape
and the grade drops into the same four placements at the chip top.

The grade uses the release's flow scripts. ``flow/grade_1200.tcl`` holds the
settings that differ, and ``flow/grade.tcl`` reads it after the release's
``setup.tcl`` and ``plan.tcl`` in every stage, so the release's own stage
inputs are unchanged. ``make signoff-1200`` builds and signs off the grade in
``build/str_channel_1200``.

Clocks and port budgets
-----------------------

Every clock is 12/11 faster than in the release. The setup uncertainty stays
3% of each period and the hold uncertainty 8 ps. Each port budget keeps its
share of its clock's period, so the neighbours see the same fraction of a
cycle as at 1.1 GHz.

===========  ========  ======  ==========  =============================================
Ports        Clock     Period  Delay       Left inside the block (setup)
===========  ========  ======  ==========  =============================================
phy_*        clk_half  1667    in 751.67   1667 - 752 - 50 = 865 ps to the input register
fft_rx_*     clk_core  833     in 375.83   833 - 376 - 25 = 432 ps to the input register
fft_tx_*     clk_core  833     out 334.58  833 - 335 - 25 = 474 ps from the output register
eq_*         clk_core  833     out 417.08  833 - 417 - 25 = 391 ps from the output register
rst_n        clk_core  833     in 412.50   396 ps to the reset register
por_n        clk_core  833     in 412.50   396 ps to the reset registers
phy_phase    clk_core  833     out 412.50  396 ps from its register
scan_in      clk_core  833     in 412.50   396 ps (functional mode)
scan_out     clk_core  833     out 412.50  396 ps (functional mode)
===========  ========  ======  ==========  =============================================

In functional mode the port registers must be clocked within 5% of their
clock's period of the domain's mean arrival, which is 41.7 ps on
``clk_core`` and 83.3 ps on ``clk_half`` (the release measured 24.1 and
22.2 ps at SS). Shift mode runs on ``scan_clk`` at 10 ns in both products,
and its budgets do not follow the functional clocks, so the grade's shift
constraints read the release's file unchanged. The hand-off writes them out
in full.

The grade's constraints keep the release's five exceptions, which are the
case analyses that set each mode (``scan_mode``, ``scan_en`` and
``scan_clk`` at 0 in functional mode, ``scan_mode`` at 1 and ``clk_core``
at 0 in shift mode). Each holds a mode pin, not a path, so its reason does
not depend on the period. The physically exclusive clock groups of the
flow's constraints, the 5% derates and the register files' 10% derates are
the release's too. The register files' model gives a minimum period of
157 ps on both clocks.

Paths of release 1.1 at 833 ps
------------------------------

The release's final layout (run release-1.1b) was timed at SS under the
grade's constraints by ``scripts/period_paths.tcl``. The worst setup slack is
-217.4 ps and 1,056 endpoints fail (total -30.6 ns).

==========  ================  =========  ==========  ==========
Clock       Unit              Endpoints  Worst (ps)  Total (ps)
==========  ================  =========  ==========  ==========
clk_core    CORDIC lanes      498        -58.6       -12,903
clk_core    u_config_regs     224        -56.2       -5,947
clk_core    u_phase_acc       30         -66.4       -797
clk_core    u_sample_buffer   7          -25.5       -69
clk_core    u_tone_hold       236        -63.6       -4,557
clk_half    u_correlator      13         -122.0      -530
clk_half    u_peak_search     5          -139.3      -406
clk_qtr     u_pilot_est       43         -217.4      -5,342
==========  ================  =========  ==========  ==========

Four classes of path set the plan.

- The estimator's complex multiplies on ``clk_qtr`` are 70 to 75 cells deep,
  three quarters of them RVT, and miss by up to 217 ps of a 3.3 ns period.
- The correlator's sums and the peak search on ``clk_half`` are 20 to 34
  cells deep, mostly RVT, and miss by up to 139 ps.
- The phase accumulator's read, add and write back through one register
  file misses by 66 ps. After the register file's 240 ps read it has 13
  cells, 8 of them RVT, and a hold buffer before the write data pin, which
  needs 50 ps of hold.
- The CORDIC stages, the tone hold's bank writes and the configuration
  queue miss by 56 to 64 ps. The CORDIC stages are already 80 to 100% SLVT.
  Their launching registers drive six loads from an SDFHx1 (101 ps from
  clock to output at SS).
- The sample buffer's read address into the register files misses by
  25.5 ps on seven endpoints. This is the one-cycle window read, and it
  gains from the threshold as the phase accumulator's path does.

The figures through the register files rest on their typical-only model
with its 10% derate.

Thresholds
----------

At SS an LVT cell has about 19% less delay than its RVT twin, and an SLVT
cell about 15% less than its LVT twin (a NAND2x1 at a mid-table point:
60.4, 49.0 and 41.8 ps). The release's synthesis mapped 77.7% of its cells
to RVT and 12.6% to SLVT, and its final layout holds 76% RVT and 9.6% SLVT,
so most of its logic can still lose a fifth of its delay without SLVT.

Synthesis therefore maps the grade's logic to LVT and SLVT only, at a
target of 765 ps (833 ps less 5% for variation and the 25 ps uncertainty,
as the release derives 840 ps from 909 ps). Registers and ties are LVT and
the clock trees SLVT, as in the release. Repair may still choose any flavour, so
hold buffers keep the slower RVT cells. The SLVT share is limited to 35% of
cells, which synthesis and the floorplan check both enforce. LVT leaks about
ten times as much as RVT at TT (543 against 58 pW for a NAND2x1), which adds
well under 1 mW to the block.

The CORDIC stages gain little from the threshold. Their launching register
is the lever: at SS with about 8 fF an SDFHx1 (LVT) takes about 101 ps from
clock to output, an SDFHx4 about 65 ps and an SDFHx4 in SLVT about 53 ps,
while SDFHx2 and SDFHx3 are no faster than SDFHx1 at such loads. Sizing the
register up gives 35 to 48 ps, and the rest of the 58 ps must come from the
tighter mapping target and from swapping their remaining LVT cells.

Hold
----

Faster cells shorten the minimum paths as well. Hold is repaired at FF and
at SS after the tree and after global routing, and again on the routed
block, with the release's margins (12 ps at FF and 4 ps at SS on the routed
block). The register files' write pins need 50 ps of hold at every corner,
and their channels keep the release's room for hold buffers. A hold buffer
in front of a write pin sits on the phase accumulator's setup path as well,
and each picosecond it adds at FF costs about 1.9 ps at SS.

The routed block's last setup step swaps thresholds, which can speed up the
hold buffers on the paths it mends. The grade times hold at FF once more
after it and repairs what it finds.

In shift mode the clock muxes pass ``scan_clk`` around the dividers, so
the divided trees arrive earlier than the core tree. The flow times both
modes in one session and repairs hold in both, and sign-off times shift
hold at SS and FF.

Tie cells
---------

Synthesis shares one tie cell between far loads, and repair leaves tie
nets alone. In the grade the TIELO that holds ``eq_index[0]`` to
``eq_index[2]`` lands at the west edge, 257 um from their output buffers,
and drives them at 362 ps against their 320 ps slew limit at SS (the
release's lands 250 um away and passes). A tie net can also pass at SS and
miss at FF, by 0.9 ps in grade-3. The finish stage moves each tie cell that
drives a pin over its slew limit at either corner to the centre of its loads
and routes its net again, before the fill.

Clock trees
-----------

The insertion limits (350 ps on ``clk_core``, 420 ps through a divider) and
the 80 ps skew limit are absolute, so the grade builds its trees to the
release's latency target of about 320 ps at SS. A crossing between
``clk_core`` and a divided clock keeps the release's skew and now has an
833 ps window, so its setup paths lose 73.5 ps as every core path does
(75.8 ps of period less 2.3 ps of uncertainty). The divided clocks arrive
about 34 ps after the core clock at SS in the release, which the
divided-to-core paths pay.

Static IR drop
--------------

Dynamic power grows with the clock. The release drew 116.2 mW on the
workload at TT, with the macros' own power and their IR budgets of 3.0 and
2.0 mW each. At 12/11 of that the grade is expected near 127 mW with
budgets of 3.273 and 2.182 mW. The release dropped 1.10% on VDD and 1.06%
on VSS, so the grade is expected near 1.20% and 1.16%, within the 2.5%
limit.
