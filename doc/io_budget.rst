I/O Timing Budget
=================

Every signal of the eight RGMII ports and of the SRAM is registered in its I/O cell. The RGMII ports use IDDRX1F on receive, each behind a DELAYG input delay, and ODDRX1F on transmit, with TXC leaving through its own ODDRX1F. The SRAM address, controls and data use the output, tristate and input flip-flops of their I/O cells, and the SRAM clock is forwarded by an ODDRX1F. Because no fabric path touches a pin, the budgets below depend only on the I/O cells, the clock network, the board and the external parts.

nextpnr gives no figure for any path in these budgets (section What nextpnr times), so every figure below is *assumed*: a data sheet, database, standard or board value typed in without a routed or measured value behind it. You must replace each one with the value of the chosen part and board, and every margin here is a calculation from assumed figures.

All times are in nanoseconds. A positive margin passes.

Figures
-------

The ECP5 figures are of the kind listed for speed grade 8 in the ECP5 and ECP5-5G Family Data Sheet, section External Switching Characteristics, and in the ECP5 and ECP5-5G High-Speed I/O Interface technical note, section on generic DDR interfaces. Figures from *Trellis* are taken from the Project Trellis timing database for speed grade 8 (``timing/speed_8/cells.json``), which was extracted from the vendor tool's timing output; nextpnr does not apply them to these paths. The RGMII figures are from the RGMII specification version 2.0, section Timing Specifics, and the PHY's data sheet must confirm them.

=====================  ===============================================================  ===========  ===========  =====================
Symbol                 Meaning                                                          Min          Max          Status
=====================  ===============================================================  ===========  ===========  =====================
``t_ins``              PCLKT pad to I/O-cell clock through the primary clock network    2.20         3.00         assumed
``t_in``               data pad to I/O-cell input register, no delay cell               0.40         0.70         assumed
``t_pad``              LVCMOS25 pad to I/O logic input (PAD to PADDI)                   0.826        0.876        assumed, Trellis
``t_su_dd``            setup at the IDDRX1F data input                                  0.305                     assumed, Trellis
``t_h_dd``             hold at the IDDRX1F data input                                   0.197                     assumed, Trellis
``t_tap``              one tap of a DELAYG, nothing added at 0 taps                     0.025        0.025        assumed
``t_su_io``            setup at an I/O-cell input register (IDDRX1F, IFS1P3IX)          0.10                      assumed
``t_h_io``             hold at an I/O-cell input register                               0.10                      assumed
``t_su_ctr``           setup at the pins, DDR receive centred at the pins, SCLK mode    0.52                      assumed
``t_h_ctr``            hold at the pins, same mode                                      0.52                      assumed
``t_co_io``            I/O-cell clock to pad, ODDRX1F, output or output-enable flop     1.80         2.80         assumed
``s_out``              pin-to-pin skew of I/O-cell outputs on one clock                 -0.30        0.30         assumed
``d_pll``              duty-cycle error of a PLL output at the I/O cells                -0.15        0.15         assumed
``u_clk``              skew and jitter from a launch edge to a capture edge             -0.30        0.30         assumed
``T_setup``            RGMII data before the clock at a transmitter with delay          1.20                      assumed, RGMII 2.0
``T_hold``             RGMII data after the clock at a transmitter with delay           1.20                      assumed, RGMII 2.0
``T_skew``             RGMII data to clock skew at an aligned transmitter               -0.50        0.50         assumed, RGMII 2.0
``b_rgmii``            RGMII clock to data trace mismatch                               -0.10        0.10         assumed
``t_fc``, ``t_fd``     SRAM clock trace, SRAM data and address traces (each)            0.40         0.60         assumed
``b_sram``             SRAM clock to address or data trace mismatch                     -0.10        0.10         assumed
``t_CO``               SRAM clock to data valid                                                      3.50         assumed
``t_OH``               SRAM data hold after clock                                       1.50                      assumed
``t_S``, ``t_H``       SRAM setup and hold of address, controls and data                1.50, 0.50                assumed
``t_CLZ``, ``t_CHZ``   SRAM clock to output driven, clock to output released            1.50         3.00         assumed
=====================  ===============================================================  ===========  ===========  =====================

