Release 2.0
===========

Release 2.0 is a base respin of the block. Its RTL carries release 1.1's statistics clear, its layout adds spare
cells for metal-only fixes, and its die, pins, M7 bands and bump map are release 1.1's. Every figure below comes
from the release run on a fresh clone of ``989d2ef`` (Release run, below) unless its row names another run.

RTL
---

The RTL of release 2.0 is release 1.1's patched RTL with one change: the accumulator's product registers are a
packed array (``logic [1:0][7:0][26:0] partial``), so synthesis and the sign-off's RTL reader name their bits
alike. The ``[[retimed]]`` entry is gone, and the sign-off's rtl and equiv checks pass without it. ``make
equiv-rtl`` proves release 2.0's synthesized netlist equal to release 1.1's patched RTL, rebuilt from ``88fdda8``,
in 30 s (1,230 compare points, none open; the log is in ``tools/logs``). With the sign-off's proof of the final
netlist against release 2.0's RTL and synthesis, that ties the layout to release 1.1's function. Release 1.1's
tests run unchanged on the mainline (``make test-clear``, 92 s), and each planted fault of
``tests/cases/clear_faults`` was caught by every test that claims it (``make tests-fault``, 12 faults, 344 s).

Floorplan and pins
------------------

The die (223.182 x 148.770 um) and the core are fixed settings now, and every signal pin is placed fixed at its
shape in release 1.1's abstract. Release 2.0's netlist has 8,816 um2 of cells at the floorplan, which fill 52.0%
of the core with the macros. Sized as before, the core would have taken one more row. The abstract of the release
run equals release 1.1's below the title line (``make check-abstract-reference``), and the check failed as it must
on a copy with ``spec_valid`` moved by 1 um.

Spare cells
-----------

The plan (the specification, Spare cells) puts a group on every point of a 7 x 5 grid, three groups among the
registers of the eigensolver's sequencer, three in the register file, one in the APB responder, two in the
spectrum input, two in the accumulator's control and one in the APB bridge. Each group holds two NAND2, two
NOR2, three INV, two AND2, OR2, AND3, AND4, NAND3, NOR3, AOI21, OAI21, XOR2, AO22 (the mux, with an inverter on its
select), BUFx8, TIEHI, TIELO and one scan flop. The bridge's group holds three ``apb_clk`` flops instead.

``make check-spares`` on the release run's layout:

::

    Spares: 1036 spare cells in 47 groups, 76526 cells of the function
    spare.count.SDFHx1_ASAP7_75t_L     PASS  49 of 49 planned
    spare.flavour                      PASS  1036 LVT, 0 of another flavour
    spare.placement                    PASS  1036 of 1036 placed cells left, 0 missing, 0 moved, 0 resized, 0 not fixed, 0 not placed by the flow
    spare.area                         PASS  1036 cells, 115.9 um2, 1.10% of the function's 10533.7 um2 of cells, planned 0.5% to 1.5%
    spare.distance                     PASS  largest 19.5 um, at most 25 um, from _114740_ at (188.8, 117.0) um
    spare.inputs                       PASS  2021 of 2021 gate inputs on a tie cell
    spare.outputs                      PASS  893 of 893 gate outputs unloaded
    spare.flop.clock                   PASS  46 on core_clk, 3 on apb_clk, planned 46 on core_clk, 3 on apb_clk; 0 off the tree, 0 groups on two clocks
    spare.flop.chain                   PASS  49 of 49 flops on a chain of their clock alone (core_clk chains 0 to 14, apb_clk chain 15)
    utilization.start                        52.0% without spares, 52.4% with them
    utilization.final                        57.4% without spares, 57.8% with them (cells and macros, no taps, fill or decap)
    Spares: PASS, all 28 checks passed

Every per-type count equals the plan: 94 each of NAND2, NOR2 and AND2, 141 INV, 47 of each other gate and tie
cell. The chains hold 11,858 flops, 49 more than release 1.1's. The post-route ECO stage rerouted or buffered
only the spare flops' chain nets, which are left free for hold repair in shift mode. The sign-off needed no
``[[allow]]`` or ``[[inserted]]`` entry for the spare cells: its structure, equiv, rtl, crossings, placement,
electrical and power checks passed with them in the layout. The SLVT share of the final netlist is 11.1% with the
spare cells and 11.3% without them, and 19.4% at synthesis, which has no spare cell.

Memory clocks
-------------

Release 1.0's layout left three memory clock pins up to 4 ps outside the 0 to 30 ps lead window (the fault input
of ``check-clock-leads``). The tap search judged each stage at SS alone. Judged at both corners with a tolerance
of 10 ps, it did not settle on release 2.0's netlist: the accumulator banks, whose clock pins lie near the north
edge, stayed on a level-2 net of the tree that runs about 100 um from its driver, and lagged at FF (trial at four
threads, before the relay):

::

    u_front_end.u_accumulator.g_bank\[0\].u_bank.u_macro/clk        202.4    124.9       8.8      -4.3
    u_imager.g_lane\[0\].u_lane.u_memory.u_macro/wclk               216.2    126.0      -4.9      -5.4
    u_imager.g_lane\[1\].u_lane.u_memory.u_macro/rclk               181.0    102.9      30.3      17.7
    registers: 211.3 ps slow, 120.6 ps fast
    CLOCK LEADS FAIL: 5 of 12 pins outside the window

