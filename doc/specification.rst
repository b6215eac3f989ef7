.. ======================================================================
.. specification.rst -- block specification of the fragment normalizer
.. ======================================================================

Fragment Normalizer Specification
=================================

1 Design
--------

The fragment normalizer sits between the packet parser and the inspection
engine of one 200G port, and the chip holds two of them. It takes TCP-like
segments of up to 128 flows from a 256-bit stream and forwards in-order data
within 7 clocks. Retransmitted (overlapping) data is checked against CRC-32C
digests of the data already forwarded, and a mismatch drops the flow. Early
data is held until the gap in front of it fills and is then released in order.

The block is the sign-off level ``normalizer``, implemented flat in ASAP7 at
943 ps (1.06 GHz) with ten SRAM macros. The reorder store (hold manager,
release unit, their five macros and their BIST controller) is the instance
``u_switched`` on the switched rail VDD_SW, and every other cell is on VDD.
What is seen at the ports and registers is specified in the Interface document,
and this document describes how the block does it.

The main figures of the block are listed below.

.. table:: Main figures

   ========================== ================================================
   Item                       Value
   ========================== ================================================
   Process and library        ASAP7, signals on M1 to M7, power on M8 and M9
   Core clock                 ``clk``, 943 ps
   APB clock                  ``pclk``, 10 ns, asynchronous to ``clk``
   Sign-off corner            SS, 0.63 V, 100 C, 5% OCV, hold also at FF
   Rate                       one beat per clock, in order or overlapping
   In-order latency           7 clocks from ingress to egress, without
                              contention
   Flows                      128
   Digest banks               ``DIGEST_BANKS`` = 4 (2 to 8 accepted)
   Hold store                 128 blocks of 4 beats (16 KiB)
   Macros                     8 fakeram_256x128, 2 fakeram7_128x64
   Synthesized cells          80,967 at RTL freeze, planned size corrected (14)
   Core outline               291.6 x 145.8 um at 54%, fixed at RTL freeze
                              (section 11.4)
   SLVT share                 at most 32% of cells
   Static IR drop             at most 2.4% on VDD, VDD_SW and VSS (section 12)
   ========================== ================================================

The measured figures are given in the README's results table.

2 Stream format
---------------

Data is aligned to 32-byte granules on the bus. Byte lane i of a beat carries
byte 32*G + i of the flow, where G is the beat's granule number, so neither
path needs a shifter. Beat k of a segment carries granule floor(offset/32) + k,
and a segment has ceil((offset[4:0] + length)/32) beats, with ``in_last`` on
the last one. The sideband (flow, offset, length) is constant through a
segment. Egress uses the same format with the offset and length of the bytes
actually forwarded.

Lengths run from 1 to 1472 bytes in normal use. A 1472-byte segment takes 46
beats when it starts on a granule boundary and 47 when it starts in a later
lane. Offsets are 32 bits wide and are compared by serial-number arithmetic,
where a is before b when the 32-bit difference b - a is positive as a signed
number.

2.1 Rate
~~~~~~~~

The bus carries 256 bits a clock, which is 271.5 Gb/s at 1.06 GHz against a
line rate of 200 Gb/s. The shortest frame on the line takes 84 bytes of line
time (3.36 ns, or about 3.5 clocks), so one-beat segments can arrive at most
once every 3.5 clocks on average. Section 4.4 uses this figure to size the
context port.

3 Units and pipeline
--------------------

3.1 Units
~~~~~~~~~

The units are listed below in data-flow order, with the instance names that the
floorplan and the UPF find them by.

.. table:: Units

   ============== ================== ====== =====================================
   Instance       Module             Domain Function
   ============== ================== ====== =====================================
   u_classifier   ingress_classifier VDD    capture, skid buffer, context read
                                            (u_context_ram), class per segment,
                                            context write-back
   u_switched     switched_domain    VDD_SW hold manager (u_hold, with the four
                                            hold macros and u_descriptor_ram),
                                            release unit (u_release), BIST
                                            (u_mbist_sw)
   u_clamp        clamp_bank         VDD    one AND-gate clamp for every output
                                            of u_switched
   u_merge        egress_merge       VDD    joins the forward and release paths,
                                            egress buffer, output flops
   u_digest       digest_engine      VDD    CRC-32C per granule, banks
                                            g_bank[0..3], insert and compare
   u_apb          apb_regs           VDD    registers, counters, flow commands,
                                            crossing to ``clk``
   u_power        power_control      VDD    sleep handshake, power-good
                                            synchronizer, VDD_SW reset and clamp
                                            enable
   u_mbist_aon    mbist_march        VDD    March C- on the context macro and
                                            the four digest banks
   ============== ================== ====== =====================================

The event queue (event_queue) drives ``ev_*`` from the east edge. Every SRAM
sits in a wrapper (sram_256x128 or sram_128x64) whose macro instance is
``u_macro``. Clock gates, synchronizers and clamps are kit cells behind the
wrappers clock_gate, sync_2ff, reset_sync and clamp_and.

3.2 Pipeline
~~~~~~~~~~~~

The in-order path has seven stages. A beat accepted at edge 0 is in S0 after
that edge and on ``out_*`` after edge 6.

.. table:: Pipeline stages

   ===== ==================== ===============================================
   Stage Name                 Work
   ===== ==================== ===============================================
   S0    capture              ingress flops, loaded on every edge without an
                              enable, and the skid buffer
   S1    context read         context SRAM read on a segment's first beat, or
                              the bypass register or the write-back queue
   S2    classify             serial compare, class, drop flag, compare window,
                              next expected offset
   S3    forward transport    lane masks, egress offset and length, transport
                              east along the forward band
   S4    egress merge         forward or release beat selected, egress buffer
   S5    digest tap           registered tap to the digest engine, transport
   S6    output flop          ``out_*`` flops, loaded under ``out_ready``
   ===== ==================== ===============================================

