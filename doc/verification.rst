Verification
============

The engine is verified at its ports by one self-checking testbench, ``merge_join_tb`` in
``tb/merge_join_tb.sv``. It is written from :doc:`interface` alone and never looks inside the design.
It instantiates ``merge_join`` once, as ``dut``, connects it by port name, and checks every job
against its own reference model. The same file holds that model, in the package ``merge_join_ref``.

You run the testbench through sign-off, which builds it with Verilator (``--binary --timing``) on the
RTL and later on the netlists:

.. code-block:: text

   signoff run signoff/merge_join.toml --only design,bench

Sign-off runs the testbench once for each plusargs entry of the bench in ``design.json`` and appends
``+period_ns=0.943``. A run passes when its last line is ``BENCH PASS``. A failed check prints a line
that starts with ``ERROR``, with the clk_join cycle, and the run ends with ``BENCH FAIL`` after the
eighth error or at its end. To repeat one run, use the ``.cmd`` file beside its log in
``build/signoff/merge_join/bench/``.

Stimulus
--------

.. list-table::
   :header-rows: 1

   * - Signal
     - Driven as
   * - ``clk_join``
     - period from ``+period_ns`` (0.943 ns: 472 ps low, 471 ps high)
   * - ``clk_fabric``
     - 1.0 ns, started 0.137 ns late, so the two clocks drift against each other
   * - ``rst_join_n``
     - asserted between clk_join edges, low for a whole number of cycles
   * - ``rst_fabric_n``
     - changed just after a clk_fabric edge, so it is synchronous
   * - ``a_*``, ``b_*``
     - queued beats, with optional idle cycles between them
   * - ``m_tready``
     - 1, or random with a set percentage
   * - ``fab_in_*``
     - new random data in every clk_fabric cycle, valid by pattern
   * - ``scan_enable``, ``scan_in``
     - 0

Jobs are built in merge order. A plan lists masked keys, each with its count of A and B records,
so a test can place an equal-key run on a chosen merge step, for example four A records just before
a sub-slice edge and two B records just after it. Row IDs are random. With a key mask, random bits
are put below the mask, so the raw keys are unsorted but the masked keys are sorted. Each job is
queued on both streams at once, so jobs follow back to back and the engine's job boundary decides
when the next one enters. The last beat of a relation is either a partial beat or, at random, an
extra TLAST beat with no records. Records that are not present are filled with random data.

Plusargs:

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Meaning
   * - ``+test=NAME``
     - the run, see below
   * - ``+seed=N``
     - seed of the random stimulus, 1 if absent
   * - ``+period_ns=T``
     - clk_join period in ns
   * - ``+cases=PATH``
     - directed cases file, ``tests/cases/cases.hex`` if absent

Reference model
---------------

``join_reference`` takes the two relations, the key mask and the tile limit in force, and returns
the multiset of joined records with the status fields. It follows :doc:`interface` step by step.
It walks the merge order with ties to A over the joined steps, which are ``min(NA + NB, 1024 L)``
for a tile limit of L, and notes the co-rank at every multiple of 64 steps. Equal-key pairs inside
one sub-slice are emitted. At each inner boundary it applies the cut rule and counts the trailing A
records of the left sub-slice and the leading B records of the right sub-slice with the boundary
key. If either count is over four, the cross pairs are dropped and overflow is set; otherwise they
are emitted. Tiles are the joined steps divided by 1,024, rounded up, and ``limit_reached`` is set
when records remain beyond the limit.

The bench tracks the configuration in force as the engine should: a configuration beat sets it, a
job without one keeps it, and ``rst_join_n`` returns it to a mask of ``FFFF_FFFF`` and no limit.

The reference model in ``model/`` is an independent implementation. Its directed cases are run by
the ``cases`` run, which compares the two models on every case before the job is sent.

Checks
------

Every check runs in every run.

