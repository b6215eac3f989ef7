# Fragment normalizer

The fragment normalizer sits between the packet parser and the inspection
engine of one 200G port. It takes TCP-like segments of 128 flows from a
256-bit AXI4-Stream, forwards in-order data within 7 clocks, checks
retransmitted data against CRC-32C digests of what it already forwarded, and
holds early data on a switched rail (VDD_SW) until the gap before it fills. It
is a flat ASAP7 block, `normalizer`, at 1.06 GHz (943 ps) with ten SRAM macros.

![Routed layout](runs/layout_routed.png)

The picture is the routed database of run P8 (runs/runs.rst) with the routing
hidden and the standard cells coloured by the unit they belong to. The
classifier takes the west edge, with the context macro in the south-west
corner, and carries the forward band along the south. The VDD_SW region
(outlined) holds the four hold macros, the descriptor macro and the hold and
release logic in the north. The four digest banks stand in the north-east and
the egress merge along the east edge. Fillers, taps and tie cells are not
drawn. Synthesis leaves most combinational cells without a unit name, so each
of them is given the unit of the cells it drives (or else of its drivers), and
the tool's clock tree and repair buffers are drawn as other. `make picture`
redraws it.

## Status

The block is **signed off**: the whole `signoff run` of run P8 ends in
SIGNOFF PASS (28 checks), and so does a run with `--release` (29), with
nothing in `signoff/pending`. The RTL is frozen (specification, section
11.4). Run P7 took the frozen RTL through the flow to GDS; run P8 is the ECO
stage of commit 4f505f3 on P7's routed database, which closed the last hold
misses at FF by moving 27 cells to a slower threshold in place (design review
C10). The project's own checks (scan flush, power cycle, four-state reset,
clock tree at SS and FF) all pass on P8's final database. The hand-off views
were rebuilt from it.

Open work and known weaknesses:

- Hold at FF has 2.1 ps of margin. The estimates before routing did not show
  the macros' late clocks (+10.0 ps at global route, -11.8 ps once routed),
  so hold at the macro inputs is only known after extraction.
- The ECO stage changes only thresholds. Its incremental detailed route (hold
  buffers, stronger macro clock buffers) did not converge on P7 (1,040 and
  399 violations left) and was removed, so a later change that needs new
  cells or wires has no scripted stage.
- The hand-off views are read back by `make check-views` and timed in a
  chip netlist of two instances by `make check-chip`, whose port slacks agree
  with sign-off within 51 ps at SS and 38 ps at FF (integration notes,
  section 10). The Liberty models written for run P8 before that check were
  timed without parasitics and missed by up to 294 ps; the views rebuilt from
  the same database pass. The models carry no OCV, and their hold at
  `apb_pready` is optimistic.
- Sign-off's port register skew at FF is 30.3 ps over all 853 port registers
  of `clk` (limit 47.2 ps); the 671 ingress and egress port flops that the
  specification balances lie within 27.2 ps of their mean.

CI (`.ci/run`) on a clean clone with an empty HOME passed at commit 4f505f3
in 20 minutes and at commit 7d33a5c (the flow and checks as now) in 25.

