Top synthesis, first cell counts
================================

The top was synthesized with ``make top-synth`` from the RTL as it stood, with ``join_cluster`` as
a black box. Settings: CORNER = WC, ASAP7_USE_VT = RVT LVT SLVT, ADDER_MAP_FILE empty,
SYNTH_ARGS = -noabc with ABC's speed script at the 943 ps period, and DFFHQx4 among the
DONT_USE_CELLS on make's command line.

================================ ============ ============
Figure                           First run    Latest run
================================ ============ ============
cells (macros included)          79,932       66,621
buffers and ties                              6,769
logic cells                                   59,852
flops (DFFHQNx1)                 16,903       13,529
clock gates (ICGx1)                           68
standard-cell area (um2)         10,761       8,854
SLVT share of cells                           8.9%
================================ ============ ============

The RTL changed between the two runs, so the first column is only a marker of where it started.
In the latest run the flops were 4,510 in the collector, 2,659 in the distributor, 1,807 in the
window, 1,628 in the split search, 1,026 in the fabric stages and about 1,900 in the stream inputs,
the fix-up and the configuration.

Findings
--------

* The locked ceiling is 34,000 cells, and the synthesized netlist may hold 1.5 times that,
  51,000 logic cells. The latest run has 59,852, so the size check fails as the RTL stands. The
  plan counted 17,000 cells for the spine.
* The spine has 32 of the 80 scan chains, three of them for the 1,028 fabric flops. The other
  12,500 flops on clk_join need 432 flops a chain over 29 chains, above the limit of 400, so
  ``make top-scan`` stops. At the plan's 380 a chain they need 33 chains, which is 84 scan ports
  in all.
* The black box's instances carry the parameters that the front end writes for its local
  parameters. ``top-synth-run`` strips them from ``synth.v``, because OpenSTA can't read them.

ABC's area script
-----------------

The size check counts the synthesized top's cells without buffers and ties, and the top holds
60,221 of them against the 51,000 that it allows. To see how much of the excess is mapping, the top
was synthesized at commit ``dd16e8c`` in a scratch clone whose ``flow/top/config.mk`` set
``ABC_AREA = 1`` (ABC's area script in place of the speed script), with every other setting as
committed. The synthesis report (``synth_stat.txt``) of each run gives:

================================ ============== ==============
Figure                           Speed script   Area script
================================ ============== ==============
standard cells                   67,228         67,307
logic cells (size check)         60,221         61,815
buffers and ties                 7,007          5,492
flops                            13,522         13,522
standard-cell area (um2)         8,892.8        8,908.3
SLVT cells                       6,528          10,664
================================ ============== ==============

The area script saves buffers but maps the logic into more cells, so it moves the count away from
the limit. The excess is in the RTL (the lane readers with their return paths and the collector's
input buffers, doc/design_review.rst, D6), and the flow keeps the speed script. The area run was
synthesis only; nothing after it was built.

Size
----

``make signoff`` at ``dd16e8c`` left the top open on size alone: 60,221 logic cells against
51,000. A breakdown of that netlist by RTL unit, in scratch runs of the same synthesis with ABC
run once per unit (60,775 cells in all, 0.9% above the flat run), put 14,813 cells in the sixteen
lane readers, 13,778 in the collector, 11,192 in the window, 7,593 in the split search, 5,345 in
the two stream inputs and 2,056 in the fabric stages. Two mapping effects ran through all of
them. Every flop with a load enable became a hold multiplexer and an inverter, about 2.4 cells a
bit, and the flow's flops (DFFHQN) have only an inverted output, which cost about 9,000
inverters. The largest single structure was the collector's head read, an 8-way multiplexer of
each buffer's entries on a binary pointer (about 5,000 cells).

The RTL change keeps every port and every cycle of the engine:

* clock gates on register groups that load on one event: the stream inputs' two skid entries
  (loaded on every ready cycle), the split search's sixteen boundaries and two FIFO entries, and
  each lane reader's next slot, current slot and fetch pointer (70 gates in all);
* the collector's head read as an AND-OR under a one-hot copy of the read pointer, with an
  assertion that the copy follows the pointer;
* each lane reader's output word and the split search's neighbour read as AND-ORs of one-hot
  selects;
* the second fabric stage held inverted, so each ``fab_out_data`` port is driven straight from
  its flop.

Scratch synthesis runs of each change alone saved about 3,800 cells (collector), 2,500 (stream
inputs), 2,100 (lane reader gates), 1,300 (split search gates), 1,100 (fabric), 550 and 450 (the
two AND-OR reads). Together, in the flow:

================================ ============== ==============
Figure                           ``dd16e8c``    Size change
================================ ============== ==============
standard cells                   67,228         55,359
logic cells (size check)         60,221         49,309
buffers and ties                 7,007          6,050
inverters                        9,224          6,360
flops                            13,522         13,597
clock gates (ICGx1)              68             138
standard-cell area (um2)         8,892.8        8,064.1
================================ ============== ==============

Of the 75 added flops, 32 are the collector's one-hot read pointers. Most of the others are
lane reader registers with the same input and load in every reader (the descriptor's tag and cut
flag), which synthesis had shared between readers and keeps apart once each reader clocks them
through its own gate. The top-level bench passes all its runs with the workload at 215.1 cycles per 1,024 steps, as before,
and the unit benches of the stream input, split search, distributor, collector, window and fabric
stages pass.
