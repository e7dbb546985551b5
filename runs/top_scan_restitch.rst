Top: scan chains stitched again after the clock tree, a trial to the global route
=================================================================================

``make cell-census`` found no hold buffer on a scan link between two flops on one clock net, and
at least 5,028 of the top's 9,167 hold buffers on links between flops on two clock nets
(runs/cell_census.rst). The scan stage deals the flops to chains by location before the clock
tree, so about two links in three join flops on different clock nets. This trial stitches the
top's 36 own chains again on the tree stage's database, keeping each chain's flops, ports and
length, and orders each chain clock net by clock net: the net with the flop nearest the last
one placed comes next, and its flops follow nearest first (``flow/top/scan_restitch.tcl``). The
repair and global route stages then ran on it unchanged, in a build folder of its own
(``make top-restitch-trial``, 12 threads, on the tree stage of the databases signed off at
``0abc9d6``). The flow itself is unchanged, and nothing after the global route was run.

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

Not run, and why: the route, the ECO stages and sign-off of a top so built take about six hours
on this machine, more than was left. The clusters' chains, which hold 1,262 hold buffers each on
scan links between two clock nets, were not stitched again. Even with the top's saving and a
like share in the clusters, about 5,000 cells in all (an estimate), the engine would place
about 159,500 cells against about 117,000, so the placed-cell target stays open on the spine's
size.
