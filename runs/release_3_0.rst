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
