.. ======================================================================
.. interface.rst -- ports, registers and ordering rules
.. ======================================================================

Fragment Normalizer Interface
=============================

1 Overview
----------

The normalizer receives TCP-like segments of up to 128 flows on a 256-bit
AXI4-Stream, forwards in-order data, checks retransmitted data against digests
of what was already forwarded, and holds early data until the gap before it
fills. It sends the normalized stream on a matching egress stream and reports
drops on a narrow event stream. An APB slave holds the registers, counters,
flow commands and memory BIST control.

This document gives everything that can be seen at the ports and registers.
A testbench written from it needs no other document. Core timing, floorplan
and power are in the specification.

2 Ports
-------

The ports are listed below by interface. All stream and control ports are
synchronous to ``clk`` unless the table says otherwise.

.. table:: Ports

   ============== ====== ===== ===============================================
   Port           Dir    Width Function
   ============== ====== ===== ===============================================
   clk            in     1     core clock, 1.06 GHz (943 ps)
   rst_n          in     1     core reset, active low, asserted asynchronously
   pclk           in     1     APB clock, 100 MHz, asynchronous to clk
   presetn        in     1     APB reset, active low, asserted asynchronously
   in_valid       in     1     ingress beat valid
   in_ready       out    1     ingress ready, driven by a flop
   in_data        in     256   ingress data, byte lane i in bits 8i+7:8i
   in_flow        in     7     flow number
   in_offset      in     32    segment's byte offset in the flow
   in_length      in     16    segment's length in bytes
   in_last        in     1     last beat of the segment
   out_valid      out    1     egress beat valid
   out_ready      in     1     egress ready
   out_data       out    256   egress data
   out_flow       out    7     flow number
   out_offset     out    32    byte offset of what is forwarded
   out_length     out    16    length of what is forwarded
   out_last       out    1     last beat of the egress segment
   ev_valid       out    1     event valid
   ev_ready       in     1     event ready
   ev_flow        out    7     flow of the event
   ev_code        out    4     event code (table 5)
   ev_offset      out    32    offset or count, by code
   apb_psel       in     1     APB select (pclk)
   apb_penable    in     1     APB enable (pclk)
   apb_pwrite     in     1     APB write (pclk)
   apb_paddr      in     12    APB byte address (pclk)
   apb_pwdata     in     32    APB write data (pclk)
   apb_prdata     out    32    APB read data (pclk)
   apb_pready     out    1     APB ready (pclk)
   apb_pslverr    out    1     APB error (pclk)
   sw_sleep_req   in     1     request to power VDD_SW down, asynchronous
   sw_sleep_ack   out    1     VDD_SW may be switched off, driven by a flop
   sw_pwr_good    in     1     VDD_SW is good, asynchronous
   scan_en        in     1     scan shift enable
   scan_mode      in     1     scan test mode
   scan_in        in     16    scan chain inputs
   scan_out       out    16    scan chain outputs
   ============== ====== ===== ===============================================

3 Streams
---------

3.1 Segment format
~~~~~~~~~~~~~~~~~~

A segment is a run of beats of one flow. Its sideband (``in_flow``,
``in_offset``, ``in_length``) is valid and constant on every beat, and
``in_last`` marks its last beat. Byte lane i of every beat carries byte
32*G + i of the flow, where G is the beat's granule number, so data is aligned
to 32-byte granules on the bus. Beat k of a segment carries granule
floor(offset/32) + k. The first beat holds bytes from lane offset[4:0], and the
last beat ends at lane (offset + length - 1)[4:0]. A segment has
ceil((offset[4:0] + length)/32) beats. Lanes outside the segment carry no
meaning on ingress and are driven 0 on egress.

Lengths are 1 to 1472 bytes (at most 47 beats). A segment of length 0, or one
whose ``in_last`` disagrees with its length, is a protocol error. The block
follows ``in_last`` and its behaviour for such a segment is not defined.

Offsets are 32-bit and compare by serial-number arithmetic: a is before b when
the 32-bit difference b - a, read as signed, is positive. An offset exactly 2^31
after the flow's expected offset E (section 3.2) counts as before E, so such a
segment is overlapping.

