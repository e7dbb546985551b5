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
census also follows each scan flop's SI back through its hold buffers to the scan flop that
drives it, and asks whether both hang on one clock net:

.. code-block:: text

   scan inputs by their link, and hold buffers on the link (3 for three or more)
   merge_join                              0        1        2        3
   one clock net                        3925        0        0        0
   two clock nets                       4735     2770      624      320
   from a port, pin or other cell       1173       50        0        0
   join_cluster
   one clock net                        1174        0        0        0
   two clock nets                       1670     1003       89       23
   from a port, pin or other cell        122       12        0        0

No link between two flops on one clock net has a hold buffer. Every other link with one joins
flops on two clock nets, but for 50 at the top and 12 in each cluster that start at a port, a
pin or another cell. The hold buffers on scan links come to at least 5,028 at the top
and 1,262 in each cluster, at least 10,076 in the engine. The chains are stitched in placement
order before the clock tree, so neighbouring flops on a chain often hang from different clock
nets (8,449 of the top's 12,374 flop-to-flop links). Stitching each chain again after the tree,
its flops grouped by clock net, was tried on both levels up to the global route: it removed
2,584 hold buffers at the top and 926 in the cluster there, and was not taken further
(runs/top_scan_restitch.rst).
Even with every scan hold buffer gone, the engine would place about 154,450
cells, 1.32 times the target.

So the placed count's excess over the target lies in what the flow adds to the netlist, above all
on the 13,597 registers of the spine, which the plan counted at 17,000 cells in all
(doc/spec.rst, Sizing).