Overlapping beats that cover a whole granule inside the compare window travel
the same path marked compare-only, and are never output. After the merge one
ordered stream of forwarded, released and compare-only beats feeds the digest
engine, so a compare can never overtake the insert of the data it checks.

3.3 Flow control
~~~~~~~~~~~~~~~~

No accepted beat is lost for lack of room. ``in_ready`` comes from a flop, so
beats can still arrive in the cycles after the block decides to stop, and the
skid buffer of 8 beats behind S0 takes them. ``in_ready`` is lowered for the
following reasons:

- the skid buffer or the context write-back queue is full,
- a release is running (section 6.3),
- the digest engine raises ``digest_busy``, which it does while each bank queue
  can still take the ten beats that may follow,
- the egress buffer has no room for the beats in flight,
- a flow command or the reset sweep is in progress.

The egress buffer of 8 beats in u_merge holds every beat in flight between S0
and S6 when ``out_ready`` falls, together with the beats that arrive before the
lowered ``in_ready`` takes effect, so the forward path itself never stalls.
Events are queued in 4 entries and never stall the data path. An event that
finds the queue full is dropped and counted.

4 Classifier and context
------------------------

4.1 Context
~~~~~~~~~~~

The context SRAM (fakeram7_128x64, one read-write port) holds one word per
flow. Its fields are listed below.

.. table:: Context word

   ====== =========== ======================================================
   Bits   Field       Use
   ====== =========== ======================================================
   31:0   expected    first byte of the flow not yet forwarded (E)
   38:32  head        first block of the flow's hold list
   45:39  tail        last block of the flow's hold list
   63:46  head offset bits 17:0 of the offset of the head piece
   ====== =========== ======================================================

State that must change between a segment's read and its write-back is kept in
flops on VDD beside the SRAM, as listed below.

.. table:: Per-flow flops

   ============ ========= ===================================================
   Vector       Size      Rule
   ============ ========= ===================================================
   drop         128 x 1   set only by a digest mismatch, cleared only by a
                          flow command
   list valid   128 x 1   set when a list is started, cleared when it
                          empties, cleared whole at power-down
   fill count   128 x 6   granules forwarded since the flow was opened,
                          saturating at 8N, log2(8N) + 1 bits wide
                          (section 14.2)
   ============ ========= ===================================================

Because the drop flag never passes through the SRAM, a segment's write-back
cannot clear a drop that was set while the segment was in flight (R3). The
list-valid vector lives on VDD and replaces any epoch in the hold store, so a
stale head from before a power-down is never followed (R6).

4.2 Classification
~~~~~~~~~~~~~~~~~~

A segment is classified once, at its first beat in S2, against the context that
every earlier segment of its flow has left. The classes and their outcomes at
the ports are those of the Interface document, section 3.2. The drop flag is
sampled only at that first beat. A segment already started on egress runs to
``out_last`` even if a mismatch drops its flow a few clocks later, and later
segments and released pieces of the flow are discarded.

For an overlapping segment the part at or after E, if any, is forwarded as new
data with egress offset E. Its beats below E are compare-only where they cover
a whole granule in the window, and their other bytes are counted as unchecked.
The new expected offset is the later of E and offset + length, so a segment
that lies wholly below E leaves E unchanged.

4.3 Bypass loop
~~~~~~~~~~~~~~~

A segment of the same flow as the one just classified takes the updated context
from a bypass register and is classified in the same cycle as the compare. This
loop (32-bit serial compare against the updated expected offset, class select,
next expected offset) is the hardest path of the block. The sum offset + length
is formed at capture, outside the loop. A read of a flow that has a write-back
waiting in the queue takes the queued value.

The hold manager's answer and the release unit's result also write the context.
Three more rules keep the classification exact across those writes:

- a context write of a flow also loads the bypass register when it holds that
  flow,
- a first beat of that flow in S1 reads its context again,
- S1 starts no first-beat read while the write-back queue is full.

These rules were found with the pipeline model, and the Models document gives
the failing sequences.

4.4 Context port
~~~~~~~~~~~~~~~~

The context is read once per segment, at its first beat, and written back once,
at its end, through a write-back queue of 4 entries that drains in cycles
without a read. A segment of two beats or more therefore needs no more port
cycles than beats, and keeps one beat per clock. A one-beat segment needs two
port cycles, so a run of one-beat segments at one a clock, of one flow or of
many, fills the queue and lowers ``in_ready``. Each such segment takes at least 3.5
clocks of line time (section 2.1), so the port keeps up with the line on
average, and the queue absorbs the bursts.

4.5 Head offset
~~~~~~~~~~~~~~~

The classifier decides in S2 whether a segment reaches the head of its flow's
hold list, which starts a release. The context carries the low 18 bits of the
head's offset for this, and the hold manager returns the new head's offset with
every new head, so no descriptor read is needed (case C5 of the design review).

An early segment is held only if it ends at most 65,536 bytes after E, so the
head always lies between E and E + 65,536. The new expected offset after a
segment lies between E and E + 1472, so the difference between the head offset
and the new expected offset stays between -1472 and +65,536. An 18-bit serial
compare resolves differences up to 131,072 either way, so it gives the same
answer as a 32-bit one.

4.6 Flow open
~~~~~~~~~~~~~

