Cell padding in the top's spine, and the route in one run
=========================================================

What was run at ``54b09c9`` and ``86d9173`` (this record's flow commits) and what it showed, on a
machine whose build folder started empty, so that both levels were built again from the
committed files with 12 threads (``CLUSTER_THREADS``, ``TOP_THREADS``). The RTL is that of
``df5b7e1`` and the constraints those of ``580a511``, as at the head of main.

This machine
------------

The cluster's whole flow (``make cluster-gds cluster-views``) ran from an empty folder in 24 min.
Its detailed route took 863 s to no violation after the same iterations as before (8,010, 1,255,
829 and 26 violations after iterations 0 to 3), against 872 s in the record of
``join_cluster_outline`` and 2,084 s on the machine of ``top_join_reset_ports`` and
``top_route_parts``. So this machine routes as fast as the one on which the top of ``0abc9d6``
routed in one run in 2 h 53 min, and the top's route is again one run of the router from the
fill stage's database (``86d9173``); the two-part route (``flow/top/route_start.tcl``,
``flow/common/route_resume.tcl``) is not in the build and runs at ``e21863f``.

The padding
-----------

The router's first two passes on the top of ``40cc96a`` had left 78% of their 10,559 markers in
the spine's logic between the inner banks (x 120 to 220 um, y 60 to 200 um), mostly M2 and M3
end-of-line keep-out, shorts and spacing, while the corridors beside the banks stayed nearly
empty (``top_route_parts``). ``54b09c9`` pads every cell by one site on each side in both global
placements of the placement stage (``-pad_left``, ``-pad_right``) and in every detailed placement
from that stage to the global route (``set_placement_padding``), with the density target
unchanged at 0.55. The padding counts in the density, so the logic spreads, and neighbours keep a
free site between their pins.

The placement stage of the flow without the padding (the place script of ``c46610c``, run by
hand on the same ``scan.odb`` in a folder of its own with 3 threads) was measured beside it. Cell
area over row area, without the padding, by an ad hoc query of both ``place.odb`` files:

.. list-table::
   :header-rows: 1

   * - Placement
     - Cells in x 120-220, y 60-200 um
     - Their density there
     - Densest 10 um bin
     - Worst setup after the stage (ideal clocks)
   * - without padding (``c46610c``)
     - 43,077
     - 48.5%
     - 63%
     - -0.1 ps
   * - one site each side (``54b09c9``)
     - 38,313
     - 42.7%
     - 62% (57% and 56% next, all three at the east end, x 310-330 um); at most 54% elsewhere
     - -97.6 ps (``scan_enable`` into ``u_cluster_0``, before its tree)

(``scripts/density_map.tcl`` with 10 um bins gave the last column but one; no bin is over 70% in
either.)

The padded top then went through the flow (``make top-fill``): place 522 s, cts 107 s, repair
167 s, global route 419 s, fill 5 s.

.. code-block:: text

   repair slow setup -8.6 ps, hold 14.4 ps
   repair fast setup 169.5 ps, hold 11.9 ps
   global_route slow setup -8.4 ps, hold 25.7 ps
   global_route fast setup 160.4 ps, hold 9.2 ps
   global_route tns -34.2 ps
   global_route slow memory setup 27.1 ps at u_window.side[1].bank[1].macro.macro/wd_in[58] (1177 data inputs)
   global_route cells 78135
   Total          7431885       2080273           27.99%             0 /  0 /  0

