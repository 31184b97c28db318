Testbench
=========

The top-level testbench ``bfe_tb`` checks ``bfe_top`` from its ports and registers alone. It was written from
:doc:`interface` and :doc:`specification`, not from the RTL, and it places the design once, as ``dut``, with its
default parameters. It drives the spectrum input as a channelizer, takes the map stream as the display pipeline,
reads and writes the registers as software over APB, and compares every map word and every eigenvalue with the
cases that the bit-exact model writes into ``tests/cases``. Each run is chosen with ``+test=NAME``.

Running it
----------

``tests/run_bench.sh`` builds the testbench once with Verilator and runs every test, printing one line a run, the
figures and a summary. It exits non-zero if any run fails. Name tests to run only those, and add ``--sim`` to run
them through the four-state simulator instead, by way of ``tools/simulate.sh``, which takes the file list, the top
module and the plusargs:

.. code-block:: sh

   tests/run_bench.sh
   tests/run_bench.sh framing apb_reset
   tests/run_bench.sh --sim

The script takes the design files from ``design.json`` and the testbench files from ``tb/bfe_tb.f``, and writes its
logs into ``build/bench``, or into the folder that the variable ``BENCH_BUILD`` names. The build takes about 13 s on
four threads, the twelve runs of the sign-off list about 12 to 15 s together, and ``drop_saturation`` about 6 s.

Each run reads these plusargs:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Plusarg
     - Meaning
   * - ``+test=NAME``
     - The run, from the table under Runs
   * - ``+period_ns=P``
     - Period of ``core_clk`` in ns, 1.0 by default. The sign-off command adds it last.
   * - ``+case=NAME``
     - Another case folder for a run that reads one
   * - ``+cases=FOLDER``
     - Another folder of cases, ``tests/cases`` by default
   * - ``+apb_period_ns=P``
     - Another ``apb_clk`` period
   * - ``+seed=N``
     - Another draw of gaps, disturbances and ``map_tready`` patterns

Every run ends with ``BENCH PASS`` or ``BENCH FAIL`` as the last line of its own output, and a failing run reports
its failures through ``$error``. Each failure is printed on a line of its own, with its time and the word
``ERROR``. A watchdog fails a run that has not finished within its time limit, and every wait inside a run has its
own limit. A run's limit is about 2.5 times the cycles that it takes, and a run also ends at once when four APB
transfers have timed out, since every later step needs the register port. Both keep a broken design from holding
up the sign-off's mutant runs.

Clocks and resets
-----------------

``core_clk`` takes its period from ``+period_ns``. ``apb_clk`` starts 3.37 ns after time 0 with a period of 10 ns,
or 10.03 ns in the runs ``angle_range``, ``framing``, ``apb_reset``, ``bin_order`` and ``apb_reset_alone``, so that
its edges slide across the core clock. The testbench samples outputs at the rising edge and changes its inputs
0.2 of a period after it (1 ns after an ``apb_clk`` edge). It changes a reset pin only at a time that is at least
a tenth of a period away from any edge of either clock, so that no result depends on which of two simultaneous
events the simulator takes first.

Each run starts by asserting both resets for three ``apb_clk`` cycles and releasing ``apb_rst_n`` and then
``core_rst_n`` between clock edges. No output is judged before the first reset has taken effect. Every later reset
also stays low for at least three cycles of its own clock, as the interface requires.

Checks on every run
-------------------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Port
     - Check
   * - Spectrum input
     - ``spec_ready`` is low from the third ``core_clk`` edge at which ``core_rst_n`` is low until the third edge
       after it rises. After 2,000 cycles without a transfer, the two empty buffers take the next 32 words offered
       on consecutive edges. Once HOLD has been set for 2,000 cycles, ``spec_ready`` is high from the third cycle
       after the accumulator can have read every complete snapshot, counting 68 cycles a snapshot from the cycle
       after its last word or after the snapshot before it. While a case's words are sent under HOLD, the
       snapshots after the third are taken one every 68 cycles.
   * - Spectrum input, every cycle
     - A model of the two snapshot buffers judges ``spec_ready`` at every edge from the fourth edge after a core
       reset. A snapshot's 68 reads start in the cycle after its last word or after the last read of the snapshot
       before it, and its buffer is free from the cycle after its last read. ``spec_ready`` must be low exactly
       while both buffers hold a snapshot. A harvest goes ahead of waiting snapshots, so while one can start
       (HOLD clear or being written, and for 500 cycles after it is set) the model keeps an interval for each
       last read and narrows it from the port in the cycles that only the port can decide. See Spectrum input
       with HOLD clear.
   * - Map output
     - ``map_tvalid`` is low over the same edges. Once ``map_tvalid`` is high without ``map_tready``, it stays high
       and ``map_tdata``, ``map_tlast`` and ``map_tuser`` hold until the transfer, unless ``core_rst_n`` falls.
       Every word is checked for ``map_tuser[0]`` on pixel (0, 0) only, ``map_tlast`` on x = W - 1 only, the bin
       in ``map_tuser[4:1]``, its place in its map and its map in the sequence. No word may come beyond the
       expected maps.
   * - APB
     - ``apb_pready`` comes within 400 cycles, is never high in the setup phase (``apb_psel`` high and
       ``apb_penable`` low), outside an access or in two cycles in a row. ``apb_pslverr`` is high only with
       ``apb_pready`` and exactly when the address is unmapped or the core is in reset. ``apb_prdata`` is 0 in the
       last cycle of a write and of an error. From the third ``apb_clk`` edge of an APB reset to the third edge
       after it, ``apb_pready`` and ``apb_pslverr`` are low and ``apb_prdata`` is 0. At the rated clocks an access
       takes 5 ``apb_clk`` cycles, and 6 when its setup phase directly follows the cycle in which the previous
       access completed.
   * - Test mode
     - While ``test_mode`` is 1 the resets act from their pins. ``spec_ready`` and ``map_tvalid`` are then low at
       every edge at which ``core_rst_n`` is low and at the first edge after it rises, and the APB outputs are low
       from the second edge of an APB reset to the first edge after it.
   * - Unknown values
     - From 8 cycles after a reset, ``spec_ready``, ``map_tvalid``, ``apb_pready`` and ``apb_pslverr`` are never
       unknown, nor the map word while ``map_tvalid`` is high, nor ``apb_prdata`` in a read's last cycle. This
       check acts only in the four-state simulator.
   * - Scan
     - ``scan_out`` stays 0. ``scan_en`` is held at 0, and ``test_mode`` is 0 except in one part of ``apb_reset``.

