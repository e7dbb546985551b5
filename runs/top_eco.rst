Top: the ECO stage on the routed top, the clusters' views and flat timing
=========================================================================

This record follows ``runs/top_grid_signoff.rst``, whose top sign-off missed setup (-17.6 ps on
4 fabric outputs, -9.3 ps on 2 register paths at SS) and slew (0.338 ns against 0.32 ns at 8 pins),
and whose flat timing failed at -38.9 ps SS. The routed database is the one of the flow of
``2590c96``; its extraction was written again by ``make top-extract`` (46 s).

The clusters' views are optimistic
----------------------------------

Flat timing read -28.9 ps SS on ``u_window.bus[4].select_2[5]`` into
``u_cluster_2/dist_data_q[46]``, a register-to-register path that the top's own timing, on the
cluster's slow view, reads at +3.2 ps into the pin ``u_cluster_2/dist_data[46]``. The three
timings of the path inside the cluster (from the pin to the register, less the capture clock's
latency inside the cluster), measured here:

.. list-table::
   :header-rows: 1

   * - Timing
     - Setup at ``dist_data[46]``
   * - the cluster's slow view (``write_timing_model``, scalar)
     - -131.7 ps (fall), -132.8 ps (rise)
   * - the cluster alone on its final extraction, with its constraints' 5% derates
     - -110.4 ps: data 143.1 ps, setup 20.6 ps, capture clock 274.1 ps (early)
   * - flat timing of both routed levels
     - -99.5 ps: data 159.2 ps (44 ps input slew from the top), setup 20.6 ps, capture clock 279.3 ps

The view's figure lies between the cluster's early (274.1 ps) and late (314.3 ps) clock latency,
as if written without the derates, and at no input slew, so it is about 32 ps optimistic on this
path. The hold arcs are optimistic in the same way: 173.1 ps in the view against 194.7 ps from
the cluster's own timing at SS (late clock 314.3 ps, hold 7.0 ps, early data 126.6 ps). Flat
hold still passes (+1.3 ps FF). The views are written one corner a session
(``flow/cluster/views.tcl``). Finding D10 of ``doc/design_review.rst``.

ECO stage
---------

``flow/top/eco.tcl`` was changed to repair what the sign-off missed:

* margins of its own: setup 15 ps (the sign-off read the outputs 6.9 ps worse than the flow),
  hold 8 ps (19 endpoints below 10 ps, 319 below the stages' 15 ps), slew 5% below the limit;
* ``repair_design -slew_margin 5`` on the routed extraction;
* each path that a cluster captures is timed with 32 ps more setup uncertainty, set on the
  clusters' clock pins. A pin's uncertainty takes the place of its clock's (a cluster session:
  32 ps on one register's clock pin moved its slack by -2.0 ps, from 30 ps to 32 ps), and the
  stage checks the change on ``u_cluster_2/dist_data[46]``: 3.2 ps to -28.8 ps, where flat
  timing read -28.9 ps.

A first version made placement estimates before reading the extraction, so that new nets had
wires; ``repair_design`` then stopped on the mixed state (EST-0104). On the cluster both orders
were tried: with the extraction alone, new nets take the library's wire load (EST-0027), and the
repairs run. The stage now reads the extraction alone.

Run 1 (``make top-gds TOP_FINAL_FROM=eco``, 12 threads; the stage as it stands after run 2):

.. list-table::
   :header-rows: 1

   * - Step
     - Setup SS
     - Hold FF
     - Changes
   * - routed extraction
     - -10.7 ps, TNS -32.7 ps
     - +6.1 ps
     -
   * - with the clusters' 32 ps
     - -28.8 ps, TNS -265.1 ps
     - +6.1 ps
     -
   * - repaired
     - +15.2 ps (with the 32 ps)
     - +8.2 ps
     - slew: 10 pins, 10 buffers, 1 resized; setup: 96 endpoints, 101 resized (22 up, 79 to a
       faster threshold), 1 pin swap; hold: 1 buffer

106 cells were new or resized, and 585 nets were unrouted on them and their neighbours within
0.3 um in their own row. The detailed route's first pass took about 30 minutes, as in the
routing stage, and stopped at 90% on DRT-1231 at the scan-enable pin of an untouched register,
``u_collector.g_buffer[2].g_entry[7].data[82]``. The stage unrouted that net and started the
router again. Its second run began with the first run's 4,363 violations, ended its first pass at
9,621 and its second at 6,595, came to 4,363 at the fourth, and then ran iterations of 0 s each up
to the twentieth with 4,363 left (1,937 metal spacing, 1,244 shorts, 907 end-of-line keep-out, 137
end-of-line spacing, 109 cut spacing, 29 cut shorts; 1,449 of the markers name VDD or VSS, many
against clock nets of the collector and the fabric stages). The stage stopped on them, as it must,
after 2 h 22 min, with the router's peak at 45.2 GB of the machine's 47 GB. No ECO database was
written, and the final database stays the one built from the routed database.

The count that the second run was left with is the first run's count at its stop, and the last
sixteen iterations found no work; the cause was not found.

Run 2 (stage of ``8211c0f``) unrouted the nets of the neighbours in the rows above and below as
well, so that the first route would not stop: the repairs came out the same (106 cells), 1,388
nets were unrouted on 543 cells, and the router stopped again on DRT-1231 at the same pin, at 90%
of its first pass (7,495 violations), after 27 minutes. The run was stopped there by hand, since
the restart had left run 1 with violations that the router no longer worked on, and the stage
went back to the cell's own row.

So the pin loses its access points whether or not its neighbours' wires are kept. A scratch
session then repeated the stage's repairs, legalization and refill on the routed database (same
margins, 106 cells changed) and wrote the database before routing. Within 1 um of the register
the 94 cells, fill and decap cells included, are the same cells at the same places as in the
routed database, and its scan-enable net (``net1169``, 25 pins, driven by ``fanout1196``) was not
changed by the repairs and kept its wire. So neither a moved neighbour nor the refill explains
the stop: the router took that net up again in its first pass and then found no access point on
the pin. Its pin access counted 576 unique instances against 567 in the routing stage. The
cause inside the router was not found. Next: repair on the global route's parasitics with the
clusters' 32 ps and the slew margin before detailed routing, so that the ECO stage is not needed
for them, or destroy every wire and route again from the guides, which the top's routing time
(2 h) makes a full stage.

