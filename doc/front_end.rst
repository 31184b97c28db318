Front end
=========

The front end takes spectrum words from the channelizer, frames them into snapshots of 16
microphones, and adds the outer product x·x\ :sup:`H` of each snapshot into the cross-spectral
matrix of its bin. It holds the matrices of all 15 bins in four 256x128 SRAM banks and, when the
eigensolver can take a bin, streams one bin's matrix to it. Two units make up the front end:
spec_input frames the words into two snapshot buffers, and accumulator reads a buffered snapshot,
updates the matrix words and runs the harvests. The cluster wrapper front_end joins them.

Both units run on the core clock. Every control register is reset synchronously by rst_n, which is
active low, and datapath registers have no reset.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Function
   * - clk
     - in
     - 1
     - Core clock
   * - rst_n
     - in
     - 1
     - Synchronous reset, active low
   * - spec_valid
     - in
     - 1
     - The channelizer offers a word
   * - spec_ready
     - out
     - 1
     - The front end takes the offered word
   * - spec_data
     - in
     - 36
     - {real[17:0], imag[17:0]}, two's complement, value = integer / 2\ :sup:`17`
   * - spec_bin
     - in
     - 4
     - Bin tag 0 to 14, and words tagged 15 are dropped
   * - cfg_snapshots
     - in
     - 10
     - Snapshots a bin needs before it is harvested, 1 to 1023
   * - cfg_hold
     - in
     - 1
     - No harvest starts while 1
   * - harv_start
     - out
     - 1
     - One-cycle pulse before the first word of a harvest
   * - harv_bin
     - out
     - 4
     - Bin of the harvest, valid with harv_start and held until the next one
   * - harv_valid
     - out
     - 1
     - A harvest word is offered
   * - harv_pass
     - out
     - 1
     - Pass of the offered word, 0 or 1
   * - harv_index
     - out
     - 7
     - Word number of the offered word, 0 to 67
   * - harv_word
     - out
     - 128
     - The offered matrix word
   * - harv_ready
     - in
     - 1
     - The eigensolver takes the offered word
   * - harv_end
     - out
     - 1
     - One-cycle pulse in the cycle after the last word of pass 1 is taken
   * - eig_idle
     - in
     - 1
     - The eigensolver can take a new bin
   * - busy
     - out
     - 1
     - A snapshot or a harvest is being streamed
   * - evt_tag15
     - out
     - 1
     - One-cycle pulse for each word tagged 15
   * - evt_short_burst
     - out
     - 1
     - One-cycle pulse for each burst cut short by a change of tag
   * - evt_snap_cap
     - out
     - 1
     - One-cycle pulse for each snapshot dropped at the cap
   * - drop_words
     - out
     - 16
     - Words dropped since reset, saturating at 65535
   * - drop_snapshots
     - out
     - 16
     - Snapshots dropped at the cap since reset, saturating at 65535

A word is transferred on each clock edge at which spec_valid and spec_ready are both 1, and a
harvest word on each edge at which harv_valid and harv_ready are both 1.

Snapshot framing
----------------

The channelizer sends each bin as a burst of 16 words, and word i of a burst is microphone i.
spec_input counts the words that it accepts. The count restarts at 0 whenever spec_bin differs from
the tag of the previous accepted word, so a new burst is recognized by its tag alone. When a burst
reaches 16 words, its buffer holds a complete snapshot and the next word starts a new burst, even
if it carries the same tag.

Two kinds of words are dropped, and each sets an event and adds to drop_words:

* A burst cut short by a change of tag, with 1 to 15 words, is discarded. evt_short_burst pulses
  once and drop_words grows by the number of words discarded.
* A word tagged 15 is accepted and discarded. evt_tag15 pulses once for each such word and
  drop_words grows by 1. The word also counts as a change of tag, so it cuts a burst in progress.

A tag-15 word that cuts a burst gives both events in the same cycle. Each pulse comes in the cycle
after the transfer of the word that causes it, and drop_words changes one cycle later.

Snapshot buffers and spec_ready
-------------------------------

