Pomfret-BFE interface
=====================

Pomfret-BFE takes the spectrum words of a 16-microphone array from the channelizer, integrates them into one
cross-spectral matrix for each of 15 frequency bins, and turns a bin with enough snapshots into a functional
beamforming map that it streams to the display pipeline. Software sets it up and reads its status through 32-bit
registers on an APB port with a clock of its own. This document gives everything that you can see at the ports and
registers, so that you can verify the block from them. How a map word is computed from the snapshots is defined in
the block specification and by the reference model.

This document describes release 2.1. What release 1.1 added to release 1.0 is marked "(release 1.1)", and what
release 2.1 added to release 2.0 is marked "(release 2.1)". Release 2.0 has the interface of release 1.1. In
releases 1.0 to 2.0, ID reads 0x4246_0001 and EVENTS bit 5 reads 0 and ignores writes. In release 1.0, DROPS and
MAX_PIVOT are read-only and a write to them is ignored.

The top module is ``bfe_top`` with one parameter, ``LANES`` (number of projection lanes, 2 to 4 accepted), whose
default the design file chooses. ``LANES`` changes only the imaging rate. The block is delivered with two lanes
and, as the four-lane derivative, with four (see Four-lane derivative).

Ports
-----

Every input is sampled and every output changes on the rising edge of the clock given in the table.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 12 60

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - none
     - Core reset, active low, asynchronous to both clocks
   * - ``apb_clk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``core_clk``
   * - ``apb_rst_n``
     - in
     - 1
     - none
     - APB reset, active low, asynchronous to both clocks
   * - ``spec_valid``
     - in
     - 1
     - ``core_clk``
     - The channelizer offers a spectrum word
   * - ``spec_ready``
     - out
     - 1
     - ``core_clk``
     - The block can take a word
   * - ``spec_data``
     - in
     - 36
     - ``core_clk``
     - Spectrum word {real[17:0], imaginary[17:0]}, each part a signed Q1.17 fraction (value = integer / 2^17)
   * - ``spec_bin``
     - in
     - 4
     - ``core_clk``
     - Bin tag of the word, 0 to 14. Words tagged 15 are taken and dropped.
   * - ``map_tvalid``
     - out
     - 1
     - ``core_clk``
     - The block offers a map word
   * - ``map_tready``
     - in
     - 1
     - ``core_clk``
     - The display pipeline takes the word
   * - ``map_tdata``
     - out
     - 32
     - ``core_clk``
     - Map word, signed
   * - ``map_tlast``
     - out
     - 1
     - ``core_clk``
     - Last pixel of a row
   * - ``map_tuser``
     - out
     - 5
     - ``core_clk``
     - Bit 0 marks the first pixel of a map, bits 4:1 give the bin of the map
   * - ``apb_psel``
     - in
     - 1
     - ``apb_clk``
     - APB select
   * - ``apb_penable``
     - in
     - 1
     - ``apb_clk``
     - APB enable. The block starts a transfer on ``apb_psel`` and does not use this input.
   * - ``apb_pwrite``
     - in
     - 1
     - ``apb_clk``
     - 1 for a write, 0 for a read
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_clk``
     - Byte address. Bits 1:0 are ignored.
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_clk``
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_clk``
     - Read data, valid while ``apb_pready`` is high
   * - ``apb_pready``
     - out
     - 1
     - ``apb_clk``
     - The transfer completes at the next rising edge
   * - ``apb_pslverr``
     - out
     - 1
     - ``apb_clk``
     - The transfer had no effect, valid while ``apb_pready`` is high
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 during scan test. It takes both resets straight from their pins and enables every clock gate.
   * - ``scan_in``
     - in
     - 16
     - shift clock
     - Scan chain inputs, one for each chain
   * - ``scan_out``
     - out
     - 16
     - shift clock
     - Scan chain outputs. The RTL ties them to 0, and the chains are stitched after synthesis.

In functional mode ``scan_en`` and ``test_mode`` must be 0. In scan shift both are 1 and each chain shifts on the
clock of its own domain at 100 MHz.

Spectrum input
--------------

