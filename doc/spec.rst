Merge-join engine specification
===============================

The merge-join engine joins two key-sorted relations that arrive on AXI4-Stream ports A and B and
returns every pair of records with equal keys on a 512-bit output stream. It is one of four such
engines in the database accelerator. It is built in ASAP7 at 1.06 GHz as a top level, the spine,
and one hardened partition, the join cluster, which is placed four times. The engine also carries
the memory-side block's 512-bit fabric bus through two flop stages on its own clock.

The ports, the job rules and every result that you can see from outside are specified in
:doc:`interface`. The units and their internal interfaces are in :doc:`units`. How the design is
verified is in :doc:`verification`, and what you need to place the engine in a chip is in
:doc:`integration`. The findings of the design review and their fixes are in
:doc:`design_review`.

How the engine joins
--------------------

Both relations are merged in key order, with ties going to A. The merged order is cut into tiles
of 1,024 merge steps, and every tile into 16 sub-slices of 64 steps. Each of the 16 join lanes
(four in each cluster) takes one sub-slice of every tile, merges its A and B records one key
compare a cycle, and joins each B record with the run of equal A keys that precedes it. Pairs
whose records fall in two sub-slices are found by the boundary fix-up, which takes the records
with the boundary key from both sides of a cut boundary and emits their cross pairs.

.. list-table::
   :header-rows: 1

   * - Step
     - Unit
     - Level
   * - Skid buffer, configuration, key mask, job hold
     - ``stream_in`` (A and B)
     - top
   * - Next 2,048 records of each relation
     - ``window_buffer`` (4 x ``fakeram_256x128`` a side)
     - top
   * - Co-rank searches on the 16 diagonals of a tile, cut flags
     - ``split_search``
     - top
   * - One lane reader a lane, one 256-bit port a cluster
     - ``distributor``
     - top
   * - Load, merge, replay, carries
     - ``join_lane`` (one ``fakeregfile_128x64`` each), four in ``join_cluster``
     - cluster
   * - Cross pairs at cut boundaries, overflow flag
     - ``boundary_fixup`` (``fakeram7_128x64``)
     - top
   * - Output beats and the status beat
     - ``collector``
     - top
   * - Key mask, tile limit, counters
     - ``config_status``
     - top
   * - Fabric pass-through
     - ``fabric_pipe``
     - top

The engine holds 8 + 4 x ``LANES`` + 1 = 25 SRAM macros at ``LANES`` = 4. The kit's simulation
models of the three macros are unusable (one is an empty stub, one has the wrong ports and one ORs
the written data into the old word), so the project has its own models in ``sim/macros/``.

Sizing
------

``LANES``, the lanes of one cluster, sets the size. The hand-off accepts three to five. Five lanes
would need 160 carry words in a 128-word macro and five record slots on a 256-bit port, so only
three and four are built. A tile is 64 steps a lane, so the tile is 1,024 steps at four lanes.
``LANES`` is chosen to bring the placed cell count nearest 117,000.

At four lanes the routed cluster holds 22,072 cells and the top 59,290 at its placement stage
(with the RTL change for the size check and the cluster outline of 159.84 um, RTL freeze below;
the flow of ``0abc9d6``), so the engine has 4 x 22,072 + 59,290 = 147,578 cells at placement. The
tree, repair and hold buffers take the top to 76,239 cells in its final database, and the engine
to 164,527 (runs/top_eco_corners.rst). Of those, the logic cells, registers, clock gates,
inverters and ties are 117,860 (50,016 at the top and 16,961 in each cluster), and the other
46,667 are buffers, tree cells and 20,643 hold buffers that the flow adds (``make cell-census``,
runs/cell_census.rst). At least 10,076 of the hold buffers lie on scan links between flops on
two clock nets, and a trial that stitched both levels' chains again after the clock tree placed
158,273 cells at the global route, 6,254 fewer (runs/top_scan_restitch.rst). Three lanes would scale the cluster to
about 3/4 x 22,072 = 16,550 cells and remove four of the sixteen lane readers (at most about
1,040 cells each) from the top, giving about 4 x 16,550 + 55,100 = 121,300. That estimate is
nearer 117,000, so the rule points to three lanes. (On the first outline, 162.0 um, the counts
were 21,059 and 59,056, and the estimate 118,100 against 143,292.) The engine is still built at four, because the split search's order of
diagonals, the 16 carry slots and the tile of 1,024 steps are written for sixteen sub-slices, and
the 25 SRAM macros asked for are the count at four lanes. The change is listed as open in
``signoff/pending``.

Throughput
----------

