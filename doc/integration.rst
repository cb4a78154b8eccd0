Integration notes
=================

``str_channel`` is one flat hardened level. It is placed four times at the
chip top, once for each receive channel, and is signed off once. Each copy
takes one 1.1 GHz clock, two synchronous resets and its supplies from the top,
and connects to its channel's PHY to the south, its FFT to the east and its
equalizer to the north. Ports and registers are specified in the Interface
chapter. Every figure below names the run that produced it.

Outline and pins
----------------

The die is 208.224 x 130.14 um (1.6:1) with its long edges south and north.
The core is 203.904 x 127.44 um, set in by 2.16 um east and west and by
1.35 um (five rows) north and south. The outline is fixed.

Signal pins lie on the die edge, 0.024 um wide and 0.192 um deep, on M5 along
the north and south edges and on M4 along the east and west edges. The
positions are pin centres in release-1.1.2, from the south-west corner of the die.

=====  =====  ====  ==================================================  ===================
Edge   Layer  Pins  Ports, from the west or south end                   Centres (um)
=====  =====  ====  ==================================================  ===================
north  M5     202   ``eq_data[191]`` to ``eq_data[0]``,                 x 4.620 to 203.532
                    ``eq_index[8]`` to ``eq_index[0]``, ``eq_valid``
east   M4     133   ``fft_tx_data[0]`` to ``fft_tx_data[127]``,         y 2.796 to 62.220
                    ``fft_tx_tag[0]`` to ``fft_tx_tag[3]``,
                    ``fft_tx_valid``
east   M4     199   ``fft_rx_data[0]`` to ``fft_rx_data[191]``,         y 67.788 to 127.356
                    ``fft_rx_tag[0]`` to ``fft_rx_tag[3]``,
                    ``fft_rx_type[0]``, ``fft_rx_type[1]``,
                    ``fft_rx_valid``
south  M5     128   ``phy_data[0]`` to ``phy_data[127]``                x 4.524 to 97.452
south  M5     4     ``clk_core``, ``rst_n``, ``por_n``, ``phy_phase``   x 101.724, 103.308,
                                                                        104.892, 106.428
south  M5     129   ``phy_data[128]`` to ``phy_data[255]``,             x 110.700 to 203.676
                    ``phy_valid``
west   M4     51    ``scan_clk``, ``scan_mode``, ``scan_en``,           y 7.644 to 122.460
                    ``scan_in[0]`` to ``scan_in[23]``,
                    ``scan_out[0]`` to ``scan_out[23]``
=====  =====  ====  ==================================================  ===================

Orientation
~~~~~~~~~~~

The four copies are placed in a row, each with its PHY below it and its
equalizer above it. Only R0 and MY keep the PHY pins on the south edge and
the equalizer pins on the north edge. MY mirrors the block about its vertical
axis, so the FFT pins move from the east edge to the west edge and the scan
pins to the east edge. The FFT neighbour of an MY copy must therefore sit to
its west. The order along the north and south edges is reversed as well, with
``phy_data[0]`` at the east end. MX and R180 would put the PHY pins on the
north edge and are not allowed.

M7 spine
--------

The top owns one third of the M7 tracks over the block for its channel spine.
Counting from the first M7 track of the die (x = 0.016 um, pitch 0.064 um),
tracks 16 to 31 of every 48 are kept clear of the block's wires from the south
die edge to the north die edge. The period is 3.072 um and each opening is
1.024 um wide, the first from x = 1.008 to 2.032 um. The 68 openings hold
1,088 of the 3,254 tracks (33.4% in the floorplan check of release-1). The
block's own M7 wires, its supply straps included, run only in the other 32
tracks of each period.

In the abstract LEF the openings are free. M7 is obstructed everywhere else
except over the supply pins, where the top's V7 vias land. M1 to M6 are
obstructed over the whole die and nothing of the block lies above M7, so the
top routes freely over the block on M8 and above.

Every copy must be placed so that its openings fall on the spine. Under MY the
openings are tracks 6 to 21 of every 48, counted from the copy's westmost M7
track, so an MY copy sits 0.640 um (10 tracks) further east within the period
than an R0 copy. The die is 67.78 periods wide, and abutted copies therefore
lose the phase of the spine. Copies of one orientation are stepped by a whole
number of periods, at least 68 (208.896 um).

Power
-----

Grid and IR drop
~~~~~~~~~~~~~~~~

