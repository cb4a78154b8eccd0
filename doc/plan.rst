Denebola-STR symbol timing recovery
===================================

Denebola-STR (level ``str_channel``) is the symbol timing recovery of one
receive channel of a 100G DMT optical access OLT. It takes 8-bit PHY samples at
17.6 GS/s, finds the symbol boundary with a training correlator, cuts each
544-sample symbol down to its 512-sample FFT window and sends the window to the
FFT neighbour. The 256 tones come back from the FFT, are held while a pilot
estimator measures the sampling drift, and leave for the equalizer rotated by
the linear phase that the drift loop predicts. When the predicted drift passes
one sample, the window slips by one sample and the rotation steps back on the
same symbol.

The block is one flat hardened level in ASAP7, clocked at 1.1 GHz, and is placed
four times at the chip top. Ports, packets and registers are specified in
the Interface chapter. This document covers function, timing, clocking, resets,
floorplan and the derivation of the main sizes.

Rates
-----

A symbol is 544 samples, a 32-sample cyclic prefix followed by a 512-sample
body. The core clock runs at one sixteenth of the sample rate, so a symbol lasts
exactly 34 core cycles, 17 clk_half cycles or 8.5 clk_qtr cycles.

============================  ==========================================
Stream                        Rate
============================  ==========================================
PHY samples                   32 per clk_half cycle (one buffer row)
Window to the FFT             16 samples per core cycle, 32 beats
Tones from the FFT            8 per core cycle, 32 beats per symbol
Tones to the equalizer        8 per core cycle, 32 beats per symbol
============================  ==========================================

Every stage therefore has two idle core cycles per symbol in steady state, and
one while the window schedule is catching up after acquisition. Configuration
beats and read responses use these cycles.

Number formats
--------------

A sample is an 8-bit two's complement number. Its sign bit (bit 7) is the only
part that the correlator uses. A tone is a pair of 12-bit two's complement
numbers, packed as ``{Q, I}`` in 24 bits. Phases are unsigned 16-bit fractions
of a full turn, so one LSB is 2^-16 turn and arithmetic on phases wraps. The
drift estimate is a signed 32-bit number in units of 2^-24 sample.

Data flow
---------

Capture and sample buffer
~~~~~~~~~~~~~~~~~~~~~~~~~

``phy_capture`` registers ``phy_data`` and ``phy_valid`` on every rising edge
of clk_half, with no enable. A word whose valid bit is 0 is neither written nor
correlated, and the stream simply pauses. Valid words are numbered in arrival
order from the last reset of the clk_half domain. Sample ``j`` of a word
(``phy_data[8j+7:8j]``) is earlier in time than sample ``j+1``.

``sample_buffer`` holds the last 128 rows of 32 samples in four banks of
128 x 64 bits. Bank ``b`` holds samples ``8b`` to ``8b+7`` of each row. The
write row pointer advances by one for every valid word, modulo 128, so the
sample address of sample ``j`` of word ``n`` is ``(32n + j) mod 4096``. The
banks are written on clk_half and read on clk_core.

Correlator and peak search
~~~~~~~~~~~~~~~~~~~~~~~~~~

The training pattern is ``W = CORR_WINDOW`` sign bits ``t[0]`` to ``t[W-1]``,
held in the TRAINING registers, with ``t[0]`` the earliest sample. The
correlation at sample address ``p`` counts the matches between the stored
pattern and the signs of the ``W`` samples that end at ``p``::

    C(p) = sum over i = 0 .. W-1 of [ sign(x[p - W + 1 + i]) == t[i] ]

The sign history of the last ``W + 31`` samples sits beside ``phy_capture``
and shifts with every valid word. The clk_half domain reset clears it, so a
sample from before that reset reads as positive. ``correlator`` computes
``C(p)`` for all 32 sample positions of each valid word. It runs only while the
block is searching (ACQ_ENABLE is 1 and the block is not locked), and its clock
is gated otherwise.

``peak_search`` finds the first word ``n`` that holds a position with
``C(p) >= ACQ_THRESHOLD``. It then takes the maximum of ``C`` over the 544
positions ``32n`` to ``32n + 543`` (17 words), the earliest position on a tie.
The boundary is ``p_max - W + 1``, the first sample of the matched pattern,
which is the first body sample of the training symbol. The block is then
locked, and the correlator stops. Clearing ACQ_ENABLE abandons a peak search
under way, and the next search starts afresh.

Window controller
~~~~~~~~~~~~~~~~~

