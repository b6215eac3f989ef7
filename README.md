# Fragment normalizer

The fragment normalizer sits between the packet parser and the inspection
engine of one 200G port. It takes TCP-like segments of 128 flows from a
256-bit AXI4-Stream, forwards in-order data within 7 clocks, checks
retransmitted data against CRC-32C digests of what it already forwarded, and
holds early data on a switched rail (VDD_SW) until the gap before it fills. It
is a flat ASAP7 block, `normalizer`, at 1.06 GHz (943 ps) with ten SRAM macros.

![Placed layout](runs/layout_placed.png)

The picture is the globally placed design of run P2 (runs/runs.rst): ingress
at the west edge, the reorder region with the four hold macros and the
descriptor macro in the north, the four digest banks in the north-east, the
forward band in the south.

## Status

The block is **not signed off**. The RTL, the testbench, the protocol models,
the constraints of all four modes and the flow through global placement are in
place. Clock tree, routing, GDS and the full sign-off run have not been done,
so every layout, timing, power, IR and deck check is open. The open items with
their figures are listed in `signoff/pending`.

The figures below come from commit fbba6ec unless a row says otherwise.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Ingress rate, in order and overlapping | at least 99 beats per 100 clocks | 100 | bench `+test=rate` | met |
| In-order latency | 7 clocks | at most 6 edges after capture, asserted | bench | met |
| Bench runs | all pass | 13 of 13 | `signoff --only bench` | met |
| Mutants, all modules | 26 of 30 | 25 of 30 | `signoff --only mutants` | open, pending |
| Mutants, control logic | 14 of 20 | 17 of 20 | `signoff --only mutants` | met |
| Protocol models | no error, each under 5 min | 4 runs, no error | `make model` | met |
| Synthesized cells | planned 48,000 (ceiling 96,000) | 80,587 | flow synthesis, run P2 | within the ceiling; planned size corrected to 80,600 in the specification |
| Utilization | 54% | 54.2% | run P2, placed | met |
| Placed setup WNS, func, SS | no worse than -47 ps | -231 ps | run P2, global placement | open, pending |
| SLVT share | at most 32% of cells | 9.7% (placed, before repair) | run P2 | met |
| Core clock after routing | 943 ps, SS, 5% OCV | not run | | open |
| Hold at FF | no violation | not run | | open |
| Static IR, VDD, VDD_SW, VSS | at most 2.4% at workload power | not run | | open |
| DRC, LVS | kit deck clean | not run | | open |
| VDD_SW power-cycle netlist simulation | nothing unknown past the clamps | not written | | open |
| Four-state reset check | no unknown control output | pass on a netlist of commit 243f966 | `scripts/xcheck.sh` | met (own netlist) |

## Building and testing

The tools are the ones installed on the machine: `signoff` (the project's
sign-off command, which the checks rely on), OpenROAD-flow-scripts with
OpenROAD and Yosys, Verilator, Icarus Verilog and KLayout. `make model` also
needs the Debian package rumur.

| Command | What it does |
|---|---|
| `bash .ci/run` | the CI test: lock, design, bench and mutants, the flow through global placement with its checks, and `signoff --early` on the placed database |
| `make test` | `signoff run signoff/normalizer.toml --only lock,design,bench,mutants` |
| `make synth`, `make floorplan`, `make place` | the flow stages, in `build/flow` |
| `make flow-ci` | a clean run through global placement and the floorplan, constraint and supply checks |
| `make model` | the Murphi models (outside CI) |
| `scripts/xcheck.sh NETLIST --selftest` | the four-state reset check in Icarus |

`build/` should be a link to a folder outside the checkout (it is not
committed); `make` rebuilds every result from committed files.

## Contents

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `models/` | simulation models of the two SRAM macros |
| `tb/` | top-level testbench and reference model |
| `model/` | Murphi models of the ordering protocol and the classifier pipeline |
| `flow/` | ORFS settings, the floorplan, power grid, scan and placement scripts, SDC by mode, UPF |
| `scripts/` | the project's own checks: floorplan, SLVT share, four-state reset |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes, models, verification |
| `runs/` | run table, run records and the layout picture |
| `tests/cases/` | directed sequences written by the project |
