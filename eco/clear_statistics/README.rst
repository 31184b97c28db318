Clearable DROPS and MAX_PIVOT
=============================

This ECO turns release 1.0 into release 1.1. A write of any value to DROPS (0x028) clears both of its fields,
and a write of any value to MAX_PIVOT (0x030) clears it, so that firmware can restart these statistics during a
long imaging session without a core reset. Nothing else changes. doc/interface.rst gives the access type and the
outcome wherever a clear meets a count.

The release's RTL, testbench, constraints and flow scripts stay as they are, so ``make signoff`` still builds and
signs off release 1.0. ``make eco-source`` copies the project to ``build/eco/clear_statistics/src`` and applies
the patches of this folder there. Everything of the ECO reads that copy.

==================  =====================================================================================
File                Contents
==================  =====================================================================================
``rtl.patch``       The register file decodes the two writes into clear strobes for the spectrum input,
                    the accumulator and the eigensolver's sequencer, where each clear wins over a count
``bench.patch``     The testbench's register model and the directed tests of the change
``model.patch``     The reference model's register writes
``eco.mk``          Make targets of the copy, its synthesis, the layout change and the views of release 1.1
``tests.mk``        Make targets of the directed tests and of their fault demonstrations
``faults/``         Planted faults, each of which one of the directed tests must catch
==================  =====================================================================================

The layout change is ``flow/eco_clear_statistics.tcl`` and ``flow/eco_clear_statistics_repair.tcl``. The first
opens release 1.0's final database, finds the counter flops, the access registers of the APB bridge's core side
and their nets by name, adds the decode, one strobe buffer for each counter and one AND gate in front of each
counter bit's D pin, places the new cells in free sites with every cell of the release locked, and routes the new
and rewired nets. The second repairs on the extracted wires with only the change's cells and nets free, puts the
release's fill back wherever no new cell stands, and writes release 1.1's database, DEF and netlist. The plan,
the counts it predicts and those measured are in the run record of the ECO.

============================  ========================================================================
Target                        What it does
============================  ========================================================================
``make eco-source``           Copy of the project with the patches applied
``make eco-synth``            Synthesis of the patched RTL, which the sign-off compares with the layout
``make eco-layout``           Release 1.1's database, DEF, netlist, SPEF and GDS
``make eco-tests``            Directed tests of the change on the patched RTL; ``make eco-tests-fault``
                              shows each of them failing on release 1.0's RTL or a planted fault
``make eco-signoff``          Sign-off of release 1.1 and the own checks on its layout
``make eco-release``          The same with ``--release``, then the checks of release 1.1's views, the
                              directed tests and the IR report
``make eco-handoff``          Views of release 1.1; ``make eco-handoff-commit`` copies the small ones to
                              ``handoff/release_1.1``
``make eco-picture``          ``doc/layout_release_1.1.png``, the layout with the new cells marked
============================  ========================================================================
