Pomfret-BFE integration notes
=============================

Pomfret-BFE is delivered to the SoC top as one hardened block, ``bfe_top``, of 223.18 x 148.77 um in ASAP7. It
contains its own clock trees, scan chains and power grid up to M9, and it takes its supply straight from the
package bumps over it. ``make handoff-views`` writes the views below from the final database and the flow's own
extraction into ``build/handoff``, and ``make handoff`` adds the IR report of the last whole sign-off run. Both
targets check that every view is present and not empty. The small views are also committed in ``handoff/``, and
the sign-off run holds them equal to the ones just built. The release notes (doc/release.rst) give the checksums
of the layout, the netlist and the parasitics.

Release 1.1 added one register function to release 1.0 (a write clears DROPS and MAX_PIVOT, doc/interface.rst)
as an ECO on release 1.0's layout, and changed nothing at the block's edge. Release 2.0 is a base respin of the
same block, with release 1.1's function in the RTL and 1,036 spare cells in the layout for later metal-only fixes.
Its die, pins, M7 bands and bump map are release 1.1's, and its abstract equals release 1.1's below the first line
(``make check-abstract-reference``), so the top keeps its floorplan, its wiring to the block and its bands. Take
every other view of release 2.0 together: the GDS, the netlist and the parasitics carry a new placement, clock tree
and routing and the spare cells, and the timing models are written again from that layout. The port timing moves
with the new clock tree, so time the top again with the new models. The small views of release 1.1 stay in
``handoff/release_1.1`` as the reference of the abstract comparison. The sections from Spare cells on describe
release 2.0; the next three say what releases 2.1, 3.0 and 4.0 change.

Release 4.0
-----------

Release 4.0 is the low-power respin of release 3.0: the same function (ID 0x4246_0002, EVENTS[5] SPEC_STALL), the
same two grades, and release 3.0's slot. Eight memories are clocked only when accessed and the registers are
clock-gated, so the block draws less than three quarters of release 3.0's power. It is a new layout with its own
spare cells, and its small views are in ``handoff/release_4.0``. For the SoC top:

* Abstract and bump map. ``bfe_top.lef`` equals release 2.1's below its title line, and the bump map is release
  3.0's. Nothing in the floorplan of the top changes.
* Constraints. ``bfe_top_fast.sdc`` and ``bfe_top.sdc`` carry release 3.0's periods, port budgets and reset bound.
* Timing models. The three Liberty views are written again from the new layout, as in release 3.0, and the port
  timing moves with the new clock tree, so time the top again with them.
* Power. The workload draws 46.7 mW at 1.2 GHz at SS (68.6 mW in release 3.0) and 39.2 mW on the same layout at
  1.0 GHz (57.4 mW), of which 20.5 and 17.2 mW are the memories'. In the product the eigensolver idles for most
  of a bin, and the block then draws less than in this workload, whose eigensolver is busy.
* IR report. ``ir_drop.txt`` gives the static drop at the 1.2 GHz workload: VDD 0.81% and VSS 1.23% at 46.7 mW,
  1.01% and 1.54% at 1.25 times that power, against 3%. At 1.0 GHz the drop is 0.68% and 1.03%.
* Test. The 16 chains hold the same flops by clock (795 or 796 ``core_clk`` flops in chains 0 to 14, 87
  ``apb_clk`` flops in chain 15). The 181 clock gates that synthesis put on registers are opened by ``scan_en``,
  not by ``test_mode``: in capture, with ``scan_en`` low, each of them follows its enable. Your test patterns must
  therefore come from a netlist model with the gates, and a capture cycle clocks a gated register only when its
  enable is true. The memory gates and the other gates of the RTL are opened by ``test_mode``, as before.
* GDS, netlist and SPEF. Their checksums and the GDS's dateless digest are in the release notes.

Nothing else changes at the block's edge.

Release 3.0
-----------

Release 3.0 is the 1.2 GHz grade of the block: ``core_clk`` at 0.833 ns in functional mode, with release 2.1's
function (ID 0x4246_0002, EVENTS[5] SPEC_STALL). It is a new layout, synthesized, placed and routed afresh with
its own spare cells, and it drops into release 2.1's slot. The same layout is also delivered and signed off at the
1.0 GHz grade. Its small views are in ``handoff/release_3.0``. For the SoC top:

* Abstract. ``bfe_top.lef`` equals release 2.1's below its title line: the die, the pins and their order, the M7
  bands, the obstructions and the supply straps are unchanged, and so is the bump map. Nothing in the floorplan of
  the top changes.
