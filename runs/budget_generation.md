# A budget clear that waited for the refresh pass

With a two-bit generation the budget stage held a flip while the generation three flips back was still in the table, and answered no request of the port until the refresh pass had swept it. Four clears of one port within one pass (2,048 core cycles, 22.8 us), for example a `BUDGET_KEY` write, a `BUDGET_SHAPE0` write 7.1 us later and two stopped receive clocks, held a fragment at the walker's close step for up to 22.8 us. The walker reads its RX FIFO only in `IDLE` and `FRAME`, so the unfragmented frames behind the fragment waited with it, 36.4 us in all by the specification's derivation against the 16 us limit. A stopped clock is a link event, so the host's rule of 25 us between the first and the fourth clear could not cover it.

## Choice of fix

A walker that parks the waiting fragment's close and reads on does not meet the limit alone. A second fragment behind the first must be decided after it, because the budget comes before the port's policer and both follow arrival order, so a frame behind the second fragment still waits for the first. Every fragment that arrives during the wait, about 35 at line rate, would need its close, its prefix words and its buffer words kept in a queue, and the cut-through charges held back behind them.

The wait itself is removed instead. The generation takes three more bits from the refused count, five in all, so a generation comes back 32 flips after the flip that left it, while the clears of one port make at most 20 flips in one pass: flushes from stopped clocks start at least 2 us apart (the watchdog needs 1 us of running clock and 1 us of stopped clock between two), and host writes that clear a port take effect at least 7.1 us apart, each clearing it at most twice. The pass has therefore always swept a generation before a flip reuses it, and the stage no longer keeps the sweep positions of its last flips. The refused count saturates at 63 instead of 511. The derivation in the specification now gives 13.7 us for any sequence of clears.

## Figures

Unit sizes from `tools/unit_growth.py measure` (Yosys 0.69, `flow/synth.sh`), the stage alone from `synth_ecp5 -top source_budget`, and out-of-context timing from `flow/ooc.sh UNIT 120`, seed 1:

    ooc: walker: Info: Max frequency for clock 'clk': 143.27 MHz (PASS at 120.00 MHz)
    ooc: tracker: Info: Max frequency for clock 'clk': 126.65 MHz (PASS at 120.00 MHz)

| Measure | 617d1dc | 8438c5d | Limit |
|---|---|---|---|
| tracker, LUT4 equivalents | 5,072 | 5,117 (+9.9% on release 1.0) | 5,123 |
| tracker, flip-flops | 3,278 | 3,259 | |
| budget stage alone, LUT4 equivalents | 488 | 468 | |
| tracker out of context | 121.52 MHz | 126.65 MHz | 120 MHz |
| walker out of context | 143.27 MHz | 143.27 MHz (walker unchanged) | 120 MHz |
| unfragmented latency bound, budget on | 36.4 us | 13.7 us | 16 us |

The stage lost 20 LUT4 equivalents, and the tracker still gained 45, because ABC maps the whole unit at once and the release 1.0 logic around the stage moves with it (`runs/budget_unit_size.md`). The tracker measured 5,072 on 617d1dc, not the 5,032 recorded on 628a215, for the same reason. It is now 6 under its limit.

## Checks

`make lint`, `make -j3 unit` (the stage's unit test with its 16 planted faults, among them `generation_four`, which lets the generation wrap at four and fails the eight quick clears), `make model-test` (108 tests), `make cases-check`, the twelve budget cases with `hop_by_hop_1200`, `unfragmented_line_rate` and `r6_fragments_between_ct` through `tb/run_cases.sh -j 3` (15 of 15 pass), `make sim SIM_JOBS=3` (58 of 58 pass, no listed misses), and `tools/budget_faults.py --only budget_host_reads`, whose fault row follows the count's new field (caught).

## Not checked

No top-level case shows the clears of the failing case; it is not written yet. The whole design was not synthesized, placed or routed with this change.
