Own checks
==========

The sign-off command judges function, timing, layout and power, but it does not trace the scan chains, simulate the
block from an unknown state, count cells by threshold flavour, scale the IR drop to the hand-off load, measure the
memory clocks' lead or judge the spare cells. Six short scripts of the project cover these targets, two more check
the hand-off views against the layout, and one lists the masks that release 2.1's ECO changes. Each prints its
progress as it runs and exits non-zero on a miss, and also when it cannot run (a missing netlist, report or tool, a
crash or a time-out). Each is also seen to fail on a bad input, and those demonstrations are kept as make targets
that pass only when the check fails for the expected reason.

Running the checks
------------------

Run the checks from the repository root through make. ``make check-own`` runs every check and every fault
demonstration, goes on past a failure, and lists the targets that failed at the end. Outputs and logs go to
``build/checks``. Builds and simulations use four threads. ``make LAYOUT=bfe_l4 check-own`` runs the same checks
on the four-lane derivative's layout and its sign-off report (``build/signoff/bfe_l4/report.json``), with 16
memory clock pins, and writes to ``build/l4/checks``.

.. list-table::
   :header-rows: 1
   :widths: 24 24 52

   * - Check
     - Fault demonstration
     - Target
   * - ``check-scan``
     - ``check-scan-fault``
     - Every scan chain shifts at its reported length and inversion
   * - ``check-reset-x``
     - ``check-reset-x-fault``
     - No control output is unknown after both resets
   * - ``check-slvt``
     - ``check-slvt-fault``
     - SLVT cells are at most 32% of the cells
   * - ``check-ir``
     - ``check-ir-fault``
     - Static IR drop is within 3% per rail at 1.25 times the workload's power
   * - ``check-clock-leads``
     - ``check-clock-leads-fault``
     - Every memory clock pin leads the registers by 0 to 30 ps at SS and FF on the routed layout
   * - ``check-spares``
     - ``check-spares-fault-removed``, ``check-spares-fault-floating``
     - The spare groups hold the planned cells within reach of every cell, tied, unloaded and on their chains

The inputs are make variables, which you can set on the command line:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Variable
     - Default
   * - ``LAYOUT_NETLIST``
     - ``build/flow/6_final.v`` once the flow has written it, else ``build/flow/3_place.v``
   * - ``SCAN_CHAIN_REPORT``
     - ``build/flow/reports/scan_chains.txt``
   * - ``RESET_X_NETLISTS``
     - The synthesized netlist. The RTL is always simulated.
   * - ``SLVT_NETLISTS``
     - The layout netlist and the synthesized netlist
   * - ``SIGNOFF_REPORT``
     - ``build/signoff/bfe/report.json``
   * - ``MEMORY_CLOCK_REPORT``
     - ``build/flow/reports/5_eco_memory_clocks.rpt``, written by the post-route ECO stage
   * - ``SPARE_DEF``
     - ``build/flow/6_final.def``
   * - ``SPARE_PLACEMENT``
     - ``build/flow/reports/spare_cells.txt``, written by the placement stage
   * - ``CELL_LIBERTY``
     - The flow's slow-corner cell libraries, without the macros
   * - ``MACRO_MODELS``
     - The macro models in ``tb/models``

Cell models
-----------

The platform's Verilog models cover the RVT cells alone, so the simulations take their cell models from the same
Liberty files that the flow reads. ``scripts/liberty_models.py`` writes a behavioural module for each cell into the
check's build folder at run time: an assignment for each combinational output, a flip-flop or latch for each state
group, and a latch on the inverted clock for each integrated clock gate, whose Liberty description is a state table
that generic readers leave out. Cells that a netlist uses without any pin, such as taps and fill, get an empty
module. A cell of the netlist without a model stops the check. The macros use the project's own models.

Scan shift
----------

``scripts/check_scan.sh`` simulates the layout netlist in shift mode with ``tests/scan_shift_tb.sv``, built as a
two-state model through the simulator's Verilator front end. Before it builds, it reads the chain report, requires
all 16 chains to be listed once with a known clock, and requires the netlist to hold as many scan flops as the
chains together, so that no flop is left off a chain.

