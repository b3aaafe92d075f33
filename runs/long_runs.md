# Long runs: rated load, floods, index exhaustion and time-outs

The long cases run the whole design in Verilator for 3 to 61 ms of simulated time against the reference model. `make long` writes every long case (`tools/gen_cases.py --long`), builds the rtl harness, checks that the tracker lag assertion fires, runs the cases six at a time through `tb/run_case.sh`, and writes a per-case summary to `build/long/summary.md` with `tools/long_summary.py`. A failing case must be listed in `tests/known_misses.tsv`.

The figures below come from `tools/long_run.py --jobs 6` run in an export of commit 18f624a (`git archive HEAD rtl`), so the RTL is exactly that commit and leaves out the RTL edits that were uncommitted in the working tree at the time. The testbench probes, the long cases, the summary and the exhaustion curve were taken from the working tree with uncommitted changes, because they are what this record introduces. Verilator 5.046, on a machine shared with other jobs.

```
long_run: the tracker lag check fires with a 5000 ns limit (175 jobs over 5000 ns)
long_run: pass  long_rated_load (1013 s)
long_run: 9 cases in 1013 s
check_misses: 9 passed, 0 listed misses, 0 errors
```

## Result

All nine long cases pass: every frame on every path and every compared counter agree with the model, no counter was left uncompared, and no tracker lagged. The whole target took about 19 minutes of wall time, of which the simulations took 1,013 s.

| Case | Simulated | Wall | Worst tracker lag | SRAM demand | Largest cut-through latency, 99.9th percentile |
|---|---|---|---|---|---|
| `long_rated_load` | 61.03 ms | 938 s | 10.9 us | 2.444 Gb/s | 3.65 us, 3.63 us (81,380 frames) |
| `long_fragment_flood` | 34.29 ms | 605 s | 8.4 us | 2.135 Gb/s | 3.52 us, 3.52 us (1,137 frames) |
| `long_index_exhaustion` | 35.83 ms | 607 s | 3.0 us | 0.530 Gb/s | no cut-through traffic |
| `long_timeouts_1ms` | 16.05 ms | 256 s | 3.5 us | 0.389 Gb/s | no cut-through traffic |
| `long_timeouts_10ms` | 19.04 ms | 287 s | 3.5 us | 0.123 Gb/s | no cut-through traffic |
| `long_timeouts_25ms` | 33.55 ms | 499 s | 3.5 us | 0.060 Gb/s | no cut-through traffic |
| `long_ring_flood` | 60.80 ms | 932 s | 1.1 us | 0.378 Gb/s | no cut-through traffic |
| `long_ring_refusal` | 8.52 ms | 183 s | 12.5 us | 0.865 Gb/s | no cut-through traffic |
| `long_split_chains_rated` | 3.00 ms | 89 s | 2.7 us | 2.219 Gb/s | 3.32 us, 3.32 us (4,388 frames) |

Wall is the simulator's own time. Each case spent up to 75 s more in the model and the comparison. The SRAM demand is the mean of the useful data (64 bits per two-beat access, counted at the SRAM pins) from 1 ms after the start of traffic to its end. The simulation ran at 3,000 to 6,000 core cycles per second, and 175 counters were compared in every case, none left out.

## Rated load

Every network port carries fragments as fast as the fragment-rate policer admits them and just under 200 Mb/s of held data for 60 ms. Ports 0 and 1 hold 90-byte fragments, the worst size for the ring, and ports 2 and 3 hold 330-byte fragments. Unfragmented frames fill each network port to line rate less 10 byte times per fragment, which leaves room for the shim on the gateway side, and the gateway ports return traffic at line rate.

| Port | Fragments/s | Held data | Line use | Admitted, delivered | Ring write rate | Ring word readable |
|---|---|---|---|---|---|---|
| net0 | 300,078 | 199.4 Mb/s | 96.4% | 18,005, 18,005 | 28.8 MB/s | 27.29 to 27.33 ms |
| net1 | 300,058 | 199.4 Mb/s | 96.4% | 18,018, 18,018 | 28.8 MB/s | 27.29 to 27.32 ms |
| net2 | 300,122 | 198.1 Mb/s | 97.1% | 18,008, 18,008 | 25.8 MB/s | 30.46 to 30.49 ms |
| net3 | 300,140 | 198.1 Mb/s | 97.1% | 18,012, 18,012 | 25.8 MB/s | 30.46 to 30.49 ms |

