Cluster outline from the measured growth
========================================

The targets check of ``make signoff`` at ``1e14cbc`` read the routed cluster at 52.75% against
the specification's 54% (one point of tolerance). The first outline, 162.0 x 51.84 um, allowed a
growth of 1.16 from the synthesized, scan-swapped cell area to the routed one, and the routed
cluster grew by 1.127. An outline sized with 1.127 (158.544 um wide) routed cleanly, but its ECO
route ended with 393 violations (runs/top_make_signoff.rst), so it was not taken.

This run sized the outline with 1.14, the measured growth with some room for the hold buffers
that the last repair before routing adds. ``flow/cluster/floorplan.tcl`` then makes the cluster
159.84 x 51.84 um (core 158.976 x 50.22 um, 7,983.8 um\ :sup:`2`), and the top's die 332.262 x
248.4 um with the east clusters at x = 172.128 um. Every cluster stage ran with 12 threads.

Cluster, first run
------------------

With the flow unchanged apart from the outline, the cluster placed and routed cleanly (seven
iterations, 7,841 violations after the first, 0 after the last), but the extraction of the
routed database timed -3.3 ps at SS and +4.5 ps hold at FF, against +9.0 ps and +8.0 ps at the
global route. The worst path ran through a weak AO221x1 driving 14.1 fF of wire into a lane's
``head_a`` register. The ECO then added 68 hold buffers for its 8 ps margin, and its detailed
route stopped:

.. code-block:: text

   [ERROR DRT-1231] Pin g_lane\[0\].lane.g_entry\[0\].entry_data\[55\]$_DFF_P_/SE does not have access point
   eco: attempt 1 stopped on g_lane\[0\].lane.g_entry\[0\].entry_data\[55\]$_DFF_P_/SE without access point; its net net2811 is unrouted
   Error: eco.tcl, 72 eco: 181 router violations left in build/join_cluster/reports/eco.drc.rpt after attempt 2

This is how the 158.544 um outline failed as well.

Cluster, second run
-------------------

The last repair before routing (``flow/cluster/global_route.tcl``) now keeps 15 ps of setup and
hold (``route_setup_margin``, ``route_hold_margin``), enough for what routing took in the
cluster's routes (hold at FF 3.5 to 6.5 ps, setup at SS up to 12.3 ps). The global route then
read +21.8 ps SS and +13.2 ps FF, with 1,348 hold buffers in place of 158; the hold repair stops
short of 15 ps where a buffer would cost setup. The routed extraction read +24.6 ps SS and
+9.1 ps FF, so the ECO's hold repair added no cell. Its detailed route, started with no cell
changed, stopped on the scan-enable pin of another lane entry flop
(``g_lane[2].lane.g_entry[3].entry_data[51]``). So it is the second detailed route over the
router's own kept wires that loses the pin's access point, not the ECO's cells.

Cluster, third run
------------------

The ECO stage now keeps the routed database when hold meets its margin at both corners and
routes again only after a change:

.. code-block:: text

   eco_before slow setup 24.6 ps, hold 27.4 ps
   eco_before fast setup 320.9 ps, hold 9.1 ps
   eco: hold 9.1 ps meets the 8 ps margin, so the routed database stands
   final slow setup 24.6 ps, hold 27.4 ps
   final fast setup 320.9 ps, hold 9.1 ps

The route took 14 min 32 s at 12 threads (11.1 GB peak), with 133,231 um of wire and 234,942
vias. ``make targets-check`` on this cluster:

.. code-block:: text

   check_targets: cluster: 22072 placed cells of class CORE, CORE_TIEHIGH, CORE_TIELOW; left out 26889 fill and decap, 1333 tap; 0 unplaced
   check_targets: cluster_utilization  PASS  54.41% (cells 3181.5 + taps 38.9 + macros 1123.6 um2 over core 7983.8 um2; cells and taps over the core outside the macros 46.9%), limit 54% +- 1

.. list-table::
   :header-rows: 1

   * - Figure
     - 162.0 um outline (``1e14cbc``)
     - 159.84 um outline
   * - core area
     - 8,092.2 um\ :sup:`2`
     - 7,983.8 um\ :sup:`2`
   * - utilization, routed
     - 52.75%
     - 54.41%
   * - placed cells (without fill and taps)
     - 21,059
     - 22,072
   * - hold buffers at the global route, in the ECO
     - 118, 81
     - 1,348, 0
   * - final setup SS / hold FF
     - +28.7 ps / +7.7 ps
     - +24.6 ps / +9.1 ps
   * - route
     - 0 violations, 4 threads, 47 min 19 s
     - 0 violations, 12 threads, 14 min 32 s

The 1,013 more cells per cluster move the placed cell count of the engine further from its target
(``placed_cells``).

Cluster sign-off
----------------

``signoff run signoff/join_cluster.toml -j 2 --record`` ran on a clean clone of ``d023503`` whose
``build`` link held this cluster, beside the top's detailed route, in a memory group capped at
5 GB so that the route could not run out of memory. It took 32 min and gave 25 checks passed,
with setup +24.6 ps and hold +9.2 ps, 40.7 mW, and ``routing`` failed only because the cap
killed its tile run:

