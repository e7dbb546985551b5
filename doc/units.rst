Units and internal interfaces
=============================

This page gives the engine's internal structure: what each unit does, how the units talk, and the
latencies that the units rely on. The ports seen from outside are in :doc:`interface`. Sizes and
kinds come from ``rtl/mj_pkg.sv`` (``LANES`` = 4, ``GLANES`` = 16, ``TILE_STEPS`` = 1,024).

Every control register in the join domain (valids, states, pointers, counts, credits and flags) is
reset synchronously by the active-high internal reset ``rst``,
which is the output of ``sync_2ff`` on ``rst_join_n`` followed by one register in the spine (and one
more register inside each cluster). Data registers have no reset, because a valid or state bit
qualifies every read of them. ``job_release`` is a one-cycle pulse from the collector when a
job's status beat has been accepted at ``m_*``. Units that keep per-job state return it to its
initial value on ``job_release`` as well as on ``rst``.

Data flow
---------

.. code-block:: text

   a_* -> stream_in(A) --+                        +-> lane readers (distributor) -> dist_* -> join_cluster x4
   b_* -> stream_in(B) --+-> window_buffer <------+                                            |
                             ^     probes                                                      | coll_*
                             |                                                                 v
                         split_search ---- tiles ----> distributor        collector <----------+
                                                                            |   ^
                                                                    carries v   | cross pairs
                                                                         boundary_fixup
                                                                            |
                                                    m_* <-- collector <-----+

Record indices
--------------

Records of each relation are numbered from 0 at the start of every job. A co-rank is a pair of
absolute indices (i, j): the first i records of A and the first j records of B. Relation lengths,
co-ranks and counts are ``COUNT_W`` = 32 bits wide. The window stores record r of a side at window
address ``r mod 2048`` (11 bits): word ``w = addr >> 1`` holds records ``2w`` (bits 63:0) and
``2w + 1`` (bits 127:64), in bank ``w mod 4``, row ``w >> 2``.

stream_in
---------

One instance per input stream (parameter ``IS_A``). It holds the port's skid buffer, decodes
configuration beats (A only), applies the key mask and enforces the job boundary.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``s_tdata[255:0]``, ``s_tkeep[31:0]``, ``s_tuser``, ``s_tlast``, ``s_tvalid``, ``s_tready``
     - in/out
     - the AXI4-Stream port; ``s_tuser`` is tied 0 on B. ``s_tready`` is a register output.
   * - ``allow``
     - in
     - B only: 1 once A has accepted the job's first data beat (A's ``started``). Tied 1 on A.
   * - ``key_mask[31:0]``
     - in
     - the key mask in force, from ``config_status``
   * - ``discard``
     - in
     - tile limit reached: accept beats and write nothing, until TLAST
   * - ``job_release``
     - in
     - the job has ended: open the port for the next job
   * - ``cfg_valid``, ``cfg_mask[31:0]``, ``cfg_limit[15:0]``
     - out
     - A only: one-cycle write of a configuration beat's fields
   * - ``started``
     - out
     - a data beat of this job has been accepted (held until ``job_release``)
   * - ``wr_valid``, ``wr_ready``, ``wr_data[255:0]``, ``wr_nrec[2:0]``, ``wr_last``
     - out/in
     - masked beat to the window: 0 to 4 records, ``wr_last`` on the relation's last beat
   * - ``rel_count[31:0]``, ``rel_done``
     - out
     - records received in this job (discarded ones included), and TLAST accepted

Rules: a beat with ``s_tuser`` = 1 that arrives before the job's first data beat is a configuration
beat (its TLAST and TKEEP are ignored); after the first data beat ``s_tuser`` is ignored. A beat
without TLAST carries four records; on the TLAST beat, record r is kept when ``s_tkeep[8r]`` is 1
and kept records form a prefix. After TLAST is accepted, ``s_tready`` stays low until
``job_release``. B's ``s_tready`` is also low until ``allow``. ``s_tready`` is low while ``rst``
is asserted.

The skid buffer has two entries, each behind its own clock gate. The entry at the write pointer is
free whenever ``s_tready`` is 1, so it is loaded in every cycle with ``s_tready`` at 1, and a beat
that is not accepted leaves it free. The gate's enable then comes from registers and not from
``s_tvalid``.

window_buffer
-------------