Both streams follow AXI4-Stream: a beat is transferred at a rising edge of
``clk`` where valid and ready are both 1. Valid, once raised, stays until the
transfer, and the beat does not change while valid waits. ``in_ready`` can fall
at any time and for any length. ``out_ready`` and ``ev_ready`` can be low for any
length without loss: egress and events wait.

3.2 Classification
~~~~~~~~~~~~~~~~~~

Each flow has a context: the expected offset E (the first byte not yet
forwarded), a drop flag, and its list of held pieces. Every segment is
classified once, at its first beat, against the context that all earlier
segments of its flow have left. With offset O and end O + L, the segment is:

.. table:: Classes

   ============ ==================== =========================================
   Class        Condition            Action
   ============ ==================== =========================================
   discarded    drop flag set        every beat discarded and counted, event 8
   in order     O = E                forwarded whole, E becomes O + L
   overlapping  O before E           bytes below E are checked or counted as
                                     unchecked; bytes from E on, if any, are
                                     forwarded with egress offset E, and E
                                     becomes O + L if that is after E
   early        O after E            held, or dropped and counted (3.4)
   ============ ==================== =========================================

The drop flag is read only at a segment's first beat. A segment whose first
beat was classified before the flag was set is forwarded to its end, with
``out_last``, and every later segment of the flow is discarded. Pieces released
after the flag was set are discarded without a count or an event, and E moves to
the end of each of them.

Forwarded data leaves on egress as a segment of its own: ``out_offset`` and
``out_length`` give the bytes forwarded, which are the whole segment for an in
order segment and the part from E onward for an overlapping one. Lanes outside
those bytes are 0. Egress segments never interleave, and they leave in the order
in which their segments were classified.

3.3 Digest check
~~~~~~~~~~~~~~~~

Every forwarded byte is added to a digest of its granule: the CRC-32C of the
granule (polynomial 0x1EDC6F41, reflected as for iSCSI, with no initial value and
no final inversion), with absent bytes taken as 0. Such a digest is linear, so
the digest of a granule forwarded in two parts is the XOR of the parts' digests.

An overlapping beat is compared when it covers a whole granule (lanes 0 to 31)
that lies fully below E and is one of the last 8N granules forwarded since the
flow was opened, where N is the number of digest banks (CONFIG bits 3:0). The
window is 32 granules at the default N = 4. The block keeps, per flow, a count
of the granules forwarded, which starts at 0 when the flow is opened and stops
at 8N. A power fault in mid-release can lower it (section 8.1). Every beat of a
segment uses the count as it stood before the segment's first beat. Every other overlapping byte is counted as unchecked. On a mismatch
the flow is dropped (its drop flag is set), counter 4 counts, and event 1 is
sent. A compare never overtakes the insert of the data that it checks.

3.4 Held pieces
~~~~~~~~~~~~~~~

An early segment is held when all of the following are true, and otherwise
dropped, counted and reported with the event in brackets:

- the switched domain is on (event 5),
- it ends at most 65,536 bytes after E (event 3),
- it starts at or after the end of the flow's last held piece, or ends at or
  before the start of its first held piece, or the flow holds nothing (event 4),
- enough of the 128 hold blocks are free, one for each 4 beats (event 2).

When several fail, the event is that of the first in the order 5, 3, 2, 4.

The store is organized in blocks of 4 beats. A held segment becomes one piece
per block. When forwarding brings E to or past the start of the flow's first
piece, the block releases the flow: its pieces are sent in order while each
starts at or before the new E. The bytes of a piece that lie below E are not
sent again. Those of its whole granules that lie in the compare window are sent
to the digest check as compare-only beats, which never appear on egress, ahead
of the piece's new bytes. A piece that lies wholly below E produces only
compare-only beats. Each released piece with new bytes leaves as an egress
segment of its own, with ``out_last`` on its last beat.

3.5 Latency and rate
~~~~~~~~~~~~~~~~~~~~

