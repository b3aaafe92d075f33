Interface Specification
=======================

This document lists what you see at the pins and through the registers of the fragment screen: every top-level port, every register, every counter, the limits of the datagram state, the SPI frame, MDIO, and the outcome wherever two requests can meet on one address or resource. The behaviour behind it is in the specification.

Ports
-----

Port n of a bus uses bits ``4n+3:4n`` of ``*_rxd`` and ``*_txd`` and bit n of the other buses. Pin lists follow port order (bit 0 first).

=================  ===  ====  ========  =========  ===========================================  ================================================================
Port               Dir  Bank  Standard  Clock      Pins                                         Use
=================  ===  ====  ========  =========  ===========================================  ================================================================
``osc_125``        in   6     LVCMOS25  itself     P3                                           125 MHz oscillator, PLL input
``net_rxc[3:0]``   in   7, 6  LVCMOS25  itself     F2 G3 H2 G2                                  network RGMII receive clocks
``net_rx_ctl``     in   7, 6  LVCMOS25  net_rxc    E2 F3 G1 F1                                  RX_DV rising, RX_DV xor RX_ER falling
``net_rxd[15:0]``  in   7, 6  LVCMOS25  net_rxc    H3 H5 G5 H4 E1 D2 D1 C1 J4 J5 J3 K3 K2 J1    receive data, DDR
                                                   H1 K1
``net_txc[3:0]``   out  7, 6  LVCMOS25  tx_clk     F4 E4 M4 L3                                  transmit clocks, edge-aligned
``net_tx_ctl``     out  7, 6  LVCMOS25  tx_clk     E3 D5 N5 L2                                  TX_EN rising, TX_EN xor TX_ER falling
``net_txd[15:0]``  out  7, 6  LVCMOS25  tx_clk     E5 F5 C3 D3 C4 B4 A3 B3 N4 P5 N3 M3 N2 M1    transmit data, DDR
                                                   L1 N1
``gw_rxc[3:0]``    in   2, 3  LVCMOS25  itself     J20 J19 L19 L20                              gateway RGMII receive clocks
``gw_rx_ctl``      in   2, 3  LVCMOS25  gw_rxc     K20 K19 M19 M20                              as ``net_rx_ctl``
``gw_rxd[15:0]``   in   2, 3  LVCMOS25  gw_rxc     J18 K18 G19 H20 E20 F19 F20 G20 L16 L17      receive data, DDR
                                                   L18 M18 N16 M17 N18 P17
``gw_txc[3:0]``    out  2, 3  LVCMOS25  tx_clk     H18 F17 N19 T19                              transmit clocks
``gw_tx_ctl``      out  2, 3  LVCMOS25  tx_clk     H17 G18 N20 R18                              as ``net_tx_ctl``
``gw_txd[15:0]``   out  2, 3  LVCMOS25  tx_clk     J17 J16 G16 H16 E18 F18 D18 E17 P19 P18      transmit data, DDR
                                                   P20 R20 U19 T18 U18 U17
``net_mdc``        out  7     LVCMOS25  core_clk   A2                                           network MDIO clock, 2.5 MHz
``net_mdio``       io   7     LVCMOS25  net_mdc    B1                                           network MDIO data
``gw_mdc``         out  2     LVCMOS25  core_clk   C20                                          gateway MDIO clock
``gw_mdio``        io   2     LVCMOS25  gw_mdc     D19                                          gateway MDIO data
``net_phy_rst_n``  out  7, 6  LVCMOS25  core_clk   B5 C5 K4 L4                                  network PHY resets, active low
``gw_phy_rst_n``   out  2, 3  LVCMOS25  core_clk   E16 F16 N17 R16                              gateway PHY resets
``net_phy_int_n``  in   7     LVCMOS25  async      C2                                           network PHY interrupt, wired-OR
``gw_phy_int_n``   in   2     LVCMOS25  async      E19                                          gateway PHY interrupt
``sram_a[19:0]``   out  0, 1  LVCMOS33  sram_clk   E10 B9 C10 A9 B10 A10 A11 B11 C11 D12 E12    SRAM address; bit 0 selects the beat
                                                   A12 A13 B13 C13 D13 E13 A14 C14 D14
