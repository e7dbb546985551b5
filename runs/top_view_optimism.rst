The hand-off views against flat timing and against their netlists
==================================================================

The top is signed off on the cluster's Liberty views, and flat timing of both routed levels
passes. At ``0abc9d6`` the two disagreed on the worst hold path into a cluster: the top on the
view read +14.7 ps at FF from ``scan_in[44]`` into ``u_cluster_3/scan_in[8]``, and flat timing
read +1.4 ps on the same path. Review row D10 had found the views optimistic on one pin, and the
top's repair stages allow 32 ps of setup for it on paths into the clusters, but nothing for hold
and nothing on paths out of them. ``make view-optimism`` measures the optimism on every pin where
it matters.

What was run
------------

``make view-optimism THREADS=4`` on the final databases signed off at ``0abc9d6`` (the top's
final database, netlist and SPEF, and the cluster's netlist, SPEF and views), in 437 s. For each
of SS and FF it opens the top in OpenROAD on the cluster's view of that corner, one corner a
session as sign-off times it, and writes the setup and hold slack of every timed cluster pin
(1,656 pins). It then runs the flat timing session of ``make flat-timing`` for the same corner and
times, for each pin and check whose slack on the view is below 80 ps, the worst path through that
pin in the flat design. The port budgets' reference registers of the two sessions differ by name
but lie within 0.2 ps of each other, so the inputs' launch is the same in both:

.. code-block:: text

   slow    clk_join   view u_collector.skid_data[20]$_DFF_P_/CLK at 501.1 ps; flat u_collector.g_buffer[1].g_entry[2].data[58]$_DFF_P_/CLK, top mean 501.1 ps
   fast    clk_join   view u_window.hold[7].word[108]$_DFF_P_/CLK at 270.3 ps; flat u_collector.g_buffer[1].g_entry[6].data[8]$_DFF_P_/CLK, top mean 270.3 ps

Result
------

.. code-block:: text

   corner  check  direction interface   pins    worst    mean     view     flat  allowance
   slow    hold   input     scan          11     19.7    16.6     61.2     42.4  not covered by 19.7
   slow    setup  input     dist          20     31.9    28.2     53.8     21.9  covered
   slow    setup  output    coll           2      7.0     6.9     61.5     54.6  not covered by 7.0
   slow    setup  output    scan          21      7.6     6.9     21.3     14.1  not covered by 7.6
   fast    hold   input     coll          11     11.2     5.4     18.6      8.4  not covered by 11.2
   fast    hold   input     dist         881     11.9     5.3     19.4     11.9  not covered by 11.9
   fast    hold   input     scan          51     13.4     9.2     12.4      1.4  not covered by 13.4
   fast    hold   output    coll          43      5.8     5.2     70.0     65.2  not covered by 5.8

   fast    hold   u_cluster_3/scan_in[4]              view    16.74  flat     3.36  optimism  13.38
   fast    hold   u_cluster_3/scan_in[8]              view    14.66  flat     1.42  optimism  13.24

"view" and "flat" are the lowest slack of the group in each timing. The setup allowance of 32 ps
was set at ``2590c96`` from one pin; on every pin measured here it still covers the setup into the
clusters, with 0.1 ps to spare on ``u_cluster_3/dist_data[234]`` (31.9 ps). Every other group is
more optimistic than the flow allows:

* Hold into the clusters, up to 13.4 ps at FF and 19.7 ps at SS. The top's hold repair at the
  global route gives the clusters' clock pins back the clock's own 8 ps and nothing more, so it
  judged those paths on the view, where the least of them reads +12.4 ps at FF. The worst, ``scan_in[44]`` into ``u_cluster_3``, is
  +1.4 ps flat, the engine's thinnest hold margin.
* Setup out of the clusters, up to 7.6 ps, on the paths from the clusters' scan outputs to the
  top's ``scan_out`` ports, whose flat slack is +14.1 ps SS, the engine's worst setup.
* Hold out of the clusters, up to 5.8 ps, where the slack is 65 ps or more.

Cause and what follows
----------------------

The views hold the cluster's inner clock and data delays without the 5% derates and at no input
slew (D10). At a cluster input, the view's hold check leaves out the late derate of the inner
clock path, about 140 ps at FF, and the view's tables are read at zero slew.

Flat timing passes at every corner, so the engine meets timing; it is the top's own sign-off that
cannot see these margins. The flat check stays the one that judges the boundary. A rebuild of the
top should repair hold into the clusters with an allowance of at least 13.4 ps at FF (20 ps at SS)
and setup out of them with 8 ps, as it already does setup into them with 32 ps. That needs a new
global and detailed route of the top, about five hours with the ECO stages, and was not run.

Not measured: the typical corner, the shift mode, pins whose slack on the view is 80 ps or more,
and the top's own hand-off views, which are written the same way and should be expected to be
optimistic in the same way at the engine's ports.

Each level's views in a harness
-------------------------------

The measurement above covers the cluster's views inside the engine. The views that leave with
the block, the top's above all, were not timed against their netlists at all.
``make view-harness THREADS=2`` does that for both levels, on the same final databases, in 7
minutes. It writes a harness module whose ports are the level's and which holds one instance of
it, and times the harness at SS, TT and FF twice in ``sta``: once with the instance linked to the
level's Liberty view of that corner, once to its netlist with its SPEF (for the top, the four
clusters' netlists and SPEF inside it, as flat timing reads them). Both sessions read the level's
functional constraints, with each port budget counted from its clock's edge at the port, since
no register outside the instance gives a reference, and compare every port's worst setup and hold
slack. The 56 unread TKEEP bits, which the top's netlist leaves unconnected, are left out, and no
other port was timed on one side only. The drivers without parasitics are the floating ones of
flat timing (923 at the top and 378 in each cluster) and the port nets' harness side.

.. code-block:: text

   join_cluster
   corner   check  ports            count    worst    mean      view   netlist  worst port
   slow     setup  all                416     35.3    18.3     -90.0     -86.2  scan_enable
   slow     hold   all                416     28.0    19.4    -232.0    -243.7  scan_out[8]
   typical  setup  all                416     24.6    12.3      74.0      76.5  scan_enable
   typical  hold   all                416     18.7    13.3    -166.3    -173.9  scan_out[8]
   fast     setup  all                416     18.9     9.0     167.5     169.7  scan_enable
   fast     hold   all                416     13.8     9.6    -130.4    -135.5  scan_out[8]

   merge_join
   slow     setup  all               2194    388.8     0.9    -500.5    -470.8  rst_join_n
   slow     setup  scan_in             84     58.5    33.6     671.9     658.4  scan_in[14]
   slow     setup  fab_in_data        512     43.2    36.8     478.0     436.2  fab_in_data[494]
   slow     setup  m_tdata            402    -36.4   -42.4    -375.1    -332.7  m_tdata[472]
   slow     hold   all               2193     94.2    40.5    -425.3    -458.8  fab_in_data[407]
   slow     hold   m_tkeep             64     78.2    70.6     699.8     632.1  m_tkeep[17]
   fast     hold   all               2193     59.0    22.3    -232.6    -253.2  fab_in_data[407]
   fast     hold   m_tkeep             64     43.4    39.6     374.5     336.5  m_tkeep[17]

The slacks are large and often negative on both sides because the budgets count from the edge at
the port, not from the registers' mean clock arrival as in sign-off; only the difference is the
view's error. The cluster's views overstate setup at the inputs by about 30 ps at SS, as D10 and
the in-context measurement found, and hold by up to 28.0 ps. The top's views are further off:
up to 58.5 ps of setup at SS on the inputs and up to 94.2 ps of hold at SS (59.0 ps at FF) on
the fabric inputs, and 78.2 ps of hold at SS on the joined stream's outputs. Setup at the
outputs is understated by 4 to 58 ps, on the safe side. Two causes are known: the views' check
arcs at the inputs carry none of the derates that the netlist's inner clock and data paths get,
and the views are written at no input slew; the run does not split the error between them. At
the outputs, each arc holds one clock-to-output table, which serves the early path as well as the
late one. For ``m_tkeep[17]`` at FF the fast view's table gives about 419 ps at the port's load,
the netlist's late path without its 5% derate (438.2 / 1.05 = 417.3 ps), while the netlist's
early path reaches the port at 374.3 ps, through the earliest clock arrival at the launching
register. The view's early arrival there is 417.7 ps, so it overstates hold by 43 ps and
understates setup. ``rst_join_n`` reads 388.8 ps better on
the view, because the constraints bound it with a maximum delay that ignores the clock latency,
which the view cannot carry.

doc/integration.rst gives the top's figures by port group, as the margin to keep at the
engine's ports when it is timed on its views. Not measured: the shift mode.
