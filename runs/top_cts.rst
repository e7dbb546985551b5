Top clock trees and repair
==========================

The placed top was given its clock trees and repaired for setup and hold at SS and FF, with the
cluster's slow and fast views. Four runs of ``flow/top/cts.tcl`` and ``flow/top/repair.tcl``
decided how the tree is built. Every run used 8 threads on the placement of the floorplan with the
channel snapped to 12.000 um.

Clusters tapped early
---------------------

The tree builder puts hardened blocks on a macro tree of its own. So the cluster pins and the
memory clock pins are taken off the clock before it runs. The memories join the register tree
beside the nearest leaf buffer, as in the cluster. The clusters get a tree of their own from the
port: a root buffer at the die's centre and a leaf buffer beside each pin. The stage then measures
the top registers' mean arrival against the clusters' (pin arrival plus the view's mean insertion
delay, 291.7 ps at SS) and delays the early side with buffers in front of its root.

In the first run the clock port's weak driver fed both roots over long wires. A buffer at the pin
took the top registers from 581.0 to 511.8 ps and the cluster pins from 321.6 to 260.7 ps.

scan_enable and the clusters
----------------------------

With the two levels balanced, ``scan_enable`` into every cluster failed by 100 to 150 ps. The
cluster's view asks for it 254.6 ps before the clock at its pin, because its own tree to 4,093 scan
flops and its gates is long. The cluster was signed off taking ``scan_enable`` at its pin a quarter
period after its registers' clock, and the top's port had the same quarter, so nothing was left
for the wires from the port to the clusters. Two changes split the time between the levels:

* The top's port budget for ``scan_enable`` in functional mode is a tenth of the period (94 ps,
  in the SDC and ``signoff/merge_join.toml``), leaving 141 ps for the wires to the clusters.
* The clusters' registers are clocked 80 ps after the top's (``cluster_register_offset``). The
  spine's paths to and from the clusters keep their half period at both ends, and the worst of
  them had 57 ps of setup slack at SS and 22 ps of hold at FF before the offset.

``scan_enable`` also reaches the clusters on a branch of its own, with a buffer beside each pin,
and ``repair_design`` puts repeaters every 80 um on every long wire.

The same run showed that the ``scan_enable`` bound into the fabric stages could not be met. Its
input delay counts from the join registers' clock arrival, about 500 ps after the tree, which
``set_max_delay -ignore_clock_latency`` leaves in. The bound is now two join periods (1,886 ps),
whose comment in the SDC says why.

Clock gates split
-----------------

With the stock tree, every clock gate sat at the end of the register tree with a subtree of up to
three levels below it, so each gate was clocked about 200 ps ahead of its registers. Its enable
lost that time, and the collector's pack gate failed the gating check by 209 ps after an enable
path of 15 cells::

    u_collector.g_buffer[1].valid_q$_SDFF_PN0_ -> u_collector.pack_gate.icg/ENA   -209.1 ps

The stage now splits every gate with more than 32 registers into copies, each driving one group
of nearby registers found by bisection, so that each copy is clocked with its registers' leaf
buffers: 64 gates gained 216 copies.

Results
-------

======================================= ============== ============== ============== ==============
Run                                     Tree setup SS  After repair   Hold SS / FF   TNS
======================================= ============== ============== ============== ==============
stock gates, scan_enable at 235 ps      -498.0 ps      -168.9 ps      +9.3 / +5.3    -397.5 ns
stock gates, budgets split              -221.8 ps      (stopped)
gates split, budgets split              -216.7 ps      -2.7 ps        +8.3 / +6.2    -14.2 ps
======================================= ============== ============== ============== ==============

The last run's tree, from ``reports/cts.balance.txt``::

    top_register_arrival_ps 466.2
    cluster_pin_arrival_ps 262.4   (254.3 to 270.4)
    cluster_register_arrival_ps 554.0
    planned_offset_ps 80.0
    difference_ps -7.8

Repair inserted 4,082 repeaters on 3,864 long wires and 3,528 hold buffers (2,512 endpoints),
and left 79,675 cells, 3.7% of them SLVT.

OpenROAD's own skew report counts the cluster pins as sinks, so it reads 319 ps between a cluster
pin and a spine register; the skew across both levels' registers is read by ``make flat-timing``.

``top_repair.png`` shows the repaired top's cells (blue dots) between the four clusters, with the
bank columns and the carry memory in the spine, drawn by ``flow/top/picture.py`` from
``repair.odb`` of the placement with the pins four tracks apart.
