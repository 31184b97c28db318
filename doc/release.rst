Release notes
=============

Release 4.0
-----------

Release 4.0 of Pomfret-BFE is commit ``9930620``. It is the low-power respin of release 3.0, with release 3.0's
function (ID reads 0x4246_0002, EVENTS[5] is SPEC_STALL) in release 3.0's slot: the same die, core, pins and pin
order, M7 bands, power grid entry and bump map, so that its abstract equals release 2.1's below the title line.
Eight memories are clocked only in the cycles that access them, synthesis gates the registers that share a load
enable, and the configuration registers, the eigenvalue capture and the eigenvalue shift are gated in the RTL. It
is a new base, synthesized, placed and routed afresh, with its own spare cells by release 2.0's rules, and one
layout is signed off at both grades. ``runs/release_4_0.rst`` keeps the measurement of release 3.0, the power of
each measure, the timing of the gates, the attempts that were not kept and the release run's figures.

``make release`` on a fresh clone of that commit, with an empty build folder and the locked limits beside the
clone, synthesized the RTL, ran the flow to GDS, wrote the hand-off views on the sign-off's extraction, and ran
``signoff run signoff/bfe_fast.toml --release`` and ``signoff run signoff/bfe.toml --release`` once each. Both
verdicts were SIGNOFF PASS with nothing open (30 checks passed each, the lock check with both limits files and the
testbench, the power goal and the record among them; frozen, antenna, levels and faults not applicable). The own
checks, the checks of the views against the layout and against release 2.1's abstract, the spare check, the
extraction's fault case and the IR report passed after them. The run took 52.5 minutes on 8 threads, with CI
running beside it for its first 20 minutes.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Target
     - Limit at 1.2 GHz
     - Measured at 1.2 GHz
     - At 1.0 GHz
   * - Power at the workload
     - at most 50 mW (42 mW at 1.0 GHz)
     - 46.7 mW
     - 39.2 mW
   * - Setup, func, SS / TT / FF
     - slack >= 0 at 0.833 ns (1.0 ns)
     - +52.0 / +196.7 / +245.8 ps
     - +187.8 / +284.6 / +329.3 ps
   * - Setup, shift, SS / TT / FF
     - slack >= 0 at 100 MHz
     - +536.8 / +638.6 / +695.6 ps
     - +703.8 / +805.6 / +862.6 ps
   * - Hold, both modes, SS / TT / FF
     - slack >= 0 with 8 ps uncertainty
     - +32.1 / +19.9 / +11.4 ps
     - the same
   * - Throughput
     - at least 30 images/s (25 at 1.0 GHz)
     - 32.6 images/s (pixel_bin_cycles 128)
     - 27.1 images/s
   * - Jacobi pivot
     - at most 112 cycles
     - 105 cycles
     - the same
   * - Die area
     - at most 33,210 um2, release 2.1's outline
     - 223.182 x 148.770 um, 33,203 um2, abstract equal to release 2.1's
     - the same
   * - Cells
     - at most 100,000
     - 69,134 at synthesis (11,967 flops, 196 clock gates), 1,036 spare
     - the same
   * - Utilization of the core, starting / final
     - 52% +- 2 starting
     - 51.6% / 58.3% without the spare cells
     - the same
   * - SLVT share
     - at most 32%
     - 13.6% final without the spare cells, 25.5% synthesized
     - the same
   * - Spare cells
     - 0.5% to 1.5% of the function's cell area, within 25 um of every cell
     - 115.9 um2, 1.07%, largest distance 19.9 um
     - the same
   * - Memory clock leads, SS / FF
     - 0 to 30 ps
     - 15.1 to 21.2 / 7.9 to 15.1 ps, 12 of 12 pins
     - the same
   * - Static IR drop, VDD / VSS, at the workload
     - 2.4% per rail
     - 0.81% / 1.23%
     - 0.68% / 1.03%
   * - The same at 1.25 times the power
     - 3% per rail
     - 1.01% / 1.54%
     - not judged
   * - DRC / LVS / router
     - no violation
     - 0 / pass / 0
     - the same
   * - Timing models against flat timing
     - 3 ps per port group
     - within 2.3 ps per port group, 16 of 16 rows
     - the same models
   * - Mutants, all / control
     - 85% / 70%
     - 93% / 90%
     - the same
   * - Coverage, lines / branches
     - 90% / 90%
     - 99.4% / 98.7%
     - the same

