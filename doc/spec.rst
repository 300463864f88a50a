SpFi chip specification
=======================

The SpFi chip connects a processor's two 16-bit host ports to a four-lane
SpaceFibre link. The link's SerDes is a black-box PHY (``serdes_phy``, instance
``u_phy``) placed in the north-east corner of the die. The rest is ours: the pad
ring, the host interfaces, ``VC_COUNT`` virtual channels (VCs, nine in the
product) buffered in SRAM in each direction, the QoS scheduler, the data link
layer with its retry buffer, the lane layer and an SPI register bank. The chip is
implemented flat as one level, ``spfi_chip``, in IHP SG13G2 with the kit's
standard cells, I/O cells and two-port 512x32 SRAMs.

This document is the plan. The ports and registers, as the processor and the far
end see them, are specified in the interface specification (doc/interface.rst is
its source). Where the two overlap, the interface specification is the one that
verification reads.

Data path
---------

Transmit direction, from the host input to the link:

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - operation
   * - ``hin_port``
     - hin_clk, clk_core
     - Pad registers capture ``hin_data`` and ``hin_valid``. A 128-entry halfword
       FIFO crosses into clk_core. ``hin_ready`` is low while fewer than 72
       entries are free.
   * - ``tx_buffer``
     - clk_core
     - The header halfword selects the VC. Halfwords are packed into 32-bit
       words and written, after one header word, into the VC's region of the
       four TX SRAMs. A packet is offered to the scheduler only when complete.
       The header of the packet behind it is read ahead, so a VC with packets
       waiting stays offered across a grant.
   * - ``qos_scheduler``
     - clk_core
     - Picks the next VC with a complete packet and enough far-end credit, by
       time slot, reserved bandwidth and priority. It keeps the transmit credit
       counts.
   * - ``dll_tx``
     - clk_core
     - Frames the packet, copies the payload into the retry SRAM, inserts ACK,
       NACK, FCT and link restart words, resends on NACK or timeout, and runs
       the link restart handshake.
   * - ``lane_tx``
     - clk_core, phy_clk
     - Crosses each link word into phy_clk, inserts idle and alignment words,
       stripes the word as one byte per lane, 8b/10b encodes each lane and drives
       the PHY's ``tx_data`` from registers.

The receive direction runs the same steps backwards. ``lane_rx`` captures
``rx_data``, decodes 8b/10b with a disparity check, crosses into clk_core through
an asynchronous FIFO, deskews up to eight symbols and destripes. ``dll_rx``
checks CRCs and sequence numbers, requests ACK and NACK words, and hands received
ACK, NACK, FCT and link restart words to ``dll_tx`` and ``qos_scheduler``.
``rx_buffer`` keeps one header word and the payload of each packet in four RX
SRAMs, commits a packet only when its end word passes, and counts the words
freed as the host drains each VC. ``hout_port`` picks VCs with a complete packet
round-robin, unpacks 32-bit words into halfwords, crosses into hout_refclk
through an asynchronous FIFO, and drives the pad registers and the forwarded
clock.

Packets
~~~~~~~

A packet is one header halfword and 1 to 64 payload words of 32 bits, each sent
low halfword first. The same format is used on ``hin`` and ``hout``.

.. list-table::
   :header-rows: 1

   * - header bits
     - field
   * - 15:12
     - VC number
   * - 11:6
     - reserved, sent as zero and ignored on receipt
   * - 5:0
     - payload length in words, minus one

A packet travels as exactly one frame. A header whose VC number is not below
``VC_COUNT`` is dropped at ``tx_buffer`` together with its payload, and counted.

Link words
~~~~~~~~~~

A link word is four symbols, one per lane, sent in the same PHY cycle. Byte ``i``
of a 32-bit data word (bits ``8i+7:8i``) is lane ``i``. Inside the chip a link
word is 36 bits: four K flags (bit ``32+i`` marks lane ``i`` as a K character)
above the 32 data bits.

Control words carry a K character on lane 0 and three data octets on lanes 1 to
3. Idle and alignment words carry the same K character on all four lanes.

.. list-table::
   :header-rows: 1

   * - word
     - lane 0
     - lane 1
     - lane 2
     - lane 3
   * - start of frame (SOF)
     - K27.7 (0xFB)
     - bits 3:0 VC, bits 7:4 zero
     - sequence number
     - CRC-8
   * - end of frame (EOF)
     - K29.7 (0xFD)
     - CRC-16 bits 7:0
     - CRC-16 bits 15:8
     - bits 5:0 payload length minus one, bits 7:6 zero
   * - ACK
     - K28.3 (0x7C)
     - sequence number
     - CRC-8
     - zero
   * - NACK
     - K28.4 (0x9C)
     - next sequence number expected
     - CRC-8
     - zero
   * - flow control token (FCT)
     - K28.6 (0xDC)
     - bits 3:0 VC, bits 7:4 count bits 3:0
     - count bits 11:4
     - CRC-8
   * - link restart
     - K28.1 (0x3C)
     - restart count
     - CRC-8
     - bit 0 answer flag, bits 7:1 zero
   * - idle
     - K28.5 (0xBC)
     - K28.5
     - K28.5
     - K28.5
   * - alignment
     - K28.0 (0x1C)
     - K28.0
     - K28.0
     - K28.0

A data word has no K flag set. Any other combination of K flags and characters is
a code error.

CRC-8 uses the polynomial x^8 + x^2 + x + 1, MSB first, with no reflection and
no final inversion. It starts from the word's K character octet (for example
0x7C for ACK), so that a symbol error that turns one K character into another
also fails the CRC, and it runs over the two other octets of lanes 1 to 3 in
lane order, with zero bits included. For SOF it covers lanes 1 and 2, for ACK
and NACK lanes 1 and 3, for FCT lanes 1 and 2, and for link restart lanes 1
and 3.

CRC-16 uses the polynomial x^16 + x^12 + x^5 + 1 (CCITT), MSB first, starting
from 0xFFFF, with no reflection and no final inversion. It runs over the SOF's
lane 1 and lane 2 octets and then every payload word, lane 0 octet first.

The Python reference model in model/ (``spfi_ref``) is the executable form of
these rules and generates the expected data that the testbench reads from
tests/cases/.

8b/10b and symbol order
~~~~~~~~~~~~~~~~~~~~~~~

