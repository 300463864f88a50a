Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again later from the same two documents. Each
finding below came with a concrete failing case. The table gives the case, its
severity, what the design does about it and the test or run that covers it.
Bench runs are named by their ``+test`` argument (see tb/README.rst).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A host-out reset cleared the read pointer of the hout FIFO while the
       core's write pointer stayed at 21, so 14 halfwords were sent twice and
       the next header was misread. A host-in reset left ``tx_buffer`` in the
       middle of a packet.
     - high
     - A reset covers both halves of a FIFO, each through its own synchronizer,
       and neither half leaves reset before both have entered it. A host-in
       reset drops the packet being written and holds ``hin_ready`` low until
       the skid has drained. A host-out reset drops the packet on ``hout`` and
       keeps complete packets.
     - bench ``resets_mid``, ``resets_min``
   * - R2
     - A link reset at one end only left the ends with different sequence
       numbers. The far end acknowledged our frame 0 as a duplicate with ACK 36,
       which released frames 0 to 6 unsent.
     - high
     - A lane restart keeps sequence numbers, retry contents and credits and
       resends after realignment. A link reset restarts both ends through link
       restart words, both starting at sequence number 0.
     - Murphi message model; bench ``resets_mid``, ``lane_restart``
   * - R3
     - With the sequence number only in the end word, a resent frame without
       credit overwrote unread data in a full RX region.
     - high
     - The start word carries VC and sequence number under its own CRC-8 and is
       checked before any write. Payload goes past a committed pointer that
       moves only when the end word passes. A frame that overruns is dropped
       and counted.
     - Murphi message model; bench ``link_errors``
   * - R4
     - In shift mode the PHY's ``ready`` held the phy_clk flops in reset and a
       register reset bit shifted through the chain cleared a domain.
     - high
     - With ``test_mode`` high every domain's reset comes from the ``rst_n`` pad
       after its synchronizer; register bits, ``spi_cs_n`` and ``ready`` reset
       nothing, and the PHY's ``rst_n`` is held low.
     - scan shift simulation; crossings entries of the test modes
   * - R5
     - The SPI reset synchronizer released only on SCLK edges of the next
       transfer, so the first command was read two bits late. A read had 50 ns
       to fetch data from clk_core.
     - medium
     - The SPI shift register is held in reset while ``spi_cs_n`` is high and
       needs no synchronizer. A read has eight dummy clocks after the address.
     - bench ``spi``, ``resets_mid``
   * - R6
     - VC, a 16-bit credit count and CRC-8 needed 28 bits in a 24-bit control
       word.
     - high
     - The cumulative count is 12 bits, modulo 4096, more than twice the largest
       region.
     - bench ``credits`` (a count wraps past 4096); Murphi message model
   * - R7
     - With credit counted in payload words, a far end could send 256 one-word
       packets into a 256-word region, and ``hout_port`` had nowhere to keep
       their lengths.
     - high
     - Both ends keep a header word for each packet, and a frame costs its
       payload plus one word of credit.
     - bench ``credits``
   * - R8
     - The hin skid was counted in halfwords: with the TX region full
       ``hin_ready`` fell with 39 entries free and 27 of 64 halfwords were lost.
     - high
     - The hin FIFO holds 128 halfwords and lowers ``hin_ready`` while fewer than
       72 are free.
     - bench ``host_skid``
   * - R9
     - Utilization taken as cells and SRAMs over the core less the PHY read 52%
       where sign-off's figure read 55 to 58%.
     - low
     - Utilization is the routed standard-cell area (without fill, decap and
       taps) plus the nine SRAMs and the PHY, over the core area.
     - floorplan check script; compared with sign-off's figure after routing
   * - R10
     - The PHY's digital supply is fed from our grid, so its own drop adds to
       ours and its current was not in the analysis.
     - low
     - Our drop at the PHY's VDD and VSS pins is held to 1.5% and the PHY keeps
       1.5%. Its digital power is given to the IR analysis as an estimate.
     - IR script at the PHY's supply pins (first full pass)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The far end has received frames 0 to 99. Our chip alone is reset and
       starts again at sequence number 0 after a lane restart only. The far end
       acknowledges frames 0, 1, 2 as duplicates, and we free packets that were
       never delivered.
     - high
     - The release of ``rst_n`` starts the link restart handshake, and no frame
       is sent until it completes. The far end answers a request whatever
       restart count it last saw.
     - bench ``onesided_reset``; Murphi message model
   * - S2
     - A one-bit error turns NACK 5 (K28.4) into K28.3, a valid ACK 5 at the same
       disparity. The CRC-8 covered only the fields, so the word passed, the
       sender freed frame 5 and the link stalled.
     - high
     - The CRC-8 of every control word starts from its K character, so a changed
       K character fails the CRC.
     - reference model test; bench ``link_errors``
   * - S3
     - A link reset with 195 words held in a 256-word RX region granted the
       sender 256 credits, so the next 64-word frame overran, and the credits
       later returned for the old packets left the sender 195 words ahead.
     - high
     - After a link restart the sender has zero credits, and each VC's receive
       count starts at the region's free words and is sent at once.
     - bench ``credits``; Murphi message model
   * - S4
     - Idle and alignment words were both K28.5 on all lanes, so the receiver
       could align to any delay at start-up and pair markers of different words
       in traffic (idle, ACK, idle puts markers two symbols apart).
     - high
     - Alignment has its own word, K28.0 on all lanes, sent at least 17 words
       apart, with idle words between them at start-up.
     - bench ``skew`` (3 symbols of skew with idle, ACK, idle traffic)
   * - S5
     - The PHY's ``ready`` cleared the core's lane registers asynchronously, so
       a fall just before a clk_core edge could advance ``dll_rx``'s expected
       sequence number without committing the packet.
     - high
     - The fall of ``ready`` is synchronized into clk_core and clears the core's
       lane state synchronously. ``rst_n`` keeps its asynchronous assertion.
     - bench ``lane_restart`` (``ready`` falls in each phase of an end word);
       crossings check

