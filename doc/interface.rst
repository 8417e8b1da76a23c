Interface of the sparse convolution engine
==========================================

The engine ``sce`` computes one output-channel group of a 3x3x3 sparse
convolution for a tile of ``LANES`` output voxels at a time. The kernel-map
unit sends one index word per kernel offset, the NPU DMA fills the feature
banks, the weight buffers and the scale sets through one AXI4-Stream input,
and each finished tile group leaves as one 256-bit writeback beat. A register
ring on its own clock reads status and counters and writes one control
register.

Everything below holds for ``LANES`` from 6 to 8, the sizes that the RTL
supports. The formats for 9 and 10 lanes are given in their own section.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     - 
     - south
     - core clock, 938 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``idx_valid``
     - in
     - 1
     - ``clk``
     - north
     - index word valid
   * - ``idx_ready``
     - out
     - 1
     - ``clk``
     - north
     - index word accepted
   * - ``idx_data``
     - in
     - 80
     - ``clk``
     - north
     - index word
   * - ``fill_tvalid``
     - in
     - 1
     - ``clk``
     - west
     - fill beat valid
   * - ``fill_tready``
     - out
     - 1
     - ``clk``
     - west
     - fill beat accepted
   * - ``fill_tdata``
     - in
     - 256
     - ``clk``
     - west
     - fill beat
   * - ``fill_tlast``
     - in
     - 1
     - ``clk``
     - west
     - last beat of a fill packet
   * - ``wb_tvalid``
     - out
     - 1
     - ``clk``
     - east
     - writeback beat valid
   * - ``wb_tready``
     - in
     - 1
     - ``clk``
     - east
     - writeback beat accepted
   * - ``wb_tdata``
     - out
     - 256
     - ``clk``
     - east
     - writeback beat
   * - ``wb_tlast``
     - out
     - 1
     - ``clk``
     - east
     - beat of the layer's last tile group
   * - ``ring_clk``
     - in
     - 1
     - 
     - south
     - register ring clock, 5 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - south
     - ring reset, active low
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - south
     - ring byte from the previous node
   * - ``ring_in_frame``
     - in
     - 1
     - ``ring_clk``
     - south
     - byte belongs to a frame
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - south
     - ring byte to the next node
   * - ``ring_out_frame``
     - out
     - 1
     - ``ring_clk``
     - south
     - byte belongs to a frame
   * - ``scan_en``
     - in
     - 1
     - 
     - south
     - scan shift enable: every scan flop takes its scan input and every clock gate is open
   * - ``scan_mode``
     - in
     - 1
     - 
     - south
     - test mode: reset synchronizers bypassed
   * - ``scan_in``
     - in
     - 16
     - 
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - 
     - south
     - scan chain outputs, low in the RTL until the chains are stitched

``scan_en`` and ``scan_mode`` must be low in functional operation. Every
stream port follows the usual valid/ready rule: a transfer happens on a rising
edge of ``clk`` where valid and ready are both high, and a source holds its
data stable while valid is high and ready is low. ``idx_ready``,
``fill_tready`` and ``wb_tvalid`` come straight from flops, gated only by the
core reset (see Reset). Either clock may stop while the other runs, outside a
reset: the core keeps computing without ``ring_clk``, and the ring node keeps
forwarding and answering frames without ``clk``, with the values that it saw
last.

Index words
-----------

One index word carries the neighbour list of one kernel offset for every lane.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - ``[8i+7:8i]``
     - ``row[i]``
     - feature row (input voxel 0 to 255) of lane i's neighbour, i = 0 to 7
   * - ``[71:64]``
     - ``lane_valid``
     - bit 64+i set when lane i has a neighbour at this offset
   * - ``[76:72]``
     - ``offset``
     - kernel offset, 0 to 26
   * - ``[77]``
     - ``last``
     - last offset of the tile group
   * - ``[78]``
     - ``group``
     - first offset of a new output-channel group
   * - ``[79]``
     - ``layer_end``
     - last tile group of the layer, read on the word that has ``last`` set

