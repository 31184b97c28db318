Release 2.1: SPEC_STALL and the ID revision, metal-only
=======================================================

Release 2.1 adds EVENTS[5] SPEC_STALL and a revision field in ID (doc/interface.rst) to release 2.0 by a
metal-only ECO. Release 2.0's base layers are taken as they are, so every gate and flop of the change is an
unused spare cell of release 2.0, reconnected, and the rest is new wiring. This record gives the plan as it stood
before the release run, then the run.

Plan
----

The change as gates
~~~~~~~~~~~~~~~~~~~

The event register is a spare scan flop on ``core_clk`` (SDFHx1, which has QN alone and no reset). It stores the
event true, as synthesis stores ``u_regs.events[5]``, so its QN carries the event inverted, and the synchronous
core reset enters its D logic.

::

    stall      = spec_valid & ~ready & (full[0] | full[1])              spectrum input's flops
    clear      = req & write & (addr == 0x003) & wdata[5]               responder's registers
    event next = core_reset_n & ((event & ~clear) | stall)
    rdata[5]   = rdata[5] as before | (req & ~write & (addr == 0x003) & event)
    rdata[0]   = rdata[0] as before & ~(req & ~write & (addr == 0x000))
    rdata[1]   = rdata[1] as before |  (req & ~write & (addr == 0x000))

Outside reset ``spec_ready`` is low only while the buffer being filled is full, and after a core reset the ready
flop is low for one cycle with both buffers empty. ``full[0] | full[1]`` therefore tells a stall from that cycle
without the reset, and the reset itself clears the event. The term excludes nothing else, because ``ready`` low
with a full buffer is exactly a stall condition. ``rdata`` is the register file's response register, which takes
the read multiplexer's value when ``req`` is high and holds otherwise. A read of ID or EVENTS sets ``rdata[0]`` and
``rdata[5]`` to 0 in release 2.0, and ``rdata[1]`` to 0 for ID, so the new terms only change those reads.

In the spare library, with ``_n`` for a register's QN:

=================  ========  ==============================================================  ==================
Gate               Cell      Inputs                                                          Output
=================  ========  ==============================================================  ==================
valid_copy         BUFx8     ``spec_valid`` behind its input buffer                          new net
any_full           NAND2     ``full[0]_n``, ``full[1]_n``                                    new net
stall              AND3      valid_copy, ``ready_n``, any_full                               new net
address_high       AND4      ``addr[6]_n`` to ``addr[9]_n``                                  new net
address_middle     AND4      ``addr[2]_n`` to ``addr[5]_n``                                  new net
request            INV       ``req_n``                                                       new net
select             AND3      address_high, address_middle, request                           new net
word3              NOR2      ``addr[1]_n``, ``addr[0]_n``                                    new net
events_select_n    NAND2     select, word3                                                   new net
clear              NOR3      events_select_n, ``write_n``, ``wdata[5]_n``                    new net
read_select        AND2      select, ``write_n``                                             new net
id_read_n          NAND3     read_select, ``addr[1]_n``, ``addr[0]_n``                       new net
id_read            INV       id_read_n                                                       new net
events_read_n      NAND2     read_select, word3                                              new net
stall_read         NOR2      events_read_n, ``event_n``                                      new net
keep               NOR2      ``event_n``, clear                                              new net
next_n             OAI21     keep, stall, synchronized core reset                            new net
next               INV       next_n                                                          event D
event              SDFH      D from next, CLK, SI, SE and QN as placed on its chain          ``event_n``
data0              AND2      ``rdata[0]``'s old data net, id_read_n                          ``rdata[0]`` D
data1              OR2       ``rdata[1]``'s old data net, id_read                            ``rdata[1]`` D
data5              OR2       ``rdata[5]``'s old data net, stall_read                         ``rdata[5]`` D
=================  ========  ==============================================================  ==================