``window_ctrl`` cuts one window for every symbol after lock. The first window
starts at the boundary, so the training symbol itself is the first window.
Window ``k+1`` starts at ``s[k+1] = s[k] + 544 + slip[k+1]`` (modulo 4096),
where ``slip`` is +1, 0 or -1.

A window is 32 consecutive beats on ``fft_tx``. Beat ``b`` of window ``k``
carries samples ``s[k] + 16b`` to ``s[k] + 16b + 15``. The read address is
formed in one core cycle from registers: the window pointer plus the window's
own slip gives the sample address ``a``, its upper bits give the group
``g = a >> 3`` and the row ``g >> 2``, and bank ``i`` reads row ``(g >> 2) + 1``
when ``i < (g mod 4)`` and row ``g >> 2`` otherwise. ``read_align`` takes the
three or four bank words as one run of 32 samples that starts at group ``g``
and keeps samples ``a mod 8`` to ``a mod 8 + 15`` of it. It does so in five
rotate stages of 16, 8, 4, 2 and 1 samples, selected by the registered
``a mod 32``. That register is held in four equal copies, each selecting one
quarter of every stage's bits, so that no select net drives more than about
60 inputs in the one-cycle read (a single register drove 110 pins through a
repair buffer in route-5 and broke the slew limit).

Window starts are scheduled in core cycles. The spacing from the start of
window ``k`` to the start of window ``k+1`` is:

* 33 cycles while catching up after lock, which lasts until the first window
  start at which the lag is below 112 samples,
* otherwise 34 cycles, or 35 when the slip accumulator reaches +16 and 33 when
  it reaches -16, after which the accumulator returns to 0.

The slip accumulator adds each window's slip at its start. While catching up it
holds only the latest window's own slip, because the catch-up itself absorbs
the earlier ones, so the window that ends the catch-up keeps its slip in the
accumulator. The lag at a window start is the number of samples written into
the buffer up to that core cycle, counted in steps of 16 by the core cycle's
position in the clk_half cycle, less the window's start address. The count is
taken in the cycle before the start, while the lock still holds, and stepped
by 16, so that a REACQUIRE which restarts the write pointer at the start does
not change it. The write pointer is only checked against the schedule: a lag
below 80 samples or above 3968 samples at a window start sets the sticky
LAG_ERROR status bit. After acquisition the first window lies about 800
samples behind the writer, so the catch-up takes about 40 windows.

The window that ends the catch-up follows one with a lag of at least 112 by 33
cycles, so its lag before its own slip lies between 96 and 112 samples. Every
later lag is that value less the accumulator after the window's slip, which
lies between -16 and +16. In steady state the lag therefore stays between 80
and 128 samples, so the reader never comes within two rows of the writer and
no macro ever reads and writes one row at once.

The tag of a window is ``{direction, slip, sequence[1:0]}``. Sequence counts
windows modulo 4 and is never reset by a lock. ``por_n`` sets it to 0 for the
next window. After a block reset by ``rst_n`` alone the next window takes the
sequence that follows the last window sent whole, since the FFT keeps and
returns that window, and returned windows then keep consecutive sequences for
the tone slots and pilot banks. Slip is 1 on the first window taken after a slip, and
direction is 0 when that window moved one sample later (``slip = +1``), 1
when it moved one sample earlier and 0 on a window without a slip.

Slip transfer
~~~~~~~~~~~~~

``pilot_est`` signals a slip decision by toggling a register in the clk_qtr
domain, together with the direction. The core domain compares the toggle with
its own copy and turns each change into a one-cycle event, which sets the
pending slip within two core cycles of the toggle. The same event sets
SLIP_IN_FLIGHT, so the estimator sees it before it can measure another symbol.
The pending slip is folded into the window's own slip register only at a
window's first beat, and that value serves all 32 beats, so a window never
slips in its middle. The core domain records that window's sequence number. The flag clears when the pilot estimator delivers its result for the
slip-tagged symbol. While the flag is set, the estimator decides no new slip.
Both the toggle and its core copy are reset only by the block reset, so a loop
restart never creates a slip.

If the slip-tagged symbol is discarded by a framing error, its result never
comes, and SLIP_IN_FLIGHT stays set until the next REACQUIRE. No further slip
is decided until then.

A slip event is dropped while the block is unlocked or while a restart of the
loop after a lock is still pending (see below), because the decision then
belongs to windows of an older boundary.

FFT return and tone hold
~~~~~~~~~~~~~~~~~~~~~~~~

