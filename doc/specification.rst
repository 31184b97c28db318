Pomfret-BFE specification
=========================

Pomfret-BFE forms functional-beamforming maps from the cross-spectral matrices of a 16-microphone array. It takes
complex spectra from a channelizer, 16 words a snapshot for each of up to 15 frequency bins, adds each snapshot
into its bin's Hermitian matrix, finds the eigenvalues and eigenvectors of a bin with cyclic complex Jacobi sweeps,
and streams a map of up to 160 x 120 pixels for that bin. It is one flat block in ASAP7, built for 1.2 GHz and
signed off at SS, 0.63 V, 100 C at two grades on one layout: 1.2 GHz (``core_clk`` at 0.833 ns) and 1.0 GHz. A
four-lane derivative with a layout of its own is built from the same RTL for 1.0 GHz (see Four-lane derivative).
This document describes the design as built. What you see at the ports and registers is given
in :doc:`interface`, and each unit has its own section:

.. toctree::
   :maxdepth: 1

   interface
   front_end
   eigensolver
   imager

The Jacobi method by 2 x 2 rotations in parallel order, the CORDIC units and the 18-bit word-length study that the
eigensolver follows are those of "Arquitectura basada en FPGAs para la detección de objetos en movimiento,
utilizando visión computacional y técnicas PCA", sections 4.2.3.3 to 4.2.3.10.

Design and data flow
--------------------

Spectrum words enter on the west edge and maps leave on the east edge. The units below run concurrently on the
core clock, each on a different bin, so that in steady imaging the accumulator takes snapshots, the eigensolver
solves the next bin and the lanes image the current one at the same time.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Unit
     - Work
     - Memories
   * - spectrum input
     - Takes valid/ready words, counts 16 words a burst, drops tag 15 and cut bursts, and fills one of two
       snapshot buffers
     - flops
   * - accumulator
     - Adds x x^H of a buffered snapshot into its bin's upper triangle, one 128-bit word (two entries) a cycle, 68
       words a bin, and chooses the next bin to harvest
     - 4 x 256x128
   * - eigensolver (sequencer, CORDIC units, rotation lane)
     - Harvests one bin with a block-normalizing shift, runs SWEEPS cyclic Jacobi sweeps, and holds the
       eigenvalues in registers and the eigenvectors in their banks
     - 2 x 128x64 working, 2 x 128x64 eigenvector
   * - scaling
     - Computes r_k = lambda_k^(1/(2 nu)), scales eigenvector k by r_k and writes the lane coefficients
     - L x 128x64 two-port
   * - steering
     - Forms each pixel's 16 steering phasors from MIC_POS and the bin's wavenumber
     - flops
   * - projection lanes (L)
     - Each lane owns ceil(16/L) eigenvectors and accumulates the sum of ``|g^H w_k|^2`` over them
     - reads its own two-port memory every cycle
   * - map output
     - Adds the lane sums, forms nu log2(s) with the shift correction, and streams the map
     - skid buffer
   * - APB bridge and registers
     - APB slave in the APB clock, four-phase handshake into the core clock, register file
     - flops

A bin goes through the block in this order:

#. Snapshots accumulate in the bin until its count reaches the effective SNAPSHOTS.
#. When HOLD is 0 and the eigensolver is free, the cyclic search chooses the bin and the accumulator streams its
   68 words twice. The first pass gives the largest diagonal entry and so the shift, the second writes both
   triangles into the working banks. The bin's count returns to 0 and its next snapshot restarts the sum. The bin
   samples SWEEPS, NU, MAP_SIZE, GRID_ORIGIN, GRID_STEP and its WAVENUMBER at this point.
#. The eigensolver runs SWEEPS sweeps of 120 pivots and then holds the eigenvalues, the eigenvectors and the bin's
   context.
#. When the lanes are free, scaling reads the eigenvectors, writes the lane coefficients and releases the
   eigensolver, which can take the next bin at once.
#. The lanes and map output stream the map, one pixel-bin every 16 ceil(16/L) cycles.

The lane count L is the parameter ``LANES`` of ``bfe_top`` (2 to 4 accepted) and the only parameter that changes
the size of the block. Its default comes from the configuration package ``bfe_config_pkg``, which the design file
lists: ``rtl/bfe_config_l2.sv`` (L = 2) for the two-lane block and ``rtl/bfe_config_l4.sv`` (L = 4) for the
four-lane derivative. The simulator and synthesis read the same package.

Memories
--------

Every SRAM sits behind a wrapper (``sram_256x128``, ``sram_128x64``, ``rf_128x64``), which is the only module that
names a macro. The project keeps its own simulation models of the three macros. Each wrapper has a read latency of
one cycle, and for timing at 1.2 GHz every SRAM input comes straight from a flop and every read word is captured in
a flop before any arithmetic.