That is 21 gates and one flop: 1 BUFx8, 3 NAND2, 2 AND3, 2 AND4, 3 INV, 3 NOR2, 1 NOR3, 2 AND2, 1 NAND3, 2 OR2,
1 OAI21 and 1 SDFH.

Nets, found by name
~~~~~~~~~~~~~~~~~~~

The script reads every existing net from a register's pin or a port, never by a net's generated name:

* ``u_front_end.u_spec_input.full[0]``, ``full[1]`` and ``ready``: QN.
* ``u_apb_bridge.u_responder.reg_addr[0]`` to ``[9]``, ``reg_req``, ``reg_write`` and ``reg_wdata[5]``: QN. These
  are the core-side registers of the access that the register file decodes.
* ``u_regs.rdata[0]``, ``[1]`` and ``[5]``: D, whose net moves to the new gate's input.
* ``spec_valid``: the output net of the port's input buffer. The port itself keeps its one load.
* The synchronized core reset: every net behind ``u_core_reset.u_sync.q`` whose value, with ``test_mode`` at 0,
  follows that register alone, found by evaluating the cells' Liberty functions. Of the 44 nets that carry it at
  the polarity that the logic reads (1 while the core runs), the script takes the one nearest to the gate that
  reads it and free of M7 wiring.

Spare cells
~~~~~~~~~~~

For each gate in the order of the table, the script takes the free spare cell of its type with the least distance
to what it joins (the nearest pin of each existing net, the gates already placed, and the response register's
pins), and it places the event register first, at the median of ``u_regs.events[0]`` to ``[4]``. The spare flop of
group ``registers1`` is clocked by ``core_clk`` and sits on one of its scan chains. Distance is from the cell's
centre to the farthest logic that it joins, in straight-line (Manhattan) um.

.. list-table::
   :header-rows: 1
   :widths: 18 30 14 10

   * - Gate
     - Spare cell
     - Group
     - Distance
   * - event
     - ``spare_registers1_SDFHx1_0``
     - registers1
     - 7.2 um
   * - keep
     - ``spare_registers1_NOR2x1_0``
     - registers1
     - 2.6 um
   * - next_n
     - ``spare_registers1_OAI21x1_0``
     - registers1
     - 4.6 um
   * - next
     - ``spare_registers1_INVx2_0``
     - registers1
     - 3.5 um
   * - valid_copy
     - ``spare_spectrum0_BUFx8_0``
     - spectrum0
     - 12.6 um
   * - any_full
     - ``spare_c1r1_NAND2x1_0``
     - c1r1
     - 7.8 um
   * - stall
     - ``spare_c1r1_AND3x1_0``
     - c1r1
     - 55.0 um
   * - address_high
     - ``spare_responder0_AND4x1_0``
     - responder0
     - 11.8 um
   * - address_middle
     - ``spare_registers1_AND4x1_0``
     - registers1
     - 8.3 um
   * - request
     - ``spare_registers0_INVx2_2``
     - registers0
     - 8.3 um
   * - select
     - ``spare_registers0_AND3x1_0``
     - registers0
     - 20.6 um
   * - word3
     - ``spare_registers1_NOR2x1_1``
     - registers1
     - 4.2 um
   * - events_select_n
     - ``spare_registers1_NAND2x1_0``
     - registers1
     - 18.5 um
   * - clear
     - ``spare_registers1_NOR3x1_0``
     - registers1
     - 16.8 um
   * - read_select
     - ``spare_registers0_AND2x2_1``
     - registers0
     - 8.0 um
   * - id_read_n
     - ``spare_registers1_NAND3x1_0``
     - registers1
     - 19.0 um
   * - id_read
     - ``spare_registers1_INVx2_1``
     - registers1
     - 3.2 um
   * - events_read_n
     - ``spare_registers1_NAND2x1_1``
     - registers1
     - 19.1 um
   * - stall_read
     - ``spare_registers0_NOR2x1_1``
     - registers0
     - 19.4 um
   * - data0
     - ``spare_registers0_AND2x2_0``
     - registers0
     - 19.3 um
   * - data1
     - ``spare_registers0_OR2x2_0``
     - registers0
     - 20.3 um
   * - data5
     - ``spare_c2r0_OR2x2_0``
     - c2r0
     - 18.1 um