``fft_rx`` registers the return bus at the east edge and decodes the beat type.
A type 1 beat opens a symbol with tone beat 0 and takes the symbol's tag. Each
following type 0 beat is the next tone beat, and the symbol is complete after
its 32nd tone beat. Beat ``b`` carries tones ``8b`` to ``8b + 7``. Tone beats of
one symbol may have gaps. A type 0 beat with no open symbol is dropped and sets
FRAME_ERROR. A type 1 beat while a symbol is open discards the open symbol
(its slot is never read and its pilots are never taken) and sets FRAME_ERROR.
Type 2 and 3 beats are register accesses (the Interface chapter).

``tone_hold`` writes tone beat ``b`` of a symbol with sequence ``q`` into row
``32q + b`` of its three banks (8 tones of 24 bits per row), so there are four
symbol slots. Each bank is read 32 times for every complete symbol, once in
each cycle of the symbol's readout, and is not read in any other cycle.
``tone_hold`` also captures the eight pilots. The pilot set (PILOT_TONES_0
and PILOT_TONES_1) is latched at each type 1 beat. Pilot ``i`` with tone index
``k[i]`` is captured from beat ``k[i] >> 3``, tone ``k[i] mod 8``, together with
its index. Captured pilots go into one of two pilot banks chosen by
``sequence[0]``, together with the tag's slip and direction bits, the sequence
and the restart mark. When the symbol is complete, the bank's ready flag is
set. The flag stays set until the clk_qtr domain acknowledges it, and a symbol
whose bank is still ready is not captured and sets PILOT_OVERRUN. With the
rates above this never happens.

The first window after every lock carries the restart mark. ``tone_hold``
counts the windows that the FFT holds: a window counts from its last beat on
``fft_tx`` and leaves the count at the edge that samples its type 1 beat at
``fft_rx``, also while the core domain is in reset. Only ``por_n`` clears the
count. A second count holds the windows that have started and not yet sent
their last beat, at most two, and the block reset clears it, because the FFT
drops a window cut short. When the lock's first window starts, the sum of both
counts, the window itself included, is the number of type 1 beats up to the
one that opens the lock's first symbol. From that beat on, the first complete
symbol with the window's sequence number marks its pilot bank. This is the
lock's first symbol, or the next symbol of the lock with the same sequence
number when a framing error has discarded it. The count has 5 bits and holds
at 0 and at 31, so it is exact for an FFT that holds up to 30 windows (about
1000 core cycles). It relies on exactly one type 1 beat for every window that
the FFT took, and an FFT that loses or adds one moves every later mark until
the next ``por_n``.

The mark also carries the lock number, a bit that toggles at every lock. Until
the estimator has delivered a result with the restart mark and the current
lock number, or the lock is lost, a restart is pending. A lost lock withdraws
its mark, so its first symbol, if it comes back later, is measured like any
other symbol. The new word 0 is captured at the fifth rising edge of clk_half
after the REACQUIRE beat and the peak search locks 20 edges after that at the
earliest, so a lock rises at least 45 cycles after the previous one was lost.
The result of a mark taken before the loss reaches the core domain within 43
cycles of its last tone beat, before the next lock, and the lock number keeps
it from ending a later restart even without that margin.

Pilot estimator and drift loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``pilot_est`` runs on clk_qtr. It takes a ready pilot bank, acknowledges it and
computes, for symbol ``m``:

1. The phase ``theta[i]`` of each pilot by the vectoring CORDIC below.
2. If the bank carries the restart mark, or this is the first bank since the
   clk_qtr domain left reset: ``theta_ref[i] = theta[i]``, ``tau = 0``,
   ``rho = 0``, ``R = 0``, and the result is delivered with ``load = 1``.
   Steps 3 to 8 are skipped.
3. If the bank is slip-tagged with ``s`` (+1 or -1): ``tau = tau - s * 2^24``.
4. ``R_prior = (tau + 2^16) >>> 17``.
5. Residual of each pilot, taken as a signed 16-bit number:
   ``r[i] = (theta[i] + k[i] * R_prior - theta_ref[i]) mod 2^16``.
6. Error: ``e = -(sum over i of k[i] * r[i])``, 32-bit signed.
7. Loop update, 32-bit two's complement with arithmetic shifts:
   ``rho = rho + (e >>> KI_SHIFT)``, then ``tau = tau + rho + (e >>> KP_SHIFT)``.
8. ``R = ((tau + 2^16) >>> 17) mod 2^16``. The result is delivered with
   ``load = 1`` when the bank is slip-tagged and ``load = 0`` otherwise.
