.. ======================================================================
.. netlist_checks.rst -- netlist simulations and clock tree checks
.. ======================================================================

Fragment Normalizer Netlist Checks
==================================

1 Checks
--------

Four checks of the project cover what the sign-off command does not: a scan
shift through every chain, the VDD_SW power cycle on a netlist, the four-state
reset check on a netlist, and the utilization, SLVT share and clock tree of a
placed or clock-tree database. Each runs from ``scripts/checks.mk`` on a design
named by a make variable, so that it can be pointed at any stage of the flow and
at the final routed database.

The targets and their variables are listed below. Every design variable
defaults to ``6_final.odb`` in the flow's results folder, ``CLOCK_SDC`` to the
``.sdc`` beside ``CLOCK_DB`` and ``CLOCK_SPEF`` to the ``.spef`` beside it when
there is one.

.. table:: Targets

   ================== ============================ ==============================================
   Target             Variables                    Runs
   ================== ============================ ==============================================
   check-scan-flush   ``SCAN_DESIGN``              ``scripts/netlist_sim.sh scan``
   check-power-cycle  ``POWER_DESIGN``             ``scripts/netlist_sim.sh power``
   check-xcheck       ``XCHECK_DESIGN``            ``scripts/xcheck.sh NETLIST --selftest``
   check-clock        ``CLOCK_DB``, ``CLOCK_SDC``, ``scripts/check_clock.tcl``, twice
                      ``CLOCK_SPEF``
   ================== ============================ ==============================================

A design is either a netlist (``.v``) or a database (``.odb``). From a
database, ``scripts/write_netlist.tcl`` writes the netlist with OpenROAD and
leaves out taps, fillers and decaps, which have no function. The checks run on
the cores in ``CHECK_CPUS`` (``13-14``), two simulations at a time, and write
into ``build/checks``. A check fails when a file, tool or section is missing,
when a line of a report cannot be parsed, when a run times out
(``CHECK_TIMEOUT``, 1200 s) and when its failing input does not fail.

2 Simulation models
-------------------

The simulations run in Icarus Verilog, four-state, without delays.
``scripts/sim_cells.py`` builds the cell models in the work folder from the
kit's RVT models, with renamed copies for the LVT and SLVT cells, and the SRAM
macros use the project's models (``models/``). Because the kit's models have no
delays, a flop behind a deeper clock branch would sample the new value of a
flop on a shallower one. The flop outputs in the built models are therefore
delayed by 50 ps, and the clock network stays at zero delay.

``scripts/netlist_index.py`` reads the netlist, flat or hierarchical, and
writes what each testbench needs as an include file: the chains with their
lengths and inversions, the cells of ``u_switched``, the always-on flops and
the clamps. Instance names decide the domain, so a cell belongs to VDD_SW when
its name starts with ``u_switched``.

3 Scan shift
------------

The chains are first traced in the netlist, from ``scan_in[i]`` through
buffers and inverters to a scan input (``SI``), from each flop's ``QN`` to the
next, and on to ``scan_out[i]``. Each chain yields its length and its
inversion parity (every SDFH inverts, and so may a buffer tree). Tracing fails
when a net reaches two successors, when a chain ends at another port, when a
scan flop is on no chain and when a chain mixes VDD and VDD_SW flops.

``tb/scan_flush_tb.sv`` runs ``clk`` and ``pclk`` together at 10 ns, with
``sw_pwr_good`` at 1. It first holds ``rst_n`` low for 8 cycles, which sets
``sw_sleep_ack`` to 1, then holds ``scan_en`` and ``scan_mode`` at 1 with both
resets released. Every chain gets 32 bits of 0011 and then pseudo-random bits,
for the longest chain plus at least 128 shifts. After L shifts, ``scan_out[i]``
must carry the bit shifted in L shifts earlier, inverted by the chain's
parity, in every cycle. The chain of the clamp-enable flop
(``u_power.clamp_enable_q``) gets a run of 256 zeros and then 256 ones, timed
so that the flop holds each value while the VDD_SW chains shift out checked
data. In every shift cycle, the enable of every clamp must read open and
``sw_sleep_ack`` must keep the value that it had when the shift began (R10).
The flop behind ``sw_sleep_ack`` is kept off the chains by the flow
(``flow/scan_swap.tcl``), because its scan_mode-gated enable holds it only
while it takes its functional input.

