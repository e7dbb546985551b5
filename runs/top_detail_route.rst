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
   * - iteration 2
     - 54 min 17 s
     - 33,058
     - 36.6 GB

After iteration 1, M2 held 13,414 of the violations (6,496 end-of-line keep-out, 3,824 shorts),
M4 9,419 and M3 7,739; M5 to M7 held 1,654, the via layers the rest. Wire length was 1,253,827 um.

Iteration 2 took the count down by only 4.3% (34,538 to 33,058; M4's end-of-line keep-out
violations rose from 4,869 to 4,992), so the run was stopped as not converging, after 2 h 55 min
in all: the route stage saved no database, and the ECO, final database, GDS and sign-off
of the top were not run. The standard-cell density of the global-route database
(``scripts/density_map.tcl``, 88,921 cells in 10 um bins of the rows' area, 85 bins with under
30% of their area in rows left out) has no bin above 83% and 21 of 292 above 70%, the densest at
the east end of the north pin row (330 to 340, 150 to 160 um); the violations do not follow from
a few overfull bins.

Open points
-----------

* At this convergence the route would run for many more hours; more iterations alone are not the
  cure. The stage now writes the router's violation report after every iteration
  (``-drc_report_iter_step 1``), so that the next run shows where its violations are after its
  first iteration (about 50 minutes), where this one's were never written.
* Most violations are on M2 to M4. The global route keeps only 15% of M2 and M3 for pin access
  (25% had left 138 overflowing edges, ``runs/top_route.rst``); that trade is the first
  suspect, to be judged from the violation report's locations.