Row and valid fields of lanes at or above ``LANES`` are ignored. A tile group
is the run of index words up to and including the one with ``last`` set. The
offsets of a tile group can come in any order, and an offset can be missing or
repeated; each word is processed as it comes.

A word whose valid lanes are all clear is *empty*. It is skipped and costs no
channel steps, but its ``last``, ``group`` and ``layer_end`` flags act exactly
as on a full word. An empty word behind a running word is merged into it at no
cost. It takes one cycle at the head of the FIFO when it cannot be merged: a
second swap, ``group`` and ``last`` on one word, a ``last`` behind a pending
swap, or a tile group of empty words only. The lanes fetch the word behind
such a word only once it is at the head, so that word waits for its first bank
words as after an empty FIFO (see Latency): without a bank conflict, three
dense words and then an empty word with ``group`` and ``last`` take 196 cycles
instead of 192, and so do three dense words, an empty word with ``group`` and
an empty word with ``last``. The end of a tile group of empty words only is
a closing step, which waits until the previous tile group has left the shadow
registers (Specification of the sparse convolution engine, section Pipeline):
right behind another tile group's end it waits 15 cycles at six lanes and 17
at eight, and tile groups end at least ``LANES`` + 9 cycles apart. A word with
an offset of 27 to 31 is dropped whole, flags included, as it enters the FIFO,
so it takes no FIFO entry, and sets ``STATUS.offset_error``.

The index port holds five words (the pin register and a four-entry FIFO), and
``idx_ready`` stays high while one more word fits. A tile group takes the
scale set that is active at its last step, which differs from the one of its
first step only when a word with ``group`` set stands inside a tile group; the
weights then come from both buffers.

Computation
-----------

Features and weights are signed 8-bit integers. For a tile group and lane i,
the accumulator of output channel c (0 to 3) is

``acc[i][c] = sum over the group's processed words w with lane_valid[i] set, and channels k = 0 to 63, of feature[row_w[i]][k] * weight[offset_w * 64 + k][c]``

in 32-bit two's-complement arithmetic that wraps. A lane that is invalid in
every word of a tile group has ``acc = 0``. ``weight[a][c]`` is byte c of word
``a`` of the active weight buffer, and ``feature[v][k]`` is channel k of input
voxel v in the feature set of the word's layer (see Feature sets).

Requantization applies the scale set that was active when the tile group's
words were processed. For each channel c, with an unsigned 16-bit multiplier
``m[c]`` and a shift ``s[c]``:

#. ``p = acc * m``, exact, as a 48-bit signed product.
#. For ``s = 0``, ``r = p``. Otherwise ``r = sign(p) * ((|p| + 2^(s-1)) >> s)``,
   which rounds half away from zero.
#. The result is ``r`` saturated to the range -128 to 127.

A shift field above 47 acts as 47.

Writeback beats
---------------

Each tile group gives exactly one beat, in the order of the tile groups, also
when every word was empty (the beat is then all zeros).

.. list-table::
   :header-rows: 1

   * - bits
     - content
   * - ``[32i+8c+7:32i+8c]``
     - lane i, output channel c, signed 8 bits
   * - ``wb_tlast``
     - set on the beat of a tile group whose ``last`` word had ``layer_end`` set

Bits of lanes at or above ``LANES`` are zero.

Fill packets
------------

A fill packet is a header beat followed by data beats, and ends with the beat
that has ``fill_tlast`` set. A header with ``fill_tlast`` set is a packet
without data.

.. list-table:: Header beat
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - ``[1:0]``
     - ``kind``
     - 0 features, 1 weights, 2 scales, 3 reserved
   * - ``[2]``
     - ``set_end``
     - features only: the packet is the last one of a feature set; ignored on the other kinds
   * - ``[31:16]``
     - ``start``
     - first feature beat index (9 bits used) or first weight word (11 bits used)
   * - ``[63:32]``
     - ``length``
     - number of data beats
   * - others
     - 
     - ignored

The packet ends at ``fill_tlast`` whatever ``length`` says. A packet whose
data beat count differs from ``length``, or whose kind is 3, sets
``STATUS.fill_error``. The data of a kind-3 packet is discarded.

