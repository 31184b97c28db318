Closure
=======

This record covers the closure of the block after the first passing sign-off on ``844a3dd``: the ECO stage on the
routed database, the repair of both sign-off modes, hold at FF, the memory clock leads and the clean-checkout run of
``make signoff``.

Repair in the sign-off modes
----------------------------

The flow used to time one functional view with ``scan_en`` and ``test_mode`` freed, so repair saw the shift paths
at 1 GHz and the raw reset bypass, which the shift constraints now hold inactive and no sign-off mode times. After
the clock tree that view read setup at -368.7 ps, nearly all of it on the bypass, and repair spent area on it. The
flow now loads ``constraints/func.sdc`` and ``constraints/shift.sdc`` as two modes, each at the slow and the fast
corner (four scenes). Setup is repaired in all four, which is the functional repair since shift setup has over
700 ps to spare, and hold in all four, each mode under its own case analysis. The same point after the tree now
reads +61.4 ps.

The first run of the split view failed the sign-off's electrical check: 34 pins of the ``scan_en`` buffer tree had a
slew of 409 ps against the 320 ps limit at SS. Both modes hold ``scan_en`` constant, so repair passed the tree by,
while the sign-off checks limits on constant nets too. Slew and load are now repaired with both test pins free, and
the constraints are read again afterwards.

.. list-table:: Effect of the split view (sign-off runs on the same placement)
   :header-rows: 1

   * - Figure
     - One freed view (``844a3dd``)
     - Both modes (this record)
   * - Cell area
     - 10,588 um2
     - 10,169 um2
   * - Buffers and inverters on the reset nets
     - 12 on 20 nets
     - 6 on 14 nets
   * - Hold at FF, worst
     - +8.7 ps
     - +12.6 ps

The reset nets are the buffer trees behind ``core_rst_n`` and ``apb_rst_n`` and behind each synchronizer's test
bypass, up to the first gate that is not a buffer or inverter (``count_reset_buffers`` in ``flow/report.tcl``).
Hold buffers that the bypass paths drew sit on nets that carry data as well, so the drop in cell area, not the
count on the reset nets, shows most of what the freed view cost.

Hold at FF
----------

The passing run on ``844a3dd`` had +8.7 ps of hold at FF in both modes, although repair aims at 10 ps. Its ten
worst endpoints at FF were the same in both modes:

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Slack
     - Start
     - End
   * - 8.7 ps
     - ``apb_pwdata[11]``
     - ``u_apb_bridge.write_data[11]``
   * - 9.6 ps
     - ``apb_pwdata[25]``
     - ``u_apb_bridge.write_data[25]``
   * - 9.6 ps
     - ``apb_pwdata[0]``
     - ``u_apb_bridge.write_data[0]``
   * - 9.8 ps
     - ``apb_paddr[11]``
     - ``u_apb_bridge.address[9]``
   * - 10.0 ps
     - ``apb_pwrite``
     - ``u_apb_bridge.write``
   * - 10.0 ps
     - ``u_eigensolver.u_rotate.z[19]``
     - ``u_eigensolver.u_rotate.z[18]``
   * - 10.3 ps
     - ``u_imager.g_lane[1].u_lane.common_high[4]``
     - ``u_imager.g_lane[1].u_lane.diff_high[7]``
   * - 10.5 ps
     - ``u_imager.g_lane[0].u_lane.diff_low[2]``
     - ``u_imager.g_lane[0].u_lane.sum_low[1]``
   * - 10.7 ps
     - ``u_imager.u_scaling.state[0]``
     - ``u_imager.u_scaling.state[3]``
   * - 10.9 ps
     - ``u_imager.u_steering.theta_bank_b[15][1]``
     - ``u_imager.u_steering.theta_bank_a[13][3]``

Five are APB input ports, whose minimum input delay is 0 and whose path is one input buffer and two gates, and
five are short paths between registers. None ends on a memory input or a scan input. Repair had met its 10 ps
margin on estimated wires at global route (10.0 ps), and the extracted wires took 0.9 ps of it in the flow and
1.3 ps in the sign-off. The ECO stage now repairs hold at 13 ps on the extracted wires, which leaves room for that
difference.

ECO stage
---------

``flow/eco.tcl`` runs on ``5_route.odb`` ahead of fill. ``flow/extract.tcl`` extracts the routed layout in a session
of its own, because extraction drops the router's metal patches from the design in memory. The stage reads the
parasitics, repairs slew and load, setup at a 10 ps margin and hold at a 13 ps margin (ends that already meet the
margin get no padding), legalizes the new and resized cells with every other cell locked, takes the wires off each
net whose pins changed or moved, and routes those nets again. The layout is then extracted once more and
``flow/eco_report.tcl`` writes ``reports/5_eco.rpt``. A repair that changes nothing copies the routed database
unchanged and says so in the log.