spec_input holds two buffers of 16 words in flip-flops. One of them is filled while the accumulator
reads the other, so the channelizer can send the next snapshot during the 68 cycles that the
accumulator spends on the last one. spec_ready comes from a register and is 0 when the buffer being
filled is full. This happens after a word completes a snapshot while the other buffer still holds a
snapshot that the accumulator has not finished reading. spec_ready then rises in the cycle after
the accumulator issues the last read of that snapshot, because every operand of a snapshot is
taken from its buffer at the read of its word. With both buffers empty, the channelizer can send 32
words on 32 consecutive edges.

spec_ready is the register gated by rst_n, so it is 0 in every cycle in which rst_n is 0 and in
the first cycle after rst_n rises.

Decode at the ports
-------------------

The spectrum ports leave 55% of the core period, less the setup uncertainty, inside the block
(428 ps at 0.833 ns). spec_valid and spec_bin cannot be registered before the decode, because
spec_ready and EVENTS.SPEC_STALL must answer a transfer at the next edge. spec_input therefore forms
every term that comes from registered state early in the cycle, and the ports meet these terms only
at the last gates before each flop. The terms carry the keep attribute, because synthesis sees more
time on the port paths than placement does and would otherwise fold them into the state logic.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Register
     - Next value
   * - ready, full, fill
     - The value for a completed snapshot or for the buffer kept, chosen by complete. complete is
       spec_valid AND last_match, and last_match is spec_bin equal to burst_bin AND closing
       (spec_ready with count at 15).
   * - burst_count
     - count + 1 when a word is taken, count otherwise
   * - cut_seen
     - A word is taken whose tag differs from burst_bin
   * - tag15_seen
     - A word tagged 15 is taken
   * - write_pending
     - A word with a valid tag is taken
   * - burst_bin
     - The tag of the word taken
   * - write_word
     - spec_data, at every edge

burst_count holds the count as if the last word taken had gone on with its burst, and the two flags
correct it in the next cycle. count is 0 after a word tagged 15, 1 after a cut, and burst_count
otherwise. The words of a cut burst are burst_count − 1, so evt_short_burst and drop_words keep
their cycles. The tag comparison thus reaches only cut_seen and the last-word term.

A word is written into its buffer one edge after its transfer, from write_word. Its position is
count − 1, and its buffer is the one that fill names, or the other one if count has wrapped to 0
because the word completed the snapshot. burst_bin holds the tag of the burst for the comparison
and is copied into the buffer's tag with each word. Only registers drive the enables of the 1,152
buffer flops.

Because of this write, word 15 of a snapshot reaches its buffer at the end of the first cycle in
which snap_valid is 1, one edge later than snap_valid and snap_bin. The accumulator takes its
operands in word order and first needs microphone 15 for word 7, entries (0, 14) and (0, 15), at
least seven cycles after the snapshot is offered, so the late write is never seen. If you change the
accumulator to take its operands earlier, keep microphone 15 out of the first cycle of a snapshot.
The unit testbench fails if the accumulator issues a read that takes a microphone whose write is
still pending.

Matrix format
-------------

The matrix of a bin is Hermitian, so only its upper triangle is stored. Entry e, numbered 0 to 135,
is element (i, j) with i ≤ j in row-major order, where e = 16·i − i·(i − 1)/2 + (j − i). Word w of a
bin, numbered 0 to 67, holds entry 2w in bits [127:64] and entry 2w + 1 in bits [63:0]. Each entry is
{re[31:0], im[31:0]} in two's complement.

For a snapshot with samples x\ :sub:`i` = xr\ :sub:`i` + j·xi\ :sub:`i`, where xr and xi are the
18-bit integers of spec_data, the term added to entry (i, j) is x\ :sub:`i`·conj(x\ :sub:`j`)
scaled by 2\ :sup:`−14`:

::

   term_re = (xr_i·xr_j + xi_i·xi_j + 2^13) >>> 14
   term_im = (xi_i·xr_j − xr_i·xi_j + 2^13) >>> 14

