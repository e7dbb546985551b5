Interface
=========

The engine joins two key-sorted relations, A and B, and returns every pair of records with equal
keys. You send a job as an optional configuration beat and relation A on stream A, and relation B on
stream B. The engine answers with joined records on the output stream, followed by one status beat.
This page gives everything seen at the ports, in enough detail to verify the engine from.

Records
-------

An input record is 64 bits: the key in bits 31:0 and the row ID in bits 63:32. Record r of a beat
is ``tdata[64r+63:64r]``, r = 0 to 3, in stream order.

A joined record is 128 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - key (masked)
   * - 63:32
     - row ID of the A record
   * - 95:64
     - row ID of the B record
   * - 127:96
     - zero

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``clk_join``
     - 1
     - in
     -
     - join clock, 1.06 GHz
   * - ``rst_join_n``
     - 1
     - in
     - async
     - join reset, active low
   * - ``a_tdata``, ``a_tkeep``
     - 256, 32
     - in
     - ``clk_join``
     - stream A records, byte enables
   * - ``a_tuser``, ``a_tlast``, ``a_tvalid``
     - 1 each
     - in
     - ``clk_join``
     - configuration marker, end of relation A, valid
   * - ``a_tready``
     - 1
     - out
     - ``clk_join``
     - ready
   * - ``b_tdata``, ``b_tkeep``
     - 256, 32
     - in
     - ``clk_join``
     - stream B records, byte enables
   * - ``b_tlast``, ``b_tvalid``
     - 1 each
     - in
     - ``clk_join``
     - end of relation B, valid
   * - ``b_tready``
     - 1
     - out
     - ``clk_join``
     - ready
   * - ``m_tdata``, ``m_tkeep``
     - 512, 64
     - out
     - ``clk_join``
     - joined records, byte enables
   * - ``m_tuser``, ``m_tlast``, ``m_tvalid``
     - 1 each
     - out
     - ``clk_join``
     - status marker, end of job, valid
   * - ``m_tready``
     - 1
     - in
     - ``clk_join``
     - ready
   * - ``clk_fabric``
     - 1
     - in
     -
     - fabric clock, 1.0 GHz, asynchronous to ``clk_join``
   * - ``rst_fabric_n``
     - 1
     - in
     - ``clk_fabric``
     - fabric reset, active low, synchronous
   * - ``fab_in_data``, ``fab_in_valid``
     - 512, 1
     - in
     - ``clk_fabric``
     - pass-through bus, west side
   * - ``fab_out_data``, ``fab_out_valid``
     - 512, 1
     - out
     - ``clk_fabric``
     - pass-through bus, east side
   * - ``scan_enable``
     - 1
     - in
     - both
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - 84, 84
     - in, out
     - both
     - scan chain ends; ``scan_out`` is 0 until scan is inserted

Every stream input is registered at the port, and every stream output comes from a register. The
ready outputs come from skid buffers, never combinationally from another input.

Jobs
----

A job is, on stream A, an optional configuration beat and then relation A up to the beat with
``a_tlast``, and, on stream B, relation B up to the beat with ``b_tlast``. A beat without TLAST
carries four records, whatever its TKEEP. On a TLAST beat, record r is present when
``tkeep[8r]`` is 1, and the present records must be records 0 up (TKEEP of 0 gives an empty
relation). Keys are compared after the key mask is applied, and each relation must be sorted by
masked key, non-decreasing. For unsorted input the output is not specified, and the job may not
end until ``rst_join_n`` is asserted. Send A and B side by side: with the other stream idle, the
engine takes at most 2,052 records of one relation and then waits.

The engine handles one job at a time:

* B is held (``b_tready`` low) until A has accepted the job's first data beat, so the job's key
  mask is in force before any B record enters.
* After its TLAST beat, each stream's ready stays low until the job's status beat has been accepted.
* Configuration therefore changes only between jobs.

A beat with ``a_tuser`` = 1 that arrives before the job's first data beat on A is a configuration
beat. Its ``a_tlast`` and ``a_tkeep`` are ignored, so it never ends relation A; several such beats
may be sent and the last one wins. Once a data beat has been accepted, ``a_tuser`` is ignored until
the job ends.

Configuration beat (``a_tdata``):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Reset value
     - Meaning
   * - 31:0
     - ``key_mask``
     - ``FFFF_FFFF``
     - ANDed with every key as it enters; joined records carry the masked key
   * - 47:32
     - ``tile_limit``
     - 0
     - the most tiles of 1,024 merge steps that a job joins; 0 means no limit
   * - 255:48
     - reserved
     -
     - write 0

The configuration stays in force for later jobs until it is written again or ``rst_join_n`` is
asserted.

Joined records
--------------