No fragment was dropped for any reason, and every held record was released (16,620 and 16,632 on ports 0 and 1, 4,502 and 4,503 on ports 2 and 3). Every ring wrapped. The time a ring word stays readable, from its write to the next write of the same word, is 27.3 ms with 90-byte fragments, which agrees with 786,432 bytes at 28.8 MB/s. This is above the 26.3 ms that the specification derives for the worst size (87 bytes) and below the requirements' 30 ms, which the specification shows to be reached at 306 bytes and to hold for every size from 344 bytes. With 330-byte fragments the ring holds 30.5 ms.

The SRAM demand was 2.444 Gb/s (0.697 Gb/s descriptors, 1.747 Gb/s ring records), 2.469 Gb/s in the busiest millisecond, against the 3.36 Gb/s that the requirements allow at 70% efficiency. The useful data was 50.9% of the raw 4.8 Gb/s. The 1,518-byte unfragmented frames (2,665 of them) left within 3.65 us, 3.64 us at the 99.9th percentile.

## Fragment flood

`long_fragment_flood` offers about 405,000 fragments per second on every network port for 20 ms, with a 1,518-byte unfragmented frame every 30 fragments or so, and then stays quiet for 13.5 ms so that every datagram left incomplete times out before the counters are read. The fragments that the rate policer admits would hold about 283 Mb/s.

| Port | Offered | Admitted | Held data offered | Held data admitted |
|---|---|---|---|---|
| net0 | 405,313/s | 300,125/s | 282.6 Mb/s | 203.0 Mb/s |
| net1 | 404,839/s | 300,292/s | 282.8 Mb/s | 203.0 Mb/s |
| net2 | 404,924/s | 300,231/s | 283.2 Mb/s | 203.1 Mb/s |
| net3 | 404,479/s | 300,184/s | 284.2 Mb/s | 203.2 Mb/s |

The admitted held data is 200 Mb/s plus the 8 KiB burst of the held-data policer spread over 20 ms. Drops on the four network ports, design and model alike: `drop_rate` 8,376, `drop_held_rate` 3,746. The flood left 5,855 datagrams incomplete, and each was counted once in `dgram_timeout`; 3,368 completed. All 1,137 unfragmented frames left within 3.52 us.

The CI case `fragment_flood` is the first 2 ms of the same traffic. It simulates 2.98 ms and took 42 s of wall time on this commit (`drop_rate` 839, `drop_held_rate` 278, worst latency 3.49 us).

## Index exhaustion

Held fragments of new datagrams arrive at 297,600 per second on each network port for 15.9 ms with a 15 ms time-out, so no entry can be freed while the load lasts. The index reached 15,820 of 16,384 entries and refused 3,112 inserts, exactly as the model decided. The running count of refusals, sampled every 100 us from the trackers, never differed from the model's by more than one. About 18.6 ms after the load stopped, every entry had timed out (15,820 `dgram_timeout`), and 50 new datagrams per port then completed with no refusal.

| Occupancy | Inserts | Refused | Expected for random keys | Expected from u^8 |
|---|---|---|---|---|
| 55-59% | 822 | 3 | 1 | 10 |
| 60-64% | 824 | 5 | 3 | 19 |
| 65-69% | 842 | 23 | 16 | 37 |
| 70-74% | 873 | 54 | 39 | 68 |
| 75-79% | 913 | 93 | 100 | 121 |
| 80-84% | 1,062 | 243 | 223 | 231 |
| 85-89% | 1,289 | 470 | 469 | 450 |
| 90-94% | 2,150 | 1,331 | 1,282 | 1,183 |
| 95-99% | 1,345 | 890 | 1,010 | 963 |

The random-key column is the model's exhaustion curve (`model/exhaustion.py`, 40,000 random keys under the default hash keys) applied to the inserts of this case at each occupancy. The u^8 approximation that the specification quotes overestimates refusals below 80% and underestimates them above 90%.

## Time-outs

Each time-out case starts a two-fragment datagram every 40 us on every network port, in five kinds: the last fragment only; completed 150 us before the time-out; the first fragment 150 us after it, which starts a new datagram; the last fragment twice, which poisons the datagram; the last fragment again 200 us after `thr + 32`, which claims the aged entry or a free one.