Each lane uses the standard 8b/10b code with its own running disparity, which
starts negative after reset. A 10-bit symbol ``abcdeifghj`` appears on the PHY
pins with ``a`` in bit 0 and ``j`` in bit 9. Lane ``i`` uses bits ``10i+9:10i`` of
``tx_data`` and ``rx_data``. A symbol that is not in the code, or whose disparity
is wrong, is a code error on its lane.

Link protocol
-------------

Frames
~~~~~~

A frame is SOF, the payload words and EOF. ACK, NACK, FCT, idle and alignment
words may stand between the words of a frame and are handled as if they came
outside it. A link restart word or a second SOF inside a frame ends the frame
as an error.

Sequence numbers are 8 bits and count frames. At most seven frames are in
flight. Frames are retried go-back-N.

Receiver
~~~~~~~~

The receiver checks the SOF's CRC-8 and sequence number before it writes
anything.

* A SOF whose CRC-8 fails is ignored, together with the words up to the next
  SOF, and one NACK is sent.
* A sequence number equal to the one expected starts a frame. Payload words are
  written past the VC's committed pointer. At the EOF the frame is committed
  when the CRC-16 passes, the length field equals the number of payload words
  received and the frame fit in the free space. The expected sequence number
  then advances and an ACK with the frame's number is sent.
* A duplicate, whose number lies 1 to 128 below the one expected (modulo 256),
  is written nowhere and is acknowledged again with ACK (expected - 1).
* Any other number, a frame that fails its EOF checks, a code error inside a
  frame, or a frame that ends early is answered with NACK (expected). A NACK is
  sent once per error until a good frame arrives, and further errors before then
  send nothing. A NACK that is still waiting to be sent is withdrawn when an ACK
  of its own or a later number is requested, because the frame that it asks for
  has then arrived.
* A frame that would run past the VC's free space is dropped and counted as a
  credit error. It is answered like any other failed frame.
* A duplicate is acknowledged as soon as its SOF has passed, and its other
  words are ignored.
* An overrun is judged at the EOF: words past the free space are not written,
  and the frame is then dropped.
* An EOF whose bits 7:6 of lane 3 are not zero fails, because those bits are
  outside both CRCs.
* A data word outside a frame is ignored. Several K characters (K28.1, K28.5,
  K28.6, K27.7, K29.7) are one bit away from a data character at the same
  disparity, so a damaged control word can arrive as a good data word. Inside a
  frame such a word fails the length or CRC-16 check.

ACK words are cumulative. ACK ``n`` acknowledges every frame up to ``n``, and NACK
``n`` acknowledges every frame before ``n``.

Received ACK, NACK and FCT words are acted on only while the link is up (run
state, lanes aligned). In the request and answer states they are ignored,
because they may have been sent before the far end cleared its state.

Sender
~~~~~~

The sender keeps the payload of each frame in flight in the retry SRAM, which
has eight slots of 64 words, selected by the sequence number modulo 8. The
frame's VC, length and CRC-16 are kept in registers beside it.

* On NACK ``n`` the sender frees the frames before ``n`` and resends from ``n``.
  A NACK that arrives during a resend starts the resend again from its own
  number.
* When no ACK or NACK has freed a frame for the number of core cycles in the
  retry timeout register while frames are in flight, the sender resends from
  the oldest frame in flight.
* An ACK or NACK whose number is not of a frame in flight (or one before the
  oldest) changes nothing.

Credits
~~~~~~~

Credits count words. A frame costs its payload plus one word, because both ends
keep a header word for each packet. Counts are cumulative modulo 4096, more than
twice the largest region (512 words at four VCs).

For each VC the receiver counts the words that it has made available: the free
words of the region at the last link restart, plus every word freed since. It
sends this count in an FCT when it changes and, round-robin over the VCs, again
at least every 1024 core cycles, so a lost or damaged FCT is repaired by the next
one. For each VC the sender keeps the last count received and the words it has
charged. It may start a new frame when the difference (modulo 4096) covers the
frame's cost. Resent frames are not charged again.

Lane restart
~~~~~~~~~~~~

When the PHY's ``ready`` falls or the lanes lose alignment, only the lane layer
restarts. Sequence numbers, the retry buffer and credit counts are kept. A frame
being received is dropped without a NACK. While the lanes are not aligned the
data link layer sends nothing. Once they are aligned again, ``dll_tx`` resends
from the oldest frame in flight, so no packet is lost.

Link restart
~~~~~~~~~~~~

A link restart clears the data link layer at both ends. It starts at the release
of ``rst_n`` (the chip has no sequence state from before it), when the link reset
register bit is set, and when a link restart request arrives from the far end.
No frame and no FCT is sent until it completes.

The handshake uses link restart words. A request (answer flag 0) carries the
requester's own restart count, and an answer (flag 1) carries the count of the
request that it answers.

.. list-table::
   :header-rows: 1

   * - state
     - sends
     - on a good request
     - on a good answer
     - on any other good word
   * - request
     - request with the own count
     - clear the link state, go to answer, the own request stays open
     - go to run if it carries the own count
     - stay
   * - answer
     - answer with the count of the request answered, and while the own
       request is open, the own request in every other word
     - take the new count
     - go to run if no own request is open, or if it carries the own count
     - if no own request is open, go to run and handle the word
   * - run
     - frames and control words
     - clear the link state, go to answer
     - ignore
     - normal handling

An end enters request after ``rst_n`` or when its link reset bit is set. It adds
one to its own restart count, which is 1 after ``rst_n``, and clears its link
state on entry. The link reset bit reads 1 while the own request is open, and
writes to it have no effect then, so the count cannot come round to the count of
an answer that is still on the link.

An end can enter answer with its own request open before any word of that
request has left, when the far end's request arrives first. The far end may then
go to run on the answer alone and never see the request. So an end in answer
with its own request open sends its own request and an answer in turn, starting
with the answer, and both ends return to run in whichever order their requests
meet. For example, the far end's request reaches us and we answer with count 1;
our link reset bit is then set and we enter request with count 2, but the far
end's next request arrives before our first request word leaves. We go back to
answer and send an answer with count 1, then a request with count 2, and so on.
The far end goes to run on the answer, clears again on our request and answers
it with count 2, which takes us to run.