9. Slip decision, only after step 8 and only if SLIP_IN_FLIGHT is 0: a slip of
   +1 if ``tau >= 2^24``, of -1 if ``tau <= -2^24``. The slip-tagged symbol
   itself never decides a slip, because SLIP_IN_FLIGHT clears only when its
   result is delivered. SLIP_IN_FLIGHT reaches the clk_qtr domain some cycles
   after the decision, so the estimator also holds a wait of its own from its
   decision until it takes a slip-tagged bank or a reference bank. The
   clk_qtr domain reset clears that wait.

The tone index of each pilot comes from its bank, and the loop gains are
latched when the bank is taken, so the capture and the estimate of one symbol
always use one pilot set. ``R`` is the predicted timing offset in units of
1/128 sample, which is the phase in LSBs that tone 1 must be turned by. The
result (``R``, ``load``, sequence and slip bit) reaches the core domain no later
than 40 core cycles after the symbol's last tone beat at the ``fft_rx`` port,
or 43 cycles when a loop restart holds its bank (Result time, under Sizes and
margins). DRIFT reads ``tau``.

Vectoring CORDIC, bit-exact. Input ``(I, Q)`` of 12 bits. If ``I < 0`` then
``x = -I``, ``y = -Q``, ``z = 32768``, else ``x = I``, ``y = Q``, ``z = 0``.
``x`` and ``y`` are 14-bit signed. For ``i = 0`` to 13: if ``y >= 0`` then
``x = x + (y >>> i)``, ``y = y - (x >>> i)``, ``z = z + A[i]``, otherwise
``x = x - (y >>> i)``, ``y = y + (x >>> i)``, ``z = z - A[i]``, where both
right-hand sides use the values before the step. ``theta = z mod 2^16``. The
angle table is::

    A = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1

Phase accumulator
~~~~~~~~~~~~~~~~~

``phase_acc`` keeps the phase of every tone in two pages of 32 rows across two
64 x 64 banks (bank 0 holds tones ``8b`` to ``8b+3`` of row ``b``, bank 1 tones
``8b+4`` to ``8b+7``, 16 bits each). Each symbol is read from one page and
written to the other, and the pages swap every symbol, so a bank never reads
and writes one row at once. The phase applied to tone ``k`` of symbol ``m`` is
always ``k * R_applied mod 2^16``:

* When the estimator's result for symbol ``m`` has arrived, ``R_applied``
  takes its ``R``. The phase is loaded as ``k * R`` when the result's ``load``
  is 1 or the page is not valid, and is otherwise
  ``previous + k * (R - R_applied)`` with the old ``R_applied``.
* When no result for symbol ``m`` has arrived, ``R_applied`` is kept. The phase
  is the previous one, or ``k * R_applied`` when the page is not valid.

Either way the page is valid afterwards. It is not valid after the block
reset, so the contents of the macros at power-up are never used. A result has
arrived for symbol ``m`` when one with ``m``'s sequence number reached the core
domain after the previous readout began. ``k * step`` is built by
adding ``8 * step`` from beat to beat, with lane ``j`` starting at ``j * step``.

CORDIC lanes and equalizer output
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The readout of each complete symbol starts exactly 48 core cycles after its
last tone beat at the ``fft_rx`` port. For 32 consecutive cycles ``tone_hold``
reads one row, ``phase_acc`` supplies the eight phases, and eight
``cordic_lane`` instances each rotate one tone by ``+phase``. The first beat
of a symbol leaves on ``eq`` exactly 60 core cycles after the symbol's last tone
beat at the ``fft_rx`` port, and the 32 beats are consecutive, so the
equalizer bus repeats the FFT return cadence with at least one idle cycle
between symbols. A slot is free 21 cycles before it is needed again at the
fastest cadence of 33 cycles.

Rotation CORDIC, bit-exact. Input tone ``(I, Q)`` of 12 bits and phase ``p`` of
16 bits. The quadrant ``p[15:14]`` is removed first: 0 gives ``(I, Q)``,
1 gives ``(-Q, I)``, 2 gives ``(-I, -Q)`` and 3 gives ``(Q, -I)``. ``x`` and
``y`` are 16-bit signed with two fraction bits (the value shifted left by 2)
and ``z = p[13:0]`` as a signed 16-bit number. For ``i = 0`` to 13: if
``z >= 0`` then ``x = x - (y >>> i)``, ``y = y + (x >>> i)``, ``z = z - A[i]``,
otherwise ``x = x + (y >>> i)``, ``y = y - (x >>> i)``, ``z = z + A[i]``. The
gain is corrected by ``(v * 2487 + 2^13) >>> 14`` for ``v = x`` and ``v = y``,
and the result is saturated to [-2048, 2047].

