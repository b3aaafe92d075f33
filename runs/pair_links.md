# Registered pair links and core_clk closure

The first closure pass left `core_clk` at 75.6 and 76.5 MHz, on paths that crossed the die from a tracker to the SRAM arbiter and back into the release engine in the same cycle (`runs/first_closure_pass.md`). This record covers the change that registers every link between a pair and a shared unit, and the routed runs that followed it. All runs used `flow/synth.sh` and `flow/pnr.sh` (nextpnr-ecp5 0.11, `--placer static`, the floorplan of `flow/floorplan.py` with port and SRAM regions and the port block RAMs pinned) on the LFE5U-85F-8, without `--timing-allow-fail`. Figures come from `tools/timing_report.py`.

## The change

Each pair now owns its release context and one SRAM port. The tracker and the release context share that port, the tracker first and the release context with at most 8 reads in flight. Requests reach the arbiter through a credit link (sender register, relay register, 16-entry receive FIFO beside the arbiter), and the arbiter grants from the FIFO heads and its own registers. Read data and index answers come back through two registers, and index requests go through a one-credit link. The plan was reviewed before its RTL (rows L1 to L8 of `doc/design_review.rst`), and the record protocol model, rerun on the links, found two more faults (rows L9 and L10).

Each changed unit was timed alone with `flow/ooc.sh` at 120 MHz before the whole design was run:

| Unit | Fmax out of context (MHz) |
|---|---|
| `tracker` (with the registered resume-walk word) | 134.95 |
| `dgram_index` | 128.11 |
| `egress_merge` | 123.90 |
| `release_context` | 142.31 |
| `sram_arbiter` | 153.37 |
| `walker` | 155.50 |
| `pair_sram_port` | 280.03 |
| `credit_link` | 235.74 |

## Round 1: the links alone (commit 85cca68)

51,166 LUT4 equivalents, 37,431 flip-flops, 175 DP16KD. Seed 1 took 2,882 s. A second seed was stopped when the next netlist was ready.

| Clock | Target | Seed 1 |
|---|---|---|
| `core_clk` | 90 | 89.24 FAIL |
| `net_rx_clk[3]` | 125 | 119.93 FAIL |
| every other clock | | PASS, lowest `gw_rx_clk[1]` 136.39 and `sram_clk` 151.79 |

```
    -0.338      8.338      6  $glbnet$net_rx_clk[3]   net_rx_ctl[3]$tr_io$IOL -> pair[3].network.rx_mac.word_TRELLIS_FF_Q_15
    -0.095     11.206     20  $glbnet$core_clk        core.pair[1].track.drain_count_TRELLIS_FF_Q_1 -> core.pair[1].merge.ulp_TRELLIS_FF_Q_24
```

The cross-die handshakes were gone. The worst `core_clk` path now stayed inside pair 1: the tracker's pass drain decided the egress merge's source, whose length went through an adder and a compare with the FIFO's free words into the frame registers (20 levels with the carry cells). The receive path of `net_rx_clk[3]` spent 2.07 ns routing from the I/O cell to the MAC's first decision. Fixes (commit 508e349): the merge registers its pick and the word count and checks room the next cycle, picking again when a passing fragment arrives meanwhile, and each receive port registers RX data, DV and ER once in the fabric.

## Round 2: four seeds of commit 508e349

52,050 LUT4 equivalents, 37,640 flip-flops. The four seeds ran side by side in 1,474 to 1,710 s.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `core_clk` | 90 | 86.69 FAIL | 81.56 FAIL | 80.62 FAIL | 82.28 FAIL |
| `tx_clk` | 125 | 113.25 FAIL | 141.66 | 138.89 | 133.82 |
| `sram_clk` | 150 | 155.52 | 151.65 | 168.72 | 164.64 |
| receive clocks | 125 | 135.80 to 162.76 | 131.60 to 159.13 | 139.65 to 150.81 | 133.32 to 167.36 |

```
    -1.293     12.404     10  $glbnet$core_clk   core.storage_reset_TRELLIS_FF_Q -> core.pair[3].release_unit.list.0.1_DOB2_TRELLIS_FF_Q
    -0.830      8.830      9  $glbnet$tx_clk     pair[1].gateway.return_fifo.wr_gray_sync_TRELLIS_FF_Q_9 -> pair[1].gateway.return_fifo.wr_binary_TRELLIS_FF_Q
```

On every seed the worst `core_clk` path started at the single storage reset flop and ended in the release context of pair 3 at the far edge. The `tx_clk` miss of seed 1 was the return FIFO's Gray-to-binary conversion, synthesized as a chain of nine LUTs. Fixes (commits 3e9a022 to b282bbe): the storage reset became a sequence that aborts every tracker before the clear (row L9), and each pair copies the abort and the clear start into flops of its own, kept apart from synthesis. Each Gray bit is converted by its own XOR tree.

## Round 3: per-pair copies that synthesis merged (commit b282bbe)

52,050 LUT4 equivalents. Seed 4 finished in 1,677 s; seeds 1 to 3 were stopped once its report showed the cause.

```
    -1.109     12.220      7  $glbnet$core_clk   core.pair[3].pair_abort_TRELLIS_FF_Q -> core.pair[1].release_unit.walk_addr_TRELLIS_FF_Q
Info:    routing  4.34 ... Net core.pair[0].pair_abort
```

`core_clk` reached 81.83 MHz, every other clock passed. The four copies of the abort were marked `keep` on their wires, which does not stop synthesis from merging equal flops, so pair 3's flop drove all four pairs. The `keep` now sits on the flops' processes (commit 6acbd00); a four-copy test keeps four flip-flops.

## Round 4: the copies kept (commit 6acbd00)

52,146 LUT4 equivalents. Seeds 2 and 3 finished; seeds 1 and 4 were stopped after them, because the next netlist was ready.

| Clock | Target | Seed 2 | Seed 3 |
|---|---|---|---|
| `core_clk` | 90 | 88.94 FAIL | 90.06 |
| `sram_clk` | 150 | 148.96 FAIL | 144.30 FAIL |
| every other clock | 125 | PASS, lowest 135.91 | PASS, lowest 134.66 |

```
    -0.132     11.243      7  $glbnet$core_clk        core.pair[1].track.sram_req_valid_TRELLIS_FF_Q -> core.hash_keys_TRELLIS_FF_Q_62
    -0.264      6.930      9  $glbnet$sram_core_clk   memory.ctrl.ecc.syndrome_q_TRELLIS_FF_Q_5 -> memory.ctrl.ecc.out_uncorrectable_TRELLIS_FF_Q
```

`core_clk` met its target for the first time, on seed 3. The remaining core path was the AND of every pair's flush acknowledge and queued writes into the clear start and the 128 hash-key flops; each pair now reports drained from a flop of its own. `sram_clk` missed on the SECDED decoder's column lookup of the syndrome into the uncorrectable flag; the flags now take a stage of their own, one more `sram_clk` cycle per read (commit 0b0d681). The band floorplan (`runs/floorplan_runs.md`), which had raised `core_clk` by 9 to 12 MHz on the netlist of 19d2509, was adopted at the same time (commit dc805ed).