.. list-table:: ``reports/5_eco.rpt`` of the clean-checkout run (ps; scenes slow and fast are func, shift_* are shift)
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup WNS, func SS / FF
     - +40.5 / +267.4
     - +40.5 / +267.4
   * - Setup WNS, shift SS / FF
     - +750.0 / +876.7
     - +749.9 / +876.6
   * - Hold WNS, func SS / FF
     - +25.6 / +9.6
     - +32.0 / +13.1
   * - Hold WNS, shift SS / FF
     - +25.6 / +9.6
     - +32.0 / +12.9
   * - TNS, every scene
     - 0
     - 0
   * - Endpoints under the 13 ps hold margin
     - 105
     - 1
   * - Slew, capacitance and fanout violations
     - 0
     - 0

The repair added 26 buffers and resized 26 cells, moved and removed none, and 104 nets were routed again with no
violation left. One shift endpoint stays at 12.9 ps, 0.1 ps under the margin, where the repair ended. The buffers and inverters on the reset nets number 6 on 14
nets after the stage, against 12 on 20 with the freed view. The stage, with its two extractions, takes about 2 minutes on 8 threads.

The path that changes nothing was run once by hand: ``flow/eco.tcl`` on a copy of the repaired database and its
extraction, with a hold margin of 12 ps, which every end already met. It printed ``ECO: 0 cells added, 0 resized,
0 moved, 0 removed, 0 nets to route again`` and ``ECO: nothing to change, the layout stays as routed``, and the
database it wrote was byte for byte the one it read.

Memory clock leads
------------------

The flow hangs the twelve memory clock pins on the register tree about 15 ps ahead of the registers' mean, in a
planned window of 0 to 30 ps. The table gives each pin on the final layout's extracted wires
(``reports/5_eco_memory_clocks.rpt``).

.. list-table::
   :header-rows: 1

   * - Memory clock pin
     - Lead at SS
     - Lead at FF
   * - Matrix banks 0 to 3 (``clk``)
     - 19.4, 18.7, 30.6, 13.6 ps
     - 16.0, 15.2, 17.7, 1.8 ps
   * - Accumulator banks 0 to 3 (``clk``)
     - 25.0, 25.2, 16.9, 17.4 ps
     - 9.8, 10.0, 13.3, 13.8 ps
   * - Lane memory 0, ``rclk`` and ``wclk``
     - 18.1, -3.3 ps
     - 6.0, -3.6 ps
   * - Lane memory 1, ``rclk`` and ``wclk``
     - 33.8, 11.9 ps
     - 21.4, 11.4 ps

The registers' mean arrival is 224.4 ps at SS and 125.7 ps at FF; a positive lead means that the memory is
clocked before the registers.

Accumulator bank 0 and lane memory 1's write clock, which were 25 ps late and 59.5 ps early in the first full
pass, are inside the window: at the clock tree stage they stand 27.5 and 11.0 ps ahead of the registers, and on the
final layout as the table shows. The tap search itself is unchanged since that pass. The placement changed after
it (the gap between stacked banks and the new repair), and with it the tree nets within reach of each stage. Three
pins stay within 4 ps of the window's edges, where the search moves between two taps on either side of the target
from round to round and keeps the nearest one it saw. Every path into a memory has over 400 ps of setup slack, and
hold into the memories is met at every corner, so no further stage was added. A search that can settle between
two taps, for example with a delay cell on the nearer one, is left open.

The rtl check
-------------

In the first full pass the sign-off's rtl check failed on 128 accumulator registers in one run and passed in the
next, on the same RTL and synthesis. The cause is the naming of ``partial``, the accumulator's product registers
(``logic signed [26:0] partial [2][8]``), the design's only register array with two unpacked dimensions. Synthesis
names its bits by element (``partial[0][7][26]``), and the check's RTL reader names them by bit across each row
(``partial[0][26]``), so the 432 registers have no partner by name. The check then pairs them by sampled values,
and that pairing depends on its random draw. With the fixed configuration of the first pass and the unchanged
final DEF, ``--only rtl`` passed with the default seed and seed 2 and failed with seeds 1 and 3, each time on the
128 ``term`` registers that the ``partial`` registers feed:

::

    FAIL  rtl  5 of 6 items passed
      fail registers: 128 of 11379 registers' next states differ from the RTL: u_front_end.u_accumulator.term[0][0], ...
      note: 432 registers of the RTL have no partner: u_front_end.u_accumulator.partial[0][214], ...
      note: 432 registers of the final netlist have no partner: u_front_end.u_accumulator.partial[0][0][0], ...

The netlist is not wrong: synthesis keeps all 432 ``partial`` and all 128 ``term`` flops one for one and in
polarity, the ``term`` logic reads only ``partial``, a separate proof of that logic against the RTL expression found
no difference (and failed at once on a copy with one wrong constant), and the equivalence check proves the whole
netlist equal. The registers are now listed under ``[[retimed]]`` in ``signoff/bfe.toml`` with that reason. With it
the check passes with seed 1, where it pairs the registers, and with seed 3, where it judges ``term`` by 64 random
runs of 20,000 cycles with no difference. Renaming the registers in synthesis was tried and rejected: naming arrays
by bit renames 1,618 other registers, and renaming the 432 instances after synthesis made the project's own
equivalence step inconclusive. The lasting fix is a packed ``partial`` array in the RTL, which both readers name
alike; it waits for the next RTL change, since the RTL is frozen.

Flow reports on estimates
-------------------------

The finish stage used to time the layout on global-route estimates when the extractor refused the layout, and it
printed them as the layout's timing. Extraction now runs in ``flow/extract.tcl`` in the ECO stage and in the finish
stage, and a refusal stops the stage with an error.

Clean-checkout run
------------------

``make signoff SIGNOFF_ARGS=--record PNR_THREADS=8`` ran on a fresh clone of commit ``4f828ee`` with an empty
build folder. It synthesized the RTL, ran the flow to GDS with the ECO stage, wrote the hand-off views, ran the
whole sign-off and then ``make check-own``. It took 23 minutes. ``runs/signoff.csv`` is the file that this run
recorded, since the cell area had moved by 4% from the previous record.

::

    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  size         2 of 2 items passed, 36 s
    PASS  bench        16 of 16 items passed, 62 s
    PASS  equiv        6 of 6 items passed, 142 s
    PASS  crossings    7 of 7 items passed, 168 s
    PASS  electrical   13 of 13 items passed, 332 s
    PASS  slack        36 of 36 items passed, 335 s
    PASS  lvs          7 of 7 items passed, 349 s
    PASS  rtl          7 of 7 items passed, 819 s
    PASS  routing      6 of 6 items passed, 835 s
    PASS  gatesim      24 of 24 items passed, 851 s
    PASS  drc          3 of 3 items passed, 884 s
    PASS  mutants      2 of 2 items passed, 1006 s
    PASS  ir           2 of 2 items passed, 1111 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bfe: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    SCAN PASS: 16 chains
    slvt: build/flow/6_final.v: pass, 11.7% SLVT
    ir: VDD       1.313    1.642  pass
    ir: VSS       1.412    1.765  pass
    own checks passed

.. list-table:: Figures of the run
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup slack, func
     - +48.4 ps
     - +195.2 ps
     - +270.2 ps
   * - Setup slack, shift
     - +759.7 ps
     - +837.9 ps
     - +881.3 ps
   * - Hold slack, func and shift
     - +33.7 ps
     - +19.4 ps
     - +12.6 ps
   * - Mean clock arrival, core_clk / apb_clk
     - 223.8 / 58.1 ps
     - 160.6 / 42.2 ps
     - 125.7 / 33.4 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Static IR drop at the workload's 55.6 mW, VDD / VSS
     - 1.31% / 1.41% (limit 2.4%)
   * - The same at 1.25 times the power (``check-ir``)
     - 1.64% / 1.77% (limit 3%)
   * - Cells at synthesis / placed and routed (without fill)
     - 71,028 / 75,022
   * - SLVT share, final / synthesized netlist (``check-slvt``)
     - 11.7% / 19.9% (limit 32%)
   * - Cell area and utilization at the end
     - 10,169 um2 of cells, 56.8%
   * - Die
     - 223.182 x 148.770 um, 33,203 um2 (goal at most 33,210 um2)
   * - Clock skew, port registers' spread, clock slew
     - 28.4 ps, 9.7 ps, 34.8 ps
   * - DRC
     - 0 (64,281 markers in 12 rules that stock blocks break too are not judged)
   * - LVS
     - pass, metal and vias traced to the cells' pins (the kit has no LVS deck)
   * - Router violations
     - 0

What was not checked: antenna rules (the kit has none), device-level LVS, the memories' timing beyond their single
typical view, power and drop beyond the memories' 3 mW allowance, DRC outside the windows the command draws and in
the 12 rules it does not judge, and flat timing at an SoC top.
