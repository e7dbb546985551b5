Top: the size change through the flow
=====================================

The RTL change of ``9e19939`` (runs/top_synth.rst, Size) cut the synthesized top from 60,221 to
49,309 logic cells, with every port and cycle kept. The top was built again from synthesis by
``make top-extract`` with the flow of ``1e14cbc``, on a copy of the build whose cluster and
cluster views were those signed off at ``dd16e8c``, 12 threads, the machine otherwise idle
during the detailed route.

Placement to global route
-------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Before (flow of ``16ae2b6``)
     - Size change
   * - placed top cells
     - 70,689
     - 59,056
   * - placed cell area
     - 10,432.7 um\ :sup:`2`
     - 9,623.0 um\ :sup:`2`
   * - placement, setup at SS (ideal clocks)
     - -9.9 ps
     - -0.7 ps
   * - global route, setup SS / hold FF
     - +12.3 ps / +9.6 ps
     - -0.5 ps / +9.9 ps
   * - hold buffers at the global route
     - 1,108
     - 1,182
   * - top cells at the global route
     - 85,470
     - 76,267
   * - global route wire length, overflow
     - 1,310,755 um, 0
     - 1,265,649 um, 0

At the global route the worst path ran from a collector buffer's kind register
(``u_collector.g_buffer[1].kind_q[0]``, already SL) through a hold buffer into the enable of the
packer's clock gate, -0.5 ps at SS. The ECO's register swaps cannot speed it, since its start
register is SL, so the ECO now also swaps the combinational cells of the paths that stay below
its margin after the register swaps (``1e14cbc``).

Route, ECO and final database
-----------------------------

The detailed route ended with no violation after 10 iterations (39,406 after the first, 411 after
the fourth), in 2 h 21 min at 38.9 GB peak, with 1,126,312 um of wire and 975,443 vias (the route
of ``16ae2b6``: 1,167,073 um, 1,058,266 vias and 2 h 2 min). The extraction timed +10.8 ps SS and +5.6 ps FF.
The ECO then swapped one register and nine cells of the packer gate's enable path (the kind
register's hold buffer, the buffers and gates after it), all to SL, in one round:

.. code-block:: text

   eco: u_window.bus[5].select_2[7]$_DFF_P_ SDFHx1_ASAP7_75t_R to SDFHx1_ASAP7_75t_SL, setup 11.3 ps to 53.7 ps
   eco: _88566_ AO21x2_ASAP7_75t_R to AO21x2_ASAP7_75t_SL, setup 10.8 ps to 28.2 ps
   eco: hold33602 BUFx2_ASAP7_75t_R to BUFx2_ASAP7_75t_SL, setup 12.2 ps to 43.6 ps
   eco: round 1, 9 cells on paths below 15 ps, 9 swapped
   eco: round 2, 0 cells on paths below 15 ps, 0 swapped
   eco_repaired slow setup 16.8 ps, hold 18.2 ps
   eco_repaired fast setup 208.7 ps, hold 5.6 ps

The final database times +18.4 ps SS, TNS 0, and +5.6 ps FF hold, with 8,512 SLVT cells of
208,804 with fill (4.1%).

``make signoff`` at ``1e14cbc``
-------------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran as one command on a clean clone of
``1e14cbc`` whose ``build`` link held this database, in 51 minutes. Every stage was up to date.

* Cluster: **SIGNOFF PASS**, 26 passed (its database is the one signed off at ``dd16e8c``).
* Top: **SIGNOFF OPEN**, 27 passed, open: drc, the ``tool:`` row alone. Size passes (49,309 cells
  against 51,000). Setup +18.4 ps SS on registers (``u_window.req_q[8]`` to
  ``u_window.pick_q[4][2]``) and +34.7 ps on outputs, hold +5.6 ps FF, slew 312.3 ps worst and no
  pin over, clock slew 42.1 ps TT, port skew 33.9 ps clk_join and 6.8 ps clk_fabric at SS, IR
  1.18% VDD and 1.16% VSS at 271.7 mW (278.6 mW before), rtl proves all 13,833 registers, equiv,
  lvs, bench (215.1 cycles), coverage (100%) and mutants (90%, 100% in control) pass.
* drc: this run's 170 windows cover the lane memory nested in ``u_cluster_2`` again, and hold the
  same 52 M4.W.3 markers on its VDD and VSS pins as run ``top_signoff_full``. The row stays a
  ``tool:`` row; ``make nested-drc-check`` places all 52 on the nested macro's pins, 0 stray.
* reset-xcheck and scan-shift (12 cluster chains, 84 top chains) pass.
* flat-timing **passes**: setup +17.8 ps SS (``u_window.bus[0].select_2[5]`` into
  ``u_cluster_0``), hold +4.0 ps FF (``scan_in[30]`` into ``u_cluster_2``), no negative slack at
  any corner in either mode.
* targets-check fails on placed cells (160,503 = 76,267 + 4 x 21,059, 1.37 times 117,000) and the
  cluster's utilization (52.75%); the other 9 targets pass (SLVT top 5.27%, whole 2.75%; top
  chains 341 to 381 flops).

``make signoff`` ended with targets-check alone failed, as at ``dd16e8c``.


Static drop maps
----------------

``make ir-maps`` draws the voltage files that sign-off's ``ir`` runs of this ``make signoff``
left in ``build/signoff``, with the worst drop of VDD or VSS in each 2 um bin, from blue (none)
to red (the level's limit, 1.8% at the top and 0.6% in the cluster). At the top the clusters are
abstracts, so only their supply pins carry nodes and they show white:

.. code-block:: text

   ir_map: VDD 217102 nodes, worst drop 8.27 mV (1.18% of 0.70 V) at (332.5, 176.0) um
   ir_map: VSS 217102 nodes, worst drop 8.10 mV (1.16% of 0.70 V) at (332.5, 176.3) um
   ir_map: VDD 50204 nodes, worst drop 1.98 mV (0.28% of 0.70 V) at (11.3, 32.1) um
   ir_map: VSS 50204 nodes, worst drop 2.64 mV (0.38% of 0.70 V) at (11.3, 32.4) um

.. image:: merge_join_ir.png

.. image:: join_cluster_ir.png

The top's worst point is at its east edge, in the strip east of the B banks that holds fabric
stage 2, 28 um east of the last column of bump sources (x = 304.2 um). The cluster's is at its
west end, 11.3 um from the edge.
