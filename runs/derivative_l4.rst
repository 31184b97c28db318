Four-lane derivative: first pass to RTL freeze
=============================================

The four-lane derivative (``LANES`` = 4, ``design_l4.json``, ``signoff/bfe_l4.toml``) images at 54.3 frames/s at
1.0 GHz with release 4.0's function, register map and clock gating, four 64-word lane memories and twelve SRAMs,
on an outline of its own. This record follows its first pass from the limits to a whole sign-off run of the
routed layout, and the check that the two-lane block did not move. Unless a line names another run, the
derivative's figures come from the flow and sign-off run in the workspace on commit ``e438810`` (``make
THREADS=8 LAYOUT=bfe_l4 gds``, then ``signoff run signoff/bfe_l4.toml --record``).

Limits in place
---------------

``signoff/bfe_l4.limits.toml`` was copied from the locked set in the first commit (``79fd8c1``), with
``signoff/bfe_l4.toml`` and ``design_l4.json`` beside it and the two-lane layout's files moved to
``signoff/bfe_layout.toml``. The lock, design and settings checks passed for all three configurations, and
``.ci/run`` on a clean clone of that commit passed with an empty HOME in 18.7 minutes, before any design change.

First synthesis
---------------

The lane count comes from the configuration package that the design file lists (``rtl/bfe_config_l4.sv``), and
``proj_lane`` picks the 64-word wrapper ``rf_64x64`` by its word count. Synthesis at the layout's constraints
(1.0 GHz), before and after the two pipeline stages that only L > 2 gets:

==========================  ==================  ============  =======================
Figure                      First (``211eb17``)  Frozen RTL    Plan
==========================  ==================  ============  =======================
Cells                       77,382              78,435        about 79,000 (83,000)
Flops                       13,318              13,682
Clock gates                 205                 209
Cells and macros, um2       17,621.8            17,772.3
SLVT                        19.1%               20.5%         at most 32%
Worst setup, estimate       -13.8 ps            -5.8 ps
==========================  ==================  ============  =======================

The count lies under the plan's estimate of about 79,000, and far under its upper figure of 83,000. The sign-off's size item counts 78,355 cells of the 160,000
planned. The derivative's own estimate for later work is 78,400 cells at synthesis.

Outline
-------

The outline was sized from the first synthesis (``doc/specification.rst``, Four-lane derivative): 17,621.777 um2
of cells and macros at 52% give a core of 33,888 um2; a 3:2 die with the core 2.16 um inside it on every side
gives a die height of 153.907 um; the core height is snapped to 554 rows of 0.27 um. The die is 230.850 x 153.900
um (35,527.8 um2), the core 226.530 x 149.580 um (33,884.4 um2, 4,195 sites). The floorplan counts 9,975.3 um2 of
cells and 7,998.8 um2 of macros in the frozen netlist, so the starting utilization is 53.0% (52.0% with the first
synthesis), inside 52 +- 2.

Floorplan
---------

.. image:: ../doc/layout_l4.png

Macros are found by their RTL instance path, so no master is named in the script. The four accumulator banks
stand in the west as in the two-lane block, and the four matrix banks in two columns at the north edge around the
rotation lane. The four lane memories stand against the east edge in two stacks of two, centred in the upper and
lower halves, with their pins facing the lanes; the 40 map pins stand in the 18 um window between the stacks, and
the floorplan stops on any pin behind a macro. The pins keep release 4.0's edges and order, at whole-track
pitches from ``PIN_EDGES`` in ``flow/l4/config.mk``: 42 on the west edge on M4 (30.1 to 37.9 um), 40 on the east
edge on M4 (73.2 to 80.7 um), 119 on the south edge on M5 (89.9 to 140.9 um). The M7 reservation is 1,208 of
3,607 tracks in 8 vertical bands (33.5%). The bumps are a new 5 x 3 VDD/VSS checkerboard at 50 um, with 48 feed
points on VDD and 42 on VSS. ``make LAYOUT=bfe_l4 check-floorplan`` passed every item (pins, macros, taps,
utilization, scan enable tree, gates open in shift, layers, M7 bands), and its fault case failed as it must.

Placement
---------

At SS, with the scan flops, the clock gates and their advance, OCV and uncertainty in, setup was +58.3 ps before
the placement's repair and +107.3 ps after it, against the aim of 85 ps. Every unit's worst slack after repair
(``make LAYOUT=bfe_l4 path-classes``):

