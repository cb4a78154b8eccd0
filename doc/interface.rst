Interface
=========

This chapter gives what is seen at the ports and in the registers of
``str_channel``. Internal timing that the ports do not show is described in
the specification.

Ports
-----

====================  ===  ====  ======  ==========  ==============================================
Port                  Dir  Bits  Edge    Clock       Function
====================  ===  ====  ======  ==========  ==============================================
``clk_core``          in   1     south   (clock)     1.1 GHz core clock from the receive PHY
``rst_n``             in   1     south   clk_core    block reset, active low, synchronous
``por_n``             in   1     south   clk_core    power-on reset, active low, synchronous
``phy_data``          in   256   south   clk_half    32 samples, sample ``j`` in bits ``8j+7:8j``
``phy_valid``         in   1     south   clk_half    ``phy_data`` holds a word
``phy_phase``         out  1     south   clk_core    1 in each core cycle that begins with a
                                                     rising edge of clk_half
``fft_tx_data``       out  128   east    clk_core    16 samples of a window, sample ``j`` in
                                                     bits ``8j+7:8j``
``fft_tx_tag``        out  4     east    clk_core    ``{direction, slip, sequence[1:0]}``
``fft_tx_valid``      out  1     east    clk_core    window beat
``fft_rx_data``       in   192   east    clk_core    8 tones ``{Q, I}``, tone ``j`` in bits
                                                     ``24j+23:24j``, or a register access
``fft_rx_tag``        in   4     east    clk_core    the window's tag, returned unchanged
``fft_rx_type``       in   2     east    clk_core    0 tone beat, 1 first tone beat, 2 register
                                                     write, 3 register read
``fft_rx_valid``      in   1     east    clk_core    beat present
``eq_data``           out  192   north   clk_core    8 rotated tones ``{Q, I}``, or a read
                                                     response
``eq_index``          out  9     north   clk_core    ``[7:0]`` first tone of the beat, ``[8]``
                                                     read response
``eq_valid``          out  1     north   clk_core    beat present
``scan_clk``          in   1     west    (clock)     100 MHz scan clock, shift mode only
``scan_mode``         in   1     west    static      1 selects ``scan_clk`` in all three domains
``scan_en``           in   1     west    scan_clk    shift enable, also the clock gates' test
                                                     enable
``scan_in``           in   24    west    scan_clk    chain inputs
``scan_out``          out  24    west    scan_clk    chain outputs
====================  ===  ====  ======  ==========  ==============================================

In functional mode ``scan_mode`` and ``scan_en`` are 0.

PHY samples
-----------

The PHY launches a word at each rising edge of clk_half, which is the end of a
core cycle in which ``phy_phase`` is 0. The block captures it at the next
rising edge of clk_half. The first word captured after the block reset is the
one captured at the edge where the domain resets are first seen released
(Resets, in the specification). Words with ``phy_valid`` at 0 are ignored. The PHY must
keep ``phy_valid`` at 1 while the block is locked, because the window schedule
counts core cycles.

Window beats
------------

A window is 32 beats on consecutive core cycles with ``fft_tx_valid`` at 1 and
one tag. A window starts five cycles before its first beat on ``fft_tx``.
LOCKED reads 1 from the start of the lock's first window, and a window whose
first beat comes up to eight cycles after a REACQUIRE beat may still belong to
the old lock. Window starts are 33, 34 or 35 cycles apart (Window controller,
in the specification), so there is at least one idle cycle between windows. The
tag's sequence field counts windows modulo 4. After ``por_n`` the first window
has sequence 0. After a block reset by ``rst_n`` alone the first window has
the sequence that follows the last window whose 32 beats all left before the
reset. ``fft_tx_data`` is 0 in idle cycles.

Return beats
------------

The FFT returns each window as 32 tone beats with the window's tag, a type 1
beat followed by 31 type 0 beats, and may leave gaps between them. Windows come
back in the order they were sent, and the FFT may hold up to 30 windows at a
time. Register accesses use the idle cycles, one per cycle at most. For both
access types the register address is ``fft_rx_data[39:32]`` and, for a write,
the data is ``fft_rx_data[31:0]``. Other bits and the tag of an access are
ignored.