The stated throughput is one tile of 1,024 steps in 224 cycles or fewer, for identical sets of
unique keys on A and B (512 records of each a tile). The units are sized so that none of them
needs more than about 200 cycles for such a tile.

.. list-table::
   :header-rows: 1

   * - Unit
     - Work per tile
     - Cycles
   * - ``split_search``
     - 11 + 10 + 9 + 8 + 7 probes on the critical groups, one cut probe a boundary, a 3-cycle loop
       (2 cycles of read latency and 1 of compare)
     - 36 + 33 + 36 + 64, about 175
   * - window bank
     - 64 writes, about 68 reads, about 36 probes
     - about 168 of the tile's cycles
   * - lane
     - load 64 records at one a cycle while the previous sub-slice merges at one step a cycle
     - about 70
   * - cluster output
     - 128 joined records and 4 end items
     - 132
   * - collector
     - 512 joined records at four a beat
     - 128

The search of a tile overlaps the distribution of the previous one, so the tile rate is set by the
search and the banks. The measured figure is printed by the workload run as
``FIGURE steps1024_cycles``.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (func)
     - Period (shift)
     - Reaches
   * - ``clk_join``
     - 0.943 ns
     - 10 ns
     - every register but the fabric stages, all SRAMs, the clusters
   * - ``clk_fabric``
     - 1.000 ns
     - 10 ns
     - the two fabric stages and nothing else

The two clocks are asynchronous and no signal crosses between them. Setup uncertainty is 30 ps
and hold uncertainty 8 ps in both modes, with 5% on-chip variation on cells and nets and 10% on
the SRAMs, whose views are typical only. Setup is signed off at SS (0.63 V, 100 C), hold at SS
and FF.

In shift mode ``scan_enable`` is 1, both clocks run at 100 MHz and the clock gates pass the
clock through their SE pin. Scan is inserted after synthesis: every DFFHQN is swapped for an SDFH
and the chains are stitched by location, one clock domain a chain, at most 400 flops (380
planned), never ending on a synchronizer's first stage.

Resets
------

Every control register is reset synchronously, because the kit's scan flops have no asynchronous
reset. Data registers, whose every read is qualified by a valid or state bit, have no reset.
``rst_join_n`` is synchronized by ``sync_2ff`` and registered once in the spine, and each cluster
registers it once more. ``clock_gate`` ORs its domain's reset into the enable, so a gated register
is cleared like the others. ``rst_fabric_n`` is synchronous to ``clk_fabric`` and clears the two
fabric valid registers directly, so the first word after the release keeps the two-cycle latency.
The minimum lengths are in :doc:`interface`.

Floorplan
---------

The die is a rectangle of 1.34:1 (332.262 x 248.4 um), 11% short of the required "about 3:2";
that miss is open in ``signoff/pending`` (die_shape), with the spine height below as its cause.
The spine runs east to west across the middle and holds the top's logic and SRAMs. The four clusters sit two above and two below it, 12 um apart in each row,
with their ports facing the spine. The north copies are mirrored about the x axis.

.. list-table::
   :header-rows: 1

   * - Figure
     - First estimate
     - Current
     - Derivation
   * - cluster outline
     - 174 x 60 um
     - 159.84 x 51.84 um
     - (2,493.3 um\ :sup:`2` synthesized + 298.4 um\ :sup:`2` of scan flops) x 1.14 for taps,
       tree, repair and hold buffers, plus four 281 um\ :sup:`2` macros, at 54% utilization,
       gives 7,974 um\ :sup:`2` of core. The first outline allowed 1.16, and the routed cluster
       grew by 1.127 and landed at 52.75%; 1.14 is that growth with room for the hold buffers
       that the last repair before routing adds to keep the ECO empty. The height is a multiple
       of 8.64 um (rows and the M4 and M6 pitches), so a mirrored copy stays on track
   * - spine height
     - 120 um
     - 144 um
     - an 84 um bank row and a 30 um corridor of cell rows above and below it. East of the
       inner A bank (west of the inner B bank) all east-west wires of a side converge on the
       centre; with 18 um corridors 3,307 of them crossed that column on 3,277 free horizontal
       tracks, and the detailed route failed there (runs/top_detail_route.rst). 30 um corridors
       (57.1 tracks per um on M2, M4 and M6, plus 1,220 on M6 over the bank) put those wires at
       70% of the tracks
   * - die
     - 360 x 240 um
     - 332.262 x 248.4 um
     - 2 x 159.84 + 12 wide, 2 x 51.84 + 144 high, plus the edge margins

