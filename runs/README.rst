Runs
====

Each row is a run that decided something, with its record beside this file. Timing is at SS
(setup) and FF (hold) with 5% OCV and the specification's uncertainty; "ideal" marks a run
before the clock tree. Overflow is the global router's, DRC the router's own checker after
detailed routing.

.. list-table::
   :header-rows: 1

   * - Record
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - ``rtl_throughput``
     - top
     - RTL testbench
     - 239.3 then 215.1 cycles per 1,024 steps
     -
     -
     -
     -
     -
   * - ``top_synth``
     - top
     - synthesis
     -
     -
     -
     -
     -
     - 66,621 cells (59,852 logic), 13,529 flops
   * - ``top_synth`` (ABC's area script, scratch clone of ``dd16e8c``)
     - top
     - synthesis
     -
     -
     -
     -
     -
     - 67,307 cells (61,815 logic; 60,221 with the speed script)
   * - ``top_synth`` (size change in the RTL, ``9e19939``)
     - top
     - synthesis
     -
     -
     -
     -
     -
     - 55,359 cells (49,309 logic), 13,597 flops, 138 clock gates
   * - ``top_early_grt``
     - top
     - global route of an untimed placement
     - -275 ps (ideal)
     - -72.9 ns
     -
     - 20,487
     -
     - die 336.6 x 224.4 um
   * - ``top_early_ir``
     - top
     - power grid, static drop at 150 mW
     -
     -
     -
     -
     -
     - drop 1.05% VDD, 1.31% VSS
   * - ``top_place`` (scan pin in a corner)
     - top
     - detailed placement, scan
     - -144.3 ps (ideal)
     - -45.3 ns
     -
     -
     -
     - 68,674 cells, 10,191.7 um2
   * - ``top_place``
     - top
     - detailed placement, scan
     - -39.5 ps (ideal)
     - -67.8 ps
     -
     -
     -
     - 68,586 cells, 10,183.7 um2, 38.1%
   * - ``join_cluster_route`` (placement)
     - cluster
     - detailed placement
     - +86.9 ps (ideal)
     - 0
     -
     - 0
     -
     - 18,373 cells, 49.3%
   * - ``join_cluster_route``
     - cluster
     - detailed route
     - +29.0 ps
     - 0
     - +1.5 ps
     - 0
     - 0
     - 3,100.2 um2, 52.7%
   * - ``join_cluster_eco``
     - cluster
     - final, GDS, sign-off
     - +28.7 ps
     - 0
     - +7.7 ps
     - 0
     - 0
     - 3,106.2 um2, 52.7%, 21,059 cells
   * - ``top_cts`` (stock gates, scan_enable at 235 ps)
     - top
     - clock tree, repair
     - -168.9 ps
     - -397.5 ns
     - +9.3 ps SS, +5.3 ps FF
     -
     -
     - scan_enable and gated enables failing
   * - ``top_cts`` (gates split, budgets split)
     - top
     - clock tree, repair
     - -2.7 ps
     - -14.2 ps
     - +8.3 ps SS, +6.2 ps FF
     -
     -
     - 79,675 cells
   * - ``top_route`` (25% margin, first placement)
     - top
     - global route (stopped after 50 min)
     -
     -
     -
     - 84,384 before iterating
     -
     -
   * - ``top_route`` (pins 4 tracks apart, 0% on M4-M7)
     - top
     - clock tree, repair, global route trial
     - -0.4 ps
     - -0.6 ps
     - +19.2 ps SS, +5.3 ps FF
     - 3,323 after 10 iterations
     -
     - 79,590 cells, 163,826 with the clusters
   * - ``top_route`` (pins off the straps, no rows in the channels)
     - top
     - clock tree, repair, global route trial; 30-iteration stage stopped at 27
     - -0.0 ps
     -
     - +10.8 ps SS, +7.4 ps FF
     - 4,885 before iterating, 2,394 after 10
     -
     -
   * - ``top_route`` (pin buffers in the spine)
     - top
     - clock tree, repair, global route trials
     - -2.3 ps
     -
     - +17.8 ps SS, +7.4 ps FF
     - 4,947 before iterating, 2,306 after 10 (placed: 2,289, 2,337)
     -
     - 80,074 cells, 164,310 with the clusters
   * - ``top_route`` (cluster M6 in gcell columns, 25% on M2-M3)
     - top
     - global route stage, 30 iterations
     -
     -
     -
     - 138 (GRT-0116)
     -
     - 80,074 cells
   * - ``top_route`` (cluster M6 in gcell columns, 15% on M2-M3)
     - top
     - global route without overflow; setup repair; hold repair stopped unfinished
     - -40.2 ps (global-route parasitics)
     - -0.2 ns (11 endpoints)
     - -124.3 ps FF before hold repair
     - 0 after 22 iterations
     -
     - 80,074 cells before the stage's repairs
   * - ``top_route`` (cluster clock tree branched)
     - top
     - global route without overflow; setup repair; hold repair stopped unfinished
     - +0.1 ps (global-route parasitics); -0.5 ps at repair
     - 0
     - -140.3 ps FF before hold repair; +7.7 ps FF at repair
     - 0
     -
     - 79,474 cells after repair, 163,710 with the clusters
   * - ``top_route`` (clock nets kept off the banks, hold on read-back parasitics)
     - top
     - global-route stage complete
     - -54.8 ps (global-route parasitics, after the stage's repairs)
     - -0.3 ns
     - +4.5 ps FF, +19.5 ps SS
     - 0 after 18 iterations
     -
     - 81,403 top cells
   * - ``top_detail_route``
     - top
     - detailed route, stopped after 3 of up to 64 iterations as not converging
     -
     -
     -
     -
     - 33,058 (router's count after iteration 2; 77,999 and 34,538 before)
     - 1,253,827 um of wire
   * - ``top_detail_route`` (second run)
     - top
     - detailed route of the same database, stopped in iteration 2 once the report after
       iteration 1 had located the violations
     -
     -
     -
     -
     - 34,538 after iteration 1 (29,776 markers located, most in the corridors beside the inner
       banks)
     - inner bank columns' wires at 101% and 92% of their horizontal tracks
   * - ``top_route`` (corridors of 30 um, 25% on M2-M3 and 10% on M4-M7)
     - top
     - floorplan to global-route stage
     - 0.0 ps (global-route parasitics, after the stage's repairs)
     - 0
     - +2.9 ps FF, +10.8 ps SS
     - 0 after 3 iterations
     -
     - 83,088 top cells, 12,037.4 um2; die 336.582 x 248.4 um
   * - ``top_detail_route`` (corridors of 30 um)
     - top
     - detailed route, converging; stopped in iteration 10
     -
     -
     -
     -
     - 29 after iteration 9 (38,096, 8,074, 6,270 and 228 after iterations 0 to 3)
     - 1,160,128 um of wire
   * - ``top_detail_route`` (pins off the edge straps)
     - top
     - detailed route, complete after iteration 8
     -
     -
     -
     - 0 (global route)
     - 0 (40,782, 8,594, 6,906, 396, 30, 9, 5, 5 after iterations 0 to 7)
     - 1,173,191 um of wire; 84,333 top cells
   * - ``top_signoff`` (final database without the ECO)
     - top
     - final database, GDS, sign-off without drc
     - -41.1 ps (64 endpoints); -42.3 ps on outputs
     - -0.64 ns
     - -9.9 ps FF, +9.0 ps SS
     - 0
     - router 0; drc 52 markers of M4.W.3 on 170 of 850 windows; lvs passes
     - 12,146 um2 of cells, die 83,607 um2; 168,569 placed cells in all
   * - ``top_whole_signoff`` (ECO with the tie repair)
     - top
     - ECO stage, detailed route stopped with DRT-1231 at iteration 2
     - -15.8 ps (extraction of the routed top after sizing)
     -
     - +8.0 ps FF (231 hold buffers)
     -
     - 8,087 and 2,147 after iterations 0 and 1
     - 453 new or resized cells, 1,823 nets unrouted
   * - ``top_whole_signoff`` (whole sign-off run ``top_signoff_full``)
     - top
     - whole ``signoff run`` on the final database without the ECO
     - -41.1 ps (64 endpoints); -42.3 ps on outputs
     - -0.64 ns
     - -9.9 ps FF, +9.0 ps SS
     - 0
     - router 0; drc 52 markers of M4.W.3 on a nested lane memory (tool row); lvs passes
     - 12,146 um2 of cells, die 83,607 um2; 21 checks pass
   * - ``top_whole_signoff`` (rerun with the fixes, to global route)
     - top
     - synthesis to global route; skew on placement parasitics
     - -0.3 ps
     - -0.3 ps
     - +2.9 ps FF, +10.9 ps SS
     - 0
     -
     - 82,130 top cells, 11,987.8 um2; skew 32.0 ps clk_join, 23.9 ps clk_fabric at SS
   * - ``top_make_signoff`` (rerun with the fixes, detailed route)
     - top
     - detailed route, final database from the routed one, GDS
     - -26.7 ps (flow's report on the final extraction)
     -
     - -3.2 ps FF (flow's report)
     - 0
     - router 0 after 9 iterations (38,671 after iteration 0); 2 h 26 min, 34.2 GB
     - 1,160,386 um of wire, 1,040,333 vias
   * - ``top_make_signoff`` (``make signoff`` at ``83c3623``, clean clone)
     - both
     - cluster SIGNOFF PASS; top sign-off and every own check
     - -26.7 ps SS (66 endpoints); outputs pass; flat -60.1 ps
     - -0.52 ns; flat -15.1 ns
     - -0.7 ps FF (2 endpoints); flat -0.7 ps
     - 0
     - top drc passes on 170 windows; lvs passes; ir 6.37%
     - 82,130 top cells, 11,987.8 um2; skew 31.7 ps clk_join, 25.9 ps clk_fabric; 278.3 mW
   * - ``top_grid_signoff`` (new grid and repair margins, ``2590c96``)
     - top
     - floorplan to global route, detailed route, final database from the routed one, GDS
     - +25.1 ps at global route; -10.7 ps (flow's report on the final extraction)
     - 0.0 ps at global route; -32.7 ps final
     - +10.2 ps FF at global route; +6.1 ps FF final
     - 0
     - router 0 after 8 iterations (38,761 after iteration 0); 1 h 59 min on 12 threads, 40.4 GB
     - 85,477 top cells, 12,236.1 um2; 1,167,380 um of wire, 1,058,636 vias
   * - ``top_grid_signoff`` (``make signoff`` steps at ``62e26ea``, clean clone)
     - both
     - cluster SIGNOFF PASS; top sign-off and every own check
     - -17.6 ps SS on outputs (4 endpoints), -9.3 ps on registers (2); flat -38.9 ps
     - -0.051 ns; flat -1.6 ns
     - +3.6 ps FF; flat +1.3 ps
     - 0
     - top drc passes on 170 windows; lvs passes; ir 0.91% VDD, 0.86% VSS; slew 0.338 ns at 8 pins
     - 85,477 top cells; skew 35.3 ps clk_join, 23.4 ps clk_fabric; 278.6 mW
   * - ``top_eco`` run 1 (ECO stage on the route of ``2590c96``; run 2 with the rows above and below unrouted too stopped on the same pin)
     - top
     - ECO repairs, then its detailed route; stopped on the router's violations, no ECO database
     - -10.7 ps before; +15.2 ps after the repairs with the clusters' 32 ps added
     - -32.7 ps before; 0 after
     - +6.1 ps FF before; +8.2 ps after
     -
     - 4,363 after 20 iterations of the second router run (DRT-1231 stopped the first at 90% of iteration 0); 2 h 22 min, 45.2 GB
     - 106 new or resized cells, 585 nets unrouted
   * - ``top_eco`` flat timing (``6811994``, route of ``2590c96``, SS and FF)
     - both
     - flat timing with the port budgets from the top's registers
     - flat -28.9 ps SS (distribution path into a cluster)
     - flat -0.24 ns
     - flat +1.3 ps FF
     -
     -
     -
   * - ``top_eco`` (``make signoff`` at ``cb62e08``, clean clone, one command)
     - both
     - cluster SIGNOFF PASS; top SIGNOFF OPEN (size, slack, electrical); own checks
     - -17.6 ps SS on outputs (4 endpoints), -9.3 ps on registers (2); flat -28.9 ps
     - -0.051 ns; flat -0.24 ns
     - +3.6 ps FF; flat +1.3 ps
     - 0
     - top drc passes; lvs passes; ir passes; slew 0.338 ns at 8 pins
     - 85,477 top cells, 169,713 placed in all; 278.6 mW
   * - ``top_grt_rc`` (global route with the extraction's capacitance and the clusters' 32 ps, ``2b03137``)
     - top
     - global route, detailed route, final from the route
     - +12.3 ps at the global route (scaled estimate); -14.0 ps routed (2 fabric outputs)
     - 0 at the global route; -21.7 ps routed
     - +9.6 ps FF at the global route; +5.8 ps routed
     - 0
     - 0 after 9 iterations (1 h 53 min, 40.3 GB)
     - 85,464 top cells at the global route (1,102 hold buffers)
   * - ``top_grt_rc`` ECO (flavour swaps on the routed database, ``627e36d``)
     - top
     - ECO and final database
     - +6.5 ps (10 scan flops R to SL)
     - 0
     - +5.8 ps FF
     -
     - wires unchanged
     - 10 cells swapped, none added
   * - ``top_grt_rc`` (``make signoff`` at ``627e36d``, clean clone, one command)
     - both
     - cluster SIGNOFF PASS; top SIGNOFF OPEN (size); own checks
     - +11.7 ps SS on outputs, +13.7 ps on registers; flat +9.5 ps
     - 0; flat 0
     - +3.0 ps FF; flat -3.6 ps FF (scan input into a cluster)
     - 0
     - top drc passes; lvs passes; ir passes; slew 319.7 ps, no pin over
     - 85,464 top cells, 169,700 placed in all; 278.7 mW
   * - ``top_grt_rc`` (global route with the hold uncertainty kept, ``8f798f7``; route, ECO and flat timing at ``16ae2b6``)
     - both
     - global route, detailed route, ECO, final, flat timing; no sign-off
     - +11.1 ps final (+12.3 ps at the global route); flat +7.9 ps
     - 0
     - +6.6 ps FF final; flat +1.4 ps FF
     - 0
     - 0 after 9 iterations (2 h 2 min)
     - 1,108 hold buffers at the global route; 7 cells swapped by the ECO
   * - ``top_grt_rc`` (``make signoff`` at ``dd16e8c``, clean clone, one command)
     - both
     - cluster SIGNOFF PASS; top SIGNOFF OPEN (size); own checks, flat timing passes
     - +12.0 ps SS on outputs, +15.1 ps on registers; flat +7.9 ps
     - 0; flat 0
     - +3.1 ps FF; flat +1.4 ps FF
     - 0
     - top drc passes; lvs passes; ir passes; slew 317.4 ps, no pin over
     - 85,470 top cells, 169,706 placed in all; 278.6 mW
   * - ``top_size`` (the RTL change for size, through the flow of ``1e14cbc``)
     - top
     - placement, global route, detailed route, ECO, final
     - +18.4 ps final (-0.5 ps at the global route, +10.8 ps routed)
     - 0
     - +5.6 ps FF
     - 0
     - 0 after 10 iterations (2 h 21 min)
     - 59,056 placed top cells, 76,267 at the global route (1,182 hold buffers); 10 cells swapped by the ECO
   * - ``top_size`` (``make signoff`` at ``1e14cbc``, clean clone, one command)
     - both
     - cluster SIGNOFF PASS; top SIGNOFF OPEN (drc, tool row); own checks, flat timing passes
     - +18.4 ps SS on registers, +34.7 ps on outputs; flat +17.8 ps
     - 0; flat 0
     - +5.6 ps FF; flat +4.0 ps FF
     - 0
     - top drc: 52 M4.W.3 on a nested lane memory (tool row); lvs passes; ir passes; slew 312.3 ps
     - 76,267 top cells, 160,503 placed in all; 271.7 mW; size 49,309 cells
   * - ``join_cluster_outline`` run 1 (outline of 159.84 um, flow otherwise unchanged)
     - cluster
     - floorplan to detailed route, ECO stopped on its router's violations
     - +9.0 ps at the global route; -3.3 ps routed
     - -3.3 ps routed
     - +8.0 ps FF at the global route (158 hold buffers); +4.5 ps routed
     - 0
     - route 0 after 7 iterations; ECO route stopped with DRT-1231, then 181 left
     - 68 hold buffers added by the ECO
   * - ``join_cluster_outline`` run 2 (15 ps of setup and hold kept before routing)
     - cluster
     - floorplan to detailed route, ECO stopped with no cell changed
     - +21.8 ps at the global route; +24.6 ps routed
     - 0
     - +13.2 ps FF at the global route (1,348 hold buffers); +9.1 ps routed
     - 0
     - route 0 after 7 iterations; ECO route stopped with DRT-1231
     - 0 cells added by the ECO
   * - ``join_cluster_outline`` run 3 (ECO keeps a routed database that meets its margin, ``d023503``)
     - cluster
     - ECO, final database, views, GDS
     - +24.6 ps final
     - 0
     - +9.1 ps FF final
     - 0
     - route 0 after 7 iterations (14 min 32 s on 12 threads, 11.1 GB)
     - 22,072 placed cells, 3,181.5 um2 of cells; utilization 54.41% of 7,983.8 um2
   * - ``join_cluster_outline`` (cluster sign-off on a clean clone of ``d023503``)
     - cluster
     - ``signoff run`` -j 2 under a 5 GB cap, then ``--only routing`` without it
     - +24.6 ps SS
     - 0
     - +9.2 ps FF
     - 0
     - 25 checks passed, routing killed by the cap; routing 6 of 6 in its own run
     - 40.7 mW; core 7,983.8 um2
   * - ``join_cluster_outline`` (top on the 159.84 um cluster, flow of ``d023503``)
     - top
     - floorplan to GDS
     - +15.3 ps final (+3.5 ps at the global route)
     - 0
     - +2.2 ps FF final (+10.4 ps at the global route)
     - 0
     - 0 after 9 iterations (2 h 53 min, 39.5 GB)
     - 76,239 top cells, 164,527 placed in all; die 332.262 x 248.4 um; no ECO swap
   * - ``top_eco_corners`` (ECO stages timed one corner a session, on the top of ``d023503``)
     - top
     - ECO, ``eco_hold``, ``eco_slow``, final, GDS
     - +15.3 ps SS alone
     - 0
     - -1.15 ps FF alone before (``scan_in[77]``), +2.5 ps after
     - 0
     - no wire changed; 5 slew misses (327.3 ps) mended by one driver's flavour
     - 3 cells swapped (OAI21x1 to L, a scan flop to L, a clock buffer to SL)
   * - ``top_eco_corners`` (``make signoff`` at ``0abc9d6``, clean clone, one command)
     - both
     - cluster SIGNOFF PASS; top SIGNOFF OPEN (drc, tool row); own checks, flat timing passes
     - cluster +24.6 ps; top +15.3 ps SS on registers, +21.3 ps on outputs; flat +14.1 ps
     - 0; flat 0
     - cluster +9.2 ps; top +2.8 ps FF; flat +1.4 ps FF
     - 0
     - top drc: 52 M4.W.3 on a nested lane memory (tool row); lvs passes; ir 1.45%; slew 309.8 ps
     - 76,239 top cells, 164,527 placed in all; cluster at 54.41%; 271.9 mW
   * - ``top_eco_corners`` (drc alone again on the GDS of that run, signoff 1.6d)
     - top
     - ``signoff run --only drc``, 1,368 s
     -
     -
     -
     -
     - 52 M4.W.3 on the nested lane memory, as before (tool row kept)
     -
   * - ``top_eco_corners`` (drc alone a second time on the same GDS, signoff 1.6d)
     - top
     - ``signoff run --only drc``, 1,220 s
     -
     -
     -
     -
     - 52 M4.W.3 on the nested lane memory, as before (tool row kept)
     -
   * - ``top_view_optimism`` (``make view-optimism`` on the databases of ``0abc9d6``)
     - both
     - the top on the cluster's views against flat timing, pin by pin, SS and FF
     - views up to 31.9 ps optimistic into the clusters (allowed 32 ps), 7.6 ps out of them
     -
     - views up to 13.4 ps optimistic into the clusters at FF, 19.7 ps at SS (no allowance)
     -
     -
     -
   * - ``top_view_optimism`` (``make view-harness`` on the same databases)
     - both
     - each level's Liberty views against its netlists in a harness, SS, TT and FF
     - top views up to 58.5 ps optimistic at SS (inputs), cluster views up to 35.3 ps
     -
     - top views up to 94.2 ps optimistic at SS, 59.0 ps at FF; cluster views 28.0 ps, 13.8 ps
     -
     -
     -
   * - ``top_eco_corners`` (``make signoff`` at ``8bb1070``, clean clone, same databases)
     - both
     - cluster SIGNOFF PASS; top SIGNOFF OPEN (drc, tool row); own checks and reports
     - as at ``0abc9d6``; runs/signoff.csv unchanged
     - 0
     - as at ``0abc9d6``
     - 0
     - the same 52 M4.W.3 (tool row)
     - 164,527 placed in all; targets-check fails on placed cells alone
   * - ``cell_census`` (``make cell-census`` on the databases of ``0abc9d6``)
     - both
     - placed cells by origin
     -
     -
     -
     -
     -
     - 164,527 = 117,860 logic, registers, inverters, ties + 46,667 added by the flow (20,643 hold buffers)
   * - ``top_scan_restitch`` (trial: the top's chains stitched again after the tree)
     - top
     - repair and global route on the restitched tree stage of ``0abc9d6``
     - -3.5 ps (global-route parasitics; +3.5 ps in the flow)
     -
     - +9.2 ps FF (+10.4 ps in the flow)
     - 0
     -
     - 73,689 top cells (76,239 in the flow), 6,583 hold buffers (9,167)
   * - ``top_scan_restitch`` (trial: the cluster's chains stitched again after the tree)
     - cluster
     - repair and global route on the restitched tree stage of the cluster signed off at ``0abc9d6``
     - +17.2 ps (global-route parasitics; +21.8 ps in the flow)
     -
     - +13.8 ps FF (+13.2 ps in the flow)
     - 0
     -
     - 21,146 cells (22,072 in the flow), 1,943 hold buffers (2,869); 158,273 in the engine
   * - ``top_join_reset_ports`` (bench with the join reset check at rising edges, RTL of ``81d7cfa``)
     - top
     - ``signoff run --only bench``
     -
     -
     -
     -
     -
     - 13 of 15 items; join_reset 8 errors, both_resets 3 (ports high at the fourth edge)
   * - ``top_join_reset_ports`` (the same bench on the RTL of ``df5b7e1``)
     - top
     - ``signoff run --only bench``, then ``make bench-check``
     -
     -
     -
     -
     -
     - 15 of 15 items; coverage 100%; mutants 27 of 30, 20 of 20
   * - ``top_join_reset_ports`` (cluster built from an empty folder by the flow of ``580a511``)
     - cluster
     - GDS, views, ``make cluster-signoff --record``: SIGNOFF PASS
     - +24.6 ps SS
     - 0
     - +9.2 ps FF
     - 0
     - 0; route 2,084 s (2.2 times the record's)
     - 22,072 cells, 54.41%; runs/signoff.csv unchanged
   * - ``top_join_reset_ports`` (top with the derated memory setup check, flow of ``ff9b7f6``)
     - top
     - global route
     - -57.8 ps (bank ``wd_in[59]``, behind three hold buffers)
     - -2,549.0 ps
     - +9.5 ps FF
     - 0
     -
     - 78,460 top cells; 50,009 logic cells in synthesis
   * - ``top_join_reset_ports`` (the same with setup repaired behind the hold buffers, ``40cc96a``)
     - top
     - global route; not routed
     - +23.6 ps (memory inputs +25.7 ps)
     - 0
     - +9.5 ps FF
     - 0
     -
     - 78,465 top cells; die 1.338:1 (``die_shape`` fails)
   * - ``top_join_reset_ports`` (detailed route of that top, stopped)
     - top
     - fill; route stopped in its second pass after 1 h 43 min
     -
     -
     -
     -
     - 42,374 after the first pass (80 min, 36.6 GB)
     - no route stamp written
   * - ``top_route_parts`` (the route's first stage, ``route_start``, flow of ``4a92f2e``)
     - top
     - route_start: the router's passes 0 and 1, saved (3 h 11 min)
     -
     -
     -
     -
     - 42,374 after pass 0, 10,559 after pass 1 (39.8 GB peak)
     - route_start.odb
   * - ``top_route_parts`` (the route stage from that database, stopped)
     - top
     - route: stopped at 60% of its first pass (incremental, 50 min), 1 h 5 min in
     -
     -
     -
     -
     -
     - no route stamp written
   * - ``top_route_parts`` (the route stage of ``ca2f4ef``: every edge net cleared, single
       steps; stopped)
     - top
     - route: incremental pass 1 h 43 min, stopped at 10% of repair pass 3, 2 h in
     -
     -
     -
     -
     - 48,102 after the incremental pass (39.5 GB peak)
     - no route stamp written
   * - ``top_route_parts`` (the route stage of ``e21863f``: vertical edge nets cleared, single
       steps; stopped)
     - top
     - route: incremental pass 1 h 50 min, repair pass 3 2 h 29 min, stopped after pass 3, 4 h 32
       min in
     -
     -
     -
     -
     - 36,649 after the incremental pass, 15,445 after pass 3 (42.0 GB peak)
     - no route stamp written
   * - ``top_padding`` (cells padded by one site, ``54b09c9``)
     - top
     - global route
     - -8.4 ps (``fab_in_valid`` into fabric clock gate enables; +27.1 ps at the memory inputs)
     - -34.2 ps
     - +9.2 ps
     - 0
     -
     - 78,135 cells; 42.7% cell density in the spine's hotspot, 48.5% without the padding
   * - ``top_padding`` (the route in one run, ``86d9173``)
     - top
     - route, ECO and final
     - +13.3 ps (+35.2 ps at the memory inputs)
     - 0
     - +3.6 ps (FF alone)
     - 0
     - 0 after 7 iterations (38,330 after iteration 0); 2 h 21 min, 39.0 GB
     - 1,207,937 um of wire; 12 flavour swaps in the ECO
   * - ``top_padding`` (sign-off at ``efaae7a``)
     - both
     - SIGNOFF PASS, top (29 checks) and cluster (27 checks)
     - +10.6 ps top, +24.6 ps cluster; flat +8.6 ps
     - 0
     - +3.6 ps top, +9.2 ps cluster; flat +3.6 ps
     - 0
     - drc passes at both levels (the top's tool row kept)
     - 166,423 placed cells (78,135 + 4 x 22,072); IR 1.06% at 273.1 mW
   * - ``bench_limit_overflow`` (bench of ``a3390bc``)
     - top
     - RTL testbench, coverage and mutants
     - 215.1 cycles per 1,024 steps
     -
     -
     -
     -
     - the split_search mutant of line 760 fails the new job; 27 of 30 and 20 of 20 mutants caught
