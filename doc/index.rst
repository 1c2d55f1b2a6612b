.. ==========================================================================
.. index.rst   Contents of the documents
.. ==========================================================================

====================
Lindi-ICAL documents
====================

The documents of the block are listed below. The specification is binding
for formats, arithmetic, schedule and interfaces, and the interface
specification for everything seen at the ports and registers.

=============================================================  ====================================================
Document                                                       Content
=============================================================  ====================================================
`Lindi-ICAL interleave-spur calibration <specification.rst>`_  The block specification, with the arithmetic, update
                                                               sequence, tracker, tile interface, constraints and
                                                               floorplans
`Lindi-ICAL interface specification <interface.rst>`_          Ports, latency and commit rule, packets, registers,
                                                               resets and collisions
`Lindi-ICAL integration notes <integration.rst>`_              Hand-off views, outline, clocks, power, scan and
                                                               known limits
`Lindi-ICAL reference model <model.rst>`_                      Bit-exact Python model and its convergence runs
`Top-level verification <verification.rst>`_                   Testbench, checks, runs, mutants and coverage
`Design review <design_review.rst>`_                           Findings of the plan reviews and their cover
=============================================================  ====================================================