A beat of an in order segment that is transferred on ingress at edge n is on
``out_*`` after edge n + 6 at the latest when egress is ready, no release or flow
command is in progress, no hold of its flow is unanswered and no beat waits
ahead of it in the 8-beat skid buffer. The skid buffer takes the beats that
arrive after ``in_ready`` falls. While ``in_ready`` stays high and egress is
ready, beats wait in it only in the cases of the table below.

The cases of the table add to that bound as follows. Taken in the order of
transfer, the bound of a beat is the latest of edge n + 6, the bound of the beat
ahead of it plus the clocks that the first two rows give for that beat, and for
the first beat of a segment the bound that the third row gives. The fourth and
fifth rows add clocks to that, and the last three rows give waits without a
figure. A beat that waits therefore holds back every beat behind it until the
input pauses. The beats of early segments count like forwarded ones, with the
edge after which they would be on ``out_*`` as their bound. In the table, h is
the edge at which the last beat of an early segment (a hold) was transferred.

.. table:: Additions to the in-order latency

   ==================================================== =====================================================
   Case                                                 Addition
   ==================================================== =====================================================
   beat waiting ahead in the skid buffer                one clock for each beat
   one-beat segment ahead, of any flow                  two clocks for each segment
   unanswered hold of the beat's flow                   the segment's first beat waits for the hold's answer
                                                        and is on ``out_*`` at the latest 10 clocks after the
                                                        bound of the hold's last beat: after edge h + 16
                                                        when that beat did not wait. Early segments of one
                                                        flow back to back each wait in this way for the
                                                        answer to the one before, so each adds up to 10
                                                        clocks again.
   answer to a hold of another flow                     one clock for each hold, to the first later segment
                                                        of another flow whose first beat has a bound of
                                                        h + 14 or later, counting this row for the holds
                                                        before
   early segment right behind a one-beat early segment  two clocks for its first beat, on top of the two
                                                        clocks of the one-beat segment ahead
   flow command                                         beats transferred before ``in_ready`` falls for the
                                                        command wait until the command is done
   release                                              beats wait in the skid buffer until the release has
                                                        written the flow's context, and released beats leave
                                                        first (section 4)
   digest bank collision at ``DIGEST_BANKS`` = 2        clocks until the input pauses
   ==================================================== =====================================================

In-order and overlapping segments of two beats or more are accepted at one beat
per clock. One-beat segments of any flow and releases lower ``in_ready`` for
some cycles, and so do the waits of the table once the skid buffer is full.

4 Ordering rules
----------------

The following table gives the outcome wherever requests meet on one flow,
address or resource.

.. table:: Requests that meet

   ======================================================== ============================================
   Requests                                                 Outcome
   ======================================================== ============================================
   two segments of one flow, back to back                   each is classified against the context that
                                                            the previous one left, with no gap
   insert and compare of one digest word                    the compare sees the insert, whatever the
                                                            distance between them
   beats accepted after a release was requested             they are classified after the release has
                                                            updated the flow's context
   released beats and forward beats                         released beats leave after every forward
                                                            beat classified before the release and
                                                            before every forward beat classified after
                                                            it
   mismatch and beats of the same flow in flight            the flow is dropped at most 48 clocks after
                                                            the compared beat is classified, and every
                                                            segment whose first beat is classified
                                                            after that is discarded
   power-down during a release                              the piece being sent is finished, the rest
                                                            of the flow's pieces are lost and counted
   power fault during a release                             each piece leaves whole or not at all, and
                                                            the flow resumes after the last whole piece
                                                            (section 8.1)
   power fault during a flow command that frees held pieces the command ends and re-opens the flow. The
                                                            pieces not yet freed, from none to all of the
                                                            flow's pieces by the cycle of the fault, count
                                                            as lost in counter 10 and event 7
   two events in one cycle                                  both queued in source order (digest,
                                                            classifier, power), or dropped and counted
                                                            when the queue is full
   APB clear and core increment of one counter in one cycle the counter reads 0 after the clear, and an
                                                            increment in that same cycle is lost
   flow command and segments of its flow                    the command takes effect between segments:
                                                            segments whose first beat was transferred
                                                            before ``in_ready`` fell use the old context
   flow command and the reset sweep                         the command acts after the sweep
   flow command and BIST                                    a command busy when BIST_CTRL is written
                                                            acts before BIST starts, and one written
                                                            while BIST runs acts after the sweep that
                                                            follows BIST. One written while BIST waits
                                                            to start acts before BIST or after that
                                                            sweep.
   BIST and a release in progress                           BIST starts after the release has ended
   ======================================================== ============================================

