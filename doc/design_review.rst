.. ======================================================================
.. design_review.rst -- findings of the design reviews and their fixes
.. ======================================================================

Fragment Normalizer Design Review
=================================

1 Findings
----------

The plan was reviewed against the requirements before any design work, by
engineers who had no part in it. They worked concrete cases through it step by
step and recomputed its budgets, and reported only faults that they could show.
The plan was then fixed.

The findings are listed below with their fixes and the test or run that covers
each. A test is a run of the testbench, named by its ``+test`` argument, and
``make model`` runs the protocol models.

.. table:: Findings

   ==== ======== ====================================== ====================================== ========================
   ID   Severity Failing case                           Fix, or reason for none                Covered by
   ==== ======== ====================================== ====================================== ========================
   R1   high     Flow A expects 0 and holds a piece at  Beats accepted after a release request ``+test=review``, ``make
                 64. A gap fill of 0 to 63 requests a   wait unclassified in the skid buffer   model``
                 release, and A's next segment at 128,  until the release writes the context,
                 accepted behind the registered         and the walk goes on while the next
                 ``in_ready``, is classified against 64 piece starts at or before the new
                 as early and appended during the walk, expected offset.
                 so it is never released and the flow
                 stalls.
   R2   high     A release started while the gap fill's The first release read waits until S1  ``+test=review``, ``make
                 last beat and the beats behind it are  to S4 hold no forward beat.            model``
                 in S1 to S4 collides with them at the
                 merge or overtakes them.
   R3   high     A bad retransmission is followed at    Drop flags are a flop vector, set only ``+test=review``
                 once by a 46-beat segment of the same  by the digest engine and cleared only
                 flow, which took drop 0 by bypass. The by a flow command.
                 mismatch sets the drop flag, and the
                 segment's write-back clears it again.
   R4   medium   Segments 1, 4, 3 and 2 of one flow     An early segment also becomes the new  ``+test=review``
                 arrive in that order. Segment 3 starts head when it ends at or before the
                 below the end of the held segment 4    head's offset.
                 and is dropped under an append-only
                 rule.
   R5   low      With the next link in the descriptor   Next links are a 7-bit flop array, so  ``+test=rate`` (two-beat
                 word, a two-beat early segment needs   an early segment needs two port        early segments of
                 three descriptor port cycles, so       cycles.                                interleaved flows)
                 interleaved short early segments lose
                 rate.
   R6   high     The hold epoch wraps after four power  A list-valid flop vector on VDD,       ``+test=power`` (five
                 cycles. The stale head of a flow that  cleared whole at power-down, replaces  power cycles, one idle
                 stayed idle becomes valid again and    the epoch.                             flow holding a piece)
                 links into blocks of another flow.
   R7   high     ``sw_sleep_req`` falls before the      The clamp enable is the sequencer flop ``+test=power``, netlist
                 dying rail pulls the synchronized      OR the inverted raw ``sw_pwr_good``.   power-cycle simulation
                 ``sw_pwr_good`` low, and the block     An unrequested fall ends the release,
                 powers up into a collapsing rail. A    counts the held pieces as lost and
                 fall of power-good without a request   restores ``in_ready``. Power-up starts
                 clamps nothing.                        on levels (C3), and the chip's
                                                        controller holds ``sw_sleep_req`` high
                                                        until the rail is good again.
   R8   high     One-beat segments A and B of one flow  As R1, and the release's context write ``+test=review``, ``make
                 arrive on consecutive clocks. A        replaces any queued write-back of the  model``
                 reaches the head, B is forwarded ahead same flow.
                 of the held data, bytes leave twice,
                 and B's queued write-back lands after
                 the release's write and moves the flow
                 backwards.
   R9   medium   ``presetn`` alone resets one toggle of Each reset is synchronized into the    ``+test=resets``
                 the APB handshake, and the core        other domain, both toggles and the
                 performs an access that was never      request register are reset while
                 made. ``rst_n`` alone makes the core   either is seen, accesses during either
                 repeat the last access.                reset end at once with
                                                        ``apb_pslverr``, and ``rst_n`` lasts
                                                        at least three ``pclk`` periods.
   R10  medium   The clamp-enable flop is on a VDD      While ``scan_mode`` is 1 the clamp     scan shift simulation
                 chain, so shifted ones clamp the       enable is forced off and               through every chain,
                 outputs of the VDD_SW chains.          ``sw_sleep_ack`` holds, and VDD_SW     ``+test=power``
                                                        must be on.
   R11  high     A reorder region of 110 x 91 um is too The region is sized from its macros    floorplan check on the
                 narrow. The two hold pairs take 97 um, with halos and channels (about 130 x   placed design
                 and the descriptor macro cannot stand  100 um), and the macro row sets the
                 under an 84 um macro in 91 um.         core width.
   R12  rejected ``in_ready`` was said to miss its 613  Port budgets count from the mean clock placed timing of the
                 ps budget once 260 to 300 ps of clock  arrival at the port registers, so      ``in_ready`` and ingress
                 insertion is counted.                  insertion does not take from them. The paths
                                                        port flops are placed on balanced
                                                        branches, within 30 ps of their mean.
   R13  high     VDD_SW drop exceeds 2.4% on the macros The region covers nine bump sites, six signoff ir on VDD,
                 alone. The five macros draw 20 mW, and of them VDD_SW, VSS is also fed around VDD_SW and VSS
                 a 110 x 91 um region covers only about the region, and every bump is modelled
                 three VDD_SW bumps, which scales the   as its pad on the straps.
                 kit's reference case to 2.4% to 4.7%.
   R14  rejected The locked cell count of 64,000 was    It is a ceiling. The size check allows signoff size
                 read as a second plan against 48,000.  1.5 times it (96,000), and the limits
                                                        file says so.
   R15  medium   ``DIGEST_BANKS`` can be set to a value The size counts the ten macros, which  first synthesis report,
                 that the plan cannot hold. N = 8 needs only N = 4 gives. The cells of one     signoff size
                 a second row of macros, and N = 2      bank are recorded at first synthesis,
                 fills every bank with inserts and      and a miss of 48,000 at N = 4 corrects
                 loses rate.                            the planned size.
   ==== ======== ====================================== ====================================== ========================

