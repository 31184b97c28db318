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
logs into ``build/bench``. The build takes about 16 s on four threads and the twelve runs about 12 s together.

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
own limit.

Clocks and resets
-----------------

``core_clk`` takes its period from ``+period_ns``. ``apb_clk`` starts 3.37 ns after time 0 with a period of 10 ns,
or 10.03 ns in the runs ``angle_range``, ``framing``, ``apb_reset``, ``bin_order`` and ``apb_reset_alone``, so that
its edges slide across the core clock. The testbench samples outputs at the rising edge and changes its inputs
0.2 of a period after it (1 ns after an ``apb_clk`` edge). It changes a reset pin only at a time that is at least
a tenth of a period away from any edge of either clock, so that no result depends on which of two simultaneous
events the simulator takes first.

Each run starts by asserting both resets for three ``apb_clk`` cycles and releasing ``apb_rst_n`` and then
``core_rst_n`` between clock edges. No output is judged before the first reset has taken effect.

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
   * - Map output
     - ``map_tvalid`` is low over the same edges. Once ``map_tvalid`` is high without ``map_tready``, it stays high
       and ``map_tdata``, ``map_tlast`` and ``map_tuser`` hold until the transfer, unless ``core_rst_n`` falls.
       Every word is checked for ``map_tuser[0]`` on pixel (0, 0) only, ``map_tlast`` on x = W - 1 only, the bin
       in ``map_tuser[4:1]``, its place in its map and its map in the sequence. No word may come beyond the
       expected maps.
   * - APB
     - ``apb_pready`` comes within 400 cycles, is never high in the setup phase, outside an access or in two
       cycles in a row. ``apb_pslverr`` is high only with ``apb_pready`` and exactly when the address is unmapped
       or the core is in reset. ``apb_prdata`` is 0 in the last cycle of a write and of an error. From the third
       ``apb_clk`` edge of an APB reset to the third edge after it, ``apb_pready`` and ``apb_pslverr`` are low and
       ``apb_prdata`` is 0. At the rated clocks an access takes 5 ``apb_clk`` cycles.
   * - Unknown values
     - From 8 cycles after a reset, ``spec_ready``, ``map_tvalid``, ``apb_pready`` and ``apb_pslverr`` are never
       unknown, nor the map word while ``map_tvalid`` is high, nor ``apb_prdata`` in a read's last cycle. This
       check acts only in the four-state simulator.
   * - Scan
     - ``scan_out`` stays 0, with ``scan_en`` and ``test_mode`` held at 0.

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
same map words.

Runs
----