Reference cases
---------------

A case folder holds the configuration writes, the spectrum words, and the expected eigenvalues and map words of
every bin that it images, in the format given in ``tests/cases/README.rst``. The testbench checks that the number of
bins whose snapshot count reaches SNAPSHOTS, and the number of map words, agree with the case's counts.

In the basic scenario the testbench resets the block, applies the writes while HOLD is 1, sends every word while
honouring ``spec_ready``, waits 300 cycles after the last word is taken and clears HOLD. A watcher then polls EVENTS
every 20 ``apb_clk`` cycles. When EIG_DONE is set it reads EIG_INFO, EIGENVALUE[0] to [15] and EIG_INFO again,
clears EIG_DONE, and compares the bin, the shift and all 16 eigenvalues with the next bin of the case. Meanwhile
every map word is compared with the case. At the end the testbench compares DROPS, MAP_COUNT, EVENTS, EIG_INFO and
STATUS with the values that the scenario gives, and checks that MAX_PIVOT lies between 1 and 112.

Some runs also use snapshots that the testbench makes itself. It then checks a relation between bins instead of a
value: two bins that receive the same snapshots under the same settings must give the same eigenvalues and the
same map words. A bin of zero samples must give shift 0, sixteen zero eigenvalues and 0x8000_0000 in every map
word, because all its eigenvalues lie at the floor.

Runs
----

The cycles are ``core_clk`` cycles of simulated time. The seconds are the Verilator wall time of each run in the
bench check of the mutant run named under Mutant score, on a shared machine.

