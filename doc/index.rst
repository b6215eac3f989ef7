.. ======================================================================
.. index.rst -- list of the normalizer documents
.. ======================================================================

Fragment Normalizer Documents
=============================

The fragment normalizer is an ASAP7 block of one 200G inspection port. It
forwards in-order TCP-like segments of 128 flows, checks retransmitted data
against CRC-32C digests and holds early data on a switched rail until the gap
before it fills. Its documents are listed below.

.. table:: Documents

   ============================= ===================================================
   Document                      Content
   ============================= ===================================================
   `Specification`_              design, pipeline, power sequence, clocks, resets,
                                 floorplan, power grid, budgets, size, hazards
   `Interface`_                  ports, stream rules, ordering, events, registers,
                                 resets and power handshake as seen from outside
   `Design review`_              review findings, fixes and covering tests
   `Integration notes`_          pins, clocks, power controller, bumps, UPF, scan,
                                 BIST, hand-off views and their chip-level timing
   `Models`_                     protocol models of the ordering rules and their
                                 results
   `Verification`_               testbench runs and what each covers
   `Netlist checks`_             scan flush, VDD_SW power cycle, four-state reset
                                 and clock tree checks on the layout's netlist
   ============================= ===================================================

.. _Specification: specification.rst
.. _Interface: interface.rst
.. _Design review: design_review.rst
.. _Integration notes: integration.rst
.. _Models: models.rst
.. _Verification: verification.rst
.. _Netlist checks: netlist_checks.rst
