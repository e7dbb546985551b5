Placed cells by origin
======================

The engine places 164,527 cells against about 117,000 (make targets-check at ``0abc9d6``). The
specification's sizing counts the top's cells at placement and in the final database, but not
which stage added them. ``make cell-census`` reads both levels' final databases of ``0abc9d6``,
counts the cells that the targets check counts (classes CORE, CORE_TIEHIGH and CORE_TIELOW), and
names each cell's origin from the prefix that the adding tool gives it (``hold``, ``place``,
``wire``, ``clkbuf``, ``input`` and so on). Cells without such a prefix are counted as logic,
registers and clock gates, inverters, buffers or ties by their master. It also sorts the hold
buffers by what each drives when it drives one pin.

.. code-block:: text

   merge_join                         cells   share     join_cluster                cells   share
   logic cell                         29214   38.3%     logic cell                  10312   46.7%
   register or clock gate             14154   18.6%     register or clock gate       4113   18.6%
   hold buffer                         9167   12.0%     hold buffer                  2869   13.0%
   placement repair buffer             7570    9.9%     synthesis inverter           2216   10.0%
   synthesis inverter                  6360    8.3%     placement repair buffer       950    4.3%
   long-wire buffer                    4639    6.1%     clock tree buffer             491    2.2%
   clock tree buffer                   2306    3.0%     clock tree dummy load         378    1.7%
   output port buffer                  1068    1.4%     tie cell                      288    1.3%
   clock tree dummy load                867    1.1%     input port buffer             282    1.3%
   input port buffer                    435    0.6%     output port buffer            133    0.6%
   synthesis buffer                     177    0.2%     synthesis buffer               32    0.1%
   tie cell                             111    0.1%     clock tree delay buffer         7    0.0%
   clock tree delay buffer, slew, fanout and timing repair buffers 171 at the top, long-wire buffer 1 in the cluster

   hold buffers by what they drive    top    cluster
   a scan input (SI)                  3490   1125
   other cell inputs                  2983    805
   another hold buffer                2344    767
   a macro or block pin                350    172

(The two columns are set side by side here; the tool writes one file a level.)

The logic cells, registers and clock gates, inverters, synthesis buffers and ties come to 50,016
at the top and 16,961 in each cluster, 117,860 in the engine, within 1% of the 117,000 asked.
The other 46,667 placed cells are added by the flow: 20,643 hold buffers (9,167 at the top and
2,869 in each cluster), 16,108 placement repair, long-wire, slew, fanout and timing repair
buffers, 12,304 of them at the top with its long wires across a 332 um die, and 9,916 clock tree
cells and port buffers. The
largest group that one change could reduce is the hold buffers on the scan path: 3,490 hold
buffers at the top and 1,125 in each cluster drive a scan input alone, 7,990 in the engine. The
census does not follow the buffers that drive another hold buffer (2,344 at the top and 767 in
each cluster) to their end, so the scan path's whole share is not known. The chains
are stitched in placement order before the clock tree, so neighbouring flops on a chain can hang
from different clock buffers. Stitching them again after the tree, in the order of their clock
buffers, would remove part of that skew; it was not tried, because it changes every stage from
the clock tree on at both levels.

So the placed count's excess over the target lies in what the flow adds to the netlist, above all
on the 13,597 registers of the spine, which the plan counted at 17,000 cells in all
(doc/spec.rst, Sizing).
