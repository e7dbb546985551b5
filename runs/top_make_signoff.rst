Top: detailed route of the rerun and make signoff of both levels
=================================================================

This record follows ``runs/top_whole_signoff.rst``, whose last section took the top, with the
tree-stage, tie-fanout and register-array fixes, from synthesis to global route. Here that run
was detail-routed, streamed to GDS and signed off, with every own check, by one ``make signoff``
on a clean clone.

Detailed route, final database and GDS
--------------------------------------

``make top-route THREADS=8`` from the global-route database (flow of commit ``0fc1c95``; every
stage of both levels is unchanged to ``83c3623``, where ``make signoff`` found them all up to
date):

* 8,737 s (2 h 26 min), 34.2 GB peak. Router violations after each iteration: 38,671, 7,776,
  5,855, 283, 23, 2, 1, 1 and 0.
* 1,160,386 um of wire (M2 206,663, M3 265,395, M4 276,976, M5 117,445, M6 214,293, M7 79,615)
  and 1,040,333 vias, from signoff's routing figures.

``make top-gds`` then built the final database from the routed one (``TOP_FINAL_FROM=route``,
no ECO stage) and streamed it. The flow's own report on that final database reads setup -26.7 ps
at SS and hold -3.2 ps at FF.

.. image:: top_final.png

*The routed top from ``build/merge_join/final.gds`` (M2 to M7, ``scripts/layout_picture.py``,
900 pixels wide).*

make signoff
------------

