Top detailed route, first run
=============================

The global-route database of the flow of commit ``3aa0f6e`` (81,403 top cells, no overflow,
setup -54.8 ps at SS and hold +4.5 ps at FF on the global route's parasitics,
``runs/top_route.rst``) was filled (111,479 filler and decap cells) and detail-routed by
``flow/top/route.tcl`` on 8 threads, M2 to M7, up to 64 iterations.

The first attempt stopped at once: this OpenROAD rejects ``detailed_route -top_routing_layer``
(DRT-0510). The route and ECO stages now set the routing range to M2-M7 with
``set_routing_layers`` just before the detailed router, after the global router's range of M2-M8
(M8 at no capacity, kept so that M7 stays open over the clusters) has served the guides.

Progress of the second attempt:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Violations after it
     - Memory (peak)
   * - pin access, track assignment
     - 4 min
     -
     - 2.7 GB
   * - iteration 0
     - 48 min 15 s
     - 77,999
     - 34.3 GB
   * - iteration 1
     - 68 min 29 s
     - 34,538
     - 36.6 GB
ITERATION2_ROW

After iteration 1, M2 held 13,614 of the violations (6,496 end-of-line keep-out, 3,824 shorts),
M4 9,419 and M3 7,739; M5 to M7 held 1,713. Wire length was 1,253,827 um.

The run was stopped unfinished, so that the project's state could be recorded within the
session's time: the route stage saved no database, and the ECO, final database, GDS and sign-off
of the top were not run. The standard-cell density of the global-route database
(``scripts/density_map.tcl``, 88,921 cells in 10 um bins of the rows' area, 85 bins with under
30% of their area in rows left out) has no bin above 83% and 21 of 292 above 70%, the densest at
the east end of the north pin row (330 to 340, 150 to 160 um); the violations do not follow from
a few overfull bins.

Open points
-----------

* The route needs about three hours or more on 8 threads at this convergence (an iteration of
  about an hour at first); it has to start early in a session. The stage now writes the
  router's violation report after every iteration (``-drc_report_iter_step 1``), so that a run
  stopped early still shows where its violations are.
* Most violations are on M2 to M4. The global route keeps only 15% of M2 and M3 for pin access
  (25% had left 138 overflowing edges, ``runs/top_route.rst``); that trade is the first
  suspect, to be judged from the violation report's locations.