Two failing inputs run beside it and must fail. With ``+break_chain`` the scan
input of the middle flop of chain 12 is forced to that of the flop before it,
so the chain is one flop shorter than traced. With ``+scan_mode_low`` the
shift runs with ``scan_mode`` at 0, so the clamps follow the shifted
clamp-enable flop. On a netlist whose ``sw_sleep_ack`` flop is stitched into a
chain, the shift run itself fails (``sw_sleep_ack 0 after 2 shifts, held at
1``), which the placed database of the flow at commit 225f9dc showed.

The check does not cover capture cycles or test patterns, shift timing (the
simulation has no delays), or a phase offset between ``clk`` and ``pclk`` in
shift.

4 VDD_SW power cycle
--------------------

``tb/power_cycle_tb.sv`` drives in-order segments on flows 2 to 5 without a
break, and a few directed segments, through the power cycles below. Payload
bytes are a fixed function of flow and offset.

The phases of the run are listed below. Cycles are those of the run on the
placed database of run P22.

.. table:: Phases

   ===== ================================= ===================================================
   Cycle Phase                             Traffic and expected outcome
   ===== ================================= ===================================================
   195   domain on after reset             flow 1 holds 128 to 191, its gap fill 0 to 127
                                           releases it in order, flow 9 holds 256 to 319
   515   ``sw_sleep_req`` rises            flow 9's piece is lost (counter 10, event 6)
   548   rail off after ``sw_sleep_ack``   two early segments of flow 7 are dropped (counter
                                           8, event 5)
   848   rail on                           forces released, domain state unknown
   878   ``sw_sleep_req`` falls            power-up by the sequence of the Interface
                                           document, section 8
   903   domain on                         flow 8 holds 64 to 159 and is released after its
                                           gap fill, flow 9 from 0 forwards whole
   1143  rail off, ``sw_sleep_req`` low    power fault: flow 10's piece is lost (counter 10,
                                           counter 12, event 7), one early segment dropped
   1369  domain on                         flow 10 forwards, flow 11 holds and is released
   1660  fault at a credit take            flow 12's release of eight pieces is cut at the
                                           10th credit take (clamp 358), early synchronizer
   2000  fault at a credit take            flow 14's release is cut at the 17th credit take,
                                           late synchronizer
   2410  fault at release done             the flow command on flow 13 frees three pieces,
                                           the rail falls at its release-done strobe (clamp
                                           423), early synchronizer
   2861  fault at release done             as at 2410 on flow 15, late synchronizer
   3218  short fault at a credit take      flow 0's release is cut at the 6th credit take,
                                           early synchronizer, and ``sw_pwr_good`` rises
                                           1.9 ns after its fall
   3501  short fault at a credit take      as at 3218 on flow 1 (from offset 192) at the
                                           13th credit take, late synchronizer
   3708  ``out_ready`` toggles             800 cycles in runs of up to 24 cycles low, flow 6
                                           releases four pieces
   ===== ================================= ===================================================

When the rail falls, the output of every cell of ``u_switched`` and every clamp
input from it is forced to X. When it rises, the forces are released, and
every flop and memory word of the domain is made unknown (through the flops'
timing-check notifier), so the domain must come up from its reset alone.

The run checks the following:

- control outputs are known in every cycle, and payloads whenever they are
  valid,
- every clamp output is 0 while the clamps are closed, and the clamps are
  closed while the rail is off,
- after every fall of the rail, the clamp enable opens only once
  ``sw_pwr_good`` has been high for 16 cycles, the power-up's domain reset.
  This is checked on every change of the enable, so an opening between two
  clock edges is caught too,