.. list-table::
   :header-rows: 1

   * - Rule
     - Check
   * - joined records
     - the multiset of each job is exact; a false or repeated record fails at once, a missing one
       when the status beat arrives
   * - data beats
     - ``m_tuser`` = 0, ``m_tlast`` = 0, ``m_tkeep`` is one to four whole 16-byte slots from slot
       0, and bits 127:96 of each record are zero
   * - status beat
     - ``m_tlast`` = 1, ``m_tkeep`` = ``FFFF``, bits 511:114 zero, and ``a_records``,
       ``b_records``, ``joined``, ``tiles``, ``overflow`` and ``limit_reached`` as expected; it
       comes after both TLAST beats and after every joined record
   * - output handshake
     - ``m_tvalid`` stays high until ``m_tready``, and ``m_tdata``, ``m_tkeep``, ``m_tuser`` and
       ``m_tlast`` hold meanwhile; no beat arrives while no job is outstanding
   * - job boundary
     - ``a_tready`` is low from the edge after ``a_tlast`` is taken until the status beat is taken,
       and the same for B
   * - B held
     - ``b_tready`` is low until A has taken the job's first data beat
   * - join reset
     - ``a_tready``, ``b_tready`` and ``m_tvalid`` are low in the values that each rising clk_join
       edge samples, read before the design's registers update at that edge, from the fourth edge
       after the assertion to the fourth edge after the release
   * - fabric pass-through
     - a model of the two stages gives ``fab_out_valid`` exactly at every clk_fabric edge after the
       first reset edge, and ``fab_out_data`` whenever it is valid
   * - status delay
     - for the jobs of under 64 records in the ``short`` run, the status beat comes at most 500
       cycles after the later TLAST
   * - progress
     - a run fails when no stream moves for 10,000 cycles with a job outstanding, or when it passes
       its cycle budget
   * - sizing
     - at elaboration, ``64 * LANES <= 256`` and ``32 * LANES <= 128`` (finding R11), and the
       package's tile and sub-slice sizes match the interface

The status delay bound is the bench's own figure, not a specified one. It is about three times the
delay that a one-tile job needs, so it catches a job that can't end (finding R4) without failing a
slower but correct pipeline.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus
     - Answers
   * - ``+test=workload``
     - Identical sets of unique keys on A and B at full rate with random row IDs, ``m_tready`` always
       1 and valid fabric data in every clk_fabric cycle. Jobs of up to 88 tiles are queued for
       20,000 cycles. Prints the throughput figure.
     - throughput, power virus
   * - ``+test=duplicates``
     - Runs of up to 32 x 32 inside sub-slices, many-to-many keys everywhere, 3 x 3 runs on every
       key, and runs on one side only.
     - replay of equal-key runs
   * - ``+test=carries``
     - Six tiles with every boundary cut (one to four records per side) and a short seventh, with
       30 x 30 runs in lane 1 of tiles 1 and 4 and lane 9 of tile 3. Then every boundary cut over
       five tiles, runs that cross a sub-slice edge on the A or B side, and dense small runs.
     - R1, cuts at tile edges with the tile tag wrapping
   * - ``+test=overflow``
     - Runs of 5 to 9 records on one or both sides of a boundary, runs longer than a sub-slice on
       each side, a 100 x 100 run over a tile edge, then a job without overflow and one with
       overflow only at a tile edge. Then runs of over four records at 32 boundaries, and a
       one-tile job under a limit of 1 whose only overflow is at boundary 15, with five A
       records and no B record.
     - overflow rule, flag cleared per job
   * - ``+test=config``
     - Back-to-back jobs with masks ``FFFF_FF00``, kept, and ``FFFF_0000`` with a limit of 2 tiles
       and a cut placed on the limit's boundary; 8 A records with 2,000 B records followed at once
       by a new mask; B offered 60 cycles before A; three configuration beats with TLAST and TKEEP
       set; ``a_tuser`` set on later data beats; a limit met exactly and passed by one record; a
       configuration beat before an empty A.
     - R2, configuration and status fields
   * - ``+test=backpressure``
     - Eight jobs with 10 to 60% idle cycles on A and B, ``m_tready`` 30 to 80%, random TKEEP on
       beats without TLAST, and a random mask (``FFFF_FF00`` or none) and tile limit (2 or none)
       that a configuration beat may or may not change. Then an output-bound job at 25%
       ``m_tready``.
     - handshakes under stalls
   * - ``+test=short``
     - 8 + 8 records, jobs with 1, 2, 3 and 5 pairs, A empty, B empty, both empty twice,
       1,024 + 200 and 2,048 + 200 steps and 1,000 + 1,000 records, each followed by another job.
       Then a 10 x 10 run in the last lane of a job with a second job queued behind it.
     - R3, R4, R5
   * - ``+test=join_reset``
     - ``rst_join_n`` for 4 cycles in mid-traffic with a new mask in force, in a short job while
       most lanes are idle, eight times with A, B and M at full rate, and while ``m_tready`` is
       low. A beat is offered on both streams in the
       first cycle after each release, and a full job follows. Fabric traffic runs throughout.
     - R6, join reset alone
   * - ``+test=fabric``
     - One-cycle ``rst_fabric_n`` pulses with valid in every cycle, then isolated, alternating,
       paired and random valids with pulses on both phases, then back-to-back and two-cycle pulses.
       A job runs beside them. At least 15 words must leave as the first after a release.
     - R7, R8, fabric reset alone
   * - ``+test=both_resets +verilator+rand+reset+2``
     - Starts from random register contents, with both resets at their minimum lengths. The RTL's
       own assertions arm themselves after four cycles of reset, because they state invariants
       that random start values break before the reset has reached them. Then three
       times: a job in mid-traffic, both resets together at minimum length, and a checked job.
     - both resets from a random state
   * - ``+test=cases``
     - The directed cases of the reference model in ``model/``.
     - agreement of the two models