An end with an open request of its own waits for an answer with its own count,
because answers to an earlier request can still be on their way. For the same
reason it ignores other words, which the far end may have sent before it saw the
request. An end that answers without a request of its own (it was in run) leaves
the answer state on the first good word that is not a link restart word. The
far end sends such a word only after its request has been answered, and words
are never reordered. The far end accepts a request whatever count it last saw.

The states advance only while the lanes are aligned. At ``rst_n`` the PHY and the
lanes restart as well, so no word sent before the reset reaches the data link
layer, which is what allows the count to start again at 1.

Clearing the link state means:

* The transmit sequence number and the expected sequence number return to 0.
* Frames in flight are dropped and counted as lost frames. Complete packets in
  the TX and RX buffers are kept. A partly received frame is dropped.
* The sender's credits for every VC are zero. Each VC's receive count starts at
  the free words of its RX region, and every VC's FCT is sent as soon as the
  handshake completes.

dll_tx pipeline
~~~~~~~~~~~~~~~

``dll_tx`` moves frame words through three stages into a four-word frame queue,
and an output register (``tx_word``) takes one word a cycle from the queue or from
the control word sources. A frame starts back to back with the one before it,
so a steady stream gives one word per core cycle while ``lane_tx`` is ready.

.. list-table::
   :header-rows: 1

   * - stage
     - what happens
   * - F0, issue
     - At a frame boundary the engine starts a resend when the send pointer is
       behind the next sequence number, or else takes the grant (``grant_take``)
       when the link is up and fewer than seven frames are in flight. It then
       issues one word a cycle: the SOF, the payload words and the EOF. A new
       frame's payload words are taken from ``tx_buffer``. A resend issues a read
       of the retry SRAM instead.
   * - F1
     - A new frame's payload word is written into its slot of the retry SRAM and
       folded into the CRC-16 register. An EOF takes its CRC-16 and length here,
       from the CRC-16 register for a new frame and from the slot tables for a
       resend.
   * - F2
     - The retry SRAM's read data is captured in the register at its pins. The
       word then enters the frame queue.

The engine reads and writes these tables:

.. list-table::
   :header-rows: 1

   * - table
     - written
     - read
   * - sequence registers (next, oldest, send pointer)
     - F0 at each SOF, and by ACK, NACK, timeout and realignment
     - F0 at a frame boundary
   * - slot VC and length, 8 x 10 bits
     - F0 at ``grant_take``
     - F0 at a resend's SOF, F1 at a resend's EOF
   * - slot CRC-16, 8 x 16 bits
     - F1 at a new frame's EOF
     - F1 at a resend's EOF
   * - retry SRAM, 8 slots of 64 words
     - F1, new payload words
     - F0 issues the read, F2 captures the data

Slot ``k`` holds the frame whose sequence number is ``k`` modulo 8. A slot is
written only by the frame that owns it, so with at most seven frames in flight
a new frame never overwrites an unacknowledged one.

There are two stalls. F0 issues a word only while the frame queue's count plus
the words in F1 and F2 is below four, so no stage after F0 ever waits. A new
frame's payload word also waits for ``read_valid``. The output register loads
when it is empty or ``lane_tx`` takes its word.

There are two bypasses. The EOF takes its CRC-16 at F1 rather than F0, so a new
frame's EOF follows its last payload word without a gap. An ACK or NACK request
(``send_ack``, ``send_nack``) is loaded into the output register in the cycle it
arrives when the register is free and no FCT is owed, and is otherwise held
until it is taken.

No other forwarding is needed, because F0 never reads a table entry in the
cycle that writes it. A resend of the frame just finished starts at the earliest
when that frame's EOF is in F1, after its VC and length were written at its
grant. Its EOF reaches F1 at least three cycles after the CRC-16 was written.
Its first SRAM read is issued two cycles after the last payload write.

An ACK, NACK, timeout or realignment moves the send pointer at once, and the
engine acts on it at the next frame boundary. A frame already started is
finished, even when an ACK frees it meanwhile. Because a slot is reused only by
a new frame, and a new frame starts only after the resend has issued its last
read, the data sent is still the frame's own.

At each load the output register takes the first word in this order that is
waiting and meets its condition:

.. list-table::
   :header-rows: 1

   * - order
     - word
     - condition
   * - 1
     - link restart
     - the link is not in run
   * - 2
     - FCT
     - ``fct_owed`` is set
   * - 3
     - ACK
     -
   * - 4
     - NACK
     -
   * - 5
     - FCT
     - the last word loaded was not an FCT, or the frame queue is empty
   * - 6
     - head of the frame queue
     -

Row 5 is the every-other-word rule, which keeps FCTs to at most every other
word while frames stream. ``fct_owed`` is set by any load that passes over an
offered FCT (``fct_passed``, an ACK, NACK or frame word taken while
``fct_ready`` is high). It is cleared when the FCT is taken, at reset and at a
link clear (``clear_now``). A waiting FCT is therefore taken at the second load
at most, because the first load either takes it or sets the flag. An FCT load
clears the flag, so the flag is set only while the last word loaded was not an
FCT, and row 2 keeps the every-other-word rule as well. A link restart word
never passes over an FCT, because ``dll_fct`` offers nothing outside run.

For example, FCT A is taken and FCT B is offered before the next load. A frame
word goes first under row 5 and sets the flag. An ACK request then arrives, but
B is taken at the next load and the ACK follows it.

The FCT scheduler visits one VC a cycle and sends the VC's count when it differs
from the last one sent or when the VC is due, which happens to every VC in turn
within 512 core cycles and to all of them when the handshake completes. While
any VC is due, only due VCs are sent, so VCs whose counts change every few
cycles cannot hold back a due FCT. A VC falls due once in each rotation of 504
core cycles at nine VCs (56 cycles a turn).

At a link clear the stages, the frame queue and the output register are emptied.
A packet that ``tx_buffer`` is streaming is read to its end and dropped, so
that ``tx_buffer`` finishes its read.

An ACK leaves ``dll_rx`` three core cycles after the EOF's ``rx_word``. The
third cycle lets ``frame_overrun`` include the frame's last payload word before
the frame is committed. With no FCT owed, ``dll_tx`` adds one cycle, so the ACK
reaches ``lane_tx`` four core cycles after its EOF leaves ``lane_rx``.

FCT bounds
^^^^^^^^^^