Six groups give cells: registers1 (10), registers0 (8), c1r1 (2), spectrum0, responder0 and c2r0 (1 each). The
stall term is formed in group c1r1, 8 um from the spectrum input's ``full`` and ``ready`` flops, and travels 55 um
to the event register as one new net. ``spec_valid`` reaches c1r1 through the spare BUFx8 of group spectrum0, 13 um
from the port's input buffer, so the input net gains one short branch and one buffer input, and none of its
existing paths carries the 58 um to c1r1.

Nets routed again
~~~~~~~~~~~~~~~~~

* 21 new nets, one at each gate's output.
* 11 nets that lose a pin and are routed again whole: the old data nets of ``rdata[0]``, ``[1]`` and ``[5]``, and
  the tie nets of the groups whose cells are taken (registers0 and registers1 high and low, c1r1 and responder0
  high, spectrum0 and c2r0 low). The event register's D leaves registers1's tie low.
* 19 existing nets that only gain pins: ``full[0]_n``, ``full[1]_n``, ``ready_n``, the ten address nets,
  ``req_n``, ``write_n``, ``wdata[5]_n``, ``spec_valid``'s buffered net, the reset net and the event register's QN
  (its chain net). Each keeps every wire and gets a branch. Two of them (``addr[3]_n`` and ``addr[5]_n``) have
  wiring on M7, which stays as it is.

The plan predicts 51 rerouted nets, and the ECO's configuration sets ``nets_rerouted`` to at most 51 with no
margin, because every other wire is held (below).

Timing
~~~~~~

``spec_valid`` arrives 450 ps after the clock at the port. Its path to the event register runs through the
input buffer, the spare BUFx8, the 58 um to c1r1, AND3, the 55 um to registers1, OAI21 and INV; at SS the plan
expected about 150 ps of cells and wire after the input delay, so about +300 ps of slack. The branch adds one
BUFx8 input and 13 um to the input buffer's net, so the existing ``spec_valid`` paths, which have about 70 ps of
slack, should lose a few ps at most. The decode paths start at the responder's registers and end at the response
register; they add one or two gates to paths that had over 100 ps. Hold at FF on every new path is met by the
cells' own delay, because no buffer may be inserted: each new path into the event register passes three spare
gates or more, and each path into the response register adds a spare gate to logic that already met hold.

Layers
~~~~~~

The router routes the changed nets on M2 to M4 only. Every other net is held as special wiring in a session of
its own, read from the DEF, so the router can neither move nor reroute it. A net that gains a pin lends one of its
own wire pieces on M2 to M4 near the new pins as the pin of a branch net, and the branch's wiring joins the net's
untouched wiring when the DEF is assembled. M5 to M9 and the vias above M4 therefore stay as they are. The spare
cells and their tie nets are held (dont_touch) as in release 2.0's database, which the DEF does not carry, so the
script holds them again after reading it and lifts the hold on the 22 cells and 8 tie nets that it takes before it
connects them; it holds the unused ones again in the database of release 2.1. Release 2.0 held the spare flops
only after the clock tree, because a held flop stops the tree builder (ODB-0370); the ECO builds no tree.

Register names in equiv and rtl
-------------------------------

Before the layout work, a trial on release 2.0's final DEF renamed ``u_regs.events[4]`` to a spare's name and ran
the sign-off's equiv and rtl checks against release 2.0's synthesis and RTL. Both passed (equiv 65 s, rtl 514 s,
the same item counts as release 2.0). They also passed with the flop's D and QN nets renamed, and with the flop
storing the inverse behind two inverters, and both failed, naming ``u_regs.rdata[4]``, when the renamed flop's D
was moved onto another event's net. The checks pair registers by name first and then by their behaviour from the
reset state, so the spare keeps its name and the RTL patch needs no special register name. The event is stored
true all the same, as synthesis stores it.

