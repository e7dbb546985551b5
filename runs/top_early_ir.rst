Top static drop on the floorplanned grid
========================================

The top's grid was checked for static drop before routing, at an estimated virus power, with the
supply fed only at the bumps. The budget is 1.8% of the supply from the bumps to any cell or
cluster pin.

Setup
-----

The top was synthesized from the RTL of the day (66,621 cells), floorplanned on the cluster's
abstract as placed at the time (162.0 x 51.84 um, die 336.6 x 224.4 um) and placed without scan
insertion and without timing-driven placement. ``flow/top/bumps.tcl`` found 20 VDD and 20 VSS bumps
of the 40 um grid on the die, and 160 source points for each net on the M9 straps under the
bumps' 16 um landings. ``flow/top/ir.tcl`` then set every instance's power and ran the drop
analysis at 0.7 V with M8 and M9 at 0.01 kohm/um.

======================= =========== =========================================
Load                    Power (mW)  Source
======================= =========== =========================================
8 window banks          36.0        4.5 each, from the locked limits
carry memory            2.0         from the locked limits
4 clusters              82.3        16 lane memories at 2.5, and logic
top cells               29.7        70,098 cells, shared by cell area
total                   150.0       estimated virus power
======================= =========== =========================================

The logic's 72 mW were shared in proportion to cell count, the top's as placed and each
cluster's at its planned 25,000 cells. The first, second and last rows below were run on an
earlier placement of the same floorplan, from an earlier RTL (72,602 cells, 30.3 mW).

Results
-------

The drop analysis feeds a block's current in at the middle of each of its supply pin shapes. With
the cluster's M6 supply pins written as one shape across its whole width, each cluster's 29 mA
entered at a single column, and the clusters failed the budget although the spine's cells and the
banks passed. Splitting each of the cluster's M6 pins into nine shapes of 18 um (in a copy of the
abstract) spread the current as the cluster's cells do, and everything passed.

================================================ ========== ========== ========== ========== ==========
Grid and cluster abstract                        VDD worst  VSS worst  cells      SRAMs      clusters
================================================ ========== ========== ========== ========== ==========
first grid, cluster pins whole                   1.83%      2.64%      1.22%      1.92%      2.64%
denser M7 over clusters, carry memory M6 at 5.4  1.61%      2.53%      1.22%      1.34%      2.53%
same grid, cluster pins in nine shapes each      1.03%      1.31%      1.06%      1.31%      0.45%
final grid, cluster pins in nine shapes each     1.05%      1.31%      1.11%      1.31%      0.78%
final grid, cluster pins whole                   2.94%      3.46%                            3.46%
die 248.4 um high, cluster pins whole            3.21%      2.90%
================================================ ========== ========== ========== ========== ==========

The last row is ``make top-ir`` on the placement of the flow of commit ``e6c6c86`` (corridors of
30 um, 70,600 top cells, 29.8 mW over them), which reads the flow's own cluster abstract with its
supply pins whole; its worst points are the clusters' single feed points (VDD 0.6775 V at
u_cluster_3), and the worst outside the clusters is the carry memory (VDD 0.6916 V, 1.2%). The
split-pin copy of the abstract was not rerun on this die.

The final grid keeps the carry memory's denser M6 but leaves M7 over the clusters as sparse as
over the spine (0.544 um every 10.8 um), because the global route needs those tracks for the
stream pins. With the cluster's pins in segments its worst points are the carry memory (VSS
9.17 mV) and the spine's cells (VDD 7.33 mV)::

    ir: 150.0 mW in all, 78.0 mW of SRAMs, 29.7 mW over 70098 top cells, 20.58 mW a cluster
    ir: VDD worst drop 7.33 mV, 1.05% of 0.70 V, budget 1.8%
    ir: VSS worst drop 9.17 mV, 1.31% of 0.70 V, budget 1.8%

``top_early_ir.png`` shows the worst drop of either net in 2 um bins over the cells and macro pins,
from blue (none) to red (1.8% and more). The script that drew it was not kept in the repository.
``scripts/ir_map.py`` (``make ir-maps``) now draws the same kind of map from the voltage files of
sign-off's ``ir`` runs, and it can read this stage's ``reports/ir_VDD.csv`` and ``ir_VSS.csv`` too.

Open points
-----------

* The cluster's supply pins must be written in segments (or the top must be judged with a cluster
  whose current is spread), else its pins read 3.5% on the final grid.
* How signoff's ``ir`` check feeds a block's current was not tried; the check needs the routed
  layout and the workload's power.
* The load is an estimate. The spine's own logic came out at 70,098 placed cells, four times the
  planned 17,000, which raises its share of the power.
* Decaps, the clock tree and hold buffers were not in the layout.