The cycles are ``core_clk`` cycles of simulated time, and the seconds are those of the Verilator run alone.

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
     - 154,000, 0.9
   * - ``eig_compare``
     - Cases ``random_hermitian``, ``rank1`` and ``one_source_40db``, each after a reset of both domains, the
       first with ``map_tready`` high in 70% of cycles
     - Eigenvalues, shifts and maps against the model, counters and status at the end
     - R1, R4, R7
     - 277,000, 1.2
   * - ``angle_range``
     - Case ``angle_range``, with gaps of 1 to 7 cycles before a quarter of the words
     - As ``eig_compare``
     - R2
     - 78,000, 0.3
   * - ``snapshot_gaps``
     - Case ``random_hermitian`` twice. Snapshots are paced 66 to 76 cycles apart, so that the accumulator sees
       gaps of 0 to 7 cycles. HOLD is cleared while later snapshots still arrive, and each bin is sent again once
       its map starts, with HOLD cleared a third of the way through so that the next harvest runs among those
       snapshots.
     - Both rounds against the model, since a bin sent again equals its first round. The RTL's assertion fails any
       bank that sees two accesses in a cycle.
     - R3
     - 247,000, 1.1
   * - ``framing``
     - Case ``random_hermitian`` with a cut burst of 1 to 15 words of another bin, or 1 to 3 (sometimes 16) words
       tagged 15, before a third of the snapshots. A third of the way into the first map it offers words 0 to 7
       of bin 3 and asserts ``core_rst_n`` while word 7 waits. During the reset it reads ID and writes SNAPSHOTS.
       In the first cycle after the reset it offers word 0 of the case and starts the first configuration write.
       Once the case is loaded again it clears HOLD and resets the core 40 to 340 cycles later, in and after the
       first harvest, six times with the case loaded again each time, and then runs the case to the end.
     - DROPS.WORDS and EVENTS before the reset. Both accesses in the reset answer PSLVERR. The first write after the
       reset either answers PSLVERR with no effect or takes effect. Every register at its reset value or as
       written. The whole case after the last reset against the model.
     - R5, core reset alone
     - 216,000, 0.9
   * - ``apb_reset``
     - Every register written with ones and a pattern, writes to read-only and unmapped addresses and with address
       bits 1:0 set. Then 29 trials, each asserting ``core_rst_n`` 0.1 to 70 ns after an ``apb_clk`` edge for
       3.3, 27.7 or 180 ns, around a write of SNAPSHOTS or a read of ID that starts 10 ns after the edge. Each
       release is followed by a read in its first ``apb_clk`` cycle. Last, one bin of one snapshot is imaged.
     - The register map (field masks, read-only, unmapped, RW1C). Each access completes. One that ended before the
       reset answers PSLVERR = 0, and one made inside the reset answers PSLVERR = 1. A write that answered PSLVERR
       left SNAPSHOTS at 16. The first read after a release answers without PSLVERR. The sweep must see both
       answers.
     - R6, C2
     - 40,000, 0.2
   * - ``backpressure``
     - Case ``random_hermitian`` with ``map_tready`` high in 70% of cycles. After the first row of the first map,
       ``map_tready`` is held low while 1,030 full-scale snapshots go to the first bin and the same first 1,023 to
       a bin that the case leaves empty, given the same wavenumber.
     - No map word moves during the stall. DROPS.SNAPSHOTS = 7 and SNAP_CAP. Afterwards the case's maps against the
       model, and the two capped bins equal to each other in eigenvalues and maps, in cyclic order.
     - R7
     - 406,000, 1.8
   * - ``config_mid_bin``
     - Case ``nu_mid_bin`` (bins 0, 1, 2). A third into the first map it writes NU + 2, moves GRID_ORIGIN by one
       step, doubles GRID_STEP and halves MAP_SIZE. Once the third bin has started it writes NU back and sends bin
       0 again.
     - Bins 0 and 1 against the model at the old settings. The third bin and bin 0 again come as (W / 2) x (H / 2)
       maps whose pixel (x, y) is the model's pixel (2x + 1, 2y + 1). Bin 0 again matches the model word for word,
       and the third bin must differ from it in some word, since NU changed.
     - R8
     - 178,000, 0.8
   * - ``snapshot_limits``
     - Made snapshots, one sweep, 3 x 2 maps. SNAPSHOTS = 0 with a small snapshot once in bin 2 and twice in bin
       6, whose largest diagonal entry is then 2,583 and 5,166, and a full-scale snapshot three times in bin 4 and
       six times in bin 9. Bin 13 gets one snapshot along the steering vector of pixel (0, 0). Then SNAPSHOTS written with 2000 and with 1023, and 1022 snapshots in bin 11, then a 1023rd, then
       two more with SNAPSHOTS = 2.
     - SNAPSHOTS reads 0 and 976 as written. The four bins are imaged and no other bin starts. A bin with twice
       the snapshots has the same eigenvalues, a shift lower by 1 and every map word 65,536 higher. Pixel (0, 0)
       is the peak of the map of bin 13. 1022
       snapshots do not start bin 11 and the 1023rd does. Imaging goes on afterwards.
     - C3
     - 208,000, 0.9
   * - ``bin_order``
     - Case ``sparse_bins`` (bins 2, 9, 12, with 7 snapshots in bin 5). HOLD is set in the middle of the first
       map and cleared 30,000 cycles after the block is idle. Then bin 9 is sent again under HOLD and, while it
       solves, bins 2 and 12. Bins 12 and 9 are sent once more after the second harvest of bin 12.
     - STATUS is 0 while busy, and 0x3 once the two bins that had started have finished, with no other bin started.
       Every map against the model in the cyclic order 2, 9, 12, 9, 12, 2, 9, 12, with bin 5 never taken.
     - C4, C5
     - 417,000, 2.1
   * - ``apb_reset_alone``
     - Case ``random_hermitian``, with full-scale snapshots arriving in the first bin once it is solved. During the
       first map ``apb_rst_n`` is asserted six times at different points of a write, and a write and read-back
       follow in the first ``apb_clk`` cycle after each release.
     - The first access after each APB reset works. Registers keep their values. The maps and eigenvalues against
       the model.
     - R6, APB reset alone
     - 126,000, 0.7
   * - ``half_amplitude``
     - Case ``half_amplitude``
     - Against the model, and bin 4 against bin 3: every map word 131,072 lower, shift larger by 2, eigenvalues
       equal
     - C1
     - 98,000, 0.4

All twelve runs take about 2.4 million cycles and 12 s in Verilator. The same runs pass in the four-state
simulator.

Known misses
------------

* The effect of a new NU on a later bin is checked only as a difference from the map at the old NU. The cases
  hold no map at the new NU.
* The overlap of a harvest with arriving snapshots in ``snapshot_gaps`` is arranged by timing. The testbench cannot
  see bank accesses and relies on the RTL's assertion.
* The snapshot cap is checked with made snapshots, bin against bin, not against the model.
* Effective SNAPSHOTS values between 2 and 1022 other than those of the cases are not exercised, nor are DROPS
  saturating at 0xFFFF and MAP_COUNT wrapping.
* The access latency of 5 ``apb_clk`` cycles is checked only at the rated clocks, that is in the runs with a
  10 ns ``apb_clk``.
* The sustained case's maps are 16 x 8, so the imager's coefficient phase of about 8,400 cycles takes a third of
  the time between maps. The power window is therefore one map, about 16,400 cycles.
* ``LANES`` other than 2, scan shift, writes to MIC_POS during a map, and a bin that finishes while the eigenvalues
  are read are not run.
* Unknown values are looked for only in the four-state simulator.
