Imager
======

The imager turns the eigenvalues and eigenvectors of one bin into a map of
``width`` by ``height`` pixels. For each pixel direction it forms the
functional-beamforming value

.. math::

   s = \sum_k \left| g^H w_k \right|^2, \qquad
   w_k = \lambda_k^{1/(2\nu)} v_k ,

where :math:`g` is the steering vector of the pixel and :math:`v_k` the
eigenvector in slot :math:`k`, and streams :math:`\nu \log_2 s` as one signed
32-bit word per pixel.

The module ``imager`` (parameter ``LANES``, default 2, legal 2 to 4) holds four
kinds of unit, which work on the core clock:

.. list-table::
   :header-rows: 1

   * - Unit
     - Work
   * - ``scaling``
     - Computes the root factor of every eigenvalue, multiplies it into the
       eigenvector and writes the coefficients into the lane memories
   * - ``steering``
     - Computes the 16 phases of the next pixel, keeps two banks of phases and
       broadcasts the phasor of the current step to every lane
   * - ``proj_lane`` (``LANES`` instances)
     - Reads its own ``rf_128x64`` every cycle and accumulates the squared
       projections of its eigenvectors
   * - ``map_out``
     - Adds the lane sums, forms the map word and streams it from a skid buffer

Lane ``l`` owns the slots ``l*E`` to ``l*E+E-1``, where
``E = (16 + LANES - 1) / LANES``. Slots 16 and above hold zero coefficients.


Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Core clock, synchronous active-low reset
   * - ``test_mode``
     - in
     - 1
     - Opens the clock gates of the lane memories and phase banks
   * - ``eig_done``
     - in
     - 1
     - The eigenvalues, eigenvectors and context of a bin are ready, held
       until ``eig_release``
   * - ``eig_values``
     - in
     - 448
     - Slot ``k`` at ``[28k +: 28]``, signed, working scale
   * - ``eig_ctx``
     - in
     - ``bin_ctx_t``
     - Context of the bin (bin, shift, nu, width, height, u0, v0, du, dv,
       wavenumber)
   * - ``vec_rd_en``, ``vec_rd_addr``
     - out
     - 1, 8
     - Read of element ``mic`` of eigenvector ``slot``,
       ``vec_rd_addr = {slot, mic}``
   * - ``vec_rd_data``
     - in
     - 64
     - ``{re[31:0], im[31:0]}``, Q2.26 sign-extended from 28 bits, valid two
       cycles after ``vec_rd_en``
   * - ``eig_release``
     - out
     - 1
     - One-cycle pulse, the imager no longer reads the eigenvectors, values
       or context of the bin
   * - ``mic_pos``
     - in
     - 512
     - Microphone ``i`` at ``[32i +: 32]``, x in bits 15:0 and y in bits
       31:16, signed
   * - ``map_tvalid``, ``map_tready``
     - out, in
     - 1, 1
     - AXI4-Stream handshake
   * - ``map_tdata``
     - out
     - 32
     - Map word
   * - ``map_tlast``
     - out
     - 1
     - Last pixel of a row
   * - ``map_tuser``
     - out
     - 5
     - Bit 0 first pixel of a map, bits 4:1 bin
   * - ``busy``
     - out
     - 1
     - A bin is in scaling or mapping, or words of a map are still to leave
   * - ``map_done``
     - out
     - 1
     - One-cycle pulse after the last word of a map is transferred


Operation of a bin
------------------

A bin passes through the imager in four steps.

1. When ``eig_done`` rises, ``scaling`` finds the largest eigenvalue and its
   exponent ``e`` (phase A). This step can run while the lanes are still
   producing the previous map. The eigensolver must drop ``eig_done`` for at
   least one cycle after ``eig_release`` before it presents the next bin.
2. As soon as the last pixel of the previous map has been read from the lane
   memories, ``scaling`` computes the root factor of each slot and writes all
   ``16*E`` words of every lane memory (phase B).