The SRAM figures are typical of a 1M x 36 pipelined ZBT part of the 166 MHz speed grade, run at 150 MHz (``T`` = 6.667, ``T/2`` = 3.333). The SRAM model of the testbench uses the faster figures of a 200 MHz grade (``t_CO`` 3.0, ``t_OH`` 1.3), and the results for those figures are given where they differ.

RGMII receive
-------------

The PHY adds its internal receive delay, so RXC reaches the pins centred in the data eye. Each RXC pin is a PCLKT input and drives the IDDRX1F cells of its RXD and RX_CTL pins through the primary clock network. The clock insertion delay ``t_ins`` is much longer than the data path, so each RXD and RX_CTL input passes a DELAYG cell in SCLK_CENTERED mode between its pad and its IDDRX1F. This is the generic DDRX1 receive interface of the ECP5, centred mode. The same budget holds for the rising and the falling edge, because ``T_setup`` and ``T_hold`` apply to both and the at-pin figures of the DDR mode include the duty-cycle error of the clock network.

nextpnr 0.11 packs each DELAYG into the I/O logic of its own pin, beside the IDDRX1F, and writes 39 taps (``DEL_VALUE``) for SCLK_CENTERED. A ``DEL_VALUE`` given on the instance replaces those 39 taps, even a value of 0, so ``rgmii_rx.v`` sets ``DEL_MODE`` alone. The I/O unit tests place the receivers of network and gateway port 0 on their pins from ``constraints/screen.lpf`` and check each delay, its 39 taps in the bitstream and the capture clock from the PCLKT pin.

Budget of record
~~~~~~~~~~~~~~~~

The data sheet gives the window that the pins need in this mode (``t_su_ctr``, ``t_h_ctr``). That window is the budget of record, because the vendor characterises it with the real clock network and the real delay line of the mode, where the check below adds up parts whose figures are assumed.

========================================================  ========  ========
Term                                                      Setup     Hold
========================================================  ========  ========
PHY window at its pins (``T_setup``, ``T_hold``)          1.20      1.20
trace mismatch (``b_rgmii``)                              -0.10     -0.10
window at the FPGA pins                                   1.10      1.10
requirement, DELAYG in SCLK_CENTERED mode (``t_*_ctr``)   -0.52     -0.52
**margin**                                                **0.58**  **0.58**
========================================================  ========  ========

Check by components
~~~~~~~~~~~~~~~~~~~

The requirement can also be built from the parts of the path: the pad, the delay cell, the IDDRX1F and the clock network. With ``d`` the tap count times ``t_tap``, the requirement at the pins is a setup of ``t_su_dd + t_pad,max + d - t_ins,min`` and a hold of ``t_h_dd + t_ins,max - t_pad,min - d``, against the 1.10 window on each side. Each tap moves 0.025 of margin from setup to hold.

==============================  ====  =====  =============  =============
Delay setting                   Taps  d      Setup margin   Hold margin
==============================  ====  =====  =============  =============
no delay cell                   0     0.000  2.119          **-1.271**
**SCLK_CENTERED (the design)**  39    0.975  1.144          **-0.296**
SCLK_ALIGNED                    50    1.250  0.869          **-0.021**
SCLK_ZEROHOLD                   59    1.475  0.644          0.204
USER_DEFINED, window centred    68    1.700  0.419          0.429
==============================  ====  =====  =============  =============

The two views disagree. At the design's 39 taps the budget of record leaves 0.58 of hold margin, and the component check fails hold by 0.30. The component check rests on two assumed figures, the clock insertion delay ``t_ins`` (2.20 to 3.00) and the tap delay ``t_tap`` (0.025). With 39 taps of ``t_tap``, the data sheet window can hold only if ``t_ins`` lies between 1.64 and 2.12, wholly below the assumed range. With ``t_ins`` as assumed, it can hold only if a tap is 33 to 54 ps. At least one of ``t_ins``, ``t_tap`` and the data sheet window is therefore wrong, and the component check is kept as a cross-check until a measurement on the board decides which.

