Top: the global route's estimate held to the extraction, and an ECO of flavour swaps
=====================================================================================

This record follows ``runs/top_eco.rst``. There the top's sign-off missed setup (-17.6 ps on 4
fabric outputs, -9.3 ps on 2 register paths at SS) and slew (0.338 ns at 8 pins), flat timing
missed setup by -28.9 ps on a distribution path into a cluster (D10), and an ECO that added
cells stopped in its detailed route. The top was built again from its repaired placement
(``repair.odb`` of the flow of ``2590c96``) by ``make top-gds``, 12 threads.

The estimate against the extraction
-----------------------------------

The flow's timing lost 35.8 ps from the global route to the detailed route of ``2590c96``
(+25.1 ps to -10.7 ps SS), where the repair had aimed 25 ps above zero, and the slew of 8 pins
came out up to 17% above the estimate. Net by net, the global route's estimate of the
parasitics (``global_route.grt_slow.spef``) against the routed extraction (``route.spef``),
86,067 nets, by a scratch script that sums each net's capacitance and series resistance:

.. list-table::
   :header-rows: 1

   * - Estimated capacitance
     - Nets
     - Capacitance, routed / estimate
     - Resistance, routed / estimate
   * - 0.5 to 2 fF
     - 15,612
     - 0.906
     - 0.855
   * - 2 to 5 fF
     - 8,186
     - 1.017
     - 0.927
   * - 5 to 10 fF
     - 11,128
     - 1.074
     - 0.929
   * - 10 to 20 fF
     - 6,158
     - 1.099 (median 1.114)
     - 0.964
   * - over 20 fF
     - 45
     - 1.074
     - 0.987

The long nets, which carry the spine's buses and the ports, had about 10% more capacitance in
the extraction than in the estimate; their resistance was a little lower. So the global route
stage now times its estimate with the kit's layer and wire capacitance scaled by 1.10, and its
resistance as it is (``flow/top/estimate.tcl``). The stage stops if the scale leaves the
estimate unchanged. It also times every path that a cluster captures with the views' 32 ps
setup optimism added at the clusters' clock pins (D10), as the ECO stage did.

