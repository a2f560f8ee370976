=====================================
Gunningite-MSAP Chip Specification
=====================================

1 Function
==========

Gunningite-MSAP locates microseismic events by diffraction stacking. It
receives the samples of a 12-level, three-component downhole geophone array
(36 channels of 24 bits at 4 kHz) on an 8-bit input bus. For each level it
forms a P and an S characteristic function (CF), an STA/LTA energy ratio on an
8-bit logarithmic scale, so that 24 CF channels are kept. Each CF channel is
stored in a ring of the last 1,024 steps, one step being 0.25 ms.

At every step the chip stacks the 24 CF channels for each node of a source
grid of up to 2,048 nodes. Each channel is read at the node's own travel time
and multiplied by the channel's weight. The node with the largest stack of the
step is reported in an event packet on the 8-bit output bus when the stack
reaches a threshold.

The chip runs on two clocks from one board oscillator, CLK at 88 MHz for the
core and CLK_BRD at 44 MHz for the board pins. A step lasts 22,000 CLK cycles,
and a sweep of the full grid takes about 8,300 of them.

2 Channels and Steps
====================

Levels are numbered 0 to 11 and components Z (vertical), N and E. Level l
gives CF channel 2l (P, from Z) and CF channel 2l + 1 (S, from N and E).

Every sample packet that the chip accepts is one step. Steps are numbered from
0, the first sample packet accepted after reset, and the number is kept in
32 bits, wrapping after 2^32 steps. A sample packet that the chip cannot take
is lost (section 6.3), and it gets no step number.

The ring of channel c holds the CF of channel c for the last 1,024 steps. The
CF of step s is stored at ring index s mod 1024, so at step s the ring holds
steps s - 1023 to s. Ring entries that no step has written since reset read 0.

3 Characteristic Function
=========================

3.1 Energies
------------

The samples z, n and e of level l are 24-bit two's complement numbers. The
energies of the level are 32-bit unsigned numbers, with truncation.

.. code-block:: text

   EP(l) = (z * z) >> 15
   ES(l) = (n * n + e * e) >> 16

Both are below 2^32 for any sample. Channel 2l uses EP(l) and channel 2l + 1
uses ES(l).

3.2 Averages
------------

Each CF channel keeps a short-term average STA and a long-term average LTA,
40-bit unsigned numbers with eight fraction bits. Both are 0 after reset. At
every step, with the energy E of the channel and X = E << 8, each average A
with its shift k is updated as shown below.

.. code-block:: text

   A = A + ((X - A) >>> k)

The difference is a signed 41-bit number and >>> is an arithmetic shift, so
the division rounds towards minus infinity. STA uses the shift STA_SHIFT and
LTA uses LTA_SHIFT (section 7.3), both from 0 to 15. The result lies between
the old A and X, so it never leaves 0 to 2^40 - 1.

3.3 Logarithm and ratio
-----------------------

The CF uses a 10-bit logarithm L(x) of a 40-bit unsigned x. For x = 0, L(x)
is 0. Otherwise p is the position of the leading one (0 to 39), the mantissa
m is ((x << 4) >> p) & 15, and L(x) = 16p + T(m) with the table below.

.. list-table:: Mantissa table T(m)
   :header-rows: 1

   * - m
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - T(m)
     - 0
     - 1
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
     - 15

T(m) is round(16 log2(1 + m/16)). L is non-decreasing in x.

The CF of a channel is computed from the updated averages. It is 0 when STA
is less than or equal to LTA. Otherwise it is L(STA) - L(LTA), saturated at
255. This is 16 log2(STA/LTA) to within the table's rounding.

The averages and the CF of a step use the STA_SHIFT and LTA_SHIFT in force
when the step's sample packet completed (section 7.4). A lost sample packet
changes no average.

4 Stacking
==========

4.1 Stack of a node
-------------------

Node n (0 to 2,047) has a delay record of 24 10-bit travel times d(n, c), one
for each CF channel, in steps. Channel c has an 8-bit unsigned weight w(c).
At step s the stack of node n is the 21-bit unsigned sum below, where
ring(c, i) is the entry at index i of channel c's ring.