Release run
-----------

``make eco-release`` ran on a fresh clone of ``905f44a`` beside the locked limits, with an empty build folder and
8 threads. It synthesized release 2.0's RTL, ran release 2.0's flow to its final DEF, whose SHA-256 equalled the
committed digest (d5d76316...), so the ECO went on. It then synthesized the patched copy, ran the ECO, wrote
release 2.1's database, netlist, SPEF, GDS and views, and ran ``signoff run signoff/bfe_spec_stall.toml
--release`` once, followed by the own checks on release 2.1's layout, the checks of its views, the mask list, the
start check's fault case and the tests of the change. It took 46.7 minutes on 8 threads, release 2.0's flow
included, and ended with ``eco-release: sign-off, own checks, view checks, mask list and tests of the change
passed``.

``make release`` on the same clone then signed off release 2.0 again in 24 minutes: ``SIGNOFF PASS bfe: 30 passed;
not applicable: frozen, antenna, levels, faults``, with release 2.0's record matched (setup +45.9 ps at SS, hold
+11.7 ps at FF) and its own checks, view checks, spare check (28 of 28) and IR report passing. Its rebuilt LEF is
byte-equal to the committed one.

A first release run, on ``018ea78``, passed everything but the mask list and its fault case, which failed because
the ECO's release target built release 2.0's final DEF but not its GDS, and the list refused the missing file.
``905f44a`` made both GDS files prerequisites of the list, and the run above was made on a fresh clone of it.

::

    ECO: start is release 2.0's final DEF (build/flow/6_final.def, SHA-256 d5d76316...)
    ECO: 44 nets carry the synchronized core reset at its running polarity
    ECO: reset taken from net1844, 4.6 um from its reader
    ECO: 21 new nets, 11 nets routed again whole, 19 nets that keep their wiring and gain a branch (2 of them with M7 wiring)
    ECO: 82159 nets held as special wiring in 1 s
    ECO: router faults left: 0, and 157 between a net and its own branch at the lent piece
    Assemble: 32 nets routed whole, 19 branches joined to their nets, 0 vias added
    Finish: 1014 unused spare cells and their tie nets held, 22 spare cells in use
    Finish: the change adds 542.1 um of signal wire
    SIGNOFF PASS bfe-spec-stall: 31 passed; not applicable: antenna, levels, faults

The 157 router faults between a net and its own branch lie where the branch meets the piece that its net lent it:
with the piece taken out of the held wiring, the router sees the held wire beside it as another net. Once the DEF is
assembled the piece is back, and the sign-off's routing, DRC and LVS checks, which read the assembled DEF and GDS,
pass. The ECO's DEF is byte-equal to that of the workspace run that wrote the record (SHA-256 9b80f7a5...).

After the release, ``1546e75`` added the six directed runs on the layout netlists, with cell models from the
Liberty files and no timing. On release 2.1's netlist, byte-equal to the release run's, all six passed (``make
eco-tests-netlist``, 130 s with four runs side by side), and on release 2.0's final netlist each failed on a failing
check, ID reading 0x4246_0001 and EVENTS bit 5 staying 0 after the stalls (``make eco-tests-netlist-fault``, 112 s).

CI (``.ci/run``, which calls ``make ci``) ran on a fresh clone of ``dda657f`` with an empty HOME and passed in 1,147 s
(19.1 minutes), with the six directed runs of the change (``make eco-tests``, 72 s there) in the bench's parallel
group. Release 2.0's CI took 20.4 minutes, so no step had to leave CI.

