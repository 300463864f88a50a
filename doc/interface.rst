SpFi chip interface
===================

This is what the processor, the far end of the link and the tester see at the
ports and registers of ``spfi_chip``. Link word formats, CRCs and the link
protocol are in the specification's link protocol section.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - clock
     - function
   * - ``clk_core``
     - in
     - 
     - core clock, 120 MHz; 25 MHz from the tester in the test modes
   * - ``rst_n``
     - in
     - async
     - chip reset, low active, at least 100 ns
   * - ``test_mode``
     - in
     - static
     - 1 selects the scan modes
   * - ``scan_en``
     - in
     - clk_core
     - 1 shifts the scan chains while ``test_mode`` is 1. Must be 0 while
       ``test_mode`` is 0, because with ``scan_en`` high every clock gate
       opens and registers change with no write
   * - ``hin_clk``
     - in
     - 
     - host input clock, up to 100 MHz, forwarded by the processor. It may
       stop at any time, also in the middle of a packet, and a host-in reset
       then completes once it runs again
   * - ``hin_data[15:0]``
     - in
     - hin_clk
     - host input halfword; scan inputs 7:0 while ``test_mode`` is 1
   * - ``hin_valid``
     - in
     - hin_clk
     - a halfword is transferred on each rising edge of ``hin_clk`` while high
   * - ``hin_ready``
     - out
     - async level
     - low while fewer than 72 of the 128 FIFO entries are free
   * - ``hout_refclk``
     - in
     - 
     - host output reference clock, up to 100 MHz. It may stop at any time,
       also in the middle of a packet, and a host-out reset then completes
       once it runs again
   * - ``hout_clk``
     - out
     - 
     - forwarded clock, ``hout_refclk`` inverted
   * - ``hout_data[15:0]``
     - out
     - hout_clk
     - host output halfword; scan outputs 7:0 while ``test_mode`` is 1
   * - ``hout_valid``
     - out
     - hout_clk
     - a halfword is transferred on each rising edge of ``hout_clk`` while high
   * - ``hout_ready``
     - in
     - async level
     - low asks the chip to stop; it stops within eight halfwords
   * - ``spi_sclk``
     - in
     - 
     - SPI clock, mode 0, up to 10 MHz
   * - ``spi_cs_n``
     - in
     - spi_sclk
     - SPI chip select, low active; high for at least 50 ns between transfers,
       and low for at least 50 ns after the last rising edge of ``spi_sclk``
   * - ``spi_mosi``
     - in
     - spi_sclk
     - SPI data in, sampled on the rising edge
   * - ``spi_miso``
     - out
     - spi_sclk
     - SPI data out, changes on the falling edge
   * - ``irq``
     - out
     - async level
     - high while any enabled bit of the interrupt status register is set
   * - ``phy_txp[3:0]``, ``phy_txn[3:0]``
     - out
     - 
     - PHY serial outputs, analog pads
   * - ``phy_rxp[3:0]``, ``phy_rxn[3:0]``
     - in
     - 
     - PHY serial inputs, analog pads
   * - ``phy_refclk_p``, ``phy_refclk_n``
     - in
     - 
     - PHY reference clock, 62.5 MHz, analog pads

Host input
~~~~~~~~~~

``hin_data`` and ``hin_valid`` are captured on the rising edge of ``hin_clk`` and
must meet 3.0 ns setup and 1.5 ns hold at the pins. ``hin_ready`` is an
asynchronous level. After it falls the processor may send at most 64 more
halfwords (32 words), so the FIFO lowers it while fewer than 72 entries are free.
That leaves 64 entries for the skid and 8 for the pad, ready and push registers
on the way (at most 124 entries in use). A halfword that arrives with
the FIFO full is lost and counted. The processor starts each packet with a
header and sends exactly the payload that the header gives.

The processor sends its skid with no pause of 32 ``hin_clk`` cycles or more,
and after it nothing more until ``hin_ready`` rises, because a halfword that
follows a longer pause can be taken as a header.

A packet whose VC's TX region lacks room waits at the head of the hin FIFO,
and every later packet waits behind it, so ``hin_ready`` falls once the FIFO
fills. A VC whose far end gives no credit therefore holds every VC at the host
input once the host sends it more than its region holds, and the host must
not do so.

Host output
~~~~~~~~~~~