Faults found later
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - K28.1, K28.5, K28.6, K27.7 and K29.7 are each one bit from a data
       character at the same disparity, so a damaged control word can arrive as
       a good data word with no code error.
     - medium
     - A data word outside a frame is ignored. Inside a frame it fails the
       length or CRC-16 check.
     - reference model tests; bench ``link_errors``
   * - F2
     - Bits 7:6 of the EOF's length octet are outside both CRCs, so a one-bit
       error there passed.
     - low
     - An EOF with those bits not zero fails the frame.
     - reference model tests
   * - F3
     - One round-robin pointer for all priority levels: a higher-priority VC
       that won every 24 cycles moved the pointer so that two VCs of a lower
       level never won.
     - medium
     - Each priority level keeps its own last winner.
     - scheduler unit bench; bench ``qos``
   * - F4
     - When ``ready`` falls, the phy_clk half of the ``lane_rx`` FIFO resets at once
       and the clk_core half about three cycles later. In between, the read side
       sees the write pointer jump back and can pass up to three stale words to
       ``dll_rx``. A stale link restart request among them would clear our link
       state alone.
     - medium
     - Fixed. The fall of ``ready`` is taken into clk_core from ``phy_rst_n`` by a
       synchronizer in ``lane_rx``, which clears the deskew one cycle before
       ``lane_clear`` resets the FIFO's read side, so no word read after the write
       pointer has jumped back reaches ``dll_rx``.
     - bench ``lane_restart`` (``ready`` falls in each phase). With zero delays the
       fault does not show in the committed bench. A scratch bench in which the
       synchronizers that announce the fall saw it 8 ns late showed 16 stale
       words, start and end words among them, over 40 falls before the fix and
       none after it. That scratch bench is not committed.
   * - F5
     - In the bench run ``credits`` one VC went 7,472 ns (897 core cycles)
       between FCTs, against the far end's bound of 1024 core cycles plus 16 PHY
       cycles (8,789 ns). The other runs peak at 4,416 ns. ``dll_fct`` makes each
       VC due every 512 core cycles and offers a changed count as soon as its scan
       reaches the VC, so a gap near 900 cycles is not expected from its design.
       A VC whose count changes every few cycles may hold the one-word FCT slot
       long enough to delay another VC's due FCT, and another seed could then
       pass the bound.
     - medium
     - Fixed. While any VC is due, ``dll_fct`` sends only due VCs. The longest
       gap over all runs fell from 7,472 ns to 4,368 ns (eight VCs). That the
       word rate had locked to the scan, so that the same VCs were passed over,
       is inferred from this result and was not traced cycle by cycle.
     - bench ``credits`` and every other run (the far end's FCT interval check)
   * - F6
     - A changed receive count must leave within 8 x ``VC_COUNT`` core cycles.
       If every VC drains one-word packets without a pause, the FCT scan, which
       visits one VC a cycle, could fall into step with the FCT word rate and pass
       the same VC over until it falls due, which can take up to 512 core cycles.
       This is found by reasoning on ``dll_fct``. No bench run shows it.
     - low
     - Confirmed by proof, and the specification's bound was wrong. The proof
       of 72 cycles fails at 73 with takes of the FCT word within 6 core cycles
       and one count change in 8 cycles (``make formal``, task ``change72``).
       The proved bounds, for takes within 32 cycles and any drain, are 73
       cycles from falling due to the take, 577 between FCTs of one VC, inside
       the 1024 that the link requires, and 609 from a count change to an FCT
       that carries it. The specification now gives these and calls 8 x
       ``VC_COUNT`` the usual delay. In the bench no VC was passed over until
       it fell due. A probe inside ``dll_tx``, used outside the bench, measured
       up to 64 core cycles in the ``credits`` run and 68 over 630 more
       batches. The take latency itself is not proved. A probe bound into the
       twelve bench runs (``make -C formal probe``) measured at most 6 cycles
       over 7,557 takes with the link up. The lane rates that the take proof
       assumes are now proved on ``lane_tx`` and ``lane_rx``. Under them waits
       of 23 cycles with NACKs and 16 without are reached, so the FCT proofs
       were moved from takes within 16 cycles to takes within 32, with
       invariants that allow two due VCs. With the real ``lane_tx`` in place of
       its rate, waits of 19 cycles are reached and a take within 24 is
       undecided after 40 minutes. No upper bound on the take is proved
       (specification, dll_tx pipeline). The RTL of releases 1.0 and 1.1 is
       frozen and meets the link's requirement in every bench run, so it was
       not changed. The counterexample needs the takes in step with the scan,
       which the far-end model does not steer, so it is not a bench case.
       Release 1.2 bounds the take with the ``fct_owed`` flag in ``dll_tx``'s
       output register, which makes the load after one that passed over an
       offered FCT take that FCT. A waiting FCT is then taken within 12 core
       cycles, and the bounds are 33, 537 and 549 cycles.
     - proofs ``due``, ``resend`` and ``change`` (``make formal``), bench
       ``credits`` (one-word drain: nine batches of 135 one-word packets on
       every VC, longest FCT wait at the far end 640 ns of 856 ns); release
       1.2: the take and the three bounds at W = 12 (``make -C eco/fct
       formal``)

Release 1.2
-----------

These four faults were found in the plan of the release 1.2 change, the
``fct_owed`` flag, by reading it against the specification, the ``dll_tx`` RTL,
the proofs and the sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - FCT A is taken and FCT B is offered. A frame word goes first under the
       every-other-word rule, and then an ACK. With the flag set only by ACK
       and NACK loads, B left at the third load, and the take bound was 14
       cycles rather than 12.
     - medium
     - The flag is set by any load that passes over an offered FCT, frame
       words included. B leaves at the second load, FCTs still take at most
       every other word, and W = 12.
     - the take proof at W = 12 on the patched ``dll_tx`` and its
       refutation at W = 11 (``make -C eco/fct formal``); bench ``credits``,
       whose twelve far-end link restarts stream frame words between FCTs
       with ACKs waiting and hold the FCT takes to the bound at the pins. That
       check fails on release 1.1's RTL (21 errors) and on the flag never
       set, but it judges an FCT only while its scan position is known, and
       by the time frame words reach the output register too few VCs are
       still due for that. It therefore never judges a frame word passing an
       offered FCT, and the flag set by ACK and NACK loads alone passes the
       bench. The take bound at W = 12 fails on that fault (a bounded run on
       a scratch copy, runs/eco_fct.rst, Bench), which no make target
       repeats.
   * - E2
     - An ECO level that includes the configuration of ``spfi_chip``, as
       release 1.1's level does, takes its design, which names rtl/. With
       ``fct_owed`` set and an ACK and an FCT waiting, the ECO netlist loads
       the FCT and the frozen RTL the ACK, so ``rtl`` fails, and the bench,
       coverage and mutants judge the unpatched design.
     - medium
     - ``make -C eco/fct sources`` writes the level's own design file, which
       names the patched copy and its bench. The settings that the levels
       share are in an include that names no design.
     - the whole sign-off run of ``spfi_chip_eco_fct`` (``equiv``, ``rtl``,
       bench, coverage and mutants on the patched copy)
   * - E3
     - A new register breaks release 1.1's frozen ``logic``, ``netlist`` and
       ``base_layers`` and the clock tree's sinks. The routed database has no
       free sites, because the flow ends with filler and decap cells, so a
       new cell replaces a filler and ``placement`` fails.
     - medium
     - The frozen table keeps ports, pins, pin order, outline, placement and
       the clock tree, with an ``except`` and its reason for the new
       register, whose clock leaf gains a sink. Removed fillers do not count
       as start cells. Goals bound the cells added, the cells moved (none)
       and the nets rerouted.
     - the ``frozen`` check and the ECO goals in the whole sign-off run of
       ``spfi_chip_eco_fct``
   * - E4
     - The ACK leaves ``dll_rx`` a cycle later than the first ACK latency
       table gave, so the base is 22.5 cycles, not 21.5. With one FCT ahead it
       is 24.4, 27.4 with both pointer crossings at their bound, and 29.3 with
       a lane alignment word ahead as well, under one PHY cycle from the 30
       allowed. (The finding gave 27.3 and 29.2, adding to the rounded 24.4.)
     - low
     - The ACK latency table is corrected (specification, ACK latency). The
       bench keeps its limit of 30 cycles.
     - bench ``ack_latency`` on release 1.2, with 32 more trials in which
       a one-word frame on another VC brings an FCT word just ahead of the
       measured ACK. The worst of them, 19 core cycles, is the run's figure.
       Release 1.1's RTL gives the same figure, because that FCT was loaded
       before the ACK request arrived. With nothing queued an owed FCT
       ahead of an ACK could not be reached at the pins.

Release 1.3
-----------

G1, G2 and G4 were found in release 1.2, G3 in its message model and G5 in
the plan of the repair, by working cases through the specification, the RTL,
the constraints and the sign-off configuration, and through the message
model.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - A host-in reset, and the processor sends a skid halfword that is
       sampled at the edge that releases ``hin_port`` from reset. The reset
       clears ``pad_valid_q`` there, so that edge counts as idle, and
       ``hin_ready`` rises after 31 idle cycles at the pins. A skid halfword
       sent before the processor could see the rise is then taken as a
       header. The same after ``rst_n``.
     - high
     - ``pad_valid_q`` reads as valid in reset, so the release edge is never
       counted as idle (specification, Resets).
     - bench ``host_skid`` (skid halfwords swept over the release edge of a
       host-in reset and of ``rst_n``), which fails on release 1.2
   * - G2
     - The far end's link restart is answered, and our link reset bit is set
       while its requests still arrive. We enter request, but its next
       request takes us back to answer before our request has left. We then
       send only answers, the far end goes to run on one, and we wait for ever
       for an answer to a request it never saw. The mirror case leaves the
       far end waiting.
     - high
     - An end in answer with its own request open sends that request in every
       other word (specification, Link restart).
     - the message model with the check of return to run that allows no
       reset, which fails on release 1.2's table; bench ``onesided_reset``
       (the chip's link reset swept across the far end's requests, and the
       far end's across the chip's), which fails on release 1.2
   * - G3
     - The message model's check that the link returns to run passed on the
       hang of G2, because a power-on reset of both ends, which the model
       allows in any state, always leads back to run.
     - medium
     - A ghost flag that stops every reset and lane restart for good can be
       set in any state, and the check asks for run with the flag set.
     - ``make model`` on release 1.2's table (fails) and on release 1.3's
       (passes)
   * - G4
     - In the test modes ``scan_en`` was held constant by case analysis in
       every sign-off mode and set false in the flow, so its change between
       shift and capture was timed nowhere. With the tester's earliest change
       2 ns after the rising edge of ``clk_core`` and the scan flops' clock
       about 4.2 ns after it at the slow corner, the enable reached the
       nearest flops before their clock edge.
     - high
     - The capture mode times ``scan_en`` as a tester input, 2 ns to 10 ns
       after the rising edge, and the ECO puts a chain of delay cells between
       its pad and its tree.
     - setup and hold of the capture mode in the whole sign-off run of
       ``spfi_chip_eco_fix``, at every corner
   * - G5
     - With the request in every other word, an end that answers with no own
       request goes to run on a stale answer and clears again on the far
       end's next request, so it can go between answer and run several times
       in one restart and raise the far-end restart interrupt again.
     - low
     - None. Every such clear comes before the far end's first FCT, since
       words are never reordered, so no frame and no credit is lost, and
       ``IRQ_STATUS`` bit 8 stays set however often it is raised.
     - the message model's invariants over the states where an end does so,
       with one word on the link each way. A stale request behind frame words
       on a longer link is argued from word order alone.
