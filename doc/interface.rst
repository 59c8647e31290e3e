Burst equalizer interface
=========================

This manual gives what is seen at the ports and registers of ``burst_equalizer``.
A user, or a testbench, needs nothing else to drive the block and check its
results. Sizes and formats inside the block are given here only where they
reach a port, and the rest are in the Burst equalizer specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - period (ns)
     - reset
     - logic in the domain
   * - clk_eq
     - 117 MHz
     - 8.547
     - rst_eq_n
     - sample and soft-bit ports, datapath, all eight SRAMs, registers
   * - clk_tx
     - 104 MHz
     - 9.615
     - rst_tx_n
     - the two transmit bus stages
   * - clk_ring
     - 26 MHz
     - 38.461
     - rst_ring_n
     - ring node, ring side of both ring FIFOs

The three clocks are mutually asynchronous. A clock may run slower than
its frequency in the table, down to 25 MHz for clk_eq and clk_ring and
100 MHz for clk_tx, at which the minimum reset lengths still give a full
cycle. clk_eq must not be slower than clk_ring, because the ring timing
below assumes it. Every reset is active low.
Assertion is asynchronous, and deassertion passes a two-flop synchronizer
in the domain, so the logic leaves reset on the second rising edge of its
clock after the pin rises. With ``test_mode`` high the synchronizers are
bypassed and the pins reset the flops directly.

Test controls
~~~~~~~~~~~~~

scan_en and test_mode are low in functional operation and change only in
test. There the tester runs all three clocks at 40 ns (25 MHz) for shift
and capture alike; there is no capture at the functional clock rates. The
tester drives the scan ports, scan_en and test_mode within 15 ns of the
clock edge that launches them, so a change reaches the flops with 25 ns to
spare before the next edge.

What each reset alone does
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - reset
     - effect
     - port state during reset and until released
   * - rst_eq_n
     - drops every burst in flight and frees every slot. Clears ``enable``,
       the status counters and both ring FIFOs on both sides, and discards
       replies that were not collected. SRAM contents stay, except that a
       table word being written when the reset asserts is undefined.
     - sample_ready and soft_valid low. The ring node refuses every frame.
       sample_ready stays low after the reset until ``enable`` is set.
   * - rst_tx_n
     - clears both transmit stages
     - tx_out_data is zero, and stays zero through the third clk_tx edge
       after the reset is released
   * - rst_ring_n
     - clears the ring node, both ring FIFOs on both sides, and discards
       replies that were not collected. Frames passing during the reset are lost.
     - ring_out_valid low. After release the node ignores ring input, and
       forwards none of it, until it has seen ring_in_valid low for one cycle.

While rst_eq_n is low the node refuses every frame, and it goes on
refusing frames whose eighth byte passes at the first or second clk_ring
edge after the pin rises. From the third edge on it takes them again. When
rst_eq_n asserts shortly before the clk_ring edge that registers the eighth
byte of a write or read frame, the frame leaves marked 0x01 or 0x02, and if
it is marked 0x01 its command is lost.

A reset of the ring FIFOs always clears both sides together, so neither
side can see old entries after a reset of one domain. No port accepts a
transfer while the logic behind it is in reset: the sample port holds
sample_ready low, the soft-bit port holds soft_valid low, and the ring node
refuses frames while either clk_eq or the ring FIFOs are in reset.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Every flop that a reset clears has an asynchronous clear, so the pulse
needs no clock edge to take effect. The minimum lengths below give every
reset synchronizer that a pin reaches one full cycle of its clock while
asserted, which makes the release order deterministic within a cycle.
rst_eq_n and rst_ring_n both reach the ring FIFOs in both domains, so both
are bounded by clk_ring.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - reason
   * - rst_eq_n
     - 40 ns
     - reaches the clk_ring side of the ring FIFOs (38.461 ns period)
   * - rst_ring_n
     - 40 ns
     - one clk_ring cycle
   * - rst_tx_n
     - 10 ns
     - one clk_tx cycle (9.615 ns)

