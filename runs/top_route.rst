Top global route after repair
=============================

The repaired top (79,590 cells, clock trees and hold buffers in) was global-routed on M2 to M7
with M8 in the range at no capacity, as in ``runs/top_early_grt.rst``. The stage asks for no
overflow, so a run that keeps any fails. Each trial below ran ``global_route`` on a copy of the
repaired database with ``-allow_congestion``, so that its congestion report could be read.

First runs
----------

The first run of ``flow/top/global_route.tcl``, with the platform's 25% margin on every layer and
10 congestion iterations, was still iterating after 50 minutes, disabling non-default rules on
clock nets to make room, and was stopped. Routed once without iterations, the same placement
started from 84,384 overflowing gcell edges:

===== ====== ========= ======== =======================
Layer 25%    10% M4-M7 0% M4-M7 0%, pins 4 tracks apart
===== ====== ========= ======== =======================
M2    10,326 2,924     1,094    1,238
M3    4,109  3,618     1,100    101
M4    38,376 13,994    4,983    9,773
M5    4,851  5,257     2,629    18
M6    14,711 11,216    8,721    15,016
M7    12,011 11,889    5,754    289
Total 84,384 48,898    24,281   26,435
===== ====== ========= ======== =======================

Binned by place, the overflow lay in two kinds of spot. Vertical overflow crossed the south
clusters, where every stream pin's wire runs on M7 alone and the pins stood two tracks apart,
about four to a gcell against three free tracks. Horizontal overflow lay over the two banks
next to the centre (x = 100 to 120 um and 220 to 240 um), where M4 is closed and the buses
between the centre, the outer banks and the fabric stages cross on M6 alone.

Changes
-------

* The pins stand four tracks apart (``pin_spacing_tracks``), which spreads the 1,165 south pins
  evenly over the edge. This needed a new placement: its WNS was +0.6 ps with ideal clocks, and
  after the tree and repair setup was -0.4 ps (TNS -0.6 ps) at SS and hold +19.2 ps at SS and
  +5.3 ps at FF. M7's overflow fell from 5,754 to 289 and M5's from 2,629 to 18.
* M4 to M7 get no capacity margin, and M2 and M3 keep the platform's 25% for pin access.

With both, 10 congestion iterations took the overflow from 26,435 to 3,323::

    M2   758709   326590   43.05%   4 / 0 / 116
    M4  1072113   489184   45.63%   4 / 0 / 75
    M6  1035394   464110   44.82%   5 / 0 / 3038
    M7  1355801   179334   13.23%   0 / 1 / 94

The bank row is clear. What remains is M6 along the die's south edge between x = 120 and 200 um,
where the joined stream's pins enter over the south clusters and next to their channel, and a
few hundred edges along the north edge among the scan pins.

Pins off the straps and no rows in the channels
-----------------------------------------------

The 10-iteration trial above left its overflow on M6 over the south clusters. Two causes were
read from the database and the congestion report:

* The pin placer put 179 of the 1,334 M7 pins under or beside an M7 power strap, which runs over
  the clusters from the die edge to the spine. Such a pin's wire can't climb its own track and
  must jog, and over a cluster M6 has no capacity. ``flow/top/place.tcl`` now closes each strap's
  span to the pins (``keep_pins_off_straps``). A first margin of one track left pins in gcells
  that a strap crosses, where the global router has no M7 capacity at all, so the margin is
  0.6 um, more than a gcell. The pins stand three tracks apart, since four would no longer fit
  the open edge.
* 365 of the joined stream's output drivers had been legalized into the south channel between
  the clusters, the nearest free rows to their pins, so their pin wires ran sideways over the
  clusters to the channel. The floorplan now has no rows beside the clusters
  (``remove_cluster_rows`` in ``flow/top/macros.tcl``), and the clock and scan-enable port
  buffers that the tree stage put at their pins go to the nearest spine row instead.

With both, placement ended at WNS +0.8 ps (ideal clocks), repair at -0.0 ps setup and hold
+10.8 ps SS / +7.4 ps FF, and the global route started from 4,885 overflowing edges instead of
26,435, with the vertical overflow over the clusters down from 1,011 to 132. Moving the clock
port's buffer from the pin to the spine's edge put 52 um of trunk in front of it: the spine's
registers now see their clock at 550.4 ps (was 472.0 ps), the clusters' at 635.3 ps, 85.0 ps
later (``reports/cts.balance.txt``).