- every egress segment is the next one expected of its flow, with its data,
  zero lanes and ``out_last``,
- the longest pause of egress with segments outstanding is at most 16 cycles
  during the power cycles,
- the events arrive in the expected order with their codes, flows and offsets,
- counters 0, 1, 7, 8, 9, 10 and 12, read over the APB, equal the testbench's
  counts.

While the clamps are closed, every output and every always-on flop is traced.
The same testbench runs again with the same port sequence but without the
forces (``+rail_kept``), as if the domain had kept its state, and
``scripts/trace_compare.py`` requires both traces to be equal bit for bit. Any
difference, X or not, came from the domain past the clamps.

The failing input ``+broken_clamp`` forces the output of clamp 497
(``answer_valid``) to X while the rail is off. It must fail both the run and
the trace comparison.

A fall of ``sw_pwr_good`` that closes open clamps tears the captures of the
clamped outputs at the next rising edge of ``clk`` (edge k). The testbench
models this by forcing to X, from the fall until just after edge k, the output
of every clamp whose data input is 1 at the fall, and then releasing it, so
that the closed clamp drives 0. An X stands for a value that each flop may take
as 0 or as 1 on its own, so the core must mask it before it reaches a control
output or a register that it acts on (Specification, section 7.4). For the
late synchronizer, the output of the first flop of the power-good
synchronizer is also held at its old value through edge k + 1, so the
synchronized clamp is seen only after edge k + 2. The run checks that the
synchronized power-good falls after edge k + 1, or after edge k + 2 with the
late synchronizer. A requested power-down closes the clamps before the rail
falls and tears nothing. Both runs of the trace comparison tear alike, because
the tear comes from the clamp enable and not from the rail, so a trace
difference still means that the unpowered domain reached the core.

Six faults are placed on a clamp's data input, as listed in the phases. After
the first four, the rail returns as in the first fault. The last two are
short faults: the rail returns 1.9 ns after it fell, before edge k + 2 and
before the sequencer has seen the fall, with the domain's state unknown, so
the clamps must hold until the power-up. 1.9 ns is the shortest fall that the
Interface document allows (section 8). After each fault the run checks the
following:

- each released piece leaves whole or not at all, no piece follows one that
  did not leave, and no piece leaves whose beats were not all taken before the
  fault,
- event 7 counts the pieces that did not leave, or at most the three pieces of
  the command's flow, whose last freed pieces may still count as held,
- ``in_ready`` returns within 100 cycles,
- the flow's resend from its first held byte forwards only the bytes from the
  expected offset of the Interface document (section 8.1), and the command's
  flow opens at FLOW_OFFSET with STATUS bit 5 clear,
- each flow then holds and releases one more piece,
- counter 2 counts the beats of the resends, counters 4 and 13 read 0, and the
  granules of counter 3 (32 bytes each) and the bytes of counter 5 add up to
  the resent bytes below the expected offsets.

A beat that waits on egress must stay unchanged until it is taken, in every
cycle of the run. The last phase loads egress with back-pressure after the
faults. A credit returned twice would then let a ninth beat into the egress
buffer and corrupt egress, and a credit never returned would leave segments
that never leave.

The domain's outputs turn unknown in the same instant as ``sw_pwr_good``
falls, so a rail that decays before its power-good falls is not modelled. The
check does not cover the rail's ramp or any analog effect, BIST or a flow
command during a power cycle other than the faults above, a torn capture of
the raw ``sw_pwr_good`` itself, a fall at another point of the clock cycle,
overlapping or corrupted traffic during a cycle, or more than one random
sequence. The domain is found by instance name, so a cell that the flow placed
on VDD_SW under another name is not forced.

5 Four-state reset
------------------

``scripts/xcheck.sh`` is unchanged. It takes any netlist, so
``check-xcheck`` writes the netlist from a database first and runs the script
with ``--selftest``, whose run with the resets held unknown must fail.

6 Clock tree, utilization and SLVT share
----------------------------------------

