Eigensolver
===========

The eigensolver takes one bin's cross-spectral matrix from the accumulator,
diagonalizes it with cyclic complex Jacobi sweeps and hands the eigenvalues and
eigenvectors to the imaging unit. It follows the Jacobi method by 2x2 blocks in
the parallel (round-robin) order and the CORDIC units of the thesis
*Arquitectura basada en FPGAs para la detección de objetos en movimiento,
utilizando visión computacional y técnicas PCA*, sections 4.2.3.3 to 4.2.3.10,
adapted to a Hermitian matrix by a phase step in every pivot.

The cluster ``eigensolver`` contains these units:

============================ ===============================================================
Unit                         Work
============================ ===============================================================
``eig_harvest``              Finds the block shift, writes both triangles of the working
                             matrix and the identity into the eigenvector banks
``eig_seq``                  Steps through sweeps and pivots, owns the four bank ports,
                             decodes the lane operations, queues the write-backs
``eig_schedule``             The 120-entry pivot program (generated)
``cordic_vector``            Phase and angle vectoring passes, 18-bit, 18 micro-rotations
``cordic_rotate``            Phase and angle rotation passes that form the coefficients
``rotation_lane``            Applies one complex 2x2 rotation to one element a cycle
4 x ``sram_128x64``          Working banks 0 and 1, eigenvector banks 0 and 1
============================ ===============================================================

A bin goes through four phases. The front pulses ``harv_start`` and streams
the bin's 68 accumulator words twice. The eigensolver then runs ``sweeps`` sweeps
of 120 pivots, reads the final diagonal into ``eig_values`` and raises
``eig_done``. The imaging unit reads the eigenvectors through ``vec_rd_*`` and
pulses ``eig_release``, after which the eigensolver can take the next bin.


Ports
-----

All ports are in the core clock domain. ``rst_n`` is the synchronized core reset.

================== ===== ============ ===========================================================
Port               Dir   Width        Use
================== ===== ============ ===========================================================
``harv_start``     in    1            One-cycle pulse before pass 0; ignored unless
                                      ``eig_idle`` is high
``harv_bin``       in    4            Bin of the harvest, valid with ``harv_start``
``harv_valid``     in    1            Word valid
``harv_pass``      in    1            0 for the first pass, 1 for the second
``harv_index``     in    7            Word 0 to 67
``harv_word``      in    128          Entries 2w (bits 127:64) and 2w+1 (bits 63:0)
``harv_ready``     out   1            Word taken when ``harv_valid`` and ``harv_ready``
``harv_end``       in    1            One-cycle pulse after the last second-pass word is taken
``eig_idle``       out   1            The eigensolver can take a new bin
``eig_done``       out   1            Level: results of a bin are held, until ``eig_release``
``eig_values``     out   16 x 28      Eigenvalue of slot k at bits [28k+27:28k], signed
``eig_ctx``        out   bin_ctx_t    Context of the bin whose results are held
``vec_rd_en``      in    1            Eigenvector read, only while ``eig_done`` is high
``vec_rd_addr``    in    8            {slot[3:0], microphone[3:0]}
``vec_rd_data``    out   64           {re[31:0], im[31:0]}, each sign-extended from 28 bits
``eig_release``    in    1            One-cycle pulse: the imaging unit no longer needs V
``max_pivot``      out   8            Longest pivot since reset, in cycles
``busy``           out   1            Harvest, solve or final read in progress
``cfg_*``          in                 Effective configuration, sampled at ``harv_start``
================== ===== ============ ===========================================================

The configuration inputs are ``cfg_sweeps[3:0]``, ``cfg_nu[7:0]``,
``cfg_width[7:0]``, ``cfg_height[6:0]``, the signed ``cfg_u0``, ``cfg_v0``,
``cfg_du`` and ``cfg_dv`` (16 bits each) and ``cfg_wavenumber[239:0]``, which
holds the wavenumber of bin b at bits [16b+15:16b]. At ``harv_start`` they are
sampled into the bin's context together with ``harv_bin`` and the wavenumber of
that bin (0 for bin 15). The shift found by the harvest is added when the
harvest ends. ``eig_ctx`` and ``eig_values`` change together, in the cycle in
which ``eig_done`` rises, and hold until the next bin's results replace them.