Minimum reset lengths are 4 clk_join cycles for ``rst_join_n`` and 1 clk_fabric cycle for
``rst_fabric_n``. Each join reset is asserted a set time after a clk_join edge (0.1 to 0.8 ns)
and released 0.2 ns after the fourth edge. During the reset both streams offer random beats, so the
bench also sees that no transfer is taken from the fourth edge on. Anything taken before then is
abandoned, and any record of it that came out later would fail the next job's check. The
``join_reset`` run also asserts the reset eight times at the edge after one where A, B and M all
transfer, with ``m_tready`` held high, and fails unless at least one of them still has all three
transferring at the third edge; with seed 1, one of the eight does.

Throughput figure
-----------------

The ``workload`` run prints ``FIGURE steps1024_cycles N`` and fails when N is over 224. For each job,
the span is counted in clk_join cycles from the edge that takes its first beat, on either stream, to
the edge that takes its status beat. N is the sum of the spans times 1,024, divided by the sum of
``NA + NB`` over the jobs. The first job has 88 tiles, so its pipeline fill and drain add little.
When the queue runs low before 20,000 cycles have passed, the next job is sized from the rate so
far to fill the rest of the window, with at least 4 tiles. Sign-off records N as
``bench_steps1024_cycles``.

Directed cases file
-------------------

``tests/cases/cases.hex`` is read with ``$readmemh`` into words of 64 bits. Word 0 is the number of
jobs. Each job then has these words:

.. list-table::
   :header-rows: 1

   * - Words
     - Content
   * - 1
     - configuration: ``key_mask`` in bits 31:0, ``tile_limit`` in bits 47:32, bit 48 set when a
       configuration beat is sent before relation A (when clear, the fields must equal the
       configuration in force)
   * - 1
     - NA in bits 31:0, NB in bits 63:32
   * - NA, then NB
     - raw records, key in bits 31:0 and row ID in bits 63:32
   * - 1
     - expected: joined records P in bits 31:0, tiles in bits 47:32, overflow in bit 48,
       limit_reached in bit 49
   * - 2 P
     - each joined record as two words: key and A row ID, then B row ID in bits 31:0

