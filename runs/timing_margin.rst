Timing margin in the RTL
========================

The first placement of the complete RTL met setup by 13.1 ps (``runs/placement.rst``), but a later synthesis of
the same RTL with the accumulator's rounding placed at -24.7 ps, TNS -170.7 ps, in func at SS. The clock trees,
scan (about 18 ps a path on ASAP7) and routing were still to come, so the RTL was pipelined before the first full
pass, while that was cheap.

Failing paths
-------------

All misses were register-to-register arithmetic. Placed, with ideal clocks and scan flops swapped in:

.. list-table::
   :header-rows: 1

   * - Unit
     - Path
     - Cause
   * - ``u_imager.g_lane[*]``
     - coefficient product into the partial-product register
     - an 18 x 18 complex product and its sum in one stage
   * - ``u_eigensolver.u_rotate``, ``u_vector``
     - one pair of CORDIC micro-rotations
     - the pair's direction and select registers fan out to every bit of the adders
   * - ``u_imager.u_steering``
     - cosine table to ``cos_turn``
     - the multiply by the remaining angle in one stage
   * - ``u_imager.u_scaling``
     - ``engine_x`` and ``engine_z``
     - the step counter drove the shift amount and the constant table in the same cycle
   * - ``u_front_end.u_accumulator``
     - term into the bank write data
     - one operand register drove 11 fF

Changes
-------

No result bit changed, and the unit tests and all twelve bench runs stayed bit-exact with the model. The lanes
register their six products and join them in a new stage, and square one cycle early, which adds two cycles of
latency to a pixel but keeps 128 cycles a pixel-bin. Steering splits the cosine multiply at bit 9. Scaling and
``map_out`` register their shift constants a cycle ahead. The CORDIC units keep copies of their direction and
select registers, one for each group of bits. The rotation lane and the accumulator duplicate their
high-fanout operand registers. A pivot still takes 105 cycles.

Synthesis aimed at the whole period and ignored the 5% derate of placement, so it traded the new margin back for
area. It now aims at 93% of the period with that derate (``tools/``).

Results
-------

.. list-table:: Placed setup in func at SS, ideal clocks
   :header-rows: 1

   * - Synthesis
     - RTL
     - Cells
     - SLVT
     - WNS / TNS (ps)
   * - full period
     - before
     - 67,190
     - 17.2%
     - -24.7 / -170.7
   * - full period
     - after
     - 69,255
     - 12.0%
     - +12.1 / 0
   * - 93%, 5% derate
     - after
     - 71,038
     - 19.9%
     - +84.8 / 0

The +84.8 ps is the placement that ``make ci`` runs at commit ``69246f7``. Slack at placement moved by 30 to 60 ps
between runs of intermediate RTL states, through the cell resizing of timing-driven placement, so it is one run's
figure and not a floor. Clock trees, routing and hold repair were not part of these runs; the first full pass
(``runs/first_pass.rst``) met func setup at SS by 43 ps after extraction.
