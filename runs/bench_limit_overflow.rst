Overflow at boundary 15 under a tile limit
==========================================

What was run at ``a3390bc`` (this record's bench commit) and what it showed. No RTL changed, and
no layout stage was run for this record.

The mutant
----------

In ``rtl/split_search.sv``, line 760, the mutant makes the first term of ``compare_skip_low`` an
OR::

    old: compare_skip_low <= (tile_i0_zero && (read_lo == '0)) || (j_low == tile_rest_b);
    new: compare_skip_low <= (tile_i0_zero || (read_lo == '0)) || (j_low == tile_rest_b);

It passed every run of the bench before ``a3390bc``. doc/verification.rst (Results on the RTL)
gives the argument from the search's brackets that the only output it changes is the overflow
flag of a last joined tile under a tile limit that starts at A record 0 and whose sub-slice 15
holds only A records of the key of the first B record past the limit, with over four A records of
that key at the end of sub-slice 14 and a B record before them. The job ``limit 1, A run to the
limit`` of the ``overflow`` run and the directed case ``limit_a_run_to_limit`` are such tiles.

Runs
----

``signoff run signoff/merge_join.toml --only design,bench -j 2`` on the checkout with the new
bench, and on a copy of it with the mutant applied to line 760 by ``sed`` (110 s each).

On the RTL: bench passes, 15 of 15 items; the new job in the ``overflow`` run::

    job 5 (limit 1, A run to the limit): A 565, B 499, mask ffffffff, limit 1: expect 477 pairs, 1 tiles, 1 cuts, overflow 1, limit 1
    job 5 done: 477 pairs, 545 cycles from first beat, status 401 cycles after the last TLAST

On the mutant: bench fails, 13 of 15 items::

    ERROR (cycle 5562): job 5: overflow 0, expected 1            (overflow run)
    ERROR (cycle 14417): job 27: overflow 0, expected 1          (cases run, limit_a_run_to_limit)

Every other job of the eleven runs passed on the mutant.

The job checks that its plan holds what it is for: one cut boundary, with overflow, and the limit
reached. With four A records in place of five at the end of sub-slice 14 (a copy of the bench
built by hand with Verilator), that check fails::

    job 5 (limit 1, A run to the limit): A 565, B 499, mask ffffffff, limit 1: expect 478 pairs, 1 tiles, 1 cuts, overflow 0, limit 1
    ERROR (cycle 8): job 5: the plan does not hold the one overflowing cut at boundary 15
    BENCH FAIL: 1 errors

The model's test ``test_directed_jobs_keep_their_purpose`` holds the directed case to overflow
and the limit reached, and the model's 44 tests pass.

``make bench-check CI_JOBS=3`` at ``a3390bc`` (15 min 38 s, beside a layout run)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 7 s
    PASS  bench        15 of 15 items passed, 304 s
    PASS  coverage     3 of 3 items passed, 308 s
    PASS  mutants      2 of 2 items passed, 936 s
    figures: bench_steps1024_cycles=215.1

Coverage 1,339 of 1,339 lines and 554 of 554 branches; mutants 27 of 30 caught (1 proved
equivalent) and 20 of 20 in control (3 proved equivalent), with the same three survivors as
before (doc/verification.rst). The split_search mutant above is not among the 30 that the
command drew.

Not run for this record
-----------------------

The gate-level simulations of sign-off (``gatesim`` of both levels) have not run the new job,
and neither sign-off was run again on the bench of ``a3390bc``.