**Feature beat.** Data beat n of a feature packet has the index
``b = (start + n) mod 512``. It holds word ``w = b[2:0]`` (channels 8w to
8w+7) of the four voxels ``v = 4g + j`` with ``g = b[8:3]`` and j = 0 to 3,
voxel j at ``[64j+63:64j]``, channel 8w+k in byte k. The four words go to the
four different banks ``v mod 8`` at address ``{v[7:3], w}`` in one cycle, so
``fill_tready`` can stay high through the data of a feature load, and a full
load of 256 voxels is 512 beats.

**Weight beat.** Data beat n of a weight packet holds the eight words
``a = (start + 8n + j) mod 2048``, j = 0 to 7, word j at ``[32j+31:32j]``.
Byte c of a word is the weight of output channel c. Word ``offset * 64 + k``
holds input channel k of a kernel offset, so a full group is words 0 to 1727,
216 beats. The buffer takes one word a cycle, and the fill holds one beat
beside the one being written, so when the buffer has run dry, after the
header or a pause in ``fill_tvalid``, two beats are accepted in successive
cycles, and then one every eight cycles: 216 beats go from first to last in
1,713 cycles.

**Scale beat.** Channel c's scale is at ``[32c+31:32c]``: multiplier in bits
``[15:0]``, shift in bits ``[21:16]``, the rest ignored. A scale packet has
one data beat; with several, the last one stays.

Weights and scales always go to the *idle* weight buffer and scale set, the
ones that the running computation does not use. The target is taken when the
packet's wait ends, not when its header is accepted, because a swap during
the wait changes which buffer is idle.

After a feature, weight or scale header exactly the header is accepted, and
``fill_tready`` stays low until the target is free: the idle buffer or set
for weights and scales, and for features the banks, which are free while no
feature set is full. This costs about three cycles a packet even when the
target is free already. A kind-3 header does not wait. A packet with a length
error still sets its full flag, and a header with ``fill_tlast`` set waits
like any other, then sets the flag if it is a weight or scale header or a
feature header with ``set_end``. ``STATUS.fill_error`` is set two cycles after
the packet ends in the fill: at its last beat for features, scales and kind 3,
at the write of its last word for weights, and at the end of the wait for a
header with ``fill_tlast``.

Feature sets
------------

The feature banks hold one *feature set*, the input voxels of one layer, and
a full flag says that it is complete. A layer is the run of index words up to
and including the tile group whose ``last`` word has ``layer_end`` set.

- The flag is set when a feature packet with ``set_end`` ends, after its
  ``fill_tlast`` beat. A set can take several packets, and only the last one
  carries ``set_end``. A header with ``set_end`` and no data marks the banks'
  present content as the next set, for a layer that reads the same voxels.
- While the flag is clear, no index word starts: there is no channel step,
  swap or bank read, and an empty word is not passed either. Words wait in
  the FIFO, and ``idx_ready`` falls once the port holds five words. Words with
  an offset of 27 to 31 are still dropped as they arrive.
- The flag is cleared when the sequencer closes the layer's last tile group,
  which is at or shortly after that tile group's last channel step, or when
  its ``last`` word is passed if every word of the tile group is empty. Every
  bank read of the layer is then done, and the words behind it are not
  fetched before the next set is full.
- While the flag is set, every feature packet waits: its header is accepted,
  and ``fill_tready`` then stays low until the flag clears. Its data are
  written after that.
- A core reset clears the flag.

So every word reads the set of its own layer, whatever the order in which the
DMA and the kernel-map unit deliver. Because the fill stream is in order, a
packet that waits holds back every packet behind it. A packet that can be
taken only after a swap, or after a layer has closed, must therefore come
after every packet that this swap or layer needs, or both streams stop.
With the weights of one output-channel group loaded ahead, for example, the
next layer's features go before the weights of its second group.

Buffers, sets and swaps
-----------------------

Each weight buffer and each scale set has a full flag. The flag is set when a
packet of its kind ends, and cleared when a swap releases the buffer or set.
A scale set is also busy from the swap that releases it until the last tile
group that used it has been requantized.

