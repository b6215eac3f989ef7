.. ======================================================================
.. runs.rst -- table and records of the flow runs
.. ======================================================================

Fragment Normalizer Runs
========================

1 Run table
-----------

The runs that decided something are listed below. Timing is setup in the func
mode at the SS corner with 5% OCV derates and 30 ps uncertainty. Up to the
detailed placement it comes from OpenROAD with placement parasitics and ideal
clocks (``scripts/report_placed.tcl``); for a routed run it comes from the
sign-off command on extracted parasitics, with hold at its worst corner. DRC
counts the detailed router's violations. Cell area and utilization of routed
runs include the tree, repair buffers and taps, and rest on the typical-only
SRAM views for timing, so their slacks are estimates.

.. table:: Runs

   ==== ======== ============== ======= ========== ====== ======== ===== ================ ===========
   Run  RTL      Stage reached  WNS ps  TNS ns     Hold   Overflow DRC   Cell area um2    Util
   ==== ======== ============== ======= ========== ====== ======== ===== ================ ===========
   P1   243f966  global place   -190    -389.3     n/a    n/a      n/a   about 9,600      n/a
   P2   fbba6ec  global place   -231    -44.2      n/a    n/a      n/a   11,105           54.2%
   P3   a4d384c  detail place   -124.5  -76.1      +12.5  n/a      n/a   11,138           55%
   R1   7fdcf5f  detail place   -68.8   -6.2       +5.0   n/a      n/a   n/a              n/a
   P4   a4d384c  GDS            -89.4   -70.4      +2.6   0        0     12,057           56.9%
   P5   b248867  GDS            -28.1   -0.649     +3.0   0        0     12,057           56.9%
   R3   5c976ed  detail place   -53.9   -4.46      +12.7  n/a      n/a   n/a              n/a
   R4   ef791b1  detail place   -13.6   -0.64      +11.6  n/a      n/a   n/a              n/a
   R5   0c2ccd0  detail place   +12.2   0          +3.8   n/a      n/a   n/a              54.8%
   P6   0c2ccd0  global route   -47.1   -0.108     +10.0  0        n/a   n/a              n/a
   P7   0c2ccd0  GDS, ECO       +12.3   0          -4.5   0        0     11,872           56.5%
   P8   0c2ccd0  GDS, ECO       +12.3   0          +2.1   0        0     11,872           56.5%
   P9   360632f  GDS, ECO       +11.4   0          +4.4   0        0     12,387           57.7%
   ==== ======== ============== ======= ========== ====== ======== ===== ================ ===========

2 P1: first placement of the full design
----------------------------------------

The first full-size synthesis gave 77,111 cells (21,526 um2 with the macros).
At the floorplan, repair_timing stopped at -390 ps on paths from sw_pwr_good
through the 531 clamp cells into the classifier, which the flow SDC times as
an asynchronous bound. In the func mode, 4,175 endpoints failed at global
placement, in these groups:

.. table:: P1 failing groups

   ================================= ========= ===========
   Group                             Endpoints Worst ps
   ================================= ========= ===========
   classifier, internal              1,888     -190
   out_ready to egress merge         1,194     -88
   hold manager, internal            959       -162
   digest engine, internal           45        -164
   power control to hold manager     33        -114
   release unit to hold store        16        -47
   ================================= ========= ===========

The worst classifier path ran 30 levels from s2_use_bypass through the class
decision into the drop flags and the write-back queue. The RTL was changed at
each cause: the queue push goes through a stage register, queue room is
reserved without waiting for the compare, S3 loads on s2_valid, the next-link
array has decoded write enables and a registered free-list successor, the
digest compare takes registered one-hot selects, and out_ready reaches only the
egress pointer and the output flops' enables.

3 P2: after the timing changes
------------------------------

Synthesis gave 80,587 cells and the floorplan check passed every item
(utilization 54.2%, core 291.6 x 145.8 um, 16 scan chains complete, port flops
within 8 um of their edge). TNS improved from -389 ns to -44 ns and the
classifier and merge groups closed. The remaining misses are:

.. table:: P2 failing groups

   ================================= ========= ===========
   Group                             Endpoints Worst ps
   ================================= ========= ===========
   hold manager, internal            909       -160
   digest engine, internal           457       -67
   release unit, internal            7         -173
   u_buffer flop to scan_out[11]     1         -231
   classifier to in_ready            1         -8
   ================================= ========= ===========

The placed WNS target of -47 ps is not met, and the item stands in
signoff/pending. The scan_out path runs from an ingress flop on the west edge
to a south pin and needs the chain's last flop moved or a buffer at the pin.
The shift and mbist constraint checks of this run failed (2,262 scan-data pins
reported unconstrained in shift, and the mbist SDC's BIST select query matched
nothing); both are listed in signoff/pending.