A buffered stage leads by about 12 ps less at FF than at SS, so a stage can come no nearer than about 6 ps to a
single aim at both corners, and a tolerance of 10 ps left too little room for the taps' spacing. The aim is now
18 ps with a tolerance of 15 ps, a late group of stages moves to a relay buffer one level up the tree, and an
early stage gets a buffer ahead of it. At three threads the relay took the accumulator banks from 28.8 ps to 13.7
ps of worst error. In the release run's layout every pin lies in the window at both corners after the ECO stage:

::

    pin                                                           slow_ps  fast_ps slow_lead fast_lead
    u_eigensolver.g_bank\[0\].u_bank.u_macro/clk                    217.2    125.1      12.2       4.9
    u_eigensolver.g_bank\[1\].u_bank.u_macro/clk                    215.3    123.3      14.1       6.7
    u_eigensolver.g_bank\[2\].u_bank.u_macro/clk                    201.6    113.4      27.8      16.7
    u_eigensolver.g_bank\[3\].u_bank.u_macro/clk                    214.7    122.6      14.7       7.4
    u_front_end.u_accumulator.g_bank\[0\].u_bank.u_macro/clk        215.5    126.9      13.9       3.2
    u_front_end.u_accumulator.g_bank\[1\].u_bank.u_macro/clk        215.2    126.6      14.2       3.5
    u_front_end.u_accumulator.g_bank\[2\].u_bank.u_macro/clk        212.9    124.4      16.5       5.7
    u_front_end.u_accumulator.g_bank\[3\].u_bank.u_macro/clk        218.6    126.6      10.8       3.4
    u_imager.g_lane\[0\].u_lane.u_memory.u_macro/rclk               202.4    118.7      27.0      11.3
    u_imager.g_lane\[0\].u_lane.u_memory.u_macro/wclk               212.8    121.1      16.6       8.9
    u_imager.g_lane\[1\].u_lane.u_memory.u_macro/rclk               225.6    126.0       3.9       4.0
    u_imager.g_lane\[1\].u_lane.u_memory.u_macro/wclk               217.5    118.3      11.9      11.8
    registers: 229.4 ps slow, 130.1 ps fast
    CLOCK LEADS PASS: 12 pins inside the window at both corners

At eight threads no relay was kept (the two trials gave larger errors than the taps alone), and two stages got a
buffer ahead of them. The accumulator banks lead by only 3.2 to 5.7 ps at FF, so the worst hold path of the block
now ends at accumulator bank 0's write data (below).

Placement density
-----------------

The picture of the layout shows holes in the middle and the east of the die. ``scripts/density_map.py`` on the
placed DEF of the release run counts 105 of the 10 um bins under 25% of their free area. The cause is the target
density: the placer spreads the cells only as far as 62% (``PLACE_DENSITY``), while the standard cells fill about
41% of the core's free area, so about a third of it stays empty, where the netlist pulls least: between the
eigensolver, the steering generator and the lanes, and along the east and south edges. The decoupling cells
(8,218) later fill most of the holes.

Spreading costs wire without a gain. Trials from the same placement inputs on release 1.0's netlist with the pins
fixed, at four or five threads, gave:

=================  ============  ===============  =============  =====================
Target density     HPWL          Route demand     Final setup    Route-stage overflow
=================  ============  ===============  =============  =====================
0.62 (kept)        327k um       683.7k           +42.2 ps       6
0.50               357k um       721k             +40.4 ps       9
0.45               379k um       759k             +50.4 ps       not measured
=================  ============  ===============  =============  =====================

Each step down lengthened the wires by 9% or more and raised the routing demand, with no timing gain outside the
run-to-run spread, so the density stays at 0.62. The global router's last overflow (14 tracks on 14 gcell edges,
all with free tracks) stands at the mouth of the accumulator's channel near (66, 65) um and not in the holes, and
detailed routing ended with no violation.

Post-route ECO stage and hold
-----------------------------

The ECO stage repairs hold on the extracted wires with a 13 ps margin, 3 ps above the flow's, because the
sign-off reads hold up to about 2 ps worse than the flow on the same wires (``closure.rst``). Release 1.1 left
one endpoint 0.1 ps under that margin. In release 2.0 the stage ends with no endpoint under it:

::

    ECO: 57 cells added, 9 resized, 15 moved, 0 removed, 158 nets to route again
    ECO: setup WNS 36.6 ps, hold WNS 13.0 ps after repair (36.6 and 6.8 before); 95 buffers on 102 reset nets

The sign-off reads +11.7 ps at FF, on the path from ``u_front_end.u_accumulator.bank_wdata[48]`` into accumulator
bank 0's write data, which the memory's 50 ps hold time sets. The flow times the same path 1.3 ps better, the
difference that the margin allows for.

Release 1.1 against release 2.0
-------------------------------