After 10 congestion iterations (trial with ``-allow_congestion``) the overflow was 2,394 edges,
again on M6 over the south clusters between x = 140 and 200 um and along the north edge. The
overflowing routes were the joined stream's: from a driver at the spine's south edge, down the
channel and back west over the cluster in a staircase to the pin, although the pin's own M7
column over the cluster still had two free tracks (gcell map of the trial). Over a cluster the
global router leaves four of the nine M7 tracks of a gcell; the five others stay blocked with no
signal net and no power grid in the database, and only vanish with the cluster instance removed,
so the reduction comes from the router's handling of the block and was not traced further. The
flow's 30-iteration global route on this placement was stopped at iteration 27 after an hour,
at about four minutes an iteration.

Pin buffers in the spine
------------------------

``flow/top/place.tcl`` now buffers every port (``buffer_ports``, BUFx4f) and moves the buffer of
each north and south pin into the spine's edge row straight inside its pin, marked do-not-touch,
so that the pin's net is one straight M7 run over its cluster and every other route has both
ends in the spine. The flag is cleared at the end of placement, because the repair after the
tree must be free to put repeaters on the buffers' inner nets (with the flag kept, the tree
stage's ``repair_design`` stopped with RSZ-3006). 1,277 pins got a buffer in the spine's edge
rows; 56 inputs that the logic doesn't use have none.

Placement ended at WNS -0.1 ps (TNS -0.2 ps) with ideal clocks; after the tree and repair, setup
-2.3 ps at SS and hold +17.8 ps SS / +7.4 ps FF with placement parasitics, 80,074 cells, SLVT
3.87% (``make targets-check`` on ``repair.odb``). Global route trials with
``-allow_congestion``:

============================================ ============= ==============
Database                                     0 iterations  10 iterations
============================================ ============= ==============
placed, before the tree                      2,289         2,337
repaired, after the tree                     4,947         2,306
============================================ ============= ==============

Before iterating, every overflowing edge was in the bank row, none over the clusters. After
10 iterations, on both databases, the overflow was back on M6 over the south clusters (x = 140 to 200 um, y below
12 um) and along the north edge, now on 256 nets that are mostly the pins' own nets, whose two
ends stand straight above each other: the router's negotiation moves them sideways over the
cluster. The gcell map of the earlier trial shows why they have no room: with four M7 tracks
left to a gcell over a cluster and two to three pins in it, a column keeps one or two free
tracks at best, and none beside a strap. The pins can't stand further apart, since the south
edge has 1,167 of them.

M7 over the clusters: the router's transition-layer rule
--------------------------------------------------------

The source of the missing M7 tracks is in the global router (OpenROAD 26Q2, ``grt``): after the
obstructions it finds the "transition layers", those whose default via is wider than 0.8 of the
track pitch, and halves their capacity over every gcell that a block's obstruction on the layer
below covers (``adjustTransitionLayers``, meant to leave room near fat vias down into a block).
M7 is such a layer, and the cluster abstract's M6 obstruction covers the whole cluster, so M7 kept
4 of its 9 tracks in each gcell over the four clusters. The rule skips an obstruction that lies
inside one gcell column. Trials on the repaired database of the run above, routed from its DEF
with a variant of the abstract and only ten signal nets (gcell capacity and blocked tracks of M7
at y = 22.8 um over a south cluster):

==================================================== ===========================
Cluster abstract                                     M7 over a cluster
==================================================== ===========================
as written (one M6 rectangle)                        9 tracks, 5 blocked
no M6 obstruction                                    9 tracks, 0 blocked (M6 halved instead)
M6 in columns ending 1 nm short of each gcell edge   9 tracks, 0 blocked
==================================================== ===========================

An attempt to cut the master's obstruction inside the database failed: ``odb::dbBox_destroy`` on a
master's obstruction box leaves it in place without an error, so the cut has to be made in the
LEF. With all nets and the column abstract, the repaired database routed from 4,785 overflowing
edges before iterating to 38 after 10 iterations (was 4,947 and 2,306); M7's resources rose from
1,355,801 to 1,828,854.

