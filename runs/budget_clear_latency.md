# Budget clears and unfragmented latency

Four CI cases make four clears of network port 0's budget table within one refresh pass and then send a 122-byte first fragment with a 1,518-byte unfragmented frame right behind it. `tools/compare.py` checks the frame's latency, first byte out less first byte in, against the 16 us limit. They were run with `tb/run_cases.sh -j 3 tests/cases/budget_clear_latency*.json` on the RTL of 617d1dc, and again within `make sim SIM_JOBS=3`.

| Case | Clears | Ahead of the frame on gw0 | Latency | Verdict |
|---|---|---|---|---|
| `budget_clear_latency` | `BUDGET_KEY`, `BUDGET_SHAPE0` 7.6 us later, two 1.2 us stops of the receive clock 3 us apart | nothing | 7.90 us | pass |
| `budget_clear_latency_release` | as above | a held record, started 2.2 us before the frame was ready | 18.01 us | fail |
| `budget_clear_latency_between` | `BUDGET_KEY`, two stops, `BUDGET_SHAPE0` 11.5 us after the key, a bucket write after each of the first three | a held record, started 2.9 us before | 18.71 us | fail |
| `budget_clear_latency_host` | `BUDGET_KEY`, `BUDGET_SHAPE0`, `BUDGET_KEY`, `BUDGET_SHAPE0`, 7.6 us apart | a held record, started 0.8 us before | 12.20 us | pass |

The two failures are listed misses in `tests/known_misses.tsv`. Every frame and every compared counter matched the model in all four cases, and the short fragment passed in each.

## Cause

In the three cases with stopped clocks the fourth clear comes about 12 us after the first. The budget stage holds that flip until the refresh pass has rewritten the generation of the first clear, and answers no close request of the port meanwhile. The walker reads its RX FIFO only in its idle and frame states, so the 1,518-byte frame waits in the FIFO behind the fragment at the close step. In `budget_clear_latency` the frame left gw0 23.2 us after the `BUDGET_KEY` write took effect. With the flip's wait taken out of `rtl/track/source_budget.v` in a scratch copy, the four cases gave 0.79, 5.68, 6.38 and 12.20 us, so the wait adds 7.1 us in `budget_clear_latency`.

The wait alone stays below the limit, because two host writes take effect at least 7.6 us apart with the testbench's SPI host, and the port needs about 2.3 us to recover from each stop. A released record that is on the wire when the walker hands the frame on adds up to 12.3 us, and the two failing cases time the fourth of four 1,514-byte records for that. The gateway port started the first record 19.5 us after the first byte of the fragment that completed the datagram, and one every 12.3 us after it. If the release path moves by more than about 2 us, the record no longer covers the moment the frame is ready, and these two cases pass without any change to the wait.

With host writes alone the fourth clear came a whole pass after the first, so the frame waited only for the record.

## The deferred port flush

Both flushes of each case cleared the table. The first flush found no recent epoch increment and completed at once, so the second began with the flush sequence idle, which is when a flush clears. Only the second flush's epoch increment waited for a clean sweep pass of the index. The short fragment's tracker job waited for that increment, so its shim frame left about 91 us after it arrived, and, as the RTL reads, the walker marked the fragment as read before the flush, so the stage admitted it without reading its bucket. In the scratch copy without the flip's wait, `budget_clear_latency` still passed with the short fragment's source in each of 16 buckets spread over the table, although for some of them the pass cannot yet have rewritten the bucket when the generation came round again, and the emptied bucket would have refused the fragment. On this RTL the fragment's decision in the three cases with stopped clocks therefore checks nothing. The latency does not depend on it.

## With the five-bit generation

With the five-bit generation of `runs/budget_generation.md` no flip waits, and the same four cases, run with `tb/run_cases.sh -j 4 tests/cases/budget_clear_latency*.json`, all pass against the model:

| Case | Before | After |
|---|---|---|
| `budget_clear_latency` | 7.90 us | 0.79 us |
| `budget_clear_latency_release` | 18.01 us, listed miss | 5.68 us |
| `budget_clear_latency_between` | 18.71 us, listed miss | 6.38 us |
| `budget_clear_latency_host` | 12.20 us | 12.20 us |

The two listed misses were taken out of `tests/known_misses.tsv`.

## Not checked

- No case places the fourth of four host writes within 1.5 us of the end of the pass, because the testbench's SPI host writes at most every 7.6 us, not every 7.1 us.
- `budget_clear_latency_host` passes with the flip's wait taken out, so it shows no hazard of a generation used again, and no top-level case does.
