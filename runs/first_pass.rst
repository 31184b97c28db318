First pass to GDS and sign-off
==============================

The first full pass took the placed database through the clock trees, routing, decoupling
cells and fill to a final DEF and a GDS, and ran the whole sign-off in both modes at the
three corners. ``make signoff`` rebuilt every stage from the sources (synthesis, floorplan,
grid, placement, clock trees, routing, finish and the GDS merge) and then ran the sign-off.
The RTL was the pipelined state of the lanes, steering, CORDIC units, scaling and
accumulator, which synthesis turned into 71,028 cells with 11,809 registers. The run ends
in SIGNOFF FAIL with five failing classes, none of them a timing miss of the functional mode.

Clock trees
-----------

The core clock reaches 11,725 sinks: the registers, the two clock gates of the steering
phase banks, the two write gates of the lane memories and the ten memories' clock pins. The
APB clock reaches 84 registers. Both trees are built from LVT buffers (BUFx4, BUFx6f,
BUFx8 and BUFx12, with BUFx12 at the root), with the skew bounded at 25 ps and a slew aim
of 50 ps at the slow corner, which keeps the typical corner under the kit's 60 ps. Clock
wires are estimated as M5 wires, which have 19 ohm/um against the platform's average of
51, so the tree is not built for a resistance that it never sees.

The tree of the core clock has 342 buffers in five levels, with 205.6 to 219.4 ps of
latency at the slow corner and 13.8 ps of skew as built. The APB clock's has 5 buffers.

The memories are not left to the tree builder, which would put them on a macro tree of
their own with a lead that it chooses. Their figures decide where they belong:

* each clock pin loads 25 fF, as much as fifty registers, so it gets a stage of its own;
* setup and hold at the memories are 50 ps at every corner, and clock to output is 218 ps,
  because their Liberty has one typical view;
* the paths into the memories have over 500 ps of setup slack, and with a memory clocked
  with the registers, the worst hold path into it was met by 17 ps at the fast corner.

A memory therefore belongs on the register tree, a little ahead of the registers, which
costs the inputs nothing and eases their hold. The flow takes the twelve memory clock pins
off the clock net before the tree is built. The eight single-port memories and the two
lane memories' read clocks each get a BUFx6f beside the pin. Each lane memory's write
clock stays on its write gate, which is moved beside the pin and sized to ICGx3. Each stage
is then tapped on the tree net within 80 um whose arrival, with the wire and the stage's
delay, comes nearest 15 ps ahead of the registers' mean at the slow corner. The stages are
measured and moved again for up to five rounds, and a stage still off the target keeps the
nearest tap seen.

.. list-table:: Memory clock pins against the registers' mean (226.4 ps slow, 129.5 ps fast)
   :header-rows: 1

   * - Memories
     - Lead at SS (ps)
     - Lead at FF (ps)
   * - Matrix banks 0 to 3
     - 10.4 to 23.8
     - 2.9 to 15.1
   * - Accumulator banks 1 to 3
     - 18.1 to 30.6
     - 9.2 to 17.2
   * - Accumulator bank 0
     - -25.2
     - -16.2
   * - Lane memories, read clocks
     - 2.8 and 10.7
     - -4.7 and 3.1
   * - Lane memories, write clocks
     - -7.5 and 59.5
     - -5.4 and 34.9

Four stages end outside the window of 0 to 30 ps, two of them by under 8 ps. Accumulator
bank 0 stands at the west edge, where no tap within reach lands in the window, and the tap
that came nearest for lane memory 1's write gate is the root net, 44 ps early. Both keep
over 400 ps of setup slack on their paths, and hold repair covered bank 0's inputs.

The steering phase banks keep their clock gates on the tree, which balances the 320
registers behind each gate and so reaches the gates about 99 ps before the last register.
Their enables still meet setup with about 500 ps to spare.

After the tree the flow sets ``clock_tree_built``, reads the constraints again so that the
port budgets follow the mean arrival, and repairs setup at the slow corner and hold at the
fast corner, each with a margin of 10 ps. Hold repair added 488 buffers here. The flow
leaves ``scan_en`` and ``test_mode`` free, which the sign-off modes hold, so that repair
also sees the shift paths and the reset bypass. The bypass took the largest repair: the
raw core reset must reach every synchronously reset register within the 1 ns bound in
shift mode, and missed it by 192 ps before repair.

Routing
-------

Global routing keeps the platform's reserve of a quarter of every layer for detailed
routing, signals on M2 to M7 and the M7 bands free. It ends without overflow (13 gcell
edges use part of the reserve). The tightest area is the lower mouth of the second
accumulator channel, at 107% of what detailed routing can fill, and no area of the die
is above 100%. Repair on the global routes added 451 hold buffers. Decoupling cells of
about 6 pF (by their gate width, since the libraries give no value) are placed where the
static drop is highest, before detailed routing.