Configuration
~~~~~~~~~~~~~

Register writes and reads arrive as type 2 and 3 beats on the FFT return bus,
at most one per cycle. ``config_regs`` holds the registers and a 4-entry read
response queue. Responses leave in idle cycles of the equalizer bus, and a tone
beat always wins. A read that meets a full queue is dropped and sets
READ_DROPPED. Controls act at once. A setting that one unit uses applies at
that unit's next symbol. The Interface chapter gives the first PHY word that
each acquisition setting applies to (Registers).

Throughput
----------

In steady state the block delivers one symbol every 34 core cycles on both
buses, whatever ``CORR_WINDOW`` is. The testbench's workload run measures it
over 64 symbols and prints ``FIGURE cycles_per_symbol``.

Clocking
--------

=========  ====================  ==========  ===========  =========  ========
Clock      Source                Period      Setup unc.   Hold unc.  Mode
=========  ====================  ==========  ===========  =========  ========
clk_core   port                  909.09 ps   27.27 ps     8 ps       func
clk_half   divide by 2 on block  1818.18 ps  54.55 ps     8 ps       func
clk_qtr    divide by 4 on block  3636.36 ps  109.09 ps    8 ps       func
scan_clk   port                  10 ns       300 ps       8 ps       shift
=========  ====================  ==========  ===========  =========  ========

``clock_reset`` holds the clock structure. ``clk_core`` passes a
``clock_mux`` that selects ``scan_clk`` when ``scan_mode`` is 1, and the mux
output is the root of the core domain. Two divider registers on that root make
clk_half and clk_qtr. Each drives a ``clock_buffer``, where its generated clock
is defined, and then its own ``clock_mux``. The divider registers are the only
registers without scan.

The half divider toggles on every core edge. The quarter divider toggles on
every core edge at which the half divider rises, so every rising edge of
clk_qtr is a rising edge of clk_half and of clk_core. The three ratio clocks
are timed as synchronous in both directions, so a crossing has one core period
unless a multicycle path with a written reason and a testbench assertion gives
it more. There are no false paths between them.

A core register that a divided domain reads changes only at core edges that
are not rising edges of the reading clock. The register that feeds it loads
one cycle later when needed. Such a crossing is then sampled the same way in
zero-delay simulation, where a divided clock rises after the core registers
have taken their new values, and in the hardware, where it rises with
clk_core. This covers the domain resets, the acquisition settings and
LOOP_GAIN, the pilot ready flags and SLIP_IN_FLIGHT.

``phy_phase`` is a core register at the south pins that is 1 in each core cycle
that begins with a rising edge of clk_half. The PHY launches each 32-sample word
at the end of a core cycle in which ``phy_phase`` is 0, which is a rising edge
of clk_half.

Unit clock gates sit at the top of the correlator, the CORDIC lanes and phase
update, the pilot estimator, the configuration registers and the pilot
capture. Their test enable is ``scan_en``, and each enable is forced on while
its domain is in reset, because a synchronous reset cannot reach registers
behind a closed gate.

Resets
------

``rst_n`` and ``por_n`` are synchronous to clk_core and active low. Their AND
is registered once in ``clock_reset``, and ``por_n`` alone once more for the
count of windows in the FFT. While the registered AND is 0, both dividers are
held at 0, ``phy_phase`` is 0 and all three domain resets are asserted. At the
first core edge after it is 1, clk_half and clk_qtr rise together
and ``phy_phase`` becomes 1. All three domain resets stay asserted with every
clock running, and every domain sees them released for the first time at the
core edge 16 core cycles later, which is a rising edge of clk_qtr. From that
edge on every port accepts transfers. There are no asynchronous resets.

========================  =====================  =================================================
Reset                     Cause                  Effect
========================  =====================  =================================================
block reset               ``rst_n`` or           every register but the count of windows in the
                          ``por_n`` low          FFT, every status bit, all settings
power-on reset            ``por_n`` low          the count of windows in the FFT, with the block
                                                 reset
clk_half domain reset     REACQUIRE, or block    capture, write pointer, correlator and peak
                                                 search. The lock is lost.
clk_qtr domain reset      LOOP_RESTART, or       estimator state and pipeline. The slip toggle
                          block                  is kept.
========================  =====================  =================================================