``scan_en`` and ``test_mode`` are held at 1, both clocks run at 100 MHz, and ``apb_clk`` lags ``core_clk`` by 3 ns.
Each chain shifts on its own clock. For a chain of n flops the testbench shifts in n ones, n zeros, a single one
among n zeros, a single zero among n ones, and then random bits, 6 times the longest chain in all. Each bit leaving
``scan_out`` is compared with the bit that entered n cycles earlier, inverted when n is odd, because every scan flop
of the kit has only an inverting output and the chain takes it from flop to flop. The walking one also measures the
chain: for a failing chain the testbench prints the number of cycles after which the one left and whether it was
inverted.

The check does not cover capture (functional data into the scan flops with ``scan_en`` low), shift timing or the
hold repair of the shift paths, which the sign-off command times in its shift mode, and it does not prove that a
chain runs through the flops that the report names at its ends.

Four-state reset
----------------

``scripts/check_reset_x.sh`` runs ``tests/reset_x_tb.sv`` in the four-state simulator on the RTL and on each netlist
of ``RESET_X_NETLISTS``. Every flop and memory starts unknown. Both reset pins are low from time 0 with both clocks
running in functional mode (``core_clk`` at 1 GHz, ``apb_clk`` at 100 MHz and 0.37 ns off its grid). ``core_rst_n``
rises after 16 ``core_clk`` cycles and ``apb_rst_n`` after 4 ``apb_clk`` cycles. The testbench then makes five APB
accesses (an ID read in the first cycles after the APB reset, a write, two reads and a read of an unmapped address)
while 48 spectrum words are offered to bin 0 with ``map_tready`` high, and it stops after 3,000 ``core_clk`` cycles.

Because the logic of each domain is reset at the third rising edge of its clock after the pin falls, the control
outputs are judged in the middle of every cycle from that edge on: ``spec_ready``, ``map_tvalid``, ``map_tlast``,
``map_tuser`` and ``scan_out`` in each ``core_clk`` cycle, and ``apb_pready`` and ``apb_pslverr`` in each
``apb_clk`` cycle. ``apb_prdata`` is judged in every ``apb_clk`` cycle from the one in which the first read
completes. A value is unknown when any bit is X or Z. The testbench prints the first three unknown cycles of each
output and a line per output with the number of unknown cycles, and it fails when no read completes.

The check does not cover ``map_tdata``, which is data, a reset of one domain alone, or a reset in mid-traffic,
which the top-level testbench covers.

SLVT share
----------

``scripts/vt_share.py`` counts the instances of each netlist by the flavour suffix of their cell (``_L``, ``_R``,
``_SL``) and prints the counts and shares of LVT, RVT and SLVT. Taps, fill and decap cells are left out of the
count, and so are the macros, which have no flavour. A netlist fails when SLVT cells exceed ``SLVT_MAX_PCT`` (32%)
of the counted cells, and also when it is missing or holds no cell of a known flavour. The share is one of cells,
not of area or leakage.

IR drop at the hand-off load
----------------------------

The sign-off command's ``ir`` check gives the static drop of each supply net at the workload's power, at the slow
corner, fed from the bumps of the block. The check reads the run of the 1.2 GHz configuration
(``build/signoff/bfe_fast/report.json``), whose workload runs at the grade's period and draws the most power. Its items ``drop/VDD`` and ``drop/VSS`` in ``report.json`` hold the drop
of each rail in percent of the supply, and the figure ``ir_drop_pct`` holds the worst of them. Static drop is linear
in the load current, so the drop at 1.25 times the power is 1.25 times the reported drop. ``scripts/ir_handoff.py``
reads the report, requires every rail to hold a figure and the worst rail to equal ``ir_drop_pct``, prints each
rail at 1 and 1.25 times the power, and fails when a scaled figure exceeds 3%. It writes the table and the figures'
source (the report, its layout input, the workload's power and the check's notes) to
``build/checks/ir/ir_handoff.txt`` for the hand-off report.

A missing report, a run that left ``ir`` out, and a rail without a figure all fail. The script does not rerun the
analysis, so its result is only as current as the last full sign-off run, and it does not judge current density.

Spare cells
-----------