Flat timing counts the port budgets from the top's registers
------------------------------------------------------------

The port budgets count from the register nearest the mean clock arrival (``at_mean_arrival``).
The top's sign-off reads the clusters as macros, so its mean is the top's 12,505 registers of
``clk_join``; flat timing read the same call over all 28,893, the clusters' included, which are
clocked about 80 ps after the top's by design. That moved the reference and every input's launch
later. Flat timing now reads a run-time copy of the constraints in which ``top_mean_arrival``
picks the register among the top's own (commit ``6811994``); its self-test fails on constraints
without ``at_mean_arrival``.

``make flat-timing`` of ``6811994`` on the top's final database built from the routed one (flow of
``2590c96``), at SS and FF in both modes (``FLAT_CORNERS="slow fast"``, 2 jobs of 2 threads,
313 s; the typical corner was not run here):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - func SS
     - -28.9 ps (was -38.9)
     - -239.4 ps (was -1,605.1)
     - +14.8 ps
   * - func FF
     - +166.2 ps
     - 0
     - +1.3 ps
   * - shift SS
     - +5,446.5 ps
     - 0
     - +14.8 ps
   * - shift FF
     - +5,616.2 ps
     - 0
     - +1.3 ps

Reference registers: ``clk_join`` mean 481.2 ps over the top's registers against 527.3 ps over all
at SS (262.8 against 292.6 at FF); ``clk_fabric`` has only top registers (402.4 ps SS). The
worst path is now the distribution path above, which the views hide; ``m_tready`` into the
collector's clock gate, -38.9 ps before, passes. Out of the clusters, ``scan_out[4]`` now has
+8.5 ps SS (+56.9 before), since outputs count from the earlier reference too.

make signoff at cb62e08
-----------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran as one command on a clean clone of
``cb62e08`` (52 minutes, 12:05 to 12:57), on the cluster's signed-off database and the top's
final database built from its routed one by the flow of ``2590c96`` (the ECO runs above wrote
none). Every stage was up to date. ``runs/signoff.csv`` came out unchanged.

* Cluster: **SIGNOFF PASS**, 26 checks passed (setup +28.7 ps SS, hold +7.7 ps FF, 40.7 mW).
* Top: **SIGNOFF OPEN**, 25 passed; open size (60,221 cells), slack (setup -9.3 ps on 2 register
  endpoints and -17.6 ps on 4 outputs at SS; hold +3.6 ps FF) and electrical (slew 0.338 ns at 8
  pins, both modes), each on its pending row with the same figures as in
  ``runs/top_grid_signoff.rst``. drc passes on its windows (3 of 3 items), ir passes (278.6 mW),
  lvs, rtl, clocks, mutants and gatesim pass.
* ``make nested-drc-check``: passes (0 markers of rule M4.W.3 in this run's windows).
* ``make reset-xcheck``: passes, and its self-test without the join reset fails as it must.
* ``make scan-shift``: passes, every chain of both final netlists returned its pattern.
* ``make flat-timing``: fails, setup -28.9 ps SS (0.24 ns TNS) on the distribution path of D10;
  hold +1.3 ps FF; typical +110.7 ps setup; shift mode passes.
* ``make targets-check``: fails on placed cells (169,713, 1.451 of 117,000) and cluster
  utilization (52.75% against 54% +- 1); the other 9 targets pass.

``make signoff`` ended ``signoff: failed: flat-timing targets-check``, both listed on
``signoff/pending``.

``make flat-timing-self-test THREADS=3`` on the same clone at ``4217937``: each of its four bad
inputs failed as it must (a 400 ps period: -514.3 ps; parasitics read into ``u_cluster_4``; one
copy's parasitics left out: 20,807 unannotated drivers; constraints without
``at_mean_arrival``).
