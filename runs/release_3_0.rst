Release 3.0: the 1.2 GHz grade
==============================

Release 3.0 is a faster grade of the block for an SoC whose fabric runs at 1.2 GHz: core_clk at 0.833 ns in
functional mode, with release 2.1's function, in release 2.1's slot (the same die, core, pins, M7 bands, grid and
bump map). This record follows the work in order: release 2.1 entering the mainline, the measurement at 0.833 ns
before any change, the RTL changes by path class, the layout and the release run at both grades.

Release 2.1 in the mainline
---------------------------

Release 2.1's RTL, testbench, model and unit-bench patches (release 2.1's ``eco/spec_stall``) were applied to
``rtl/``, ``tb/``, ``model/`` and ``tests/unit`` as ordinary sources. ``tb/`` then equals the locked testbench of the
grade file for file, and ``signoff lock`` passes with the grade's limits (``signoff/bfe_fast.limits.toml``) copied
beside the 1.0 GHz limits.

``make THREADS=8 equiv-rtl`` on the synthesized netlist of the folded RTL (70,525 cells, 11,810 flops, SLVT 19.1%),
against release 2.1's RTL rebuilt from ``905f44a`` with its ``eco/spec_stall/rtl.patch``, with the stages of that
RTL's synthesis as hints: EQUIVALENT, exit 0, 1,230 compare points (74 outputs, 12 register inputs, 1,144 macro
pins), none open; proof 16 s, target 38 s. The same script on the netlist of the folded RTL with
``tests/cases/stall_faults/set_late.patch`` applied (the event set one edge late) must fail; its result is in
``tools/logs/equiv_rtl.txt``.

The six directed runs of release 2.1 (``stall_harvest``, ``stall_clear``, ``stall_none``, ``stall_core_reset``,
``stall_apb_reset``, ``id_revision``) became ``make test-stall``, part of ``make tests``, and release 2.1's planted
faults moved to ``tests/cases/stall_faults`` with ``make tests-fault-stall``; the copy without the RTL patch became
the fault ``no_stall``. Release 2.1's ECO scripts, patches, sign-off configuration, mask list, picture script and
record rows left the mainline; releases 2.0 and 2.1 rebuild from ``989d2ef`` and ``905f44a``.

The fold alone was run through CI on a clean clone of its commit with the 1.0 GHz flow: every step passed but
``check-floorplan``, whose item ``macro.logic_side`` found the cells on accumulator bank 1's nets centred at x 43.2
um against the macro's centre at 41.2 um, on the side away from its pins. The fold changed only the stall term, and
the same check passes on every layout built at the grade's period (31.2 um against 41.2 um in the measurement run
below), so the mainline went on with the layout built at 1.2 GHz. CI on a clean clone of that commit (``8883e1c``), with an
empty HOME, passed every step in 14.4 minutes; this is the base on which the grade's RTL work starts.

Measurement at 0.833 ns
-----------------------

The folded RTL was synthesized and placed at the grade's constraints with release 2.0's flow, unchanged but for
the constraint files (files of commit ``8883e1c``, ``make THREADS=4 place path-classes``). Synthesis reported
72,939 cells (70,525 at 1.0 GHz), 11,810 registers, 16,398 um2 with the macros and 27.9% SLVT; the floorplan
starts at 52.5% of the core. Placement, with scan flops, clock gates, 5% OCV and 30 ps setup uncertainty, gives
+2.0 ps at SS with ideal clocks and no setup repair: 75,825 cells without taps, macros and spare cells, 10,061 um2,
SLVT 24.2%. ``build/flow/reports/3_place_classes.rpt`` lists 37 register classes and 795 endpoints under the aim of
85 ps. The classes by unit, worst first:

==================================  =========================================================  =========  ======
Unit                                Classes under 85 ps (worst placed slack, ps)               Under aim  Worst
==================================  =========================================================  =========  ======
accumulator                         bank_wdata 2.0, partial 40.1, bank_address 79.7            114        2.0
eigensolver, vectoring CORDIC       y 21.7, y_negative_x/y/z 21.7-26.0, x 50.1, scaled_hi      35         21.7
                                    68.2, z 81.3