=============================  =========  =========
Unit                           Endpoints  Worst, ps
=============================  =========  =========
steering                       1,425      +107.3
projection lanes               2,701      +108.1
rotation lane                  1,171      +108.6
rotation CORDIC                296        +109.4
accumulator                    1,374      +111.1
vectoring CORDIC               573        +113.3
scaling                        452        +140.6
sequencer                      846        +163.5
map output                     327        +164.2
map output, pair sums          103        +177.9
lane broadcast stages          268        +439.3
=============================  =========  =========

No register class has an endpoint under the aim, and the ports have 163.7 ps (``map_tvalid``) or more. The
broadcast stages and the pair sums, which only L > 2 has, took the steering broadcast and the four-way sum off the
critical list. Cells after placement: 81,757 without taps, macros and spares, 11,777.9 um2, SLVT 12.5%. The scan
enable tree reached 13,731 flops and 192 gate test pins through 1,092 buffers, with 188 nets split after repair
to keep 32 loads a net.

Clock tree, routing and ECO
---------------------------

The tree left setup at +58.1 ps and hold at +10.0 ps; global routing +67.7 ps; detailed routing ended with no
violation. The ECO stage on the extracted wires added 209 hold buffers, and left setup +66.3 ps and hold +29.5 ps
at SS, +12.4 ps at FF. The memory clock leads, 16 pins on the final layout's extraction (``make LAYOUT=bfe_l4
check-clock-leads``), lie between 15.6 and 23.5 ps at SS and between 6.3 and 13.7 ps at FF, inside the 0 to 30 ps
window.

Sign-off
--------

``signoff run signoff/bfe_l4.toml --record`` gave SIGNOFF PASS: 28 checks passed (lock, design, bench, coverage,
mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, power, ir, drc, lvs,
corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, goals), and frozen, antenna,
rebuilt, levels, faults and record were not applicable. No item failed, so ``signoff/pending`` stays empty.

=====================================  ===================================  ================================
Figure                                 Limit                                Measured
=====================================  ===================================  ================================
Setup func, SS / TT / FF               slack >= 0                           +77.2 / +252.1 / +305.1 ps
Setup shift, SS / TT / FF              slack >= 0                           +712.9 / +810.8 / +865.6 ps
Hold func and shift, SS / TT / FF      slack >= 0                           +29.4 / +19.5 / +12.1 ps
Images per second                      at least 50                          54.25 (64.006 cycles a pixel)
Pivot                                  at most 112 cycles                   105
Static IR drop VDD / VSS               2.4% per rail                        1.11% / 1.83%
Coverage, lines / branches             90% / 90%                            99.4% / 98.6%
Mutants, all / control                 bars of the sign-off                 90% / 80%
DRC, LVS, routing                      no violation                         0, pass, 0
Cells                                  1.5 x 160,000 planned                78,355
Die                                    recorded, goal at RTL freeze         230.850 x 153.900 um, 35,528 um2
=====================================  ===================================  ================================

Power at the workload is 51.39 mW against the plan's estimate of about 54 mW, over the bench's second map:
8,129 ns, that is 8,129 cycles, with the eigensolver busy throughout. By group, from
``scripts/gate_power.py --allowance 0.18`` on the sign-off folder (each sum within 0.001 mW of the report):

==============================  =====  ========  =========================
Group                           Cells  mW        Release 4.0 at 1.0 GHz
==============================  =====  ========  =========================
Memories, with the allowance    12     24.05     17.22
Registers                       13731  12.40     10.20
Clock gates and tree buffers    744    4.45      3.52
Combinational                   72222  10.49     8.26
Leakage, within the above              2.12      1.93
All                                    51.39     39.20
==============================  =====  ========  =========================

By unit: the accumulator 12.12 mW, the four projection lanes 5.11 to 5.38 mW each (3.02 mW of it the lane memory
read every cycle), the matrix banks 5.40, the clock tree 3.66, steering 3.04, the rotation lane 2.59 and the
sequencer 1.41 mW. Against the plan, two lanes with their memories draw 10.5 mW together (plan 2 x 2.3 + 2 x 3.0 = 10.6
mW). The total lies 2.6 mW under the plan's estimate, which had also allowed about 1 mW for the shorter power
window.

