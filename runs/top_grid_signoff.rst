Top: the new supply grid, repair margins and make signoff
=========================================================

This record follows ``runs/top_make_signoff.rst``. The flow changes listed at its end (the
cluster's supply straps in pieces in its LEF view, the top's M8 and M9 straps of 2.0 um every
3 um, the new bump sources, the ECO stages' retry and violation check) and the repair margins
below were built from the top's floorplan to GDS and signed off.

Flow changes of this run
------------------------

Read from the misses of the earlier run (``runs/top_make_signoff.rst``):

* Hold margin 15 ps (8 before): with 8, the global route's repair ended at +2.9 ps FF and the
  routed top at -0.7 ps FF.
* Setup margin 25 ps for the repair on the global route's parasitics (0 before): the detailed
  route lost 26.4 ps against the global route's estimate (-0.3 ps to -26.7 ps SS).
* Slew repaired with a 10% margin (``repair_design -slew_margin``): the routed top had 0.331 ns
  at 16 clock-gate enable pins against the 0.32 ns limit that the repair met on its estimate.
* The top's stages run on 12 threads (8 before).

The first build of these (commit ``53cd12a``) reached global route with setup +27.9 ps SS after
the setup repair, and then +3.0 ps after the hold repair, whose 1,131 buffers were allowed to
take setup down to 0. It was stopped at the start of its detailed route; the hold repair now keeps
the same 25 ps setup margin (commit ``2590c96``), and the global route was run again.

Cluster
-------

``make cluster-views`` reran the cluster from its ECO stage, whose script had changed (the
DRT-1231 retry and the violation check): 1,381 s, the detailed route ended at 0 violations
(298, 172, 169, 0) with no DRT-1231 stop, and the final netlist and parasitics came out the same
size as the signed-off ones. ``make cluster-signoff SIGNOFF_FLAGS=--record THREADS=3`` on a clean
clone of ``7ba9c6c``: **SIGNOFF PASS**, 26 checks passed, setup +28.7 ps SS, hold +7.7 ps FF,
40.7 mW; ``runs/signoff.csv`` is unchanged by it.

A ``make -n cluster-signoff`` in that clone had first written the cluster's GDS stamp without
streaming the GDS, because the stage runner ran under the dry run's recursive make, which only
printed the recipe. The stamp was deleted and the GDS streamed by the real run; the stage runner
now reports a stage out of date under ``make -n`` and runs nothing (commit ``7ba9c6c``).

Top, floorplan to global route
------------------------------

Flow of commit ``2590c96``, ``make top-gds`` with ``TOP_THREADS`` 12. The floorplan, macro and
pin placement, grid and scan stages reran because the grid changed:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS
     - Hold FF
     - Cells
   * - place
     - -9.9 ps (ideal clock)
     -
     - 70,689
   * - clock tree
     - -493.3 ps
     - -36.2 ps
     -
   * - repair
     - -0.4 ps
     - +12.5 ps
     - 84,256
   * - global route, before repair
     - -38.1 ps
     - -10.2 ps
     -
   * - global route, after setup repair
     - +27.9 ps
     - -10.2 ps
     -
   * - global route, after hold repair (final)
     - +25.1 ps
     - +10.2 ps
     - 85,477

The first attempt at ``53cd12a`` wrote its placed database but no stamp: ``flow/common/stage.sh``
was edited while the stage ran, and bash reads a running script as it goes, so the runner stopped
on a syntax error at its end. The place stage was run again; the stage runner must not be edited
while a stage runs.

Global route: 0 overflow on every layer, 1,310,755 um. The repair stage's cells rose from 81,118
to 84,256 with the larger hold margin.

Flat timing of the earlier run, read
------------------------------------

``make flat-timing`` on the final netlists of ``runs/top_make_signoff.rst`` gave -60.1 ps at SS
from m_tready into the collector's skid clock gate. Its session measures the clock arrival at
the registers of each level (``results.txt``), at SS:

* the top's 12,505 clk_join registers: 419.8 to 541.9 ps, mean 476.7 ps;
* each cluster's 4,097 registers: 485.6 to 643.4 ps, mean 553.8 ps (u_cluster_0; the others within
  4 ps).

The clusters' registers are clocked after the top's on purpose (``cluster_register_offset``,
80 ps, in ``flow/top/backend.tcl``, for the scan enable's wires). The port budgets of the SDC
count from the register nearest the mean arrival of all the registers that the session sees
(``at_mean_arrival``). The top's sign-off sees the clusters as timing views, so its mean is the
top's registers'; the flat session sees the clusters' 16,388 registers as well, and the input
m_tready is launched at 554.5 ps there. That is the m_tready miss: launched at the top
registers' mean of 476.7 ps, the same path would have 77.8 ps more (+17.7 ps).

The second flat path, u_window.bus[4].select_2[5] into u_cluster_2's dist_data_q[46] (-55.0 ps
SS, the path that sign-off reads at -26.7 ps on the cluster's view), crosses five of the
cluster's input buffers (hold5240, hold4005, hold5241, input3439, hold4006: 161.7 ps at SS). They
are hold buffers, and flat hold at FF needs them: the worst hold path into the distribution
inputs has +6.3 ps, with the cluster's register clocked 122.2 ps after the spine's launching
register. The difference of 28 ps between flat and sign-off on this path is not explained yet.

Detailed route, final database and GDS
--------------------------------------

``make top-gds`` of the same flow went on from the global route:

* Detailed route 7,134 s (1 h 59 min) on 12 threads, 40.4 GB peak. Router violations after each
  iteration: 38,761, 7,991, 6,228, 270, 37, 1, 1 and 0.
* 1,167,380 um of wire (M2 207,470, M3 266,619, M4 277,867, M5 119,276, M6 213,942, M7 82,206)
  and 1,058,636 vias, from sign-off's routing figures.
* The final database was built from the routed one (``TOP_FINAL_FROM=route``, no ECO stage). The
  flow's own report on it: setup -10.7 ps at SS (-32.7 ps TNS; u_fabric.fab_out_data[464] to its
  port), hold +6.1 ps at FF.

