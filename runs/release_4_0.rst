Release 4.0: the low-power respin
=================================

Release 4.0 lowers the block's power at the 1.2 GHz sustained workload from release 3.0's 68.63 mW to at most
50 mW (42 mW at 1.0 GHz), with release 3.0's function and in release 3.0's slot. Eight memory clocks are gated
by access, registers that share a load enable are clock-gated by synthesis, and three groups of idle registers
get gates in the RTL. This record follows the work in order: the limits, the measurement of release 3.0, each
measure with its power, the timing and test of the gates, the layout and the release run.

Limits in place
---------------

Both limits files were copied from the locked set before any design change (commit ``7584413``); ``signoff
lock`` passed and ``.ci/run`` on a clean clone of that commit passed with an empty HOME. The power goals are
50.0 mW at the 1.2 GHz workload with an allowance of 0.22 mW a macro, and 42.0 mW at 1.0 GHz with 0.18 mW a
macro, which is the same target scaled with the clock (H5 in ``doc/design_review.rst``).

Release 3.0 measured
--------------------

Every figure of this section comes from release 3.0's release run (``c4d1b97``, sign-off folder of
``bfe_fast``), split with ``scripts/power_breakdown.py`` and ``scripts/memory_access.py``. The window is the second
map of the sustained run, 16,257 core cycles. The groups match the sign-off's figures to 0.0001 mW.

===================================  =====  =====  =====
Group                                Cells  mW     Share
===================================  =====  =====  =====
Memories, with the 2.2 mW allowance     10  36.08  53%
Registers                            12016  17.35  25%
Clock tree buffers and gates           399  5.27   8%
Combinational                        66287  9.93   14%
Leakage, within the above                   1.98   3%
All                                         68.63
===================================  =====  =====  =====

By unit, the accumulator (21.3 mW, 14.5 of it its four banks), the matrix banks (14.5 mW), the two projection
lanes (6.4 and 6.1 mW, 3.6 each their coefficient memory), the clock tree (5.1 mW), steering (3.4 mW), the
rotation lane (3.2 mW), the sequencer (2.0 mW) and the register file (1.6 mW) draw 88% of the total.

Every ungated macro clock pin takes an edge every cycle. The chip enables are high in these shares of the window:
accumulator banks 49.8% each, working banks 34.8% and 36.0%, eigenvector banks 23.6% each, lane read enables
99.6%, lane write enables 0% (their clocks are already gated). Every chip enable comes from a flop through
buffers alone (``u_front_end.u_accumulator.bank_enable``, ``u_eigensolver.u_seq.bank_ce``).

A synthesis of release 3.0's RTL with every enable gated (one bit a gate at least) found 4,168 register bits with
a load enable, drawing 5.12 mW; 640 more sit behind the steering gates (0.70 mW) and 7,159 have no enable
(11.47 mW). The register file's 866 enabled bits got no gate even there, because their enables decode the
bridge's ``apb_clk`` address, which crosses under a delay bound.

The gates' clock advance was measured with ``scripts/clock_gate_arrivals.tcl`` (one corner a session, the
sign-off's Liberty and extraction) and ``scripts/clock_gate_advance.py``, as the mean of early and late arrival.
On release 3.0 the lane write gates (memory gates) lead the registers' mean by 103.7 and 106.4 ps at SS (57.2 and
59.9 ps at FF), with a stage of 67 to 68 ps to the macro pin (34 to 35 ps at FF); the steering gates (register
gates) lead by 92 to 93 ps (52 to 53 at FF). On the first clock tree with gates (the first layout below):

=============  ======  =========  ========  =========  ========
Kind           Count   Advance,   Stage,    Advance,   Stage,
                       SS (ps)    SS (ps)   FF (ps)    FF (ps)
=============  ======  =========  ========  =========  ========
Memory gate        10  91.3       71.3      44.9       35.9
Register gate     185  35.4       34.5      19.9       19.0
Buffer stage        2  75.1       40.6      40.1       21.2
=============  ======  =========  ========  =========  ========

A memory gate stage shrinks by 35.4 ps from SS to FF and a buffer stage by 19.4 ps, so a gated memory's lead
falls by more at FF than a buffered one's.

Measures and their power
------------------------

The measures went in two layouts. The first carried the memory gates and the register gates that synthesis
inferred; its power run named the idle registers that synthesis left ungated, which got gates in the RTL for the
second, final layout. Both figures are whole sign-off runs of ``signoff/bfe_fast.toml`` in the workspace, and
the tables come from ``scripts/gate_power.py`` against release 3.0's run.

==============================  =========  ======================  ======================
Group (mW)                      Release    First layout            Final layout
                                3.0        (memory and inferred    (and three RTL gates,
                                           gates)                  ``b030872``)
