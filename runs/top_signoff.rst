Top: final database, GDS and the first sign-off run
=====================================================

The top's detailed route of the flow of commit ``4f6435d`` ended with no violation
(``runs/top_detail_route.rst``, fourth run). This record covers what followed: the ECO stage,
which was stopped, the final database built from the routed one, the GDS, and the first
``signoff run`` on the top, without drc.

ECO stage (stopped)
-------------------

``make top-final THREADS=8`` extracted the routed database and ran ``flow/top/eco.tcl`` on it:

* On the routed extraction, before any repair: setup -41.1 ps at SS (99 endpoints, TNS
  -1,154.2 ps), hold +9.0 ps at SS and -1.8 ps at FF.
* The first try crashed in ``repair_timing -setup`` (``RSZ-0075 makeBufferedNet failed`` on a
  repeater's net, then a segmentation fault). The stage now repairs setup by sizing, threshold
  swaps and pin swaps only (commit ``d81723c``): 129 cells resized (87 threshold swaps), setup
  -15.8 ps at 2 endpoints (a clk_fabric clock gate's enable); 75 hold buffers took hold at FF to
  +8.0 ps. 330 cells changed; with their row neighbours 1,071 nets were unrouted.
* The ECO's detailed route reroutes the whole top in its first iteration (about 38 GB, like the
  route stage's): after 30 minutes it was at 80% of iteration 0 with 5,930 violations. It was
  stopped, since it could not finish, with the stages after it, inside the working period.

Final database and GDS
----------------------

``make top-final THREADS=8 TOP_FINAL_FROM=route`` builds the final database from the routed one
without the ECO (commit ``e70e21d``); ``make top-gds THREADS=8 TOP_FINAL_FROM=route`` then writes
``signoff.odb`` and ``final.gds`` (commit ``8c6ea69``).

* Final stage, 141 s: setup -41.1 ps at SS, hold +9.0 ps SS and -1.8 ps FF (the ECO's starting
  point above); 233,685 cells with fill and taps, 84,333 without; SLVT 3.1% of all cells.
* ``signoff.odb`` (``flow/top/signoff_db.tcl``) is the final DEF read back on the cluster's own
  LEF. The stages route on the cluster's routing abstract, whose extra M6 obstructions made the
  macros check fail (``lef/join_cluster: the obstructions on M6``) on ``final.odb``.
* The GDS streams in 20 s. The first GDS failed LVS (``join_cluster is not drawn as in its
  library``): the router had named one of the top's vias ``VIA45_1_2_58_58``, like a via cell of
  the cluster's GDS whose M5 shape is narrower (440 against 480 GDS database units), and KLayout
  merged the two cells. The DEF is now streamed with its generated vias renamed (``flow/top/def_via_prefix.py``);
  a scratch comparison then found every cell under ``join_cluster`` equal to the cluster's own GDS.

.. image:: top_final.png
   :width: 640

*The routed top from ``final.gds`` (M2 to M7, ``scripts/layout_picture.py``): M6 (violet) and M7
(grey) over the spine, the clusters north and south.*

Sign-off run without drc
------------------------

``signoff run signoff/merge_join.toml --only lock,design,gatesim,size,equiv,rtl,structure,
crossings,frozen,placement,macros,grid,routing,antenna,power,ir,lvs,corners,parasitics,slack,
clocks,electrical,sdc,constrained,exceptions,rebuilt,levels,goals -j 8`` (signoff 1.6d, out
``build/signoff/merge_join_nodrc``), on ``final.odb`` and the first GDS; structure, macros and lvs
were run again on their own once the fixes above were in (out ``mj_structure``, ``mj_lvs``,
``mj_lvs2``). Not run in it: drc (left out until the rest passes, then run on its own, below),
bench, coverage and mutants (run by ``make ci`` on the RTL), faults and record.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - lock, design, grid, equiv, crossings, parasitics, corners, power, gatesim, sdc, constrained,
       exceptions, levels
     - pass
     - power 279.17 mW on the virus workload; 75,506 timed endpoints
   * - placement, routing
     - pass but for their pending rows, which are now removed
     - wire length 1,173,191 um
   * - structure
     - pass (7 of 7) once the 110 constant m_tdata bits and 56 unread TKEEP bits are listed
     - first run 4 of 6
   * - macros
     - pass (15 of 15) on ``signoff.odb``
     - first run 14 of 15 on ``final.odb``
   * - lvs
     - pass (7 of 7) on the GDS with renamed vias
     - first run 1 of 3
   * - slack
     - open
     - setup -41.1 ps SS (64 endpoints), -42.3 ps on fab_out_data outputs (36), hold -9.9 ps FF
       (26), -6.0 ps TT (4)
   * - clocks
     - fail
     - port-register skew 103.8 ps (clk_join, limit 47.2) and 101.0 ps (clk_fabric, limit 50) at
       SS; clock slew 73.7 ps at TT at 9 fabric flops (limit 60)
   * - electrical
     - fail
     - slew 0.55 ns at 102 pins (limit 0.32): one TIELO cell drives the 110 output buffers of
       the constant m_tdata bits
   * - ir
     - fail
     - 6.36% VDD (44.5 mV, in u_cluster_3), 5.72% VSS (40.1 mV, in u_cluster_1), limit 1.8%
   * - rtl
     - fail
     - 1,272 of 13,446 registers and 2,164 of 2,330 memory inputs differ over random cycles;
       458 RTL and 378 netlist registers have no partner
   * - size
     - fail, pending
     - 59,839 cells against 51,000
   * - goals
     - error
     - bench_steps1024_cycles is measured by bench, which this run left out

Each miss is in ``signoff/pending`` with its figure.

DRC
---

``signoff run signoff/merge_join.toml --only drc -j 8`` (out ``build/signoff/mj_drc``, 21 min) on
the GDS with renamed vias ran the deck on 170 of the die's 850 windows, as the check does on a die
of this size: 3 of 4 items pass, and rule M4.W.3 (M4 vertical width may not be an even integer
multiple of its minimum width) has 52 markers, the first at (120.76, 223.70) um; stock blocks break
none of it. 145,810 markers fall in 16 rules that stock blocks break too, which the check does not
judge.

Each marker is a 96 nm edge of the M4 of one of the cluster's power vias
(``VIA_via4_5_216_96_2_1_250_58`` on VSS, ``VIA_VIA45_1_2_58_58`` on VDD) onto the M4 supply pins
of the lane memory ``g_lane[2].lane.ram.macro`` of ``u_cluster_2``. The cluster's GDS holds
``fakeregfile_128x64`` as an empty cell. The cluster's own drc takes it as a black box drawn as its
LEF pins, so the via's M4 merges with the pin strip there (the cluster's window 27: four shapes into
one) and passes. The top's drc draws only the black boxes that the top places itself (its note
lists ``fakeram7_128x64`` and ``fakeram_256x128``), so the via's M4 stands alone. This is a
limitation of the sign-off command at a top whose partition nests a kit black box, and is listed as
a ``tool:`` row. ``make nested-drc-check`` stands in for it: every marker of the rule must touch an
M4 pin of a kit macro placed inside a cluster, in the cluster's DEF and the top's DEF. It passes on
this run (26 markers on VDD and 26 on VSS of that memory, none stray) and fails on a copy with one
marker moved by 2 um and on a copy with a malformed line (``make nested-drc-self-test``).