3. When phase B is done and ``map_out`` holds no unfinished pixel of the
   previous map, the imager copies the context of the bin and ``e`` into its
   map registers, pulses ``eig_release`` and starts the map.
4. The lanes take one pixel after the other, and ``map_out`` streams one word
   per pixel.

Every setting that more than one unit uses (nu, shift, wavenumber, grid, map
size and ``e``) comes from the map registers, which change only at the start
of a map. A register write therefore never changes a map in progress.
``mic_pos`` is used directly whenever the phases of a pixel are formed, so you
must change it only while the block is held and idle.

Pixels are produced in row-major order, ``y`` outer and ``x`` inner, with the
direction cosines

.. math::

   u = u_0 + x\,du, \qquad v = v_0 + y\,dv

computed exactly as integers in units of :math:`2^{-15}`.


Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - Eigenvalue :math:`\lambda_k`
     - 28-bit signed integer, working scale
   * - Eigenvector element
     - 28-bit signed, Q2.26
   * - Root factor :math:`m_k`
     - 21-bit unsigned, Q1.20, at most 1.0 within the logarithm's error
   * - Coefficient (real, imaginary)
     - 18-bit signed, Q1.17, limited to :math:`\pm(2^{17}-1)`
   * - Phase :math:`\theta`
     - 20-bit unsigned, turns :math:`(\theta + 1/2)/2^{20}`
   * - Phasor (real, imaginary)
     - 18-bit signed, Q1.16
   * - Projection accumulator
     - 39-bit signed, per part
   * - Squared operand
     - 24-bit signed, limited to :math:`\pm(2^{23}-1)`
   * - Lane sum
     - 50-bit unsigned
   * - Total :math:`s`
     - 52-bit unsigned
   * - Map word
     - 32-bit signed, :math:`2^{16}` per unit of :math:`\nu \log_2`

Shifts written ``>>`` below are arithmetic and round toward minus infinity.


Scaling
-------

Floor
~~~~~

An eigenvalue at or below 16 working LSBs, negative ones included, gives
:math:`r_k = 0`, and its slot is written with zero coefficients. If every
eigenvalue is at or below the floor, ``e = 0`` and every word of the map is
``0x8000_0000``.

Logarithm
~~~~~~~~~

``scaling`` and ``map_out`` use the same shift-and-add logarithm. For an
integer :math:`a \ge 1`, let :math:`n` be the position of its leading one and
:math:`x` the top 27 bits of :math:`a` normalized so that bit 26 is set
(``x = a << (26 - n)`` or ``x = a >> (n - 26)``, truncating). Starting with
``z = 2^24``, the steps ``i = 1`` to ``24`` compute

``t = x + (x >> i)``, and if ``t < 2^27`` then ``x = t`` and ``z = z - C[i]``,

with the constants ``C[i] = round(log2(1 + 2^-i) * 2^24)``. The result is
``L = (n << 24) + z``, which is :math:`\log_2 a` in units of :math:`2^{-24}`.
Over random values below :math:`2^{52}` its error stays below 4.4 units
(:math:`2.6 \cdot 10^{-7}`).

Exponent and root factor
~~~~~~~~~~~~~~~~~~~~~~~~

For each live eigenvalue the root exponent is
``q = floor(L / (2*nu))``, formed by restoring division in 29 steps, in units
of :math:`2^{-24}`. Phase A takes ``q_max`` of the largest eigenvalue and sets

``e = (q_max + 2^24 - 1) >> 24``,

the smallest integer not below :math:`\max_k \log_2 r_k`. Phase B forms for
each live slot ``d = q - (e << 24)``, which is zero or negative apart from the
logarithm's error, and splits it
into ``w = d >> 24`` and ``f = d - (w << 24)``. The exponential starts with
``x = 2^26`` and ``z = f`` and for ``i = 1`` to ``24`` performs

if ``z >= C[i]`` then ``z = z - C[i]`` and ``x = x + (x >> i)``,

with the same constants. The root factor is ``m = x >> (6 - w)``, which
is :math:`r_k / 2^e` in Q1.20 within 1.2 LSB.

Coefficients
~~~~~~~~~~~~