The engine emits the equal-key pairs of the job on ``m_*``. A data beat (``m_tuser`` = 0,
``m_tlast`` = 0) carries one to four joined records in record slots 0 up, and ``m_tkeep`` marks
them (16 bytes a slot). The engine never waits to fill a beat. The order of joined records within
a job is free, and so is their spread over beats.

The join is exact unless the overflow flag is set. The engine walks the merged order of A and B
(ties go to A) in tiles of 1,024 steps, and splits each tile into 16 sub-slices of 64 steps, which
are joined in parallel. Pairs whose two records fall in different sub-slices are found at the
boundary between them: the A records at the end of the left sub-slice with the boundary key are
joined with the B records at the start of the right sub-slice with that key. If either group holds
more than four records, those cross pairs are not emitted and the overflow flag is set. No pair is
ever emitted twice and no false pair is emitted. A set overflow flag tells you that equal-key
runs of more than four records met a boundary, so you must join those keys by other means.

To predict the output exactly, number the merge steps of the job from 0 (ties go to A). Sub-slice
q holds steps ``64q`` to ``64q + 63``. Every equal-key pair inside one sub-slice is emitted. At
each step ``p = 64q`` (q >= 1) with co-rank (i, j) inside the joined steps, the boundary is cut when
``i > 0``, ``j < NB`` and the masked keys of ``A[i-1]`` and ``B[j]`` are equal. Its cross pairs
are the trailing A records of sub-slice q-1 with that key, times the leading B records of
sub-slice q with that key, and the overflow rule above applies to them.

With a tile limit of L, only the first ``min(NA + NB, 1024 L)`` steps are joined. The remaining
records of both relations are still accepted, up to TLAST, and discarded. The boundary at the end
of the last joined tile is never cut.

Status beat
-----------

When both relations have ended and every joined record has left, the engine sends one status beat
with ``m_tuser`` = 1, ``m_tlast`` = 1 and ``m_tkeep`` = ``0000_0000_0000_FFFF``.

.. list-table::
   :header-rows: 1

   * - ``m_tdata`` bits
     - Field
     - Meaning
   * - 31:0
     - ``a_records``
     - records of A received, discarded ones included
   * - 63:32
     - ``b_records``
     - records of B received, discarded ones included
   * - 95:64
     - ``joined``
     - joined records emitted in the job, modulo 2\ :sup:`32`
   * - 111:96
     - ``tiles``
     - tiles joined, a partial last tile included, modulo 2\ :sup:`16`
   * - 112
     - ``overflow``
     - a cut boundary had more than four records on one side, so its cross pairs, if any, were
       not emitted
   * - 113
     - ``limit_reached``
     - the tile limit stopped the job with records left
   * - 511:114
     - zero
     -

``a_tready`` rises again after the status beat has been accepted, and ``b_tready`` once A has
accepted the next job's first data beat.

Throughput
----------

With identical sets of unique keys on A and B, sent at full rate, the engine takes at most 224
cycles of ``clk_join`` per 1,024 merge steps (512 records of each relation). Equal-key runs inside
a sub-slice take one extra cycle per joined record beyond the first of each B record.

Fabric pass-through
-------------------

The pass-through bus has nothing to do with the join. A word presented with ``fab_in_valid`` = 1
at a rising edge of ``clk_fabric`` leaves on ``fab_out_data`` with ``fab_out_valid`` = 1 exactly two
edges later. There is no back-pressure. ``fab_out_data`` is not specified while
``fab_out_valid`` is 0.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_join_n`` low
     - 4 cycles of ``clk_join``
     - The join domain's control state is cleared, and a job in progress is abandoned without a
       status beat. ``a_tready``, ``b_tready`` and ``m_tvalid`` are low in the values that the
       fourth edge after the assertion samples, and at every edge after it up to and including
       the fourth edge after the release, so no transfer takes place at those edges; transfers
       at the first three edges are abandoned with the job. The configuration returns to
       its reset values. The fabric pass-through is not affected.
   * - ``rst_fabric_n`` low
     - 1 cycle of ``clk_fabric``
     - The two valid registers are cleared at each edge where it is low, so words presented then
       are dropped. The first word presented at the first edge after the release leaves two edges
       later. The join domain is not affected.

``clk_join`` must run while ``rst_join_n`` is low. ``rst_join_n`` is synchronized inside the
engine, and ``rst_fabric_n`` must meet the fabric input budget like ``fab_in_valid``.

Scan
----

In scan shift, ``scan_enable`` is 1 and both clocks run at 100 MHz. Each ``scan_in`` bit feeds one
chain of one clock domain, which ends at the ``scan_out`` bit of the same index. The chain lengths
and order are given by the scan insertion report of the build. Scan shift leaves the engine's
state unspecified, so assert ``rst_join_n`` and ``rst_fabric_n`` before functional use.
