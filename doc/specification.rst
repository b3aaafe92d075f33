IPv6 Fragment Screen Specification
==================================

The fragment screen is an inline card between four network-side and four gateway-side gigabit PHYs. Network port n and gateway port n form pair n. Every frame that arrives on a network port is walked, screened and sent to the gateway port of its pair, and every frame that arrives on a gateway port goes back to its network port through the return-path checks. The device is an LFE5U-85F, speed grade 8, in the CABGA381 package. Datagram state is kept in an external 1M x 36 ZBT SRAM, and a host configures the card through an SPI target.

This document gives the behaviour you can see at the ports and registers, the formats of the state the design keeps, and the arithmetic behind its sizes. It is written so that the reference model and the RTL can be built from it independently. Ports, registers and counters are listed in the interface specification, and pins in the pin and bank plan.

Clocks and time
---------------

Eleven clocks run in the design. They are unrelated for timing purposes, and every crossing between them is an asynchronous FIFO with Gray-coded pointers or a two-flop synchronizer on one bit or on a Gray-coded count. A Gray value that crosses changes in at most one bit per clock of its source. A crossing FIFO whose writer commits several words at once therefore shows them to the reader one per write clock, faster than a transmitter reads them.

========================  =========  ============================================================
Clock                     Frequency  Logic
========================  =========  ============================================================
``net_rxc[3:0]``          125 MHz    network RGMII capture, receive MAC, RX FIFO write side
``gw_rxc[3:0]``           125 MHz    gateway RGMII capture, receive MAC, return-path checks
``tx_clk``                125 MHz    all eight transmit MACs and egress FIFO read sides
``sram_clk``              150 MHz    SRAM controller, SECDED
``core_clk``              90 MHz     walkers, trackers, index, release contexts, egress merge, host
========================  =========  ============================================================

Two time bases are used for decisions.

The byte stamp is a 32-bit counter in each receive domain. It counts one per receive clock cycle, which is one byte time (8 ns), and it is zero after the domain's reset. The stamp of a frame is the counter value in the cycle in which its SFD is seen. The policers and the egress credit use only differences between stamps of one port, and the per-source budget uses only the difference between a stamp and its origin, a stamp of the same port taken after the last clear of its table (section Time base and shape). Every rate decision therefore depends on the stimulus alone, and the reference model reproduces it exactly although the counter's value at the start of a test is unknown.

The global time ``gtime`` is a 10-bit counter in ``core_clk`` that advances every 2,880 cycles (32 us) and wraps. It is Gray-coded and synchronized into every receive domain, and the receive MAC latches it at the SFD. Ages of datagrams and of ring blocks are ``(gtime_now - gtime_then) mod 1024`` in 32 us units. The timeout register ``TIMEOUT`` holds T in milliseconds (1 to 25), and the threshold in units is ``thr = ceil(T * 125 / 4)``.

Frame path
----------

Receive
~~~~~~~

The receive MAC strips the preamble and SFD, checks the FCS and packs the frame into 36-bit stream words for the core. A frame keeps its FCS. Frames longer than 1,536 bytes (destination address to FCS) are cut at 1,536 bytes and marked truncated. The FCS is checked over the whole frame, also past a cut at 1,536 bytes.

A frame starts at a 0xD5 received with RX_DV high and no RX_ER, after any number of 0x55 bytes (none included), once RX_DV has been low. RXD is ignored while RX_DV is low, so in-band status and false carrier are ignored. A frame whose first preamble byte is captured at or before the receive clock edge that releases the domain reset is ignored up to the end of its RX_DV and counts nothing, so the MAC never takes a 0xD5 byte inside it for the SFD. A frame that starts on any later edge is received.

Every frame inside the core carries two pad bytes of zero in front of the destination address. The IPv6 header therefore starts on a word boundary (padded offset 16, 20 or 24 for zero, one or two VLAN tags), and so does every extension header. The pad never leaves the device.

Every frame FIFO uses one word format, ``{tag[3:0], data[31:0]}``. The earliest byte is ``data[31:24]``.

======  ========  ==================================================================================
Tag     Name      Data
======  ========  ==================================================================================
0x1     SOF       byte stamp at SFD (RX FIFO only)
0x2     DATA      four bytes
0x4-7   LAST      last word, ``tag[1:0] + 1`` valid bytes, left-justified (pad bytes count as valid)
0x8     EOF       status (RX FIFO only): [31] FCS good, [30] RX_ER seen, [29] truncated,
                  [28] overflow, [25:16] gtime at SFD, [15:0] length in bytes without the pad
0xF     ABORT     the frame was cut off; the transmit MAC ends it with TX_ER
======  ========  ==================================================================================

A frame in the RX FIFO is SOF, DATA words, one LAST word and EOF. If the RX FIFO is full, the frame is cut with overflow set in its EOF word.

Classification
~~~~~~~~~~~~~~

The walker of each network port reads the Ethernet header and, for IPv6, walks the extension-header chain. The EtherType is at padded offset 14, and each VLAN tag (0x8100 or 0x88A8) adds four bytes. At most two tags are read.

The walker treats these Next Header values as extension headers:

==========  =====================  =========================================
Value       Header                 Length
==========  =====================  =========================================
0           Hop-by-Hop Options     ``(byte1 + 1) * 8``
43          Routing                ``(byte1 + 1) * 8``
60          Destination Options    ``(byte1 + 1) * 8``
51          Authentication         ``(byte1 + 2) * 4``, must be a multiple of 8
135         Mobility               ``(byte1 + 1) * 8``
139         HIP                    ``(byte1 + 1) * 8``
140         Shim6                  ``(byte1 + 1) * 8``
44          Fragment               8
==========  =====================  =========================================

Any other value is an upper-layer protocol and ends the walk. Value 59 (No Next Header) ends it with four zero bytes as the upper-layer header.

Each frame meets these decisions in order:

#. A frame shorter than 64 bytes is a runt. It is dropped and counted in ``rx_runts``, and it never starts on the gateway side.
#. A frame whose EtherType is 0x88B5, at the outer position or after one or two tags, is dropped and counted in ``drop_shim``. A network sender can therefore never present a forged shim to the gateway.
#. A frame whose EtherType after the tags is not 0x86DD is unfragmented.
#. For IPv6, the packet ends at the IPv6 header plus 40 plus Payload Length, or at the end of the frame data if that is earlier. The walk starts with the Next Header of the IPv6 header. An upper-layer value makes the frame unfragmented. Without extension headers the decision is taken as soon as that byte arrives. After extension headers it is taken when the first word of the upper-layer header has arrived, because only then is the last extension header known to end inside the frame. A header that runs past the packet end, or an Authentication Header whose length is not a multiple of 8, makes the frame malformed: it is dropped and counted in ``drop_malformed``. A fragment header makes the frame a fragment. A fragment header that runs past the packet end makes the frame malformed rather than a bad fragment. Next Header 59 ends the walk and 44 in the fragmentable part is malformed at once, even where the fragment ends before that header's bytes. A chain that ends exactly at the packet end is unfragmented.

Every frame counts in ``rx_frames``, runts and errored frames included. Unfragmented frames go cut-through and leave unchanged, with their original FCS. A bad FCS, RX_ER or truncation is counted (``rx_fcs_errors``, ``rx_errors``, ``rx_giants``) and the frame still goes cut-through. Each of these three counters counts every frame that has its fault, runts included. If its EOF shows RX_ER, truncation or overflow, the gateway transmitter ends it with TX_ER.

Cut-through path
~~~~~~~~~~~~~~~~

