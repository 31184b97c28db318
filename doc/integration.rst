Pomfret-BFE integration notes
=============================

Pomfret-BFE is delivered to the SoC top as one hardened block, ``bfe_top``, of 223.18 x 148.77 um in ASAP7. It
contains its own clock trees, scan chains and power grid up to M9, and it takes its supply straight from the
package bumps over it. The views below are written from the signed-off final database, and ``make handoff``
builds them into ``build/handoff``. The target checks that every view is present and not empty, and it fails
otherwise. A view is written again only when the final layout, the constraints, the view script or the sign-off
report has changed since.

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
       reserved bands, and M8 and M9 show the grid's straps. The supply pins ``VDD`` and ``VSS`` are the M9 straps.
   * - ``bfe_top_SS.lib``, ``bfe_top_TT.lib``, ``bfe_top_FF.lib``
     - timing model
     - One session for each corner, with only that corner's libraries loaded and the sign-off parasitics read.
       The functional constraints are read with their ``set_driving_cell`` lines left out.
   * - ``bfe_top.v``
     - netlist
     - Copy of the final netlist, without supply pins.
   * - ``bfe_top_SS.spef``, ``bfe_top_TT.spef``, ``bfe_top_FF.spef``
     - parasitics
     - Copies of the sign-off run's extraction. ASAP7 has one set of extraction rules, so the three files
       are identical.
   * - ``bfe_top.sdc``
     - constraints
     - The functional constraints, read at SS with the port drivers and written out again as one flat file
       with every number resolved.
   * - ``bumps.csv``
     - bump map
     - Copy of the bump map that the power grid and the IR analysis used.
   * - ``ir_drop.txt``, ``ir_VDD.log``, ``ir_VSS.log``
     - IR drop
     - The drop of each rail at the workload's power and at 1.25 times that power, and the static analysis
       report of each rail from the sign-off run.

The timing models describe functional mode, with ``scan_en`` and ``test_mode`` held at 0, and they include the
5% on-chip variation derates and the 10% derates of the memories. Each model was written with one corner loaded,
because with several corners in one session the fast model takes the slow clock-to-output times and hides hold
misses at the top. The port drivers are left out because the model would otherwise count the clock port's
driving cell into every arc. Your own drivers then set the input transitions, by which the arcs are indexed.

The models leave out the four exceptions between ``core_clk`` and ``apb_clk``, which are given with ``-to``.
These bound the clock-domain crossings inside the block, so leaving them out can only make a model tighter than
the block.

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
     - 224 ps
     - 161 ps
     - 126 ps
   * - ``apb_clk``
     - 58 ps
     - 42 ps
     - 33 ps

The skew among the block's registers is 28 ps, and the registers on port paths lie within about 10 ps of the mean. You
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

Hold
----

The block's worst hold slack is 8.7 ps, at FF in both modes, and 25 ps at SS. The timing models cover only the
paths between the ports and the block's registers, so a top that is timed by the models alone does not see this
margin. The parasitics of the top's wires around and over the block can take part of it. You should therefore time
hold at FF flat at least once, with ``bfe_top.v`` linked into the top's netlist and ``bfe_top_FF.spef`` read for
the block's instance.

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
netlist (55.8 mW, of which 30.2 mW is in the memories) and ideal supplies at the bumps. The drop scales with the
load current, so the figures at 1.25 times that power are 1.25 times the analysed ones.

.. list-table::
   :header-rows: 1

   * - Rail
     - At 55.8 mW
     - At 1.25 x 55.8 mW
     - Limit
   * - ``VDD``
     - 1.32% (8.3 mV)
     - 1.64%
     - 3%
   * - ``VSS``
     - 1.41% (8.9 mV)
     - 1.77%
     - 3%

The drops of the package, the bumps and the block add. Of the 3% limit at 1.25 times the power, 1.23% of the
supply (7.7 mV) on each rail is therefore left to the package and the top. The memories' power rests on their
typical Liberty view and the allowance of 3 mW for each memory accessed every cycle, so the figures are estimates.