A word with ``group`` set swaps the active and idle weight buffers and scale
sets before its own channel steps. The swap waits until the idle buffer and
the idle scale set are both full; the index stream stalls meanwhile. A swap
whose idle buffer and idle scale set are both full costs no cycle. After
reset, buffer 0 and scale set 0 are active and nothing is full, so the first
word after a reset must have ``group`` set. Before the first swap the results
are undefined.

Requests on one resource
------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - fill write and gather on one bank in one cycle
     - does not arise, because feature data are written only while no feature set is full and gathers run only while one is; the bank would take the fill write first
   * - feature packet while a feature set is full
     - the header is accepted; ``fill_tready`` then stays low until the layer's last tile group closes and clears the flag
   * - index word while no feature set is full
     - the word waits in the FIFO, and ``idx_ready`` falls once the port holds five words
   * - feature fill to a voxel that a queued or running tile group reads
     - the fill waits until the layer that reads the present set has closed, and the next layer's words wait until the new set is full, so each word reads its own layer's set
   * - weight packet while the idle buffer is full
     - the header is accepted; ``fill_tready`` then stays low until a swap clears the flag
   * - scale packet while the idle set is full or busy
     - the header is accepted; ``fill_tready`` then stays low until the set is neither full nor busy
   * - word with ``group`` set before the idle buffer and set are full
     - the swap and the index stream wait until both are full
   * - offset 27 to 31
     - the word is dropped with its flags, and ``STATUS.offset_error`` is set
   * - writeback held by ``wb_tready``
     - tile groups keep running until the closing step of one finds the shadow registers full or another closing step on its way to them; issue then stalls, the index stream backs up, and no tile group is lost
   * - core reset during a fill packet or a tile group
     - both are abandoned; the DMA restarts from a header and the kernel-map unit from the first word of a tile group (see Reset)
   * - ring access while ``ring_rst_n`` is low
     - the frame is lost; ``ring_out_frame`` stays low
   * - ring access while only ``rst_n`` is low
     - the frame is answered; core registers read their last values seen by the ring node, and a CONTROL write reaches the core after its reset

Register ring
-------------

The ring is a chain of nodes on ``ring_clk``. A frame is six bytes, each with
the frame bit high, and frames are separated by at least one byte with the
frame bit low. Each node delays every byte by exactly two ``ring_clk`` cycles.

.. list-table:: Frame
   :header-rows: 1

   * - byte
     - content
   * - 0
     - hop count in bits [6:0], ``answered`` in bit 7
   * - 1
     - bit 7 set for a write; register address in bits [6:0]
   * - 2 to 5
     - 32-bit data, least significant byte first

A node that receives byte 0 with ``answered`` clear and a hop count above 0
forwards it with the count less one. With ``answered`` clear and a count of 0
the frame is its own: it forwards byte 0 with ``answered`` set, answers a read
by putting the register's value into bytes 2 to 5, and performs a write after
byte 5 with the data as received, and passes the write's data bytes on
unchanged. A frame with ``answered`` set passes unchanged, and so does
everything after byte 5. A frame that ends before byte 5 writes nothing. An
unknown address reads as zero and ignores writes.

.. list-table:: Registers
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x00
     - ``ID``
     - read
     - ``0x5CE0_0000 + LANES``
     - block identity and lane count
   * - 0x01
     - ``CONTROL``
     - read, write
     - 0x0000_0001
     - bit 0 ``count_enable``; bit 1 ``clear`` (write only, reads 0); bits 31:2 read 0 and are ignored on a write
   * - 0x02
     - ``STATUS``
     - read
     - 0
     - bit 0 ``layer_done``, bit 1 ``offset_error``, bit 2 ``fill_error``, bit 3 ``core_reset``
   * - 0x03
     - ``GATHER_STALLS``
     - read
     - 0
     - cycles in which issue waited for a lane's bank word while a feature set was full; a cycle in which a swap waits for weights or scales counts in ``SWAP_STALLS`` instead
   * - 0x04
     - ``SWAP_STALLS``
     - read
     - 0
     - cycles in which a swap waited for weights or scales while a feature set was full
   * - 0x05
     - ``WRITEBACK_STALLS``
     - read
     - 0
     - cycles with ``wb_tvalid`` high and ``wb_tready`` low
   * - 0x06
     - ``TILE_GROUPS``
     - read
     - 0
     - tile groups written back

