SPEC_STALL event and ID revision
================================

This ECO turns release 2.0 into release 2.1. EVENTS[5] SPEC_STALL records that the channelizer offered a word
that the block did not take, and ID[7:0] gives the revision, 2 in release 2.1. Nothing else changes.
doc/interface.rst marks both as release 2.1's and gives the exact edges, also around a core reset.

Release 2.0's base layers are taken as they are, so the change is made with the spare cells that release 2.0
placed and with new wiring alone. The ECO adds, removes, moves and resizes no cell, and leaves the clock tree, M5
to M9 and the vias above M4 as they are. Release 2.0's RTL, testbench, constraints and flow scripts stay as they
are, so ``make release`` still builds and signs off release 2.0 from the same commit. ``make eco-source`` copies
the project to ``build/eco/spec_stall/src`` and applies the patches of this folder there. Everything of the ECO
that simulates or synthesizes reads that copy.

================================  ==================================================================================
File                              Contents
================================  ==================================================================================
``rtl.patch``                     The spectrum input's stall term, event bit 5 of the register file and the new ID
``bench.patch``                   The testbench's ID and SPEC_STALL model, and the six directed runs of the change
``model.patch``                   The reference model's ID
``faults/``                       Planted faults, each of which some directed run must catch
``release_2.0_final_def.sha256``  SHA-256 of release 2.0's final DEF from its release run, which the ECO starts from
``eco.mk``                        Make targets of the copy, its synthesis, the layout change and release 2.1's views
``tests.mk``                      Make targets of the directed runs and of their fault demonstrations
``checks.mk``                     Make targets of the mask list and the picture of release 2.1
``netlist.mk``                    Make targets of the directed runs on the layout netlists
``run_netlist_bench.sh``          The testbench built on a layout netlist with cell models from the Liberty files
================================  ==================================================================================

The layout change is ``flow/eco_spec_stall.tcl``. It first checks that the DEF that it loads is release 2.0's
final DEF, byte for byte, and stops otherwise. It then finds the registers, ports and the synchronized core
reset by query on their names, picks for each gate of the change the free spare cell of its type nearest to the
logic that it joins, takes the cell's inputs off their tie nets and connects them. Every net that the change
does not touch is then held as special wiring, and the router routes only the changed nets on M2 to M4. An
existing net that only gains a load keeps every wire, M7 included, and gets a branch from one of its own wire
pieces. ``flow/eco_assemble.py`` puts the new routes into the DEF, and ``flow/eco_spec_stall_final.tcl`` writes
the database and netlist of release 2.1. The plan, the counts that it predicts and those measured are in the run
record of the ECO.

Tests
-----

The testbench of release 2.0 stays as it is, and ``bench.patch`` changes it only where release 2.1 shows at the
ports and registers. It expects ID 0x4246_0002 and models EVENTS.SPEC_STALL from the ports at every ``core_clk``
edge. A stall sets the event, a core reset clears it from edge 2 of the reset to the first edge after the release,
and that first edge, at which ``spec_ready`` is still low, is not a stall. A write of 1 clears the event unless a
stall falls on the same edge. From the ports the testbench knows only that an access reaches the register file
between its setup phase and its end, so the model keeps the values that the event can take after each edge. A read
of EVENTS whose window holds a change is then compared on its other bits only. Every comparison of EVENTS with a
full mask, at the end of each scenario and in the register checks, takes bit 5 from this model, so that every run
of release 2.0 passes on the patched RTL unchanged otherwise. The unit testbench of the register file gets the same
change: the new ID, and SPEC_STALL as a sixth event in its event test.

``model.patch`` sets the ID of the reference model to 0x4246_0002. The model has no port timing and never sets
SPEC_STALL, as if the channelizer never stalled.

The patch adds six runs of the testbench, each with its own ``+test`` name.

====================  ===========================================================================================
Run                   What it checks
====================  ===========================================================================================
``stall_harvest``     While a harvest holds both snapshot buffers full and snapshots arrive, a word is offered at
                      the edges around the edge at which a read of EVENTS reaches the register file. The read
                      returns SPEC_STALL for a stall up to the edge before, not for one at that edge or later, and
                      the event stays set after the word is withdrawn.