Predicted and measured
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Plan
     - Goal
     - Release run
   * - cells_added / removed / moved / resized
     - 0 / 0 / 0 / 0
     - at most 0 each
     - 0 / 0 / 0 / 0
   * - nets_rerouted
     - 51 (21 new, 11 whole, 19 with a branch)
     - at most 51
     - 51
   * - Spare cells taken
     - 22 (21 gates, 1 flop)
     - 
     - 22, in 6 groups
   * - Frozen items (ports, pins, pin order, outline, placement, base layers, clock tree, M7, V7, M8, V8, M9)
     - unchanged
     - 0 changes
     - 12 of 12 with 0 changes
   * - Masks changed
     - M2 to M4 and the vias below them
     - none below M1, none of M7 to M9
     - V1, M2, V2, M3, V3, M4

The mask list of the release run:

::

    layer    purpose    gds     class     polygons    area_um2 texts
    M2       drawing    20/0    routing        482      1.5444     0
    V1       drawing    21/0    routing        145      0.0470     0
    V2       drawing    25/0    routing        227      0.0735     0
    M3       drawing    30/0    routing        668      4.7697     0
    V3       drawing    35/0    routing        227      0.0981     0
    M4       drawing    40/0    routing        340      5.4891     0
    Mask list: 6 layers differ (M2 drawing, V1 drawing, V2 drawing, M3 drawing, V3 drawing, M4 drawing)
    Mask list: PASS, every layer that differs lies in M1 to M6 and V1 to V6
    Mask list: 103 s

Spare cells used
~~~~~~~~~~~~~~~~

The straight-line distance is from the cell's centre to the farthest logic that it joins. The routed length is that
of the net that the cell drives (for the event register, the branch that its chain net gained).

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 12 14

   * - Cell
     - Type
     - Group
     - Distance
     - Routed
   * - ``spare_registers1_SDFHx1_0``
     - SDFH
     - registers1
     - 7.2 um
     - 23.3 um
   * - ``spare_registers1_NOR2x1_0``
     - NOR2
     - registers1
     - 2.6 um
     - 0.9 um
   * - ``spare_registers1_OAI21x1_0``
     - OAI21
     - registers1
     - 4.6 um
     - 1.5 um
   * - ``spare_registers1_INVx2_0``
     - INV
     - registers1
     - 3.5 um
     - 4.1 um
   * - ``spare_spectrum0_BUFx8_0``
     - BUFx8
     - spectrum0
     - 12.6 um
     - 57.7 um
   * - ``spare_c1r1_NAND2x1_0``
     - NAND2
     - c1r1
     - 7.8 um
     - 1.1 um
   * - ``spare_c1r1_AND3x1_0``
     - AND3
     - c1r1
     - 55.0 um
     - 54.0 um
   * - ``spare_responder0_AND4x1_0``
     - AND4
     - responder0
     - 11.8 um
     - 21.2 um
   * - ``spare_registers1_AND4x1_0``
     - AND4
     - registers1
     - 8.3 um
     - 19.3 um
   * - ``spare_registers0_INVx2_2``
     - INV
     - registers0
     - 8.3 um
     - 0.7 um
   * - ``spare_registers0_AND3x1_0``
     - AND3
     - registers0
     - 20.6 um
     - 19.8 um
   * - ``spare_registers1_NOR2x1_1``
     - NOR2
     - registers1
     - 4.2 um
     - 0.9 um
   * - ``spare_registers1_NAND2x1_0``
     - NAND2
     - registers1
     - 18.5 um
     - 1.5 um
   * - ``spare_registers1_NOR3x1_0``
     - NOR3
     - registers1
     - 16.8 um
     - 1.7 um
   * - ``spare_registers0_AND2x2_1``
     - AND2
     - registers0
     - 8.0 um
     - 22.2 um
   * - ``spare_registers1_NAND3x1_0``
     - NAND3
     - registers1
     - 19.0 um
     - 22.6 um
   * - ``spare_registers1_INVx2_1``
     - INV
     - registers1
     - 3.2 um
     - 22.3 um
   * - ``spare_registers1_NAND2x1_1``
     - NAND2
     - registers1
     - 19.1 um
     - 21.1 um
   * - ``spare_registers0_NOR2x1_1``
     - NOR2
     - registers0
     - 19.4 um
     - 8.5 um
   * - ``spare_registers0_AND2x2_0``
     - AND2
     - registers0
     - 19.3 um
     - 10.6 um
   * - ``spare_registers0_OR2x2_0``
     - OR2
     - registers0
     - 20.3 um
     - 9.3 um
   * - ``spare_c2r0_OR2x2_0``
     - OR2
     - c2r0
     - 18.1 um
     - 17.7 um