.. list-table::
   :header-rows: 1
   :widths: 14 31 33 12 10

   * - Run
     - Drives
     - Checks
     - Covers
     - Cycles, s
   * - ``workload``
     - Case ``sustained`` (15 bins, 16 x 8 maps, one sweep). Once the first bin is solved, full-scale snapshots
       arrive in it back to back until the end, while the lanes image and the eigensolver solves the next bin.
       After three maps, a third into the fourth, it moves GRID_ORIGIN by one step, doubles GRID_STEP and halves
       MAP_SIZE.
     - Six maps and their eigenvalues against the model. Prints ``FIGURE pixel_bin_cycles`` over the first three
       maps (``map_tready`` high) and fails it outside 128 +/- 0.5, ``FIGURE pivot_cycles`` from MAX_PIVOT (at
       most 112), and ``FIGURE workload_start_ns`` and ``FIGURE workload_end_ns`` around the second map, in which
       every lane is busy. The fifth map keeps the old grid although the next bin's solve ends during it, and the
       sixth holds the model's pixel (2x + 1, 2y + 1). DROPS.SNAPSHOTS counts the snapshots beyond 1023.
     - throughput, pivot, power, R8
     - 156,000, 1.3
   * - ``eig_compare``
     - Cases ``random_hermitian``, ``rank1`` and ``one_source_40db``, each after a reset of both domains, the
       first with ``map_tready`` high in 70% of cycles
     - Eigenvalues, shifts and maps against the model, counters and status at the end
     - R1, R4, R7
     - 278,000, 1.5
   * - ``angle_range``
     - Case ``angle_range``, with gaps of 1 to 7 cycles before a quarter of the words
     - As ``eig_compare``
     - R2
     - 78,000, 0.4
   * - ``snapshot_gaps``
     - Case ``random_hermitian`` twice. Snapshots are paced 66 to 76 cycles apart, so that the accumulator sees
       gaps of 0 to 7 cycles. HOLD is cleared while later snapshots still arrive, and each bin is sent again once
       its map starts, with HOLD cleared a third of the way through so that the next harvest runs among those
       snapshots.
     - Both rounds against the model, since a bin sent again equals its first round. The RTL's assertion fails any
       bank that sees two accesses in a cycle. Under HOLD some paced snapshots end in the cycle in which the
       accumulator issues the last read of the snapshot before, and ``spec_ready`` must then stay high.
     - R3
     - 248,000, 1.3
   * - ``framing``
     - Case ``random_hermitian`` with a cut burst of 1 to 15 words of another bin, or 1 to 3 (sometimes 16) words
       tagged 15, before a third of the snapshots, then 65,600 words tagged 15 in a row. A third of the way into
       the first map it offers words 0 to 7 of bin 3 and asserts ``core_rst_n`` while word 7 waits. During the
       reset it reads ID and writes SNAPSHOTS. In the first cycle after the reset it offers word 0 of the case and
       starts the first configuration write. Once the case is loaded again it clears HOLD and resets the core 40
       to 340 cycles later, in and after the first harvest, six times with the case loaded again each time, and
       then runs the case to the end.
     - DROPS.WORDS and EVENTS before the reset, and DROPS.WORDS held at 0xFFFF after the run of tag-15 words.
       Both accesses in the reset answer PSLVERR. The first write after the reset either answers PSLVERR with no
       effect or takes effect. Every register at its reset value or as written. The whole case after the last
       reset against the model.
     - R5, core reset alone
     - 283,000, 1.5
   * - ``apb_reset``
     - Every register written with ones and a pattern, writes to read-only and unmapped addresses and with address
       bits 1:0 set. Then 29 trials, each asserting ``core_rst_n`` 0.1 to 70 ns after an ``apb_clk`` edge for
       3.3, 27.7 or 180 ns, around a write of SNAPSHOTS or a read of ID that starts 10 ns after the edge. Each
       release is followed by a read in its first ``apb_clk`` cycle. Then, with ``test_mode`` at 1, a core reset
       of three cycles and an APB reset of three cycles, the latter followed by a read of ID in the first
       ``apb_clk`` cycle after it. Last, with ``test_mode`` at 0 again, one bin of one snapshot is imaged.
     - The register map (field masks, read-only, unmapped, RW1C). Each access completes. One that ended before the
       reset answers PSLVERR = 0, and one made inside the reset answers PSLVERR = 1. A write that answered PSLVERR
       left SNAPSHOTS at 16. The first read after a release answers without PSLVERR. The sweep must see both
       answers. In test mode ``spec_ready`` is low at the first edge after the core reset rises and high at the
       second, and the read after the APB reset returns ID without PSLVERR.
     - R6, C2, test mode
     - 40,000, 0.2
   * - ``backpressure``
     - Case ``one_source_40db`` with ``map_tready`` high in 70% of cycles. After the first row of the first map,
       ``map_tready`` is held low while 1,030 full-scale snapshots go to the first bin and the same first 1,023 to
       a bin that the case leaves empty, given the same wavenumber. The remaining maps see ``map_tready`` high in
       70% of cycles with low stretches of 100 to 480 cycles, which outlast a pixel, so that the second entry of
       the map port's buffer takes words of every kind.
     - No map word moves during the stall. DROPS.SNAPSHOTS = 7 and SNAP_CAP. Afterwards the case's maps against the
       model, and the two capped bins equal to each other in eigenvalues and maps, in cyclic order.
     - R7
     - 407,000, 2.4
   * - ``config_mid_bin``
     - Case ``nu_mid_bin`` (bins 0, 1, 2). A third into the first map it writes NU + 2, moves GRID_ORIGIN by one
       step, doubles GRID_STEP and halves MAP_SIZE. Once the third bin has started it writes NU back and sends bin
       0 again.
     - Bins 0 and 1 against the model at the old settings. The third bin and bin 0 again come as (W / 2) x (H / 2)
       maps whose pixel (x, y) is the model's pixel (2x + 1, 2y + 1). Bin 0 again matches the model word for word,
       and the third bin must differ from it in some word, since NU changed.
     - R8
     - 178,000, 1.1
   * - ``snapshot_limits``
     - Made snapshots, one sweep, 3 x 2 maps. MIC_POS and WAVENUMBER are written and MIC_POS read back in one
       burst of transfers, each setup phase in the cycle after the previous transfer completed. SNAPSHOTS = 0
       with a small snapshot once in bin 2 and twice in bin 6, whose largest diagonal entry is then 2,583 and
       5,166, and a full-scale snapshot three times in bin 4 and six times in bin 9. Bin 13 gets one snapshot along
       the steering vector of pixel (0, 0). Then SNAPSHOTS written with 2000 and with 1023, and 1022 snapshots in
       bin 11, then a 1023rd, then two more with SNAPSHOTS = 2. Last, under HOLD, the same two snapshots go to
       bins 12 and 5 and two zero snapshots to bin 3.
     - SNAPSHOTS reads 0 and 976 as written. The four bins are imaged and no other bin starts. A bin with twice
       the snapshots has the same eigenvalues, a shift lower by 1 and every map word 65,536 higher. Pixel (0, 0)
       is the peak of the map of bin 13. 1022 snapshots do not start bin 11 and the 1023rd does. Imaging goes on
       afterwards. The search from bin 11 takes bins 12, 3 and 5 in that order, bin 5 equals bin 12, and bin 3
       gives the empty map. Every chained transfer takes 6 ``apb_clk`` cycles once 300 ns have passed since the
       reset.
     - C3, C4
     - 259,000, 1.6
   * - ``bin_order``
     - Case ``sparse_bins`` (bins 2, 9, 12, with 7 snapshots in bin 5). HOLD is set in the middle of the first
       map and cleared 5,000 cycles after the block is idle. Then bin 9 is sent again under HOLD and, while it
       solves, bins 2 and 12. Bins 12 and 9 are sent once more after the second harvest of bin 12.
     - STATUS is 0 while busy, and 0x3 once the two bins that had started have finished, with no other bin started.
       Every map against the model in the cyclic order 2, 9, 12, 9, 12, 2, 9, 12, with bin 5 never taken.
     - C4, C5
     - 394,000, 2.0
   * - ``apb_reset_alone``
     - Case ``random_hermitian``, with full-scale snapshots arriving in the first bin once it is solved. During the
       first map ``apb_rst_n`` is asserted six times, for 31.9 to 51.9 ns, at different points of a write, and a
       write and read-back follow in the first ``apb_clk`` cycle after each release.
     - The first access after each APB reset works. Registers keep their values. The maps and eigenvalues against
       the model.
     - R6, APB reset alone
     - 126,000, 0.8
   * - ``half_amplitude``
     - Case ``half_amplitude``
     - Against the model, and bin 4 against bin 3: every map word 131,072 lower, shift larger by 2, eigenvalues
       equal
     - C1
     - 98,000, 0.5

All twelve runs take about 2.5 million cycles and 14.5 s in Verilator. The same runs pass in the four-state
simulator. The bench has six more runs, which the sign-off list leaves out: ``drop_saturation`` (see Tests at the
limits) and the five runs of the statistics clear (see Statistics clear).

Spectrum input with HOLD clear
------------------------------

The start of a harvest depends on the eigensolver, which the ports do not show, so the model of ``spec_ready``
treats every snapshot that arrives while a harvest can start as possibly held back by one. Its start then lies
between its nominal start and 400 cycles later, and so does its last read. In a cycle in which both buffers are
full and the first one's last read may or may not have passed, the port decides: a high ``spec_ready`` places the
last read before that edge, and a low one after it. The next snapshot's interval follows from the narrowed one.
In every other cycle the model gives ``spec_ready`` exactly and the port must match it.

Where the port fixes both the last read of a snapshot and its nominal start, the bench checks how late it
started. A harvest streams 136 words, pass 0 at one a cycle and pass 1 at one every two to four cycles, after a
start and a pause of a few cycles, so it holds a snapshot that waits behind another for 209 to 349 cycles. The
bench accepts 0 or 200 to 400 cycles for a waiting snapshot, and up to 400 for one that arrived at an idle
accumulator. Two snapshots held back by harvests must start at least 12,720 cycles apart, the solve of one sweep,
because the eigensolver takes no bin during a solve.

A snapshot for a bin that has received 1,023 snapshots since the reset may be dropped at the cap, and its buffer
is then free in the cycle after the accumulator takes it. Where no harvest can have restarted the bin, the drop is
certain and the buffer must be free one or two cycles after its nominal start, otherwise the model allows 0 to
68 cycles.

