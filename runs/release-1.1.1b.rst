release-1.1.1b: sign-off of the release-1.1.1 layout with the block reset rule
=============================================================================

Run release-1.1.1b signs off the layout of run release-1.1.1 again on
commit ``e6a7ec2``. That commit adds the Interface rule for windows sent
before a block reset (design review F-9), the ``block_reset`` bench case
that returns such windows at the rule's limit, and the ``stale_windows``
run outside the signed-off bench. No RTL, constraint or flow file changed,
so ``make -n finish`` found nothing to do and the build of release-1.1.1 was
used as it stood.

Cause and decision
------------------

A block reset clears every register of the core domain, the window count of
``tone_hold`` among them. The FFT is not reset by the block and can return
windows sent before the reset. Their type 1 beats find the count at 0 and
are lost to it, and once the next lock's first window has started they take
the count below the number of windows ahead of it. An old symbol with that
window's sequence number then takes the restart mark.

No RTL change can mend this. The reset clears all of the block's state, so a
run of windows sent before the reset can repeat the tags, order and spacing
of the windows that the block sends after it, and the block then sees the
same return beats in the two cases while the mark belongs on different
symbols. The rule is therefore placed on the FFT. It must drop such
windows, the one cut by the reset included, or return each type 1 beat at
least seven cycles before the first beat of the block's next window. Seven
cycles are the two-cycle return pipeline and the five cycles by which a
window starts before its first beat, at which the mark is armed.

Bench
-----

=====================  ==============================================================
Run                    Result
=====================  ==============================================================
block_reset            pass: nine old windows returned after a second block reset,
                       last type 1 beat in 1620, the new lock's first beat in 1627,
                       old rotations R = 0 2 5 8 11 13 17 20 23 as the model gives,
                       the new lock's first symbol R = 0, RESTART_WAIT clears after it
stale_windows          fail, as expected outside the rule (see below)
=====================  ==============================================================

The new ``block_reset`` checks failed on two copies of ``tone_hold``, one
with a count that wraps below 0 and one whose mark ignores the count::

    BENCH FAIL block_reset: cycle 2019: LOOP_RESTART at cycle 1701 still waits 45 cycles after the last tone beat of the first symbol of lock 2
    BENCH FAIL block_reset: cycle 1742: equalizer symbol (window 12 of lock 1, tag 0, last tone beat at cycle 1651) beat 0 at cycle 1711: ..., expected ... (R = 0)

``make bench-stale-windows`` plays the failing case: nine old windows with
type 1 beats from 771 to 1027, the new lock's first beat in 831::

    BENCH FAIL stale_windows: cycle 1284: first symbol of lock 2 (tag 0, type 1 beat at cycle 1162) leaves with R = 19, not as the new reference (R = 0)

The run turns the block's assertions off until the old windows are back,
because ``first_symbol_sequence`` in ``tone_hold`` fires at cycle 838 and
would stop the run before the symbol that shows the fault leaves. It does
not judge the old windows' rotations.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` and then ``signoff run
signoff/str_channel.toml --release``, both on commit ``e6a7ec2`` at 7
threads::

    PASS  bench        16 of 16 items passed, 201 s
    OPEN  sdc          19 of 21 items passed, 909 s
    SIGNOFF OPEN str_channel (not signed off): 27 passed; open: sdc; not applicable: frozen, antenna, rebuilt, levels, faults, record

    FAIL  sdc          19 of 21 items passed, 894 s
    SIGNOFF FAIL str_channel (not signed off): 28 passed; failed: sdc; not applicable: frozen, antenna, rebuilt, levels, faults

Every project script passed, and each fault case failed as it should. The
figures equal those of release-1.1.1: setup +5.5 ps and hold +1.1 ps at
worst, skew 60.4 / 57.2 / 15.9 ps and 70.1 ps at crossings, coverage 99.1%
of lines and 98.6% of branches, mutants 100% and 75% in control with the
same five survivors, IR drop 1.10% and 1.06%, and timing models within
0.01 ps of the block's slack. The sdc items are the driving-cell demand on
the PHY ports, open under the ``tool:`` rows of ``signoff/pending``. The
DRC drew the same 59 of 294 windows.

Three more DRC draws on the same layout, ``signoff run
signoff/str_channel.toml --only drc --seed N`` for N = 11, 12 and 13,
passed on 59 windows each. Draws can overlap, and the windows outside
every draw were not checked.