.. list-table::
   :header-rows: 1
   :widths: 24 8 18 50

   * - Macro
     - Count
     - Size (um)
     - Use
   * - fakeram_256x128
     - 4
     - 16.72 x 84.0
     - Accumulator banks. Word w of bin b is global word 68 b + w, in bank (68 b + w) mod 4. The 15 bins use
       1,020 of the 1,024 words.
   * - fakeram7_128x64
     - 4
     - 16.72 x 21.6
     - Working banks 0 and 1, eigenvector banks 0 and 1. Entry (row r, column slot c) is in bank c div 8 at
       address (c mod 8) 16 + r.
   * - fakeregfile_128x64
     - L
     - 8.36 x 33.6
     - Lane coefficients, written between bins, read every cycle while a map is produced. The write clock is
       gated off except while the memory is written.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Scan shift
     - Domain
   * - ``core_clk``
     - 0.833 ns at the 1.2 GHz grade, 1.0 ns at the 1.0 GHz grade
     - 10 ns
     - every unit, the register file and the core side of the APB bridge
   * - ``apb_clk``
     - 10 ns, asynchronous to ``core_clk``
     - 10 ns
     - the APB side of the bridge

Each reset pin is synchronized by two flops into every clock domain that it resets, and the synchronizer passes
both its assertion and its release, so every flop of the block sees a synchronous reset. No flop has an
asynchronous reset, because the scan flops of the library have none. There are three synchronizers:
``core_rst_n`` into ``core_clk``, ``apb_rst_n`` into ``apb_clk``, and ``apb_rst_n`` into ``core_clk`` for the core
side of the bridge, which ``core_rst_n`` never resets. Because the reset is sampled, both clocks must run while
either reset is asserted. Control registers reset synchronously and datapath registers have no reset. In scan test
(``test_mode`` = 1) each synchronizer is bypassed and its reset comes from the pin. The effects of each reset at the
ports, and the minimum reset length, are given in :doc:`interface`.

The memories are clocked from the register tree of ``core_clk``, each through a stage of its own beside its clock
pin (a buffer, or the lane memory's write gate), and ahead of the registers by a lead of 0 to 30 ps at both SS and
FF. The lower edge is the real limit. The memories' single Liberty view asks for 50 ps of hold at every input and
every corner, and with the memory clocked together with the registers the worst hold path into a memory is met by
only about 17 ps at FF, so a memory clocked late needs hold buffers on its wide input buses. The upper edge is not
a timing limit, because the paths into the memories have over 400 ps of setup slack and the read data leave 218 ps
after the memory's clock. It keeps each memory near the registers that it talks to, so that a change of the tree
moves both together, and 30 ps is about the spacing of the tree's taps within reach of a stage (one buffer stage at
SS).

A stage leads by about 9 to 12 ps less at FF than at SS, because the registers sit behind more tree stages,
whose delay shrinks more at FF than the one stage and its wire in front of a memory, so no lead can sit at the
window's middle at both corners. The stages are therefore aimed at a pair of leads, 20 ps at SS and 10 ps at FF,
and judged by the larger of the two errors. A stage is accepted within 9 ps of its aim at both corners. Where every tap within reach of a group of stages is late, as at the accumulator banks, whose clock
pins lie near the north edge far from the tree's early levels, the group is moved to a relay buffer one level up
the tree, placed halfway between that level's driver and the stages, and a stage that the relay would take further
from the aim stays on its tap. A stage that stays early gets a buffer ahead of it. Every memory clock pin is checked against the window on the final layout's
extracted wires.

Clock gating
------------

Eight of the ten memories and about 4,100 registers are clocked only in the cycles in which they are used. A
memory's wrapper gates the macro's clock with its chip enable, so the macro sees a clock edge exactly in the cycles
that access it. A macro that gets no edge holds its read data, as it does with the chip enable low, so no read path
changes. Registers that share a load enable are gated by synthesis, 8 to 32 bits behind a gate, in place of their
enable multiplexers. Every gate is a latch-based integrated clock gate, so its enable may change at any time while
the clock is high.

.. list-table::
   :header-rows: 1
   :widths: 22 12 30 14 22

   * - Gate
     - Count
     - Enable
     - Test pin
     - Placed
   * - Accumulator bank clock
     - 4
     - the bank's chip enable flop
     - ``test_mode``
     - in ``sram_256x128``
   * - Working and eigenvector bank clock
     - 4
     - the sequencer's bank chip enable flop
     - ``test_mode``
     - in ``sram_128x64``
   * - Lane memory write clock
     - L
     - the lane's write enable
     - ``test_mode``
     - in ``rf_128x64``
   * - Steering phase bank clock
     - 2
     - the bank's load enable
     - ``test_mode``
     - in ``steering``
   * - Configuration register clock
     - 1
     - a register request, or reset
     - ``test_mode``
     - in ``bfe_regs``
   * - Eigenvalue capture clock
     - 1
     - a solved bin's capture, or reset
     - ``test_mode``
     - in ``bfe_regs``
   * - Eigenvalue shift clock
     - 1
     - the sequencer's final shift, or reset
     - ``test_mode``
     - in ``eig_seq``
   * - Register clock
     - about 180
     - the registers' load enable
     - ``scan_en``
     - by synthesis

