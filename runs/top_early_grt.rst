Top global route: east-west buses in the spine
==============================================

The top's floorplan was global-routed to see whether the corridors of cell rows above and below
the bank row carry the east-west buses, and how full M4 and M6 are over the bank columns.

Setup
-----

The top was synthesized from the RTL of the day and floorplanned on the cluster's abstract as
placed at the time (162.0 x 51.84 um, die 336.6 x 224.4 um), with the planned grid, the bank row
and the pin regions of ``flow/top/pin_regions.tcl``. So the real buses were routed: 513 fabric
wires, the banks' read data and controls, the distribution and collector ports and the stream
ports. The netlist had 70,098 cells after repair. Scan was not inserted, and placement was
wirelength-driven. ``flow/top/grt.tcl`` routed on M2 to M7 with the platform's 25% capacity
margin and 10 congestion iterations, then counted the routed wires that cross a vertical cut
through the middle of each bank, by layer and band, against the tracks that the grid and the
macros leave free there.

The router extends a block's top obstruction (the clusters' M6) to the last layer of the routing
range. With the range ending at M7 that closed M7 over the clusters, where every south pin's wire
must run, and gave 101,877 overflows. The range now runs to M8 with no capacity on it.

Results
-------

=================== ========= ========= ========== =========
Wires / free tracks M4 south  M4 north  M6 banks   M6 south
=================== ========= ========= ========== =========
A bank 3 (west)     169 / 375 32 / 375  95 / 1220  108 / 246
A bank 2            268 / 375 221 / 375 245 / 1220 147 / 246
A bank 1            272 / 375 273 / 375 614 / 1220 177 / 246
A bank 0            292 / 375 287 / 375 877 / 1220 179 / 246
B bank 0            295 / 375 246 / 375 701 / 1220 173 / 246
B bank 1            267 / 375 235 / 375 485 / 1220 165 / 246
B bank 2            210 / 375 177 / 375 151 / 1220 130 / 246
B bank 3 (east)     189 / 375 59 / 375  12 / 1220  94 / 246
=================== ========= ========= ========== =========

M4 is closed over the banks, so the corridors carry all of the M4 traffic, at most 79% of their
free tracks. M6 is busiest over the two banks next to the centre: 877 wires over A bank 0 are 72%
of its free tracks and 96% of the router's capacity after the margin, and 701 over B bank 0 are
77% of that capacity. The north corridor's M6 stays under 70%.

The final report, in overflowing gcell edges::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              818000        430531           52.63%             4 /  0 / 631
    M3             1050404        568775           54.15%             0 /  5 / 3171
    M4              803038        383153           47.71%             6 /  0 / 1231
    M5              874942        366385           41.88%             0 /  4 / 2573
    M6              705844        336346           47.65%             6 /  1 / 9053
    M7              941249        217188           23.07%             0 /  3 / 3828
    Total          5193477       2302378           44.33%            16 / 13 / 20487

By place, the congestion report gives these overflows:

=============================== =========== =========
Region                          Horizontal  Vertical
=============================== =========== =========
over the south clusters         9,084       9,389
over the north clusters         95          1
bank row                        1,388       174
south corridor                  184         2
north corridor                  46          0
=============================== =========== =========

The corridors carry the east-west buses. Most of the overflow lies over the south clusters,
where the 1,165 stream pins' wires cross on M7 alone. The router leaves 3 M7 tracks in a 0.57 um
gcell there, and the pins stand about 2 to a gcell, so every jog between a pin and its register
overflows. Of the bank row's overflow, 1,156 lies between x = 100 and 120 um, at A bank 0 and
its pin channel.

Open points
-----------

* The stream pins' crossing of the south clusters needs more M7: no capacity margin on M7 over
  the clusters (a region adjustment), and the stream registers placed under their pins.
* M6 over the banks next to the centre is close to full. A wider centre, or the banks' M6 straps
  at a wider pitch there, would give it room.
* The M2 counts include pin-access guides and were left out of the table.
* Timing-driven placement, scan, the clock tree and hold buffers were not in this layout, and
  the placed WNS was -275 ps (ideal clocks, slow corner).
