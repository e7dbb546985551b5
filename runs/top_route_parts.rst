The top's detailed route in two parts
=====================================

What was run on the top of ``40cc96a`` (RTL of ``df5b7e1``, SDC of ``580a511``, the layout to the
fill stage described in ``top_join_reset_ports``) with the route split into two stages, and what
it showed. The build folder held that top up to its fill stage and the signed-off cluster, so
no earlier stage ran again (``make top-route_start`` printed every stage up to ``fill`` as up to
date). ``TOP_THREADS`` = 12, on a machine of 15 cores and 47 GB.

Why the route is split
----------------------

The route stage ran the detailed router from the fill stage's database to zero violations or 20
passes in one run. On this machine its first pass alone takes 71 to 80 min, and the whole route
of the top of ``0abc9d6`` had taken 2 h 53 min on the machine of ``join_cluster_outline``, where
the cluster's route was 2.2 times faster; a route in one run did not fit one working period, and
the router saves nothing until it ends, so each stopped run started over from the fill stage.

The router's first three passes (0 to 2) reroute every net on the global route's guides; from
pass 3 on it reroutes only around its violations. Given a database whose nets already have
wires, it keeps those wires in passes 0 to 2 (they route only nets without wires) and repairs
around the violations from pass 3 on. So the route is now two stages, each saved:

* ``route_start`` (``flow/top/route_start.tcl``): from ``fill.odb``, passes 0 and 1, saved as
  ``route_start.odb``;
* ``route`` (``flow/top/route.tcl``): from ``route_start.odb``, the router again, to zero
  violations or 20 passes, then the antenna and connectivity checks, saved as ``route.odb``.

Against the route in one run, the top loses the third full reroute (pass 2), which in the record
of ``top_detail_route`` took the count from 8,074 to 6,270 where pass 3 then took it to 228, and
the router's own costs on its earlier markers, which it does not keep between runs.

The first part
--------------

``make top-route_start`` (3 h 11 min, ``stage route_start: done in 11448 s``):

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Violations after it
     - Memory (peak)
   * - pin access
     - 5 min 54 s
     -
     - 0.9 GB
   * - pass 0
     - 71 min 22 s
     - 42,374
     - 36.9 GB
   * - pass 1
     - 112 min 32 s
     - 10,559
     - 39.8 GB

Pass 0 gave the same 42,374 violations as the stopped route in one run of ``top_join_reset_ports``
(80 min there). After pass 1 (``reports/route_start.drc.rpt-1.rpt``), by layer: M2 4,547
(2,619 end-of-line keep-out, 686 shorts, 638 end-of-line spacing), M3 3,113 (1,357 spacing),
M4 1,707, V3 255, V4 125, V6 246, M1 362, M5 to M7 160; wire length 1,154,048 um, 1,012,373 vias.

The second part, stopped
------------------------

``make top-route`` then read ``route_start.odb`` (route stage of ``4a92f2e``). Pin access took
7 min 7 s and track assignment 52 s; the router found nets with wires and ran its pass 0 in its
incremental mode. That pass reroutes no net that has wires, yet it checks every tile and tries
each tile's violations, so it is not cheap: it had reached 60% after 50 min (7,857 violations
counted by then, 37.4 GB), about the pace of the full pass 0 of the first part. The run was
stopped there, 1 h 5 min after it began, to end the working period with nothing running; no
route stamp was written, and ``route_start.odb`` stays.

So the second part, as written, spends about three full passes (its passes 0 to 2, all in the
incremental mode) before its first repair pass: on this machine about 4 h, and some 5 to 6 h
with the repair passes, which does not fit one working period either.

A trial of another second part, not in the flow: the router set up with ``detailed_route
-single_step_dr`` (with and without ``-no_pin_access``), then one checking pass
(``drt::step_dr 7 0 0 8 0 8 0.95 3 1``: incremental mode, no reroutes) to rebuild the violation
list, then repair passes in the router's mode for violations. On the cluster (its fill stage's
database routed by pass 0 alone, 8,010 violations, 8 min 21 s on 14 threads), both runs stopped
1 min 26 s into the checking pass with ``DRT-1231`` (``Pin g_lane\[3\].lane.run_length\[2\]$_SDFFE_PP0P_/D
does not have access point``, and a second pin), so that route stays untried on the top.

The second part in single steps
-------------------------------

Trials on the cluster, each from its fill stage's database routed by pass 0 alone
(``pass0.odb``, 8,010 violations), each with the cluster's routing layers:

.. list-table::
   :header-rows: 1

   * - Run
     - Threads
     - What it showed
   * - plain ``detailed_route -droute_end_iter 0`` on ``pass0.odb``
     - 7
     - the router's incremental pass 0 stopped at 20 to 30% with ``DRT-1231`` on the same two
       pins as the single-step trial above: the stop comes from the incremental pass, not from
       the single steps
   * - single steps, the incremental pass with pass 0's own settings (``drt::step_dr 7 0 3 8 0 8
       0.95 3 1``)
     - 7
     - the same stop on the same two pins
   * - the same after removing the wires of those two pins' nets (``_12967_``, ``net4155``)
     - 7
     - past them, then ``DRT-1231`` on ``g_lane\[0\].lane.g_entry\[3\].entry_data\[41\]$_DFF_P_/D``
       at 30 to 40%
   * - single steps, the incremental pass at offset -2
     - 7
     - the router aborted (an assertion in its boundary-pin table, which it builds only for the
       first pass at offset 0): the first step has to be at offset 0
   * - single steps after removing the wires of every net with a pin across a tile edge (below)
     - 14
     - 3,949 nets cleared; incremental pass 468 s, 7,584 violations; repair pass 3 2,365
       violations (866 s, sharing the cores with the top's pin access); stopped there
   * - ``detailed_route -single_step_dr`` then ``drt::step_end`` at once, ``design_is_routed``,
       ``write_db``
     - 2
     - routed, database written (10 min 23 s): the end of the single steps writes the routing
       back
   * - single steps, a repair step on the empty violation list first (it returns at once and
       counts as pass 0), then the incremental pass as pass 1, no wires removed
     - 14
     - ``DRT-1231`` on the same two pins at 20 to 30% (4 min 11 s): the stop does not depend on the
       pass's number
   * - single steps after removing the wires of the nets with a pin across a vertical tile edge
       only (``route_resume_clear_edge_nets x``)
     - 14
     - 1,713 nets cleared; incremental pass 526 s, 7,047 violations, no stop; stopped early in
       repair pass 3 to free the cores for the top

All three stopping pins are flop D pins that lie across a vertical edge of the incremental pass's tiles
(7 by 7 global-route cells from the first cell, 3,990 DBU on the cluster): the edge x = 135,660
crosses both first pins (x 135,554 to 135,706), and x = 63,840 and y = 23,940 cross the third.
The first pin's preferred access point is at x = 135,585, left of the edge; the tile right of the
edge, which the pin also touches, holds none of its access points. In the router's source (read,
not traced), a routing tile's set-up stops with DRT-1231 when a pin it takes up has no access
point inside the tile; why the first passes from the fill stage do not stop there was not
found. The cells' pins are mostly narrow upright M1 shapes, whose access points share nearly one
x: across a vertical edge they lie on one side, while a pin across a horizontal edge has access
points along its length on both sides. Only the vertical edges were cleared in the last trial,
which did not stop.

From ``ca2f4ef`` the route stage runs ``flow/common/route_resume.tcl``:

* ``route_resume_clear_edge_nets`` removes the wires of every signal and clock net with an
  instance pin across a tile edge of the incremental pass (x or y), so that the pass routes
  those nets again from their guides, as a first pass does;
* ``detailed_route -single_step_dr`` sets the router up (pin access, track assignment);
* ``route_resume`` runs one incremental pass with pass 0's settings, which finds the violations
  (the repair passes do nothing on an empty violation list), then the router's repair passes 3
  to 20 with the settings of its strategy table, leaving out pass 17, which reroutes every tile;
  then ``drt::step_end`` writes the routing to the database.

The router's own loop also grows a pass's tile size after a congested pass; the single steps
keep the table's size 7.

The top with every edge cleared
-------------------------------

``make top-route`` with the route stage of ``ca2f4ef`` (12 threads, on ``route_start.odb``):
the wires of 14,993 nets were removed, pin access and track assignment took about 7 min, and the
incremental pass, which routed those nets again, took 6,160 s (1 h 43 min) and left **48,102
violations** (M2 shorts 6,510, end-of-line keep-out 7,593, among others), against the 10,559 that
``route_start.odb`` held, at a peak of 39.5 GB. The first repair pass (the router's pass 3) had
reached 10% after 11 min 27 s, about 2 h for the pass at that pace; the run was stopped there, 2 h
after it began, since it could not end within the working period. No route stamp was written.
Removing the wires of every net with a pin across either kind of edge gave back almost a whole
first pass's worth of violations.

The top with the vertical edges cleared
---------------------------------------

``make top-route`` with the route stage of ``e21863f`` (``route_resume_clear_edge_nets x``, 12
threads, on ``route_start.odb``, log ``logs/route.log``):

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Violations after it
     - Memory (peak)
   * - wires removed from 6,850 nets; pin access, track assignment
     - about 7 min
     -
     -
   * - incremental pass (pass 0's settings), no stop
     - 1 h 50 min (6,609 s)
     - 36,649
     - 38.6 GB
   * - repair pass 3
     - 2 h 29 min (8,961 s)
     - 15,445
     - 42.0 GB

The run was stopped just after pass 3, 4 h 32 min after it began, to end the working period with
nothing running; no route stamp was written and ``route_start.odb`` stays. Pass 3 was uneven: it
spent 32 min between 10 and 20% of its tiles and 35 min between 80 and 90%.

Where the violations are: of the 10,559 markers that ``route_start`` left
(``reports/route_start.drc.rpt-1.rpt``, binned by 10 um), 8,189 (78%) lie between x = 120 and
220 um and y = 60 and 200 um, the spine's logic between its two inner banks (A bank 0 ends at x =
116.9 um, B bank 0 begins at 219.9 um); the densest bins are x 150 to 160 um at y 90 to 100 um
(525) and y 100 to 110 um (414). The spine's north and south corridors outside that span and the
clusters hold few. Cell density in that span was not measured on this layout.

Open
----

The top's route stage has not run to its end, so the top at ``40cc96a`` is still not routed and
not signed off. On this machine no way of routing this layout has fitted one working period: the
route in one run from the fill stage (about 6 h at the pace of its first passes), the plain route
stage from ``route_start.odb`` (three incremental passes, about 4 h, before any repair), and the
single-step route stage, which took about 4 h 30 min to its first repair pass's end and left 15,445
violations, with further repair passes to come. Each start from ``route_start.odb`` pays pin
access and a full incremental pass (about 2 h) again, since the router keeps no violation list
between runs. The violations gather in the spine's logic between its inner banks, so the next
step is that area's routability (its cell density and the routing resource there, read from the
placement and the global route's congestion) before the route runs again.