Both products and their sum are exact, and the sum is rounded to nearest with halves rounded up.
A floor here would lower every entry by half an LSB a snapshot, which shows as a negative
eigenvalue of about a quarter of the snapshot count along the all-ones direction. The largest term magnitude is 2\ :sup:`21`, so 1023 snapshots fit in the 32 bits of an
entry and the adders never overflow. The accumulated entry is a\ :sub:`ij` = Σ term over the
snapshots of the bin since its last restart.

Bank map
--------

Word w of bin b is global word g = 68·b + w. It is stored in bank g mod 4 at address g div 4.
Because 68 is a multiple of 4, the bank is w mod 4 for every bin and the address is 17·b + w div 4.
The 15 bins fill addresses 0 to 254 of each bank, 1020 of the 1024 words, and address 255 is never
used.

For a bin below 16, 17·b is the bin number written twice, {b, b}. The read of word 0 of a stream
takes this address straight from the bin tag, and the addresses of the later words are counted on
from it in a register, one step after every fourth word. No adder therefore lies between the bin
tag of the buffered snapshot and the address registers.

Accumulation pipeline
---------------------

The accumulator handles one word, two entries, in each cycle, so a snapshot takes 68 cycles. It
forms the products of a word from the snapshot buffer while the bank reads that word, so that only
the 32-bit additions follow the read. The table gives the steps of a word whose read is issued in
cycle n.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Cycle
     - Bank side
     - Product side
   * - n
     - Bank enable and address registered
     - The four samples of the two entries registered from the buffer
   * - n + 1
     - The bank reads the word
     - 16 partial products of 18 by 9 bits registered
   * - n + 2
     - The read word is registered, or zero on a restart
     - The four terms summed, shifted and registered
   * - n + 3
     - Four 32-bit additions, write data registered
     -
   * - n + 4
     - The bank writes the word
     -

The read takes place at the edge that ends cycle n + 1 and the write at the edge that ends cycle
n + 4, so the read-to-write latency is 3 cycles. Every bank input is driven straight from a
register, and the read word is registered before the additions.

Each 18x18 product is split across two stages. The column sample x\ :sub:`j` is divided into its
signed upper nine bits and its unsigned lower nine bits, the first stage forms the two 18 by 9
products, and the second stage adds them with the upper one shifted by 9 bits.

When snapshots are waiting, their streams follow each other without a gap, one snapshot every 68
cycles. When the accumulator is idle, it issues the first read of a snapshot in the cycle after
the transfer of its last word. That word is written into the buffer at the end of the same cycle,
which is early enough for the reads (see Decode at the ports).

Bank interlock
--------------

A read is held for a cycle if its bank is written in the cycle in which the read would take place.
The interlock covers the reads of snapshots and of harvests alike. With a latency of 3 and reads in
word order, a read never meets a write. Word w is written three cycles after it is read, and the
three words read in between lie in the other three banks. A stream that follows reads its words in
order, starting no earlier than the cycle after the last read of the stream before, so its read of
bank k comes after the write of word 64 + k of that stream. An immediate assertion fails if one bank
is read and written in the same cycle.

Snapshot count, restart and cap
-------------------------------

Each bin has a snapshot count from 0 to 1023. It grows by 1 when a snapshot of the bin starts and
returns to 0 when a harvest of the bin ends. A snapshot that starts at count 0 restarts the bin.
Its words are written as the terms alone, without reading back the old contents, so the words
left in a bank by an earlier harvest or before a reset never enter a matrix.

A snapshot whose bin is at count 1023 is dropped when the accumulator takes it. evt_snap_cap
pulses in the next cycle, drop_snapshots grows by 1, and the buffer is freed at once. This bounds
every entry below 2\ :sup:`31` whatever the time between harvests.

Bin choice
----------

The accumulator looks for a bin to harvest between streams, when eig_idle is 1 and cfg_hold is 0.
A bin is ready when its count is at least cfg_snapshots. The search starts at the bin after the
last harvested bin, (harv_bin + 1) mod 15, and takes the first ready bin in cyclic order. After a
reset harv_bin is 14, so the first search starts at bin 0.

A ready bin goes ahead of waiting snapshots. The harvest starts once the last words of the
snapshot in progress have been read back, so harv_start comes at most 70 cycles after eig_idle
rises while a bin is ready. eig_idle and cfg_hold act in the cycle in which they change. A change
of cfg_snapshots acts one cycle later, and no harvest is chosen in the cycle in which harv_end is 1.