``scripts/check_clock.tcl`` reads the database, the slow-corner libraries
(SS, LVT, RVT and SLVT, and the two macros) and the constraints, propagates
the clocks and estimates the parasitics from placement, or reads
``CLOCK_SPEF`` when it is set. Its figures and limits are listed below.

.. table:: Clock checks

   ================== ================================================ ===============
   Figure             Measured as                                      Limit
   ================== ================================================ ===============
   utilization        cells with taps and macros over the core area    below 100%
   SLVT share         SLVT cells over LVT, RVT and SLVT cells          32%
   clock pins         register and macro clock pins on exactly one     every pin
                      of ``clk`` and ``pclk``
   insertion delay    latest arrival at those pins, min, mean, max     reported
   skew               latest minus earliest arrival, per clock         reported
   port flops         flops of every ``in_*``, ``out_*`` and ``ev_*``  30 ps
                      port, each within the limit of their mean
   ================== ================================================ ===============

A port's flops are found behind buffers and inverters, hold buffers included,
and an input port may pass one gate (``in_valid`` meets ``in_ready`` before its
flop). ``out_ready`` and ``ev_ready`` drive load enables and have no flop. A
port without a flop fails the check. The same database is checked a second
time with both limits at 0.1, and that run must fail. The sign-off command
checks the skew at the port registers on the signed-off database, so the
figure here serves the stages before it.

7 Results
---------

The results below were obtained on the databases of one run of the flow, from
synthesis to the final database, with the targets of section 1. Times include
writing the netlist and every run of the target.

