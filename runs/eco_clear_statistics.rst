ECO: clearable DROPS and MAX_PIVOT (release 1.1)
================================================

Release 1.1 adds one function to release 1.0: a write to DROPS clears both of its fields, and a write to MAX_PIVOT
clears it. The change is made as an ECO on release 1.0's final database, which ``make`` rebuilds from the frozen
sources; ``eco/clear_statistics/README.rst`` lists the patches and the targets.

Plan
----

The plan was made from the RTL change and from release 1.0's final netlist before the layout script was written.
Every register of the block is a scan flop with only a QN output, and the counters have no clock gate, so a clear
that wins over every count is one AND gate in front of each counter bit's D pin, with the active-low strobe on its
second input. No register is added, so neither the clock tree nor the scan chains change.

=====================================  =====  ==========================================================
Part                                   Cells  Reason
=====================================  =====  ==========================================================
Decode of the access                   8      Request, write and the ten address bits of the core side's
                                              access registers: AND3, AND4, NOR3 and AND3 for the shared
                                              part, two inverters and two NAND3 for the two words
Strobe buffers                         3      One for each counter, at the middle of its flops: DROPS.WORDS
                                              in the spectrum input, DROPS.SNAPSHOTS in the accumulator,
                                              MAX_PIVOT in the eigensolver's sequencer
Counter bit gates                      40     16 + 16 + 8 AND2 gates
Total                                  51
=====================================  =====  ==========================================================

Nets to route: 51 new (one driven by each new cell) and 52 whose pins change (the 12 QN nets of the access
registers, which gain a load, and the 40 former D nets of the counter bits, which now end on the AND gates), 103
in all. The free sites are the fill of the rows: the three counters and the access registers lie in the south
half of the die, with the spectrum input's and the accumulator's counter bits within 15 um of the access registers
and MAX_PIVOT's about 50 um to the north. The goals of the ECO's sign-off configuration allow 5 cells and 10 nets
more than the plan: repair buffers on the strobe nets, and neighbours that the detailed router may move to make
way.

Run
---

.. image:: ../doc/layout_release_1.1.png


``make eco-layout`` took 1.5 minutes on 8 threads. Every counter and access flop was found by name (16 + 16 + 8
counter bits, request, write and ten address bits). Legalization moved the new cells by at most 0.8 um from their
aims, and the detailed router left 2 violations after its first pass and none after the second. Repair on the
extracted wires, with only the change's 103 nets free, found nothing to do. Of the release's 407,170 fill cells
406,991 were put back under their old names, 179 gave way to the new cells, and 39 new ones fill the gaps beside
them.