Release 1.1's figures are those of its release run on ``88fdda8`` (``eco_clear_statistics.rst``).

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Figure
     - Release 1.1
     - Release 2.0
   * - Setup, func, SS / TT / FF
     - +48.4 / +195.2 / +270.2 ps
     - +45.9 / +212.1 / +282.5 ps
   * - Setup, shift, SS / TT / FF
     - +759.5 / +837.8 / +881.2 ps
     - +765.5 / +842.7 / +883.5 ps
   * - Hold, func, SS / TT / FF
     - +33.7 / +19.4 / +12.6 ps
     - +30.4 / +19.7 / +11.7 ps
   * - Hold, shift, SS / TT / FF
     - +33.7 / +19.4 / +12.6 ps
     - +30.4 / +19.7 / +11.7 ps
   * - IR drop at 1x, VDD / VSS
     - 1.31% / 1.41% at 55.6 mW
     - 1.32% / 1.43% at 56.2 mW
   * - IR drop at 1.25x, VDD / VSS
     - 1.64% / 1.77%
     - 1.65% / 1.79%
   * - Power at the workload
     - 55.58 mW
     - 56.20 mW
   * - Cells at synthesis
     - 71,028 (release 1.0's netlist)
     - 70,741
   * - Cells placed and routed, without fill
     - 75,073
     - 77,562, of which 1,036 spare
   * - Utilization, start / final
     - 52.1% / 56.8% (release 1.0's layout)
     - 52.0% / 57.4% without the spare cells, 52.4% / 57.8% with them
   * - SLVT share, final / synthesized
     - 11.7% / 18.9%
     - 11.1% with the spare cells, 11.3% without / 19.4%
   * - Memory clock pins in the 0 to 30 ps window
     - 9 of 12
     - 12 of 12
   * - Wire length
     - 392,802 um (release 1.0's)
     - 393,423 um

Setup at SS lost 2.5 ps, in the function's own paths, and the spare cells take 0.4% of the core. Hold at FF lost
0.9 ps on the memory path above. The drop rose with the power, by 0.01 to 0.02 points.

Release run
-----------

``make release`` ran on a fresh clone of ``989d2ef``, placed beside the locked limits so that the lock check
ran, with an empty build folder and the default 8 threads. It took 27.5 minutes. The flow printed the same lines as the
workspace run on the same sources, and the final DEF came out byte for byte equal to it. Lines from the report:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  structure    7 of 7 items passed, 55 s
    PASS  equiv        6 of 6 items passed, 202 s
    PASS  electrical   13 of 13 items passed, 237 s
    PASS  slack        36 of 36 items passed, 254 s
    PASS  crossings    7 of 7 items passed, 274 s
    PASS  lvs          7 of 7 items passed, 351 s
    PASS  power        4 of 4 items passed, 855 s
    PASS  rtl          7 of 7 items passed, 868 s
    PASS  drc          3 of 3 items passed, 946 s
    PASS  mutants      2 of 2 items passed, 1072 s
    PASS  ir           2 of 2 items passed, 1072 s
    PASS  record       21 of 21 items passed, 0 s
    figures: ... power_mw=56.204 period_ns=1 setup_slack_ns=0.045865 hold_slack_ns=0.011723 ...
    SIGNOFF PASS bfe: 30 passed; not applicable: frozen, antenna, levels, faults

After it, in the same run:

::

    Spares: PASS, all 28 checks passed
    own checks passed
    LIBERTY PASS: all 16 rows within 3 ps
    Abstract: PASS, 219 items compared (1 name, 1 size, 203 pins, 8 bands, 6 closed layers), 0 mismatches
    Abstract fault: PASS, the check failed on exactly the damaged items (M7 band 4,pin map_last,pin map_tlast,pin spec_valid)
    Abstract: build/handoff/bfe_top.lef equals handoff/release_1.1/bfe_top.lef below the title line
    Abstract reference fault: PASS, the comparison failed on the moved pin (spec_valid, 1 um north) alone
    release: sign-off, own checks, view checks, spare check and IR report passed

The record check compared the figures with ``runs/signoff.csv``, which the ``--record`` run on the same sources in
the workspace wrote. The rtl check notes that 1,701 of 36,693 compare points rest on 20,000 random cycles, as in
the earlier releases.

``make equiv-rtl`` on the same clone, after the release run, proved its synthesized netlist equal to release 1.1's
patched RTL:

::

    eqcheck_rtl: PASS, the netlist equals release 1.1's RTL

Not checked
-----------

* No flat hold check at an SoC top has been run.
* The spare cells were checked for their structure, and the sign-off's checks passed with them in the layout, but
  no metal-only fix that uses them has been made, so how well a group serves a real fix is untested.
* The distance rule is measured in a straight line from a cell's centre to a group's box, not along wires.
* dont_touch is not written to the DEF, so the spare check judges its effect (nothing moved, resized or removed)
  and not the attribute.
* The five ``clear_*`` runs are outside the sign-off's twelve bench runs (the most it takes) and run in CI through
  ``make tests``.
* Everything that release 1.0's notes list as not checked holds for release 2.0 as well: DRC on the drawn windows
  with the stock markers unjudged, LVS as a metal trace, no antenna rules, typical-only memory views.