``scripts/check_spares.tcl`` reads the final DEF with OpenROAD (``make check-spares``) and judges the spare groups
that the specification plans. It finds the spare cells by their names (``spare_GROUP_CELL_N``), prints each group
with its cell and flop count and its centre, and then checks these items:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Passes when
   * - ``spare.groups``
     - The layout holds as many groups as the settings plan (the grid, the control units' groups and the APB
       bridge's group), each with the planned gates and ties and at least one flop, and no ``spare_*`` cell is
       named otherwise
   * - ``spare.count.CELL``
     - The count of each cell type equals the plan: the gates and ties of ``SPARE_GATES`` and the tie settings
       times the groups, one ``core_clk`` flop in each group but the bridge's, and ``SPARE_APB_FLOPS`` flops there
   * - ``spare.flavour``
     - Every spare cell is RVT or LVT
   * - ``spare.placement``
     - Every cell that the placement stage listed in ``spare_cells.txt`` is still there, of the same cell, at the
       same place and orientation and fixed, and no other spare cell exists. A repair step that removed, sized or
       moved a spare cell fails this item.
   * - ``spare.area``
     - The spare cells take 0.5% to 1.5% of the area of the function's standard cells (every cell but the spare
       cells, macros, taps, fill and decap cells)
   * - ``spare.distance``
     - No function cell's centre lies more than 25 um, in a straight line, from the nearest point of a group's
       bounding box. The item names the farthest cell.
   * - ``spare.inputs``
     - Every input of a spare gate is on a net driven by a tie cell alone, with no port on it
   * - ``spare.outputs``
     - No spare gate output has a load
   * - ``spare.ties``
     - The spare tie cells drive spare pins alone
   * - ``spare.flop.data``
     - Every spare flop has D on a tie cell
   * - ``spare.flop.clock``
     - Every spare flop's clock pin reaches ``core_clk`` or ``apb_clk`` through buffers and inverters alone and is
       driven by a cell of the built tree (the port itself only where the function's registers of that clock hang
       on it too), the flops of one group share a clock, and the count on each clock equals the plan
   * - ``spare.flop.chain``
     - Every spare flop lies on a chain traced from its ``scan_in`` port through QN and SI pins, buffers and the
       gate at the chain's end, every flop of that chain has the same clock, SE is driven from ``scan_en`` through
       buffers alone, and QN reaches exactly one load: the next flop's SI or the chain's ``scan_out``

The check also prints the starting utilization from the floorplan's DEF and the final one, each without and with
the spare cells. ``check-slvt`` gives the SLVT share with and without them, and judges the larger share. The
check exits with 1 on a failed item and with 2 when a DEF or the placement list is missing. It cannot see
dont_touch, which DEF does not carry, so it judges the effect: the spare cells unchanged in place and cell, their
inputs still on the tie cells and their outputs unloaded.

Spare cells used by an ECO
--------------------------

Given the list of spare cells that an ECO used (``SPARE_USED``: a header ``instance master group distance_um`` and
a line a cell), the spare check adds three items:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Passes when
   * - ``spare.used.list``
     - The list has its header, every line names a spare cell of the given cell and group, and no name repeats
   * - ``spare.used.connected``
     - Every listed cell is connected and every one of its inputs is driven
   * - ``spare.used.unlisted``
     - No spare cell outside the list is connected, a tie counting as connected when it reaches a pin outside the
       spare cells

The listed cells leave the rules for unused cells (tied inputs, unloaded outputs, flop D on a tie), and every other
item, the counts and places among them, still covers all spare cells. ``check-spares-fault-unlisted`` wires one more
spare gate's input to a function net of an ECO's layout and passes only when ``spare.used.unlisted`` fails on that
cell alone. Release 2.1's ECO ran these items (31 of 31 passed, and the fault target failed as it must, on commit
``905f44a``); its ECO scripts, mask list and start check left the mainline with the change and stay in that commit.

Timing models against the block
-------------------------------

``make check-liberty`` times the block's ports through its timing models ``bfe_top_SS.lib`` and ``bfe_top_FF.lib``
and compares them with flat timing of the final layout on the flow's own extraction, in functional mode at the
same corner. On the model side a wrapper netlist, generated from the model's own ports, instantiates the block, and
the specification's port budgets, drivers and loads are applied to its ports. Each budget counts from the clock
arrival at the register that the block's constraints take as the reference, early or late as the flat timing uses
it, and the model is derated by 5% as the top will derate it. The flat side is timed without clock reconvergence
pessimism removal, because the top's registers share none of the block's clock tree.