cfg_snapshots must lie between 1 and 1023, which the register file ensures, and an assertion fails
on 0. A bin with count 0 is therefore never harvested, and every word that reaches the eigensolver
has been written since the last reset.

Harvest
-------

A harvest streams the 68 words of the chosen bin twice. Pass 0 serves the eigensolver's search for
the largest diagonal entry and pass 1 its copy into the working banks. Both passes offer the same
words in the order 0 to 67 and use the same valid and ready handshake.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Cycle
     - Event
   * - t
     - harv_start is 1 and harv_bin holds the bin
   * - t + 3
     - harv_valid offers pass 0, word 0
   * - each edge with harv_valid and harv_ready
     - the offered word is taken and the next is offered as soon as it has been read
   * - the cycle after word 67 of pass 1 is taken
     - harv_end is 1, the count of the bin is 0 and the accumulator can take snapshots again

harv_word, harv_pass and harv_index hold while harv_valid is 1 and harv_ready is 0. With
harv_ready held at 1 the accumulator offers one word in every cycle, so the 136 words take 136
cycles from t + 3. Up to four words can wait in the banks' read ports for harv_ready, one in each
bank, so back-pressure causes no reread.

The accumulator runs one stream at a time, so no snapshot is added to a bin while it is being
harvested. A snapshot of that bin that waits in a buffer restarts the bin after harv_end. eig_idle is
not looked at from harv_start to harv_end.

busy
----

busy is 1 from the cycle after the first read of a snapshot is issued to the cycle in which its
last read is issued, 67 cycles in all, and from harv_start to the cycle before harv_end. It is 0
otherwise, including while a snapshot waits for the accumulator.

Reset
-----

A reset of the core alone, with rst_n at 0 for at least one cycle, has these effects on the front
end:

* spec_ready is 0 from the first cycle of the reset to the first cycle after it.
* Both buffers are emptied. A burst in progress is discarded without an event and without adding to
  drop_words.
* Every snapshot count returns to 0, so the first snapshot of each bin after the reset restarts it.
  The banks keep their contents, and no word of them is read before it has been rewritten.
* A harvest in progress ends without harv_end, and the next search starts at bin 0.
* The event outputs and both drop counters return to 0.

After a reset of the core alone the channelizer must restart at word 0 of a bin. A stream that
carries a single bin has no change of tag on which the count could realign, so a burst resumed in
the middle would shift every later snapshot by its missing words.

Verification
------------

The Python model bfe.front gives the framing, the accumulated words, the cap, the restart and the
bin choice bit for bit. The unit testbench of the front end runs seven tests. It replays each
simulation log through the model and compares every harvested word of both passes, each harvested
bin, the drop counters and the event counts. The testbench also checks the address of every bank
read against the bank map. It runs with Verilator from a random start state and with the simulator
in four states, and the two logs must be equal. In every test it also checks
each snapshot read issued while the last word of that snapshot is still being written, and the
stream test must contain such reads.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Test
     - What it covers
   * - stream
     - Snapshot period of 68 cycles, 32 words into empty buffers in 32 cycles, gaps of 0 to 15
       cycles between snapshots, harvests between snapshots under back-pressure
   * - framing
     - Cut bursts, single words and runs tagged 15, saturation of drop_words
   * - cap
     - 1030 full-scale snapshots into one bin, the cap and its events, restart after the harvest
   * - saturate
     - 66563 snapshots into one bin, saturation of drop_snapshots
   * - reset
     - Resets in mid-burst, in mid-snapshot and in pass 1 of a harvest, a word offered in the
       first cycle after a reset
   * - hold
     - cfg_hold, cyclic bin order, an eigensolver that stays idle, a ready bin ahead of waiting
       snapshots
   * - clear
     - Clears of drop_words and drop_snapshots one edge before, at and one edge after a count, for
       a word tagged 15, a cut burst and a snapshot dropped at the cap, alone and behind another

Run the tests with ``tests/unit/run_front_end.sh``, which takes the simulator's command from the
project's tool settings.
