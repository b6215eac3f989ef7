.. ======================================================================
.. verification.rst -- testbench and test plan of the normalizer
.. ======================================================================

Fragment Normalizer Verification
================================

1 Testbench
-----------

The top-level testbench ``tb/normalizer_tb.sv`` instantiates the block once as
``dut`` and drives every port from the interface specification alone. It was
written from that specification without reference to the RTL. A
transaction-level reference model (``tb/normalizer_ref.sv``) serves as the
scoreboard, and the test sequences are in ``tb/normalizer_tests.svh``.

The ingress driver presents segments either from a queue filled by a directed
test or from a random generator that reads the model's flow state. Every
segment is handed to the model when its first beat is transferred, which is the
order in which the block classifies segments. The model then predicts the
egress segments of each flow, the events of each source and the counters.
Payload bytes are a fixed function of flow and offset, so every copy of a byte
is equal unless a test corrupts one on purpose. Ingress lanes outside a segment
carry random values.

Inputs are driven at the falling edge of ``clk`` and outputs are sampled 50 ps
before the rising edge. The core clock takes its period from ``+period_ns``
and ``pclk`` runs at 10 ns with an unrelated phase. All random choices come
from a private generator seeded by ``+seed``, so a run repeats exactly.

2 Checks
--------

The following checks are made in every cycle in which the specification
defines the output.

.. table:: Checks per cycle

   ================== ========================================================
   Interface          Check
   ================== ========================================================
   ingress            ``in_ready`` 0 while ``rst_n`` is low, so no beat is
                      transferred, ``in_ready`` high within 208 cycles of
                      the release of ``rst_n``
   egress             ``out_valid`` 0 in reset, valid and payload held while
                      ``out_ready`` is low, sideband constant in a segment,
                      ``out_last`` on the last beat only, data equal to the
                      flow's bytes, lanes outside the forwarded bytes 0
   egress order       segments of a flow in model order, forwarded segments
                      of all flows in ingress order, a release between the
                      segment that starts it and the next forwarded segment
   latency            in the rate run and after each power fault of the
                      resend case, an in-order beat transferred at edge n
                      leaves by edge n + 7 (on ``out_*`` after edge n + 6)
   events             ``ev_valid`` 0 in reset, event held while ``ev_ready``
                      is low, code, flow and offset as predicted per source
   APB                pclk registers with no wait state, core registers
                      within 12 pclk cycles, unmapped addresses with
                      ``apb_pslverr`` at once and read data 0
   power              ``sw_sleep_ack`` as expected in each phase
   ================== ========================================================

Every fall of ``rst_n`` after power-on is checked again 1 ps after the fall,
where ``in_ready``, ``out_valid`` and ``ev_valid`` must already be 0, and they
must stay 0 at every sample while ``rst_n`` is low. The power-on reset may
start from a random state, so it is given three samples.

At every quiet point the 14 counters and the four DROP registers are read and
compared with the model, and STATUS is compared with the expected state.

No run accepts a cut egress segment. A change of sideband before ``out_last``,
or a segment that stops short of its declared length, fails the run. This holds
also for a flow that a directed case watches outside the model, such as a flow
whose release a power fault ends.

Events are matched per source (digest, classifier, power), because only events
of one cycle have a defined order between sources. An event missing from the
stream is counted as lost, and the count must equal counter 11.

3 Runs
------

The bench has twelve runs, listed below. Each prints a summary line and ends
with ``BENCH PASS`` or ``BENCH FAIL``, and each has a watchdog of 400 us of
simulated time.

