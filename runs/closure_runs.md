# Closing core_clk

On every finished seed of dc805ed the worst `core_clk` path ran from the walker's `ct_write` flop, which drives the write port of the cut-through FIFO at the right edge, back through the walker's free-space compare to `ct_data` (`runs/release_runs.md`). This record follows the four netlists that removed that path and the ones behind it. Each was placed and routed on seeds 1 to 4 side by side with `flow/pnr.sh`, without `--timing-allow-fail`. After each run an endpoint listing from the routed netlist (now `tools/endpoint_report.py`) gave every endpoint below 0.5 ns of slack, where nextpnr prints only the worst path of each clock.

| Netlist | `core_clk` on the finished seeds, MHz | Seeds that meet every clock |
|---|---|---|
| dc805ed | 83.61, 88.93, 88.07 | none |
| run 1 (not committed) | 90.00 FAIL, 94.29 | 4 |
| e2cc764 | 92.89, 98.24, 92.79 | 1, 2, 4 |
| deccd97 | 95.76, 98.36, 94.70, 85.21 | 1, 3 |
| 0334f5a | 94.12, 97.19, 102.48 | 1, 2, 3 |
| f1c63b3 | 94.12, 97.19, 102.48 (the routing of 0334f5a) | 1, 2, 3 |

## Run 1: the FIFO room from a register

The walker's room flag became a register fed from `ct_free` alone, and each receive reset synchronizer took its hold from a copy of `rx_hold` placed in the region of its port. The netlist was the tree of e2cc764 without the reset copies, the statistics change and the release context's abort copy, and it was not committed. The four seeds ran beside another four, and seeds 2 and 3 were stopped while still routing once the next netlist was placed (seed 3 had 146,000 of 249,000 arcs left after 33 minutes).

| Clock | Target | Seed 1 | Seed 4 |
|---|---|---|---|
| `core_clk` | 90 | 90.00 FAIL | 94.29 |
| `sram_clk` | 150 | 176.27 | 181.88 |
| `tx_clk` | 125 | 138.97 | 132.01 |
| `net_rx_clk[0..3]` | 125 | 149.19 to 167.11 | 147.56 to 162.18 |
| `gw_rx_clk[0..3]` | 125 | 142.01 to 160.28 | 128.14 to 155.98 |

```
ERROR: Max frequency for clock      '$glbnet$core_clk': 90.00 MHz (FAIL at 90.00 MHz)
```

The `ct_write` path was gone on both seeds. On seed 1 the worst path ran from the tracker's `drain_taken` counter through the last-word compare (`drain_taken + 1 == drain_words`) into the egress merge, 13 levels, and 58 endpoints of the merge had less than 0.5 ns of slack. On seed 4 the worst path started at the single `resets.core_reset.held` flop (0.505 ns). nextpnr printed seed 1 as 90.00 MHz at a target of 90.00 MHz and failed it; `tools/timing_report.py` failed the run but showed the clock as PASS in its table, which was fixed, and an excerpt of this log is now a flow self-test case.

`tools/crossing_check.py` on seed 4 failed 20 crossings into the receive reset synchronizers at 8.50 to 10.95 ns against the 8.00 ns bound, although each hold copy sat within three tiles of its synchronizer. nextpnr lists one arrival at an input for each launching clock without naming the clock, and the check took the latest. There that was the arrival of the host reset pin, which enters the same LUT as the hold copy (`chip_reset | net_hold`) and crosses the die to reach it. Priced path by path, the `core_clk` paths from the hold copies were 1.42 to 2.07 ns, and the paths from `rx_hold` on seed 4 of dc805ed, which the check had failed at 9.97 to 11.00 ns, were 1.59 to 2.40 ns. The check now computes the delay of every crossing per launching clock and pairs it with the arrivals that nextpnr lists (`doc/clocks_resets.rst`, Crossing check). The hold copies stay, as margin.

## Run 2: commit e2cc764

The core reset flop was given four copies, one per pair, with the same inputs, so that every copy changes in the same cycle. The keep attribute sat on the register declaration, where synthesis did not carry it to the flop, and the copies were merged back into one; this was found only in run 3. The release context got an abort flop of its own. The statistics scanner picked its pre-counter through per-group registers, because the endpoint list of dc805ed showed the 88-way choice crossing about 50 rows twice.