The FCT timing is proved on ``dll_fct`` with SymbiYosys for an output register
that takes a waiting FCT within W core cycles while the lanes run. A due FCT
then leaves within 2W + 9 cycles. The proofs' invariants allow at most two VCs
due at once, which holds while 2W + 9 stays below the 112 cycles after which a
third VC falls due. While the lanes restart or are cleared no word leaves, and
the bounds below restart with them.

The proofs leave the counts free, so that any VC may appear changed in any
cycle and the bounds hold for every drain. The register banks' clock gates
are modelled as enables. The handshake's own round, in which every VC is due
at once, is not covered. Once it is over, the proofs give:

.. list-table::
   :header-rows: 1

   * - bound
     - release 1.2 (W = 12)
     - releases 1.0 and 1.1 (W = 32)
   * - a waiting FCT is taken
     - within 12 core cycles, proved
     - within 32 core cycles, assumed and not proved
   * - a due VC's FCT is taken after it falls due
     - at most 33 (2W + 9)
     - at most 73
   * - FCTs of one VC are taken apart
     - at most 537 (2W + 513), inside the 1024 that the link requires
     - at most 577
   * - a changed count is carried by an FCT taken after the change
     - at most 549 (3W + 513)
     - at most 609

``make -C eco/fct formal`` proves the take and the three bounds at W = 12 on
the patched copy of release 1.2. ``make formal`` proves the bounds at W = 32.

A changed count usually leaves within about 8 x ``VC_COUNT`` cycles, once the
scan reaches its VC, but that is not a bound. When the takes fall into step
with the scan, a changed VC is passed over until it falls due. The proof of
a 72-cycle bound fails with takes within 6 cycles and a count change every 8
cycles, the drain's fastest, at 73 cycles (``make formal``, task
``change72``). Takes within 6 cycles are also takes within 12, so the 72-cycle
bound fails in release 1.2 too.

FCT take
^^^^^^^^

While ``tx_word`` holds a word, the output register loads only in cycles in
which ``lane_tx`` is ready, so the take bound is the time that ``lane_tx``
needs for two ready cycles. The lanes enter the proofs as rates against the
PHY cycles that fall in each core cycle (25 PHY cycles to 48 core cycles, each
16 ns give or take 1/3 ns). Over every run of up to 20 core cycles while the
lanes are up, the rates bound the ready cycles of ``lane_tx`` behind the PHY
cycles and the words of ``lane_rx`` ahead of them. Each rate is proved on its
lane module with both clocks running.

Twelve core cycles (100 ns) hold at least six PHY cycles even at 16 1/3 ns,
and the ready cycles of ``lane_tx`` fall at most four behind them, so every run
of 12 cycles has two ready cycles and W = 12. Eleven cycles may hold only five
PHY cycles and one ready cycle. The take is proved on ``dll_tx`` with the ready
rate of ``lane_tx`` as an assumption, beside the ``lane_rx`` word rate and the
assumptions listed below, which the model of release 1.1's attempts already
had. The flag makes the bound follow from the ready rate alone, but the model
still drives ``dll_rx`` under them.

``lane_tx`` is ready while its FIFO has room as the core half sees it. In
steady traffic the FIFO stays full. Each word that the PHY half reads frees an
entry that the core half sees two core cycles later, so up to two PHY cycles
are owed at any time, and an alignment word, which reads nothing, owes one
more. After a loss of alignment the PHY half goes on reading for two more PHY
cycles. At most one of them can give way to an alignment word, so the FIFO
holds at most seven words when the lanes realign. ``lane_tx`` is then ready in
the first cycle, and not again until its first read reaches the core half, at
most seven cycles after the lanes came up. A run that starts in the second
cycle can therefore owe four PHY cycles, two before the first read and two in
flight.

.. list-table::
   :header-rows: 1

   * - property
     - value
     - result
   * - ready cycles of ``lane_tx`` behind the PHY cycles
     - at most 4 in a run that starts in the first two cycles after the lanes
       come up, and 3 in any later run
     - proved by k-induction (60 steps of either clock). Each figure one
       lower fails from a realignment with seven words in the FIFO.
   * - words from ``lane_rx`` ahead of the PHY cycles
     - at most 2
     - proved on the lane FIFO, with the two output registers of
       ``lane_deskew`` modelled rather than read from the RTL

These assumptions are not proved:

* The far end sends frames of at least three words, so two good SOFs have at
  least two other words between them.
* Gaining or losing the alignment takes two alignment windows. The proofs
  therefore keep the lanes unaligned for at least 16 core cycles after a loss
  (32 in the ``lane_rx`` proof), and the ``lane_tx`` proof keeps them aligned
  for at least 16. This depends on ``lane_deskew`` and on how often the far end
  sends alignment words.
* ``lane_tx`` sends an alignment word no sooner than 16 PHY cycles after the
  lanes align or after the one before. The RTL waits 256 words, and its
  counter is cut from the proof.
* The failing ``lane_tx`` tasks start from the realignment with seven words
  described above. That this state is reached is argued, not traced from
  reset.

Releases 1.0 and 1.1
^^^^^^^^^^^^^^^^^^^^

Releases 1.0 and 1.1 have no ``fct_owed`` flag and no row 2, so a waiting ACK
or NACK goes ahead of a waiting FCT at every load. ACKs that arrive in each
ready cycle of ``lane_tx`` would then hold an FCT back for ever, so their take
rests on the rate of received frames as well (the ``lane_rx`` rate above, with
far-end frames of at least three words). That take is not proved. Under the
rates (``make -C formal take``) waits of 16 cycles without NACKs and 23 with
NACKs are reached, and with the real ``lane_tx`` (``make -C formal
take_lane``) 19. A take within 32 under the rates and one within 24 with the
real ``lane_tx`` were left undecided. Their FCT bounds therefore hold only
while the take stays within 32 cycles. ``make -C eco/fct formal`` also refutes
a take within 12 on their ``dll_tx``.

Model results
~~~~~~~~~~~~~

Two Murphi models check this protocol before the RTL, and ``make model`` runs
them with rumur. Each is cut down to the smallest size at which requests still
meet, and says at its top what it leaves out.

.. list-table::
   :header-rows: 1

   * - model
     - size
     - states
     - run time
   * - ``link_message``
     - one VC, two frames in flight, sequence numbers modulo 5, a 3-word region,
       credits modulo 7, one word on the link each way
     - 10,059,336
     - 224 s
   * - ``dll_tx_pipeline``
     - three slots, two frames in flight, sequence numbers modulo 6, payloads of
       one or two words, the four-word frame queue
     - 203,160
     - 61 s

