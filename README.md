# tugtupite-mj: partitioned merge-join engine

tugtupite-mj is the merge-join engine of a database accelerator, in ASAP7 at 1.06 GHz. It takes
two key-sorted relations on 256-bit AXI4-Stream ports, cuts their merge path into tiles of 1,024
steps and sixteen sub-slices, joins the sub-slices in sixteen lanes (four hardened join clusters
around a spine), finds the pairs that cross sub-slice edges in a boundary fix-up, and returns the
joined records on a 512-bit stream. It also carries the memory-side block's 512-bit fabric bus
through two flop stages. The specification is in [doc/spec.rst](doc/spec.rst), the ports in
[doc/interface.rst](doc/interface.rst).

![Routed join cluster, M2 to M7](doc/images/join_cluster.png)

*The routed join cluster (162.0 x 51.84 um, four lane register files along the bottom edge,
all signal pins on the spine-facing top edge), drawn from its GDS by `scripts/layout_picture.py`.*

**Status: not signed off.** The RTL, the testbench and the reference model are complete and pass.
The join cluster is routed and streamed to GDS, and `signoff run signoff/join_cluster.toml` gives
**SIGNOFF PASS** on it (28 checks passed, run at commit `dc9a2a3` on the layout built by the flow
of `fe901ea`). The top is detail-routed with no router violation (flow of `4f6435d`;
runs/top_detail_route.rst), streamed to GDS, and has had one whole `signoff run` (run
`top_signoff_full`, runs/top_whole_signoff.rst) on its final database built without the ECO
stage (flow of `8c6ea69`): 21 checks pass, among them bench, coverage, mutants, gatesim, equiv,
lvs, routing, placement, grid, macros and power; size, slack, clocks, electrical, ir, rtl and drc
are open, each in `signoff/pending` with its figure and cause. The drc markers lie on a lane
memory nested in a cluster, which the command's top-level drc leaves empty; that row is a `tool:`
row with `make nested-drc-check` standing in. The ECO stage's route stopped with DRT-1231, so no
final database has its repairs.

The flow has since changed for three of the misses (rtl: register arrays mapped to flops before
synthesis's memory passes; electrical: tie-fanout repair at the end of placement; clocks: the
top's tree stage), and the top has been run again with them up to global route only (runs/top_whole_signoff.rst,
last section). Every top figure in the table below is from the routed top of the flow of
`8c6ea69` unless the row says otherwise.

**RTL freeze** is declared at commit `9430690`, with the die then at 336.582 x 224.4 um (248.4 um
high since the taller corridors, a floorplan change) and the cluster outline at 162.0 x 51.84 um
(doc/spec.rst, RTL freeze). From here an RTL change needs a
reason from a report, a review finding or a failing test.

## Targets and results

Figures name the run that made them: **bench** is `signoff run signoff/merge_join.toml --only
lock,design,bench,coverage,mutants` (top) and the mutants of the cluster's own run, on the bench
of commit `2072839`; **cluster sign-off** is the whole `signoff run signoff/join_cluster.toml`
(SIGNOFF PASS) on the routed cluster built by the flow of commit `fe901ea` (cluster RTL unchanged
since `7e10252`); **top sign-off** is the whole `signoff run signoff/merge_join.toml -j 8
--record` (run `top_signoff_full`, runs/top_whole_signoff.rst) on the top's final database and GDS
built by the flow of commit `8c6ea69` without the ECO stage (route of the flow of `4f6435d`);
**top GRT** is the top's global-route stage of the flow of the commit that adds the tree-stage
changes (runs/top_whole_signoff.rst, last section), with skew measured on placement parasitics;
**targets**, **scan shift** and **flat
timing** are `make targets-check`, `make scan-shift` and `make flat-timing` on the same final
database and netlist; the other figures come from the records in `runs/`.