* Period. ``core_clk`` runs at 0.833 ns (1.2 GHz) with the constraints ``bfe_top_fast.sdc``, or at 1.0 ns with
  ``bfe_top.sdc``. ``apb_clk`` stays at 10 ns and scan shift at 10 ns on both clocks.
* Port budgets. They stay shares of the core period, so at 0.833 ns the spectrum input and ``spec_ready`` have
  375 ps outside the block (45%), and ``map_tready`` and the map outputs 417 ps (50%), against 450 and 500 ps at
  1.0 GHz. The APB and scan budgets are unchanged. The block bounds each reset pin to its first synchronizer
  stage by one core period of the grade, 833 ps at 1.2 GHz, and the top must give the reset pins the same bound.
* Timing models. ``bfe_top_SS.lib``, ``_TT.lib`` and ``_FF.lib`` are written from the new layout on the sign-off's
  own extraction of it, which is also the delivered SPEF. They serve both grades, since a model's arcs do not
  depend on the period. Each is written in a session that has loaded its own corner's libraries alone, so the
  fast model carries the fast corner's clock-to-output, and from the constraints without ``set_driving_cell``,
  so that no driver's delay is counted into the arcs. Earlier releases' models came from the flow's extraction, whose capacitance is 10 to 13%
  higher; release 2.0's models are up to 8.4 ps and release 2.1's up to 13.2 ps slower than models of the same
  layouts on the sign-off's extraction (``runs/release_3_0.rst``). Time the top again with the new models.
* Power. The workload draws 68.6 mW at 1.2 GHz at SS (57.4 mW on the same layout at 1.0 GHz, and 56.2 mW for
  release 2.1), of which 36.1 mW is the memories' (release run of ``c4d1b97``).
* IR report. ``ir_drop.txt`` gives the static drop at the 1.2 GHz workload: VDD 1.59% and VSS 1.71% at 68.6 mW,
  1.99% and 2.13% at 1.25 times that power, against 3% (release run of ``c4d1b97``). The bumps and the grid are release 2.1's.
* GDS, netlist and SPEF. Their checksums and the GDS's dateless digest are in the release notes.
* Test. The scan chains are new, 16 as before: chains 0 to 14 hold 795 or 796 ``core_clk`` flops and chain 15 the
  87 ``apb_clk`` flops, the spare flops included (784 or 785 in release 2.0).

Release 2.1
-----------

Release 2.1 adds EVENTS[5] SPEC_STALL and the revision in ID (doc/interface.rst) to release 2.0 as a metal-only
ECO: 22 of release 2.0's spare cells are reconnected, and no cell is added, removed, moved or resized. Its views
came from ``make eco-handoff`` on commit ``905f44a`` in ``build/eco/spec_stall/handoff``, and the small ones are committed in
``handoff/release_2.1``. For the SoC top:

* Masks. Release 2.1 changes the shapes of V1, M2, V2, M3, V3 and M4 alone (``make eco-mask-list`` on commit
  ``905f44a``, which compares the two GDS files layer by layer). Every base layer, from the wells to V0 and the threshold-voltage
  layers, and M1 and M5 to M9 with their vias are those of release 2.0, so release 2.0's base masks serve.
* Abstract. ``handoff/release_2.1/bfe_top.lef`` equals release 2.0's below its title line: pins, M7 bands,
  obstructions and supply straps are unchanged, and so is the bump map.
* Timing models. The Liberty files are written again from release 2.1's layout. The ECO loads ``spec_valid``'s
  input buffer with a 14 um branch and a spare buffer, and in the flow's flat timing the setup slack of
  ``spec_valid`` fell from 100.3 to 86.2 ps at SS, the largest change of any port. The sign-off's slack of the
  block is unchanged. Time the top again with the new models.
* Constraints. The delivered SDC takes for each clock the register nearest its mean clock arrival as the
  reference of the port budgets. In the flow's extraction of release 2.1 the mean arrival of ``core_clk`` at SS is
  217.3 ps (212.8 ps in release 2.0) and that of ``apb_clk`` 58.5 ps (58.0 ps), so the references are now
  ``u_eigensolver.u_lane.product[1][37]`` and ``u_apb_bridge.write_data[14]`` in place of
  ``u_front_end.u_spec_input.buffer[207]`` and ``u_apb_bridge.request``. Nothing else in the file changed.
* GDS, netlist and SPEF. Their checksums are in the release notes. The netlist holds the 22 spare cells in use
  under their spare names, with the event register as ``spare_registers1_SDFHx1_0``.