2 Later review
--------------

A second review of the revised plan worked six more cases through it. The
first five (C1 to C5) were fixed in the plan, and the fixes are part of the
Specification. The layout runs and the netlist simulations found six more (C6
to C11). The sixth case of the second review, power loss during a release, is
numbered C12 after them. Its runs found two faults in the frozen RTL, which
was changed for them (Specification, section 7.4). The cases and their
resolutions are listed below.

.. table:: Later review

   ==== ================== ====================================== ====================================== ========================
   ID   Case               Failing case                           Resolution                             Covered by
   ==== ================== ====================================== ====================================== ========================
   C1   held data trimmed  A piece is held while a retransmission The release unit sends the whole       ``+test=review``, ``make
        without compare    fills the gap before it. At release    granules of a piece that lie below the model``
                           the bytes of the piece below the       expected offset and inside the compare
                           expected offset are trimmed and never  window as compare-only beats, ahead of
                           compared, so a corrupted held copy     the piece's new bytes, also for pieces
                           passes, and a piece that is covered    that are covered completely.
                           completely is not checked at all.
   C2   a mismatch cutting A mismatch drops a flow while one of   The drop flag is sampled only at a     ``+test=review``, ``make
        an egress segment  its long segments is already on        segment's first beat. A segment        model``
                           egress. The drop flag, read on every   already started runs to ``out_last``,
                           beat, discards the rest of that        and later segments and released pieces
                           segment, which then never gets         of the flow are discarded.
                           ``out_last``.
   C3   the domain never   Power-up waits for power-good to be    Power-up starts on levels, with        ``+test=power``, ``make
        restarting when    seen low and then high. After          ``sw_sleep_req`` low and the           model``
        its rail stayed on ``rst_n`` alone, or after a request    synchronized ``sw_pwr_good`` high. The
                           withdrawn before the rail was switched chip's power controller holds
                           off, power-good never falls, so the    ``sw_sleep_req`` high from switching
                           domain stays down and every early      the rail off until it is good again.
                           segment is dropped.
   C4   registered         With ``out_ready`` captured in a flop, ``out_ready`` and ``ev_ready`` control ``+test=review``,
        out_ready breaking the output stage sees a low            the loading of their output flops      ``+test=random``, placed
        the handshake      ``out_ready`` one clock late. It moves directly, within the 519 ps left after timing of ``out_ready``
                           on from a beat that the sink did not   the 424 ps output delay.               and ``ev_ready``
                           take, and the beat is lost.
   C5   the classifier     The context holds only the head block, The context carries the low 18 bits of ``+test=rate`` (two-beat
        unable to see the  so deciding in S2 whether a segment    the head offset, and the hold manager  in-order segments at
        head offset        reaches the head needs a descriptor    returns the new head's offset with     full rate with a piece
                           read that does not fit in the cycle.   every new head. The 65,536-byte hold   held far ahead), ``make
                           In-order segments lose rate while a    window keeps the 18-bit serial compare model``
                           piece is held.                         exact.
   C6   VDD_SW scan        The three VDD_SW scan chains drove     Each VDD_SW chain reaches its port     floorplan check (scan
        outputs unclamped  ``scan_out[14:12]`` straight from      through a clamp on VDD that shares     chains), ``make
                           VDD_SW flops, so those ports went      the clamps' enable, added at           check-power-cycle``
                           unknown with the rail off in the       stitching; the clamps are open while
                           functional modes.                      ``scan_mode`` is 1.
   C7   repair buffers on  Timing repair and the clock tree name  Every added buffer takes its domain    signoff grid and lvs
        the wrong rail     their buffers after the module of the  from its connections before each       (run P5), ``make
                           net they cut. Clamp-enable buffers and legalization, with its name and        check-power-cycle``
                           the clk tree's root landed on VDD_SW,  supply pin to match.
                           and domain buffers on VDD rows, which
                           cut the grids and shorted the rails.
   C8   unknown after      The synthesis of one RTL state reset   The frozen RTL's netlists pass both    ``make check-xcheck``,
        reset in four-     the sweep index through Q AND NOT Q,   checks (runs P6 and P7); that RTL's    ``make
        state simulation   which is 0 in logic and unknown in     synthesis no longer builds the         check-power-cycle``
                           four-state simulation, so in_ready     pessimistic reset.
                           stayed unknown in the netlist checks.
   C9   scan output        The path from the asynchronous         The scan clamps stand beside their     signoff slack
        against            ``sw_pwr_good`` through the clamp      port buffers, so that the long wire    (output_setup, run P7)
        power-good         enable and a scan clamp at the         lies on the chain's side, which has
                           region's edge to ``scan_out[14:12]``   over 300 ps of slack.
                           missed its bound by 40 ps once the
                           ports had buffers (run P6).
   C10  macro clock        Each macro's clock buffer stands at    Each macro gets a buffered branch at   signoff slack (hold,
        latency after      the macro's clock pin, at the top of   the tree: a tap beside a tree driver,  runs P9 to P11),
        routing            the core, 65 to 150 um from the tree   repeaters at most 45 um apart up the   flow logs
                           net that feeds it. The routed wire     pin channel, the last at the pin       (macro_inputs, runs
                           made the macros' clocks late, and 44   (Specification, section 8). Hold       P9 to P13)
                           hold store inputs missed hold at FF    closes in the flow's repair but for
                           by up to 11.8 ps (run P7), which the   one input (-3.3 ps), which the ECO
                           estimates before routing did not show. stage mends with two threshold swaps
                                                                  (+4.4 ps at FF, run P9). Run P10 fits
                                                                  the fast corner's estimate to the
                                                                  extraction (flow/layer_rc.tcl): 8 of
                                                                  the 10 macros then agree within 5 ps.
                                                                  Run P11 buffers every data net into a
                                                                  macro to 35 um before the placement
                                                                  repair (flow/macro_wires.tcl): the
                                                                  hold stores agree within 4.4 ps and
                                                                  hold closes in the flow's repair (+4.9
                                                                  ps at FF, no hold swap). Open after
                                                                  eight attempts: the context macro
                                                                  (+6.3 ps, address nets kept long for
                                                                  setup) and digest bank 1 (-5.2 ps, in
                                                                  the clocks). A double spacing rule on
                                                                  the context's nets (runs P12 and P13)
                                                                  left 7 of 10 macros within 5 ps. Most
                                                                  of each macro's difference comes back
                                                                  with every route, and the same rule on
                                                                  every clock net (run P15) did not
                                                                  route. With the clock nets above the
                                                                  leaves on M6 and M7 (run P16) the
                                                                  clocks agreed within about 1 ps per
                                                                  stage, and the data paths' scatter
                                                                  left 8 of 10; runs.rst, sections 13 to
                                                                  20, and ``make check-macro-inputs``.
   C11  wire pieces lost   LVS found 10 wire pieces of the        The ECO stage reads the base run's     signoff lvs (run P7)
        from the GDS       database missing from the GDS, at      extraction and no longer runs
                           segments of a few nm that the router   OpenRCX in its own session; run P7's
                           left at the ends of 11 nets. That      database of record passes LVS with
                           database came from an ECO session      the same segments in place.
                           that had run OpenRCX, which rewrote
                           the wires.
   C12  power loss during  ``sw_pwr_good`` falls unrequested      A released piece leaves the egress     ``+test=model``
        a release, high    while a released piece crosses the     buffer only once its last beat is in,  (model_release_beats),
                           clamps. The beats already past them    and a piece cut by the fault is lost   ``+test=power`` (R7
                           leave as an egress segment without     whole and counted. The flow resumes    fault in release,
                           ``out_last``. The expected offset      after the last whole piece, so a       fault in a stalled
                           stays at the piece's start, so the     retransmission of released bytes is    release, fault in
                           sender's retransmission of those bytes overlapping and compared (Interface,   release, resend)
                           leaves egress a second time.           section 8.1). The runs then found a
                                                                  false digest mismatch and lost egress
                                                                  credits after such a fault. The merge
                                                                  sends the cut piece's first beat to
                                                                  the digest tap again and returns the
                                                                  credits of the beats that the clamps
                                                                  removed (Verification, section 3.1).
   ==== ================== ====================================== ====================================== ========================

