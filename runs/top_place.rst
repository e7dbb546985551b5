Top placement with scan, on the routed cluster's views
======================================================

Run: ``make top-place THREADS=8`` from synthesis, with ``join_cluster`` read from the abstract and
the slow Liberty of the final routed cluster (162.0 x 51.84 um, die 336.6 x 224.4 um). The RTL
now has 84 scan ports, so the spine's 12,503 flops on ``clk_join`` fill 33 chains and scan
insertion runs through.

``flow/top/place.tcl`` spreads the cells, places the pins beside them, places again with
timing-driven and routability-driven global placement, runs ``repair_design``, legalizes, runs
``repair_timing`` at SS with ideal clocks, and legalizes again. Every figure below is at SS with
the scan flops, the clock gates, 5% OCV and the 30 ps uncertainty, with wires estimated from the
placement. The window banks and the carry memory have only a typical view, so their paths are
estimates.

Constraint fix
--------------

Both top SDC files named chains 77 to 79 as the fabric chains, a figure from the 80-port RTL. With
84 ports the fabric chains are 81 to 83, so chains 77 to 79 carried ``clk_join`` flops under
``clk_fabric`` budgets and chains 81 to 83 the reverse. The files now take the last three
``scan_in`` ports, as ``flow/top/scan.tcl`` does.

Cause of the remaining miss
---------------------------

The first run reached WNS -144.3 ps and TNS -45.3 ns, and 1,774 of the 1,783 failing endpoints
were ``scan_enable`` pins of flops and clusters. Register and port paths missed at only 9
endpoints, by -11.8 ps at worst (``m_tdata[405]``) and -29.6 ps in all. The worst path ends at a cluster's ``scan_enable``, whose
view asks for 254.6 ps of setup behind 247.8 ps of clock insertion, so the enable must reach the
cluster 410.6 ps after the edge, 175.6 ps after its input delay::

   235.0  235.0 ^ input external delay
    49.0  284.0 ^ scan_enable (in)
   ...
    19.4  550.4 ^ rebuffer20418/Y (BUFx6f_ASAP7_75t_SL)
     4.6  555.0 ^ u_cluster_2/scan_enable (join_cluster)
  -247.8  665.2   macro clock tree delay
  -254.6  410.6   library setup time
          -144.3   slack (VIOLATED)

The pin placer had put ``scan_enable`` in the north-east corner of the die (334.3, 224.3 um),
so its tree crossed the whole die to reach the west clusters and the west bank column. The pin
is now fixed in the middle of the north channel, as ``clk_join`` is in the south one.

The fanout repair also builds daisy chains on wide nets: one BUFx2 after another, each with 14
to 23 loads beside the next. ``repair_timing`` sizes them up, which is enough for the data nets
(a write-data select reaches a B bank at -1.7 ps through seven such stages), but not for the
enable.

Results
-------

========================================= ============== ============== ==============
Figure                                    dev placement  first run      pin in middle
========================================= ============== ============== ==============
scan, timing-driven placement             no             yes            yes
WNS at SS, ideal clocks                   -275 ps        -144.3 ps      -39.5 ps
TNS at SS                                 -72.9 ns       -45.3 ns       -67.8 ps
failing endpoints, ``scan_enable``                       1,774          12
failing endpoints, others                                9 (-29.6 ps)   0
cells (taps left out)                     70,098         68,674         68,586
standard-cell area                                       10,191.7 um2   10,183.7 um2
LVT / SLVT cells                                         7,951 / 2,806  7,982 / 2,697
SLVT share                                               4.1%           3.9%
========================================= ============== ============== ==============

Utilization is 38.1% of the rows left beside the macros (10,425 um2 with taps in 27,371 um2).
``check_placement`` passed. Global placement read WNS -365.7 ps in the first run and -210.2 ps
with the pin in the middle, before timing repair.

The ten worst paths, from ``build/merge_join/reports/place.paths.txt`` (depth counts the cells
after the launching flop, wire is the share of the data delay in wires):

======== ===== ===== ============= ===========================================
Slack    Depth Wire  Start         End
======== ===== ===== ============= ===========================================
-39.5 ps 5     2%    scan_enable   u_cluster_0 (scan_enable)
-23.1 ps 4     14%   scan_enable   u_cluster_1 (scan_enable)
-0.9 ps  7     1%    scan_enable   u_window.hold[7].word[24] (SE)
-0.9 ps  7     1%    scan_enable   u_window.hold[5].word[23] (SE)
-0.8 ps  7     1%    scan_enable   u_window.hold[6].word[22] (SE)
-0.7 ps  7     1%    scan_enable   u_window.hold[4].word[25] (SE)
-0.5 ps  7     1%    scan_enable   u_window.hold[4].word[29] (SE)
-0.4 ps  7     1%    scan_enable   u_window.hold[4].word[28] (SE)
-0.4 ps  7     1%    scan_enable   u_window.hold[6].word[31] (SE)
-0.4 ps  7     1%    scan_enable   u_window.hold[4].word[30] (SE)
======== ===== ===== ============= ===========================================

With the pin in the middle every register and port path meets timing. The split search's probe
to the A bank address and the window's arbitration to the bank address, the worst paths of the
untimed placement, no longer fail.

Scan chains
-----------

======== ========== =================== =======================
Chains   Clock      Flops               Lengths
======== ========== =================== =======================
0 to 47  both       inside the clusters from the cluster's flow
48 to 80 clk_join   12,503              29 of 379, 4 of 378
81 to 83 clk_fabric 1,026               342 each
======== ========== =================== =======================

No chain ends on a synchronizer's first stage. The chains are dealt by the coarse placement of
the scan stage, so their wires follow that placement, not the final one.

Sign-off early checks
---------------------

``signoff run signoff/merge_join.toml --early build/merge_join/place.odb --out
build/signoff/merge_join.early_place`` passed every check that it runs, on both runs' databases.
On the final one::

   PASS  placement    2 of 2 items passed, 11 s
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed, 82 s
   SIGNOFF PARTIAL merge_join (not signed off): 5 passed

Open points
-----------

* The logic closes at placement, so no RTL path needs a pipeline stage for it. What is left is
  the ``scan_enable`` tree, 39.5 ps short at the south-west cluster. A branch of its own from the
  pin to each cluster, rather than fanout repair's chains, should close it.
* The cluster's view asks for ``scan_enable`` 410.6 ps after the edge at SS, and its hold
  check asks for it 204.1 ps after the edge with a minimum input delay of zero. Both follow
  from the cluster's own enable tree and clock insertion, and both bind the top.
* The placed top has twice the specification's ceiling of 34,000 cells, so the size check
  fails as the RTL stands.
* The stage hash holds the command line, so ``make top-*`` with another ``THREADS`` reruns
  every stage.
* Hold, the clock tree and routing were not run.
* ``top_place.png`` shows the placed top (``make top-picture``): clusters blue, window banks
  orange, carry memory red, and the cells' density in grey.