The lane memories' read clocks are not gated, because their read enable is high in almost every cycle of a map.
The configuration registers, the eigenvalue registers of the register file and the sequencer's eigenvalue shift
register are gated in the RTL, because synthesis gives their enables no gate: the configuration registers' write
enables decode the bridge's address, which crosses from ``apb_clk`` under a delay bound. Their registers keep
their enable multiplexers behind the gate. Each of these gates is also open while the core reset is asserted, so
that the synchronous reset reaches its registers.

A gate passes every clock edge while its test pin is high, so every gate passes the clock in scan shift, where
both test pins are high. The register gates that synthesis infers are opened by ``scan_en`` and not by
``test_mode``, so that in the
capture cycles of scan test (``scan_en`` low) each gate follows its enable and the enable logic is observed through
the registers that it gates. Their test pins join the scan enable tree, which keeps at most 32 loads a net. The
memory gates are opened by ``test_mode``, so that in scan test every macro is clocked in every cycle, as the ungated
macros are. The macros are not in the chains, and a gate's enable also drives the macro's chip enable pin, so
opening these gates in capture hides no logic, and they add no loads to the scan enable tree. The configuration,
capture and shift gates are opened by ``test_mode`` too, because their registers keep their enable multiplexers,
which observe the enable logic in capture. The steering phase bank gates are opened by ``test_mode``, as in
earlier releases.

Each gate's clock pin is ahead of the registers that launch its enable. A register gate leads its registers by its
own stage (about 86 ps at SS), and a memory gate leads the registers by its stage and the memory's lead (about 115
ps), so every memory gate's enable comes straight from a flop. Synthesis keeps the gate stage as the margin of
every gate enable check, and placement, whose clocks are still ideal, puts each gate's clock pin ahead of the ideal
edge by its advance, so that the placement's setup aim includes the enable checks. The tree is balanced through
the gates, so that gated and ungated registers are clocked together.

APB accesses cross into ``core_clk`` by a four-phase request and acknowledge handshake. Address and write data are
held in ``apb_clk`` flops and qualified by the synchronized request, and read data is held in ``core_clk`` flops
and qualified by the synchronized acknowledge. While the core is in reset the core side acknowledges every request
with an error flag and does nothing, so a raised request always completes and PSLVERR means that the access had no
effect. Scan chains never mix the two clock domains.

Numbers
-------

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - Quantity
     - Format
     - Notes
   * - Sample x_i
     - 18-bit signed, Q1.17
     - Real and imaginary parts of ``spec_data``
   * - Accumulator entry a_ij
     - 32-bit signed, real and imaginary
     - Sum over the snapshots of the term (x_i conj(x_j) + 2^13) >>> 14, each part formed from the exact products of
       the 18-bit integers and rounded to nearest. One LSB is 2^-20 in units of full-scale power.
   * - Shift s
     - 6-bit signed, -10 to +20
     - Chosen so that the largest diagonal entry d lies in [2^20, 2^21) after scaling, s = 21 - bits(d), and 0
       when d = 0
   * - Working entry
     - 28-bit signed, real and imaginary
     - a_ij 2^s, shifted left, or arithmetically right (floor) for a negative shift
   * - Eigenvector element
     - 28-bit signed, Q2.26
     - Identity at the harvest
   * - Eigenvalue lambda_k
     - 28-bit signed
     - Real part of diagonal slot k after the sweeps, in working LSBs
   * - Exponent nu
     - 8-bit unsigned, 1 to 255
     - Sampled from NU
   * - Map word
     - 32-bit signed
     - 2^16 per unit of nu log2(s), that is 2^16 per 3.01 dB

The eigenvalue floor is 16 working LSBs. An eigenvalue at or below it, negative ones included, gives r_k = 0 and
drops out of the map. With w_k = r_k v_k and g the steering vector of a pixel (unit-magnitude phasors), the power
of the pixel is s = sum over k of ``|g^H w_k|^2``, and its map word is

    round(2^16 nu log2(s)) + (exponent correction) - 2^16 shift

saturated to 32 bits, with s = 0 giving 0x8000_0000. The exponent correction undoes the fixed-point scaling inside
the imager, and the last term undoes the harvest shift. Because lambda_k^(1/nu) scales by 2^(s/nu) when the matrix
scales by 2^s, the shift term does not depend on nu, and the map has the absolute level of the unshifted matrix in
accumulator units. Halving every sample therefore lowers every map word by 2 2^16 = 131,072. The imager section
defines the steering phase, the exponent correction and every rounding.

Bin scheduling
--------------

SNAPSHOTS resets to 16. Its field is 10 bits wide, so the threshold can never exceed the cap of 1023 snapshots, and a
value of 0 is used as 1, so a bin can always be imaged. When HOLD is 0 and the eigensolver can take a bin, the search visits the bins cyclically,
starting after the last harvested bin (bin 0 after reset), and takes the first bin whose count is at least the
effective SNAPSHOTS. Bins with too few snapshots are skipped and go on accumulating. HOLD is set by reset, and
STATUS.IDLE shows when no harvest, solve or map is in progress. Change settings that must apply to whole images,
and MIC_POS, only while HOLD is set and STATUS.IDLE is 1.

A bin stops taking snapshots at a count of 1023. The largest term is (2^35 + 2^13) >>> 14 = 2^21, and 1023 terms sum to less
than 2^31, so no entry can overflow, however long the map port is held off.

