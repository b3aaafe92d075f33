# Layout of the mended budget netlist

Commit 757ad0d carries every mend of the faults found after the budget netlist was built (rows B9 to B14 and Q9 of `doc/design_review.rst`): the committed crossing FIFOs step the pointer the reader sees one word per clock, every port flush takes effect at once, the receive MAC discards a frame that was under way at its release, the SPI target fetches without side effects, the egress credits are capped at every event, the caps keep bits 23:0, `MDIO_CMD` keeps its fields, the budget generation has five bits, and the local budget registers are read through the main register multiplexer. All of it went into one new layout, which this record signs off. The commits after it change only tests, documents and the sign-off seed.

## Netlist

`make synth` on 757ad0d: 56,096 LUT4 equivalents, 42,299 flip-flops, 183 DP16KD and 32 MULT18X18D, against 56,180, 41,953, 183 and 32 on 617d1dc. The 346 extra flip-flops are mostly the shown pointers of the twelve committed crossing FIFOs.

## Seeds

`make pnr-seeds` with the committed floorplan, the static placer and router1, four seeds side by side, no `--timing-allow-fail`, the per-seed limit of 3,600 s. The machine also ran the gate-level and four-state runs and six long simulations (load 9 to 12).

    Seed  Result      Wall s core_clk MHz  Least slack              State
    1     FAIL          2231        89.65  core_clk -0.043 ns       nextpnr exit status 1, routed; timing_report: FAIL, 2 problems
    2     PASS          1942        92.04  core_clk 0.246 ns        routed
    3     PASS          1943        93.77  sram_clk 0.383 ns        routed
    4     FAIL          1866        94.12  gw_rx0 -0.141 ns         nextpnr exit status 1, routed; timing_report: FAIL, 2 problems
    seed_summary: PASS, seeds 2, 3 meet every clock, sign-off seed 2

| Seed | HPWL after legalise | Routing | `core_clk` | Thinnest clock |
|---|---|---|---|---|
| 1 | 513,570 | 1,588 s | 89.65 MHz, misses by 0.043 ns | `core_clk` |
| 2 | 517,172 | 1,353 s | 92.04 MHz | `core_clk`, 0.246 ns |
| 3 | 515,842 | 1,277 s | 93.77 MHz | `sram_clk`, 0.383 ns |
| 4 | 522,332 | 1,299 s | 94.12 MHz | `gw_rx_clk[0]` 122.84 MHz, misses by 0.141 ns |

Every seed finished routing well inside the limit, and nextpnr reported no hold violation on any of them. Seed 1 was the sign-off seed of release 1.0. Here it misses `core_clk` on the path from the walker's job output through the tracker's comparison of the job and charge sequence numbers (a 16-bit carry chain) to the credit kind register, 21 logic levels and 11.15 ns, with two routes of 2.4 ns across the die. Seed 3 has the same path as its worst in `core_clk`, at 0.447 ns of slack, and seeds 2 and 4 the reset copy of pair 3, whose route alone takes 5 ns. Seed 4 misses `gw_rx_clk[0]` from the return FIFO's flush flag to the receive MAC, the path of known issue 10. The sign-off seed is now 2 (`SEED` in the Makefile), with seed 3 the second seed that meets every clock.

    timing_report: PASS, every clock meets its target and nextpnr reported no hold violation

`core_clk` met with 13 to 17% in hand on the unmended netlist of run 3 (`runs/budget_closure.md`, 101.75 and 104.87 MHz) and keeps 2 to 5% here. Neither the mends' paths nor the placement was changed to win it back; registering the tracker's choice between a job and a charge and a registered fan-out of the pair reset copies are the next steps.

## Sign-off checks on seed 2

| Check | Command | Result |
|---|---|---|
| crossings | `make crossings SEED=2` | PASS, 1,325 crossings into 304 synchronizers, 1,241 routed delays computed, worst 4.07 of 8.00 ns (`gtime` into `net_rx_clk[1]`) |
| bitstream | `make bit SEED=2` | 2,351,919 bytes, packed (not committed) |
| gate-level smoke run | `make gate` | `forged_shim` passes on the synthesized netlist of 757ad0d, 12 frames and 179 counters as the model |
| four-state run | `make xcheck` | PASS, 15 outputs known and 11 resets released |

`mended_seed2_placement.png` shows the placement of seed 2, coloured by pair from the routed netlist, written by `tools/placement_png.py` from the placed SVG of the run.

## Not run

Coverage and `make release` from a clean checkout were not run on this commit. `make model` passes its nine configurations on it, and the 27 long cases pass on its RTL (`runs/long_runs_budget.md`).
