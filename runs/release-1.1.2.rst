release-1.1.2: the window count kept through the block reset, laid out from an empty build folder
=================================================================================================

Run release-1.1.2 lays out the RTL of release 1.1.2, in which ``tone_hold``
keeps its count of the windows in the FFT through ``rst_n`` and the new
input ``por_n`` clears it (design review F-9 to F-15). It is one new run of
the release's flow from an empty build folder at 7 threads, not an ECO on
the release 1.1.1 database, because the change adds a port and touches five
units. The stages ran on the inputs of commit ``57ad807``, and ``make -n
finish`` on the sign-off's commit finds nothing to do.

Cause
-----

A block reset cleared the count, while the FFT, which that reset does not
reach, kept the windows that it held and returned them later. With nine old
windows coming back after the next lock's first window had started, the
count reached 0 at an old window's type 1 beat, an old symbol took the
restart mark, and the new lock's first symbol left rotated by R = 19. The
count is now cleared only by ``por_n``, which must be low whenever the FFT
is reset. A window counts from its last beat on ``fft_tx``, every type 1
beat sampled at ``fft_rx`` takes one off, in reset too, and the sequence
goes on across ``rst_n``, so returned windows keep consecutive tone slots
and pilot banks.

Stages
------

Slack is at SS, with ideal clocks at placement, the built tree from the
clock tree on, global-route parasitics at global route and extracted
parasitics after detailed routing.

=================  =======  ==============================================================
Stage              Seconds  Result
=================  =======  ==============================================================
synthesis          124      78,807 cells, 9,824 SLVT (12.5%)
global place       416
detailed place     151      -30.6 ps, TNS -0.03 ns
clock tree         574      +1.1 ps after repair
hold FF / SS       71 / 45  3,256 hold buffers at FF, 2 at SS, -3.2 ps setup after them
global route       530      544,978 um, no overflow, -95.8 ps, repaired to -9.8 ps
route hold FF/SS   66 / 63  145 hold buffers at FF, 2 at SS
detailed route     1,263    0 violations, setup +1.8 ps
ECO, setup SS      76       nothing to repair
ECO, hold FF       1,396    1,317 cells new, moved or resized, FF hold -6.4 to +6.5 ps, full reroute
ECO, hold SS       75       nothing to repair, setup -5.5 ps
ECO, threshold     106      2 threshold swaps, setup +7.1 ps
PHY hold step      64       FF hold +7.5 ps in sign-off's order, no swap
tie cell           69 + 30  no tie cell over the slew limit
finish, GDS        118, 12  54% utilization
=================  =======  ==============================================================

The first attempt of the FF hold step stopped in its global route::

    eco_hold_ff: 1317 cells new, moved or resized, 2604 nets to route again
    [ERROR GRT-0116] Global routing finished with congestion.

The same pass with the overflow allowed showed 38 edges over capacity,
35 of them on M2 and none more than 2 over, from 1,519 nets rerouted
incrementally::

    M2              323868          6647            2.05%             2 /  0 / 35
    M3              532744          9016            1.69%             0 /  1 /  2
    M4              478663          3416            0.71%             1 /  0 /  1