Every run prints the cycles that the model judged, those of them in which a harvest could start, the cycles that
the port decided, and the harvests that it saw. The run ``workload`` must judge at least 100,000 cycles in which a
harvest could start and see at least two harvests, or it fails.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles judged
     - With a harvest possible
     - Decided by the port
     - Harvests seen, cycles held
   * - ``workload``
     - 149,159
     - 142,655
     - 6,725
     - 3, 265
   * - ``snapshot_gaps``
     - 247,143
     - 230,087
     - 801
     - 3, 257 to 263
   * - ``bin_order``
     - 393,820
     - 337,425
     - 313
     - 2, 10 and 265
   * - ``backpressure``
     - 405,515
     - 264,252
     - 1,679
     - 0
   * - ``drop_saturation``
     - 1,242,734
     - 46,030
     - 0
     - 0

The hold of 10 cycles in ``bin_order`` belongs to a snapshot that arrived while a harvest was already running.

Tests at the limits
-------------------

Four tests reach limits that the sign-off runs do not. Each has a target in ``tests/tests.mk``, which writes into
``build/tests`` or into the folder that ``TESTS_OUT`` names. The times are wall times on four threads, builds
included.

.. list-table::
   :header-rows: 1
   :widths: 22 22 44 12

   * - Limit
     - Target
     - What runs
     - Time (s)
   * - Working word range
     - ``test-word-range``
     - ``model/check_word_range.py``, then ``tests/unit/run_eigensolver.sh --bound`` in Verilator and the
       four-state simulator
     - 27
   * - DROPS.SNAPSHOTS at 0xFFFF
     - ``test-drop-saturation``
     - Testbench run ``drop_saturation`` (1.24 million cycles, 6.4 s)
     - 21
   * - MAP_COUNT at 2^32
     - ``test-map-count``
     - ``tests/unit/run_apb_regs.sh --map-count``, in Verilator and the four-state simulator
     - 46
   * - ``spec_ready`` with HOLD clear
     - ``test-spec-ready``
     - Testbench runs ``workload``, ``snapshot_gaps`` and ``bin_order``
     - 18

Working word range
~~~~~~~~~~~~~~~~~~

The harvest keeps the low 28 bits of each scaled part without saturating. ``check_word_range.py`` builds 20 bins
with the accumulator model, 19 of them from 1,023 snapshots, the most that a bin holds, checks that a 1,024th
snapshot is dropped and that no entry wraps in 32 bits, and runs the harvest and 15 sweeps (the largest SWEEPS)
of the bit-exact eigensolver model. It fails if any 28-bit working or eigenvector word, 18-bit vectoring word or
20-bit rotation word leaves its range before the model wraps it, or if a working matrix entry reaches 2^26. The
bins are:

* full-scale samples (-2^17 - 2^17 j) at every microphone, the largest diagonal entry that the input can give,
  1,023 x 2^21 = 2,145,386,496, and a rank-1 matrix whose largest eigenvalue is 16 times it,
* the four full-scale corners in quarter turns, half turns and 12 random patterns, two patterns alternating, and
  a new random pattern in every snapshot,
* one full-scale snapshot (shift -1),
* samples next to the term's rounding point, 1,023 snapshots whose terms round to 1 (shift 11), and 1,022
  snapshots whose terms round to 0 followed by one that gives a diagonal entry of 1 (shift 20, the largest).

The largest scaled entry at the harvest is 2,095,104, that is (2^10 - 1) 2^11, from the 1,023 full-scale
snapshots with shift -10. Through the sweeps the largest working matrix entry is 33,523,041, the largest
eigenvalue at 0.4995 of 2^26, and the largest 28-bit word of all is 2^26, an eigenvector element of 1.0. The
words therefore stay within half of the 28-bit range. Because each rounded term obeys ``|term_ij| <= max(term_ii,
term_jj)``, an off-diagonal part can never exceed twice the largest diagonal entry, so the scaled entries stay
below 2^22 at any shift.

The unit testbench then runs nine of these bins (15 sweeps for the full-scale one, 6 for the others) through
the eigensolver RTL and compares the shift, the eigenvalues and every eigenvector word with the model, bit for
bit.

DROPS.SNAPSHOTS at 0xFFFF
~~~~~~~~~~~~~~~~~~~~~~~~~

The run ``drop_saturation`` makes the small setup of ``snapshot_limits`` and, under HOLD, sends the same 1,023
full-scale snapshots to bins 6 and 9. It then drops 65,533 snapshots for bin 6, checks that they take 16 cycles
each since a dropped snapshot frees its buffer at once, and reads DROPS as 0xFFFD_0000. Four more single drops
must read 0xFFFE_0000 and then 0xFFFF_0000 three times, and 300 more leave 0xFFFF_0000. EVENTS.SNAP_CAP is set and
DROPS.WORDS stays 0. HOLD is then cleared, and the two bins must give the same shift, eigenvalues and map words.
The run is not in the sign-off list of ``design.json``, which already holds twelve runs, the most that the
sign-off command takes, and it would add about 6 s to every bench, mutant and netlist repeat.

MAP_COUNT at 2^32
~~~~~~~~~~~~~~~~~

The unit testbench of the APB bridge and register file (``tests/unit/apb_regs_tb.sv``) drives ``map_done`` at
the register file. With ``+map_count`` it presets the counter to 0xFFFF_FFFD through the hierarchy, because 2^32
maps cannot be simulated (the bare register file takes about 8 minutes for 2^32 cycles in a compiled harness).
Over APB it must read 0xFFFF_FFFE, 0xFFFF_FFFF, 0 and 1 after single maps, each with EVENTS.MAP_DONE set, then 2
after four maps in consecutive cycles from 0xFFFF_FFFE, and 0 after a core reset. The same test also runs in the
testbench's full sequence (``tests/unit/run_apb_regs.sh``).

How each was seen to fail
~~~~~~~~~~~~~~~~~~~~~~~~~

