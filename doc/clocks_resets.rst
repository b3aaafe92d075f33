Clock and Reset Plan
====================

Clocks
------

The design has eleven clocks. They are unrelated for timing purposes, and each is constrained on its own.

====================  =========  =================================================================  ==========================
Clock                 Frequency  Source                                                             Constraint
====================  =========  =================================================================  ==========================
``net_rxc[3:0]``      125 MHz    network PHY RXC on PCLKT pins, banks 7 and 6                       ``FREQUENCY PORT``
``gw_rxc[3:0]``       125 MHz    gateway PHY RXC on PCLKT pins, banks 2 and 3                       ``FREQUENCY PORT``
``tx_clk``            125 MHz    PLL1 (lower left) CLKOP                                            derived from ``osc_125``
``sram_clk``          150 MHz    PLL2 CLKOP                                                         derived from ``osc_125``
``core_clk``          90 MHz     PLL2 CLKOS                                                         derived from ``osc_125``
====================  =========  =================================================================  ==========================

SRAM read data is captured in the input registers of the data pins on ``sram_clk`` itself, three cycles after the address leaves. An ECP5 I/O cell has one clock for its input, output and tristate registers, and nextpnr refuses a separate capture clock on a bidirectional pin, so the phase-shifted capture clock of the first plan is not used. The I/O budget shows that the read data window covers the capture edge at 150 MHz.

PLL1 takes the oscillator on its dedicated input pin. PLL2 takes its reference from PLL1's CLKOS output (125 MHz) through the fabric, which keeps PLL1's dedicated input path. Feeding PLL2 from the same pin made nextpnr route the oscillator through the fabric to both PLLs.

==========  =======  ==========  ===========  ===========  ===========  ==========  =========================
PLL         CLKI     CLKI_DIV    CLKFB_DIV    CLKOP_DIV    CLKOS_DIV    CLKOS2_DIV  VCO
==========  =======  ==========  ===========  ===========  ===========  ==========  =========================
PLL1        125 MHz  1           1            5            n/a          n/a         625 MHz
PLL2        125 MHz  5           6            3            5            n/a         450 MHz
==========  =======  ==========  ===========  ===========  ===========  ==========  =========================

The SPI target samples SCK, CS_n and MOSI in ``core_clk`` through synchronizers, so SCK (8 MHz at most) is not a clock. MDC is ``core_clk`` divided by 36 (2.5 MHz), and MDIO is launched and sampled on clock enables aligned with MDC's edges.

Clock crossings
---------------

Every crossing is listed here. Each one is either an asynchronous FIFO with Gray-coded pointers through two-flop synchronizers, or a two-flop synchronizer on a single bit or a Gray-coded count. Each synchronizer's first flop carries the attribute that keeps it out of logic optimization (``async_reg``), and its routed delay has the bound given under Crossing check.

=================================  ==========================  ===================  ==================================
From                               To                          Kind                 Carries
=================================  ==========================  ===================  ==================================
``net_rxc[n]``                     ``core_clk``                FIFO, 512 x 36       received frames (RX FIFO)
``core_clk``                       ``tx_clk``                  FIFO, 4,096 x 36     cut-through frames
``core_clk``                       ``tx_clk``                  FIFO, 1,024 x 36     shimmed fragments
``gw_rxc[n]``                      ``tx_clk``                  FIFO, 1,024 x 36     return-path frames
``core_clk``                       ``sram_clk``                FIFO                 SRAM requests
``sram_clk``                       ``core_clk``                FIFO                 SRAM read data
``core_clk``                       ``net_rxc[n]``,             Gray count, 10 bits  gtime
                                   ``gw_rxc[n]``
``net_rxc[n]``                     ``core_clk``                Gray count, 28 bits  byte stamp bits 31:4 for the budget's
                                                                                    refresh pass, lagging the stamp by
                                                                                    under 0.5 us with bits 3:0 as zero