The resets may be asserted in any order and may overlap. After power-up
all three must be asserted.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - edge
     - meaning
   * - clk_eq, rst_eq_n
     - in
     - 1
     - 
     - north
     - equalizer clock and reset
   * - clk_tx, rst_tx_n
     - in
     - 1
     - 
     - west
     - transmit bus clock and reset
   * - clk_ring, rst_ring_n
     - in
     - 1
     - 
     - south
     - ring clock and reset
   * - sample_valid
     - in
     - 1
     - clk_eq
     - north
     - sample word valid
   * - sample_ready
     - out
     - 1
     - clk_eq
     - north
     - block takes the word in this cycle when sample_valid is high
   * - sample_data
     - in
     - 64
     - clk_eq
     - north
     - branch 0 I [15:0], Q [31:16]; branch 1 I [47:32], Q [63:48]; two's complement
   * - sample_carrier, sample_slot
     - in
     - 5, 3
     - clk_eq
     - north
     - carrier (0 to 31) and timeslot (0 to 7) of the burst
   * - sample_first, sample_last
     - in
     - 1, 1
     - clk_eq
     - north
     - first and last sample of a burst
   * - soft_valid
     - out
     - 1
     - clk_eq
     - south
     - soft-bit word valid
   * - soft_ready
     - in
     - 1
     - clk_eq
     - south
     - decoder takes the word in this cycle when soft_valid is high
   * - soft_data
     - out
     - 64
     - clk_eq
     - south
     - eight soft bits, one byte each (see `Soft-bit stream`_)
   * - soft_carrier, soft_slot
     - out
     - 5, 3
     - clk_eq
     - south
     - carrier and timeslot of the burst
   * - soft_first, soft_last
     - out
     - 1, 1
     - clk_eq
     - south
     - first (word 0) and last (word 43) word of a burst
   * - tx_in_data
     - in
     - 72
     - clk_tx
     - west
     - transmit bus from the modulator
   * - tx_out_data
     - out
     - 72
     - clk_tx
     - east
     - transmit bus to the DAC interface
   * - ring_in_valid, ring_in_data
     - in
     - 1, 8
     - clk_ring
     - south
     - ring input from the previous node
   * - ring_out_valid, ring_out_data
     - out
     - 1, 8
     - clk_ring
     - south
     - ring output to the next node
   * - scan_en, test_mode
     - in
     - 1, 1
     - 
     - south
     - scan shift enable and test mode, both low in functional operation
   * - scan_in, scan_out
     - in, out
     - 10, 10
     - chain's clock
     - south
     - scan chains 0 to 7 on clk_eq, 8 on clk_tx, 9 on clk_ring

That is 342 ports. Both streams follow the usual valid/ready rule: a word
is transferred on a rising clk_eq edge at which valid and ready are both
high. Once soft_valid is high it stays high, with the word unchanged,
until the word is taken. sample_valid may rise and fall freely, and the
block does not need sample_ready to be high before sample_valid rises.

Sample stream
-------------

A burst is 156 samples per branch: the 148 symbols of a normal burst with
4 guard symbols on each side. Sample 0 carries sample_first and sample 155
carries sample_last. The carrier and timeslot are taken from the sample that
carries sample_first, and are ignored on later samples. Gaps between
samples of a burst, and between bursts, are allowed. The front end sends
one burst at a time.

The samples are the received signal at one sample per symbol, with the
EDGE 8PSK symbol rotation of 3π/8 per symbol still in them (3GPP TS 45.004,
section 3.3). The block removes it: sample k of a burst (k = 0 for the
sample with sample_first) is multiplied by e^(-j3πk/8) on entry. The burst
position of the training sequence is allowed to move by up to 4 samples
either way from its nominal place (the timing search).

sample_ready is high when ``enable`` is set, clk_eq is out of reset, and
either a burst is in progress or a free burst slot exists for the next one.
There are six burst slots. A slot is freed once the prefilter has read the
burst, so with the pipeline full sample_ready falls at a sample that would
carry sample_first, and rises again when a slot frees. Inside a burst
sample_ready stays high while enable is set. If enable is cleared inside a
burst, sample_ready is held low and the rest of the burst is taken once
enable is set again.

Malformed bursts
~~~~~~~~~~~~~~~~

Only a run of exactly 156 samples from sample_first to sample_last is a
burst. Every other case is dropped, counts once in DROPPED, and never
reaches the soft-bit stream:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - sample_last before sample 155
     - the burst is dropped at sample_last
   * - sample 155 without sample_last
     - the burst is dropped at sample 155; later samples without
       sample_first are discarded without counting
   * - sample_first inside a burst
     - the burst in progress is dropped, and the sample starts a new burst
   * - samples with neither flag outside a burst
     - discarded, counted once for each run of such samples
   * - sample_first and sample_last on one sample
     - dropped at that sample