==============================  =========  ======================  ======================
Memories, with the allowance    36.08      20.46                   20.47
Registers                       17.35      14.31                   12.23
Clock tree buffers and gates    5.27       5.55                    4.22
Combinational                   9.93       10.33                   9.82
Leakage, within the above       1.98       2.22                    1.93
All                             68.63      50.65                   46.74
==============================  =========  ======================  ======================

**Memory gates.** Each accumulator and matrix bank wrapper gates its macro's clock with the chip enable flop, so
the macro's clock pin takes an edge in exactly the accessed cycles. The memories fell by 15.6 mW: each
accumulator bank from 3.61 to 1.99 mW (chip enable 49.8%), each working bank by 2.1 to 2.2 mW and each
eigenvector bank by 2.5 mW. The lane memories' read clocks stay ungated (H4): 3.6 mW each, as before.

**Inferred register gates.** Synthesis gates registers that share a load enable, 8 to 32 bits a gate (181 gates
for 4,103 bits on the final RTL; 72 bits in smaller sets and 264 with late enables keep their multiplexers).
The gates were chosen by the design's structure alone; no activity guided synthesis. On the first layout the
registers fell by 3.0 mW, but the clock gates and the tree behind them added 0.9 mW and the flops of that layout
were mostly LVT (8,861 against 2,781 in release 3.0), because the placement's gate advances were still on the
gates' clock pins while the tree was built (H8).

**RTL gates of idle registers.** The first layout's power report listed 3,218 flops clocked every cycle whose
output changed in under 2% of the window (3.92 mW). The largest groups were the register file's
configuration registers (752 bits of positions and wavenumbers, 0.97 mW, enables on the ``apb_clk`` address),
its eigenvalue capture (448 bits, 0.56 mW) and the sequencer's eigenvalue shift (448 bits, 0.54 mW); synthesis
had given none of them a gate (H12, H13). Each got a gate in the RTL, enabled by the access or the capture, or
the core reset. In the final layout the register file draws 0.08 mW (1.60 mW in release 3.0) and the sequencer
1.50 mW (2.03 mW).

By unit, release 3.0 against the final layout (mW):

========================  ===========  ======
Unit                      Release 3.0  Final
========================  ===========  ======
Accumulator               21.26        14.91
Matrix banks              14.50        5.36
Projection lane 0         6.37         6.39
Projection lane 1         6.10         6.10
Clock tree                4.94         3.40
Steering                  3.50         3.40
Rotation lane             3.22         2.93
Sequencer                 2.03         1.50
Register file             1.60         0.08
Spectrum input            1.37         0.31
Vectoring CORDIC          0.82         0.57
Rotation CORDIC           0.70         0.53
Scaling                   0.55         0.19
Harvest                   0.47         0.28
Map output                0.45         0.37
Other units               0.74         0.42
All                       68.63        46.74
========================  ===========  ======

The register gates by unit in the final layout, with the share of cycles in which their clock runs in the window
and the saving against the same registers in release 3.0 (registers, gates and the buffers behind them, without
the main tree):

==================  =====  =====  ===========  =========
Unit                Gates  Bits   Clock runs   Saving mW
==================  =====  =====  ===========  =========
Spectrum input         64  1152   0.7%         1.06
Register file           4  1347   0.3%         1.52
Sequencer              25  1208   44.9%        0.47
Scaling                14  330    0.1%         0.37
Rotation lane          15  416    20.4%        0.27
Vectoring CORDIC       10  235    3.9%         0.24
Harvest                 5  156    0.3%         0.18
Rotation CORDIC         6  152    14.8%        0.16
Steering                8  766    46.9%        0.15
Other units            35  743    --           0.51
All                   186  6505   18.5%        4.93
==================  =====  =====  ===========  =========

Twenty-six gates cost power rather than save it, 0.27 mW in all: sixteen are the sequencer's port queue gates,
open in 96 to 100% of the window while the eigensolver solves, and the rest are map output and rotation lane
gates. They were kept, because the
gates were chosen by the design's structure and not by this workload; in the product the eigensolver idles for
most of a bin, where these gates are shut.

Timing with the gates
---------------------

Synthesis keeps an 86 ps margin on every gate enable check, and placement puts each gate's clock pin ahead of the
ideal edge by the largest advance measured on the first tree with gates, 78 ps for a register gate and 110 ps for a
memory gate (H2). The advances stay in placement's own session; the first layout kept them through the tree,
whose builder then timed 9,572 register clock pins as ideal (H8). Every memory gate's enable comes straight from a
flop. The gate enable checks by kind on the final layout, in the flow's reports at SS (``*_gate_enables.rpt``):

==============  =====  ==================  ==================  ==================
Kind            Gates  Placed, worst /     After the tree      Final
                       median (ps)
