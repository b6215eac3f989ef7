.. ======================================================================
.. integration.rst -- notes for chip integration of the normalizer
.. ======================================================================

Fragment Normalizer Integration Notes
=====================================

1 Block
-------

The normalizer is a hard block with two supply domains, placed once for each
200G port between the packet parser and the inspection engine. Its die is
295.9 x 150.1 um around a core of 291.6 x 145.8 um, with the long side
east-west, and the LEF gives the exact outline. Ingress enters on the west
edge, egress and events leave on the east edge, and every other pin is on the
south edge. The north edge has no pins.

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

   ======== ======================================= ============================================
   Pin      Source                                  Requirement
   ======== ======================================= ============================================
   clk      the chip's core clock tree, shared      943 ps in function, 10 ns in scan shift
            with the parser and inspection engine
   pclk     the chip's APB clock                    10 ns, asynchronous to ``clk``
   rst_n    the chip's core reset                   low for at least 40 ns, with ``clk`` and
                                                    ``pclk`` running
   presetn  the chip's APB reset                    low for at least 40 ns, with ``clk`` and
                                                    ``pclk`` running
   ======== ======================================= ============================================

Both clocks must run while a reset is low, because every flop past the reset
synchronizers resets synchronously. Either reset may be asserted alone, and its
effect on the other domain is given in the Interface document, section 7. After
``rst_n`` rises, ``in_ready`` stays low for at most 200 clocks while the block
opens every flow.

The port budgets count from the block's mean clock arrival over its
registers, so the registers at the other end of each stream must be clocked at
that time. The chip's tree must therefore deliver ``clk`` and ``pclk`` to the
block's pins earlier than to those registers by the arrivals listed below
(sign-off of run P23, with a BUFx4_ASAP7_75t_R driving the pin). The Liberty
views give the spread of the tree as ``min_clock_tree_path`` and
``max_clock_tree_path``.

.. table:: Mean clock arrival behind the pin

   ====== ======== ========
   Clock  SS       FF
   ====== ======== ========
   clk    347.0 ps 206.3 ps
   pclk   78.5 ps  46.1 ps
   ====== ======== ========

The ingress and egress port flops lie within 30 ps of the mean over the port
flops alone, which is 371.1 ps at SS and 223.1 ps at FF (run P23).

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
requested clamps the domain at once and is counted as a power fault. The
clamps then stay closed, however soon power-good rises again, until the
power-up that follows has reset the domain.
``sw_sleep_ack`` comes from a flop on ``clk`` and must be synchronized by the
controller. VDD_SW must be on during scan and memory BIST.

The timing of the handshake is listed below in ``clk`` cycles.

.. table:: Power handshake timing

   ======================================== ==============================================
   Item                                     Value
   ======================================== ==============================================
   ``sw_sleep_req``, ``sw_pwr_good`` to     2 to 3 cycles, two-flop synchronizers
   the sequencer
   raw ``sw_pwr_good`` fall to clamps       within 943 ps (bounded in every mode)
   closed
   ``sw_sleep_req`` high to                 at least 11 cycles (synchronizer, 8 cycles to
   ``sw_sleep_ack`` high                    settle), longer while a release finishes
                                            its piece or the hold store takes an early
                                            segment, one cycle for each of its beats
   ``sw_pwr_good`` high, ``sw_sleep_req``   at least 24 cycles (synchronizer, 16 cycles
   low to ``sw_sleep_ack`` low              of domain reset, 4 cycles to wake), longer
                                            while the hold manager builds its free list
   shortest level of either input           2 cycles (1.9 ns), so the synchronizer sees it
   ======================================== ==============================================

While the domain is off, early segments are dropped and counted, and in-order
forwarding and the digest checks go on. This is the product's drop-on-gap mode.

5 Bumps and power grid
----------------------

Power arrives through 32 bumps on a 40 um grid over the block, each modelled as
its 16 um pad on the M9 straps. Nine sites lie wholly over the reorder region
(x 27.2 to 157.8 um, y 47.8 um to the top), and they carry VDD_SW and VSS only.
Every other site carries VDD or VSS, and a site across the region's edge carries
VSS. The rails and what they serve are listed below.