Each check was run once on a bad input. The patched RTL files are copies in the build folder, built with the
rest of the file list.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Check
     - Bad input
     - Result
   * - ``check_word_range.py``
     - ``--floor-terms``, the floored accumulator term that the design had before rounding was adopted
     - Bin of 1,022 near-zero snapshots gives a working part of -1,071,644,672, FAIL
   * - Eigensolver at the bound
     - ``eig_harvest.sv`` finding the bit length of the largest diagonal entry over bits 0 to 29
     - The six bins of 1,023 full-scale snapshots mismatch in shift, eigenvalues and eigenvectors
   * - ``drop_saturation``
     - ``accumulator.sv`` with a drop counter that wraps
     - DROPS reads 0x0000_0000 after 65,536 drops
   * - ``drop_saturation``, 16 cycles a drop
     - The bench's limit planted at 15.5 cycles
     - Fails at 16.00 cycles
   * - MAP_COUNT at 2^32
     - ``bfe_regs.sv`` with a counter that saturates
     - Reads 0xFFFF_FFFF where 0 is due
   * - ``spec_ready`` with HOLD clear
     - ``front_end.sv`` that holds ``spec_ready`` low and takes no word while harvest pass 1 streams
     - All twelve sign-off runs fail on ``spec_ready``, where the bench before this model passed all twelve
   * - Harvest hold, spacing and the ``workload`` floor
     - The bench's limits planted at 300 cycles, 30,000 cycles and 200,000 judged cycles
     - ``workload`` fails on each of the three

Statistics clear
----------------

A write of any value to DROPS clears both of its fields, and a write to MAX_PIVOT clears it. The register model
of the testbench therefore sets the expected DROPS to 0 on a write that completes without ``apb_pslverr``. In the
sign-off list, ``apb_reset`` checks that the write pattern's write to DROPS clears three counted words and that a
write to MAX_PIVOT clears it, and ``backpressure`` ends with a clear of seven counted snapshot drops. The tests
below check the clear in detail. ``make test-clear`` runs them, writing into ``build/tests/clear``, and ``make
tests`` includes it. It takes about 90 s on six threads, builds included, of which ``clear_saturated`` takes
about 9 s. The five runs are not in the sign-off list of ``design.json``, which already holds twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Test
     - What it checks
   * - ``clear_drops``
     - Drops of every kind counted exactly while snapshots stream, kept by reads and by writes to the other 62 word
       addresses and 8 unmapped aliases, cleared by a write of 0 with EVENTS kept, counted again from 0, cleared
       through 0x02B. Three clears while drops go on must leave a count between those counted after the write's
       completion and after its setup phase.
   * - ``clear_max_pivot``
     - MAX_PIVOT 0 after reset and 105 after a solve, kept by reads, other writes and a clear of DROPS, cleared by a
       write to 0x033. Six clears during a solve, each followed by four reads: every read gives 0 or a whole pivot,
       and the map and the eigenvalues equal those of a solve without clears.
   * - ``clear_meet``
     - A word tagged 15, then a dropped snapshot, swept over 36 consecutive edges across the edge at which a write
       to DROPS reaches the register file. No read may show the old count, and the outcome steps once from lost to
       counted as the drop moves later.
   * - ``clear_resets``
     - An APB reset alone keeps both registers, a clear in the first APB cycle after it takes effect, writes during
       a core reset answer ``apb_pslverr`` = 1, and clears in the first APB cycle after a core reset take effect.
   * - ``clear_saturated``
     - DROPS saturated in both fields (65,600 words and 65,540 snapshots), cleared, counted again, saturated and
       cleared a second time (2.3 million cycles, 11 s).
   * - front end unit testbench, test ``clear``
     - The clear strobe driven at planned edges of ``front_end``: a word tagged 15, a burst of 5 cut short and a
       dropped snapshot, each met by a clear one edge before, at and one edge after its count, with the counters
       read after every edge and the clears replayed through the front end's model.
   * - eigensolver unit testbench
     - A clear one edge before, at and one edge after the edge at which the first pivot sets MAX_PIVOT, and clears
       inside the first and the second pivot, each of which leaves 0 and then the pivot's whole length.
   * - register file unit testbench
     - A clear strobe at exactly the edge at which a write to DROPS or MAX_PIVOT reaches the register file, for any
       value and any low address bits, and at no other access. Writes swept across the end of a core reset answer
       ``apb_pslverr`` = 1 exactly when the access meets the reset, and clear from the first edge out of it.
   * - ``model/check_statistics.py``
     - The block model: drops counted, kept by reads and other writes, cleared by any write and counted again.

The port cannot show the edge at which a write reaches the register file, so the exact meetings are judged in the
unit testbenches. At the ports ``clear_meet`` shows only that a met drop is lost or counted from 0, never added to
the old count, and every pivot of a solve takes 105 cycles, so the top-level in-flight check of MAX_PIVOT relies on
that equality. A write abandoned by an APB reset is not run.

Each of these tests is seen to fail on a planted fault. The faults are patches in ``tests/cases/clear_faults``, each
marked ``deliberate test bug`` in its first line. ``make tests-fault`` copies the project into
``build/tests/clear_faults`` once for each fault, applies the patch, and runs there every test that must catch it.
It prints the first failing check of each, and it fails if a test passes on its fault or fails without a failing
check, as after a build error or a crash. It takes about 6 minutes on six threads.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Planted fault
     - Tests that fail on it
   * - No clear in the RTL (``no_clear``)
     - The five clear runs, ``apb_reset``, ``backpressure``
   * - A count at the clear's edge kept, as if cleared first (``count_after_clear``)
     - Front end and eigensolver unit testbenches
   * - The count wins over the clear (``count_wins``)
     - Front end and eigensolver unit testbenches, ``clear_meet``
   * - Counters cleared one edge late (``clear_late``)
     - Front end and eigensolver unit testbenches
   * - Register file sends the clears one edge late (``clear_late_regs``)
     - Register file unit testbench
   * - Clears decoded at EIG_INFO and MAP_COUNT (``decode_neighbour``)
     - Register file unit testbench and the five clear runs
   * - Clears also at unmapped aliases (``decode_alias``)
     - Register file unit testbench, ``clear_drops``, ``clear_max_pivot``
   * - MAX_PIVOT not cleared (``max_pivot_kept``)
     - Eigensolver unit testbench, ``clear_max_pivot``, ``clear_resets``
   * - A pivot in flight measured from the clear (``pivot_from_clear``)
     - Eigensolver unit testbench, ``clear_max_pivot``
   * - A saturated DROPS.SNAPSHOTS ignores the clear (``saturated_kept``)
     - ``clear_saturated``
   * - An APB reset alone clears both (``apb_reset_clears``)
     - ``clear_resets``
   * - The block model ignores a write to DROPS (``model_kept``)
     - ``model/check_statistics.py``