A missing file fails the run. A case on which the two models differ fails before the job is sent.

What is not checked
-------------------

* ``scan_out``, because it carries the chains once scan is inserted.
* Record slots that ``m_tkeep`` leaves out, and ``fab_out_data`` while ``fab_out_valid`` is 0.
  Both are unspecified.
* The order of joined records within a job, which is free.
* Internal conditions such as a carry slot written before its pairs have left (R1) or a clock gate
  closed during reset (R6). The RTL's own assertions cover them, and gate-level simulation repeats
  every run from random and all-ones starts.

Results on the RTL
------------------

Every run passes on the RTL in ``signoff run signoff/merge_join.toml --only
lock,design,bench,coverage,mutants`` (``make bench-check``, run at ``a3390bc``), with the
workload at 215.1 cycles per 1,024 steps and 4.9 s of simulation for the eleven runs together.
Coverage is 100% of lines (1,339) and of branches (554). The cluster's own sign-off run, ``signoff run signoff/join_cluster.toml --only
bench,mutants``, uses the same bench with the mutated cluster module in all four copies.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants over all modules
     - Mutants in control logic
   * - top
     - 27 of 30 caught (90%), 1 proved equivalent
     - 20 of 20 caught (100%), 3 proved equivalent
   * - cluster
     - 30 of 30 caught (100%), 2 proved equivalent
     - 19 of 20 caught (95%), 2 proved equivalent

