===============
Protocol Models
===============

1 Design
========

The segment ordering protocol of the normalizer is model-checked in Murphi
with rumur before the classifier RTL is written. Two models are kept in
``model/``. The message model (``ordering.m``) follows every message between
the ingress classifier, hold manager, release unit, egress merge, digest
engine and power sequencer, one message per step. The pipeline model
(``pipeline.m``) follows the classifier cycle by cycle, from S0 capture
through the context read and classification to the write-back queue, with
the hold manager and release unit reduced to their answers.

Both models count offsets in 32-byte granules with serial arithmetic
modulo 8, so every granule is whole and a beat carries one granule. Every
offset of a flow is stored relative to that flow's expected offset, which
removes the states that differ only by position. Flows are a scalarset, so
symmetric flow states are folded, and every field that is idle is left
undefined.

The sizes below are the smallest at which requests collide.

======================  ================  ====================  ===============
Quantity                Design            ordering.m            pipeline.m
======================  ================  ====================  ===============
Flows                   128               2 (1 in two runs)     2
Hold blocks             128               3                     1 piece a flow
Offset                  32-bit bytes      granule, mod 8        granule, mod 8
Segment                 1 to 46 beats     1 or 2 granules       1 or 2 beats
Digest window           32 granules       2 granules            none
Hold window             65,536 bytes      3 granules            3 granules
Write-back queue        4 entries         none                  2 entries
Skid                    S0 and 3 beats    1 segment             3 beats
Forward path S3 to S4   2 stages          2 beats               2 stages
======================  ================  ====================  ===============

2 Message model
===============

2.1 Messages
------------

A message that arrives where no state expects it is an error. Each
message below is checked on arrival.

======================  ==================  ==================  ================================
Message                 From                To                  Checked on arrival
======================  ==================  ==================  ================================
hold request            classifier          hold manager        head and tail owned by the flow
hold answer             hold manager        classifier          classifier waits for it
release request         classifier          release unit        path S1 to S4 empty of forward beats
released beat           release unit        egress merge        no forward beat at the merge
release done            release unit        classifier          classifier is releasing that flow
forward beat            classifier          egress merge        no released beat at the merge
drop request            digest engine       classifier          none
======================  ==================  ==================  ================================

2.2 Checks
----------

The properties of the message model are listed below. Data is checked at the
merge, which feeds the digest engine with forwarded, released and
compare-only beats in one stream.

==========================================================  ==========  ======================================
Property                                                    Kind        Covers
==========================================================  ==========  ======================================
byte forwarded twice or out of order                        assert      every byte once, in order, per flow
compare overtakes its insert                                assert      compare order against insert
released beat meets forward beat                            assert      release against forward data
egress segment started inside another                       assert      started segment ends with out_last, C2
held data overlapping forwarded data not compared           assert      C1
every held list is owned by its flow alone                  invariant   block ownership, R6
every used block belongs to a valid list                    invariant   no block lost outside a power-down
context head offset matches the head piece                  invariant   C5
head piece lies within the hold window                      invariant   18-bit head offset compare
every wait for a hold answer has a message in flight        invariant   deadlock on power loss
every wait for a release has a message in flight            invariant   deadlock on power loss
switched domain restarts while its rail stays good          invariant   C3
ingress accepts again, release ends, switched domain        liveness    deadlock
returns
==========================================================  ==========  ======================================

Liveness in rumur means that every reachable state can reach the property
again. When rst_n or a rail cycle is enabled, either of them can satisfy
it, so the power run relies on the two wait invariants and the restart
invariant for deadlock. The traffic run has no reset or power events, so
its liveness properties are meaningful on their own.

2.3 Environment
---------------

The model makes the following assumptions about its surroundings.

* A new segment starts from one granule behind to two granules ahead of the
  flow's expected offset and is one or two granules long, so every offset
  stays inside the serial range of the wrap.
* At most one granule in a run is corrupted, which is enough for one
  mismatch and one drop.
* The chip power controller switches the rail off only after sw_sleep_ack,
  and holds sw_sleep_req high from switching off until power-good is high
  again. The rail can also fail at any time without a request.
* The rail stays off long enough for the synchronized power-good to show it.
* A flow command re-opens a flow only when no segment, beat, hold or release
  of that flow is in flight.

3 Pipeline model
================