Four ``window_bank`` (fakeram_256x128, one read or write a cycle) per side. It writes accepted
beats, serves the split search's probes and the lane readers' word reads, and keeps the write
counts.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``a_wr_*``, ``b_wr_*``
     - in
     - from ``stream_in``; a beat writes two words (records 4n..4n+3) in the same row of banks
       {0, 1} or {2, 3}, both in one cycle
   * - ``a_written[31:0]``, ``a_ended``, ``b_written[31:0]``, ``b_ended``
     - out
     - records written this job, and the last beat written
   * - ``free_a[31:0]``, ``free_b[31:0]``
     - in
     - oldest record index still needed. A beat is written only while
       ``written + 4 <= free + 2047`` (the record before ``free`` is kept for the cut probe).
   * - ``probe_valid``, ``probe_a_addr[10:0]``, ``probe_b_addr[10:0]``
     - in
     - a probe; always granted in its cycle (highest priority on its two banks)
   * - ``probe_a_rec[63:0]``, ``probe_b_rec[63:0]``
     - out
     - the two records, valid exactly ``PROBE_LAT`` = 2 cycles after ``probe_valid``
   * - ``rd_req[15:0]``, ``rd_side[15:0]``, ``rd_addr[16*11-1:0]``
     - in
     - one word read request per lane reader (side 0 = A, 1 = B; record address, word = addr >> 1)
   * - ``rd_gnt[15:0]``
     - out
     - grant of the request presented two cycles earlier; the reader holds its request until it
       sees the grant, and the window ignores that reader's request for two cycles after it
   * - ``rd_dvalid[15:0]``, ``rd_data[16*128-1:0]``
     - out
     - the word, exactly ``READ_LAT`` = 2 cycles after the grant

Bank priority in each cycle: probe, then the beat write, then lane readers. Each bank picks its
reader one cycle ahead, in round-robin order, and registers the pick, so the SRAM address comes
from a registered one-hot select. A pick that loses to a probe or a write is retried in the next
cycle. The readers of lanes 2p and 2p + 1 share one return bus, so ``rd_data`` of the two is the
same word and is meant for the one whose ``rd_dvalid`` is set. A reader gets at most one grant
every three cycles.

split_search
------------

Cuts each tile into 16 sub-slices. A tile starts at co-rank (i0, j0), the end of the previous tile
(0, 0 for the first). Its end diagonal is ``T = 1024``, or, once both relations have ended, the
smaller of 1,024 and the records that remain. The search waits to start a tile until
``a_written >= i0 + 1024`` or ``a_ended``, and ``b_written >= j0 + 1025`` or ``b_ended``, so every
probe reads a written record. With both relations ended and ``i0 + j0 = NA + NB`` the job has no
more tiles and ``search_done`` rises.

Diagonal k (1 to 16) is ``D_k = min(64k, T)`` steps after the tile start. Its co-rank
i_k is the largest i in the bracket ``[max(i_l, D_k - j_r), min(i_r, D_k - j_l)]`` (offsets from
i0, j0, with brackets from already known co-ranks l and r) for which ``A[i-1] <= B[D_k - i]`` on
masked keys. The order is: k = 16 (bracket from the start and the remaining records), then k = 4, 8
and 12 (bracket 0 and 16), then k = 2, 6, 10, 14, then the odd k. Searches of one group are
interleaved, one probe issued per cycle.

Boundary k (the start of sub-slice k, k = 1 to 16) is cut when ``i_k > 0`` (absolute),
``j_k < NB`` (B not exhausted) and ``A[i_k - 1].key == B[j_k].key``. The search keeps the compare
of its own probe at the answer, and issues one extra probe for the pair only when it did not read
it. A search starts as soon as the co-ranks of its two brackets are known, so groups overlap. Boundary 0 of a tile is boundary 16 of the previous tile (not cut for the first
tile).

