.. ======================================================================
.. runs.rst -- table and records of the flow runs
.. ======================================================================

Fragment Normalizer Runs
========================

1 Run table
-----------

The runs that decided something are listed below. Timing is setup in the func
mode at the SS corner with 5% OCV derates and 30 ps uncertainty, from OpenROAD
on the globally placed database with placement parasitics and ideal clocks.
No run has reached the clock tree, so hold, overflow and DRC have no figure.

.. table:: Runs

   ==== ======== ============== ======= ========== ====== ======== ===== ================ ===========
   Run  RTL      Stage reached  WNS ps  TNS ns     Hold   Overflow DRC   Cell area um2    Util
   ==== ======== ============== ======= ========== ====== ======== ===== ================ ===========
   P1   243f966  global place   -190    -389.3     n/a    n/a      n/a   about 9,600      n/a
   P2   fbba6ec  global place   -231    -44.2      n/a    n/a      n/a   11,105           54.2%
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
