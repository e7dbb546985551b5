Top: ECO with the tie repair, the whole sign-off run, and the fixes it called for
=================================================================================

This record follows ``runs/top_signoff.rst``. The routed top of the flow of commit ``8c6ea69``
(route of the flow of ``4f6435d``) was taken through the ECO stage once more, then signed off in
one whole ``signoff run``, and the causes of its misses were read from its reports. The fixes that
they call for are in the flow from commit ``72a0c20`` on, and the top was run again with them as
far as global route (last section).

ECO stage with the tie repair (failed)
--------------------------------------

To reuse the routed database, the tie-fanout repair was moved from placement into the ECO stage
for this run (commit ``7526ae8``), and ``make top-gds THREADS=8`` ran the ECO from the routed
extraction.

* ``repair_tie_fanout`` put 111 TIELO cells in place of the one that drove the 110 constant
  m_tdata bits' output buffers.
* Setup repair by sizing and threshold swaps gave the same result as before: -41.1 ps to -15.8 ps
  at SS (129 cells resized, 2 endpoints left at a fabric clock gate's enable). Hold repair put in
  231 buffers and took FF hold from -1.8 ps to +8.0 ps.
* 453 cells were new or resized; with their row neighbours 1,823 nets were unrouted.
* Detailed route: 8,087 violations after iteration 0 (37 min, 39.2 GB peak), 2,147 after
  iteration 1 (36 min). At the start of iteration 2 the router stopped with ``DRT-1231 Pin
  u_collector.g_buffer[0].g_entry[1].data[64]$_DFF_P_/D does not have access point``.

A scratch OpenROAD run repeated the stage up to the router and read that flop's neighbourhood.
No cell within 4 um and two rows of it was new, resized or moved, its nets were left routed, and
the fill cells around it were the same as in the routed database. The pin lost its access point
inside the router, on a net that the ECO had not touched, as the sign-off command's notes describe
for ECO routes. A retry would cost another 75 minutes with no assurance, so the ECO was not run
again, and the tie repair went back to placement (below). No final database has the ECO's repairs.

Whole sign-off run
------------------

``signoff run signoff/merge_join.toml -j 8 --record`` (signoff 1.6d, 33 min, out
``build/signoff/merge_join``), run ``top_signoff_full``, on the final database built from the
routed one without the ECO stage (``make top-gds THREADS=8 TOP_FINAL_FROM=route``, flow of
``8c6ea69``). Every check ran. 21 pass, among them bench (15 of 15), coverage, mutants, gatesim,
equiv, lvs, routing, placement, grid, macros, power, corners, parasitics, sdc, constrained and
exceptions. The run wrote the top's 14 figures into ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - size
     - open
     - 59,839 cells against 51,000
   * - slack
     - open
     - setup -41.1 ps SS (64 endpoints), -42.3 ps on fab_out_data outputs (36); hold -9.9 ps FF
       (26), -6.0 ps TT (4)
   * - clocks
     - open
     - port-register skew at SS 103.8 ps (clk_join, limit 47.2) and 101.0 ps (clk_fabric, limit
       50); clock slew 73.7 ps at TT (limit 60)
   * - electrical
     - open
     - slew 0.55 ns at SS at 102 pins (limit 0.32), the one TIELO net
   * - ir
     - open
     - 6.36% VDD (44.5 mV at u_cluster_3), 5.72% VSS (40.1 mV at u_cluster_1), limit 1.8%
   * - rtl
     - open
     - 1,272 of 13,446 registers and 2,164 of 2,330 memory inputs differ; 458 RTL and 378
       netlist registers without a partner
   * - drc
     - open
     - 52 markers of M4.W.3 on 170 of 850 windows
   * - goals
     - fail
     - the bench's figure (215.1 cycles) now passes, and the pending row for it was stale; it is
       removed

Each open item stands in ``signoff/pending`` with its figure and cause.

Causes read from the run
------------------------

**rtl.** The check pairs registers by name and then by behaviour. Synthesis's memory passes repack
the top's small register arrays (``pick_q`` from 8 x 16 into 2 x 64, ``row_q``, ``bank_sel_q``,
``request_tag_q``), drop two constant columns of ``u_search.fifo_mem`` and add 7 unnamed read
registers (``_114084_`` to ``_114090_``). Name pairs then join the wrong bits, and the clashes spread
to the registers fed from them. ``flow/top/map_memories.tcl`` maps the arrays to flops ahead of
those passes. On a scratch database of the netlist that it gives (linked, not placed), ``signoff
run --only rtl`` proves 13,894 of 13,896 registers and 2,330 of 2,330 memory inputs, with 4 RTL
registers left that synthesis removes as constant; today's netlist read the same way gives 1,324
differing. The size check then counts 60,221 cells (+382).

**drc.** The markers lie on the cluster's power vias onto a nested lane memory's M4 supply pins.
The top's drc leaves that kit black box empty, as ``runs/top_signoff.rst`` (DRC) explains. It is a
``tool:`` row; ``make nested-drc-check`` stands in and passes on this run.