==============  =====  ==================  ==================  ==================
Register gate     181  +94.1 / +231.0      +66.3 / +212.9      +74.5 / +219.7
Memory gate        10  +428.0 / +479.6     +402.4 / +444.4     +401.6 / +456.8
Other RTL gate      5  +216.6 / +379.2     +160.0 / +198.4     +149.8 / +202.6
==============  =====  ==================  ==================  ==================

Synthesis left 264 bits on their multiplexers for a late or untimed enable, the same 264 as in a run on release
3.0's RTL without the margin, so the margin cost no gate; every inferred gate met its check at placement. The worst register gate enable lost 20 ps from placement to the final
layout, less than its 78 ps advance because the tree balances the gated registers through the gates. Placement
setup was +16.5 ps before and +90.0 ps after the repair to the 85 ps aim.

Memory clocks
-------------

Ten memory clocks are gated (the eight new ones and the two lane write clocks) and two lane read clocks are
buffered. On the first tree with ICGx3 gates the stage took 64 to 77 ps at SS, the taps in reach lie about one tree
stage (50 to 60 ps) apart, and two accumulator banks came out 40 ps late; after routing every lead also fell by
about 6 ps, because the routed tree clocks the registers up to 11 ps earlier than the tree's estimate and the
gates tapped high in it by only 5 ps (H9). The flow now sizes each stage from gates of 34 to 81 ps (ICGx8DC to
ICGx2) or buffers of 32 to 85 ps at SS, after the tree and again on the extracted wires before the post-route
repair, and aims at a pair of leads, 20 ps at SS and 10 ps at FF (H3). Final leads, from the flow's report on the
extracted wires that ``check-clock-leads`` reads:

==========================================  ==========  ==========  ============
Memory clock pin                            SS lead ps  FF lead ps  Stage
==========================================  ==========  ==========  ============
Working bank 0                              18.5        11.8        ICGx4
Working bank 1                              18.9        12.1        ICGx4
Eigenvector bank 0                          15.1        12.9        ICGx3
Eigenvector bank 1                          18.3        12.1        ICGx4
Accumulator bank 0                          16.2        7.9         ICGx3
Accumulator bank 1                          17.1        8.6         ICGx3
Accumulator bank 2                          20.9        8.7         ICGx5
Accumulator bank 3                          21.2        8.9         ICGx5
Lane 0 read clock                           18.6        10.4        BUFx4f
Lane 0 write clock                          20.4        11.1        ICGx5p33DC
Lane 1 read clock                           17.9        15.1        BUFx3
Lane 1 write clock                          16.4        14.0        ICGx3
==========================================  ==========  ==========  ============

Test
----

Synthesis ties every inferred gate's test pin low; scan insertion moves the 181 pins to the scan enable tree, so
the gates open whenever ``scan_en`` is high (H6). The RTL's gates keep ``test_mode`` on their test pins. The flow's
shift mode holds the test pins' loads high at the ends of their trees instead of the ports, so that the timer
passes the clock through the gates and shift hold repair sees the gated registers (H7). After the placement repair
115 nets of the scan enable tree were split (the split now repeats and follows inverters, H10).

On the final layout ``check-scan`` shifts all 16 chains through the netlist (ones, zeros, walking patterns and
random data), and the floorplan check finds every scan flop and 181 gate test pins on the scan enable tree with at
most 32 loads a net, and all 196 gates opened in shift (181 by ``scan_en``, 15 by ``test_mode``). The four-state
reset check passes on the RTL and the synthesized netlist.

Function and proof
------------------

The RTL differs from release 3.0's in the two memory wrappers, in ``test_mode`` passed down to them, and in the
gates of the register file's configuration registers and eigenvalue capture and of the sequencer's eigenvalue
shift. ``make equiv-release`` proved the synthesized netlist of the release RTL equal to release 3.0's RTL from
commit ``c4d1b97``, with each bank macro of the reference clocked through a gate that its chip enable opens: 1,263
compare points at the top (74 outputs, 45 register inputs, 1,144 macro pins) and the register file and sequencer
against release 3.0's modules (889 and 827 outputs), none open, in 36 s. The proof leaves out the gated macro
clock itself, which rests on a macro ignoring an edge while its chip enable is low, and the registers of the
register file and the sequencer, which now hold in cycles where they loaded the same value before; only those
modules' outputs are compared. ``make equiv-release-fault`` found the difference in each of three planted faults
(swapped bank chip and write enables, a bank gate opened on writes alone, a capture gate shut in reset).

The sign-off proved the final netlist equal to the synthesized one and matched it with the RTL (``equiv`` and
``rtl``, with scan_en held low), and the locked bench passed its twelve runs on the RTL, the synthesized and the
final netlists at both grades. The unit benches of the front end, the eigensolver and the register file pass with
``test_mode`` low, the directed tests and their planted faults run in CI, mutants reach 93% and 90% (the same four
survivors as release 3.0), and coverage 99.4% of lines and 98.7% of branches.