Global route and detailed route (flow of ``2b03137``)
-----------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Setup SS
     - Hold FF
   * - global route, kit capacitance, the clusters' 32 ps added
     - -38.1 ps
     - -10.2 ps
   * - the same, capacitance scaled by 1.10
     - -65.1 ps (TNS -14.7 ns)
     - -9.6 ps
   * - after slew and setup repair (13 slew nets, 26 buffers; 563 cells resized, 401 of them to a faster flavour, 3 buffers)
     - +15.0 ps
     - -9.7 ps
   * - after hold repair (1,102 buffers), the stage's end
     - +12.3 ps
     - +9.6 ps
   * - detailed route (``final.tcl`` on the routed database, no clusters' 32 ps)
     - -14.0 ps (TNS -21.7 ps)
     - +5.8 ps

The setup repair did not reach its 25 ps margin: it ended at +12.3 ps on the fabric outputs.
The global route has no overflow (26.7% of the resources used, 1,310,755 um). The stage took
287 s. The detailed route ended with no violation after 9 iterations (38,066 after the first),
in 1 h 53 min at 40.3 GB peak; 1,167,011 um of wire.

The same net-by-net comparison on this run (``global_route.grt_slow.spef`` of the scaled
estimate against ``final.spef``, 86,090 nets) gives 0.990 for capacitance on the nets of 10 to
20 fF and 0.979 on those of 5 to 10 fF: the scaled estimate now matches the extraction on the
long nets. The 26.3 ps that setup still lost from the global route to the detailed route sit on
a few nets that the router made longer: the output of ``u_fabric.fab_out_data[94]``, a scan
flop of drive 1 (SDFHx1) whose output drives the output's inverter and the next flop's scan
input, was estimated at 12.66 fF and extracted at 15.86 fF (+25%); its clock-to-output grew to
199.3 ps at 287 ps of slew. The two worst endpoints were the outputs ``fab_out_data[94]``
(-14.0 ps) and ``fab_out_data[464]`` (-7.7 ps), the same two that missed in the route of
``2590c96``. No pin was over the slew limit in the flow's timing.

The resizer does not swap the flavour or size of a register: the flops that start these paths
stayed SDFHx1 of the regular flavour (R) through every repair.

ECO: flavour swaps on the routed database
-----------------------------------------

A cell of the kit has the same size and pins in its three threshold-voltage flavours (R, L,
SL). The ECO stage (``flow/top/eco.tcl``) now swaps flavours only, so every routed wire and the
extraction stay, and no detailed route is needed. It stops if a swapped cell's size or pin
shapes differ, or if a cell was added or removed. Each register that starts a path below 15 ps
at SS, with the clusters' 32 ps added, takes the fastest flavour that improves its setup slack
and keeps its hold (no hold slack on its pins below 8 ps, unless it was lower before). The two
registers whose clock pins are the port budgets' references are left alone.

The resizer's own flavour swap (``repair_timing -sequence vt_swap``) was tried first in the same
stage: it stopped the session with a segmentation fault in the global router's callback
(``grt::GlobalRouter::addDirtyNet`` from ``odb::dbInst::swapMaster``), since the routed
database was read without a global route. The stage swaps the registers by ``replace_cell`` and
runs no resizer repair.

Result (``make top-gds TOP_FINAL_FROM=eco``, flow of ``627e36d``; 105 s):

.. list-table::
   :header-rows: 1

   * - Register
     - Setup before
     - Setup after (R to SL)
   * - ``u_fabric.fab_out_data[94]``
     - -14.0 ps
     - +76.8 ps
   * - ``u_fabric.fab_out_data[464]``
     - -7.8 ps
     - +71.1 ps
   * - ``u_fabric.fab_out_data[59]``
     - +3.7 ps
     - +53.5 ps
   * - ``u_distributor.lane[9].reader.cur_valid``
     - +7.5 ps
     - +85.5 ps
   * - ``u_search.probe_item_valid``
     - +9.9 ps
     - +52.0 ps
   * - ``u_fabric.fab_out_data[56]``, ``[54]``, ``[5]``
     - +10.2, +10.3, +11.0 ps
     - +73.7, +60.7, +66.3 ps
   * - ``u_window.bus[0].select_2[1]``, ``u_window.probe_a_rec[25]``
     - +11.0, +11.0 ps
     - +47.0, +47.7 ps

The final database (``final.tcl`` from the ECO): setup +6.5 ps SS (the worst path now
``fab_in_valid`` into a clock gate's enable in the fabric stage), TNS 0, hold +5.8 ps FF, no
slew violator; 8,690 SLVT cells of 235,337 with fill (3.7%).

Weakness found: inside the ECO session, the whole-design worst slack read after the swaps is
-1146.3 ps SS (TNS -156.0 ns), while each swapped register's own slack reads as above. A fresh
session of the same database (``final.tcl``: +6.5 ps) and two scratch sessions that repeated the
swaps on the routed database, with and without the clusters' 32 ps, read +6.5 ps and show no
such path. The stage's figure ``eco_repaired`` of this run is not a result, and the figures above
come from the final stage. The cause was found later, on the route of ``16ae2b6`` (below): the
timer's incremental slacks go stale after the swaps and swaps back. A scratch session that
repeated the stage read -1138.4 ps SS after the swaps and +11.1 ps once ``sta::arrivals_invalid``
had it retime the arrivals, the figure of a fresh session. A second scratch session that retimed
the arrivals before every slack query made the same seven swaps with the same slacks and read
+11.1 ps SS and +160.0 ps FF at the end. The stage now does the same before each query.

Weakness found: a setup uncertainty set on a pin takes the place of the clock's for hold as well.
A scratch session on this routed database set 32 ps of setup uncertainty on the clusters' clock
pins alone: hold at ``u_cluster_2/dist_data[46]`` went from 90.0 ps to 98.0 ps and at
``u_cluster_3/scan_in[3]`` from 5.8 ps to 13.8 ps, the constraints' 8 ps of hold uncertainty
gone. The global route stage of this run set the setup uncertainty alone, so its hold repair
timed the clusters' inputs 8 ps too well and stopped short there. The ECO stage of ``627e36d``
gave the pins the clock's hold uncertainty back (checked on ``u_cluster_2/dist_data[46]``: hold
kept at 90.0 ps). The flow after this run does so in ``set_cluster_view_margin`` for both
stages; the top has not been built with it yet.

The stage's footprint guard was seen to tell flavours from other cells: a scratch session read the
kit's LEFs and compared the guard's footprints (size and every pin shape) of SDFHx1 in R against
SL and L, and of BUFx2 in R against SL (each the same), and of BUFx2 against BUFx4 and SDFHx1
against SDFHx2 in R (each different, which stops the stage).

``make signoff`` at ``627e36d``
-------------------------------

One command on a clean clone, ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, in 61 minutes
(it shared the machine with the global route stage of the next paragraph and with a detailed
route that the kernel stopped when memory ran out):

* cluster: SIGNOFF PASS, 26 passed (the same database as before).
* top: SIGNOFF OPEN, 27 passed, open: size (60,221 cells against 51,000). Setup +11.7 ps SS on
  the outputs (``fab_out_data[507]``) and +13.7 ps on registers (``fab_in_valid`` into a fabric
  clock gate's enable), hold +3.0 ps FF, both modes; slew 319.7 ps worst, no pin over; clock
  skew at the ports 35.6 ps clk_join and 23.1 ps clk_fabric at SS; IR 0.91% VDD and 0.86% VSS at
  278.7 mW; drc passes on 170 of 850 windows (0 markers judged); lvs, rtl (13,909 of 13,911
  registers proved, the other 2 with no difference in 64 random runs), equiv pass. The rows for
  slack and electrical were removed before the run, after ``signoff run --only
  slack,electrical`` on the same database found nothing failing under them.
* nested-drc-check, reset-xcheck and scan-shift pass.
* flat-timing fails: setup passes at every corner (+9.5 ps SS, ``u_cluster_0`` lane register to
  ``scan_out[4]``), hold -3.6 ps FF in both modes (TNS 4.6 ps), ``scan_in[39]`` through two hold
  buffers of the top into ``u_cluster_3/dist_credit[1]`` SI. The boundary table: into the
  clusters' distribution pins +16.7 ps SS setup, +1.3 ps FF hold; into their scan inputs -3.6 ps
  FF hold.
* targets-check fails on placed cells (169,700 = 85,464 + 4 x 21,059) and the cluster's
  utilization (52.75%); the other 9 targets pass (SLVT top 4.32%, whole 2.41%).

The hold uncertainty at the global route
----------------------------------------

The flow of ``8f798f7`` gives the clusters' clock pins the clock's hold uncertainty back in the
global route stage. Its global route stage, run on a copy of this build (334 s), ends as this
run's did on setup (+12.3 ps SS) and hold (+9.6 ps FF), and finds 1,181 hold endpoints to
repair, 6 more than this run's 1,175, with 1,108 hold buffers against 1,102. A first detailed
route, started beside the sign-off, was stopped by the kernel when memory ran out. The second,
``make top-gds`` in a clean clone of ``16ae2b6`` on that copy, with the machine to itself apart
from one CI run:

* detailed route: no violation after 9 iterations (38,716 after the first), 2 h 2 min;
* ECO: 7 scan flops R to SL (``fab_out_data[94]`` -10.5 ps to +80.0 ps, ``fab_out_data[464]``
  -10.4 ps to +68.5 ps, five more below 15 ps); the in-session whole-design figure read
  -1138.4 ps again, the stale slacks described above;
* final database: setup +11.1 ps SS, TNS 0, hold +6.6 ps FF;
* ``make flat-timing`` on it: **passes**, setup +7.9 ps SS (``u_cluster_0`` to ``scan_out[4]``),
  hold +1.4 ps FF (``u_distributor.lane[4].reader.second[51]`` into ``u_cluster_1``), no negative
  slack at any corner in either mode.

``make signoff`` at ``dd16e8c``
-------------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran as one command on a clean clone of
``dd16e8c`` whose ``build`` link held the database above, in 48 minutes. Every stage was up to
date, so nothing was rebuilt.

* Cluster: **SIGNOFF PASS**, 26 passed (setup +28.7 ps SS, hold +7.7 ps FF, IR 0.38%).
* Top: **SIGNOFF OPEN**, 27 passed, open: size (60,221 cells). Setup +15.1 ps SS on registers
  (``u_search.probe_item_valid`` to ``u_window.bus[3].select_1[1]``) and +12.0 ps on outputs
  (``fab_out_data[447]``), hold +3.1 ps FF (``fab_in_data[496]`` into ``u_fabric.stage1_data``),
  slew 317.4 ps worst and no pin over, clock slew 30.4 ps TT, port skew 36.3 ps clk_join and
  23.4 ps clk_fabric at SS, IR 0.91% VDD and 0.86% VSS at 278.6 mW, drc, lvs, rtl and equiv pass.
* The drc row of the nested lane memories stays: drc passed on its 170 of 850 windows, and the
  command notes that nothing failed under the row, but none of the windows covers the lane
  memory's pins where the markers lie, and signoff is still 1.6d.
* nested-drc-check, reset-xcheck and scan-shift pass.
* flat-timing **passes**: setup +7.9 ps SS, hold +1.4 ps FF, no negative slack at any corner in
  either mode. Its pending row is removed.
* targets-check fails on placed cells (169,706 = 85,470 + 4 x 21,059) and the cluster's
  utilization (52.75%); the other 9 targets pass.

``make signoff`` ended with targets-check alone failed.