The design keeps SCLK_CENTERED. If the data sheet of the chosen part gives ``t_ins`` and ``t_tap`` as assumed here, set ``DEL_MODE`` to USER_DEFINED with a ``DEL_VALUE`` of 51 to 84 taps, of which 68 centres the window.

Measurement on the board
~~~~~~~~~~~~~~~~~~~~~~~~

A sweep of the delay settles it. Build a test image in which one network and one gateway port use USER_DEFINED delays, and step ``DEL_VALUE`` from 0 to 100 taps, one image per step or a DELAYF moved by the host. At each step, let the link partner send at least 10^10 bits of frames filled with a PRBS pattern at line rate, and record the receive counters (``rx_fcs_errors``, ``rx_errors``). The error-free steps form the window that the board really has.

===========================================  =========================  ===========================
Outcome                                      Error-free taps predicted  Then
===========================================  =========================  ===========================
the data sheet window is right               16 to 62, centred at 39    keep SCLK_CENTERED
the component check is right                 51 to 84, centred at 68    USER_DEFINED at the centre
===========================================  =========================  ===========================

The centre of the window tells which view holds, and with the tap delay of the data sheet it also gives ``t_ins``. Repeat the sweep at the lowest and the highest board temperature, and set the delay at the centre of the window common to both. No board exists in this project, so the sweep has not been made.

nextpnr gives no figure for this path (section What nextpnr times), so every term above is assumed.

RGMII transmit
--------------

The FPGA sends TXC edge-aligned with TXD and TX_CTL, and the PHY adds its internal transmit delay. TXC leaves through an ODDRX1F with D0 = 1 and D1 = 0, on the same ``tx_clk`` and in the same DQ group as its data, so ``t_co_io`` is common to clock and data and cancels. Only the skew between the pins remains. The PHY is assumed to accept the skew ``T_skew`` of an aligned RGMII transmitter when its internal delay is on, which its data sheet must confirm.

========================================================  ===========  ===========
Term                                                      Data early   Data late
========================================================  ===========  ===========
allowed skew at the PHY pins (``T_skew``)                 0.50         0.50
ODDRX1F output skew, data to TXC (``s_out``)              -0.30        -0.30
trace mismatch (``b_rgmii``)                              -0.10        -0.10
**margin**                                                **0.10**     **0.10**
========================================================  ===========  ===========

The TXC high time is half the ``tx_clk`` period with the PLL duty-cycle error, 4.00 ± 0.15, against the 3.60 minimum of a 45% duty cycle, a margin of 0.25.

SRAM address, controls and write data
-------------------------------------

The SRAM clock is forwarded inverted. Its ODDRX1F has D0 = 0 and D1 = 1, so the SRAM sees a rising edge half a period after the ``sram_clk`` edge that launched the address, controls and data. Clock and signals leave through the same kind of I/O cell, so their clock-to-out cancels and each margin is half a period less the skews and the SRAM requirement.

==================================================  ==========  ==========
Term                                                Setup       Hold
==================================================  ==========  ==========
half period from launch to the SRAM edge            3.333       3.333
duty-cycle error of ``sram_clk`` (``d_pll``)        -0.150      -0.150
output skew, clock to signal (``s_out``)            -0.300      -0.300
trace mismatch (``b_sram``)                         -0.100      -0.100
SRAM requirement (``t_S``, ``t_H``)                 -1.500      -0.500
**margin**                                          **1.283**   **2.283**
==================================================  ==========  ==========

A ZBT write takes its data two SRAM edges after the address, so the write data has the same budget two cycles later.

SRAM read capture
-----------------

Read data is captured in the input flip-flops of the 36 data cells on ``sram_clk`` itself, at the third edge after the one that launched the read address (``3T`` = 20.000). An ECP5 I/O cell has one clock for its input, output and tristate flip-flops, and nextpnr refuses a separate capture clock on a bidirectional pin, so a phase-shifted PLL output cannot clock the capture. The captured word moves into the fabric at the next ``sram_clk`` edge, on a path that nextpnr times with the rest of the domain.

