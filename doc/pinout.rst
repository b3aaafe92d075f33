Pin and Bank Plan
=================

The screen uses 177 of the 205 user I/O of the LFE5U-85F in the CABGA381 package. The PHYs run their I/O at 2.5 V and the SRAM and host at 3.3 V, and no bank mixes the two. Network PHYs sit on the left side, gateway PHYs on the right and the SRAM along the top, so the board can route each interface without crossings. The constraint file is ``constraints/screen.lpf``, arranged by interface, and ``tools/check_pins.py`` checks it against the Trellis package database (``make pins``).

Banks
-----

====  ============  =====  ====================================================================  ========
Bank  Side          VCCIO  Signals                                                               Used
====  ============  =====  ====================================================================  ========
7     left, upper   2.5 V  network ports 0 and 1, network MDC and MDIO, network PHY resets 0     29 of 32
                           and 1, network PHY interrupt
6     left, lower   2.5 V  network ports 2 and 3, network PHY resets 2 and 3, 125 MHz            27 of 33
                           oscillator
0, 1  top           3.3 V  SRAM address, data, clock, chip enable, write enable, ADV/LD          60 of 60
2     right, upper  2.5 V  gateway ports 0 and 1, gateway MDC and MDIO, gateway PHY resets 0     29 of 34
                           and 1, gateway PHY interrupt
3     right, lower  2.5 V  gateway ports 2 and 3, gateway PHY resets 2 and 3                     26 of 33
8     bottom        3.3 V  host SCK, CS_n, MOSI, MISO, interrupt, reset                          6 of 13
====  ============  =====  ====================================================================  ========

Clock pins
----------

Every receive clock enters on a PCLKT pin, so it reaches the primary clock network without fabric routing, and the oscillator enters on the true input of the lower-left PLL.

=================  =====  =========  ===========
Signal             Pin    Bank       Function
=================  =====  =========  ===========
``net_rxc[0]``     F2     7          PCLKT7_0
``net_rxc[1]``     G3     7          PCLKT7_1
``net_rxc[2]``     H2     6          PCLKT6_0
``net_rxc[3]``     G2     6          PCLKT6_1
``gw_rxc[0]``      J20    2          PCLKT2_0
``gw_rxc[1]``      J19    2          PCLKT2_1
``gw_rxc[2]``      L19    3          PCLKT3_0
``gw_rxc[3]``      L20    3          PCLKT3_1
``osc_125``        P3     6          LLC_GPLL0T_IN
=================  =====  =========  ===========

Each RGMII port keeps its receive pins in the DQ group of its clock pin and its transmit pins in one neighbouring DQ group, so the skew inside a port stays within one group of pads.

Host pins
---------

Bank 8 also holds the configuration flash interface. The host pins use R1, T1, U1, V1, U2 and T3, which are data pins of the parallel configuration modes only, and leave D0 to D3, the flash chip select and HOLDN free for the quad-SPI flash.

I/O standards
-------------

=================================  =========  =======  ==========  ========
Signals                            Standard   Drive    Slew        Pull
=================================  =========  =======  ==========  ========
RGMII receive, oscillator          LVCMOS25   n/a      n/a         none
RGMII transmit                     LVCMOS25   default  fast        none
MDC, PHY resets                    LVCMOS25   default  slow        none
MDIO, PHY interrupts               LVCMOS25   default  slow        up
SRAM                               LVCMOS33   8 mA     fast        none
host MISO, interrupt               LVCMOS33   8/4 mA   slow        none
host CS_n, reset                   LVCMOS33   n/a      n/a         up
=================================  =========  =======  ==========  ========

The open tools set a drive strength only on 3.3 V pins; on the 2.5 V banks the bitstream keeps the device default, so the constraints give none there.

The SRAM's byte write enables, clock enable, output enable, sleep and mode pins are tied on the board, because every write is a full ECC word.

Check
-----

``make pins`` runs the check. It reads the top-level ports from ``rtl/screen_top.v`` and fails when a port has no site or no I/O standard, when a site is not a package pin or is used twice, when a bank mixes 2.5 V and 3.3 V, when a receive clock is not on a PCLKT pin, when the oscillator is not on a PLL input, when a signal sits on the wrong side, when a host pin takes a configuration flash pin, or when the count differs from 177. ``make pins-selftest`` runs it on a deliberately broken copy of the constraints and passes only if the check fails there.