.. table:: Rails

   ======= ===== ===================================================================
   Rail    Sites What it serves
   ======= ===== ===================================================================
   VDD     11    PD_AON: every cell outside u_switched, the clamps, the context
                 macro and the four digest banks
   VDD_SW  6     PD_SW: u_switched, with the four hold macros and the descriptor
                 macro
   VSS     15    both domains, one net joined in metal across the region's boundary
   ======= ===== ===================================================================

The sites are listed below by row, north row first, as pad centres in die
coordinates. The columns stand at x = 12, 52, 92, 132, 172, 212, 252 and
292 um.

.. table:: Bump sites

   ====== ====== ====== ====== ====== ====== ====== ====== ======
   y (um) 12     52     92     132    172    212    252    292
   ====== ====== ====== ====== ====== ====== ====== ====== ======
   138    VSS    VDD_SW VSS    VDD_SW VSS    VDD    VSS    VDD
   98     VDD    VDD_SW VDD_SW VSS    VDD    VSS    VDD    VSS
   58     VSS    VSS    VDD_SW VDD_SW VSS    VDD    VSS    VDD
   18     VDD    VSS    VDD    VSS    VDD    VSS    VDD    VSS
   ====== ====== ====== ====== ====== ====== ====== ====== ======

The chip's bump grid must match these sites. ``flow/bumps.tcl`` derives them from
the block's grid, and ``flow/power_sources.toml`` holds the feed points that
sign-off uses. The static IR limit of 2.4% at the workload's power applies from
the block's bump pads down, and the drop in the package and the bumps themselves
belongs to the chip's share. Signals never use M8 or M9.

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
clamps (u_clamp) on PD_AON, whose active-low enable is ``u_power/sw_clamp_n``,
so an output of PD_SW reads 0 while clamped. Both domains run at the same voltage, so there
are no level shifters. The block's power states are FULL (both domains on) and
DROP_GAPS (PD_SW off).

The chip's UPF loads ``flow/normalizer.upf`` into the scope of each instance
and connects the supply ports. VDD goes to the always-on supply, VSS to ground
and VDD_SW to the switched supply of the power controller, one switch for each
instance. The controller's switch is its own UPF power switch, controlled by
the controller's logic. It talks to the block only through ``sw_sleep_req``,
``sw_sleep_ack`` and ``sw_pwr_good``, which are ordinary signal ports on
PD_AON. The switch may turn VDD_SW off only in the chip's state that maps to
DROP_GAPS, which the controller enters after ``sw_sleep_ack`` (section 4).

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

The chains of run P23 hold 994 or 995 flops each on ``clk`` and VDD, 645, 645 and
646 on VDD_SW, and 81 on ``pclk``. Scan is entered with ``scan_mode`` at 1 and
VDD_SW on, and shift with ``scan_en`` at 1, both clocks at 10 ns. The scan flops have only an inverted output, so data may come out
inverted, depending on the number of flops in a chain. While ``scan_mode`` is 1
the clamps are open and ``sw_sleep_ack`` holds its value, and VDD_SW must be
on. Every clock gate is transparent while ``scan_en`` is 1.

8 Memory BIST
-------------

Memory BIST runs March C- on all ten macros at ``clk`` and is controlled over
the APB, with ``scan_mode`` and ``scan_en`` at 0. It is started by a write of 1
to BIST_CTRL, STATUS shows it running and done, and BIST_FAIL shows the failing
macros, as the Interface document gives in section 6. BIST may be started only while ``in_valid`` is 0 and VDD_SW is
on. It destroys the contents of every macro, so the held pieces are lost and
the block opens every flow again afterwards.

9 Hand-off views
----------------

``make views`` builds the views listed below from the final database into
``build/views``.