A word is transferred at a rising edge of ``core_clk`` at which ``spec_valid`` and ``spec_ready`` are both high.
``spec_ready`` does not depend on ``spec_valid``, and each transfer stands on its own, so ``spec_valid`` may fall
without a transfer.

The channelizer sends each snapshot of a bin as a burst of 16 words with the same tag, word i being microphone i
(i = 0 to 15). The block counts the words of a burst and restarts the count at 0 whenever the tag differs from that
of the previous word taken. Snapshots of one bin can follow one another without a gap or a tag change, and the count
then wraps from 15 to 0. The following words are taken and dropped:

* A word tagged 15. It sets EVENTS.TAG15 and adds 1 to DROPS.WORDS. It also ends the burst in progress.
* The words of a burst that a tag change cuts short (fewer than 16 words). They set EVENTS.SHORT_BURST and add their
  number to DROPS.WORDS.

A complete snapshot is added to its bin's matrix. Each bin keeps a snapshot count from 0 to 1023. A snapshot that
arrives for a bin whose count is already 1023 is dropped, sets EVENTS.SNAP_CAP and adds 1 to DROPS.SNAPSHOTS, so a
bin's matrix can never overflow however long it waits for imaging. The block buffers two complete snapshots.
``spec_ready`` falls when both buffers are full and rises again as soon as one of them has been added.

Map output
----------

The map port follows AXI4-Stream. A word is transferred at a rising edge of ``core_clk`` at which ``map_tvalid``
and ``map_tready`` are both high. Once ``map_tvalid`` is high, it and ``map_tdata``, ``map_tlast`` and ``map_tuser``
hold until the word is transferred, unless a core reset ends the map. ``map_tdata``, ``map_tlast`` and ``map_tuser``
come straight from flops, and ``map_tvalid`` from a flop gated by the synchronized core reset.

Each map has W x H words, where W and H are the effective width and height that the bin took from MAP_SIZE. Pixels
come in row order, y outer and x inner, and pixel (x, y) looks in the direction u = u0 + x * du, v = v0 + y * dv
with the bin's GRID_ORIGIN and GRID_STEP. ``map_tuser[0]`` is 1 on pixel (0, 0) only, ``map_tlast`` is 1 on every
pixel with x = W - 1, and ``map_tuser[4:1]`` carries the bin on every word of the map. Maps leave in the order in
which their bins were solved, and each map ends before the next begins.

A map word is round(2^16 * nu * log2(s)) with the bin's exponent correction applied, as a signed 32-bit number,
saturated, where s is the beamforming power of the pixel. A pixel with s = 0 gives 0x8000_0000. The block
specification and the reference model define every rounding.

With ``map_tready`` held high, a pixel takes 16 * ceil(16 / LANES) cycles of ``core_clk`` (128 at ``LANES`` = 2,
64 at ``LANES`` = 4). When ``map_tready`` is low the projection lanes and the steering generator stall, and no map
word is lost.

Register access
---------------

The APB port is an APB slave with wait states and error response. A transfer starts in the first ``apb_clk`` cycle
in which ``apb_psel`` is high while the bridge is idle, so the block takes the address, direction and write data
from the setup phase. Keep ``apb_psel``, ``apb_pwrite``, ``apb_paddr`` and ``apb_pwdata`` stable until the cycle in
which ``apb_pready`` is high, as APB requires. ``apb_pready`` is low in the setup phase and in every cycle of the
access phase until the core clock domain has answered, and high for exactly one cycle. ``apb_prdata`` and
``apb_pslverr`` are valid in that cycle. ``apb_prdata`` is 0 for a write and for a transfer with ``apb_pslverr`` high.
``apb_clk`` may stop after the cycle in which ``apb_pready`` is high, and start again before the next transfer.

Each transfer crosses into ``core_clk`` by a four-phase request and acknowledge handshake. At the rated clocks an
access takes 5 ``apb_clk`` cycles, from the setup phase to the cycle with ``apb_pready`` high inclusive. An access
whose setup phase directly follows the cycle in which the previous access completed takes 6, because the bridge
starts no request until the previous acknowledge has returned low. The handshake does not depend on the ratio of
the two clocks, and only the latency changes with it. A write has changed its register, and every configuration
value derived from it, before ``apb_pready`` rises, so the next access sees it.

