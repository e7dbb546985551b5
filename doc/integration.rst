Integration notes
=================

This page tells you what you need to place the merge-join engine in the accelerator: the views
that the build hands off, how to constrain and clock the block, and what it expects of its
neighbours. The port-level behaviour is in :doc:`interface`.

Hand-off views
--------------

``make handoff`` builds the views of both levels from a clean checkout into ``build/handoff/``,
with a ``SHA256SUMS`` list beside them. The Liberty and LEF views are written by ``make
top-views`` and ``make cluster-views``.

.. list-table::
   :header-rows: 1

   * - View
     - Top (``merge_join``)
     - Cluster (``join_cluster``)
   * - GDS
     - ``merge_join.gds``, the four clusters merged in
     - ``join_cluster.gds``
   * - LEF abstract
     - ``merge_join.lef``
     - ``join_cluster.lef``
   * - Liberty, one file per corner
     - ``merge_join_{slow,typical,fast}.lib``
     - ``join_cluster_{slow,typical,fast}.lib``
   * - Netlist
     - ``merge_join.v``, which instantiates ``join_cluster`` four times
     - ``join_cluster.v``
   * - Parasitics
     - ``merge_join.spef``
     - ``join_cluster.spef``
   * - Constraints
     - ``merge_join.{func,shift}.sdc``
     - ``join_cluster.{func,shift}.sdc``

Each Liberty view is written in an OpenROAD session of its own, from the final database and its
extraction, and from an SDC without a driving cell. A session with several corners loaded gives
every view the slow clock-to-output, and a driving cell adds its delay to every arc. The top's
views are written with the cluster's view of the same corner. The kit has one set of extraction
rules, so each level has one SPEF, and sign-off extracts its own parasitics for each corner.
The models hold the inner delays without the SDC's 5% derates and at no input slew, so they
are optimistic against the netlist with its SPEF (doc/design_review.rst, D10). ``make
view-harness`` times each view in a harness against its own netlist and SPEF (the top's with the
clusters' netlists inside), port by port, under the level's constraints with every budget counted
from the clock's edge at the port. The table gives the largest amount by which the top's views
overstate the slack, by port group, on the final databases of ``0abc9d6``
(runs/top_view_optimism.rst). A negative figure means the view understates it.

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup, SS
     - Setup, FF
     - Hold, SS
     - Hold, FF
   * - stream inputs (``a_*``, ``b_*``, ``m_tready``)
     - 37.8 ps
     - 19.8 ps
     - 53.4 ps
     - 32.6 ps
   * - stream outputs (``a_tready``, ``b_tready``, ``m_*``)
     - -36.4 ps
     - -22.0 ps
     - 78.2 ps
     - 43.4 ps
   * - fabric inputs (``fab_in_*``, ``rst_fabric_n``)
     - 43.2 ps
     - 24.4 ps
     - 94.2 ps
     - 59.0 ps
   * - fabric outputs (``fab_out_*``)
     - -8.0 ps
     - -4.3 ps
     - 35.5 ps
     - 17.2 ps
   * - ``scan_in``, ``scan_enable``
     - 58.5 ps
     - 34.5 ps
     - 62.0 ps
     - 32.5 ps
   * - ``scan_out``
     - -16.5 ps
     - -10.2 ps
     - 74.3 ps
     - 38.6 ps

Keep that much margin at the engine's ports when you time it on its views, or time it flat with
its netlists. ``rst_join_n`` is left out of the table: the constraints bound it with a maximum
delay that ignores the clock latency, which a Liberty view cannot carry, so keep that exception
on it at the chip level. The cluster's views, measured the same way, overstate setup slack at
their inputs by up to 35.3 ps at SS and hold slack by up to 28.0 ps at SS and 13.8 ps at FF.
Inside the engine, at the top, ``make view-optimism`` compares them with flat timing of both
levels: there they read up to 31.9 ps more setup slack into a cluster at SS, 13.4 ps more hold
slack into it at FF and 7.6 ps more setup slack out of it.

The SRAM macros are the kit's fakeram and fakeregfile cells. They have no layout, so they are
empty cells in both GDS files, and their LEF and Liberty come from the kit. The SDC files take
their port budgets from ``at_mean_arrival``, which the ``signoff`` command's SDC library
(``/opt/signoff/sdc.tcl``) defines, so read them where that library is installed or give the
budgets as the table under Port budgets lists them.

Clocks and resets
-----------------

Drive ``clk_join`` at 1.06 GHz and ``clk_fabric`` at 1.0 GHz. The two are asynchronous, and no
path inside the engine crosses between them, so you can place them in separate clock groups.
``rst_join_n`` may be asynchronous to everything, but ``clk_join`` must run while it is low.
Either clock may stop, low, and start again at any time outside a join reset; the engine goes on
where it stopped.
``rst_fabric_n`` must come from the memory-side block, synchronous to ``clk_fabric`` and with the
same 450 ps input budget as the fabric bus.

Port budgets
------------

The engine meets the following budgets, counted from the mean clock arrival at its port
registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``a_*``, ``b_*``, ``m_*``
     - ``clk_join``
     - 380 ps
     - 470 ps
   * - ``fab_*``, ``rst_fabric_n``
     - ``clk_fabric``
     - 450 ps
     - 500 ps
   * - every port in scan shift
     - both, 10 ns
     - 4 ns
     - 4 ns

Each port is driven by a BUFx2 and loaded with 4 fF in these budgets.

Fabric pass-through
-------------------

The memory-side block fixes the pass-through latency at exactly two ``clk_fabric`` cycles. The
engine's two flop stages provide exactly that: do not add a register on either side. The bus
enters on the west edge and leaves on the east edge.

Floorplan and power
-------------------

Streams A, B and the output have their pins on the south edge, the fabric bus on the west and
east edges, and scan on the north edge. Signals use M1 to M7. M8 and M9 carry power only, and the
engine expects supply bumps on a 40 um grid over the whole block at (20 + 40i, 20 + 40j) um from
its lower-left corner, VDD where i + j is even and VSS where it is odd. The static IR drop inside
the engine is held to 1.8% at the top and 0.6% in each cluster at the workload's power, which
together keep the 3% of the hand-off at 1.25 times that power. The drop from the chip's supply to
the bumps is not in that budget.

Test
----

Scan shift runs both clocks at 100 MHz with ``scan_enable`` at 1. Each chain holds flops of one
clock domain only and at most 400 of them. The chain order is in the scan report of the build.