Eigensolver
-----------

Pivots run one at a time, 120 to a sweep, in a fixed program derived from the round-robin (parallel) order of the
reference, so that every pair of matrix columns meets exactly once per sweep. The matrix is kept in slot order, and
the exchange bit of each pivot writes the rotated columns to swapped slots, so that p always lies in working bank 0
and q in bank 1. For each pivot:

#. A vectoring CORDIC pass on a_pq gives its phase phi and magnitude.
#. A second vectoring pass on ``(|a_qq - a_pp|, sign(a_qq - a_pp) 2 |a_pq|)`` gives 2 theta, so that theta stays
   between -45 and +45 degrees whatever the order of a_pp and a_qq.
#. Rotation passes give the rotation coefficients from theta and phi.
#. The rotation lane rotates columns p and q of the working and eigenvector matrices and writes the conjugate of
   every rotated working entry into rows p and q, so the stored matrix stays Hermitian.
#. The pivot block is formed from the rotated columns with the same coefficients. Its off-diagonal entry keeps the
   small value that the rotation leaves instead of being forced to zero (see Word length).

The CORDIC units work on 18-bit inputs normalized with two guard bits, with 18 micro-rotations, as in the
reference's word-length study. The working and eigenvector words are 28 bits, within the 32 bits of each part of
a memory word. After SWEEPS sweeps the eigenvalue of slot k is the real part of a_kk, and eigenvector k is column
slot k of V.

Floorplan and power grid
------------------------

The die is a 3:2 rectangle, wider east to west, sized so that cells and macros fill 52% of the core. Release 1.0
sized it from its synthesized cell area, and the SoC top has placed that outline. From release 2.0 on the die
(223.182 x 148.770 um) and the core (2.16 um inside it) are therefore fixed values, and the floorplan reports the
utilization that a new netlist gives, which must stay within 2 points of 52%. Sized from release 2.0's netlist, the
core would have grown by one row and changed the abstract. Every signal pin is placed fixed at its shape in release
1.1's abstract, and the scan chains are stitched to those pins.

The macros are placed by the data flow:

* The four accumulator banks stand in the west, next to the spectrum pins, with their pins facing the accumulator
  datapath.
* The four eigensolver banks lie in the middle near the north edge, in two columns around the rotation lane.
* The lane memories, the steering generator, the lanes and map output lie in the east, next to the map pins.
* The register file and the APB bridge sit at the south edge, next to the APB and test pins.

No macro pin faces the die edge or the back of another macro.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
   * - West
     - ``spec_valid``, ``spec_ready``, ``spec_data``, ``spec_bin``
     - 42
   * - East
     - ``map_tvalid``, ``map_tready``, ``map_tdata``, ``map_tlast``, ``map_tuser``
     - 40
   * - South
     - APB, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, clocks and resets
     - 119

Signals use M1 to M7. One third of the M7 tracks is left to the top's camera and DRAM buses as evenly spaced
vertical bands of M7 routing blockage, which appear as gaps in the M7 obstruction of the block's LEF. M8 and M9
carry only the power grid. Supply enters from package bumps at a 50 um pitch over the block, VDD and VSS
alternating in a checkerboard, and the bump map is delivered with the block. The grid runs from the bumps on M9
through M8, M7, M6 and M5 straps down to the M1 and M2 rails, with M5 straps over the macros' M4 supply pins.

Spare cells
~~~~~~~~~~~

From release 2.0 the layout carries groups of spare cells, so that a later logic fix can be made by changing
metal alone. The mix follows the fixes that this block has needed and is likely to need. Release 1.1's clear of
DROPS and MAX_PIVOT took an address decode (AND3, AND4, NOR3, NAND3 and two inverters), three strobe buffers and
40 AND2 gates in front of counter bits. A late fix in the sequencer, the register file or the spectrum input
is of the same kind: a decode term, an enable, a clear or a select on a register's input, or one more state bit.
Every group holds the cells below, all LVT, which the SLVT limit leaves free and which match the speed of the logic
that they would patch.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Cell
     - Count
     - Use
   * - ``NAND2x1``, ``NOR2x1``, ``AND2x2``
     - 2 each
     - Decode terms, enables and clears
   * - ``INVx2``
     - 3
     - Polarity, and the select of the mux
   * - ``OR2x2``, ``AND3x1``, ``AND4x1``, ``NAND3x1``, ``NOR3x1``
     - 1 each
     - Wider decode terms
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - Set and clear terms in front of a flop
   * - ``XOR2x2``
     - 1
     - Parity, compare and toggle terms
   * - ``AO22x1``
     - 1
     - Two-input mux, with one of the inverters on its select, because the kit has no mux cell
   * - ``BUFx8``
     - 1
     - A strobe or select that must cross a unit
   * - ``SDFHx1``
     - 1
     - A state bit, on ``core_clk`` (three on ``apb_clk`` in the APB bridge's group)
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - Hold every gate input and the flop's D

A group is two rows of 4.6 um and holds 22 cells in 2.45 um2. The groups lie on a regular grid over the core and
are added where the control logic lies:

* A grid of 7 x 5 groups at a pitch of 218.862 / 7 = 31.3 um by 144.450 / 5 = 28.9 um. A cell lies at most
  half a diagonal, sqrt(15.6^2 + 14.4^2) = 21.3 um, from a grid point, and the group's own size brings that to
  about 19 um, which leaves about 6 um for a group that must move off a macro, its halo or a tap. A grid of 6 x 4
  would leave a cell 25.7 um from its grid point. A grid point that falls on a macro is moved to the nearest rows
  with room.
* 11 more groups at the middle of the control units' registers: three in the eigensolver's sequencer, three in the
  register file, one in the APB responder, two in the spectrum input and two in the accumulator's control (its
  registers without the operand, product, sum and write-data words).