``apb_pslverr`` is 1 in exactly these cases, and the transfer then had no effect:

* The address is not in the register map. A read returns 0 and a write is ignored.
* The core was in reset when the access reached the register file (see Resets).

A write to a read-only register is ignored and completes with ``apb_pslverr`` = 0. A write to a register of access
WC (release 1.1) clears the register whatever the written value, and completes like a write to any other register.

A write takes effect at the ``core_clk`` edge at which the access reaches the register file, and a read returns the
value that the register held before that edge.

Registers
---------

Addresses are byte addresses. Bits that the table does not name read 0 and are ignored on write. Reads return the
fields as written, and where a field is clamped, the clamping applies only to the value that the block uses.

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 14 54

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4246_0002
     - [31:8] block identifier 0x4246_00, [7:0] REVISION (release 2.1)
   * - 0x004
     - CTRL
     - RW
     - 0x0000_0001
     - [0] HOLD. While 1, no new bin starts.
   * - 0x008
     - STATUS
     - RO
     -
     - [0] IDLE, [1] HOLD_ACTIVE = HOLD and IDLE
   * - 0x00C
     - EVENTS
     - RW1C
     - 0
     - Sticky event bits, each cleared by writing 1 to it: [0] TAG15, [1] SHORT_BURST, [2] SNAP_CAP,
       [3] EIG_DONE, [4] MAP_DONE, [5] SPEC_STALL (release 2.1)
   * - 0x010
     - SNAPSHOTS
     - RW
     - 16
     - [9:0] snapshots that a bin needs before it can start. Effective value min(max(v, 1), 1023).
   * - 0x014
     - SWEEPS
     - RW
     - 6
     - [3:0] Jacobi sweeps. Effective value max(v, 1). Sampled.
   * - 0x018
     - NU
     - RW
     - 1
     - [7:0] exponent nu. Effective value max(v, 1). Sampled.
   * - 0x01C
     - MAP_SIZE
     - RW
     - 0x0078_00A0
     - [7:0] width, effective min(max(w, 1), 160). [23:16] height, effective min(max(h, 1), 120). Sampled.
   * - 0x020
     - GRID_ORIGIN
     - RW
     - 0
     - [15:0] u0, [31:16] v0, signed Q1.15 direction cosines. Sampled.
   * - 0x024
     - GRID_STEP
     - RW
     - 0
     - [15:0] du, [31:16] dv, signed Q1.15. Sampled.
   * - 0x028
     - DROPS
     - WC (release 1.1)
     - 0
     - [15:0] WORDS, spectrum words dropped (tag 15 and short bursts). [31:16] SNAPSHOTS, snapshots dropped at
       the cap. Both saturate at 0xFFFF. A write clears both fields (release 1.1).
   * - 0x02C
     - EIG_INFO
     - RO
     - 0
     - [3:0] bin of the eigenvalues, [13:8] signed shift of that bin, [16] VALID
   * - 0x030
     - MAX_PIVOT
     - WC (release 1.1)
     - 0
     - [7:0] longest Jacobi pivot since reset or since the last write (release 1.1), in ``core_clk`` cycles
   * - 0x034
     - MAP_COUNT
     - RO
     - 0
     - [31:0] maps completed, wraps at 2^32
   * - 0x040 + 4b
     - WAVENUMBER[b]
     - RW
     - 0
     - [15:0] unsigned wavenumber of bin b, b = 0 to 14. Sampled.
   * - 0x080 + 4i
     - MIC_POS[i]
     - RW
     - 0
     - [15:0] x, [31:16] y of microphone i, signed, i = 0 to 15. Used live.
   * - 0x0C0 + 4k
     - EIGENVALUE[k]
     - RO
     - 0
     - [27:0] signed eigenvalue of slot k, k = 0 to 15, sign-extended to 32 bits

Every other address, that is 0x038, 0x03C, 0x07C and 0x100 to 0xFFC, is unmapped.

