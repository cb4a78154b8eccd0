eco-bench-2: the remaining LOOP_RESTART cases
=============================================

eco-bench-1 left five kinds of write unchecked: a write in the cycle a waiting
restart acts, REACQUIRE and LOOP_RESTART in one write, pairs with a slip in
flight, third writes and writes after the block reset. They now run at the
end of ``+test=double_restart``, each from its own block reset, because the
sign-off takes at most twelve runs. The Interface chapter did not say when
the lock drops after a REACQUIRE, so a rule for it was added (P-11) and is
checked with the rest.

Two faults were found in the checkers, not in the RTL (P-10). The testbench
counted a LOOP_RESTART in the REACQUIRE's own write as one of the new lock,
so its wait for the old lock was not modelled, and a REACQUIRE cut the wait
for an earlier restart's result. ``acting_restarts`` in the model had no
REACQUIRE. Both were fixed, and the model check gained five cases.

The first build of the longer sequencer did not finish within the sign-off's
compile time, because Verilator builds the whole sequencer as one function
and each call site of a task is a copy. The cases were put behind one block
reset and one call site each, with resets of 20 to 23 cycles.

Results
-------

``make eco-bench`` and ``make eco-bench-release`` on commit 1dec278, in a
clean clone with its own build folder, at 4 threads. The patched copy::

    48 checks, 0 failed
    PASS  design       14 of 14 items passed, 21 s
    PASS  bench        16 of 16 items passed, 157 s

The twelve runs took 23.9 s of simulation together (signoff's
``rtl_simulation_s``), within the 40 s that the sign-off allows.

The same bench on the released RTL::

    FAIL  bench        15 of 16 items passed, 142 s
      fail run/test=double_restart: BENCH FAIL double_restart: cycle 2757:
        LOOP_RESTART 1 cycles after another acted without waiting
    the patched bench failed on the released RTL in double_restart, as it should

===============================  ===================  ===================
Case                             eco-bench-1          eco-bench-2
===============================  ===================  ===================
pairs of writes, 4 phases        180, pass            180, pass
third writes                     none                 124, pass
write with a slip in flight      none                 27 pairs, pass
REACQUIRE with LOOP_RESTART      none                 18, pass
writes after the block reset     none                 10 resets, pass
===============================  ===================  ===================

Each new check was seen to fail once on a copy with a wrong expected value
(lock drop at 2 cycles, a write in the acting cycle taken as late, the lock's
restart pending from 4 cycles before the first window, and four more).

A lost reset of ``divider_phase`` had survived extra mutant draws on the
patched RTL. It was made by hand in a copy, with the RTL's assertions left
out as the mutants are run and the register started at each of its four
values. The eco-bench-1 bench passed it at a start value of 1. The new bench
fails it at all four: in ``double_restart`` at every start value, and in
``half_reset`` too at 0 and 2 (P-12).

``signoff run signoff/str_channel_eco.toml --only
design,bench,coverage,mutants`` on commit 15d8c7e, whose patch differs from
1dec278 only in the plan, in a clean clone at 4 threads::

    PASS  design       14 of 14 items passed, 21 s
    PASS  bench        16 of 16 items passed, 258 s
    PASS  coverage     3 of 3 items passed, 277 s
    PASS  mutants      2 of 2 items passed, 694 s

Lines and branches are covered at 98.8% and 98.3%, as in release-1.1.
Mutants are caught at 96.7% of 30 and 85% of 20 in control logic, and the
four survivors are the release's (10, 94, 100 and 106).

Not checked
-----------

A third write in the cycle after the acting cycle hides that cycle from the
reads, so 6 of the 124 triples and 6 of the 27 slip pairs take it from an
earlier case of the same spacing and phase. The write 3 cycles after a
restart 28 cycles after a lock's first symbol falls inside an acting range
that the reads leave open, and either outcome is accepted there. The new bench
ran on RTL only. The gate-level runs need the ECO's final netlist and were
not made with it.
