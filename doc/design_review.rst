Design Review
=============

Before design work the plan of the screen was checked by working concrete cases through it (rates, buffer depths, clock crossings, resources and pins) and by recomputing its budgets. Each row below is a case that failed, with its severity, the fix that the architecture now carries, and the test or run that covers it. Rows R1 to R11 come from the first pass over the plan, rows S1 to S6 from a second pass over the revised plan, rows B1 to B14 from faults found while building the design, and rows L1 to L8 from a review of the registered links between the pairs and the shared units, made on the link plan before its RTL, and rows L9 and L10 from the record protocol model rerun on the links.

Test cases are named as in ``tests/cases`` (CI) or as the long cases that ``tools/gen_cases.py --long`` writes. Unit tests are named by their folder under ``tests/unit`` and their scenario, case or target, and the protocol model by its file under ``protocol``. Where no test exists yet, the row says so.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 32 23

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Two-fragment datagrams of 1,514-byte frames in offset order at line rate, walk complete in the first fragment. A held-data bucket at the walker's output cannot know which fragments the tracker will hold. Charged for every fragment it drops about three in five good second fragments, and charged for none it lets reversed traffic hold 494 Mb/s on one port.
     - high
     - The fragment-count policer (300,000 per second) stays at the walker. The 200 Mb/s held-data policer moves into the tracker and is charged only at the hold decision, with the fragment's own SFD stamp, so the reference model still reproduces it.
     - ``r1_in_order_line_rate``, ``r1_reversed_held_cap``; tracker unit scenarios ``held_policer_in_order`` and ``held_policer_reversed``
   * - R2
     - A chain split over two fragments whose second fragment reaches the line-rate walker before the paused walk has been read from SRAM. Walking it again there, with re-injected held fragments, needs 91 to 94 million walker cycles per second at 90 MHz, and reading whole held fragments twice raises SRAM traffic to 3.7 to 4.3 Gb/s.
     - high
     - A resume walker beside each tracker continues the walk after the descriptor read, on the fragment's copy in the fragment buffer, and reads only record headers and the words at header boundaries from SRAM. The line-rate walker accepts a minimum frame every 56 cycles, enough for an 8-byte receive gap.
     - ``split_chain_orders``, ``r3_split_chain_last_first``, long case ``long_split_chains_rated`` (2.22 Gb/s of SRAM demand against 3.36 Gb/s, ``runs/long_runs.md``); walker unit cases ``line_rate`` and ``saturate``
   * - R3
     - A chain split over two fragments arriving last first. The first fragment fills the last hole, and the record is freed in the same write that stores the paused walk, so the held fragment is orphaned until it times out.
     - high
     - A record is freed only when no hole remains, the walk is done and no held record is waiting for release.
     - ``r3_split_chain_last_first``; tracker unit scenario ``split_chain_orders``; protocol model ``record.m``
   * - R4
     - A datagram of 64 KB in 45 fragments, first fragment last, on an idle port. The release is charged at once against a credit cap sized for a 9 KB egress queue, and 39 fragments are dropped.
     - high
     - The cap of C1 is the wire time of the largest datagram (``CREDIT_CAP`` 73,728 byte times), and admitted fragments wait in the fragment buffer or in SRAM instead of the egress queue. Charging releases at the arrival of each fragment was not taken, because a release could then lag its charge by the whole hold time and the backlog bound would be lost.
     - ``r4_largest_datagram``; tracker unit scenario ``credit_largest_datagram``
   * - R5
     - Two trackers insert in adjacent cycles with keys that hash to the same free slot. With one cycle of read latency both find it free and both claim it, about 1.5 times per second at rated load.
     - high
     - An insert holds port A of all four index banks from its read to its write, so inserts never interleave.
     - ``r5_bucket_collision``; index unit scenario ``r5_adjacent_inserts``; protocol model ``index_pipeline.m`` (variant 1 shows the failure)
   * - R6
     - 1,518-byte unfragmented frames, each followed by a 100-byte passing fragment and 30 idle byte times. The idle time is shorter than the cut-through delay, so a fragment that may start only when the cut-through path is empty and the ingress idle never starts, although the credit admits every one.
     - high
     - The transmit MAC decides between frames and starts a fragment unless a cut-through frame has reached its start threshold. A cut-through frame still waits behind at most one fragment.
     - ``r6_fragments_between_ct``
   * - R7
     - RXC stops 700 bytes into a frame. The RX FIFO's write pointer is reset and its read pointer is not, and after recovery the core reads stale words as frames. An ``sram_clk`` reset leaves the SRAM request and reply FIFOs the same way, and a tracker waits for ever.
     - high
     - Every crossing FIFO is reset as a unit with a flush request and acknowledge. Work in flight is aborted (a frame ends with TX_ER, an SRAM read completes as aborted), and the transmit MAC ends a frame with TX_ER on underrun.
     - ``reset_net0`` to ``reset_net3``, ``reset_gw0`` to ``reset_gw3``, ``reset_sram``, ``reset_tx``, ``reset_core``, ``rx_clock_stop_network``; I/O unit test ``tb_reset``; SRAM unit test ``subsystem`` (a request in the first core cycle after a core reset)
   * - R8
     - A core reset returns the allocation state to its defaults while index entries and descriptors keep their contents. A new datagram reuses held storage that an old record still names, and its bytes leave under the old record's shim.
     - high
     - A ``core_clk`` reset is a storage reset, like an ``sram_clk`` reset. The index is cleared through port B while the trackers show not ready, and every entry is counted as flushed.
     - ``reset_core``; protocol model ``record.m`` (storage reset)
   * - R9
     - A flood of 121-byte held fragments of new datagrams at 200 Mb/s per port uses all 24,576 cells of 128 bytes in 14.9 ms at 75% index occupancy, half the 30 ms of the requirements, and the plan gave no drop reason for it.
     - medium
     - Cells and free list give way to one record ring per port, reclaimed by age, with an 8-byte header and the frame rounded to 8 bytes. The time-out is capped at 25 ms so that a ring never wraps onto a live record, and a refused write counts ``drop_ring``. The ring holds 30 ms for every fragment size from 344 bytes and 26.3 ms at 87 bytes, as derived in the specification, section SRAM bandwidth and capacity.
     - long cases ``long_ring_flood`` and ``long_ring_refusal``; tracker unit scenario ``ring_reuse``
   * - R10
     - First-free insertion into four single-slot candidates refuses about 2% of new datagrams at 50% occupancy and 22% at 72%. A 512 x 36 block RAM is also only pseudo dual-port on ECP5.
     - medium
     - Each bank is 2,048 buckets of two entries in 1K x 18 true dual-port block RAM, so a key has eight candidates. The specification derives the exhaustion curve.
     - long case ``long_index_exhaustion``, compared with the model's exhaustion curve
   * - R11
     - Three-fragment split chains arriving in reverse at rated load, with whole held fragments read twice and linked-list searches, need 4.1 to 4.3 Gb/s of SRAM. A chain split over 50 fragments needs 3.8 Gb/s for the search alone.
     - high
     - Resume reads take headers only (R2), a chain may use three fragments and a datagram may hold 64 records (each limit counted when exceeded), a record is read once at release, and the descriptor write-back carries only changed words. The specification derives 3.09 Gb/s at worst against 3.36 Gb/s, a sum of per-part maxima that traffic inside the rated figures never reaches together; the highest such mix needs 2.82 Gb/s.
     - ``chain_span_four``, ``records_64_and_65``, long cases ``long_rated_load`` (2.444 Gb/s) and ``long_sram_worst_mix`` (16-fragment datagrams with 45-header chains split over three fragments, first fragment last, on all four ports: 2.82 Gb/s useful, 2.85 Gb/s in the busiest millisecond, a beat in 85.5% of the SRAM cycles in which a word was waiting, no drop, ``runs/long_runs.md``); SRAM unit test ``subsystem``. Longer split chains make the tracker's walk the limit and are not driven.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 32 23

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - The receive clock of one port stops. Its domain is held in reset, and a core reset waits for every FIFO peer to acknowledge, so that one port keeps the whole core in reset.
     - high
     - The receive clock watchdog sits outside the core reset and is reset only at power-on and PLL lock. A domain held in reset acknowledges through its own reset term, so a stopped clock never blocks the reset of another domain.
     - ``core_reset_rx_stopped``, ``rx_clock_stop_network``, ``rx_clock_stop_gateway``; I/O unit test ``tb_reset`` (core reset with RX clock 2 stopped)
   * - S2
     - With only the 72 KB egress credit, a burst of passing fragments and cut-through frames is admitted at arrival and queues in the fragment buffer and cut-through FIFO, whose 16 KB it can exceed.
     - high
     - A second credit C2, capped at ``FAST_CAP`` (4,096 byte times), is paid by cut-through frames and passing fragments. Passing fragments go ahead of released records in the egress merge, and the transmit gap shrinks from 12 to 11 bytes while the total backlog is above 1,024 bytes.
     - ``egress_caps``, ``r1_in_order_line_rate``; tracker unit scenario ``credit_fast_cap_and_floor``; egress unit test ``tb_egress_merge``
   * - S3
     - A resume walk reads a held record whose write is still queued behind another requester, and walks on stale ring contents.
     - high
     - The tracker writes its own records through its own SRAM port, and the controller serves requests in the order it accepted them, so a resume read always follows the record's write.
     - protocol model ``record.m``; SRAM unit test ``subsystem`` (replies in acceptance order); ``split_chain_orders``, ``sram_double_bit_ring``
   * - S4
     - A fragment damaged on the wire is held and sent on with a recomputed FCS, so the gateway receives a corrupted fragment with a valid FCS.
     - high
     - The walker drops a fragment with a bad FCS, a receive error, a truncation or a bad length as ``drop_bad_fragment``, before the policers.
     - ``bad_fragments``; walker unit case ``fragments``
   * - S5
     - A sender on the network side puts the shim EtherType 0x88B5 into a frame, and the gateway takes its bytes for the screen's metadata.
     - high
     - Every network port drops a frame with the shim EtherType at the outer position or after one or two tags (``drop_shim``). The return path drops such frames as well (``drop_shim_return``).
     - ``forged_shim``, ``unfragmented_line_rate``; walker unit case ``basic``
   * - S6
     - A 1,518-byte unfragmented frame with a 1,200-byte hop-by-hop header stays undecided until its upper-layer header arrives. Meanwhile it does not hold back fragments at the transmit MAC, so several can start ahead of it and its latency passes 16 us.
     - high
     - ``undecided_long`` stops new fragments at the transmit MAC once 64 bytes of an undecided frame have arrived.
     - ``hop_by_hop_1200``; walker unit case ``long_chain``

