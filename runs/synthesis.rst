Synthesis of the full RTL
=========================

The complete RTL was synthesized flat at the slow corner (SS, 0.63 V, 100 C) with the functional constraints,
LVT as the main flavour and SLVT where timing needs it. Only flops that have a scan twin were allowed, every
register keeps its RTL name and polarity, and the four clock gates of the RTL were kept. The sources are those
that ``design.json`` lists.

Cell counts and the lane count
------------------------------

The lane count L was set from these counts. Each run overrode the top's ``LANES`` parameter and used the same RTL
and settings. Slack is the synthesis estimate, which counts wires, the clock tree and port buffers.

.. list-table::
   :header-rows: 1

   * - L
     - Cells
     - Registers
     - SLVT share
     - Cell area (um2)
     - Macros
     - Estimated setup slack
     - Images/s
   * - 2
     - 67,190
     - 10,682
     - 17.2%
     - 8,341
     - 10
     - +11 ps
     - 27.1
   * - 3
     - 72,491
     - 11,131
     - 18.0%
     - 8,929
     - 11
     - +6 ps
     - 36.2
   * - 4
     - 76,712
     - 11,580
     - 18.2%
     - 9,445
     - 12
     - +1 ps
     - 54.3

Every count lies above the planned 50,000 cells, so L = 2 is nearest and stays. Each further lane adds about
5,000 cells and one two-port memory. At L = 2 the netlist holds 1.34 times the planned size, well inside the
sign-off bound of 150,000 cells, and the SLVT share is well under the limit of 32%.

Timing
------

The synthesis estimate meets 1 ns at L = 2 with 11 ps to spare. Timed with ideal clocks and wires by fan-out
alone, before layout buffers its wide nets, the netlist misses by up to 182 ps, all in the scaling unit's
iteration registers (``u_imager.u_scaling.engine_x`` and ``engine_z``). Their first 190 ps go to a register and
an inverter that drive 26 and 23 loads, whose buffers are left to placement.

A trial placement of the same netlist with the layout flow, scan stitched and clocks ideal, gave these figures at
the slow corner:

.. list-table::
   :header-rows: 1

   * - Unit
     - Worst setup slack
     - Failing endpoints
   * - u_imager.g_lane[0]
     - -24.7 ps
     - 10
   * - u_eigensolver.u_rotate
     - -20.5 ps
     - 6
   * - u_eigensolver.u_vector
     - -16.0 ps
     - 2
   * - u_imager.g_lane[1]
     - -11.0 ps
     - 11
   * - u_front_end.u_accumulator
     - -0.6 ps
     - 1
   * - u_imager.u_scaling
     - +70.0 ps
     - 0

The total negative slack was 170.7 ps, with the 5% derates of the constraints. The projection lanes' accumulators
and the two CORDIC units hold the least margin, and they will need repair or another pipeline stage once the clock
tree and routed parasitics are added. An earlier state of the RTL placed with +13.1 ps (see Placement of the full
design).

Unknown values after power-up
-----------------------------

Simulated from power-up with random inputs, the first netlist showed x on ``apb_prdata`` and ten other points
where the RTL has a value, because choices whose select is unknown were built as gates that pass the x. The
script now rebuilds those choices so that the netlist knows what the RTL knows. That cost 1,628 cells (65,493 to
67,121 on an earlier state of the RTL) and about 20 ps of estimated slack.

Checks
------

The placed netlist, with scan swapped in and stitched, was proved equal to the RTL with scan_en held at 0 and
the scan outputs removed. The early sign-off run passed lock, sdc, constrained and exceptions on the synthesized
netlist and on a placed DEF (SIGNOFF PARTIAL). The crossing check passed on the placed netlist after the nets of
the scan_en buffer tree were renamed in a copy of the DEF, because they bear the names of their buffers, which the
sign-off command's netlist reader refuses. Hold was not timed by synthesis, and no clock tree or extracted
parasitics entered these figures.