.. code-block:: text

   stack(s, n) = sum over c = 0..23 of w(c) * ring(c, (s + 1 + d(n, c)) mod 1024)

Each product is 16 bits and the largest sum, 24 x 255 x 255 = 1,560,600, fits
21 bits, so nothing saturates.

The stack aligns arrivals on a common origin step o = s - 1023. A wave from a
source at node n that starts at step o reaches channel c at step
o + d(n, c), which is the entry read for that channel. Travel times are
therefore loaded as they are, and the largest travel time in a record that
can be used is 1,023 steps. The event of step s reports the step s, and the
origin step is s - 1023.

4.2 Sweep and maximum
---------------------

A sweep computes stack(s, n) for the nodes 0 to N - 1 of step s, where N is
the node count (1 to 2,048). The peak of the step is the largest stack, and
its node is the lowest node number with that stack.

The sweep declares an event when the peak is at least THRESHOLD and no event
was declared at any of the steps s - HOLDOFF to s - 1. A HOLDOFF of 0 allows
an event at every step. An event that the output queue cannot take is still
declared (section 6.4).

The weights, THRESHOLD, HOLDOFF and N used by the sweep of step s are those in
force when step s's sample packet completed (section 7.4).

4.3 Delay tables
----------------

The delay records are held in four tables, which a delay-record packet
rewrites while stacking runs. A record is written whole. A sweep that runs
while a record is written uses, for that node, either the whole old record or
the whole new one, and the order between the write and the sweep's read of
that node decides which. A record whose packet completed before a step's
sample packet completed is used by that step's sweep. Every record is 0 after
reset.

5 Bus Protocol
==============

5.1 Input bus
-------------

The input bus carries packets of bytes. A byte is transferred at each CLK_BRD
rising edge at which in_valid is high, and in_sop marks the first byte of a
packet. in_sop is ignored while in_valid is low. The first byte is the packet
type, which sets the packet's length, and multi-byte fields are sent most
significant byte first.

The packet types are listed below.

.. list-table:: Input packet types
   :header-rows: 1

   * - Type
     - Packet
     - Bytes
     - Contents after the type byte
   * - 0x01
     - Sample
     - 109
     - 36 samples of three bytes, levels 0 to 11, in each level Z, N, E
   * - 0x02
     - Register write
     - 3
     - Register address, value
   * - 0x03
     - Delay record
     - 33
     - Node (two bytes), record (30 bytes)
   * - 0x04
     - Control
     - 2
     - Command

A delay record is a 240-bit number R, sent most significant byte first, with
d(n, c) = R[10c + 9 : 10c]. The node must be below 2,048.

The control command bits are listed below. Bits 7 to 3 must be 0.

.. list-table:: Control command bits
   :header-rows: 1

   * - Bit
     - Action
   * - 0
     - Clears the overrun flag
   * - 1
     - Queues a status packet
   * - 2
     - Clears the three error counters

A command can set several bits. The status packet then carries the counters
as they stood before the clear, and a status packet that finds the queue full
sets the overrun flag again after the clear of bit 0.

5.2 Malformed and stray bytes
-----------------------------

A packet takes effect when its last byte is received, and not before. A packet
is malformed, and has no effect at all, when its type is unknown, its register
address is 0x20 or above, its node is 2,048 or above, its command sets a
reserved bit, or a byte with in_sop high arrives before its last byte. In the
last case the byte with in_sop starts a new packet. Each malformed packet
adds 1 to MALFORMED.

A byte with in_valid high and in_sop low that is not part of an open packet is
stray. It is dropped and adds 1 to DROPPED. The bytes after a packet's last
byte are stray until the next in_sop. A packet of unknown type ends at its
type byte, so the bytes that follow it are stray too.

5.3 Output bus
--------------

