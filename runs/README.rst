Runs
====

Each run that decided something has a record here. Setup and hold are in func at SS (hold at FF where the clock
tree was built); "ideal" means before the clock tree. ``signoff.csv`` is written by the sign-off command's
``--record`` option and holds the figures that its ``record`` check compares later runs with.

.. list-table::
   :header-rows: 1
   :widths: 18 9 12 10 8 12 9 10 12

   * - Record
     - Commit
     - Stage reached
     - Setup WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
   * - ``synthesis.rst``, L = 2, 3, 4
     - ``12da6ed``
     - synthesis
     - +11 ps (estimate)
     - 0
     - not timed
     - n/a
     - n/a
     - 8,341 um2 of cells at L = 2
   * - ``placement.rst``
     - ``12da6ed``
     - placement
     - +13.1 ps
     - 0
     - -9.1 ps (ideal)
     - 0 (trial route)
     - n/a
     - die 219.9 x 146.6 um
   * - ``timing_margin.rst``
     - ``69246f7``
     - placement
     - +84.8 ps
     - 0
     - not timed
     - n/a
     - n/a
     - die 223.2 x 148.8 um
   * - ``first_pass.rst``
     - ``a380dc1`` without the bank gap
     - sign-off, FAIL
     - +43.4 ps
     - 0
     - +9.5 ps
     - 0
     - 0 (4 router markers)
     - die 33,203 um2
   * - ``signoff_pass.rst``
     - ``844a3dd``
     - sign-off, PASS
     - +46.2 ps
     - 0
     - +8.7 ps
     - 0
     - 0
     - die 33,203 um2
   * - ``closure.rst``
     - ``4f828ee``, clean checkout
     - sign-off, PASS, with ECO stage
     - +48.4 ps
     - 0
     - +12.6 ps
     - 0
     - 0
     - die 33,203 um2
   * - ``release.rst``
     - ``684d475``, clean checkout
     - release sign-off, PASS
     - +48.4 ps
     - 0
     - +12.6 ps
     - 0
     - 0
     - die 33,203 um2
   * - ``eco_clear_statistics.rst``, release 1.1
     - ``f58cc61``, workspace
     - ECO sign-off, PASS, with ``--record``
     - +48.4 ps
     - 0
     - +12.6 ps
     - 0
     - 0
     - die 33,203 um2, 51 cells added
   * - ``eco_clear_statistics.rst``, release 1.1
     - ``88fdda8``, clean checkout
     - ECO release sign-off, PASS
     - +48.4 ps
     - 0
     - +12.6 ps
     - 0
     - 0
     - die 33,203 um2, 51 cells added
   * - ``release_2_0.rst``, release 2.0
     - ``989d2ef``, clean checkout
     - release sign-off, PASS
     - +45.9 ps
     - 0
     - +11.7 ps
     - 0 (14 edges above the adjusted capacity)
     - 0
     - die 33,203 um2, 1,036 spare cells
   * - ``eco_spec_stall.rst``, release 2.1, workspace ``--record`` run
     - workspace with the files of ``ba318be``
     - ECO sign-off, PASS
     - +45.9 ps
     - 0
     - +11.7 ps
     - 0 (changed nets routed on M2 to M4)
     - 0
     - 22 spare cells reconnected, 51 nets rerouted, no cell changed
   * - ``eco_spec_stall.rst``, release 2.1
     - ``905f44a``, clean checkout
     - ECO release sign-off, PASS
     - +45.9 ps
     - 0
     - +11.7 ps
     - 0 (changed nets routed on M2 to M4)
     - 0
     - 22 spare cells reconnected, 51 nets rerouted, no cell changed
   * - ``release_3_0.rst``, measurement at 0.833 ns
     - files of ``8883e1c``
     - timing sign-off items, PASS
     - +2.0 ps placed, +30.9 ps signed off
     - 0
     - +11.8 ps
     - 19 tracks above the adjusted capacity
     - 0
     - starting utilization 52.5%
   * - ``release_3_0.rst``, placement repair, margin 10 and 40 ps
     - working files after ``13fdc76``
     - final layout (flow)
     - +94.8 ps placed; +21.1 / +53.7 ps final
     - 0
     - +9.6 / +9.8 ps (flow)
     - 0 after routing
     - 0
     - 3 memory clock pins outside the window
   * - ``release_3_0.rst``, workspace ``--record`` run of both grades
     - files of ``0f3c65e``
     - sign-off, PASS at 1.2 and 1.0 GHz
     - +63.8 ps at 0.833 ns
     - 0
     - +12.4 ps
     - 16 tracks above the adjusted capacity
     - 0
     - 12 of 12 memory clock pins in the window
   * - ``release_3_0.rst``, measurement's layout rebuilt for power
     - files of ``8883e1c``
     - final layout, power and drop items, PASS
     - +26.8 ps (flow)
     - 0
     - +9.3 ps (flow)
     - n/a
     - n/a
     - 69.3 mW, drop 1.59% / 1.72%
   * - ``release_3_0.rst``, release run of the first layout (twice)
     - ``d7c2571``
     - SIGNOFF PASS under ``--release`` at 1.2 and 1.0 GHz; CI then failed its scan enable rule
     - +63.8 ps at 0.833 ns, +186.6 ps at 1.0 ns
     - 0
     - +12.4 ps
     - 16 tracks above the adjusted capacity
     - 0
     - 10,805.6 um2 of cells, 58.8% with the macros
   * - ``release_3_0.rst``, scan enable tree held through the placement repair
     - ``d3a8d24``
     - sign-off PASS at both grades; own check of the memory clock leads failed
     - +58.5 ps at 0.833 ns
     - 0
     - +11.7 ps
     - not read
     - 0
     - 3 memory clock pins at 31.0 to 31.3 ps at SS
   * - ``release_3_0.rst``, release run of release 3.0
     - ``c4d1b97``
     - SIGNOFF PASS under ``--release`` at 1.2 and 1.0 GHz
     - +60.3 ps at 0.833 ns, +189.5 ps at 1.0 ns
     - 0
     - +12.1 ps
     - 25 tracks above the adjusted capacity
     - 0
     - 10,803.8 um2 of cells, 58.8% with the macros
   * - ``release_4_0.rst``, first layout with memory and inferred gates
     - working tree: ``b030872`` and ``2962665`` without the three RTL register gates
     - sign-off at 1.2 GHz: power 50.65 mW over the goal; memory clock leads out of the window
     - +51.2 ps at 0.833 ns
     - 0
     - +11.2 ps
     - not read
     - 0
     - 10,774 um2 of cells; 7 of 12 memory clock pins outside 0 to 30 ps
   * - ``release_4_0.rst``, final layout, workspace runs and ``--record`` of both grades
     - ``b3f5261`` to ``9930620``
     - SIGNOFF PASS at 1.2 and 1.0 GHz, 46.74 and 39.20 mW
     - +52.0 ps at 0.833 ns, +187.8 ps at 1.0 ns
     - 0
     - +11.4 ps
     - not read
     - 0
     - 10,931.5 um2 of cells, 58.7% with the macros and spares
   * - ``release_4_0.rst``, release run of release 4.0
     - ``9930620``
     - SIGNOFF PASS under ``--release`` at 1.2 and 1.0 GHz
     - +52.0 ps at 0.833 ns, +187.8 ps at 1.0 ns
     - 0
     - +11.4 ps
     - not read
     - 0
     - 10,931.5 um2 of cells, 58.7% with the macros and spares
   * - ``derivative_l4.rst``, first synthesis of the four-lane derivative
     - ``211eb17``
     - synthesis at 1.0 GHz
     - -13.8 ps (estimate)
     - -30.6 ps
     - not timed
     - n/a
     - n/a
     - 17,621.8 um2 of cells and macros; 77,382 cells
   * - ``derivative_l4.rst``, first full pass of the derivative, ``--record``
     - ``e438810``
     - SIGNOFF PASS at 1.0 GHz (whole run, not ``--release``), 51.39 mW
     - +77.2 ps (+107.3 ps at placement)
     - 0
     - +12.1 ps
     - not read
     - 0
     - 12,370.0 um2 of cells, die 230.850 x 153.900 um
   * - ``derivative_l4.rst``, two-lane layout built again with the shared changes, ``--release`` of both grades
     - ``e438810``
     - SIGNOFF PASS under ``--release`` at 1.2 and 1.0 GHz, 30 items each, record passing, 46.742 and 39.195 mW
     - +52.0 ps at 0.833 ns, +187.8 ps at 1.0 ns
     - 0
     - +11.4 ps
     - not read
     - 0
     - DEF equal to release 4.0's but for two renamed lane memories and their gates
   * - ``model_accuracy.rst``, model study of the eigensolver's and the map's accuracy
     - ``4699105``
     - model only (no layout)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
