Design review
=============

Before design work the plan was reviewed by reviewers who had no part in it and worked only from the
requirements and the plan. They worked concrete cases through it and reported only faults that they could show
with a failing case. The table keeps the result, with the fix now in the specification or the reason for none,
and the testbench run or model check that covers each finding. Testbench runs are named by their ``+test=``
value, and cases by their folder in ``tests/cases``. Rows E1 to E6 work through, in the same way, the cases where the
change of release 1.1 (a write clears DROPS and MAX_PIVOT) meets other requests, and the timing of its strobe. Rows
S1 to S9 list the hazards of release 2.0's base respin (a fixed outline and pins, and spare cells), each with the
check or run that covers it. The hazards of release 2.1's metal-only ECO, and the findings and hazards of release
3.0's 1.2 GHz grade, are in the last two tables.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Only columns p and q were rotated, so rows p and q kept stale values. On a 40-snapshot matrix, a_02 after
       pivot (0, 1) should be 0.0511 + 0.0342j but stayed 0.128 + 0.024j, and after 8 sweeps the largest
       eigenvalue was 1.367 instead of 2.084.
     - high
     - The conjugate of every rotated entry is written into rows p and q as well, inside the rotation step.
     - Model check that the matrix is exactly Hermitian after every pivot (``check_float.py``). Run
       ``eig_compare`` on the cases ``random_hermitian``, ``rank1`` and ``one_source_40db``.
   * - R2
     - With a_pp = 0.6, a_qq = 0.2 and ``|a_pq|`` = 0.2 the angle pass saw a vector at 135 degrees, beyond the 99.9
       degrees that 18 micro-rotations reach, and theta came out 49.9 degrees. About half of all pivots meet this.
     - high
     - The angle pass takes ``(|a_qq - a_pp|, sign(a_qq - a_pp) 2 |a_pq|)``, so theta stays between -45 and
       +45 degrees.
     - Model check that the off-diagonal norm is below 2^-12 of the matrix norm after 6 sweeps, on a scene whose
       microphone gains fall (``check_float.py``). Run ``angle_range`` on the case ``angle_range``, in which more than
       half of the 600 pivots have a_qq < a_pp.
   * - R3
     - With a read-to-write latency of 5, word 64 of a bin (bank 0) is written in the cycle in which a snapshot
       that started one cycle late reads its word 0 from bank 0. Every latency of 5 or more collides after some
       gap.
     - high
     - The products are formed ahead of the read, so only the add follows it and the latency is at most 3. A read
       of a snapshot or a harvest whose bank is written in that cycle is held, and an assertion fails two
       accesses to one bank in a cycle.
     - Run ``snapshot_gaps``, with snapshots 0 to 7 cycles apart and harvests among them, assertions on.
   * - R4
     - An 18-bit working word cannot hold a bin's matrix. One source 40 dB above the noise saturated a diagonal
       entry within the first sweep, and with more range the 15 noise eigenvalues came out between -10 and +16
       steps, several of them negative.
     - medium
     - Working and eigenvector words of 28 bits, set by the word-length study, with the CORDIC kept at 18
       normalized bits. An eigenvalue at or below 16 working LSBs gives r_k = 0.
     - Word-length study (``wordlength.py``). Run ``eig_compare`` on the cases ``one_source_40db`` and ``rank1``.
   * - R5
     - A core reset after words 0 to 6 of a burst left word 7 to become microphone 0 of every later snapshot.
       Word 4 of a bin tagged 15 is global word 1,024, which wraps onto bin 0.
     - high
     - The word count restarts on every change of tag, cut bursts and tag 15 are dropped with sticky events and
       a counter, and the channelizer restarts at word 0 after a core reset alone.
     - Run ``framing``, with cut bursts, tag 15 and a core reset in mid-burst.
   * - R6
     - An APB access that raised its request just after ``core_rst_n`` fell waited for an acknowledge that the
       core in reset never gave. Dropping the request instead let a short reset perform the write and still
       report an error.
     - high
     - The core side of the bridge is reset only by the APB reset and acknowledges with an error flag while the
       core is in reset, so every request completes and PSLVERR means that the access had no effect.
     - Runs ``apb_reset`` (core reset at each APB clock phase around an access, and an access in the first cycle
       after each reset) and ``apb_reset_alone``.
   * - R7
     - With ``map_tready`` held low the snapshots kept adding. A coherent pair at 45 degrees clamped a_11 and a_22
       at full scale while ``|a_12|`` reached 1.2 times it, giving an eigenvalue of -0.2 times full scale.
     - high
     - A bin stops taking snapshots at 1,023, which its entries can hold at full scale, and counts the dropped
       ones. Negative eigenvalues fall under the floor.
     - Runs ``backpressure`` and ``snapshot_limits``. The case ``rank1``, whose noise eigenvalues are negative in
       the model.
   * - R8
     - Scaling built a bin with nu = 1, nu was written as 4 in mid-map, and map output used 4 for the rest of the
       bin, which is neither map.
     - medium
     - Configuration used by more than one unit is sampled when a bin starts and travels with the bin.
     - Run ``config_mid_bin`` on the case ``nu_mid_bin``, which writes NU, the grid and the size in mid-map.
   * - R9
     - The macros' Liberty already gives 2.69 mW of clock-pin energy and 0.13 mW of leakage, so adding 3 mW on
       top counted about 5.8 mW for each SRAM and 8.5 mW for a two-port memory with both clocks running.
     - high
     - Each macro adds 0.18 mW, so an SRAM clocked every cycle counts 3.0 mW, and the write clock of each
       two-port memory is gated off except while it is written.
     - Sign-off power report, macro power compared with 3 mW for each SRAM in the run record.
   * - R10
     - The cell limit of 100,000 lets synthesis reach 150,000 cells.
     - high, not changed
     - The ceiling is twice the estimate on purpose, because synthesis settings alone move the count by half.
       The target of about 50,000 cells is tracked by the project's own count at every synthesis.
     - The first synthesis's count and the choice of L in ``runs/``.
   * - R11
     - If the first synthesis gives 40,000 cells at L = 2, raising L to 4 to reach 50,000 adds logic that no
       target needs.
     - medium, not changed
     - L is the sizing parameter and every lane does useful work (27.1, 36.2 and 54.3 images/s at L = 2, 3 and
       4). The die and the grid are sized after L is set.
     - The first synthesis's count at L = 2 and the choice of L in ``runs/``.