A dropped burst frees its slot at once. Accepted bursts leave the
soft-bit stream in the order in which they arrived.

Soft-bit stream
---------------

Every accepted burst gives 348 soft bits, 174 for each half, in 44
words. Soft bit *i* of a burst is the coded bit in burst order: bits 0 to 173
come from the left half (symbols 3 to 60, in that order, three bits each,
first bit of the symbol first), and bits 174 to 347 come from the right half
(symbols 87 to 144). Symbol positions count the 148 symbols of the normal
burst from 0, so the training sequence is on symbols 61 to 86. Soft bit *i*
is in word *i* / 8, at soft_data[8k+7:8k] with k = *i* mod 8. Bytes 4 to 7
of word 43 are zero.

A soft bit is a signed 8-bit value in the range -127 to +127. A positive
value means that the bit is more likely 0, and the magnitude grows with
the log-likelihood ratio. The bits of an 8PSK symbol follow the Gray mapping
of 3GPP TS 45.004, section 3.2.

soft_carrier and soft_slot are the burst's carrier and timeslot, constant
over its 44 words. soft_first marks word 0 and soft_last word 43. soft_valid
may fall between words of a burst, for example while the trellis writes the
soft-bit SRAMs, for about 3 cycles after a stall, and for 4 cycles between
bursts.

Transmit bus
------------

tx_out_data is tx_in_data delayed by exactly two clk_tx cycles: the value
present at clk_tx edge *n* appears at tx_out_data after edge *n* + 1 and
holds until edge *n* + 2. The bus has no valid bit and no other function.
During rst_tx_n, and up to and including the third clk_tx edge after
its release, tx_out_data is zero. The synchronizer releases the stages at
the second edge, and the first sample then needs two more edges.

Ring
----

The register ring is an 8-bit daisy chain with a valid bit, on clk_ring.
The block is one node. It passes each valid byte from ring_in to ring_out
with one cycle of delay, changing only the bytes described below, except
after rst_ring_n (What each reset alone does).

Frames
~~~~~~

A frame is an unbroken run of exactly eight bytes with ring_in_valid high,
followed by at least one cycle with ring_in_valid low. A run of valid
shorter or longer than eight bytes is not a frame. The node forwards it
byte for byte, with the hop count decremented, and does not act on it, apart from a longer run, whose first eight bytes are taken
as a frame and whose further bytes are forwarded unchanged.

.. list-table::
   :header-rows: 1

   * - byte
     - contents
   * - 0
     - header: command [7:6], hop count [5:0]
   * - 1, 2
     - address [15:8], [7:0]
   * - 3 to 6
     - data [31:24], [23:16], [15:8], [7:0]
   * - 7
     - mark: 0x00 as sent by the master

.. list-table::
   :header-rows: 1

   * - command
     - code
     - meaning
   * - write
     - 0
     - write the data to the address
   * - read
     - 1
     - request a read of the address; data bytes are ignored
   * - collect
     - 2
     - collect the oldest reply of an earlier read
   * - (none)
     - 3
     - never acted on; forwarded with its hop count decremented

The hop count addresses nodes by position. Every node forwards every run
with the hop count of its first byte decremented by one, zero wrapping to
63, and acts on a frame that arrives with hop count zero. In a ring of at
most 64 nodes exactly one node therefore acts on a frame. This block is one
node, so a master reaches it with the hop count equal to the number of
nodes between them.

Marks
~~~~~

The node decides at the eighth byte, and writes its decision into that byte as
it passes. The master sends every frame with mark 0x00. A frame that
arrives with a non-zero mark is not acted on and its mark passes unchanged.
Bytes 1 to 6 of such a collect frame may carry a copy of the oldest reply,
which stays in the node, because the node must replace them before it sees
the mark.

.. list-table::
   :header-rows: 1

   * - mark
     - meaning
   * - 0x00
     - not acted on by any node
   * - 0x01
     - taken: the write or read request is in the command FIFO
   * - 0x02
     - refused: nothing was done; the master sends the frame again
   * - 0x03
     - reply: a collect frame now carries the address and data of the oldest reply

A write or read frame is refused when the command FIFO is full, when
clk_eq or the ring FIFOs are in reset, or, for a read, when four reads are
already outstanding (taken and not yet collected). The command FIFO holds
four commands. A collect frame is refused when no reply has reached the
node by its first byte. Bytes 1 to 6 of a refused collect frame may carry
parts of a reply. A reply leaves the node only in a collect frame, so the
node never adds a frame to the ring and never needs to stall it.