After reset a sweep opens all 128 flows at offset 0 while ``in_ready`` is low.
An APB flow command lowers ``in_ready``, drains the pipeline and re-opens one
flow at a granule-aligned offset (bits 4:0 zero), with its drop flag clear, its
fill count 0 and its held pieces freed. Opening a flow on a granule boundary
keeps the fill count exact from the first granule on.

5 Digest engine
---------------

5.1 Banks
~~~~~~~~~

Each digest bank is one fakeram_256x128 whose 128-bit word holds four 32-bit
digests. With ``DIGEST_BANKS`` = N (a power of two from 2 to 8), a flow keeps
the digests of its last 8N granules, which is 32 granules (1 KiB) at N = 4. The
placement of granule g of flow f is given below.

.. table:: Digest address

   ====== ==========================
   Field  Value
   ====== ==========================
   bank   g mod N
   word   {f, (g div N)[2]}
   lane   (g div N)[1:0]
   ====== ==========================

A digest is the CRC-32C (polynomial 0x1EDC6F41, reflected) of the granule with
absent bytes taken as 0, with no initial value and no final inversion. Such a
digest is linear, so the remainder of a partly forwarded granule is added by
XOR. The tap from S5 carries the beat's first and last lanes. An insert whose
first lane is 0 replaces the digest, and any other insert is XORed into it.

The macros have no write mask, so an insert is a read-modify-write of two port
cycles, and a compare is one read. Requests queue per bank in stream order, and
a read behind a pending write to the same word takes the written value. A
mismatch sends a drop request to the classifier, which sets the flow's drop
flag, and the same pulse raises event 1 and counter 4.

5.2 Compare window
~~~~~~~~~~~~~~~~~~

A granule is compared only when an overlapping beat covers it whole (lanes 0 to
31), it lies wholly below E, and it is one of the last 8N granules forwarded
since the flow was opened. With the fill count F of section 4.1, granule g
meets the last condition when ceil(E/32) - g is at most F. Every beat of a
segment takes E and F as they stood before the segment's first beat, so the
granules that the segment itself forwards never widen its own window. The fill
count rises by one each time forwarding starts a new granule, so F counts the
granules touched since the open, and the window slot of granule g is
overwritten by granule g + 8N only after g has left the window. The release
unit applies the same window to the compare-only beats of released pieces.

5.3 Bank load
~~~~~~~~~~~~~

Consecutive granules of a stream go to consecutive banks. An in-order stream
therefore loads each bank with one read-modify-write every N beats, that is 2/N
of its port cycles, and compares add 1/N. At N = 4 each bank is half loaded,
which leaves room for compares and for collisions between flows. At N = 2 the
inserts alone fill every bank, and any compare or collision costs rate.

6 Hold store and release
------------------------

6.1 Store
~~~~~~~~~

The hold store is four fakeram_256x128 in two pairs, each pair giving a 256-bit
word at 256 addresses. The 512 beat slots form 128 blocks of 4 beats (16 KiB).
Block b has descriptor b in u_descriptor_ram (fakeram7_128x64), which holds the
piece's flow, offset and byte count. The 128 next links are a 7-bit flop array
in the hold manager, and a free list gives out the blocks. An early segment
therefore costs two descriptor port cycles (read the head or tail, write the
new descriptor), so early segments of two beats or more keep the rate (R5).

6.2 Holding
~~~~~~~~~~~

An early segment takes one block for each 4 beats, and each block is one piece.
It is appended when it starts at or after the end of the list's tail, and it
becomes the new head when it ends at or before the head's offset (R4). It is
dropped and counted when neither applies, when too few blocks are free, when it
ends more than 65,536 bytes after E, or when the switched domain is off. The
event codes are those of the Interface document, section 3.4. The hold manager
returns the new head, tail and head offset to the classifier, and a later
segment of the same flow waits for that answer, and the beats behind it wait
too (Models, D8).

Every held piece starts after E and ends at most 65,536 bytes after it, and so
does a segment that reaches the hold manager. The tail's end and the segment's
offset therefore differ by less than 65,536, and the append test is an 18-bit
serial compare of their low bits, which gives the same answer as a 32-bit one
(section 4.5).

6.3 Release
~~~~~~~~~~~

When the new expected offset of a segment reaches the head offset, the
classifier asks the release unit to drain the flow and lowers ``in_ready``. The
first release read waits until S1 to S4 hold no forward beat, so released beats
never meet forward beats at the merge (R2). Beats that arrive after the request
wait unclassified in the skid buffer until the release has written the flow's
context (R1, R8).

The release is decided at the segment's first beat and started at its last. It
is not started when the flow's pieces were forgotten by a power-down or fault
in between, so a stale head is never followed (R6). Pieces whose gap was filled
while ``sw_hold_stop`` was up, under a request withdrawn before the clamps
closed, are released once ``sw_hold_stop`` falls.

The release unit walks the list while each piece starts at or before the new
expected offset. For each piece it sends the whole granules below E that lie in
the compare window as compare-only beats, ahead of the piece's new bytes, and
does so also for a piece that E covers completely (case C1). The new bytes
leave as an egress segment of their own with ``out_last``. Pieces of a dropped
flow are discarded. Released beats pass through u_clamp into the merge. At the
end the release unit returns the new expected offset, head and tail, and the
classifier writes the context. This write replaces any queued write-back of the
same flow (R8), and ``in_ready`` rises again.

7 Switched domain
-----------------

7.1 Boundary
~~~~~~~~~~~~