Own checks on the final database
--------------------------------

* ``make targets-check``: 168,569 placed cells (84,333 + 4 x 21,059, 1.44 of 117,000) and the
  cluster's 52.75% fail; channels 12.000 um, SLVT 3.62% top and 2.05% whole, 25 macros, 84 top
  chains of 341 to 379 flops pass.
* ``make scan-shift``: the top's final netlist returns the pattern on all 84 chains (the cluster's
  12 as before).
* ``make flat-timing``: setup -63.3 ps at SS (13.8 ns TNS) into the clusters' distribution inputs
  (``u_window.bus[4].select_2[6]`` to ``u_cluster_2``'s ``dist_data_q[42]``), -14.4 ps into their
  scan inputs; hold -0.0 ps at FF into a distribution input. Typical, fast and the shift mode have
  no setup miss.
* ``make top-pin-check``: no pin closer than 0.1 um to a strap or 0.05 um to another pin on the
  placement of this flow (35 misses on the previous placement).

Causes read and next steps
--------------------------

* Setup at SS: the worst path (``u_distributor.lane[1].reader.next_valid`` to
  ``u_distributor.side[0].group_addr_q[2][0]``) loses 75 ps to its clocks (launch at 509.7 ps,
  capture at 435.1 ps); the fab_out_data outputs start at flops whose clock arrives 100 ps after
  the mean that the port budgets count from. Both are in the clocks check's skew figures. The ECO's
  sizing took setup to -15.8 ps; its route has to be run to the end.
* The tie net: the cluster's flow runs ``repair_tie_fanout`` after ``buffer_ports``, the top's
  placement stage did not. It does from the commit after this record: tried in a scratch OpenROAD run
  on this flow's placement database, it put 111 TIELO cells in place of the one (largest move
  1.2 um after legalization), and the tie net no longer shows among the slew violators at
  placement. The top's stages have not been run again with it, so the figures here are without it.
* IR: the drop is inside the clusters, fed from the top's M7 straps through the clusters' M6
  supply pins; the early estimate (3.21% VDD on the flow's abstract at 150 mW,
  ``runs/top_early_ir.rst``) used about half of the 279 mW that the power check measures.
