Top global route after repair
=============================

The repaired top (79,590 cells, clock trees and hold buffers in) was global-routed on M2 to M7
with M8 in the range at no capacity, as in ``runs/top_early_grt.rst``. The stage asks for no
overflow, so a run that keeps any fails. Each trial below ran ``global_route`` on a copy of the
repaired database with ``-allow_congestion``, so that its congestion report could be read.

First runs
----------

The first run of ``flow/top/global_route.tcl``, with the platform's 25% margin on every layer and
10 congestion iterations, was still iterating after 50 minutes, disabling non-default rules on
clock nets to make room, and was stopped. Routed once without iterations, the same placement
started from 84,384 overflowing gcell edges:

====== ========= ========= ========== =========
Layer   25%       10% M4-M7 0% M4-M7  0%, pins 4 tracks apart
====== ========= ========= ========== =========
M2      10,326    2,924     1,094      1,238
M3      4,109     3,618     1,100      101
M4      38,376    13,994    4,983      9,773
M5      4,851     5,257     2,629      18
M6      14,711    11,216    8,721      15,016
M7      12,011    11,889    5,754      289
Total   84,384    48,898    24,281     26,435
====== ========= ========= ========== =========

Binned by place, the overflow lay in two kinds of spot. Vertical overflow crossed the south
clusters, where every stream pin's wire runs on M7 alone and the pins stood two tracks apart,
about four to a gcell against three free tracks. Horizontal overflow lay over the two banks
next to the centre (x = 100 to 120 um and 220 to 240 um), where M4 is closed and the buses
between the centre, the outer banks and the fabric stages cross on M6 alone.

Changes
-------

* The pins stand four tracks apart (``pin_spacing_tracks``), which spreads the 1,165 south pins
  evenly over the edge. This needed a new placement: its WNS was +0.6 ps with ideal clocks, and
  after the tree and repair setup was -0.4 ps (TNS -0.6 ps) at SS and hold +19.2 ps at SS and
  +5.3 ps at FF. M7's overflow fell from 5,754 to 289 and M5's from 2,629 to 18.
* M4 to M7 get no capacity margin, and M2 and M3 keep the platform's 25% for pin access.

With both, 10 congestion iterations took the overflow from 26,435 to 3,323::

    M2   758709   326590   43.05%   4 / 0 / 116
    M4  1072113   489184   45.63%   4 / 0 / 75
    M6  1035394   464110   44.82%   5 / 0 / 3038
    M7  1355801   179334   13.23%   0 / 1 / 94

The bank row is clear. What remains is M6 along the die's south edge between x = 120 and 200 um,
where the joined stream's pins enter over the south clusters and next to their channel, and a
few hundred edges along the north edge among the scan pins.

Open points
-----------

* The flow's global route stage now runs 30 congestion iterations with these settings. Its first
  run on the same placement was at iteration 24 after about an hour, with the machine shared, and
  was stopped before it finished, so whether it reaches no overflow is not known.
* The south edge's M6 overflow needs the joined stream's pins spread over the whole south edge
  rather than the middle third, or a wider channel between the south clusters, which the
  12 um channel target does not allow. Neither was tried.
* No detailed route, extraction, GDS or sign-off of the top exists yet.