The supply pins ``VDD`` and ``VSS`` are the block's 67 M7 straps (33 VDD and
34 VSS), 0.544 um wide, which run over the core height from y = 1.341 to
128.799 um. One strap sits in the middle of each 32-track gap between
openings, VDD and VSS alternating, starting with VSS at x = 2.784 um, so the
straps of one net are 6.144 um apart.

The top feeds them from M8 straps that run east to west, 1.6 um wide, VDD and
VSS alternating. The sign-off IR analysis assumed these straps at the heights
below, measured from the south die edge, and fed the block only where they
cross the M7 pins. The feed points are written by ``make power-sources``.

====  ===========================  ======  ===========
Net   M8 strap centres, y (um)     Straps  Feed points
====  ===========================  ======  ===========
VDD   2.7, 13.5, ... 121.5         12      396
VSS   8.1, 18.9, ... 126.9         12      408
====  ===========================  ======  ===========

The static IR budget of 2.5% of each rail is shared between the two levels,
since their drops add. The block keeps 1.25%, measured from these feed points,
and the top must keep its own grid's drop down to the block's supply pins
within the other 1.25%. The measured drop is given in the README for the run
that it names.

Consumption
~~~~~~~~~~~

On the testbench's sustained workload, the sign-off power check of
release-1.1.2 gave 116.4 mW for one copy at 1.1 GHz, or about 466 mW for the
four. The
figure is an estimate. The nine register files are counted at 3 mW for each
128 x 64 macro and 2 mW for each 64 x 64 macro at 1.1 GHz (25 mW of the
total), the same estimates that the IR analysis uses.

Clocks
------

``clk_core`` is the only functional clock that enters the block. The block
divides it by 2 and by 4 itself (clk_half and clk_qtr), so the top brings one
1.1 GHz clock to each copy and no divided clock. ``scan_clk`` serves the
shift mode only.

Insertion delay
~~~~~~~~~~~~~~~

The table gives the late arrival of the rising edge at every register and
macro clock pin, counted from the ``clk_core`` pin, with extracted parasitics
and the 5% late derate of the functional constraints. Clock gates and the two
divider registers are not counted. Both corners are from the final layout of
release-1.1.2, in ``reports/clock_skew.ss.txt`` and ``reports/clock_skew.ff.txt``
of the hand-off views, each read with one corner's libraries alone. The
limits apply at SS.

=========  =====  =========================  =========================  ==========
Clock      Sinks  SS min / mean / max (ps)   FF min / mean / max (ps)   Limit (ps)
=========  =====  =========================  =========================  ==========
clk_core   5,460  263.0 / 289.8 / 317.8      171.1 / 183.4 / 207.5      350
clk_half   879    306.4 / 328.1 / 348.9      185.4 / 203.0 / 220.5      420
clk_qtr    582    344.3 / 358.8 / 369.0      209.9 / 222.8 / 235.7      420
=========  =====  =========================  =========================  ==========

Balancing the channels
~~~~~~~~~~~~~~~~~~~~~~

The four copies are one layout, so they are balanced when their ``clk_core``
pins see one arrival. The port budgets count from the clock arrival at a
reference register whose latency is nearest the mean of the block's
registers, its late arrival for maximum delays and its early arrival for
minimum delays. Without derates this is the mean arrival in the table below
(release-1.1.2, the midpoint of early and late), and the top balances against it.
Each ``clk_core`` pin is taken as a sink with that insertion delay, and the
registers of the FFT and the equalizer are balanced to the pin's arrival plus
that delay. The hand-off constraints name the reference register and give its
early and late arrival in their header.

=========  ===================  ===================
Clock      Mean at SS (ps)      Mean at FF (ps)
=========  ===================  ===================
clk_core   270.0                171.5
clk_half   306.5                190.1
=========  ===================  ===================

The PHY ports are timed against clk_half, which arrives 36.5 ps after
clk_core at SS and 18.6 ps after it at FF (release-1.1.2).

Port budgets
------------

A budget is a maximum delay counted from the reference arrival above. For an
input it is the time from that edge to the data at the pin, and for an output
it is the time that the neighbour needs after the pin. Every port also has a
minimum delay of 0 ps against the same arrival. In shift mode every input and
output has a budget of 3000 ps against ``scan_clk``.

