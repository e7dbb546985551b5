# tugtupite-mj: partitioned merge-join engine

tugtupite-mj is the merge-join engine of a database accelerator, in ASAP7 at 1.06 GHz. It takes
two key-sorted relations on 256-bit AXI4-Stream ports, cuts their merge path into tiles of 1,024
steps and sixteen sub-slices, joins the sub-slices in sixteen lanes (four hardened join clusters
around a spine), finds the pairs that cross sub-slice edges in a boundary fix-up, and returns the
joined records on a 512-bit stream. It also carries the memory-side block's 512-bit fabric bus
through two flop stages. The specification is in [doc/spec.rst](doc/spec.rst), the ports in
[doc/interface.rst](doc/interface.rst).

![Routed join cluster, M2 to M7](doc/images/join_cluster.png)

*The routed join cluster (159.84 x 51.84 um, four lane register files along the bottom edge,
all signal pins on the spine-facing top edge), drawn from its GDS by `scripts/layout_picture.py`.*

**Status: both levels give SIGNOFF PASS at `efaae7a`.** The RTL, the testbench and the reference
model are complete and pass. The top was built from an empty build folder by the flow of
`86d9173`, with the RTL of `df5b7e1` (the ports' handshakes fall one edge earlier in a join
reset, so that no transfer takes place at the fourth edge) and the constraints of `580a511` (the
top derates the setup check of its window banks and carry memory by 10%, as the cluster does its
lane memories), and every top cell padded by one site in placement (`54b09c9`). Its detailed
route ended with no violation in one run of 2 h 21 min (runs/top_padding.rst). `make
top-signoff THREADS=8 SIGNOFF_FLAGS=--record` on it gave **SIGNOFF PASS** (29 checks: setup
+10.6 ps SS, hold +3.6 ps FF, IR 1.06% at 273.1 mW, drc, lvs, gatesim, equiv and rtl among them),
and `make cluster-signoff THREADS=4 SIGNOFF_FLAGS=--record` on the cluster, built again by the
same commits, **SIGNOFF PASS** (27 checks), each on the bench of `efaae7a`, which repeats the
full-rate join resets until four catch all three ports busy at the third edge (the top's gate
simulation of the synthesized netlist had failed `join_reset` with 0 of 8 such resets). The
bench has since gained one job, at `a3390bc`: a one-tile job under a limit of 1 whose only
overflow is at boundary 15, with five A records and no B record (doc/verification.rst, Results
on the RTL). `make bench-check` passes with it at `a3390bc` (bench, coverage and mutants on the
RTL; runs/bench_limit_overflow.rst); the two sign-offs' gate simulations of the netlists have
not run it. Those
two and the own checks were run as separate commands, not as one `make signoff`, and the two
levels' sign-offs not at the same time as each other (runs/top_padding.rst): flat timing passed
(+8.6 ps SS, +3.6 ps FF), as did the scan shift of both netlists, the reset check and the
nested-macro drc check; `make targets-check` fails on its two pending rows, placed cells and die
shape. Open, each in `signoff/pending` with its figure and cause: placed cells (166,423 against
about 117,000), the die shape (1.34:1 against about 3:2), the lane count that the sizing rule
points to, and the drc `tool:` row (the command does not draw the lane memories nested in the
clusters; the windows that it drew this time held no M4.W.3 marker, so nothing failed under the
row). The top is signed off on the cluster's Liberty views, which read up to 57.2 ps more setup
slack into the clusters than flat timing (the top's repair allows 32 ps) and up to 13.2 ps more
hold slack at FF; flat timing judges those paths and passes (`make view-optimism`,
runs/top_padding.rst).

**RTL freeze** is declared at commit `9430690`, with the die then at 336.582 x 224.4 um (248.4 um
high since the taller corridors, a floorplan change) and the cluster outline at 162.0 x 51.84 um
(159.84 x 51.84 um since the utilization target, again a floorplan change, with the die 332.262 um
wide; doc/spec.rst, RTL freeze). From here an RTL change needs a
reason from a report, a review finding or a failing test. One such change followed, at `9e19939`,
for the size check of `make signoff` at `dd16e8c` (60,221 logic cells against 51,000): clock gates
on register groups that load on one event, AND-OR reads of one-hot selects and an inverted second
fabric stage, with every port and cycle kept (runs/top_synth.rst, Size). A second followed at
`df5b7e1`, for the bench's join reset check of `9e2af90`, which failed on the RTL: the ports'
handshakes fall one edge earlier in a join reset (runs/top_join_reset_ports.rst).

## Targets and results

Figures name the run that made them: **bench** is `make bench-check` at `a3390bc` (the bench,
coverage and mutants checks of top sign-off, on the RTL), on the RTL of `df5b7e1` and the bench of
`a3390bc`, both as at the head of main;
**cluster sign-off** is `make cluster-signoff THREADS=4 SIGNOFF_FLAGS=--record` (SIGNOFF PASS) at
`efaae7a` on the cluster built from an empty build folder by the flow of `86d9173` (the cluster's
flow is that of `580a511`); **top sign-off** is `make top-signoff THREADS=8 SIGNOFF_FLAGS=--record`
(SIGNOFF PASS) at `efaae7a` on the top's final database and GDS built from an empty build folder
by the flow of `86d9173`, and **top size** its size check; **targets**, **scan shift** and **flat
timing** are `make targets-check`, `make scan-shift` and `make flat-timing` on the same final
databases and netlists (run at `86d9173`, before the bench change, which they do not read;
runs/top_padding.rst); the other figures come from the records in `runs/`.

| Target | Required | Measured | Run | Status |
|---|---|---|---|---|
| Throughput, unique keys | <= 224 cycles per 1,024 steps | 215.1 | bench | met |
| Function, coverage | bench passes; 90% lines and branches | 11 of 11 runs pass; 100% lines (1,339), 100% branches (554) | bench | met |
| Join reset at the ports | no transfer from the fourth edge after `rst_join_n` falls | a_tready, b_tready and m_tvalid low at every edge from the fourth after the assertion to the fourth after the release, in every join reset of the bench, on the RTL and in gate simulation of the synthesized and final netlists; full-rate resets repeated until 4 catch all three ports busy at the third edge (4 of 18 on the RTL); the check fails on the RTL before `df5b7e1` | bench, top sign-off | met |
| Mutants | 85% of 30, 70% of 20 in control | top 90% (27 of 30), 100% (20 of 20); cluster 100% (30 of 30), 95% (19 of 20) | bench, cluster sign-off | met; 4 survivors argued in doc/verification.rst |
| Join clock, cluster | 0.943 ns at SS, hold at FF | setup +24.6 ps SS (`g_lane[2].lane.head_a[24]` into the lane memory's read address), hold +9.2 ps FF, both modes | cluster sign-off | met |
| Join clock, top | 0.943 ns at SS, hold at FF | setup +10.6 ps SS (`m_tready` into the enable of `u_collector.skid_gate.icg_copy_144`), hold +3.6 ps FF (`scan_in[83]` into `u_fabric.stage1_data[100]`), both modes | top sign-off | met |
| SRAM setup derate, top | 10% on the typical-only views, setup included | 55 ps setup check at the 1,177 data inputs of the 9 top macros (`580a511`); worst +35.2 ps SS at `u_window.side[1].bank[1]` `wd_in[58]` on the final database, slow corner alone (`eco_slow`, runs/top_padding.rst); sign-off's slack check passes with the same SDC | top sign-off | met |
| Clock skew at the ports, top | 47.2 ps clk_join, 50 ps clk_fabric | worst port skew 45.4 ps; clocks passes 16 of 16 | top sign-off | met |
| Flat timing across both levels | no negative slack | setup +8.6 ps SS (`u_window.hold[7].word[43]` into `u_cluster_3`'s `dist_data_q[235]`), hold +3.6 ps FF (`scan_in[83]` into `u_fabric.stage1_data[100]`), no negative slack at any corner in either mode | flat timing | met |
| Uncertainty, OCV, port budgets | 30/8 ps, 5%, 380/470/450/500 ps | in both levels' SDC; sdc, constrained, exceptions pass at both levels | cluster sign-off, top sign-off | met |
| Cluster utilization | 54% | 54.41% routed (52.75% on the first outline, 162.0 um) | targets | met |
| Channel between clusters | <= 12 um | 12.000 um, both rows | targets | met |
| SLVT share | <= 32% of cells | cluster 0.52%, top 5.35%, whole 2.79% | targets | met |
| Scan chains | <= 400 flops, every chain flushes | cluster 12 of 341-342; top 84 of 341-381 (48 through the clusters); every chain returned its pattern on both final netlists | targets, scan shift | met |
| Static IR drop | cluster 0.6%, top 1.8% at virus power | cluster 0.37% VSS, 0.27% VDD; top 1.06% VDD, 1.05% VSS at 273.1 mW | cluster sign-off, top sign-off | met |
| Placed cells | about 117,000 | 78,135 + 4 x 22,072 = 166,423; 118,581 logic cells, registers, inverters, ties and synthesis buffers, and 47,842 buffers, tree cells and hold buffers that the flow adds (`make cell-census`); the chains stitched again after the tree gave 158,273 at the global route in a trial of an earlier layout, not taken to the route (runs/top_scan_restitch.rst) | targets | open |
| Top size | 51,000 logic cells in synthesis | 50,009 (60,221 before the RTL change of `9e19939`, runs/top_synth.rst) | top size | met |
| Die shape | rectangle of about 3:2 | 332.262 x 248.4 um, 1.338:1, 10.8% from 3:2 (`die_shape`, limit 5%) | targets | open (signoff/pending) |
| SRAM macros | 25 | 8 + 1 at the top, 4 x 4 in the clusters | targets | met |
| DRC, LVS | clean | cluster 0 markers, LVS clean; top: router 0 violations, drc passes on the 170 windows drawn (no M4.W.3 marker in them; the `tool:` row for the lane memories nested in the clusters, which the command leaves empty, stays), LVS passes (7 of 7); `make nested-drc-check` passes (0 markers) | cluster sign-off, top sign-off | met |
| Netlist against the RTL, top | equal by proof or over random cycles | rtl passes (6 of 6), equiv passes (6 of 6) | top sign-off | met |
| Slew, top | 320 ps data, 60 ps clock | electrical passes (13 of 13, no pin over its limit); clock slew 33.8 ps | top sign-off | met |

![Routed top, M2 to M7](runs/top_padding_route.png)

*The routed top (332.262 x 248.4 um) drawn from its final GDS (flow of `86d9173`) by
`scripts/layout_picture.py`: the four clusters north and south, the spine between them with M6
(violet) and M7 (grey) over it (runs/top_padding.rst).*

## Building and testing

The project needs the machine's `signoff` command (the sign-off tool), OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, OpenROAD, Yosys, Verilator, KLayout and Python 3 with
pytest.

The landing checks, which CI runs, are:

    make ci

They run the reference model's tests, `signoff run signoff/merge_join.toml --only
lock,design,bench,coverage,mutants`, the cluster's flow through global placement with its checks
(unconstrained endpoints, unmatched constraints, macro legality, supply connections, the floorplan
and scan targets in `scripts/check_floorplan.py`, and `signoff run --early`), and `signoff run
--early` on the top's synthesized netlist.

`make help` and `make top-help` list the flow targets of the cluster and the top. Each stage writes its database under `build/`
and is redone when the content of its inputs or its command changes. The thread count is part of
the command: the cluster's stages run with `CLUSTER_THREADS` (12) and the top's with `TOP_THREADS`
(12), the counts that the records were built with, and a stage run with another count is redone
with its whole chain. `THREADS` (4) sets the synthesis cores and the `signoff run -j` of
`make signoff`, and `make signoff SIGNOFF_FLAGS=--record` keeps the runs' figures.

The project's own checks beside sign-off are run by

    make signoff

which signs off the cluster and the top with `signoff run`, then holds the top's drc markers to
the lane memories nested in the clusters (`make nested-drc-check`, which stands in for the
command's top-level drc there), runs the four-state reset check (`make reset-xcheck`), the scan
shift simulation of both final netlists (`make scan-shift`), flat timing across the hierarchy in
`sta` (`make flat-timing`), a report of the cluster views' optimism against flat timing, pin by
pin (`make view-optimism`), a report of each level's Liberty views against its netlists in a
harness (`make view-harness`), a count of each level's placed cells by the stage that added them
(`make cell-census`; these three reports fail only when they cannot measure), and the targets
that the command does not measure (`make targets-check`), and lists the steps that failed. `make signoff-self-tests` shows each own check
failing on its bad inputs; with the three reports' self-tests added, it passed on the final
databases of `0abc9d6` in 6.5 minutes at `2a75deb`. At `83c3623`, `make signoff` ran every step on a clean clone and ended
with the top's sign-off, flat timing and the targets check failing (runs/top_make_signoff.rst).
At `62e26ea` its steps were run on a clean clone as separate targets, the cluster's first and the
top's sign-off beside the own checks (runs/top_grid_signoff.rst); the top's sign-off, flat timing
and the targets check failed on the misses then listed in `signoff/pending`. At `cb62e08`
`make signoff` ran as one command on a clean clone in 52 minutes and ended with flat timing and
the targets check failed, the top SIGNOFF OPEN (runs/top_eco.rst). At `627e36d` it ran the same
way in 61 minutes, with the same two steps failed and the top open on size alone, at
`dd16e8c` in 48 minutes with targets-check alone failed (runs/top_grt_rc.rst), and at `1e14cbc`,
after the RTL change for size, in 51 minutes with targets-check alone failed and the top open on
its drc tool row alone (runs/top_size.rst). At `0abc9d6`, on the 159.84 um cluster outline and
with the ECO stages below, it ran in 59 minutes with the same result (runs/top_eco_corners.rst).
`make view-optimism` and `make top-final-corners` were added after that run, and `make signoff`
ran them at `8bb1070` on the same databases in 79 minutes with the same result; `make
view-harness` and `make cell-census`, added after that, were run alone on them
(runs/top_view_optimism.rst, runs/cell_census.rst). At `efaae7a` its steps ran as separate commands on the databases
built by the flow of `86d9173`: both levels' sign-offs gave SIGNOFF PASS and targets-check alone
failed, on its two pending rows (runs/top_padding.rst); `make signoff` as one command was not run
on them.

The top's detailed route (`make top-route`) is one run of the router from the fill stage's
database, to no violation or 20 passes. The two-part route that saved the router's first two passes
and went on from that database in single router steps (flow/top/route_start.tcl,
flow/common/route_resume.tcl) is not in the build; it runs at `e21863f` (runs/top_route_parts.rst).

The top's final database comes from three ECO stages by default, which only swap threshold-voltage
flavours on the routed database, so every wire stays: `eco` swaps the registers that start paths
below its setup margin, then the cells of the paths still below it, then the drivers of pins over
their slew limit; `eco_hold` opens the fast corner alone, as sign-off times it (the port budgets'
reference register is then sign-off's), and mends hold below 2 ps by the capturing register, the
data path's cells or the capturing clock's buffers; `eco_slow` times the result at the slow corner
alone and stops on negative setup or a pin over its slew or capacitance limit. `make
top-eco-self-test` shows those checks stopping on bad inputs. The `final` stage's report still
times both corners in one run, so its figures are not sign-off's (hold -1.2 ps FF there on the
final database of `86d9173`, +3.6 ps in sign-off). `make top-final-corners`, which `make top-signoff` runs first,
times the final database and its extraction one corner a session, as sign-off does, into
`reports/final_slow.timing.txt` and `reports/final_fast.timing.txt`; on that final database it
reads setup +10.6 ps SS and hold +3.6 ps FF, as sign-off does. `make top-final TOP_FINAL_FROM=eco`
takes the first ECO stage alone, `TOP_FINAL_FROM=route` the routed database as it is. An earlier
ECO that added cells and routed again stopped on DRT-1231 and then ended with 4,363 violations
(runs/top_eco.rst). `make top-pin-check` checks the placed top's pins against the straps and each
other before the route.

`make handoff` collects the hand-off views of both levels in `build/handoff/`: GDS, LEF abstract,
Liberty at the slow, typical and fast corners, netlist, SPEF and the SDC of both modes, with a
checksum list (doc/integration.rst, Hand-off views). The top's LEF and Liberty views come from
`make top-views`, one OpenROAD session a corner on the final database, as the cluster's do. It
ran on the final databases of `0abc9d6` and wrote all 19 files (runs/top_eco_corners.rst,
After the run); it was not run on those of `86d9173`, whose LEF and Liberty views `make
top-views` wrote; the views are not read back by sign-off, which times the netlists and its own
extraction. `make view-harness` times each level's views against its netlists: on the views of `0abc9d6` the top's
overstate slack at its ports by up to 58.5 ps of setup and 94.2 ps of hold at SS (59.0 ps of
hold at FF), and doc/integration.rst gives the margin to keep by port group
(runs/top_view_optimism.rst). It ran on the views of `86d9173` too (RESULT DONE, report in
`build/view_harness`); those figures are not yet read into a record.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `mj_pkg.sv` holds the sizes |
| `sim/macros/` | the project's simulation models of the three SRAM macros |
| `tb/` | the self-checking top-level testbench and the unit benches |
| `model/` | the Python reference model and the generator of `tests/cases/cases.hex` |
| `flow/` | synthesis settings, the Tcl stages of both levels, and the constraints by mode |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/`, `mk/` | the project's own checks and their make targets, sign-off and the hand-off target |
| `doc/` | specification, interface, units, verification, integration, design review |
| `runs/` | the table of runs and a record of each run that decided something |