Both runs use two threads and include the liveness check. The message model's
link may lose any word or damage a frame word, and either end may take a link
reset, a power-on reset or a lane restart at any time. It checks that a frame is
freed only after the receiver has committed it, that packets are delivered once
and in order except frames counted as lost at a link restart, that no frame
overruns its region, that the sender's credit never exceeds the region, that no
end receives a word its state does not expect, and that from every state the
link can return to run with nothing in flight and full credit, with no further
reset or lane restart. A ghost flag that stops all resets for good can be set in
any state, and the check asks for run with that flag set, because a power-on
reset of both ends would otherwise always lead back to run. Most of the run time
is rumur's liveness pass, which runs on one thread. The pipeline
model checks that a slot is written only by the frame that owns it and never
read after it is freed, that every frame word given to ``lane_tx`` carries its
frame's number, data, length and CRC, that the frame queue never overflows, and
that the pipeline can always drain.

The message model found seven faults in earlier drafts of this section. Cases one
to three are directed cases of the bench run ``onesided_reset`` and case five of
``lane_restart``, and case four is checked in ``spi`` (a link reset write while
the own request is open). Case six, the NACK withdrawn by a later ACK, is a
directed case of ``link_errors`` at both ends of the link. With the chip as the
receiver, the withdrawal cannot be forced from the pins, because the chip's NACK
leaves within about two PHY cycles, before the frame that would withdraw it can
end. Case seven is a directed case of ``onesided_reset``, with either end's link
reset landing while the other end's requests arrive.

.. list-table::
   :header-rows: 1

   * - case found
     - change
   * - An end resets its link while the far end's answer to an earlier request
       is still on the link. It takes that answer for its own, returns to run
       without the far end clearing, and then receives an ACK for a frame it has
       dropped.
     - The answer carries the count of the request it answers, and a requester
       accepts only its own count.
   * - An end resets its link while a request from the far end, already
       answered, is still on the link. It goes to answer and leaves on an FCT
       that the far end sent before it saw the new request, so the far end never
       clears.
     - An end whose own request is open leaves answer only on an answer with its
       own count.
   * - An end is reset by ``rst_n`` during a restart, its new request has count 1
       again, and an answer to its previous request, also count 1, completes it.
     - The restart after ``rst_n`` starts with the lanes, so no word from before
       the reset is received.
   * - With the count modulo 4, one end resets its link four times while the far
       end's answer waits on the link, and the stale answer matches.
     - Writes to the link reset bit have no effect while the own request is
       open.
   * - After the sender's lane restart the receiver still holds SOF ``n``. The
       sender resends from its oldest frame, that SOF is lost, and the resent
       payload and EOF complete frame ``n``.
     - None. The CRC-16 covers the SOF's VC and sequence number, which the
       model's first EOF left out.
   * - NACK ``e`` waits while frames ``e`` and ``e+1`` arrive. ACK ``e+1`` goes first,
       and the NACK that follows names a frame already freed.
     - A waiting NACK is withdrawn by an ACK of its own or a later number.
   * - An end answers a far request and its own link reset is then set. The far
       end's next request arrives before the new request has left, so the end
       goes back to answer with its request open and sends only answers. The
       far end goes to run on one, and the end waits for ever. The check of
       return to run had missed it, since it accepted a power-on reset of both
       ends as the way back.
     - An end in answer with its own request open sends that request in every
       other word, and the check of return to run allows no reset.

We also had to decide several points the plan left open: received ACK, NACK and
FCT words are ignored outside run, a duplicate is acknowledged at its SOF, a
second SOF inside a frame ends it and is then checked as a new SOF, and a NACK
or timeout during a frame takes effect at the next frame boundary. The pipeline
model found no fault in the design above. It does fail when F0 leaves F2 out of
its count (the frame queue overflows after 860 states), and when a slot's
length is written at the EOF instead of at the grant (the EOF reads the entry
before it is written), which is why the tables are written where they are.

Lane layer
----------

Alignment words are sent at start-up and at least every 512 words, and never less
than 17 words apart, so that a marker can be paired only with its own word at any
skew of up to eight symbols. While its own receiver is not aligned, ``lane_tx``
sends one alignment word and then 16 idle words, repeatedly. In traffic it
inserts an alignment word after every 256 words, and idle words when it has
nothing else to send.

``lane_rx`` looks for K28.0 on each lane. The lanes are aligned after two
alignment words in a row whose markers give the same delay on each lane, with
delays at most eight symbols apart. Each lane is then delayed so that the
markers line up. Alignment is lost when two alignment words in a row do not line
up, or when 1024 words pass without one.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - clock (SDC name)
     - source
     - period
     - setup uncertainty
   * - clk_core
     - pad ``clk_core``
     - 8.333 ns (120 MHz)
     - 0.25 ns
   * - phy_clk
     - PHY pin ``u_phy/clk_out``, returned to its ``clk_in`` through the tree
     - 16.0 ns
     - 0.48 ns
   * - hin_clk
     - pad ``hin_clk``, forwarded by the processor
     - 10.0 ns
     - 0.30 ns
   * - hout_refclk
     - pad ``hout_refclk``
     - 10.0 ns
     - 0.30 ns
   * - hout_clk
     - generated on output port ``hout_clk``, hout_refclk inverted
     - 10.0 ns
     - 0.30 ns
   * - spi_sclk
     - pad ``spi_sclk``
     - 100 ns
     - 3.0 ns

All clocks are mutually asynchronous in the functional mode. Hold uncertainty
is 0.05 ns at every corner. Crossings use Gray-pointer FIFOs, two-flop
synchronizers and toggle or level handshakes only, each bounded by
``set_max_delay`` of at most 8.333 ns.

Modes
~~~~~