The top now reads a routing copy of the abstract, ``build/merge_join/join_cluster.route.lef``,
written by ``flow/top/cluster_route_lef.py``: the M6 obstruction is cut into 567 columns, each
ending one database unit (1 nm) short of a gcell boundary of either cluster origin (0.288 and
174.288 um, gcell 0.57 um). The columns block the same area less slits of 1 nm, narrower than any
wire or via, and every other layer, pin and obstruction is copied unchanged; the GDS stream still
names the cluster's own abstract. ``check_cluster_columns`` (``flow/top/query.tcl``) stops the
macros and global-route stages when a column of a placed cluster crosses a gcell boundary. It
was run on three inputs: the routing copy (passed, 567 columns), a copy cut for an origin of 0
(failed: 1,132 columns cross a boundary) and the abstract as written (failed: one M6 rectangle).

The flow rebuilt the top from the floorplan on the routing copy: placement and repair came out
as before (placement WNS -0.1 ps with ideal clocks). Its global-route stage (30 congestion
iterations, 25% margin on M2 and M3, timing-driven) ran 50 minutes and stopped with GRT-0116:

======= ========= ========= ==========
Layer   Resource  Demand    Overflow
======= ========= ========= ==========
M2      764,192   311,396   0
M3      1,045,501 425,389   0
M4      1,072,919 477,862   127
M5      1,189,739 314,172   1
M6      1,033,983 470,139   10
M7      1,828,854 199,888   0
Total   6,935,188 2,198,846 138
======= ========= ========= ==========

The congestion report keeps five 2D edges, all horizontal beside the inner west bank
(x = 100 to 120 um); the rest is layer assignment's M4 in the same columns. M2 stood at 41% of
its derated capacity, so the next run gives M2 and M3 a margin of 15% instead of 25%
(``flow/top/routing.tcl``).

With the 15% margin (flow of commit ``77675f0``) the stage's global route ended with no
overflow after 22 of its 30 congestion iterations, in 25 minutes 41 seconds:

======= ========= =========
Layer   Resource  Demand
======= ========= =========
M2      870,201   350,727
M3      1,143,085 435,702
M4      1,072,919 455,597
M5      1,189,739 276,389
M6      1,033,983 459,486
M7      1,828,854 186,318
Total   7,138,781 2,164,219
======= ========= =========

Total wire length 1,424,652 um on 81,818 nets. With the global route's parasitics the timing
fell from the repair stage's figures (setup -2.3 ps SS, hold +7.4 ps FF with placement
parasitics) to setup -156.8 ps at SS and hold -124.3 ps at FF (``reports/routed.timing.txt``).
The stage's ``repair_design`` then fixed 102 slew violations (176 buffers) and
``repair_timing -setup`` took setup to -40.2 ps (11 endpoints, -203 ps TNS; worst at the port
``scan_out[18]``). 2,495 endpoints missed hold at FF before its hold repair. The worst are the
scan inputs into the clusters: a ``scan_in`` port goes straight through its port buffer into a
cluster's ``scan_in``, whose view asks 110.8 ps of hold after its clock pin at FF, and the
cluster's clock pin sees its edge 72.7 ps after the port budget's reference (350.1 ps against
277.4 ps), which leaves -124.3 ps.

A trial with M8 opened to signals, which took the overflow to 186 before iterating and 60 after
10, is not used: the specification's layers give M8 and M9 to power only.

Cluster clock branches
----------------------

The stage's hold repair ran 43 minutes on one thread without printing a second line, and the
run was stopped. The misses follow from the clusters' clock: with placement parasitics the
repaired database had ``u_cluster_3/clk_join`` at 205.7 ps at FF against the port budget's
reference of 261.1 ps (hold +10.4 ps on ``scan_in[8]``), with the global route's parasitics at
350.1 ps against 277.4 ps. The cluster tree had one root buffer (BUFx16f) driving the four leaf
buffers beside the cluster pins over about 470 um of wire, which the placement estimate (M5's
resistance) put far lower than the routed layers do; every input of every cluster then asks
about 130 ps more hold. ``flow/top/cts.tcl`` now puts a branch buffer on the die's centre line
straight between each column's two cluster pins (81.3 and 255.3 um), so that the root drives two
nets of about 90 um and each branch two of about 60 um. After the tree, the balance needed no
balance buffer (difference 0.2 ps; the spine's registers at 488.9 ps and the clusters' at
568.6 ps at SS, 80 ps apart as planned), and repair ended at setup -0.5 ps SS, hold +17.8 ps SS
and +7.7 ps FF with placement parasitics.