.. table:: Hand-off views

   =========================== ======================================================
   File                        Content
   =========================== ======================================================
   ``normalizer.gds``          the routed layout
   ``normalizer.lef``          outline, pins, obstructions and supply pins
   ``normalizer_slow.lib``,    timing models at SS and FF, supplies as pg_pins
   ``normalizer_fast.lib``
   ``normalizer.v``            Verilog of the final layout, with scan
   ``normalizer_slow.spef``,   parasitics for SS and FF
   ``normalizer_fast.spef``
   ``normalizer_MODE.sdc``     the constraints of each mode (func, func_swoff,
                               shift, mbist), as read on the routed block
                               (propagated clocks, port budgets tied to the
                               register nearest the mean clock arrival at SS and
                               FF)
   UPF                         ``flow/normalizer.upf``
   =========================== ======================================================

Each Liberty file is written in a session with that corner alone, because a
session with both corners gives the fast view the slow clock-to-output. The
models are timed on the extracted parasitics, without the input driver of the
block's own constraints, since a timing model would count the clock port's
driver into every arc. Their setup, hold and clock-to-output figures are
nominal, without the 5% OCV of sign-off. An output keeps only its latest
clock-to-output delay, so hold at ``apb_pready``, whose paths differ by about
240 ps at SS, is 167 ps too optimistic in the SS model. Its sign-off hold slack
is 119.4 ps at SS and 56.0 ps at FF. The kit has one extraction rule set, so
both SPEF files hold the same parasitics.

The timing model tool writes the supply ports as signal inputs, so
``flow/liberty_supplies.py`` turns them into pg_pins (VDD and VDD_SW primary
power, VSS primary ground) with a voltage map at the corner's voltage. ``make
check-views`` reads the LEF and both Liberty files back: every LEF signal pin
with its direction, the supplies as pg_pins, the same delay tables in both
files, and every fast delay below the slow one.

10 Chip-level timing
--------------------

``make check-chip`` times the views as the chip does and compares every port's
slack with the block's own sign-off. ``tests/cases/chip_two_ports.v`` holds two
normalizer instances, one for each 200G port, with every pin on a chip port and
each instance's ``clk`` and ``pclk`` on ports of their own. OpenSTA reads it
with the Liberty model of the corner and the kit's buffer library, and
``scripts/check_chip.tcl`` constrains it as follows:

- ``clk`` and ``pclk`` are propagated clocks from the chip ports, with the
  block's uncertainties (30 ps setup, 8 ps hold) and 5% OCV on every cell.
- Every input is driven by BUFx4_ASAP7_75t_R and every output loaded with
  10 fF, as the limits file gives.
- The budgets of the limits file (613 ps on ``in_*``, 424 ps on ``out_*`` and
  ``ev_*``, 4 ns on ``apb_*`` with ``pclk``) are set on virtual clocks that
  stand for the registers outside, clocked at the mean arrival of section 3
  with 5% early and late.

``scripts/check_chip.py`` reads the arrivals and the port slacks from the
sign-off report of the func mode at each corner (for an input, the worst path
that starts at it), runs the timing at SS and FF, and fails if any port's
slack differs from sign-off by more than the tolerance below, if both
instances disagree, or if a report is missing or cannot be read. The hold of
``apb_pready`` is not compared (section 9). With each corner given the other
corner's model the check must fail, and ``make check-chip`` runs that case
after the real one.

The tolerance is 51 ps at SS and 38 ps at FF, made up as follows:

- The model's figures are nominal, so 5% of the clock arrival at the port
  registers and of the longest port path is missing from them. The longest
  port path is ``out_ready`` to the output flops' enables, 390 ps at SS and
  258 ps at FF, so this term is 5% of 336.7 + 390 ps (36 ps) at SS and of
  198.8 + 258 ps (23 ps) at FF. It makes inputs look better in the model.
- Sign-off takes the reference register's arrival from the path's own
  analysis, late in setup and early in hold, also at the capture end of an
  output. The chip check captures outputs early in setup and late in hold,
  which costs outputs 10% of the mean arrival, 34 ps at SS and 20 ps at FF.
