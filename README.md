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
of `fe901ea`). The top's first detailed routes did not converge: the east-west wires of each side
crossed the inner bank's column on as many tracks as it had (runs/top_detail_route.rst). The
flow of `e6c6c86` makes the corridors above and below the bank row 30 um high (die 336.582 x
248.4 um): its global route has no overflow after 3 congestion iterations, the inner columns'
wires take 53% and 57% of their tracks, and after the global-route stage's repairs setup is met
at SS (0.0 ps, TNS 0) and hold at both corners (+10.8 ps SS, +2.9 ps FF) on the global route's
parasitics (runs/top_route.rst). Its detailed route converges: 38,096 violations after iteration 0, 8,074, 6,270 and 228 after
iterations 1 to 3, 29 after iteration 9 (77,999, 34,538 and 33,058 after iterations 0 to 2 with the
18 um corridors); it was stopped in iteration 10 and saved no database, so the top has no routed
database, GDS or sign-off yet (runs/top_detail_route.rst). Every open item
is listed in `signoff/pending` with its figure.

**RTL freeze** is declared at commit `9430690`, with the die then at 336.582 x 224.4 um (248.4 um
high since the taller corridors, a floorplan change) and the cluster outline at 162.0 x 51.84 um
(doc/spec.rst, RTL freeze). From here an RTL change needs a
reason from a report, a review finding or a failing test.

## Targets and results

Figures name the run that made them: **bench** is `signoff run signoff/merge_join.toml --only
lock,design,bench,coverage,mutants` (top) and the mutants of the cluster's own run, on the bench
of commit `2072839`; **cluster sign-off** is the whole `signoff run signoff/join_cluster.toml`
(SIGNOFF PASS) on the routed cluster built by the flow of commit `fe901ea` (cluster RTL unchanged
since `7e10252`); **targets** is `make targets-check TOP_CHECK_ODB=build/merge_join/global_route.odb`
on the global-route database built by the flow of commit `e6c6c86` (a database, so it reads no
timing); **scan shift** and **flat timing** are `make scan-shift` and `make flat-timing` on the
repaired top before the pin buffers (flow of commit `0da755c`, placement parasitics at the top);
the other top figures come from the records in `runs/`.

| Target | Required | Measured | Run | Status |
|---|---|---|---|---|
| Throughput, unique keys | <= 224 cycles per 1,024 steps | 215.1 | bench | met |
| Function, coverage | bench passes; 90% lines and branches | 11 of 11 runs pass; 100% lines, 100% branches | bench | met |
| Mutants | 85% of 30, 70% of 20 in control | top 93% (28 of 30), 100% (20 of 20); cluster 100% (30 of 30), 95% (19 of 20) | bench | met; 3 survivors argued in doc/verification.rst |
| Join clock, cluster | 0.943 ns at SS, hold at FF | setup +28.7 ps SS, hold +7.7 ps FF, both modes | cluster sign-off | met |
| Join clock, top | 0.943 ns at SS, hold at FF | placement parasitics after tree and repair: setup 0.0 ps, hold +10.0 ps SS, +7.6 ps FF; global-route parasitics after the global-route stage: setup 0.0 ps SS (TNS 0), hold +10.8 ps SS, +2.9 ps FF | runs/top_route.rst (flow of `e6c6c86`) | open (not detail-routed) |
| Flat timing across both levels | no negative slack | setup -42.7 ps SS (scan_enable into a cluster gate), hold -1.9 ps FF; clusters' registers 79 ps after the spine's | flat timing | open |
| Uncertainty, OCV, port budgets | 30/8 ps, 5%, 380/470/450/500 ps | in both levels' SDC; sdc, constrained, exceptions pass | cluster sign-off, top `--early` | met at the cluster |
| Cluster utilization | 54% | 52.75% routed | targets | open (1.25 points low) |
| Channel between clusters | <= 12 um | 12.000 um, both rows | targets | met |
| SLVT share | <= 32% of cells | cluster 0.47%, top 3.79%, whole 2.12% | targets | met |
| Scan chains | <= 400 flops, every chain flushes | cluster 12 of 341-342; top 84 of 341-379 (48 through the clusters); every chain returned its pattern | targets, scan shift | met (top on its repaired netlist) |
| Static IR drop | cluster 0.6%, top 1.8% at virus power | cluster 0.38%; top, 150 mW estimate: 1.05% VDD, 1.31% VSS on the 224.4 um die with the cluster's supply pins in segments; 3.21% VDD, 2.90% VSS on the 248.4 um die with the flow's abstract, whose pins feed each cluster at one point | cluster sign-off, runs/top_early_ir.rst (`make top-ir`, flow of `e6c6c86`) | met at the cluster; top open |
| Placed cells | about 117,000 | 83,088 + 4 x 21,059 = 167,324 | targets | open |
| Top size | 51,000 logic cells in synthesis | 59,852 | runs/top_synth.rst | open |
| SRAM macros | 25 | 8 + 1 at the top, 4 x 4 in the clusters | targets | met |
| DRC, LVS | clean | cluster 0 markers, LVS clean | cluster sign-off | met at the cluster |

![Globally routed top, cells and macros](runs/top_global_route.png)

*The top after its global-route stage: the four clusters (blue), the bank columns and the carry
memory in the spine with its 30 um corridors above and below the banks, and the spine's cells,
drawn by `flow/top/picture.py` from the global-route database of the flow of commit `e6c6c86`.
The channels between the clusters have no rows; the pins' buffers line the spine's north and
south edges.*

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
the command: the top's records are built with `THREADS=8` (for example `make top-route
THREADS=8`), and a target run with another count rebuilds its whole chain of stages.

The project's own checks beside sign-off are run by

    make signoff

which signs off the cluster and the top with `signoff run`, then runs the four-state reset check
(`make reset-xcheck`), the scan shift simulation of both final netlists (`make scan-shift`), flat
timing across the hierarchy in `sta` (`make flat-timing`) and the targets that the command does
not measure (`make targets-check`), and lists the steps that failed. `make signoff-self-tests`
shows each own check failing on its bad inputs. Today `make signoff` ends with the top's steps
failing, because the top has no routed database.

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