Each element is multiplied by ``m`` one bit a cycle, the real and imaginary
parts side by side, and rounded:

``c = (v * m + 2^28) >> 29``, limited to :math:`\pm(2^{17}-1)`.

The coefficient is :math:`r_k v / 2^{e}` in Q1.17. The limit acts only where
an element times its factor reaches 1.0.

Lane memory word
~~~~~~~~~~~~~~~~

Slot ``k = l*E + j`` is written to lane ``l`` at address ``j*16 + mic``. The
64-bit word is

``{9'b0, c_re + c_im (19 bits), c_re (18 bits), c_im (18 bits)}``.

The sum serves the three-product complex multiplication of the lanes. Phase B
writes every address below ``16*E`` of every lane, zeros included, so the
memories need no initialization.


Steering
--------

Phase
~~~~~

The wavenumber :math:`k` (16-bit unsigned) is the number of turns per
position unit per unit direction cosine, in units of :math:`2^{-24}`. The
phase of microphone :math:`i` with position :math:`(X_i, Y_i)` is

.. math::

   P_i = k\,(X_i u + Y_i v) \;\mathrm{mod}\; 2^{39}, \qquad
   \theta_i = P_i \gg 19 ,

with :math:`u` and :math:`v` the integers of the pixel direction. The phasor
is :math:`g_i = \exp(-j 2\pi (\theta_i + 1/2) / 2^{20})`, so the phase is
the exact :math:`k(X_i u + Y_i v)/2^{39}` turns within
:math:`2^{-21}` turn. The hardware forms ``k*u`` and ``k*v`` modulo
:math:`2^{39}` once per pixel and then both products of each microphone with a
17 by 39 bit multiplier, two cycles a microphone.

Sine and cosine
~~~~~~~~~~~~~~~

The top three bits of :math:`\theta` select the octant ``o``. The lower 17
bits ``p`` are inverted for odd octants, which maps the angle onto
:math:`\alpha = (p + 1/2)\,\pi / 2^{19}` in the first octant. Bits 16:12 of
``p`` select one of 32 table entries

``C = round(cos(a) * 2^19)``, ``S = round(sin(a) * 2^19)``,
with ``a = (2j + 1) * pi / 256``,

and bits 11:0 give the remaining angle. The steps, all on integers, are::

   offset = 2*(p & 0xFFF) - 4095                      (odd, |offset| <= 4095)
   delta  = (offset * 25736 + 1024) >> 11             (remaining angle, 2^-22 rad)
   half   = ((delta >> 7) * (delta >> 7)) >> 9        (delta^2 / 2, 2^-22)
   cos19  = C - (((C >> 9) * half) >> 13) - (((S >> 5) * delta) >> 17)
   sin19  = S - (((S >> 9) * half) >> 13) + (((C >> 5) * delta) >> 17)
   cos16  = (cos19 + 4) >> 3
   sin16  = (sin19 + 4) >> 3

The octant then gives :math:`\cos\varphi` and :math:`\sin\varphi`.
Octants 1, 2, 5 and 6 exchange the two values, octants 2 to 5 negate the
cosine and octants 4 to 7 negate the sine. The phasor is
``g = (cos16 of phi, -(sin16 of phi))``. Each part differs from the exact
value by at most 0.86 LSB of Q1.16.

Banks and broadcast
~~~~~~~~~~~~~~~~~~~

Two banks of 16 phases work in turn. While the lanes use one bank, which
rotates by one phase a cycle, the other is filled with the phases of the next
pixel, which takes 42 cycles. A pixel starts only when its bank is full. The
phase at the head of the active bank passes through the sine and cosine
pipeline, and a register broadcasts

``{g_re (18 bits), -(g_re + g_im) (19 bits), g_re - g_im (19 bits)}``

to every lane. The lane memories are read five cycles after the bank rotates,
so that each coefficient and its phasor reach the lanes in the same cycle.
The banks are clocked through clock gates, which open only while a bank
rotates or fills.


Projection lanes
----------------

A lane reads one coefficient word a cycle and forms
:math:`g^* c` from three products,

.. math::

   k_1 = g_r (c_r + c_i), \quad k_2 = c_r(-g_r - g_i), \quad k_3 = c_i (g_r - g_i),

:math:`\mathrm{re} = k_1 - k_3`, :math:`\mathrm{im} = k_1 + k_2`, which is
exact. Each product is split at bit 9 of the coefficient. The six split
products are registered, joined into the real and imaginary terms in the next
stage and accumulated in the stage after that, sixteen terms per eigenvector,
into 39-bit registers. The finished projection :math:`p` is truncated and
limited,

``p' = p >> 13``, limited to :math:`\pm(2^{23}-1)`,

and its real and imaginary parts are squared six bits a cycle, so one 24 by 7
bit multiplier serves a lane. The operand and its digit are registered a cycle
before the multiplier, and the 31-bit product is registered as it is, with
its digit's place. The adder into the lane sum shifts it to the digit's
weight. The squares of the lane's ``E`` eigenvectors are added exactly into
the 50-bit lane sum.

The widths never overflow:

* Each term :math:`g^* c` is below :math:`(2^{16}+1)\cdot 2^{17}\sqrt{2} <
  2^{33.6}`, so 16 terms stay below :math:`2^{38}` and fit the 39-bit
  accumulator for any coefficients.
* For a unit-norm eigenvector :math:`|p| \le \|g\|\,\|c\| \le 2^{18}\cdot
  2^{17} = 2^{35}`, so the limit of :math:`p'` does not act unless the norm
  of an eigenvector reaches 2.
* A lane sum holds at most :math:`2E \le 16` squares below :math:`2^{46}`,
  which is below :math:`2^{50}`. The total of all lanes stays below
  :math:`2^{52}` for every legal ``LANES``.


Map word
--------

``map_out`` adds the lane sums into :math:`s`. If :math:`s = 0` the word is
``0x8000_0000``. Otherwise, with ``L`` the logarithm of :math:`s` described
under Scaling, the word is::

   level = L + ((2*(e + 13 - 33)) << 24)
   word  = ((nu * level + 2^7) >> 8) - (shift << 16)

The product ``nu * level`` is formed one bit of nu a cycle. The term
``2*(e + 13 - 33)`` undoes the fixed-point scaling exactly: the coefficients
carry :math:`2^{17-e}`, the phasors :math:`2^{16}` and the truncation
:math:`2^{-13}`, so :math:`s` is the working-scale value times
:math:`2^{2(33-e-13)}`. The subtraction of ``shift << 16`` refers the map to
the accumulated matrix instead of the block-normalized one. A bin whose
samples are all half as large therefore gives words exactly 131,072 lower for
any nu, apart from rounding in the eigensolver.

Because :math:`s < 2^{52}`, :math:`e \le 14` and :math:`\nu \le 255`, every
word other than ``0x8000_0000`` lies within :math:`\pm 2^{30}`, so the word
needs no saturation.


Output stream
-------------

``map_tvalid``, ``map_tdata``, ``map_tlast`` and ``map_tuser`` are driven by
flops of a two-entry skid buffer. The stream follows AXI4-Stream:

* Once ``map_tvalid`` is asserted, it stays asserted and the word, last and
  user bits stay unchanged until ``map_tready`` is high.
* Words leave in pixel order. ``map_tlast`` marks the last pixel of each row,
  ``map_tuser[0]`` the first pixel of a map and ``map_tuser[4:1]`` the bin.
* ``map_done`` pulses in the cycle after the transfer of the last word of a
  map.
* ``map_tvalid`` is low from the first clock edge at which ``rst_n`` is low.
  The top also gates it with the synchronized core reset, so it is low in the
  whole cycle in which that reset is first asserted.
* ``map_tlast`` and ``map_tuser`` are 0 while ``map_tvalid`` is low, except
  in the cycle in which the synchronized core reset first holds
  ``map_tvalid`` low, where they keep the held word's values.

The imager counts the pixels that have started but whose words have not been
transferred, and starts a pixel only while fewer than four are outstanding.
The four places behind the lanes (the total register, the map-word engine and
the two buffer entries) can always take these words, so back-pressure holds
the lanes and the phase generator between pixels and no word is lost. The
engine takes at most 50 cycles for a word, which is less than one pixel-bin
at every legal ``LANES``.


Timing
------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Cycles
   * - Pixel-bin, ``map_tready`` high
     - ``16*E``: 128, 96 and 64 at ``LANES`` 2, 3 and 4
   * - Phase A (exponent)
     - at most 95
   * - Phase B, live slot
     - at most 541, of which 416 for its 16 coefficient words
   * - Phase B, slot at or below the floor or missing
     - 17
   * - Fill of the next pixel's phases
     - 42
   * - Map word after the last read of its pixel
     - at most 67

During phase B the lanes are idle. With 16 live slots at ``LANES = 2`` this is
about 8,700 cycles a bin, 0.35% of a 160 by 120 map, which lowers the image
rate from 27.1 to 27.0 images/s.


Accuracy
--------

The bit-exact model ``bin_map`` and the floating-point reference
``bin_map_float`` (``model/bfe/imaging.py``) compute the same map, the latter
with exact roots, phases and logarithms. Its error in map-word LSBs is allowed
to be

.. math::

   |\Delta| \le 64 + 6\,\nu\,10^{L/20},

where :math:`L` is the level of :math:`s` below its peak in the map, in dB.
The first term covers the logarithm and rounding. The second covers the
18-bit coefficients and phasors, whose error in :math:`s` is about constant,
so its share grows as :math:`s` falls, and the map word multiplies it by
:math:`\nu`. Near the peak this is 0.003 dB plus 0.00028 dB per unit of
:math:`\nu`. ``model/check_imaging.py`` holds the model to this bound on
simulated scenes of one to three sources and of a rank-one matrix, for nu
from 1 to 255, and checks the level rule and the floor. The largest ratio of
error to bound is 0.5. With ``--bad`` it corrupts one eigenvector element of
the bit-exact input and must report FAIL.


Verification
------------

``tests/unit/run_imager.sh`` writes two sets of test vectors with the model
into ``build/imager``, runs the unit testbench ``tests/unit/imager_tb.sv`` in
Verilator and in the four-state simulator at ``LANES`` 2, 3 and 4, and ends
with a count of passed and failed runs. The simulator command comes from the
tool settings unless the ``SIMULATOR`` variable gives one. The testbench plays
the eigensolver, including the two-cycle read latency and changed
``eig_values`` and ``eig_ctx`` after each release, and compares every word,
last and user bit with the model. The runs cover:

* seven bins of simulated scenes with maps from 1 by 1 to 9 by 4 pixels, nu
  from 1 to 255, shift from -11 to 21, a bin below the floor and a high
  wavenumber,
* eight bins of random data with microphone positions, grid and wavenumber
  over their whole ranges and eigenvector elements up to 2.0, which drive the
  coefficient and projection limits,
* no back-pressure, with a check that pixels start exactly ``16*E`` cycles
  apart,
* random ``map_tready`` stalls in short bursts and in bursts long enough to
  hold the lanes,
* a reset in the middle of a map, after which the bins are presented again
  from the first cycle after the reset,
* the AXI4-Stream hold rule and ``map_tvalid`` low in reset.

The script also runs the lane testbench ``tests/unit/proj_lane_tb.sv`` in both
simulators. It writes 40 passes of one to eight eigenvectors into a lane's
memory, with every coefficient and phasor field drawn on its own up to the
limits above (coefficients :math:`\pm(2^{17}-1)`, their sum
:math:`\pm(2^{18}-2)`, phasor parts :math:`\pm 2^{16}` and their sums and
differences :math:`\pm 2^{17}`), and compares each lane sum with a direct
computation of the products, the 39-bit accumulation, the limit and the
squares.

With ``--bad`` one expected word of each set and one expected lane sum are
corrupted, and every run must fail.