.. image:: top_final.png

*The routed top from ``build/merge_join/final.gds`` (M2 to M7, ``scripts/layout_picture.py``,
900 pixels wide).*

make signoff
------------

The steps of ``make signoff`` ran on a fresh clone of commit ``62e26ea`` with ``build`` linked to
the build cache, each as its own ``make`` target: ``cluster-signoff`` first (above, at
``7ba9c6c``, whose flow is the same), then ``top-signoff SIGNOFF_FLAGS=--record THREADS=8``
followed by ``nested-drc-check``, and beside them ``flat-timing``, ``scan-shift``,
``reset-xcheck`` and ``targets-check`` in turn (``THREADS=2 FLAT_JOBS=2``). Every stage of both
levels was up to date there.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``cluster-signoff``
     - SIGNOFF PASS, 26 checks passed; setup +28.7 ps SS, hold +7.7 ps FF
   * - ``top-signoff``
     - SIGNOFF FAIL: 25 checks passed; electrical failed, as its pending row had been taken out
       ahead of the run; size and slack open (table below)
   * - ``nested-drc-check``
     - passes, 0 of 0 markers (the 170 windows of the drc hold no M4.W.3 marker)
   * - ``flat-timing``
     - fails: setup -38.9 ps SS, hold +1.3 ps FF (below)
   * - ``scan-shift``
     - passes: 12 chains of the cluster's netlist and 84 of the top's returned their pattern
   * - ``reset-xcheck``
     - passes, and its self-test fails as it must
   * - ``targets-check``
     - fails on placed_cells (169,713 against 117,000) and cluster_utilization (52.75% against
       54%); the other 9 targets pass

The top's checks against the run before (``runs/top_make_signoff.rst``):

.. list-table::
   :header-rows: 1

   * - Check
     - before (flow of ``83c3623``)
     - this run (flow of ``2590c96``)
   * - ir
     - 6.37% VDD, 5.73% VSS at 278.3 mW
     - **pass**: 0.91% VDD (6.35 mV at u_fixup.memory.macro), 0.86% VSS, at 278.6 mW, sources at
       294 and 308 bump points
   * - slack
     - setup -26.7 ps SS (66 endpoints); hold -0.7 ps FF (2 endpoints)
     - setup -17.6 ps SS on outputs (4 of 1,068, u_fabric.fab_out_data[464] to its port) and -9.3
       ps on registers (2 of 43,646, u_window.probe_a_rec[25] into u_search.probe_item[55]);
       **hold passes**: +3.6 ps FF, +13.4 ps TT, +14.8 ps SS
   * - electrical
     - 0.331 ns at 16 clock-gate enable pins, SS
     - 0.338 ns at 8 pins, SS, on the window's select and hold nets (place14836/A and others);
       the clock-gate enables pass
   * - clocks
     - port skew 31.7 and 25.9 ps SS; clock slew 33.7 ps TT
     - pass: port skew 35.3 ps clk_join and 23.4 ps clk_fabric at SS; clock slew 30.7 ps TT
   * - drc, lvs, rtl
     - pass
     - pass (drc on 170 of 850 windows)
   * - size
     - 60,221 cells
     - 60,221 cells

With the electrical row put back in ``signoff/pending`` (commit ``835d465``), ``signoff run
signoff/merge_join.toml -j 8 --record`` was run once more in the working tree on the same
databases (40 min): **SIGNOFF OPEN**, 26 checks passed (the lock among them), open size, slack and
electrical, with the same figures.

Figures of this run (``runs/signoff.csv``): 85,477 placed top cells, cell area 12,236.1 um2,
278.6 mW at the virus workload, clock latency 481.1 ps (clk_join, SS).

Flat timing (``make flat-timing``)::

    mode    corner    setup WNS   setup TNS  hold WNS   hold TNS
    func    slow          -38.9     -1605.1      14.8        0.0
    func    typical       110.7         0.0      14.9        0.0
    func    fast          166.2         0.0       1.3        0.0
    shift   slow         5398.1         0.0      14.8        0.0
    shift   typical      5552.0         0.0      14.9        0.0
    shift   fast         5616.2         0.0       1.3        0.0
    func    slow     setup     -38.9  m_tready to u_collector.skid_gate.icg_copy_158/ENA
    func    slow     into      dist          -28.9     68.4
    into the clusters' scan-enable inputs at SS: -6.9

The clock arrival at the registers, SS: the top's 12,505 at a mean of 481.2 ps, the clusters' at
560.6 to 567.2 ps; the m_tready miss is the mean-arrival difference read above.

What the misses call for
------------------------

* slack: the ECO stage on the routed database (sizing and threshold swaps). The worst output
  path starts at a scan flop of drive 1 whose output drives a long wire at 220 ps of slew.
* electrical: the 8 pins are on the window's select and hold nets, which the repair met 10%
  below the limit on the global route's estimate; the ECO stage repairs timing only and would need
  a slew repair of its own.
* flat timing: the port budgets in the flat session count from a mean that includes the
  clusters' registers; the clusters are clocked about 80 ps after the top's registers by design.
