# Fragment normalizer

The fragment normalizer sits between the packet parser and the inspection
engine of one 200G port. It takes TCP-like segments of 128 flows from a
256-bit AXI4-Stream, forwards in-order data within 7 clocks, checks
retransmitted data against CRC-32C digests of what it already forwarded, and
holds early data on a switched rail (VDD_SW) until the gap before it fills. It
is a flat ASAP7 block, `normalizer`, at 1.06 GHz (943 ps) with ten SRAM macros.

![Routed layout](runs/layout_routed.png)

The picture is the routed database of run P23 (runs/runs.rst) with the routing
hidden and the standard cells coloured by the unit they belong to. The
classifier takes the west edge, with the context macro in the south-west
corner, and carries the forward band along the south. The VDD_SW region
(outlined) holds the four hold macros, the descriptor macro and the hold and
release logic in the north. The four digest banks stand in the north-east and
the egress merge along the east edge. Fillers, taps and tie cells are not
drawn. Synthesis leaves most combinational cells without a unit name, so each
of them is given the unit of the cells it drives (or else of its drivers), and
the tool's clock tree, repair buffers and repeaters are drawn as other. `make
picture` redraws it.

## Targets

Every figure below is from run P23, the run of record, unless the row says
otherwise: the RTL and flow of commit 6bda9b2 (release 1.5), from synthesis
through `make final`, then `make signoff -o final SIGNOFF_FLAGS=--record`
with the testbenches of commit 6f2d7e2 (runs/runs.rst, section 27, and
runs/p23_signoff.txt). The commits after 6bda9b2 change testbenches,
documents, run records and the pending list, and none changes the RTL, the
flow or the constraints. Figures that involve the SRAMs rest on the kit's
typical-only fakeram views with a 10% derate, so timing, power and drop are
estimates.

| Target | Specification | Measured (run P23) | Source | State |
|---|---|---|---|---|
| Ingress rate, in order and overlapping | at least 99 beats per 100 clocks | 100, and 100 for two-beat segments of 2, 6 and 32 flows | bench `+test=rate`, `+test=edges` | met |
| In-order latency | 7 clocks without contention | at most 6 edges after capture without contention, asserted; what contention adds is given in Interface 3.5 | bench | met |
| Bench runs | all pass | 12 of 12 runs, 16 of 16 items | signoff bench | met |
| Other digest bank counts | 2 to 8 banks accepted | window, window after a cut release and BIST result at 2, 4 and 8 banks pass | `make check-banks` | met |
| Mutants, all modules | 26 of 30 | 28 of 30 | signoff mutants | met |
| Mutants, control logic | 14 of 20 | 19 of 20 | signoff mutants | met |
| Coverage, lines and branches | 90% | 99.4% and 98.6% | signoff coverage | met |
| Protocol models | no error, each under 5 min | 4 runs, no error, longest 88 s (run beside P9; the models read no RTL and were not run again) | `make model` | met |
| Synthesized cells | planned 48,000 (ceiling 96,000) | 90,165 | signoff size | within the ceiling; planned size corrected in the specification |
| Utilization | 54%, outline fixed at RTL freeze | 56.5% at global placement, 2.5 points above 54% (58.8% routed, with tree, repair and repeaters); die 44,424 um2 against the goal of at most 44,424 | CI floorplan check, signoff goals | 2.5 points over; outline as fixed |
| Setup, every mode, SS | no violation | +10.9 ps | signoff slack | met (estimate) |
| Hold, every mode, SS and FF | no violation | +16.0 ps at SS, +3.4 ps at FF (a scan shift path in the digest engine) | signoff slack | met (estimate) |
| Hold at the macro inputs, global route against routed | within 5 ps at FF | 7 of the 10 macros within 5 ps, hold store 0 low 11.2 ps apart (P21: 5 of 10; P11, the best: 8 of 10) | `make check-macro-inputs`, runs.rst sections 13 to 27 | **not met** after eight attempts, pending |
| SLVT share | at most 32% of cells | 5.6% | `make check-clock` | met |
| Ingress and egress port flops about their mean | within 30 ps | 26.0 ps at SS, 27.2 ps at FF | `make check-clock` | met |
| Port registers about their mean (sign-off, 856 `clk` registers) | at most 47.2 ps | 41.6 ps at SS | signoff clocks | met |
| Clock slew, electrical limits | within Liberty and SDC | 0 pins over; clock pins at most 19.4 ps at TT (limit 60) | signoff electrical, clocks | met |
| Static IR, VDD, VDD_SW, VSS | at most 2.4% at workload power | 1.51%, 1.45%, 2.09% | signoff ir | met (estimate) |
| Power, full-rate workload | recorded | 116.9 mW | signoff power | estimate |
| DRC, LVS | kit deck clean | clean | signoff drc, lvs | met |
| Final netlist against the RTL | proved | equal | signoff equiv, rtl | met |
| Scan shift through every chain | all 16 chains | pass, 1,175 shift cycles, `sw_sleep_ack` held | `make check-scan-flush` | met |
| VDD_SW power-cycle netlist simulation | nothing unknown past the clamps, order kept, drops counted | pass, 5,197 cycles, 973 with the clamps closed, six faults with torn captures, two of them 1.9 ns long | `make check-power-cycle` | met |
| Four-state reset check | no unknown control output | pass, 698 cycles | `make check-xcheck` | met |
| Hand-off views timed at chip level | agree with sign-off | within 40.6 ps at SS (tolerance 51) and 31.4 ps at FF (38) | `make check-chip` | met |

## Status

Run P23 is the run of record of release 1.5. Its whole `signoff run` ends in
SIGNOFF PASS (28 checks; the project row `check-macro-inputs` in
`signoff/pending` is not judged by the command), and the project's own
checks pass on the same database: scan flush, VDD_SW power cycle with torn
captures and short faults, four-state reset, clock tree at SS and FF, the
bench at 2, 4 and 8 digest banks, the views read back and the views timed in
a chip netlist. No run with
`--release` was made on it. The block is nevertheless **not signed off**:
the agreement of hold at the macro inputs between the global route and the
routed database is missed, its check (`make check-macro-inputs`) fails, and
it stands in `signoff/pending`. The hand-off views (`make views`) are written
from P23's database. Timing, power and IR drop rest on the typical-only
fakeram views and are estimates, as is every figure of the integration notes
that involves the SRAMs. The flow's only ECO is its own stage (`make eco`,
flow/eco.tcl), and no other ECO script or patch is kept.

## Known weaknesses

- Hold at the macro inputs does not agree between global route and the
  routed database within 5 ps: 7 of the 10 macros in P23, 5 in P21, 8 in
  P11, the best of eight well-founded attempts (runs.rst, sections 13 to 20,
  where each attempt and what limits it are described). The item stands in
  `signoff/pending`. Hold at every macro input closes at sign-off.
- Hold at FF has 3.4 ps of margin, on a scan shift path in the digest
  engine, after the ECO stage slowed 4 cells.
- The ECO stage changes only thresholds. The detailed router's incremental
  mode did not serve a change with new cells or connections on P7's or on
  P17's routed database, so such a change needs a new route.
- The ECO stage reads the flow's SDC, whose scan inputs carry 20 ps of
  extra hold margin, so its own hold figure is below sign-off's.
- The utilization at global placement is 56.5%, 2.5 points above the
  specified 54%. The outline was fixed at RTL freeze (54.8% then), and the
  power-fault handling added cells since (Specification, section 11.4).
- The six flops behind `in_ready`, `out_valid` and `ev_valid` take the
  synchronized reset at an asynchronous pin, and like the `sw_sleep_ack`
  flop and the power-fault flop u_fall (asynchronous set) they have no scan
  version and stay off the chains.
- The out-of-order workload runs at 89.9 beats per 100 clocks (91.8 in
  release 1.2), because hold answers and release results now wait three
  edges for the synchronized clamp. The specified rates, for in-order and
  overlapping data, are unchanged.
- One mutant of the draw, the context queue's second free slot stuck set,
  survives with no test written for it (doc/verification.rst, section 5).
- The power-cycle simulation models a torn capture as unknown values on the
  clamp outputs at one point of the cycle, and a metastable first stage of
  the power-good synchronizer only as a late one. About 1,350 always-on data
  flops turn unknown at a torn edge and are checked only through the ports,
  counters and later traffic. The two clamps that time its faults (the
  credit take and the release result) are fixed for 4 digest banks. Its
  short faults last exactly 1.9 ns and fall only at the credit take.
- The faults run meets cuts that replaced 0 to 3 digests, but none that
  replaced 4, because in its case a piece whose 4 beats have passed the tap
  is whole and leaves. For the granules that may leave the window at a cut, the
  reference model accepts a compare or an unchecked count, so counters 3
  and 5 are tied exactly only in the directed case.
- `make check-banks` runs only the cut-window part of the faults run at 2
  and 8 banks. Its build uses the netlist cell models, with which the
  `rst_n` edge part fails on every release, so that part runs at 4 banks
  only, in sign-off's bench.
- The chip-level check compares the views with a tolerance of 51 ps at SS and
  38 ps at FF (doc/integration.rst, section 10), and the hold of `apb_pready`
  is not compared there.

## Building and testing

The tools are the ones installed on the machine: `signoff` (the project's
sign-off command, which the checks rely on), OpenROAD-flow-scripts with
OpenROAD and Yosys, Verilator, Icarus Verilog and KLayout. `make model` also
needs the Debian package rumur.

| Command | What it does |
|---|---|
| `bash .ci/run` | the CI test: `make ci`, which runs `make test` beside `make flow-ci`, then `make early` and the cases of `make check-macro-inputs` |
| `make test` | `signoff run signoff/normalizer.toml --only lock,design,bench,mutants,coverage` |
| `make flow-ci` | a clean run through global placement and the floorplan, constraint and supply checks |
| `make early` | `signoff run --early` on the globally placed database |
| `make synth`, `make place`, `make cts`, `make route`, `make final` | the flow stages, in `build/flow`; `make final` ends with the ECO stage (`make eco`, flow variant `eco`: Vt swaps in place), whose database and GDS are the block's |
| `make views` | hand-off views in `build/views`: GDS, LEF, netlist, the SDC of each mode, and Liberty (supplies as pg_pins) and SPEF at the slow and fast corners (6.2 minutes at 8 threads in run P11) |
| `make signoff` | the flow to GDS, the views, the whole sign-off run (`SIGNOFF_FLAGS=--record` or `--release`) and the project's own checks, both view checks included (in run P23 the flow took 1 h 56 min from a clean build at 12 threads, and `make signoff -o final` 53 min with the CI run beside it) |
| `make checks` | the own checks on the final database: scan flush, power cycle, four-state reset, clock tree at SS and FF, and the bench at 2, 4 and 8 digest banks (`make check-banks`) |
| `make check-views` | the hand-off LEF and Liberty views read back |
| `make check-macro-inputs` | hold at each macro's inputs at FF from the global route's and the ECO stage's logs, within 5 ps, after four cases in `tests/cases` (one pass, three fails); not part of `make signoff`, and fails on runs P11, P17, P18 and P21 (pending) |
| `make check-chip` | two Liberty models in a chip netlist against the block's sign-off port slacks at SS and FF (`CHECK_VIEWS`, `CHECK_SIGNOFF`), then with the corners swapped, which must fail |
| `make model` | the Murphi models (outside CI) |
| `make layer-rc LAYER_RC_RUN=Pn` | writes `flow/layer_rc.tcl` again from the routed build in `build/flow`: each net's global-route estimate against the extraction (`flow/net_rc.tcl`), then the fit of the fast corner's layer capacitances over the clock nets (`scripts/fit_layer_rc.py`); the committed file is from run P9 |
| `make picture` | redraws `runs/layout_routed.png` from the final database (`LAYOUT_DB=X.odb` and `LAYOUT_PNG=Y.png` for another) |

`build/` should be a link to a folder outside the checkout (it is not
committed); `make` rebuilds every result from committed files. `.ci/run`
passed at commit 6f2d7e2 in 45 minutes on a clean clone under `env -i` with
only the system PATH and an empty HOME, with the flow on cores 8 to 11 at 4
threads and the test on cores 12 to 14, while `make signoff` of P23 used
cores 0 to 11 and its own checks ran on cores 13 and 14 (flow-ci 1,751 s;
28 minutes at b8bccfe beside a sign-off run alone, and 1,245 s for flow-ci
on an idle machine at baef561). It drew the three surviving mutants that
doc/verification.rst lists; docutils came from apt, since the system Python
refuses pip. The commits after 6f2d7e2 change only documents, run records
and the pending list.
A detailed route of this design takes about 55 minutes and 32 GB at 8 threads (37 minutes
at 12 threads, with the same result, in run P14); two do not fit side by side in 47 GB.
With double spacing on every clock net it ran out of memory unfinished (run P15).

## Contents

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `models/` | simulation models of the two SRAM macros |
| `tb/` | top-level testbench and reference model, and the netlist benches for scan flush and power cycle |
| `model/` | Murphi models of the ordering protocol and the classifier pipeline |
| `flow/` | ORFS settings, floorplan, power grid, scan, placement, clock tree, routing and final-stage scripts, SDC by mode, UPF |
| `scripts/` | the project's own checks: floorplan, modes, SLVT share, clock tree, four-state reset, netlist simulations, macro-input hold against its estimate |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes, models, verification, netlist checks |
| `runs/` | run table, run records, the record of sign-off figures and the layout picture |
| `tests/cases/` | directed sequences and check cases written by the project |