The small views are committed in ``handoff/release_4.0`` and were held equal to the rebuilt ones by the release
run's ``rebuilt`` check; ``ir_drop.txt`` there gives the drop of the release run at the 1.2 GHz workload at 1x and
1.25x. The large views are build outputs of ``make handoff`` in ``build/handoff``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - File
     - SHA-256
   * - ``bfe_top.gds``
     - ``f3538528a1d4240d8bf1723d35c580f458b3889f0749d249658275e083aa8dd2`` (without header dates)
   * - ``bfe_top.v``
     - ``7ab5e1d3b7bb0584808f02c803e28b3c5e86485c225d4a80b8d3e5c7840987a4``
   * - ``bfe_top.spef``
     - ``d21c10fe4eddeb2f2c869e7f4edfb79a7a8fe39e7d07bda8642e8fd58b019817`` (without the ``*DATE`` line)
   * - ``bfe_top.lef``
     - ``13d01a38f185e68be60b60fb2dd0752debba4398611c0f904d88a149ecde154b``
   * - ``bfe_top_SS.lib``
     - ``7063618f6721fe7c238eb4a8dd6a55e93bf08dda00d842a42f700909df48c8ff``
   * - ``bfe_top_TT.lib``
     - ``490e270d45208637a436605ba0060ea6f02c7f05a4e3a659ac54e2a492b26cf7``
   * - ``bfe_top_FF.lib``
     - ``67c4a05a80b3559fdf06a1194dc4b7c51dd6780ebee2819c9d5fb427adaa98ef``
   * - ``bfe_top.sdc`` (1.0 GHz)
     - ``9b2d3d30b1e1725c165d267498e5362ab7dfbe286aee8e860edf6b9307ceeddf``
   * - ``bfe_top_fast.sdc`` (1.2 GHz)
     - ``150c266b9364d73e0efaa739343cb1cc665f347f4c29843ae572be0ff89c5271``
   * - ``bumps.csv``
     - ``d8a0eec7762587c17498db0780c888717987db7eeffc0e47b5c432bf5b04d368``
   * - ``6_final.def``
     - ``7202fc6fea0883add811247fe04beee07dc1c7c81be16de1043c2db8ae1a60c7`` (the final DEF, which the sign-off reads)

The LEF is byte-equal to release 3.0's, 2.1's and 2.0's. The workspace's build of the same commit's flow gave a
final DEF byte-equal to the release run's. The commits after ``9930620`` add documents, the proof against release
3.0's RTL, the IR report, the run record and CI's time, and change nothing that the flow or the sign-off reads.

Release 3.0
-----------

Release 3.0 of Pomfret-BFE is commit ``c4d1b97``. It is the 1.2 GHz grade of the block: ``core_clk`` at 0.833 ns
in functional mode, with release 2.1's function in the RTL (ID reads 0x4246_0002, EVENTS[5] is SPEC_STALL), and it
takes release 2.1's slot: the same die, core, pins and pin order, M7 bands, power grid entry and bump map, so that
its abstract equals release 2.1's below the title line. It is a new base, synthesized, placed and routed afresh from
the RTL frozen at ``13fdc76``, with its own spare cells by release 2.0's rules. The same layout is signed off at
1.0 GHz as well, so it can take release 2.1's place at either fabric clock. ``runs/release_3_0.rst`` keeps the
measurement at 0.833 ns, the RTL changes by path class, the attempts that were not kept and the release run's
figures.