``hout_data`` and ``hout_valid`` are launched on the rising edge of ``hout_refclk``
and give 3.0 ns setup and 1.0 ns hold about the rising edge of ``hout_clk`` at the
pins. After ``hout_ready`` falls the chip sends at most eight more halfwords.

Registers
---------

Registers are 32 bits wide at byte addresses that are multiples of four. Reads of
unused addresses return zero and writes to them are ignored. Bits not listed
read as zero. RW bits reset to the value given, RO bits follow the hardware, W1C
bits are cleared by writing 1, and W1S bits are set by writing 1 and cleared by
the hardware.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
   * - 0x00
     - ``ID``
     - RO 31:0 = 0x53504631
   * - 0x04
     - ``CONTROL``
     - W1S bit 0 link reset, bit 1 host-in reset, bit 2 host-out reset; each
       reads 1 until its reset has completed
   * - 0x08
     - ``STATUS``
     - RO bit 0 PHY ready, bit 1 lanes aligned, bit 2 link up (restart handshake
       complete), bits 11:8 VC_COUNT minus 1
   * - 0x0C
     - ``IRQ_STATUS``
     - W1C bit 0 CRC error, bit 1 sequence error, bit 2 credit error, bit 3
       frame resent, bit 4 frames lost at a link restart, bit 5 alignment lost,
       bit 6 host-in overflow, bit 7 bad host header, bit 8 link restart by the
       far end
   * - 0x10
     - ``IRQ_ENABLE``
     - RW bits 8:0, reset 0
   * - 0x14
     - ``RETRY_TIMEOUT``
     - RW bits 15:0, core cycles without progress before a resend, reset 2048
   * - 0x18
     - ``SLOT_CONTROL``
     - RW bits 15:0 slot length in core cycles minus one, reset 255; bit 16
       enables the time-slot table, reset 0
   * - 0x1C
     - ``CRC_ERRORS``
     - RO bits 15:0, frames and control words that failed a CRC, saturating
   * - 0x20
     - ``RESENDS``
     - RO bits 15:0, frames resent, saturating
   * - 0x24
     - ``CREDIT_ERRORS``
     - RO bits 15:0, frames dropped for lack of space, saturating
   * - 0x28
     - ``LOST_FRAMES``
     - RO bits 15:0, frames in flight dropped at link restarts, saturating
   * - 0x2C
     - ``HOST_DROPS``
     - RO bits 15:0, halfwords lost to a full hin FIFO plus packets dropped for
       a bad header, saturating
   * - 0x30
     - ``RESTARTS``
     - RO bits 7:0 own restart count, which counts the restarts this end starts
       (1 after the restart at the release of ``rst_n``); bits 15:8 the count in
       the last request received from the far end
   * - 0x40 + 4v
     - ``VC_CONFIG[v]``
     - RW, v = 0 to VC_COUNT - 1, bits 3:0 priority (15 is highest), reset 0;
       bits 15:8 reserved bandwidth in words per 256 link words, reset 0. The
       addresses above, up to 0x7C, are unused
   * - 0x80 + 4i
     - ``SLOT_TABLE[i]``
     - RW, i = 0 to 15, four entries for slots 4i to 4i+3, one octet each
       (slot 4i in bits 7:0): bit 7 valid, bits 3:0 VC; reset 0

Writing any value to a counter (0x1C to 0x2C) clears it. Writes to
``RESTARTS`` are ignored. A counter that counts in the same
cycle as a clearing write keeps that cycle's count (1 for most counters, up to 7
for ``LOST_FRAMES``). An ``IRQ_STATUS`` bit that is set
by the hardware in the same cycle as a W1C write of that bit stays set. A write
of 1 to a ``CONTROL`` bit that already reads 1 has no further effect.

Scheduling
~~~~~~~~~~

A VC is eligible when it has a complete packet in its TX region and enough
credit for it. When a frame may start, the scheduler chooses, in order:

#. the VC of the current time slot, if the table is enabled, the slot's entry is
   valid and that VC is eligible;
#. among eligible VCs still within their reserved bandwidth, the highest
   priority;
#. among all eligible VCs, the highest priority.