4 P3: detailed placement with the mode checks passing
-----------------------------------------------------

The BIST select nets are kept by name through synthesis and held through the
buffer removal of global placement, and the shift check sets the VDD_SW clock
gate's endpoints aside. All four mode checks and the twelve floorplan items
pass, and ``signoff --early`` passes on the placed database. CI's flow part took
1,227 s. Every failing endpoint is in the hold manager's next-link array:

.. code-block:: text

   u_switched/u_hold.next_link[349]$_SDFFE_PP0P_/D   889.18  1013.67  -124.49 (VIOLATED)
   Startpoint: u_switched/u_hold.u_descriptor_ram.u_macro

The path is the descriptor read (240 ps with the SRAM derate), a compare of
about 12 levels for the placement decision, and the decision fanned out to the
write enables of 128 links. Run R1 (the same flow on RTL 7fdcf5f) registers
the link write and forwards the waiting link to the free-list and release
reads, restores the free count from a copy saved at the segment's start, and
selects the store address by the release unit's state. WNS moved from -124.5
to -68.8 ps and TNS from -76.1 to -6.2 ns. The worst paths left are the
free-list successor read (-68.8 ps), the descriptor write data through a
granule incrementer (-37.7 ps) and the descriptor compare into the write
select (-36.7 ps). A second attempt (a one-hot successor select and an 18-bit
compare) gave -80.2 ps and was not kept.

5 P4: first pass to GDS
-----------------------

The a4d384c RTL went through the clock tree, global and detailed routing and
the final stage, and a whole sign-off run judged the result.

.. table:: P4 by stage

   ================== ========= ========== ======== =========================================
   Stage              WNS ps    TNS ns     Hold ps  Note
   ================== ========= ========== ======== =========================================
   clock tree         -90.3     -66.5      +10.0    6,234 hold buffers, most at the hold
                                                    store's write data (fakeram hold 50 ps)
   global route       -112      n/a        n/a      no overflow (20.4% of resources used)
   detailed route     n/a       n/a        n/a      0 violations after 7 iterations, 56 min,
                                                    32 GB at 8 threads
   sign-off, SS/FF    -89.4     -70.4      +2.6     1,625 of 26,899 endpoints fail setup
   ================== ========= ========== ======== =========================================

The first attempt at the tree stopped in repair with 14,601 failing
endpoints, all at scan-enable pins: repair_design had built the scan_en net as
a chain of 35 buffers (2.1 ns), and the flow SDC timed it at the core clock.
scan_en and scan_mode change only in test at 10 ns, so the flow SDC now gives
their paths ten core periods. The first global route then stopped with
DRT-0297: the region sorting renamed a repair buffer inside an incremental
route, which finds its cells by name. Renaming now waits for the end of the
stage.

The sign-off run passed lock, design, bench, coverage, mutants, gatesim, size,
structure, crossings, equiv, placement, macros, parasitics, corners, power
(113.8 mW), drc, exceptions, constrained, sdc and goals. It failed on these:

.. table:: P4 sign-off misses

   ============ ====================================================== ==========================================
   Check        Finding                                                Cause and fix
   ============ ====================================================== ==========================================
   grid, ir     1,177 VDD_SW and 168 VDD pins cut off; drop not run    repair buffers named inside u_switched but
                                                                       placed on VDD rows, and cells renamed into
                                                                       the domain after global_connect; buffers
                                                                       now take their domain from their
                                                                       connections and their supply pin by hand
   lvs, routing 2 shorts and 2 opens between VDD and VDD_SW            the same cells
   slack        -89.4 ps, release unit plan registers                  RTL (run R1 and later)
   clocks       port registers 72.8 ps from their mean (limit 47.2),   the last flops of the VDD_SW scan chains
                clock slew 128.7 ps at TT (limit 60)                   sit behind the domain's clock gate; the
                                                                       macros hung on leaf nets lengthened them,
                                                                       so the long clock wires are now repaired
   electrical   69 pins over the 0.32 ns slew limit at SS              slew and load repaired with 20% margin
   rtl          1,166 registers differ                                 the RTL had moved on to R1 when the run
                                                                       read it; not a fault of the layout
   record       no runs/signoff.csv row                                written by the next whole run
   ============ ====================================================== ==========================================

The netlist power-cycle simulation of this layout failed: clamp-enable
buffers and the root of the clk tree had been adopted into VDD_SW (the old
adoption test read an iterm flag that is never set, so every buffer in the
region joined the domain), and scan_out[14:12] came straight from VDD_SW
flops. The VDD_SW chains now reach their ports through clamps. The same
simulation passed on the synthesized netlist. The scan flush, four-state reset
and clock checks passed on this layout (utilization 56.9%, SLVT 10.7%, clk
insertion 335 to 495 ps).