VDD_SW is switched off-chip by the chip's power controller, only after
``sw_sleep_ack``. The domain holds u_switched and nothing else. Every output of
u_switched passes an AND-gate clamp (AND2x2_ASAP7_75t_R, dont_touch, behind
clamp_and) that is placed on VDD next to the region's boundary, so a clamped
output reads 0. The domain's clock has its own gate on VDD. The list-valid
vector, the occupancy counter of held pieces and the power sequencer stay on
VDD, so they survive power-down.

The controls from u_power to the ordering core are listed below.

.. table:: Power controls

   ============== ====== ===================================================
   Signal         Kind   Meaning
   ============== ====== ===================================================
   sw_hold_stop   level  take no new piece and start no new release
   sw_clamp_n     level  clamp enable, active low at the clamps, the early
                         segments are dropped (event 5)
   sw_list_clear  pulse  clear the list-valid vector
   sw_rst         level  synchronous reset of the switched domain
   sw_clk_en      level  enable of the domain's clock gate
   ============== ====== ===================================================

The clamp enable is the OR of three terms: the sequencer's flop
``clamp_enable_q``, which resets to clamped, the inverted raw ``sw_pwr_good``,
and the flop u_fall, which a fall of power-good sets through its asynchronous
set (DFFASRHQNx1, on no scan chain). The clamps take it active low from one
kept AO21x2 (u_clamp_open), with the raw ``sw_pwr_good`` on the gate's last
input, so that its path through the clamps' buffer tree to the ``scan_out``
clamps fits one period less the port's output budget. A fall of power-good that was not
requested therefore clamps at once, before the synchronizer has seen it, and
the clamps stay closed when power-good rises again. u_fall clears at the first
edge with the sequencer in OFF, where ``clamp_enable_q`` holds the clamps
until the next power-up has reset the domain (section 7.3). The power-good
synchronizer samples ``sw_pwr_good`` AND NOT u_fall, so the sequencer sees
every fall that set u_fall, however short. While ``scan_mode`` is 1 the clamp
enable is forced off.

7.2 Power-down
~~~~~~~~~~~~~~

The sequence runs from the synchronized ``sw_sleep_req`` as follows.

1. ``sw_hold_stop`` is asserted. A release in progress finishes the piece it is
   sending.
2. Once the core is idle, the clamps close and the list-valid vector is
   cleared.
3. The pieces still held are counted as lost from the occupancy counter
   (counter 10, event 6).
4. The domain's clock gate stops, its reset is asserted and ``sw_sleep_ack``
   rises.

A request withdrawn before the clamps close returns the domain to normal
operation, and nothing is lost (section 6.3). While the domain is off, early
segments are dropped and counted, and forwarding and digest checks go on.

7.3 Power-up
~~~~~~~~~~~~

Power-up starts on levels, when the synchronized ``sw_sleep_req`` is low and
the synchronized ``sw_pwr_good`` is high (case C3). The sequencer runs the
domain's clock with ``sw_rst`` held for 16 clock cycles, then releases the
reset and opens the clamps. Once the hold manager has built its free list,
``sw_hold_stop`` and ``sw_sleep_ack`` fall. Starting on levels lets the domain
come back after ``rst_n`` alone and after a request withdrawn before the rail
went off, when power-good never fell.

Levels alone cannot tell a rail that is still good from one that is about to
collapse. The chip's power controller must therefore hold ``sw_sleep_req`` high
from switching the rail off until the rail is good again (Integration notes,
section 4).

7.4 Power fault
~~~~~~~~~~~~~~~

If ``sw_pwr_good`` falls while no power-down was requested, the clamps close at
once through the raw power-good term and u_fall (section 7.1). The sequencer then ends any release,
counts the held pieces as lost (counter 10), counts the fault (counter 12),
sends event 7 and raises ``in_ready`` again. The domain powers up by section
7.3 once power-good is back.

The raw power-good is asynchronous to ``clk``, so in each cycle before the
synchronized clamp follows, the clamp edge can reach some flops before a clock
edge and others after it. The core therefore uses nothing that it captures
from the clamped outputs while the raw clamp and its synchronized copy may
disagree. A fall just before edge k can tear the captures at edge k, and the
synchronized clamp is seen after edge k + 1 or k + 2, so the core acts on a
capture from the clamped outputs three edges after it at the earliest, and only
while the synchronized clamp is low. Released beats take one more register
stage in the egress merge for this, hold answers two stages, release credit
takes three stages, and release results and freed pieces are held aside for
three edges. A flow command's free waits for the same confirmed release
result as a release. A fall of at least 2 cycles that ends before the
sequencer has seen it is handled as a longer one, because u_fall keeps the
clamps closed and the synchronizer's input low until the sequencer is in OFF.
Nothing from the domain reaches the core before the next power-up has reset
it. Holds still unanswered when the clamp is seen are
dropped one a cycle, each with event 5, and a piece counts as held only when
its answer is applied.

A fault in mid-release cuts the piece whose beats are on the release path. The
egress buffer lets a released piece out only once its last beat is in, so the
cut piece never leaves and no egress segment is cut. The flow's expected
offset becomes the end of the last piece that left whole, and the sender's
resend of bytes below it is classified as overlapping and compared. Three
things are set so that the resend finds the state it expects:

- A piece that starts inside a granule adds its bytes to that granule's
  digest by XOR. The cut piece's first beat is sent to the digest tap once
  more, which cancels its share, so the resent bytes add their own.
- Every beat of the cut piece that passed the tap and starts at lane 0 took
  the digest slot of the granule 8N below its own, which is still in the
  window. The egress merge counts these beats (at most 4) from the cut piece's
  entries in the egress buffer, and the classifier lowers the flow's fill
  count to at most 8N minus that number when it applies the release, so those
  granules leave the window (Interface, section 8.1).