.. table:: Results

   ================== ==================== ====== ====================================================== =====
   Target             Design               Result Figures                                                Time
   ================== ==================== ====== ====================================================== =====
   check-power-cycle  P23 eco 6_final.odb  pass   5,197 cycles, 973 with the clamps closed, traces       643 s
                                                  equal, both short faults clamped until the power-up
   check-scan-flush   P23 eco 6_final.odb  pass   16 chains (12 of 994 or 995, 645, 645, 646, 81),       357 s
                                                  1,175 shifts, every clamp open and
                                                  ``sw_sleep_ack`` held in every shift
   check-xcheck       P23 eco 6_final.odb  pass   no unknown control output after reset (698 cycles)     94 s
   check-clock        P23 eco 6_final.odb  pass   utilization 58.8%, SLVT 5.6%. At SS: ``clk``           149 s
                                                  insertion 347.4 to 423.7 ps, skew 76.3 ps, ``pclk``
                                                  skew 3.7 ps, port flops within 26.0 ps of their
                                                  mean of 371.1 ps. At FF: ``clk`` insertion 200.8
                                                  to 253.4 ps, skew 52.6 ps, port flops within
                                                  27.2 ps of their mean of 223.1 ps. From the
                                                  extracted SPEF
   check-views        P23 views            pass   795 LEF signal pins, supplies VDD, VDD_SW and VSS,     n/a
                                                  832 delay tables in each view, fast over slow 0.47
                                                  to 0.73
   check-chip         P23 views            pass   1,456 slacks compared at each corner, worst            2 s
                                                  difference +40.6 ps at SS (tolerance 51) and
                                                  +31.4 ps at FF (38), both at ``out_ready`` setup
   check-power-cycle  P22 3_5_place_dp.odb pass   5,218 cycles, 974 with the clamps closed, traces       583 s
                                                  equal, both short faults clamped until the power-up
   check-power-cycle  P21 eco 6_final.odb  fail   with the short faults: the clamp enable opens 0        510 s
                                                  cycles after ``sw_pwr_good`` rises at both, and
                                                  35 traced cycles differ (unknown values in
                                                  ``u_classifier.answer_stage``)
   check-power-cycle  P21 eco 6_final.odb  pass   before the short faults: 4,657 cycles, 923 with the    334 s
                                                  clamps closed, traces equal
   check-scan-flush   P21 eco 6_final.odb  pass   16 chains (12 of 994 or 995, 645, 645, 646, 81),       310 s
                                                  1,175 shifts, every clamp open and
                                                  ``sw_sleep_ack`` held in every shift
   check-xcheck       P21 eco 6_final.odb  pass   no unknown control output after reset (698 cycles)     81 s
   check-clock        P21 eco 6_final.odb  pass   utilization 58.8%, SLVT 5.1%. At SS: ``clk``           152 s
                                                  insertion 331.0 to 459.4 ps, skew 128.4 ps, ``pclk``
                                                  skew 4.3 ps, port flops within 19.2 ps of their
                                                  mean of 374.0 ps. At FF: ``clk`` insertion 198.1
                                                  to 275.6 ps, skew 77.5 ps, port flops within
                                                  14.4 ps of their mean of 224.8 ps. From the
                                                  extracted SPEF
   check-views        P21 views            pass   795 LEF signal pins, supplies VDD, VDD_SW and VSS,     n/a
                                                  832 delay tables in each view, fast over slow 0.47
                                                  to 0.70
   check-chip         P21 views            pass   1,457 slacks compared at each corner, worst            2 s
                                                  difference +39.4 ps at SS (tolerance 51) and
                                                  +29.8 ps at FF (38), both at ``out_ready`` setup
   check-power-cycle  P19 eco 6_final.odb  pass   4,657 cycles, 923 with the clamps closed, traces       746 s
                                                  equal. The two cut releases leave 2 and 4 pieces
                                                  whole, and event 7 counts 6, 4, 1 and 0 pieces
   check-power-cycle  P19 3_3_place_gp.odb pass   as on P19 eco 6_final.odb, 924 cycles with the         621 s
                                                  clamps closed
   check-power-cycle  P18 eco 6_final.odb  fail   ``in_ready`` unknown 8 cycles after the fault at the   326 s
                                                  10th credit take (clamp 358), in both runs
   check-scan-flush   P18 eco 6_final.odb  pass   16 chains (12 x 994, 645, 645, 646, 81), 1,175         377 s
                                                  shifts, every clamp open and ``sw_sleep_ack`` held
                                                  in every shift
   check-power-cycle  P18 eco 6_final.odb  pass   1,966 cycles, 565 with the clamps closed, traces        232 s
                                                  equal
   check-xcheck       P18 eco 6_final.odb  pass   no unknown control output after reset (698 cycles)     68 s
   check-clock        P18 eco 6_final.odb  pass   utilization 58.8%, SLVT 5.5%. At SS: ``clk``           120 s
                                                  insertion 353.2 to 426.1 ps, skew 72.9 ps, ``pclk``
                                                  skew 1.9 ps, port flops within 21.2 ps of their
                                                  mean of 376.4 ps. At FF: ``clk`` insertion 196.7
                                                  to 253.9 ps, skew 57.2 ps, port flops within
                                                  18.0 ps of their mean of 226.5 ps. From the
                                                  extracted SPEF
   check-views        P18 views            pass   795 LEF signal pins, supplies VDD, VDD_SW and VSS,     n/a
                                                  832 delay tables in each view, fast over slow 0.47
                                                  to 0.71
   check-chip         P18 views            pass   1,455 slacks compared at each corner, worst            3 s
                                                  difference +40.2 ps at SS (tolerance 51) and
                                                  +28.6 ps at FF (38), both at ``out_ready`` setup
   check-scan-flush   P17 eco 6_final.odb  fail   tracing stops at chain 13: its last flop also      n/a
                                                  drives the clamps of ``scan_out[12]`` to ``[14]``
   check-power-cycle  P17 eco 6_final.odb  fail   1,966 cycles pass their checks; ``scan_out[12]``        231 s
                                                  to ``[14]`` unknown in 535 of the 565 cycles with
                                                  the clamps closed
   check-xcheck       P17 eco 6_final.odb  pass   no unknown control output after reset (698 cycles)     83 s
   check-clock        P17 eco 6_final.odb  pass   utilization 58.8%, SLVT 5.0%. At SS: ``clk``           134 s
                                                  insertion 355.0 to 420.0 ps, skew 65.0 ps, ``pclk``
                                                  skew 2.0 ps, port flops within 23.6 ps of their
                                                  mean of 376.1 ps. At FF: ``clk`` insertion 198.1
                                                  to 256.9 ps, skew 58.8 ps, port flops within
                                                  20.6 ps of their mean of 226.5 ps. From the
                                                  extracted SPEF
   check-views        P17 views            pass   795 LEF signal pins, supplies VDD, VDD_SW and VSS,     n/a
                                                  826 delay tables in each view, fast over slow 0.47
                                                  to 0.64
   check-chip         P17 views            pass   1,455 slacks compared at each corner, worst            4 s
                                                  difference +39.9 ps at SS (tolerance 51) and
                                                  +29.1 ps at FF (38), both at ``out_ready`` setup
   check-scan-flush   P11 eco 6_final.odb  pass   16 chains, as in P9, 1,196 shifts, every clamp open     198 s
                                                  in every shift
   check-power-cycle  P11 eco 6_final.odb  pass   1,966 cycles, 565 with the clamps closed, traces        142 s
                                                  equal
   check-xcheck       P11 eco 6_final.odb  pass   no unknown control output after reset (698 cycles)     62 s
   check-clock        P11 eco 6_final.odb  pass   utilization 57.5%, SLVT 6.3%. At SS: ``clk``           86 s
                                                  insertion 354.7 to 403.1 ps, skew 48.4 ps, ``pclk``
                                                  skew 4.3 ps, port flops within 21.3 ps of their
                                                  mean of 375.4 ps. At FF: ``clk`` insertion 199.2
                                                  to 245.8 ps, skew 46.6 ps, port flops within
                                                  20.6 ps of their mean of 225.1 ps. From the
                                                  extracted SPEF
   check-views        P11 views            pass   795 LEF signal pins, supplies VDD, VDD_SW and VSS,     n/a
                                                  832 delay tables in each view, fast over slow 0.47
                                                  to 0.71
   check-chip         P11 views            pass   1,455 slacks compared at each corner, worst            2 s
                                                  difference +42.8 ps at SS (tolerance 51) and
                                                  +28.7 ps at FF (38), both at ``out_ready`` setup
   check-scan-flush   P10 eco 6_final.odb  pass   16 chains, as in P9, 1,196 shifts, every clamp open     250 s
                                                  in every shift
   check-power-cycle  P10 eco 6_final.odb  pass   1,966 cycles, 565 with the clamps closed, traces        168 s
                                                  equal
   check-xcheck       P10 eco 6_final.odb  pass   no unknown control output after reset (698 cycles)     70 s
   check-clock        P10 eco 6_final.odb  pass   utilization 57.7%, SLVT 6.4%. At SS: ``clk``           106 s
                                                  insertion 354.8 to 426.4 ps, skew 71.6 ps, ``pclk``
                                                  skew 4.7 ps, port flops within 24.2 ps of their
                                                  mean of 373.5 ps. At FF: ``clk`` insertion 201.2
                                                  to 254.4 ps, skew 53.1 ps, port flops within
                                                  25.5 ps of their mean of 223.9 ps. From the
                                                  extracted SPEF
   check-views        P10 views            pass   795 LEF signal pins, supplies VDD, VDD_SW and VSS,     n/a
                                                  832 delay tables in each view, fast over slow 0.47
                                                  to 0.67
   check-chip         P10 views            pass   1,455 slacks compared at each corner, worst            3 s
                                                  difference +43.0 ps at SS (tolerance 51) and
                                                  +29.5 ps at FF (38), both at ``out_ready`` setup
   check-scan-flush   P9 eco 6_final.odb   pass   16 chains (12 x 934 or 935, 650, 651, 651, 81),         259 s
                                                  1,196 shifts, every clamp open in every shift
   check-power-cycle  P9 eco 6_final.odb   pass   1,966 cycles, 565 with the clamps closed, traces        193 s
                                                  equal
   check-xcheck       P9 eco 6_final.odb   pass   no unknown control output after reset (698 cycles)     76 s
   check-clock        P9 eco 6_final.odb   pass   utilization 57.7%, SLVT 6.4%. At SS: ``clk``           124 s
                                                  insertion 353.8 to 426.0 ps, skew 72.2 ps, ``pclk``
                                                  skew 4.8 ps, port flops within 26.1 ps of their
                                                  mean of 373.7 ps. At FF: ``clk`` insertion 201.6
                                                  to 253.8 ps, skew 52.2 ps, port flops within
                                                  26.8 ps of their mean of 223.9 ps. Arrivals by
                                                  clock gate and unit are listed too. From the
                                                  extracted SPEF
   check-views        P9 views             pass   795 LEF signal pins, supplies VDD, VDD_SW and VSS,     n/a
                                                  832 delay tables in each view, fast over slow 0.47
                                                  to 0.68
   check-chip         P9 views             pass   1,455 slacks compared at each corner, worst            3 s
                                                  difference +43.2 ps at SS (tolerance 51) and
                                                  +30.1 ps at FF (38), both at ``out_ready`` setup
   check-scan-flush   P8 eco 6_final.odb   pass   16 chains (12 x 909 or 910, 650, 651, 651, 81),         246 s
                                                  1,180 shifts, every clamp open in every shift
   check-power-cycle  P8 eco 6_final.odb   pass   1,966 cycles, 565 with the clamps closed, traces        193 s
                                                  equal
   check-xcheck       P8 eco 6_final.odb   pass   no unknown control output after reset (698 cycles)     72 s
   check-clock        P8 eco 6_final.odb   pass   utilization 56.5%, SLVT 6.0%. At SS: ``clk``           76 s
                                                  insertion 323.8 to 414.3 ps, skew 90.5 ps, ``pclk``
                                                  skew 5.5 ps, port flops within 23.1 ps of their
                                                  mean of 366.3 ps. At FF: ``clk`` insertion 180.7
                                                  to 253.2 ps, skew 72.5 ps, port flops within
                                                  27.2 ps of their mean of 218.2 ps. From the
                                                  extracted SPEF
   check-scan-flush   6_final.odb          pass   16 chains (12 x 910, 605, 606, 606, 81), 1,135          200 s
                                                  shifts, every clamp open in every shift
   check-scan-flush   4_cts.odb            pass   as on 6_final.odb                                      273 s
   check-scan-flush   3_3_place_gp.odb     pass   as on 6_final.odb                                      289 s
   check-power-cycle  6_final.odb          fail   ``in_ready`` and ``out_valid`` X from the first cycle   210 s
                                                  with the rail off, clamp 189 output X
   check-power-cycle  5_1_grt.odb          fail   as on 6_final.odb                                      206 s
   check-power-cycle  4_cts.odb            fail   as on 6_final.odb                                      282 s
   check-power-cycle  3_3_place_gp.odb     fail   clamp 189 output X with the rail off, then X on         146 s
                                                  ``out_data`` and ``scan_out[14:11]``
   check-power-cycle  1_2_yosys.v          pass   1,966 cycles, 566 with the clamps closed, traces        238 s
                                                  equal, counters as expected, longest egress pause
                                                  10 cycles
   check-xcheck       6_final.odb          pass   no unknown control output after reset (698 cycles)     81 s
   check-xcheck       4_cts.odb            pass   as on 6_final.odb                                      74 s
   check-xcheck       1_2_yosys.v          pass   as on 6_final.odb                                      33 s
   check-clock        6_final.odb          pass   utilization 56.9%, SLVT 10.7%, ``clk`` insertion       49 s
                                                  334.6 to 495.1 ps (mean 368.6), skew 160.4 ps,
                                                  ``pclk`` insertion 90.5 to 92.9 ps, skew 2.4 ps,
                                                  port flops at most 24.0 ps from their mean of
                                                  363.0 ps (west 339.1 to 375.6, east 350.7 to
                                                  378.1), all from the extracted SPEF
   check-clock        6_final.odb,         fail   ``clk`` insertion 399.1 to 585.2 ps, skew 186.1 ps,     30 s
                      placement estimate          port flops up to 60.2 ps from their mean of 432.5
                                                  ps (west 404.6 to 492.6, east 426.6 to 440.9)
   check-clock        4_cts.odb            fail   as 6_final.odb with the placement estimate, SLVT        34 s
                                                  10.1%, utilization 56.8%
   ================== ==================== ====== ====================================================== =====

