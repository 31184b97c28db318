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