====================  ========  ===========  =====================  ==========
Ports                 Clock     Budget (ps)  Driver assumed         Load
====================  ========  ===========  =====================  ==========
``phy_data``,         clk_half  in 820       none (edge given)      --
``phy_valid``
``fft_rx_*``          clk_core  in 410       BUFx4_ASAP7_75t_R      --
``fft_tx_*``          clk_core  out 365      --                     4 fF
``eq_*``              clk_core  out 455      --                     4 fF
``rst_n``, ``por_n``  clk_core  in 450       BUFx4_ASAP7_75t_R      --
``phy_phase``         clk_core  out 450      --                     4 fF
``scan_in``           clk_core  in 450       BUFx4_ASAP7_75t_R      --
``scan_out``          clk_core  out 450      --                     4 fF
``scan_en``           scan_clk  in 3000      BUFx4_ASAP7_75t_R      --
``clk_core``,         --        --           BUFx4_ASAP7_75t_R      --
``scan_clk``,
``scan_mode``
====================  ========  ===========  =====================  ==========

The 4 fF load stands for a mid-size input pin and a few microns of wire. The
PHY ports have no driving cell, so no driver delay is added to their arrival.
They take the PHY's stated edge of 60 ps for setup and its edge at FF, 25 ps,
for hold, each at both corners.

Reset
-----

``rst_n`` (block reset) and ``por_n`` (power-on reset) are active low and
synchronous to ``clk_core``. There are no asynchronous resets, so ``clk_core``
must run while either is low. The top releases them to the four copies on one
``clk_core`` edge, and the copies then leave reset on the same core cycle.
Each copy goes through these steps:

1. The AND of ``rst_n`` and ``por_n`` is registered once. While the registered value is 0, both
   dividers are held at 0, ``phy_phase`` is 0 and every domain is in reset.
2. At the first core edge after the registered value is 1, clk_half and
   clk_qtr rise together with clk_core and ``phy_phase`` becomes 1.
3. The domain resets are released 16 core cycles later, at a rising edge of
   clk_qtr. From that edge on every port accepts transfers.

``por_n`` must come from the reset that empties the channel's FFT, the
chip's power-on reset included, because it clears the block's count of the
windows that the FFT holds. ``rst_n`` resets the block alone, and the FFT
keeps and returns the windows that it holds then (Interface, Return beats).
An FFT reset without ``por_n``, or ``por_n`` low while the FFT keeps its
windows, leaves that count wrong, and the next lock's symbols then leave
rotated against the wrong symbol.

``phy_phase`` is 1 in each core cycle that begins with a rising edge of
clk_half. The PHY launches each word at the end of a core cycle in which
``phy_phase`` is 0, and the block captures it at the next rising edge of
clk_half.

Soft resets
~~~~~~~~~~~

Two register bits reset one divided domain each. They arrive as register
writes on the FFT return bus and are stretched to two cycles of the domain's
clock. Neither touches the dividers, ``phy_phase`` or the core domain, so the
clock phases and the PHY's word alignment hold through them.

==============  ====================  ==================================================
Domain          Started by            Seen at the ports
==============  ====================  ==================================================
clk_half        REACQUIRE             PHY words at the third and fourth rising edges of
                (CONTROL bit 1)       clk_half after the write are ignored, and the word
                                      at the fifth edge is word 0. The lock is lost. A
                                      window already started sends all 32 beats, and no
                                      window starts until the block locks again.
                                      Symbols already at the FFT come back and leave on
                                      the equalizer bus as usual.
clk_qtr         LOOP_RESTART          No port stops. The restart waits while a slip is
                (CONTROL bit 2)       in flight (RESTART_WAIT). A symbol being measured
                                      keeps the previous rotation, and the next one
                                      becomes the new phase reference.
==============  ====================  ==================================================

From release 1.1 software can write LOOP_RESTART at any time. A restart
that meets an earlier one, the restart after a lock or a slip in flight waits
(RESTART_WAIT) and then acts, and a write during the wait joins it, as the
Interface chapter states.

Release 1.0.1 and earlier take only some spacings. Two LOOP_RESTART writes
up to 39 core cycles apart can hold a pilot bank past its readout, so that
the new phase reference is lost and the phase accumulator's assertion fires
in simulation. A LOOP_RESTART written 2 to 29 core cycles after the last tone
beat of a lock's first symbol leaves the restart after that lock pending, and
no slip is taken until the next lock. With those releases software must
leave at least 40 core cycles between two LOOP_RESTART writes and write none
until the lock's first symbol has left on the equalizer bus.

Scan
----