Spectrum stall and revision
---------------------------

Release 2.1 added EVENTS[5] SPEC_STALL and the revision in ID (0x4246_0002), as doc/interface.rst specifies. The
testbench expects that ID and models EVENTS.SPEC_STALL from the ports at every ``core_clk`` edge. A stall sets the
event, a core reset clears it from edge 2 of the reset to the first edge after the release, and that first edge, at
which ``spec_ready`` is still low, is not a stall. A write of 1 clears the event unless a stall falls on the same
edge. From the ports the testbench knows only that an access reaches the register file between its setup phase and
its end, so the model keeps the values that the event can take after each edge. A read of EVENTS whose window holds
a change is then compared on its other bits only. Every comparison of EVENTS with a full mask, at the end of each
scenario and in the register checks, takes bit 5 from this model. The unit testbench of the register file expects
the new ID and has SPEC_STALL as a sixth event in its event test. The reference model gives the new ID; it has no
port timing and never sets SPEC_STALL, as if the channelizer never stalled.

Six runs check the change. ``make test-stall`` runs them at both grades, writing into ``build/tests/stall``, and
``make tests`` includes it. They are not in the sign-off list of ``design.json``, which already holds twelve runs.

====================  ===========================================================================================
Run                   What it checks
====================  ===========================================================================================
``stall_harvest``     While a harvest holds both snapshot buffers full and snapshots arrive, a word is offered at
                      the edges around the edge at which a read of EVENTS reaches the register file. The read
                      returns SPEC_STALL for a stall up to the edge before, not for one at that edge or later, and
                      the event stays set after the word is withdrawn.
``stall_clear``       A write of 1 to bit 5 clears the event (also at 0x00F and with every bit written), writes of
                      0 or of the other bits leave it, and during a harvest a stall at the edge of the clearing
                      write leaves the event set while a stall one edge earlier does not.
``stall_none``        Words sent only while ``spec_ready`` is high leave the event clear, through hundreds of
                      edges with ``spec_ready`` low, with HOLD set and during a harvest. The same traffic with
                      words waiting then sets it.
``stall_core_reset``  A core reset in mid-burst with the event set, ``spec_valid`` high through the reset and the
                      first edges after it, and a read of EVENTS in the first APB cycle after the release, which
                      must read 0. This is done once in functional mode and once in test mode.
``stall_apb_reset``   APB resets alone, in mid-read and idle while snapshots arrive, leave the event set and leave
                      it clear, each read in the first APB cycle after the reset, and stalls during an APB reset
                      set it.
``id_revision``       ID reads 0x4246_0002 (revision 2) after reset, after writes to it and in the first APB cycle
                      after each reset alone.
====================  ===========================================================================================

The testbench cannot see the edge at which an access reaches the register file. ``stall_harvest`` and
``stall_clear`` therefore find that edge from EVENTS.TAG15, which the interface specification sets at the edge
after the word tagged 15 is taken. They sweep such a word across a read of EVENTS, or across a write of 1 to TAG15,
with every access started from an idle bridge at the same phase of the two clocks, so that each access reaches the
register file the same number of edges after its setup phase (13 edges at the rated clocks, for reads and writes
alike). A stall must then act as a TAG15 event set at the same edge.

That count holds only while the two clocks keep a whole ratio, so that every access starts at the same phase.
At the 1.0 GHz grade the rated clocks do (1.0 and 10 ns). At the 1.2 GHz grade ``make test-stall`` runs the six at
0.832 and 9.984 ns, a ratio of 12. At 0.832 and 10 ns the phase moves from access to access, and ``stall_harvest``
and ``stall_clear`` then fail on release 2.1's RTL as on the grade's, because the access that finds the edge and
the swept one reach the register file a different number of edges after their setup phases.

Each run is seen to fail on a planted fault. The faults are patches in ``tests/cases/stall_faults``, each marked
``deliberate test bug`` in its first line, and ``make tests-fault-stall`` runs them as ``make tests-fault`` runs those
of the clear (about 5 minutes). ``apb_regs`` is the unit testbench of the register file with seed 1.

====================  ==================================================  ==========================================
Fault                 Change                                              Caught by
====================  ==================================================  ==========================================
``no_stall``          release 2.0's RTL: no event, old ID                 every one of the six runs
``not_sticky``        the event follows the stall and does not hold       ``apb_regs``, every run but
                                                                          ``id_revision``
``without_valid``     set while both buffers are full, with or without a  ``stall_harvest``, ``stall_clear``,
                      word offered                                        ``stall_none``, ``stall_apb_reset``
``reset_edge``        the first edge after a core reset counts as a       ``stall_core_reset``
                      stall
``old_id``            ID reads 0x4246_0001                                ``apb_regs``, ``id_revision``
``apb_reset_clears``  an APB reset alone clears the event                 ``stall_apb_reset``
``clear_wins``        a clear wins over a stall at the same edge          ``apb_regs``, ``stall_clear``
``set_late``          the event is set one edge after the stall           ``stall_harvest``, ``stall_clear``
====================  ==================================================  ==========================================

Known misses
------------

* The effect of a new NU on a later bin is checked only as a difference from the map at the old NU. The cases
  hold no map at the new NU.
* The overlap of a harvest with arriving snapshots in ``snapshot_gaps`` is arranged by timing. The testbench cannot
  see bank accesses and relies on the RTL's assertion.
* The snapshot cap is checked with made snapshots, bin against bin, not against the model.
* Effective SNAPSHOTS values between 2 and 1022 other than those of the cases are not exercised.
* DROPS.SNAPSHOTS saturates only in ``drop_saturation``, outside the sign-off list. MAP_COUNT crosses 2^32 only in
  the register file's unit testbench, from a count preset through the hierarchy.
* The access latencies of 5 and 6 ``apb_clk`` cycles are checked only at the rated clocks, that is in the runs with
  a 10 ns ``apb_clk``.
