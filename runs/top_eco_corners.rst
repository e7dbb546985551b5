Top ECO timed one corner a session, and make signoff on the 159.84 um cluster
=============================================================================

The top on the 159.84 x 51.84 um cluster (runs/join_cluster_outline.rst) routed with no violation,
but its sign-off found two misses that the flow's final report had not stopped on: hold -1.2 ps
at FF from ``scan_in[77]`` into ``u_distributor.lane[11].reader.second[50]``, and five pins over
the 320 ps slew limit at SS, the enables of a lane reader's clock gates. This run mends both on the
routed database, without moving a wire, and signs off both levels with ``make signoff``.

Cause of the hidden hold miss
-----------------------------

The flow's stages after the tree load the slow and the fast corner in one session. The port
budgets count from one register's clock pin (``at_mean_arrival``), and with two corners loaded
that is the register nearest the mean at both corners, while sign-off loads one corner a session
and takes the register nearest that corner's mean. A session of OpenROAD with the fast corner
alone, the routed database and its extraction chose sign-off's reference register
(``u_collector.g_buffer[1].g_entry[4].data[29]``) and read the same miss to four digits:

.. code-block:: text

   fast alone: port budgets count from clk_fabric,u_fabric.stage1_data[272]$_DFF_P_/CLK, clk_join,u_collector.g_buffer[1].g_entry[4].data[29]$_DFF_P_/CLK
   eco_hold_before fast alone setup 203.6 ps, hold -1.2 ps

against +2.2 ps FF in the two-corner report (``final fast setup 207.2 ps, hold 2.2 ps``). The path
has five cells, all of the slowest flavour already: four BUFx2 hold buffers and the input buffer.

The slew miss was in the flow's final report (``report_check_types``, 327.34 ps at
``u_distributor.lane[7].reader.second_gate.icg_copy_226/ENA``); the ECO did not act on slew. The
driver is one OAI21x1 at R driving four clock gate enables.

Change (``aa7ab30``)
--------------------

Every change swaps a threshold-voltage flavour, which keeps a cell's size and pins, so the routed
wires and the extraction stay:

* ``eco`` (``flow/top/eco.tcl``, two corners as before) also swaps the driver of each pin over its
  slew limit to the first faster flavour that brings its net 5% under the limit and keeps its
  hold. It reads the violators from ``report_check_types`` (``flow/top/slew_report.tcl``) and
  stops on a line it does not understand or a count that differs from the timer's.
* ``eco_hold`` (``flow/top/eco_hold.tcl``) opens the fast corner alone
  (``flow/top/corner_alone.tcl``) and mends each endpoint below 2 ps: the capturing register to a
  faster flavour, the data path's cells to a slower one, then the capturing clock's buffers, nearest
  first, to a faster one. A swap stays only if the endpoint gains and no other endpoint below the
  margin comes in or loses slack. It stops when hold is below zero or a pin is over its slew or
  capacitance limit.
* ``eco_slow`` (``flow/top/eco_slow.tcl``) times that database at the slow corner alone and stops on
  negative setup or a slew or capacitance miss. It writes no database.
* ``make top-eco-self-test`` shows each of those checks stopping on a bad input, and is part of
  ``make signoff-self-tests``.

Stages from ``eco`` to the GDS, 12 threads, on the routed top of the flow of ``d023503``:

.. code-block:: text

   eco: _89471_ OAI21x1_ASAP7_75t_R to OAI21x1_ASAP7_75t_L, slew 327.3 ps to 264.9 ps
   eco: 1 drivers of pins over the slew limit, 1 swapped, 0 pins over it left
   eco_hold: 1 endpoints below 2.0 ps at FF alone
   eco_hold: u_distributor.lane[11].reader.second[50]$_DFF_P_ SDFHx1_ASAP7_75t_R to SDFHx1_ASAP7_75t_L, hold at u_distributor.lane[11].reader.second[50]$_DFF_P_/SI -1.15 ps to 0.25 ps
   eco_hold: clkbuf_2_3__f_u_distributor.lane[11].reader.second_clk_copy_163 BUFx12_ASAP7_75t_R to BUFx12_ASAP7_75t_SL, hold at u_distributor.lane[11].reader.second[50]$_DFF_P_/SI 0.25 ps to 4.37 ps
   eco_hold: hold 2.53 ps, no pin over the slew or capacitance limit
   eco_slow: setup 15.34 ps, no pin over the slew or capacitance limit

