# Release runs of commit dc805ed

These are the four seeds of `make pnr-seeds` on commit dc805ed, the first netlist with the pair links, the aborting storage reset, the per-pair copies of the reset sequence, the three-stage SECDED decoder and the band floorplan. The netlist has 52,469 LUT4 equivalents, 37,717 flip-flops and 175 DP16KD, and packs into 57,106 of 83,640 logic cells. No run used `--timing-allow-fail`. The four seeds ran side by side on a machine shared with a CI run; each took 32 to 36 minutes.

## Timing

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `core_clk` | 90 | not finished | 83.61 FAIL | 88.93 FAIL | 88.07 FAIL |
| `sram_clk` | 150 | | 178.51 | 164.04 | 172.32 |
| `tx_clk` | 125 | | 138.16 | 129.28 | 131.03 |
| `net_rx_clk[0..3]` | 125 | | 142.69 to 149.70 | 141.72 to 166.00 | 149.14 to 162.47 |
| `gw_rx_clk[0..3]` | 125 | | 132.33 to 156.37 | 130.75 to 150.22 | 132.87 to 157.38 |

nextpnr reported no hold violation on seeds 2, 3 and 4. Seed 1 was still routing (125,000 overused wires after 1,160 s of routing) when this record was written, and it is not counted.

`sram_clk` now passes with 14 to 28 MHz to spare, where it missed on the previous netlist. `core_clk` misses on every finished seed, and the worst path is the same on all of them (seed 4):

```
clk-to-q  0.40  core.pair[3].walk.ct_write_TRELLIS_FF_Q
routing   3.69  ct_write[3] -> core.pair[3].walk.ct_write_CCU2C_B0 (carry chain, 9 cells)
routing   3.80  ... -> core.pair[3].walk.last_held_LUT4_B_Z_LUT4_Z
setup     0.00  core.pair[3].walk.ct_data_TRELLIS_FF_Q_31
    -0.243     11.354     17  $glbnet$core_clk   core.pair[3].walk.ct_write_TRELLIS_FF_Q -> core.pair[3].walk.ct_data_TRELLIS_FF_Q_31
```

The walker's `ct_write` flop drives the write port of the cut-through FIFO, which sits in the gateway region at the right edge, and also the walker's own free-space count. The placer pulls the flop towards the FIFO, so the walker's count reaches it and comes back over 7.5 ns of routing. The fix is a separate copy of the write strobe for the FIFO port (or a relay register in front of the FIFO), so that the walker's own logic stays in its band. The next netlist took the room flag from a register fed by the FIFO's free count alone (`runs/closure_runs.md`).

## Crossings and bitstream

`tools/crossing_check.py` on seed 4 found 1,199 crossings into 286 synchronizers, each on a synchronizer of a known kind (Gray counts, reset synchronizers, FIFO Gray pointers and flush handshakes, bit synchronizers). It fails on 12 of them: the asynchronous assertion of the four network receive resets, from `resets.rx_hold` in `core_clk` into the LSR of the receive reset synchronizers, arrives 9.97 to 11.00 ns after its launch edge against the bound of 8.00 ns (one receive clock period).

```
crossing_check: crossing delay 11.00 ns over the 8.00 ns bound at resets.rx_domain[1].net_reset.held_TRELLIS_FF_Q.LSR (from resets.rx_hold_TRELLIS_FF_Q_1)
crossing_check: FAIL, 12 problems
```

These paths only assert a reset, which the synchronizer releases two receive clocks later, so a late arrival shifts the start of the reset by a few nanoseconds and cannot leave a flop half set. The check was later found to have taken the wrong arrival here: the host reset pin enters the same LUT, and its path, not the one from `rx_hold` (1.59 to 2.40 ns), was the late one. The check now computes the delay of each launching clock (`runs/closure_runs.md`).

`flow/bit.sh 4` packed seed 4 into a 2,333,375-byte bitstream with ecppack, which shows that the routed design packs. `make bit` refuses the seed, because it does not meet every clock, and no bitstream counts for release until one does.

![Placement of seed 4](release_seed4_placement.png)

Each tile is coloured by the pair that holds most of its cells (pair 0 red, pair 1 orange, pair 2 blue, pair 3 green, shared logic grey); block RAM and I/O sites in use are black.