The top crosses the clusters on M7 only, which is vertical, so all east-west wiring stays in the
spine. Over a bank only M5 to M7 are free, so the corridors carry the fabric bus, the east-west
buses and their repeaters on M2, M4 and M6. West to east the spine holds fabric stage 1, the four
A banks, the centre (split search, distributor, fix-up and its macro, collector, configuration),
the four B banks and fabric stage 2. The fabric stages are placed so that each segment meets its
budget: 520 ps from the west pin to stage 1, 970 ps between the stages and 470 ps from stage 2 to
the east pin, each less the uncertainty.

Streams A, B and the output have their pins on the south edge, A's under the A banks, B's under
the B banks and the output's in the centre, and reach the spine on M7. The pins on the north and
south edges stay off the M7 power straps, so that each pin's wire runs straight over its cluster,
and the channels between the clusters have no cell rows: a cell there would pull the pin wires of
its row sideways over the clusters, where the top has only M7. The fabric bus enters on
the west edge and leaves on the east edge. Scan pins are on the north edge.

Clusters route signals on M1 to M6. The top routes signals on M1 to M7. M8 and M9 carry power only.
The top's flow reads a routing copy of the cluster abstract whose M6 obstruction is cut into
columns at the gcell boundaries of the placed clusters (``flow/top/cluster_route_lef.py``): the
global router halves M7 over a block obstruction on M6 that spans several gcell columns, which
left four of nine M7 tracks over the clusters for the pins' wires. The columns block the same
area less slits of 1 nm; the delivered abstract is the cluster's own.

Clock structure
---------------