==========================  =========  ========  ================================================================
Figure (frozen check)       Plan       Measured  Note
==========================  =========  ========  ================================================================
cells_added                 51         51        goal at most 56
cells_removed               0          0         fill is not compared
cells_resized               0          0
cells_moved                 0          0
nets_rerouted               103        104       the extra net (``net1063``, a repair buffer's net of release 1.0)
                                                 was moved by the detailed router to make way; goal at most 113
==========================  =========  ========  ================================================================

The frozen check found no change of ports, pins, pin order, outline, placement or clock tree. The sign-off's
``equiv`` check proved the final netlist equal to the synthesized patched RTL, and ``rtl`` compared it with the
patched RTL itself.

Timing on extracted wires, from the release run of the sign-off below. Release 1.0's figures are those of its
release run.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Slack
     - Release 1.0
     - Release 1.1
     - Change
   * - Setup, func, SS / TT / FF
     - +48.4 / +195.2 / +270.2 ps
     - +48.4 / +195.2 / +270.2 ps
     - none
   * - Setup, shift, SS / TT / FF
     - +759.7 / +837.9 / +881.3 ps
     - +759.5 / +837.8 / +881.2 ps
     - -0.2 ps at most
   * - Hold, func, SS / TT / FF
     - +33.7 / +19.4 / +12.6 ps
     - +33.7 / +19.4 / +12.6 ps
     - none
   * - Hold, shift, SS / TT / FF
     - +33.7 / +19.4 / +12.6 ps
     - +33.7 / +19.4 / +12.6 ps
     - none

The new paths keep far more than that (``reports/7_eco_strobes.rpt``, the flow's own timing on the same wires):

====================================  ==========  ==========  ==========  ==========
Through                               Setup SS    Setup FF    Hold SS     Hold FF
====================================  ==========  ==========  ==========  ==========
DROPS.WORDS strobe                    +525.8 ps   +758.5 ps   +189.6 ps   +86.4 ps
DROPS.WORDS data, new AND gates       +126.9 ps   +527.1 ps   +118.9 ps   +52.3 ps
DROPS.SNAPSHOTS strobe                +512.5 ps   +751.8 ps   +185.7 ps   +83.1 ps
DROPS.SNAPSHOTS data                  +158.1 ps   +556.6 ps   +106.7 ps   +45.7 ps
MAX_PIVOT strobe                      +487.0 ps   +745.0 ps   +208.2 ps   +92.5 ps
MAX_PIVOT data                        +177.0 ps   +564.0 ps   +149.3 ps   +66.3 ps
====================================  ==========  ==========  ==========  ==========

Power and drop at the workload (test ``workload``, SS): 55.58 mW, against 55.6 mW for release 1.0.

=========  ==========  ==========  ===============  ===============
Rail       1x, 1.0     1x, 1.1     1.25x, 1.0       1.25x, 1.1
=========  ==========  ==========  ===============  ===============
VDD        1.31%       1.31%       1.64%            1.64%
VSS        1.41%       1.41%       1.77%            1.77%
=========  ==========  ==========  ===============  ===============

The limits are 2.4% at 1x and 3% at 1.25x per rail. ``make eco-check-own`` on release 1.1's layout passed: scan
shift through all 16 chains of the final netlist, four-state reset on the patched RTL and its synthesis, SLVT
11.7% of the final netlist and 18.9% of the synthesized one, and the drop at 1.25 times the power, each with its
fault demonstration. The patched synthesis has 70,787 cells against release 1.0's 71,028; it only stands as the
reference of the equivalence check, and the layout keeps release 1.0's cells.

The timing models of release 1.1 differ from release 1.0's by 4.56 um2 of area and by at most 0.56 ps in any
table value, and the abstract is equal below its first line (``make eco-check-views``). The constraints written
for the views name another reference register for the port budgets. The constraints take the register whose
clock arrival lies nearest the mean, many registers lie within a fraction of a picosecond of it, and the new wires'
parasitics moved the choice; the models show what that does to the port timing (0.56 ps at most).

Release run
-----------

``make eco-release`` on a fresh clone of ``88fdda8`` with an empty build folder built release 1.0 from its RTL,
synthesized the patched RTL, ran the ECO and the views of release 1.1, and ran the sign-off with ``--release`` (34
minutes on 8 threads). The ECO scripts printed the same lines as in the workspace, and the DEF, netlist and SPEF of
release 1.1 came out byte for byte equal to the workspace's. Lines from the report:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 325 s
   PASS  equiv        6 of 6 items passed, 339 s
   PASS  frozen       6 of 6 items passed, 429 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS bfe-clear-statistics: 30 passed; not applicable: lock, antenna, levels, faults

   figures: cells_added 51, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 104

After it, in the same run:

.. code-block:: text

   == eco-check-own
   own checks passed
   == eco-check-views
   LIBERTY PASS: all 16 rows within 3 ps
   liberty fault: the check failed on the scaled map_tvalid arcs and on the removed spec_valid setup arc, as it must
   Abstract: PASS, 219 items compared (1 name, 1 size, 203 pins, 8 bands, 6 closed layers), 0 mismatches
   Abstract fault: PASS, the check failed on exactly the damaged items (M7 band 4,pin map_last,pin map_tlast,pin spec_valid)
   Abstract: release 1.1's LEF equals release 1.0's below the title line
   == eco-tests
   eco-tests: all passed
   eco-release: sign-off, own checks, view checks and directed tests passed

The timing models of release 1.1 agree with flat timing of its layout within 1.8 ps per port, as release 1.0's do.
The lock check has nothing to compare in a clone; in the workspace it passed. The sign-off figures of the tables
above are those of this run, and they equal those of the ``--record`` run in the workspace on ``f58cc61``, which
wrote the ECO's rows of ``runs/signoff.csv``.

Release 1.0 on the same commit
------------------------------

On the same clone, after ``make eco-release``, ``make release`` (18 minutes) and then ``make signoff`` (17
minutes) rebuilt nothing of release 1.0's layout, whose stages were current, and signed it off again:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS bfe: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   release: sign-off, own checks, view checks and IR report passed
   own checks passed

Its figures are those of its release record: setup func +48.4 / +195.2 / +270.2 ps, shift +759.7 / +837.9 /
+881.3 ps, hold +33.7 / +19.4 / +12.6 ps, 55.58 mW, 71,028 cells synthesized and 75,022 placed. Its netlist, SPEF
and abstract have the checksums of release 1.0's notes, and its GDS the digest without dates given there.

CI on its own commit, before the patches left the mainline
----------------------------------------------------------

Before release 2.0 took the patches, the ECO scripts and their configuration off the mainline, ``.ci/run`` ran
once more on a fresh clone of ``88fdda8`` with an empty home folder and the installed tools. It ended with ``CI:
every step passed`` after 11.6 minutes, with release 1.0's and release 1.1's sign-off checks on the RTL, the
directed tests of the change, the flow through placement, the equivalence check and the early sign-off.

Not checked
-----------

* A write abandoned by an APB reset (the interface leaves its outcome free) is not run.
* At the ports the edge at which a write reaches the register file cannot be seen, so the exact meetings are judged
  in the unit testbenches alone (doc/testbench.rst, Tests of release 1.1).
* Everything that release 1.0's notes list as not checked holds for release 1.1 as well: DRC on the drawn windows
  with the stock markers unjudged, LVS as a metal trace, no antenna rules, typical-only memory views.
* The three memory clock pins outside the 0 to 30 ps lead window are release 1.0's; the ECO leaves the clock tree
  as it is.