The worst setup and hold slack of each port group (``spec_*``, ``map_*``, ``apb_p*``, ``scan_*``) at SS and FF
must agree within 3 ps, and so must each port in it. On one layout and its parasitics the two sides differ by at
most 2.4 ps on release 2.0's layout, from the model's table interpolation and its pin capacitance standing in for the port wire. A row also
fails when the two sides time different ports, when a group has no path, or when a port's flat path runs under a
path-delay exception. A missing file, an unreadable result line or a tool error fails the check. doc/integration.rst
gives the comparison.

Abstract against the layout
---------------------------

``make check-abstract`` compares the abstract ``bfe_top.lef`` with the final DEF: the macro name and its size
against the die, the name, direction, use, layer, side and shapes of every pin within one manufacturing grid
(0.001 um), the gaps of the M7 obstruction against the reserved M7 bands of the DEF in both directions, and the
closure of M1 to M6 over the die. A pin or band on one side only is a mismatch. The script exits with 1 on
mismatches and with 2 when it cannot run: a missing file, a shape it cannot read, a pin or blockage count that
disagrees with the DEF's declared number, or nothing to compare.

``make check-abstract-reference`` compares the abstract with release 2.1's (``handoff/release_2.1/bfe_top.lef``)
below the title line, which carries the release name. Any other difference fails it, because the SoC top has
wired that abstract and takes a new release only without change.

Both checks read the views as they stand and never rebuild them, so run ``make handoff-views`` first after the
layout changes.

Fault demonstrations
--------------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Target
     - Bad input and expected failure
   * - ``check-scan-fault``
     - ``tests/cases/scan_fault/move_scan_in.py`` copies the layout netlist and feeds the middle flop of chain 3
       from its predecessor's scan input, which takes one flop out of the chain. The check must fail on chain 3
       alone.
   * - ``check-reset-x-fault``
     - ``+release_early`` raises both reset pins before the first clock edge, so no flop is reset. The RTL run
       must fail with ``spec_ready`` unknown.
   * - ``check-slvt-fault``
     - ``tests/cases/slvt_over/netlist.v`` has two SLVT cells among five. The check must fail at 40%.
   * - ``check-ir-fault``
     - ``tests/cases/ir_over/report.json`` has a rail at 2.6%, which is 3.25% at 1.25 times the power, and
       ``tests/cases/ir_missing/report.json`` has a rail without a figure. The script must fail on both.
   * - ``check-liberty-fault``
     - ``tests/cases/liberty_fault/damage_model.py`` scales the arcs of ``map_tvalid`` in a copy of the SS model by
       1.05, and removes the setup arc of ``spec_valid`` in another. The check must fail on ``map_tvalid`` in the
       first and on ``spec_valid`` in the second, after the undamaged model has passed.
   * - ``check-abstract-fault``
     - ``tests/cases/abstract_fault/damage_abstract.py`` moves ``spec_valid`` 1 um north, renames ``map_tlast`` and
       shifts the fourth M7 gap by 0.5 um. The check must fail on exactly those items.
   * - ``check-abstract-reference-fault``
     - The same script, with ``--move-only``, moves ``spec_valid`` 1 um north and changes nothing else. The
       comparison with release 2.1's abstract must fail with exactly the two changed shape lines.
   * - ``check-extract-fault``
     - ``tests/cases/extract_fault/def_only.tcl`` reads the final DEF with the kit's LEF files alone and writes a
       database without layer or cut resistance, as release 2.1's views were extracted from. The flow's extraction
       must stop and name M1 and M2 among the layers without resistance.
   * - ``check-clock-leads-fault``
     - ``tests/cases/clock_leads_outside/memory_clocks.rpt`` is release 1.0's memory clock report, in which
       two pins lead by 30.6 and 33.8 ps at SS and one lags by 3.6 ps at FF. The check must fail on those three
       pins.
   * - ``check-spares-fault-removed``
     - ``tests/cases/spare_fault/damage_spares.tcl`` copies the final DEF without the first spare gate by name.
       The check must fail on exactly three items: that cell type's count, the placement, which names the cell as
       missing, and the groups, which name its group.
   * - ``check-spares-fault-floating``
     - The same script takes the last input of the first two-input spare gate off its tie net. The check must
       fail on ``spare.inputs`` alone, which names the pin as floating.