``sram_dq[35:0]``  io   0, 1  LVCMOS33  sram_clk   A6 B6 E6 D6 E7 D7 C6 C7 E8 D8 C8 B8 A7 A8    SRAM data, 36 bits per beat
                                                   D9 E9 C9 D10 E14 A15 B15 C15 D15 E15 A16
                                                   B16 C16 D16 B17 C17 A17 B18 A18 B19 A19 B20
``sram_clk``       out  1     LVCMOS33  sram_clk   D11                                          SRAM clock, 150 MHz
``sram_ce_n``      out  1     LVCMOS33  sram_clk   C12                                          chip enable
``sram_we_n``      out  1     LVCMOS33  sram_clk   B12                                          write enable
``sram_adv_ld_n``  out  1     LVCMOS33  sram_clk   E11                                          load new address (low)
``host_sck``       in   8     LVCMOS33  sampled    R1                                           SPI clock, 8 MHz at most
``host_cs_n``      in   8     LVCMOS33  sampled    T1                                           SPI chip select
``host_mosi``      in   8     LVCMOS33  sampled    U1                                           SPI data in
``host_miso``      out  8     LVCMOS33  core_clk   V1                                           SPI data out, high impedance while CS_n is high
``host_int_n``     out  8     LVCMOS33  core_clk   U2                                           interrupt, active low
``host_rst_n``     in   8     LVCMOS33  async      T3                                           whole-chip reset, active low
=================  ===  ====  ========  =========  ===========================================  ================================================================

Registers
---------

Registers are 32 bits wide at byte addresses. Unused bits read as zero and writes to them are ignored, and so are reads and writes of unused addresses. Where a row gives a register's width as bits [n:0], the bits above n are unused.

==========  ===============  ======  ============  ===================================================================================
Address     Name             Access  Reset         Effect
==========  ===============  ======  ============  ===================================================================================
0x0000      ``ID``           RO      0x49505346    identifies the screen
0x0004      ``VERSION``      RO      0x00020000    register map version 2.0, with the per-source budget registers
0x0008      ``CONTROL``      RW      0             [0] storage reset, write 1 to start, reads 0; [11:8] network port reset, level;
                                                   [15:12] gateway port reset, level
0x000C      ``STATUS``       RO      n/a           [0] PLL locked; [1] storage ready; [11:8] network receive clock running;
                                                   [15:12] gateway receive clock running
0x0010      ``MIN_FIRST``    RW      256           smallest Payload Length of a first fragment, bits [15:0]
0x0014      ``TIMEOUT``      RW      10            datagram time-out in ms; writes outside 1 to 25 are clamped
0x0018      ``FRAG_COST``    RW      6,667         fragment-rate policer cost, 1/16 byte times, bits [23:0]
0x001C      ``FRAG_DEPTH``   RW      53,336        fragment-rate policer depth, bits [31:0]
0x0020      ``HELD_COST``    RW      80            held-data policer cost per byte, 1/16 byte times, bits [15:0]
0x0024      ``HELD_DEPTH``   RW      655,360       held-data policer depth, bits [31:0]
0x0028      ``CREDIT_CAP``   RW      73,728        egress credit C1 cap, byte times, bits [23:0]
0x002C      ``FAST_CAP``     RW      4,096         egress credit C2 cap, byte times, bits [23:0]
0x0030      ``HASH_KEY0``    RW      0x9E3779B9    hash key of bank 0; keys 1 to 3 follow at 0x0034 (0x7F4A7C15), 0x0038
                                                   (0x85EBCA6B) and 0x003C (0xC2B2AE35); new keys take effect at the next
                                                   storage reset
0x0040      ``MDIO_CMD``     RW      0             a write starts a frame: [30] bus (0 network, 1 gateway), [29:28] op (01 write,
                                                   10 read), [25:21] PHY address, [20:16] register, [15:0] write data. Ops 00
                                                   and 11 must not be used.
0x0044      ``MDIO_STATUS``  RO      0             [31] busy, [15:0] data of the last read
0x0048      ``PHY_RESET``    RW      0             [3:0] network PHY resets asserted, [7:4] gateway PHY resets asserted. The pins are
                                                   high while ``core_clk`` is in reset.
