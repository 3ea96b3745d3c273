Dunagiri-MERC documents
=======================

Dunagiri-MERC is the write-merge and checksum engine of a CXL memory-expander controller, one top
level with four hardened slices, one per DDR5 channel, in ASAP7 at 900 MHz.

.. list-table::
   :header-rows: 1

   * - Document
     - Contents
   * - `Plan <plan.rst>`_
     - the specification of structure, data flow, clocks and resets, modes, test structure,
       floorplan and budgets
   * - `Interface <interface.rst>`_
     - every port, protocol, ordering outcome, reset, register and the slice ports
   * - `Slice <slice.rst>`_
     - the design of ``merc_slice``
   * - `Top <top.rst>`_
     - the design of ``merc_top``
   * - `Model <model.rst>`_
     - the Murphi models of the ordering rules, what they found and what they leave out
   * - `Design review <design_review.rst>`_
     - the review's failing cases, fixes and covering tests, the changes made during the build,
       and what is not covered yet
   * - `Integration <integration.rst>`_
     - clocks, resets, channel controllers, pin order, hand-off views and BIST access for chip
       integration
