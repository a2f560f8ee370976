=====================================
Gunningite-MSAP Interface
=====================================

1 Pins
======

The chip has 27 signal pads and 36 supply pads in a 64-lead ceramic QFP, with
one lead left unbonded. Every signal pin is a 3.3 V CMOS pin of the kit's pad
library. The signal pins are listed below.

.. list-table:: Signal pins
   :header-rows: 1

   * - Pin
     - Direction
     - Pad cell
     - Side
     - Clock
     - Function
   * - clk
     - In
     - sg13g2_IOPadIn
     - South
     - CLK
     - Core clock, 88 MHz
   * - clk_brd
     - In
     - sg13g2_IOPadIn
     - South
     - CLK_BRD
     - Board clock, 44 MHz, edge-aligned with clk
   * - rst_n
     - In
     - sg13g2_IOPadIn
     - South
     - None
     - Asynchronous reset, active low
   * - test_mode
     - In
     - sg13g2_IOPadIn
     - South
     - None
     - Test mode, static, low in operation
   * - scan_en
     - In
     - sg13g2_IOPadIn
     - South
     - None
     - Scan shift enable, static, low in operation
   * - in_data[7:0]
     - In
     - sg13g2_IOPadIn
     - West
     - CLK_BRD
     - Input bus byte, scan inputs in shift mode
   * - in_valid
     - In
     - sg13g2_IOPadIn
     - West
     - CLK_BRD
     - Input byte valid
   * - in_sop
     - In
     - sg13g2_IOPadIn
     - West
     - CLK_BRD
     - First byte of a packet
   * - out_data[7:0]
     - Out
     - sg13g2_IOPadOut16mA
     - East
     - CLK_BRD
     - Output bus byte, scan outputs in shift mode
   * - out_valid
     - Out
     - sg13g2_IOPadOut16mA
     - East
     - CLK_BRD
     - Output byte valid
   * - out_ready
     - In
     - sg13g2_IOPadIn
     - East
     - CLK_BRD
     - Board controller ready for a byte
   * - out_irq
     - Out
     - sg13g2_IOPadOut16mA
     - East
     - CLK_BRD
     - Output packet waiting
   * - out_overrun
     - Out
     - sg13g2_IOPadOut16mA
     - East
     - CLK_BRD
     - Sample or output packet lost since the last clear

The pad order on each side is given in the plan, section 5.

2 Board Timing
==============

The board's clock buffer drives clk and clk_brd from one oscillator with their
rising edges aligned. Every board pin is system-synchronous on CLK_BRD, and
its budget is taken at the pin against the clk_brd pin edge. The budgets are
listed below and hold in the functional and the scan shift mode.

.. list-table:: Board budgets
   :header-rows: 1

   * - Pins
     - Budget
   * - in_data[7:0], in_valid, in_sop
     - Valid from 10.5 ns after the edge to 2.0 ns after the next edge
   * - out_ready
     - Valid from 12.5 ns after the edge to 2.0 ns after the next edge
   * - out_data[7:0], out_valid, out_irq, out_overrun
     - Valid within 12.0 ns after the edge into 10 pF (output delay 10.7 ns), held until the next edge
   * - rst_n
     - Asynchronous, at least four CLK_BRD cycles low
   * - test_mode, scan_en
     - Static in each mode

Every output pin changes only in the window after a clk_brd rising edge, and
in reset as the chip specification gives in section 8. The board therefore
samples the outputs at the next clk_brd edge. A pin that changes within k
CLK_BRD cycles of an edge has its new value at the latest just after the kth
edge that follows, and the board sees it at the next one. Measured clock-to-out and input hold figures at every board pin are kept in
the run records.

3 Input Bus
===========

A byte is taken at each clk_brd rising edge at which in_valid is high. in_sop
high with in_valid marks the first byte of a packet. The bus has no ready
signal, so the chip takes every byte at the bus rate of one byte a CLK_BRD
cycle, 109 bytes of a sample packet in 218 CLK cycles. The packet formats,
the rules for malformed and stray bytes and the register map are those of the
chip specification, sections 5 and 7.

4 Output Bus
============

A byte is taken at each clk_brd rising edge at which out_valid and out_ready
are both high. While out_valid is high, out_data and out_valid hold until the
byte is taken. out_ready goes from its pad to the output stage without a
register, so a byte is taken at the edge at which the controller shows
out_ready, and the next byte can follow at the next edge. Every byte is
presented exactly once and in order, and with out_ready held high the ten
bytes of a packet are taken within 14 CLK_BRD cycles of its first byte. The bus has no framing signal, so the
controller counts 10 bytes a packet from reset.

out_irq is high at every edge at which out_valid is high, falls at most two
CLK_BRD cycles after the last byte of the last waiting packet is taken, and is
low while no packet waits. out_overrun is high from at most four CLK_BRD
cycles after a packet is lost or dropped until at most four CLK_BRD cycles
after a control packet clears it.

5 Requests That Meet
====================

The outcome of each case in which two requests meet on one address or
resource is listed below.

.. list-table:: Outcomes where requests meet
   :header-rows: 1

   * - Case
     - Outcome
   * - A delay record of node n is written while a sweep runs
     - That sweep stacks node n with the whole old record or the whole new one, decided by whether the write or the read of node n comes first. Every node before and after it uses its record as it stood at its read. The next sweep uses the new record.
   * - A delay record completes before a sample packet completes
     - The sweep of that step uses the new record.
   * - A sample packet completes while a sweep runs
     - Its CF is computed at once and its ring write waits for the end of the running sweep, so the running sweep reads the rings without it. Its sweep follows at once.
   * - A sample packet completes while another step is held, from that step's completion until its ring write has finished
     - The packet is lost. It changes no average or ring, gets no step number, adds 1 to LOST and sets the overrun flag.
   * - A register write and a sample packet
     - Bus order decides. A write whose packet completed before the sample packet is used by that step, and a later one is not, even if it arrives before that step's sweep starts.
   * - A register write while a sweep runs
     - The running sweep keeps the values of its own step. The write reaches the next step whose sample packet completes after it.
   * - An event or status packet finds four packets in the queue
     - The packet is dropped and the overrun flag is set. For an event, the event still counts as declared for the hold-off.
   * - An event and a status packet are made in the same cycle
     - The event enters the queue first. With one place left the status packet is dropped and sets the overrun flag.
   * - out_ready held low
     - out_data and out_valid hold. The queue fills with four packets, and every later event and status packet is dropped.
   * - A control packet clears the overrun flag in the cycle in which a new cause sets it
     - The flag stays set.
   * - Bytes arrive during the memory clear after reset
     - Each is dropped and adds 1 to DROPPED. A packet whose first byte was dropped has its later bytes dropped as stray bytes.
   * - in_sop arrives before the last byte of an open packet
     - The open packet is malformed and has no effect, and the byte with in_sop starts a new packet.
   * - Reset asserted while an output packet is on the bus
     - out_valid falls at the first or second clk_brd edge (chip specification, section 8) and the rest of the packet is lost. out_valid stays low through reset and the memory clear, and the first packet after the clear is whole.
   * - Reset asserted while a packet is on the input bus
     - The packet is lost. After the clear, its remaining bytes are stray.