Detailed routing first left 644 violations, nearly all at the lane memories' pin edge.
Their 212 pins stand 0.144 um apart in one column, and their M4 obstruction starts 0.1 um
inside the edge, so the router dropped a via from M5 onto each pin. Closing the free M4
strip made it worse (1,829). Keeping M5 off the pin column made the router reach those
pins along M4 from outside, as it does for the other macros, and left 4 violations.

The last four lie at the lowest pin (``rd_out[0]``) of matrix banks 0 and 1, which stand
directly on banks 2 and 3. That pin is 48 nm above the lower bank's M4 obstruction, and
M4 wants 72 nm beside wide metal, so no wire can reach it cleanly; one of the two also
shorts to VSS. A gap of 0.192 um between the stacked banks, tried on a copy of the
floorplan, routed with no violation, and the layout then passed routing, LVS and DRC.

Results
-------

.. list-table:: Sign-off runs
   :header-rows: 1

   * - Check
     - First run
     - Port buffers and scan outputs
     - Final run
   * - slack
     - shift setup -4.40 ns
     - shift setup -4.43 ns
     - shift setup -4.45 ns
   * - electrical
     - 64 ports without buffer
     - 7 scan outputs without buffer
     - pass
   * - gatesim, power, ir
     - scan outputs toggle outside shift
     - pass
     - pass
   * - routing
     - 4 markers, 1 short
     - 4 markers, 1 short
     - 4 markers, 1 short
   * - lvs
     - 1 short
     - 1 short
     - 1 short
   * - structure
     - 3 unread inputs
     - 3 unread inputs
     - 3 unread inputs
   * - rtl
     - RTL changed during the run
     - 128 registers differ
     - pass
   * - mutants
     - 83.3%
     - pass
     - pass
   * - record
     - no recorded row
     - no recorded row
     - no recorded row

The rtl check failed on 128 accumulator registers in the second run and passed in the
final one, on the same RTL and synthesis, with netlists that differ by port buffers alone.
In the first run the RTL had changed while the sign-off ran. The cause of the flip on the second run was found
later and is given in ``closure.rst``: the accumulator's two-dimensional ``partial`` array is named differently by
synthesis and by the check's RTL reader, and the check's pairing of those registers depends on its random draw.

Between the first and second run every port got a buffer, and each chain's scan output was
gated by ``scan_en``, so that it stays low outside shift as the RTL ties it. The testbench
had failed on the routed netlist because the scan outputs followed the chains, and the
power and drop checks could not run on it. The final run also buffers the scan outputs
and the test pins, which the functional constraints had hidden from the port buffering.

.. list-table:: Figures of the final run
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +43.4 / +200.9 / +265.9 ps
   * - Hold slack, func, SS / TT / FF
     - +26.2 / +16.8 / +9.5 ps
   * - Setup slack, shift, SS / TT / FF
     - -4453 / -4322 / -4250 ps (reset to ``map_tvalid``)
   * - Hold slack, shift, SS / TT / FF
     - +26.2 / +16.8 / +9.5 ps
   * - Clock latency and slew
     - 212 ps at SS, 35.1 ps at TT (limit 60)
   * - Port registers from the mean, core clock
     - 19.6 ps (limit 50)
   * - Power of the workload at SS
     - 55.9 mW, 30.2 mW of it in the memories
   * - Static drop
     - VDD 1.31%, VSS 1.41% (limit 2.4%)
   * - DRC
     - 0 violations (63,372 markers in rules that stock blocks break)
   * - LVS
     - 1 short, VSS to ``_012642_``
   * - Router violations
     - 4
   * - Die
     - 223.182 x 148.770 um, 33,203 um2
   * - Core
     - 218.862 x 144.450 um, 31,615 um2
   * - Utilization
     - 58.1%
   * - Cells
     - 75,653 placed (11,809 registers), 5,851 taps, 7,062 decoupling cells
   * - SLVT share
     - 11.9% of the placed cells
   * - Wire
     - 383 mm, 746,217 vias

On 8 threads the stages took 30 s for synthesis, 3 s for the floorplan and grid, 12 s for
placement, 24 s for the clock trees, 22 s for routing (11 s of it detailed routing), 5 s
for the finish and 13 s for the GDS merge. The sign-off took 26 minutes.

The flow's own timing after routing read +31.3 ps of setup and +9.9 ps of hold, on the
routes' estimates, because the extractor refuses a layout with a short.

Open items
----------

Each failing class has one cause:

* routing and lvs: the corner pins of matrix banks 0 and 1, which need the gap between the
  stacked matrix banks in the floorplan;
* slack: in shift mode the core reset's 1 ns bound to ``map_tvalid`` and ``spec_ready``
  meets their output budgets of 5 ns and 4.5 ns, which leaves -4 ns before any delay, so
  the constraints must bound the reset's path to these outputs apart;
* structure: the RTL reads neither ``apb_paddr[1:0]`` nor ``apb_penable``;
* record: no row has been recorded in ``runs/signoff.csv``.

The DRC deck ran on 69 of the die's 345 windows. The memories have no layout and are
checked as their LEF pins. Power and drop take the memories from Liberty and the stated
3 mW each, and the activity leaves glitches out.