The output bus carries packets of 10 bytes under a valid/ready handshake on
CLK_BRD. A byte is taken at each CLK_BRD rising edge at which out_valid and
out_ready are both high. While out_valid is high and out_ready low, out_data
and out_valid hold. Every byte is presented exactly once and in order, and the
bus has no framing signal, so packets are told apart by counting bytes from
reset. When out_ready stays high from the first byte of a packet to its last,
the last byte is taken at most 14 CLK_BRD cycles after the first.

The output packet types are listed below.

.. list-table:: Output packet types
   :header-rows: 1

   * - Type
     - Packet
     - Bytes
   * - 0x81
     - Event
     - 10
   * - 0x82
     - Status
     - 10

The event packet carries the fields below, in order after its type byte.
Multi-byte fields are sent most significant byte first, and unused high bits
are 0.

.. list-table:: Event packet fields
   :header-rows: 1

   * - Bytes
     - Field
   * - 1 to 4
     - Step s
   * - 5 and 6
     - Node of the peak (11 bits)
   * - 7 to 9
     - Peak stack (21 bits)

The status packet carries the fields below, in order after its type byte.

.. list-table:: Status packet fields
   :header-rows: 1

   * - Bytes
     - Field
   * - 1 to 4
     - Number of sample packets accepted since reset (the next step number)
   * - 5 and 6
     - DROPPED
   * - 7 and 8
     - MALFORMED
   * - 9
     - LOST

The fields are taken when the control packet that asks for the status packet
completes.

6 Operation
===========

6.1 Step sequence
-----------------

When a sample packet completes, the chip takes the register values of section
7.4, computes the energies, averages and CF of the 24 channels, and writes the
CF values into the rings at the step's index. The sweep of the step then runs
over N nodes. The tracker decides on the event at the end of the sweep, and an
event packet is queued.

The latencies are listed below, in CLK cycles. LANES is the number of
stacking lanes, six in this chip.

.. list-table:: Step latencies
   :header-rows: 1

   * - From
     - To
     - Cycles
   * - Last byte of a sample packet
     - CF values computed
     - 100 or less
   * - CF values computed, no sweep running
     - First table read of the sweep
     - 16 or less
   * - First table read
     - Tracker decision
     - 24 x ceil(N / LANES) - 24 to 24 x ceil(N / LANES) + 52 (8,260 or less at N = 2,048, six lanes)
   * - Last byte of a sample packet, no sweep running
     - First byte of its event packet at the pins, N = 2,048
     - 22,000 or less

The last figure bounds the whole chain. The bench measures it over the steps
of its sustained workload and prints it as the figure sweep_cycles, because
the bench sees only the pins.

6.2 Two steps in flight
-----------------------

A sample packet that completes while a sweep runs has its CF computed at once
and is held, with the register values that it took, until the running sweep
ends. Its CF values are then written into the rings, which takes four CLK
cycles, and its sweep starts.

6.3 Lost sample packets
-----------------------

A step is held from the completion of its sample packet until its CF values
have been written into the rings. A sample packet that completes while another
step is held is lost. In operation this is a packet that completes while a
sweep runs and the next step already waits. A lost packet changes no average
and no ring, it gets no step number, it adds 1 to LOST, and it sets the
overrun flag. At the nominal rate of one sample packet every 22,000 CLK cycles
no packet is lost.

6.4 Output queue
----------------

Event and status packets enter one queue of four packets in the order in
which they are made. A packet keeps its place in the queue until its last byte
has moved to the output stage, which holds at most two bytes and drives the
pins. A packet that finds four packets in the queue is dropped and sets the
overrun flag. With out_ready held low, the chip therefore keeps exactly four
whole packets and drops every later one.

out_irq is high at every CLK_BRD edge at which out_valid is high. It falls no
later than two CLK_BRD cycles after the last byte of the last packet is taken,
and it stays low while no packet is waiting.

The overrun flag drives out_overrun. It is set by a lost sample packet or a
dropped output packet, and it stays set until a control packet clears it. A
clear and a new cause in the same cycle leave the flag set. out_overrun
follows the flag within four CLK_BRD cycles.

6.5 Error counters
------------------

DROPPED and MALFORMED are 16-bit counters and LOST is an 8-bit counter. Each
holds at its largest value, and all three are cleared by reset and by command
bit 2.

