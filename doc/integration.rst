.. ======================================================================
.. integration.rst -- notes for chip integration of the normalizer
.. ======================================================================

Fragment Normalizer Integration Notes
=====================================

1 Block
-------

The normalizer is a hard block with two supply domains, placed once for each
200G port between the packet parser and the inspection engine. Its core is a
rectangle of about 262 x 131 um with the long side east-west (estimate, the
exact outline is in the LEF). Ingress enters on the west edge, egress and
events leave on the east edge, and every other pin is on the south edge. The
north edge has no pins.

The block is placed with its west edge toward the parser. The parser sits
across the die's centre, and the 613 ps outside budget of the ingress pins is
meant for that distance.

2 Pins
------

The pins are listed below by edge, with the part of the cycle that the chip may
use outside the block. The pins themselves are specified in the Interface
document, section 2.

.. table:: Pins by edge

   ====== ================================== ===== ============ =======
   Edge   Ports                              Pins  Outside      Clock
   ====== ================================== ===== ============ =======
   west   in_*                               314   613 ps       clk
   east   out_*, ev_*                        359   424 ps       clk
   south  apb_*                              81    4 ns         pclk
   south  clk, rst_n, pclk, presetn          4
   south  sw_sleep_req, sw_sleep_ack,        3     asynchronous
          sw_pwr_good
   south  scan_en, scan_mode, scan_in,       34    10 ns        shift
          scan_out
   ====== ================================== ===== ============ =======

Every stream pin is driven by or captured in a flop with at most a buffer
between flop and pin, except ``out_ready`` and ``ev_ready``. These two drive
the load enables of the output flops directly, inside the 519 ps that their 424
ps outside budget leaves. The budgets assume a driver of BUFx4_ASAP7_75t_R and
a load of 10 fF at every pin.

3 Clocks and resets
-------------------

The block takes two clocks and two resets, as listed below.

.. table:: Clocks and resets

   ======== ============================================================
   Pin      Requirement
   ======== ============================================================
   clk      943 ps in function, 10 ns in scan shift
   pclk     10 ns, asynchronous to ``clk``
   rst_n    low for at least 40 ns, with ``clk`` and ``pclk`` running
   presetn  low for at least 40 ns, with ``clk`` and ``pclk`` running
   ======== ============================================================

Both clocks must run while a reset is low, because every flop past the reset
synchronizers resets synchronously. Either reset may be asserted alone, and its
effect on the other domain is given in the Interface document, section 7. After
``rst_n`` rises, ``in_ready`` stays low for at most 200 clocks while the block
opens every flow.

The port budgets assume that the block's port flops and the registers outside
are clocked at the same time. The block's own insertion delay from the ``clk``
pin to its port flops is in its Liberty view, and the chip's tree must deliver
``clk`` to the block that much earlier than to the registers at the other end
of the stream. The measured insertion is given in the README's results table.

4 Power controller
------------------

The block's switched rail VDD_SW is switched off-chip by the chip's power
controller, which must follow the sequence below.

1. Raise ``sw_sleep_req``.
2. Wait for ``sw_sleep_ack``. VDD_SW must never be switched off before it.
3. Switch VDD_SW off, and keep ``sw_sleep_req`` high from now until the rail is
   good again.
4. Switch VDD_SW on and wait for ``sw_pwr_good`` to rise.
5. Lower ``sw_sleep_req``. The block then restarts the domain and lowers
   ``sw_sleep_ack``.

The block starts the domain whenever ``sw_sleep_req`` is low and
``sw_pwr_good`` is high, both synchronized. Holding ``sw_sleep_req`` high while
the rail is off is therefore the controller's duty, because a request lowered
early would let the block start on a rail that is still collapsing. A request
may be withdrawn before the rail is switched off, and the block then comes back
up by itself.

``sw_pwr_good`` must be glitch-free, and must fall before VDD_SW leaves its
operating range. It also drives the clamps directly, so a fall that was not
requested clamps the domain at once and is counted as a power fault.
``sw_sleep_ack`` comes from a flop on ``clk`` and must be synchronized by the
controller. VDD_SW must be on during scan and memory BIST.

While the domain is off, early segments are dropped and counted, and in-order
forwarding and the digest checks go on. This is the product's drop-on-gap mode.

5 Bumps and power grid
----------------------