5 Events
--------

An event is sent for each drop. The queue holds 4 events and never stalls
the data path: an event that finds it full is lost and counted on counter 11.
A segment that mismatches in several granules sends an event 1 for each of
them, and these events may leave in any order of their granules.

.. table:: Event codes

   ==== ============================================== ====================
   Code Meaning                                        ev_flow, ev_offset
   ==== ============================================== ====================
   1    digest mismatch, flow dropped                  flow, granule * 32
   2    early segment dropped, no free block           flow, segment offset
   3    early segment dropped, beyond hold window      flow, segment offset
   4    early segment dropped, neither after the last  flow, segment offset
        piece nor before the first
   5    early segment dropped, switched domain off     flow, segment offset
   6    pieces lost at a requested power-down          0, piece count
   7    power fault: sw_pwr_good fell unrequested      0, piece count
   8    segment discarded on a dropped flow            flow, segment offset
   ==== ============================================== ====================

6 Registers
-----------

The APB slave decodes ``apb_paddr[11:0]``. Registers marked pclk complete in
the access phase with no wait state. Registers marked core cross to the core
clock by a handshake and complete within 12 pclk cycles, counted from the setup
phase. The exception is a FLOW_CMD written while STATUS bit 5 is 1, which waits
with ``apb_pready`` low until the previous command is done. An access to an
unmapped address completes at once with ``apb_pslverr`` = 1, reads 0 and has no
effect. A write to a read-only register or a read of a write-only one completes
without error and has no effect, and the read returns 0.

.. table:: Register map

   ============ ============ ===== ====== =============================================
   Offset       Name         Clock Access Fields
   ============ ============ ===== ====== =============================================
   0x000        ID           pclk  RO     0x464E_0001
   0x004        CONFIG       pclk  RO     [3:0] digest banks (4), [15:8] flows - 1
                                          (127), [23:16] hold blocks - 1 (127)
   0x008        FLOW_OFFSET  pclk  RW     [31:5] offset for the next flow command,
                                          [4:0] read as 0
   0x00C        FLOW_CMD     core  WO     [6:0] flow: re-opens the flow at FLOW_OFFSET
                                          with its drop flag clear, its compare window
                                          empty and its held pieces freed
   0x010        STATUS       core  RO     [0] reset sweep done, [1] switched domain on,
                                          [2] sw_sleep_ack, [3] BIST running,
                                          [4] BIST done, [5] flow command busy
   0x014        BIST_CTRL    core  WO     [0] start memory BIST on every macro
   0x018        BIST_FAIL    core  RO     [13:0] failing macro, by table 7
   0x040..0x04C DROP0..3     core  RO     drop flags of flows 32k to 32k+31, k = 0..3,
                                          at 0x040 + 4k
   0x100..0x134 COUNT0..13   core  RW     counters by table 6; a write of any value
                                          clears the counter
   ============ ============ ===== ====== =============================================

Counters are 32 bits and wrap. A read returns the counter's value in one
cycle of ``clk``. The counters are listed below.

.. table:: Counters

   ===== ========== ================================================
   Index Offset     Counts
   ===== ========== ================================================
   0     0x100      forwarded beats of in-order and overlapping segments
                    (released beats count on counter 9 only)
   1     0x104      forwarded egress segments (in order or overlapping)
   2     0x108      every beat of an overlapping segment
   3     0x10C      granules compared
   4     0x110      digest mismatches
   5     0x114      unchecked overlapping bytes of ingress segments
                    (bytes of released pieces are not counted)
   6     0x118      beats discarded on dropped flows
   7     0x11C      early segments held
   8     0x120      early segments dropped
   9     0x124      released beats sent on egress
   10    0x128      pieces lost at power-down or power fault
   11    0x12C      events lost
   12    0x130      power faults
   13    0x134      compare-only beats sent by the release unit
   ===== ========== ================================================

