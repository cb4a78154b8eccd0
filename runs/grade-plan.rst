grade-plan: release 1.1 timed at 833 ps
=======================================

The final layout of run release-1.1b was timed at SS with its own
extraction under the grade's functional constraints, to size the work for
the 1.2 GHz grade. The run is ``scripts/period_paths.tcl`` on commit
``0b1efc8``::

    PATHS_DB=build/str_channel/final/str_channel.odb \
    PATHS_SPEF=build/str_channel/final/str_channel.clock_report.spef \
    PATHS_SDC=constraints/str_channel_1200.func.sdc PATHS_COUNT=40 \
    openroad -no_init -exit scripts/period_paths.tcl

Result
------

::

    worst setup slack -217.4 ps, total -30550.2 ps
    failing endpoints 1056
      clk_core lane                  498 endpoints, worst   -58.6 ps, total  -12902.8 ps
      clk_core u_config_regs         224 endpoints, worst   -56.2 ps, total   -5947.1 ps
      clk_core u_phase_acc            30 endpoints, worst   -66.4 ps, total    -796.7 ps
      clk_core u_sample_buffer         7 endpoints, worst   -25.5 ps, total     -68.8 ps
      clk_core u_tone_hold           236 endpoints, worst   -63.6 ps, total   -4557.2 ps
      clk_half u_correlator           13 endpoints, worst  -122.0 ps, total    -530.2 ps
      clk_half u_peak_search           5 endpoints, worst  -139.3 ps, total    -405.5 ps
      clk_qtr u_pilot_est             43 endpoints, worst  -217.4 ps, total   -5341.9 ps
    path 1: slack -217.4 ps, u_pilot_est.pilot_q[1][3]/QN -> u_pilot_est.lane[1].middle_x[12]/D (clk_qtr), cells SLVT 17 RVT 55 LVT 3
    path 18: slack -139.3 ps, u_correlator.correlation[50]/QN -> u_peak_search.word_hit/D (clk_half), cells LVT 4 RVT 20 SLVT 10
    path 44: slack -66.4 ps, u_phase_acc.bank[0].u_regfile.u_macro/rdata_out[16] -> u_phase_acc.bank[0].u_regfile.u_macro/wdata_in[31] (clk_core), cells macro 1 RVT 8 SLVT 5
    path 45: slack -63.6 ps, u_fft_rx.tone_beat[1]/QN -> u_tone_hold.pilot_bank_1[22]/D (clk_core), cells LVT 4 RVT 10
    path 47: slack -58.6 ps, lane[5].u_lane.stage_x[4][9]/QN -> lane[5].u_lane.stage_x[5][15]/D (clk_core), cells LVT 3 SLVT 20 RVT 1
    path 53: slack -55.8 ps, u_pilot_est.result_offset[1]/QN -> u_phase_acc.latest_seven[14]/D (clk_core), cells LVT 1 RVT 13 SLVT 8

The cell counts are the cells driving each path, by threshold. The
divided-clock paths and the phase accumulator's path are mostly RVT, while
the CORDIC stages are already mostly SLVT.

The path through ``u_pilot_est.result_offset[1]`` crosses from ``clk_qtr``
to ``clk_core`` and carries three hold buffers (105 ps) before its adder.
The phase accumulator's path carries one hold buffer (44.6 ps) in front of
the register file's write data pin.

What it decided
---------------

The grade's synthesis maps logic to LVT and SLVT only, and the CORDIC
stages are left to repair (``doc/speed_grade.rst``).

Not checked
-----------

The run times one corner (SS) in functional mode. Hold and shift mode were
not timed at 833 ps, since the release's hold buffers would not carry over.