Each mode has its own SDC: ``func``; ``shift`` (``test_mode`` = 1, ``scan_en`` =
1); ``capture`` (``test_mode`` = 1, ``scan_en`` = 0). In both test modes a
``clock_mux`` at the root of every other domain (phy_clk, hin_clk, hout_refclk,
spi_sclk) selects ``clk_core``, which the tester drives at 25 MHz, so only
clk_core exists in those SDCs. Every domain's reset then comes straight from the
``rst_n`` pad through a mux after its synchronizer, so register reset bits,
``spi_cs_n`` and the PHY's ``ready`` reset nothing, and the PHY's ``rst_n`` pin is
held low. One flop is the exception. The asynchronous clear of ``phy_released``
in ``reset_ctrl`` is wired to ``ready`` alone, because after the PHY's 7.2 ns
output delay the 8.333 ns ready bound leaves no room for a gate. ``ready`` is low
in both test modes, so the flop is held clear there. Its value is not used then,
because every domain's reset comes from the ``rst_n`` pad through the reset muxes.
It and the first stage of the ready synchronizer are left out of the scan chains.
There are eight scan chains, in on ``hin_data[7:0]`` and out on
``hout_data[7:0]`` while ``test_mode`` is 1. A chain that passes from one
domain's tree to another gets a lockup latch. Register banks of eight or more
flops with one enable are gated with ``clock_gate`` (sg13g2_slgcp_1, test enable
from ``scan_en``).

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - reset
     - what it clears
     - minimum length
   * - ``rst_n`` pad
     - every domain but SPI, asynchronously; each domain releases through its
       own two-flop synchronizer; starts a link restart after release;
       clears ``phy_released`` synchronously, and asynchronously through the
       PHY's ``rst_n`` pin and ``ready``
     - 100 ns low
   * - link reset bit
     - starts a link restart; no domain is reset
     - self-timed, the bit reads 1 until the handshake completes
   * - host-in reset bit
     - both halves of the hin FIFO and the packet that ``tx_buffer`` is writing
     - self-timed, the bit reads 1 until both halves have left reset
   * - host-out reset bit
     - both halves of the hout FIFO and the packet on ``hout``; complete packets
       in the RX SRAMs are kept
     - self-timed, as above
   * - PHY ``ready`` low
     - the phy_clk domain, and the core's lane state through a synchronizer
     - handled for any pulse width
   * - ``spi_cs_n`` high
     - the SPI shift register, asynchronously
     - one SCLK-free gap between transfers of 50 ns

A reset that covers one half of a clock-crossing FIFO covers both halves. Each
half gets it through its own synchronizer, and neither half leaves reset until
both have entered it. For a register reset bit the clk_core side enters first,
raises a request level that asynchronously resets the other domain through its
reset synchronizer, waits for that domain's acknowledgement, drops the request,
and leaves reset only when the acknowledgement has fallen again. The other
domain's clock must run for the reset to complete.

The fall of ``ready`` is synchronized into clk_core, and the core's lane state is
cleared synchronously from it. The phy_clk half of the lane FIFOs is reset
asynchronously by ``ready`` low, and is held in reset until the core's half has
acknowledged, so a short pulse on ``ready`` still resets both halves. The data
link layer is never reset by ``ready``.

The write pointer of the ``lane_rx`` FIFO jumps back as soon as its phy_clk half
is reset, while ``lane_clear`` reaches the read side a few cycles later. So
``lane_rx`` also synchronizes ``phy_rst_n`` itself and clears its deskew from
it, one cycle before ``lane_clear``, and no word read after the jump reaches
``dll_rx``. This relies on the fall reaching that synchronizer less than one core
period after it reaches the FIFO's pointer flops on the same net.

A host-in reset drops the packet that ``tx_buffer`` was writing. After
``rst_n`` or a host-in reset, ``hin_ready`` stays low from the reset until the
skid has drained after release, which ``hin_port`` takes as ``hin_valid`` low
for 32 consecutive hin_clk cycles.
The count starts after the edge that releases the reset. That edge counts as a
busy cycle whatever ``hin_valid`` was, because the reset clears the halfword
sampled there. Halfwords that arrive before ``hin_ready`` rises again are
discarded, and the processor starts again with a header. A host-out reset drops the rest of the
packet on ``hout`` and keeps every complete packet. The packet whose words were
still being read from its RX region is put back at the head of its VC and sent
again in full after the reset, so a packet cut short on ``hout`` arrives again
whole. A packet whose last word had already left the region is lost, even if
none of it had reached the pins (it sat in the hout FIFO).
No port accepts a transfer while the logic behind it is in reset.

The SPI shift register runs on ``spi_sclk`` and is held in reset asynchronously
while ``spi_cs_n`` is high, which is safe because a mode 0 master keeps
``spi_sclk`` low then. It needs no synchronizer, and ``spi_cs_n`` is timed
against ``spi_sclk`` as an input.

SPI transfers
~~~~~~~~~~~~~

A transfer is an 8-bit command, an 8-bit register address and 32 data bits, each
MSB first, in SPI mode 0. Command 0x02 writes and 0x03 reads. A read has eight
dummy clocks after the address, which cover the handshake into clk_core and the
read of the register bank, and the 32 data bits then follow on ``spi_miso``.
``spi_mosi`` is ignored after a read's address. A write is handed to clk_core
after its last bit. Other commands are ignored.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - use
     - port A
     - port B
   * - ``u_tx_buffer.u_sram[0..3]``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - TX VC buffers
     - write, clk_core
     - read, clk_core
   * - ``u_rx_buffer.u_sram[0..3]``
     - same
     - RX VC buffers
     - write, clk_core
     - read, clk_core
   * - ``u_dll_tx.u_retry_sram``
     - same
     - retry buffer
     - write, clk_core
     - read, clk_core

Every SRAM sits behind one wrapper, ``sram_2p512x32``, which ties A_DLY and
B_DLY to 1 and the BIST inputs inactive. ``VC_COUNT`` may be any value from 4 to
16. SRAM ``k`` holds VCs ``k``, ``k+4``, ``k+8`` and ``k+12`` in ceil(VC_COUNT/4) equal
regions of 512/ceil(VC_COUNT/4) words, rounded down: 512 words a VC at four VCs,
256 at five to eight, 170 at nine to twelve and 128 at thirteen to sixteen. An
SRAM that holds fewer VCs than the others leaves its last region unused (at ten
VCs, SRAMs 2 and 3 hold two VCs each in 170-word regions, and at nine VCs SRAM 0
holds three and the others two). Each packet takes one header word and
its payload.

The SRAM's clock-to-output at the slow corner is 6.56 ns of the 8.333 ns period,
so read data is captured in a register at the SRAM's pins with no logic in
between, and everything after it is pipelined.

Registers
---------

The register map is in the interface specification.

Floorplan
---------