* Test. The scan chains are release 2.0's, with the event register in its place on its chain.

Spare cells
-----------

The spare cells are ordinary cells of the kit, named ``spare_GROUP_CELL_N``, in 47 groups spread over the block
(the specification, Spare cells). Every input of a spare gate is tied through the group's TIEHI or TIELO cell, and
no gate output is connected, so they draw only leakage and need nothing from the top. The 49 spare flops are scan
flops on the block's clock trees and scan chains, with D tied low, so the chains are 49 flops longer in all than in
release 1.1 (Test, below), which a test program for the block must take into account. A metal-only fix of the block is
made inside the block and delivered as a new release of its views with the same abstract.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - File
     - View
     - How it is made
   * - ``bfe_top.gds``
     - layout
     - Copy of the final GDS, merged from the final DEF and the cells' layouts. The memories have no layout
       of their own in the kit, so their cells are empty.
   * - ``bfe_top.lef``
     - abstract
     - Written from the final database. M1 to M6 are closed over the whole die, M7 is closed except for the
       reserved bands, and M8 and M9 show the grid's straps. The supply pins ``VDD`` and ``VSS`` are the M9 straps. The threshold-voltage
       implant layers are closed over the die.
   * - ``bfe_top_SS.lib``, ``bfe_top_TT.lib``, ``bfe_top_FF.lib``
     - timing model
     - One session for each corner, with only that corner's libraries loaded and the flow's extraction of the
       final layout read. The functional constraints are read with their ``set_driving_cell`` lines left out.
   * - ``bfe_top.v``
     - netlist
     - Copy of the final netlist, without supply pins.
   * - ``bfe_top.spef``
     - parasitics
     - The flow's extraction of the final layout. ASAP7 has one set of extraction rules, so the file serves
       every corner.
   * - ``bfe_top.sdc``
     - constraints
     - The functional constraints, read at SS with the port drivers and written out again as one flat file
       with every number resolved.
   * - ``bumps.csv``
     - bump map
     - Copy of the bump map that the power grid and the IR analysis used.
   * - ``ir_drop.txt``
     - IR drop
     - The drop of each rail at the workload's power and at 1.25 times that power, from the whole sign-off run
       whose commit it names.

The timing models describe functional mode, with ``scan_en`` and ``test_mode`` held at 0. Their setup and hold
arcs include the block's 5% on-chip variation derates and the 10% derates of the memories, but their
clock-to-output arcs are written without derates, so apply your own 5% derate to the block's instance as to every
other cell. Each model was written with one corner loaded, because with several corners in one session the fast
model takes the slow clock-to-output times and hides hold misses at the top. The port drivers are left out because
the model would otherwise count the clock port's driving cell into every arc. Your own drivers then set the input
transitions, by which the arcs are indexed.

The models leave out the four exceptions between ``core_clk`` and ``apb_clk``. These bound crossings inside the
block, and no port path runs under them, so nothing is lost at the ports. The models also cannot carry the 1 ns
bound on the reset pins, which ignores the clock latency (see Resets).

Timing models against the block
-------------------------------

``make check-liberty`` times the block's ports through ``bfe_top_SS.lib`` and ``bfe_top_FF.lib`` and compares the
worst setup and hold slack of each port group with the flat timing of the final layout on its extracted parasitics,
in functional mode at the same corner (doc/own_checks.rst describes the method). Each budget counts from the clock
arrival at the block's reference register, and the flat side is timed without clock reconvergence pessimism
removal, because your registers share none of the block's tree. A group passes when its worst slack and the slack
of each of its ports agree within 3 ps. The table gives the run on the final layout of the release (doc/release.rst).

.. list-table:: Worst slack of each port group in ps, model against flat
   :header-rows: 1

   * - Ports
     - Corner
     - Setup, model
     - Setup, flat
     - Hold, model
     - Hold, flat
   * - ``spec_*``
     - SS
     - 73.5
     - 72.3
     - 42.1
     - 43.6
   * - ``map_*``
     - SS
     - 125.2
     - 123.9
     - 55.9
     - 57.4
   * - ``apb_p*``
     - SS
     - 5622.2
     - 5622.2
     - 41.3
     - 41.4
   * - ``scan_in``
     - SS
     - 365.5
     - 364.1
     - 44.1
     - 45.7
   * - ``spec_*``
     - FF
     - 281.4
     - 280.3
     - 17.8
     - 19.4
   * - ``map_*``
     - FF
     - 284.7
     - 283.4
     - 23.8
     - 25.3
   * - ``apb_p*``
     - FF
     - 5790.8
     - 5790.8
     - 13.0
     - 13.1
   * - ``scan_in``
     - FF
     - 470.6
     - 469.2
     - 12.5
     - 14.1

