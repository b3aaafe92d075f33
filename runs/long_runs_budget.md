# Long runs with the per-source budget

`tools/long_run.py --only` ran the new long case `long_source_flood` and the `_budget` variant of every long case, in two batches: the first on the RTL of a1432a1, the second on 6582952, which differs from it only in a comment of the index. A variant is its long case with the budget on at every network port, at R 255, a burst of 63 and slice 8 (486,000 fragments per second), above what the case's one source /64 per port offers, so every output must match the case without the budget and `drop_source_budget` must stay 0. Both batches ran beside the place-and-route runs of `runs/budget_closure.md`, three simulations at a time.

## The source flood

One /64 floods network port 0 with 82-byte fragments at 625,000 per second, twice the port's rated fragment rate, for 31 ms, while 60 other sources on the port each send a two-fragment datagram every millisecond, with the budget at its default shape (2,980 fragments per second, burst 16) on every port and 64-byte fill and a 1,518-byte frame every 100 us taking port 0 to line rate. The other network ports carry unfragmented traffic at line rate.

| Counter, network ports | Design | Model |
|---|---|---|
| drop_source_budget | 19267 | 19267 |
| drop_rate | 1 | 1 |
| dgram_complete | 1855 | 1855 |
| dgram_timeout | 75 | not compared |
| dgram_flushed | 0 | 0 |

Every one of the 1,855 datagrams of the 60 other sources completes (55 sources send 31 and 5 send 30 in the 31 ms). Of the flood's 19,375 fragments, the 19,267 beyond its budget count `drop_source_budget`; of the 3,817 fragments that passed the budget, one met the fragment-rate policer. The flood's own datagrams are never whole, so they time out, and the model leaves `dgram_timeout` uncompared because an entry leaves the index too close to the counter read. The largest unfragmented latency was 1,268 ns on port 0 and 995 ns on the others (99.9th percentile 995 ns), against the 16 us limit.

## Every long case with the budget on

| Case | Verdict | Simulated | Wall | Notes |
|---|---|---|---|---|
| long_source_flood | pass | 32.03 ms | 674 s | worst tracker lag 3.1 us, above |
| long_rated_load_budget | pass | 61.11 ms | 1,462 s | 2.445 Gb/s of SRAM demand, 87.4% efficiency, worst lag 12.1 us, largest latency 3.66 us (99.9th percentile 3.53 us) |
| long_fragment_flood_budget | pass | 34.38 ms | 732 s | `drop_rate` 8,376 and `drop_held_rate` 3,746 as the model, largest latency 3.52 us |
| long_large_fragment_flood_budget | pass | 22.07 ms | 595 s | largest latency 13.31 us |
| long_sram_worst_mix_budget | pass | 22.11 ms | 628 s | largest latency 3.54 us |
| long_index_exhaustion_budget | pass | 35.92 ms | 827 s | |
| long_index_steady_state_budget | pass | 61.39 ms | 1,486 s | |
| long_ring_refusal_budget | pass | 8.61 ms | 197 s | |
| long_split_chains_rated_budget | pass | 3.09 ms | 67 s | largest latency 3.33 us |
| long_ring_quiet_spell_budget | pass | 57.82 ms | 1,337 s | |
| long_timeouts_1ms_budget | pass | 16.14 ms | 348 s | |
| long_timeouts_10ms_budget | pass | 19.13 ms | 432 s | |
| long_timeouts_25ms_budget | pass | 33.64 ms | 772 s | |
| long_ring_flood_budget | pass | 60.88 ms | 1,386 s | |

All fourteen pass. Simulated is the time the harness simulated, and Wall the simulator's own time. Every case compared every frame and every counter with the model, with the exceptions the model names in its notes. The testbench's tracker lag, SRAM queue and SRAM efficiency checks were each seen to fail on a short case with a limit set below what it reaches, at the start of each batch:

    long_run: the tracker lag check fires with a 5000 ns limit (175 jobs over the limit)
    long_run: the SRAM queue check fires with an 8-word limit (11638 cycles over the limit)
    long_run: the SRAM efficiency check fires with a 99% floor (39446 beats in 44925 busy cycles, below 990 per mille)

## On the mended RTL

All 27 long cases (the 13 of release 1.0, their `_budget` variants and `long_source_flood`) were run again with `tools/long_run.py --jobs 6` on the RTL of 757ad0d, which carries the mends of rows B9 to B14 and Q9 of `doc/design_review.rst`, beside the place-and-route runs of `runs/mended_layout.md`. 23 passed. The other four never started: their harness was being rebuilt when a file of the design was edited for a moment during the run (a check of the host unit test on the old `MDIO_CMD` register), and the build failed. Run again alone with `--jobs 4`, all four passed:

| Case | Verdict | Simulated | Lag worst | SRAM mean | Notes |
|---|---|---|---|---|---|
| long_rated_load | pass | 61.04 ms | 11.9 us | 2.44 Gb/s | 1,518-byte frames within 3.65 us, all frames within 3.67 us |
| long_rated_load_budget | pass | 61.11 ms | 12.1 us | 2.44 Gb/s | |
| long_source_flood | pass | 32.03 ms | 3.1 us | 0.07 Gb/s | |
| long_sram_worst_mix | pass | 22.04 ms | 27.9 us | 2.82 Gb/s | 85.5% SRAM efficiency, as before |
| long_fragment_flood | pass (second run) | 34.31 ms | 13.2 us | 2.13 Gb/s | |
| long_fragment_flood_budget | pass (second run) | 34.38 ms | 13.4 us | 2.13 Gb/s | |
| long_large_fragment_flood_budget | pass (second run) | 22.07 ms | 12.8 us | 0.68 Gb/s | |
| long_index_steady_state_budget | pass (second run) | 61.39 ms | 1.5 us | 0.38 Gb/s | |

The other 19 (index exhaustion, ring refusal, ring flood, the quiet spell, split chains and the three time-outs, each with its variant, and the large-fragment flood and the steady state without the budget) passed in the first run; their figures were not compared one by one with those of a1432a1. The tracker lag, SRAM queue and SRAM efficiency checks were again seen to fire on a short case with a limit below what it reaches.

## Not checked

- The variants keep the budget above what each port offers, so they show that the budget changes nothing at rated load; they do not load the budget table with many sources.
- The runs used the RTL, not a routed netlist.
