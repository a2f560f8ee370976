============================================================================================
Specification of ECO 1 (16-bit Hold-off) to the Gunningite-MSAP Implementation Specification
============================================================================================

ECO 1 widens HOLDOFF, the hold-off of section 4.2 of the implementation
specification, from 8 to 16 bits. With STA_SHIFT k one arrival keeps the STA,
and so the CF, raised for about 2^k steps, and k reaches 15. An 8-bit HOLDOFF
stops at 255 steps (64 ms), so at k of 8 and above one event can be declared
again when its hold-off ends. A 16-bit HOLDOFF reaches 65,535 steps (16.4 s).

The register at address 0x1B, renamed HOLDOFF0, keeps HOLDOFF bits 7:0, and
a new register HOLDOFF1 at address 0x20 holds bits 15:8. A register write to
0x20 is therefore accepted and no longer counts in MALFORMED. No port, pad,
memory or clock changes, and nothing else of the function changes.

Release 1.0 of the implementation specification holds except for what is
given below. Each section below replaces the section of the same number and
title in full, except that section 7.1 gives only the rows of the register
map that change. Section references inside them are to the implementation
specification as changed by this ECO. Section 8 takes the reset values of the
registers from section 7.1, so HOLDOFF1 resets to 0x00 by its row there.

4 Stacking
==========

4.2 Sweep and maximum
---------------------

A sweep computes stack(s, n) for the nodes 0 to N - 1 of step s, where N is
the node count (1 to 2,048). The peak of the step is the largest stack, and
its node is the lowest node number with that stack.

The sweep declares an event when the peak is at least THRESHOLD and no event
was declared at any of the steps s - HOLDOFF to s - 1. HOLDOFF is the 16-bit
value of HOLDOFF1 and HOLDOFF0 (section 7.1), from 0 to 65,535 steps. The
steps since the last declared event are counted modulo 2^32, like the step
number (section 2), and the event is blocked while that count is HOLDOFF or
less. A HOLDOFF of 0 allows an event at every step. An event that the output
queue cannot take is still declared (section 6.4).

The weights, THRESHOLD, HOLDOFF and N used by the sweep of step s are those in
force when step s's sample packet completed (section 7.4).

5 Bus Protocol
==============

5.2 Malformed and stray bytes
-----------------------------

A packet takes effect when its last byte is received, and not before. A packet
is malformed, and has no effect at all, when its type is unknown, its register
address is 0x21 or above, its node is 2,048 or above, its command sets a
reserved bit, or a byte with in_sop high arrives before its last byte. In the
last case the byte with in_sop starts a new packet. Each malformed packet
adds 1 to MALFORMED.

A byte with in_valid high and in_sop low that is not part of an open packet is
stray. It is dropped and adds 1 to DROPPED. The bytes after a packet's last
byte are stray until the next in_sop. A packet of unknown type ends at its
type byte, so the bytes that follow it are stray too.

7 Registers
===========

7.1 Register map
----------------

The registers are eight bits wide and are written by register-write packets.
They cannot be read back. Bits that a register does not hold are ignored on
write. A write changes the register at its address and no other, so a write
to HOLDOFF1 leaves every weight as it is.

The rows of the map that change are listed below. HOLDOFF0 replaces the
HOLDOFF row of release 1.0, and HOLDOFF1 follows LTA_SHIFT at the end of the
map. Every other row holds as released.

.. list-table:: Changed rows of the register map
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Use
   * - 0x1B
     - HOLDOFF0
     - 7:0
     - 0x00
     - HOLDOFF bits 7:0
   * - 0x20
     - HOLDOFF1
     - 7:0
     - 0x00
     - HOLDOFF bits 15:8

After reset THRESHOLD is 2,097,151, above any stack, so the chip declares no
event until THRESHOLD is written. N is 2,048 and HOLDOFF is 0.

7.2 Weights, threshold, hold-off and node count
-----------------------------------------------

These set the stacking of section 4. THRESHOLD, HOLDOFF and N are multi-byte
values. A multi-byte value is written one byte a packet, and takes the bytes
in force when the next sample packet completes. A byte that is not written
keeps its value, so HOLDOFF1 can be written without HOLDOFF0. A step whose
sample packet completes between the writes of two bytes of one value uses the
new byte and the old one.

7.4 When a write takes effect
-----------------------------

Each sample packet, as it completes, takes the whole register file for its
own step: weights, THRESHOLD, both bytes of HOLDOFF, N, STA_SHIFT and
LTA_SHIFT. These stay with the step until its sweep has ended, so bus order
alone decides the outcome. A register write whose packet completed before a
sample packet is used by that sample packet's step and every later one, and a
write that follows it on the bus is not, even if it arrives before that step's
sweep starts.