- A release beat takes its egress credit two cycles before it reaches the
  clamps, and the take is itself a capture from the clamps. The merge counts
  a take three edges after it, only while the synchronized clamp is low, and
  while a release runs ``credit_ok`` keeps room for three takes not yet
  counted. Counted credits whose beats have not passed S5 (at most two) are
  returned while the synchronized clamp is high.

8 Clocks
--------

The clocks of each mode are listed below.

.. table:: Clocks

   ====== =========== ===================== =================================
   Clock  Period      Modes                 Uncertainty (setup, hold)
   ====== =========== ===================== =================================
   clk    943 ps      func, func_swoff,     30 ps, 8 ps
                      mbist
   pclk   10 ns       func, func_swoff,     30 ps, 8 ps
                      mbist
   both   10 ns       shift                 30 ps, 8 ps
   ====== =========== ===================== =================================

``clk`` and ``pclk`` are asynchronous. Signals cross between them only as
listed below, through two-flop synchronizers (sync_2ff) or reset synchronizers
(reset_sync).

.. table:: Clock crossings

   ======================= ============ =====================================
   Signal                  Direction    Scheme
   ======================= ============ =====================================
   APB request toggle      pclk to clk  toggle synchronized, data held stable
                                        and captured on the synchronized
                                        toggle
   APB acknowledge toggle  clk to pclk  as above, read data held stable
   rst_n                   to pclk      reset synchronizer
   presetn                 to clk       reset synchronizer
   sw_sleep_req            pin to clk   two-flop synchronizer
   sw_pwr_good             pin to clk   two-flop synchronizer, and raw into
                                        the clamp enable
   ======================= ============ =====================================

The VDD_SW domain runs on ``clk`` through its own clock gate. Every clock gate
has its test enable tied to ``scan_en``. The ingress and egress port flops are
on balanced branches of the tree, within 30 ps of their mean arrival, because
the port budgets count from that mean (R12).

The macros' clock pins stand at the top of their pin edges, along the north
edge of the core and 80 to 90 um above the register rows. Each macro is
clocked by a branch of its own, built after the register tree: a tap buffer
beside the driver of a tree net, repeaters at most 45 um apart up the pin
channel and a last buffer beside the pin. The tap is the tree net, among the
ancestors of the register leaf nearest the pin, whose branch brings the
macro's clock nearest the mean arrival at the registers of its clock. No
clock wire of a branch is longer than one segment, so the estimates before
routing time the branch as it is routed.

9 Resets
--------

``rst_n`` and ``presetn`` are asserted asynchronously and released through
reset synchronizers. Every other flop resets synchronously, because the ASAP7
scan flops have no reset pin, so the clock must run while a reset is held. The
six flops behind ``in_ready``, ``out_valid`` and ``ev_valid`` are the
exception: they take the synchronized reset at an asynchronous reset pin
(DFFASRHQNx1), so the three ports are 0 from the moment ``rst_n`` falls, where
a synchronous reset would clear them only at the next edge of ``clk``. These
flops have no scan version and stay off the chains. The resets, their minimum lengths and what they clear
are listed below.

.. table:: Resets

   ======= ======= ================================== ================================
   Reset   Minimum Reason for the length              Clears
   ======= ======= ================================== ================================
   rst_n   40 ns   at least 3 pclk periods, so the    every core flop, the sequencer
                   APB side clears its toggles and    (the domain is then powered up
                   request register, and 40 clk       again), the counters and, by the
                   periods, so every synchronous      sweep, the contexts
                   stage sees it
   presetn 40 ns   4 pclk periods, so the synchronous the APB registers, the pclk side
                   pclk flops and the core side of    of the crossing
                   the crossing see it
   sw_rst  16 clk  the domain's clock runs during it, every flop of u_switched
                   so every synchronous reset in the
                   domain acts, with margin
   ======= ======= ================================== ================================

Each reset is synchronized into the other clock domain, and both toggles and
the request register are reset while either reset is seen, so no access is
repeated or invented (R9). What an access sees around each reset is given in
the Interface document, section 7. After ``rst_n`` the sweep
of section 4.6 keeps ``in_ready`` low for at most 200 clocks. No port therefore
accepts a transfer while the logic behind it is in reset. ``sw_rst`` is
internal, and is held from power-down until the power-up of section 7.3.

10 Test
-------

10.1 Modes
~~~~~~~~~~

The block is signed off in the four modes below.

.. table:: Modes

   ========== ===================================================================
   Mode       Setting
   ========== ===================================================================
   func       VDD_SW on, functional clocks
   func_swoff clamp enable held at 1 by case analysis on ``clamp_enable_q``
   shift      ``scan_en`` and ``scan_mode`` at 1, both clocks at 10 ns
   mbist      BIST owns the macro ports, at ``clk``
   ========== ===================================================================

10.2 Scan
~~~~~~~~~

Scan flops replace the plain flops after the floorplan, and the 16 chains are
stitched by location after global placement. ``scan_out`` is tied low in the
RTL. A chain never mixes clocks or domains and never ends on the first stage of
a synchronizer. The chains are listed below.

.. table:: Scan chains

   ====== ======= ======== ================================
   Chains Clock   Domain   Ports
   ====== ======= ======== ================================
   12     clk     VDD      scan_in[11:0], scan_out[11:0]
   3      clk     VDD_SW   scan_in[14:12], scan_out[14:12]
   1      pclk    VDD      scan_in[15], scan_out[15]
   ====== ======= ======== ================================

The ASAP7 scan flop (SDFH) has only an inverted output, so the data inverts
along a chain. While ``scan_mode`` is 1 the clamps are forced open and
``sw_sleep_ack`` holds its value, so shifting through the clamp-enable flop
does not cut the VDD_SW chains (R10). VDD_SW must be on during scan.