The tile limit (``tile_limit``, 0 = none) stops the search after that many tiles if records remain
(known once a record past the last tile's end has been written, or the relations have ended), and
``search_done`` then rises as well;
``limit_reached`` then rises and stays until ``job_release``, and the last tile's ``tile_cut[16]``
is sent as 0, because no lane will take the right side of that boundary.

Each boundary's co-rank and bracket limits, and each of the two entries of the FIFO of pending
searches, are clocked through a clock gate of their own, enabled by the write of that boundary or
entry.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``a_written``, ``a_ended``, ``b_written``, ``b_ended``
     - in
     - from the window
   * - ``tile_limit[15:0]``
     - in
     - from ``config_status``
   * - ``probe_*``
     - out/in
     - to the window
   * - ``start_i[31:0]``, ``start_j[31:0]``
     - out
     - the co-rank where the tile under search starts
   * - ``tile_valid``, ``tile_ready``
     - out/in
     - handshake of one tile
   * - ``tile_i[17*32-1:0]``, ``tile_j[17*32-1:0]``
     - out
     - co-ranks at boundaries 0 to 16 (absolute)
   * - ``tile_cut[16:0]``
     - out
     - cut flags of boundaries 0 to 16
   * - ``tile_num[15:0]``
     - out
     - tile number in the job, from 0
   * - ``search_done``, ``job_tiles[15:0]``, ``limit_reached``
     - out
     - no more tiles; tiles sent so far; the tile limit stopped the job

distributor
-----------

Holds one ``lane_reader`` per global lane g = 4c + l (cluster c, lane l). A tile is accepted when
every reader has a free descriptor slot (each holds the current and the next sub-slice); reader g
takes sub-slice g with ``a_count = i_{g+1} - i_g``, ``b_count = j_{g+1} - j_g``,
``cut_before = cut[g]``, ``cut_after = cut[g+1]`` and ``tag = tile_num mod 4``.

A reader sends a sub-slice only while its lane has a free half (two credits after reset, one
returned by each ``dist_credit`` pulse). It sends one descriptor item, then the records of one
side in index order, then those of the other side, at most one item per cycle. Even lanes send A
first and odd lanes B first, so that the readers load both sides' banks at once instead of all
reading A and then all reading B.

``free_a`` is the next A record still to be fetched by the first reader, in (tile, lane) order
over the tiles that the distributor holds, that has A records left to fetch. A word counts as
fetched once it has returned from the window. With no A record left to fetch it is the start of
the tile on offer, or ``start_i`` of the search. ``free_b`` follows the same rule for B. Both are
registered, only ever move forward, and never pass a record that a reader still needs.

Distribution slot of lane g (64 bits, ``dist_kind`` 1 = descriptor):

.. list-table::
   :header-rows: 1

   * - Bits
     - Descriptor field
   * - 6:0
     - ``a_count`` (0 to 64)
   * - 13:7
     - ``b_count`` (0 to 64)
   * - 14
     - ``cut_before``
   * - 15
     - ``cut_after``
   * - 17:16
     - ``tag``, tile number mod 4
   * - 18
     - ``b_first``, the B records come before the A records
   * - 63:19
     - zero

Ports towards the clusters: ``dist_valid[15:0]``, ``dist_kind[15:0]``, ``dist_data[16*64-1:0]``
(lane g in bits 64g+63:64g) and ``dist_credit[15:0]``. The top adds one register stage on each
side of the spine-to-cluster wires.

Each lane reader holds two sub-slice slots and a fetch pointer. The next slot, the current slot's
later side and the fetch pointer are each clocked through a clock gate, enabled by the load, by
the promotion of the next slot and by a promotion or a grant. The reader's output word is an
AND-OR of its four one-hot sources (descriptor, held upper record, upper and lower record of the
returned word).

join_cluster and join_lane
--------------------------

The cluster registers ``rst_join_n`` once (inverted to ``rst``), registers every ``dist_*`` input
and every ``coll_*`` output, and holds ``LANES`` lanes and the output arbiter.

A lane owns one ``lane_ram`` (fakeregfile_128x64, one read and one write port). Half h (h toggles
per sub-slice) holds A record k at word ``64h + k`` and B record k at word ``64h + 63 - k``. A
descriptor item opens the load of the next half, and the following ``a_count + b_count`` records
are written in arrival order, B first when ``b_first`` is set. A half is merged when it is fully loaded and the previous half is
finished.

Merge: heads of A and B are compared on the key; A advances on ``a.key <= b.key`` (ties go to A).
The lane keeps the start and key of the current run of equal A keys. When a B record is consumed
whose key equals the run key, it is joined with every A record of the run, one pair a cycle (the
last A record from a register, the others read again from the RAM). One step a cycle, except
during replay. Joined record: key 31:0, A row ID 63:32, B row ID 95:64, zero 127:96.

After the merge, in this order: if ``cut_before``, the leading B run (B records from the first,
with the first B key) is offered to the fix-up; if ``cut_after``, the trailing A run (A records
with the last A key, up to the last). Each carry first raises ``carry_req`` with its side (0 = A
trailing, 1 = B leading) and the tag, and waits for ``carry_grant``, without holding the output.
It then sends a header item (count 0 to 4, or ``CARRY_OVER`` = 5 for more than four) and, when the
count is 1 to 4, that many records. Last comes one ``COLL_END`` item, and a ``dist_credit`` pulse
frees the half.

Output items (``coll_data``): joined record; carry header with count in bits 2:0, side in bit 3,
tag in bits 5:4; carry record in bits 63:0; end with the tag in bits 5:4.

The arbiter sends one item a cycle from the lanes' output queues in round-robin order, while it
has credit (``COLL_CREDITS`` after reset, one back per ``coll_credit`` pulse).

Cluster ports: ``clk_join``, ``rst_join_n``; ``dist_valid[3:0]``, ``dist_kind[3:0]``,
``dist_data[255:0]``, ``dist_credit[3:0]``; ``coll_valid``, ``coll_kind[1:0]``, ``coll_lane[1:0]``,
``coll_data[127:0]``, ``coll_credit``; ``coll_req[3:0]``, ``coll_req_side[3:0]``,
``coll_req_tag[7:0]``, ``coll_grant[3:0]``; ``scan_enable``, ``scan_in[11:0]``,
``scan_out[11:0]``.

boundary_fixup
--------------

Holds 16 slots, one per boundary position b (the start of sub-slice b), in ``carry_ram``
(fakeram7_128x64): A records at words ``8b + 0..3``, B records at ``8b + 4..7``. The A carry of
global lane g belongs to slot ``(g + 1) mod 16``, and its tag is incremented by one when g = 15;
the B carry of lane g belongs to slot g. A slot is free, or open for one tag with one or both sides
received. A request is granted when its slot is free or open for the same tag without that side,
and no other carry transfer is in progress (one transfer at a time). When both sides are in, the
slot is complete: if either count is ``CARRY_OVER`` it sets the overflow flag; otherwise it emits
``count_A x count_B`` joined records (order free), then frees the slot.

Ports: ``carry_req[15:0]``, ``carry_side[15:0]``, ``carry_tag[31:0]``, ``carry_grant[15:0]``;
``item_valid``, ``item_kind[1:0]``, ``item_data[63:0]`` (carry items from the collector);
``fix_valid``, ``fix_ready``, ``fix_data[127:0]``; ``overflow_set``; ``idle`` (no slot open and
nothing to emit).

collector
---------

Takes the four cluster streams (each into a buffer of ``COLL_CREDITS`` items, returning one credit
per item taken) and the fix-up's pairs. In each cycle it packs up to four joined records into one
output beat, records in slots 0 up, and never waits to fill a beat. Carry items go to the fix-up.
``COLL_END`` items are counted. When both relations have ended, the search is done, the end items
number ``16 x job_tiles``, the fix-up is idle and no record is left, it sends the status beat, and
pulses ``job_release`` when that beat is accepted.

Each buffer keeps a one-hot copy of its read pointer beside the binary one, and its head is read
as an AND-OR of the entries under that copy.

config_status
-------------

Holds ``key_mask`` (reset ``32'hFFFF_FFFF``) and ``tile_limit`` (reset 0), written by configuration
beats, the count of joined records sent, and the overflow flag of the job (set by the fix-up,
cleared by ``job_release``). It forms the status word of :doc:`interface`.

fabric_pipe
-----------

Two registers on ``clk_fabric``: stage 1 takes ``fab_in_data`` when ``fab_in_valid`` is 1, stage 2
takes stage 1 when stage 1's valid is 1. The data stages are clock-gated by those enables and have
no reset; the two valid registers are cleared by ``rst_fabric_n`` directly. Stage 2 holds the word
inverted, because the kit's flops have only an inverted output, so each ``fab_out_data`` port is
driven straight from its flop.

Wrappers
--------

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Contains
     - Ports
   * - ``window_bank``
     - fakeram_256x128
     - ``clk``, ``ce``, ``we``, ``addr[7:0]``, ``wdata[127:0]``, ``rdata[127:0]``
   * - ``lane_ram``
     - fakeregfile_128x64
     - ``clk``, ``wen``, ``waddr[6:0]``, ``wdata[63:0]``, ``ren``, ``raddr[6:0]``, ``rdata[63:0]``
   * - ``carry_ram``
     - fakeram7_128x64
     - ``clk``, ``ce``, ``we``, ``addr[6:0]``, ``wdata[63:0]``, ``rdata[63:0]``
   * - ``clock_gate``
     - ICGx1_ASAP7_75t_R
     - ``clk``, ``enable``, ``reset``, ``scan_enable``, ``gated_clk``
   * - ``sync_2ff``
     - two flip-flops
     - ``clk``, ``d``, ``q``

Every macro reads in the cycle after its address is clocked in (read data from the clock edge that
takes the address, held until the next access). A write leaves the read data of that cycle as the
old word. ``clock_gate`` enables its clock when ``enable`` or ``reset`` is 1, or when
``scan_enable`` is 1.