* While a harvest can start, the port decides some cycles of ``spec_ready`` (up to 5% of a run), and the length
  of a harvest is checked only where the port shows both ends of the hold. A snapshot that may be dropped at the
  cap is judged only within 0 to 68 cycles unless no harvest can have restarted its bin.
* The sustained case's maps are 16 x 8, so the imager's coefficient phase of about 8,700 cycles takes a third of
  the time between maps. The power window is therefore one map, about 16,400 cycles.
* ``LANES`` = 3, scan shift, writes to MIC_POS during a map, and a bin that finishes while the eigenvalues
  are read are not run. Test mode is entered only for two resets.
* Unknown values are looked for only in the four-state simulator.

Mutant score
------------

The sign-off command draws 30 mutants over all modules and 20 in control logic, and the testbench must catch 26 and
14 of them. The run ``signoff run signoff/bfe.toml --only lock,design,bench,mutants -j 4 --out build/verif/mut4``
(report ``build/verif/mut4/report.json``, list ``build/verif/mut4/mutants/mutants.csv``) gives 27 of 30 (90%, 4 more
proved equivalent and replaced) and 17 of 20 in control logic (85%, 2 more proved equivalent). The survivors are
below. None of them changes a port in any cycle for inputs that the interface allows, so no test can catch them, and
each is left as drawn.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why no port shows it
   * - ``eig_harvest``: ``!word_valid`` stuck at 1 in the condition that ends the harvest (all)
     - The harvest would end early only if the last word of pass 1 reached an empty select stage. The accumulator
       keeps up to four words read ahead and offers the next word in the cycle in which the eigensolver takes
       the previous one, so in pass 1 the select stage never empties before the last word has passed it. The
       eigensolver's unit testbench, which leaves gaps in pass 1, covers this condition.
   * - ``proj_lane``: the upper limit of the projection never taken (all)
     - The limit acts at ``|p|`` of 2^36. Coefficients of a unit-norm eigenvector are at most 2^17 and phasors at
       most 2^16 in each part, so ``|p|`` stays below about 2^35 (imager section, Projection lanes). The Jacobi
       rotations keep every eigenvector's norm within 1% of 1, so the limit cannot act at the ports. The imager's
       unit testbench drives eigenvector elements up to 2.0 to reach it.
   * - ``cordic_vector``: bit 2 of the bit length 43 inverted in the angle pass scaling (all)
     - That length arises only when ``G |a_qq - a_pp|`` reaches 2^42, that is ``|a_qq - a_pp|`` of 4.08 x 10^7
       working LSBs. Every diagonal entry lies between the smallest and the largest eigenvalue, and the trace
       bounds the largest by 16 d < 2^25 = 3.36 x 10^7 (specification, Main sizes and margins).
   * - ``imager``: ``!all_started`` stuck at 1 in the start of a pixel (control)
     - After the last pixel of a map has started, the steering generator fills no further phase bank, so
       ``next_ready`` stays 0 until the next map starts, and that cannot happen while pixels are issued. No
       further pixel can start.
   * - ``eig_harvest``: reset of the flag that ends the harvest lost (control)
     - The flag is cleared in every cycle in which the harvest does not end, so it is 0 from the second edge of a
       core reset on. Every reset lasts at least three cycles, and the sequencer that reads the flag is in
       reset over those edges.
   * - ``accumulator``: ``!collision`` stuck at 1 in the start of a snapshot (control)
     - This removes the bank interlock. With a read-to-write latency of 3 and reads in word order, a read never
       meets a write of its bank (front end section, Bank interlock), so the interlock never acts.

The every-cycle model of ``spec_ready`` catches a mutant of ``spec_input`` that drops ``spec_ready`` for one cycle
when a snapshot ends in the cycle in which the other buffer is released (``snapshot_gaps``). The last part of
``snapshot_limits`` catches a mutant of the bin search that treats bin 5 as later than bins 8 to 13. The low
stretches of ``backpressure`` catch a mutant of the map port that loses ``map_tlast`` of a word held in the second
buffer entry; it was found with another draw (``--seed 2``).

Coverage
--------

The run ``signoff run signoff/bfe.toml --only coverage -j 4 --out build/verif/cov2`` (report
``build/verif/cov2/report.json``, misses in ``build/verif/cov2/coverage/uncovered.txt``) gives 99.4% (2,013 of
2,026) of the RTL's lines and 98.7% (990 of 1,003) of its branches, against 90% required. No input at the rated
clocks reaches the points that remain:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Point
     - Why it is not reached
   * - ``apb_bridge``, PENDING while the acknowledge is still high
     - An access whose setup phase follows a completed one waits in PENDING for one ``apb_clk`` cycle. The
       acknowledge has fallen within four ``core_clk`` cycles of the request, long before the next ``apb_clk``
       edge, so PENDING never lasts two cycles unless ``core_clk`` is slower than about a quarter of ``apb_clk``.
   * - ``apb_responder``, WAIT_LOW while the request is high
     - An APB reset of at least three ``apb_clk`` cycles clears the request at its third edge, before the pin
       rises, and the responder leaves reset at least two ``core_clk`` edges after the pin rises, when the
       synchronized request is already low.
   * - ``apb_responder``, ``map_out``, ``scaling`` and ``eig_seq``, the default item of a state ``case``
     - No state register takes a code outside its list.
   * - ``cordic_rotate`` and ``cordic_vector``, the default item of the arctangent table
     - The table is indexed only by micro-rotations 0 to 17.
   * - ``eig_schedule``, the default item
     - The pivot index runs from 0 to 119.
   * - ``cordic_vector``, the magnitude shift limited at 31
     - The bit length of the scaled spread is at most 45 and the input shift at most 15, so the shift never
       exceeds 28.
   * - ``eig_seq``, no sweep
     - The register file gives SWEEPS as max(v, 1).
   * - ``eig_seq``, the pivot step counter held at 127
     - A pivot ends at step 105 as soon as its write queues, of three entries at most, are empty, so the counter
       never reaches 127.
   * - ``eigensolver``, the wavenumber of bin 15
     - The accumulator never harvests bin 15, because words tagged 15 are dropped.

Four-lane derivative
--------------------