For a collect frame with a reply ready, the node replaces bytes 1 to 6 with
the reply's address and data as they pass, and marks the frame 0x03. The
reply is then removed. Replies are returned in the order in which the reads
were taken. If a collect frame turns out shorter than eight bytes, its
bytes 1 to 6 may carry the reply, but the reply is not removed.

Ordering
~~~~~~~~

Commands are executed in the order in which they were taken. A read is
executed after every write taken before it, so a read of an address just
written returns the new value. A command is taken in the clk_ring cycle of
its eighth byte. It reaches clk_eq after at most 4 clk_ring cycles and is
executed within 4 clk_eq cycles after that, whatever the number of
uncollected replies. Only a read needs room in the reply FIFO, which holds
four replies, one for each read that can be outstanding. A read's reply
reaches the node within 4 clk_ring cycles of its execution, and a collect
frame whose first byte passes later is answered.

A command that has not been executed when rst_eq_n or rst_ring_n asserts
may be lost. By the bound above, that is a command taken within 4 clk_ring
cycles plus 4 clk_eq cycles before the reset asserts. The master detects the
loss of clk_eq state by reading CONTROL, whose ``enable`` bit reads 0 after
a clk_eq reset.

Address map
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - contents
   * - 0x0000
     - CONTROL
     - read, write
     - [0] enable, which gates the sample port only. Bursts already
       accepted are still delivered. Other bits read 0.
   * - 0x0001
     - STATUS
     - read
     - [0] enable. [1] a burst is in the pipeline, from the burst's first
       sample until its last soft-bit word is taken or it is dropped.
       [7:4] BRANCH_METRIC_UNITS.
   * - 0x0002
     - ACCEPTED
     - read
     - bursts accepted by the intake, 16 bits, wrapping
   * - 0x0003
     - DROPPED
     - read
     - malformed bursts dropped, 16 bits, wrapping
   * - 0x0004
     - DELIVERED
     - read
     - bursts whose last soft-bit word was taken, 16 bits, wrapping
   * - 0x1000 to 0x11FF
     - TABLE
     - read, write
     - the 512 words of the table memory (u_inverse)

A write to a read-only register or to an address that is not listed has no
effect. A read of an address that is not listed returns 0. Every register
above is cleared by rst_eq_n. ACCEPTED, DROPPED and DELIVERED count an
event within 8 clk_eq cycles of the transfer that completes it.

Tables
~~~~~~

.. list-table::
   :header-rows: 1

   * - table address
     - contents
   * - 0 to 447
     - least-squares inverses: training sequence *t* at 56 *t*, tap *j* at
       8 *j* within it, then observation pairs (Burst equalizer
       specification, Table memory)
   * - 448 to 455
     - the 26 bits of training sequence 0 to 7, bit *i* in [*i*]
   * - 456 to 487
     - training-sequence map: word 456 + carrier, timeslot *s* in
       [4s+2:4s], bit 4s+3 unused
   * - 488 to 511
     - unused

The generator of every table image is ``model/tables.py``. After power-up
and after every rst_eq_n, the master loads the tables and then writes
CONTROL with enable = 1. A table write always wins the table memory, so a
table load is allowed while bursts are processed, but a burst that reads a
table word while it is being changed gets either the old or the new value.

Memory access outcomes
----------------------

Every SRAM has one port. Where requests meet on one SRAM in one cycle, the
outcome is fixed:

.. list-table::
   :header-rows: 1

   * - SRAM
     - requests that can meet
     - winner
     - loser
   * - burst buffers (u_buffer0 to u_buffer3)
     - intake write, prefilter read, estimator read
     - intake, then prefilter, then estimator
     - waits one cycle and asks again
   * - table memory (u_inverse)
     - ring table write or read, estimator read
     - ring
     - estimator waits one cycle
   * - combined memory (u_combined)
     - trellis read, prefilter write
     - trellis
     - prefilter write waits in its queue
   * - soft-bit memories (u_soft0, u_soft1)
     - trellis write, soft output read
     - trellis
     - soft output waits, soft_valid may fall

Two ring commands never meet, since the command FIFO issues one at a time.
The outcome at the ports does not depend on any of these orders: only the
time at which a burst's soft bits appear does.