The events are set as follows, and an event that occurs in the same cycle as a write that clears it stays set:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Event
     - Set when
   * - TAG15
     - a word tagged 15 is taken
   * - SHORT_BURST
     - a burst is cut short by a tag change
   * - SNAP_CAP
     - a snapshot is dropped because its bin's count is 1023
   * - EIG_DONE
     - the eigensolver has finished a bin and EIGENVALUE and EIG_INFO have taken its results
   * - MAP_DONE
     - the last word of a map has been transferred, at the same time as MAP_COUNT counts it
   * - SPEC_STALL (release 2.1)
     - the channelizer offered a word that the block did not take (a stall, see below)

DROPS.WORDS counts a word tagged 15 at the first ``core_clk`` edge after the edge at which the word is
transferred, and the words of a burst that a tag change cuts short at the first edge after the transfer of the word
that cuts it, the edge at which EVENTS.TAG15 or SHORT_BURST is set. DROPS.SNAPSHOTS counts a snapshot at the edge at
which it is dropped, one edge before EVENTS.SNAP_CAP is set. MAX_PIVOT takes the length of a pivot, counted from the
pivot's own first cycle, at the edge at which the pivot ends, if it is longer than the value held. A write to DROPS
or MAX_PIVOT does not change EVENTS (release 1.1).

A stall is a rising edge of ``core_clk`` at which ``spec_valid`` is high and ``spec_ready`` is low. EVENTS.SPEC_STALL
is set at that same edge, so a read that reaches the register file at the next edge or later returns it as 1. A
core reset clears it at edge 2 and at every edge while the reset lasts, so the cycles in which the reset has already
lowered ``spec_ready`` never leave it set. The logic runs again from edge 2 after ``core_rst_n`` rises, and at that
edge ``spec_ready`` is still low, because the ready flop leaves reset low and rises one edge later with both snapshot
buffers empty. That edge is not a stall, and ``spec_valid`` may be high at it and at every later edge without
setting the event until ``spec_ready`` falls again because both buffers are full. An APB reset alone leaves
SPEC_STALL as it was (release 2.1).

ID[7:0] is the revision of the block. Releases 1.0, 1.1 and 2.0 read 0x4246_0001 (revision 1), and release 2.1 reads
0x4246_0002 (revision 2). The four-lane derivative reads 0x4246_0002 too.

EIGENVALUE[k] is the eigenvalue in matrix slot k in the working scale of its bin. The slots are not sorted. With
s the shift in EIG_INFO[13:8], the eigenvalue in accumulator units is EIGENVALUE[k] * 2^-s. EIGENVALUE and
EIG_INFO change together in one cycle each time the eigensolver finishes a bin, and EIG_INFO.VALID is 1 from the
first such change after reset.

The steering phase of microphone i at direction (u, v) is WAVENUMBER * (x_i * u + y_i * v) * 2^-24 turns, where
x_i and y_i are the MIC_POS fields and u and v are the direction cosines as real numbers. The block specification
gives its fixed-point form.

Bin sequence
------------

HOLD is 1 after a core reset, so no bin starts until you clear it. While HOLD is 0 and the eigensolver can take a
new bin, the block searches the bins cyclically, starting after the last bin it harvested (at bin 0 after reset),
and starts the first bin whose snapshot count is at least the effective SNAPSHOTS. Bins that are passed over keep
their counts and go on accumulating. Starting a bin harvests its matrix for the eigensolver, and the bin's count
returns to 0 at the end of the harvest, so that its next snapshot begins a new sum.

When a bin starts, it samples the effective SWEEPS, NU, MAP_SIZE, GRID_ORIGIN and GRID_STEP and its own
WAVENUMBER, and uses these values until its map is complete. A write to one of these registers therefore takes
effect at the next bin that starts. SNAPSHOTS and HOLD are used live by the bin search. MIC_POS is used live by the
steering generator, so write it only while STATUS.HOLD_ACTIVE is 1.

STATUS.IDLE is 1 in a cycle in which none of the following is in progress:

* a harvest, from the moment a bin is chosen until its last word has been handed to the eigensolver,
* a solve in the eigensolver,
* a solved bin waiting for the imager or still held by it (the eigenvalues and eigenvectors of a bin are held from
  the end of its solve until the imager has read them),
* scaling or map output in the imager, including map words that wait in its output buffer.

