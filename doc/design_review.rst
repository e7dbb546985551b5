Design review
=============

The plan was reviewed against the hand-off requirements before design work started, by working
concrete cases through it. Each row gives the failing case, its severity, the fix now in the
specification, and the test or run that covers it. Rows R1 to R13 come from the review of the
plan, rows C1 to C4 from a second reading of the plan, and rows D1 to D10 were found while the
specification, the units and the layout were built. Serious findings would have failed a requirement or
made the block unbuildable.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Lane 1 replays a 30 x 30 run while lane 0 runs two tiles ahead. Lane 0's next carry for
       boundary 1 arrives while the slot still waits for lane 1, so pairs are lost or the shared
       output port deadlocks.
     - serious
     - Only cut boundaries carry records. A lane sends a carry only on a grant from the fix-up,
       waits without holding the output port, and a slot is open for one tile tag at a time.
     - bench run ``carries``; fix-up unit test
   * - R2
     - Job 2's configuration beat enters A right after job 1's ``a_tlast`` while B1 is still
       entering, so the rest of B1 is masked with job 2's mask.
     - serious
     - After TLAST a stream stays not ready until the job's status beat has been accepted.
     - bench run ``config``
   * - R3
     - The last short tile probes past the end of a relation (phantom records read as the
       largest key), or 8 + 8 records leave fifteen sub-slices of phantom A records.
     - serious
     - Search brackets and diagonals are clamped to the records that remain, each sub-slice
       carries its own A and B counts, empty sub-slices are legal and every lane reports every
       sub-slice.
     - bench run ``short``; split search unit test
   * - R4
     - A = {5, 9}, B = {5} gives one pair, which waits for three more records to fill a beat.
     - serious
     - An output beat carries one to four records and the collector never waits to fill one.
     - bench run ``short``
   * - R5
     - Job 1 ends in sub-slice 2 while job 2's first tile already runs in lanes 3 to 15, so the
       two jobs' pairs mix.
     - serious
     - Jobs never overlap inside the engine (the job hold of R2).
     - bench run ``short``
   * - R6
     - A lane reader whose clock gate is closed through reset keeps a random credit count.
     - serious
     - ``clock_gate`` ORs its domain's reset into the enable.
     - bench run ``join_reset``; gate-level runs from random starts
   * - R7
     - A synchronizer and a pipeline stage on ``rst_fabric_n`` drop the first beats after the
       release and put ``clk_fabric`` on other flops.
     - serious
     - ``rst_fabric_n`` is synchronous to ``clk_fabric`` and clears the two valid registers
       directly. The data registers have no reset.
     - bench run ``fabric``
   * - R8
     - Stage 2 gated by ``fab_in_valid`` passes a stale word when valid is 1 then 0.
     - serious
     - Stage 2 is gated by stage 1's valid.
     - bench run ``fabric`` (isolated and alternating valids)
   * - R9
     - East-west routing through a 96 um spine needs 1,191 tracks on M6 over a bank, against
       about 1,156.
     - serious
     - The spine has a corridor of cell rows above and below the bank row: 18 um at first
       (spine 120 um), 30 um (spine 144 um) since the first detailed route, which failed where
       the east-west wires of a side converge on the centre through the inner bank's column
       (3,307 wires on 3,277 tracks).
     - early global route of the top floorplan (runs/top_early_grt.rst): the corridors carry the buses, M6 over A bank 0 is at 96% of capacity; band count at each bank on the global route (runs/top_detail_route.rst)
   * - R10
     - A cluster outline sized from the synthesis area lands at 60 to 68% after scan, hold
       buffers and the clock tree.
     - serious
     - The outline is sized from the scan-inserted area times the growth to routing, at 54%.
     - floorplan check in CI; utilization of the routed cluster in ``make targets-check``: 52.75%
       on the first outline (growth 1.16, the routed cluster grew by 1.127), 54.41% on the outline
       sized with 1.14 (runs/join_cluster_outline.rst, runs/top_eco_corners.rst)
   * - R11
     - If synthesis is 15% small, the sizing rule picks five lanes, which need 160 carry words
       and five slots on a four-slot port.
     - serious
     - Only three or four lanes are built.
     - elaboration check in the testbench (64 x ``LANES`` <= 256, 32 x ``LANES`` <= 128)
   * - R12
     - 1.6% of top drop is too little for this bump grid at the expected load.
     - serious
     - The 2.4% at virus power is shared as 0.6% for the cluster and 1.8% for the top.
     - IR run of the floorplanned top grid (runs/top_early_ir.rst): 1.05% VDD, 1.31% VSS at 150 mW
   * - R13
     - An H-tree that reaches the cluster pins and the spine's leaves together clocks the
       cluster's registers later by the cluster's own tree.
     - minor
     - The cluster pins are tapped earlier by the cluster's routed insertion delay less 80 ps, so
       its registers are clocked 80 ps after the spine's, for ``scan_enable``; the spine side has
       551 ps into a cluster and 391 ps out of one (spec, Clock structure).
     - flat timing at SS and FF, hold on ``dist_*`` and setup on ``coll_*``
   * - C1
     - B starts ten cycles before job 2's configuration beat arrives on A, so up to 40 B records
       are masked with the old mask and pairs are lost.
     - serious
     - B is held until A has accepted the job's first data beat, so the new mask is in force.
     - bench run ``config``; directed case from the model
   * - C2
     - Boundary s is uncut in tiles t and t + 1 and cut in t + 2. A fix-up that matches carries
       with a one-bit tile number takes lane s's end of tile t for tile t + 2's B side.
     - serious
     - Uncut boundaries exchange nothing, carries and slots are matched by a 2-bit tile tag,
       and lanes can be at most three tiles apart (two held tiles a reader, two halves a lane).
     - directed case ``lanes_two_tiles_apart`` (bench run ``cases``); bench run ``carries``; fix-up assertion on tags
   * - C3
     - A one-beat configuration packet sent with ``a_tlast`` = 1 ends relation A as empty.
     - serious
     - TLAST and TKEEP are ignored on a configuration beat.
     - bench run ``config``
   * - C4
     - A tile limit of one tile with 4,096 records a side fills the window and never reaches
       TLAST, so the engine hangs.
     - serious
     - The limit counts tiles of 1,024 steps, 0 means none. At the limit both relations are
       accepted and discarded through TLAST, and status reports ``limit_reached``.
     - bench run ``config``; directed case from the model
   * - D1
     - The cut probe of a boundary with no A record in the tile before it reads ``A[i0 - 1]``,
       which the window may already have overwritten.
     - serious
     - The window keeps the record before the oldest needed one.
     - window unit test (free-space rule)
   * - D2
     - With a tile limit, the last tile's end boundary can be cut, but no lane takes its right
       side, so the fix-up slot never closes and the status beat never leaves.
     - serious
     - The boundary at the end of the last joined tile is never cut.
     - bench run ``config``
   * - D3
     - The end boundary's cut probe reads ``B[j0 + 1024]``, the 1,025th record of the tile, so
       a tile of only B records must wait for the previous tile to leave the window.
     - minor
     - Accepted: it costs throughput only on tiles of almost all B records, and never deadlocks
       because distribution does not wait for the search.
     - bench run ``short`` (1024n + 200 records)
   * - D4
     - Two empty relations give no tile, and a drain rule that waits for the first tile's end
       items never sends the status beat.
     - serious
     - The search reports zero tiles at once and the status beat follows.
     - bench run ``short``
   * - D5
     - With the window freed only when a tile has been sent by every reader, the search of tile
       t + 2 waits for tile t, and the workload takes 239.3 cycles per 1,024 steps.
     - serious
     - Records are freed as soon as their words are fetched, and odd lanes load B first, so the
       readers use both sides' banks. The workload now takes 215.1 cycles.
     - bench run ``workload``; distributor unit test (free pointers never pass a needed record)
   * - D6
     - The plan's 17,000 cells for the spine do not hold sixteen lane readers with their
       bank-to-reader return paths and a collector with four 8-entry input buffers: the top
       synthesizes to 59,852 logic cells against the 51,000 that sign-off allows.
     - serious
     - The return paths were halved and unqualified resets removed first (60,221 cells). After
       the freeze, register groups that load on one event were put behind clock gates, the
       collector's buffers and the readers' output words are read as AND-ORs of one-hot selects,
       and the second fabric stage is held inverted: 49,309 cells, with every port and cycle
       kept. The collector's buffers keep their eight entries.
     - size check of ``signoff run``; runs/top_synth.rst (Size); every bench run
   * - D7
     - The cluster was signed off taking ``scan_enable`` at its pin a quarter period after its
       registers' clock, and the top's port had the same quarter, so nothing was left for the
       wires from the port to the clusters: ``scan_enable`` into every cluster failed by 100 to
       150 ps once the tree was built.
     - serious
     - The top's port takes a tenth of the period, and the clusters' registers are clocked 80 ps
       after the spine's. Flat timing then read -42.7 ps into one cluster's clock gate at SS
       with placement parasitics (``make flat-timing`` on the repaired top of ``015ecdd``);
       on the routed top of ``0abc9d6`` it passes (+14.1 ps SS).
     - runs/top_cts.rst, ``make flat-timing``
   * - D8
     - The tree builder clocks each clock gate at the end of the register tree with a subtree below
       it, so a gate's enable loses about 200 ps and the collector's pack gate failed by 209 ps.
     - serious
     - Gates with more than 32 registers are split into copies clocked at the leaves.
     - runs/top_cts.rst
   * - D9
     - Every south pin's wire crosses a cluster on M7 alone, and the buses between the centre and
       the outer banks cross the inner banks on M6 alone; the top's global route overflowed.
     - serious
     - Pins stand four tracks apart and M4 to M7 keep no capacity margin, which took the
       overflow from 26,435 to 3,323. The rest, on M6 along the south edge, went with the taller
       corridors: the top's global route of the flow of ``2590c96`` has no overflow.
     - runs/top_route.rst, runs/top_grid_signoff.rst
   * - D10
     - The cluster's Liberty views, written by ``write_timing_model``, hold its inner clock and
       data delays without the 5% derates and at no input slew. On ``u_cluster_2/dist_data[46]``
       the slow view's setup is -131.7 ps, where the cluster's own timing of that path gives
       -110.4 ps and flat timing of both routed levels gives -99.5 ps, so the top, signed off on
       the views, read +3.2 ps on a path that flat timing read at -28.9 ps (``cb62e08``,
       runs/top_eco.rst). The hold arcs are
       optimistic in the same way (173.1 ps in the view against 194.7 ps in the cluster's own
       timing at SS).
     - serious
     - The top's global route stage, and its ECO stage, time every path that a cluster
       captures with 32 ps more setup uncertainty, set on the clusters' clock pins, and repair
       those paths with it (flow/top/estimate.tcl); flat timing of the top so built passes setup
       (+9.5 ps SS). The pins' setup uncertainty took the place of their hold uncertainty too,
       so that route's hold repair stopped short at the clusters' inputs (flat hold -3.6 ps FF);
       the stage now gives it back. Flat timing of the top routed so since, at ``0abc9d6``,
       passes (+14.1 ps SS, +1.4 ps FF). The placement, tree and first repair still time the
       top on the views as written. Measured pin by pin on the final databases of ``0abc9d6``,
       the 32 ps still covers setup into the clusters (31.9 ps at most), but the views are also
       optimistic by up to 13.4 ps of hold into the clusters at FF (19.7 ps at SS) and 7.6 ps of
       setup out of them, for which no stage allows. Flat timing judges those paths and passes;
       the +1.4 ps FF above is such a path. A rebuild of the top should repair with allowances
       for both. The top's own views, timed against their netlists in a harness, overstate
       slack by up to 58.5 ps of setup and 94.2 ps of hold at SS (59.0 ps of hold at FF); the
       integration notes give the margin by port group.
     - flow/top/estimate.tcl, ``make flat-timing``, ``make view-optimism``, ``make view-harness``,
       runs/top_grt_rc.rst, runs/top_eco_corners.rst, runs/top_view_optimism.rst