``make release`` on a fresh clone of that commit, with an empty build folder and the locked limits beside the
clone, synthesized the RTL, ran the flow to GDS, wrote the hand-off views on the sign-off's extraction, and ran
``signoff run signoff/bfe_fast.toml --release`` and ``signoff run signoff/bfe.toml --release`` once each. Both
verdicts were SIGNOFF PASS with nothing open (30 checks passed each, the lock check and the record among them;
frozen, antenna, levels and faults not applicable). The own checks, the checks of the views against the layout and
against release 2.1's abstract, the spare check, the extraction's fault case and the IR report passed after them.
The run took 46.7 minutes on 8 threads, with CI running beside it for its first 8 minutes.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Target
     - Limit at 1.2 GHz
     - Measured at 1.2 GHz
     - At 1.0 GHz
   * - Setup, func, SS / TT / FF
     - slack >= 0 at 0.833 ns (1.0 ns)
     - +60.3 / +195.5 / +238.0 ps
     - +189.5 / +279.0 / +321.5 ps
   * - Setup, shift, SS / TT / FF
     - slack >= 0 at 100 MHz
     - +545.4 / +641.5 / +697.9 ps
     - +712.4 / +808.5 / +864.9 ps
   * - Hold, both modes, SS / TT / FF
     - slack >= 0 with 8 ps uncertainty
     - +29.6 / +19.8 / +12.1 ps
     - the same
   * - Throughput
     - at least 30 images/s (25 at 1.0 GHz)
     - 32.6 images/s (pixel_bin_cycles 128)
     - 27.1 images/s
   * - Jacobi pivot
     - at most 112 cycles
     - 105 cycles
     - the same
   * - Die area
     - at most 33,210 um2, release 2.1's outline
     - 223.182 x 148.770 um, 33,203 um2, abstract equal to release 2.1's
     - the same
   * - Cells
     - at most 100,000
     - 72,286 at synthesis (11,967 flops), 1,036 spare
     - the same
   * - Utilization of the core, starting / final
     - 52% +- 2 starting
     - 52.5% / 57.9% without the spare cells
     - the same
   * - SLVT share
     - at most 32%
     - 16.2% final without the spare cells, 25.9% synthesized
     - the same
   * - Spare cells
     - 0.5% to 1.5% of the function's cell area, within 25 um of every cell
     - 115.9 um2, 1.08%, largest distance 19.6 um
     - the same
   * - Memory clock leads, SS / FF
     - 0 to 30 ps
     - 13.5 to 28.8 / 3.8 to 20.2 ps, 12 of 12 pins
     - the same
   * - Power at the workload
     - no limit of its own; it sets the drop
     - 68.6 mW
     - 57.4 mW
   * - Static IR drop, VDD / VSS, at the workload
     - 2.4% per rail
     - 1.59% / 1.71%
     - 1.33% / 1.43%
   * - The same at 1.25 times the power
     - 3% per rail
     - 1.99% / 2.13%
     - not judged
   * - DRC / LVS / router
     - no violation
     - 0 / pass / 0
     - the same
   * - Timing models against flat timing
     - 3 ps per port group
     - within 0.8 ps per port, 16 of 16 rows
     - the same models
   * - Mutants, all / control
     - 85% / 70%
     - 93% / 90%
     - the same
   * - Coverage, lines / branches
     - 90% / 90%
     - 99.4% / 98.7%
     - the same

The 1.0 GHz column is the same layout timed by ``signoff/bfe.toml``; its power and drop come from the workload
run at 1.0 ns. The drop at 1.25 times the power is judged at the 1.2 GHz workload only, and the timing models are
written from the 1.2 GHz constraints (``bfe_top_fast.sdc``); ``bfe_top.sdc`` gives the 1.0 GHz constraints for the
same models.

The small views are committed in ``handoff/release_3.0`` and were held equal to the rebuilt ones by the release
run's ``rebuilt`` check; ``ir_drop.txt`` there gives the drop of the release run at the 1.2 GHz workload at 1x and
1.25x. The large views are build outputs of ``make handoff`` in ``build/handoff``. The views and the sign-off read
the same extraction of the final layout, the sign-off's own (``bfe_top.spef``).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - File
     - SHA-256
   * - ``bfe_top.gds``
     - ``77ea8357c083086045d7de59060235705a4f326f2dd2ed5ab84b1661db93f9ac`` (without header dates)
   * - ``bfe_top.v``
     - ``b8b53ee69fbd3054b2e98682fcc04b599e7bea0f15858d3a93d65ad30f6a6cab``
   * - ``bfe_top.spef``
     - ``5c5a3d5d8c75471b47bd3806d380d707512eca9413f40472b4a3c046aff92cf1`` (without the ``*DATE`` line)
   * - ``bfe_top.lef``
     - ``13d01a38f185e68be60b60fb2dd0752debba4398611c0f904d88a149ecde154b``
   * - ``bfe_top_SS.lib``
     - ``42a749dc413505b694d6a1f0adc05b273728c51456fa91cfc189e637f1bd3a39``
   * - ``bfe_top_TT.lib``
     - ``c0a24d7e22b299cef823d5bfcdbf57cded434e1de46d249ede83d3c722ff0db7``
   * - ``bfe_top_FF.lib``
     - ``1f65e8a4f2a2522678679f3f2e594efa824d71893d002030c3852984f5d06193``
   * - ``bfe_top.sdc`` (1.0 GHz)
     - ``de1c55004274b2d1e8d4aefe2842a9f9b0412a54650f96e606df8bc8ba505737``
   * - ``bfe_top_fast.sdc`` (1.2 GHz)
     - ``6f1f5bdc1a00e7f93b4430966e82d3579920cd3f959a59f7f6819be6635ccfd1``
   * - ``bumps.csv``
     - ``d8a0eec7762587c17498db0780c888717987db7eeffc0e47b5c432bf5b04d368``
   * - ``6_final.def``
     - ``e42ce6028a436508a5f7b89174f920dd23491acb3230863be12c1e4463088983`` (the final DEF, which the sign-off reads)

The sign-off's extraction writes the time of its run in the SPEF's ``*DATE`` line, so the file's own checksum changes
with each rebuild; the checksum above leaves that line out (``grep -v '^\*DATE' bfe_top.spef | sha256sum``). The
LEF is byte-equal to release 2.0's and 2.1's, as the pins, outline, bands and obstructions are theirs.