No single port differs by more than 2.4 ps. The model reads hold about 1.5 ps below flat timing, so it is the
safer side.

In functional mode ``scan_out`` is held at 0, so the ``scan_*`` group times only ``scan_in``.

Clocks
------

The block has two clock inputs, ``core_clk`` at 1.0 GHz and ``apb_clk`` at 100 MHz, which are asynchronous to
each other. Each clock enters the block's own tree at its port. The table gives the mean clock arrival at the
block's registers, measured from the port, as the sign-off run reports it. The models give the latency of each
corner in their clock tree paths, as a function of the clock's input transition.

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 230 ps
     - 166 ps
     - 131 ps
   * - ``apb_clk``
     - 63 ps
     - 46 ps
     - 37 ps

The skew among the block's registers is 32 ps, and the registers on port paths lie within about 10 ps of the mean. You
should balance the top's registers that exchange data with the block to these latencies. The port budgets below
assume such a balance.

Port budgets
------------

Each budget is the part of the clock period that is allowed outside the block. It counts from the mean clock
arrival at the block's registers, so the top's path from its launching register, or to its capturing register,
must fit in that time. Every minimum is 0. All outputs were timed into a load of 10 fF and the data inputs from a
BUFx2 driver. The pin sides are given in the floorplan section of the Pomfret-BFE specification.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 28

   * - Ports
     - Direction
     - Clock
     - Outside the block
   * - ``spec_valid``, ``spec_data``, ``spec_bin``
     - in
     - ``core_clk``
     - 450 ps (45%)
   * - ``spec_ready``
     - out
     - ``core_clk``
     - 450 ps (45%)
   * - ``map_tready``
     - in
     - ``core_clk``
     - 500 ps (50%)
   * - ``map_tvalid``, ``map_tdata``, ``map_tlast``, ``map_tuser``
     - out
     - ``core_clk``
     - 500 ps (50%)
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``
     - in
     - ``apb_clk``
     - 4 ns (40%)
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - ``apb_clk``
     - 4 ns (40%)
   * - ``scan_in``, ``scan_out``, chains 0 to 14
     - in, out
     - ``core_clk``
     - 40% of the period
   * - ``scan_in[15]``, ``scan_out[15]``
     - in, out
     - ``apb_clk``
     - 40% of the period
   * - ``core_rst_n``, ``apb_rst_n``
     - in
     - none
     - no budget, the block bounds its path from the pin to the first synchronizer stage to 1 ns, with no
       hold check

Resets
------

Each reset pin is synchronized by two flops into every domain that it resets, assertion and release alike, so
``core_rst_n`` and ``apb_rst_n`` may change at any time. Both clocks must run while either reset is low, and each
reset must stay low for at least three cycles of its own clock. The Resets section of the Pomfret-BFE interface
specification gives the effects at the ports. In short:

* ``core_rst_n`` alone: ``spec_ready`` and ``map_tvalid`` go low two to three ``core_clk`` cycles after the pin
  falls, buffered snapshots, every bin's count and a map in progress are discarded, and the registers return to
  their reset values, so HOLD is 1 afterwards. APB transfers go on and end with ``apb_pslverr`` = 1 while the core
  is in reset. After release the first spectrum word must be word 0 of a burst.
* ``apb_rst_n`` alone: the bridge is reset on both sides. ``apb_pready`` and ``apb_pslverr`` are low and
  ``apb_prdata`` is 0, and a transfer in progress is abandoned. The registers and the data path go on, so imaging
  continues.

After either reset you may start an access in the first ``apb_clk`` cycle after the pin rises.

The top must constrain both reset pins as the block does: ``set_max_delay 1000 -ignore_clock_latency`` from each
pin and ``set_false_path -hold`` from it, because the timing models cannot express that bound. The path inside the
block, from the pin to its first synchronizer stage, leaves 676 ps of the 1 ns at SS for ``core_rst_n`` and 701 ps
for ``apb_rst_n``.

Hold
----