Every register except the two dividers is a scan register (6,877 in
release-1, 6,878 in release 1.1, whose new register joins chain 11, and
6,912 in release 1.1.2).
They form 24 chains, each within one clock domain, with ``scan_in`` and
``scan_out`` on the west edge. ASAP7 scan registers have only an inverted
output, so the chains invert at every register, and a chain of odd length
returns its input inverted.

=====  =============  ==========================  ===============================
Mode   ``scan_mode``  ``scan_en``                 Clocks
=====  =============  ==========================  ===============================
func   0              0                           ``clk_core`` at 1.1 GHz,
                                                  ``scan_clk`` at 0
shift  1              1 during shift, timed       ``scan_clk`` up to 100 MHz in
                      against ``scan_clk``        all three domains
=====  =============  ==========================  ===============================

``scan_en`` is also the test enable of the unit clock gates. It must settle
within its 3000 ps budget at every scan register and clock gate.

===================  ========  ========  ===================
Chains               Domain    Length    Output
===================  ========  ========  ===================
0 to 2               clk_core  286       as shifted in
3 to 18              clk_core  285       inverted
19 to 21             clk_half  293       inverted
22 and 23            clk_qtr   290       as shifted in
===================  ========  ========  ===================

The chains are ordered by placement, so their order and lengths can change
from run to run. The table is that of release-1.

Hand-off views
--------------

``make views`` writes the views of the finished block into
``build/str_channel/views``. It reads the final layout and builds nothing
upstream, so ``make finish`` comes first. On any other database it makes a
trial that is not for hand-off.

=====================================  ===================================================
File                                   Contents
=====================================  ===================================================
``str_channel.gds``                    layout
``str_channel.v``                      netlist for timing and simulation, without filler
                                       and tap cells
``str_channel.lvs.v``                  netlist for the top's LVS, with the supplies and
                                       every physical cell
``str_channel.def``                    placed and routed layout
``str_channel.ss.spef``,               extracted parasitics at SS and FF
``str_channel.ff.spef``
``str_channel.MODE.CORNER.sdc``        constraints for func and shift at SS and FF, with
                                       every port delay written as a number
``str_channel.lef``                    abstract with the spine openings
``str_channel.func.CORNER.late.lib``,  timing models of the functional mode at SS and FF,
``str_channel.func.CORNER.early.lib``  for the latest and the earliest clock to output
``reports/``                           setup and hold reports for each mode and corner,
                                       the checks of the constraints against the source
                                       and of the models against flat timing, clock
                                       latency and skew at SS and FF
=====================================  ===================================================

The target checks its own output and fails on a fault. Each hand-off SDC must
stand alone and give every path group and interface the slack of the source
constraints within 0.5 ps. The abstract is checked for outline, pins, supply
pins, cover and spine, and an abstract with M7 left whole must fail that
check. The kit's extraction rules hold one process corner, so the SS and FF
SPEF carry the same parasitics.

Timing models
~~~~~~~~~~~~~

Each corner has a late and an early view of the block as one cell. The late
view gives every output its latest clock to output, and the early view its
earliest. Both give every input the same setup and hold constraints. In
OpenSTA the top reads them as the block's maximum and minimum library, so that
setup checks use the late view and hold checks the early one::

    read_liberty -corner ss -max str_channel.func.ss.late.lib
    read_liberty -corner ss -min str_channel.func.ss.early.lib

Every arc is taken from the block's flat timing with extracted parasitics and
the hand-off constraints of its corner, so the 5% OCV derates, the 10% on the
register files and the clock uncertainties are already in it. The top must not
derate the model's arcs again, and it times the block's pins with clk_core's
own uncertainty (27.27 ps for setup, 8 ps for hold). The arcs count from the
block's pins. Each driving cell of the port budgets above is replaced by the
transition that it gives at its pin, and the top adds the delay of its own
drivers. Clock to output is tabled against the load on the pin from 1 to
64 fF. An input pin's capacitance is its wire and gates inside the block.

All arcs are against the rising edge of the ``clk_core`` pin. An input's
setup and hold constraints are the ones that give the block's own slack when
the neighbour launches on a core edge, so a capture clock's larger setup
uncertainty and the block's clock reconvergence credit are part of them. The
PHY inputs, which the block captures on clk_half, are referred to the core
edge that coincides with the clk_half capture edge. The PHY launches each
word on the core edge at which clk_half rises, which is the edge at the end of
a core cycle in which ``phy_phase`` is 0, and the block captures it at the
next rising edge of clk_half. The top therefore gives these paths two core
cycles, with the hold check left on the launch edge::

    set_multicycle_path -setup 2 -from [get_ports {phy_data[*] phy_valid}]
    set_multicycle_path -hold 1 -from [get_ports {phy_data[*] phy_valid}]