``layer_done`` is set when the beat with ``wb_tlast`` has been transferred.
``layer_done``, ``offset_error`` and ``fill_error`` stay set until a write of
CONTROL with ``clear`` set, which also zeroes the four counters; the counters
then count again from zero. Counters count only while ``count_enable`` is set,
and wrap at 2^32. ``core_reset`` reads 1 while the ring node sees ``rst_n``
low, through a two-flop synchronizer. The core's values reach the ring node
through a handshake, so a read returns values at most 64 ``ring_clk`` cycles
old, and a CONTROL write reaches the core within 64 ``ring_clk`` cycles.

Reset
-----

``rst_n`` resets the core clock domain and ``ring_rst_n`` the ring domain.
Each is asserted asynchronously and released through a two-flop synchronizer
in its own domain. Each reset must stay low for at least four rising edges of
``ring_clk`` and four rising edges of ``clk``.

While ``rst_n`` is low, ``idx_ready``, ``fill_tready`` and ``wb_tvalid`` are
low, falling as ``rst_n`` falls. A core reset clears the index FIFO, the
sequencer, the lanes, the shadow registers, the writeback beat in flight, the
full flags of the feature set, the weight buffers and the scale sets, the busy
flags, the status bits and the counters, and makes buffer 0 and scale set 0
active. The contents of the feature banks and weight buffers are kept. A
feature packet whose ``fill_tlast`` beat has been transferred is written
whole; only the memory that a packet cut short by the reset writes becomes
undefined, so a reset that cuts a weight or scale packet leaves the feature
banks as they were. Weights and scales must be loaded again before the next
swap. The ring domain keeps running and
keeps CONTROL, which the core takes again after its reset ends.

A core reset abandons the fill packet and the tile group in progress. The
fill takes the first beat after the reset as a header, so the DMA must
restart from a header beat and never resume a packet that the reset cut. The
sequencer starts a new tile group with the first word after the reset, so
the kernel-map unit must restart from the first word of a tile group;
otherwise the rest of the cut tile group would be written back as a tile
group of its own. After a core reset no feature set is full, and index words
wait until a feature packet with ``set_end`` has ended. A header with
``set_end`` and no data is enough when the banks still hold the set.

While ``ring_rst_n`` is low, ``ring_out_frame`` is low, falling as
``ring_rst_n`` falls. A ring reset clears the node and sets CONTROL to its
reset value, which the core takes once the ring reset ends. The core keeps
running.

After either reset rises, ``idx_ready`` and ``fill_tready`` rise within four
rising ``clk`` edges, and the ring node forwards frames whose byte 0 arrives
from the fourth rising ``ring_clk`` edge on, counting from the first rising
edge after the reset pin rises; a frame that started earlier is dropped up to
the next gap. After a ring reset, ``ring_out_frame`` stays low until then, and
``ring_out_data`` is free. A transfer presented from the first edge is
accepted when ready rises. After a ring reset, STATUS and the counters read
zero until the first snapshot from the core arrives, within ten ``ring_clk``
cycles. After a core reset the core counts with ``count_enable`` set until
CONTROL arrives from the ring node. A transfer between the clocks that is in
flight when either reset falls can be lost, and is then sent again: a snapshot
or CONTROL word is never taken twice or taken half sent. A ``clear`` is sent
once and is not sent again after a reset.

Latency
-------

With an empty index FIFO, a full feature set and no bank conflict, the first
bank word of an index word is in the lane's buffer at most six ``clk`` edges after the edge at which
the index word is transferred.

Nine and ten lanes
------------------

Above eight lanes an offset takes two index words and a tile group two
writeback beats. The first index word is the format above for lanes 0 to 7.
The second carries lanes 8 and up in the same places (lane 8 in bits [7:0]
and bit 64), with the same offset and flags, and the pair is processed as one
offset. The first writeback beat holds lanes 0 to 7, the second lanes 8 and
up from bit 0, and ``wb_tlast`` is set on the second beat.