| Target | Required | Measured | Run | Status |
|---|---|---|---|---|
| Throughput, unique keys | <= 224 cycles per 1,024 steps | 215.1 | bench | met |
| Function, coverage | bench passes; 90% lines and branches | 11 of 11 runs pass; 100% lines, 100% branches | bench | met |
| Mutants | 85% of 30, 70% of 20 in control | top 93% (28 of 30), 100% (20 of 20); cluster 100% (30 of 30), 95% (19 of 20) | bench | met; 3 survivors argued in doc/verification.rst |
| Join clock, cluster | 0.943 ns at SS, hold at FF | setup +28.7 ps SS, hold +7.7 ps FF, both modes | cluster sign-off | met |
| Join clock, top | 0.943 ns at SS, hold at FF | routed extraction, without the ECO: setup -41.1 ps SS (64 endpoints), -42.3 ps on fab_out_data outputs; hold -9.9 ps FF (26 endpoints), +9.0 ps SS; the ECO's route stopped with DRT-1231 | top sign-off | open |
| Clock skew at the ports, top | 47.2 ps clk_join, 50 ps clk_fabric | 103.8 ps and 101.0 ps at SS; with the changed tree stage, 32.0 and 23.9 ps at global route (placement parasitics, not yet routed) | top sign-off; top GRT | open |
| Flat timing across both levels | no negative slack | setup -63.3 ps SS into the clusters' distribution inputs, -14.4 ps into their scan inputs; hold -0.0 ps FF | flat timing | open |
| Uncertainty, OCV, port budgets | 30/8 ps, 5%, 380/470/450/500 ps | in both levels' SDC; sdc, constrained, exceptions pass at both levels | cluster sign-off, top sign-off | met |
| Cluster utilization | 54% | 52.75% routed | targets | open (1.25 points low) |
| Channel between clusters | <= 12 um | 12.000 um, both rows | targets | met |
| SLVT share | <= 32% of cells | cluster 0.47%, top 3.62%, whole 2.05% | targets | met |
| Scan chains | <= 400 flops, every chain flushes | cluster 12 of 341-342; top 84 of 341-379 (48 through the clusters); every chain returned its pattern on both final netlists | targets, scan shift | met |
| Static IR drop | cluster 0.6%, top 1.8% at virus power | cluster 0.38%; top 6.36% VDD, 5.72% VSS at 279 mW, worst inside the clusters, most of it along the clusters' single-strip M6 supply pins from the top's vias | cluster sign-off, top sign-off | met at the cluster; top open |
| Placed cells | about 117,000 | 84,333 + 4 x 21,059 = 168,569 | targets | open |
| Top size | 51,000 logic cells in synthesis | 59,852 | runs/top_synth.rst | open |
| SRAM macros | 25 | 8 + 1 at the top, 4 x 4 in the clusters | targets | met |
| DRC, LVS | clean | cluster 0 markers, LVS clean; top: router 0 violations, LVS passes (7 of 7), drc on 170 of 850 windows: 52 markers of M4.W.3, all on the supply pins of a lane memory nested in a cluster, which the top-level drc leaves empty (tool row; `make nested-drc-check` passes) | cluster sign-off, top sign-off | met at the cluster; top open |
| Netlist against the RTL, top | equal by proof or over random cycles | final equals synthesized (equiv passes); rtl: 1,272 of 13,446 registers differ, 458 RTL and 378 netlist registers without a partner, from synthesis's repacking of register arrays; the flow now maps them to flops first (rtl check on a scratch database of that netlist: 13,894 of 13,896 registers proved) | top sign-off | open |
| Slew, top | 320 ps data, 60 ps clock | 550 ps at 102 pins of one tie net; clock 73.7 ps TT at 9 fabric flops; the flow now splits the tie net at placement (111 ties) | top sign-off | open |

![Routed top, M2 to M7](runs/top_final.png)

*The routed top (336.582 x 248.4 um) drawn from its GDS by `scripts/layout_picture.py`: the four
clusters north and south, the spine between them with M6 (violet) and M7 (grey) over it; final
database of the flow of commit `8c6ea69`, built without the ECO stage.*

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

`make help` lists the flow targets of both levels. Each stage writes its database under `build/`
and is redone when the content of its inputs or its command changes. The thread count is part of
the command: the cluster's stages run with `CLUSTER_THREADS` (4) and the top's with `TOP_THREADS`
(8), the counts that the records were built with, and a stage run with another count is redone
with its whole chain. `THREADS` (4) sets the synthesis cores and the `signoff run -j` of
`make signoff`, and `make signoff SIGNOFF_FLAGS=--record` keeps the runs' figures.

The project's own checks beside sign-off are run by

    make signoff

which signs off the cluster and the top with `signoff run`, then holds the top's drc markers to
the lane memories nested in the clusters (`make nested-drc-check`, which stands in for the
command's top-level drc there), runs the four-state reset check (`make reset-xcheck`), the scan
shift simulation of both final netlists (`make scan-shift`), flat timing across the hierarchy in
`sta` (`make flat-timing`) and the targets that the command does not measure (`make
targets-check`), and lists the steps that failed. `make signoff-self-tests` shows each own check
failing on its bad inputs. Today `make signoff` ends with the top's sign-off and its own checks
failing on the misses listed in `signoff/pending`. The top's final database comes from the routed
database by default; `make top-final TOP_FINAL_FROM=eco` builds it from the ECO stage, whose
detailed route stopped with DRT-1231. `make top-pin-check` checks the placed top's pins against
the straps and each other before the route.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `mj_pkg.sv` holds the sizes |
| `sim/macros/` | the project's simulation models of the three SRAM macros |
| `tb/` | the self-checking top-level testbench and the unit benches |
| `model/` | the Python reference model and the generator of `tests/cases/cases.hex` |
| `flow/` | synthesis settings, the Tcl stages of both levels, and the constraints by mode |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/`, `mk/` | the project's own checks and their make targets |
| `doc/` | specification, interface, units, verification, integration, design review |
| `runs/` | the table of runs and a record of each run that decided something |