The IR drop at 1.25 times the workload, from the sign-off report (``make LAYOUT=bfe_l4 check-ir``), is 1.39% on
VDD and 2.29% on VSS against 3%, higher than the plan's 1.8% on VSS, because the lane memories at the east edge
draw 3 mW each at the end of the grid and the worst point sits at lane 3's memory.

The project's own checks on the derivative's layout (``make LAYOUT=bfe_l4 check-own``) are listed in the last
section.

The two-lane block
------------------

The shared changes move the two-lane layout in names only. Choosing the lane memory by its word count puts it in
a generate block, which renames the two lane memories and their write gates (``u_lane.u_memory`` becomes
``u_lane.g_memory.u_memory``); nothing else in the two-lane netlist changed, and the memory derate's new query
left it equal line by line. ``make equiv-release-4`` proves the synthesized two-lane netlist equal to release
4.0's RTL (commit ``9930620``) under that name map: 1,263 compare points, all compared, in 19 s, and
``equiv-release-4-fault`` finds both planted faults. The two-lane layout was built again from these files
(``make THREADS=8 gds``). Its final DEF has the SHA-256 ``7215751e...`` against release 4.0's ``7202fc6f...``;
with the four names mapped back, its lines are those of release 4.0's DEF exactly (550,488 component and wiring
lines, equal as a set), and only the order of the four renamed components differs. Both grades were signed off again
on this layout beside the new lock: ``signoff run signoff/bfe_fast.toml --release`` and ``signoff/bfe.toml
--release`` each gave SIGNOFF PASS with 30 checks passed, the lock and the record among them, and their figures
are release 4.0's (1.2 GHz: setup +52.0 ps, hold +11.4 ps, 46.742 mW; 1.0 GHz: 39.195 mW), so
``runs/signoff.csv`` keeps their rows. The hand-off views built from this layout equal release 4.0's committed
views (the rebuilt item of both runs), so the two-lane views are not issued again.

What CI covers
--------------

``make ci`` now runs the model checks; the 1.2 GHz configuration's lock, design, bench, coverage and mutants and
the 1.0 GHz configuration's lock, design and bench, then both layouts through placement side by side on 6 threads
each, with the placed netlists' proofs against their RTL, the early sign-off and the floorplan check with its
fault case of each; beside them the planted faults of the statistics clear; and the directed tests, then the
derivative's bench package check with its faults and its lock, design and bench. On a clean clone of ``e438810``
with an empty HOME it passed in 18.1 minutes, beside the derivative's sign-off run.

What failed and what went unchecked
-----------------------------------

* The first sign-off runs of the two grades and the derivative, started together, were stopped by the machine's
  memory (47 GB; the kernel stopped three of their worker processes of 5 to 6 GB); they were run again, the
  derivative's beside CI and the two grades one after the other.
* Three mutants that the locked bench catches at L = 2 survive at L = 4 (a lane memory's read enable held high,
  and the map configuration taken in other cycles than a map's start). The sign-off's bars hold; the imager's
  unit test now catches all three (``doc/design_review.rst``, J11).
* The memories' power and the IR drop rest on their Liberty view and the allowance, and the power comes from one
  short map with the eigensolver busy.
* No hand-off views of the derivative were written; they belong to its release.

Own checks on the derivative
----------------------------

``make LAYOUT=bfe_l4 check-own`` on the final layout and the sign-off report above:

=====================  =============================================================================

The first ``check-own`` on the derivative failed one fault demonstration: ``check-clock-leads-fault`` feeds the
check release 1.0's report of 12 pins, and with the derivative's 16 pins expected the check failed on the pin
count, not on the three pins outside the window that the target looks for. The fault case now runs with its own
12 pins on either layout, and fails as it must on both.
Check                  Result
=====================  =============================================================================
Scan shift             16 chains shifted clean (15 of 909 or 910 core_clk flops, one of 87 apb_clk)
Four-state reset       RTL and synthesized netlist pass
SLVT                   11.4% final without the spare cells (11.2% with them), 20.5% at synthesis
IR at 1.25 times       VDD 1.385%, VSS 2.289% against 3%
Memory clock leads     16 of 16 pins in 0 to 30 ps at SS and FF
Spares                 28 of 28 items: 47 groups, 1,036 cells, 115.9 um2 (0.95%), largest distance 20.4 um
Fault cases            7 of 7 fail as they must (after the fix below)
=====================  =============================================================================