0x004C      ``IRQ_STATUS``   RO      n/a           [0] network PHY interrupt, [1] gateway PHY interrupt (pin levels)
0x0050      ``IRQ_ENABLE``   RW      0             ``host_int_n`` is low while any enabled status bit is set
==========  ===============  ======  ============  ===================================================================================

Counters
--------

Counters are 32-bit, read-only, wrap at 2^32 and return to zero on a ``core_clk`` reset. Network port p has its counters at 0x1000 + 0x100 p + 4 c, gateway port p at 0x1400 + 0x100 p + 4 c, and the global counters at 0x1800 + 4 c. The map holds 179 counters.

===  ======================  ============================================================================
c    Network port counter    Counts
===  ======================  ============================================================================
0    ``rx_frames``           frames received
1    ``rx_fcs_errors``       frames with a bad FCS
2    ``rx_errors``           frames with RX_ER
3    ``rx_runts``            frames shorter than 64 bytes, dropped
4    ``rx_giants``           frames cut at 1,536 bytes
5    ``ct_frames``           unfragmented frames sent cut-through
6    ``fragments``           frames with a fragment header
7    ``drop_shim``           frames carrying EtherType 0x88B5, dropped
8    ``drop_malformed``      malformed chains, dropped or poisoning their datagram
9    ``drop_bad_fragment``   fragments with a bad FCS, RX_ER, truncation or illegal lengths
10   ``drop_atomic``         atomic fragments
11   ``drop_small_first``    first fragments below ``MIN_FIRST``
12   ``drop_rate``           fragments refused by the fragment-rate policer
13   ``drop_buffer_full``    fragments with no room in the fragment buffer
14   ``drop_index_full``     new datagrams with no free index slot, and fragments refused while the port
                             waits for a free epoch value
15   ``drop_overlap``        fragments that overlap, poisoning their datagram
16   ``drop_holes``          fragments that would need more than three holes
17   ``drop_span``           header chains that need a fourth fragment
18   ``drop_records``        datagrams that would hold a 65th record
19   ``drop_held_rate``      fragments refused by the held-data policer
20   ``drop_poisoned``       fragments and held records of poisoned datagrams, uncorrectable reads
21   ``drop_egress``         fragments and records the egress credit could not pay for
22   ``drop_ring``           fragments refused by the ring's age check
23   ``frag_passed``         fragments passed at once
24   ``frag_held``           fragments written to the ring
25   ``frag_released``       held records sent
26   ``dgram_complete``      datagrams completed and freed
27   ``dgram_timeout``       datagrams timed out
28   ``dgram_flushed``       datagrams removed by a port flush or storage reset
29   ``tx_frames``           frames sent on gateway port p
30   ``tx_underruns``        frames ended with TX_ER on gateway port p
31   ``rx_overflow``         frames cut because a receive FIFO was full
32   ``frag_rewound``        fragments and held records that the egress merge rewound after they were
                             counted as passed or released, because a transmit reset flushed the fragment
                             FIFO under them; they never leave
33   ``drop_source_budget``  fragments refused by the budget of their source /64
===  ======================  ============================================================================

===  ======================  ============================================================================
c    Gateway port counter    Counts
===  ======================  ============================================================================
0    ``rx_frames``           frames received
1    ``rx_fcs_errors``       frames with a bad FCS, dropped
2    ``rx_errors``           frames with RX_ER, dropped
3    ``rx_runts``            frames shorter than 64 bytes, dropped
4    ``rx_giants``           frames longer than 1,526 bytes, dropped
5    ``return_forwarded``    frames sent on to network port p
6    ``drop_shim_return``    frames carrying EtherType 0x88B5, dropped
7    ``tx_frames``           frames sent on network port p
8    ``tx_underruns``        frames ended with TX_ER on network port p
9    ``rx_overflow``         frames dropped because the return FIFO was full
===  ======================  ============================================================================

===  ========================  ==============================================================
c    Global counter            Counts
===  ========================  ==============================================================
0    ``sram_corrected``        SRAM words with a corrected single-bit error
1    ``sram_uncorrectable``    SRAM words with an uncorrectable error
2    ``charge_overflow``       cut-through charges lost because the charge FIFO was full
===  ========================  ==============================================================

Per-source budget registers
---------------------------

These registers set and read the per-source /64 fragment budget of the network ports, described in the specification, section Per-source budget. Ports are network ports. A write takes effect when its fourth data byte has been received, like every register write.