Run on a fresh ``git clone`` of commit ``83c3623``, with ``build`` linked to the build cache
that holds the databases above, as ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` (59 min).
Every step ran; the steps that failed are the top's sign-off, flat timing and the targets check.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``cluster-signoff``
     - SIGNOFF PASS, 26 checks passed (bench, coverage and mutants included); setup +28.7 ps
       SS, hold +7.7 ps FF, as before. The lock check was not applicable in the clone, which
       has no copy of the specification's lock beside it; the runs in the working tree compare it.
   * - ``top-signoff``
     - SIGNOFF FAIL: 22 checks passed; rtl and clocks failed only because their pending rows had
       nothing left under them (both rows are removed with this record); size, ir, slack and
       electrical open (table below)
   * - ``nested-drc-check``
     - passes, 0 of 0 markers (the drc's 170 windows of this run hold no M4.W.3 marker)
   * - ``reset-xcheck``
     - passes, and its self-test fails as it must
   * - ``scan-shift``
     - passes: 12 chains of the cluster's netlist and 84 of the top's returned their pattern
   * - ``flat-timing``
     - fails: setup -60.1 ps SS, hold -0.7 ps FF (below)
   * - ``targets-check``
     - fails on placed_cells (166,366 against 117,000) and cluster_utilization (52.75%
       against 54%); the other 9 targets pass

With the rtl and clocks rows removed from ``signoff/pending``, ``signoff run
signoff/merge_join.toml -j 8 --record`` was run once more in the working tree on the same
databases (34 min): **SIGNOFF OPEN**, 25 checks passed (the lock among them), open size, ir, slack
and electrical, with the same figures.

The top's checks, against the earlier whole run ``top_signoff_full`` (routed by the flow of
``4f6435d``, final of ``8c6ea69``):

.. list-table::
   :header-rows: 1

   * - Check
     - ``top_signoff_full``
     - this run
   * - clocks
     - port skew 103.8 ps (clk_join, limit 47.15) and 101.0 ps (clk_fabric, limit 50) at SS;
       clock slew 73.7 ps TT (limit 60)
     - pass: port skew 31.7 ps and 25.9 ps at SS, 0 registers over at any corner; clock slew
       33.7 ps TT
   * - rtl
     - 1,272 of 13,446 registers differ
     - pass (6 of 6 items); 2 of 44,461 compare points (u_stream_b.entry_config[0..1]) rest on
       20,000 random cycles
   * - electrical
     - 0.55 ns slew at 102 pins of one tie net
     - 0.331 ns against 0.32 at 16 enable pins of the clock gate copies of
       u_collector.g_buffer[3].g_entry[4].entry_gate, SS, both modes
   * - slack
     - setup -41.1 ps SS, -42.3 ps on outputs; hold -9.9 ps FF
     - setup -26.7 ps SS (66 endpoints, u_window.bus[4].select_2[5] into u_cluster_2's
       dist_data[46]); outputs pass; hold -0.7 ps FF, both modes (2 endpoints, a scan path from
       u_collector.g_buffer[0].fill[3] into u_fixup.g_b_gate[3].row[0]/SI)
   * - ir
     - 6.36% VDD, 5.72% VSS
     - 6.37% VDD (44.6 mV at u_cluster_3), 5.73% VSS, at 278.3 mW
   * - size
     - 59,839 cells
     - 60,221 (arrays mapped to flops)
   * - drc
     - 52 markers of M4.W.3 on a nested lane memory's pins
     - pass on this run's 170 of 850 windows, none of which covers those pins

Figures of this run: 82,130 placed top cells, cell area 11,987.8 um2, 278.3 mW at the virus
workload (228.6 mW of it in the macros, the clusters included), clock latency 476.7 ps (clk_join,
SS). They are in ``runs/signoff.csv``.

Flat timing (``make flat-timing``)::

    mode    corner    setup WNS   setup TNS  hold WNS   hold TNS
    func    slow          -60.1    -15066.9       6.2        0.0
    func    typical       102.7         0.0       3.9        0.0
    func    fast          172.7         0.0      -0.7       -1.1
    shift   slow         5376.9         0.0       6.2        0.0
    shift   fast         5622.7         0.0      -0.7       -1.1
    func    slow     setup     -60.1  m_tready to u_collector.skid_gate.icg_copy_158/ENA
    func    slow     into      dist          -55.0     77.8
    func    slow     into      scan          -21.0     80.7

The worst flat path starts at the m_tready input, which sign-off's own slack check passes. The
flat session reads the same SDC, whose port budgets count from the mean clock arrival at the
registers, and in the flat netlist that mean includes the clusters' registers. The difference
between the two means has not been measured; it is the first thing to read.

What the misses call for
------------------------

* slack and electrical: the ECO stage (sizing, hold buffers and repair of the one enable net) was
  not run on this route. Its detailed route stopped with DRT-1231 on the earlier route; the stage
  now unroutes the net of the pin that the router names and routes again, up to four attempts.
  That retry has run in the cluster's ECO (below), not yet in the top's.
* ir: the change below, not yet built through routing.
* flat timing: the mean-arrival difference above, and the distribution inputs of the clusters.

The next run: IR and cluster outline
------------------------------------

Three changes were prepared and tried in a scratch clone. The first two go into the flow after
this record; the third does not (last point below):

* **Cluster abstract.** The LEF view writes each M6 supply strap of the cluster as 15
  overlapping pieces over the same metal (``flow/cluster/views.tcl``), so that the top's drop
  analysis draws the cluster's current along the straps rather than at each strap's middle.
* **Top grid.** M8 and M9 straps of 2.0 um every 3 um (1.6 um every 4 um before), the widest
  that M8.W.5 and M9.W.5 allow, at 1.0 um spacing (M8.S.8, M9.S.8).
* **Cluster outline.** The routed cluster grew from synthesis by 1.127, not the 1.16 that sized
  its outline, and landed at 52.75%. With 1.127 the outline is 158.544 x 51.84 um (was 162.0 x
  51.84) and the top's die 329.670 x 248.4 um; the east clusters' origin moves to x = 170.832 um.

Estimates made for them:

* A numpy solve of this design's supply network (written by ``write_pg_spice`` from the
  signed-off database, with the instance powers of sign-off's ir script; it matched PSM within
  0.01 mV on the unchanged network), with the network edited to match: pieces alone 1.18%;
  pieces and straps 1.5 times as conductive 1.02%, 1.67 times (the new straps) 0.99%. With the
  clusters' current spread evenly over their strap nodes and no tie between the straps (harsher
  than the pieces): 2.00% unchanged, 1.33% VDD and 1.37% VSS with the new straps; the worst point
  is the south-east corner, east of the last bump column.
* ``make top-ir`` (the floorplanned grid at the 150 mW estimate) in the scratch clone: 3.21% VDD
  and 2.90% VSS with the present grid and abstract, 0.92% and 0.87% with the new grid and pieces,
  1.06% and 1.13% with the narrower die as well.
* Floorplan, macro and pin placement, the grid and the bumps ran without error with the new grid,
  on the present die and on the narrower one (24 bumps of each net, 294 and 308 source points
  against 192 before); ``signoff/merge_join.toml``'s sources are those of the present die.
* The cluster with the new outline, in the scratch clone: global route with setup +7.2 ps SS and
  hold +8.1 ps FF (56 hold buffers), against +15.9 and +8.0 for the present outline. Its ECO's
  detailed route stopped with DRT-1231 on a scan-enable pin of a lane entry flop, as the top's did.
  The retry unrouted that pin's net and routed again; the second attempt stopped on another lane
  flop's scan-enable pin, and the third ran through its 20 iterations but left 393 violations (358
  M1 spacing between the lanes' gated entry clocks and VDD, 21 shorts, 14 end-of-line and cut
  rules); the routed database before the ECO had none. The final report of that cluster read
  setup +29.8 ps SS and hold +7.6 ps FF.

The ECO stage then saved that database as if routed, since it checked only for unrouted nets. It
now reads the router's violation report after each route and fails on any violation left; the
count was tried on that report (393) and on the signed-off cluster's (0), and fails on a missing
report. The narrower outline is not taken into the flow: its ECO route must first end clean, and
the cluster stays at 162.0 x 51.84 um and 52.75%.