* One group at the middle of the APB bridge's ``apb_clk`` registers, with three ``apb_clk`` flops, so that a fix of
  the bridge has a register of its own clock without a chain that mixes clocks.

Every standard cell of the function must lie within 25 um of a group, measured in a straight line from the
cell's centre to the nearest point of the group's box. The 47 groups hold 1,036 cells and 115.9 um2, which is
1.1% of the function's standard-cell area in the final layout (about 10,500 um2 without taps, fill and decap
cells) and must stay between 0.5% and 1.5% of it. Synthesis never sees the spare cells, so the synthesized
netlist and the starting utilization of 52.0% are those of the function alone. Counted at the start, the spare
cells would add 0.4% to it.

Every spare cell is named ``spare_GROUP_CELL_N`` (``spare_c3r2_NAND2x1_0``, ``spare_sequencer1_SDFHx1_0``), so an
ECO can name them all as ``spare_*``. Each group has its own tie cells, on the nets ``spare_GROUP_tie_high`` and
``spare_GROUP_tie_low``. The inputs of AND and NAND cells are tied high and all others low, and no gate output is
connected.

A spare flop is a scan flop with D tied low and its clock pin on the port net of its clock when it is placed, so
the clock tree takes it as a sink like any other register. The chains are stitched after the groups are placed,
so every spare flop's SI, SE and QN belong to a chain of its own clock and to nothing else, and full scan holds
without a change of the tree or the chains when an ECO uses the flop. The 46 ``core_clk`` flops join chains 0 to
14 and the three ``apb_clk`` flops chain 15.

The groups are placed fixed after the first global placement, before the chains are stitched. The gates, the ties
and the tie nets are set dont_touch at once, so that no repair step sizes, buffers or removes them. The flops are
set dont_touch after the clock tree and its repair, because the tree builder refuses a sink that is held. Their
chain nets are never held, so that hold repair in shift mode can buffer them.

Main sizes and margins
----------------------

.. list-table::
   :header-rows: 1
   :widths: 26 52 22

   * - Quantity
     - Derivation
     - Result
   * - Core area
     - (6,300 um^2 of cells + 7,625 um^2 of macros) / 0.52 = 26,780 um^2, at 3:2 the sides are sqrt(1.5 x 26,780)
       and sqrt(26,780 / 1.5)
     - about 200 x 134 um
   * - Macro area
     - 4 x 16.72 x 84.0 + 4 x 16.72 x 21.6 + 2 x 8.36 x 33.6 at L = 2
     - 7,625 um^2
   * - Bumps
     - A 50 um grid over about 200 x 134 um
     - 4 columns by 3 rows, six bumps of each supply
   * - Pixel-bin
     - 16 ceil(16/L) cycles
     - 128, 96, 64 cycles at L = 2, 3, 4
   * - Imaging rate
     - clock / (160 x 120 pixels x 15 bins x pixel-bin cycles)
     - 32.6 images/s at 1.2 GHz against 30 required, 27.1 at 1.0 GHz against 25, at L = 2
   * - Map of one bin
     - 19,200 pixels x 128 cycles at L = 2
     - 2,457,600 cycles
   * - Pivot
     - Planned as 3 (read) + 10 (phase) + 10 (angle) + 10 (sine and cosine) + 68 (rotation lane) + 2
       (write-back) = 103 cycles. As built, the lane also forms the pivot block and its remainder (67 operations),
       and the steps are given in :doc:`eigensolver`.
     - 105 of 112 cycles, 7 in reserve
   * - Solve of one bin
     - SWEEPS x 120 pivots x 106 cycles (a pivot and the cycle before the next one starts), 6 sweeps
     - 76,320 cycles, 3% of a full map at L = 2
   * - Working word range
     - largest eigenvalue at most the trace, 16 d < 2^25, times the CORDIC gain 1.65
     - below 2^26, so 28 bits leave one spare bit
   * - Static IR drop
     - 3% at 1.25 times the workload's power, and the drop is linear in the current
     - 2.4% per rail at the workload
   * - SRAM power
     - 3 mW for each SRAM accessed every cycle at 1 GHz, of which 0.13 mW is leakage, so 3.57 mW at 1.2 GHz; the
       macros' Liberty gives 2.69 mW of clock-pin energy at 1 GHz (3.23 mW at 1.2 GHz) and the leakage
     - 0.18 mW added to each macro at 1.0 GHz, 0.22 mW at 1.2 GHz

