# Port flush within a sweep pass

A port flush that came within a sweep pass of the previous flush of the same port was deferred. The index moved a port's epoch only when its `bump_guard` was 0, that is after a whole sweep pass, free of dropped writes to old-epoch entries, had followed the previous move. The flush sequence in `screen_core.v` waited for that in `flush_phase` 2, up to two passes. Meanwhile the tracker stayed in its flush, a new receive reset started no flush of its own (only phase 0 looked at the reset), so it moved no epoch and cleared no budget table, and the walker marked every frame read while the sequence was open as read before the flush, which the budget stage admits without a bucket update.

## Fix

The index answers every epoch request in the next cycle. A flush of a port that has inserted nothing since its last move keeps the epoch, because the current epoch holds none of the port's entries. Any other flush moves the epoch. Each value left stays retired until a sweep pass that started after the move has ended without a dropped write to an old-epoch entry of that port. Values are left and freed in order, so each port keeps a 4-bit count of retired values and a copy of it taken at each pass start. A move onto a retired value is owed: the flush still ends at once, and the index refuses the port's lookups and inserts (no match, table full, counted as `drop_index_full`) until the value is free. A storage clear frees every value.

In `screen_core.v` a receive reset that rises again while a flush runs is kept in `flush_again` and starts its own flush when the running one ends, and the walker's `budget_flush` is a one-cycle pulse at the start of each flush, registered with `budget_clear`.

A pass takes 8,192 cycles (91 us) when nothing holds it up. The sweep waits while a port has 16 or more events not yet sent to the statistics, which drain one per cycle per port, and a step can add eight events to one port. A pass that clears a table full of one port's entries therefore takes 16,384 cycles (182 us), plus one cycle per entry inserted meanwhile, under 3 us at the rated fragment rate, so at most 190 us. The first version of the fix kept a 16-bit mask of retired values and a 16-bit snapshot per port; the count replaced it after the run below.

## Residual wait

No flush waits unless 16 moves of one port fall within two passes: 182 us at the sweep's own pace, 380 us at most, and one more pass for each pass that dropped a write to one of the port's old entries, which has no fixed bound. Holding the port for that time would leave its tracker up to 380 us behind its input, and longer after dropped writes, against the 1 ms free margin of the index (`thr + 32` units) and the 0.6 ms in which an admitted fragment must leave (specification, Buffers). A hold would also stop the tracker's reads of the cut-through charge FIFO, whose 512 entries last 344 us of minimum frames. Refusing the port's fragments keeps every one of these bounds, so the index refuses.

## Results

Index unit tests, `make -C tests/unit/index sim` (Verilator). The checker now requires every epoch request to be answered within 8 cycles. The previous index was run under the new testbench with `epoch_owed` tied to 0:

| Scenario | Previous index | This index |
|---|---|---|
| `sweep_epoch` | fail, an epoch answer took 12,554 cycles | pass |
| `epoch_burst` | fail, 35 mismatches, answers of 16,341 to 16,381 cycles | pass, 16 moves, the 16th owed for 16,055 cycles |
| `epoch_unclean_pass` | fail, answers of 13,575 and 16,373 cycles | pass, value left at 4,860 returns at 26,632 after 3 pass starts |
| `epoch_owed` | fail | pass |
| `random_crowded`, `random_hashed` | fail, epoch answers of 10,334 to 15,837 cycles | pass |
| all 23 | 6 failed, 17 passed | 23 passed |

`make -C tests/unit/index bugcheck` plants a pass that frees the retired values after a dropped write, caught by `epoch_unclean_pass` ("move 16 at 21257 returns to the value left at 4860 after 2 sweep pass starts (needs 3)"), and a move onto a retired value, caught by `epoch_burst` (port 1 request 34 matched a flushed key).

Top level: two cases were built from the fault report's description for this run only and are not in `tests/cases`, on network port 0 with resets 60 us apart (22 us puts the fragments in the model's 30 us queue window of the next reset). Both are decided by the model and compared by `tb/run_cases.sh`:

| Case | Previous RTL | This RTL |
|---|---|---|
| five resets, a first fragment after each of the first four and the four last fragments after the fifth | fail: `frag_passed` 5 for 4, `frag_held` 3 for 4, an extra frame on gw0 | pass |
| one token (R 1, B 1, s 21), five rounds of a reset and five fragments | fail: `frag_held` 19 for 5, `drop_source_budget` 6 for 20 | pass |

Out of context at 120 MHz. `flow/ooc.sh dgram_index 120`, seed 1:

```
before:      Info: Max frequency for clock 'clk': 135.41 MHz (PASS at 120.00 MHz)
mask:        Info: Max frequency for clock 'clk': 128.29 MHz (PASS at 120.00 MHz)
count:       Info: Max frequency for clock 'clk': 136.11 MHz (PASS at 120.00 MHz)
committed:   Info: Max frequency for clock 'clk': 133.44 MHz (PASS at 120.00 MHz)
```

The committed design differs from the count version only in the reset of `op_blocked`.

| | Before | 16-bit masks | Counts | Committed |
|---|---|---|---|---|
| `flow/ooc.sh`, seed 1 | 135.41 MHz | 128.29 MHz | 136.11 MHz | 133.44 MHz |
| `make -C tests/unit/index timing`, seeds 1, 2, 3 | 135.19, 141.96, 137.84 MHz | not run | 133.23, 132.50, 135.80 MHz | not run |
| TRELLIS_COMB (`flow/ooc.sh`) | 3,106 | 3,441 | 3,234 | 3,210 |
| TRELLIS_FF (`flow/ooc.sh`) | 1,045 | 1,177 | 1,081 | 1,081 |

The critical path still runs through the lookup's age compare into `a_match` or `a_first`, with 2.6 to 2.7 ns of logic before and after. The refusal clears `a_match` and `a_first` through the flops' synchronous reset (`op_blocked` drives their LSR in the netlist), not through a LUT on that path. The lower figures are routing on a unit with about 110 more logic cells. The slowest run, 132.50 MHz, is 47% above the 90 MHz of `core_clk`.

## What ran and what did not

Passed on the committed RTL: `make lint`; `make unit-index` (23 scenarios), `make -C tests/unit/index sim-icarus` (the same scenarios in four states) and `make -C tests/unit/index bugcheck`; `make sim` with `SIM_JOBS=2`, 58 of 58 cases and no listed misses. Passed on the RTL before the `op_blocked` reset: `make unit-walk`; the ten flush and reset cases of `tests/cases` with `tb/run_cases.sh -j 2`; `make sim` with `SIM_JOBS=3`, 58 of 58. Also passed: `make model-test` (108 tests), `make cases-check`, and `make model` and `make model-broken` (`runs/protocol_models.md`).

Not run: place and route of the whole design, the long runs, and the top-level cases of the fault report, which are written separately.