10.3 Memory BIST
~~~~~~~~~~~~~~~~

Two March C- controllers run at ``clk``. u_mbist_aon tests the context macro
and the N digest banks, and u_mbist_sw, inside u_switched, tests the
descriptor macro and the four hold macros. Its results pass the clamps like
every other output of the domain. BIST is started through the APB, destroys
every macro's contents and is followed by a new context sweep. The start waits
until no release and no flow command is running, because the release unit would
otherwise read macros under test and free blocks of a list that BIST rebuilds.
While a wrapper's test select is 1, the functional logic ignores its read data.

11 Floorplan
------------

11.1 Outline
~~~~~~~~~~~~

The core is a rectangle of about 2:1 with its long side east-west, at 54%
utilization, where utilization counts standard cells with taps and macros over
the core area. The outline is derived below from the first estimate of the
areas, and is fixed at RTL freeze from the measured cell area.

.. table:: Outline estimate

   ================================== ==========
   Item                               Area (um2)
   ================================== ==========
   cells, 48,000 at 0.135 um2         6,500
   macros, 8 x 16.72 x 84 um          11,236
   macros, 2 x 16.72 x 21.6 um        722
   total                              18,458
   core at 54%                        34,181
   ================================== ==========

At 2:1 the core is sqrt(2 x 34,181) = 261.5 um wide and 130.7 um high, which
gives 262 x 131 um. At the design estimate of 51,000 cells (6,900 um2) the same
steps give 264 x 132 um.

11.2 Macro placement
~~~~~~~~~~~~~~~~~~~~

The fakeram pins all lie on the left edge, on M4. The macros therefore stand
upright, R0 or MY, in back-to-back pairs whose pin edges face a common channel
of about 15 um. A pair of 16.72 um macros with its channel is 48.4 um wide.

The reorder region is sized from its macros. Two hold pairs back to back take
96.9 um, the descriptor macro with its own channel adds 31.7 um, and the halos
bring the width to about 130 um. The 84 um macros with halos and a band for the
hold and release logic give a height of about 100 um. The region then holds
5,979 um2 of macros and about 1,550 um2 of cells (estimate), which is 58% of
its 13,000 um2.

The row of macros also sets the core width. The ingress strip with the context
macro takes about 25 um, the reorder region 130 um and the digest strip (two
pairs and the way to the egress flops) about 110 um, which is 265 um. This is a
little more than the 262 um from area, so the outline at freeze is checked
against the macro row, and the core height of about 131 um leaves the forward
band under the macros.

11.3 Regions
~~~~~~~~~~~~

The regions follow the data flow from west to east, as listed below.
Coordinates are in the core and are estimates until freeze.

.. table:: Regions

   ================== ========================== ==================================
   Region             Place                      Contents
   ================== ========================== ==================================
   Ingress            west edge, x 0 to 25 um,   ingress flops and in_ready flop
                      full height                within 20 um of the edge,
                                                 classifier, context macro (MY,
                                                 pins east)
   Reorder (VDD_SW)   north, x 25 to 155 um,     hold pairs, descriptor macro,
                      y 31 um to the top         hold and release logic,
                                                 u_mbist_sw
   Forward band       south, y 0 to 31 um under  forward pipeline, egress merge
                      the reorder region, to     under the region's south edge,
                      38 um under the digest     clamps along that edge
                      strip
   Digest             north-east, x 155 um to    four digest banks, bank queues,
                      the east edge              CRC below the banks
   Egress             east edge                  output flops, event queue
   Control            south centre               APB, counters, power control,
                                                 u_mbist_aon
   ================== ========================== ==================================

The two 256-bit paths of the block are the forward band, which runs past the
digest banks, and the release path, which comes down through the clamps into
the merge.

11.4 Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen after the timing changes that the first routed runs called
for (runs P4, P5 and R5). Its synthesis gives 80,967 cells, and the database at
the floorplan holds 11,334 um2 of standard cells with scan flops and taps. With
the ten macros (11,958 um2) that is 23,292 um2. The fixed outline is listed
below.

.. table:: Outline at RTL freeze

   ================================== ===========================
   Item                               Value
   ================================== ===========================
   core                               291.6 x 145.8 um (2.0:1)
   core area                          42,515 um2
   cells with taps, at the floorplan  11,334 um2
   macros                             11,958 um2
   utilization                        54.8%
   die                                295.9 x 150.1 um
   reorder region                     x 27.2 to 157.8 um, y 47.8 um
                                      to the top
   ================================== ===========================

The core is wider than the 262 um of the first estimate because the measured
cell area is 1.7 times the estimate and the macro row sets the width. The
clock tree, hold buffers and repair add about 8% of cell area after the
floorplan (run P4), which the utilization above does not count. The
utilization at the floorplan is 0.8 points above the specified 54%.

The RTL of release 1.5 synthesizes to 90,165 cells, against 80,967 at the
freeze. The difference is the power-fault handling of section 7.4 in the
egress merge (the cut piece's digest undo, the release stage and the staged
credit take), the hold answer stages and the holds in flight of the
classifier. The outline stays as listed. At global placement the cells with
taps take 12,068 um2, and the utilization is 56.5%, 2.5 points above the
specified 54% (run P23).

11.5 Pins
~~~~~~~~~

The pins are placed by edge as listed below. West and east pins are on M4 and
south pins on M5, both at a pitch of 0.048 um.

