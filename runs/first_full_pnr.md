# First place and route of screen_top

This was the first run of the whole design through `flow/synth.sh`, `flow/pack.sh` and `flow/pnr.sh 1`, with the first version of the datagram index. Yosys took 615 s and packing 19 s. Place and route of seed 1 took 3,303 s (55 min) with a peak of 1.9 GB: 251 s in the simulated-annealing refinement of the static placer and 2,739 s in router1. Six of the eleven clocks miss their targets, so this seed does not sign off.

```
TRELLIS_COMB        54186      83640   64.8%
TRELLIS_FF          32844      83640   39.3%
DP16KD                167        208   80.3%
TRELLIS_IO            177        205   86.3%
timing_report: clock $glbnet$core_clk misses 90.00 MHz, achieved 76.72 MHz
timing_report: clock $glbnet$tx_clk misses 125.00 MHz, achieved 99.41 MHz
timing_report: log: Warning: Trellis limitation: DRIVE can only be set on 3V3 IO pins.
crossing_check: 1199 crossings into 286 synchronizers
crossing_check: FAIL, 26 problems
```

| Clock | Target MHz | After placement MHz | After routing MHz |
|---|---|---|---|
| `core_clk` | 90 | 63.44 | 76.72 |
| `tx_clk` | 125 | 68.05 | 99.41 |
| `sram_clk` | 150 | 115.22 | 144.11 |
| `net_rx_clk[0..3]` | 125 | 111.68 to 150.72 | 130.21 to 159.59 |
| `gw_rx_clk[0]` | 125 | 95.60 | 128.70 |
| `gw_rx_clk[1..3]` | 125 | 74.91 to 81.33 | 109.10 to 112.68 |

The critical paths point at three causes. In `core_clk` the resume walker reads the fragment buffer and reaches `chain_walk.x` through 13 levels of logic (13.0 ns). In `tx_clk` the domain reset drives the fragment FIFO block RAMs through four levels (10.1 ns), so the reset needs a register stage or a smaller fan-out. In the gateway receive clocks the path runs from the RX_CTL input register into the MAC's write data through four to six levels (about 9.2 ns). The network receive clocks, which run the same MAC at the left edge, meet 125 MHz.

The crossing check found every crossing on a recognised synchronizer, and the worst routed delay was 4.17 ns (the asynchronous assertion of a receive-domain reset) against the 8.00 ns bound. Its 26 problems are all the same pattern: each crossing FIFO sends its flush acknowledge through an OR of its reset and its flush flop into the peer's synchronizer. The OR can only dip, which delays a release by a cycle, but it is logic in front of a synchronizer and must be registered in `xfifo.v`. The DRIVE warning comes from `DRIVE=8` on the 2.5 V RGMII outputs, which Trellis does not apply, so the constraint must be removed or changed to a supported setting.

The same run with the regions of `flow/floorplan.py` was stopped after 75 minutes in the static placer's strict legalisation, which it never left. On an earlier netlist with a stand-in index, `--router router2` did not converge (overused wires fell to 374, then rose again to 2,220 after 60 iterations) and was stopped, so router1 stays. No hold violation was reported. Seeds 2 to 4 were not run.

![Placement of seed 1](first_full_pnr_placement.png)

The picture shows the placed logic cells of seed 1 (red, darker where a tile is fuller) and the block RAM and I/O sites in use (blue). Without regions the placer spread the core over the whole die, so the gateway MACs and the SRAM controller sit far from their pins.

## Fixes since this run

The flush acknowledge of every crossing FIFO now leaves its domain from a flop set by the domain reset (commit 411a6fb), and the 2.5 V pins no longer ask for a drive strength. The walker's charge FIFO hands its head over from a flop. The other causes are open and listed in the README.