Figures below are from runs P7 and P8 at this commit unless a row names
another run; bench, mutant and coverage figures are of the frozen RTL. Figures
that involve the SRAMs rest on the kit's typical-only fakeram views with a 10%
derate, so timing, power and drop are estimates.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Ingress rate, in order and overlapping | at least 99 beats per 100 clocks | 100 | bench `+test=rate` | met |
| In-order latency | 7 clocks | at most 6 edges after capture, asserted | bench | met |
| Bench runs | all pass | 10 of 10 runs, 14 of 14 items | `make test` | met |
| Mutants, all modules | 26 of 30 | 28 of 30 | `make test` | met |
| Mutants, control logic | 14 of 20 | 18 of 20 | `make test` | met |
| Coverage, lines and branches | 90% | 99.6% and 98.8% | `make test` | met |
| Protocol models | no error, each under 5 min | 4 runs, no error | `make model` | met |
| Synthesized cells | planned 48,000 (ceiling 96,000) | 80,967 (R5); 80,976 with the state encodings kept (P7) | runs R5, P7 | within the ceiling; planned size corrected in the specification |
| Utilization | 54% | 54.8% at the floorplan (56.5% routed, with tree and repair) | R5, P7 | met; outline fixed at RTL freeze |
| Placed setup WNS, func, SS | no worse than -47 ps | +12.2 ps | run R5, detailed placement | met |
| Routed setup, every mode, SS | no violation | +12.3 ps | run P8, sign-off | met (estimate) |
| Hold, every mode, SS and FF | no violation | +2.1 ps at FF (-4.5 ps in P7) | run P8, sign-off | met (estimate) |
| SLVT share | at most 32% of cells | 6.0% | run P8, `make check-clock` | met |
| Port registers about their mean arrival | within 30 ps (in_, out_, ev_) | 23.1 ps at SS, 27.2 ps at FF (sign-off, all 853 `clk` port registers: 26.7 and 30.3 ps, limit 47.2) | run P8, `make check-clock`, sign-off | met |
| Clock slew, electrical limits | within Liberty and SDC | 0 pins over; clock pins at most 23.8 ps at TT (limit 60) | run P8, sign-off | met |
| Static IR, VDD, VDD_SW, VSS | at most 2.4% at workload power | 1.26%, 1.45%, 2.05% | run P8, sign-off | met (estimate) |
| Power, full-rate workload | recorded | 113.5 mW | run P8, sign-off | estimate |
| DRC, LVS | kit deck clean | clean | run P8, sign-off | met |
| Final netlist against the RTL | proved | equal; 66 of 40,961 points (digest partial CRCs) rest on random runs | run P8, sign-off | met |
| Scan shift through every chain | all 16 chains | pass, 1,180 shift cycles | run P8, `make check-scan-flush` | met |
| VDD_SW power-cycle netlist simulation | nothing unknown past the clamps, order kept, drops counted | pass, 1,966 cycles, 565 with the clamps closed | run P8, `make check-power-cycle` | met |
| Four-state reset check | no unknown control output | pass, 698 cycles | run P8, `make check-xcheck` | met |
| Hand-off models at chip level | port slacks as at sign-off | within 42 ps at SS and 30 ps at FF of sign-off (tolerance 51 and 38) | run P8 database, `make check-chip` | met |

## Building and testing

The tools are the ones installed on the machine: `signoff` (the project's
sign-off command, which the checks rely on), OpenROAD-flow-scripts with
OpenROAD and Yosys, Verilator, Icarus Verilog and KLayout. `make model` also
needs the Debian package rumur.

| Command | What it does |
|---|---|
| `bash .ci/run` | the CI test: `make ci`, which runs `make test` beside `make flow-ci`, then `make early` |
| `make test` | `signoff run signoff/normalizer.toml --only lock,design,bench,mutants,coverage` |
| `make flow-ci` | a clean run through global placement and the floorplan, constraint and supply checks |
| `make early` | `signoff run --early` on the globally placed database |
| `make synth`, `make place`, `make cts`, `make route`, `make final` | the flow stages, in `build/flow`; `make final` ends with the ECO stage (`make eco`, flow variant `eco`: Vt swaps in place), whose database and GDS are the block's |
| `make views` | hand-off views in `build/views`: GDS, LEF, netlist, the SDC of each mode, and Liberty (supplies as pg_pins) and SPEF at the slow and fast corners (8.5 minutes on two cores) |
| `make signoff` | the flow to GDS, the views, the whole sign-off run and the project's own checks, both view checks included (hours) |
| `make checks` | the own checks on the final database: scan flush, power cycle, four-state reset, clock tree at SS and FF |
| `make check-views` | the hand-off LEF and Liberty views read back |
| `make check-chip` | two Liberty models in a chip netlist against the block's sign-off port slacks at SS and FF (`CHECK_VIEWS`, `CHECK_SIGNOFF`), then with the corners swapped, which must fail |
| `make model` | the Murphi models (outside CI) |
| `make picture` | redraws `runs/layout_routed.png` from the final database (`LAYOUT_DB=X.odb` and `LAYOUT_PNG=Y.png` for another) |

`build/` should be a link to a folder outside the checkout (it is not
committed); `make` rebuilds every result from committed files. `.ci/run` took
20 minutes on a clean clone with empty HOME, with the flow on cores 0 to 7
and the test on cores 8 to 13; by default the flow takes cores 0 to 7 and the
test cores 8 to 14. A detailed
route of this design takes about 55 minutes and 32 GB at 8 threads; two do not
fit side by side in 47 GB.

## Contents

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `models/` | simulation models of the two SRAM macros |
| `tb/` | top-level testbench and reference model, and the netlist benches for scan flush and power cycle |
| `model/` | Murphi models of the ordering protocol and the classifier pipeline |
| `flow/` | ORFS settings, floorplan, power grid, scan, placement, clock tree, routing and final-stage scripts, SDC by mode, UPF |
| `scripts/` | the project's own checks: floorplan, modes, SLVT share, clock tree, four-state reset, netlist simulations |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes, models, verification, netlist checks |
| `runs/` | run table, run records, the record of sign-off figures and the layout picture |
| `tests/cases/` | directed sequences written by the project |
