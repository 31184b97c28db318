Placement of the full design
============================

The first placement of the whole design ran on the netlist that the project's synthesis script made from the
complete RTL at L = 2. That netlist has 67,286 cells, 10,682 of them registers, four clock gates and the ten
macros, and 15.5% of its cells are SLVT. The flow sized the die for 52% utilization, placed the macros and pins,
built the power grid, swapped every register for its scan twin, placed the cells, stitched sixteen scan chains by
location, placed again and legalized. Timing is that of the functional constraints at SS, 0.63 V, 100 C, with 5%
OCV and the locked uncertainty, on wires estimated from the placement and with ideal clocks.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 219.942 x 146.610 um, 3:2
   * - Core
     - 215.622 x 142.290 um
   * - Utilization at the floorplan (synthesized cells and macros)
     - 52.0%
   * - Utilization after placement (taps left out)
     - 55.5%
   * - Instances after placement
     - 76,295, of which 5,613 are taps and 546 drive scan_en
   * - Setup WNS and TNS, func, SS
     - +13.1 ps and 0 ps
   * - Hold WNS before the clock tree
     - -9.1 ps
   * - Trial global route
     - 13.8% of the tracks used, no overflow at the end
   * - Scan chains
     - 15 chains of 706 or 707 core_clk registers, 1 chain of 84 apb_clk registers
   * - Bumps
     - 5 x 3 at 50 um, 8 VDD and 7 VSS, fed at 48 and 39 points on the M9 straps under their pads
   * - Estimated static drop (see below)
     - 1.28% on VDD, 1.47% on VSS
   * - Run time on 8 threads
     - 3 s for the floorplan and grid, 17 s for placement, 12 s for the floorplan and scan check

The floorplan and scan check passed all 70 of its items. The same check on a copy with a moved spectrum pin and a
turned accumulator bank failed on exactly those three items. An early sign-off run on the placed DEF passed
every check that it makes (lock, placement, sdc, constrained and exceptions), which is SIGNOFF PARTIAL.

Worst paths by unit
-------------------

Every unit meets setup at placement. The table gives the worst register of each unit that comes within 50 ps.
All of these paths are arithmetic between two registers, and none of the 40 worst starts or ends at a memory.

.. list-table::
   :header-rows: 1

   * - Unit
     - Slack (ps)
     - Worst path
   * - u_eigensolver.u_rotate
     - +13.1
     - y[0][5] to y[0][11], one shift and add of a CORDIC step; a small inverter behind the start register
       takes a 127 ps slew
   * - u_front_end.u_accumulator
     - +13.5
     - term[0][0] to bank_wdata[126], the add before the write; the start register drives 11.3 fF
   * - u_eigensolver.u_vector
     - +20.4
     - spread[0] to scaled_hi[34], 28 cells of adders and carry logic
   * - u_imager.g_lane[0] and g_lane[1]
     - +31.7, +34.5
     - the coefficient product into part_im_high
   * - u_imager.u_steering
     - +47.5
     - table_cos to cos_turn

The memory paths have ample room. The worst read path from an accumulator bank has 421 ps of slack, from a
matrix bank 387 ps and from a lane memory 696 ps. The worst paths into the three kinds of memory have 617 ps,
705 ps and 662 ps.

Slack at placement moves by about 20 ps with small changes to the floorplan. With the lane memories at the
corners of the east edge, g_lane[1] missed by 15.4 ps on the same netlist, and a wider M7 strap gave +0.1 ps.

The tightest place in the trial route lies at the lower end of the first accumulator channel, where the pins of
banks 0 and 1 meet the logic below the banks. It is 119% of what detailed routing can fill there, and 1.1% of the
die is above 100%.

Power grid and bumps
--------------------

The drop was estimated on the placed design with an activity of 0.2 on every net, which gives 58.7 mW, 34 mW of
it in the macros' clock pins. Each net was fed at its bumps, and the layers took the resistances that sign-off
uses. These figures are estimates: the workload's activity and sign-off's own analysis come later.

.. list-table::
   :header-rows: 1

   * - Grid and bumps
     - VDD
     - VSS
   * - M8 and M9 straps 1.6 um wide, a pair every 12.5 um, 4 x 3 bumps, lane memories in the east corners
     - 4.6%
     - 3.2%
   * - Straps 2.0 um wide, a pair every 6.25 um
     - 2.2%
     - 1.5%
   * - As many bumps as fit, 5 x 3
     - 1.3%
     - 2.1%
   * - Lane memories centred on the two halves of the east edge
     - 1.3%
     - 1.5%

The first row comes from an earlier synthesis of the RTL, with about 3,000 fewer cells and 57.7 mW. The worst
cells were those of the lane memories in the corners of the east edge, each about 60 um from the
nearest bump of one of the nets. Centred on the halves of the edge, each memory lies between a VDD and a VSS
bump of the east column, and the map pins keep the middle of the edge. A wider M7 strap (0.544 um) gained under
0.2 points and was not kept, because the M7 tracks are scarce.

Other changes
-------------

The chains are numbered with the core clock's first, west to east, so that the APB clock's chain is chain 15, as
the shift constraints expect. The pins are placed again after stitching, so that the scan ports lie next to
their chains.

The check that a macro's pins face its logic counts only nets that reach no other macro. The write data that all
four accumulator banks take is driven from between the banks, and it had pulled the measure toward the middle of
the die.

The functional constraints give the scan ports no budget, so the stage's check for untimed endpoints leaves out
the scan ports and the first scan input of each chain.

Not yet done
------------

Hold is not repaired before the clock tree is built. The drop at the workload's power is not known yet. The flow
stops on a constraint that matches nothing, on untimed endpoints and unclocked registers, and on an unconnected
supply.