The die is a rectangle with its long side horizontal. The south pad row sets the
width. The host pads sit on it in the replaced part's order, so the host buses
arrive at the bottom of the die, while the PHY and the lane logic sit in the
north-east corner.

.. code-block:: text

     north pads                                 PHY pads ->|
    +-----------------------------------------------------+
    | RX0 R0    RX1 R0    RX2 R0    RX3 R0   |    PHY      |
    | pins v    pins v    pins v    pins v   |  640 x 480  |
    |                                        +----30um-----+
    |  RX write and read logic     registers  QoS   DLL    |
    |  TX write and read logic     SPI              lanes  |
    | pins ^    pins ^    pins ^    pins ^    pins ^       |
    | TX0 MX    TX1 MX    TX2 MX    TX3 MX    retry MX     |
    |  host band: pad registers, host FIFOs                |
    +-----------------------------------------------------+
      south pads: host, in the replaced part's order

The RX SRAMs form the north row (orientation R0, pins facing south). The TX
SRAMs and the retry SRAM form the south row (MX, pins facing north), so every
SRAM's pins face the central band of logic. Channels between macros are at least
40 um. The retry SRAM is at the east end, under the PHY, so the ACK loop (PHY,
``lane_rx``, ``dll_rx``, ``dll_tx``, ``lane_tx``, PHY) stays in the east end of the
die. The host band, about 130 um tall between the south pads and the south SRAM
row, holds every host pad register and both host FIFOs, and its buses reach the
central band through the channels between TX SRAMs. The phy_clk registers sit
just outside the PHY's 30 um keep-out, facing its pins. Long buses between the
TX SRAMs and ``dll_tx``, and between ``dll_rx`` and the RX SRAMs, run east-west on
Metal3 and Metal5 and are registered at both ends.

Utilization is the routed standard-cell area (fill, decap and tap cells
excluded) plus the nine SRAMs and the PHY, over the core area. The core height
is fixed at RTL freeze from 52% utilization.

The die is 4360 x 2132 um, and the core 3629.28 x 1417.5 um (5.145 mm2). We
derive it as follows.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - source
   * - south pad row
     - 45 pads of 80 um, two 180 um corners, 140 um of bond pad and seal ring
       offset at each end, 120 um of I/O filler: 4360 um
     - pad ring
   * - core width
     - 7561 sites of 0.48 um: 3629.28 um, which holds the south SRAM row
     - site grid
   * - standard cells after the tree, repair and global route
     - 1,003,126 um2 (9 VCs)
     - flow run ``outline_vc9``
   * - growth in detailed routing (antenna diodes) and the ECO
     - +2,668 um2 (+719 and +1,949 at 8 VCs)
     - second pass, ``pass2_vc8``
   * - routed standard cells
     - 1,005,794 um2
     - 
   * - nine SRAMs and the PHY
     - 9 x 685.49 x 219.77 + 640 x 480 = 1,663,051 um2
     - the macros' LEF
   * - core area at 52%
     - (1,005,794 + 1,663,051) / 0.52 = 5,132,394 um2
     -
   * - core height
     - 5,132,394 / 3629.28 = 1414.2 um, rounded up to 375 rows of 3.78 um:
       1417.5 um
     - row grid
   * - die height
     - 359.1 um below the core and 355 um above it for the pad rows and the
       core ring, rounded up to a micron: 2132 um
     -

The nine-VC design has not been routed yet, so its routed area is the area at
global route plus the growth that the second pass saw after it. The rounding to
whole rows leaves the utilization at 51.88%.

Power
-----

Signals use Metal1 to Metal5. TopMetal1 (vertical) and TopMetal2 (horizontal)
carry the core ring and straps, joined to the Metal1 rails. Metal5 stripes cross
the SRAMs' Metal4 supply pins in a macro grid. Straps stop at the PHY's edge. The
core ring is fed from the four VDD/VSS pad pairs. The PHY's VDDA and VSSA come
only from their two analog pad pairs and never join VDD or VSS.

Static IR drop must stay within 3% on each rail, judged from the supply pads.
The PHY's digital supply is fed from our grid, and its own grid adds to our drop,
so our drop at the PHY's VDD and VSS pins is held to 1.5% and the PHY keeps the
other 1.5%.

The straps follow the PHY's supply pins, each net every 160 um, and were first
as wide as those pins (10 um). On the third pass's routed database the
project's IR check (OpenROAD's static analysis from the four VDD/VSS pad
pairs, typical corner, default activity, 139 mW on VDD with 25 mW for the
PHY) read 4.7% on VDD at the worst node and 2.4% at the PHY's VDD pin. The
drop is spread over the whole mesh rather than the rails, so the straps are now
30 um wide and the ring as wide as the gaps to the pads allow (10 um on
TopMetal1, 12 um on TopMetal2). The same analysis on that database with 30 um
straps read 3.8% with the old ring and 3.1% with an 18 um ring, and 1.2% to
1.8% at the PHY's pins. The worst node lies in the ``dll_rx`` CRC logic, whose
XOR trees carry the highest activity that the analysis propagates.

The fourth pass still read 3.4% on VDD and 3.6% on VSS, almost evenly over
the core, because the ring was joined only to the west and east pads and the
north supply pads fed it through the pad ring. With stubs from the ring to
every north and south pad the fifth pass read 1.80% on VDD and 2.63% on VSS
at the worst nodes, and 0.66% and 0.62% at the PHY's pins. The sixth pass read
1.80%, 2.60%, 0.66% and 0.62%.

The IR analysis is fed only from the bond pads of the four VDD/VSS pad pairs.
The pad ring between them and the core ring is in the analysis as the pad
cells' own supply bands on Metal3 to TopMetal1, so the south pads sit about
6.6 mV below VDD. Up to the sixth pass the west and east VDD pads had no
stub of their own from the core ring and reached it through the pad ring and
their neighbours' stubs. Since the seventh pass every core supply pad has a
stub of its own net, which the floorplan check requires.

The figures above used OpenSTA's default activity. Since the seventh pass the
analysis runs at the activity of the ``workload`` test's throughput window
from the gate-level simulation of the final netlist, the same activity as the
power estimate (110.6 mW from Liberty, of which 48.9 mW on VDD, plus 25 mW for
the PHY). The seventh pass reads 1.14% on VDD and 0.85% on VSS at the worst
nodes, both in the middle of the south edge, which has no core supply pad, and
0.39% and 0.36% at the PHY's pins.

