eco-bench-1: two LOOP_RESTART writes, patched and released RTL
===============================================================

The released specification left two LOOP_RESTART writes within one symbol
unspecified (design review P-5). A bench experiment had shown that a second
restart written while the phase accumulator settles from the first reaches
``readout_start`` while ``settling`` is set, and the accumulator's assertion
fires. The fix is prepared as a functional ECO, kept as a patch in
``eco/loop_restart.patch`` that ``make eco-copy`` applies to a copy of the
tracked files. The release's RTL and scripts stay as they are.

The rule
--------

A first choice let a second write join the first within a counted window of
9 to 12 cycles. An independent review of it against the requirements and the
Interface chapter found four faults, each shown in simulation (P-6 to P-9 in
the patched design review):

* A LOOP_RESTART 2 to 29 cycles after a lock's first symbol took that
  symbol's bank from the estimator, the restart after the lock stayed
  pending, and every later slip was dropped (SLIP_COUNT 0 while DRIFT reached
  8.7 samples). This was in the release as well.
* Two writes 35 to 39 cycles apart brought a result 46 to 47 cycles after
  the symbol's last tone beat and fired the assertion, and three writes 36
  apart lost the new reference. The release's rule of one symbol between
  restarts allowed both.
* The join window of a restart that had waited counted from an event that no
  port shows.
* The model gave a window lost to a restart the old drift, where DRIFT reads
  0.

The patched rule makes a LOOP_RESTART wait (RESTART_WAIT) while a slip is in
flight, while the restart after a lock is pending, and from the moment an
earlier LOOP_RESTART acts until the first result after it has reached the
core domain. A write that arrives while another waits joins it, and a
restart acts as if written two cycles before the first STATUS read that
returns RESTART_WAIT = 0. The plan derives the worst result time as 43 cycles
after the last tone beat, against 45 for the readout at 48. The RTL change
is one register in ``clock_reset`` (``restart_due``) with about five gates,
one gate in ``window_ctrl`` and wiring in ``str_channel``. Every register of
the release keeps its name and width.

The bench run
-------------

``+test=double_restart`` is written from the patched specification. It runs
the qtr_reset sequence first, since the sign-off takes at most twelve runs,
and then 180 pairs of writes 1 to 45 cycles apart at each clk_qtr phase of
the first, with STATUS read in every idle cycle so that each acting cycle is
pinned. It also writes restarts 2, 16 and 28 cycles after a lock's first
symbol and counts the slips that follow, loses eight banks to restarts and
checks the rotation they keep and DRIFT. Windows must start every 34 cycles.
The run takes 2.6 s in the sign-off's simulator.

``make eco-bench`` on commit 4b8d7c5 (model check and ``signoff run --only
design,bench`` on the patched copy)::

    43 checks, 0 failed
    PASS  design       14 of 14 items passed, 12 s
    PASS  bench        16 of 16 items passed, 71 s
    figures: bench_cycles_per_symbol=34

``make eco-bench-release``, the patched bench on the released RTL::

    fail run/test=double_restart: BENCH FAIL double_restart: cycle 2757:
      LOOP_RESTART 1 cycles after another acted without waiting, after: 2709: LOOP_RESTART written
    the patched bench failed on the released RTL in double_restart, as it should

Not done
--------

The ECO on the routed database has not been started: synthesis of the
patched copy, the copy of the changed registers' cones, placement and
routing of the touched nets, extraction and repair, and the ECO's own
sign-off configuration with its [frozen] table. Coverage, mutants,
equivalence and gate-level runs have not been made on the patched RTL,
except one mutants run on the first rule. The bench does not cover a write
in exactly the cycle a waiting restart acts, REACQUIRE and LOOP_RESTART in
one write, pairs of writes while a slip is in flight, third writes, or
restarts after the block reset. Where a write falls inside an acting range
that the reads leave open, the bench accepts either outcome.
