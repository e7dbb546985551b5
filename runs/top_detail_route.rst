Top detailed route
==================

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

Second run: where the violations are
------------------------------------

The same databases were routed again by ``flow/top/route.tcl`` (flow of commit ``1c5d2c9``, 8
threads) with the router's violation report written after each iteration. Iterations 0 and 1
repeated the first run's counts exactly (77,999 in 45 min, 34,538 in 59 min 23 s), and the run
was stopped in iteration 2, since the report answered the question.

Of the 29,776 markers in the report after iteration 1 (``reports/route.drc.rpt-1.rpt``, binned
by 10 um), the densest bins are the corridors beside the inner banks (A bank 0 at x = 100.2 to
116.9 um, B bank 0 at 219.9 to 236.6 um, the bank row at y = 70.2 to 154.2 um):

.. list-table::
   :header-rows: 1

   * - Bin (um)
     - Markers
   * - x 110-120, y 160-170 (north corridor, east of A bank 0)
     - 1,773
   * - x 110-120, y 60-70 (south corridor, east of A bank 0)
     - 1,762
   * - x 100-110, y 60-70
     - 986
   * - x 230-240, y 60-70 (south corridor over B bank 0)
     - 861
   * - x 110-120, y 50-60
     - 853
   * - x 110-120, y 150-160
     - 806

By x, 5,438 markers lie in x = 110 to 120 um and 2,349 in 100 to 110; by y, 7,478 in the south
corridor's y = 60 to 70 um and 6,153 in the north corridor's 160 to 170, against about 500 a
10 um band in the middle of the bank row. In the north corridor beside A bank 0 (x = 100 to 120,
y = 150 to 172 um) the markers are M2 and M4 end-of-line keep-out (564, 491) and shorts (537,
323), spread over the whole corridor height and over 2,352 nets whose guides enter that box:
1,331 with all their pins within 10 um of it, 473 that cross it from west to east (mostly
repeater nets driven by BUFx3), the rest leaving it on one side.

The global route's guides say why (the band count of ``flow/top/grt.tcl`` run on the
global-route database): a vertical cut through the middle of A bank 0 is crossed by 3,307
east-west guides, 991 on M2 and 825 on M4 in the two corridors, 544 on M6 in the corridors and
947 on M6 over the bank, against 3,277 free horizontal tracks there (815 on M2, 750 on M4, 492 on
M6 in the corridors, 1,220 on M6 over the bank). Each corridor alone is over its tracks on all
three layers (M2 124% south and 119% north, M4 114% and 106%, M6 111% and 110%). The cut through
B bank 0 is the same (M2 111% and 115%, M4 107% and 100%, M6 98% and 103%). Further out the load
falls off: 2,480 guides at A bank 1 (76% of the same tracks), 1,856 at A bank 2, 623 at A bank 3.
Every east-west wire of a side (the bank data of banks 1 to 3, the clusters' pins west of x = 100
um, the fabric bus) converges on the centre through the inner bank's column, and the 18 um
corridors give that column about as many tracks as it has wires. The global route reached no
overflow only because M4 to M7 had no margin and M2 and M3 15%; the detailed router cannot use
every track a global cell offers.

So more iterations are not the cure, and neither is a margin alone (25% on M2 and M3 had left 138
overflowing edges in the same columns, ``runs/top_route.rst``). The next flow makes the corridors
30 um high (die 336.582 x 248.4 um), sized so that the wires at the inner bank's cut take 70% of
its tracks, and gives the global route the platform's 25% on M2 and M3 and 10% on M4 to M7.

Third run: corridors of 30 um
-----------------------------

The global-route database of the flow of commit ``e6c6c86`` (corridors of 30 um, 83,088 top
cells, no overflow, setup and hold met on the global route's parasitics, ``runs/top_route.rst``)
was filled (149,839 filler and decap cells; 69% of the core area in cells) and detail-routed by
the same ``flow/top/route.tcl`` on 8 threads.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Violations after it (18 um corridors)
     - Memory (peak)
   * - iteration 0
     - 34 min 48 s
     - 38,096 (77,999)
     - 34.1 GB
   * - iteration 1
     - 54 min 23 s
     - 8,074 (34,538)
     - 36.3 GB
   * - iteration 2
     - 42 min 34 s
     - 6,270 (33,058)
     - 36.3 GB
   * - iteration 3
     - 22 min 46 s
     - 228
     - 36.3 GB

After iteration 0, M2 held 21,620 violations (10,185 end-of-line keep-out, 3,867 shorts, 4,497
to recheck), M3 7,910, M4 5,319 (was about 15,900), M5 to M7 1,481; wire length 1,161,481 um.

After iteration 1 the report (``reports/route.drc.rpt-1.rpt``, 8,074 markers) no longer shows the
inner banks' corridors: x = 100 to 120 um holds 355 markers, where the 18 um corridors had 7,787.
The densest part is now the centre's logic around the carry memory (x = 130 to 210 um, y = 60 to
120 um: 3,586 markers, the busiest 10 um bin 209), mostly M2 end-of-line keep-out (1,025 there,
2,275 in all), M3 spacing and M4 end-of-line keep-out, spread over many nets; 545 of the centre's
markers involve a supply rail. Wire length 1,160,128 um.