``core_clk``                       ``tx_clk``                  bit                  ``undecided_long[n]``
``tx_clk``                         ``core_clk``                Gray counts          transmit frame and underrun counts
``gw_rxc[n]``                      ``core_clk``                Gray counts          return-path counters
``net_rxc[n]``, ``gw_rxc[n]``      ``core_clk``                toggle bit           clock watchdog
any domain                         each FIFO peer              bit, both ways       flush request and acknowledge
``host_rst_n``, PLL lock           every domain                reset synchronizer   asynchronous assert, synchronous release
SCK, CS_n, MOSI                    ``core_clk``                bit                  SPI target inputs
=================================  ==========================  ===================  ==================================

A synchronizer can take each bit that is changing as old or new, so a Gray value that crosses must change in at most one bit per clock of its source. Every such value is a count that steps by one at most once per source clock: the FIFO read pointers, the write pointers of the FIFOs that publish every write, ``gtime``, bits 31:4 of the byte stamp and the event counts of the receive and transmit domains. A simulation check at each of them stops the run when the value changes in more than one bit (verification document, section Gray step check).

The return, cut-through and fragment FIFOs publish their write pointer only when the writer commits, and one commit can move the committed pointer by a whole frame. Their write side therefore shows the reader a second pointer, which steps one word per write clock towards the committed pointer and never passes it. A rewind goes back to the committed pointer, so it never takes back a word that the reader can see.

A reset or flush clears a pointer to zero in one clock, which the rule does not cover. Each FIFO side holds its view of the peer's pointer at zero for seven clocks after its own clear, while that change crosses. The event counts are taken up again from their synchronized value after a reset of either side (specification, section Receive).

Crossing check
~~~~~~~~~~~~~~

``make crossings`` checks a routed run of ``flow/pnr.sh`` with ``tools/crossing_check.py``. It reads the routed netlist that nextpnr writes with ``--write`` and the timing report that it writes with ``--report`` and ``--detailed-timing-report``, and traces every register input back through logic to the registers, RAMs, pins and PLL lock outputs that launch it. An input launched from another clock is a crossing. The check lists every crossing by first stage, with the number of bits, the worst routed delay and the bound, and it fails when:

- a crossing enters a register that is not the first stage of a synchronizer;
- logic that combines more than one launch point feeds a first stage;
- a first stage feeds anything but the second flop of its synchronizer;
- a routed delay exceeds its bound, or a timed crossing has no routed delay;
- an arrival computed at a first stage matches none of the arrivals that the report lists there, a listed arrival matches none of the computed ones, or a path cannot be priced;
- no crossing is found;
- it cannot read either file or the Trellis database, the netlist is not placed and routed, or the two files are not of one run.

The check computes the routed delay of every crossing itself, with the delay model of the endpoint report below. For each launching clock it takes the worst path to the first stage's data or reset input, adding the clock-to-out of the launching register and every routed pip and cell arc on the way. The clock network counts as zero delay, as in nextpnr. The delay must not exceed one period of the faster of the two clocks.

nextpnr lists one arrival at an input for each clock that launches into it, but does not say which clock each one belongs to. The check therefore pairs every arrival it computes at a first stage with a listed arrival within 0.01 ns, and the summary line gives the number of delays computed and matched. This matters where one LUT takes a clocked hold flop and the host reset pin into a reset synchronizer, because the pin's path is usually the longer one. nextpnr starts a pin's path at 0 ns with no launch clock, so the check computes that arrival the same way and matches it too. PLL lock is not timed by nextpnr, so its computed arrival is shown in the table but not matched.

=========================================================  ========
Crossing between                                           Bound
=========================================================  ========
``sram_clk`` and ``core_clk``                              6.67 ns
a 125 MHz clock and ``core_clk`` or another 125 MHz clock  8.00 ns
=========================================================  ========