Such overflow is local and small, and the detailed router clears it. The
ECO's global route now lets it through (``flow/eco.tcl``), and the step
still fails on any violation that detailed routing leaves. The step then
routed with 0 violations. The PHY hold step, which the grade used alone
before, now runs in the release's finish too, and found nothing under its
3 ps margin.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` on commit ``562ac1e``, whose stage
keys are those of the run, and ``signoff run signoff/str_channel.toml
--release`` beside it on the same build::

    OPEN  sdc          19 of 21 items passed
            fail driver/func: phy_data[0], phy_data[100], phy_data[101] and 254 more: no set_driving_cell for both edges, min and max [open: tool: ...]
    SIGNOFF OPEN str_channel (not signed off): 27 passed; open: sdc; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: failed: signoff-clocks

    FAIL  sdc          19 of 21 items passed, 1020 s
    SIGNOFF FAIL str_channel (not signed off): 28 passed; failed: sdc; not applicable: frozen, antenna, rebuilt, levels, faults

The sign-off's own checks passed but for the sdc check's driver items, as
in release-1.1.1b. The worst paths::

    setup/func/SS   +7.1 ps  u_fft_rx.tone_data[36]/QN to u_config_regs.queue_entry[0][2]/D
    hold/func/FF    +7.5 ps  scan_in[19] to u_phy_capture.word_data[37]/SI
    hold/shift/SS   +4.0 ps  scan_in[8] to u_config_regs.training[37]/SI
    phy hold        +17.4 ps at SS (phy_data[3]), +10.5 ps at FF (phy_data[44])

One project script failed, the clock report, on the skew at crossing
flops::

    clk_core    5460    263.0    289.8    317.8     54.8
    clk_half     879    306.4    328.1    348.9     42.5
    clk_qtr      582    344.3    358.8    369.0     24.7
    clk_core -> clk_qtr    2449 pairs, worst skew   89.6 ps  u_clock_reset.rst_qtr -> u_pilot_est.pilot_i[3][6]
    clk_qtr  -> clk_core    631 pairs, worst skew   85.4 ps  u_pilot_est.tau[5] -> u_config_regs.queue_entry[3][5]
    clk_core to clk_qtr skew 89.6 ps over 80 ps
    clk_qtr to clk_core skew 85.4 ps over 80 ps

The same figures stood after the first ECO step (90.1 and 86.5 ps), so the
tree stage left them. It pads a core register in a crossing when it is more
than 50 ps ahead of its latest divided partner on placement parasitics, and
it padded 114 of 951 such registers. A listing of every pair over 80 ps
on the final layout gave 170: 156 from ``u_clock_reset.rst_qtr`` (278 ps)
to clk_qtr registers, and 14 from clk_qtr into 14 core registers near
277 ps (``u_config_regs.queue_entry`` bits, two toggle copies and one phase
offset bit). None of these 15 core registers was padded, and the latest
clk_qtr sinks came about 8 ps later than in release-1.1.1. A routed-database step that
pads those 15 clock pins by about 10 ps, followed by FF hold repair, has
not been run, and the miss stands in ``signoff/pending``.

Every other project script passed, and each fault case failed as it
should: scan shift over 24 chains, the four-state simulation, the
clock-phase simulation (three resets, the second by ``por_n`` alone), the
clock report's copy with instance-named nets, the floorplan check, the PHY
port check, the views with their read-back checks (models within 0.01 ps
at every timed port, ``por_n`` among them), and the bench on the RTL of
releases 1.1 and 1.1.1, which fail in their listed runs::

    block_reset    FAIL    0.1 s  BENCH FAIL block_reset: cycle 1627: first window after the block reset has sequence 0, expected 1

DRC ran on the sign-off's sample of 59 of the 294 windows, and one more
draw (``signoff run signoff/str_channel.toml --only drc --seed 11``)
passed as well. The windows outside both draws were not checked.

The abstract differs from release 1.1.1's only in the four south pins
between the PHY buses (``clk_core``, ``rst_n``, ``por_n``, ``phy_phase``),
and ``handoff/str_channel.lef`` now holds it.

==============================  ===============  ===============
Figure                          release-1.1.1b   release-1.1.2
==============================  ===============  ===============
Setup at SS                     +5.5 ps          +7.1 ps
Worst hold                      +1.1 ps          +4.0 ps
PHY input hold at FF            +8.9 ps          +10.5 ps
Skew at core to clk_qtr         70.1 ps          89.6 ps
Insertion delay, most           360.4 ps         369.0 ps
Static IR drop, VDD             1.10%            1.10%
Power on the workload           116.5 mW         116.4 mW
Cells after synthesis           78,928           78,807
Standard cell area              11,563 um2       11,555 um2
Coverage, lines / branches      99.1 / 98.6%     99.5 / 98.8%
==============================  ===============  ===============

The finish was run again on the same build after the tie step learned to
look at FF as well (commit ``c56ead4``, from grade-3). Its FF pass found no
tie cell over the limit, and the DEF, the netlist and the database came out
byte for byte as signed off, so ``make -n finish`` on that commit finds
nothing to do and the sign-off stands.