The testbench's sustained run measures both figures (``FIGURE pixel_bin_cycles`` and ``FIGURE pivot_cycles``) and
gives 128.0 cycles a pixel-bin and a longest pivot of 105 cycles on the RTL. An assertion fails any pivot over 112
cycles, and every pipeline stage added to the pivot loop for timing is charged to its 7-cycle reserve.

Four-lane derivative
--------------------

The four-lane derivative is the block at L = 4, for an SoC that must image at 50 frames/s at the same 1.0 GHz
clock. It has the function, ports, modes and register map of the two-lane block, and the lane count changes only
the imaging rate and the units and memories that depend on it. The derivative has one grade (``core_clk`` at
1.0 ns) with the 1.0 GHz grade's constraints, margins and limits, and its own outline, pin placement, power grid,
bump map and abstract. Its design file is ``design_l4.json``, its sign-off settings ``signoff/bfe_l4.toml``, and
its layout is built under ``build/l4``.

Memories
~~~~~~~~

Each lane owns ceil(16/4) = 4 eigenvectors of 16 coefficients, 64 words, which is exactly a fakeregfile_64x64.
``proj_lane`` chooses the wrapper ``rf_64x64`` by its word count, and that wrapper is the only module that names
the macro. The macro has the pins of fakeregfile_128x64 with a 6-bit address, and the project keeps its own
simulation model of it. The derivative has twelve SRAMs:

.. list-table::
   :header-rows: 1
   :widths: 24 8 18 50

   * - Macro
     - Count
     - Size (um)
     - Use
   * - fakeram_256x128
     - 4
     - 16.72 x 84.0
     - Accumulator banks, as at L = 2
   * - fakeram7_128x64
     - 4
     - 16.72 x 21.6
     - Working and eigenvector banks, as at L = 2
   * - fakeregfile_64x64
     - 4
     - 8.36 x 28.0
     - Lane coefficients, 64 words a lane. The write clock is gated off except while the memory is written.

Rates
~~~~~