Iteration 2 left 6,270 and iteration 3, the first that reroutes only around the markers, 228 (M2
88, M1 30, M3 35, M6 34, M4 24; wire length 1,160,254 um): the route converges on this floorplan,
where on the 18 um corridors it had stood at 33,058 after iteration 2.

Iterations 4 to 9 took the count to 40, 32, 32, 30, 30 and 29 in about 14 minutes. The run was
stopped in iteration 10 (2 h 51 min after the route began) to close the working period, so the
route stage saved no database; the next run of ``make top-route THREADS=8`` starts the route over
(the router does not resume).

The 29 violations left (``reports/route.drc.rpt-9.rpt``, read after the run) are not the router's
to fix:

* 26 on M6 at the west and east die edges (y = 168 to 185 um): fabric-bus pins
  (``fab_in_data``, ``fab_out_data``) placed on or beside the core grid's M6 straps, which reach
  the edges (4 shorts where a pin lies on a strap, 22 spacing misses to the 0.288 um straps). The
  placement stage kept the north and south pins off the M7 straps but not the west and east pins
  off the M6 straps.
* 2 on M7 at the middle of the north and south edges: ``scan_out[65]`` beside the fixed
  ``scan_enable`` pin and ``m_tdata[45]`` beside the fixed ``clk_join`` pin, one track apart;
  the pin placer does not keep its pins off pins fixed before it.
* 1 M4 spacing miss between a signal wire and A bank 0's pin edge (x = 100.2 um, y = 148.9 um).

The scratch pin check (``openroad`` on the global-route database: every pin box against the M4,
M6 and M7 straps and the other pins on its layer) found 200 pin boxes closer than 0.15 um to a
strap or 0.05 um to another pin.

Fourth run: pins off the edge straps
------------------------------------

Fix, in the placement stage (``flow/top/place.tcl``, no RTL change): the pin placer keeps the
west and east pins 0.2 um off every M6 strap that reaches those edges (92 and 54 strap wires, which
close about 20% of the edges, ``pin_m6_strap_margin``), and keeps its pins 0.4 um off the two fixed
pins (``fixed_pin_margin``). The route stage now stops after 20 iterations
(``detail_route_iterations`` in ``flow/top/backend.tcl``, was 64) and leaves what remains to the ECO
stage's router, since iterations 4 to 9 held the count at 29 to 40.

With the pins moved, the timing-driven placement's fanout repair split ``scan_enable``'s net at its
port into three tree roots (one before), which ``buffer_ports`` leaves alone and the pin-buffer step
rejected (``place: port scan_enable has 3 cells on its net``). The placement now gives such an
input its own port buffer (``buffer_split_inputs`` in ``flow/top/query.tcl``).

Result of the fourth run (flow of commit ``4f6435d``, ``make top-route THREADS=8``, with the stages
from the floorplan on rebuilt): the pin check (``make top-pin-check``) finds no pin closer than
0.1 um to a strap or 0.05 um to another pin on the new placement; the global route has no
overflow (wire length 1,316,259 um, 84,333 top cells after its repairs, setup -5.3 ps at SS,
hold +15.9 ps SS and +5.6 ps FF on the global route's parasitics), and the detailed route ends
with **no violation** after iteration 8.

.. list-table::
   :header-rows: 1

   * - Iteration
     - Time
     - Violations after it
   * - 0
     - 34 min 17 s
     - 40,782
   * - 1
     - 49 min 16 s
     - 8,594
   * - 2
     - 35 min 53 s
     - 6,906
   * - 3
     - 21 min 17 s
     - 396
   * - 4
     - 3 min 38 s
     - 30
   * - 5
     - 1 min 49 s
     - 9
   * - 6, 7
     - 23 s, 14 s
     - 5, 5
   * - 8
     - 3 min 15 s
     - 0

Detailed routing took 2 h 30 min (the stage 2 h 34 min, peak 37.0 GB); wire length 1,173,191 um
(M2 207,223, M3 267,454, M4 280,144, M5 124,753, M6 208,582, M7 85,032), 1,058,628 vias;
``check_antennas`` finds no net or pin violation.

Open points
-----------

* The router writes no violation report after iteration 0 with ``-drc_report_iter_step 1``; the
  first comes after iteration 1 (about 1 h 45 min in).
* The kit's per-iteration counts for this design repeat exactly from run to run on 8 threads, so a
  restarted route gives no new information before the iteration it was stopped in.
