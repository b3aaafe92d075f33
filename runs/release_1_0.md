# Release 1.0: `make release` from a clean checkout

Release 1.0 is commit 0a79ca5. Its RTL, constraints and floorplan are those of the sign-off commit f1c63b3; it adds the per-seed wall-clock limit of `make pnr-seeds`, the seed table of `tools/seed_summary.py` and `make tools-check`. The release was run once as follows, on a machine shared with simulations of later work:

```
git clone /work/main src && cd src && git checkout 0a79ca5   # build/ empty
make release
```

It started at 07:34:31 and ended at 09:30:28 UTC on 2026-12-21 with status 0, 1 h 56 min in all, and needed no hand. Every figure below is from that run.

| Target | Time | Result |
|---|---|---|
| `tools-check` | 0 s | yosys, nextpnr-ecp5, ecppack, verilator, iverilog, rumur, g++, make, python3, timeout and pytest found |
| `synth` | 545 s | 53,393 LUT4 equivalents, 38,085 flip-flops, 175 DP16KD |
| `pack` | 18 s | 58,042 of 83,640 logic cells (69.4%), 175 of 208 block RAMs |
| `pnr-seeds` | 3,603 s | seeds 1, 2, 3 meet every clock; seed 4 stopped at the 3,600 s limit |
| `crossings` | 11 s | PASS, 1,207 crossings into 294 synchronizers |
| `bit` | 4 s | 2,333,375 bytes |
| `long` | 858 s | 9 of 9 pass |
| `gate` | 1,079 s | PASS, `forged_shim` on the synthesized netlist |
| `xcheck` | 15 s | PASS, 15 outputs known, 11 resets released |
| `coverage` | 483 s | PASS, 94.6% of 2,955 lines against 90% |
| `model` | 339 s | 9 of 9 configurations pass |

## Place and route

```
Seed  Result      Wall s core_clk MHz  Least slack              State
1     PASS          2264        94.12  tx_clk 0.395 ns          routed
2     PASS          2204        97.19  gw_rx0 0.418 ns          routed
3     PASS          2166       102.48  gw_rx0 0.500 ns          routed
4     FAIL          3600            -  -                        stopped at the 3600 s limit while routing, 10252 of 254814 arcs left after 2692 s of routing
seed_summary: PASS, seeds 1, 2, 3 meet every clock, sign-off seed 1
```

Seeds 1 to 3 give the timing tables of the sign-off run to the last figure (`runs/closure_runs.md`, run 4), and the bitstream of seed 1 is byte for byte the one packed from the sign-off run. Seed 4 stalled as it did on the sign-off netlist; `runs/slow_seed4.md` finds where. The limit, 1.7 times the 35 minutes that a seed takes on a machine of its own, let the target end on its own 22 minutes after the third seed.

## Crossings and bitstream

```
crossing_check: 1207 crossings into 294 synchronizers, 1123 routed delays computed, 1047 of them matched in the net timings, 76 from PLL lock, which nextpnr does not time
crossing_check: PASS
bit: wrote build/pnr/seed1/screen.bit (2333375 bytes)
```

The worst bounded crossing is the `gtime` Gray count into `net_rx_clk[3]` at 4.28 ns against 8.00 ns.

## Release checks

| Case | Simulated | Worst tracker lag | SRAM demand | Largest cut-through latency |
|---|---|---|---|---|
| `long_rated_load` | 61.03 ms | 11.9 us | 2.44 Gb/s | 3.66 us |
| `long_fragment_flood` | 34.29 ms | 13.2 us | 2.13 Gb/s | 3.49 us |
| `long_index_exhaustion` | 35.83 ms | 3.0 us | 0.53 Gb/s | none |
| `long_ring_refusal` | 8.52 ms | 12.5 us | 0.86 Gb/s | none |
| `long_ring_flood` | 60.80 ms | 1.1 us | 0.38 Gb/s | none |
| `long_split_chains_rated` | 3.00 ms | 2.7 us | 2.22 Gb/s | 3.32 us |
| `long_timeouts_1ms` | 16.05 ms | 3.5 us | 0.39 Gb/s | none |
| `long_timeouts_10ms` | 19.04 ms | 3.5 us | 0.12 Gb/s | none |
| `long_timeouts_25ms` | 33.55 ms | 3.5 us | 0.06 Gb/s | none |

```
check_misses: 9 passed, 0 listed misses, 0 errors
compare: ok   counters: 175 compared, 0 not compared
compare: verdict PASS
check_log: 15 outputs, 11 resets released, verdict PASS
coverage: total 94.6% of 2955 lines, required 90.0%: PASS
PASS record-flush-reset: 3696649 states, 69 s, no error
```

The gate run took 942 s to build the harness of the 53,393-LUT netlist and 128 s to simulate `forged_shim`, whose 9 frames and 175 counters match the model. The protocol models ran rumur 2025.02.02, which `make tools-check` now requires; a clean-clone run of 3063bca on a machine without it had failed at once in `make model`, and the target now names the package to install.

## Comparison with the README before the release

Every figure of the README that this run repeats came out the same: the synthesis and packing counts, the three passing seeds to the last digit, the crossings, the bitstream size, the nine long cases, coverage, the gate and four-state checks, and the nine model configurations. The one figure that changed is seed 4, which the README gave as "not finished after 72 minutes" and which the release now stops at the limit with its state.

## Not checked

- The machine was shared: the wall times above are longer than on a machine of its own, and seed 4 might have gone further with more time. The same seed of the sign-off netlist, routed for 72 minutes, still had about 10,000 arcs left (`runs/closure_runs.md`, run 5).
- The release tests the RTL of release 1.0. The cases added after it (the DELETE at a port flush, the PHY interrupts, the SRAM worst mix, the large-fragment flood, steady index refusals and the quiet spell) ran on later commits with the same RTL (`runs/long_runs.md`).