3 Faults at the ports of release 1.0
------------------------------------

Simulation of release 1.0 at its ports, against the Interface, the
Specification and the Integration notes, found the faults below. Items D1 to
D6 lose or corrupt data or hang the block, and D7 to D13 give wrong counts,
timing or status. Release 1.3 fixes each at its cause. The runs ``+test=edges``
and ``+test=faults`` and the target ``make check-banks`` fail on release 1.0
and pass on release 1.3, and the scan flush check fails on the flow of release
1.2.

.. table:: Faults at the ports

   ==== ==================================== ========================================= =====================
   ID   Failing case                         Fix                                       Covered by
   ==== ==================================== ========================================= =====================
   D1   A resend that also forwards new      Every beat of a segment uses the fill     ``+test=edges``
        bytes compares granules forwarded    count from before its first beat, held
        before the flow was opened, drops    in the segment's S3 state.
        the flow.
   D2   The compare window is 32 granules    The fill count and the window follow      ``make check-banks``
        at every DIGEST_BANKS, so N = 2      DIGEST_BANKS (8N granules) in the
        compares against overwritten         classifier and the release unit.
        digests and N = 8 misses compares.
   D3   Two flow commands back to back       The fence tags are cleared while the      ``+test=edges``
        while an early segment is taken:     fence is down.
        ``in_ready`` never rises again.
   D4   A release decided at a segment's     The decision is cleared when the list is  ``+test=edges``
        first beat starts at its last beat   forgotten, and the release starts only on
        on a list that a power-down or       a valid list.
        fault has emptied, and the free
        list then holds blocks twice.
   D5   BIST started while a release drains  BIST_CTRL is taken at once, and BIST      ``+test=edges``
        corrupts the free list.              starts only with no release, hold or
                                             flow command running.
   D6   A power fault shorter than the       The core acts on a capture from the       ``+test=faults``
        synchronizer's lag tears the         clamps three edges later and only while
        captures of the clamped outputs, so  the synchronized clamp is low. Release
        egress credits pass 8.               beats take one more stage for this.
   D7   A fault while an early segment is    Holds in flight are answered as dropped   ``+test=faults``
        written: neither held nor dropped,   (event 5, counter 8), and pieces count
        and its blocks count as lost.        as held only when the answer is applied.
   D8   Early segments back to back hold     Early segments that the classifier drops  ``+test=faults``
        off ``sw_sleep_ack`` and the         do not count as hold activity.
        power-up.
   D9   Pieces whose gap was filled under a  The release waits while the domain is     ``+test=edges``
        request withdrawn before the clamps  stopping and starts once the request is
        closed stay held.                    withdrawn.
   D10  ``in_ready``, ``out_valid`` and      The three port flops take the             ``+test=faults``
        ``ev_valid`` are still 1 at the      synchronized reset asynchronously.
        first edge after ``rst_n`` falls.
   D11  Two-beat in-order segments of        The digest engine may also start the      ``+test=edges``
        several flows are accepted at 0.955  third queued request when the first two
        to 0.98 beats per clock.             wait for the bank being written.
   D12  ``sw_sleep_ack`` toggles during      Its flop stays off the scan chains, and   ``make
        scan shift, because its flop is      the scan flush check watches the port.    check-scan-flush``
        stitched into a chain.
   D13  At DIGEST_BANKS = 8 BIST failures    BIST_FAIL bits 10 to 13 report digest     ``make check-banks``
        of digest banks 4 to 7 are lost.     banks 4 to 7.
   ==== ==================================== ========================================= =====================