==========  ======================  ======  ============  ==========================================================================
Address     Name                    Access  Reset         Effect
==========  ======================  ======  ============  ==========================================================================
0x0100      ``BUDGET_CONTROL``      RW      0             [3:0] budget of port p enabled (bit p). The tables are not cleared by a
                                                          change.
0x0104      ``BUDGET_KEY``          RW      0x165667B1    hash key of the source /64, one for all four ports. Every write, of the
                                                          same value too, sets all four tables to full.
0x0108      ``BUDGET_SELECT``       RW      0             [11:10] port and [9:0] bucket that ``BUDGET_COUNT`` reads
0x010C      ``BUDGET_COUNT``        RO      0             [5:0] refused count of the selected bucket, saturating at 63, read from
                                                          the table when this register is read; 0 for a bucket that a clear has
                                                          reached
0x0110      ``BUDGET_SHAPE0``       RW      0x0F1000C8    port 0: [15:0] rate R in 1/256 fragment per tick, [23:16] burst B in
                                                          fragments, [28:24] slice s (a tick is 2^s byte times). A write is taken
                                                          only if B is 1 to 63, B is at most 2R and s is 4 to 21, and then sets the
                                                          port's table to full; any other write is ignored. The default is 2,980
                                                          fragments per second and a burst of 16. Ports 1 to 3 follow at 0x0114,
                                                          0x0118 and 0x011C.
0x0120      ``LAST_REFUSED_HI0``    RO      0             source bits 127:96 of the last fragment that the budget of port 0 refused.
                                                          A read made by the host (section SPI target) also captures bits 95:64 of
                                                          the same fragment for the low word.
0x0124      ``LAST_REFUSED_LO0``    RO      0             source bits 95:64 captured by the last read of any ``LAST_REFUSED_HIp``.
                                                          Ports 1 to 3 follow in pairs at 0x0128, 0x0130 and 0x0138.
==========  ======================  ======  ============  ==========================================================================

A ``core_clk`` reset returns every register of the block to its reset value and sets all four tables to full. The refresh pass runs on every port whatever ``BUDGET_CONTROL`` holds. The refused count is an indicator of heavy buckets: only a clear of its port returns it to 0, and ``drop_source_budget`` is the exact count of refusals. A storage reset sets all four tables to full, and a flush of a port sets that port's table to full, but neither changes the registers. No read clears anything. Read ``LAST_REFUSED_HIp`` first and then ``LAST_REFUSED_LOp``, so that both halves belong to one fragment.

The counter ``drop_source_budget`` (network port counter 33) counts the fragments that the budget of their source refused.

These are the places where the budget meets other requests on one bucket or register.

==================================================  ==============================================================================
Requests                                            Outcome
==================================================  ==============================================================================
a fragment and the refresh pass on one bucket       The pass drops its write if port A read or wrote the bucket in any cycle from
                                                    the pass's read to its write. No decision depends on which comes first.
a ``BUDGET_COUNT`` read and a fragment on the       The read returns the count before or after the fragment's update, never a
selected bucket                                     mix. The order is free. A read waits while port A updates a bucket, at
                                                    most 7 cycles.
a ``LAST_REFUSED_HIp`` read and a refusal on        The read returns the previous or the new prefix, and the low word read after
port p                                              it belongs to the same fragment. The order is free.
a write to ``BUDGET_CONTROL``, ``BUDGET_KEY`` or    Takes effect for fragments whose close request comes after the write, also
``BUDGET_SHAPEp`` and a fragment of that port       where the fragment was still arriving when the write took effect. A fragment
                                                    is decided wholly with the key, shape, enable, table and origin in force at
                                                    its close request. The flip of a clearing write waits up to 17 core cycles
                                                    for an update of the port in flight. Which fragments come before the write
                                                    is free.
a port flush or storage reset and a fragment at     The fragment is decided against the old table or against the full one. The
the stage                                           order is free. A fragment that had arrived whole before its port's flush and
                                                    is decided after the flip is admitted without a bucket update and does not
                                                    set the origin.