The FFT takes a window once all its 32 beats have arrived. A window that a
reset cuts short is dropped by the FFT. ``rst_n`` does not reach the FFT, which
keeps every window that it has taken and returns each of them, in order, at any
time. The block keeps its count of those windows through ``rst_n``, so the type
1 beats of older windows never move the next lock's restart mark. A beat that
arrives while the core domain is in reset is dropped, and its type 1 beat still
leaves the count, because the FFT no longer holds that window. A window whose
return a reset interrupts is not sent again, and its later type 0 beats are
dropped and set FRAME_ERROR.

``por_n`` does all that ``rst_n`` does and also clears that count. It must be
low while the FFT is reset, so that the FFT holds no window of the block when
``por_n`` is first sampled high, and it must stay high while the FFT keeps its
windows.

Equalizer beats
---------------

A tone beat has ``eq_index[8] = 0`` and ``eq_index[7:0] = 8b`` for beat ``b``
of the symbol. The 32 beats of a symbol leave on consecutive cycles, the first
exactly 60 core cycles after the symbol's last tone beat at ``fft_rx``. A read
response has ``eq_index = 9'h100``, the register address in ``eq_data[39:32]``,
the data in ``eq_data[31:0]`` and zeros elsewhere. ``eq_data`` and ``eq_index``
are 0 in idle cycles.

Registers
---------

Registers are 32 bits wide and addressed by word. Unlisted addresses read as 0
and ignore writes, and their reads are answered like any other. Bits that the
table does not list read 0 and ignore writes.

=======  ==============  ======  ===============================================================
Address  Name            Access  Fields
=======  ==============  ======  ===============================================================
0x00     CONTROL         RW      ``[0]`` ACQ_ENABLE (reset 0), ``[1]`` REACQUIRE (write 1,
                                 reads 0), ``[2]`` LOOP_RESTART (write 1, reads 0)
0x01     STATUS          RO/W1C  ``[0]`` LOCKED, ``[1]`` SLIP_IN_FLIGHT, ``[2]`` RESTART_WAIT
                                 (a LOOP_RESTART waits), ``[8]`` READ_DROPPED,
                                 ``[9]`` FRAME_ERROR, ``[10]`` LAG_ERROR, ``[11]``
                                 PILOT_OVERRUN. Bits 8 to 11 are sticky and cleared by
                                 writing 1.
0x02     ACQ_THRESHOLD   RW      ``[7:0]`` match count that opens the peak search, reset
                                 ``7 * CORR_WINDOW / 8``
0x03     BOUNDARY        RO      ``[11:0]`` start address of the first window of the lock,
                                 0 while LOCKED is 0
0x04     PILOT_TONES_0   RW      tone indices of pilots 0 to 3, pilot ``i`` in
                                 ``[8i+7:8i]``, reset 0
0x05     PILOT_TONES_1   RW      tone indices of pilots 4 to 7, reset 0
0x06     LOOP_GAIN       RW      ``[4:0]`` KP_SHIFT (reset 8), ``[12:8]`` KI_SHIFT (reset 16)
0x07     DRIFT           RO      the estimator's ``tau`` (2^-24 sample)
0x08     SLIP_COUNT      RO      ``[15:0]`` windows moved later, ``[31:16]`` windows moved
                                 earlier, both wrapping
0x10+i   TRAINING_i      RW      training bits ``32i+31`` to ``32i``, for ``i`` below
                                 ``CORR_WINDOW / 32``, reset 0
=======  ==============  ======  ===============================================================

A write takes effect in the cycle after its beat, so a read in the next cycle
returns the new value. ACQ_ENABLE and TRAINING apply to the PHY words
captured after the edge that samples the write beat, and ACQ_THRESHOLD to
those captured from the third core edge before that edge on. These settings
matter only while the block is not locked. The pilot set is latched by the tone capture at each first
tone beat, and LOOP_GAIN by the estimator when it takes a symbol.

Where requests meet
-------------------

==================================================  ============================================
Case                                                Outcome
==================================================  ============================================
Tone beat and read response for one equalizer       The tone beat leaves. The response waits in
cycle                                               the queue for the next idle cycle. A
                                                    response leaves four cycles after its read
                                                    beat, or in the first idle cycle after that,
                                                    in the order of the reads.
Read beat with four responses waiting               The read is dropped and READ_DROPPED is
                                                    set.