``eco`` took 140 s, ``eco_hold`` 90 s, ``eco_slow`` 62 s and ``final`` 153 s. Three cells changed
flavour; none was added, moved or removed.

The self-test, on the same database:

.. code-block:: text

   eco self-test: the slew report's reader on a changed line stopped as it must: slew report line not understood: u_a/ENA 320.0000 327.3430 -7.3430 (VIOLATED) extra
   eco self-test: the fast check with 100 ps of hold uncertainty stopped as it must: self_test: hold -89.23 ps, 0 pins over the slew limit, 0 over the capacitance limit
   eco self-test: the slow check with 100 ps of setup uncertainty stopped as it must: self_test: setup -54.66 ps, 0 pins over the slew limit, 0 over the capacitance limit
   eco self-test: the slow check with a 10 ps slew limit stopped as it must: self_test: setup 15.34 ps, 264220 pins over the slew limit, 0 over the capacitance limit

The two checks also stopped, in a scratch script that was not kept, on the routed database before
the ECO: at FF alone on the hold of ``scan_in[77]`` (-1.15 ps) and at SS alone on the five slew
misses.

make signoff (``0abc9d6``, clean clone, one command)
----------------------------------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a clean clone of ``0abc9d6`` whose
``build`` held the cluster and the top of this outline; every flow stage before the top's ``eco``
was up to date, and the run took 59 minutes.