Their setup constraints hold the 27.28 ps by which clk_half's setup
uncertainty exceeds clk_core's. The multicycle rests on the PHY following
``phy_phase``: a word launched on the other core edge would have one core
cycle only.

``make views`` reads both views of each corner into a top with the port
delays, loads and clock of the hand-off SDC and the multicycle above, and
compares the setup and hold slack of every timed port, rising and falling,
with the block's own under the same constraints. It fails on a missing arc
and on a difference of more than 0.5 ps either way, so a model is never more
than 0.5 ps optimistic or pessimistic at the load and transition of the
budgets. It also fails, as it must, on a copy of the late view with one arc
moved to another pin. The comparison of release-1 (``reports/model.ss.txt``
and ``reports/model.ff.txt``), in ps of slack through the model less the
block's, is the worst per interface over both checks and edges:

==========  =====  ==========  ==================  ==================
Interface   Pins   Slacks      SS (ps)             FF (ps)
                   compared    largest / least     largest / least
==========  =====  ==========  ==================  ==================
phy         257    1,028       0.00 / -0.01        0.00 / -0.01
fft_rx      199    796         +0.01 / 0.00        +0.01 / -0.01
fft_tx      133    532         0.00 / 0.00         0.00 / 0.00
eq          199    796         +0.01 / 0.00        0.00 / 0.00
rst_n       1      4           0.00 / 0.00         0.00 / 0.00
phy_phase   1      4           0.00 / 0.00         0.00 / 0.00
scan_in     24     96          0.00 / 0.00         0.00 / -0.01
scan_out    24     96          0.00 / 0.00         0.00 / 0.00
==========  =====  ==========  ==================  ==================

Each pin is compared for setup and hold, rising and falling, and no arc is
missing at either corner. The figures are the largest and the least
difference, and a positive one is optimistic.

What the views cannot hold:

* An input's constraints are single values at the transition of its budget
  (60 ps for setup and 25 ps for hold at the PHY pins, and 13.8 to 31.9 ps
  from the assumed driver at the FFT return pins at SS in release-1, with the
  block's own wire on each pin). A slower edge at the top makes the
  block's first gates slower than the arc assumes, and a PHY edge faster than
  25 ps makes hold worse than the arc assumes.
* The arcs assume the transition of the assumed driver at the ``clk_core``
  pin (13.7 to 15.2 ps at SS). The clock tree inside the block is in the arcs but
  has no clock tree path arcs of its own; its insertion delay is in the clock
  tables above.
* Loads outside 1 to 64 fF are extrapolated from the table.
* ``eq_index[2:0]`` are constant 0, and ``scan_en``, ``scan_mode`` and
  ``scan_clk`` are held in the functional mode, so these pins have no arcs.
* The views describe the functional mode only. Shift is timed with the
  netlist, the SPEF and the shift SDC.
* Any arc through the register files rests on their typical-only views and is
  an estimate.
* The views hold no scan chain description, and the DEF has no scan chain
  section. The chains are traced from the netlist.

Estimates and margins
---------------------

The register files have a typical view only, which every corner reads. They
are derated by 10% in place of the 5% used for the rest of the block, and
every timing figure through them is an estimate. The power figures of the
macros are estimates as well, in the consumption figure and in the IR
analysis.

Hold is closed to a few picoseconds at the input ports, where the minimum
budget is 0 ps. In the sign-off of release-1.1.2 the smallest hold slack is
4.0 ps from ``scan_in[8]`` in shift mode at SS. Hold on the PHY inputs is
timed with no driver delay and a 25 ps edge at SS and FF, and its smallest
slack is 10.5 ps from ``phy_data[44]`` at FF. A neighbour that
launches ahead of the
reference arrival takes its lead out of these slacks, so the top must keep
every input's earliest arrival at or after that arrival, as the minimum
budgets state. Inside the block the ECO repairs hold to 12 ps above zero at
FF and 4 ps at SS, since the reroute that follows moves it by a few
picoseconds. Flat timing at the top, with the top's own clock arrival
and derates, can read hold inside a block a few picoseconds worse than the
block alone, so the top should time hold flat at FF at least once.