Three mutants were caught only after jobs were added for them:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why the earlier runs missed it
     - Caught by
   * - ``join_lane.sv``: ``equal[25]`` stuck at 0 where it passes bit 24's ``less`` (top, lane 1)
     - A and B heads whose keys first differ at bit 24, with A below B, are then taken B first,
       and the pair that follows is lost. Keys that first differ at bit 24 are rare in the
       earlier runs, and none met in that lane as heads with A below B.
     - the ``key compare`` jobs of the ``duplicates`` run
   * - ``join_lane.sv``: bit 2 of the count that ``trail_count`` gives with no A record (cluster,
       lane 3 of each cluster)
     - A sub-slice without A records whose far boundary is cut then offers four A records that it
       does not hold, and the fix-up joins them with the next lane's B records. Such a boundary
       follows a B run that fills the sub-slice. The bench's only such run spilled five records
       into the next sub-slice, so that boundary overflowed and the false pairs were dropped.
     - ``B run over a sub-slice`` in the ``carries`` run and the directed case
       ``b_run_fills_sub_slice``
   * - ``split_search.sv``: ``tile_i0_zero || (read_lo == '0)`` for ``tile_i0_zero && (read_lo ==
       '0)`` in ``compare_skip_low`` (top)
     - A boundary search that ends at the low end of its bracket without having read the pair
       there makes a cut probe, unless the pair lies outside the job. The mutant also skips that
       probe in every tile that starts at A record 0 and wherever the low end is the tile start,
       and leaves the boundary uncut. By the search's brackets, a search ends so only when the
       steps between the boundary and a neighbour that bounds its bracket are all of one side.
       All B steps leave no A record on the boundary's left, so it has no cross pairs, and the
       boundary where that B run starts is cut with 64 B records on its right and overflows.
       All A steps up to the right neighbour make that neighbour overflow with 64 A records on
       its left, unless it is boundary 16 of the last tile under a tile limit, which is never
       cut. So the mutant changes only the overflow flag, in a last joined tile that starts at A
       record 0 and whose sub-slice 15 holds only A records of the key of the first B record past
       the limit, with more than four A records of that key at the end of sub-slice 14 and a B
       record before them. No earlier job had such a tile.
     - ``limit 1, A run to the limit`` in the ``overflow`` run and the directed case
       ``limit_a_run_to_limit``

The ``key compare`` jobs are 32 one-tile jobs. Job n holds two probes in every lane, for bits
p = (lane - n) mod 16 and p + 16. A probe uses keys k and k + 1, where k ends in a 0 and p ones.
It is sent as A k, A k + 1 and B k + 1 in jobs 0 to 15, and as A k, B k and A k + 1 in jobs 16 to
31, so its pair is emitted only if the lane orders two heads that first differ at bit p, with A
below B or above it. The 32 jobs probe every bit in every lane in both orders. The ``carries`` run
adds a B run, and then an A run, that fill one sub-slice and spill one to four records into the
next, once in every lane. The ``overflow`` run adds a job with runs of five to eight A records at
boundaries 1 to 16 and of five to nine B records at boundaries 17 to 32, each against one to four
records on the other side, so that every lane holds an overflowing run of each side.

Four mutants survive:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no check at the ports sees it
   * - ``collector.sv``: ``fixup_turn`` stuck at 0 (top)
     - While all four clusters offer joined records, a fix-up pair waits until one of them runs
       dry, instead of taking every second beat. The same records leave with the same status
       beat, only in other beats, and the interface leaves that order free. The workload's figure is
       unchanged, and the other runs end between 2% earlier and 9% later, partly because their
       random stimulus follows the timing.
   * - ``window_buffer.sv``: ``blocked[4]`` stuck at 0 in the pick hold of B bank 0 (top)
     - A pick that lost the bank to a beat write is made afresh in the next cycle instead of
       being held. Beat writes alternate bank pairs every cycle, so a reader alone on the bank can
       lose every time, but only until the window fills and the writes stop. The output is the
       same, and the workload takes 214.9 cycles per 1,024 steps instead of 215.1.
   * - ``join_lane.sv``: ``rst`` stuck at 0 in the logic of ``replay_left`` (top, lane 2 of
       ``u_cluster_2``)
     - ``replay_left`` is not cleared by reset and follows its other logic. It is read only while
       ``replay_active`` is 1, and ``replay_active`` is cleared by reset and set only in the cycle
       that loads ``replay_left`` from the run length, so no read sees the value kept through
       reset.
   * - ``join_lane.sv``: ``carry_has_records`` stuck at 0 in the logic of ``carry_req`` (cluster)
     - Equivalent at the engine's ports, as argued below.

The first two change only when a record leaves, so the unit benches check them instead.
``collector_tb`` fails when the fix-up is passed over twice between two of its pairs while
``m_tready`` was high in the cycle before, because the beat register then has room and the
collector owes the fix-up the next turn. ``window_buffer_tb`` gives one reader at a time one bank
of the side that is written at full rate, with no probes, and fails when a reader waits more than
four cycles for its grant. Both benches fail on these two mutants and pass on the RTL. You run them
with Verilator, with ``tb/unit/cells.sv`` as the model of the clock gate cell:

.. code-block:: text

   verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --Mdir build/unit/collector_tb \
     --top-module collector_tb tb/unit/cells.sv rtl/mj_pkg.sv rtl/clock_gate.sv \
     rtl/collector.sv tb/unit/collector_tb.sv
   build/unit/collector_tb/Vcollector_tb

   verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --Mdir build/unit/window_buffer_tb \
     --top-module window_buffer_tb tb/unit/cells.sv sim/macros/fakeram_256x128.v rtl/mj_pkg.sv \
     rtl/clock_gate.sv rtl/window_bank.sv rtl/window_buffer.sv tb/unit/window_buffer_tb.sv
   build/unit/window_buffer_tb/Vwindow_buffer_tb

The ``carry_has_records`` mutant changes only ``carry_req``, and only in a lane that sends a B
carry with records and then an A carry. It raises the A carry's request when the B carry's header
is sent, while the lane still sends the B records, instead of after the last of them. The fix-up
serves one transfer at a time. It set ``transfer_busy`` when it granted the B carry, and clears it
only when the last B record arrives, at least four cycles after the lane has left ``CARRY_REC``
(the lane's output register, its queue, the cluster's arbiter, the collector's buffer and its item
register). Grants then pause for two cycles, and the next grant is picked from the requests of the
cycle after the transfer ended. By then the lane on the RTL raises the same request with the same
side and tag, so every grant and every output of the engine is unchanged. Only the cluster's own
``coll_req`` port shows the early request, and the bench sees no port of the cluster. All eleven
runs give the same job timings, cycle for cycle, with and without the mutant.

Four-state reset check
----------------------

Verilator has two states, so the testbench cannot see an unknown value. ``scripts/reset_xcheck.sh``
therefore simulates the RTL in Icarus, whose registers start unknown, applies both resets at their
minimum lengths with the inputs idle, and checks for 200 cycles that no control output
(``a_tready``, ``b_tready``, ``m_tvalid``, ``m_tuser``, ``m_tlast``, ``m_tkeep``, ``scan_out`` and
``fab_out_valid``) is unknown. ``--self-test`` runs it once without the join reset, where it must
fail, and it does. The RTL's assertions are left out of this run, because Icarus does not read
concurrent assertions.

Python reference model
----------------------

The reference model (``model/merge_join_model.py``) predicts the exact output of one job from the
rules in :doc:`interface`, sections Joined records and Status beat. It is plain Python 3.11 and
uses the standard library only. You call
``join_job(key_mask, tile_limit, a_records, b_records)`` with each relation given as a list of
(key, row ID) pairs in stream order. It returns the joined records as (masked key, A row ID, B row
ID) tuples, and a ``Status`` with the fields of the status beat. The engine may emit the joined
records of a job in any order, so you compare them as a multiset.

The model masks the keys, merges them with ties to A and keeps the joined steps. It then joins
each sub-slice of 64 steps on its own and adds the cross pairs of every cut boundary, or sets
``overflow`` where either side of the boundary holds more than four records. A relation that is
not sorted by masked key raises ``ValueError``, because the engine's output is not specified for
it. A job of 50,000 records a side takes well under a second.

Directed cases
~~~~~~~~~~~~~~

``tests/cases/cases.hex`` holds the directed jobs for the testbench, each with the output that the
model expects. The file is generated, so you never edit it by hand. After a change to the model or
to the job list, you regenerate it from the top of the checkout:

.. code-block:: text

   python3 model/make_cases.py

The script prints one line per job and rewrites the file byte for byte from fixed seeds. A model
test fails when the file in the checkout differs from what the script would write.

The file holds at most 65,536 words, a limit that the model tests hold it to, and the bench reads
it with ``$readmemh`` into a ``logic [63:0]`` array of 2^20 words. Lines that begin with ``//`` are comments. Word 0 is the number of jobs, and the jobs
follow in the order below.

.. list-table::
   :header-rows: 1

   * - Words
     - Content
   * - 1
     - configuration: ``key_mask`` in bits 31:0, ``tile_limit`` in bits 47:32, and bit 48 set when
       a configuration beat is sent ahead of relation A
   * - 1
     - record counts: NA in bits 31:0, NB in bits 63:32
   * - NA, then NB
     - the records of A, then those of B, as sent (key in bits 31:0, row ID in bits 63:32)
   * - 1
     - expected status: the number P of joined records in bits 31:0, ``tiles`` in bits 47:32,
       ``overflow`` in bit 48 and ``limit_reached`` in bit 49
   * - 2P
     - the joined records, two words each: the masked key in bits 31:0 and the A row ID in bits
       63:32 of the first word, the B row ID in bits 31:0 of the second

The jobs run one after another from reset. The configuration word always holds the configuration
in force for the job. When bit 48 is clear it was left by an earlier job or by reset, and you send
no configuration beat. Some jobs set key bits that the mask removes, and their joined records
carry the masked key. The expected ``a_records`` and ``b_records`` are NA and NB, and ``joined``
is P. The last column below names the row of :doc:`design_review` that a job covers.

.. list-table::
   :header-rows: 1

   * - Jobs
     - Content
     - Review row
   * - ``one_pair``, ``two_pairs``, ``three_pairs``, ``five_pairs``
     - jobs with 1, 2, 3 and 5 joined records
     - R4
   * - ``eight_each``, ``a_empty``, ``b_empty``, ``both_empty``, ``short_last_tile``
     - 8 + 8 records, one or both relations empty, and 1,224 records (one tile and 200 steps)
     - R3
   * - ``run_in_last_sub_slice``, ``after_run_job``
     - a 10 x 10 run in the last sub-slice of a job, then a short job under a new key mask
     - R5
   * - ``five_each_overflow``, ``one_side_overflow``
     - overflow at a boundary with 5 x 5 and 5 x 1 records, and at a cut boundary with no A record
       and 6 B records
     -
   * - ``four_each_exact``
     - 4 x 4 records at two boundaries, without overflow
     -
   * - ``tile_boundary_runs``
     - runs across the boundary between two tiles (boundary 16 of one tile, 0 of the next)
     -
   * - ``two_boundary_runs``
     - runs over two boundaries, which always overflow
     -
   * - ``run_30x30``
     - a 30 x 30 run in sub-slice 1 of tile 1 of five, with boundary 1 cut in every tile
     - R1
   * - ``mask_low_byte_pair``, ``mask_low_byte``, ``mask_high_half``
     - key masks ``FFFF_FF00`` and ``FFFF_0000``, a mask kept from the previous job, and keys
       ``0000_1256`` in A and ``0000_1234`` in B that must join as ``0000_1200``
     - C1
   * - ``limit_one_4096``
     - a tile limit of 1 with 4,096 unique records a side
     - C4
   * - ``limit_run_at_end``, ``limit_exact_fill``, ``limit_random``
     - a run across the end of the last joined tile, a job that fills its limit exactly, and a
       limit of 2
     -
   * - ``limit_a_run_to_limit``
     - a limit of 1 with sub-slice 15 all A records of the key of the first B record past the
       limit and five more at the end of sub-slice 14, so that boundary 15 overflows with no B
       record on its right
     -
   * - ``extreme_keys``
     - keys 0 and ``FFFF_FFFF``
     -
   * - ``random_*``
     - random runs of up to ten records a side, some with overflow
     -

Model tests
~~~~~~~~~~~

You run the model's tests from the top of the checkout (pytest must be installed):

.. code-block:: text

   python3 -m pytest model

They take a few seconds. Hand-worked jobs check pairs inside a sub-slice, key masks, cross pairs
with four and five records a side, runs over two boundaries, the tile limit and empty relations.
Random jobs whose runs hold at most four records a side cannot overflow, and on them the model must
agree pair for pair with a brute-force join of the masked keys, with and without a tile limit.
With longer runs the model must never emit a false or repeated pair. The cases file must be
current and agree with the model.

The brute-force comparison is also run on two broken models (ties to B, and overflow from three
records a side), and it must report a difference for each. A limit of five records still gives an
exact join, so that broken model is checked against the hand-worked 5 x 5 job instead.

Checks beside sign-off
----------------------

Four scripts of the project check what the sign-off command does not, and ``make signoff`` runs
them after both levels' sign-off, beside the four-state reset check above and two reports of
the Liberty views' accuracy and a count of the placed cells by origin (``make cell-census``,
which reads both final databases and fails only on a missing one). Each has a self-test on bad inputs, run by ``make
signoff-self-tests``, which passes only when every bad input fails.