The stall gate's 55 um to the event register is more than twice the 25 um that the spare plan keeps between a cell
and its nearest group. The plan's distance is the reach of a gate into the logic around it. Here the event is read
at the register file on the south edge and formed beside the spectrum input 55 um away, so one of the two ends
needs the long net whichever group is used. The 19 existing nets that gained a branch grew by 2.7 to 23.3 um each,
and the change adds 542.1 um of signal wire in all.

Left after the ECO, of 1,036 (``make eco-check-spares``): 92 AND2, 45 AND3, 45 AND4, 47 AO22, 47 AOI21, 46 BUFx8,
138 INV, 91 NAND2, 46 NAND3, 91 NOR2, 46 NOR3, 46 OAI21, 45 OR2, 48 SDFH (45 on ``core_clk``, 3 on ``apb_clk``),
47 XOR2 and the 94 ties. Groups registers0 (16 of 22 left), registers1 (11), c1r1 (20), spectrum0, responder0 and
c2r0 (21 each) gave cells, and the other 41 groups are untouched. ``doc/layout_release_2.1.png`` marks them.

Timing
~~~~~~

Release 2.0's figures are those of its release run, release 2.1's those of the release run above.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Slack
     - Release 2.0
     - Release 2.1
   * - Setup, func, SS / TT / FF
     - +45.9 / +212.1 / +282.5 ps
     - +45.9 / +212.1 / +281.6 ps
   * - Setup, shift, SS / TT / FF
     - +765.5 / +842.7 / +883.5 ps
     - +765.3 / +842.5 / +883.3 ps
   * - Hold, func and shift, SS / TT / FF
     - +30.4 / +19.7 / +11.7 ps
     - +30.4 / +19.7 / +11.7 ps

The worst paths of the block are not the change's. On the flow's extraction of release 2.1, the paths through the
spare cells taken have at least +43.2 ps of setup at SS (into ``rdata[5]`` through the OR2 of group c2r0) and at
least +58.1 ps of hold at FF (``reports/7_eco_paths.rpt``). ``spec_valid`` reaches the event register with +262.8
ps at SS. The worst ``spec_valid`` path into the spectrum input has +92.4 ps in the flow's report, and the flat
timing of ``make check-liberty`` gives the port +86.2 ps at SS, against +100.3 ps for release 2.0: the branch and
the spare buffer's input cost the input buffer's net about 10 ps, and the rest is the reference clock arrival,
which the flow's extraction of the reassembled wiring puts 4.5 ps later. The plan had expected a few ps.

IR drop
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Rail
     - At 56.2 mW
     - At 1.25 times
     - Limit at 1.25 times
   * - VDD
     - 1.32%
     - 1.65%
     - 3%
   * - VSS
     - 1.43%
     - 1.79%
     - 3%

The power and the drop are release 2.0's to the figure shown: the workload and the grid are unchanged, and the
change adds 22 small cells' switching.

What was not checked
~~~~~~~~~~~~~~~~~~~~

* The directed runs on the layout netlist run without timing. The timed behaviour of the new paths rests on the
  sign-off's static timing.
* The spare distance rule stays a straight-line measure, and the routed lengths above stand beside it.
* As for release 2.0, no flat hold check at an SoC top was run, and ASAP7 has no antenna rules or LVS deck.
* The flow's extraction of the assembled DEF reads the clock arrivals 4.5 ps later than that of release 2.0's own
  database, which moves the references of the delivered SDC and the timing models by a few ps, while the sign-off
  reads both releases alike. The cause was not traced further.