Power arrives through bumps on a 40 um grid over the block, on M9. The sites
over the reorder region (north, x about 25 to 155 um) carry VDD_SW and VSS
only, and the others VDD and VSS. The bump sites are listed below.

.. table:: Bump sites

   ================ ======== =============================================
   Area             Sites    Nets
   ================ ======== =============================================
   reorder region   9        6 VDD_SW, 3 VSS
   rest of the core about 12 VDD and VSS
   ================ ======== =============================================

The chip's bump grid must match the block's, whose sites are given by the feed
points that the flow writes for sign-off. VSS is one net, joined in metal
across the region's boundary. The static IR limit of 2.4% at the workload's
power applies from the block's bump pads down, and the drop in the package and
the bumps themselves belongs to the chip's share. Signals never use M8 or M9.

6 UPF
-----

The power intent is in ``flow/normalizer.upf``. It contains the two domains
listed below.

.. table:: Power domains

   ======== ================= ========== ====================================
   Domain   Elements          Supply     State
   ======== ================= ========== ====================================
   PD_AON   the whole block   VDD, VSS   always on
            except u_switched
   PD_SW    u_switched        VDD_SW,    on or off, switched off-chip
                              VSS
   ======== ================= ========== ====================================

The block contains no power switch. Isolation is done by its own AND-gate
clamps (u_clamp) on PD_AON, so an output of PD_SW reads 0 while clamped. Both
domains run at the same voltage, so there are no level shifters. At chip level,
VDD_SW connects to the switched supply of the power controller and VDD to the
always-on supply.

7 Scan
------

The block has 16 scan chains, stitched in the layout. They shift at 10 ns with
``scan_en`` and ``scan_mode`` at 1, as listed below.

.. table:: Scan chains

   =============== =============== ======= ========
   Inputs          Outputs         Clock   Domain
   =============== =============== ======= ========
   scan_in[11:0]   scan_out[11:0]  clk     VDD
   scan_in[14:12]  scan_out[14:12] clk     VDD_SW
   scan_in[15]     scan_out[15]    pclk    VDD
   =============== =============== ======= ========

The chain lengths are set by the layout and are given in the README's results
table. The scan flops have only an inverted output, so data may come out
inverted, depending on the number of flops in a chain. While ``scan_mode`` is 1
the clamps are open and ``sw_sleep_ack`` holds its value, and VDD_SW must be
on. Every clock gate is transparent while ``scan_en`` is 1.

8 Memory BIST
-------------

Memory BIST runs March C- on all ten macros at ``clk`` and is controlled over
the APB. It is started by a write to BIST_CTRL, STATUS shows it running and
done, and BIST_FAIL shows the failing macros, as the Interface document gives
in section 6. BIST may be started only while ``in_valid`` is 0 and VDD_SW is
on. It destroys the contents of every macro, so the held pieces are lost and
the block opens every flow again afterwards.

9 Hand-off views
----------------

``make views`` builds the views listed below from the final database into
``build/views``.

.. table:: Hand-off views

   ======== =====================================================================
   View     Content
   ======== =====================================================================
   GDS      the routed layout
   LEF      outline, pins, obstructions and supply pins
   Liberty  port timing at the slow and fast corners, one file for each
   netlist  Verilog of the final layout, with scan
   SPEF     parasitics at the slow and fast corners
   SDC      the func mode as the views were timed (``normalizer.sdc``); the
            four modes func, func_swoff, shift and mbist are in ``flow/sdc``
   UPF      ``flow/normalizer.upf``
   ======== =====================================================================

Each Liberty file is written in a session with that corner alone, because a
session with both corners gives the fast view the slow clock-to-output and
hides hold misses at chip level. The views are timed without the input
driver of the block's own constraints, since a timing model would count the
clock port's driver into every arc. The timing model tool writes the supply
ports as signal inputs, so ``flow/liberty_supplies.py`` turns them into
pg_pins (VDD and VDD_SW primary power, VSS primary ground) with a voltage map
at the corner's voltage. ``make check-views`` reads the LEF and both Liberty
files back: every LEF signal pin with its direction, the supplies as pg_pins,
the same 832 delay tables in both files, and every fast delay below the slow
one (0.46 to 0.62 of it on run P8). The SRAM views behind these files are
typical only, so every timing figure involving the macros is an estimate.