eigensolver, rotation CORDIC        x 22.6, y 25.3, z 69.0                                     99         22.6
imager, projection lanes            sum_high 33.6, sum_low 56.0, diff_high 57.3, common_high   115        33.6
                                    60.7, diff_low 63.9, square_part 67.4, term_im 69.4,
                                    common_low 78.8, term_re 82.9
eigensolver, rotation lane          part_lo 37.1, part_hi 45.4, result_im 66.8                 95         37.1
imager, steering                    sin_low 49.8, part_low 53.7, cos_low 56.4, sin_high 58.1,  37         49.8
                                    cos_high 62.9, part_high 71.7, table_delta 78.2, sin_sum
                                    81.3
spectrum input                      ready 54.9, count 57.9, buffer 58.2                        299        54.9
imager                              outstanding 65.5                                           1          65.5
==================================  =========================================================  =========  ======

The scaling (+92.3 ps), map output (+89.0 ps), harvest, register file, sequencer and APB units have no endpoint
under the aim. The port paths at placement, against the budget inside the block (the period less the outside share
and the setup uncertainty):

===============  ======================================  ==========  ==========  =========
Port             Worst path to or from                   Budget, ps  Inside, ps  Slack, ps
===============  ======================================  ==========  ==========  =========
``spec_valid``   a buffer word's enable                  428.2       324.2       103.9
``spec_data``    a buffer word                           428.2       254.8       173.3
``spec_bin``     the ``ready`` register                  428.2       373.2       54.9
``spec_ready``   the core reset synchronizer's output    428.2       240.9       187.2
``map_tready``   ``u_imager.outstanding[2]``             386.5       321.0       65.5
``map_tvalid``   the core reset synchronizer's output    386.5       272.3       114.2
``map_tdata``    the output entry register               386.5       137.2       249.3
===============  ======================================  ==========  ==========  =========

First full pass
---------------

The same netlist went on to the final layout (``make THREADS=8 finish``) and through the sign-off's timing checks of
the 1.2 GHz configuration (``signoff run signoff/bfe_fast.toml --only slack,clocks,electrical,sdc,constrained,
exceptions``), all of which passed:

========================================  ==========  =========
Step                                      Setup, ps   Hold, ps
========================================  ==========  =========
Placement, ideal clocks                   +2.0        not timed
Clock trees, before repair                -16.5       -42.5
Clock trees, after repair                 +17.7       +10.0
Global route, after repair                +22.4       +10.2
Detailed route and ECO stage (flow)       +26.8       +13.1
Final (flow's extraction)                 +26.8       +9.3
Sign-off, SS / FF                         +30.9       +11.8
========================================  ==========  =========

The layout gained 28.9 ps between placement and sign-off, because the placed design lay under the flow's 10 ps
repair margin and the repair after the tree and after global routing worked on every path class. Release 2.0, placed
at +84.8 ps, above the margin, lost 38.9 ps to the tree and the routes with little repair. The loss without repair is
therefore about 40 ps, and runs of one netlist spread by 30 to 60 ps, so the aim at placement stays at 85 ps: 40 ps
of loss and 45 ps, the middle of the spread, which leaves the layout above zero for the widest spread seen
before repair acts. The design area with the macros grew from 17,972 um2 (57% of the core) at placement to 18,315 um2
(58%) in the final layout.

Release 2.1's later clock arrivals
----------------------------------

Release 2.1's record found that the flow's extraction of its layout put the clock arrivals about 4.5 ps later than
release 2.0's database with the same tree. The cause is how the database was loaded. Release 2.1's final step read
the assembled DEF into a session with the LEF files alone and wrote the database that the extraction and the views
read. The kit's technology LEF gives no resistance for any layer or cut, so that database held none, and the
extraction guessed them from the shapes' sizes (warning LPN-0085 for M1 to M9 and V1 to V9). Release 2.0's
database carries the layer and cut resistances that every stage of the flow sets after reading the Liberty files
(M2 0.832 ohm/sq, V1 to V3 17.2 ohm and so on). Release 2.1 was rebuilt from ``905f44a`` (``make THREADS=8
eco-layout eco-handoff``, views byte-equal to ``handoff/release_2.1``) and both layouts extracted again:

==============================================================  ===============  =============  ============
SPEF                                                            Clock tree R     All nets R     All nets C
==============================================================  ===============  =============  ============
Release 2.0, flow's database                                    0.896 Mohm       22.17 Mohm     67.62 pF
Release 2.1, as delivered                                       1.234 Mohm       30.20 Mohm     67.68 pF
Release 2.1, database with the flow's resistances set           0.896 Mohm       22.18 Mohm     67.68 pF
Release 2.0's DEF loaded as release 2.1's was                   1.234 Mohm       30.19 Mohm     67.62 pF
Sign-off's own extraction, release 2.0 / 2.1                    0.917 / 0.917    22.62 / 22.63  61.00 / 61.06
==============================================================  ===============  =============  ============

The loading alone raises every net's resistance by about 36% and moves the core clock's mean arrival at the
registers from 229.4 to 233.7 ps at SS and from 130.1 to 134.6 ps at FF; with the resistances set, release 2.1's
arrivals equal release 2.0's within 0.01 ps. The sign-off reads both releases alike (230.1 and 130.8 ps), because
it extracts from the DEF itself with the cut resistances set.

Release 2.1's delivered SDC and Liberty are affected. Against views written on the sign-off's extraction of the
same layout, its core clock reference register (``u_eigensolver.u_lane.product[1][37]``) arrives 0.9 ps later at SS
and 6.3 ps later at FF than the register that those views name (``u_front_end.u_spec_input.buffer[832]``), and its
timing models are pessimistic by up to 13.2 ps at SS, 10.5 ps at TT and 9.2 ps at FF (``map_tvalid``
clock-to-output), with ``spec_ready`` clock-to-output 8 to 10.5 ps late and the hold arcs of ``spec_data`` and
``scan_in`` about 6 ps early. Release 2.0's delivered views differ from views on the sign-off's extraction by up to
8.4 ps at SS (the core clock's minimum period) and 6.3 ps on the map outputs, because the flow's extraction gives
10 to 13% more capacitance than the sign-off's; release 2.1 carries that part too, and the loading adds up to 6.9 ps.

From release 3.0 the views and the model check read the sign-off's own extraction of the final layout, the SPEF
that is delivered, and the flow's extraction step stops when a routing layer or cut of the database it loads has no
resistance.

RTL changes by path class
-------------------------

Each unit was changed in a copy of the project and measured alone at placement against the measurement run above
(``make THREADS=3 place path-classes``, before any setup repair at placement). No change adds a cycle at a port, a
register or in the pivot loop: the pivot stays at 105 of 112 cycles and the pixel-bin at 128 cycles, so the pivot
budget table of doc/eigensolver.rst is unchanged. Synthesis draws the whole netlist anew on any change of the RTL,
and a class that a change did not touch moved by 10 to 30 ps between runs, so one run's figure for a class is good
to about that much.

=====================  ====================================================  =====================  ==================
Unit                   Change, and the path that called for it               Class, before (ps)     After (ps)
=====================  ====================================================  =====================  ==================
Spectrum input         Port decode one gate deep: ``complete`` is            ready +54.9 (from      ready +118.7,
                       ``spec_valid`` AND a last-word term and picks the     ``spec_bin``), count   burst count +191.5,
                       next ready, full and fill among values computed from  +57.9, buffer +58.2    buffer +217.3;
                       registered state; ``spec_data`` registered and each   (296 under the aim)    worst +98.4
                       buffer word written one edge later from registered                           (drop_words)
                       position and buffer; count kept with two flags
Imager                 ``map_tready``'s transfer registered and counted a    outstanding +65.5      port path +180;
                       cycle later (``outstanding`` unchanged in every       (``map_tready``, 321   lanes +50.9,
                       cycle); the square part registered unshifted (17      ps inside); sum_high   steering +41.7
                       fewer flops a lane); phasor and steering table        +33.6; table_delta
                       copies and a copy of the table select for their       +78.2; sin_low +49.8
                       fan-out
Accumulator            Bank address of word 0 from the bin tag ({bin, bin}   bank_address +79.7     +129.0
                       for 17 x bin), later words counted on in a register
=====================  ====================================================  =====================  ==================

Two further changes were built, tested and measured, and not kept:

* The rotation lane's products as radix-4 (Booth) partial products reduced by carry-save adders, with the same three
  stages (``part_lo`` +37.1 ps, called for by ``factor[0][1]`` to ``part_lo[0][33]``). Alone it placed the lane at
  +92.0 ps, but in the merged netlist synthesis mapped the adder trees to full-adder cells whose placed slews of 150
  to 185 ps it had not foreseen, and the lane fell to -11.4 ps (and -30.2 ps at a synthesis aim of 0.85). The
  original lane placed at +42.5 ps in the same merge, so it stays. Its new unit test (3,000 lane operations from
  the model, with the ends of the coefficient and operand ranges) is kept and passes on the original lane.
* The CORDIC units' second micro-rotation formed from the registers, with the shifted terms of the first sum taken
  apart (vector ``y[11]`` to ``y[11]`` at +21.7 ps, rotate ``x[2][17]`` to ``x[2][19]`` at +22.6 ps). It raised
  both units to +36.6 and +39.1 ps, lowered other classes of the same units by 10 to 20 ps, and is exact only
  while the first sum does not wrap, which simulation assertions alone checked. It was not kept.

The accumulator's ``bank_wdata`` (+2.0 ps, from the captured read word through the 32-bit add) and ``partial``
(+40.1 ps) got no product-side stage: the first path starts at the read data, which the specification captures in
a flop before any arithmetic and which the read-to-write distance of 3 leaves one cycle to add, and a stage
ahead of the multipliers (Booth digits registered in the operand stage) moved ``partial`` only to +55.0 ps for
about 150 um2. Both classes stay under the aim before repair and are met by the repair at placement below.

Synthesis fills every cycle: it aims at 93% of the period with the 5% derate, so a path that has room is built
slower until it reaches about 687 ps, and a datapath class places at about +20 to +75 ps whatever its depth. The
merged RTL (spectrum input, imager, accumulator) placed at +21.6 ps before repair, 52.5% starting utilization.
Three synthesis settings were tried on it and not kept:

=========================================  ==============  ===========  =================  =======================
Setting                                    Placed WNS, ps  Utilization  SLVT, synthesis    Outcome
=========================================  ==============  ===========  =================  =======================
Aim 0.93 (kept)                            +27.9           53.0%        30.4%              lane +42.5, CORDIC +27.9
Aim 0.85                                   -13.3           52.8%        29.8%              the lane's multipliers
                                                                                           built slower than the
                                                                                           estimate
Aim 0.83 (on the unchanged RTL)            +33.0           52.8%        32.3%              SLVT over 32%
Full adders and half adders barred         not placed      54.4%        21.0%              outside the 52 +- 2%
                                                                                           band
=========================================  ==============  ===========  =================  =======================

Placement repair and the repair margin
--------------------------------------

Since synthesis cannot leave 85 ps on its own, placement now repairs setup on the placed wires to a margin of
85 ps before the clock tree (``PLACE_SETUP_MARGIN``), sizing cells and buffering, with SLVT still barred in the
flow. On the merged RTL it raised the placed worst slack from +21.6 to +94.8 ps, with no endpoint under the aim.
The first full pass with it (``make THREADS=8 finish``) showed where the rest of the flow spends that slack:

=========================================  ====================  ====================
Step, setup WNS in ps (flow)               Margin 10 ps          Margin 40 ps
=========================================  ====================  ====================
Placement, after repair                    +94.8                 +94.8
Clock trees, before repair                 +65.6                 +65.6
Clock trees, after repair                  +58.3                 +58.3
Global route, before repair                +48.5                 +47.8
Global route, after repair                 +19.6                 +48.3
Final                                      +21.1                 +53.7
Final hold at FF                           +9.6                  +9.8
=========================================  ====================  ====================

Hold repair on the global routes took setup from +48.5 down to +19.6 ps, to the repair's setup margin of 10 ps,
because it may spend setup slack down to that margin. With a margin of 40 ps, given to hold repair as well, the
layout kept +53.7 ps to the end with hold met, so ``SETUP_MARGIN`` is now 40 ps and hold repair takes it as its
setup floor.

Memory clock leads
------------------

The first layout with the repairs above left three memory clock pins outside the window of 0 to 30 ps on the
final layout: accumulator banks 0 and 1 at -1.1 and -0.8 ps at FF, and lane 0's write clock at -8.0 ps at SS and
-7.9 ps at FF. The write clock's stage is its write gate, about 20 ps slower than a buffer, and every tap within
reach was late for it; the relay step moved all three late stages of its tap net to a relay a level up and
dropped the relay, because it took the other two stages too early (worst error 33.2 ps against 26.0 ps). The
relay step now keeps on the relay only the stages that it brings nearer the target and sends the others back to
their tap. That relayed the write clock alone (26.0 to 18.6 ps), but left accumulator bank 3 at -0.1 ps at FF.

A buffered stage leads by about 12 ps less at FF than at SS, so a stage inside the window at both corners leads by
12 to 30 ps at SS. The target of 18 ps with a tolerance of 15 ps accepted stages from 3 to 33 ps, and the taps of
this tree left most of them late, near 13 ps at SS and 1 ps at FF. A target of 21 ps centres the SS lead in the
band of 12 to 30 ps, and a tolerance of 9 ps keeps every accepted stage at or below 30 ps at SS, so that an earlier
one gets a trim buffer:

=================================  =======================  ===========================  ====================
Target / tolerance                 Pins outside 0 to 30 ps  Leads at SS / FF, ps         Final setup (flow)
=================================  =======================  ===========================  ====================
18 / 15, group relay               3                        -8.0 to 28.8 / -7.9 to 16.5  +53.7
18 / 15, relay by stage            1                        8.1 to 25.9 / -0.1 to 14.4   +51.7
21 / 15, relay by stage            1 (after the tree)       0.5 to 35.1 / 1.1 to 20.9    not routed
20 / 10, relay by stage            4                        5.9 to 29.9 / -3.8 to 19.8   +54.9
21 / 9, relay by stage (kept)      0                        12.9 to 29.3 / 3.4 to 20.4   +55.3
=================================  =======================  ===========================  ====================

Cells, area, SLVT and power by step
-----------------------------------

Release 2.1's figures come from its own record. The measurement's layout was rebuilt on a clean clone of
``8883e1c`` (``make THREADS=4 finish gds``, final setup +26.8 ps and hold +9.3 ps in the flow, as in the first
full pass above) and its power and drop taken by ``signoff run signoff/bfe_fast.toml --only power,ir``, at the
workload of the 1.2 GHz configuration. The release's figures come from its release run. The final SLVT share is
that of ``scripts/vt_share.py`` on the final netlist with the spare cells set apart, and the design area is the
flow's final report, macros and taps included.

=======================================  ===============  =================  ==================
Figure                                   Releases 2.0,    Measurement        Release 3.0
                                         2.1 (1.0 GHz)    (``8883e1c``)      (``c4d1b97``)
=======================================  ===============  =================  ==================
Cells at synthesis, macros left out      70,741 (2.0)     72,929             72,286
Flops at synthesis                       11,810 (fold)    11,810             11,967
SLVT at synthesis                        19.4% (2.0)      27.9%              25.9%
Starting utilization of the core         52.0%            52.5%              52.5%
Placed setup WNS at SS, before repair    +84.8 ps (2.0)   +2.0 ps            +21.6 ps
Placed setup WNS at SS, after repair     no repair        no repair          +94.8 ps
Cells placed and routed, without fill    77,562 (2.0)     79,638             78,702
Final design area, macros included       not recorded     18,315 um2 (58%)   18,599 um2 (59%)
SLVT final, without the spare cells      11.3% (2.0)      18.8%              16.2%
Power at the workload                    56.2 mW          69.3 mW            68.6 mW
of which leakage at SS                   not recorded     2.21 mW            1.98 mW
IR drop, VDD / VSS                       1.32% / 1.43%    1.59% / 1.72%      1.59% / 1.71%
=======================================  ===============  =================  ==================

The measurement's power run gave 69.29 mW and a drop of 1.59% on VDD and 1.72% on VSS, and passed all its
items. Release 3.0 has 157 more flops than the measurement (the spectrum input's registered ``spec_data`` and
flags, the imager's copies and registered transfer, less the 34 flops of the unshifted square part) and 643 fewer
cells at synthesis; its lower SLVT share goes with its lower leakage. The drop at 1.25 times the release's power
is 2.13% on VSS, against 3%. The first layout (``d7c2571``) had 78,693 cells, 15.9% SLVT, 68.5 mW and 1.97 mW
of leakage.

The scan enable tree and the second layout
------------------------------------------

CI on a clean clone of ``5946959`` (the documents after the first release run of ``d7c2571``) passed every step up
to the floorplan check, which failed on one item: ``scan.enable_tree`` found a net of the scan enable tree with 36
loads, against at most 32 a net. The first release run does not run that check, so its verdicts stood, but the
layout broke the project's scan rule. A scratch copy of the placement step wrote its database after each step: the
scan step built the tree with 546 buffers and at most 24 loads a net, ``repair_design`` left it so, and the setup
repair at placement, new in this grade (``PLACE_SETUP_MARGIN``), added 11 buffers and left
``scan_en_0_497_branch`` driving 32 scan-enable pins and 4 of the tree's buffers. The functional constraints hold
``scan_en`` low, so the repair treats the tree as ordinary untimed nets.

Two fixes were built:

* Holding the tree's 547 nets as dont_touch through the repair (``d3a8d24``). Placement reached +94.7 ps and the
  check passed with at most 24 loads a net, but the repair's other choices changed, and with them the clock tree.
  The workspace sign-off gave SIGNOFF PASS at both grades (+58.5 ps at SS at 1.2 GHz, hold +11.7 ps), and the own
  checks failed on the memory clock leads: matrix bank 2 at 31.3 ps, accumulator banks 0 and 1 at 31.0 and 31.3 ps
  at SS. After the tree these three stages led by 33.0, 31.3 and 31.7 ps. The tap search weighs a stage by its
  larger error against one target of 21 ps at both corners, and a stage leads by 10 to 14 ps less at FF than at
  SS, so the search settles such stages at SS leads above 21 ps; the trim buffer, about 31 ps, would have taken
  them below the window at FF and was rejected. A target of 15 ps with a tolerance of 12 ps, the window's centre
  at both corners, was tried at the clock tree alone: the accumulator banks stayed at 30.3 and 30.7 ps, and the
  trim took matrix bank 2 to 1.4 ps and lane 1's write clock to 2.2 ps, so it was not kept.
* Splitting the overloaded net after the repair (``6d40149``, kept): a new buffer of the driver's kind takes the
  16 scan-enable pins of the far half of any tree net over 32 loads. The repair runs as before, so placement
  (+21.6 ps before repair, +94.8 ps after) and the clock tree, with every memory clock tap, equal the first
  release run's to the report; global routing onward differs by the one buffer.

The views, the record rows and the picture were renewed from this layout (``c4d1b97``), which is release 3.0.
The first release run's figures above are those of ``d7c2571``; the release run below is that of ``c4d1b97``.

Release run
-----------

``make THREADS=8 release`` on a fresh clone of ``c4d1b97`` with an empty build folder and the locked limits beside
the clone: rc 0 in 46.7 minutes, with CI running beside it for its first 8 minutes. The workspace's build of the
same flow gave a byte-equal final DEF. The flow's steps, from its log:

=========================================  ==========  =========
Step (flow)                                Setup, ps   Hold, ps
=========================================  ==========  =========
Placement, before setup repair             +21.6       not timed
Placement, after repair to 85 ps           +94.8       not timed
Clock trees, before repair                 +71.8       -39.3
Clock trees, after repair                  +69.6       +10.0
Global route, before repair                +52.8       -1.0
Global route, after repair                 +49.3       +10.0
ECO stage, after repair                    +53.8       +13.1
Final                                      +53.8       +13.1
=========================================  ==========  =========

Global routing ended 25 tracks above the adjusted capacity on 25 edges, with no edge short of tracks, and detailed
routing with no violation. The sign-off, ``signoff run signoff/bfe_fast.toml --release`` and ``signoff run
signoff/bfe.toml --release``, gave SIGNOFF PASS with 30 checks passed each (frozen, antenna, levels and faults not
applicable), the lock check and the record among them:

===========================  ===============================  ===============================
Figure                       1.2 GHz (``bfe_fast``)           1.0 GHz (``bfe``)
===========================  ===============================  ===============================
Setup func SS / TT / FF      +60.3 / +195.5 / +238.0 ps       +189.5 / +279.0 / +321.5 ps
Setup shift SS / TT / FF     +545.4 / +641.5 / +697.9 ps      +712.4 / +808.5 / +864.9 ps
Hold func SS / TT / FF       +29.6 / +19.8 / +12.1 ps         +29.6 / +19.8 / +12.1 ps
Hold shift SS / TT / FF      +29.6 / +19.8 / +12.1 ps         +29.6 / +19.8 / +12.1 ps
Images/s, pivot cycles       32.6, 105                        27.1, 105
Power at the workload        68.63 mW                         57.41 mW
IR drop VDD / VSS, 1x        1.59% / 1.71%                    1.33% / 1.43%
IR drop VDD / VSS, 1.25x     1.99% / 2.13% (``check-ir``)     not judged
Core clock port skew, SS     11.7 ps (at most 41.7)           11.7 ps (at most 50)
===========================  ===============================  ===============================

The port paths at SS (setup) and FF (hold) in ps, at 1.2 GHz from ``check-liberty``'s flat timing on the sign-off's
extraction (the worst port of each group, with clock reconvergence pessimism removed as the sign-off does), and
otherwise from the sign-off's own endpoint tables (``timing/func/*/sta.tsv``; the worst endpoint whose worst path
starts or ends at a port of the group, which is no lower than the group's worst path):

=====================================  ==================  ==================
Port group                             1.2 GHz             1.0 GHz
=====================================  ==================  ==================
Spectrum input, setup at SS            +97.3               +189.5 (tables)
``spec_ready``, setup at SS            +181.9 (tables)     +273.8 (tables)
``map_tready``, setup at SS            +115.6 (map group)  +199.4 (tables)
``map_tvalid``, ``map_tdata``, SS      +152.6 (tables)     +236.1 (tables)
Spectrum ports, hold at FF             +17.3               the same layout
Map ports, hold at FF                  +28.0               the same layout
=====================================  ==================  ==================

After the sign-off, the release target ran the own checks (scan shift through all 16 chains, four-state reset,
SLVT at 16.2% final and 25.9% synthesized, IR at 1.25 times the 1.2 GHz workload, memory clock leads 13.5 to 28.8
ps at SS and 3.8 to 20.2 ps at FF, each with its fault case), ``check-liberty`` (16 of 16 rows within 3 ps, the
largest difference of one port 0.8 ps) with its fault case, ``check-abstract`` and ``check-abstract-reference``
(equal to release 2.1's LEF below the title line) with their fault cases, ``check-spares`` (28 of 28: 115.9 um2,
1.08%, largest distance 19.6 um; utilization 52.5% at the start and 57.9% final without the spare cells), with its
two fault cases, the extraction's fault case and the IR report (``handoff/release_3.0/ir_drop.txt``); all passed.

The first layout's release runs (``d7c2571``, 36.5 and 48.2 minutes, the second on a new machine with the same
figures and view checksums) gave SIGNOFF PASS at both grades with setup +63.8 / +195.4 / +239.7 ps (func, SS / TT /
FF) at 1.2 GHz and +186.6 / +280.5 / +323.2 ps at 1.0 GHz, shift +548.4 ps at SS at 1.2 GHz, hold +28.8 / +19.2 /
+12.4 ps, 68.5 and 57.3 mW, drop 1.59% / 1.70% (1.99% / 2.13% at 1.25x), memory clock leads 12.9 to 29.3 ps at SS
and 3.4 to 20.4 ps at FF, and port slack +95.0 ps (spectrum input) and +116.3 ps (map) at SS.