**ir.** Sign-off's solver joins each cluster's 58 mA at one node, tied to the middle of each of the
cluster's nine M6 supply pins, which the cluster's abstract gives as single 161 um strips. About
56% of the worst drop is along those strips from the nearest of the top's M7 vias, and 35% in the
M8 and M9 mesh around the clusters' middle columns. In scratch solves of the exported grid, pins
split into 15 pieces took the drop to 1.18%, but a load spread along the strips with no tie between
the pieces gave 2.0% at the south-east corner of ``u_cluster_1``, which lies east of the last bump
column (x = 300 um). The abstract's pins and the top's straps over the clusters and east of the last
bumps have to change together. Neither is done yet.

**clocks.** Read in the routed tree at SS:

* The tree stage's move of sinks across a memory found the tree by its root at the port, so the
  clock gates' tree and the registers' tree counted as one. Three window hold gates went onto
  register-tree leaves (their registers at 554 to 584.5 ps), and on clk_fabric three gate copies
  onto a two-register tree that CTS had balanced with 13 delay buffers.
* CTS delay buffers overshoot on four branches (up to +58 ps), and one fabric branch is 55 ps
  early.
* A tree buffer at (244.7, 142.7) um drove 14 leaf buffers in the east bank channels 90 um away
  (155 ps of slew at their inputs); 104 of ``u_stream_b``'s registers were over the window.
* Gate copies were split by register count only: ``u_fabric.stage1_gate.icg_copy_206`` drove 18
  registers over a half-perimeter of 228 um, the 73.7 ps slew.

**slack.** The worst setup path loses 75 ps to its clocks, and the fab_out_data flops are clocked
100 ps after the mean; the hold misses are on a_tdata inputs. Both follow the skew above.

Fixes in the flow
-----------------

.. list-table::
   :header-rows: 1

   * - Miss
     - Change
     - Judged on
   * - rtl
     - ``map_memories.tcl`` before synth's memory passes (commit ``72a0c20``)
     - the rtl check on the scratch database above
   * - electrical
     - ``repair_tie_fanout`` at the end of placement, after the pin buffers are freed; while they
       were do-not-touch it split only one other tie net
     - the placement stage (below)
   * - clocks
     - the tree stage keeps gates and registers on leaves of their own kind, splits gate copies
       over 60 um, buffers tree nets whose loads lie over 30 um away at their centre, evens out
       branches over 25 ps from the mean (up to 4 passes) and takes back a balance buffer that
       overshoots
     - a scratch tree stage on the previous placement (below)
   * - ir, drc, slack after the tree
     - not yet changed
     -

The tree-stage changes were first tried in scratch OpenROAD runs of the tree stage on the previous
flow's placement, then tuned on the placement of the rerun below, where two far-load buffers on
nets into the tree's inner levels put 3,388 clk_join registers about 40 ps late. There a buffer
goes only on nets into the leaves, a late branch may move above a driver that has other branches,
and sinks that the tree builder hung on nets above the leaves move to a leaf. The balance of the
cluster pins against the top's registers came back to 2.2 ps off the planned 80 ps (tolerance
10 ps).

Top rerun to global route
-------------------------

``make top-global_route THREADS=8`` with the flow of the commit that adds the tree-stage changes:
synthesis with the register arrays in flops, placement with 111 tie cells, the changed tree
stage, repair and global route. Skew and slew below were measured on each stage's database with
placement parasitics (a scratch OpenROAD script that takes every register's clock latency as the
clocks check does), so they are estimates before routing; the old tree's routed figures were
within 5 ps of its tree-stage ones.

.. list-table::
   :header-rows: 1

   * - Figure
     - Previous flow (route of ``4f6435d``)
     - This flow, global route
   * - clk_join worst from the mean, SS (window 47.15 ps)
     - 99.2 ps at the tree stage, 103.8 ps routed (signoff)
     - 32.0 ps, 0 registers over (TT 26.6, FF 23.7)
   * - clk_fabric worst from the mean, SS (window 50 ps)
     - 104.2 ps at the tree stage, 101.0 ps routed (signoff)
     - 23.9 ps, 0 over (TT 22.6, FF 23.4)
   * - clock slew at register pins
     - 69.9 ps TT at the tree stage, 73.7 ps routed
     - 34.0 ps SS, 24.5 ps TT
   * - setup after the stage's repair, SS
     - -5.3 ps
     - -0.3 ps (TNS -0.3 ps)
   * - hold, SS and FF
     - +15.9 ps, +5.6 ps
     - +10.9 ps, +2.9 ps (730 hold buffers)
   * - global-route overflow
     - 0 (1,316,259 um)
     - 0 (1,300,870 um)
   * - top cells (without fill)
     - 84,333
     - 82,130, 13,522 flops, SLVT 4.1%
   * - ties
     - one TIELO for 110 loads
     - 111 TIELO cells

``make top-early`` (``signoff run --early`` on the rerun's placement database) passes lock,
placement (taps), exceptions, constrained and sdc, with 74,562 timed endpoints.

The top has not been detail-routed with this flow. The next run is ``make top-route THREADS=8``
(about 2.5 hours), then the final database, the GDS and the whole ``signoff run``, with the IR
changes still to be made.