7 Registers
===========

7.1 Register map
----------------

The registers are eight bits wide and are written by register-write packets.
They cannot be read back. Bits that a register does not hold are ignored on
write. The map is listed below.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Use
   * - 0x00 to 0x17
     - WEIGHT0 to WEIGHT23
     - 7:0
     - 0x01
     - Weight w(c) of channel c
   * - 0x18
     - THRESHOLD0
     - 7:0
     - 0xFF
     - THRESHOLD bits 7:0
   * - 0x19
     - THRESHOLD1
     - 7:0
     - 0xFF
     - THRESHOLD bits 15:8
   * - 0x1A
     - THRESHOLD2
     - 4:0
     - 0x1F
     - THRESHOLD bits 20:16
   * - 0x1B
     - HOLDOFF
     - 7:0
     - 0x00
     - Steps without an event after an event
   * - 0x1C
     - NODES0
     - 7:0
     - 0xFF
     - N - 1, bits 7:0
   * - 0x1D
     - NODES1
     - 2:0
     - 0x7
     - N - 1, bits 10:8
   * - 0x1E
     - STA_SHIFT
     - 3:0
     - 0x3
     - STA shift k
   * - 0x1F
     - LTA_SHIFT
     - 3:0
     - 0x7
     - LTA shift k

After reset THRESHOLD is 2,097,151, above any stack, so the chip declares no
event until THRESHOLD is written. N is 2,048.

7.2 Weights, threshold, hold-off and node count
-----------------------------------------------

These set the stacking of section 4. A multi-byte value is written one byte a
packet, and takes the bytes in force when the next sample packet completes.

7.3 Shifts
----------

STA_SHIFT and LTA_SHIFT set the averages of section 3.2. A shift k gives an
average over about 2^k steps.

7.4 When a write takes effect
-----------------------------

Each sample packet, as it completes, takes the whole register file for its
own step: weights, THRESHOLD, HOLDOFF, N, STA_SHIFT and LTA_SHIFT. These stay
with the step until its sweep has ended, so bus order alone decides the
outcome. A register write whose packet completed before a sample packet is
used by that sample packet's step and every later one, and a write that
follows it on the bus is not, even if it arrives before that step's sweep
starts.

8 Reset and Memory Clear
========================

rst_n is asynchronous and active low. It must be held low for at least four
CLK_BRD cycles, with both clocks running. While it is low every register
takes its reset value. out_data, out_valid, out_irq and out_overrun take their
reset values at the first CLK_BRD edge after rst_n falls, or at the second
where rst_n falls just before the first, and only in the CLK_BRD cycle after
that first edge can a pin settle late. An output packet cut by reset is lost,
and the board controller must be reset with the chip, so no byte of that
cycle is used.

Each clock domain leaves reset two of its own clock edges after rst_n rises,
so CLK_BRD can leave reset up to two CLK_BRD cycles after CLK. A domain that
is still in reset holds its side of every transfer between the clocks idle.

After reset the chip writes 0 to every ring entry and every delay record,
which takes 2,048 CLK cycles. The board input registers are still in reset at
the first two CLK_BRD edges after rst_n rises, so bytes at those edges are
neither received nor counted. From then on the input bus drops every byte
until the clear has finished, and counts each in DROPPED. A byte presented earlier than 1,024
CLK_BRD cycles after rst_n rises is always dropped, and a byte presented 1,040
CLK_BRD cycles or more after rst_n rises is always received. out_valid stays
low through reset and the clear.

The reset values are those of section 7.1 for the registers, 0 for the
averages, counters, step number and overrun flag, and empty for the held step
and the output queue.

9 Test Mode
===========

With test_mode high the reset synchronizers are bypassed, so rst_n drives the
registers' resets directly from its pad. With scan_en high as well, the
registers form eight scan chains, chain i running from in_data[i] to
out_data[i], shifted by both clocks together at 20 MHz. test_mode and scan_en
are held low in normal operation, and the function is not defined while
either is high.