One rule is one clock edge. In that edge S2 classifies the beat that read
its context in the previous cycle, S1 takes the next beat from the skid and
reads the context (the newest queued write of the flow wins over the SRAM),
the write-back queue drains one entry if no read was made, and S3 and S4
shift. A segment of the flow that was classified last takes its context
from the bypass register. The drop and list-valid flags are flop vectors.
A release is requested at the last beat of a segment that reaches the head,
starts when S3 and S4 hold no forward beat, and writes the context directly,
removing any queued write-back of the flow. Beats wait unclassified in S1
and the skid until then. A hold answer writes the new head through the
queue.

A reference context per flow is updated in segment order, and every
classification is compared with it. The checks are listed below.

==========================================================  ==========  ======================================
Property                                                    Kind        Covers
==========================================================  ==========  ======================================
segment classified against a stale context                  assert      bypass and queue read, R8
segment classified against a cleared drop flag              assert      R3
drop flag never cleared                                     invariant   R3
no held piece stranded at or below the expected offset      invariant   R1, R8
write-back queue overflow                                   assert      queue stall
release of a piece beyond the expected offset               assert      release condition
skid overflow, source sent without ready                    assert      registered in_ready
in_ready returns, skid drains                               liveness    deadlock
==========================================================  ==========  ======================================

4 Decisions
===========

The plan leaves the points below open. Each was settled while the models
were written, most of them by a counterexample.

===  ========================================================================  ==============================
No   Decision                                                                  Reason
===  ========================================================================  ==============================
D1   The release request is made at the last beat of the segment that reaches  the rest of the segment must
     the head, not at its first beat.                                          pass before S1 to S4 can empty
D2   The release done answer, and with it the context write and in_ready, is   model_release_done.txt
     given only after the last released beat has passed the merge.
D3   A released piece leaves egress only once all its beats have passed the    model_release_beats.txt
     clamps. A piece cut by a power fault is discarded whole, and the
     expected offset stays after the last whole piece.
D4   On an unrequested power loss the sequencer answers every outstanding      model_hold_abort.txt
     hold request as dropped.
D5   On an unrequested power loss the released flow takes the later of its     model_abort_offset.txt
     context offset and the offset after the last released beat at the merge.
D6   A hold answer and a release write also load the bypass register when it   model_bypass_update.txt
     holds that flow.
D7   S1 issues no read, and a hold answer takes no queue entry, while the      model_queue_reserve.txt
     queue has no room beyond the write-backs owed by segments in S1 and S2.
D8   A first beat of a flow with an outstanding hold waits at the skid head,   short answer latency
     and the stream behind it waits too.
D9   A beat in S1 needs no second read after a release, because the released   no error without it
     flow is always the one in the bypass register once D6 is in place.
D10  A flow command waits until no segment, beat, hold or release of the flow  an older drop request or beat
     is in flight.                                                             would hit the re-opened flow
D11  The digest engine decides whether a compare-only beat is inside the       the window is known only there
     window, so the release unit marks every already-forwarded granule.
===  ========================================================================  ==============================

The message model settles D3 in a different way from the RTL. It sends every
released beat as a one-beat egress segment, so under D5 the flow resumes after
the last released beat at the merge. The RTL holds each released piece in the
egress buffer until the piece is whole and discards a piece that a fault cuts,
so the flow resumes after the last whole piece (Interface, section 8.1). Both
keep the properties that the model checks (no egress segment is left without
``out_last``, no byte is forwarded twice), but the RTL's form was not
model-checked. Its tests are the directed case ``model_release_beats`` and the
power faults in a release of the power run (Verification, section 3.1). Each
fails on a cut egress segment, on a lost count other than the pieces that did
not leave, and on a retransmitted byte that leaves twice.

5 Results
=========