6 R3 to R5: RTL timing changes before the freeze
------------------------------------------------

These runs took the RTL from R1 to the frozen state, each judged at detailed
placement with the flow of commit 0a39c71 (hold at SS only, placement
parasitics).

.. table:: Timing changes R3 to R5

   ===== ================================================ ================================
   Run   Change                                           Effect
   ===== ================================================ ================================
   R3    successor read of the free list split into       free_next -68.8 to +35.9 ps,
         eight groups with their own index copies;        descriptor write data -37.7 to
         18-bit append compare (both ends lie within      +268 ps
         the 65,536-byte hold window); a full block's
         end granule registered at its first beat
   R4    release and command writes test the queue        classifier fill -33.7 ps to
         count alone (S1 and S2 are empty then,           met; WNS -13.6 ps at the event
         asserted); release plan ceilings registered      queue from ev_ready
         one state earlier
   R5    S2 drop flag read in S1 with that cycle's        WNS +12.2 ps, TNS 0
         writes applied (asserted equal to the drop
         vector); event queue entries built for both
         outcomes of ev_ready
   ===== ================================================ ================================

The worst paths left in R5 are the context macro's address from the ingress
buffer's issue pointer (+12.2 ps), the hold manager's pending link (+15.3 ps)
and the merge credits from out_ready (+16.3 ps). The bench passes every run at
a rate of 100, mutants catch 28 of 30, and a Verilator build with assertions on
ran all ten bench runs without an assertion message. The three new invariants
rest on those assertions and are not proved. Routing and hold at FF were not
run on this RTL.

7 P5: second pass to GDS, the sign-off run of record
----------------------------------------------------

Run P5 took the R1 RTL (commit b248867) through the flow with the fixes from
P4: added buffers take their supply domain from their connections, the VDD_SW
scan chains end in clamps, the macros hang one level above the register
leaves, long clock wires are buffered again, and slew and load are repaired
with 20% margin. Its whole sign-off run wrote ``runs/signoff.csv``.

.. table:: P5 by stage

   ================== ========= ========== ======== =========================================
   Stage              WNS ps    TNS ns     Hold ps  Note
   ================== ========= ========== ======== =========================================
   detailed place     -103      -3.5       n/a      before the domain's macros counted as
                                                    members; the flow was restarted here
   clock tree         -49.1     -1.68      +10.0    4,409 hold buffers (6,234 in P4)
   global route       n/a       n/a        n/a      no overflow (19.8% of resources used)
   detailed route     n/a       n/a        n/a      0 violations, 51 min, 32 GB
   sign-off, SS/FF    -28.1     -0.649     +3.0     78 of 26,937 endpoints fail setup
   ================== ========= ========== ======== =========================================

The sign-off run passed 24 checks: placement, size, structure, design,
crossings, grid, lvs, equiv, bench, parasitics, corners, coverage, macros,
power, routing, gatesim, ir, drc, mutants, exceptions, clocks, constrained, sdc
and goals. The grid, LVS and routing faults of P4 are gone. The figures are
listed below; power and drop rest on the typical-only SRAM views and the
macro powers of the specification, so they are estimates.

.. table:: P5 sign-off figures

   ============================== ==============================================
   Figure                         Value
   ============================== ==============================================
   setup slack, SS                -28.1 ps (descriptor read to pending link)
   hold slack, worst corner       +3.0 ps
   power, workload                114.1 mW (70.0 mW of it in the macros)
   static drop VDD                1.22% (8.6 mV), at the context macro
   static drop VDD_SW             1.45% (10.2 mV), at the descriptor macro
   static drop VSS                2.07% (14.5 mV), limit 2.4%
   clock latency, skew            336 ps mean, 223 ps
   port register skew             39.4 ps (limit 47.2 ps)
   cell area, utilization         12,057 um2, 56.9% with the tree and repair
   ============================== ==============================================

It failed three checks, listed in signoff/pending: slack (above), electrical
(13 clock pins up to 0.523 ns of slew where a macro shares a net with leaf
buffers, and 7 scan ports without a port buffer, since the chains are stitched
after the flow buffers the ports) and rtl (173 registers differ and 74 are
undecided, most in the release unit, whose state register synthesis recoded,
and 64 in the digest's partial CRC registers; the cause is not found, and a
synthesis mismatch is not ruled out, although gatesim passes on both netlists).