4 Faults at a power fault of release 1.3
----------------------------------------

Simulation of release 1.3 at its ports and of the captures from the clamps
found the faults below. Both come from a power fault during a release, and
each loses data or stops the block. Release 1.4 fixes each at its cause. The
fix of D15 also covers every other output of the switched domain. Flow-command
frees acted on the raw release result in the same way (D16). The BIST result is
still taken at its capture edge, because its two flops count nothing, and any
capture order leaves the state of a fault one edge earlier or later. The other
outputs already waited three edges. The fault run and ``make check-banks``
fail on release 1.3 and pass on release 1.4 for D14, and the tear scenarios of
the power-cycle simulation do so for D15 and D16.

.. table:: Faults at a power fault

   ==== ==================================== ========================================= =====================
   ID   Failing case                         Fix                                       Covered by
   ==== ==================================== ========================================= =====================
   D14  A fault in mid-release, then the     The merge counts the cut piece's beats    ``+test=faults``,
        sender's resend of the window: event that passed the digest tap starting at    ``make check-banks``
        1, and the flow is dropped. The cut  lane 0, and the classifier lowers the
        piece's beats had replaced the       flow's fill count by that many, so the
        digests of granules 8N below them,   granules whose digests were replaced
        which stayed in the window.          leave the window (Interface, 8.1).
   D15  ``sw_pwr_good`` falls just before    The take passes three stages and is       ``make
        the edge that captures a release     counted only while the synchronized       check-power-cycle``
        credit take. The credit count and    clamp is low. ``credit_ok`` keeps room    (tear, release)
        the count of credits in flight take  for three uncounted takes during a
        it at different edges, so a credit   release.
        comes back twice (9 credits) or
        never (``in_ready`` stays low).
   D16  The same fall during a flow          The free waits for the confirmed release  ``make
        command's free, at the edge that     result, three edges after its capture.    check-power-cycle``
        captures the release result: the                                               (tear, flow command)
        sequencer's state flops can take
        the strobe at different edges.
   ==== ==================================== ========================================= =====================

5 Fault at a short power fault of release 1.4
---------------------------------------------

Simulation of release 1.4 at its ports found the fault below. Release 1.5
fixes it at its cause.

.. table:: Fault at a short power fault

   ==== ==================================== ========================================= =====================
   ID   Failing case                         Fix                                       Covered by
   ==== ==================================== ========================================= =====================
   D17  ``sw_pwr_good`` falls just before    The fall sets u_fall asynchronously.      ``make
        edge k for 2 cycles, and rises       u_fall holds the clamps closed, and the   check-power-cycle``
        before edge k + 2, before the        synchronizer's input low, until the       (short faults),
        sequencer has set its clamp flop.    sequencer is in OFF, whose clamp flop     ``+test=faults``
        The clamps open for up to a cycle    then holds the clamps through the next    (edge faults)
        while the domain is unreset, so a    power-up's reset (Specification, 7.1).
        credit take or unknown values reach
        the core.
   ==== ==================================== ========================================= =====================

6 Coverage
----------

The names with ``+test`` are runs of the testbench, which are described in the
Verification document. The runs named floorplan check, placed timing, signoff
ir and signoff size are stages of the implementation flow and of sign-off, and
their results are given in the README's results table. A finding counts as
closed only when its covering test or run has passed.