.. table:: Pins by edge

   ====== ====================================== ===== ===========
   Edge   Ports                                  Pins  Tracks used
   ====== ====================================== ===== ===========
   west   in_*                                   314   12%
   east   out_*, ev_*                            359   13%
   south  apb_*, clk, rst_n, pclk, presetn,      122   2%
          sw_*, scan_*
   north  none                                   0
   ====== ====================================== ===== ===========

Signals route on M1 to M7, and M8 and M9 carry power only.

12 Power grid and IR drop
-------------------------

12.1 Grid
~~~~~~~~~

VDD and VSS run on M1 rails and straps up to M9. The reorder region has its own
VDD_SW straps from the M1 rails to M9. VSS is one net, joined in metal across
the region's boundary, and is fed from the sites around the region as well.

12.2 Bumps
~~~~~~~~~~

Bumps stand on a 40 um grid. Over the reorder region they carry VDD_SW and VSS
only, and elsewhere VDD and VSS. A site counts for the region only when its pad
(about 16 um) lies wholly inside it. Three columns need 2 x 40 + 16 = 96 um of
the region's 130 um and three rows 96 um of its 100 um, and a fourth column
would need 136 um. The bump grid is offset so that three rows and three columns
fall inside, which gives nine sites. Six of them carry VDD_SW and three VSS.
The rest of the core has room for about twelve sites of VDD and VSS. Every bump
is modelled as its pad on the M9 straps, not as one point.

12.3 IR budget
~~~~~~~~~~~~~~

The limit is 3% of the supply on VDD, VDD_SW and VSS at 1.25 times the power of
full-rate out-of-order traffic with overlaps. Static drop is linear in the load
current, so the limit at the workload's own power is 3% / 1.25 = 2.4%, which is
16.8 mV at the typical corner's 0.7 V where power is computed. The block is one
flat level fed at its own bump pads, so the whole 2.4% belongs to its grid. The
drop in the package and the bumps themselves belongs to the chip.

The macro power is taken as 4.5 mW per fakeram_256x128 and 2 mW per
fakeram7_128x64 (estimates). VDD_SW carries the four hold macros and the
descriptor macro, 20 mW, over 13,000 um2, which is 1.5 W/mm2 before any logic,
or 4.8 mA for each of its six bumps at 0.7 V. A grid of this kind on ASAP7,
with each rail's bumps 50 um apart and every bump modelled as its pad, has
shown about 1.3% at 1.6 W/mm2, with the block's own grid adding about 0.2%
(signoff help, closing, ASAP7). Each VDD_SW bump here carries about 3.3 mW of
that load against 4.0 mW there, but the macros concentrate it (3.2 W/mm2 over a
hold macro), so the estimate for VDD_SW is about 1.5%, within the 2.4% limit.
VDD carries the other 20 mW of macros and most of the logic over a lower
density. The measured figure is given in the README's results table.

13 Timing budgets
-----------------

13.1 Ports
~~~~~~~~~~

The port budgets count from the mean clock arrival at the port registers, so
clock insertion does not take from them, but the spread of the port flops about
that mean does. The budgets are listed below.

.. table:: Port budgets

   ===================== ========= ======= ========================================
   Ports                 Outside   Inside  Use of the time inside
   ===================== ========= ======= ========================================
   in_* inputs           613 ps    330 ps  pin to S0 flops with no enable, so
                                           ``in_valid`` drives one flop only
   in_ready              613 ps    330 ps  flop to pin
   out_*, ev_* outputs   424 ps    519 ps  flop to pin
   out_ready, ev_ready   424 ps    519 ps  pin to the load enables of the output
                                           flops
   apb_*                 4 ns      6 ns    on ``pclk``
   ===================== ========= ======= ========================================

Of the 330 ps at ingress, 30 ps go to setup uncertainty and up to 30 ps to the
spread of the port flops. The remaining 270 ps hold a flop (clock-to-output
about 110 ps or setup about 25 ps, RVT at SS), a buffer and up to 20 um of
wire, so the ingress flops and the ``in_ready`` flop are placed within 20 um of
the west edge. An enable on the capture flops would spread ``in_valid`` over
313 flops inside this window, so S0 has no enable and the skid buffer absorbs
the beats behind a registered ``in_ready``.

Of the 519 ps at egress, the same 60 ps leave 459 ps. ``out_ready`` and
``ev_ready`` drive the load enables of the output flops directly (case C4), and
they are the only ports that are not captured in a flop. ``out_ready`` reaches
the 313 output flops and the egress buffer's control through a buffer tree, and
``ev_ready`` the 44 event flops, within that time.

13.2 SRAM read cost
~~~~~~~~~~~~~~~~~~~

The fakeram views are typical only and carry a 10% derate. The read takes 218
ps from the clock to ``rd_out``, or 240 ps derated, before any logic. A path
from a read to a flop has about 650 ps left after uncertainty and setup, and a
path from a flop to the macro's inputs about 750 ps after the 55 ps derated
setup. The macro inputs also need 50 ps of hold. These figures rest on
typical-only models and are estimates.

Every net on a data path into a macro input is buffered to at most 35 um
before the placement repair, so that hold at the macro inputs is estimated
before routing as it is routed. Nets on paths with less than 60 ps of setup
slack at placement, which include the context and digest address paths,
keep their wires.

The SRAM read loops are the context read into classification, the digest
read-modify-write with its forwarding compare and the descriptor read into the
placement decision. The hold manager registers the link write that the
decision makes and writes the array one cycle later, so the decision does not
reach the 128 link registers. Together with the bypass loop of section 4.3 they are where SLVT
cells are spent.

13.3 SLVT cap
~~~~~~~~~~~~~