The ``clk_join`` pin is at the south centre. Its trunk runs up the south channel to the centre of
the spine, where an H-tree feeds the four cluster clock pins, each in the middle of the cluster's
spine-facing edge, and the spine's leaves. The tree clocks the clusters' registers (the pin's
arrival plus the cluster's insertion delay from its routed views) 80 ps after the spine's
(``cluster_register_offset`` in ``flow/top/backend.tcl``), because each cluster takes
``scan_enable`` a quarter period after its own registers' clock and the wires from the port need
that time. Each cluster port keeps half the
period inside the cluster, against its own registers' clock, so the spine side has about half the
period plus 80 ps (551 ps) to a cluster input and half less 80 ps (391 ps) from a cluster output.
``clk_fabric`` enters on the west edge and reaches only the
two fabric stages.

In the bank row, M4 is blocked by the banks and M6 carries the buses across the row, so a clock
net with sinks on both sides of a bank is routed round the row's end. No register or clock gate
is clocked by a leaf buffer on the other side of a bank from it: clock gates are copied for each
side of each bank before their groups of 32 registers are formed, and the flow's tree stage
moves any sink that the tree builder leaves across a bank to a leaf net on its side, and stops
if one remains (runs/top_route.rst).

Power grid and IR drop
----------------------

Supply enters only from bumps on a 40 um grid at (20 + 40i, 20 + 40j) um from the die's
lower-left corner, with VDD where i + j is even and VSS where it is odd. The top's grid is M9
(vertical) and M8 (horizontal) over the whole die, M7 straps down to the clusters' M6 pins and to
the spine, and M5 and M6 over the banks to their M4 supply pins. A cluster's grid is its M1 and
M2 rails with M5 and M6 straps, and its supply pins are on M6.

The M8 and M9 straps are 2.0 um wide every 3 um, at 1.0 um spacing: the widest that the deck's
M8.W.5 and M9.W.5 allow, with the spacing of M8.S.8 and M9.S.8. The first routed top had 1.6 um
straps every 4 um and dropped 6.37% (runs/top_make_signoff.rst), most of it along the clusters'
supply pins, which its abstract gave as one shape for each 161 um M6 strap, so that the analysis
drew each cluster's current through the strap's middle. The cluster's LEF view now gives each
strap as 15 overlapping pieces over the same metal (``flow/cluster/views.tcl``), and the current
is drawn along the strap, as its cells draw it. A solve of that run's supply network with both
changes put the drop at 0.99%, and at 1.33% VDD and 1.37% VSS with each cluster's current spread
evenly over its straps. The top routed with both changes dropped 0.91% on VDD and 0.86% on VSS at
278.6 mW (signoff's ir, runs/top_grid_signoff.rst). On the die of 332.262 um the top of ``0abc9d6``
drops 1.45% on VDD and 1.40% on VSS at 271.9 mW (runs/top_eco_corners.rst).

The hand-off asks for 3% of static drop at 1.25 times the virus power. Static drop scales with
current, so at the virus power itself the whole path may drop 3% / 1.25 = 2.4%. Because the drops
of the two levels add, the budget is shared: 0.6% for the cluster from its pins, and 1.8% for the
top from the bumps to any cell or cluster pin. These are the specification's limits for the two
levels. The load is the workload run's activity, with each SRAM's full-access power added
(``fakeram_256x128`` 4.5 mW, ``fakeregfile_128x64`` 2.5 mW, ``fakeram7_128x64`` 2.0 mW). The
SRAMs alone take 8 x 4.5 + 16 x 2.5 + 2.0 = 78 mW, and the whole load was expected near 150 mW;
the routed top of runs/top_make_signoff.rst drew 278.3 mW at the workload, 228.6 mW of it in the
clusters and macros, and the top of ``0abc9d6`` draws 271.9 mW (runs/top_eco_corners.rst).

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - A, B and ``m_tready`` inputs
     - 380 ps input delay, so 943 - 380 - 30 = 533 ps to the first register, less 5% derate
   * - stream outputs
     - 470 ps output delay, so 443 ps from the last register
   * - fabric bus and ``rst_fabric_n``
     - 450 ps input and 500 ps output delay on the 1 ns period
   * - SRAM read
     - 218 ps clock to output plus 10% derate on the typical-only view, about 240 ps
   * - SRAM setup and hold
     - about 50 ps setup, also derated, and about 50 ps of hold to repair at every corner
   * - top to cluster
     - half the period (471 ps) inside the cluster at each port; on the spine side 551 ps to a
       cluster input and 391 ps from a cluster output, since the clusters' registers are clocked
       80 ps after the spine's (Clock structure); there ``coll_valid`` also drives clock gate
       enables and fill counters in the collector before any register

Long paths are fixed in the RTL first. Before routing, the placed timing at SS with scan flops,
clock gates, OCV and uncertainty must be within about 5% of the period. SLVT cells stay at or
below 32% of all cells.

Levels and sign-off
-------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Configuration
     - Limits
     - Instances
   * - top
     - ``signoff/merge_join.toml``
     - ``signoff/merge_join.limits.toml``
     - ``merge_join``
   * - cluster
     - ``signoff/join_cluster.toml``
     - ``signoff/join_cluster.limits.toml``
     - ``u_cluster_0`` to ``u_cluster_3``

The limits files hold the specification's limits and are not edited in this repository. What is
not met yet is listed in ``signoff/pending``, the one list of open items that ``signoff run``
accepts. The mutants that the benches let survive are listed in doc/verification.rst, Results on the RTL.

RTL freeze
----------

The RTL is frozen at commit ``9430690``, the RTL that both levels' layouts are built from. After
the freeze an RTL change needs a reason from a report, a review finding or a failing test, and the
commit that makes it names the reason. The outline at the freeze:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die (``merge_join``)
     - 332.262 x 248.4 um (336.582 x 224.4 um at the freeze; see below)
   * - cluster outline (``join_cluster``)
     - 159.84 x 51.84 um (162.0 x 51.84 um at the freeze; see below)
   * - channel between the clusters of a row
     - 12.000 um
   * - spine between the cluster rows
     - 144.18 um (y = 52.11 to 196.29 um; 120.15 um at the freeze)

After the freeze the corridors above and below the bank row were made 30 um high in place of 18
um, which made the spine 144 um and the die 248.4 um high. This is a floorplan change with no RTL
change; its reason is the first detailed route of the top, which failed in the corridors beside
the inner banks (runs/top_detail_route.rst).

The cluster outline was then narrowed from 162.0 to 159.84 um, which made the die 332.262 um
wide, again a floorplan change with no RTL change. Its reason is the targets check of
``make signoff`` at ``1e14cbc``, which read the routed cluster at 52.75% against 54%
(runs/join_cluster_outline.rst).

The top's synthesized size called for an RTL change after the freeze. The size check of
``make signoff`` at ``dd16e8c`` counted 60,221 logic cells against the 51,000 that it allows
(runs/top_synth.rst, Size). The change keeps every port, every cycle of the engine and the
workload's 215.1 cycles per 1,024 steps. It adds clock gates to register groups that load on one
event (the stream inputs' skid entries, the split search's boundaries and FIFO entries, the lane
readers' slots and fetch pointers), reads the collector's buffers and the readers' output words
as AND-ORs of one-hot selects, and holds the second fabric stage inverted.

The bench's join reset check, which reads the ports at each rising edge, failed on that RTL:
``a_tready``, ``b_tready`` and ``m_tvalid`` were still high at the fourth edge after the
assertion. The change clears the ports' ready and valid registers from the synchronizer's
output, one edge before the rest of the join domain is reset (:doc:`verification`, Runs). The
top synthesizes to 50,009 logic cells.

The lane count that the sizing rule points to (``lanes_sizing``) could still call for an RTL
change, with its reason on record in ``signoff/pending``.