The rows marked P23 are of the final (ECO) database of run P23, the run of
record of release 1.5, on which ``make signoff`` ran every target of this
table beside the sign-off run. The row marked P22 is of the placed database
of run P22 (release 1.5 before its clamp gate was kept), and the first row
marked P21 is of the testbench with the short faults on run P21's database
(release 1.4), which fails it because its clamps open when ``sw_pwr_good``
rises before the sequencer has seen the fall.

The other rows marked P21 are of the final (ECO) database of run P21, the run of
record of release 1.4, on which ``make signoff`` ran every target of this
table beside the sign-off run. The three rows after them are of the
power-cycle testbench with the torn captures of section 4, on the databases
of run P19 (the RTL of commit 63d8aa7) and on the final database of run
P18. Release 1.3 fails it because its egress merge
counts the release credit take at the edge that captures it. The other rows
are of the testbench before the torn captures.

The rows marked P18 are of the final (ECO) database of run P18, the run of
record of release 1.3, and those marked P17 of run P17 before it, whose two
failures are described in the run records (runs.rst, section 21). The rows
marked P11 are of run P11, the run of record of release 1.2, those marked P10 of run P10 before it, and those marked P9 of
run P9, the release run before that; in each, ``make signoff`` ran every
target of this table beside the sign-off run.
The rows marked P8 are of the run of record before P9; the
other rows are of earlier runs, whose faults are described below
and are fixed since run P7 (review cases C6 to C8). Run P7's database gave the
same results as P8's (P8 changed only the threshold of 27 cells); before run
P8, check-clock measured at SS alone.