Storage
-------

Both matrices are kept in slot coordinates. Entry (row slot r, column slot c)
lies in bank c div 8 at address (c mod 8)·16 + r. A bank word is
{re[31:0], im[31:0]}, each part a 28-bit signed value sign-extended to 32 bits.
Columns 0 to 7 are in working bank 0 and columns 8 to 15 in working bank 1;
the eigenvector matrix uses the same layout in eigenvector banks 0 and 1, with
the microphone as the row. Rows and columns are permuted together, so the
matrix in the banks is always a symmetric permutation of the harvested one.

The working format has the scale of the harvest shift (below). The eigenvector
format is Q2.26, so 1.0 is 2^26.


Harvest
-------

Pass 0 finds the largest real part d of the 16 diagonal entries (starting from
0, so negative values are ignored). Its words are taken in any cycle, except
in the two cycles after word 67 of pass 0, in which ``harv_ready`` is low while
the shift settles.

The shift s is 21 − L, where L is the number of significant bits of d, so that
d·2^s lies in [2^20, 2^21). For d = 0 the shift is 0. With 32-bit entries s
lies in −10 to +20. A bin whose samples are all half as large gets a shift
larger by 2. The imaging unit subtracts 2^16·s from the map word, so the maps
keep their absolute level.

Pass 1 scales every entry by 2^s (a left shift for s ≥ 0, an arithmetic right
shift, which rounds toward minus infinity, for s < 0) and keeps the low 28 bits
of each part. Entry (i, j), i ≤ j, is written to (i, j) and its conjugate to
(j, i). A diagonal entry is written once, with its imaginary part set to 0. A
word needs two to four writes, up to four of them in one bank, so
``harv_ready`` throttles the second pass: a word is taken every two to four
cycles, depending on how its writes fall on the banks.

The scaled entries fit in 28 bits because ``|a_ij| ≤ sqrt(a_ii·a_jj) ≤ d``.
The accumulator rounds each term to nearest, and a rounded term still obeys
``|term_ij| ≤ max(term_ii, term_jj)``, so an off-diagonal part is at most twice
the largest diagonal and every scaled part stays below 2^22 at any shift. A
floored term would break the bound by about one LSB per snapshot and could wrap
an entry whose diagonal is small; ``model/check_word_range.py`` shows both.

While the words stream in, the identity (2^26 on the diagonal) is written into
both eigenvector banks, 128 cycles from ``harv_start``. The solve starts after
``harv_end``, the last harvest write and the last identity write.


Pivot program
-------------

A sweep is a fixed program of 120 pivots, 8 in each of 15 rounds. Entry k holds
the working-bank-0 slot a (0 to 7), the working-bank-1 slot b − 8 and an
exchange bit. Column p is the one in slot a and column q the one in slot b, so
p always lies in bank 0 and q in bank 1.

The program is generated by ``model/jacobi_schedule.py``, which also writes
``rtl/eig_schedule.sv``. It starts from the round-robin ordering of 16 columns
(column 15 stays in place and the others turn by one position each round) and
chooses, before every round, a set of 8 columns that holds exactly one column of
each pair of that round and of the next one. Such a set always exists, because
the union of two perfect matchings is a set of even cycles, and alternate
columns of each cycle form it. The exchange bits of a round move the bank-0 set
to the one of the next round; the last round returns to the first set, so the
same program serves every sweep. The generator checks that every round uses
each slot once and that, from 50 random starting slot contents and over 4
sweeps, every pair of columns meets exactly once a sweep.

An exchange writes the rotated column p to slot b and the rotated column q to
slot a, and swaps rows a and b likewise, in both matrices.


Pivot arithmetic
----------------

For the block a = a_pp, b = a_qq (real) and a_pq = r·e^(jφ), the pivot applies
the unitary transform::

    U = [[c, s·e^(jφ)], [−s·e^(−jφ), c]],   c = cos θ, s = sin θ,
    tan 2θ = 2r / (b − a),   |θ| ≤ 45°,