At most 32% of the cells are SLVT, which is 15,360 of the planned 48,000. The
flops and clock buffers are LVT or RVT, and SLVT is used only where a path of
section 13.2 or the bypass loop misses with the others.

13.4 Exceptions
~~~~~~~~~~~~~~~

The following exceptions apply, and each has its reason next to it in the
constraints:

- The crossings of section 8 are bounded by a maximum delay that ignores clock
  latency, with the hold check removed.
- ``sw_sleep_req`` and ``sw_pwr_good`` are asynchronous inputs into
  synchronizers. The raw ``sw_pwr_good`` path into the clamp enable is bounded
  in the same way.
- In func_swoff, ``clamp_enable_q`` is held at 1 by case analysis.

14 Size
-------

14.1 Cell estimate
~~~~~~~~~~~~~~~~~~

The plan counts 48,000 placed cells. The estimate below counts the flops from
the widths and depths of the design, and the cells from the flops and the logic
around them. It comes to about 51,000, which is within the accuracy of such an
estimate, and it is not taken from synthesis.

.. table:: Cell estimate at DIGEST_BANKS = 4

   ============ ====== ====== ================================================
   Instance     Flops  Cells  Contents
   ============ ====== ====== ================================================
   u_classifier 4,900  12,000 capture, 8-beat skid buffer, S1 and S2, drop,
                              list-valid and fill-count vectors, bypass,
                              write-back queue
   u_merge      3,750  8,000  S3 to S6, 8-beat egress buffer
   u_digest     2,300  11,500 CRC-32C tree, tap, four bank slices of about
                              1,600 cells each
   u_switched   2,750  11,500 next links, free list, write and read staging,
                              release trimming, u_mbist_sw
   u_clamp      0      400    one clamp for each output of u_switched
   u_apb        900    4,500  14 counters, registers, crossing, event queue
   u_power      150    600    sequencer, synchronizers, wrappers, clock gates
   u_mbist_aon  150    1,000  March C- controller of five macros
   repair       0      1,500  timing repair buffers and clock tree
   total        14,900 51,000
   ============ ====== ====== ================================================

The size check allows 1.5 times the locked ceiling of 64,000 cells, which is
96,000. The flow's synthesis of the RTL of commit fbba6ec at N = 4 gave
80,587 cells (21,821 um2 with the ten macros, run P2 of runs/runs.rst), so the
planned size of the block is corrected from 48,000 to 80,600 cells. The
estimate above missed mainly the 256-bit staging of the skid, egress and hold
paths and the scan and repair cells. The change for a power fault in
mid-release (section 11.4) brought synthesis to 87,004 cells (22,401 um2 with
the macros, run P9), still within the ceiling. A digest bank costs 225 to 285 cells,
measured by synthesis of the digest engine alone at N = 2, 4 and 8.

14.2 Digest banks
~~~~~~~~~~~~~~~~~

``DIGEST_BANKS`` moves the size more than anything else, as shown below for the
accepted values.

.. table:: Effect of DIGEST_BANKS

   ======================== ============ ============ ============
   Item                     N = 2        N = 4        N = 8
   ======================== ============ ============ ============
   macros (N + 6)           8            10           14
   window (8N granules)     16 (512 B)   32 (1 KiB)   64 (2 KiB)
   fill count bits          5            6            7
   cells                    80,000 (est) 80,587       81,500 (est)
   bank load, in order      100%         50%          25%
   digest macro pairs       about 48 um  about 97 um  about 194 um
   ======================== ============ ============ ============

Only N = 4 gives the ten macros that the size counts. N = 8 needs a second row
of macros that the floorplan does not have, and N = 2 fills every bank with
inserts alone, so compares and collisions cost rate (R15).

15 Hazards
----------

The hazards below are known, and each has its rule and a test.

.. table:: Hazards

   ======================================================== ==========================================
   Hazard                                                   Rule
   ======================================================== ==========================================
   same-flow segments back to back                          bypass of the just-updated context
   context write while the flow is in the bypass or in S1   the bypass register is loaded, and a first
                                                            beat in S1 reads again
   first-beat read with the write-back queue full           S1 waits for room in the queue
   write-back queued against a read of the flow             the read takes the queued value
   insert and compare of one digest word in flight          forwarding in the bank queue
   beats accepted after a release request                   wait unclassified until the release writes
                                                            the context
   release start against forward beats in flight            first release read only when S1 to S4 are
                                                            empty
   queued write-back after a release                        the release's write replaces it
   drop request against beats in flight                     sampled at a segment's first beat, a
                                                            started segment runs to ``out_last``
   drop during a segment's write-back                       drop flags in flops, never written back
   held data below E at release                             window granules sent as compare-only
                                                            beats, also for covered pieces
   release needs the head offset                            low 18 bits in the context, 65,536-byte
                                                            hold window
   early segments out of order                              append at the tail or prepend at the head
   power-down during a release                              the current piece finishes, the rest is
                                                            lost and counted
   stale list head after power-up                           list-valid vector cleared at power-down
   power-good falls unrequested                             raw power-good clamps at once
   rail left on after ``rst_n`` or a withdrawn request      power-up on levels
   egress stalled by ``out_ready``                          ``out_ready`` loads the output flops
                                                            directly
   scan shift through the clamps                            clamps forced open while ``scan_mode`` is
                                                            1
   reset of one clock domain during an APB transfer         ``apb_pslverr``, no repeat, no loss
   ======================================================== ==========================================

The tests that cover these hazards are listed in the Design Review and
Verification documents. The ordering rules are model-checked with a message
model of the ordering protocol and a cycle model of the classifier pipeline.
The Models document gives both models, what they leave out and what they found.