Count time from the ``sram_clk`` edge that launches a read address. The SRAM samples that address at ``T/2`` plus the clock path and drives the data after its next edge. With the round trip ``t_rt = t_co_io + t_fc + t_fd + t_in`` (3.00 to 4.70), the data at the capture register is valid

- from ``T/2 + d_pll,max + T + t_CO + t_rt,max`` = 18.350,
- until ``T/2 - d_pll,max + 2T + t_OH + t_rt,min`` = 21.017.

The window is 2.667 wide.

=========================================================  ==========  ==========
Term                                                       Setup       Hold
=========================================================  ==========  ==========
capture edge against the start and end of the window       1.650       1.017
input register (``t_su_io``, ``t_h_io``)                   -0.100      -0.100
clock skew and jitter (``u_clk``)                          -0.300      -0.300
**margin**                                                 **1.250**   **0.617**
=========================================================  ==========  ==========

With the faster SRAM figures of the testbench model the margins are 1.750 for setup and 0.417 for hold. The SRAM unit test also checks the capture in simulation with round trips of 3.0 and 5.7 ns.

The capture edge is not centred. The centre of the window, with the register and clock terms taken off each end, lies at 19.683, which is 0.317 before the capture edge and a phase of 342.9 degrees in the third ``sram_clk`` period. A PLL output for the capture could be shifted in eighths of a VCO period (278 ps, which is 45 degrees of the 450 MHz VCO and 15 degrees of ``sram_clk``), and the nearest step would be 23 eighths, 345 degrees (``CLKOS2_CPHASE`` = 4, ``CLKOS2_FPHASE`` = 7).

==============================  ===========  ============  =========  =========
Capture phase                   Eighths      Edge          Setup      Hold
==============================  ===========  ============  =========  =========
315 degrees                     21           19.167        0.417      1.450
330 degrees                     22           19.444        0.694      1.172
345 degrees                     23           19.722        0.972      0.894
**0 degrees (sram_clk)**        **0**        **20.000**    **1.250**  **0.617**
==============================  ===========  ============  =========  =========

Of the settings that are whole multiples of 45 degrees of ``sram_clk`` (three eighths), 0 degrees is the best, and it is the edge the design uses. A shifted capture would gain 0.28 of hold margin only if all 36 data cells, outputs included, moved to the shifted clock, and that would shorten the read-to-write turnaround below by 0.58.

Bus turnaround
--------------

The controller leaves one idle cycle on every switch between reads and writes (``READ_TO_WRITE_GAP`` = 1 and ``WRITE_TO_READ_GAP`` = 1 in ``sram_ctrl.v``), so the FPGA never drives the data pins in the cycle after the SRAM drove read data, and the SRAM never drives them in the cycle after the FPGA drove write data. The words still leave in the order in which they were accepted. The plan does not rely on the two drivers overlapping, and each turnaround is worst at the pins of the driver that turns on, because the other driver's release reaches them only after the trace.

After a read, count time from the ``sram_clk`` edge that launches the address of the read's second beat. The SRAM drives that beat after its next edge and releases the pins ``t_CHZ`` after the edge that follows, at ``2T + T/2`` plus the clock path. The FPGA's write data leaves two cycles after the write address, through the output-enable flop of each data pin. ``t_co_io`` is common to the forwarded clock and the data outputs and cancels, leaving ``s_out``.

=====================================================================  ==============  ==============
Read to write, at the FPGA pins                                        No idle cycle   One idle cycle
=====================================================================  ==============  ==============
FPGA output enable on, earliest (``3T`` or ``4T``, less ``s_out``)      19.700          26.367
SRAM released, latest (``2T + T/2 + d_pll + t_fc + t_CHZ + t_fd``)     21.017          21.017
**margin**                                                             **-1.317**      **5.350**
=====================================================================  ==============  ==============