.. list-table::
   :header-rows: 1

   * - Check
     - What it does
     - Bad inputs of its self-test
   * - ``make scan-shift``
     - Traces every chain from ``scan_in[k]`` to ``scan_out[k]`` in the final netlist of each level,
       with its length and inversion, then shifts a pseudo-random pattern through all chains at
       once in Icarus, with cell models that ``scripts/scan_shift/cell_models.py`` writes from the
       kit's Liberty, and fails on a chain that does not return it, a chain over 400 flops, a
       scan flop on no chain or an unknown value.
     - a chain cut at one flop's scan input, and one flop bypassed
   * - ``make flat-timing``
     - Links the top and the cluster's final netlists in ``sta``, reads each copy's parasitics with
       ``read_spef -path``, and times both modes at SS, TT and FF. The port budgets count from
       the register nearest the mean clock arrival of the top's own registers, as in the top's
       sign-off, which reads the clusters as macros (``top_mean_arrival`` takes the place of
       ``at_mean_arrival`` in a run-time copy of the constraints). It reports slack across the
       cluster boundary, the budgets' reference register and the clock arrival at both levels'
       registers, and fails on negative slack, unannotated nets or unconstrained endpoints.
     - a 400 ps period, parasitics read into an instance that does not exist, one copy's
       parasitics left out, constraints whose budgets have no ``at_mean_arrival``
   * - ``make view-optimism``
     - A report, not a check. Times every cluster pin whose slack is below 80 ps on the cluster's
       Liberty view at the top, in OpenROAD at SS and FF, then the worst path through the same
       pin in the flat design of ``make flat-timing``, and tabulates the view's optimism (its
       slack less the flat slack) by corner, check, direction and interface against the
       allowance of the top's repair stages (``cluster_view_setup_optimism`` in
       flow/top/estimate.tcl, for setup into the clusters; none for hold or out of them). It
       fails only when it cannot measure: a missing input, a failed session, a pin without a
       flat path or an unparsed line.
     - a missing view, an estimate that does not set the allowance
   * - ``make view-harness``
     - A report, not a check. Times each level in a harness module at SS, TT and FF in ``sta``,
       once on its Liberty view and once on its netlist and SPEF (the top's with the clusters'
       netlists and SPEF inside), under the level's functional constraints with every port
       budget counted from the clock's edge at the port, and tabulates each port's setup and
       hold slack on the view less that on the netlist, by corner and port group. Ports that
       the netlist leaves unconnected are listed and left out. It fails only when it cannot
       measure: a missing input, a failed session, a port timed on one side only, different
       ports on the two sides or an unparsed line.
     - a missing view, a netlist without the level's module
   * - ``make targets-check``
     - Measures cluster utilization, the channels between the clusters, the SLVT share, the chain
       lengths, the placed cell count against 117,000 and the macro count on both levels'
       databases.
     - limits tightened and loosened, a widened channel, a chain ending on a synchronizer, a
       missing bank, joined chains, a cluster without its memories, a missing or truncated
       database
   * - ``make nested-drc-check``
     - Stands in for the top's drc on the lane memories nested in the clusters, which the
       command leaves as empty cells there. It reads the M4.W.3 markers of the top's sign-off and
       fails unless each lies on an M4 shape of a kit macro placed inside a cluster, mapped
       through the top's and the cluster's DEF. An unparsed line fails it too.
     - a marker moved off the macro, a malformed line

The scan shift simulation has no delays, so hold on the scan path is left to timing sign-off, and
it compares 64 bits of each chain's output after the longest chain has filled. It clocks
``clk_join`` and ``clk_fabric`` together, so a chain that crossed domains would pass; none does.
The flat-timing cases with a wrong or missing instance path need the top's final netlist and
parasitics. On the routed top's final database each of them fails for its own reason
(runs/top_eco.rst).
Flat timing applies the lane memories' 10% derate, setup check included, itself, because the top's
constraints derate only the memories that the top contains; with those, all 25 macros are
derated.
Flat timing counts the port budgets from the top's own registers because those are the budgets
that the top is signed off with. Counted over every register of the flat design, which includes
the clusters' registers clocked about 80 ps later by design, the reference moved later by the
difference of the means (527.3 ps against 481.2 ps for ``clk_join`` at SS on the routed top of
``2590c96``), and every input was launched that much later than in the top's sign-off; both
means are in the summary.