REACQUIRE and LOOP_RESTART are pulses that the sequencer stretches to exactly
two cycles of the domain's clock. REACQUIRE acts at once. PHY words presented
while the clk_half domain is in reset are not captured, and the write pointer
restarts at row 0. The core domain sees the lock drop: a window that has
already started sends all 32 beats with its tag (its later beats may hold stale
samples), no further window starts, a pending slip that no window has taken is
cancelled and SLIP_IN_FLIGHT clears one cycle after LOCKED. With ACQ_ENABLE still 1
the search starts again. Symbols already in the FFT come back, are rotated as
usual and are followed by the new lock's windows, whose first symbol restarts
the loop.

LOOP_RESTART waits while SLIP_IN_FLIGHT is 1 and then acts. A pilot bank that
the estimator had taken but not finished gets no result, so that symbol keeps
the previous rotation. The first bank after the restart becomes the new
reference, and DRIFT reads 0 from the reset until the bank after the reference
has been measured.

A LOOP_RESTART also waits while the restart after a lock is pending. A reset
that took the lock's first bank from the estimator would leave that restart
pending for good, and every later slip would be dropped until the next lock.
It waits as well from the moment an earlier LOOP_RESTART acts until the first
result after that one has reached the core domain, because a second reset
before that result can hold a bank past its readout (Result time, below).
``clock_reset`` keeps one register for this wait, set when a restart acts and
cleared by the next result that reaches the core domain. No result of a bank
taken before the reset can come once the register is set. A LOOP_RESTART that
arrives while another waits joins it. RESTART_WAIT shows every wait, and a
restart that waited acts as if written in the first cycle in which a write
would not wait. The Interface chapter gives these cases at the ports.

The core domain is reset only by the block reset. No unit accepts a transfer
while the logic behind it is in reset: PHY words are ignored while the clk_half
domain is in reset, and the return bus is ignored while the core domain is.

``tone_hold`` counts the windows held by the FFT in a register that only
``por_n`` clears. A window counts from its last beat on ``fft_tx``, since the
FFT drops a window that a reset cuts short, and leaves the count at its type 1
beat. Windows that the block sent before a block reset and that come back after
it are therefore taken like any other and keep their place in the count. Their
symbols are rotated and measured by the estimator, which the reset has
cleared, so the first of them becomes its reference, and they leave on the
equalizer bus. The next lock's first window is armed with every window ahead of
it, so the mark goes only to its own symbol, and that symbol restarts the loop.

Floorplan
---------

::

                        north: eq_data, eq_index, eq_valid
      +-----------------------------------------------------------------------+
      |     | CORDIC lanes 7 .. 0 with output registers under the north pins  |
      |scan |                                   [phase acc x2]  [tone hold x3] | <- fft_rx
      |pins |  ================== 192-bit tone bus, east to west ============= |
      |west |  pilot_est (clk_qtr)        window_ctrl, read_align              |
      |     |  correlator (clk_half)                     [sample buffer x4]    | -> fft_tx
      |     |  phy_capture and sign history along the south edge              |
      +-----------------------------------------------------------------------+
            south: phy_data, phy_valid, clk_core, rst_n, por_n and phy_phase at centre

Samples enter at the south and tones leave at the north, so the acquisition
path fills the lower half and the tone path the upper half. Every macro has
its pins on one long edge (M4) and is turned so that the pins face the logic it
serves, with a channel of at least 6 um in front of them for hold buffers.
``fft_tx`` leaves on the lower half of the east edge and ``fft_rx`` enters on
the upper half. The scan ports are on the west edge.

The chip top reserves one third of the M7 tracks over the block for its channel
spine. The block blocks M7 in north to south stripes 16 tracks wide in every 48
tracks (a period of 3.072 um), aligned to the track grid, and keeps its own M7
signal and supply wires out of them. The grid uses M1 and M2 rails, M5 and M6
straps and M7 straps between the stripes, with the supply pins on M7.

Sizes and margins
-----------------

Outline
~~~~~~~

The block was first estimated at about 50,000 cells. At full size, with
``CORR_WINDOW`` at 128, it maps to about 79,000 cells, and that measured count
is the block's planned size. Run route-6 maps to 78,821 cells, the nine
macros included, with 6,879 registers, split by unit as below (yosys generic
gates before mapping, since ABC renames the combinational cells, and mapped
registers):

=================  =============  =========
Unit               Generic gates  Registers
=================  =============  =========
cordic lanes (8)   43,856         2,938
u_correlator       28,297         392
u_pilot_est        9,186          580
u_phase_acc        3,307          325
u_tone_hold        2,640          824
u_peak_search      2,037          62
u_config_regs      1,867          427
u_read_align       1,006          158
u_window_ctrl      639            110
u_fft_rx           459            412
u_phy_capture      420            418
u_eq_out           298            204
u_clock_reset      85             22
u_sample_buffer    61             7
=================  =============  =========