| Clock | Target | Seed 1 | Seed 2 | Seed 4 |
|---|---|---|---|---|
| `core_clk` | 90 | 92.89 | 98.24 | 92.79 |
| `sram_clk` | 150 | 167.79 | 185.94 | 181.46 |
| `tx_clk` | 125 | 144.05 | 139.16 | 132.57 |
| `net_rx_clk[0..3]` | 125 | 141.32 to 158.98 | 145.41 to 152.09 | 143.76 to 173.88 |
| `gw_rx_clk[0..3]` | 125 | 129.50 to 150.92 | 133.35 to 145.16 | 144.53 to 165.95 |

Every clock met its target on the three finished seeds, and nextpnr reported no hold violation. Seed 3 was stopped after 28 minutes of routing with 184,000 of 300,000 arcs left. It routed about a tenth as fast as the other seeds from the start, as seed 3 of run 1 did. The worst `core_clk` paths were a 22-level path from the walker's charge output to the tracker's credit kind (seed 1, 0.345 ns) and a reset copy into the release context's loss counter (seed 4, 0.334 ns). The crossing check of that time failed 16 crossings on seed 2 at up to 9.99 ns, for the reason given under run 1.

## Run 3: commit deccd97

The tracker's last-word flag became a register, and the hold copies of the receive resets took a synchronous set from the watchdog reset in place of an asynchronous one. The netlist has 53,240 LUT4 equivalents.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `core_clk` | 90 | 95.76 | 98.36 | 94.70 | 85.21 FAIL |
| `sram_clk` | 150 | 175.99 | 175.41 | 173.34 | 162.10 |
| `tx_clk` | 125 | 136.39 | 139.45 | 135.91 | 136.84 |
| `net_rx_clk[0..3]` | 125 | 134.92 to 165.92 | 142.63 to 166.81 | 153.23 to 169.00 | 138.97 to 158.70 |
| `gw_rx_clk[0..3]` | 125 | 137.08 to 143.12 | 123.90 FAIL to 157.63 | 138.79 to 152.07 | 125.11 to 147.82 |

Seeds 1 and 3 met every clock, and nextpnr reported no hold violation on any seed. Seed 1 took 70 minutes, of which most went to routing while seven other runs shared the machine. On seed 4 the single core reset flop drove the release context of pair 3 across the die (15 levels, -0.625 ns), and the netlist showed that the five copies had been merged into one (`resets.core_reset.copies[1].held` drives `core_pair_rst[0]` to `[3]`). On seed 2 `gw_rx_clk[0]` missed by 0.071 ns on a path from the return FIFO's flush flag through its clear LUT, which the placer put 19 tiles away from both ends, into the gateway receive MAC:

```
    -0.071      8.071      6  $glbnet$gw_rx_clk[0]             pair[0].gateway.return_fifo.wr_flush_TRELLIS_FF_Q -> pair[0].gateway.return_checks.rx_error_TRELLIS_FF_Q
```

The crossing check as changed passes seed 3: 1,199 crossings into 286 synchronizers, 1,115 delays computed, 1,043 of them matched in the net timings and 72 from PLL lock, which nextpnr does not time. The worst bounded crossing is the `gtime` Gray count into `net_rx_clk[0]` at 3.95 ns against 8.00 ns, and the receive reset synchronizers take 1.33 to 2.25 ns from `core_clk`.

## Run 4: commit 0334f5a

The keep attribute of the core reset copies moved to the always block, and the netlist now holds five flops (`resets.core_reset.copies[0]` to `[4]`). Nothing else changed. The netlist has 53,393 LUT4 equivalents (39,155 LUT4, 6,243 CCU2C, 438 distributed RAMs), 38,085 flip-flops and 175 DP16KD. The four seeds ran side by side; seeds 1 to 3 took 33 to 35 minutes each.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `core_clk` | 90 | 94.12 | 97.19 | 102.48 | not finished |
| `sram_clk` | 150 | 165.37 | 174.92 | 186.29 | |
| `tx_clk` | 125 | 131.49 | 134.95 | 144.70 | |
| `net_rx_clk[0..3]` | 125 | 141.30 to 162.68 | 147.91 to 174.19 | 149.99 to 171.29 | |
| `gw_rx_clk[0..3]` | 125 | 133.76 to 151.06 | 131.89 to 153.89 | 133.33 to 157.16 | |

Seeds 1, 2 and 3 met every clock, and nextpnr reported no hold violation on them. Seed 4 was still routing when this record was written, with 21,000 of 308,000 arcs left after 41 minutes of routing and the router slowed to about 2 minutes per 1,000 arcs, and it is not counted. Seed 1, the sign-off seed named in the Makefile (`SEED`), reports as follows:

```
Clock            Net                              Target MHz Achieved MHz   Slack ns  Earliest ns  Setup
core_clk         $glbnet$core_clk                      90.00        94.12      0.486        0.413  PASS
tx_clk           $glbnet$tx_clk                       125.00       131.49      0.395        0.639  PASS
sram_clk         $glbnet$sram_core_clk                150.01       165.37      0.619        0.639  PASS
net_rx0          $glbnet$net_rx_clk[0]                125.00       157.58      1.654        0.600  PASS
net_rx1          $glbnet$net_rx_clk[1]                125.00       145.69      1.136        0.600  PASS
net_rx2          $glbnet$net_rx_clk[2]                125.00       162.68      1.853        0.413  PASS
net_rx3          $glbnet$net_rx_clk[3]                125.00       141.30      0.923        0.600  PASS
gw_rx0           $glbnet$gw_rx_clk[0]                 125.00       149.10      1.293        0.413  PASS
gw_rx1           $glbnet$gw_rx_clk[1]                 125.00       148.15      1.250        0.600  PASS
gw_rx2           $glbnet$gw_rx_clk[2]                 125.00       151.06      1.380        0.600  PASS
gw_rx3           $glbnet$gw_rx_clk[3]                 125.00       133.76      0.524        0.413  PASS
Hold
  nextpnr reported no hold violation.
timing_report: PASS, every clock meets its target and nextpnr reported no hold violation
```

| Resource | Used | Available |
|---|---|---|
| TRELLIS_COMB | 58,042 | 83,640 |
| TRELLIS_FF | 37,955 | 83,640 |
| TRELLIS_RAMW | 438 | 10,455 |
| DP16KD | 175 | 208 |
| MULT18X18D | 4 | 156 |
| EHXPLLL | 2 | 4 |
| TRELLIS_IO | 177 | 365 |

The worst `core_clk` path of seed 1 runs from the copy of the core reset for pair 3 into the release context's loss counter (0.486 ns, 10 levels), and `tools/endpoint_report.py` finds no other `core_clk` endpoint below 0.5 ns. The thinnest clock is `tx_clk`, with 0.395 ns. On every clock the endpoint report agrees with nextpnr's arrivals at all 87,324 endpoints.

`make crossings` on seed 1 passes: 1,207 crossings into 294 synchronizers, 1,123 delays computed, 1,047 matched in the net timings and 76 from PLL lock. The worst bounded crossing is the `gtime` Gray count into `net_rx_clk[3]` at 4.28 ns against 8.00 ns, and the receive reset synchronizers take 1.21 to 2.12 ns. `make bit` packed seed 1 into a 2,333,375-byte bitstream, which is not committed.

![Placement of seed 1](signoff_seed1_placement.png)

Each tile is coloured by the pair that holds most of its cells (pair 0 red, pair 1 orange, pair 2 blue, pair 3 green, shared logic grey); block RAM and I/O sites in use are black.

## Run 5: commit f1c63b3

The first stages of the `gtime` and `undecided` synchronizers in the MACs took the `async_reg` attribute, which every other first stage has; the crossing check had found these twelve by name alone. The synthesized netlist has the same cells, parameters and connections as that of 0334f5a, and nextpnr placed and routed it identically: seeds 1 to 3 gave the same HPWL, the same router progress and the same timing table as run 4, and the routed configuration and the bitstream of seed 1 are byte for byte those of run 4. Seed 4 routed like seed 4 of run 4 and slowed the same way: after 72 minutes of routing it still had about 10,000 of 335,000 arcs left, at 3 to 5 minutes per 1,000 arcs, and it is not counted. The sign-off figures above therefore hold for f1c63b3, and `make crossings` on its seed 1 passes without the line on stages found by name.

## Not checked

- Hold is as nextpnr reports it: it prints only violations, takes every global clock network at zero skew and times no path from a pin.
- `gw_rx_clk[0]` was the thinnest receive clock on several seeds before run 4 (0.007 ns on seed 4 of run 3, and -0.071 ns on seed 2). Its worst path runs from the return FIFO's flush flag through the FIFO's clear LUT, a high-fanout net that the placer puts between the FIFO and the MAC. It was not changed.
- Seed 3 of runs 1 and 2 and seed 1 of run 3 routed several times slower than the other seeds; the cause was not found.