clears of a port in quick succession (flush,        Each takes effect at once, after any update in flight, and no fragment waits
storage reset, key write, shape write that is       for the refresh pass. No spacing between clears is needed.
taken)
a ``BUDGET_COUNT`` read and a clear of the          Returns the count before the clear or 0. The order is free.
selected port
==================================================  ==============================================================================

Limits
------

The screen keeps a fixed amount of state for each datagram and for each port. The table gives every limit that traffic can reach, the section of the specification that derives it, and what you see when a datagram or a port goes past it. The size of a fragment is its frame length from the destination address to the FCS.

========================  ===========================  ==========================  ============================================================================
Limit                     Value                        Specification section       Beyond the limit
========================  ===========================  ==========================  ============================================================================
holes in a datagram       3                            Tracker                     The fragment that would open a fourth hole is dropped and counted in
                                                                                   ``drop_holes``. The datagram is left as it was and can still complete when
                                                                                   that fragment arrives again.
held records in a         64                           Tracker, External SRAM      A fragment that would be held as the 65th record poisons the datagram and
datagram                                                                           counts ``drop_records``. Each held record counts ``drop_poisoned``, and so
                                                                                   does every later fragment until the entry ages out. Records are held only
                                                                                   while the header chain is unfinished.
fragments in a header     3, the first three in        The walk, Tracker budget    The fragment that carries the walk to the end of the third fragment with the
chain                     offset order                                             chain still unfinished poisons the datagram and counts ``drop_span``. Held
                                                                                   records and later fragments count ``drop_poisoned``. A chain that runs past
                                                                                   the last fragment counts ``drop_malformed`` instead.
datagrams in the index    16,384 entries, eight        Datagram index, Index       A fragment of a new datagram whose eight candidates are all taken is dropped
                          candidates for each key      exhaustion                  and counted in ``drop_index_full``. Datagrams already in the index carry on.
                                                                                   Refusals start well below full occupancy. When four ports each start 300,000
                                                                                   new datagrams a second, the entries last 13.7 ms.
time-out                  1 to 25 ms in ``TIMEOUT``,   Clocks and time, Time-out,  Writes outside the range are clamped to it. When a datagram is still
                          10 ms by default             SRAM bandwidth and          incomplete at its time-out, its held records are never sent, and its entry
                                                       capacity                    counts ``dgram_timeout`` once, 1 to 2 ms later, unless it was poisoned. A
                                                                                   fragment that arrives after the time-out starts a new datagram.
held storage of a port    26.3 ms with 87-byte         SRAM bandwidth and          Under the default held-data policer (200 Mb/s) the ring outlives the longest
                          fragments, 30 ms with        capacity                    time-out and never refuses a held fragment. With ``HELD_COST`` set lower or
                          306-byte fragments, at                                   ``HELD_DEPTH`` higher, a held fragment that would enter a ring block written
                          least 30 ms from 344                                     less than the time-out plus 0.67 ms ago is dropped and counted in
                          bytes up                                                 ``drop_ring``. Held data above the policer's rate counts ``drop_held_rate``.
========================  ===========================  ==========================  ============================================================================

The held storage of each port is a ring of 768 KB, and the figures above are for 200 Mb/s of held data. Small fragments fill the ring fastest, because every held fragment takes an 8-byte record header and is rounded up to 8 bytes. The requirements ask for 30 ms of held traffic. With 87-byte fragments the ring lasts 26.3 ms, which falls 3.7 ms short of that figure, and 30 ms is reached at 306 bytes. Between 306 and 344 bytes the rounding leaves a few sizes just under 30 ms (29.8 ms at 311 bytes). The ring must outlive the longest time-out, the 0.67 ms reuse margin and the 8 KiB held-data burst, which is why ``TIMEOUT`` stops at 25 ms. The rated-load long run (``runs/long_runs.md``) measured 27.29 ms on the rings of 90-byte fragments and 30.46 ms on the rings of 330-byte fragments.

Resets at the ports
-------------------

No port accepts a transfer while the logic behind it is in reset. A frame whose preamble starts while its receive domain, or the domain that its receive FIFO feeds, is in reset is lost without a count, and a frame that a reset cuts ends as the specification's reset table gives. Each reset ends when its domain's reset is released, which follows the request by a few cycles of that domain once its FIFO peers acknowledge. An access that starts on the first enabled edge after that has the outcome below. No pin or register resets ``tx_clk``, ``sram_clk`` or ``core_clk`` alone, so their rows apply to a reset by ``host_rst_n`` or a loss of PLL lock. For a frame the enabled edge is the first rising edge of the port's receive clock at which the first preamble byte can be set up, a quarter period after the release.