The project's own checks on P5: the scan flush passes through all 16 chains
(12 of 910 flops, 3 of 612, 1 of 81) and fails on its two bad inputs; the clock
check passes (SLVT 8.1%, port flops within 29.8 ps of their 363.5 ps mean,
limit 30 ps). The power-cycle and four-state checks fail on P5's netlist: after
reset in_ready stays unknown. The cause is four-state pessimism in that
synthesis, not a missing reset. The sweep index's next state during reset came
out as Q AND NOT Q (OA21 of Q with OAI21 of Q), which is 0 in logic and unknown
in simulation, and the unknown index reaches the context macro and the
classifier's state:

.. code-block:: text

   _015260_ <- OA21x2  u_classifier.sweep_index[4]  A1=Q(x) A2=0 B=_037900_(x)
   _037900_ <- OAI21x1 A1=1 A2=1 B=Q(x)

The synthesized netlist of the frozen RTL (run R5) passes both checks: the
four-state check after 698 cycles, and the power cycle over 1,966 cycles, 566
of them with the clamps closed, with every output equal to the run with the
rail kept on. The frozen RTL has not been routed yet.

8 P6: the frozen RTL, stopped at detailed routing
-------------------------------------------------

Run P6 took the frozen RTL (commit 0c2ccd0) through the flow of commit
5043842, with three changes from P5: synthesis keeps the RTL's state
encodings (``-nofsm``), so that the final netlist matches the RTL register by
register; every macro gets its own BUFx4 clock buffer beside its clock pin; and
every scan port gets a buffer beside its pin at stitching. Detailed placement
gave -41.5 ps (TNS -0.26 ns). Timing repair after the tree reached -42.3 ps and
after global routing -47.1 ps, with only three endpoints failing:
``scan_out[12]`` to ``[14]``. Their path runs from the asynchronous
``sw_pwr_good`` through the clamp enable and the scan clamp, which stood at
the region's south edge, to the port buffer at the pin: 56 ps of it was the
wire from the clamp to the buffer (case C9 of the design review).

Sign-off's rtl check on P6's placed netlist found every register and macro
input equal to the RTL; 66 of 40,961 compare points (the digest's partial CRC
registers) rest on 20,000 random cycles. The four-state and power-cycle checks
passed on the same netlist. P6's detailed route was stopped by the kernel for
lack of memory when P7's detailed route started beside it: two detailed routes
of this design do not fit in the machine's 47 GB.

9 P7: the frozen RTL to GDS, with the ECO stage
-----------------------------------------------

Run P7 is P6 with the scan clamps moved beside their port buffers (commit
31bdcde), restarted from P6's I/O placement (same synthesis and floorplan) at
7 threads. The ECO stage of commit 8d837c7 then ran on its routed database.

.. table:: P7 by stage

   ================== ========= ========== ======== =========================================
   Stage              WNS ps    TNS ns     Hold ps  Note
   ================== ========= ========== ======== =========================================
   clock tree         -15.6     -0.016     +10.0    3,862 hold buffers
   global route       +0.2      0          +10.0    no overflow (19.5% of resources used),
                                                    449 more hold buffers
   detailed route     n/a       n/a        n/a      0 violations, 52 min, 31 GB
   final report       -7.6      -0.009     -11.8    OpenRCX extraction, both corners
   ECO, macro clocks  -7.6      -0.009     -4.5     10 macro clock buffers BUFx4 LVT to
                                                    SLVT in place
   ECO, Vt swaps      +12.3     0          -4.5     163 cells to SLVT, no cell moved
   ================== ========= ========== ======== =========================================

The hold misses come from the macros' clock buffers (case C10 of the design
review). Each stands at its macro's clock pin, at the top of the core, at the
end of a wire of 65 to 150 um from its tree net, and after routing the macros'
clocks arrived late enough that 44 hold store inputs missed hold at FF by up to
11.8 ps. The estimates before routing did not show it (+10.0 ps after the
repair at global route). The extraction of the final report and sign-off gave
the same slacks (-7.6 and -11.8 ps for this database).

Three ECO attempts were made on the routed database:

- Delay buffers at the 44 inputs (125 BUFx2 in three rounds, +5.1 ps
  estimated), legalized with every other cell locked, and their nets, the nets
  of 927 cells beside them and 11 nets with wire stubs routed again: the
  detailed router left 1,040 violations after 64 passes, crowded in the hold
  store's pin channels.
- BUFx10 SLVT for the ten macro clock buffers (+3.2 ps estimated), with 130
  nets routed again: 399 violations left after 64 passes. Both attempts also
  stopped once with DRT-1231 on the same scan-enable pin of a release unit
  flop, and went on after its net was routed again.
