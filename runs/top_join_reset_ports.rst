Join reset ports, memory setup derate and die shape
===================================================

What was run at ``9e2af90`` to ``ff9b7f6`` (this record's commits) and what it showed, on a
machine whose build folder started empty, so that both levels were built again from the
committed files.

The join reset ports
--------------------

The bench's join reset check read ``a_tready``, ``b_tready`` and ``m_tvalid`` at falling clk_join
edges from the fourth rising edge after the assertion. At the fourth edge itself the design's
registers had already changed, so the check could not see a handshake at that edge. From
``9e2af90`` it reads the three outputs at each rising edge, before the design's registers update,
from the fourth edge after the assertion through the fourth edge after the release, and the
``join_reset`` run adds eight resets asserted at the edge after one where A, B and M all transfer.

``signoff run signoff/merge_join.toml --only bench`` on the RTL of ``81d7cfa`` with that bench
(173 s): 13 of 15 items, ``join_reset`` and ``both_resets`` failing::

    ERROR (cycle 712): a_tready 1, b_tready 0, m_tvalid 1 sampled at edge 4 after the join reset's assertion
    ERROR (cycle 6475): a_tready 0, b_tready 1, m_tvalid 1 sampled at edge 4 after the join reset's assertion
    ERROR (cycle 7095): a_tready 1, b_tready 0, m_tvalid 0 sampled at edge 4 after the join reset's assertion
    BENCH FAIL: 8 errors                                        (join_reset, stopped at 8 errors)
    BENCH FAIL: 3 errors                                        (both_resets, from a random state)

The first miss is in the mid-traffic reset that the run already had. ``s_tready`` of both
``stream_in`` copies and the collector's ``m_tvalid`` and ``skid_valid`` were cleared by ``rst``,
which is asserted after the third edge (two ``sync_2ff`` stages and ``rst_spine_n``), so they fell
just after the fourth edge, which still sampled them high.

``df5b7e1`` also clears those four registers from ``port_rst``, the inverted ``sync_2ff`` output,
one edge earlier; every other register stays on ``rst``, so the release side is unchanged. The
same bench on that RTL (152 s): 15 of 15 items pass, and the ``join_reset`` run prints
``full-rate join resets: 1 of 8 with A, B and M transferring at the third edge``. The unit
benches of ``stream_in`` and ``collector`` (``port_rst`` tied to their one reset) and ``make
reset-xcheck`` pass on it.

The join cluster, built again
-----------------------------

The cluster's RTL is unchanged, and ``580a511`` changed only a comment in its functional SDC, which
the flow reads, so the cluster's whole flow ran again: ``make cluster-gds cluster-views`` from an
empty build folder in 50 min (``CLUSTER_THREADS`` = 12). Its detailed route took 2,084 s to 0
violations after 4 optimization iterations (iteration 0: 8,010 violations, 9 min), against 14 min
32 s in the record of ``join_cluster_outline``, with 5 h 31 min of processor time: this machine
routes about 2.2 times slower. ``make cluster-signoff THREADS=3 SIGNOFF_FLAGS=--record`` then gave
(36 min 42 s)::

    figures: bench_steps1024_cycles=215.1 synth_cells=18247 die_area_um2=8286.1 core_area_um2=7983.8
      cell_area_um2=3181.5 wire_length_um=1.3323e+05 power_mw=40.731 period_ns=0.943
      setup_slack_ns=0.024626 hold_slack_ns=0.0091
    SIGNOFF PASS join_cluster: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every figure that it records in ``runs/signoff.csv`` is the same to the digit: setup +24.6 ps SS
(``g_lane[2].lane.head_a[24]`` into the lane memory's read address), hold +9.2 ps FF, 22,072
cells at 54.41%.

The top's memory setup derate
-----------------------------

``580a511`` adds ``set_timing_derate -late -cell_check 1.10`` on ``fakeram_256x128`` and
``fakeram7_128x64`` to both top SDC files, so the setup check at the eight window banks and the
carry memory is 55 ps at SS instead of the Liberty's 50 ps (the path reports show ``-55.0 library
setup time``). Flat timing and the view harness read the top's SDC and add the lane memories'
derate themselves, so they now derate all 25 macros. ``40cc96a``'s report line gives the worst
setup slack at the 1,177 data inputs of the nine macros in each stage's report.

The top at ``40cc96a`` (the RTL of ``df5b7e1``, the SDC of ``580a511``), from synthesis to the
global route, ``TOP_THREADS`` = 12:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup SS (memory inputs)
     - Hold SS, FF
   * - synthesis
     - 164 s
     - 50,009 logic cells (``signoff --only size`` passes, at most 51,000; 49,309 at ``0abc9d6``)
     -
   * - place
     - 2,221 s
     -
     -
   * - cts, repair
     - 201 s, 276 s
     - -8.2 ps (-8.2 ps at ``u_window.side[0].bank[1]`` ``wd_in[103]``)
     - +16.0 ps, -12.4 ps
   * - global route, first (the flow of ``ff9b7f6``)
     - 548 s
     - -57.8 ps (-57.8 ps at ``u_window.side[1].bank[2]`` ``wd_in[59]``)
     - +16.6 ps, +9.5 ps
   * - global route (``40cc96a``)
     - 641 s
     - +23.6 ps (+25.7 ps at ``u_window.side[1].bank[2]`` ``wd_in[58]``)
     - +16.6 ps, +9.5 ps

The global route stage's figures are on the global route's parasitics with the kit's capacitance
scaled by 1.10 (``flow/top/estimate.tcl``); its overflow is 0, with 78,465 cells. Within the
first global route stage, the setup repair on the routed parasitics left -31.6 ps at SS with the
memory inputs at +42.7 ps, and the hold repair that follows it (2,531 hold buffers) took them to
-57.8 ps. The worst path then ran from ``u_stream_b.read_ptr`` through the write data select of
bit 59 and three hold buffers into the bank's ``wd_in[59]``. The last of them, ``hold34421``, had
been inserted on the net that carries that bit to two banks (``side[1].bank[0]`` and
``bank[2]``, 53 um apart) and moved by detailed placement to 29.5 um from its driver; it drove
26 fF and took 93 ps at SS, and the hold slack at the two inputs was +49.4 ps and +65.3 ps at FF,
far above the 15 ps margin (read again from the stage's database, without the capacitance scale:
-31.5 ps). ``40cc96a`` repairs setup again after the hold buffers are legalized and routed, with
buffer removal off so that none of them goes: 149 cells resized, 5 buffers added, setup +23.6 ps,
hold unchanged.

``signoff run signoff/merge_join.toml --early build/merge_join/place.odb`` on the placed top
(4 min 53 s): lock, placement, sdc (21 of 21), constrained (19 of 19) and exceptions (3 of 3)
pass, with 75,147 timed endpoints.

The fill stage and then the detailed route were started on it (``make top-route``). The router's
first pass ended with 42,374 violations after 80 min (15 h of processor time on 12 threads,
36.6 GB peak), and its second pass had reached 10% after 8 min when the run was stopped, 1 h
43 min after it began, because it could not end, nor the ECO stages and sign-off after it,
within the working time left. For comparison, the whole route of the top of ``0abc9d6`` took
2 h 53 min on the machine of ``join_cluster_outline``, and an earlier top's first pass ended
with 38,671 violations (``top_make_signoff``). No route stamp was written, so the route starts
again from the fill stage's database. The top at ``40cc96a`` is therefore not routed and not
signed off, and the top's figures in the README's table remain those of ``0abc9d6``.

The die shape
-------------

``make targets-check``'s ``die_shape`` measures the die's long side over its short side against
3:2 with a 5% tolerance. On the top's global route database above and the cluster's final
database (``scripts/check_targets.py`` run directly on the first global route's copy)::

    check_targets: die_shape            FAIL  332.262 x 248.400 um, 1.338:1, 10.8% from 1.5:1, limit +- 5%
    check_targets: placed_cells         FAIL  166748 (78460 + 4 x 22072), 1.425 of 117000, limit +- 5%
    check_targets: 2 of 12 failed: placed_cells die_shape

Its self-test on the same databases (1 min 4 s): all 12 cases gave the verdicts expected, among
them a copy of the top whose die was cut to 3:2 (``die_shape`` PASS, 1.500:1) and one made 6:5
(FAIL, 20.0% from 3:2). The miss is listed in ``signoff/pending`` as ``die_shape``.