The BIST result bits are numbered as follows. A bit is 1 when its macro failed,
and the bit of a digest bank that is not built reads 0.

.. table:: BIST macros

   ===== =================================
   Bit   Macro
   ===== =================================
   0     context (128x64)
   1-4   digest banks 0 to 3 (256x128)
   5     hold descriptors (128x64)
   6-9   hold store (256x128)
   10-13 digest banks 4 to 7 (256x128)
   ===== =================================

BIST runs March C- on every macro and destroys their contents. It may be
started only while ``in_valid`` is 0 and the switched domain is on. A write of 1
to BIST_CTRL is accepted at once, and BIST starts when no release, hold or
flow command is running and every beat already taken has been classified, which
STATUS bit 3 shows. A BIST_CTRL write while BIST
waits or runs is ignored. Every held piece is lost and counted on counter 10,
with no event, and the flow contexts are swept again after BIST, as after
reset.

STATUS bit 4 is set when both controllers have finished, and is cleared by
``rst_n`` and when the switched domain goes off. BIST_FAIL reads 0 until a BIST
has run. Its bits 5 to 9 read 0 while the domain is off and after it comes back,
so BIST_FAIL is read while STATUS bit 4 is 1.

7 Resets
--------

``rst_n`` resets the core clock domain and ``presetn`` the APB domain. Each is
asserted asynchronously and released synchronously inside the block.

.. table:: Reset lengths

   ======= ============================== ===================================
   Reset   Minimum low time               What it clears
   ======= ============================== ===================================
   rst_n   40 ns (covers 3 pclk and 40    every core flop, the switched
           clk periods)                   domain (which is then powered up
                                          again), the contexts (by a sweep)
   presetn 40 ns (4 pclk periods)         the APB registers and handshake
   ======= ============================== ===================================

``in_ready``, ``out_valid`` and ``ev_valid`` are 0 from the moment ``rst_n``
falls, without waiting for an edge of ``clk``, so no beat or event is
transferred at an edge at which ``rst_n`` is low. After ``rst_n`` rises,
``in_ready`` stays 0 until the sweep has opened every flow at offset 0, which
takes at most 200 clock cycles, and ``out_valid`` and ``ev_valid`` stay 0 until
the first beat or event. No port accepts a transfer while the logic behind it
is in reset.

A reset of one domain alone is handled as follows. While ``rst_n`` is low, or
within 4 pclk cycles after it rises, every access to a core register completes
at once with ``apb_pslverr`` = 1 and has no effect. While ``presetn`` is low no
access completes. An access whose setup phase starts while ``presetn`` is low or
within 2 pclk cycles after it rises waits with ``apb_pready`` low until the APB
domain has left reset, at most 3 pclk cycles after ``presetn`` rises, and then
completes with ``apb_pslverr`` = 1 and no effect.
An access in flight when ``presetn`` falls completes with ``apb_pslverr`` = 1
once the APB domain has left reset, and a core write among them may or may not
have acted. An access to a core register in flight when ``rst_n`` falls
completes with ``apb_pslverr`` = 1 unless the core had already answered it.
An access is never repeated or invented by either reset. The core registers
keep their values through ``presetn`` alone, and FLOW_OFFSET keeps its value
through ``rst_n`` alone.

8 Switched domain
-----------------

The hold store sits on VDD_SW, which the chip's power controller switches. The
handshake is as follows.

1. The controller raises ``sw_sleep_req``.
2. The block stops taking new held pieces and starting releases, finishes the
   piece being released, clamps the domain's outputs, forgets every held piece
   (counted on counter 10) and raises ``sw_sleep_ack``. Event 6 is sent at every
   power-down, with a count of 0 when nothing was held.
3. The controller switches VDD_SW off, and must keep ``sw_sleep_req`` high until
   the rail is good again.
4. While the domain is off, early segments are dropped (event 5). Forwarding
   and digest checks go on.
5. The controller switches VDD_SW on, and lowers ``sw_sleep_req`` once
   ``sw_pwr_good`` is high.