- The run of record: the macro clock buffers to SLVT in place (same footprint,
  no wire touched), which brings hold to -4.5 ps, and setup closed by 163 Vt
  swaps (+12.3 ps). The stage does no routing (``ECO_ROUTE = 0``).

Sign-off of an earlier state of this database (Vt swaps alone) already showed
setup met in every mode, every electrical item met (the macro clock buffers
and scan port buffers cleared P5's slew and port-buffer misses), and the rtl
check passing; its LVS found 10 wire pieces of the database missing from the
GDS, at the ends of nets where the detailed router left a segment of a few nm
with no end extension (``flow/wire_stubs.py`` finds 11 such nets). That
database had been written by a first version of the ECO stage that ran
OpenRCX in its own session, which rewrote the wires (235,469 wire segments in
its DEF against 1,750,736 in the base run's). The stage now reads the base
run's extraction instead, and the run of record passes LVS with the same
stubs in place, so rerouting them is not needed. The stub repair ran only
with ``ECO_ROUTE = 1``, a mode that was removed after run P8.

The sign-off run of record (``runs/signoff.csv``, written by it) passed 25
checks: lock, placement, size, structure, grid, design, crossings, equiv, lvs,
parasitics, corners, macros, bench, coverage, power, ir, gatesim, routing,
drc, mutants, constrained, clocks, exceptions, sdc and goals. Its items
failed in three checks: slack (hold at FF, -4.5 ps at 8 of 27,159 endpoints in
every mode), and electrical, slack and rtl each for pending rows of P5 under
which nothing failed any more (clock slew, port buffers, setup, the RTL
comparison), which have been removed from ``signoff/pending``. A run of those
three checks with the new pending list then gave electrical and rtl passing
and slack open (the hold row). The verdict lines and the own checks' results
are in ``runs/p7_signoff.txt``.

.. table:: P7 sign-off figures

   ============================== ==============================================
   Figure                         Value
   ============================== ==============================================
   setup slack, SS                +12.3 ps
   hold slack, FF                 -4.5 ps (classifier forward data to the hold
                                  store's write data)
   power, workload                113.5 mW
   static drop VDD                1.26% (8.8 mV), at the clk tree root
   static drop VDD_SW             1.45% (10.1 mV), at the descriptor macro
   static drop VSS                2.05% (14.4 mV), limit 2.4%
   port register skew, SS         26.7 ps (limit 47.2 ps)
   clock slew, TT                 at most 23.8 ps (limit 60 ps)
   cell area, utilization         11,872 um2 (sign-off); 56.5% with taps
   synthesized cells              80,976
   ============================== ==============================================

The project's own checks on P7's final database all pass and fail on their
bad inputs: the scan flush through all 16 chains (1,180 shift cycles), the
power cycle (1,966 cycles, 565 with the clamps closed, every output equal to
the run with the rail on), the four-state reset check (698 cycles) and the
clock check (utilization 56.5%, SLVT 6.0%, clk insertion 323.8 to 414.3 ps,
skew 90.5 ps, pclk skew 5.5 ps, port flops within 23.1 ps of their 366.3 ps
mean, all from the extracted SPEF).

10 P8: hold closed on P7's routed database
------------------------------------------

Run P8 is the ECO stage of commit 4f505f3 on P7's routed database, with no
new placement or routing. After the macro clock buffers and the setup swaps,
the stage now takes the cells on each path that misses hold at FF (or has
less than 2 ps) to the next slower threshold, where every output of the cell
has at least 40 ps of setup slack. One round moved 27 cells from LVT to RVT:
the 16 classifier flops that launch the forward data into the hold store's
write data, and 11 buffers on the same paths. A swap keeps the footprint and
the pins, so no cell moved and no wire changed, and the layout picture is
the same as P7's.

.. code-block:: text

   eco: after 163 swaps (0 refused for hold) setup WNS 12.3 ps, TNS 0.0 ps, hold WNS -4.5 ps
   eco: hold round 1: 16 endpoints under 2 ps, 27 cells to a slower threshold; setup WNS 12.3 ps, TNS 0.0 ps, hold WNS 2.1 ps
   eco: SLVT share 6.0% of 84061 core cells

.. table:: P7 and P8 at sign-off

   ============================== ================ ================
   Figure                         P7               P8
   ============================== ================ ================
   setup slack, SS                +12.3 ps         +12.3 ps
   hold slack, FF                 -4.5 ps          +2.1 ps
   hold endpoints missing         8 of 27,159      0
   power, workload                113.47 mW        113.47 mW
   verdict                        FAIL (slack)     PASS
   ============================== ================ ================

The whole sign-off run of record (``signoff run signoff/normalizer.toml -j 8
--record``, commit 4f505f3 with an empty pending list) passed all 28 checks
that apply, and a second run with ``--release`` passed all 29, the figures
record included. The run of record used the stage before its unused routing
mode was removed; the stage of commit 4f505f3, run again into a separate
variant, gave the same netlist and DEF. The verdict lines are in ``runs/p8_signoff.txt``.

The port register skew of sign-off, over all 853 port registers of ``clk``,
is 26.7 ps at SS and 30.3 ps at FF (limit 47.2 ps). The clock check, over the
671 ingress and egress port flops that the specification balances, gives
23.1 ps at SS and 27.2 ps at FF against 30 ps. The fast corner weighs the
wires more against the cells, which spreads the arrivals.

Two weaknesses stay. The estimates before routing did not show the macros'
late clocks (+10.0 ps of hold after repair at global route, -11.8 ps on the
routed database), so hold at the macros is only known after extraction, and
the margin left at FF is 2.1 ps. The incremental detailed route of the ECO
stage did not converge on this design, so a later change that needs new
cells or wires has no scripted stage yet.

11 Clock skew of run P8 by branch
---------------------------------

The clock check of run P8 gave a ``clk`` skew of 90.5 ps at SS, insertion
delays from 323.8 to 414.3 ps over 12,889 pins (extracted SPEF). The check now
sorts the pins by the clock gate above them and by top-level unit, which gives
the figures below for the same database (``make check-clock``, SS).

.. table:: clk arrivals of run P8 at SS by branch (ps)

   ================== ======================== ====== ====== ====== ======
   Gate               Unit                     Pins   Min    Mean   Max
   ================== ======================== ====== ====== ====== ======
   VDD_SW clock gate  hold manager             1,277  323.8  340.6  360.0
   VDD_SW clock gate  release unit             648    324.6  347.4  391.3
   VDD_SW clock gate  VDD_SW BIST              27     331.2  342.9  352.5
   VDD_SW clock gate  macros (5)               5      372.4  391.6  414.3
   none               classifier               5,455  341.5  362.0  389.4
   none               egress merge             3,534  344.6  366.1  382.5
   none               digest engine            1,097  345.7  362.3  382.2
   none               APB                      598    350.5  360.9  373.7
   none               event queue              179    350.5  361.0  373.1
   none               power control, resets    37     362.5  367.5  375.4
   none               always-on BIST           27     362.0  369.5  372.9
   none               macros (5)               5      385.1  396.6  403.6
   ================== ======================== ====== ====== ====== ======

The skew is not intended. Its two ends are the registers of the switched
domain, whose gated tree comes out about 20 ps earlier than the ungated one
(means of 341 to 347 ps against 361 to 370 ps), and the macros, whose clocks
arrived 30 to 55 ps after the registers of their own clock because of the
unbuffered wires of design review case C10. The registers alone span 67.5 ps
(323.8 to 391.3 ps). The tree builder balances gated against ungated
branches only coarsely, and the 20 ps between them costs nothing at the
ports, since the port flops are all on the ungated tree (within 23.1 ps of
their mean). Paths between the two trees run from the hold manager into the
classifier and back, and get the skew as setup margin in one direction and
as hold margin in the other.

12 P9: macro clock branches and the power-fault change, release run
--------------------------------------------------------------------

Run P9 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
commit 360632f with an empty ``build/``, end to end: synthesis, the flow to
GDS, the ECO stage, the views, the whole sign-off run and the own checks. It
took 2 h 33 min (9,154 s) on cores 0 to 7 at 8 threads (the own checks on cores 13 and 14).
Two things changed from P7 and P8.

The RTL changed for case C12 of the design review: a released piece cut by a
power fault had left its first beat's share in a granule's digest, and the
credits of clamped release beats were lost (Verification, section 3.1). The
change adds 6,018 cells at synthesis (87,004 against 80,986).

The macros' clock branches are built at the tree (design review C10). In
P7 each macro's clock buffer stood at its clock pin and took its input over
an unbuffered wire of 65 to 150 um from a net one level above a register
leaf. The routed path from the tree to the hold store's pin showed why the
estimates missed it:

.. code-block:: text

   P7 routed, FF:  wire15396/Y (BUFx16f)        13.50  163.21
                   macro_clk_80309/Y (BUFx4)    94.08  257.29   (140 um wire and 25 fF pin)
                   u_store_0_lo.u_macro/clk      2.77  260.06

Most of the 94 ps is the RC of one long wire, which each stage estimated in
its own way (set_wire_rc at the tree, layer RC at global route, OpenRCX once
routed), so the macro's clock moved by tens of ps from stage to stage. The
macros stand in one row along the north edge, their clock pins at the top of
their pin edges 80 to 90 um above the register rows, and the only way up is
the 15 um pin channel beside each macro. A macro clock pin as a sink of the
tree builder would have put the ten macros on a tree of their own, which
clocked them well ahead of the registers in earlier runs (the reason the pins
are set aside before the tree). ``flow/cts.tcl`` therefore builds each
branch after the register tree: a BUFx12 tap beside the driver of a tree net,
BUFx12 repeaters at most 45 um apart along the driver's row and up the pin
channel, and the last one beside the pin. The tap net is chosen among the
ancestors of the register leaf nearest the pin, from the leaf upwards, as the
one whose branch brings the macro's clock nearest the mean arrival at its
clock's registers (placement estimate, SS):

.. code-block:: text

   cts: u_classifier.u_context_ram.u_macro tapped on clknet_6_1_0_clk_regs, 2 buffers, clock at 390.2 ps against a register mean of 394.6 ps
   cts: u_digest.g_bank\[0\].u_sram.u_macro tapped on clknet_3_6_0_clk_regs, 4 buffers, clock at 399.9 ps against a register mean of 394.5 ps
   cts: u_switched/u_hold.u_descriptor_ram.u_macro tapped on sw_clk, 5 buffers, clock at 377.7 ps against a register mean of 361.8 ps
   cts: u_switched/u_hold.u_store_0_hi.u_macro tapped on sw_clk, 5 buffers, clock at 396.8 ps against a register mean of 372.0 ps

The four hold store macros and the descriptor macro sit far from the root of
the VDD_SW tree (its clock gate), so even a tap on the gate's output leaves
them 6 to 25 ps after their registers' mean by this estimate. A lead of
20 ps ahead of the registers was tried first, at the tree stage only: it put
the context and digest macros 24 to 34 ps early, where run P8 had left the
writes into the context macro only 26 ps of setup, so the mean itself was
taken.

.. table:: P7 and P9 by stage (flow's own figures, func, ps)

   ======================= =============== ===============
   Stage                   P7              P9
   ======================= =============== ===============
   tree, after repair      -15.6 / +10.0   +1.3 / +10.0
   hold buffers, tree      3,862           2,972
   global route            +0.2 / +10.0    +0.1 / +10.0
   hold buffers, route     449             198
   detailed route          0 violations,   0 violations,
                           52 min, 31 GB   56 min, 33 GB
   final extraction        -7.6 / -11.8    -27.8 / -3.3
   ECO, setup swaps        163 to SLVT     190 to SLVT (6 refused for hold)
   ECO, hold swaps         27 to RVT       2 to a slower threshold
   after the ECO           +12.3 / +2.1    +11.4 / +4.4
   ======================= =============== ===============

Each entry is setup WNS / hold WNS. Hold now closes in the flow's repair
stages up to a single miss at the hold store's input (-3.3 ps, one pin),
which the ECO stage mends with two cells moved to a slower threshold. The
macro clocks at the routed database lie inside the spread of their registers
(clock check, SS): the five ungated macros at 358.7 to 370.6 ps against a
register mean of 369 to 373 ps, the five on VDD_SW at 384.2 to 395.9 ps
against 386.7 to 389.1 ps. The branch of hold store 0 high came out 2.2 ps faster than the global
route's estimate (clock gate output to the macro's clock pin: 119.7 ps
estimated, 117.5 ps routed, FF); the other branches were not split this way.

The agreement of hold at the macro inputs between global route and the routed
database is not met. The flow now reports it by macro at both stages
(``flow/macro_inputs.tcl``, FF):

.. table:: Hold at the macro inputs, global route against routed (ps)

   ============================ ============= ======== ============
   Macro                        Global route  Routed   Difference
   ============================ ============= ======== ============
   context                      28.7          20.3     -8.4
   digest bank 0                10.5          9.1      -1.4
   digest bank 1                13.8          7.4      -6.4
   digest bank 2                16.6          10.0     -6.6
   digest bank 3                11.0          4.7      -6.3
   descriptor                   13.4          7.3      -6.1
   hold store 0 high            14.8          -3.3     -18.1
   hold store 0 low             21.5          11.1     -10.4
   hold store 1 high            43.6          34.1     -9.5
   hold store 1 low             46.5          36.8     -9.7
   ============================ ============= ======== ============

The target is 5 ps, and seven of the ten macros miss it. The worst path, from
a classifier flop to the hold store's write data, was timed on a new global
route of the routed netlist (worst macro input 6.5 ps there, against 10.5 ps
in the flow's own stage) and on the extraction, which splits the difference
as follows (FF):

.. table:: Hold at hold store 0 high, wd_in[2] (FF, ps)

   =============================== ============= ======== ============
   Part                            Global route  Routed   Difference
   =============================== ============= ======== ============
   launch clock at the flop        222.5         202.2    -20.3
   flop to macro pin               87.1          77.7     -9.4
   capture clock at the macro      237.2         225.2    -12.0
   of which the macro branch       119.7         117.5    -2.2
   slack                           14.4          -3.4     -17.8
   =============================== ============= ======== ============

The branch itself is estimated well. The rest is a bias of the global route's
estimate, which puts 20 to 35% more capacitance on the nets than OpenRCX finds
(for example 20.7 against 15.2 fF on the register tree's first net, 5.2
against 3.3 fF on the path's inverter output). The register tree, with nine
levels and more wire between the root and the launching flop than the branch
has, gains more than the branch once routed, and so does the data path. The
register trees' mean arrivals at FF were 199.7 ps (VDD_SW) and 214.5 ps
(classifier) estimated against 187.4 and 194.7 ps routed. A second attempt,
the global route's layer capacitances scaled by 0.75 in the estimate of the
same netlist, overshot: the trees came out 15 to 32 ps early against the
routed figures and the worst macro input read -15.9 ps, so no single scale
corrects the estimate, and it was not adopted. The next attempt would
calibrate the layer capacitances per layer from the extraction of this run.
The miss stays listed with its figures.

The whole sign-off run of the release run gave SIGNOFF PASS with 28 checks
passing and an empty ``signoff/pending``, and wrote ``runs/signoff.csv``. The
project's own checks passed on the same database (``runs/p9_signoff.txt``).

.. table:: P8 and P9 at sign-off

   ================================= ================== ==================
   Figure                            P8                 P9
   ================================= ================== ==================
   synthesized cells                 80,976             86,994
   cell area, utilization            11,872 um2, 56.5%  12,387 um2, 57.7%
   setup slack, SS                   +12.3 ps           +11.4 ps
   hold slack, FF                    +2.1 ps            +4.4 ps
   power, workload                   113.5 mW           115.1 mW
   static drop VDD, VDD_SW, VSS      1.26, 1.45, 2.05%  1.22, 1.46, 2.07%
   clk skew, SS (clock check)        90.5 ps            72.2 ps
   port flops about their mean, SS   23.1 ps            26.1 ps
   port flops about their mean, FF   27.2 ps            26.8 ps
   port registers, sign-off, SS      26.7 ps            40.4 ps (limit 47.2)
   clock slew, TT                    23.8 ps            22.9 ps
   SLVT share                        6.0%               6.4%
   scan flush                        1,180 shifts       1,196 shifts
   power cycle                       1,966 cycles       1,966 cycles
   chip-level check, worst           n/a                +43.2 ps at SS
   difference against sign-off                          (tolerance 51),
                                                        +30.1 ps at FF (38)
   ================================= ================== ==================

The skew of the clock check fell from 90.5 to 72.2 ps at SS, now between the
registers alone: the latest pin is a hold manager flop (426.0 ps) and the
earliest a classifier flop (353.8 ps). The VDD_SW tree now comes out about
17 ps after the ungated one (means of 386.7 to 389.1 ps against 368.2 to
373.2 ps), the reverse of P8, and the macros sit inside their registers'
spread. That shift brought sign-off's port register skew, which counts the
hold manager's ``park_word`` registers as port registers of ``clk``, from
26.7 to 40.4 ps at SS against its limit of 47.2 ps. The 671 ingress and
egress port flops that the specification balances are within 26.1 ps (SS)
and 26.8 ps (FF) of their mean.

A run with ``--release`` on the same database followed, with the new
``runs/signoff.csv``: SIGNOFF PASS, 29 checks, the record check included
(24 of 24 figures within 2%). Against the record of run P8 the figures moved
as listed below, and each move has its cause in the two changes of this run.

.. table:: Recorded figures, P8 against P9

   ===================== ========== ========== =====================================
   Figure                P8         P9         Cause
   ===================== ========== ========== =====================================
   synthesized cells     80,976     86,994     the power-fault change (+6,018)
   cell area             11,872 um2 12,387 um2 the same, and 190 SLVT swaps
   wire length           594,338 um 617,787 um the same cells, and the macro branches
   timed endpoints       110,338    112,729    the 296-bit register and its control
   power                 113.47 mW  115.07 mW  the added cells (the macros draw
                                               70.0 mW in both)
   setup slack           +12.3 ps   +11.4 ps   the ECO stage's setup target
   hold slack            +2.1 ps    +4.4 ps    the macro branches and the ECO
                                               stage's hold target
   ===================== ========== ========== =====================================