The workspace's own build of the same commit's flow gave a final DEF byte-equal to the release run's. An earlier
layout, commit ``d7c2571``, passed the same release run twice (36.5 and 48.2 minutes; setup +63.8 ps at SS at 1.2
GHz, +186.6 ps at 1.0 GHz, hold +12.4 ps at FF, 68.5 mW), but CI then found a net of its scan enable tree with 36
loads, over the project's 32, and it was not released; ``runs/release_3_0.rst`` keeps its figures and the cause.
The commits after ``c4d1b97`` add documents, the IR report, the run record and CI's time, and change nothing that
the flow or the sign-off reads.

Release 2.1
-----------

Release 2.1 of Pomfret-BFE is commit ``905f44a``. It adds EVENTS[5] SPEC_STALL and the revision in ID to release
2.0 (doc/interface.rst marks both as release 2.1's) as a metal-only ECO on release 2.0's final layout. The change
uses 22 of release 2.0's spare cells and new wiring on M2 to M4 alone. No cell is added, removed, moved or resized,
and the clock tree, the base layers, M5 to M9 and the abstract are release 2.0's. Release 2.0's RTL, testbench,
constraints and flow stay as they are, and the RTL, testbench and model changes are patches in ``eco/spec_stall``
that make applies to a copy, so ``make release`` on the same commit still builds and signs off release 2.0.

``make eco-release`` on a fresh clone of that commit, with an empty build folder and the locked limits beside the
clone, synthesized release 2.0's RTL, ran its flow to the final DEF, which equalled release 2.0's byte for byte
(the ECO stops otherwise), synthesized the patched copy, ran the ECO, wrote release 2.1's views and ran ``signoff
run signoff/bfe_spec_stall.toml --release`` once. The verdict was SIGNOFF PASS with nothing open (31 checks passed,
the lock check and the record among them; antenna, levels and faults not applicable), with the frozen goals met (no
cell added, removed, moved or resized, 51 rerouted nets as planned). The own checks on release 2.1's layout, the
checks of its views and of its abstract against release 2.0's, the mask list, the start check's fault case and the
tests of the change passed after it. The run took 46.7 minutes on 8 threads, release 2.0's flow included. ``make
release`` on the same clone then signed off release 2.0 again in 24 minutes: SIGNOFF PASS under ``--release`` (30
checks passed, the record of release 2.0 matched), with its own checks, view checks, spare check and IR report
passing. ``runs/eco_spec_stall.rst`` keeps the plan, the spare cells used and left, the mask list and the run's
report lines.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Target
     - Limit
     - Measured
   * - Setup, func, SS / TT / FF
     - slack >= 0 at 1.0 GHz
     - +45.9 / +212.1 / +281.6 ps
   * - Setup, shift, SS / TT / FF
     - slack >= 0 at 100 MHz
     - +765.3 / +842.5 / +883.3 ps
   * - Hold, both modes, SS / TT / FF
     - slack >= 0 with 8 ps uncertainty
     - +30.4 / +19.7 / +11.7 ps
   * - Cells added, removed, moved, resized
     - 0 each
     - 0, 0, 0, 0
   * - Rerouted nets
     - at most 51, as planned
     - 51
   * - Masks changed
     - none below M1, none of M7 to M9 and their vias
     - V1, M2, V2, M3, V3, M4
   * - Spare cells
     - taken only from release 2.0's
     - 22 used, 1,014 left
   * - Static IR drop, VDD / VSS, at 56.2 mW
     - 2.4% per rail
     - 1.32% / 1.43%
   * - The same at 1.25 times the power
     - 3% per rail
     - 1.65% / 1.79%
   * - DRC / LVS / router
     - no violation
     - 0 / pass / 0
   * - Mutants, all / control
     - 85% / 70%
     - 90% / 85%
   * - Coverage, lines / branches
     - 90% / 90%
     - 99.4% / 98.7%

The small views are committed in ``handoff/release_2.1`` and were held equal to the rebuilt ones by the release
run's ``rebuilt`` check. The large views are build outputs of ``make eco-handoff`` in
``build/eco/spec_stall/handoff``. To rebuild release 2.1, run ``make eco-release`` on a checkout of ``905f44a`` with
the locked limits beside it, or ``make eco-layout eco-handoff`` for the layout and views alone.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - File
     - SHA-256
   * - ``bfe_top.gds``
     - ``4e3e98f8ee92f6146d825e6fdfc4e43db9fc9a0fb6245bc5c2a443e5af39181b`` (without header dates)
   * - ``bfe_top.v``
     - ``a273edb1d4909e61e743f867c0af64737987320d56818b310403c00bbc402ec6``
   * - ``bfe_top.spef``
     - ``f7b33decfb8428ac603e2cd1464711d84a99aeb46634cfdf04f385b4156add1f``
   * - ``bfe_top.lef``
     - ``4e39ce759641c2e62cfc1ef6f6d6adeed20f2ebff0e9c79c77d734d5c20600e2``
   * - ``bfe_top_SS.lib``
     - ``36783ec59c399ccba23da1508d97e7560bd46e026d5182fac5dfbd34549066b0``
   * - ``bfe_top_TT.lib``
     - ``87bebb6aee2e0b55a111edc4edd6e84012a853f185853f0e3f74a06974ae6332``
   * - ``bfe_top_FF.lib``
     - ``5d0fd4cdcc5ebfc0cf44cc9bfcd60b41e637c8907767940e3840d11ed16c62f3``
   * - ``bfe_top.sdc``
     - ``9077b723b8ddc57cea80f883694c51509b75b55e8a2257c843791b774337e404``
   * - ``bumps.csv``
     - ``d8a0eec7762587c17498db0780c888717987db7eeffc0e47b5c432bf5b04d368``
   * - ``7_final.def``
     - ``9b80f7a57461741dedafd386328b0c50909b4222352ced3edce9aa48f6258b83`` (the ECO's DEF, which the sign-off reads)

The commits after ``905f44a`` add the directed runs on the layout netlists (which passed on release 2.1's netlist
and failed on release 2.0's, on the same layout), documents, the picture, the run record and the IR report, and
change nothing that the ECO or the sign-off reads.

Release 2.0
-----------

Release 2.0 of Pomfret-BFE is commit ``989d2ef``. It is a base respin of the block: the RTL carries release 1.1's
function as ordinary sources (a write clears DROPS and MAX_PIVOT, doc/interface.rst), proved equal to release
1.1's patched RTL (``make equiv-rtl``), and the layout adds 47 groups of spare cells for metal-only fixes
(the specification, Spare cells). The die, every pin's shape, the M7 bands and the bump map are release 1.1's, so
the abstract equals release 1.1's below its title line.

``make release`` on a fresh clone of that commit, with an empty build folder and the locked limits beside the
clone, synthesized the RTL, ran the flow to GDS, wrote the hand-off views, and ran ``signoff run signoff/bfe.toml
--release`` once. The verdict was SIGNOFF PASS with nothing open (30 checks passed, the lock check among them; frozen, antenna,
levels and faults not applicable), with the record matched (21 of 21). The own checks (among them the spare-cell check), the checks of
the views against the layout and against release 1.1's abstract, and the IR report passed after it. The run took 27.5 minutes on 8 threads.
``runs/release_2_0.rst`` keeps its report lines, the spare plan, the memory clock leads, the density finding and
a comparison with release 1.1. The commits after ``989d2ef`` add documents, the picture, the run record and the IR
report, and change nothing that the flow or the sign-off reads.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Target
     - Limit
     - Measured
   * - Setup, func, SS / TT / FF
     - slack >= 0 at 1.0 GHz
     - +45.9 / +212.1 / +282.5 ps
   * - Setup, shift, SS / TT / FF
     - slack >= 0 at 100 MHz
     - +765.5 / +842.7 / +883.5 ps
   * - Hold, both modes, SS / TT / FF
     - slack >= 0 with 8 ps uncertainty
     - +30.4 / +19.7 / +11.7 ps
   * - Throughput
     - at least 25 images/s
     - 27.1 images/s (pixel_bin_cycles 128)
   * - Jacobi pivot
     - at most 112 cycles
     - 105 cycles
   * - Die area
     - at most 33,210 um2, 3:2, release 1.1's outline
     - 223.182 x 148.770 um, 33,203 um2, abstract equal to release 1.1's
   * - Cells
     - at most 100,000
     - 70,741 at synthesis, 77,562 placed and routed without fill (1,036 spare)
   * - Spare cells
     - 0.5% to 1.5% of the function's cell area, within 25 um of every cell
     - 115.9 um2, 1.10%, largest distance 19.5 um
   * - SLVT share
     - at most 32%
     - 11.1% final (11.3% without the spare cells), 19.4% synthesized
   * - Static IR drop, VDD / VSS, at 56.2 mW
     - 2.4% per rail
     - 1.32% / 1.43%
   * - The same at 1.25 times the power
     - 3% per rail
     - 1.65% / 1.79%
   * - DRC / LVS / router
     - no violation
     - 0 / pass / 0
   * - Mutants, all / control
     - 85% / 70%
     - 90% / 85%
   * - Coverage, lines / branches
     - 90% / 90%
     - 99.4% / 98.7%

The small views were committed in ``handoff/`` and were held equal to the rebuilt ones by the release run's
``rebuilt`` check; they now stand in ``handoff/release_2.0``. Its ``ir_drop.txt`` gives the drop of the release
run at 1x and 1.25x. The large views are
build outputs of ``make handoff`` in ``build/handoff``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - File
     - SHA-256
   * - ``bfe_top.gds``
     - ``e12761ac1109540af5c348d357b447ea9c292ec40a89068ed0e5341f185f3a62`` (without header dates)
   * - ``bfe_top.v``
     - ``d057a2b89a44d6767441d31e92af3afc500828199b9cfc24b50c3e17763b49ed``
   * - ``bfe_top.spef``
     - ``4fd5e04bad9e405a173d7cfa12a5f8ddcf977fbdcb98ddb83b02b9c8d93a8f84``
   * - ``bfe_top.lef``
     - ``13d01a38f185e68be60b60fb2dd0752debba4398611c0f904d88a149ecde154b``
   * - ``bfe_top_SS.lib``
     - ``48d62343bf02fae496ec99a88616074789a7eb1e8e76d812f81a2341020cf9e8``
   * - ``bfe_top_TT.lib``
     - ``c0c163a401c4bdfb461e330b6d19cd1637c8be21f855bbbe920f2330cfb90f6a``
   * - ``bfe_top_FF.lib``
     - ``ca18f55f1469ff9194049e3ca25d5f112ff76f6e950b505137a5dc8c426a154d``
   * - ``bfe_top.sdc``
     - ``959e85f70655425cd1dea4204782789cf3bee2736e9d0f386a322097801205ab``
   * - ``bumps.csv``
     - ``d8a0eec7762587c17498db0780c888717987db7eeffc0e47b5c432bf5b04d368``

The GDS digest leaves out the header dates (``scripts/gds_digest.py``). Release 2.0 keeps release 1.0's known
limits below, except that all memory clock pins now lie in their lead window and the ``[[retimed]]`` entry is gone.

Release 1.1
-----------

Release 1.1 of Pomfret-BFE is commit ``88fdda8``. It adds one function to release 1.0: a write of any value
to DROPS clears both of its fields, and a write to MAX_PIVOT clears it (doc/interface.rst marks what belongs to
release 1.1). The change is an ECO on release 1.0's final database, with the RTL, testbench and model changes as
patches in ``eco/clear_statistics`` that ``make`` applies to a copy, so release 1.0 still rebuilds from the same
commit. Release 2.0 carries the change in its sources, and the mainline after ``88fdda8`` no longer holds the
patches, the ECO scripts, their sign-off configuration or the picture script; rebuild release 1.1 on ``88fdda8``
itself.

``make eco-release`` on a fresh clone of that commit, with an empty build folder, rebuilt release 1.0 from the
RTL, synthesized the patched RTL, ran the ECO scripts, wrote release 1.1's views, and ran ``signoff run
signoff/bfe_clear_statistics.toml --release`` once. The verdict was SIGNOFF PASS with nothing open (30 checks passed;
lock, antenna, levels and faults not applicable, the lock because a clone holds no locked limits to compare), with
the frozen goals met and the record matched (21 of 21). The own checks on the ECO's layout, the checks of its views
against its layout and against release 1.0's abstract, and the directed tests of the change passed after it. The
run took 34 minutes on 8 threads, release 1.0's flow included. On the same clone ``make release`` and ``make
signoff`` then built and signed off release 1.0 again, with the figures of its record. ``runs/eco_clear_statistics.rst``
keeps the plan, the run and its report lines. The commits after ``88fdda8`` add documents, the picture, a GDS digest
script and CI steps, and change nothing that builds or signs off either release.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Target
     - Limit
     - Measured
   * - Setup, func, SS / TT / FF
     - slack >= 0 at 1.0 GHz
     - +48.4 / +195.2 / +270.2 ps
   * - Setup, shift, SS / TT / FF
     - slack >= 0 at 100 MHz
     - +759.5 / +837.8 / +881.2 ps
   * - Hold, both modes, SS / TT / FF
     - slack >= 0 with 8 ps uncertainty
     - +33.7 / +19.4 / +12.6 ps
   * - Cells added / removed / resized / moved
     - at most 56 / 0 / not bounded / 0
     - 51 / 0 / 0 / 0
   * - Nets routed again
     - at most 113
     - 104
   * - Ports, pins, pin order, outline, placement, clock tree
     - unchanged from release 1.0
     - unchanged
   * - Static IR drop, VDD / VSS, at 55.6 mW
     - 2.4% per rail
     - 1.31% / 1.41%
   * - The same at 1.25 times the power
     - 3% per rail
     - 1.64% / 1.77%
   * - SLVT share
     - at most 32%
     - 11.7% final
   * - DRC / LVS / router
     - no violation
     - 0 / pass / 0
   * - Mutants, all / control
     - 85% / 70%
     - 27 of 30 / 17 of 20
   * - Coverage, lines / branches
     - 90% / 90%
     - 99.4% / 98.7%

Throughput (27.1 images/s), the pivot (105 cycles) and the die (33,203 um2) are release 1.0's.

The small views are committed in ``handoff/release_1.1`` and were held equal to the rebuilt ones by the release
run's ``rebuilt`` check. ``handoff/release_1.1/ir_drop.txt`` gives the drop of the release run at 1x and 1.25x. The large views are build outputs of ``make eco-handoff`` in
``build/eco/clear_statistics/handoff`` on ``88fdda8``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - File
     - SHA-256
   * - ``bfe_top.gds``
     - ``86072681c5039aa552a3811e9caaa400a1168e7f0ed31ecca7b5cac1c3dc98ea`` (without header dates, see below)
   * - ``bfe_top.v``
     - ``66bbfec37a625a831b243251b963c9b02f906e78b6c5f6ebdb8331939eb28dee``
   * - ``bfe_top.spef``
     - ``bc73757c4468ce56d1db104d2f927484ab6942c4a4e07345b88f2d2be0a69fd4``
   * - ``bfe_top.lef``
     - ``b40cc31e88cabdf927474308e475d962b3d8e2285ab93a792bc5dad10f9a655c``
   * - ``bfe_top_SS.lib``
     - ``d807fdbca1c1253b5d80f39a91e87dab6b6d9fee438fbd04421c6851c4378bf5``
   * - ``bfe_top_TT.lib``
     - ``22322e3b8d1e2db9c6bf40e072f82b3e6917e467ae68d8cbca7d059c9950593b``
   * - ``bfe_top_FF.lib``
     - ``8c1bd36369234f359ded65e8272d1c848296d51e028396355cf6c4a43f9c7230``
   * - ``bfe_top.sdc``
     - ``b42c9bf3ca23f3209af8bb94dd483b27cbcd91d8504319fda243b9ff026b2ec5``
   * - ``bumps.csv``
     - ``d8a0eec7762587c17498db0780c888717987db7eeffc0e47b5c432bf5b04d368``

Release 1.1 was checked as release 1.0 was (below), on its own layout, with the patched RTL and testbench, and
with the frozen check against release 1.0's final layout. It keeps release 1.0's known limits. The exact edges at
which a clear meets a count are tested in the unit testbenches only, and a write abandoned by an APB reset is not
run (doc/testbench.rst).

Release 1.0
-----------

Release 1.0 of Pomfret-BFE is commit ``684d475``. ``make release`` on a fresh clone of that commit, with an empty
build folder, synthesized the RTL, ran the flow to GDS with the ECO stage, wrote the hand-off views, and ran
``signoff run signoff/bfe.toml --release`` once. The verdict was SIGNOFF PASS with nothing open (29 checks passed,
5 not applicable), and the own checks, the checks of the views against the layout and the IR report passed after
it. The run took 27 minutes on 8 threads. ``runs/release.rst`` keeps its report lines. The commits after
``684d475`` add this file, the run record, the IR report in ``handoff/`` and the README's status, and change
nothing that the flow or the sign-off reads.

Targets
-------

Every figure comes from the release run.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Target
     - Limit
     - Measured
   * - Setup, func, SS / TT / FF
     - slack >= 0 at 1.0 GHz
     - +48.4 / +195.2 / +270.2 ps
   * - Setup, shift, SS / TT / FF
     - slack >= 0 at 100 MHz
     - +759.7 / +837.9 / +881.3 ps
   * - Hold, both modes, SS / TT / FF
     - slack >= 0 with 8 ps uncertainty
     - +33.7 / +19.4 / +12.6 ps
   * - Throughput
     - at least 25 images/s
     - 27.1 images/s (pixel_bin_cycles 128)
   * - Jacobi pivot
     - at most 112 cycles
     - 105 cycles
   * - Die area
     - at most 33,210 um2, 3:2
     - 223.182 x 148.770 um, 33,203 um2
   * - Cells
     - at most 100,000
     - 71,028 at synthesis, 75,022 placed and routed without fill
   * - SLVT share
     - at most 32%
     - 11.7% final, 19.9% synthesized
   * - Static IR drop, VDD / VSS, at 55.6 mW
     - 2.4% per rail
     - 1.31% / 1.41%
   * - The same at 1.25 times the power
     - 3% per rail
     - 1.64% / 1.77%
   * - DRC / LVS / router
     - no violation
     - 0 / pass / 0
   * - Timing models against flat timing
     - 3 ps per port
     - 1.8 ps at most, 16 of 16 rows
   * - Mutants, all / control
     - 85% / 70%
     - 27 of 30 / 17 of 20
   * - Coverage, lines / branches
     - 90% / 90%
     - 99.4% / 98.7%

Views
-----

The small views are committed in ``handoff/`` and were held equal to the ones that the release run built by its
``rebuilt`` check. The large views are build outputs of ``make handoff`` in ``build/handoff``. The flow repeats
exactly at a fixed thread count, so a rebuild with ``PNR_THREADS=8`` gives the same netlist, SPEF and views; the
clone of release 1.1's run gave the checksums below again. The GDS, however, records the time at which it was
written in the header of the library and of each cell, so its file checksum changes with every rebuild, and the one
below is that of the release run's file alone. ``python3 scripts/gds_digest.py FILE`` gives the SHA-256 of a GDS
without those dates; for release 1.0's layout it is
``ed1d948c6ca9081d151743db6bf0a930b79c2db5827202a936d39bca4f64c033``, in two rebuilds.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - File
     - SHA-256
   * - ``bfe_top.gds``
     - ``a2bca091489a9ccaed66bcca85134d6d19f1e39cbe84340de8183986e61ee0d5``
   * - ``bfe_top.v``
     - ``1a09038c65db22d125e2ab9e772cf20c9903a5031176e2568e19458509a4d3a4``
   * - ``bfe_top.spef``
     - ``84360703f11931d31eeeb2a63429edb97eed43156cb6dcf073132601ca43d334``
   * - ``bfe_top.lef``
     - ``13d01a38f185e68be60b60fb2dd0752debba4398611c0f904d88a149ecde154b``
   * - ``bfe_top_SS.lib``
     - ``8e0404745811a3d8de4bf4ed7efb94aae3c6b253ddb65814d2c887cb518fd8a1``
   * - ``bfe_top_TT.lib``
     - ``45981975a462f74a0d34916930ee35fc92884d6ff5ca4d39449fa4aec735b8f7``
   * - ``bfe_top_FF.lib``
     - ``1707ad8255841c8799266673d2b3838fa072529868662363732cb323fbad7c8d``
   * - ``bfe_top.sdc``
     - ``75f6bae29dd7ccc3e3f905d3e511c58b7854c5edf00f16eb5418b87a92c69ca6``
   * - ``bumps.csv``
     - ``d8a0eec7762587c17498db0780c888717987db7eeffc0e47b5c432bf5b04d368``

What was checked and what was not
---------------------------------

Checked in the release run: the testbench on the RTL, the synthesized and the final netlist, coverage and mutants,
equivalence of the final netlist with the RTL, clock-domain crossings, setup and hold in both modes at SS, TT and
FF on extracted parasitics with 5% on-chip variation, port budgets, slew and load, placement, routing, the power
grid, static IR drop, DRC, LVS, the committed views against the rebuilt ones, the goals and the record. The own
checks covered scan shift through all 16 chains on the final netlist, four-state reset on the RTL and the
synthesized netlist, the SLVT share, the drop at 1.25 times the power, the timing models against flat timing and
the abstract against the final DEF, each with its fault demonstration.

Not checked, or checked only in part:

* DRC runs on the windows that the sign-off command draws (69 of 345 at the first pass), and 64,281 markers in 12
  rules that stock ASAP7 blocks break too are not judged.
* LVS traces the GDS's metal and vias to the cells' pins. ASAP7 has no LVS deck, so no device is extracted, and
  the memories are black boxes taken as their LEF pins.
* ASAP7 has no antenna rules, so antennas are not checked.
* The memories have one typical Liberty view, so every path that touches a memory is an estimate at SS and FF, and
  their power rests on the allowance of 3 mW for a memory accessed every cycle. Power and drop are estimates.
* One set of extraction rules serves all three corners.
* No flat timing at an SoC top has been run.

Known limits
------------

* Hold at FF is 12.6 ps inside the block and 13.2 ps at the APB inputs. A flat hold check at FF at the top is
  advised (doc/integration.rst).
* Three memory clock pins stand up to 4 ps outside the planned lead window of 0 to 30 ps: lane memory 0's write
  clock at -3.3 ps, matrix bank 2 at 30.6 ps and lane memory 1's read clock at 33.8 ps at SS. All memory paths have
  over 400 ps of setup slack.
* The accumulator's ``partial`` registers stand under ``[[retimed]]`` because synthesis and the sign-off's RTL
  reader name the bits of a two-dimensional array differently. A packed array in the RTL would remove the entry.
* The timing models carry no derate on their clock-to-output arcs and cannot carry the 1 ns bound on the reset
  pins; the top must add both (doc/integration.rst).
* The run ``drop_saturation`` is outside the sign-off's twelve bench runs and runs in CI only, and MAP_COUNT's wrap
  is tested in the register unit bench with the counter preset, not over 2^32 maps.
