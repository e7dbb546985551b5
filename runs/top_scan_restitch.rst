Scan chains stitched again after the clock tree, a trial to the global route
============================================================================

``make cell-census`` found no hold buffer on a scan link between two flops on one clock net, and
at least 5,028 of the top's 9,167 hold buffers on links between flops on two clock nets
(runs/cell_census.rst). The scan stage deals the flops to chains by location before the clock
tree, so about two links in three join flops on different clock nets. This trial stitches the
top's 36 own chains again on the tree stage's database, keeping each chain's flops, ports and
length, and orders each chain clock net by clock net: the net with the flop nearest the last
one placed comes next, and its flops follow nearest first (``flow/common/scan_restitch.tcl``).
The repair and global route stages then ran on it unchanged, in a build folder of its own
(``make top-restitch-trial``, 12 threads, on the tree stage of the databases signed off at
``0abc9d6``). The cluster's 12 chains were then stitched again the same way (``make
cluster-restitch-trial``). The flow itself is unchanged, and nothing after the global route was
run. Each trial was run twice from the committed scripts with the same figures.

.. code-block:: text

   scan_restitch: 36 chains, links between two clock nets 9451 before, 3577 after; 39 branch nets removed

Run a second time on its own output, the script found the same 36 chains from port to port and
reordered nothing. The 39 branch nets were placement buffers that had driven a scan input alone.

Result at the global route
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow (``0abc9d6``)
     - Chains stitched after the tree
   * - hold endpoints at the repair stage, FF
     - 5,263
     - 3,017
   * - top cells after the global route
     - 76,239
     - 73,689
   * - hold buffers
     - 9,167
     - 6,583
   * - scan links between flops on two clock nets (with a hold buffer)
     - 8,449 (3,714)
     - 3,542 (1,419)
   * - setup at SS / hold at FF, global route parasitics
     - +3.5 ps / +10.4 ps
     - -3.5 ps / +9.2 ps
   * - wire length, overflow
     - 1,255,985 um, 0
     - 1,257,865 um, 0

Seven links between flops on one clock net now have a hold buffer as well. The trial removes
2,584 hold buffers at the top, 3.4% of its cells and 1.6% of the engine's,
with 0.15% more wire and no overflow. Setup at the global route ends 3.5 ps below zero at SS
where the flow's ended 3.5 ps above; the repair stage's hold repair stopped with its warning
RSZ-0064 at -4.0 ps against its 15 ps margin, and the global route stage's repair then took hold
to +9.2 ps. The ECO stages mend setup misses of that size by flavour swaps on the routed
database, but that was not run.

The cluster
-----------

.. code-block:: text

   scan_restitch: 12 chains, links between two clock nets 2881 before, 659 after; 0 branch nets removed

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow (``d023503``)
     - Chains stitched after the tree
   * - hold endpoints at the repair stage, FF
     - 663
     - 577
   * - cluster cells after the global route
     - 22,072
     - 21,146
   * - hold buffers
     - 2,869
     - 1,943
   * - scan links between flops on two clock nets (with a hold buffer)
     - 2,785 (1,115)
     - 659 (209)
   * - setup at SS / hold at FF, global route parasitics
     - +21.8 ps / +13.2 ps
     - +17.2 ps / +13.8 ps
   * - wire length, overflow
     - 168,924 um, 0
     - 168,331 um, 0

In the cluster the trial removes 926 hold buffers, 4.2% of its cells, with less wire, and keeps
its timing margins. The routed cluster would hold fewer cells in the same outline, so its
utilization would fall below the 54.41% signed off; that was not measured.

Together, with the four clusters, the trial places 73,689 + 4 x 21,146 = 158,273 cells at the
global route against 164,527, 6,254 fewer, still 1.35 times the 117,000 asked, so the
placed-cell target stays open on the spine's size. Not run, and why: routing, the ECO stages
and sign-off of both levels so built take about seven hours on this machine, more than was
left. Neither trial was taken into the flow, which still stitches before the tree.