Sizes and margins
-----------------

Throughput
~~~~~~~~~~

The requirement is 1.5 Gbps of payload each way, which is 46.9 million 32-bit
words per second, or one word per 2.56 core cycles at 120 MHz. The bench reports
it as core cycles per 100 words (at most 256).

.. list-table::
   :header-rows: 1

   * - stage
     - raw rate
     - cost of a 64-word packet
     - payload rate
   * - host port (16 bits at 100 MHz)
     - 50 Mwords/s
     - 129 halfwords
     - 49.6 Mwords/s (2.42 core cycles a word)
   * - link (4 lanes at 62.5 MHz)
     - 62.5 Mwords/s
     - 64 + SOF + EOF, about two ACK and FCT words, one alignment word in 256
     - 58.6 Mwords/s (2.05 core cycles a word)
   * - SRAM ports (one word per clk_core cycle)
     - 120 Mwords/s
     - 65 words
     - 118 Mwords/s

The host port is the bottleneck. A 32-word packet costs 65 halfwords, which still
gives 49.2 Mwords/s.

Short packets cost ``tx_buffer`` more. It takes a packet of n words in 2n + 2
core cycles at best (the header, the header's check and one halfword a cycle),
while the host port sends one every (2n + 1) x 1.2 core cycles. So
``tx_buffer`` keeps up with the port for packets of four words or more. At three
words its margin is 5% and at two it has none, and one-word packets take at
least 400 core cycles per 100 words against the port's 360. ``hin_ready`` then
falls now and then, and nothing is lost.

The ``fct_owed`` flag of release 1.2 changes the order of the words that
``dll_tx`` sends but adds none, and FCTs still take at most every other word,
so the link row stands. The bench's ``workload`` run measures the throughput.

SRAM read path
~~~~~~~~~~~~~~

The SRAM's clock-to-output at the slow corner is 6.56 ns. Of the 8.333 ns period
this leaves 1.77 ns, less 0.33 ns of late derate on the SRAM's delay, 0.25 ns of
setup uncertainty, about 0.3 ns of scan flop setup and about 0.2 ns of clock slew
and skew, so about 0.7 ns remain. Read data therefore goes straight into a
register at the SRAM's pins.

PHY interface
~~~~~~~~~~~~~

Both directions are timed on phy_clk (16 ns), which leaves the PHY at
``clk_out`` and returns to its ``clk_in`` through our clock tree. ``rx_data`` is
valid 7.2 ns after ``clk_in`` rises, so the capture registers have 16 - 7.2 - 0.48
= 8.3 ns less their setup, derate and wire. ``tx_data`` needs 6.4 ns of setup, so
our launch registers have 16 - 6.4 - 0.48 = 9.1 ns, and the 0.5 ns hold needs
about 0.5 ns of delay after the launch register. The registers sit just outside
the keep-out for this reason.

Host interfaces
~~~~~~~~~~~~~~~

``hin_data`` arrives with 3.0 ns of setup and 1.5 ns of hold about ``hin_clk`` at
the pins, so the input delays about the pin are 7.0 ns (maximum) and 1.5 ns
(minimum). The capture registers sit next to their pads on a balanced hin_clk
tree.

``hout_data`` is launched on the rising edge of ``hout_refclk``, and ``hout_clk`` is
the same clock inverted, so its rising edge comes half a period (5 ns) after the
launch. The receiver needs 3.0 ns of setup and 1.0 ns of hold about that edge,
so data may lag the forwarded clock's path by up to 2.0 ns, and hold is met with
4 ns to spare. The output registers and the clock inverter come from one
hout_refclk tree, and both paths leave through the same kind of 16 mA pad.

ACK latency
~~~~~~~~~~~

The requirement is at most 30 core cycles from the last symbol of a frame at the
PHY's ``rx_data`` pins to the first symbol of its ACK at ``tx_data``, with the
lanes aligned and nothing queued.

.. list-table::
   :header-rows: 1

   * - stage
     - core cycles (worst phase)
   * - capture at the PHY pins, decode, write into the RX FIFO (2 phy_clk cycles)
     - 3.84
   * - write pointer synchronized into clk_core (2 flops and phase)
     - 3
   * - FIFO read, deskew, destripe
     - 3
   * - end word CRC check, sequence check, ACK request
     - 3
   * - ACK word into the TX stream, write into the TX FIFO
     - 2
   * - write pointer synchronized into phy_clk (2 flops and phase)
     - 5.76
   * - FIFO read, encode, output register (1 phy_clk cycle)
     - 1.92
   * - total
     - 22.5

The receive checks take three cycles (see dll_tx pipeline). Three things can
add to the total. An FCT can go ahead of the ACK in the output register, either
loaded just before the ACK request arrives or, in release 1.2 only, owed when
both wait, and ``lane_tx`` can insert an alignment word ahead of it, each for
one PHY cycle (1.92 core cycles). A pointer crossing at its 8.333 ns bound
can take one more cycle of the clock that it enters, which is 1 core cycle into
clk_core and 1.92 into phy_clk.

.. list-table::
   :header-rows: 1

   * - case
     - core cycles
   * - nothing ahead of the ACK, worst phase
     - 22.5
   * - one FCT ahead
     - 24.4
   * - one FCT ahead, both pointer crossings at their bound
     - 27.4
   * - one FCT and one alignment word ahead, both crossings at their bound
     - 29.3

The last case leaves 0.7 of the 30 cycles, less than one PHY cycle, so the
budget has no room for a further word ahead of the ACK. Releases 1.0 and 1.1
never load an FCT ahead of a waiting ACK, but an FCT loaded just before the
request costs the same PHY cycle, so the table holds for them too. The bench's
``ack_latency`` run measures the figure at the PHY model's pins. Its worst
trial has an FCT word just ahead of the ACK and gives 19 core cycles on
releases 1.1 and 1.2.

Reset lengths
~~~~~~~~~~~~~

``rst_n`` clears every domain asynchronously, so any pulse that reaches the flops
clears them. Its minimum of 100 ns is set by the PHY, whose ``rst_n`` pin follows
the core's reset and then sees at least six of its own clock periods. Register
resets are self-timed by their handshakes. With every clock running, a host-in
or host-out reset completes within about eight cycles of the slower clock.