The block's worst hold slack is 11.7 ps at FF in both modes, 19.7 ps at TT and 30.4 ps at SS, after the ECO stage
repaired hold on the extracted wires with a 13 ps margin. At the ports it is 13.1 ps for the APB inputs and 14.1
ps for ``scan_in`` at FF. The timing models cover only the paths between the ports and the block's registers, so a
top that is timed by the models alone does not see the margin inside the block, and the parasitics of the top's
wires around and over the block can take part of it. Run a flat hold check at FF at least once: link
``bfe_top.v`` into the top's netlist, read ``bfe_top.spef`` for the block's instance (``read_spef -path``), and
time both modes with the FF libraries alone loaded. No such check at an SoC top has been run for this release.

Routing over the block
----------------------

The block uses M1 to M7 for signals, and M8 and M9 for its power grid only. One third of the M7 tracks is left to
the top's camera and DRAM buses as eight vertical bands over the full height of the block, 146 tracks of 0.064 um
pitch each (1,168 of 3,487 tracks). In the abstract they are the gaps in the M7 obstruction. The block's own M7
wires and straps stay between the bands. The bands lie at these x ranges, in um from the block's lower left corner:

.. list-table::
   :header-rows: 1

   * - Band
     - x from
     - x to
   * - 0
     - 9.216
     - 18.528
   * - 1
     - 37.120
     - 46.432
   * - 2
     - 65.024
     - 74.336
   * - 3
     - 92.928
     - 102.240
   * - 4
     - 120.832
     - 130.144
   * - 5
     - 148.736
     - 158.048
   * - 6
     - 176.640
     - 185.952
   * - 7
     - 204.544
     - 213.856

Route nothing of the top on M1 to M6 over the block, and nothing on M8 or M9 except the supply, because the
abstract closes those layers.

Power
-----

The block is fed by 15 bumps at a 50 um pitch over its die, 5 columns by 3 rows, 8 for ``VDD`` and 7 for
``VSS``, alternating in a checkerboard. Each bump has a 16 um pad over two M9 straps. ``bumps.csv`` gives each bump's
name, net and centre in um from the block's lower left corner. The top must place its bumps at exactly these
points, since the block's IR analysis counts from them.

The static IR drop was analysed at SS, 0.63 V, with the power of the testbench's sustained workload on the final
netlist (56.2 mW, of which 30.2 mW is in the memories) and ideal supplies at the bumps. The drop scales with the
load current, so the figures at 1.25 times that power are 1.25 times the analysed ones.

.. list-table::
   :header-rows: 1

   * - Rail
     - At 56.2 mW
     - At 1.25 x 56.2 mW
     - Limit
   * - ``VDD``
     - 1.32% (8.3 mV)
     - 1.65%
     - 3%
   * - ``VSS``
     - 1.43% (9.0 mV)
     - 1.79%
     - 3%

The drops of the package, the bumps and the block add. Of the 3% limit at 1.25 times the power, 1.21% of the
supply (7.6 mV) on each rail is therefore left to the package and the top. The memories' power rests on their
typical Liberty view and the allowance of 3 mW for each memory accessed every cycle, so the figures are estimates.

Test
----

The block has full scan: 11,858 flops in 16 chains (the function's 11,809 and 49 spare flops), stitched by
location. Chains 0 to 14 hold the ``core_clk`` flops (784 or 785 each) and chain 15 the 87 ``apb_clk`` flops, so no
chain mixes the clocks and none ends on a
synchronizer's first stage. The flops of the kit have only an inverting output, so a chain of odd length inverts;
each chain's length and polarity are in the chain report of the flow. Shift runs at 100 MHz on both clocks with
``scan_en`` = 1 and ``test_mode`` = 1. ``test_mode`` takes both resets straight from their pins and opens every clock
gate, and the shift constraints hold both reset pins at 1, so keep them high while shifting. ``scan_out`` is gated by
``scan_en`` and stays low in functional mode. Each ``scan_in`` and ``scan_out`` has 40% of the shift period outside
the block.

What rests on estimates
-----------------------

* The memories have one typical Liberty view, which serves every corner, so every path that touches a memory is an
  estimate at SS and FF. Their setup and hold are 50 ps at every corner.
* The memories carry no power data. Each is counted as 3 mW when accessed every cycle, so the power and the IR
  drop are estimates.
* ASAP7 has no LVS deck and no antenna rules. The sign-off's LVS traces the GDS's metal and vias to the cells'
  pins and extracts no device, and the memories are black boxes taken as their LEF pins.
* The sign-off's DRC deck runs on the windows that it draws and does not judge the markers of the 12 rules that
  stock blocks break too.
* One set of extraction rules serves every corner, so the wire parasitics are the same at SS, TT and FF.