.. table:: Runs

   ======================= ==================================================
   Run                     Contents
   ======================= ==================================================
   ``+test=workload``      5,000 clocks of full-rate out-of-order traffic
                           with overlaps over 128 flows, egress and events
                           always ready; prints the power window
   ``+test=rate``          in-order and overlapping segments of 2 to 46 beats
                           over 48 flows with the latency bound, then C5
                           (two-beat segments with a piece held 60,000 bytes
                           ahead, then a new head close by) and R5 (two-beat
                           early segments of 16 flows)
   ``+test=random``        four phases of all classes, corrupted
                           retransmissions, egress and event backpressure,
                           flow commands at offsets near the wrap (seeds 1
                           and 2)
   ``+test=review``        R1, R2, R3 with C2, R4, R8, C1, C4,
                           digest forwarding, offset wrap, hold window
                           boundary, placement and no-free-block drops,
                           event queue overflow with ``ev_ready`` low, and
                           event loss while ``ev_ready`` is high 35% of
                           cycles with counter 11 checked exactly
   ``+test=model``         one sequence for each protocol-model
                           counterexample in ``tests/cases/model_*.txt``,
                           with the power loss of ``model_release_beats``
                           placed at eight successive cycles, where the
                           released piece must leave whole or not at all
   ``+test=resets``        R9: each reset alone in traffic and during a core
                           access, accesses in the first cycle after each
                           reset, 40 ns resets alone and together, ``rst_n``
                           released in each pclk cycle of a FLOW_CMD and
                           ``presetn`` asserted in each cycle of a counter
                           clear
   ``+test=power``         a power cycle in traffic, R6, R7 (request held
                           while power-good returns, withdrawn requests,
                           unrequested fall idle and during a release),
                           R10, C3, a new request at nine points of a
                           power-up, power faults at ten points of a
                           release while ``out_ready`` is low, and C12
                           (faults at eight points of a five-piece release,
                           each followed by the sender's resend)
   ``+test=faults``        short power faults at 40 points of a release,
                           falls of 1.9 ns just before an edge at 24 points
                           of a release with another flow's segments
                           waiting (edge faults), a
                           fault while an early segment is written, the
                           sleep handshake under back-to-back early
                           segments, faults at 17 points of a release from a
                           full compare window with the resend after each,
                           and ``rst_n`` falling at nine points of a cycle in
                           traffic (section 3.3)
   ``+test=bist``          register map, counter clear, memory BIST on all
                           ten macros, traffic after the sweep
   ``+test=contention``    one- and two-beat segments of 64 flows at one a
                           clock with holds and releases (write-backs meet
                           hold answers in the write-back queue), a digest
                           and a classifier event meeting a full event
                           queue in a cycle that sends one (counter 11
                           checked exactly), and flow commands on a flow
                           that holds one piece, also after a mismatch
                           dropped it
   ``+test=edges``         the edge cases of section 3.2, one section each,
                           with ``+edge=NAME`` to run one section alone
   ======================= ==================================================

The design review findings map to the runs as follows.

.. table:: Review findings

   ========= ==================================================================
   Finding   Covered by
   ========= ==================================================================
   R1, R2    review: held piece, gap fill and a segment behind it, with the
             egress order checked
   R3        review: a bad retransmission followed at once by 46 beats
   R4        review: segments S1, S4, S3, S2 of one flow
   R5        rate: figure ``early_two_beat_beats_per_100_clocks``
   R6        power: five power cycles with an idle flow's stale head
   R7        power: request and power-good in each order, faults
   R8        review: two one-beat segments on consecutive clocks
   R9        resets
   R10       power: holds and releases with ``scan_mode`` 1, acknowledge held
   C1        review: compare-only beats of a released piece, a covered piece,
             and a corrupted one
   C2        review: the segment behind a mismatch, with egress backpressure
   C3        power: restart after ``rst_n`` alone and after withdrawn requests
   C4        review: ``out_ready`` held low for 200 cycles in traffic
   C5        rate: figure ``held_far_two_beat_beats_per_100_clocks``
   C12       model: ``model_release_beats``, power: R7 fault in release, fault
             in a stalled release, fault in release and resend (section 3.1)
   ========= ==================================================================

3.1 Power fault during a release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three sections of the power run and one of the model run drop ``sw_pwr_good``
while a release is under way, and each checks the rules of the Interface
document, section 8.1. Of the pieces of the release, the first W leave whole
with ``out_last`` and nothing leaves of the rest. Event 7 and counter 10 report
exactly the pieces that did not leave, counter 9 the beats of the W pieces, and
counter 12 one fault. The segment sent after the fault shows the expected
offset, because it is compared when the pieces left and dropped as early with
event 5 when they did not.

The resend case (sections ``fault in release, resend 0`` to ``7``) opens a flow
at 0x1000, holds 512 bytes at 0x1110 as five pieces, the first of which starts
inside a granule, and sends the gap fill of 272 bytes. The fault falls at a
fixed number of cycles after the gap fill or one of the pieces starts on
egress. Once egress has settled, the bench finds W, checks the state above,
and hands the flow to the model at E, the end of the last whole piece. The
sequence that follows is listed below, and every segment of it is scored by the
model.

.. table:: Resend after the fault

   ==== ======================================== =================================
   Step Segments (offset, length)                Checked
   ==== ======================================== =================================
   1    0xFC0, 128 (below the open offset)       2 granules unchecked, 2 compared,
                                                 no egress
   2    0x1000, 1024, or the first segmentation  bytes below E compared or
        (0x1000, 272, 0x1110, 512, 0x1310, 240)  unchecked, counted by hand and by
                                                 the model, one egress segment
                                                 from E, nothing output twice
   3    0x1440, 64 with the domain off           event 5
   4    0x1000, 1024 with the domain on          32 granules compared, no mismatch
   5    0x1440, 512 held, then 0x1400, 64        four whole pieces released
   6    0x1640, 1472                             latency bound of section 2
   ==== ======================================== =================================

On the frozen RTL the model run and the three earlier power sections pass, and
no egress segment is cut. The resend case fails, which fails the power run.
The failures are listed below (seed 1, one run of
``signoff run signoff/normalizer.toml --only bench``).

.. table:: Failures of the resend case

   ======== ====== ===================================== ====================================
   Section  Cycle  Seen                                  Specified
   ======== ====== ===================================== ====================================
   resend 1 86275  step 4 gives event 1 for granule      no mismatch, since every byte is
                   0x1100, counter 4 reads 1 and the     sent unchanged
                   flow is dropped
   resend 1 88995  step 6, beat 5 leaves 9 edges after   at most 7 edges
   to 3            its transfer (and at 99101, 109220)
   resend 4 125304 step 5, no released piece leaves and  every released piece leaves and
                   ``in_ready`` stays 0                  ``in_ready`` returns
   ======== ====== ===================================== ====================================

The run stops after resend 4, so resend 5 to 7 did not run on this RTL.

The mismatch follows a fault that cut the first piece after its first beat had
reached the merge. The granule at 0x1100 holds the last 16 bytes of the gap
fill and the first 16 of that piece, whose insert is XORed into the digest.
The beat of the cut piece was inserted although it never left egress, and the
same bytes were inserted a second time when step 2 forwarded them, so they
cancel. A granule whose insert starts at lane 0 replaces the digest and hides
the fault, which is why only a piece that starts inside a granule shows it.

The latency and the stuck release grow from one fault to the next. An
instrumented copy of the bench, run on the same RTL, read the egress credit
count of u_merge, which is 8 when egress is idle. It was 6 after the fault of
the R7 section, 8 again after the C3 reset, 6 after stalled release 3, and 5,
4 and 2 after resend 1, 3 and 4. Released
beats that the clamps stop on their way to the merge never return their
credits, so fewer beats can be in flight. With 2 credits left a 4-beat piece
can never be whole in the egress buffer, and the release waits for good. The
credits come back only with ``rst_n``, which is why the power sections after
the C3 reset pass.

3.2 Edge cases
~~~~~~~~~~~~~~

The edges run holds the cases below, in its sections ``open``, ``window``,
``commands``, ``forgotten``, ``withdrawn``, ``bist`` and ``rate``. Every
segment is scored by the model, and the counters, DROP registers and STATUS
are compared at the end of each case. A case that fails resets the block with
``rst_n``, so the cases after it still run.

.. table:: Edge cases

   ======================== ================================== ==========================================
   Rule                     Case                               Check
   ======================== ================================== ==========================================
   window counted from the  flow opened at 0x10000, 100 bytes  granules below the open unchecked,
   open, count before the   in order, then 0x0FFC0 for 264     three compared, no event, the flow
   first beat for all beats bytes, also after a flow command   still forwards
                            below the old expected offset
   window of 8N granules    60 one-granule segments, resends   compared granules 8N at most, a
                            of the last 32 and 40 granules,    mismatch exactly when the changed
                            then granules 0 to 19 with a byte  granule lies in the window
                            changed in granule 10
   two flow commands while  878 bytes in order, then 974 in    both commands act, the early
   an early segment is      order and 675 early at one beat a  segment is held and released, no
   taken                    clock, the two FLOW_CMD writes     stall of ``in_ready``
                            made 0, 12 and 24 clocks after
                            the first beat
   release decided, pieces  a segment that reaches the head    the segment forwarded, nothing
   forgotten before the     waits before its last beat across  released, the store holds and
   last beat                a requested power-down, and across releases on other flows after
                            a power fault
   release after a          gap filled 2 to 6 clocks after     the piece released without a
   withdrawn request        ``sw_sleep_req`` rises, request    further segment, or lost with
                            withdrawn 0 to 2 clocks later      event 6 where the clamps closed
                                                               first, at least one release, no
                                                               acknowledge after the withdrawal
   BIST waits for releases  BIST_CTRL written while a release  BIST not running before egress
   and flow commands        waits for ``out_ready``, during a  returns, every piece whole, counter
                            release of 35 pieces, and right    10 counts the pieces still held,
                            after a FLOW_CMD that frees pieces no event, BIST_FAIL 0
   rate of two-beat         2,000 segments of 33 to 64 bytes   at least 99 beats per 100 clocks,
   segments                 over 2, 6 and 32 flows at random   figures
                                                               ``two_beat_N_flows_beats_per_100_clocks``
   BIST_FAIL of every bank  bit 0 of word 0 stuck at 1 in one  exactly the bank's bit, 1 to 4 for
                            digest bank (``+sram_stuck``)      banks 0 to 3, 10 to 13 for 4 to 7
   ======================== ================================== ==========================================

Sign-off runs the bench on the design at its default of 4 digest banks.
``make check-banks`` builds the bench with Verilator again at 2, 4 and 8
banks, where only the dut instance differs, and runs the window section
and the faults run's cut window (``+fault=window_cut``) at 2 and 8 banks, and
the BIST result with a stuck bit in bank 4 and bank 7 at
8 banks and in bank 1 at 4 banks. The bench takes the bank count from
``+digest_banks`` and checks it in CONFIG. The stuck bit is a feature of the
256x128 macro model, which is fault free without ``+sram_stuck``.

3.3 Power faults and reset edges
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The faults run times the asynchronous inputs against ``clk`` and checks the
rules below. A flow whose outcome depends on the cycle of the fault is watched
outside the model, as in section 3.1, and handed back to it afterwards. Its
tests are listed in the following table.

.. table:: Tests of the faults run

   ========================= ================================= ==================================
   Rule                      Case                              Check
   ========================= ================================= ==================================
   a power fault of 2 clock  flow 127 holds eight pieces       per fault the checks of section
   periods or more is        (0x297, 148 bytes, 0x32B, 20,     3.1, then a release and 3,944
   handled as a longer one   0x33F, 80, 0x38F, 465), a gap     bytes of in-order data at one
   (Interface, section 8.1)  fill at 0x230 of 103 bytes        beat a clock within the latency
                             starts the release, and           bound, and after the 40 faults
                             ``sw_pwr_good`` falls 10 to 63.6  1,500 clocks of random traffic
                             periods after its first beat, in  with holds and releases
                             steps of 11/8 period, for 2.0 to
                             3.2 periods (40 faults, each
                             pair of eight phases and five
                             levels once)
   a fault answers a hold    a flow holds one piece, and an    counter 8 and event 5 for the
   that is being written or  early segment of the next flow    segment (event 2 or 5 where it
   awaits its answer as      at 3000 of 1472 bytes (47 beats)  would be refused), event 7 and
   dropped (Interface,       is cut by a fault 20 or 40 clocks counter 10 with only the pieces
   sections 3.4 and 8)       after its first beat, and once    held before it, by the model
                             more with 117 of the 128 blocks
                             taken
   dropped early segments    early segments of flows 16 to     ``sw_sleep_ack`` rises within 11
   delay neither the         31, 30,000 to 50,000 bytes ahead  cycles plus 20 plus the beats of
   acknowledge nor the       of E and 2 to 45 beats long, at   the longest segment written at
   power-up (Integration     one beat a clock, with            the request or begun within 8
   notes, section 4)         ``sw_sleep_req`` rising after 500 cycles of it, and falls within
                             clocks, and the same input again  200 cycles of power-up being
                             with the rail off and power-up    allowed, counters 7 and 8 add up
                             allowed after 310 clocks          to the segments sent, counter 8
                                                               equals the drop events, and
                                                               counter 10 the count of event 6
   ``in_ready``,             ``rst_n`` falls 0.01 ns after an  the three ports 0 at 1 ps after
   ``out_valid`` and         edge of ``clk``, at 1/8 to 7/8 of the fall and at the next sample
   ``ev_valid`` are 0 from   the period and 0.02 ns before the (section 2), counters after the
   the fall of ``rst_n``     next edge, in in-order traffic    following power-up
   (Interface, section 7)    with events, each time while
                             ``in_ready``, ``out_valid`` or
                             ``ev_valid`` is 1
   ========================= ================================= ==================================

4 Outcomes left open
--------------------

Where the interface specification allows more than one outcome, the bench
accepts each of them and checks nothing more. These cases are listed below.

.. table:: Accepted alternatives

   ======================================= ====================================
   Case                                    Accepted
   ======================================= ====================================
   counter 0                               forward-path beats, or with released
                                           beats
   counter 2                               every beat of an overlapping
                                           segment, beats with a byte below E,
                                           or beats wholly below E
   counter 5 for released pieces           trimmed bytes counted or not
   several failing early-drop rules        the code of any failing rule
   segment right behind a mismatch         forwarded whole or discarded whole
   piece in release at a power fault       sent whole with ``out_last`` and
                                           not lost, or not sent and counted
                                           as lost, with E at the end of the
                                           last piece sent
   lowest 4 granules of the window after   each compared or counted as
   a fault in mid-release                  unchecked
   events kept by a full queue             4, or 5 with the output register
   access caught by ``presetn``            completes with pslverr by the 4th
                                           pclk edge after ``presetn`` rises
   event 6 with no piece held              sent or not
   core access overlapping a reset         pslverr 0 or 1, no effect after
                                           the reset
   ======================================= ====================================

The random generator avoids the cases whose outcome depends on timing inside
the block. It sends nothing to a flow for 96 beats and 160 cycles after a
corrupted retransmission, corrupts only data lying wholly below E, keeps the
hold store below 120 blocks, and sends no early segment and no gap fill while
a power transition is in progress. It never retransmits the granule that lies
exactly 32 granules below an unaligned E, whose place in the compare window
depends on whether a partly forwarded granule counts.

The following rules are not checked: the loss of a counter increment in the
cycle of an APB clear, the order of events of different sources in different
cycles, and the moment at which a flow command takes effect against segments
of its flow in flight.

5 Mutants and coverage
----------------------

The sign-off tool draws 30 mutants over all modules and 20 more in control
logic, and a mutant is caught when a run fails or hangs with it. Coverage is
taken over all runs together. The results of the bench on release 1.0's RTL
(commit 360632f), from the CI run of commit 3a0c2ac, are listed below.

.. table:: Mutants and coverage

   ========================= ============ ========
   Measure                   Result       Bar
   ========================= ============ ========
   mutants, all modules      28 of 30     26
   mutants, control logic    19 of 20     14
   RTL lines                 99.6%        90%
   RTL branches              98.8%        90%
   ========================= ============ ========

The contention run catches two mutants that no earlier run reached: a lost
segment event that is not counted when it meets a digest event and a full
event queue in a cycle that sends one, and a second free slot of the
write-back queue that stays free while it holds a flow's write-back.

The survivors of the draw before the freeze are listed below with the reason.
They change nothing that the specification defines at the ports of the RTL, or
need a run far longer than the bench allows. On release 1.0's RTL three of
them survive: the clamp enable, the egress buffer's cut and the counter bit.
The release unit's list-left flag was not drawn there, and the other two are
caught or proved equivalent. On release 1.3's RTL the draw leaves the clamp
enable of another data bit, the counter bit and the context queue's second
free slot, for which no better test has been written yet.

.. table:: Survivors

   =============================== ==============================================
   Mutant                          Reason
   =============================== ==============================================
   clamp enable of one release     The merge takes release data only with its
   data bit stuck open             valid, which has its own clamp, so the bit
                                   reaches no port while the domain's state is
                                   known. The clamps are checked by the netlist
                                   simulation of a power cycle, in which that
                                   state is unknown.
   egress buffer entry written     The entry lies past the committed beats and
   during a cut                    is free whenever a beat arrives, so it is
                                   written again before it is read. The power
                                   run cuts released pieces with ``out_ready``
                                   low and sees no difference.
   test enable of the switched     It acts only while ``scan_en`` is 1, where
   domain's clock gate stuck at 0  the specification defines no behaviour of the
                                   RTL at its ports. The scan shift simulation
                                   of the netlist covers it.
   bit 22 of counter 9 stuck at 0  The bit needs 4,194,304 released beats, about
                                   4.2 million clocks, far past the bench's
                                   40 s.
   end-of-list flag of the walk    The walk serves only flow commands, and a
   that frees a list               flow command clears the flow's list-valid bit
                                   itself. The contention run gives flow
                                   commands on flows that hold one piece.
   bit 3 of the power timer on     The timer is loaded again before any state
   the way to power-down           that reads it. The power run raises a
                                   request at nine points of a power-up.
   second free slot of the         Port B of the write-back queue writes the
   write-back queue stuck set      second free slot only when port A takes a new
                                   slot in the same cycle, and the stuck bit
                                   then also writes slot 1. No run of the bench
                                   shows the overwritten context at a port, and
                                   no test for this case has been written, so
                                   this is a weakness of the bench.
   =============================== ==============================================

The lines and branches not reached are listed in ``coverage/uncovered.txt``
of the run. They are the default arms of state decoders, the wait for room in
the write-back queue at the end of a release or a flow command, two orderings
inside the hold manager's free list, and a flow command written while the
reset sweep runs. The interface specification gives no outcome for the last
case, so no test makes it. No code is excluded.

6 Running
---------

The sign-off tool builds the bench with Verilator and runs every entry of
``design.json`` from the project root. The twelve runs take about 8 s of simulation together.
The ``test`` target of the Makefile runs the bench, the mutants and coverage
as CI does.

::

   signoff run signoff/normalizer.toml --only design,bench
   make test
   make check-banks

A run can be traced per flow with ``+trace_flow=N``, which prints every
segment, egress segment and event of that flow.