The correlator costs about 142 cells per window sample, and the lanes and the
estimator are larger than the first estimate. No window size in the range
that the architecture allows brings the block near 50,000 cells (64 gives
about 70,000 and leaves too little acquisition margin), so the window stays
at 128.

The nine macros cover 2,434 um2 by their LEF outlines (seven of 8.36 x 33.6
um and two of 8.36 x 28 um). At RTL freeze the routed block of run route-3
held 11,571 um2 of standard cells and the macros, 14,005 um2 in all, so the
core is fixed at 203.904 x 127.44 um (25,986 um2, 1.600:1, a whole number of
sites and row pairs), which those cells fill to 53.9%. The top places the
die, so the die keeps 1.6:1 as well: it adds 2.16 um east and west and
1.35 um (five rows) north and south, 208.224 x 130.14 um (27,098 um2).
``flow/plan.tcl`` holds the fixed size.

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the block's registers.

===========  ========  ======  ========  ==============================================
Ports        Clock     Period  Delay     Left inside the block (setup)
===========  ========  ======  ========  ==============================================
phy_*        clk_half  1818    in 820    1818 - 820 - 55 = 943 ps to the input register
fft_rx_*     clk_core  909     in 410    909 - 410 - 27 = 472 ps to the input register
fft_tx_*     clk_core  909     out 365   909 - 365 - 27 = 517 ps from the output register
eq_*         clk_core  909     out 455   909 - 455 - 27 = 427 ps from the output register
rst_n        clk_core  909     in 450    432 ps to the reset register
por_n        clk_core  909     in 450    432 ps to the reset registers
phy_phase    clk_core  909     out 450   432 ps from its register
scan_in      scan_clk  10000   in 3000   6700 ps
scan_out     scan_clk  10000   out 3000  6700 ps
scan_en      scan_clk  10000   in 3000   6700 ps to every scan register
===========  ========  ======  ========  ==============================================

Every port has its own register next to its pins and no gate that a register
path shares. The neighbours are modelled by a BUFx4 driver on every input but
the PHY's and a load of 4 fF on every output (a mid-size input pin and a few
microns of wire). The PHY is modelled by its edge at the block pins with no
driving cell, so no driver delay is added to the arrival. The edge is 60 ps
at the slow corner. At the load that gives 60 ps at SS from a 20 ps input
edge, the kit's RVT inverters and buffers switch at FF in 0.43 to 0.63 of
that time (0.47 to 0.73 in LVT and SLVT), so the edge at FF is taken as 0.43
x 60 = 26 ps, rounded down to 25 ps. OpenSTA sets one input transition for
setup and one for hold, not one for each corner, so setup is timed with 60 ps
and hold with 25 ps at both corners. A faster data edge is the harder case
for hold, because the first gate is faster and the registers' hold time grows
as the edge gets faster. A project script checks that every PHY port carries
exactly these two edges.

Clock latency
~~~~~~~~~~~~~

The insertion delay limits are 350 ps on clk_core and 420 ps through a
divider, and the skew limit is 80 ps within each domain and across every core to
divided crossing. Every sink of all three domains is built to one latency
target of about 320 ps at the slow corner. The divider register, its clock
buffer and its clock mux put the divided roots about 130 ps behind the core
root, so the divided trees are built that much shorter.

The three clock muxes, both dividers and the six unit clock gates are placed
together at the ``clk_core`` pin. Each gate heads its own subtree from there,
and the registers that no gate serves hang from one buffer per root beside
the mux, so no gated tree hangs below the leaves of another. The core tree
is padded at its root towards the later divided trees, but never beyond 340 ps
at its latest sink, which leaves 10 ps of the insertion limit for routing.

Result time
~~~~~~~~~~~

``phase_acc`` forms ``k * (R - R_applied)`` in the two cycles after a result
arrives, so a result serves its symbol only if it reaches the core domain at
least three cycles before the readout. With the readout 48 cycles after the
symbol's last tone beat, the latest usable result arrives at 45.

A complete bank shows ready two cycles after the symbol's last tone beat, or
three when that would fall on a rising edge of clk_qtr, so the estimator first
sees it at an edge 3 to 6 cycles after the last tone beat. The result reaches
the core domain 29 cycles after the edge that takes the bank (seven clk_qtr
cycles and the crossing), 32 to 35 cycles after the last tone beat. Symbols
complete at least 32 cycles apart and the estimator is busy for 28 of them, so
without a loop restart it is always free when a bank is first seen. The bound
of 40 given for the estimator keeps 5 cycles over this.