Layout
------

Release 3.0's flow, die, core, pins, macro placement, grid and bump map stand, and the abstract equals release
2.1's below its title line. Figures of the final layout (the spare check on the final DEF, ``check-slvt``, the
sign-off's size item):

=====================================  ===================  ===================
Figure                                 Release 3.0          Release 4.0
=====================================  ===================  ===================
Cells after synthesis (flops)          72,286 (11,967)      69,134 (11,967)
Clock gates after synthesis            4                    196
Logic cells placed, spares included    78,702               76,497
Cell area                              10,803.8 um2         10,931 um2
Starting utilization, without spares   52.5%                51.6%
Final utilization, without spares      57.9%                58.3%
SLVT share, final (after synthesis)    16.2% (25.9%)        13.6% (25.5%)
Spare cells                            1,036, 115.9 um2     1,036, 115.9 um2
=====================================  ===================  ===================

Synthesis gave 3,152 fewer cells, since the enable multiplexers of 4,103 gated bits went, but the layout's cell
area is 1.2% above release 3.0's, with 196 gates and the scan enable branches for their test pins. The starting
utilization stays inside 52 +/- 2%. The spare cells were placed afresh by release 2.0's rules, and the spare check
passed all 28 items (largest distance 19.9 um, 1.07% of the cell area).

Attempts not kept
-----------------

================================================  ==========================================================
Attempt                                           Result
================================================  ==========================================================
Memory gates as ICGx3 with the plan's stage        Two accumulator banks 40 ps late after the tree, five
delay (80, then 86 ps), no sizing                  other pins outside 0 to 30 ps on the routed layout
Memory gates as ICGx5p33DC (41 ps at SS) with a    Leads from -13 to +31 ps after the tree; a fixed cell
stage delay of 45 ps, no sizing                    can't fill the gaps between taps
Gate advances on the gates' clock pins through     Flops turned LVT (8,861), 9,572 register clock pins
the tree (first layout)                            timed as ideal by the tree builder; 50.65 mW
One split of each overloaded scan enable net       Nets of 34 and 45 loads left, one behind an inverter
                                                   pair that repair had put in the tree
================================================  ==========================================================

Release run
-----------

``make THREADS=8 release`` on a fresh clone of ``9930620`` with an empty build folder and the locked files beside
it took 52.5 minutes, with CI running beside it for its first 20 minutes. Its final DEF is byte-equal to the
workspace's (SHA-256 ``7202fc6f...``), and every committed view equals the rebuilt one.

.. code-block:: text

   SIGNOFF PASS bfe_fast: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS bfe: 30 passed; not applicable: frozen, antenna, levels, faults
   goals power_mw 46.742 (at most 50)          (bfe_fast)
   goals power_mw 39.195 (at most 42)          (bfe)
   CLOCK LEADS PASS: 12 pins inside the window at both corners
   LIBERTY PASS: all 16 rows within 3 ps
   Abstract: build/handoff/bfe_top.lef equals handoff/release_2.1/bfe_top.lef below the title line
   Spares: PASS, all 28 checks passed
   release: sign-off, own checks, view checks, spare check and IR report passed

=====================================  ===========================  ===========================
Figure                                 1.2 GHz (``bfe_fast``)       1.0 GHz (``bfe``)
=====================================  ===========================  ===========================
Setup, func, SS / TT / FF              +52.0 / +196.7 / +245.8 ps   +187.8 / +284.6 / +329.3 ps
Setup, shift, SS / TT / FF             +536.8 / +638.6 / +695.6 ps  +703.8 / +805.6 / +862.6 ps
Hold, func and shift, SS / TT / FF     +32.1 / +19.9 / +11.4 ps     the same
Port slack, spectrum / map, SS setup   +93.7 / +78.4 ps             not timed apart
Port slack, spectrum / map, FF hold    +23.2 / +22.2 ps             the same
Power                                  46.74 mW                     39.20 mW
Memories / registers / clock / logic   20.47 / 12.23 / 4.22 / 9.82  17.22 / 10.20 / 3.52 / 8.26
Leakage, within the above              1.93 mW                      1.93 mW
IR drop VDD / VSS at 1x                0.81% / 1.23%                0.68% / 1.03%
IR drop VDD / VSS at 1.25x             1.01% / 1.54%                not judged
Pivot, images/s                        105 cycles, 32.6             105 cycles, 27.1
=====================================  ===========================  ===========================

The port slacks are the worst flat slack of each port group against release 3.0's budgets, from
``check-liberty``'s flat timing of the release layout; the timing models agree within 2.3 ps.