At the SRAM pins the same switch has 6.450 of margin with the idle cycle (an overlap of 0.217 without it, from ``-T/2 + d_pll + s_out + b_sram + t_CHZ``).

After a write, the FPGA releases the data pins 4.28 before the SRAM can drive them, measured at the SRAM pins. Without the idle cycle the two would overlap by 2.38.

The unit test ``tb_turnaround.v`` drives the controller, the pin cells and the SRAM model directly and checks every cycle at the data pins: it fails if either driver turns on in the cycle after the other one drove, and it is shown failing once without each idle cycle (``make -C tests/unit/sram turnaround``).

Bandwidth cost
~~~~~~~~~~~~~~

A word of 8 bytes takes two cycles, and each switch of direction adds one idle cycle, so a word costs ``2 + r + w`` cycles, where ``r`` and ``w`` are the shares of words that follow a switch from read to write and from write to read. Each share is at most the share of the less frequent direction, since every switch to writing needs a write after it and every switch to reading a read.

The rated-load demand of the specification, section SRAM bandwidth and capacity, is largest when every fragment updates its descriptor (64 bytes read, at most 32 written). Its worst interleaving then looks as follows.

==========================================================  ===================================
Item at rated load                                          Value
==========================================================  ===================================
reads (descriptors, held records, headers, resume reads)    28.61 M words/s
writes (descriptors, held records)                          19.74 M words/s
demand                                                      48.35 M words/s, 3.09 Gb/s
read-to-write switches, worst                               19.74 M/s, 40.8% of words
write-to-read switches, worst                               19.74 M/s
pin cycles, both idle cycles                                136.2 M/s of 150 M (90.8%)
pin cycles, write-to-read idle cycle only                   116.4 M/s (77.6%)
useful rate of this mix, worst interleaving                 3.41 Gb/s (2.817 cycles per word)
==========================================================  ===================================

The read-to-write cycle therefore costs up to 19.7 M cycles a second, 13% of the pins. Fragments that create their descriptor instead (64 bytes written, nothing read) trade reads for writes, and no mix of the two needs more than 136.2 M cycles a second. For this mix the useful rate of 3.41 Gb/s is above the 3.36 Gb/s that the requirements allow at 70% efficiency, and 10% above the demand. If every update wrote all 64 bytes back, the demand would be 3.36 Gb/s (28.26 M reads and 24.20 M writes a second) and its worst interleaving would need 153.3 M cycles a second, more than the pins have, so the changed-word write-back is also what keeps this bound.

A mix in which every word switches direction needs 3 cycles per word: 50 M words a second, or 3.20 Gb/s. That is below 3.36 Gb/s but still above the rated-load demand of 3.09 Gb/s. The unit tests measure the controller on set mixes. ``tb_turnaround.v`` takes 3.000 cycles per word for alternating reads and writes and 2.000 for either direction alone. In the throughput phase of ``tb_sram.v``, with five requesters always waiting and half their words written at random, the subsystem moves 60.2 M words a second (3.85 Gb/s), against 66.8 M with the write-to-read idle cycle alone.

These are bounds from the arithmetic. The share of switches that the design really produces, and the SRAM demand it measures, are pending the rated-load run of the whole design in Verilator, and this section takes its figures when that run is made.

What nextpnr times
------------------

nextpnr times the fabric paths of every clock, and with them the paths from the I/O registers into the fabric, such as the captured SRAM data moving to ``read_relay`` and the IDDRX1F outputs moving into the receive MAC. The timing report gives those figures for each routed run. For the I/O registers themselves nextpnr 0.11 uses fixed figures (0.5 clock to output, 0.1 setup, 0 hold), and it does not time these parts of a path:

- a pad to its I/O register, because it ignores the pad input of the I/O logic and no input delay is constrained;
- a DELAYG, which has no delay in its model;
- a primary clock network, which it takes at zero delay from the PCLKT pin or PLL output to every clock input;
- an I/O register to its pad, and a forwarded clock.

None of the budgets above can therefore use a figure from a routed run. Every term is assumed, and each margin stays a calculation until the chosen parts, the board and the measurement on the board replace the assumed figures.
