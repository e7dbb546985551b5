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

**Status: not signed off.** The RTL, the testbench and the reference model are complete and pass.
The head of main holds two changes that the top's layout has not yet been built and signed off
with: at `df5b7e1` the ports' handshakes fall one edge earlier in a join reset, so that no
transfer takes place at the fourth edge (the bench's join reset check, which reads each rising
edge from `9e2af90`, failed on the earlier RTL), and at `580a511` the top derates the setup check
of its window banks and carry memory by 10%, as the cluster does its lane memories. On this
head the cluster was built again from the committed files and gives **SIGNOFF PASS** (27 checks)
with every figure of `runs/signoff.csv` the same; the top was built to the global route, where,
after `40cc96a` repairs setup once more behind the hold buffers, it reads +23.6 ps SS (+25.7 ps
at the memory inputs) and +9.5 ps FF with no overflow, and its detailed route is not finished.
On this machine, where the cluster routes 2.2 times slower than on the machine of the top's last
record, a route in one run did not fit one working period (runs/top_join_reset_ports.rst), so
from `4a92f2e` the route is two saved stages: `route_start` ran the router's first two passes in
3 h 11 min and left 10,559 violations, and the `route` stage, which goes on from that database in
single router steps, was stopped after 4 h 32 min at `e21863f` with 15,445 violations after its
first repair pass, so the top is not routed; 78% of the violations that `route_start` left lie in
the spine's logic between its inner banks (runs/top_route_parts.rst). **Every figure of the top in
the table below comes from the layout of `0abc9d6`, built before those two changes**, unless
the row says otherwise. On that layout `make signoff` ran as one command on a clean clone of
`0abc9d6` in 59 minutes (runs/top_eco_corners.rst): the cluster gave SIGNOFF PASS and the top
**SIGNOFF OPEN** with 28 checks passed and only drc open, on its `tool:` row (52 M4.W.3 markers
on the pins of a lane memory nested in a cluster, which the top's drc leaves empty; signoff is
still 1.6d, and `make nested-drc-check` stands in and passes). Size, setup (+15.3 ps SS, on a 50
ps memory setup check), hold (+2.8 ps FF), slew, clocks, IR (1.45%), lvs, rtl and equiv passed
at the top, and flat timing across both levels passed (+14.1 ps SS, +1.4 ps FF); `make signoff`
ran again on a clean clone of `8bb1070` on the same databases in 79 minutes with the same
verdicts. The top is signed off on the cluster's Liberty views, which read up to 13.4 ps more
hold slack into the clusters at FF than flat timing, and 7.6 ps more setup slack out of them;
the top's repair stages allow only for setup into the clusters (32 ps, enough for the 31.9 ps
measured), so flat timing is what judges those paths, and the +1.4 ps FF is one of them (`make
view-optimism` on the databases of `0abc9d6`, runs/top_view_optimism.rst). Open, each in
`signoff/pending` with its figure and cause: the drc tool row, placed cells (164,527 against
about 117,000), the die shape (1.34:1 against about 3:2) and the lane count that the sizing rule
points to; open beside them, the top's layout and sign-off at the head of main.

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