Review of the changes
---------------------

The changes made while the specification was written were reviewed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - The harvest scales each bin by 2^shift to fill the working word. Without a correction, a scene at half
       amplitude gives the same map as at full amplitude, and the eigenvalues cannot be read in absolute units.
     - high
     - The shift travels with the bin, 2^16 shift is subtracted from each map word, and EIG_INFO gives the shift
       beside the eigenvalues. The floating-point check is defined on the unshifted matrix.
     - Run ``half_amplitude`` on the case ``half_amplitude`` (map words exactly 131,072 apart). Halving checks of
       ``check_float.py``.
   * - C2
     - The scan flops of the library have no asynchronous reset, so an asynchronously asserted reset cannot reach
       them, and a reset that arrives close to a clock edge can reach two flops of one state machine in
       different cycles.
     - high
     - Each reset is synchronized, assertion and release alike, by two flops in every domain that it resets, and
       both clocks run while either reset is asserted. ``test_mode`` takes the resets from their pins.
     - Runs ``apb_reset`` and ``apb_reset_alone``, also under the four-state simulator.
   * - C3
     - SNAPSHOTS = 0 would start bins that hold no snapshot, and a threshold above the cap of 1,023 could never
       be reached, so no bin would be imaged.
     - medium
     - The field is 10 bits wide, so it cannot exceed 1,023, and 0 is used as 1. It resets to 16.
     - Run ``snapshot_limits``.
   * - C4
     - A search that always starts at bin 0 can take a low bin again and again while a higher bin that is ready
       waits.
     - medium
     - The search starts after the last harvested bin, visits the bins cyclically and skips bins with fewer
       snapshots than SNAPSHOTS.
     - Run ``bin_order`` on the case ``sparse_bins``, in which bin 5 never has enough snapshots and a high bin
       must be taken before a low one.
   * - C5
     - After reset a bin could start with the reset settings before software had written its own, and a change
       of MIC_POS or of the grid could land inside a map.
     - medium
     - HOLD is set by reset and no bin starts while it is set. STATUS.IDLE and STATUS.HOLD_ACTIVE show when no
       harvest, solve or map is in progress, and settings are changed only while held and idle.
     - Every case is loaded under HOLD. Run ``bin_order`` sets HOLD in mid-map and checks that only the bins
       already started finish.
   * - C6
     - The accumulator floored each term, which lowers every entry by half an LSB a snapshot. The bias forms a
       rank-1 matrix along the all-ones direction, so a bin of 256 snapshots came out with an eigenvalue of about
       -64 working LSBs, and one source at 40 dB imaged at nu = 3 was 0.43 dB off the floating-point map.
     - medium
     - Each term is rounded to nearest (2^13 is added before the shift). The largest term stays 2^21, so the cap
       of 1,023 snapshots is unchanged.
     - ``check_float.py``, whose worst map error fell to 0.10 dB. Run ``eig_compare`` against the regenerated
       cases.
   * - C7
     - The plan wrote the pivot block back as diag(a_pp', a_qq') with a zero off-diagonal. With 18-bit rotation
       coefficients the rotated block keeps a small remainder, and zeroing it moved the noise eigenvalues of the
       one-source and rank-1 cases by 290 to 365 LSBs, against 8 when the remainder is kept.
     - medium
     - The off-diagonal of the pivot block is written back as computed. This costs one more lane operation, and a
       pivot takes 105 cycles of the 112 allowed.
     - ``check_eigen.py --zero-remainder`` shows the loss, ``wordlength.py`` shows it at every width, and the run
       ``workload`` prints pivot_cycles.

Findings of closure
-------------------