to columns p and q and its conjugate transpose to rows p and q. With this sign
(A' = U^H A U), the new (p, q) entry is e^(jφ)·(r·cos 2θ − (b − a)·sin θ·cos θ),
which is zero for the angle above. The eigenvector matrix is updated as V' = V·U.

The lane works with three 18-bit coefficients in Q2.16 (1.0 is 2^16): c, and
w = s·e^(−jφ) as w_re and w_im. For a row k with x = A[k][p] and y = A[k][q]:

============ ============================== ===============================================
Operation    Value                          Real and imaginary parts, C and W as operands
============ ============================== ===============================================
column p     c·x − w·y                      C = x, W = y: c·C_re − w_re·W_re + w_im·W_im,
                                            c·C_im − w_re·W_im − w_im·W_re
column q     c·y + conj(w)·x                C = y, W = x: c·C_re + w_re·W_re + w_im·W_im,
                                            c·C_im + w_re·W_im − w_im·W_re
============ ============================== ===============================================

Each part is the exact sum of its three products, plus 2^15, shifted right by
16 (rounding half up), with the low 28 bits kept. The eigenvector columns use
the same two operations with the rows of V.

The pivot block is formed from the rotated columns. With M_pp and M_qp the
column-p results of rows p and q, and M_pq and M_qq the column-q results, the
lane computes with conjugated operands (imaginary parts negated, low 28 bits):

* a_pp' = real part of column p with C = conj(M_pp), W = conj(M_qp)
* a_qq' = real part of column q with C = conj(M_qq), W = conj(M_pq)
* t = column p with C = conj(M_pq), W = conj(M_qq)

a_pp' and a_qq' are written with imaginary part 0, t at (row q, column p) and
conj(t) at (row p, column q). Each rotated entry of column p or q outside the
block is written to its column and its conjugate to row p or q, so the stored
matrix stays Hermitian after every pivot.

The remainder t is written rather than zero. Its size is the angle error of the
18-bit coefficients times ``|b − a|``, up to a few hundred LSBs when a large and a
small eigenvalue meet. Setting it to zero perturbs the matrix by that much, and
in the model check (option ``--zero-remainder``) it moves the noise eigenvalues
of the one-source and rank-one matrices by 290 to 365 LSBs, against 8 LSBs when
it is written back. Written back, the remainder is a small off-diagonal entry
that the later sweeps reduce, and its effect on the eigenvalues is of the order
``|t|^2 / |b − a|``.


CORDIC passes
-------------

Angles are two's complement binary angles of 20 bits, in units of 2^-20 of a
turn, so they wrap at ±180°. Micro-rotation i (i = 0 to 17) uses the
arctangent table round(atan(2^-i)·2^20 / 2π), from 131072 for i = 0 down to 1
for i = 17, and the shift R(v, i) = floor((v + 2^(i−1)) / 2^i) (R(v, 0) = v),
which rounds half up. Two micro-rotations are done each cycle, so a pass takes
9 cycles. All adds wrap at the datapath width.

A vectoring micro-rotation turns (x, y) toward the x axis: with σ = +1 for
y ≥ 0 and −1 otherwise, x' = x + σ·R(y, i), y' = y − σ·R(x, i) and
z' = z ± σ·atan_i (− in the angle pass when b < a, + otherwise). A rotation
micro-rotation turns by z: with σ = +1 for z ≥ 0, x' = x − σ·R(y, i),
y' = y + σ·R(x, i) and z' = z − σ·atan_i.

The passes of one pivot are these:

1. Phase pass, vectoring, 18 bits. The input is a_pq. L is the number of
   significant bits of (re ≥ 0 ? re : −re − 1) OR (im ≥ 0 ? im : −im − 1), and
   n1 = 15 − L (−12 to 15). If re < 0 both parts are negated and z starts at
   180°, otherwise at 0. Both parts are then shifted by n1 (left, or
   arithmetic right), so the larger one lies between 2^14 and 2^15 and two
   guard bits remain in the 18-bit word. The pass gives φ (z) and G·r·2^n1
   (x), G being the CORDIC gain.
2. Angle pass, vectoring, 18 bits. ``X' = |b − a|·107922`` (G in Q1.16), L_X its
   number of significant bits, m = x[16:0] of the phase pass and
   l = 15, 16 or 17 after bit 15 or bit 16 of m. With L_Y = l + 17 − n1, if
   L_X ≥ L_Y the inputs are X = X' >> (L_X − 15) and Y = m >> (L_X − 32 + n1),
   otherwise X = X' >> (l + 2 − n1) and Y = m >> (l − 15). Both are then below
   2^15 and one of them is at least 2^14. z starts at 0 and the sign of b − a
   selects the direction of z, so the pass gives 2θ within ±90° without a
   pre-rotation.
3. Phase rotation, 20 bits, in parallel with the angle pass. If φ is outside
   [−90°, 90°) its top bit is inverted (φ ± 180°) and the start vector is
   (−96667, 0), otherwise (96667, 0), where 96667 is 2^18/G^2. The result is
   (k_cos, k_sin) = 2^18·(cos φ, sin φ)/G.
4. Angle rotation, 20 bits. z starts at 2θ >> 1 (arithmetic) and three vectors
   turn together: (159188, 0) with 159188 = 2^18/G, (k_cos, 0) and (−k_sin, 0).
   c is the x of the first, w_re the y of the second and w_im the y of the
   third, each rounded to 18 bits as floor((v + 2) / 4).

Only angles leave the vectoring passes, so no result needs to be denormalized.
The one magnitude, G·r·2^n1 of the phase pass, returns to the scale of
``|b − a|`` through n1 in the angle pass inputs, and the gain G cancels because
both angle pass inputs carry it.

The rotation passes carry two fraction bits more than the 18-bit coefficients.
At 18 bits the rounded micro-rotations leave c one or two LSBs below 2^16 for
small angles, which shrinks both columns of every late pivot and lowers the
eigenvalues by about 10^-3 over six sweeps. If a_pq is exactly zero the
coefficients are c = 2^16, w = 0, so the pivot leaves every entry unchanged
apart from the exchange.


Pivot timing
------------

A pivot takes 105 cycles from the first read of its entries at the macro to
its last write-back at the macro. The next pivot starts its reads one cycle
later, so a sweep takes 120 × 106 = 12,720 cycles.

========================================================== ========= ==========
Step                                                       Cycles    At cycle
========================================================== ========= ==========
Read a_pp and a_pq, then a_qq                              2         1 to 2
Normalize a_pq: bit length and half turn, then shift       2         3 to 4
Phase vectoring, 18 micro-rotations at two a cycle         9         5 to 13
Scale the angle pass inputs, load the phase rotation       1         14
Angle vectoring, phase rotation alongside                  9         15 to 23
Load the angle rotation                                    1         24
Angle rotation of three vectors                            9         25 to 33
Round the coefficients into the lane                       1         34
Lane: 67 operations at one a cycle                         67        35 to 101
Multiplier stages after the last operation                 2         102 to 103
Write queue to the bank port register                      1         104
Last write-back at the macro                               1         105
Total                                                      105
========================================================== ========= ==========

The 67 lane operations are the four block products (rows p and q), the three
block entries, 28 rotated entries of the working matrix and 32 of the
eigenvector matrix. The block products come first, because the block entries
need their results four operations later. Eigenvector pairs fill the gaps so
that the working banks see about one access a cycle. Each pair of operations
of a row reads its two entries in one cycle, one from each bank of the pair.

A working bank sees 47 (bank 0) or 48 (bank 1) accesses a pivot and an
eigenvector bank 32. Reads always take the port; each write waits in a queue of
three entries on a working bank and one on an eigenvector bank, the largest
backlog of the operation order for any slots and exchange bit.

The lane multiplies in three stages: 28 x 9 halves of each 28 x 18 product,
the joined products, then the sum with rounding. Every macro input is driven
from a flop and every macro output is captured before use.


Results
-------

The eigenvalue of slot k is re(a_kk) of the final working matrix, and
eigenvector k is column slot k of V. Slots are not sorted.

========================== =================================================================
Signal                     Behaviour
========================== =================================================================
``eig_done``               Rises about 11 cycles after the last pivot, stays high until
                           the cycle after ``eig_release``
``eig_idle``               High when no bin is held or in progress; falls the cycle
                           after ``harv_start`` and rises the cycle after ``eig_release``
``busy``                   High from the cycle after ``harv_start`` until ``eig_done`` rises
``vec_rd_data``            The word of a read issued in cycle t is valid in cycle t + 2
                           and holds until the data of the next read
``max_pivot``              Longest pivot since reset (105), as counted above
========================== =================================================================

``vec_rd_data`` comes from the macro outputs through a 2:1 bank select, so you
must register it before any arithmetic.

A core reset clears the control state, ``eig_values``, ``eig_ctx`` and
``max_pivot``. ``eig_idle`` is high in the first cycle after the reset, and a
``harv_start`` in that cycle is taken. ``harv_ready`` is low during reset. The
bank contents are not cleared; the next harvest overwrites them.


Accuracy
--------

The reference model holds the design to floating point on random Hermitian
matrices, one source at 40 dB from 256 snapshots, the same at half amplitude, a
rank-one matrix, matrices with falling diagonals (most pivots then have
a_qq < a_pp), a diagonal and a zero matrix. Eigenvalues are compared with those
of the harvested 28-bit matrix, by magnitude, since the working matrix of a
weak bin can have large negative eigenvalues:

============================================================ ================== ==============
Check                                                        Tolerance          Largest seen
============================================================ ================== ==============
Eigenvalues above 2^-10 of the largest, error / largest      2^-10              3.3 · 10^-4
Smaller eigenvalues, error                                   32 LSB             8 LSB
Eigenvector residual ``||A·v − λ·v||`` / largest, 6 sweeps   2^-10              3.4 · 10^-4
Off-diagonal norm / matrix norm, 6 sweeps                    2^-12              1.0 · 10^-4
Off-diagonal norm after each sweep                           0.75 × before,     met
                                                             or the floor
Magnitude of a_pq after its pivot                            1/16 of before,    met
                                                             + 2^-14 · norm + 4
============================================================ ================== ==============

Random matrices need 6 sweeps for the residual; their eigenvalues are within
tolerance after 4. ``model/check_eigen.py`` holds its cases to 2^-11 in the
first row.

``model/accuracy_study.py eigen`` measures the first four rows on two
populations. On 150 matrices whose samples are whole quarter turns, the rounded
coefficients are slightly more than unitary, and the first row reaches
5.2 · 10^-4. A few per cent of scenes with several sources need 8 sweeps for the
next three rows: of 300 scenes of three sources on a 4 x 4 grid, after 6 sweeps
8 miss the off-diagonal row (up to 2.8 · 10^-3), 4 the small eigenvalues (up to
302 LSB) and 1 the residual (2.3 · 10^-3), and after 8 all meet the four rows.
8 of the 150 quarter-turn matrices also miss the off-diagonal row after 6
sweeps (up to 4.7 · 10^-4) and meet it after 8.


Verification
------------

The reference model (``model/bfe/eigen.py``) defines every step above exactly,
so you verify the RTL against it and not against floating point:
``harvest(words)`` gives the shift and the working matrix, ``solve(A, sweeps)``
the eigenvalues, V and the final matrix, all as integers in slot coordinates.
The RTL must match it bit for bit in ``eig_values``, ``eig_ctx.shift`` and every
word read through ``vec_rd_*``. ``model/check_eigen.py`` runs the floating-point
comparison above and fails with ``--flip-sign``.

The RTL carries immediate assertions that fail a pivot over 112 cycles, any
bank asked for twice in one cycle, a write queue overflow, coefficients that
arrive in another cycle than 34, ``harv_start`` while ``eig_idle`` is low and
``vec_rd_en`` without ``eig_done``.

If you change the pivot program, rerun ``model/jacobi_schedule.py``; if you
change the lane's operation order or latencies, recheck the write queue depths
for every slot pair and exchange bit, because the queues have no room to spare.

The unit testbench (``tests/unit/run_eigensolver.sh``) generates eight bins
from the model (shifts from −10 to +19, 1, 2 and 6 sweeps, the zero matrix),
drives the harvest with gaps in the second pass, reads every eigenvector word in
a random order and resets the cluster in the middle of a solve before starting
a bin in the first cycle after the reset. It runs in Verilator and in the
four-state simulator and prints ``FIGURE pivot_cycles 105``. It then drives the
rotation lane alone with 3,000 operations from the model's lane function, back
to back and with idle cycles, new coefficients every 1 to 12 operations and the
ends of the coefficient and operand ranges, which a solve never reaches.
