release-1.1b: make signoff from an empty build folder
=====================================================

Release-1.1 ran only the ECO's part of ``make signoff``, on the build of
release-1.0.1. This run starts from an empty build folder. The release's
stages ran first as ``make finish`` on commit e175d26, and ``make signoff``
followed on commit 1bce286 on the same build. The release's stage keys are
the same on both commits, so ``make signoff`` started at the release's sign-off
parts and the ECO stages, which ran side by side. The session ended while
the ECO's finish step ran. On the same build, ``make eco-signoff
ECO_SIGNOFF_ARGS=--record`` on commit 270c4ef (records and the trace script
changed since 1bce286) then resumed from the last repair step's stamp, ran
the finish step and the ECO's sign-off, and ``signoff run
signoff/str_channel_eco.toml --release`` followed on the same commit.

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

==============  ==============  ==========  =================================================
Step            release-1.1 s   this run s  Result
==============  ==============  ==========  =================================================
synthesis       --              360         same cone figures as release-1.1
logic           1,865           1,997       setup +1.8, hold -31.2, 1,280 nets, clean in pass 1
hold, FF        1,932           1,445       hold -33.9 to -0.6, 144 nets, clean in pass 1
hold, SS        1,757           1,156       hold -2.9 to +3.3, 2 nets
setup, SS       86              100         nothing to repair
hold, FF, last  1,494           1,178       hold -0.6 to +8.2, 2 nets, clean in pass 1
==============  ==============  ==========  =================================================

The cone comparison gave the same figures as release-1.1::

    cones: 78830 cells before, 78722 after
    cones: 5291 endpoints restructured, 9 changed, 1 registers added, 42 gates to copy

The logic step added 43 cells, swept the same 20 gates and joined
``restart_due`` to chain 11 after ``u_window_ctrl.slips_earlier[10]``. Every
figure of the logic and the four repair steps equals release-1.1's. The
finish step was running.

ECO finish and sign-off
-----------------------

The finish step took 307 s and the GDS 32 s, so the ECO stages took 1 hour
50 minutes in all. The finish restored 397,964 of the release's fillers and
dropped the 164 that new cells overlap, as in release-1.1.

``signoff run signoff/str_channel_eco.toml --record`` ran beside the ECO's
project scripts::

    PASS  gatesim      24 of 24 items passed, 1445 s
    PASS  drc          3 of 3 items passed, 1813 s
            note: the deck ran on 59 of the die's 294 windows; --seed draws others
    PASS  rtl          7 of 7 items passed, 2532 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS str_channel_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The gate-level runs are the 12 runs of the eco-bench-2 bench on the ECO's
final netlist, SS and FF. Every recorded figure equals release-1.1's, so
``runs/signoff.csv`` did not change:

=====================  ===========  ==========
Figure                 release-1.1  this run
=====================  ===========  ==========
setup, SS              +1.798 ps    +1.798 ps
hold, worst            +1.852 ps    +1.852 ps
cells added            48           48
cells removed          20           20
cells resized, moved   0, 0         0, 0
nets rerouted          1,083        1,083
cell area              11,474 um2   11,474 um2
power                  116.15 mW    116.15 mW
=====================  ===========  ==========

Every project script passed on the ECO layout, each with its fault case: the
scan shift through all 24 chains, the four-state and clock-phase
simulations, the clock report, the floorplan and scan check, the PHY
transition check (88.1 ps at ``phy_data[255]``) and the views (1,582 s). The
abstract is the release's byte for byte, and the Liberty differences are
those of release-1.1 (4.68 ps at most at SS, 3.66 ps at FF, both on
``phy_data[6]``)::

    clock      sinks   min_ps  mean_ps   max_ps  skew_ps
    clk_core    5428    271.9    292.6    320.7     48.8
    clk_half     879    299.9    328.6    353.3     53.3
    clk_qtr      580    330.0    338.9    352.8     22.9
    clk_core -> clk_qtr    2439 pairs, worst skew   56.8 ps
    PASS slvt         8230 of 85250 cells SLVT (9.7%)