The four-lane derivative runs this testbench with a package of constants of its own, ``tb/bfe_tb_pkg_l4.sv``,
which ``design_l4.json`` lists in place of ``tb/bfe_tb_pkg.sv``. The package keeps the name ``bfe_tb_pkg``, so
``bfe_tb.sv`` and ``bfe_tb_checks.sv`` compile unchanged, and the two-lane block goes on running the locked
package. You run the derivative's bench through its sign-off settings::

   signoff run signoff/bfe_l4.toml --only design,bench

The two packages must differ only in what derives from the lane count. In this testbench that is
``PIXEL_CYCLES`` alone, 16 ceil(16/L) cycles a pixel-bin (128 at L = 2, 64 at L = 4). The sustained run fails a
measured pixel-bin more than half a cycle from it, and sizes its steady window of about 40,000 cycles with it.
The register map, ``ID_VALUE``, ``SNAP_CAP``, ``PIVOT_LIMIT``, the testbench's capacities and every function hold
at both lane counts. Nothing else in ``bfe_tb.sv`` or ``bfe_tb_checks.sv`` depends on the lane count. Its waits
allow 200 cycles a pixel, and the low stretches of ``map_tready`` (100 to 480 cycles) outlast a pixel at either
count.

Package check
~~~~~~~~~~~~~

``scripts/check_bench_package.py`` (``make check-bench-package``) holds the two packages to this rule. It finds
both packages from the bench lists of ``design.json`` and ``design_l4.json``, which must be equal but for the
package, and reads L from the configuration package that each design file lists. It then compares the packages
line by line. The check fails if any line other than ``PIXEL_CYCLES`` differs, if either ``PIXEL_CYCLES`` is not
16 ceil(16/L) for its own design's L, if a file is missing, or if a ``PIXEL_CYCLES`` or ``LANES`` line can't be
parsed. It prints each step, ends with PASS or FAIL and exits with 1 on a failure::

   Bench package: design_l4.json lists tb/bfe_tb_pkg_l4.sv in place of tb/bfe_tb_pkg.sv, other bench files in the same order
   Bench package: L = 2 from rtl/bfe_config_l2.sv, L = 4 from rtl/bfe_config_l4.sv
   Bench package: 143 other lines compared
   Bench package: tb/bfe_tb_pkg.sv: PIXEL_CYCLES = 128, 16 * ceil(16 / 2) = 128
   Bench package: tb/bfe_tb_pkg_l4.sv: PIXEL_CYCLES = 64, 16 * ceil(16 / 4) = 64
   Bench package: PASS

``make check-bench-package-fault`` runs the check with each package of ``tests/cases/bench_package`` in place of
the derivative's, and passes only where the check exits with 1 and prints the expected failure:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Fault
     - Package
     - Result
   * - ``snap_cap.sv``
     - The derivative's package with ``SNAP_CAP`` at 511
     - ``FAIL line 39 differs from tb/bfe_tb_pkg.sv: 'localparam int SNAP_CAP = 511;' against 'localparam int
       SNAP_CAP = 1023;'``
   * - ``pixel_cycles.sv``
     - The two-lane package, with ``PIXEL_CYCLES`` at 128
     - ``FAIL tests/cases/bench_package/pixel_cycles.sv: PIXEL_CYCLES = 128, but 16 * ceil(16 / 4) = 64``

Results at L = 4
~~~~~~~~~~~~~~~~

The run ``signoff run signoff/bfe_l4.toml --only lock,design,bench,coverage,mutants -j 4`` on the RTL with the
four-lane broadcast and map sum pipelined passes every check it was given. All twelve runs pass in 10.8 s of
simulation (51 s for the bench check with its build). The sustained run gives 64.006 cycles a pixel-bin and a
longest pivot of 105 cycles, and its power window, the second map, runs from 49,646 to 57,775 ns (8,129 cycles).

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Run
     - Cycles
     - Wall time (s)
   * - ``workload``
     - 178,869
     - 1.21
   * - ``eig_compare``
     - 272,779
     - 1.01
   * - ``angle_range``
     - 76,819
     - 0.31
   * - ``snapshot_gaps``
     - 246,329
     - 0.94
   * - ``framing``
     - 280,639
     - 1.22
   * - ``apb_reset``
     - 40,470
     - 0.17
   * - ``backpressure``
     - 405,529
     - 1.77
   * - ``config_mid_bin``
     - 177,829
     - 0.68
   * - ``snapshot_limits``
     - 257,849
     - 1.07
   * - ``bin_order``
     - 389,775
     - 1.47
   * - ``apb_reset_alone``
     - 124,923
     - 0.50
   * - ``half_amplitude``
     - 96,779
     - 0.42

Coverage reaches 99.4% of the lines (2,082 of 2,095) and 98.6% of the branches (1,016 of 1,030). The points not
reached are those of the two-lane block (see Coverage) and one more: scaling never waits in WAIT_LANES for the
lanes (``scaling.sv``, the else arm of ``if (lanes_free)``). The sustained case's 16 x 8 map takes 8,192 cycles at
L = 4, less than the next bin's solve of one sweep (12,720 cycles), so there the lanes are free before scaling
reaches that state, and no other run holds them long enough. No exclusion covers it.

The mutant check catches 27 of 30 over all modules (90%, 3 more proved equivalent) and 16 of 20 in control logic
(80%, 3 more proved equivalent), against 26 and 14 required. The survivors are:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Mutant
     - Note
   * - ``eig_harvest``: ``!word_valid`` stuck at 1 (all)
     - As at L = 2 (see Mutant score)
   * - ``cordic_vector``: bit 2 of the bit length inverted (all)
     - As at L = 2
   * - ``imager``: ``!all_started`` stuck at 1 (control)
     - As at L = 2
   * - ``eig_harvest``: reset of the flag that ends the harvest lost (control)
     - As at L = 2
   * - ``rf_64x64``: lane 0's read enable stuck at 1 at the macro (all)
     - New at L = 4. It changes only reads of the lane memory that no lane captures, which the check did not set
       aside as such.
   * - ``imager``: the map start condition (``map_pending && engine_idle``) inverted, for the sampled grid origin
     - New at L = 4, not yet explained
   * - ``imager``: the same condition stuck at 1, for the sampled grid step
     - New at L = 4. Scaling takes about 8,700 cycles, so map output is always idle when it ends, and the
       condition reduces to ``map_pending``.