Faults found while building
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 32 23

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - B1
     - A ring block left untouched for more than 32.8 ms has a 10-bit age that wraps and looks young again. The next record that enters it after a quiet spell is refused as ``drop_ring`` although the block is free.
     - medium
     - The tracker scans its block table in idle cycles and marks a block free once its age reaches 960 units (30.7 ms), before its age can wrap.
     - tracker unit scenario ``ring_reuse`` (reuse after ``thr + 21``), and long case ``long_ring_quiet_spell``: after 40 ms of quiet on every network port, 81 to 327 records per port enter 31 blocks written 1,628 to 1,697 units earlier (604 to 673 units after the wrap, below ``thr + 21`` = 803), with no ``drop_ring``. With the scan's write disabled in a copy of the RTL, every one of those records is refused. No case keeps a tracker busy while its blocks pass 960 units.
   * - B2
     - Minimum frames with receive gaps of 8 bytes, sustained. They arrive every 80 byte times and leave every 83 at the shortened transmit gap, so the cut-through backlog grows until the FIFO overflows.
     - low
     - None. A gap of 8 bytes is a transient shrink of the 12-byte gap and outside the line rate when sustained. The overflow is counted in ``rx_overflow`` and the cut frame ends with TX_ER.
     - walker unit cases ``ct_overrun`` (overrun ends with ABORT and counts) and ``line_rate`` (8-byte gaps through the walker)
   * - B3
     - Held records of 87-byte fragments reach 29.9 MB/s per port, and a ring then lasts 26.3 ms, less than the 25 ms time-out, the 1.024 ms free margin of the index and the held-data burst together.
     - medium
     - A ring block is reused once it is ``thr + 21`` units old (0.67 ms after the longest time-out), and ``HELD_DEPTH`` defaults to 8 KiB, which leaves 0.6 ms.
     - long case ``long_ring_flood`` passes, but its 89-byte fragments keep a ring for about 26.9 ms, longer than ``thr + 32`` units (26.05 ms), so it does not reach the margin that the fix changed. No case holds 87-byte fragments at a 25 ms time-out or reuses a block between ``thr + 21`` and ``thr + 32`` (``runs/long_runs.md``).
   * - B4
     - After a core reset, a counter kept in a receive or transmit domain and crossing as a Gray count would be counted again from its running value.
     - medium
     - The Gray-count converters resynchronize after a core reset without counting the old value.
     - I/O unit test ``tb_port_resets`` (gateway traffic, a core reset with counts standing, counts after)
   * - B5
     - Two-fragment datagrams at line rate. The walker counted a fragment as an undecided frame, so the gateway transmitter found only about 100 byte times between receptions in which to start a fragment, missed the window about every eleventh frame, and fragments filled the fragment buffer.
     - high
     - A fragment never counts as undecided; ``undecided_long`` is held 16 cycles past a cut-through decision so the commit reaches ``tx_clk`` first.
     - ``r1_in_order_line_rate``, ``hop_by_hop_1200``, ``in_order_datagrams``; walker unit case ``long_chain``
   * - B6
     - A busy egress port. The tracker streamed each passing fragment inside its job, so no later fragment was decided while the egress waited, and undecided fragments, which no credit bounds, could fill the fragment buffer.
     - high
     - Decisions queue passing fragments, and a separate drain streams them from the fragment buffer in order.
     - tracker unit scenario ``egress_blocked``
   * - B7
     - Every crossing FIFO sent its flush acknowledge through an OR of its reset and its flush flop into the peer's synchronizer, which the crossing check flagged as logic in front of a synchronizer.
     - low
     - The acknowledge leaves its domain from a flop that the domain reset sets asynchronously, so a stopped clock still acknowledges.
     - I/O unit tests ``tb_xfifo`` and ``tb_reset``; ``make crossings`` (``tools/crossing_check.py``, which fails on logic in front of a synchronizer) passes on seed 1 of the sign-off commit f1c63b3 with 1,207 crossings into 294 synchronizers (``runs/closure_runs.md``)
   * - B8
     - The sweep cleared an expired entry in the cycle in which a lookup or insert read the same bucket on port A, so port A decided on undefined data and an insert could count a time-out twice.
     - high
     - A sweep write is dropped when port A reads or writes the bucket at any cycle from the sweep's read to its write.
     - protocol model ``index_pipeline.m`` (variant 3 shows the failure); the eight index unit scenarios ``sweep_hazard_*``, among them ``sweep_hazard_read_final`` and ``sweep_hazard_lookup_final`` (a port A read in the sweep's write cycle)
   * - B9
     - Network port 0 is reset through ``CONTROL`` five times, 22 us apart, with the first fragment of a new datagram after each of the first four resets and the last fragments of all four after the fifth. The index moved an epoch only after a whole clean sweep pass since its last move, so the second flush waited in its sequence for about 70 us, the tracker stayed in its flush, and the later resets started no flush, moved no epoch and cleared no budget table. Three of the four last fragments completed their old datagrams, and every fragment read while the sequence was open was marked as read before the flush and passed the budget without a bucket update.
     - high
     - The index answers every flush in the next cycle. A flush moves the epoch when the port has inserted since its last move, each value left stays retired until a clean pass that started after the move has ended, and a move onto a retired value is owed while the port's lookups and inserts are refused. Every receive reset starts a flush of its own, and the walker marks only the frame in progress when a flush starts.
     - index unit scenarios ``epoch_burst``, ``epoch_owed``, ``epoch_unclean_pass`` and ``sweep_epoch``, which fail on the previous index, and ``make -C tests/unit/index bugcheck``; protocol model ``record.m`` in ``record-epoch`` (variants 11, 21, 22 and 23 show the failures); model unit test ``test_sixteen_flushes_within_the_epoch_span_are_refused``; CI cases ``flush_repeated_epochs`` and ``budget_flush_rounds``, which fail on the previous index and flush sequence
   * - B10
     - A crossing FIFO that publishes its write pointer only at a commit (the return, cut-through and fragment FIFOs) moved the published Gray pointer from the last commit to the current pointer in one write clock. A 17-word frame committed at pointer 0 changes three bits at once (Gray 0 to Gray 17), and a reading edge that takes bit 4 new and bits 3 and 0 old sees Gray 31, 14 words that were never committed.
     - high
     - The FIFO shows the committed pointer to the reader one word per write clock, never past the committed one, so every published Gray value differs from the last in one bit. A simulation check at each Gray source that crosses clocks stops the run on a step of more than one bit.
     - I/O unit test ``tb_xfifo_skew`` (each pointer bit crosses after its own random delay below the bound; 30 of 30 seeds fail in commit mode on the previous FIFO); the Gray step check, which stops ``tb_xfifo`` in commit mode, ``tb_port_resets``, ``tb_loopback`` and the CI case ``forged_shim`` on the previous FIFO
   * - B11
     - A network port held in reset by its ``CONTROL`` bit receives a 285-byte frame whose payload holds 160 bytes of 0x55, one 0xD5 and a whole 64-byte frame, and the bit is cleared during the run of 0x55. The receive MAC left reset in its idle state and took the inner 0xD5 for an SFD, so the inner frame was received and forwarded with 20 more bytes, and a gateway port counted such frames in ``rx_frames`` and ``rx_fcs_errors``.
     - medium
     - A frame that the MAC sees in its first two cycles after reset, which started at or before the edge that released the domain, is discarded up to the end of its RX_DV.
     - I/O unit test ``tb_rx_after_reset`` (releases at seven points in the preamble and the run of 0x55 and nine around a 0xD5 at byte 14, on a network and a gateway port, and a frame on the first enabled edge; 33 errors on the previous MAC)
   * - B12
     - A one-word SPI read of ``LAST_REFUSED_HI0`` and then a one-word read of ``LAST_REFUSED_LO0`` returned another port's low word. The SPI target fetched the next address at the start of every data word and once more after the last, so a read of A also read A + 4 and A + 8, and the read of ``LAST_REFUSED_HI1`` that nobody asked for moved the capture to port 1.
     - medium
     - Fetches have no side effect. A fetch of ``LAST_REFUSED_HIp`` copies the fragment's low word into a pending register of the stage, and only the take, at the first rising SCK edge of that word, sets the port of the low word and moves the pending word to the capture. The next word is fetched 8 SCK cycles before its first bit, so no fetch falls between a fetch and its take.
     - CI case ``budget_last_refused_split_reads`` (fails on the previous target); host unit check of takes on one-word and four-word reads; budget stage planted fault ``low_word_on_fetch``
   * - B13
     - A 64-byte cut-through frame, 20 us idle so that C2 sits near its cap of 4,096, then ``FAST_CAP`` = 1,000 and a first fragment of cost 1,494. The credit took the headroom, cap less credit, as unsigned, so below a lowered cap it read as a large number and the fragment passed against a credit above the cap. ``CREDIT_CAP`` behaved the same.
     - medium
     - Each event caps both credits at their registers, min(cap, credit + elapsed), and a released record caps C1 before it pays.
     - tracker unit scenario ``credit_lowered_caps``; CI case ``egress_cap_lowered`` (fails on the previous credit)
   * - B14
     - ``CREDIT_CAP`` = 0x01000000 read back as written, while the trackers acted on bits 23:0, so a cap that reads as 16,777,216 acted as 0.
     - low
     - ``CREDIT_CAP`` and ``FAST_CAP`` keep bits 23:0 and read zeros above. The register table gives the width of every field, and unused bits read as zero.
     - host unit test (both caps written with bits 31:24 set); CI case ``egress_cap_width`` (fails on the previous registers)

Link review
-----------

The links of section Links to the shared units of the specification were reviewed on their plan, with the specification, before the RTL was written. The plan then put the tracker and the release context of a pair behind one credit link with strict tracker priority, let the SRAM links drain after a storage reset by a timing argument alone, and held only DELETE for writes already accepted into the link.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 32 23

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - L1
     - All four ports release large reordered datagrams at once (45 records of 1,514 bytes each), so the queue serves a pair about every 4.8 cycles. While its tracker waits for a lookup, the release context takes all 16 credits, and each later tracker step waits behind 16 release reads (about 77 cycles). A resume job grows to about 720 cycles against 300.
     - high
     - At most 8 release reads may be in flight per pair, which keeps a release at wire rate (5 are needed) and bounds what stands ahead of a tracker request to 8.
     - link unit test of ``pair_sram_port`` (limit of 8); egress unit test ``tb_release_pairs`` (four pairs releasing 64-record datagrams at once beside tracker traffic, with the tracker first and at most 8 release reads in flight); long case ``long_rated_load`` with the tracker lag check (``runs/long_runs.md``). No top-level case releases large datagrams on all four ports at once.
   * - L2
     - ``sram_clk`` held in reset for 3,000 core cycles. The index clear ends first, pair 1 inserts into a slot and queues its new descriptor, and on restart the round robin lets pair 1's words in before pair 0's older write-back to the same slot, which overwrites the new descriptor.
     - high
     - The index clear of a storage reset starts only when no pair has a write outside the queue (see L9 for the whole sequence).
     - ``reset_sram``, ``reset_core``; testbench link monitor (every write in the queue at the clear); protocol model ``record.m`` variant 19
   * - L3
     - A request of a running job waits in a link across a storage reset and is granted after the clear. An insert then creates an entry for the job against the empty index, and a DELETE or POISON reaches a cleared slot.
     - medium
     - Superseded by L9: running jobs are aborted before the clear and their requests are answered against the old table. DELETE and POISON change only a valid entry of their own port.
     - protocol model ``record.m`` variants 13 and 20; ``reset_sram``
   * - L4
     - Read data has no flow control. If the release context asked for reads only by free egress words, 16 reads could be in flight before the first answer returns 30 cycles later.
     - medium
     - No change. The release context reserves its drain buffer space at each read grant, so reads in flight never exceed free space.
     - egress unit test ``tb_release_pairs`` (the egress of pair 3 stalls with large records until its drain buffer is full, and every word it releases is compared)
   * - L5
     - A held-record write still waiting in the tracker's register while the release command is written. In a cycle where the tracker presents nothing, a release read could overtake the write and stale ring data would leave with a fresh FCS.
     - medium
     - The tracker writes a release command only when its request register is empty, so every word of the released records is in the link first. The tracker also keeps priority at the pair's port.
     - link unit test of ``pair_sram_port`` (no read overtakes a pending write); ``split_chain_orders``, ``r3_split_chain_last_first``
   * - L6
     - A descriptor write-back still waiting for a credit is not counted as a write in flight, so DELETE could leave and another port could claim the slot before the write-back lands.
     - low
     - DELETE also waits while the tracker's register holds a write.
     - link unit test of ``index_link`` (DELETE held)
   * - L7
     - If the read count fell a cycle before its tag was popped, a 33rd tag could be pushed.
     - low
     - No change. The count and the tag pointer move on the same answer.
     - link unit test of ``pair_sram_port`` (32 reads)
   * - L8
     - A port flush no longer withdraws an index request that has left the tracker. An insert in the link then completes during the flush and adds one entry that the sweep counts as ``dgram_flushed``.
     - low
     - Accepted and specified: a request that has left the tracker always completes, the tracker waits for its answer, and the epoch moves only after. The fragment of such a job arrives inside the optional window that the reference model keeps around a port reset, so the model does not compare the ``dgram_flushed`` count of its entry.
     - ``rx_clock_stop_network``; protocol model ``record.m``
   * - L9
     - Found by the record protocol model after the link change. Port 0 holds fragment 0 of a datagram with a paused walk, and fragment 1's LOOKUP is granted. A storage reset then clears the index and empties the ring, but the answer still brings the old slot: the job reads the descriptor, completes the walk and writes a release command, and a record from before the reset would leave after it.
     - high
     - A storage reset aborts every tracker's job as a port flush does, the index answers the requests already sent against the old table, and the index clear and ring clear start only when every tracker has acknowledged and no pair has a write outside the queue. The release contexts discard until the clear starts.
     - protocol model ``record.m`` (variant 17 is the sequence before this fix); ``reset_sram``, ``reset_core``; testbench link monitor
   * - L10
     - Found by the record protocol model. A port flush aborts a job whose DELETE is already in its link. The DELETE removes the entry, but the aborted tracker counts nothing, so the datagram is never counted.
     - medium
     - The answer to a DELETE carries whether it removed the entry, and the tracker counts ``dgram_complete`` on that answer, in the job and in the abort.
     - protocol model ``record.m`` variant 18, and ``delete_in_port_flush``: a testbench hook sets the port's receive reset request in the core cycle after the link takes the DELETE, and a probe fails the run unless the flush finds the DELETE in the link. The flush aborts the job on network port 0 and finds the fragment already passing on port 1, and ``dgram_complete`` counts each datagram once. With the count removed from the tracker's abort state in a copy of the RTL, the case fails.

Later release
-------------

The plan of the per-source /64 fragment budgets was reviewed against the requirements and the specification of release 1.0, by working cases through it, before its specification was written. Rows P1 to P5 are the faults shown then. Rows P6 to P9 record where the specification departs from that plan in a rate, a table, a crossing or an order, with the case that made the change necessary, so that each departure is reviewed in turn. Rows Q1 to Q8 come from a review of the budget's specification, made before its RTL, and row Q9 from a fault found after it. The top-level cases named below are written and decided by the model, which ``tests/model/test_budget_cases.py`` checks, and every CI case among them passes on the RTL in ``make sim``. The long case ``long_source_flood`` passes on the RTL (``runs/long_runs_budget.md``), and ``make budget-faults`` shows each CI budget case failing on a fault planted for it (``tests/mutants/budget_cases.tsv``). The unit scenarios of the budget stage named below are in ``tests/unit/budget/tb_source_budget.v`` and pass in ``make unit-budget``, and ``make -C tests/unit/budget planted`` shows each of them failing on a fault planted in a copy of the stage. The walker's scenario ``budget_wait`` is not written. The model unit tests in ``tests/model/test_budget.py`` exist and pass.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 32 23

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - One source floods network port 0 with 106-byte non-first fragments at about 990,000 per second, while a hundred other sources send 30,000 per second in all, each inside a per-source rate of 3,000 per second. With the budget behind the port policer, the policer admits about 29% of every stream in arrival order, so the other sources lose 71% of their fragments as ``drop_rate`` before the budget sees them, and only 8.6% of their two-fragment datagrams complete.
     - high
     - The budget is step d of the fragment checks, after the walker's own checks and before the fragment-rate policer, which is charged only for fragments that the budget admits. The walker asks the port's budget stage at its close step and waits for the answer, 9 cycles and at most 17, because the stage hashes the prefix and walks the slice while the rest of the frame arrives. A token taken by an admitted fragment stays taken when the policer or the buffer check then drops it.
     - long case ``long_source_flood`` (one source at twice the port's rate, 60 others completing every datagram) and CI case ``budget_port_policer_order``; model unit tests ``test_token_taken_when_port_policer_refuses`` and ``test_refused_fragment_does_not_charge_port_policer``
   * - P2
     - Rate 31,250 per second (one token per 32 us tick of ``gtime``), burst 1, a source sending every 10 us. Tick boundaries at 5 + 32k us pass the fragments at 10, 40 and 70 us, and boundaries at 15 + 32k us pass those at 20, 50 and 80 us. The model knows the stamps, not the phase of ``gtime`` against them.
     - high
     - A bucket's time is the slice ``stamp[s+10:s]`` of the port's own byte stamp at the fragment's SFD, and the refill ``e x R`` uses only differences of those slices, so refills add up exactly.
     - CI case ``budget_refill_limits``, burst and refill at the smallest and the largest rate settings; model unit tests ``test_refill_and_refusal``, ``test_burst_cap`` and ``test_ticks_telescope``
   * - P3
     - A 10-bit time wraps every 32.77 ms. Rate 10,000 per second, burst 16, a video sender of eight-fragment datagrams every 33.33 ms: each gap reads as 17.7 ticks, refills 5.65 tokens, and every datagram loses two or three fragments at 2.4% of its budget.
     - high
     - A refresh pass on port B visits every bucket within 22.8 us and sets any bucket at least half a wrap old to full. Burst over rate is at most a quarter of the wrap (B at most 2R, refused at the write), so the pass changes no decision. The specification derives both margins.
     - CI case ``budget_wrap_periodic`` (slice 4, a wrap of 262 us, idle gaps of 2,050 and 4,100 ticks); model unit tests ``test_wrap_periodic_sender_by_hand`` and ``test_wrap_periodic_sender_case``
   * - P4
     - Burst two, rate 1,000 per second. Fragment F1 of source S is in its job when the host resets the port. Whether F1's bucket write happened depends on the core cycle of the SPI write, and 100 us after the port returns, S's two-fragment datagram loses its second fragment in one case and not in the other. The receive reset also restarts the port's stamp, so every stored time of that port is meaningless.
     - medium
     - A flush of a port sets that port's table to full, and a storage reset sets all four, so no decision after the clear depends on the cycle of the abort. A fragment decided within 1 us of the clear is open in the model, which keeps the bucket as a range.
     - CI case ``budget_flush_and_storage_reset``, which fails without the storage-reset term of the clear but passes without the port-flush term, so no top-level case shows the flush clear (``tests/mutants/README.md``); model unit tests ``test_port_flush_sets_table_full`` and ``test_fragment_decided_at_a_storage_reset_is_in_doubt``
   * - P5
     - Rate 3,000 per second. A victim /64 sends 200 fragments per second and an attacker 30,000 per second with sources inside the same /64. The shared bucket admits about 10% of each stream, so about 1% of the victim's two-fragment datagrams complete, where release 1.0 passed them all.
     - medium
     - None. A per-source budget cannot tell a spoofed source from the real one, and admitting fragments over the budget while the port is lightly loaded would let one source fill the shared index below the port's rate. The specification states the limit, and ``LAST_REFUSED_HIp`` and ``LAST_REFUSED_LOp`` show the shared prefix to the host.
     - CI case ``budget_shared_prefix``, two sources in one /64 sharing one budget, and ``budget_bucket_collision``, two /64s in one bucket
   * - P6
     - The plan clears a table by writing it while the port's fragments wait. Written through port B, 1,024 buckets take 11.4 us. A key write at rated load stops every walker with a fragment at its close step, and a 1,518-byte unfragmented frame behind it leaves after 13.4 + 11.4 = 24.8 us, against the 16 us limit.
     - high
     - Departure. Each bucket carries a generation. A clear flips the port's generation in one cycle, a bucket of an older generation reads as full with a refused count of 0, and the refresh pass rewrites each such bucket within 22.8 us. No clear waits for the pass (rows Q2 and Q9). A core reset writes the table through both ports in 512 cycles, before the budget can be enabled again.
     - CI case ``budget_key_write`` (key and three shape writes at rated load, unfragmented frames within 16 us) and model unit test ``test_key_write_sets_table_full``; unit scenario ``clear_flip`` of the budget stage (a bucket emptied before 32 clears a pass apart is full after the generation wraps, planted fault ``stale_kept``)
   * - P7
     - The plan clears a table at power-on, storage reset, port flush and key write. The host changes the slice of port 0 from 15 to 4 in mid-traffic. Every stored time holds stamp bits 25:15 and is now compared with bits 14:4, so the elapsed time of a bucket touched 10 ms earlier is arbitrary, and the model cannot follow it.
     - medium
     - Departure. A write of ``BUDGET_SHAPEp`` that is taken also sets port p's table to full. A write that breaks the burst or slice rule is ignored, so a refused write clears nothing.
     - CI cases ``budget_origin_phase`` and ``budget_key_write``, whose shape writes are taken and clear the table; model unit tests ``test_shape_write_sets_port_table_full`` and ``test_refused_shape_write_changes_nothing``
   * - P8
     - The plan's refresh pass sets buckets older than half the wrap to full, but the core has no time in ticks of the port's stamp while the port is idle. A port idle for 1.2 wraps would show a last-used bucket as 0.2 wraps old to the next fragment, which gets a partial refill where the model gives a full one.
     - medium
     - Departure, a new crossing per network port: bits 31:4 of the byte stamp cross into ``core_clk`` as a Gray count through a two-flop synchronizer, and the pass slices it as a fragment's stamp is sliced. The count changes once every 16 byte times, so the receiving side never sees two changes at once.
     - CI case ``budget_wrap_periodic``, whose gaps are idle and longer than the wrap; the crossing list of the clock and reset plan and ``make crossings`` on the first routed run with the stage, not run yet
   * - P9
     - The pass is harmless only if the next fragment after a pass write is decided long enough after the bucket turned half a wrap old. At slice 0 (8 ns ticks, a wrap of 16.4 us) a 1,536-byte fragment takes 12.5 us from SFD to decision, more than a quarter of the wrap. A bucket that turns half a wrap old and is set full while the fragment is received admits it, where the model, which refills from the stamps for less than the burst, refuses it.
     - medium
     - Departure in an order: the walker decides every fragment within 15 us of its SFD (the longest frame 12.5 us, the RX FIFO and the walker 2 us, a flip and a hash computed again 0.3 us), and the slice is at least 4, so that a quarter of the wrap is at least 65.5 us and covers that delay at every setting.
     - CI case ``budget_refill_limits`` at slice 4; walker unit scenario ``budget_wait`` measuring the close step with the stage answering late, not written
   * - Q1
     - The byte stamp counts from the release of the receive reset, an unknown value N0 at the model's time 0, and restarts at every flush. At s = 13, one token per tick and burst 1, two fragments of one source with SFDs 102 byte times apart admit both when a multiple of 8,192 falls between their stamps and refuse the second when none does, so the model cannot decide ``stamp[s+10:s]``.
     - high
     - The stage latches per port the SFD stamp of the first fragment that reaches step d after each clear (the origin), and the tick is ``(stamp - origin)[s+10:s]``, as is the refresh pass's ``now``. A fragment read whole before its port's flush and decided after the flip is admitted without a bucket update and never sets the origin, because its stamp is of the old count. The model slices stamp less origin and keeps the candidate origins as a range where the first fragment is in doubt.
     - model unit tests ``test_ticks_count_from_origin``, ``test_ticks_count_from_origin_case``, ``test_origin_in_doubt_gives_a_tick_range`` and ``test_flush_origin_comes_from_new_fragments``; CI case ``budget_origin_phase`` (the same pair at eight phases of the first SFD, one of which straddles a tick boundary of the raw count for any start value); unit scenario ``origin`` of the budget stage, with a flushed fragment first after a clear that must not set the origin (planted faults ``origin_from_old`` and ``raw_ticks``)
   * - Q2
     - A ``BUDGET_KEY`` write and then a ``BUDGET_SHAPE0`` write 7.1 us later: with one generation bit the second clear waits for the rest of the pass, 22.8 - 7.1 = 15.7 us, so a 1,518-byte frame behind the waiting fragment gains at least 15.7 + 0.9 = 16.6 us, and up to 29.1 us with a fragment in transmission ahead of it, against 16 us. A flush after a key write can hold the walker long enough to overflow the RX FIFO.
     - medium
     - The generation takes its bits from the refused count. With two bits a fourth clear within one pass still waited (row Q9), so it has five, and the refused count six, saturating at 63. A clear advances g mod 32 and never waits for the pass.
     - model unit tests ``test_clears_within_a_pass_take_effect_at_once`` and ``test_refused_count_saturates``; CI case ``budget_key_write`` (four clearing writes at rated load, the fourth 26 us after the first, unfragmented frames within 16 us); unit scenario ``clear_flip`` of the budget stage, as in row Q9
   * - Q3
     - A fragment reads its bucket at generation 0, a flip moves the port to 1, the pass then visits the bucket and writes it full at 1, and the fragment writes it back with generation 0 and 2 tokens. The next flip back to 0 revives the 2 tokens where the model gives a full bucket.
     - medium
     - A flip takes effect only in a cycle in which no port-A update of the port is in flight, at most 13 cycles later, or 17 where the hash is computed again, so every port-A write after a flip carries the new generation, and a fragment writes back the generation in force at its request. A pass write is dropped if port A holds the bucket, from its read to its write, in any cycle of the pass's read-to-write window. The delay lies inside the 1 us that the model's refusal and doubt windows leave around every clear.
     - model unit test ``test_settings_taken_at_the_close_request``. A flip inside an update is a core-cycle race that no top-level case can place; unit scenario ``flip_in_flight`` of the budget stage (a clear in each of 12 cycles from the request, the fragment decided on the old table and the next three on the cleared one, and no generation change while an update is in flight, planted fault ``flip_in_flight``) and ``pass_meets_update`` (the pass visiting the bucket of an update from before its read to after its write, planted fault ``pass_over_update``)
   * - Q4
     - A 1,500-byte fragment of source S whose bucket is empty. A ``BUDGET_KEY`` write takes effect 6 us after its SFD, after the prefix handoff and 6 us before its end. The hardware decides it with the old key against the cleared table, where the model takes the new key and the full table, and the two can differ in bucket and in decision.
     - medium
     - A flip or a change of the port's enable bit discards a precomputed hash and slice, and the stage computes the hash again at the close request, 8 cycles more once per write. Every fragment is decided wholly with the settings in force at its close request. A recomputing fragment takes at most 54 walker cycles, within the 56 of a minimum frame.
     - model unit test ``test_settings_taken_at_the_close_request`` (a key write and an enable in the middle of a 1,482-byte fragment, and a write after its end that is refused); CI case ``budget_key_write`` (the key write takes effect in the middle of a 1,482-byte fragment of a source with an empty bucket, which passes); unit scenarios ``recompute_flip`` and ``recompute_enable`` of the budget stage (the bucket of the new key, 8 cycles more for the hash, planted faults ``keep_hash_on_flip`` and ``keep_hash_on_enable``)
   * - Q5
     - At s = 4 a tick is 128 ns. With ``now`` up to 1 us behind, a fragment whose SFD is 0.6 us before the pass reads its bucket has an age of -3 ticks, which is 2,045 modulo 2^11 and at least 1,024, so the pass sets a bucket full that the fragment has just emptied.
     - low
     - The crossed stamp lags by under 0.5 us, bits 3:0 included, as given in the crossing list. The pass writes a bucket full only for ages of 1,024 to 1,983 ticks, and takes 1,984 and above as negative. A bucket that turns half a wrap old is written by an age of 1,206 ticks at s = 4.
     - not covered at the top level, because the pass changes no decision that the ports show; unit scenario ``pass_age_negative`` of the budget stage (ages of 1,023, 1,024, 1,983 and 1,984 ticks, with the origin 8 byte times past a boundary of the crossed count, planted faults ``negative_age_old`` and ``now_without_origin_low_bits``); ``make crossings`` on the first routed run with the stage, not run
   * - Q6
     - A port's budget is disabled for 600 ms at s = 15 (a wrap of 537 ms) and enabled again. If the pass stopped while the budget was off, a bucket last used 600 ms before would show an age of 63 ms, 120 ticks, and refill only 94 tokens in 1/256 where the model fills it.
     - low
     - The specification states that the pass runs whatever ``BUDGET_CONTROL`` holds, and that the model relies on this.
     - CI case ``budget_disabled_refill`` (a wrap of 262 us at s = 4, the budget off for 2,064 ticks after the bucket's last update, and twenty fragments passing while it is off); unit scenario ``pass_disabled`` of the budget stage (planted fault ``pass_when_enabled``)
   * - Q7
     - A source refused 600 times since the last clear shows 63, and the host cannot see refusals after saturation without a clear, which also fills every bucket of the port.
     - low
     - None in this release. The count marks heavy buckets and is not an accounting counter. ``drop_source_budget`` counts every refusal exactly, a saturated count still marks the buckets refused most since the last clear, and a clear on read would race the fragment updates of the same bucket. The specification states the limit where it describes what the host sees.
     - model unit test ``test_refused_count_saturates``; the budget stage's unit test (515 refusals read back as 63)
   * - Q8
     - A host that reads ``VERSION`` cannot tell the budget registers from release 1.0, because it still reads 0x00010000 although the map has grown.
     - low
     - ``VERSION`` reads 0x00020000. With the budget disabled every output matches release 1.0 except that register, which the specification states. The model's reads after a core or host reset and the testbench's setup check expect the new value.
     - ``reset_core`` and ``reset_host`` (the read after the reset), model unit test ``test_reads_after_core_and_host_resets``, the testbench setup check of every case in ``make sim``, and the host block's unit test
   * - Q9
     - A ``BUDGET_KEY`` write, a ``BUDGET_SHAPE0`` write 7.1 us later and two stops of port 0's receive clock within the next few microseconds clear port 0 four times within one pass. With a two-bit generation the fourth flip waits until the pass has swept the first clear's generation, and the stage answers no request of the port meanwhile, so a short fragment at the walker's close step and a 1,518-byte frame behind it wait up to 22.8 us, 36.4 us in all against 16 us. A stopped clock is a link event that the host cannot space.
     - high
     - The generation has five bits (row Q2). A generation comes back 32 flips after the flip that left it, and the clears of one port make at most 20 flips in one pass (flushes from stopped clocks at least 2 us apart, host writes that clear the port at least 7.1 us apart), so the pass has always swept it and no flip waits for the pass. The latency bound is 13.7 us for any sequence of clears. A walker that parks the waiting fragment and reads on was not enough, because a second fragment must be decided after the first and holds the frames behind it. The model refuses stimulus that clears a port 32 times within 24.8 us, which only forced ``sram`` resets can make.
     - unit scenario ``clear_flip`` of the budget stage (eight clears about 180 cycles apart within one pass, each taking effect at once and the next fragment answered as usual, with a bucket emptied before them still full after the eighth, planted fault ``generation_four``; 32 clears a pass apart bring the generation back, planted fault ``stale_kept``); model unit tests ``test_clears_within_a_pass_take_effect_at_once``, ``test_flushes_within_a_pass_take_effect_at_once`` and ``test_clears_faster_than_the_device_are_refused``; CI cases ``budget_clear_latency``, ``budget_clear_latency_release``, ``budget_clear_latency_between`` and ``budget_clear_latency_host``, of which ``_release`` and ``_between`` missed the limit with the two-bit generation (18.0 and 18.7 us) and pass with five bits (5.7 and 6.4 us, ``runs/budget_clear_latency.md``)