The global-route stage on this tree (flow of commit ``a7f903c``) again ended without overflow,
after 19 of its 30 congestion iterations and 19 minutes 33 seconds (wire length 1,422,940 um).
With the global route's parasitics, before the stage's repairs, setup was -199.1 ps at SS and hold -60.3 ps at FF, the worst hold
now inside the spine (into the collector's buffers) rather than into the clusters; the clusters'
clock pins stood at 287.7 to 292.6 ps against 350.1 ps before. ``repair_design`` fixed 97 slew
violations (173 buffers) and ``repair_timing -setup`` met setup (WNS +0.1 ps, no violating
endpoint). The hold repair then started on 1,485 endpoints, worst -140.3 ps with the 8 ps margin
on a scan input (``u_window.hold[6].word[115]``), and was stopped unfinished, so the stage saved
no database.

Clock nets across the banks
---------------------------

A scratch run of the stage on the branched tree (same flow, reports of the worst hold paths at
each step) showed where the -140.3 ps came from. Before the stage's repairs, hold at FF was
-60.3 ps; after ``repair_design`` and the incremental reroute of what it moved, the worst
endpoint ``u_window.hold[6].word[74]/SI`` missed by 126.8 ps because its clock gate's clock
arrived 137 ps later than its neighbour's: the leaf buffer ``clkbuf_leaf_24_clk_join`` (BUFx8)
took 161.6 ps at FF against 30.0 ps for the next leaf buffer. Its net ran from (208, 97) um to
four clock gates at x = 178 to 238 um, on both sides of ``u_window.side[1].bank[0]``
(x = 219.9 to 236.6 um). Over the bank row M4 is blocked by the banks and M6 is full of the buses
that cross the row, so the global route took the net round the bank's south end (down to
y = 58 um in the corridor) and back up on M7, three times the direct length. Of 2,215 clock
nets, 110 had pins on both sides of a memory.

``flow/top/cts.tcl`` now keeps the clock nets of the bank row on one side of each memory:

* A clock gate's registers are split into copies by the side of each memory level with them
  before the geometric split into groups of 32 (330 gate copies, was 216).
* After the tree builder, every sink whose leaf buffer lies across a memory (both level with it,
  on opposite sides of its centre line) moves to the nearest leaf net of the same tree whose
  buffer is on its side, up to 40 sinks a net. The tree builder's own diameter limit
  (``-sink_clustering_max_diameter 14``) was tried in a scratch run first and did not keep its
  merged leaf clusters narrower than a bank (a 22-sink leaf spanned 93 to 119 um), so it is not
  used.
* The stage stops if any sink is left across a memory. Run with a limit of 0 sinks a net, so
  that no sink can move, it stopped as it should: ``cts: 20 sinks remain across a memory from
  their leaf buffer``.

On the new tree (flow of the commit that adds this section) 20 sinks moved and none stayed across. The scratch script
that counted the 110 nets, which takes a net's pins' bounding box and so also counts nets with
pins beyond the row's ends, still finds 46 of 2,508 clock nets spanning a memory: 19 leaf nets
and the tree's trunk nets (BUFx12 drivers), which are not moved. The balance again needed no buffer (difference -6.3 ps;
top registers 482.3 ps, cluster registers 568.5 ps at SS), and repair with placement parasitics
ended at setup +0.8 ps SS, hold +21.6 ps SS and +7.5 ps FF.

Hold repair on the global route's parasitics
--------------------------------------------

With the global route's own incremental estimate, ``repair_timing -hold`` routes and legalizes
every change, which is what had kept it in its first pass. The stage now writes the global
route's parasitics to SPEF (``estimate_parasitics -global_routing -spef_file``), switches the
estimate to placement and reads the SPEF back for each corner, so that only the nets that the
repair makes or changes are estimated from placement; the incremental global route afterwards
routes them. The first run of this order stopped with a segmentation fault in the router
(``GlobalRouter::addDirtyNet`` from ``detailed_placement``): the hold buffers' nets were made
while the router was not following the database, and legalizing their buffers then marked nets
that it did not know. ``global_route -start_incremental`` now comes before the hold repair.

The stage on the new tree (same flow, 8 threads, 23 min 34 s in all):

* Global route without overflow after 18 congestion iterations, wire length 1,421,112 um;
  M2 40.2%, M3 38.3%, M4 42.5%, M5 22.9%, M6 44.3%, M7 9.9% of capacity.
* With its parasitics, before repair: setup -90.7 ps at SS (was -199.1 ps on the earlier tree),
  hold -25.5 ps at SS and -49.1 ps at FF (was -60.3 ps, and -140.3 ps after the earlier tree's
  incremental reroute).