.. code-block:: text

   SIGNOFF PASS join_cluster: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN merge_join (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: failed: targets-check

The cluster's sign-off is now one run with every check passed, lock included: setup +24.6 ps SS
(``g_lane[2].lane.head_a[24]`` into the lane memory's read address), hold +9.2 ps FF, 40.7 mW, IR
0.27% VDD and 0.37% VSS against 0.6%.

At the top:

* slack: setup +15.3 ps SS (``u_window.bank_sel_q[2][0]`` into ``u_window.pick_q[1][4]``), +21.3
  ps on outputs (``u_cluster_0/scan_out[9]``); hold +2.8 ps FF (``b_tdata[254]`` into
  ``u_stream_b.g_entry[0].data[254]``), both modes.
* electrical: no pin over; worst slew 309.8 ps at SS (``_68184_/B2``), worst capacitance 16.31 fF
  against 23.04.
* clocks: port skew 42.8 ps clk_join (limit 47.15) and 17.7 ps clk_fabric at SS; clock slew 38.8 ps
  TT.
* ir: 1.45% VDD and 1.40% VSS against 1.8%, at the east clusters' clock buffer
  (``clkbuf_cluster_east``, 260.4 x 123.7 um), 271.9 mW. The wider die read 1.18% (runs/top_size.rst).
* size 49,309 logic cells (at most 51,000); rtl proves all 13,833 registers, 1,094 outputs and
  2,330 macro inputs; lvs 7 of 7; mutants 90% (27 of 30) and 100% in control; coverage 100%.
* drc: open on its ``tool:`` row alone, the same 52 M4.W.3 markers on the supply pins of
  ``u_cluster_2``'s lane 2 memory, which the top's drc leaves empty; ``make nested-drc-check``
  passes (52 of 52 markers on nested kit macro shapes, 0 stray).
* levels reads the cluster's PASS; its figure ``all_levels_cells`` is 115,873, the logic cells of
  synthesis with buffers and ties aside (49,309 + 4 x 16,641), not placed cells.

The own checks:

.. code-block:: text

   reset_xcheck: PASS, no control output unknown after reset
   scan_shift: PASS, merge_join, 84 chains returned their pattern
   func    slow     setup      14.1  u_cluster_0/g_lane[2].lane.run_length[5]$_SDFFE_PP0P_/QN to scan_out[9]
   func    fast     hold        1.4  scan_in[44] to u_cluster_3/g_lane[3].lane.replay_b_row[31]$_DFFE_PP_/SI
   check_targets: cluster_utilization  PASS  54.41% (cells 3181.5 + taps 38.9 + macros 1123.6 um2 over core 7983.8 um2; cells and taps over the core outside the macros 46.9%), limit 54% +- 1
   check_targets: slvt_cluster         PASS  0.52% (114 of 22072 cells), limit 32%
   check_targets: slvt_top             PASS  5.28% (4028 of 76239 cells), limit 32%
   check_targets: slvt_whole           PASS  2.73% (4484 of 164527 cells), limit 32%
   check_targets: placed_cells         FAIL  164527 (76239 + 4 x 22072), 1.406 of 117000, limit +- 5%
   check_targets: 1 of 11 failed: placed_cells

Flat timing across both levels has no negative slack at any corner in either mode (+14.1 ps SS
setup, +1.4 ps FF hold, inside a cluster from a scan input). Flat hold is 1.4 ps, where the top's
own sign-off, on the cluster's timing views, reads 2.8 ps.

Static drop maps of this run, drawn by ``make ir-maps`` from sign-off's voltage files, red at each
level's limit:

.. image:: top_eco_corners_merge_join_ir.png

.. image:: top_eco_corners_join_cluster_ir.png

The ``final`` stage still times both corners in one run of OpenROAD, and reads +15.3 ps SS and
+5.9 ps hold at FF on this database, against +2.8 ps in sign-off; its report is therefore not a
sign-off figure, and the one-corner figures are those of ``eco_hold`` and ``eco_slow``. The top's
hold margin is thin: +2.8 ps in sign-off and +1.4 ps in flat timing.

``make top-final-corners``, added after this run, times the final database and the final
extraction one corner a session. On this run's final database it read the sign-off's figures:

.. code-block:: text

   slow alone: port budgets count from clk_fabric,u_fabric.stage1_data[273]$_DFF_P_/CLK, clk_join,u_collector.skid_data[20]$_DFF_P_/CLK
   final_slow slow alone setup 15.3 ps, hold 2.8 ps
   fast alone: port budgets count from clk_fabric,u_fabric.stage1_data[272]$_DFF_P_/CLK, clk_join,u_window.hold[7].word[108]$_DFF_P_/CLK
   final_fast fast alone setup 203.4 ps, hold 2.8 ps

Left open: placed cells (164,527 against about 117,000; 160,503 on the wider die, which had 1,013
fewer cells in each cluster) and the drc tool row, both in ``signoff/pending``.

After the run
-------------

The drc was run again alone on the same GDS with signoff 1.6d (``signoff run
signoff/merge_join.toml --only drc -j 8``, 1,368 s), and found the same markers on the same 170
windows. A second such run (``signoff run signoff/merge_join.toml --only drc``, 1,220 s) found
them again, 52 M4.W.3 markers on the same windows:

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 1368 s
           fail rule/M4.W.3: 52 of 'M4 vertical width may not be an even integer multiple of its
           minimum width' at (118.06, 223.70) in merge_join, (118.54, 226.39) in merge_join, ...

``make handoff`` (with ``make top-views``, added after this run) was run on the final databases of
this run. The top's LEF took 11 s and each of its Liberty views, one corner a session, 69 to 76 s;
the target wrote all 19 files to ``build/handoff/``, and the six Liberty files read back into
``sta`` without an error. The top's clock-to-output on ``m_tdata[0]`` in the three views, at the
smallest clock slew and load, is 638.6 ps slow, 447.9 ps typical and 339.0 ps fast, so each view holds its own
corner. The views were not timed against the netlists.

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran again as one command on a clean clone of
``8bb1070`` whose ``build`` link held this run's databases, with ``make top-final-corners`` and
``make view-optimism`` among its steps, in 79 minutes (78 min 32 s) while other jobs shared the
machine. Every stage was up to date. The verdicts were the same (cluster SIGNOFF PASS, 27 passed;
top SIGNOFF OPEN, 28 passed, drc open on its tool row with the same 52 markers, in 2,981 s), the
figures written to runs/signoff.csv were the same to the last digit, flat timing passed with the
same slacks, and targets-check failed on placed cells alone (164,527).