.. code-block:: text

   ERROR routing      5 of 6 items passed, 101 s
           error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 21 STEP 2428 ;; see .../routing/tile17.log
   SIGNOFF FAIL join_cluster (not signed off): 25 passed; failed: routing; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

``--only routing -j 1`` under the same cap was killed the same way at 4.5 GB resident, so the
routing check needs more memory than the cap left while the top routed.

Top on the narrower cluster
---------------------------

The top was built again from its floorplan on this cluster's views, with the flow of ``d023503``
and 12 threads. ``make top-sources`` wrote the same 602 bump sources as for the wider die. The
east clusters sit at x = 172.128 um, 12.000 um from the west ones, and the routing abstract's
M6 columns fit the gcells at both origins. The global route:

.. code-block:: text

   global_route slow setup 3.5 ps, hold 22.9 ps
   global_route fast setup 196.5 ps, hold 10.4 ps
   global_route cells 76239
   Total          7432158       1926399           25.92%             0 /  0 /  0

against -0.5 ps SS and +9.9 ps FF with 76,267 cells on the wider die (runs/top_size.rst). Its
detailed route ended with no violation after 9 iterations (38,702, 8,813, 7,580, 418, 20, 7, 6
and 6 after iterations 0 to 7; 39,406, 9,298, 7,813 and 411 after the first four on the wider
die), in 2 h 53 min at 39.5 GB peak, with 1,116,909 um of wire and 973,409 vias (1,126,312 um
and 975,443 vias on the wider die). It took longer than the wider die's 2 h 21 min, partly
because a scratch CI run and the cluster's sign-off shared the machine.

The extraction timed +15.3 ps SS and +2.2 ps hold at FF, so the ECO swapped no cell, and the
final database times the same. ``make targets-check`` on it and this cluster:

.. code-block:: text

   check_targets: cluster_utilization  PASS  54.41% (cells 3181.5 + taps 38.9 + macros 1123.6 um2 over core 7983.8 um2; cells and taps over the core outside the macros 46.9%), limit 54% +- 1
   check_targets: channels             PASS  4 clusters, 2 channels, widest 12.000 um
   check_targets: slvt_whole           PASS  2.72% (4483 of 164527 cells), limit 32%
   check_targets: placed_cells         FAIL  164527 (76239 + 4 x 22072), 1.406 of 117000, limit +- 5%
   check_targets: macros               PASS  25 (1 fakeram7_128x64 + 8 fakeram_256x128 at the top, 4 x (4 fakeregfile_128x64))

The other targets (SLVT by level, both levels' chains) pass as on the wider die.

.. image:: join_cluster_outline_top.png

``join_cluster_outline_top.png`` is this top's GDS drawn by ``scripts/layout_picture.py``
(332.262 x 248.4 um, M2 to M7), the clusters north and south and the spine between them.

With the top's memory free, ``signoff run signoff/join_cluster.toml --only routing -j 4`` (its
own ``--out``) passed the routing check that the cap had killed: ``PASS  routing      6 of 6
items passed, 118 s``. The cluster's sign-off is thus in two runs, not one, and has no single
SIGNOFF PASS verdict at this outline yet.

Sign-off of that top
--------------------

``make top-signoff THREADS=8 SIGNOFF_FLAGS=--record`` and ``make flat-timing THREADS=4
FLAT_JOBS=2`` ran side by side on the clean clone of ``d023503``. Both find one hold miss at FF
that the flow's own final report (+2.2 ps FF) did not show, from a scan input into a lane
reader's scan flop; the difference between the two was not traced:

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 468 s
           fail hold/func/FF: -0.001154 ns (at least 0), scan_in[77] to u_distributor.lane[11].reader.second[50]$_DFF_P_/SI; 1 of 43135 endpoints miss, by 0.001154 ns in all
           fail hold/shift/FF: -0.001154 ns (at least 0), scan_in[77] to u_distributor.lane[11].reader.second[50]$_DFF_P_/SI; 1 of 30054 endpoints miss, by 0.001154 ns in all

   func    fast     hold       -1.1  scan_in[77] to u_distributor.lane[11].reader.second[50]$_DFF_P_/SI

Flat timing otherwise reads +14.1 ps SS setup (a cluster register to ``scan_out[9]``) and +3.0
ps SS hold. This top therefore needs a hold fix on that scan input before it can replace the
signed-off one; the ECO's flavour swaps repair setup only.

The top's ``signoff run`` was stopped after 40 min, before its drc, rtl and mutants checks had
reported. By then 21 checks had passed (size, placement, design, structure, grid, equiv,
crossings, parasitics, corners, bench, coverage, lvs, macros, power, routing, gatesim, ir,
exceptions, clocks, constrained and sdc) and two had failed: slack, above, and electrical, on
the slew of a lane reader's clock gate enable:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 460 s
           fail slew/func/SS: 5 pins over; worst u_distributor.lane[7].reader.second_gate.icg_copy_226/ENA 0.3273 ns (at most 0.32), u_distributor.lane[7].reader.second_gate.icg/ENA 0.3272 ns (at most 0.32)

drc, rtl and mutants were not judged on this top.