Words arriving at the spectrum input and snapshots being added to the matrices are not covered by IDLE, and they go
on while IDLE is 1. To change settings that must apply to whole images, set HOLD, wait until STATUS.HOLD_ACTIVE
reads 1, write the registers, and clear HOLD. A bin that started before HOLD was set, even in the same cycle, runs
to the end of its map, which is why you wait for HOLD_ACTIVE.

Resets
------

Each reset pin is synchronized into every clock domain that it resets by two flops of that clock, assertion and
release alike. Every flop of the block therefore sees a synchronous reset, and no flop has an asynchronous reset.
Both clocks must run while either reset is asserted, and each reset must stay low for at least three cycles of its
own clock (``core_clk`` for ``core_rst_n``, ``apb_clk`` for ``apb_rst_n``).

Count as edge 0 the first rising edge of the clock at which the synchronizer samples the pin low. The synchronized
reset is low after edge 1, and the logic of that domain is reset at edge 2 and at every edge while it stays low.
Release works the same way, so the logic runs again from edge 2 after the pin rises. Timing the reset from the pin,
you get a reset latency of two to three cycles of the receiving clock.

.. list-table::
   :header-rows: 1
   :widths: 15 30 55

   * - Reset
     - Resets
     - Effect at the ports
   * - ``core_rst_n``
     - spectrum input, accumulator control, eigensolver, imager and the register file, in ``core_clk``
     - ``spec_ready`` and ``map_tvalid`` are low from edge 2. Registers return to their reset values, so HOLD is 1.
       Partial bursts, buffered snapshots and every bin's count are discarded, and a map in progress ends without
       its remaining words. APB transfers go on and end with ``apb_pslverr`` = 1 while the core is in reset.
   * - ``apb_rst_n``
     - the APB side of the bridge in ``apb_clk`` and its core side in ``core_clk``
     - ``apb_pready`` and ``apb_pslverr`` are low and ``apb_prdata`` is 0 from edge 2 of ``apb_clk``. A transfer
       in progress is abandoned. Registers and the data path are not affected.

During scan test (``test_mode`` = 1) both resets come straight from their pins, without the synchronizers.

After a reset of the core alone, the first word that the channelizer offers must be word 0 of a burst. The block
restarts its word count at reset, and a stream of one bin has no tag change at which the count could realign. The
words taken between the fall of ``core_rst_n`` and edge 2 are discarded with the partial burst.