The failing inputs failed in every run: ``+break_chain`` at shift 605 of chain
12, ``+scan_mode_low`` on the first shift, ``+broken_clamp`` at the first cycle
with the rail off, the resets held unknown in ``xcheck.sh --selftest``, the
tightened limits on SLVT share and port flops, the views with their corners
swapped in check-views, and the models of the other corner in check-chip
(2,223 slacks apart in run P11, 2,217 in P10, 2,238 in P9). On the final database the port
flops meet their limit with the extracted parasitics and miss it with the
placement estimate, so a database without SPEF gives only an estimate of
this figure.

The power-cycle failures come from the flow, which moves repair and clock
buffers into the domain. Its repair buffers ``u_switched/place14725`` and
``u_switched/place14726`` stand in the VDD_SW region and drive the enables of
12 clamps (189, 195, 203 to 205, 212, 213, 215, 219 to 221 and 224), so those
clamps float when the rail is off. From the clock tree on, the region also
holds the root buffers of the ``clk`` tree (``u_switched/clkbuf_0_clk`` and
``u_switched/clkbuf_0_clk_regs``), so the always-on flops behind them lose
their clock with the rail. In all, 121 cells of the domain drive always-on
cells other than clamps in ``6_final.odb`` (57 in ``3_3_place_gp.odb``). In
addition, ``scan_out[14:12]`` are driven straight from VDD_SW flops without a
clamp, so they are unknown in functional mode with the rail off. These faults
are open, and the check must be run again on a flow run that fixes them.

To separate the two faults, the power-cycle run on ``6_final.odb`` was repeated
by hand with the forces removed from the 3,715 buffers that the flow inserted
under ``u_switched`` (names from ``place``, ``hold``, ``clkbuf``, ``clkload``,
``rebuffer``, ``wire``, ``load_slew`` and ``clone``). That run passed every
check of the testbench, and its trace differed from the reference only in
``scan_out[14:12]``.