Against the global route of ``40cc96a`` without the padding (+23.6 ps SS, +25.7 ps at the memory
inputs, +9.5 ps FF, 78,465 cells, ``top_join_reset_ports``), the memory inputs read 1.4 ps more
and the fast corner's hold 0.3 ps less, with no overflow and 2.1 points more track usage (25.92%
on the top of ``0abc9d6``). Setup at SS lost 32 ps: the five failing paths (-8.4 to -2.1 ps, on
the global route's parasitics with the capacitance scaled by 1.10) all run from the input
``fab_in_valid`` on ``clk_fabric`` to the enables of copies of the fabric's stage 1 clock gate
(``u_fabric.stage1_gate.icg_copy_278`` and others), through a chain of buffers whose third
(``wire23826``, BUFx16f SLVT) drives 24.3 fF of wire in 133.8 ps. The detailed route was started
on this database, with the ECO stage's flavour swaps to judge those paths on the routed
extraction.

The detailed route
------------------

``make top-route`` (one run of the router from ``fill.odb``) ended with **no violation** after
iteration 6, in 2 h 20 min 40 s of routing (stage 8,495 s, 25 h of processor time, 39.0 GB peak),
with 1,207,937 um of wire and 1,026,612 vias, and no antenna violation:

.. list-table::
   :header-rows: 1

   * - Violations after iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - this route (padding, ``86d9173``)
     - 38,330 (33 min)
     - 8,101 (49 min)
     - 6,506 (33 min)
     - 289
     - 43
     - 7
     - 0
   * - ``0abc9d6``, one run (``join_cluster_outline``)
     - 38,702
     - 8,813
     - 7,580
     - 418
     - 20
     - 7
     - 6, then 0 after iteration 8
   * - ``40cc96a``, no padding (``top_route_parts``, another machine)
     - 42,374
     - 10,559
     -
     -
     -
     -
     -

After iteration 1, 5,802 of the 8,101 markers (72%) lie in x 120-220 um, y 60-200 um, against
8,189 of 10,559 (78%) without the padding: 29% fewer there, and 23% fewer in all. By layer: M2
3,568 (2,001 end-of-line keep-out, 512 end-of-line spacing, 468 shorts), M3 2,469 (1,182
spacing), M4 1,104. The padding thus eased the hotspot but did not remove it; the route ended
two iterations sooner than that of ``0abc9d6``, with 8% more wire.

.. image:: top_padding_place.png

``top_padding_place.png`` is the placed top of ``54b09c9`` and ``top_nopad_place.png`` the placement
without the padding above, both drawn by ``flow/top/picture.py`` from their ``place.odb``;
``top_padding_route.png`` is the final GDS drawn by ``scripts/layout_picture.py``.

After the route
---------------

``make top-final`` (extract 50 s, eco 358 s, eco_hold 66 s, eco_slow 60 s, final 157 s):

.. code-block:: text

   eco_before slow setup 6.8 ps, hold 4.3 ps
   eco_before fast setup 168.7 ps, hold -1.2 ps
   eco_before slow memory setup 35.2 ps at u_window.side[1].bank[1].macro.macro/wd_in[58] (1177 data inputs)
   eco: 12 cells swapped to another flavour, none added, moved or removed
   eco_hold_before fast alone setup 171.9 ps, hold 3.6 ps
   eco_hold: 0 endpoints below 2.0 ps at FF alone
   eco_slow slow alone setup 10.6 ps, hold 8.8 ps
   final slow setup 13.3 ps, hold 4.3 ps
   final slow memory setup 35.2 ps at u_window.side[1].bank[1].macro.macro/wd_in[58] (1177 data inputs)

The routed extraction read the ``fab_in_valid`` paths above the global route's -8.4 ps (the
global route's figure has the capacitance scaled by 1.10); the ECO swapped two registers and ten
path cells to faster flavours. The fast corner's -1.2 ps hold is that of the session that loads
both corners; timed alone, as sign-off times it, the fast corner reads +3.6 ps (``eco_hold``), and
so does flat timing below. With the 55 ps check (``580a511``), the worst setup slack at the 1,177
data inputs of the eight window banks and the carry memory is +35.2 ps at SS
(``u_window.side[1].bank[1]`` ``wd_in[58]``).

The bench's full-rate join resets
---------------------------------

``make cluster-signoff THREADS=3 SIGNOFF_FLAGS=--record`` on the rebuilt cluster gave SIGNOFF PASS
(27 checks) with every figure as before. The first ``make top-signoff THREADS=8
SIGNOFF_FLAGS=--record`` on the final top failed ``gatesim``, 21 of 22 items::

    FAIL  gatesim      21 of 22 items passed, 1176 s
            fail synth/test=join_reset: fails from seed1, seed2, seed3, ones: BENCH FAIL: 1 errors
    full-rate join resets: 0 of 8 with A, B and M transferring at the third edge
    ERROR (cycle 10239): no full-rate join reset had A, B and M transferring at the third edge

In the simulation of the synthesized netlist, none of the bench's eight full-rate join resets
(``9e2af90``) had A, B and M all transferring at the third edge after the assertion, the case
that the fourth edge's check needs to see busy ports; the RTL had given 1 of 8 and the final
netlist gave 1 of 8. No port was high at a fourth edge in any run. Whether all three ports still
transfer three edges after the bench sees them all transfer depends on the traffic, so from
``efaae7a`` the bench repeats those resets, each on a new job, until four have done so or 64 were
made, and fails as before when none did. With that bench, built by hand into folders of its own
with the commands of sign-off's bench and gate simulation: the RTL gave 4 of 18 (seeds 1 to 6),
the synthesized netlist 4 of 13 (seeds 1 to 3, and with ones as the random start state), and the
RTL from before ``df5b7e1`` (``stream_in.sv``, ``collector.sv``, ``merge_join.sv``) still failed
at the fourth edge (``a_tready 1, b_tready 0, m_tvalid 1 sampled at edge 4 after the join
reset's assertion``, cycle 712, and more).

That first top sign-off was stopped, and both levels were signed off again on the bench of
``efaae7a``, the cluster (THREADS=4) and the top (THREADS=8) started together. The cluster gave
SIGNOFF PASS (27 checks, the same figures). The top's ``power`` and ``ir`` checks stopped with
``there is no file build/signoff/join_cluster/report.json``: they read the cluster's sign-off
report, and the cluster's run had emptied its folder to write it again. The top's sign-off was
stopped and run again alone once the cluster's had ended.

Sign-off
--------

``make top-signoff THREADS=8 SIGNOFF_FLAGS=--record`` at ``efaae7a``, alone on the machine (37
min)::

    PASS  slack        36 of 36 items passed, 344 s
    PASS  gatesim      22 of 22 items passed, 1272 s
    PASS  ir           2 of 2 items passed, 1327 s
    PASS  drc          3 of 3 items passed, 2238 s
            note: the deck ran on 170 of the die's 850 windows; --seed draws others
            note: nothing fails under the pending row merge_join:drc:rule/M4.W.3 in signoff 1.6d: remove the row if its fault is mended
    figures: bench_steps1024_cycles=215.1 synth_cells=56043 die_area_um2=82534 core_area_um2=47906
      cell_area_um2=11832 wire_length_um=1.2079e+06 power_mw=273.13 period_ns=0.943
      setup_slack_ns=0.010614 hold_slack_ns=0.003613 timed_endpoints=76464 exceptions=7
      excepted_endpoints=2166 max_delays_ns=12.829
    SIGNOFF PASS merge_join: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +10.6 ps SS (``m_tready`` into the enable of ``u_collector.skid_gate.icg_copy_144``), hold
+3.6 ps FF (``scan_in[83]`` into ``u_fabric.stage1_data[100]``), IR drop 1.06% VDD and 1.05% VSS
at 273.1 mW (both at ``u_fixup.memory``), worst port skew 45.4 ps, clock slew 33.8 ps; bench 15
of 15, coverage 100% of 1,339 lines and 554 branches, mutants 90% (27 of 30) and 100% in control
(20 of 20), rtl and equiv pass. The drc tool row (the command leaves the lane memories nested in
the clusters empty) is kept: its fault is the command's, and these windows did not cover the pins
that held its 52 markers before.

``make cluster-signoff THREADS=4 SIGNOFF_FLAGS=--record`` at ``efaae7a``: SIGNOFF PASS, 27 checks,
every figure the same as in ``top_join_reset_ports``.

The own checks, run as ``make signoff SIGNOFF_STEPS="reset-xcheck scan-shift flat-timing
view-optimism view-harness cell-census targets-check" THREADS=1`` at ``86d9173`` on the same
final databases (they do not read the bench), then ``make top-views``, ``make view-harness`` and
``make nested-drc-check`` after the top's views and sign-off:

.. code-block:: text

   reset_xcheck: PASS, no control output unknown after reset
   scan_shift: PASS, join_cluster, 12 chains returned their pattern
   scan_shift: PASS, merge_join, 84 chains returned their pattern
   func    slow            8.6         0.0       8.8        0.0            0              0        1
   func    fast          171.9         0.0       3.6        0.0            0              0        1
   flat timing: RESULT PASS (+8.6 ps SS u_window.hold[7].word[43] into u_cluster_3/dist_data_q[235])
   check_targets: slvt_whole           PASS  2.79% (4636 of 166423 cells), limit 32%
   check_targets: placed_cells         FAIL  166423 (78135 + 4 x 22072), 1.422 of 117000, limit +- 5%
   check_targets: die_shape            FAIL  332.262 x 248.400 um, 1.338:1, 10.8% from 1.5:1, limit +- 5%
   check_targets: 2 of 12 failed: placed_cells die_shape
   check_nested_macro_drc: summary: 0 of 0 markers on nested kit macro shapes, 0 stray, 0 unparsed lines

The first view-harness step failed because the top's views had not been written (``missing
build/merge_join/views/merge_join_slow.lib``); after ``make top-views`` it ran to RESULT DONE.
``make view-optimism`` (RESULT DONE) reads the cluster views' setup slack at the clusters'
``dist`` inputs up to 57.2 ps above flat timing (mean 31.5 ps over 62 pins below 80 ps; the
top's repair allows 32 ps), and hold at FF up to 13.2 ps above it; flat timing, which passes,
judges those paths. ``make cell-census``: 50,737 engine cells and 27,398 added by the flow at the
top (9,725 hold buffers), 16,961 and 5,111 in each cluster.

What was not run: ``make signoff`` as one command, ``make handoff`` and ``make
signoff-self-tests`` on these databases, and a second route to see how much of the route's
speed-up the padding gave on this machine (the route without it was not run here).
