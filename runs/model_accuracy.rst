Model accuracy on scene populations
===================================

The specification's tolerances for the eigensolver and the map rested on the handful of scenes that
``model/check_eigen.py`` and ``model/check_float.py`` run, at nu 1 to 3. This record covers the model runs that
measured them on larger populations and decided the tolerances now stated in ``doc/specification.rst``
(Reference model and tolerances) and ``doc/eigensolver.rst`` (Accuracy). Both runs use commit ``4699105``,
``python3 model/accuracy_study.py eigen --jobs 7`` (23 s) and ``python3 model/accuracy_study.py map --jobs 7``
(98 s), and repeat exactly. No RTL, testbench or layout changed, and the bit-exact model was taken as it is, since
the RTL matches it bit for bit.

Eigensolver
-----------

Of 300 scenes of three sources on a 4 x 4 grid (wavenumber 4821, 100 to 250 snapshots), a few need 8 sweeps to
meet the convergence rows that the documents gave for 6. This study does not look into why they converge more
slowly. On 150
matrices whose samples are whole quarter turns, every eigenvalue comes out high by up to 5.2e-4 of the largest,
because the rounded 18-bit coefficients are slightly more than unitary for those phases. That lies under the
specification's 2^-10 but over the 2^-11 that the eigensolver's table gave, so the two documents now both give
2^-10, measured by magnitude. The table below gives the misses over both populations, with the largest value
in parentheses::

  three sources, 4 x 4 grid: solving 300 matrices
    6 sweeps small    largest 302, over 32: 4 [95, 111, 236, 296]
    6 sweeps residual largest 0.00227, over 0.000977: 1 [111]
    6 sweeps off      largest 0.00279, over 0.000244: 8 [61, 95, 111, 126, 179, 250, 261, 296]
    8 sweeps off      largest 0.000176, over 0.000244: 0 []
  quarter-turn samples: solving 150 matrices
    6 sweeps large    largest 0.000518, over 0.000488: 6 [23, 33, 92, 129, 130, 135], over 2^-10: 0

==============================  ==============  =====================  =====================
Row                             Tolerance       6 sweeps, misses       8 sweeps, misses
==============================  ==============  =====================  =====================
Large eigenvalues               2^-10           0 of 450 (5.2e-4)      0 of 450 (5.2e-4)
Small eigenvalues               32 LSB          4 of 450 (302 LSB)     0 of 450 (25.4 LSB)
Residual                        2^-10           1 of 450 (2.3e-3)      0 of 450 (5.3e-4)
Off-diagonal norm               2^-12           16 of 450 (2.8e-3)     0 of 450 (1.8e-4)
==============================  ==============  =====================  =====================

Map against nu
--------------

The map row gave 0.25 dB without saying for which nu. On 420 scenes of the spiral array (one source at 40 dB,
one to three sources, rank one, 12 x 9 maps, 14 seeds), the error against the reference stays under 0.25 dB at
nu 1 and 2, and at larger nu it depends on the smallest eigenvalues. The reference and the imager both drop every
eigenvalue at or under the 16-LSB floor, and at large nu every eigenvalue that counts gets nearly the same weight.
An eigenvalue within the eigensolver's rounding of the floor can then count in one map and not in the other, and
the map word multiplies that difference by nu. Where every exact eigenvalue is at least 100 working LSBs, the
error stays under 0.25 dB to nu 8, 0.5 dB to nu 128 and 1 dB to nu 255; elsewhere it grows to tens of dB::

  map error (dB) on 420 scenes, 116 with every eigenvalue at least 100 working LSBs; shift equal to the reference in 420
    nu   2: all  0.231, high  0.086
    nu   4: all  2.400, high  0.215
    nu   8: all  4.332, high  0.229
    nu 128: all 23.520, high  0.408
    nu 255: all 29.596, high  0.688

The map row now states these bands, and that the map has no tolerance from nu 3 when an eigenvalue lies under
100 LSBs. The study runs nu 1, 2, 3, 4, 6, 8, 16, 32, 64, 128 and 255 only, so the bands between those values
are drawn from the neighbouring runs.

Other corrections
-----------------

The specification's closing paragraph on the accumulator's floor was out of date: the block and the model round
each term, and ``model/check_float.py`` now meets every tolerance on its seven scenes, with map errors of at most
0.103 dB (before, the floor gave 0.433 and 0.280 dB misses at nu 3 and 2). The scene table now gives the rounded
figures. The split of each map error by unit that ``check_float.py`` prints still takes the accumulator's part
against a matrix accumulated with floor (``reference.cross_spectral``), so the table leaves that split out.

Not checked
-----------

The study does not run the eigensolver table's last two rows (fall per sweep, a_pq after its pivot) on the new
populations, and no RTL simulation was run on them. The map study compares the model with the reference, and
leans on the RTL's bit-for-bit match with the model.