Hardware set and software clear of a sticky bit     The bit stays set.
in one cycle
Write and read of one register in consecutive       The read returns the written value.
cycles
Read and write of one SRAM row at once              Never happens. Sample buffer reads trail the
                                                    writer by at least 80 samples, tone slots
                                                    are free 21 cycles before reuse, and phase
                                                    pages alternate.
Slip decision and window start in one cycle         The pending slip is set in that cycle and
                                                    taken by the next window. A window's slip is
                                                    fixed at its first beat.
Slip decision while unlocked or while a loop        The decision is dropped.
restart after a lock is pending
REACQUIRE with a slip pending                       The pending slip is cancelled and
                                                    SLIP_IN_FLIGHT clears one cycle after
                                                    LOCKED. A window already started sends all
                                                    32 beats.
LOOP_RESTART with a slip in flight                  The restart waits (RESTART_WAIT) until the
                                                    tagged symbol has been measured.
LOOP_RESTART while the restart after a lock is      The restart waits (RESTART_WAIT) until the
pending                                             lock's first symbol has been measured.
LOOP_RESTART after another LOOP_RESTART has acted   The restart waits (RESTART_WAIT) until the
                                                    first symbol after the other has been
                                                    measured. A write up to 38 cycles after
                                                    the other acted always waits. With no
                                                    symbol coming back the wait lasts until one
                                                    has been measured.
LOOP_RESTART while another waits                    It joins the waiting restart and has no
                                                    effect of its own. So does a write in the
                                                    cycle in which the waiting restart acts.
REACQUIRE and LOOP_RESTART in one write             Both act. A wait for a slip in flight or
                                                    for the restart after the old lock ends
                                                    when the lock drops. A wait for an earlier
                                                    LOOP_RESTART does not.
Register access during the block reset              Ignored. An access in the cycle that ends at
                                                    the edge where the domain resets are first
                                                    seen released is answered.
Window beats at a block reset                       ``fft_tx`` carries beats up to the cycle
                                                    that ends at the second core edge after the
                                                    edge that first samples ``rst_n`` or
                                                    ``por_n`` low. A window whose 32nd beat is
                                                    among them is whole, and the FFT drops a
                                                    shorter one.
Tone beat during the block reset                    Dropped. A type 1 beat sampled at any core
                                                    edge leaves the count of windows in the FFT.
PHY word during a clk_half domain reset             Ignored.
REACQUIRE and the PHY words around it               The clk_half domain is in reset at the third
                                                    and fourth rising edges of clk_half after
                                                    the REACQUIRE beat, counted from the edge
                                                    that samples the beat. The word captured at
                                                    the fifth edge is word 0. A REACQUIRE during
                                                    that reset starts the count again from its
                                                    own beat, so word 0 is then captured at the
                                                    fifth edge counted from the later beat.
Type 0 beat with no open symbol                     Dropped, FRAME_ERROR set.
Type 1 beat while a symbol is open                  The open symbol is discarded, the new one
                                                    opens, FRAME_ERROR set.
Pilot bank still ready when its next symbol         The symbol's pilots are not captured,
completes                                           PILOT_OVERRUN set.
==================================================  ============================================

A LOOP_RESTART acts as if written two cycles before the first STATUS read that
returns RESTART_WAIT = 0, counting reads from two cycles after its write, which
is the first read that shows its wait. A restart that does not wait thus acts
in the cycle of its write, and one that waited acts in the first cycle in
which a write would not wait.

A symbol has been measured once its result has reached the core domain, at
most 43 cycles after its last tone beat. The lock's first symbol is the symbol
of the lock's first window, or the next symbol of that lock with the same
sequence number if a framing error discards it. Its restart is pending for a
write from five cycles before the first beat of that window on ``fft_tx``. A
lock's first symbol that comes back after its lock was lost carries no mark,
is measured like any other symbol and ends no restart. The first symbol after
a loop restart is the first whose last tone beat comes after the restart acts
or, depending on the clk_qtr phase, one whose last tone beat came up to two
cycles before it. A LOOP_RESTART written 41 or more cycles after the last
tone beat of either symbol no longer waits for it.

A REACQUIRE drops the lock at most four cycles after its beat, and every
STATUS read from the fourth cycle on returns LOCKED = 0. A LOOP_RESTART in the
REACQUIRE's own write, or written after it, that waits only for a slip in
flight or for the restart after the old lock acts no later than the cycle of
the first STATUS read that returns LOCKED = 0.