* ``repair_design``: 82 slew violations, 140 buffers. ``repair_timing -setup``: 2,254 endpoints
  to WNS +0.1 ps. Hold repair on the read-back parasitics: 942 endpoints, 1,233 hold buffers,
  to +8.0 ps with the 8 ps margin.
* After the incremental global route of the repairs, re-estimated from the global route:
  setup -54.8 ps at SS (TNS -311.1 ps), hold +19.5 ps SS and +4.5 ps FF; 81,403 top cells,
  SLVT 3.9% of the top's cells. The worst setup path runs from the port ``m_tready`` into the
  enable of a copy of the collector's skid-buffer clock gate, whose clock arrives early
  (341.1 ps against the port budget's 552.7 ps) and whose enable wire has a slew of 197.7 ps;
  the ECO stage repairs setup again on the routed extraction.

Corridors of 30 um
------------------

The detailed route of the global-route database above did not converge: its violations sat in
the corridors beside the inner banks, whose column the east-west wires of each side crossed at
101% (A) and 92% (B) of the free horizontal tracks (``runs/top_detail_route.rst``). The flow of
commit ``e6c6c86`` makes the corridors 30 um high (spine 144 um, die 336.582 x 248.4 um) and gives
the global route the platform's 25% margin on M2 and M3 and 10% on M4 to M7, where it had 15% and
none. Every stage from the floorplan on was rerun (8 threads):

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - placement
     - 10 min 45 s
     - 70,600 cells, 10,445.5 um\ :sup:`2`; setup +1.3 ps at SS with ideal clocks
   * - clock tree
     - 51 s
     - 291 gate copies; 20 sinks moved to their side of a memory, none left across; clusters'
       registers 6.2 ps off the planned 80 ps after the spine's
   * - repair
     - 2 min 43 s
     - 81,994 cells; setup 0.0 ps at SS, hold +10.0 ps SS, +7.6 ps FF, no negative slack
   * - global route stage
     - 4 min 25 s
     - no overflow after 3 congestion iterations (global routing 1 min 13 s, against 18 min
       before), 1,302,233 um; M2 42.7%, M3 33.4%, M4 39.8%, M5 17.1%, M6 31.0%, M7 7.9% of the
       derated capacity

On the global route's parasitics, before the stage's repairs: setup -77.5 ps at SS (TNS
-6.0 ns), hold -21.6 ps SS and -18.4 ps FF. Setup repair (484 endpoints, 171 cells resized, 146
of them to a faster flavour) reached +0.05 ps; hold repair on the read-back parasitics put 1,096
buffers on 1,025 endpoints. After the incremental global route of the repairs: **setup 0.0 ps at
SS (TNS 0), hold +10.8 ps SS and +2.9 ps FF**, 83,088 top cells, 12,037.4 um\ :sup:`2`, SLVT 3.8%
of the top's cells.

``signoff run signoff/merge_join.toml --early build/merge_join/place.odb`` on this placement:
lock, placement, exceptions, constrained and sdc pass (74,597 timed endpoints); the early run
leaves the other checks out.

The band count of ``flow/top/grt.tcl`` on this global route: the cut through A bank 0 is crossed
by 2,458 east-west guides on 4,629 free tracks (53%, was 101%), B bank 0 by 2,639 (57%, was 92%);
the busiest single band is M2 in the south corridor at B bank 0 (537 of 676 tracks, 79%).

Open points
-----------

* The global-route database of the 30 um corridors meets setup and hold on the global route's
  parasitics; its detailed route is recorded in ``runs/top_detail_route.rst``.
* The clock trees' trunk nets still cross the banks, and hold at FF before repair still shows
  skew of about 100 ps inside one unit (``u_distributor.lane[1].reader``: 245.2 against
  347.4 ps of clock network delay), which the hold buffers absorb.
* The clock port's buffer stands at the spine's edge, 52 um from the pin, which added
  78 ps of insertion delay to both clocks' trees at SS.
* The kit stages' hashes cover the ORFS configuration and the stage's command, not the list of kit
  variables that the stage prints (``KIT_VARS`` in the Makefile). A build folder made before
  ``RCX_RULES``, ``GDS_FILES`` and ``KLAYOUT_TECH_FILE`` joined that list lacked them, which the
  top's extraction and GDS stages read; the top's kit file in that folder was rewritten with
  ``make top-kit-run``, which changes no stage's hash. A fresh checkout writes every variable.