Figures name the run that made them: **bench** is `make bench-check` (`signoff run
signoff/merge_join.toml --only lock,design,bench,coverage,mutants`) on the RTL of `df5b7e1` and
the bench of `9e2af90`, both as at the head of main; **cluster sign-off** is `make cluster-signoff
SIGNOFF_FLAGS=--record` (SIGNOFF PASS) on the cluster built from an empty build folder by the
flow of `580a511`, the cluster's flow at the head of main (runs/top_join_reset_ports.rst); **top
GR** is the top's global route stage of `40cc96a`, and **top size** `signoff run --only size` on
that top's synthesized netlist; **top sign-off** is the whole `signoff run
signoff/merge_join.toml -j 8 --record` (SIGNOFF OPEN) of one `make signoff` on a clean clone of
`0abc9d6` (runs/top_eco_corners.rst), on the top's final database and GDS built by the flow of
`0abc9d6`, with the RTL and constraints of then; **targets**, **scan shift** and **flat timing**
are `make targets-check`, `make scan-shift` and `make flat-timing` of the same `make signoff`, on
the same final databases and netlists, except the die shape, measured by
`scripts/check_targets.py` on the top of **top GR**; the other figures come from the records in
`runs/`.

| Target | Required | Measured | Run | Status |
|---|---|---|---|---|
| Throughput, unique keys | <= 224 cycles per 1,024 steps | 215.1 | bench | met |
| Function, coverage | bench passes; 90% lines and branches | 11 of 11 runs pass; 100% lines (1,339), 100% branches (554) | bench | met |
| Join reset at the ports | no transfer from the fourth edge after `rst_join_n` falls | a_tready, b_tready and m_tvalid low at every edge from the fourth after the assertion to the fourth after the release, in every join reset of the bench (the check failed on the RTL before `df5b7e1`: join_reset 8 errors, both_resets 3) | bench | met in the RTL; the top's layout at the head is open |
| Mutants | 85% of 30, 70% of 20 in control | top 90% (27 of 30), 100% (20 of 20); cluster 100% (30 of 30), 95% (19 of 20) | bench, cluster sign-off | met; 4 survivors argued in doc/verification.rst |
| Join clock, cluster | 0.943 ns at SS, hold at FF | setup +24.6 ps SS (`g_lane[2].lane.head_a[24]` into the lane memory's read address), hold +9.2 ps FF, both modes | cluster sign-off | met |
| Join clock, top | 0.943 ns at SS, hold at FF | setup +15.3 ps SS (`u_window.bank_sel_q[2][0]` into `u_window.pick_q[1][4]`; +21.3 ps on outputs), hold +2.8 ps FF (`b_tdata[254]` into `u_stream_b`), both modes, with a 50 ps setup check at the window banks and carry memory; at the head, with the 10% check derate, +23.6 ps SS and +9.5 ps FF at the global route, not routed | top sign-off (`0abc9d6`); top GR | met at `0abc9d6`; open at the head |
| SRAM setup derate, top | 10% on the typical-only views, setup included | 55 ps setup check at the 1,177 data inputs of the 9 top macros; worst +25.7 ps SS at `u_window.side[1].bank[2]` `wd_in[58]` at the global route (runs/top_join_reset_ports.rst) | top GR | open until the top is routed and signed off |
| Clock skew at the ports, top | 47.2 ps clk_join, 50 ps clk_fabric | 42.8 ps and 17.7 ps at SS, no register over at any corner | top sign-off | met |
| Flat timing across both levels | no negative slack | setup +14.1 ps SS (`u_cluster_0`'s `run_length[5]` to `scan_out[9]`), hold +1.4 ps FF (`scan_in[44]` into `u_cluster_3`), no negative slack at any corner in either mode | flat timing | met |
| Uncertainty, OCV, port budgets | 30/8 ps, 5%, 380/470/450/500 ps | in both levels' SDC; sdc, constrained, exceptions pass at both levels | cluster sign-off, top sign-off | met |
| Cluster utilization | 54% | 54.41% routed (52.75% on the first outline, 162.0 um) | targets | met |
| Channel between clusters | <= 12 um | 12.000 um, both rows | targets | met |
| SLVT share | <= 32% of cells | cluster 0.52%, top 5.28%, whole 2.73% | targets | met |
| Scan chains | <= 400 flops, every chain flushes | cluster 12 of 341-342; top 84 of 341-381 (48 through the clusters); every chain returned its pattern on both final netlists | targets, scan shift | met |
| Static IR drop | cluster 0.6%, top 1.8% at virus power | cluster 0.37% VSS, 0.27% VDD; top 1.45% VDD, 1.40% VSS at 271.9 mW | cluster sign-off, top sign-off | met |
| Placed cells | about 117,000 | 76,239 + 4 x 22,072 = 164,527 (160,503 on the 162.0 um outline at `1e14cbc`, 169,706 before the RTL change for size); 117,860 logic cells, registers, inverters and ties, and 46,667 buffers, tree cells and hold buffers that the flow adds (`make cell-census`, runs/cell_census.rst); the chains stitched again after the tree gave 158,273 at the global route, a trial of both levels not taken to the route (runs/top_scan_restitch.rst) | targets | open |
| Top size | 51,000 logic cells in synthesis | 50,009 (49,309 at `0abc9d6`; 60,221 before the RTL change of `9e19939`, runs/top_synth.rst) | top size | met |
| Die shape | rectangle of about 3:2 | 332.262 x 248.4 um, 1.338:1, 10.8% from 3:2 (`die_shape`, limit 5%; runs/top_join_reset_ports.rst) | top GR | open (signoff/pending) |
| SRAM macros | 25 | 8 + 1 at the top, 4 x 4 in the clusters | targets | met |
| DRC, LVS | clean | cluster 0 markers, LVS clean; top: router 0 violations, LVS passes (7 of 7), drc holds 52 M4.W.3 markers, all on a lane memory nested in `u_cluster_2`, which the top-level drc leaves empty (tool row; `make nested-drc-check` stands in and passes, 52 of 52 on the nested macro's pins) | cluster sign-off, top sign-off | met at the cluster; top open (tool row) |
| Netlist against the RTL, top | equal by proof or over random cycles | rtl passes: outputs, macro inputs and all 13,833 registers proved; equiv passes | top sign-off | met |
| Slew, top | 320 ps data, 60 ps clock | 309.8 ps at SS (worst), no pin over; clock 38.8 ps TT | top sign-off | met |

![Routed top, M2 to M7](runs/join_cluster_outline_top.png)

*The routed top (332.262 x 248.4 um) drawn from its GDS by `scripts/layout_picture.py`: the four
clusters north and south, the spine between them with M6 (violet) and M7 (grey) over it. The
picture was drawn from the GDS before the ECO stages; drawn again from the signed-off GDS of
`0abc9d6` it is the same file byte for byte, since the ECO changes only three cells' flavours
(runs/top_eco_corners.rst).*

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
(runs/top_view_optimism.rst, runs/cell_census.rst).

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
times both corners in one run, so its figures are not sign-off's (hold +5.9 ps FF there at
`0abc9d6`, +2.8 ps in sign-off). `make top-final-corners`, which `make top-signoff` runs first,
times the final database and its extraction one corner a session, as sign-off does, into
`reports/final_slow.timing.txt` and `reports/final_fast.timing.txt`; on the final database of
`0abc9d6` it reads setup +15.3 ps SS and hold +2.8 ps FF (`a_tdata[163]` into `u_stream_a`), as
sign-off does. `make top-final TOP_FINAL_FROM=eco`
takes the first ECO stage alone, `TOP_FINAL_FROM=route` the routed database as it is. An earlier
ECO that added cells and routed again stopped on DRT-1231 and then ended with 4,363 violations
(runs/top_eco.rst). `make top-pin-check` checks the placed top's pins against the straps and each
other before the route.

`make handoff` collects the hand-off views of both levels in `build/handoff/`: GDS, LEF abstract,
Liberty at the slow, typical and fast corners, netlist, SPEF and the SDC of both modes, with a
checksum list (doc/integration.rst, Hand-off views). The top's LEF and Liberty views come from
`make top-views`, one OpenROAD session a corner on the final database, as the cluster's do. It
ran on the final databases of the run above and wrote all 19 files (runs/top_eco_corners.rst,
After the run); the views are not read back by sign-off, which times the netlists and its own
extraction. `make view-harness` times each level's views against its netlists: the top's
overstate slack at its ports by up to 58.5 ps of setup and 94.2 ps of hold at SS (59.0 ps of
hold at FF), and doc/integration.rst gives the margin to keep by port group
(runs/top_view_optimism.rst).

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