After either reset you may start an access in the first ``apb_clk`` cycle after the pin rises. After
``core_rst_n``, at the rated clocks this access reaches the register file after the core has left reset, so it
completes with ``apb_pslverr`` = 0. If the APB side is
still in reset at that time, ``apb_pready`` stays low until it leaves reset and then serves the access, because
the bridge starts a transfer on ``apb_psel`` whether or not it saw the setup phase.

Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one register or resource. Where it says that the
order is free, either outcome can occur and both are correct.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - APB access and ``core_rst_n``
     - The access is decided in the ``core_clk`` cycle in which it reaches the register file. If the core is in
       reset then, the access completes with ``apb_pslverr`` = 1 and has no effect. Otherwise it completes with
       ``apb_pslverr`` = 0 and took effect, and a reset that follows returns the register to its reset value like
       every other. An access in flight when ``core_rst_n`` falls always completes, with either outcome. Accesses
       during the reset complete with ``apb_pslverr`` = 1.
   * - APB access and ``apb_rst_n``
     - A transfer whose ``apb_pready`` rises before edge 2 of ``apb_clk`` completes. A transfer still open at edge 2
       is abandoned, and ``apb_pready`` does not rise for it. The core side completes the handshake on its own and
       returns to idle. A write takes effect if it reached the register file no later than the first
       ``core_clk`` edge at which the core side is reset, and never afterwards. The order is free, so repeat the
       write after the reset.
   * - APB read and a change of the register in the same cycle (event, MAP_COUNT, EIGENVALUE capture, status)
     - The read returns the value before the change.
   * - Write to EVENTS and a new event in the same cycle
     - The new event stays set.
   * - Reading the eigenvalues while a new bin finishes
     - The 17 reads of EIGENVALUE and EIG_INFO are separate accesses, so a bin that finishes between them mixes
       two bins. Clear EVENTS.EIG_DONE, read the registers, then read EVENTS, and read again if EIG_DONE is set.
       At the rated clocks the accesses always fit between two bins. With a slower ``apb_clk``, set HOLD and wait
       for STATUS.HOLD_ACTIVE before you read.
   * - Write to a sampled register while bins are imaged
     - The bin in progress keeps the values that it sampled at its start, and the write takes effect at the next
       bin.
   * - Write to MIC_POS while a map is produced
     - The steering generator uses the new position from then on, so the map in progress mixes two geometries.
       Write MIC_POS only while STATUS.HOLD_ACTIVE is 1.
   * - Write of HOLD = 1 and a bin start in the same cycle
     - The bin starts and runs to its map. Wait for STATUS.HOLD_ACTIVE before changing settings.
   * - Snapshot and harvest on an accumulator bank
     - The accumulator serializes them. A harvest reads the bin's matrix between two snapshots, no snapshot is
       added to any bin while a harvest runs, and a read of a bank that is written in the same cycle is held for a
       cycle. Snapshots wait in the two buffers, and ``spec_ready`` falls when both are full.
   * - Snapshot for a bin whose count is 1023
     - The snapshot is dropped, EVENTS.SNAP_CAP is set and DROPS.SNAPSHOTS counts it.
   * - Write to DROPS or MAX_PIVOT and a count or a new maximum at the same ``core_clk`` edge (release 1.1)
     - The write wins. The register reads 0 after that edge, and the dropped word, the dropped snapshot or the
       pivot length of that edge is not counted. A drop or a pivot end at the next edge counts from 0. EVENTS is
       set as without the write.
   * - Write to MAX_PIVOT while a pivot is in flight (release 1.1)
     - MAX_PIVOT reads 0 until that pivot ends, then the pivot's full length, counted from its own first cycle.
   * - Write to DROPS with a field at 0xFFFF (release 1.1)
     - Both fields read 0, count again from 0 and saturate again at 0xFFFF.
   * - Write to DROPS or MAX_PIVOT while the core is in reset (release 1.1)
     - As for every register: the write completes with ``apb_pslverr`` = 1 and has no effect. The registers
       are 0 then in any case.
   * - Several bins with enough snapshots
     - The cyclic search takes the first one after the last harvested bin, and the others wait for later searches.
   * - Back-pressure on the map port
     - The lanes and the steering stall, and no map word is lost. The eigensolver can finish the next bin and then
       waits, and snapshots go on accumulating in every bin until each reaches 1023, after which they are dropped
       and counted.
   * - Word tagged 15 inside a burst
     - The word is dropped and the burst in progress is dropped as a short burst.
   * - SNAPSHOTS written with 0 or a value above 1023
     - The field holds the written bits, 0 is used as 1, and the 10-bit field cannot hold more than 1023.

Four-lane derivative
--------------------

The four-lane derivative (``LANES`` = 4) has the ports, pin names, protocols, resets and register map of the
two-lane block exactly. The lane count changes only the map port's timing:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - ``LANES`` = 2
     - ``LANES`` = 4
   * - Cycles a map word with ``map_tready`` held high
     - 128
     - 64
   * - Full-size images (15 bins of 160 x 120) at 1.0 GHz, with the pause between bins
     - 27.0 a second (27.1 from the pixel-bin alone)
     - 53.9 a second (54.3 from the pixel-bin alone)
   * - First word of a map after the bin's lane coefficients are written
     - 236 to 240 cycles
     - 174 to 178 cycles

Because the harvest, the solve and the writing of the lane coefficients take as long as with two lanes, the first
word of a map comes 62 cycles sooner (a pixel-bin less two register stages), and every later word comes every 64
cycles while ``map_tready`` is high. To image at the full rate, the display pipeline must take a word every 64
cycles of ``core_clk``. A slower sink holds the lanes through ``map_tready`` as with two lanes, and no word is
lost.

The block harvests one bin a map, so at the full rate each bin is harvested about twice as often as with two
lanes and holds about half as many snapshots at the same snapshot rate. Choose SNAPSHOTS for that count (see Bin
sequence).

The register map is exactly the same, and ID reads 0x4246_0002 on both blocks, so software can't read the lane
count from the block. Use the SoC's own identification to tell the two apart.