For a Gray-coded pointer or count the bound is at most one period of the source clock. Each value differs from the last in one bit (section Clock crossings), so every change arrives before the next one starts, and the receiving side samples either the old value or the new one. For a single bit and for the asynchronous assertion of a reset it keeps the latency of the crossing to a known number of cycles.

Two kinds of crossing have no bound. Crossings from a pin or from PLL lock have no launch clock, and they enter only reset synchronizers and bit synchronizers as levels. The storage read of a crossing FIFO (LUT RAM written in one clock, read into ``head_slice`` in the other) has no routed delay, because nextpnr does not time a LUT RAM from its write clock to its read output. The FIFO shows a word to the reader at least three reading-clock edges after its write and reads the head word again at every edge, which leaves the storage path at least two periods of the reading clock. Note that nextpnr does not time a path through the asynchronous set or reset of a flop to its output, and neither does the check.

``make flow-selftest`` shows the check passing a clean two-clock design and a reset synchronizer asserted from a register and from a pin that arrives after the bound (``tests/flow/late_reset_pin.v``). It shows the check failing on a raw crossing, on a delay over its bound, on a report without net timings, on a report whose arrival at a first stage was moved by 50 ps, on an unrouted or truncated netlist and on files of two different runs.

Endpoint report
~~~~~~~~~~~~~~~

nextpnr prints one critical path per clock, which hides every other path that misses or nearly misses. ``tools/endpoint_report.py RUN_DIR`` lists the worst setup endpoints of a routed run of ``flow/pnr.sh``. It reads ``routed.json`` and ``report.json``, prices every routed pip and cell arc from the Trellis timing database of the run's speed grade, as nextpnr does, and takes each clock's period from the report. For every clock it prints the endpoints with the least slack, groups those below ``--margin`` (0.5 ns) by unit, and traces the worst paths. Use ``--clock core_clk`` for one clock in detail, and ``--exclude-through RE`` to see what limits the clock once the paths through the matching cells are fixed.

Every arrival is compared with nextpnr's detailed net timings, so the run must be made with ``--detailed-timing-report``. The report fails when a file or the database cannot be read, the netlist is not routed, the clock is unknown, a pin cannot be priced, or an arrival differs from nextpnr's by more than 0.01 ns. Negative slack does not fail it, because ``tools/timing_report.py`` signs off timing. The crossing check prices its paths with the same model. ``make flow-selftest`` runs it on the small routed design and shows it failing on an altered arrival, a net with a cut route, a missing or unrouted netlist, an unknown clock and a missing database.

Resets
------

Each domain has one reset synchronizer with asynchronous assertion and a three-flop synchronous release. Its sources are the host reset pin, PLL lock, and the domain's own: the port reset bits of ``CONTROL`` and the clock watchdog for the receive domains. The synchronizers of ``core_clk``, ``sram_clk`` and ``tx_clk`` take a request input of their own, which the device ties low, so no pin or register resets one of these domains alone.

The storage reset of ``CONTROL`` bit 0 is not a domain reset. It is a sequence in ``core_clk`` that clears the index and empties the rings, while the SRAM controller and its crossing FIFOs keep running.

The watchdog of each receive clock runs in ``core_clk`` and is reset only by PLL lock. It samples a toggle flop of the receive domain through a synchronizer and declares the clock stopped after 90 core cycles (1 us) without a change. A stopped domain is held in reset until its clock has run again for 1 us.

The hold of each receive domain (its port reset bit or its stopped clock) is a ``core_clk`` register. Each receive reset synchronizer takes it from a copy of its own, which the floorplan places in the region of its port, so that the untimed path into the asynchronous reset stays within the crossing bound of the receive clock.

Every crossing FIFO is reset as a unit. A domain in reset drives a flush request to each FIFO peer. The peer clears its pointer, aborts its work in flight and acknowledges, and the domain leaves reset only after every peer has acknowledged. A domain held in reset acknowledges through its reset term, so a stopped receive clock never holds up the reset of any other domain. The effect of each domain's reset alone is given in the specification, section Resets.