6. The block powers the domain up when ``sw_sleep_req`` is low and
   ``sw_pwr_good`` is high, both synchronized, and lowers ``sw_sleep_ack``.

The block also powers up after ``rst_n`` alone and after a request that is
withdrawn before the rail was switched off, since only the levels count. A
request withdrawn after the clamps closed and raised again before
``sw_sleep_ack`` rose makes a second power-down, with its own event 6.

A request withdrawn before the clamps close loses nothing. Pieces whose gap was
filled while ``sw_sleep_req`` was high are then released once the domain runs
normally again, without a further segment of their flow. Forgotten pieces are
never released. A segment that reaches the flow's first piece is forwarded and
starts no release when the pieces are forgotten before its last beat. A release
that would start while ``sw_sleep_req`` is high waits, with ``in_ready`` low,
until the request is withdrawn or the power-down forgets the pieces.

If ``sw_pwr_good`` falls while ``sw_sleep_req`` is low, the outputs are clamped at
once, any release ends, every held piece is counted as lost (counter 10), counter
12 counts, event 7 is sent, and ``in_ready`` returns. ``sw_sleep_ack`` also rises
after a fault, and falls at the power-up of step 6. A fall of any length of at
least 2 ``clk`` cycles (1.9 ns) is handled in the same way. An early segment that is being
written into the hold store at the fault, or whose hold request is still
unanswered, is dropped (counter 8, event 5), and none of its blocks count on
counter 10, so event 7 counts only pieces that had been held. A fall of
``sw_pwr_good`` while ``sw_sleep_req`` is high counts as the requested
power-down, on counter 10 and with event 6, and not on counter 12.

While ``scan_mode`` is 1 the clamps are open, ``sw_sleep_ack`` holds its value,
and VDD_SW must be on.

8.1 Power fault during a release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A released piece leaves egress only once its last beat has passed the clamps.
A fault in mid-release therefore never cuts an egress segment. Each piece of
the release either leaves whole, as a segment of its own with ``out_last``, or
does not leave at all and is lost like a piece that is still held. Which piece
is the last to leave depends on the cycle of the fault. The bytes of a piece
that did not leave count as never forwarded, so they are not in the flow's
digests.

The state after a fault is listed below for a release of P pieces of which W
left whole, with H pieces held by other flows.

.. table:: After a power fault in mid-release

   ======================= ===================================================
   Item                    After the fault
   ======================= ===================================================
   egress                  the segment that started the release, then the
                           first W pieces in list order, each whole, and
                           nothing of the other P - W pieces
   expected offset         the end of piece W, or the end of the segment that
                           started the release when W is 0
   granule count (3.3)     at most 8N - r, with r given below
   counter 9               increases by the beats of the W pieces
   counter 0               increases by the forwarded beats
   counter 10              increases by P - W + H
   counter 12              increases by 1
   event 7                 one event, ``ev_flow`` 0, ``ev_offset`` P - W + H
   ``in_ready``            returns, and section 3.5 holds again for the
                           following traffic
   ======================= ===================================================

Piece W + 1 may have passed some of its beats to the digests before the fault.
Each of them that starts at lane 0 has taken the digest slot of the granule 8N
below its own, and that granule is still in the window. The flow's granule
count therefore becomes at most 8N - r, where r is the number of such beats.
By the cycle of the fault, r is anything from 0 to the number of beats of piece
W + 1 that start at lane 0 (at most 4). The granules that leave the window this
way are counted as unchecked when they are sent again.

Compare-only beats sent ahead of a piece that did not leave may or may not
have been compared (counters 3 and 13), by the cycle of the fault.

The sender's retransmission is classified against the expected offset E of
the table. A segment from the offset of the release's first segment through
the released bytes and beyond is overlapping. Its bytes below E are compared or
counted as unchecked by section 3.3 and never leave egress again, and its bytes
from E on leave as one egress segment with ``out_offset`` E. Once those bytes
are forwarded, every granule of the compare window, including those of the
pieces that did not leave, compares equal when it is sent again unchanged. An early segment
beyond them is dropped with event 5 while the domain is off, and held by
section 3.4 once it is on again.