The walker writes every word of every frame into the cut-through FIFO of its pair (4,096 words) and into its fragment buffer at the same time. A word in the cut-through FIFO becomes visible to the transmit side only when the walker commits it. On a cut-through decision the walker commits once 64 bytes are written or the frame has ended, and then after every word. On any other decision it rewinds the words it wrote. The transmit MAC therefore sees a cut-through frame only once it has reached its start threshold, and runts never start. The FIFO's write side shows the first word of a commit to the reader one ``core_clk`` cycle after the commit, and all 16 words of the commit at 64 bytes 16 cycles after it.

While the current frame is undecided and 64 or more of its bytes have arrived, the walker raises ``undecided_long``. The transmit MAC starts no fragment while this signal is high, so a frame with a long extension-header chain waits behind at most one fragment, just like any other unfragmented frame. A frame that is known to be a fragment does not count as undecided here, because it can never go cut-through and would otherwise keep fragments from leaving at line rate.

The walker handles one stream word per cycle. A 64-byte cut-through frame takes it 24 cycles (31 behind a queued job), and a short admitted fragment 30 to 37 cycles, against the 57.6 cycles that a minimum frame with an 8-byte receive gap takes on the wire. These figures come from the walker's unit test with a saturated RX FIFO.

Fragment checks
~~~~~~~~~~~~~~~

Fragments are store-and-forward. When the whole fragment has arrived, the walker applies these tests in order and counts the first that fails:

=====  ====================================================================================  =====================
Step   Test                                                                                  Counter
=====  ====================================================================================  =====================
a      FCS bad, RX_ER, truncation or overflow, Payload Length past the frame, no data,       ``drop_bad_fragment``
       M = 1 with a data length that is not a multiple of 8, offset x 8 + data length
       above 65,535