The lanes, map output and steering work twice as fast per pixel, and nothing else changes. The spectrum input,
the accumulator, the eigensolver and scaling run exactly as at L = 2.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Unit
     - L = 2
     - L = 4
   * - Lanes, pixel-bin
     - 128 cycles
     - 64 cycles
   * - Steering, fill of the next pixel's phase bank
     - 42 of 128 cycles
     - 42 of 64 cycles, 22 in hand
   * - Steering broadcast to the lanes
     - one register stage
     - one register stage, and one more at each lane
   * - Map output
     - sum of two 50-bit lane sums, one word every 128 cycles
     - sum of four 50-bit lane sums, added in pairs in a stage of their own, one word every 64 cycles
   * - Map output, word engine
     - at most 50 cycles a word
     - at most 50 cycles a word, 14 in hand
   * - Scaling, coefficient words written between bins
     - 256, 128 to each of two lanes
     - 256, 64 to each of four lanes
   * - Lanes idle between bins (scaling's fill)
     - about 8,700 cycles
     - about 8,700 cycles
   * - First map word after the last lane write, ``map_tready`` high
     - 236 to 240 cycles
     - 174 to 178 cycles
   * - Solve of one bin at 6 sweeps, against a full-size map
     - 76,320 cycles, 3.1%
     - 76,320 cycles, 6.2%

Because scaling writes the same 256 words, the lanes stand idle for about 8,700 cycles a bin, as at L = 2. This is
0.7% of a full-size map at L = 4, so the full-size rate is about 53.9 images/s where the pixel-bin alone gives
54.3. A map smaller than about 1,200 pixels at 6 sweeps is paced by the eigensolver and not by the lanes, against
about 600 pixels at L = 2. The four lanes spread over the east half of the die, so the steering broadcast is
registered once more at each lane and map output adds the lane sums in pairs in a stage of its own. Each stage
delays every pixel alike, so it costs only latency, and the first word of a map comes 62 cycles sooner after
scaling than at L = 2, a pixel-bin less the two stages. The testbench's sustained run gives 64.0 cycles a pixel-bin
on the RTL.

The accumulator's harvest rule is unchanged: a bin is harvested when the eigensolver can take it and its count
has reached the effective SNAPSHOTS. The eigensolver takes a new bin once per map, so at full size each bin is
harvested every 15 maps, that is every 18.6 ms at L = 4 against 37.0 ms at L = 2. At a given snapshot rate each
harvested bin therefore holds about half as many snapshots as at L = 2. For example, a channelizer that delivers
2,000 snapshots/s in every bin gives about 37 snapshots a harvest at L = 4 and 74 at L = 2. Set SNAPSHOTS no
higher than the count that arrives in a harvest interval, because a bin below it is skipped and the lanes then
wait, which lowers the image rate.

Floorplan and clocking
~~~~~~~~~~~~~~~~~~~~~~

The derivative's die is a 3:2 rectangle of 230.850 x 153.900 um, sized from its first synthesis for 52% starting
utilization (see the table below). The core lies 2.16 um inside the die on every side. Data flows west to east,
as in the two-lane block:

* The four accumulator banks stand in the west, with their pins facing the accumulator.
* The eigensolver and its four banks lie in the middle near the north edge.
* The four lanes lie in the east, with steering at the centre of the lanes, so that its broadcast runs about
  equal distances to each of them.
* The four lane memories stand on the east edge in two pairs, one pair above and one below a window in which the
  40 map pins stand. No map pin stands behind a macro.
* The register file and the APB bridge sit at the south edge.

Every pin keeps the edge and order of the two-lane block (see Floorplan and power grid). The pins are placed by
edge, order and pitch from the layout's settings, and not at the shapes of the two-lane block's abstract. Signals
use M1 to M7, and one third of the M7 tracks is left to the top as evenly spaced vertical bands of M7 routing
blockage over the derivative's width. M8 and M9 carry only the power grid. The bump map is a new 50 um
checkerboard of VDD and VSS over the derivative's die. Spare cells follow the rules of the two-lane block.

The clocks, their constraints and the clock gating are those of the 1.0 GHz grade. Eight of the twelve memories
are gated by their chip enables, and each lane memory's write clock by its write enable. The twelve memories have
16 clock pins (one on each bank, a read and a write clock on each lane memory), and every one of them is aimed at
a lead of 0 to 30 ps ahead of the registers at both SS and FF, as in Clocks and resets.

Main sizes and margins at L = 4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 52 22

   * - Quantity
     - Derivation
     - Result
   * - Cells and macros
     - First synthesis at L = 4: 77,382 cells and 12 macros
     - 17,621.777 um^2
   * - Macro area
     - 4 x 16.72 x 84.0 + 4 x 16.72 x 21.6 + 4 x 8.36 x 28.0
     - 7,998.85 um^2
   * - Cell area
     - 17,621.777 - 7,998.85
     - 9,622.93 um^2
   * - Core area at 52%
     - 17,621.777 / 0.52
     - 33,888 um^2
   * - Die height
     - 3:2 die with the core 2.16 um inside on each side, (1.5 h - 4.32)(h - 4.32) = 33,888
     - h = 153.907 um
   * - Core height
     - h - 4.32 = 149.587 um, snapped down to whole rows of 0.27 um
     - 554 rows, 149.580 um
   * - Die
     - 149.580 + 4.32 high and 1.5 times as wide, exactly 3:2
     - 230.850 x 153.900 um, 35,527.8 um^2
   * - Core
     - 230.850 - 4.32 wide, exactly 4,195 sites of 0.054 um
     - 226.530 x 149.580 um, 33,884.4 um^2
   * - Starting utilization
     - 17,621.777 / 33,884.4, within 2 points of 52%
     - 52.0%
   * - Bumps
     - As many bumps on a 50 um grid as fit with their 16 um pads on the die, floor((230.85 - 16) / 50) + 1
       columns and floor((153.90 - 16) / 50) + 1 rows
     - 5 columns by 3 rows, 8 VDD and 7 VSS
   * - Pixel-bin
     - 16 ceil(16/4) cycles
     - 64 cycles
   * - Imaging rate
     - clock / (160 x 120 pixels x 15 bins x 64 cycles)
     - 54.3 images/s at 1.0 GHz against 50 required
   * - Full-size imaging rate
     - clock / (15 bins x (19,200 pixels x 64 cycles + 8,700 cycles of scaling))
     - 53.9 images/s at 1.0 GHz
   * - Map of one bin
     - 19,200 pixels x 64 cycles
     - 1,228,800 cycles
   * - Steering margin
     - 64 cycles a pixel - 42 cycles of phase fill
     - 22 cycles
   * - Memory clock pins
     - 4 accumulator banks + 4 eigensolver banks + 4 lane memories x 2
     - 16 in the 0 to 30 ps window

Word length
-----------

The word-length study (``model/wordlength.py``) runs the bit-exact eigensolver model at working widths of 20 to 30
bits. At each width the harvest keeps the largest diagonal entry 7 bits below the top of the word, as the 28-bit
design does, so that eigenvalues up to 16 times the largest diagonal entry with the CORDIC gain always fit and a
narrower word loses resolution at the bottom. It compares the eigenvalues and a 12 x 9 map at nu = 4 with floating
point on the same matrix, for one source 40 dB above the noise (64 snapshots at half of full scale) and for a rank-1
matrix (4 noise-free snapshots near full scale, largest eigenvalue 16 times the largest diagonal entry). A width
meets the tolerances when every noise eigenvalue lies within 10% of their mean, no noise eigenvalue falls to the
floor unless it does so in floating point at the 28-bit floor, the rank-1 noise eigenvalues stay at or below the
floor, the largest eigenvalue is within 2^-10, and the map is within 0.25 dB over the 40 dB below its peak. The
results for the one-source scene are:

.. list-table::
   :header-rows: 1

   * - Width (bits)
     - Mean noise eigenvalue (LSB)
     - Largest noise error (LSB)
     - Noise eigenvalues at the floor
     - Map error at nu = 4 (dB)
     - Result
   * - 20
     - 0.8
     - 11.4
     - 15 of 15
     - 6.62
     - misses
   * - 24
     - 12.7
     - 8.6
     - 10 of 15
     - 5.43
     - misses
   * - 26
     - 50.7
     - 5.1
     - 1 of 15
     - 1.90
     - misses
   * - 28
     - 202.8
     - 5.3
     - 0 of 15
     - 0.059
     - meets
   * - 30
     - 811.1
     - 5.6
     - 0 of 15
     - 0.009
     - meets

The rounding of the eigensolver leaves an error of up to about 14 LSBs in each noise eigenvalue whatever the width,
so the width sets how far the noise eigenvalues of a 40 dB scene stand above that error. At 28 bits they stand about
200 LSBs high, and at 26 bits or less some of them fall to the floor and the map loses its noise floor. The largest
eigenvalue is within 33 ppm at every width. The rank-1 case meets the tolerances from 20 to 28 bits, because its
noise eigenvalues belong at zero. At 30 bits one of them rises above the 16-LSB floor, so the floor would have to
grow with a wider word. The design uses 28 bits.

The study also shows why the pivot's off-diagonal entry is written back. The angle from an 18-bit CORDIC is good to
about 2^-16, so after a pivot between a large and a small diagonal entry the entry a_pq still holds about 2^-16 of
their difference. Forcing it to zero changes the matrix by that amount. With a forced zero the noise eigenvalues of
the one-source scene moved by up to 338 LSBs at 28 bits, the map missed by 1.2 to 5.3 dB at every width from 24 to
30 bits, and up to 7 rank-1 noise eigenvalues rose above the floor. Written back, the entry is removed by later
pivots like any other.

Reference model and tolerances
------------------------------

The bit-exact model (``model/bfe``) defines every rounding. Its block-level part takes register writes and spectrum
words, frames, accumulates, chooses bins, harvests, solves and images, and returns for each harvested bin the bin,
its shift, the 16 eigenvalues and the map words. ``model/gen_vectors.py`` writes the testbench's cases from it.
``model/reference.py`` computes the same quantities in floating point from the exact cross-spectral matrix of the
samples, without the accumulator's truncation, and ``model/check_float.py`` holds the model to it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Tolerance
   * - Eigenvalues
     - Within 2^-10 of the largest eigenvalue, after scaling by 2^-shift
   * - Map words
     - Each map clamped at 40 dB below the peak of the reference map. Within 0.25 dB at nu 1 and 2. At nu 3 to
       255, when every eigenvalue is at least 100 LSB of the working matrix, within 0.25 dB up to nu 8, 0.5 dB
       up to nu 128 and 1 dB up to nu 255 (largest seen 0.229, 0.408 and 0.688 dB at the 11 values of nu that
       ``model/accuracy_study.py map`` runs). Smaller eigenvalues lie within the eigensolver's small-eigenvalue
       error of the 16-LSB floor, so the model and the reference can differ in which of them count, and from
       nu 3 the map then has no tolerance (up to 2.4 dB at nu 4 and 30 dB at nu 255 on the same scenes)
   * - Shift
     - Equal to the shift of the reference matrix
   * - Convergence
     - Off-diagonal norm below 2^-12 of the matrix norm after 6 sweeps. A few per cent of scenes with several
       sources need 8 (up to 2.8e-3 after 6 on the scenes of ``model/accuracy_study.py eigen``)
   * - Hermitian matrix
     - Working matrix exactly Hermitian after every pivot
   * - Halving every sample, samples multiples of 2^8
     - Every map word exactly 131,072 lower and the shift larger by 2, because the accumulator is exact in both
   * - Halving every sample, any even samples
     - Every map word 131,072 lower within 0.5 dB, the sum of the tolerances of the two maps

The eigenvalue check catches gross faults. The noise eigenvalues lie far below 2^-10 of the largest, and the map
check at nu > 1 and the word-length study hold them. ``model/check_float.py`` runs seven scenes with 6 sweeps:

.. list-table::
   :header-rows: 1

   * - Scene
     - nu
     - Eigenvalue error
     - Map error (dB)
     - Result
   * - One source, 40 dB, half of full scale
     - 1
     - 2.5e-5
     - 0.013
     - pass
   * - One source, 40 dB, half of full scale
     - 3
     - 1.4e-5
     - 0.103
     - pass
   * - Two sources
     - 2
     - 8.6e-5
     - 0.044
     - pass
   * - Rank 1
     - 1
     - 2.1e-5
     - 0.006
     - pass
   * - Pivots with a_qq < a_pp
     - 2
     - 9.9e-5
     - 0.003
     - pass
   * - Random Hermitian
     - 2
     - 2.0e-4
     - 0.005
     - pass
   * - One source, 40 dB, 1/8 of full scale
     - 1
     - 4.9e-5
     - 0.005
     - pass

Every scene converges to an off-diagonal norm between 5.7e-5 and 1.1e-4 and stays Hermitian. The halving checks pass
exactly at nu = 1 and 4 with samples in steps of 2^8, and within 0.006 dB at nu = 1 and 0.353 dB at nu = 4 with any
even samples. The check also prints a split of each map error by unit, whose accumulator and eigensolver parts are
taken against a matrix accumulated with floor rather than the block's rounding, so the table leaves them out.