- 15 ps cover the clock port's driver and the edges at the model's pins. The
  model's ``clk`` pin shows the whole net as one load of 16.3 fF, which the
  BUFx4 at the chip port drives in 30 ps at SS against 40 ps into the
  distributed net at sign-off, and the model's arcs assume edges of zero slew
  at its pins.

The figures of run P23, the run of record (release 1.5), are listed below.
Its ``make signoff`` wrote the views and ran this check on them. Each row gives the worst slack of the group at sign-off and in
the chip netlist, and the range of the differences over its ports.

.. table:: Chip-level port slacks, run P23 (ps)

   =================== ===== ======== ======== =============== ======== ======== ===============
   Ports               Check SS       SS       SS difference   FF       FF       FF difference
                             sign-off chip                     sign-off chip
   =================== ===== ======== ======== =============== ======== ======== ===============
   in_* inputs         setup     30.2     64.5  +28.5 to +34.7    171.4    193.4  +19.5 to +23.2
   in_* inputs         hold      60.7     91.2  +27.7 to +35.2     10.6     24.2  +12.7 to +16.6
   in_ready            setup    149.4    117.9           -31.5    223.0    199.7           -23.3
   in_ready            hold     112.5     85.0           -27.5     57.6     44.1           -13.5
   out_*, ev_* outputs setup    189.5    157.7  -32.0 to -25.6    321.9    298.2  -23.8 to -14.2
   out_*, ev_* outputs hold      86.8     58.1  -30.9 to -26.5     42.1     27.7  -19.7 to -12.5
   out_ready, ev_ready setup     13.5     54.1  +35.4 to +40.6    144.0    175.4  +23.3 to +31.4
   out_ready, ev_ready hold     115.2    126.6  +11.4 to +18.3     49.5     64.2   +2.2 to +15.4
   apb_* inputs        setup   5466.0   5493.3  +25.2 to +27.3   5709.6   5724.9  +14.3 to +15.2
   apb_* inputs        hold      36.0     48.6  +10.8 to +14.6     10.0     15.7    +5.5 to +7.0
   apb_* outputs       setup   5742.9   5741.1    -1.8 to -0.9   5866.2   5863.4    -2.9 to -2.1
   apb_* outputs       hold     102.4     94.7    -8.4 to -7.2     49.7     46.0    -4.3 to -3.6
   =================== ===== ======== ======== =============== ======== ======== ===============

Of the 754 budgeted ports, 1,456 setup and hold checks are compared at each
corner. An input has a sign-off figure only where it starts the worst path at
some register. The largest
differences are +40.6 ps at SS and +31.4 ps at FF, both at ``out_ready``
setup (run P21: +39.4 and +29.8 ps). The check takes 2 s and ``make views``
9 minutes at 12 threads with other work on the machine (run P23).

The Liberty views of run P8 written before this check fail it at 2,684 port
checks, by up to 294 ps, because they were timed without parasitics, which made
the model's clock insertion 70 to 95 ps short at SS. With the corners swapped
the check failed at 2,156 port checks in run P8 (2,238 in run P9, 2,217 in
run P10, 2,223 in run P11, 2,209 in run P18, 2,168 in run P21, 2,182 in run P23). The outputs move most (``out_data`` setup
by +163 to +176 ps and hold by -195 to -209 ps at SS), while the inputs move
less (``in_data`` setup by -16 to +49 ps at SS), so a wrong model is caught
mainly at the outputs.

11 Estimates
------------

The fakeram views of the ten macros are typical only and carry a 10% derate at
SS and FF. Every figure that involves them is therefore an estimate: the
block's setup and hold slacks (run P23: +10.9 ps setup at SS, +3.4 ps hold at
FF), the power (116.9 mW at the full-rate workload) and the static IR drop
(1.51% on VDD, 1.45% on VDD_SW, 2.09% on VSS), and the macro power of 4.5 mW
per 256x128 and 2 mW per 128x64 that the IR budget uses. The port budgets of
sections 2 and 10 do not depend on the macros.