b      atomic fragment (offset 0, M = 0)                                                     ``drop_atomic``
c      first fragment (offset 0, M = 1) with Payload Length below ``MIN_FIRST``              ``drop_small_first``
d      the budget of the source /64 refuses (only while the port's budget is enabled)        ``drop_source_budget``
e      fragment-rate policer refuses                                                         ``drop_rate``
f      no room in the fragment buffer or the job FIFO                                        ``drop_buffer_full``
=====  ====================================================================================  =====================

A fragment that passes all six goes to the tracker of its port as a job. Step a makes sure that a damaged fragment never reaches the policers, the tracker or the egress, where its FCS would be recomputed. Step d is described in section Per-source budget. Step f never fires within the specification's rates (see Derivations).

For a first fragment the walker walks on into the fragmentable part and hands the tracker the result: done with the upper-layer protocol and its first four bytes, paused at the next header, or malformed.

Policers
~~~~~~~~

Both policers are token buckets in 1/16 byte-time units and use only the port's byte stamps. The state is a level L, the last stamp S and a fresh flag that a reset of the port's receive domain sets. At an event with stamp s:

#. If fresh, L becomes the depth and the flag clears. Otherwise ``L = min(depth, L + 16 * ((s - S) mod 2^32))``.
#. S becomes s.
#. If L is at least the cost, L drops by the cost and the event is admitted. Otherwise it is refused and L stays.

==================  =============================  =============================  ======================================
Policer             Cost                           Default cost                   Default depth
==================  =============================  =============================  ======================================
Fragment rate       ``FRAG_COST`` per fragment     6,667 (299,985 fragments/s)    53,336 (``FRAG_DEPTH``, eight fragments)
Held data           ``HELD_COST`` x frame length   80 per byte (25 MB/s)          655,360 (``HELD_DEPTH``, 8 KiB)
==================  =============================  =============================  ======================================

The fragment-rate policer sees every fragment that reaches step e, which with the per-source budget enabled means only the fragments that the budget admitted. The held-data policer sees only fragments that the tracker is about to hold, with the fragment's own stamp, so in-order traffic whose walk completes in the first fragment is never charged.

The walk
~~~~~~~~

Inside the fragmentable part every header starts at a multiple of 8 bytes, so a walk position X is kept in 8-byte units. A walk step at (NH, X) is:

- upper-layer NH: bytes X to X+3 are needed; the walk is done with protocol NH and those four bytes (NH = 59 is done at once with four zero bytes);
- extension NH: bytes X and X+1 are needed; the next NH is byte X and X advances by the header length;
- NH = 44, or an Authentication Header length that is not a multiple of 8: the chain is malformed.

A step whose bytes lie past the end of the fragment being walked pauses the walk at (NH, X). A step whose bytes lie past the end of the last fragment (M = 0) makes the chain malformed.

The chain may use only the first three fragments in offset order. While paused, the walk keeps (NH, X, k, E): k is the order index of the fragment it walked last, and E is where that fragment ends. The fragment that continues the walk is the one whose offset is E. If X lies beyond that fragment as well, the walk skips it (k + 1, new E). A walk that needs a fourth fragment poisons the datagram and counts ``drop_span``. This is detected when the walk actually reaches the end of the third fragment with its chain unfinished; a chain that runs past the last fragment is malformed instead.

Tracker
~~~~~~~

Each network port has a tracker that takes one job at a time. Jobs and cut-through charges reach it in arrival order. For a job the tracker does the following, in order:

#. It hashes the key (port, source, destination, identification) and looks it up in the datagram index. For each candidate that matches, in candidate order, it reads the descriptor and compares the full key. If the datagram is poisoned, the fragment is dropped (``drop_poisoned``).
#. If the key is not found, the tracker inserts it. If no candidate slot is free, the fragment is dropped (``drop_index_full``). Otherwise it writes a new descriptor with one open hole and no walk.
#. The fragment covers ``[offset, offset + ceil(length / 8) - 1]`` in 8-byte units. It must lie inside one hole, and a fragment with M = 0 must lie in the open hole at the end. Otherwise the datagram is poisoned: the fragment counts ``drop_overlap`` and each held record counts ``drop_poisoned``. Duplicates are overlaps.
#. The new hole list may hold at most three holes. A fragment that would need more is dropped (``drop_holes``) and nothing changes.
#. The walk advances. The first fragment brings the walker's result (k = 1, E = its end). A later fragment whose offset equals E resumes a paused walk. After either, the walk continues through held records whose offset equals the new E, read from the SRAM. A malformed chain poisons the datagram (``drop_malformed``), and so does a walk that needs a fourth fragment (``drop_span``).
#. If the walk is done, before or by this fragment, the fragment passes when the egress credit pays for it and is dropped otherwise (``drop_egress``). If this fragment completed the walk, the held records are released in arrival order, each charged in turn. The hole update stands in every case.
#. If the walk is not done, the fragment is held. A datagram that already holds 64 records is poisoned (``drop_records``). If the held-data policer refuses, the fragment is dropped (``drop_held_rate``) but its hole update stands. If the ring refuses the write, the fragment is dropped (``drop_ring``). Otherwise the fragment is written to the port's ring (``frag_held``).
#. When no hole remains and the walk is done, the index entry is deleted (``dgram_complete``).

Every kind of poisoning (overlap, malformed chain, span, records, uncorrectable read) drops the datagram's held records and counts each in ``drop_poisoned``. The last descriptor write-back of a job enters the SRAM queue before the index entry is deleted. A port flush lets an index request that has left the tracker complete, and the tracker acknowledges the flush only after every index answer and outstanding read has returned. The answer to a DELETE says whether it removed the entry, and ``dgram_complete`` counts on that answer, also when the job has been aborted meanwhile. A poisoned datagram stays in the index until it ages out, counts no ``dgram_*`` counter when it does, and its later fragments count ``drop_poisoned``. A fragment refused by the held-data policer or by the ring keeps its hole update and any walk progress made on it. An uncorrectable SRAM read during a job poisons the datagram and drops the fragment as ``drop_poisoned``. Where the uncorrectable word is in the descriptor itself, its record count cannot be known, so the held records of that datagram are dropped without being counted.

Because a record is freed only when no hole remains and the walk is done, a paused walk can never lose the held fragment that it needs next.

Egress credit
~~~~~~~~~~~~~

Each pair keeps two credits in byte times, driven by the stamps of its network port. C1 is capped at ``CREDIT_CAP`` (default 73,728) and bounds everything that is decided to leave. C2 is capped at ``FAST_CAP`` (default 4,096) and bounds the cut-through frames and passing fragments, which wait in on-chip buffers. Events are taken in arrival order. Each event first adds the elapsed byte times to both credits, capped (fresh: both start at their caps), and both credits are floored at -1,048,576.

=====================  ===================  ======================================================
Event                  Cost                 Rule
=====================  ===================  ======================================================
cut-through frame      length + 20          charged to C1 and C2, never refused
passing fragment       length + 28          passes when C1 and C2 both cover the cost, then both pay
released record        length + 28          at the stamp of the completing fragment, after it,
                                            in arrival order; passes when C1 covers it, then C1 pays
=====================  ===================  ======================================================

The 20 and 28 are preamble, gap and, for fragments, the shim. Released records wait in the SRAM and are read as the egress drains, so only C1 bounds them.

Shim
~~~~

A fragment that passes, or a held record that is released, leaves with an eight-byte shim inserted directly after the source MAC address. The egress drops the original FCS and appends a new one.

=====  ===========================================================================
Byte   Content
=====  ===========================================================================
0-1    EtherType 0x88B5
2      [7:4] version 1, [3] first fragment (offset 0), [2] last fragment (M = 0),
       [1] released from hold, [0] zero
3      upper-layer protocol
4-7    first four bytes of the upper-layer header (ports for TCP and UDP, type and
       code for ICMPv6, the SPI for ESP)
=====  ===========================================================================

Transmit
~~~~~~~~

The gateway transmitter of pair n chooses between frames. It starts a cut-through frame when the cut-through FIFO is not empty. Otherwise it starts a fragment from the fragment egress FIFO, unless ``undecided_long`` is high. Inside the egress merge, passing fragments go ahead of released records. A frame is sent as seven 0x55 bytes, 0xD5 and the frame bytes, followed by a gap of 12 byte times, or 11 while the cut-through and fragment FIFOs together hold more than 1,024 bytes. The shorter gap absorbs the 200 ppm between a receive clock and ``tx_clk``. The network transmitter follows the same gap rule with the return FIFO.

A cut-through underrun or an ABORT word ends the frame with TX_ER for its remaining byte times, and the rest of that frame is discarded (``tx_underruns``). How many of the frame's bytes leave before TX_ER is free.

Return path
~~~~~~~~~~~

Frames from gateway port n are stored whole and go to network port n unless they carry EtherType 0x88B5 at the outer position or after one or two tags (``drop_shim_return``), have a bad FCS (``rx_fcs_errors``), RX_ER (``rx_errors``), fewer than 64 bytes (``rx_runts``) or more than 1,526 bytes (``rx_giants``), or do not fit in the return FIFO (``rx_overflow``). A dropped frame counts only the first of these reasons, in the order given. The return FIFO stays beside the gateway port, and the network transmitter reads it through an eight-word credit link in ``tx_clk``, registered at each end and once halfway across the die. The link adds three cycles of latency and is idle for 12 cycles after a flush.

Per-source budget
-----------------

A single sender can take a whole port's fragment rate, its held-data rate and, over a time-out, a large share of the index. The per-source budget gives every source /64 (the upper 64 bits of the IPv6 source address) its own fragment budget on each network port, so that one sender or one subnet cannot crowd out the others. The budget is a token bucket per source, kept in a table of buckets by a budget stage that belongs to the port's tracker. It is off after reset. While bit p of ``BUDGET_CONTROL`` is clear, the walker of port p never asks its stage, and the port behaves as in release 1.0, cycle for cycle. With the budget disabled on every port, every output matches release 1.0 except the ``VERSION`` register, which reads 0x00020000 in this release.

Place in the fragment checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The budget is step d of the fragment checks. It sees every fragment that has passed the walker's own checks (steps a to c), at line rate, and it comes before the fragment-rate policer. At its close step the walker sends the stage the upper 64 bits of the source address, which it latched as the frame went by, and the frame's SFD stamp, and waits for the answer. A refused fragment is dropped, its words are rewound as for any other drop, and it counts ``drop_source_budget``. An admitted fragment has taken one token and goes on to step e. The fragment-rate policer is therefore charged only for fragments that the budget admitted, and a source that floods is refused before it can take the port's 300,000 fragments per second from everyone else.

The token stays taken when step e or f then drops the fragment. The bucket has already been written back by the time the policer answers, and the budget measures what a source offers, not what the port can carry. A refused fragment leaves its datagram incomplete, and the datagram times out like any other that lost a fragment.

Bucket table
~~~~~~~~~~~~

Each network port has 1,024 buckets of 36 bits in two DP16KD, each configured as 1K x 18 in true dual-port mode and placed side by side (bits 17:0 in the first, 35:18 in the second). Port A serves the fragments and port B the refresh pass, the clear and the host reads. The four tables use eight DP16KD.

The other organization that fits two block RAMs, 2,048 buckets of 18 bits, does not hold a bucket. The token count needs 6 integer bits, so that a full bucket carries a whole datagram of 64 KB (46 fragments of 1,448 data bytes), and 8 fraction bits, so that the rate can be set to within 0.4%. With the 5-bit generation that is 19 bits, more than the bucket holds. The 36-bit bucket gives 11 bits to the time, which makes the burst rule below B at most 2R, and 6 to the refused count. The price of the larger bucket is a higher collision chance, which is derived below.

=======  ========================================================================
Bits     Field
=======  ========================================================================
35:31    generation; a bucket whose generation differs from the port's is full
30:25    refused count, saturating at 63
24:14    time of the last update in ticks, bits ``s + 10`` to ``s`` of the
         stamp less the origin
13:0     tokens in 1/256 of a fragment (0 to 63 255/256)
=======  ========================================================================

The bucket of a source is chosen by a keyed hash of its /64 in the style of the index hash, with one lane. One 32-bit key, ``BUDGET_KEY``, serves all four ports. The prefix gives two words, source bits 127:96 first and bits 95:64 second. Starting from ``h = K``, each word w gives ``h = rotl32(h xor w, 7) + K``. Then the pair of finishing steps ``h = h xor (h >> 15)`` and ``h = h + rotl32(h, 11)`` is applied three times, all modulo 2^32, and the bucket is ``h[9:0]``. A sender that does not know the key cannot aim its prefix at a chosen bucket. For example, with ``K = 0`` the prefix ``0x0000000000000001`` gives ``h = 0x600CC198`` and bucket 0x198, and with ``K = 1`` the prefix 0 gives ``h = 0x6B4B1D6B`` and bucket 0x16B.

The index hash finishes once. Here that would leave ``h[9:0]`` all but blind to bits 3 to 7 of the second word, so the 256 /64s of one /56 would fall into about 16 buckets. Finished three times, they fall into 231 buckets under the default key, where a random hash gives 227 on average (model unit test ``test_hash_spreads_one_customer``). The two extra pairs cost the stage four cycles and no logic.

Time base and shape
~~~~~~~~~~~~~~~~~~~

A bucket's time is taken from the port's own byte stamp at the fragment's SFD, measured from an origin. The stage latches, per port, the SFD stamp of the first fragment that reaches step d after each clear of the port's table, and that stamp is the port's origin until the next clear. A tick is 2^s byte times, the tick of a fragment is ``((stamp - origin) mod 2^32)[s+10:s]``, and the stored time wraps every W = 2^(s+11) byte times. The first fragment after a clear is therefore at tick 0. The byte counter starts from an unknown value when a test starts, and from zero again after every flush of the port, so a slice of the stamp alone would put the tick boundaries where no test can know them. Measured from the origin, the boundaries follow from the stimulus. The slice position s is set per port, from 4 (a tick of 128 ns, W = 262 us) to 21 (a tick of 16.8 ms, W = 34.4 s), so a test can run the budget on a short wrap.

A fragment that the walker had read whole when its port's flush started can still reach step d after the flip. Its stamp belongs to the count before the restart, so the walker marks it, and the stage admits it without reading or writing its bucket and without taking its stamp as the origin. The origin after a flush is therefore always a fragment received after the flush.

The host sets the shape of port p in ``BUDGET_SHAPEp``: the rate R in 1/256 fragment per tick, the burst B in fragments, and s. The rate in fragments per second is

    ``rate = R x 10^9 / 2^(s+11)``

so R = 1 to 65,535 gives 0.23 to 15,300 per second at s = 21 and 30,500 to 2 x 10^9 per second at s = 4. A write is taken only when:

- B is 1 to 63;
- B is at most 2R, so that burst over rate, 256 B / R ticks, is at most 512 ticks, a quarter of the wrap;
- s is 4 to 21, so that a quarter of the wrap is at least 65.5 us.

A write that breaks any of these is ignored: the register and the table stay as they were. Read the register back to see that a write was taken.

For a given rate, take the s for which R falls between 128 and 256. A tick then brings half a token to one token, rounding R to an integer changes the rate by 0.4% at most, and the burst rule holds for every burst. Such an s exists for every rate from 30 per second to beyond the line rate. The default shape is R = 200, B = 16, s = 15: 2,980 fragments per second for each source /64 (1% of the port's rate), a tick of 262 us and a wrap of 537 ms.

=========================  ======  =====  ====  =============  ==============
Rate wanted                R       B      s     Tick           Wrap
=========================  ======  =====  ====  =============  ==============
300,000 per second         157     1      8     2.05 us        4.19 ms
2,980 per second           200     16     15    262 us         537 ms
1,000 per second           134     4      16    524 us         1.07 s
30 per second              129     2      21    16.8 ms        34.4 s
=========================  ======  =====  ====  =============  ==============

Decision
~~~~~~~~

For a fragment with tick t whose source falls in bucket b, the stage reads b on port A and, with the port's R, B and generation g:

#. If the bucket's generation is not g, it is taken as full: tokens ``256 B``, refused count 0.
#. The elapsed time is ``e = (t - time) mod 2^11`` ticks, and the level is ``L = min(256 B, tokens + e x R)``.
#. If L is at least 256, the fragment is admitted and tokens become ``L - 256``. Otherwise it is refused, tokens become L and the refused count grows by one unless it is at 63.
#. The bucket is written back with time t and generation g, admitted or refused. g is the generation in force at the request, and it is still in force at the write, because a flip never takes effect while an update of the port is in flight (section Clears).

Because the time truncates the stamp, refills add up exactly: two updates at ticks t1 and t2 give the same level as one at t2. Tokens arrive in steps of R/256 per tick.

Every fragment is decided wholly with the key, shape, enable, generation and origin in force at its close request. The walker hands the stage the two prefix words as they go by, with the frame's stamp, whether or not the port's budget is enabled. The stage latches them, hashes them and walks the fragment's slice while the rest of the frame goes by. The hash takes 7 cycles (the key, two words, three finishing pairs and the result registered). The slice walk subtracts the origin from the stamp two bits a cycle from bit 0 and keeps bits s + 10 to s, in at most 19 cycles from the first prefix word. In the shortest fragment that can reach step d, 67 bytes, at least 10 stream words follow the prefix, and the walker reads at most one per cycle, so the hash is done by the close request, and so is the slice for s up to 13. At s = 20 and 21 the slice is done at most 4 cycles after the request. If the frame is not a fragment or fails steps a to c, both are dropped. The walker asks for the decision at its close step if the port's budget is enabled then. A flip of the port's generation or a change of its enable bit between the handoff and the close request discards the hash, and the stage computes it again from the latched prefix after the request, which adds 8 cycles. The slice needs no second walk. After a flip the fragment is the first to reach step d, so it sets the origin and is at tick 0, and an enable change leaves the origin and the slice as they were. This happens to at most one fragment of a port per register write or flush. One bucket update takes 9 core cycles from the request to the answer at the walker, at most 13 where the slice is done late, and 17 where the hash is computed again:

======  ===========================================================================
Cycle   Step
======  ===========================================================================
0       request registered and taken
1       port A address registered
2       port A read of the bucket
3       read data registered
4       generation check, elapsed ticks, multiplier inputs registered
5       ``e x R`` in a MULT18X18D (11 by 16 bits), product registered
6       refill and cap at the burst
7       compare, take the token or count the refusal, answer and write data registered
8       port A write
9       answer registered at the walker
======  ===========================================================================

Where the hash is computed again, cycles 1 to 8 of the request compute it and the steps above from cycle 1 follow 8 cycles later. Where the slice is done late, they follow at most 4 cycles later. Port A holds the bucket from its read to its write for 7 cycles. The walker's unit test puts a short admitted fragment at 30 to 37 cycles, so with the budget on it takes at most 50, within the 56 cycles of a minimum frame and the 59.8 cycles (83 byte times) of the shortest fragment that reaches step d. A fragment whose hash is computed again takes at most 54, also within the 56 cycles. A fragment that the budget refuses takes as long. The walker waits for each answer before it reads on, so two fragments of one port never meet on one bucket.

Refresh pass
~~~~~~~~~~~~

The stored time wraps, so a bucket that has been idle for a whole wrap would look young again. A refresh pass on port B visits the buckets in turn, one read and at most one write each, and so takes at most 2,048 core cycles (22.8 us) for the 1,024 buckets, plus one cycle for each host read in it. The pass runs on every port whatever ``BUDGET_CONTROL`` holds, so a bucket keeps a valid time while its port's budget is disabled, and the reference model relies on this when the budget is enabled again. For each bucket it visits:

- a bucket of a stale generation is written full (tokens ``256 B``, refused count 0, current generation);
- a bucket whose age ``(now - time) mod 2^11`` is from 1,024 ticks, half the wrap, to 1,983 ticks is written full with its refused count kept;
- any other bucket is left alone. An age of 1,984 ticks or more is a negative age of at most 64 ticks, a bucket that a fragment wrote with a stamp later than ``now``, and is young.

``now`` is ``(now_stamp - origin) mod 2^32`` sliced as a fragment's stamp is, where ``now_stamp`` is the port's current byte stamp as seen in ``core_clk``. Bits 31:4 of each network port's byte stamp cross into ``core_clk`` as a Gray count through a two-flop synchronizer, and bits 3:0 are taken as zero. The stage turns the crossed count into ``now`` with the walk that slices a fragment's stamp, repeated whenever no fragment is being walked. At s = 4 a walk gives ``now`` 10 cycles after its snapshot and the next walk starts 9 cycles after the last, and a fragment's walk can stop one and hold the next back, so ``now`` is at most 37 cycles (0.41 us) older than its snapshot. The crossed count lags the true stamp by under 0.16 us with its missing bits (see the crossing list of the clock and reset plan). ``now`` therefore lags the true stamp by less than 0.6 us, which is at most 5 ticks at s = 4, well inside the 64 ticks that the pass reads as negative. The time that the pass writes into a full bucket does not matter, because a full bucket stays full for any elapsed time. A pass write is dropped if port A holds the same bucket, from its read to its write, in any cycle from the pass's read of it to its write. The fragment has then just updated the bucket, and the next pass looks at it again.

The pass changes no decision, for two reasons.

- A fragment never reads a bucket whose true age has reached the wrap. A bucket that turns half a wrap old is written within one pass and the lag of ``now``, 23.4 us in all or 183 ticks at s = 4, so at an age of at most 1,207 ticks, below the 1,984 at which the pass would take it for young and far below the wrap. At larger s the same time is fewer ticks.
- A bucket that the pass sets full is full for the next fragment anyway. The pass writes only once the age has reached half the wrap. The walker decides every fragment within 15 us of its SFD: the longest frame takes 12.5 us, the RX FIFO and the walker 2 us, and a flip and a hash computed again 0.3 us. So the next fragment finds an age of at least half the wrap less 15 us, which is more than a quarter of the wrap for every s (65.5 us or more at s = 4). By the burst rule a quarter of the wrap refills a whole burst.

The reference model therefore computes the elapsed ticks without the wrap and never models the pass.

Clears
~~~~~~

A port's table is set to full at power-on, at a storage reset, at a flush of that port and when the host writes the key or that port's shape. After a flush the port's stamp restarts, so the stored times and the origin mean nothing, and after a key or shape write every bucket is indexed or timed differently. Every clear also lets the next fragment at step d set a new origin.

=======================================  =======  ====================================================
Cause                                    Ports    Clear
=======================================  =======  ====================================================
``core_clk`` reset, and power-on         all      both ports write every bucket full with generation
                                                  0 in 512 cycles (5.7 us) after the reset ends
storage reset (``CONTROL`` bit 0, a      all      generation flip when the storage reset starts
sequence in ``core_clk``)
port flush (receive reset or stopped     that     generation flip when the flush starts
clock)                                   port
``BUDGET_KEY`` write                     all      generation flip when the write takes effect
``BUDGET_SHAPEp`` write that is taken    p        generation flip when the write takes effect
=======================================  =======  ====================================================

The generation g of a port has five bits. A flip advances it to ``(g + 1) mod 32`` in one cycle, and from then on every bucket of an older generation reads as full with a refused count of 0. A flip takes effect only in a cycle in which no port-A update of that port is in flight, from its request to its write, so it can wait up to 13 cycles, or 17 where the hash is computed again, and a request that arrives while a flip waits is taken after it. Every port-A write after a flip therefore carries the new generation. A fragment whose close request comes after the flip sees the cleared table, and one whose request came before sees the old one.

A flip never waits for the refresh pass. A bucket of a generation that a flip reuses would come back with its old tokens, but after a flip the pass rewrites every bucket of the older generations within one pass, 2,048 core cycles and one more for each host read in it, and a generation comes back only 32 flips after the flip that left it. A stale bucket could therefore come back only if 32 flips of one port fell within one pass, and the clears of one port are far sparser than that:

- A flush starts when the port's receive domain enters reset. Its receive clock must then run for 1 us before the domain leaves reset and stop for 1 us before the watchdog sees it stopped again, so flushes from stopped clocks start at least 2 us apart, 12 in one pass at most.
- Host writes that clear one port take effect at least 7.1 us apart (separate SPI transfers, or words of one transfer three registers apart), 4 in one pass at most, and each clears the port at most twice: a ``CONTROL`` write can start a storage reset and, through the port's reset bit, a flush.
- On the device an ``sram_clk`` reset comes only with a ``core_clk`` reset, whose clear of the whole table starts the generations again.

At most 20 flips of a port fall within one pass, so no flip waits longer than an update in flight, whatever the sequence of clears.

A core reset returns the budget to disabled, and the earliest SPI write that can enable it takes effect more than 7 us after the reset ends, so no fragment waits for the 512-cycle clear. The generation is cleared with it, and the origin is latched again by the first fragment after it.

Enabling or disabling a port's budget does not clear its table or its origin. Buckets keep their tokens and times while the budget is off, the refresh pass keeps running, and they refill from their stored times when it is on again, so the decisions still follow from the stimulus. If the port has had no fragment at step d since the last clear, the first fragment after the enable sets the origin.

What the host sees
~~~~~~~~~~~~~~~~~~

Every refused fragment counts ``drop_source_budget`` of its port, which reaches the counter memory within 2 us like every counter. The stage also keeps the source /64 of the last fragment it refused (``LAST_REFUSED_HIp`` and ``LAST_REFUSED_LOp``, zero after a core reset and kept through the clears), and the host can read the refused count of any bucket through ``BUDGET_SELECT`` and ``BUDGET_COUNT``. A heavy bucket shows where the refusals go, and since the host knows the key it can hash candidate prefixes to find the one behind it. No read clears anything.

The refused count saturates at 63 and only a clear of the port returns it to 0, and the same clear sets every bucket of the port full. The count is an indicator of heavy buckets, not an accounting counter: ``drop_source_budget`` counts every refusal exactly, and a count at saturation still marks the buckets refused most since the last clear. A clear on read would race the fragment updates of the same bucket, so there is none. To measure a new interval, clear the port (for example by writing its shape again) and read the counts again later. The interface specification gives the registers and the outcome where a host read meets an update.

Collisions
~~~~~~~~~~

Two prefixes in one bucket share one budget. With N sources active on a port, and the key unknown to them, a given source shares its bucket with at least one other with probability ``1 - (1023/1024)^(N-1)``:

=====================  ==================  =========================================
Active sources         Shares its bucket   Some two sources share a bucket
=====================  ==================  =========================================
10                     0.88%               4.3%
50                     4.7%                70%
100                    9.2%                99.3%
1,000                  62%                 certain
=====================  ==================  =========================================

A source that shares with one other well-behaved source keeps at least half its budget. A source shares with a given flooding prefix with probability 1/1,024, or about F/1,024 with F flooding prefixes. With 2,048 buckets of 18 bits these figures would halve, but the bucket would not fit (see Bucket table). A new key moves every source to a new bucket.

Limits
~~~~~~

A sender that can use addresses inside a victim's /64 shares the victim's bucket and uses up its budget. No per-source scheme can tell the two apart, and admitting fragments over the budget while the port is lightly loaded would let one source fill the shared index below the port's rate, which is what the budget is there to prevent. The last refused prefix then shows the victim's own /64 to the host.

A sender that holds many /64s (a /48 has 65,536 of them) spreads over all 1,024 buckets without knowing the key, and uses up every bucket if it sends about 1,024 x rate fragments per second, 3 million per second at the default rate. That is above the line rate at the default, but not at rates below about 1,400 per second per source.

The hash is not a cryptographic function. It keeps a sender that is held to its own prefixes from choosing a victim's bucket, but a sender that is free to choose both words of its source prefix can build, from the victim's prefix, another prefix that falls in the same bucket for every key: the two differ in source bits 120 and 95 (for example 2001:db8:0:1::/64 and 2101:db8:8000:1::/64). Such a sender can spoof the victim's own /64 as well, which is the limit above.

Cost
~~~~

The requirements let the trackers and the statistics block grow by a tenth, measured in LUT4 equivalents on each unit alone, before and after. The stage is a small sequential datapath: one hash lane that takes one word per cycle, one walk engine that subtracts the origin from the fragment's stamp or the port's current stamp two bits a cycle, one MULT18X18D for ``e x R``, narrow adders for the refill, the cap, the count and the age, and the pass and clear counters. The walk shifts each pair of bits into place in six more MULT18X18D, one for each half of the stamp, the origin and the Gray count, because a 16-way multiplexer for each would cost about 80 LUT4 equivalents more, and the device has multipliers to spare (the design then takes 32 of its 156). The stage was estimated at 340 LUT4 equivalents before the walk engine, the generation and the hash computed again were added. Measured alone with ``tools/unit_growth.py``, the tracker takes 5,038 LUT4 equivalents against 4,658 in release 1.0 (8.2% more), with 2 more DP16KD and 7 more MULT18X18D, and the statistics block takes 3,958 against 3,677 (7.6% more). Both measurements move by up to about 100 LUT4 equivalents with small changes that leave the function alone, because ABC maps the whole unit at once. The walker gains the hand-off of the prefix words, the flush mark, the request and the new verdict, about 20 LUT4.

Datagram state
--------------

Datagram index
~~~~~~~~~~~~~~

The index holds 16,384 entries in four banks. Each bank is eight 1K x 18 block RAMs in true dual-port mode, organized as 2,048 buckets of two 36-bit entries. A key has one bucket in each bank, which gives eight candidates, numbered ``i = 2 * bank + way``. The slot number ``{bank, bucket, way}`` is also the descriptor number.

========  ================================
Bits      Field
========  ================================
35        valid
34:33     port
32:29     port epoch
28        poisoned
27:18     creation time (gtime)
17:0      tag
========  ================================

The hash of bank b uses its own 32-bit key ``K_b`` (``HASH_KEY0`` to ``HASH_KEY3``). The key words are the source in four 32-bit words from the most significant, the destination likewise, the identification, and the port in the low two bits of the tenth word. Starting from ``h = K_b``, each word w gives ``h = rotl32(h xor w, 7) + K_b``. Then ``h = h xor (h >> 15)`` and ``h = h + rotl32(h, 11)``, all modulo 2^32. The bucket is ``h[10:0]`` and the tag is ``h[28:11]``.

Port A of every bank serves the four trackers in round-robin order, one operation at a time. Each operation reads all four banks and writes at most one entry, and the next operation starts after the previous one's write, so two inserts can never claim one slot.

- A lookup matches a candidate that is valid and has the requesting port, the port's current epoch, the tag and an age below ``thr``.
- An insert takes the first candidate that is invalid or whose age, measured at the index's own gtime, is at least ``thr + 32``, and writes it with the fragment's gtime. The index's gtime is used for this test because an entry of another port written after the fragment arrived would otherwise look aged across the 10-bit wrap. Entries of an old epoch are not free. Claiming a valid aged entry counts ``dgram_timeout`` on that entry's port, unless it is poisoned.
- Delete and poison write one entry.

The index pipeline and the datagram record protocol were model-checked in Murphi before their RTL was written. The protocol model document gives the configurations, what each leaves out, and the rules the checking added, which this section includes.

Port B serves the sweep, which reads every entry at least once per millisecond. It clears a valid entry of an old epoch (``dgram_flushed``) and a valid entry whose age is at least ``thr + 32`` (``dgram_timeout`` unless poisoned). A sweep write is dropped if port A wrote the same bucket between the sweep's read and write, or reads it in the cycle of the sweep's write, and the entry is looked at again on the next pass. The sweep counts an entry only when its write goes through.

A sweep pass reads the 2,048 buckets one every 4 cycles, 8,192 cycles (91 us), if nothing holds it up. The events that the sweep and the inserts count go to the statistics one per cycle per port, and the sweep waits while any port has 16 or more of them pending. A step can add eight events to one port, so a pass that clears a table full of one port's entries is paced by that port's events: 16,384 cycles (182 us), plus one cycle for each entry that the trackers add during the pass, which at the rated 1.2 million fragments per second is under 3 us. A pass therefore takes at most 190 us, unless a storage clear falls in it. The clear holds the sweep for its 2,048 cycles and then while the events of the entries it cleared drain, up to 16,384 cycles, but it leaves the table empty, so the rest of that pass and the whole next pass take about 91 us each.

An entry is timed out for lookups at ``thr`` but becomes free only at ``thr + 32`` (1.024 ms later). A tracker is never more than 1 ms behind its input, so a tracker that is in the middle of a descriptor read-modify-write can never see its slot claimed by another tracker.

External SRAM
~~~~~~~~~~~~~

Every SRAM access is two beats of 36 bits, which carry a 64-bit word and 8 SECDED check bits (codeword bits 35:0 in the first beat, see SRAM controller). The data space is 512K words of 8 bytes.

=========================  ======================================================
Words                      Contents
=========================  ======================================================
0 to 131,071               16,384 descriptors of 64 bytes (descriptor d at 8d)
131,072 + 98,304 p         the held-record ring of network port p (768 KB each)
=========================  ======================================================

A descriptor holds the source and destination (words 0 to 3) and the identification (word 4, bits 63:32). All mutable state sits in the rest of word 4 and in words 5 to 7, and only changed words are written back:

- three holes of 13-bit first and last 8-byte units (last = 8191 is the open end);
- the walk state: not started, paused (NH, X, k, E) or done (protocol, four bytes);
- the address of the last held record (17 bits) and the record count (7 bits);
- two candidate records, the held records with the two smallest nonzero offsets (offset and address), which are exactly the second and third fragments in offset order whenever those are held;
- the poisoned flag.

A held record starts with an 8-byte header and continues with the padded frame, two buffer words per SRAM word. It takes ``1 + ceil((length + 2) / 8)`` words.

=======  ==========================================================
Bits     Header field
=======  ==========================================================
63:47    previous record of the same datagram (ring address)
46:36    frame length
35:25    padded offset of the fragmentable data
24:12    fragment offset (8-byte units)
11:1     data length
0        M flag
=======  ==========================================================

Records are written at the ring's head in arrival order, and a record never wraps (the head returns to 0 instead). The ring is reclaimed by age: it is divided into 192 blocks of 512 words, each block keeps the gtime of its last write, and a record that enters a block younger than ``thr + 21`` units is refused and counted as ``drop_ring``. The tracker forgets a block once its age reaches 960 units (30.7 ms), before the 10-bit age can wrap, so an idle block never causes a false refusal. Since ``thr + 21`` is at most 803 units, a block is refused exactly while its true age is below ``thr + 21``. By that age every record in the block has been released or has timed out, and a released record has left the device. The tracker owns its ring and writes its records through its own SRAM port. Its later reads of a held record are therefore always behind the record's write in the controller's single ordered queue.

To release, the release context of the pair follows the previous-record links back from the last record, reading only headers, then reads the records oldest first as the egress drains. An uncorrectable header during the backward walk breaks the chain at that record. The records whose headers were read before it, which are the newer ones, are released in arrival order and charged as usual. The record with the uncorrectable header and every older one are dropped uncharged, each counted in ``drop_poisoned``.

SRAM controller
~~~~~~~~~~~~~~~

The controller issues ZBT cycles back to back and inserts one idle cycle wherever the direction of the data bus changes, between a write and a following read and between a read and a following write, so the FPGA and the SRAM never drive the data pins in adjacent cycles. The arithmetic is in the I/O budget. The two beats of a word use consecutive ``sram_clk`` cycles. A codeword is ``{check[7:0], data[63:0]}``, so the first beat carries ``data[35:0]`` and the second ``{check, data[63:36]}``. Read data is captured on ``sram_clk`` in the input registers of the data pins and passes one more register before the decoder, because the data pins span the whole top edge; a read returns six ``sram_clk`` cycles after its address leaves. The decoder takes three more cycles: the syndrome, then the correction and the lookup of the syndrome among the columns, then the flags.

Each pair has one SRAM port, shared by its tracker and its release context. The four ports reach one ordered queue in ``core_clk`` through a round-robin arbiter, and requests are served in the order they enter that queue. Read data returns to each requester in order. A corrected single-bit error is counted in ``sram_corrected``; an uncorrectable error is flagged with the data and counted in ``sram_uncorrectable``. A released record with an uncorrectable word is dropped whole and counts ``drop_poisoned``. The other records of the release leave.

Links to the shared units
~~~~~~~~~~~~~~~~~~~~~~~~~

Each pair's walker, fragment buffer, tracker, command FIFO, release context and egress merge are placed in the band of the pair's pins, while the SRAM arbiter sits at the top edge and the index between the bands. Every signal between a pair and a shared unit is therefore registered at both ends, and no ready depends on the other side's valid in the same cycle.

========================  =============================================================================  =========
Link                      Stages                                                                         Latency
========================  =============================================================================  =========
SRAM request              sender register, relay register, 16-entry receive FIFO beside the arbiter      3 cycles
SRAM read data            arbiter output register, relay register, receive register in the pair          2 cycles
index request             sender register, relay register, receive register beside the index             3 cycles
index answer              index output register, relay register, receive register in the pair            2 cycles
========================  =============================================================================  =========

The SRAM request link runs on credits. The sender starts with 16, spends one per request and gets one back, one cycle after the arbiter takes the request from the receive FIFO, through a relay register. The credit loop is 6 cycles, so one pair can fill the queue at the full SRAM rate. The arbiter grants from the FIFO heads and its own registers only. A credit carries a bit that says whether its request was a write, so the pair knows at any time how many of its writes have not yet entered the queue.

In the pair, the tracker has priority over the release context, and a read is accepted only while the pair has fewer than 32 reads waiting for data, of which at most 8 from the release context. A one-bit tag per read, kept in order, steers each answer to the tracker or to the release context. Eight release reads in flight keep a release at wire rate (5 are needed at 0.17 words per cycle and a 30-cycle round trip), and no more than 8 can stand in the link ahead of a tracker request. Four pairs with 32 reads each fill the arbiter's 128 tags exactly.

A tracker has one index request in flight at most, so its index link has one credit, returned by the answer. A request that has left the tracker is always granted and answered.

The index registers its round-robin grant and selects the granted request into its operation registers from that register. Each index request link therefore also tells the index, from its relay register, that its receive register will hold a request in the next cycle. The index chooses the grant a cycle ahead from these signals and from the requests already waiting, so a request is still granted in the cycle it reaches the receive register, and the latency and the operation rate of the index are the same as with a grant decided in that cycle.

The links keep the following orders.

* Every request of a pair enters the queue in the order the pair accepted it.
* The tracker writes a release command only when its own request register is empty, so every word of the released records is in the link before the release context can read any of them.
* A DELETE waits in the pair until none of the pair's writes is outside the queue, waiting in the tracker's register included. The tracker issues nothing while it waits for the answer, so the wait ends within the link's drain time. The last write-back of the datagram is then in the queue ahead of any descriptor write of the slot's next owner.
* A port flush moves the epoch, or sets it owed, only after the tracker has acknowledged and none of the pair's writes is outside the queue. While a move is owed the port's new jobs are refused at the index, so none of them writes the SRAM.
* A storage reset first aborts every tracker's job as a port flush does, and the index answers the requests already sent against the old table. The index is cleared and the rings are emptied only when every tracker has acknowledged and no pair has a write outside the queue, so no job from before the reset meets the cleared index and no old write lands on a new descriptor. DELETE and POISON act only on a valid entry of their own port.

Every link is reset with the core, both ends together. A port flush and a storage reset leave the links running, so that every request in them completes.

Time-outs, flush and resets
---------------------------

Time-out
~~~~~~~~

A datagram is timed out when its age reaches ``thr``. A fragment that arrives for it after that no longer matches its entry and starts a new datagram. The old entry is cleared by the sweep or claimed by an insert once its age reaches ``thr + 32``, and ``dgram_timeout`` counts it then, exactly once, unless it was poisoned. Held records of a timed-out datagram are never released and age out of their ring.

Because ages are counted in 32 us units and the receive ports drift against ``core_clk``, a time-out can move by up to 50 us against the stamps. The reference model refuses stimulus that puts a fragment within 50 us of a time-out boundary.

Port flush
~~~~~~~~~~

When a receive clock stops (no edge seen by a watchdog in ``core_clk`` for 1 us), or the host sets a port's reset bit, that port's receive domain is held in reset. The tracker of a network port aborts its work, and the index then answers the flush in the following cycle, normally by moving the port's 4-bit epoch to its next value. Lookups match only the current epoch, so the port resumes as soon as its clock returns, and the sweep clears the old entries and counts each in ``dgram_flushed``. The flush also sets the port's budget table full (section Clears). Every reset and every stopped clock starts a flush of its own, and one that begins while the port's previous flush is still running starts its flush as soon as that one has ended. None of this uses the SRAM, so the other ports see no change.

An epoch value must not come back while entries of the port with that value remain. The index keeps four registers per port for this.

================  ==================================================================================
Register          Meaning
================  ==================================================================================
``inserted``      the port has written an entry since its epoch last moved
``retired``       how many of the values just below the current one may still be in the table, 0 to 15
``pass_retired``  how many of those the current sweep pass clears
``epoch_owed``    the move of the port's last flush waits for a free value
================  ==================================================================================

A flush of a port that has inserted nothing since its last move leaves the epoch as it is, because the current epoch then holds none of the port's entries. Any other flush moves the epoch and adds one to ``retired``. At the start of each sweep pass, the ``pass_retired`` oldest values are freed if the pass that has just ended dropped no sweep write to an old-epoch entry of the port, and ``pass_retired`` is then set to the number still retired, not counting a value retired in that cycle. A value is therefore free once a whole pass that started after the move that left it has ended clean. A storage clear frees every value and clears the four registers.

A move has to wait only when it would return to the value that the port left 15 moves earlier and that value is still retired. So no flush waits unless 16 moves of one port fall within two sweep passes, which is 182 us when the sweep runs at its own pace and at most 380 us, also across a storage clear, plus one pass of up to 190 us for each pass that dropped a sweep write to one of the port's old entries. Only a flush that follows a new datagram of the port moves the epoch, so a port can take 15 flushes in quick succession, each after new datagrams of its own, without any wait.

A flush whose move has to wait ends at once all the same, and ``epoch_owed`` is set. Until the value is free the index refuses the port's lookups and inserts: a lookup matches nothing and an insert finds no free candidate, so each fragment of the port is dropped and counted in ``drop_index_full``. The move is made in the first cycle in which the value is free, at most two sweep passes after the first of the 16 moves and one more for each pass that dropped a write to one of the port's old entries. Refusing keeps the tracker in step with its input, where holding the port for the same time would leave the tracker up to 380 us behind it, and longer after dropped sweep writes, against the 1 ms that the free margin of the index allows and the 0.6 ms in which an admitted fragment must leave (section Buffers).

Resets
~~~~~~

Each clock domain has its own reset synchronizer, driven by the host reset pin, PLL lock and the domain's own sources. No port accepts a transfer while the logic behind it is in reset. Every crossing FIFO is reset as a unit: a domain in reset sends a flush request to the other side, which clears its pointer, aborts its work in flight and acknowledges. A domain leaves reset only when every FIFO peer has acknowledged. A domain held in reset acknowledges through its reset alone, so a port whose receive clock has stopped never holds up the reset of another domain.

=========================  =====================================================================================
Domain reset alone         Effect
=========================  =====================================================================================
network receive clock      as a port flush; a cut-through frame in progress ends with TX_ER
gateway receive clock      the return FIFO is flushed: return frames queued in it are lost, and one in
                           transmission on the network port ends with TX_ER
``tx_clk``                 every transmitter aborts its frame with TX_ER; frames queued in the FIFOs are dropped,
                           uncounted
``sram_clk``               storage reset: index cleared, rings emptied, every valid entry counted as flushed;
                           outstanding reads complete as uncorrectable; cut-through traffic continues
``core_clk``               storage reset as above, registers and counters return to their defaults, and the entries
                           that it removes then count in ``dgram_flushed``; the
                           cut-through and fragment FIFOs are flushed, so their queued frames are lost and a
                           gateway frame in transmission ends with TX_ER
=========================  =====================================================================================

The ``tx_clk``, ``sram_clk`` and ``core_clk`` rows follow only from the host reset pin or a loss of PLL lock, which reset the whole device, because no pin or register resets one of these domains alone. The ``CONTROL`` storage reset is not a reset of ``sram_clk``. It clears the index and empties the rings as in the ``sram_clk`` row, while the SRAM controller and its crossing FIFOs keep running.

A transmitter that a reset cuts off ends its frame with one byte of TX_ER and then goes idle, so the PHY never passes on a shortened frame as a good one. A storage reset aborts the trackers' jobs, waits for their answers and writes as described in section Links to the shared units, and then clears the index through port B in 2,048 cycles (23 us). The release contexts discard every record of their commands until the clear starts, and the hash keys written to the registers take effect at the clear. The ``dgram_flushed`` pulses of the cleared entries go out one per cycle per port after that, so when one port held every entry its counter keeps rising for up to 16,384 cycles (182 us) after storage is ready again. A fragment whose job is aborted is dropped without a count, and one that reaches its tracker during a storage reset waits for it to finish and is then taken against the empty index.

Counters of the receive and transmit domains cross into ``core_clk`` as Gray counts. The converter in ``core_clk`` takes the synchronized count as its starting point whenever either side is in reset, so a core reset never counts again what was counted before it, and a count that returns to zero in a receive or transmit reset is never read as growth.

Derivations
-----------

Unfragmented latency
~~~~~~~~~~~~~~~~~~~~

The latency of a cut-through frame is measured from its first byte at the receive pins to its first byte at the transmit pins. A fragment can start only while no cut-through frame has reached its threshold and no undecided frame has 64 bytes, so a cut-through frame waits behind at most one fragment. The largest fragment on the wire is 1,536 + 8 (shim) + 8 (preamble) + 12 (gap) = 1,564 byte times, or 12.51 us. The frame itself needs 64 bytes (0.51 us) to reach its threshold, and the pipeline (receive MAC, two crossings, walker, preamble) adds about 0.4 us. The bound is 13.4 us against the 16 us limit. While a backlog from one fragment remains, no further fragment starts, so backlogs never add up.

With the per-source budget on, a fragment at the walker's close step holds up the frames behind it while the stage decides it. A flip waits at most 17 cycles for an update in flight, and a hash computed again costs 8 cycles, 0.3 us together. No flip waits for the refresh pass, whatever the sequence of clears (section Clears), so the bound becomes 13.4 + 0.3 = 13.7 us.

Tracker budget
~~~~~~~~~~~~~~

At 300,000 fragments per second a tracker has 300 cycles per fragment. A typical fragment takes the hash (10 cycles), one index operation (5 cycles of link, up to 16 cycles of round-robin wait), one descriptor read (about 35 cycles for eight words, with a round trip of about 30 cycles) and a write-back of at most four words, about 80 cycles in all. A job makes at most three index operations (lookup, insert and POISON, or lookup and DELETE, which also waits about 6 cycles for the last write-back to enter the queue). A resume walk through two held records adds about four SRAM round trips of 30 cycles, so a resume job takes about 220 cycles. While all four pairs release at once, the SRAM queue serves a pair about once every 5 cycles and up to 8 release reads can stand ahead of a tracker request, which adds about 40 cycles to each dependent tracker step. A resume job then takes about 400 cycles, above the 300 cycles of the average, which the job FIFO and the fragment buffer absorb for as long as the release lasts.

SRAM bandwidth and capacity
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fragment either creates a descriptor (64 bytes written, nothing read) or updates one (64 bytes read, at most 32 bytes written), so descriptor traffic is at most 96 bytes per fragment, 0.92 Gb/s at 1.2 M fragments/s. Held data is 25 MB/s per port at most, written and read once. A record adds 8 header bytes, 2 pad bytes and rounding to 8 bytes, and the worst record rate is reached with 87-byte fragments: 287,356 fragments/s x 104 bytes = 29.9 MB/s per port, or 1.91 Gb/s for four ports both ways. Header reads for release add 0.07 Gb/s and resume reads at most 0.19 Gb/s. The total of 3.09 Gb/s is below the 3.36 Gb/s that the requirements allow at 70% efficiency of the 4.8 Gb/s raw rate.

A ring of 786,432 bytes lasts 26.3 ms at 29.9 MB/s. It must outlive the largest time-out (25 ms, ``thr`` = 782 units = 25.02 ms) plus the reuse margin of 21 units (0.67 ms), so 25.7 ms, which leaves 0.6 ms (18 KB) for the held-data burst (8 KiB of frames), one block of 4 KB and one skipped record at the ring end. The requirements state 30 ms of held traffic from 3 MB at 100 MB/s; that figure assumes no header and no rounding. With them, 30 ms is first reached at 306 bytes and holds for every size from 344 bytes, because the rounding leaves a few sizes in between just under it (29.8 ms at 311 bytes), and the worst case is the 26.3 ms above. The external figure of 30 ms is kept as the requirement, and this arithmetic is recorded against it.

At 1.2 M new datagrams per second the 16,384 index entries last 13.7 ms.

Buffers
~~~~~~~

The fragment buffer of each port (16 KB) holds fragments waiting for the tracker, passing fragments waiting for the wire, and held fragments waiting for their SRAM write. Large fragments arrive at most every 1,564 byte times (1,126 cycles), far slower than the tracker, and the policer admits at most eight small fragments in a burst. Passing fragments and cut-through frames together are bounded by ``FAST_CAP`` plus one frame. The sum stays below 12 KB.

The cut-through FIFO (16 KB) holds at most ``FAST_CAP`` (4 KB), one frame in transmission, one undecided frame and one released record in transmission, about 8.6 KB.

The cap of C1 is the wire time of the largest datagram (45 fragments of 1,514 bytes plus shim, preamble and gap, about 69 KB), rounded up to 72 KiB, so a reordered datagram of any size passes on an idle port. Everything decided to leave is bounded by elapsed time plus the cap, so an admitted fragment leaves within 0.6 ms.

Index exhaustion
~~~~~~~~~~~~~~~~

With eight candidates per key in four independent banks, an insert fails only when both entries of its bucket are taken in all four banks. At occupancy u, a bucket is full with probability close to u squared, so an insert fails with probability close to u to the eighth power: 0.4% at 50%, 1.7% at 60%, 5.8% at 70%, 17% at 80% and 43% at 90%. The reference model computes the exact curve for the real hash, and the exhaustion test compares the design against it.