``signoff run signoff/str_channel_eco.toml --release`` then ran on the same
build and commit, with the locked limits compared, in 2,703 s::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1886 s
    PASS  rtl          7 of 7 items passed, 2703 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS str_channel_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its report gives ``release: true`` and no check left unrun, and its figures
equal the recorded ones.

Paths without an ECO cell
-------------------------

``make eco-trace`` reports the ECO's worst setup path
(``u_fft_rx.tone_data[39]`` to ``u_config_regs.queue_entry[0][1]``) on both
final layouts, each with its own SS extraction. It has no ECO cell, and it
lost 15.5 ps, from +17.3 to +1.8 ps. The loss lies on two nets that the logic
step routed again as neighbours of the new cells:

====================================  =========  ========  ========  =========
Point                                 release    ECO       change    wire um
====================================  =========  ========  ========  =========
``_122564_/Y``, net ``_054727_``      141.9 ps   148.0 ps  +6.0 ps   80.7/82.0
wire to ``_122565_/B``                17.2 ps    19.6 ps   +2.4 ps
``_122565_/Y`` (input slew)           83.0 ps    85.2 ps   +2.2 ps
wire of ``net2237`` to ``_135726_``   44.8 ps    49.6 ps   +4.8 ps   127.6/129.4
``_135726_/Y`` (input slew)           51.7 ps    53.7 ps   +2.0 ps
====================================  =========  ========  ========  =========

The launch clock arrives 1.4 ps earlier and the rest of the path moves by
less than 1 ps. The wires were compared point by point in the two
databases: both nets have new routes, 1.3 and 1.8 um longer and in more segments,
so the extra delay is wire and not a changed cell.

The 4.7 ps shift of the ``phy_data[6]`` constraints has another cause. The
trace from ``phy_data[6]`` gives a path 4.2 ps shorter at SS and a setup time
0.8 ps shorter, both on the last net, ``net4658`` (22.36 fF before, 20.71
fF after, slew at the flop 139 ps and 127 ps). That wire is identical in both
databases. Of its 78 neighbours within 0.12 um on the same layer, only
``net1874`` and ``net5509`` have new routes, and ``net1874``, routed again as
a neighbour of the new cells, ran beside ``net4658`` for 33.5 um on the
release layout and runs beside it for 6.3 um now. The shift is therefore
coupling to a rerouted neighbour. The bounds of the ECO plan count such nets
as rerouted, but the plan does not bound their timing, which sign-off
judges.

DRC windows
-----------

The sign-off DRC checks 59 of the die's 21 x 14 windows. The window of each
GDS clip was found from the position of its cells. The ECO's own run drew
the same 59 windows as the release's run, so a draw depends on the seed and
the die, not on the layout. The 48 added and changed cells lie in 12
windows, and the ECO's run checked 4 of them: (12, 6), (13, 3), (14, 5) and
(16, 4), counted as (column, row) from the south-west corner.

Further draws were run as ``signoff run signoff/str_channel_eco.toml --only
drc --seed N``, each with its own output folder. A draw that held none of
the remaining cell windows was stopped once its windows were cut, and is
not counted (seeds 2, 4, 6, 10, 11 and 12). The seven draws kept all passed,
with no marker outside the rules that stock blocks break:

=====  ================================  =========
Seed   New cell windows                  Time (s)
=====  ================================  =========
1      (12, 5), (15, 5)                  1,487
3      (14, 4)                           1,662
5      (15, 6)                           1,774
7      (13, 5)                           1,648
8      (16, 5)                           1,610
9      (14, 3)                           1,722
13     (15, 4)                           1,304
=====  ================================  =========

With the run's own draw, the deck has checked all 12 windows of the new
cells and 217 distinct windows of the ECO layout. The rerouted nets reach
beyond these windows, and their wires in the other windows were checked
only where a draw held them.

Not run
-------

``make eco-bench`` was not run again after the model change of commit
fc41137, which follows this run. That commit changes only the patch's model
and model check, whose 55 checks passed on the patched copy. The patched
model writes the bench's cases in ``tests/cases/`` again byte for byte.