==========================  =====================================  =====================================================
Reset                       Access on the first enabled edge       Outcome
==========================  =====================================  =====================================================
network port (``CONTROL``   a frame on that network port           received. The policers and the egress credit start
bit or stopped clock)                                              fresh, and a fragment starts a new datagram in the
                                                                   port's new epoch. Where this flush is the 16th of the
                                                                   port within two sweep passes, each after new
                                                                   datagrams, the port's fragments are dropped and
                                                                   counted in ``drop_index_full`` until the sweep frees
                                                                   the epoch value, normally within 380 us of the first
                                                                   of those flushes (specification, Port flush).
gateway port                a frame on that gateway port           checked and forwarded to its network port
``tx_clk``                  a frame on any network or gateway      sent on the paired port
                            port
``sram_clk``                a fragment on any network port         waits for the storage reset to finish and is taken
                                                                   against the empty index
``core_clk``                a frame on any network port, and an    the frame is received, a fragment after the index
                            SPI access                             clear. The SPI access is served and reads the reset
                                                                   values.
``host_rst_n``              an SPI access once ``core_clk`` has    served, and reads the reset values
                            left reset
==========================  =====================================  =====================================================

SPI target
----------

The host reaches the registers through SPI mode 0 (data sampled on the rising edge of SCK, changed on the falling edge), most significant bit first, with SCK up to 8 MHz. SCK, CS_n and MOSI are sampled in ``core_clk`` (90 MHz) through two-flop synchronizers, so SCK must stay high and low for at least 55 ns each. CS_n must fall at least 55 ns before the first rising edge of SCK, rise no earlier than its last falling edge, and stay high for at least 55 ns between transfers.

A transfer starts when CS_n falls and ends when it rises.

======  ==================  ===================================================================
Byte    Write               Read
======  ==================  ===================================================================
0       0x02                0x03
1       address [15:8]      address [15:8]
2       address [7:0]       address [7:0]
3       data [31:24]        turnaround, MISO undefined
4 on    data, four bytes    data [31:24] of the first word on MISO, then the rest
        per word
======  ==================  ===================================================================

Address bits [1:0] are ignored. Each further word in the same transfer goes to the next address (plus 4). The target fetches each word of a read 8 SCK cycles before its first bit, so a read also fetches the word after its last one, but a fetch changes nothing. A read of a word counts as made by the host at the first rising edge of SCK in that word, where the host samples its bit 31, and only such a read has an effect (``LAST_REFUSED_HIp``). A write takes effect when its fourth data byte has been received. A transfer cut short by CS_n leaves any incomplete word unwritten. An unknown command byte makes the target ignore the rest of the transfer.

MDIO
----

Each MDIO bus carries clause 22 frames: 32 bits of preamble, start 01, op, five bits of PHY address, five bits of register address, turnaround and 16 data bits. MDC is ``core_clk`` / 36 (2.5 MHz). The screen changes MDIO 10 core cycles after the falling edge of MDC and samples it at the rising edge, which gives 89 ns of setup and 311 ns of hold at the PHY (measured on 1,248 edges in the host unit test). A write to ``MDIO_CMD`` while ``MDIO_STATUS.busy`` is set is ignored; busy covers both buses, so one frame runs at a time.

Interrupts
----------

``net_phy_int_n`` and ``gw_phy_int_n`` are sampled in ``core_clk`` through two-flop synchronizers. ``IRQ_STATUS`` is not latched: bit 0 is 1 while ``net_phy_int_n`` is low and bit 1 while ``gw_phy_int_n`` is low, so a bit clears only when its PHY releases the input, after you have served the PHY over MDIO. A write to ``IRQ_STATUS`` is ignored. ``IRQ_ENABLE`` holds bits 1:0, one for each ``IRQ_STATUS`` bit, and its bits 31:2 read 0. ``host_int_n`` comes from a ``core_clk`` register. It is low while an ``IRQ_STATUS`` bit and the same ``IRQ_ENABLE`` bit are both set, and high while ``core_clk`` is in reset, after which ``IRQ_ENABLE`` is 0.