| TIMEOUT | thr | Datagrams per port | `dgram_timeout` | `dgram_complete` | `drop_overlap` |
|---|---|---|---|---|---|
| 1 ms | 32 units, 1.024 ms | 150 | 600 | 120 | 120 |
| 10 ms | 313 units, 10.016 ms | 100 | 240 | 80 | 80 |
| 25 ms | 782 units, 25.024 ms | 100 | 240 | 80 | 80 |

Design and model agree on every counter. Every datagram completed 150 us before its time-out was released whole, so none timed out early. The held record of every incomplete datagram was never released, and each incomplete datagram counted once in `dgram_timeout`. The poisoned ones counted no `dgram_timeout`. With 10 and 25 ms the new datagrams started after the time-out are still in the index when the counters are read, so only the old entries count.

## Tracker lag

A testbench check (`tb/probes.v`, rtl build only) times the SFD of every frame on each network port and, every core cycle, ages the job at the head of each tracker's queue from its frame's SFD. A job older than 1 ms fails the run. The check is not a property of the RTL, which still has no mechanism that bounds the lag. It was seen to fail by lowering the limit to 5 us on `reordered_datagrams`, where jobs wait up to 12.5 us for their own frame and the tracker:

```
tb_probes: tracker 3 is 9604 ns behind its input at 47788444 ps (job stamp 4566, limit 5000 ns)
compare: FAIL testbench: 1483.917 us: tracker lag: 175 jobs waited longer than the limit
```

`make long` repeats this before the long runs and stops if the check stays silent. In the long runs the worst lag was 12.5 us, set by the time a 1,514-byte fragment takes to arrive, against the 1 ms that the specification allows. No job lost its SFD time, so the fallback that ages a job by its gtime was never taken.

## Earlier pass

The first pass ran on commit 46f2aab, whose RTL is identical to 18f624a, with all ten cases passing. Its rated-load case held 90-byte fragments on all four ports and left short gaps unfilled. The case was changed so that ports 2 and 3 show the 30 ms of larger fragments and every port comes closer to line rate.

| `long_rated_load` | First pass | This run |
|---|---|---|
| Held fragment size | 90 bytes on every port | 90 bytes on ports 0 and 1, 330 on ports 2 and 3 |
| Network line use | 91.2% | 96.4 to 97.1% |
| SRAM demand, busiest 1 ms | 2.623, 2.641 Gb/s | 2.444, 2.469 Gb/s |
| Ring word readable | 27.28 to 27.32 ms on every ring | 27.29 ms and 30.46 ms |
| Cut-through latency, largest | 3.53 us | 3.65 us |
| Wall time | 908 s | 938 s |

## Rerun on the pair links

`make long LONG_JOBS=5` was run again on commit 19d2509, which has the registered pair links, the storage reset that aborts every job before the clear, the idle cycle on read-to-write switches and the model's ring margin of thr + 21. All nine cases pass, and the figures barely move.

```
long_run: RTL 19d2509
long_run: the tracker lag check fires with a 5000 ns limit (175 jobs over 5000 ns)
check_misses: 9 passed, 0 listed misses, 0 errors
```

| Case | Simulated | Wall | Worst lag | SRAM mean | SRAM peak 1 ms |
|---|---|---|---|---|---|
| `long_rated_load` | 61.03 ms | 712 s | 11.9 us | 2.44 Gb/s | 2.47 Gb/s |
| `long_fragment_flood` | 34.29 ms | 374 s | 12.9 us | 2.13 Gb/s | 2.20 Gb/s |
| `long_index_exhaustion` | 35.83 ms | 390 s | 3.0 us | 0.53 Gb/s | 1.45 Gb/s |
| `long_ring_refusal` | 8.52 ms | 99 s | 12.5 us | 0.86 Gb/s | 1.04 Gb/s |
| `long_ring_flood` | 60.80 ms | 649 s | 1.1 us | 0.38 Gb/s | 0.38 Gb/s |
| `long_split_chains_rated` | 3.00 ms | 33 s | 2.7 us | 2.22 Gb/s | not measured (under 1 ms of steady traffic) |
| `long_timeouts_1ms` | 16.05 ms | 168 s | 3.5 us | 0.39 Gb/s | 0.54 Gb/s |
| `long_timeouts_10ms` | 19.04 ms | 187 s | 3.5 us | 0.12 Gb/s | 0.38 Gb/s |
| `long_timeouts_25ms` | 33.55 ms | 355 s | 3.5 us | 0.06 Gb/s | 0.38 Gb/s |