``stall_clear``       A write of 1 to bit 5 clears the event (also at 0x00F and with every bit written), writes of
                      0 or of the other bits leave it, and during a harvest a stall at the edge of the clearing
                      write leaves the event set while a stall one edge earlier does not.
``stall_none``        Words sent only while ``spec_ready`` is high leave the event clear, through hundreds of
                      edges with ``spec_ready`` low, with HOLD set and during a harvest. The same traffic with
                      words waiting then sets it.
``stall_core_reset``  A core reset in mid-burst with the event set, ``spec_valid`` high through the reset and the
                      first edges after it, and a read of EVENTS in the first APB cycle after the release, which
                      must read 0. This is done once in functional mode and once in test mode.
``stall_apb_reset``   APB resets alone, in mid-read and idle while snapshots arrive, leave the event set and leave
                      it clear, each read in the first APB cycle after the reset, and stalls during an APB reset
                      set it.
``id_revision``       ID reads 0x4246_0002 (revision 2) after reset, after writes to it and in the first APB cycle
                      after each reset alone.
====================  ===========================================================================================

The testbench cannot see the edge at which an access reaches the register file. ``stall_harvest`` and
``stall_clear`` therefore find that edge from EVENTS.TAG15, which the interface specification sets at the edge
after the word tagged 15 is taken. They sweep such a word across a read of EVENTS, or across a write of 1 to TAG15,
with every access started from an idle bridge at the same phase of the two clocks, so that each access reaches the
register file the same number of edges after its setup phase (13 edges at the rated clocks, for reads and writes
alike). A stall must then act as a TAG15 event set at the same edge.

Each planted fault in ``faults/`` is applied to the patched copy and must make the listed tests fail. The unpatched
case is release 2.0's RTL with the patched testbench, and ``apb_regs`` is the unit testbench of the register file
with seed 1.

====================  ==================================================  ==========================================
Fault                 Change                                              Caught by
====================  ==================================================  ==========================================
``unpatched``         release 2.0's RTL                                   every new run
``not_sticky``        the event follows the stall and does not hold       ``apb_regs``, every new run but
                                                                          ``id_revision``
``without_valid``     set while both buffers are full, with or without a  ``stall_harvest``, ``stall_clear``,
                      word offered                                        ``stall_none``, ``stall_apb_reset``
``reset_edge``        the first edge after a core reset counts as a       ``stall_core_reset``
                      stall
``old_id``            ID reads 0x4246_0001                                ``apb_regs``, ``id_revision``
``apb_reset_clears``  an APB reset alone clears the event                 ``stall_apb_reset``
``clear_wins``        a clear wins over a stall at the same edge          ``apb_regs``, ``stall_clear``
``set_late``          the event is set one edge after the stall           ``stall_harvest``, ``stall_clear``
====================  ==================================================  ==========================================

Targets
-------

==============================  ====================================================================================
Target                          What it does
==============================  ====================================================================================
``make eco-source``             Copy of the project with the patches applied
``make eco-synth``              Synthesis of the patched RTL, which the sign-off compares with the layout
``make eco-layout``             Release 2.1's database, DEF, netlist, SPEF and GDS
``make eco-report``             Timing of release 2.1 and of the paths through each spare cell taken
``make eco-tests``              The six directed runs on the patched copy, in CI (about 20 s)
``make eco-tests-fault``        Each directed run on every bad copy that it must catch (about 5 minutes)
``make eco-tests-release2``     Release 2.0's testbench runs and ``make tests`` on the patched copy
``make eco-tests-netlist``      The six directed runs on release 2.1's layout netlist, without timing; on release
                                2.0's netlist each must fail (``make eco-tests-netlist-fault``)
``make eco-start-check-fault``  The ECO run on a changed start DEF, which must stop
``make eco-signoff``            Sign-off of release 2.1 and the own checks on its layout
``make eco-release``            The same with ``--release``, then the checks of release 2.1's views, the mask list,
                                the tests of the change and the IR report
``make eco-handoff``            Views of release 2.1; ``make eco-handoff-commit`` copies the small ones to
                                ``handoff/release_2.1``
==============================  ====================================================================================
