Whole sign-off after the first pass
===================================

The first whole sign-off (``runs/first_pass.rst``) ended in SIGNOFF FAIL with five classes: routing, lvs, slack
in shift mode, structure and record. Three changes followed, and ``make gds`` then rebuilt the block from
synthesis, because the shift constraints had changed, before ``signoff run signoff/bfe.toml --record`` ran on
commit ``844a3dd``. It gave SIGNOFF PASS in both modes at the three corners.

Causes and fixes
----------------

* **Routing and LVS.** The lowest pin (``rd_out[0]``) of matrix banks 0 and 1 stood 48 nm above the M4
  obstruction of banks 2 and 3, which abut them below, and M4 needs 72 nm beside wide metal. The router left four
  markers there, and one wire shorted to VSS. The floorplan now leaves 0.192 um between stacked banks.
* **Slack in shift mode.** In test mode the reset synchronizers are bypassed, so ``core_rst_n`` reached
  ``spec_ready`` and ``map_tvalid`` through two gates and missed the output budgets of the 10 ns shift clock by
  4.45 ns. The chains shift out of reset, so the shift constraints now hold both reset pins at 1, with that reason.
* **Structure.** ``apb_paddr[1:0]`` and ``apb_penable`` are unread by design (word registers, and a slave that
  answers no earlier than four cycles after ``apb_psel``). They are listed under ``[[allow]]`` with that reason.
* **Record.** The run wrote ``runs/signoff.csv``.

Report lines
------------

::

   PASS  structure    7 of 7 items passed, 74 s
   PASS  slack        36 of 36 items passed, 436 s
   PASS  lvs          7 of 7 items passed, 472 s
   PASS  routing      6 of 6 items passed, 1010 s
   PASS  drc          3 of 3 items passed, 1123 s
   PASS  ir           2 of 2 items passed, 1367 s
   PASS  rtl          7 of 7 items passed, 1463 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - This run
   * - Setup, func, SS / TT / FF (ps)
     - +43.4 / +200.9 / +265.9
     - +46.2 / +212.0 / +281.6
   * - Setup, shift, SS (ps)
     - -4,453
     - +741.2
   * - Hold, func and shift, SS / FF (ps)
     - +26.2 / +9.5
     - +25.4 / +8.7
   * - Router markers, shorts
     - 4, 1
     - 0, 0
   * - DRC violations
     - 0
     - 0
   * - Static IR drop, worst rail
     - 1.41%
     - 1.41%
   * - Power of the workload
     - 55.9 mW
     - 55.8 mW (30.2 mW of it in the macros)
   * - Clock skew, latency, slew at TT
     - 39.5 ps, 212 ps, 35.1 ps
     - 28.4 ps, 224 ps, 36.0 ps
   * - Die
     - 223.182 x 148.770 um
     - 223.182 x 148.770 um (33,203 um2)
   * - Utilization (cells, taps and macros)
     - 58.1%
     - 58.1%
   * - Cells synthesized / placed
     - 71,028 / 75,653
     - 71,028 / 75,450

What was not checked
--------------------

ASAP7 has no antenna rules and no LVS deck, so ``antenna`` is not applicable and ``lvs`` traced the GDS's metal
and vias to the cells' pins without extracting devices. The DRC deck ran on 69 of the die's 345 windows, which the sign-off
command draws, and 63,925 markers in 12 rules that stock blocks also break were not judged. The memories are black boxes with no
layout, taken as their LEF pins, and their timing is a single typical view, so their paths rest on that view.
Hold at the fast corner has 8.7 ps of slack, which leaves little for a top level that times the block's views.