At rated load the largest cut-through latency was 3.66 us (99.9th percentile 3.60 us, 81,380 frames) and in the flood 3.49 us, against 16 us. A ring word stayed readable 27.29 ms on the rings of 90-byte fragments and 30.46 ms on those of 330-byte fragments, against the specification's 26.3 ms at the worst size and the requirements' 30 ms. The SRAM demand at rated load was 2.444 Gb/s useful against 3.36 Gb/s, with the idle cycle on every bus turnaround in place. Commit 3ca662e differs from 19d2509 only by the per-pair copies of the storage reset sequence and the Gray conversion; the long cases were not run on it.

## Not checked

- The gtime fallback of the lag check was never taken and has not been seen to fire.
- The highest SRAM demand measured, 2.64 Gb/s with 90-byte held fragments on every port, is below the specification's worst case of 3.09 Gb/s, which also counts resume-walk reads for split chains at the full rate. No case drives that mix for long, and the controller's efficiency near saturation is not measured here.
- The index exhaustion case stops its load before the first entry can be freed, because with the sweep freeing entries during the load the model cannot decide which inserts succeed. Refusals in a steady state of inserts and time-outs are not tested.
- The model frees a ring block at `thr + 32` units, while the specification and the RTL refuse a write into a block younger than `thr + 21`. No case here reuses a block between the two ages.
- In these cases a 1,518-byte frame waits behind at most a 330-byte fragment. The bound with a maximum fragment ahead of it is tested by the CI cases `hop_by_hop_1200` and `r6_fragments_between_ct`.

## Rerun on deccd97

`make long` was run again on commit deccd97, the commit of the sign-off runs (`runs/closure_runs.md`). It adds to 19d2509 the per-pair copies of the storage reset sequence, the Gray conversion of the FIFOs, the registered FIFO room of the walker, the per-pair core reset copies, the split statistics scan and the registered last-word flag of the tracker. All nine cases pass in 965 s of simulation, with the same frame and counter results as the earlier runs. Only the tracker lag and the latency moved, by a few microseconds and nanoseconds.

```
long_run: RTL deccd97
long_run: the tracker lag check fires with a 5000 ns limit (175 jobs over 5000 ns)
long_run: 9 cases in 965 s
check_misses: 9 passed, 0 listed misses, 0 errors
```

| Case | Simulated | Worst tracker lag | SRAM demand | Largest cut-through latency, 99.9th percentile |
|---|---|---|---|---|
| `long_rated_load` | 61.03 ms | 11.9 us | 2.444 Gb/s | 3.66 us, 3.59 us (81,380 frames) |
| `long_fragment_flood` | 34.29 ms | 13.2 us | 2.13 Gb/s | 3.49 us, 3.49 us (1,137 frames) |
| `long_index_exhaustion` | 35.83 ms | 3.0 us | 0.53 Gb/s | no cut-through traffic |
| `long_ring_refusal` | 8.52 ms | 12.5 us | 0.86 Gb/s | no cut-through traffic |
| `long_ring_flood` | 60.80 ms | 1.1 us | 0.38 Gb/s | no cut-through traffic |
| `long_split_chains_rated` | 3.00 ms | 2.7 us | 2.22 Gb/s | 3.33 us, 3.23 us (4,388 frames) |
| `long_timeouts_1ms` | 16.05 ms | 3.5 us | 0.39 Gb/s | no cut-through traffic |
| `long_timeouts_10ms` | 19.04 ms | 3.5 us | 0.12 Gb/s | no cut-through traffic |
| `long_timeouts_25ms` | 33.55 ms | 3.5 us | 0.06 Gb/s | no cut-through traffic |

The rings stayed readable for 27.29 to 27.33 ms with 90-byte fragments and 30.46 to 30.49 ms with 330-byte fragments, as before.

`make long` was run once more on commit 239a785, whose RTL is that of the sign-off commit f1c63b3. All nine cases pass in 718 s of simulation with the same results as on deccd97, to the figure: 2.444 Gb/s of SRAM demand at rated load, a largest cut-through latency of 3.66 us (99.9th percentile 3.59 us), 3.49 us in the flood, and ring words readable for 27.29 and 30.46 ms.

```
long_run: RTL 239a785
long_run: 9 cases in 718 s
check_misses: 9 passed, 0 listed misses, 0 errors
```