The runs of ``make model`` gave the figures below (rumur v2025.02.02, two
threads, from the tool's own summary line). Every run reported "No error
found".

================  ==========================================  ==========  ===========  ========
Run               Settings                                    States      Rules        Time
================  ==========================================  ==========  ===========  ========
ordering_traffic  2 flows, 3 blocks, no power or data errors  1,021,509   3,648,642    37 s
ordering_power    1 flow, 3 blocks, power events and rst_n    179,812     1,009,518    6 s
ordering_data     1 flow, 3 blocks, corruption, flow command  69,203      206,638      2 s
pipeline          2 flows, queue of 2, skid of 3              1,909,572   11,143,204   82 s
================  ==========================================  ==========  ===========  ========

The message model with two flows ran past five minutes both with power
events (over 15 million states at the time-out) and with data errors (13.6
million states, stopped while proving liveness), so it is split into the
three runs above.
Collisions of two flows are checked without power events and data errors,
and those events are checked with one flow. The pipeline model with the
design's 4-entry queue ran past five minutes (over 19 million states), so
the queue is modelled with 2 entries.

6 Counterexamples
=================

Each fix in the models has a switch that restores the earlier behaviour.
``make model-faults`` runs each one and fails unless the model then finds an
error. The table gives the failed property and the directed test written
from its trace, in ``tests/cases/``. A case file gives one step a line, in
bytes: ``segment FLOW OFFSET LENGTH`` for an ingress segment, ``event`` for
a reset, power or drop event, and ``expect`` for what must be seen.

========================  ================  ========================================  ==========================
Switch set false          Run               Property failed                           Test
========================  ================  ========================================  ==========================
FIX_COVERED_PIECE         ordering_traffic  held data overlapping forwarded data      model_covered_piece.txt
                                            not compared (C1)
FIX_STARTED_SEGMENT       ordering_data     egress segment started inside another     model_started_segment.txt
                                            (C2)
FIX_LEVEL_POWER_UP        ordering_power    switched domain restarts while its rail   model_restart_rail_on.txt
                                            stays good (C3)
FIX_HEAD_OFFSET           ordering_traffic  context head offset matches the head      model_head_offset.txt
                                            piece (C5)
FIX_RELEASE_START         ordering_traffic  released beat meets forward beat (R2)     model_release_start.txt
FIX_LIST_VALID            ordering_power    every held list is owned by its flow      model_list_valid.txt
                                            alone (R6)
FIX_HOLD_ABORT            ordering_power    every wait for a hold answer has a        model_hold_abort.txt
                                            message in flight (D4)
FIX_RELEASE_DONE          ordering_traffic  released beat meets forward beat (D2)     model_release_done.txt
FIX_RELEASE_BEATS         ordering_power    egress segment started inside another     model_release_beats.txt
                                            (D3)
FIX_DROP_VECTOR           pipeline          drop flag never cleared (R3)              model_drop_writeback.txt
FIX_SKID_WAIT             pipeline          no held piece stranded at or below the    model_skid_wait.txt
                                            expected offset (R1)
FIX_BYPASS_UPDATE         pipeline          segment classified against a stale        model_bypass_update.txt
                                            context (D6)
FIX_QUEUE_STALL           pipeline          write-back queue overflow (D7)            model_queue_reserve.txt
========================  ================  ========================================  ==========================

D5 has no switch. Its counterexample came from the first form of the power
loss rule, which set the released flow to the merge's offset while the
gap-filling beat was still ahead of the merge, so that beat was forwarded
twice. It is kept as ``model_abort_offset.txt``.

The release's replacement of a queued write-back (FIX_RELEASE_REPLACE) is
kept in the model, but no error follows without it at queue depths 2 and 3,
because the queue drains while S3 and S4 empty before the release writes.
The depth-3 run explored 5.2 million states without an error and was stopped
in its liveness phase. With 4 entries the replacement can still be needed,
so the RTL keeps it and a test of a release behind a full queue is needed.

7 Left out
==========

The models leave the following out, and directed tests or the testbench
must cover them.

* The ready handshake of the egress and event outputs (C4), which is a
  timing and flop question, not an ordering one.
* Partial granules. Every segment starts and ends on a granule, so the
  unchecked count for partial granules and the XOR of a granule's remainder
  are not modelled.
* The free list as a linked structure and the descriptor port cycles. A free
  block is any block not in use.
* Prepend and append in the pipeline model, which holds one piece a flow.
  List order is checked in the message model.
* Power events, corruption and flow commands with two flows at once (see
  section 5), and power events in the pipeline model.
* The digest bank queues and their forwarding. The digest engine handles a
  beat in one step, in merge order.
* Event queue overflow, counters and APB timing.
* Sizes beyond those in section 1, among them the 4-entry queue.

8 Running
=========

``make model`` builds and runs the four configurations into
``build/model/`` and fails if any of them finds an error, runs past five
minutes or cannot be built. ``make model-faults`` runs every switch of
section 6. Neither is part of CI. The generated C is compiled with
``-O2 -mcx16``, and each verifier uses two threads.