A loop restart holds the clk_qtr domain in reset for two rising edges of
clk_qtr. A bank that the estimator holds at either edge gets no result. A bank
first seen at either edge is taken at the first edge after the reset, at most
8 cycles late, and its result arrives at most 43 cycles after its last tone
beat. Such a late bank
keeps the estimator busy until 42 cycles after its last tone beat, while the
next bank is first seen at least 35 cycles after it and may wait up to 7
cycles. A second reset whose first edge fell at the end of the late bank would
hold the next bank for another 8 cycles and bring its result to 47, past the
limit.

A loop restart therefore waits for the first result after the previous one.
When that result arrives, the next bank has either been taken at the same
edge, so that a new reset discards it or lets it finish, or has not been seen
yet, so that a new reset delays it by at most 8 cycles from a take 3 to 6
cycles after its last tone beat. No result then arrives later than 43 cycles
after its last tone beat, 2 cycles inside the limit. The restart after a lock
does not reset the estimator and delays no bank.

Static IR drop
~~~~~~~~~~~~~~

The static IR budget is 2.5% of each rail at the power corner, with 3 mW for
each 128 x 64 macro and 2 mW for each 64 x 64 macro. The drops of the block and
the chip top add, so the budget is shared between the two levels. The block
keeps 1.25% of each rail, measured from its M7 supply pins fed where the top's
M8 straps cross them, and the top keeps the other 1.25% for its own grid down
to those pins.

Test
----

Every register except the two dividers is a scan register, and the chains
stay within one clock domain, so no chain crosses between trees and no lockup
latch is needed. There are 24 chains. Each domain gets as many chains as a
common maximum length requires, chains within a domain are balanced to one
register, and the chains are ordered by placement. ASAP7 scan registers have
only an inverted output, so each chain inverts at every stage. In shift mode
``scan_mode`` and ``scan_en`` are 1, all three clock muxes select ``scan_clk``,
and the functional outputs are timed against ``scan_clk``. The shift
constraints hold ``scan_mode`` by case analysis but time ``scan_en`` against
``scan_clk``, so that its budget is checked at every scan register and clock
gate.

The flow times both modes in one session. Its constraints
(``constraints/str_channel.flow.sdc``) read the functional file and then free
``scan_mode``, ``scan_en`` and ``scan_clk``, so that each clock mux passes a
functional clock and ``scan_clk`` as two physically exclusive clocks. Repair
then buffers the scan enable and fixes hold on shift paths between the trees,
which sign-off times in the shift mode.

Verification limits
-------------------

The testbench judges the block at its ports against this document, and counts
the reads at the pins of the tone hold banks. Two kinds of internal fault
change nothing that the ports show within the limits given here, so no run can
catch them.

The exact edge of clk_half or clk_qtr at which a crossing is first used is not
always visible. This document bounds when a result arrives (40 core cycles
after the last tone beat, 43 after a loop restart), but it does not fix the
edge at which the estimator takes a pilot bank or latches LOOP_GAIN. A phase
count that is off by one beside the pilot ready flags, or a LOOP_GAIN write
that is not held back from a rising edge of clk_qtr, moves such a crossing by
one cycle of the divided clock in simulation. The ports then show a DRIFT
value, a slip or a loop restart that meets a pilot bank one clk_qtr cycle
earlier or later, and each of these is an allowed outcome. A phase count that
is off by one in the configuration registers moves the first PHY word that an
acquisition setting applies to by one word. The Interface chapter fixes that
word, but no testbench run checks it. The macro pins show nothing beyond these
outcomes.

The lane phases ``k * R`` of a result are formed within two core cycles of its
arrival. A result arrives at least five core cycles before the readout of its
symbol (43 and 48 cycles after the last tone beat), so a multiple that is
formed one cycle late still serves its readout.

The return bus carries one register access per cycle. A LOOP_RESTART written
in the cycle after a waiting one acts therefore takes the slot of the only
STATUS read that would show that acting cycle, and no read in the same case
can tell whether the waiting restart acted one cycle earlier. The testbench
takes that acting cycle from an earlier case with the same spacing and clk_qtr
phase, in which it was shown by reads.

The testbench's FFT model holds its beats while the core domain is in reset,
apart from the case that sends type 1 beats then. The bench cannot show at
the ports whether the arming counts the windows still being sent. Under the
sequence rule the window before the lock's first never carries its sequence,
and a count one short still marks the right symbol. Only the assertion
``first_symbol_sequence`` in ``tone_hold`` catches it.