Ties go round-robin within a priority level, starting after the VC of that level
that won last. After the link layer takes a grant, the scheduler offers no new
grant for three core cycles, while the chosen VC's credit and account are
updated. The current slot
advances every ``SLOT_CONTROL`` slot length plus one core cycles, through 64
slots. A VC's reserved bandwidth account grows by its reserved value every two
core cycles (about one link word time) and falls by 256 for each word of a frame
that it sends (payload, SOF and EOF), and the VC is within its reservation while the account is
positive. The account is held between -65536 and +65536, about four long frames.
It starts at 0 after ``rst_n`` and is kept at link restarts and when the
reserved value changes. A VC whose reserved value is set back to 0 therefore
keeps a positive account, and stays within its reservation, ahead of higher
priorities, until it has sent up to 256 words.

Link word order
---------------

The chip sends one link word per PHY cycle. ``lane_tx`` inserts idle and
alignment words of its own, and every other word comes from ``dll_tx``, which
chooses the next word whenever ``lane_tx`` can take one. It takes the first
word in this order that is waiting and meets its condition:

.. list-table::
   :header-rows: 1

   * - order
     - word
     - condition
   * - 1
     - link restart
     - the link is not in run
   * - 2
     - owed FCT
     - the word before was chosen while this FCT was waiting
   * - 3
     - ACK
     -
   * - 4
     - NACK
     -
   * - 5
     - FCT
     - the word before was not an FCT, or no frame word is waiting
   * - 6
     - frame word (SOF, payload or EOF, in frame order)
     -

Where words meet, the outcome is:

.. list-table::
   :header-rows: 1

   * - words waiting
     - sent first
     - the others
   * - ACK or NACK, and an FCT that is not owed
     - the ACK or NACK
     - the FCT is owed and is sent next, ahead of any ACK, NACK or frame word
   * - ACK or NACK, and an owed FCT
     - the FCT
     - the ACK or NACK waits one word
   * - ACK and NACK
     - the ACK
     - the NACK is sent next, unless an ACK of its own or a later number
       withdrew it (specification, link protocol)
   * - ACK or NACK, and a frame word
     - the ACK or NACK
     - the frame word waits, even inside a frame
   * - FCT and a frame word, the word before not an FCT
     - the FCT
     - the frame word waits one word
   * - FCT and a frame word, the word before an FCT
     - the frame word
     - the FCT is owed and is sent next
   * - any word, with the link not in run
     - link restart words
     - no ACK, NACK, FCT or frame word is sent, and waiting ACKs and NACKs
       are dropped

A waiting FCT is therefore sent at the second ``dll_tx`` word at most, and
while frame words wait no two FCTs follow one another. Releases 1.0 and 1.1
have no owed FCT, so an ACK or NACK goes ahead of a waiting FCT every time, and
the FCT waits for as long as ACKs and NACKs keep coming.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - SPI write of 1 to an ``IRQ_STATUS`` bit in the cycle the hardware sets it
     - the bit stays set
   * - SPI write to a counter in the cycle it counts
     - the counter keeps that cycle's count
   * - SPI write to a ``CONTROL`` bit whose reset is in progress
     - no effect; the bit reads 1 until the reset completes
   * - SPI access whose request reaches clk_core while ``rst_n`` holds the core
       in reset (after bit 16 of a read or bit 48 of a write)
     - lost: a write changes nothing and a read returns zero; a request that
       arrives after the core leaves reset is carried out
   * - link reset bit set while a restart from the far end is in progress
     - this end enters the request state, clearing its link state again, and
       both ends return to run even if the far end's next request arrives
       before this end's first request has left
   * - link reset bits set at both ends at about the same time
     - both ends return to run, whichever request arrives first
   * - ACK, NACK, FCT and frame words waiting to be sent
     - the order under link word order above
   * - ACK and NACK words received back to back
     - handled in arrival order
   * - two or more VCs eligible when a frame may start
     - the scheduling rules below, ties round-robin
   * - host-in reset while ``tx_buffer`` writes a packet of a VC
     - that packet is dropped; the VC's complete packets are kept and sent
   * - host-out reset while a packet of a VC is on ``hout``
     - the rest of that packet is dropped on ``hout``, and the packet is sent
       again in full after the reset if its words were still being read from
       its RX region; a packet already read whole into the hout FIFO is lost;
       the VC's other packets are kept
   * - link restart while a frame is being written into a VC's RX region
     - the partial frame is dropped; committed packets are kept
   * - a frame for a VC number not below ``VC_COUNT``
     - dropped and counted as a credit error (such a VC never receives credit)