The findings below came from sign-off runs, from reading the flow's reports and from tests added during closure.
Each is kept in the same form, with the run or test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - Hold at FF was 8.7 ps although repair aims at 10 ps. Repair met its margin on estimated wires, and the
       extracted wires took 1 to 1.5 ps from APB input paths (``apb_pwdata`` to ``write_data``), which start at a
       port with a zero minimum delay and pass through one input buffer and two gates.
     - medium
     - An ECO stage on the routed database repairs hold at a 13 ps margin on the extracted wires, in both modes,
       and routes the changed nets again.
     - ``reports/5_eco.rpt`` of the flow, and the sign-off's slack check (``runs/closure.rst``).
   * - D2
     - The flow repaired one functional view with ``scan_en`` and ``test_mode`` freed. Setup repair then worked on
       the shift paths at 1 GHz and on the raw reset bypass that no sign-off mode times (-369 ps after the clock
       tree), and hold repair padded paths that no mode has.
     - medium
     - The flow loads the func and shift constraints as two modes at both corners: setup is repaired in the
       functional scenes and hold in all four. Slew and load are repaired with both test pins free, because each
       mode holds them constant and the sign-off checks the limits on their trees.
     - Sign-off electrical and slack checks. The buffers on the reset nets are counted in ``reports/5_eco.rpt``.
   * - D3
     - The sign-off's rtl check failed on 128 accumulator ``term`` registers in one run and passed in the next, on
       the same RTL and synthesis. The 432 ``partial`` registers that feed them are named by element in the netlist
       and by bit across the row by the check's RTL reader, so the check pairs them by a random draw; seeds 1 and 3
       fail, seed 2 and the default pass.
     - medium
     - The netlist is equal (proved). Releases 1.0 and 1.1 list the ``partial`` registers under ``[[retimed]]``
       with that reason. Release 2.0 declares them as a packed array, so both readers give them the same names and
       the entry is gone.
     - ``signoff run --only rtl`` with seeds 1 and 3 (``runs/closure.rst``), and every whole run of release 2.0
       without the entry.
   * - D4
     - Accumulator bank 0 and lane memory 1's write clock ended 25 ps late and 59.5 ps early against the
       registers, outside the planned window of 0 to 30 ps, in the first full pass.
     - low
     - None in the search, which keeps the nearest tap seen. With the later placement both pins land in the window
       on the final layout; three others stay within 4 ps of its edges, where the search moves between two taps
       (``runs/closure.rst``). All memory paths keep over 400 ps of setup slack.
     - ``reports/5_eco_memory_clocks.rpt`` on extracted wires.
   * - D5
     - The harvest keeps the low 28 bits of each scaled part without saturation. With the floored term of the
       first plan, 1,022 snapshots whose terms round to 0 and one giving a diagonal of 1 leave off-diagonal parts of
       -1,022 at shift 20, which wrap.
     - high, removed by C6
     - The rounded term obeys ``|term_ij| <= max(term_ii, term_jj)``, so every scaled part stays below 2^22 at any
       shift and working entries below 2^25 through the sweeps. No saturation is added.
     - ``model/check_word_range.py`` at 1,023 full-scale snapshots and at the rounding edge, 15 sweeps, and the
       eigensolver unit bench on nine of those bins (``make test-word-range``).
   * - D6
     - A bin held at the cap under long map back-pressure drops a snapshot every 16 cycles and passes 65,535
       drops in about 1.05 M cycles. A wrapping DROPS.SNAPSHOTS would then read a small count.
     - low
     - DROPS.SNAPSHOTS saturates at 0xFFFF as specified. No change.
     - Run ``drop_saturation`` (65,837 drops), outside the sign-off's twelve runs (``make test-drop-saturation``).
   * - D7
     - After 2^32 maps MAP_COUNT must return to 0. A saturating counter would stay at 0xFFFF_FFFF.
     - low
     - MAP_COUNT wraps as specified. No change.
     - Register unit bench with the counter preset to 0xFFFF_FFFD (``make test-map-count``).
   * - D8
     - A front end that held ``spec_ready`` low while a harvest streams, with a buffer free, passed all twelve
       runs, because the bench predicted ``spec_ready`` in every cycle only while HOLD was set.
     - medium
     - The bench's every-cycle model also covers HOLD clear, with an interval for each snapshot's last read.
     - Every bench run; ``workload`` must judge at least 100,000 cycles with HOLD clear (``make test-spec-ready``).
   * - D9
     - The finish stage timed the layout on estimated wires when the extractor refused it, and reported those
       figures as the layout's timing.
     - low
     - Extraction runs in a session of its own in the ECO and finish stages, and a refusal stops the stage.
     - ``flow/extract.tcl`` and ``flow/finish.tcl``.
   * - D10
     - Nothing showed that the timing models and the abstract describe the block.
     - medium
     - ``check-liberty`` compares the models with flat timing port group by port group, and ``check-abstract``
       compares the abstract with the final DEF.
     - ``make check-liberty``, ``make check-abstract`` and their fault targets, in ``make release``.
   * - E1
     - Release 1.1: a write to DROPS and a dropped word or snapshot counted at the same ``core_clk`` edge. Left
       open, the outcome depends on how the gates are built, and firmware cannot tell whether a count that reads 1
       after a clear came before or after it.
     - low
     - The write wins: each counter bit's next value is ANDed with the inverted strobe, one gate a bit, and the
       drop of that edge is lost (doc/interface.rst, Requests that meet).
     - Front end unit testbench, test ``clear`` (clear one edge before, at and after each count), run
       ``clear_meet``; faults ``count_wins`` and ``count_after_clear``.
   * - E2
     - Release 1.1: a write to MAX_PIVOT at the edge at which a finishing pivot would set a new maximum.
     - low
     - The write wins, by the same gate at each bit; MAX_PIVOT reads 0 until the next pivot ends.
     - Eigensolver unit testbench (clears at edges 112, 113 and 114 around the first pivot's end); faults
       ``count_wins``, ``count_after_clear`` and ``clear_late``.
   * - E3
     - Release 1.1: a write to MAX_PIVOT while a pivot is in flight. A length counted from the clear would need a
       second counter and would report a pivot shorter than any that ran.
     - low
     - Pivot lengths count from each pivot's own first cycle, so the pivot in flight sets its full length when it
       ends. No logic is added.
     - Eigensolver unit testbench (clears inside the first and the second pivot), run ``clear_max_pivot``; fault
       ``pivot_from_clear``.
   * - E4
     - Release 1.1: a write to DROPS with a field held at 0xFFFF by saturation.
     - low
     - Both fields read 0, count again and saturate again; the saturation compare needs no change.
     - Run ``clear_saturated`` (two rounds of saturation and clear); fault ``saturated_kept``.
   * - E5
     - Release 1.1: a write to DROPS or MAX_PIVOT during a core reset, in the first cycle after it, and after an
       APB reset alone.
     - low
     - As for every register: ``apb_pslverr`` = 1 and no effect during a core reset, where the counters are held
       at 0 anyway; from the first edge out of reset the write clears. An APB reset alone keeps both registers.
     - Register file unit testbench (writes swept across the end of a core reset), run ``clear_resets``; faults
       ``clear_late_regs`` and ``apb_reset_clears``.
   * - E6
     - Release 1.1: the clear strobe runs from the access registers of the bridge's core side through an 8-gate
       decode to 40 counter bits in three units, up to about 50 um away, within one 1 ns cycle.
     - low
     - One buffer for each counter at the middle of its flops. On the ECO's extracted layout the worst strobe path
       keeps +487.0 ps of setup slack at SS and +83.1 ps of hold slack at FF; the counters' data paths through the
       new gates keep +126.9 ps and +45.7 ps.
     - ``reports/7_eco_strobes.rpt`` of the ECO's layout, and the slack check of the ECO's sign-off in both modes
       at SS, TT and FF (``runs/eco_clear_statistics.rst``).
   * - S1
     - Release 2.0: the floorplan sized the core from the synthesized cell area. Release 2.0's netlist has more
       cell area than release 1.0's row count holds, so the core would grow by one row, the die would reach about
       33,319 um2, over the die-area goal, and the abstract that the SoC top has wired would change.
     - high
     - The die and core are fixed at release 1.1's values. The floorplan reports the utilization that the netlist
       gives and stops outside 52 +- 2%.
     - ``make check-abstract-reference`` (the abstract equals release 1.1's below the title line) and its fault
       target, and the die-area goal of the sign-off's design check.
   * - S2
     - Release 2.0: the pins were placed a second time after the first placement, next to their logic, so a new
       netlist moved them.
     - high
     - Every signal pin is placed fixed at its shape in release 1.1's abstract, with no second placement, and
       the scan chains are stitched to those pins.
     - ``make check-abstract-reference`` and its fault target (one pin moved by 1 um), and ``check-floorplan``.
   * - S3
     - Release 2.0: timing repair, hold repair in the post-route ECO stage, or the clock tree's repair resizes,
       buffers or removes a spare cell that was put in by hand.
     - high
     - The gates, ties and tie nets are placed fixed and set dont_touch once wired, and the flops once the tree
       is built.
     - The per-type count and the placement record of ``make check-spares``, and
       ``check-spares-fault-removed``.
   * - S4
     - Release 2.0: a spare flop's QN is unloaded in function, so a cleanup step or the router's repair could
       take its chain pins for unloaded outputs, or a stitch could leave it off the chain and break full scan.
     - medium
     - The chains are stitched after the spare groups are placed, so every spare flop's SI, SE and QN are on a
       chain of its own clock. The chain nets stay free for hold repair in shift mode.
     - The flop rule of ``make check-spares`` (SI, SE and QN on a chain of its own domain only), and
       ``check-scan`` (every chain shifts at its length).
   * - S5
     - Release 2.0: a fix in the APB bridge needs a register on ``apb_clk``, and a ``core_clk`` spare would
       need a crossing, a new chain order and a clock change.
     - medium
     - The bridge's group holds three ``apb_clk`` spare flops on chain 15, the ``apb_clk`` chain.
     - The per-clock flop count of ``make check-spares``, and the crossings check of the sign-off.
   * - S6
     - Release 2.0: a spare flop has no reset, so it powers up unknown, and in shift mode its content passes
       into the next flop of its chain.
     - low
     - The flop's D is tied low, so it holds 0 from the first functional clock edge. Its QN drives only the next
       scan input, which the functional logic never reads, and a scan pattern loads it like any chain flop.
     - ``check-reset-x`` (no control output unknown after both resets, on the synthesized netlist and the RTL),
       ``check-scan``, and the sign-off's rtl and equiv checks on the final netlist.
   * - S7
     - Release 2.0: an unused spare gate with a floating input would draw crowbar current and could switch at
       random.
     - medium
     - Every input of a spare gate is tied through the group's TIEHI or TIELO cell.
     - ``make check-spares`` (every input tied, every output unloaded) and ``check-spares-fault-floating``.
   * - S8
     - Release 2.0: on release 2.0's netlist the accumulator banks, whose clock pins lie near the north edge,
       lagged the registers by up to 11 ps at FF, because every tap of the tree within their reach was late.
     - medium
     - The tap search judges both corners, and a late group of memory clock stages moves to a relay buffer one
       level up the tree (the specification, Clocks and resets).
     - ``make check-clock-leads`` on the ECO stage's report, and its fault target on release 1.0's report.
   * - S9
     - Release 2.0: the spare cells lie in the rows beside the function, so they raise the local density and
       could push a function cell more than 25 um away from any group where a grid point falls on a macro.
     - low
     - A 7 x 5 grid leaves at most about 19 um from a grid point. A group that falls on a macro moves to the
       nearest rows with room.
     - The largest-distance item of ``make check-spares``.

Release 2.1: metal-only ECO
---------------------------

Release 2.1 adds EVENTS[5] SPEC_STALL and the ID revision to release 2.0 with spare cells and new wiring alone.
Its plan was reviewed from the requirements, the architecture and release 2.0 as released, and the rows M1 to M5
are that review's findings. Rows M6 to M14 are the other hazards of the change and those found while it was built.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - M1
     - A core reset held with ``spec_valid`` high: the ready flop leaves reset low, so at the first edge after
       the release ``spec_valid`` is high and ``spec_ready`` low, which logic built from those two and the reset
       takes for a stall. An EVENTS read in the first cycle after the reset would return SPEC_STALL set.
     - high
     - The set term also needs a full snapshot buffer (``full[0] | full[1]``). Outside reset ``spec_ready`` is low
       only while the buffer being filled is full, and after the release both buffers are empty.
     - Run ``stall_core_reset`` (``spec_valid`` high through the reset and after it, EVENTS read in the first APB
       cycle after the release, in functional and test mode), and the planted fault ``reset_edge``.
   * - M2
     - Release 2.0's testbench expects ID 0x4246_0001 and compares EVENTS with a full mask at the end of each
       scenario while ``spec_valid`` stays high through the stalls around harvests, so 12 of its 13 runs fail on
       the patched RTL.
     - high
     - The patched testbench changes only the ID value and predicts bit 5 from the ports at every edge. The
       unpatched testbench still runs on release 2.0's RTL.
     - The sign-off's bench of release 2.1 (12 runs on the patched RTL) and ``make eco-tests-release2`` (13 runs
       and ``make tests``); CI's bench on release 2.0's RTL.
   * - M3
     - The netlist, SPEF and GDS are build outputs that are never committed, and a GDS carries its write dates,
       so a ``[[rebuilt]]`` entry for it fails on every rebuild.
     - high
     - As for release 2.0: the LEF, Liberty, SDC and bump map are committed in ``handoff/release_2.1`` with
       ``[[rebuilt]]`` entries, the IR report is committed after the run, and the netlist, SPEF and dateless GDS
       digest stand in ``doc/release.rst``.
     - The rebuilt check of release 2.1's release run.
   * - M4
     - CI took 20.4 minutes on release 2.0, at its aim, and the change's tests and planted faults take about
       6 minutes more.
     - medium
     - Only the six directed runs join CI (``make eco-tests``, 18 s), in the bench's parallel group. The patched
       bench, coverage, mutants and the planted faults run in ``make eco-release``.
     - CI's time on a clean checkout, in ``runs/eco_spec_stall.rst``.
   * - M5
     - The ECO loads release 2.0's final DEF while a check on the GDS would pass a DEF changed after the GDS was
       written, and the frozen comparison would then start from it too.
     - medium
     - The ECO script hashes the DEF that it loads, which is also the ``[frozen]`` start, against the SHA-256 of
       release 2.0's release run (that DEF rebuilds byte for byte), and stops otherwise.
     - ``make eco-start-check-fault`` (a DEF with one byte changed stops the ECO).
   * - M6
     - ``spec_valid`` has 450 ps of input delay and about 70 ps of slack on its paths into the spectrum input. A
       branch to the register file on the south edge would add over 100 um to that net.
     - medium
     - The stall term is formed in group c1r1 beside the spectrum input's flops, and ``spec_valid`` reaches it
       through a spare BUFx8 13 um from the port's input buffer, so the input net gains one short branch.
     - ``reports/7_eco_spec_valid_setup.rpt`` (+262.8 ps into the event register at SS) and the sign-off's setup
       slack, equal to release 2.0's.
   * - M7
     - Hold on the new paths cannot be mended with a new buffer, since the ECO adds no cell.
     - medium
     - Every path into the event register passes three spare gates or more, and every path into the response
       register adds a spare gate to logic that already met hold.
     - ``reports/7_eco_paths.rpt`` (hold at FF 58 ps or more through every spare cell taken) and the sign-off's
       hold slack.
   * - M8
     - The spare flop that holds the event keeps its spare name and has QN alone, so equiv and rtl could fail to
       pair it with ``u_regs.events[5]`` of the resynthesized RTL.
     - medium
     - The flop stores the event true, as synthesis does. A trial renaming a register of release 2.0's layout
       showed both checks pairing it by behaviour, even when stored inverted, and failing when it was miswired.
     - The sign-off's equiv and rtl checks of release 2.1.
   * - M9
     - The router moves and reroutes neighbouring wires, the clock trunks and wires on M7 of a changed net.
     - high
     - Every unchanged net is held as special wiring while the change is routed, on M2 to M4 only. A net that only
       gains a load keeps every wire, M7 included, and gets a branch.
     - The frozen check (M7 to M9 and their vias, clock tree), ``nets_rerouted`` (51, as planned), and the mask
       list (V1 to M4 alone).
   * - M10
     - A spare cell connected by mistake, or a used cell left floating, would pass unnoticed in a metal-only
       change.
     - medium
     - The ECO writes the list of cells it used, and the spare check holds every other spare to release 2.0's
       rules.
     - ``make eco-check-spares`` and ``eco-check-spares-fault`` (one more spare wired and not listed).
   * - M11
     - Where the router covered its lent wire piece from both sides, the branch and the piece closed a loop. The
       flow's extraction accepted it, and the sign-off's parasitics check reported two nets open.
     - high
     - The assembly keeps one of the router's segments along each lent piece, so that each branch joins its net
       as a tree.
     - The sign-off's parasitics check (3 of 3 after the fix).
   * - M12
     - The database read from the DEF lists the supply pins first, so the abstract of release 2.1 differed from
       release 2.0's in the order of its pins.
     - low
     - The ECO's database gives VDD and VSS the place after the signal pins that they have in release 2.0's.
     - ``check-abstract-reference`` in ``make eco-check-views`` (equal below the title line).
   * - M13
     - The sign-off allows at most 12 testbench runs, and 18 were planned for release 2.1's bench.
     - low
     - The six directed runs stay outside the sign-off's bench, in ``make eco-tests`` (CI) and
       ``eco-tests-fault``, as release 1.1's did.
     - The sign-off's design check.
   * - M14
     - The timing views of release 2.1 come from the flow's extraction of the reassembled wiring, in which the
       mean clock arrival of ``core_clk`` at SS rose from 212.8 to 217.3 ps with the clock tree unchanged, so the
       delivered SDC names other reference registers and the models move by a few ps.
     - low
     - None in the block: the sign-off, which extracts both releases from their DEFs alike, gives the same
       worst slack in every mode and corner but setup at FF (282.5 to 281.6 ps, on a ``spec_valid`` path).
       ``doc/integration.rst`` names the new references and the largest port change.
     - The rebuilt check of release 2.1's SDC.


Release 3.0: the 1.2 GHz grade
------------------------------

Release 3.0 builds the block again for ``core_clk`` at 0.833 ns with release 2.1's function, in release 2.1's slot,
and signs one layout off at both grades. Its plan was reviewed from the requirements, the architecture with the
plan, the locked limits and testbench, and release 2.1 as released. Rows G1 to G5 are that review's findings.
Rows G6 to G14 are the grade's other hazards and those found while it was built.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - A register on ``spec_valid`` before the decode makes the choice of ``spec_ready``'s next value a cycle late:
       with both buffers full the port keeps ``spec_ready`` high a cycle too long, and SPEC_STALL sets a cycle
       late.
     - high
     - ``spec_valid`` meets only a final gate: ``complete`` is ``spec_valid`` AND a last-word term from registered
       state, and picks the next ready, full and fill among values computed a cycle ahead. Only ``spec_data`` is
       registered, and each buffer word is written an edge later.
     - The locked bench's handshake and SPEC_STALL checks (the sign-off's bench at 0.832 ns, ``make test-stall``
       at both grades), ``make tests-fault-stall``, and the spectrum port paths at SS in the release run.
   * - G2
     - An accumulator read-to-write distance of 4 holds every fourth word, so a snapshot takes about 84 cycles
       against the bench's 68.
     - medium
     - The distance stays 3. No stage was added on either side: the one new register is the bank address
       counter, which changes no cycle.
     - The bench's snapshot cycle count (all runs) and the front end's unit test with its new bank address check.
   * - G3
     - The 1.2 GHz configuration's power workload would run at 1.0 ns from the shared design file.
     - medium
     - ``signoff/bfe_fast.toml`` has its own design file, ``design_fast.json``, whose core clock has a target of
       0.833 ns and a simulated period of 0.832 ns (G6).
     - The power item of the 1.2 GHz release run.
   * - G4
     - The crossing bound is the literal 1000 in the exceptions, so the 1.2 GHz SDC keeps 1 ns.
     - medium
     - The crossing bound is the grade's functional core period, set by each grade's top constraint file, in both
       modes.
     - The constrained item (``max_delays_ns`` 0.833 and 1.0) of both release runs, and the two SDCs in
       ``handoff/release_3.0``.
   * - G5
     - A placement aim of 40 ps is below what clock trees and routing take, so the routed layout fails setup.
     - high
     - The aim is 85 ps: the first full pass measured the loss again. Placement now repairs to it, and the later
       repairs keep a 40 ps setup margin, hold repair included.
     - ``runs/release_3_0.rst`` (placed and signed-off slack of each decisive run).
   * - G6
     - The testbench toggles ``core_clk`` every half period at a 1 ps resolution, so at 0.833 ns the clock runs
       at 0.834 ns while the bench's phase arithmetic assumes 0.833 ns; after thousands of cycles an input change
       lands on an edge and ``apb_reset`` fails (``spec_ready`` seen high at the edge of a reset).
     - high
     - The 1.2 GHz configuration simulates ``core_clk`` at 0.832 ns, exact at 1 ps and 0.1% faster than the
       grade, within the sign-off's 1% between the workload's period and the constraints'.
     - ``apb_reset`` at 0.833 ns (fails), 0.832 and 0.834 ns (pass), on release 2.1's RTL and the grade's; the
       sign-off's bench of the 1.2 GHz configuration.
   * - G7
     - The stall runs find the edge at which an access reaches the register file from an access started at the
       same phase of both clocks, which holds only at a whole clock ratio. At 0.832 and 10 ns, ``stall_harvest``
       and ``stall_clear`` fail on release 2.1's RTL and on the grade's.
     - medium
     - At the 1.2 GHz grade the six run at 0.832 and 9.984 ns (a ratio of 12, as 1.0 and 10 ns have 10).
     - ``make test-stall``.
   * - G8
     - Release 2.1's views came from a database read from a DEF with the kit's LEF alone, which holds no layer or
       cut resistance: every net extracted about 36% more resistive, the clock 4.3 ps later at SS.
     - medium
     - The views and the model check read the sign-off's own extraction of the final layout, and the flow's
       extraction stops on a database without resistance.
     - ``runs/release_3_0.rst`` (release 2.1 rebuilt and extracted both ways), ``make check-extract-fault``, and
       the rebuilt and Liberty checks of the release run.
   * - G9
     - Synthesis aims at 93% of the period and builds any path with room slower until it reaches that, so no RTL
       change can leave 85 ps at placement; tighter aims built the rotation lane slower than estimated, or took
       SLVT over 32%.
     - high
     - Placement repairs setup to 85 ps on the placed wires, with SLVT barred in the flow.
     - ``make path-classes`` in each run, ``runs/release_3_0.rst``.
   * - G10
     - Hold repair on the global routes may spend setup slack down to the repair's margin, and took a layout placed
       at +94.8 ps down to +19.6 ps.
     - high
     - Hold repair after the tree and on the global routes keeps the setup margin of 40 ps.
     - The flow's stage reports and the release run's setup slack.
   * - G11
     - Pipeline registers and faster cells push the starting utilization out of the fixed core's 52 +- 2% band.
     - medium
     - The grade adds 157 flops; the repair at placement sizes cells after the floorplan, where the band is
       measured. The floorplan stage stops outside the band.
     - The floorplan log of every synthesis (``runs/release_3_0.rst``).
   * - G12
     - A memory clock lead of up to 30 ps is 3.6% of the period on the macros' input setup.
     - low
     - None: the paths into the memories keep their setup slack, and the leads stay inside 0 to 30 ps.
     - ``check-clock-leads`` and the slack item of the release run.
   * - G13
     - At the 1.0 GHz flow the folded RTL placed accumulator bank 1's logic on the macro's back side, and the
       floorplan check failed.
     - low
     - The layout is built at the 1.2 GHz grade, where the check passes.
     - ``check-floorplan`` in CI.
   * - G14
     - CI's targets named only the 1.0 GHz configuration, and timing repair at 0.833 ns is slower.
     - low
     - CI runs the bench, coverage, mutants and early sign-off under the 1.2 GHz configuration and the bench at
       1.0 GHz beside them; placement repair adds about a minute, and the directed tests run beside the layout
       steps.
     - CI's time on a clean checkout (``README.rst``): 16.2 minutes on ``c4d1b97``.
   * - G15
     - Setup repair at placement sees ``scan_en`` held low by the functional constraints and may rebuild nets of
       the scan enable tree with no regard to shift: in release 3.0's layout it left one net with 36 loads, and the
       floorplan check failed in CI (at most 32 loads a net), after the release runs had passed.
     - medium
     - After the repair, a new buffer takes half the scan-enable pins of any tree net over 32 loads (one net in the
       grade's layout). Holding the whole tree through the repair was tried and not kept: it changed the repair's
       other choices and the clock tree, and three memory clock pins then led by 31.0 to 31.3 ps at SS.
     - ``check-floorplan`` in CI (``scan.enable_tree``, which failed on the unsplit layout), the placement log,
       ``check-clock-leads`` of the release run.

Release 4.0: the low-power respin
---------------------------------

Release 4.0 builds the block again with release 3.0's function in release 3.0's slot, with eight memory clocks
gated by access and the registers clock-gated, to bring the power at the 1.2 GHz workload to at most 50 mW. Its
plan was reviewed from the requirements, the architecture with the plan, the locked limits with the power goals,
and release 3.0 as released with its power, activity and latency reports. Rows H1 to H5 are that review's
findings. Rows H6 to H15 are the hazards found while the respin was built.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - H1
     - The register gating saving of 6 to 9 mW is more than the registers with an enable can give: in release
       3.0's power report 5,564 flops with an enable draw 6.86 mW, so the inferred gates can save about 4 mW.
     - medium
     - The saving was measured on the first layout with gates (registers 17.35 to 14.31 mW), and the idle
       registers that synthesis left ungated, named by that run's power report, got gates in the RTL: the
       configuration registers, the eigenvalue capture and the eigenvalue shift.
     - Power by group and unit at the first and final layouts (``runs/release_4_0.rst``), and the power goal of
       both release runs.
   * - H2
     - The gate enable budget takes a 50 ps advance where a gate stage measures 86 ps, and placement with ideal
       clocks can't see it: an enable placed at +85 ps would miss by about 41 ps (register gate) or 70 ps
       (memory gate).
     - medium
     - Every memory gate enable comes straight from a flop. Synthesis keeps an 86 ps gate check margin, and
       placement puts each gate's clock pin ahead of the ideal edge by the largest advance measured on the first
       tree with gates (78 ps for a register gate, 110 ps for a memory gate), and takes it off once the tree is
       built. The memory gate stage delay of the tap search is set from the measured stage.
     - Gate enable slack by class in the placed, routed and signed-off reports (``runs/release_4_0.rst``).
   * - H3
     - A lead at the window's middle at both corners is impossible, since a stage leads 8.6 to 11 ps less at FF.
     - low
     - The tap search and the stage sizing aim at 20 ps at SS and 10 ps at FF, and the record gives a gate
       stage's SS-to-FF difference apart from a buffer stage's.
     - ``check-clock-leads`` of the release run, all twelve pins.
   * - H4
     - Gating the lane read clocks saves 0.02 mW and adds an 86 ps stage on a clock that leads by 28.4 ps.
     - low
     - The lane read clocks stay on buffer stages; eight memories get new gates.
     - ``check-clock-leads`` of the release run.
   * - H5
     - The stated rule between the two power goals gives 42.37 mW at 1.0 GHz, not 42.0, with the 0.22 mW macro
       allowance held.
     - low
     - The 1.0 GHz goal takes the 0.18 mW allowance a macro of its grade, which gives 41.97 mW, so it adds no
       constraint of its own.
     - The power goal of both release runs.
   * - H6
     - Synthesis ties the test pin of every gate it infers low, so in scan shift each gate follows its functional
       enable and the chains behind a shut gate stop shifting.
     - high
     - Scan insertion moves each tied test pin to the scan enable tree, and the tree's nets keep at most 32
       loads with the gates' pins counted.
     - ``check-scan`` (16 chains through the netlist), ``check-floorplan`` (``scan.clock_gates``, which fails
       on a gate whose test pin is tied low in ``check-floorplan-fault``, and ``scan.enable_tree``).
   * - H7
     - The flow's timer passes no clock edge through a clock gate whose test pin is held high, so in the flow's
       shift mode every register behind a gate was untimed and shift hold repair passed them by; the sign-off
       times them.
     - medium
     - In the flow's shift mode the test pins' other loads are held high at the ends of their buffer trees, in
       place of the ports, so that the gates stay transparent to the timer.
     - Hold in shift at FF in the release runs (``slack``).
   * - H8
     - A clock latency put on a gate's clock pin for placement stays through the tree: the tree builder took it
       as given and timed 9,572 register clock pins as ideal on the first tree, and after the tree it overrides
       the propagated clock at the pin and hides the real advance.
     - medium
     - Placement alone puts the advances on, in its own session; the tree and later stages read the
       constraints without them.
     - The tree builder's log; gate enable slack after the tree against the sign-off's
       (``runs/release_4_0.rst``).
   * - H9
     - A memory gate of the plan's size (ICGx3, 64 to 77 ps at SS) tapped on the tree's grid of about 60 ps left
       two accumulator banks 40 ps late and others outside the window on the first tree; the routed tree then
       clocked the registers up to 11 ps earlier than the tree's estimate, and stages tapped high in the tree
       by only 5 ps, so every lead fell by about 6 ps after routing.
     - high
     - Each memory stage is sized from a list of gates or buffers whose delays step by 6 to 20 ps (34 to 85 ps
       at SS), once after the tree and again on the extracted wires before the post-route repair. A relay is
       tried from each of three levels up, and the tap search counts earliness that sizing can take out as no
       error.
     - ``check-clock-leads`` of the release run; the sizing lines of the tree and ECO logs.
   * - H10
     - A single split of an overloaded scan enable net could leave more than 32 loads on either half, and the
       split did not see nets behind an inverter pair that repair had put into the tree: the first layouts had
       nets of 34 and 45 loads.
     - medium
     - The split runs again until no net is over the limit, follows inverters and takes a buffer where an
       inverter drives the net.
     - ``check-floorplan`` (``scan.enable_tree``) in CI.
   * - H11
     - The floorplan check counted every pin named SE as a scan flop, so the gates' test pins failed it.
     - low
     - Scan flops and gate test pins are counted apart, and a new item checks that every gate's test pin is on
       the scan enable or the test mode tree.
     - ``check-floorplan`` and ``check-floorplan-fault``.
   * - H12
     - The configuration registers' write enables decode the bridge's address, which crosses from ``apb_clk``
       under a delay bound, so synthesis kept their multiplexers: 855 idle registers clocked every cycle.
     - medium
     - A gate in the register file, enabled by the register request or the core reset, opened by
       ``test_mode``.
     - The register file's power in the final layout (``runs/release_4_0.rst``); ``apb_regs`` unit test and
       the bench's register runs.
   * - H13
     - The register file's eigenvalue capture and the sequencer's eigenvalue shift are written with their enable
       beside a synchronous reset in a way that synthesis did not take as an enable: 896 idle registers clocked
       every cycle.
     - medium
     - A gate in each, enabled by the capture or the shift, or the core reset, opened by ``test_mode``.
     - The eigensolver and register file power in the final layout; ``eig_compare`` and the bench.
   * - H14
     - With the placement's gate advances still on the gates' clock pins, the tree builder took them as given,
       and in the first layout 6,100 flops came out LVT rather than RVT, which cost register power.
     - medium
     - As H8: the advances stay in placement's session. The final layout's flops are 9,890 RVT and 2,096 LVT of
       12,016.
     - Power by group of the final layout (``runs/release_4_0.rst``).
   * - H15
     - Gates chosen by structure are open in most cycles where a unit is busy: the sequencer's port queue gates
       open in 96 to 100% of the power window, and 26 gates cost 0.27 mW more than the multiplexers did.
     - low
     - None: gates are chosen by the design's structure, not by the sign-off's workload, and in the product the
       eigensolver idles for most of a bin, where these gates are shut.
     - The gates by unit in the run record.

Release 5.0: the four-lane derivative
-------------------------------------

Release 5.0 adds a derivative with four projection lanes, built from the same RTL and scripts for 1.0 GHz, with
its own outline, pins, grid and bump map, while the two-lane block stays as released. Its plan was reviewed from
the requirements, the architecture with the plan, the locked limits with the derivative's file, the locked
testbench, release 4.0 as released and the kit's views of fakeregfile_64x64. Rows J1 to J5 are that review's
findings. Rows J6 to J11 are the derivative's hazards found while its first pass was built.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - J1
     - A bench that derives 16 ceil(16/L) cycles a pixel-bin changes a locked file, so the lock item of every
       configuration fails from that change on, and no pending row can cover it.
     - high
     - No locked file changes. The derivative lists its own package, ``tb/bfe_tb_pkg_l4.sv``, with the locked
       bench and checks files, and a check holds the two packages equal but for PIXEL_CYCLES.
     - The lock item of all three configurations in CI and in the sign-off runs; ``check-bench-package`` and
       ``check-bench-package-fault`` (``tests/cases/bench_package``).
   * - J2
     - The limits' comment calls the cells figure a ceiling, where the size check allows 1.5 times it.
     - low
     - The comment calls it the planned size, set at twice the estimate, as in the two-lane files.
     - The size item of the derivative's sign-off (78,355 of 160,000 planned).
   * - J3
     - A second layout in CI at half as much time again would take about 30 minutes against the 20-minute aim.
     - medium
     - The two flows through placement run side by side on 6 threads each, after the mutants and beside the
       planted faults.
     - CI's time in the run record.
   * - J4
     - The pin script copies release 1.1's abstract and stops on another die, the floorplan finds lane memories
       by the 128-word name, and four memories spaced evenly on the east edge leave 7.5 um for 7.8 um of map
       pins.
     - medium
     - The derivative places pins by edge, order and pitch from its settings, finds macro roles by instance
       path, and stacks its lane memories in two pairs around the map pin window; the floorplan stops on a pin
       behind a macro. The two-lane block keeps its fixed pins.
     - ``check-floorplan`` and ``check-floorplan-fault`` on both layouts; the two-lane DEF comparison in
       ``runs/derivative_l4.rst``.
   * - J5
     - The derate of typical-only memories names fakeregfile_128x64, which matches nothing at L = 4, so the
       constraint check fails and the new memories keep 5%.
     - medium
     - The derate selects the Liberty cells of the instances that are memories, a query that holds for both
       blocks. The two-lane synthesized netlist is unchanged by it.
     - The sdc, constrained and exceptions items of all three configurations; the flow's stop on a query that
       matches nothing.
   * - J6
     - Choosing the lane memory wrapper by its word count puts it in a generate block, which renames the
       two-lane block's two lane memories and their write gates, so the two-lane layout moves.
     - medium
     - Kept, because the lane count must decide the memory in one place. The two-lane layout was built and
       signed off again at both grades.
     - ``equiv-release-4`` (the netlist against release 4.0's RTL under a name map) and
       ``equiv-release-4-fault``; the two-lane sign-off runs in ``runs/derivative_l4.rst``.
   * - J7
     - A constraint query that synthesis does not know (``get_lib_cells -filter is_memory``) only warns there,
       drops the memory derate and changes the two-lane netlist unnoticed.
     - medium
     - The derate uses a query that synthesis, the router and the sign-off all resolve, and the two-lane
       netlist is compared line by line after each constraint change.
     - ``equiv-release-4`` and the netlist comparison in the run record.
   * - J8
     - At L = 4 steering must fill the next pixel's phase bank within 64 cycles, where it takes 42.
     - medium
     - None needed: 21 to 22 cycles stay in hand.
     - The imager unit test's steering stall and pixel-bin checks at L = 2, 3 and 4, and the planted faults
       ``slow_steering`` and ``pixel_gap`` (``tests-imager-fault``).
   * - J9
     - The broadcast to four lanes across the east half and map output's four-way sum are new long paths.
     - medium
     - At L > 2 each lane registers the broadcast once more, and map output adds the lanes in pairs in a stage
       of its own. Both cost two cycles of latency only.
     - The imager unit test at L = 3 and 4, the faults ``broadcast_phasor`` and ``pair_carry``, and placement
       slack by path class.
   * - J10
     - The maps might depend on the lane count through the order of the lane sums.
     - low
     - None: the lanes split the eigenvector slots and their sums add as integers, so the maps are equal.
     - ``check_imaging.py``'s lane-count check at L = 2, 3 and 4, which fails with ``--bad-lanes``.
   * - J11
     - Three mutants that the two-lane bench catches survive at L = 4: a lane memory's read enable held high
       (power only), and the map configuration taken in every cycle or never at a map's start, which the locked
       bench does not expose at L = 4.
     - low
     - The sign-off's bars hold (27 of 30 and 16 of 20 at L = 4). The imager's unit test checks the read
       enable and a configuration change during a map.
     - The derivative's mutants item and the planted faults ``lane64_read_always``, ``grid_u0_reloaded`` and
       ``grid_dv_reloaded`` (``tests-imager-fault``).