Meeting requests
----------------

These are the places where two requests can meet on one address or resource, with the outcome.

==================================================  ==============================================================================
Requests                                            Outcome
==================================================  ==============================================================================
two trackers insert into one bucket                 Port A serves one operation at a time and each reads all four banks before
                                                    it writes. The second insert sees the first one's entry and takes the next
                                                    free candidate. The order between the trackers is round-robin and free.
an insert and the sweep on one slot                 The sweep's clear is dropped if port A wrote the bucket after the sweep read
                                                    it. An entry is cleared only at age ``thr + 32``, when an insert may also
                                                    claim it. Either way it is counted once.
a fragment and the sweep on one record              A lookup ignores an entry whose age is at least ``thr``, and the sweep clears
                                                    it only at ``thr + 32``. A tracker that has matched the entry finishes its
                                                    read-modify-write long before anyone may clear or claim the slot.
a port flush and that port's fragments in flight    The tracker aborts its job (the fragment is not counted as passed) before
                                                    the epoch changes; later fragments of the port start new datagrams. A
                                                    fragment already handed to the egress merge leaves whole, counts
                                                    ``frag_passed``, and its job runs to its end.
a port flush and a DELETE in the index link         The DELETE completes against the old epoch and counts ``dgram_complete``,
                                                    whether or not the flush aborts its job, so the datagram never counts in
                                                    ``dgram_flushed``.
two flushes of one network port close together      Each is a flush of its own, however close: the port's later fragments
                                                    start new datagrams, and its budget table is set full before its next
                                                    fragment is decided. A reset that begins while the previous flush still
                                                    runs starts its flush when that one has ended. Only the 16th within two
                                                    sweep passes can wait, as given under Resets at the ports.
a resume read and the write of the same record      The tracker issues both on its own SRAM port, and the controller serves
                                                    requests in the order accepted, so the read always returns the new record.
two requesters on one SRAM word                     Cannot happen: descriptors belong to the tracker of their port and rings to
                                                    their port; the release contexts only read records.
a register write during traffic                     Takes effect for frames whose decision comes after the write. Frames already
                                                    decided keep the old setting. Which frames those are is free.
a counter read during its increment                 The read returns the count as it was at most 2 us before the read. An
                                                    increment is never lost. ``dgram_flushed`` after a storage reset is the
                                                    exception given below.
a read of ``dgram_flushed`` after a storage reset   The count of port p reaches its final value at most n core cycles (n / 90 us)
                                                    after ``STATUS`` shows storage ready again, plus the 2 us of any counter,
                                                    where n is the number of index entries port p held. With every entry on one
                                                    port this is 182 us + 2 us. Reads before that may return less.
an SPI access during a ``core_clk`` reset           Ignored; MISO is high impedance.
an SPI access right after a ``core_clk`` reset or   An access whose CS_n falls in the first ``core_clk`` cycle after the reset has
the host reset                                      ended, or later, is served normally. Registers hold their reset values, and
                                                    ``STATUS`` shows storage not ready until the index clear of 2,048 cycles
                                                    (23 us) has ended. After ``host_rst_n`` rises every domain leaves reset
                                                    within 1 us.
a write to ``CONTROL`` storage reset during          The storage reset starts at once and the counters of the removed datagrams
traffic                                             move to ``dgram_flushed``. A fragment whose tracker job can still be
                                                    aborted is dropped without a count; one already passing leaves whole.
                                                    Fragments that reach a tracker later wait for the reset and meet the
                                                    empty index.
a storage reset and the records of a release        Every record of a command that the release context of the pair has taken,
                                                    or that reaches it before the index clear starts, and that has not started
                                                    to stream,
                                                    counts ``drop_poisoned`` once and never leaves. A record already streaming
                                                    leaves whole.
a transmit reset and a fragment being written to    The egress merge rewinds the fragment and counts it in ``frag_rewound``. No
the fragment FIFO                                   part of it leaves.
return frames faster than the network port sends    Frames wait in the 4 KiB return FIFO. A frame that does not fit whole is
                                                    dropped and counted in ``rx_overflow``, and no part of it leaves. The frames
                                                    after it are forwarded as room returns.
==================================================  ==============================================================================
