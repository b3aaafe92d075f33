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

## Index refusals in a steady state

`long_index_steady_state` holds the index near the knee of its exhaustion curve while time-outs free entries. Every datagram is one first fragment of 122 bytes (MIN_FIRST lowered to 64), which passes at once and leaves its datagram open, so each entry stays until it ages out. TIMEOUT is 17 ms, so thr is 532 units and an entry is free for an insert after thr + 32 units (18.05 ms). The four network ports take turns every 105 byte times (0.84 us), and a turn is used only while fewer entries than a target are younger than thr + 32. The target rises linearly to 13,400 entries (81.8%) over the first 18.05 ms, so the entries of the ramp age out at the rate they were made, and then stays there for 22 ms. After the ramp, new datagrams therefore arrive as fast as time-outs free entries, about 980,000 per second over the four ports.

The model refuses an insert whose candidate entries are within 50 us of thr or thr + 32, because the sweep and the crossings move those boundaries. The generator keeps its own copy of the index and skips a key when any of its eight candidates holds an entry within 60 us of either boundary, or was changed by another port within 1 us. It skipped 2,004 keys, and the model decided every one of the 35,200 inserts. The generator fails when the occupancy stays between 13,070 and 13,400 entries for less than 20 ms. With the load cut to 10 ms after the ramp it stopped with `the index occupancy stays within 13070 to 13400 entries for 10.4 ms, not 20.0 ms`.

The run was made with `tools/long_run.py --only long_index_steady_state long_ring_quiet_spell --jobs 2` on commit 0a79ca5 with the uncommitted model, case and summary changes of this record. The RTL and the testbench are those of 0a79ca5, which are also those of the sign-off commit f1c63b3. Verilator 5.046, on a machine shared with other jobs.

```
long_run: RTL 0a79ca5 with uncommitted changes
long_run: the tracker lag check fires with a 5000 ns limit (175 jobs over 5000 ns)
long_run: pass  long_ring_quiet_spell (801 s)
long_run: pass  long_index_steady_state (809 s)
check_misses: 2 passed, 0 listed misses, 0 errors
```

The case passes. It simulated 61.31 ms in 792 s, and all 175 counters and all 29,733 passing fragments agree with the model. The worst tracker lag was 1.4 us.

| Counter, four network ports | Design | Model |
|---|---|---|
| `drop_index_full` | 5,467 | 5,467 |
| `frag_passed` | 29,733 | 29,733 |
| `dgram_timeout` | 29,733 | 29,733 |

The occupancy below is the model's count of entries younger than thr + 32 at each insert. The model's refusals are counted once by insert time and once, like the design's, at the probe sample (every 100 us) at or before each millisecond mark. At every sample the running counts of design and model differed by one at most.

| Traffic | Occupancy | Inserts | Refused | Refused between probe marks, model | Same, design |
|---|---|---|---|---|---|
| 0-11 ms | 0 to 8,908 | 8,909 | 0 | 0 | 0 |
| 12-17 ms | 8,909 to 13,363 | 4,709 | 254 | 245 | 245 |
| 18-19 ms | 13,364 to 13,399 | 1,948 | 465 | 451 | 451 |
| 20-29 ms | 13,393 to 13,399 | 9,982 | 2,556 | 2,567 | 2,566 |
| 30-39 ms | 13,394 to 13,399 | 9,609 | 2,186 | 2,180 | 2,181 |
| 40 ms | 13,398 to 13,399 | 43 | 6 | 24 | 24 |

From 20 ms to the end of the load at 40.05 ms the occupancy stayed between 13,393 and 13,399 entries, and 4,748 of 19,634 inserts were refused. The refusals by occupancy level compare with the model's exhaustion curve as follows.

| Occupancy level | Inserts | Refused | Fraction | Random keys, fill | u^8 |
|---|---|---|---|---|---|
| 70-74% | 876 | 57 | 0.065 | 0.043 | 0.078 |
| 75-79% | 942 | 122 | 0.130 | 0.109 | 0.132 |
| 80% | 198 | 34 | 0.172 | 0.146 | 0.176 |
| 81% (held at 13,398) | 21,690 | 5,229 | 0.241 | 0.181 | 0.195 |

The fill column is `model/exhaustion.py`, which fills an empty index with random keys and never frees an entry. It has about 200 inserts per level and rises steeply here (0.146 at 80%, 0.181 at 81%, 0.234 at 82%). Random keys held at 13,398 entries, with the oldest entry leaving before each insert (`steady_refusal` in `tools/long_summary.py`, 40,000 inserts), are refused at 0.223, and the keys of this case at 0.241. The difference of 1.8 points is well outside the sampling spread of either figure and is not explained here. The keys skipped by the generator and the regular keys of the case (consecutive source addresses and identifications on each port) both enter it. The count that decides the case is the model's, which the design matches exactly.

To show that the case sees when entries are freed, it was run once on a copy of the RTL in which an entry becomes free 40 units after thr instead of 32 (`free_age` in `rtl/index/dgram_index.v`), for the sweep and the inserts alike. The first difference came at 19.4 ms, just after the first entries aged out, and the design refused 5,601 inserts against the model's 5,467.

```
compare: FAIL counter net0.drop_index_full: observed 1381, expected 1345
compare: FAIL counter net1.drop_index_full: observed 1372, expected 1348
compare: FAIL counter net2.drop_index_full: observed 1423, expected 1383
compare: FAIL counter net3.drop_index_full: observed 1425, expected 1391
compare: verdict FAIL (20 problems)
```

The model's `index_curve` used to count every entry still in the index as occupied, including entries past thr + 32 that no insert had claimed. It now counts the entries an insert finds taken. In `long_index_exhaustion` this moves the 200 inserts made after every entry had timed out from 96% to 0%, so its 95-99% row holds 1,145 inserts with the same 890 refused. No refusal decision of the model changed.

## Ring blocks after a quiet spell

A ring block keeps the gtime of its last write in 10 bits, so its age wraps after 1,024 units (32.8 ms). A block written just over 32.8 ms ago would look younger than thr + 21 and refuse a record, although it is free. The tracker therefore forgets a block once its age reaches 960 units. `long_ring_quiet_spell` checks this on every network port at once.

A record is checked only when it enters a block other than the one that holds the previous record, and a block never written is free. A quiet spell therefore proves nothing unless the records after it enter blocks written before it. Each port first fills its whole ring once with held last fragments (HELD_COST 32, so 62.5 MB/s, and TIMEOUT 25 ms), stopping where the next record no longer fits and must start again at word 0. One datagram in four is completed and released, and the rest time out during the spell. Every port then stays quiet for 40 ms, and sends held fragments again, each completed by its first fragment at once, at half the held rate, through 30 blocks.

| Port | Held frame | Words per record | Records before the spell | Phase ends | Quiet | Records after the spell |
|---|---|---|---|---|---|---|
| net0 | 1,514 bytes | 191 | 514 | 12.14 ms | 40.02 ms | 81 |
| net1 | 1,130 bytes | 143 | 687 | 12.10 ms | 40.05 ms | 108 |
| net2 | 746 bytes | 95 | 1,034 | 12.02 ms | 40.13 ms | 162 |
| net3 | 362 bytes | 47 | 2,091 | 11.79 ms | 40.36 ms | 327 |

Every block that the second burst enters was last written 1,628 to 1,697 units earlier, which is 604 to 673 units after the wrap, against thr + 21 = 803 units. Without the 960-unit rule every one of them would look young. The generator checks this from its own schedule and fails when a port enters fewer than 28 such blocks. With the spell shortened to 20 ms it stopped with `net0 enters only 21 blocks that look young after the wrap, not 28`.

Before the change made with this record, the model refused this case (`net3 ring block 0 was last written 52.106 ms earlier, so its 10-bit age wraps`). Because the specification has the tracker forget a block at 960 units, and thr + 21 is at most 803 units, the model now takes a block written thr + 21 or more ago as free, however old.

The case passes in the same run as above. It simulated 57.73 ms in 795 s. No record was refused (`drop_ring` 0 on every port), all 175 counters agree with the model, and every released record left with its bytes intact. The testbench saw ring words rewritten 52.14 to 54.35 ms after their first write, which confirms that the second burst wrote over the records of the first.

| Counter, four network ports | Design | Model |
|---|---|---|
| `frag_held` | 5,004 | 5,004 |
| `frag_released` | 1,757 | 1,757 |
| `dgram_complete` | 1,757 | 1,757 |
| `dgram_timeout` | 3,247 | 3,247 |
| `drop_ring` | 0 | 0 |

The SRAM demand peaked at 2.80 Gb/s in the busiest millisecond of the first phase, against 3.36 Gb/s, and the worst tracker lag was 43.4 us (net3, 362-byte records).

To show that the case reaches the fault, it was run once on a copy of the RTL in which the block table scan never forgets a block (the write enable of `ST_SCAN_CHECK` in `rtl/track/ring_alloc.v` tied to 0). Every record after the spell was refused. The first one had to start at block 0, which looked about 605 units old against 803, and since a refused record leaves the head where it is, so did every later one.

```
compare: FAIL counter net0.drop_ring: observed 81, expected 0
compare: FAIL counter net1.drop_ring: observed 108, expected 0
compare: FAIL counter net2.drop_ring: observed 162, expected 0
compare: FAIL counter net3.drop_ring: observed 327, expected 0
compare: verdict FAIL (20 problems)
```

## Not checked in these two runs

- Each case ran once, on one draw of its traffic.
- The steady-state case runs its ports at 0 ppm, so that the turns of different ports stay 0.84 us apart and the model can order every insert. Drifting ports were not tried.
- In the quiet-spell case the blocks pass 960 units while every tracker is idle, so the block table scan runs freely. A port that stays busy while its blocks pass 960 units is not tested. In `long_index_steady_state` nothing is held, and in `long_rated_load` no block reaches 960 units.

## SRAM worst mix

`long_sram_worst_mix` drives the highest SRAM demand that keeps both policers at their rated figures on all four network ports at once for 21 ms. It was run with `tools/long_run.py --jobs 2 --only long_sram_worst_mix long_large_fragment_flood` on commit 0a79ca5 with uncommitted testbench changes: the RTL and the model are those of the commit, and the case generator, `tb/probes.v`, the harness probe output, `tools/long_run.py` and `tools/long_summary.py` carry the changes that this record introduces. Verilator 5.046, on a machine shared with place-and-route runs.

```
long_run: the tracker lag check fires with a 5000 ns limit (175 jobs over the limit)
long_run: the SRAM queue check fires with an 8-word limit (11638 cycles over the limit)
long_run: the SRAM efficiency check fires with a 99% floor (39446 beats in 44925 busy cycles, below 990 per mille)
long_run: pass  long_large_fragment_flood (268 s)
long_run: pass  long_sram_worst_mix (287 s)
check_misses: 2 passed, 0 listed misses, 0 errors
```

### The mix

The specification's 3.09 Gb/s adds the largest value of each part of the demand, and no traffic inside the rated figures reaches them all at once. Each 16-fragment datagram of the case has its header chain split over three fragments: a 248-byte header fills the 314-byte first fragment, and fragments 2 and 3 (250 bytes each) hold 45 headers of 8 bytes and the first bytes of the upper-layer header. Every fragment after the first is held and arrives before it, fragments 2 and 3 last among them, so the first fragment resumes the walk through both held records, one read per header, and then releases fifteen records. The other held fragments are 90 bytes and the last one 87, and their order keeps up to three holes moving, so that most held updates write back four descriptor words. The held fragments carry 1,667 bytes in 20 fragment times, which saturates the held-data policer (8,335 byte times) and the fragment-rate policer (8,334 byte times) together, and passing fragments of other datagrams fill the remaining four fragment times.

| Part of the demand, four ports | Specification | This mix | Why they differ |
|---|---|---|---|
| Descriptors | 0.92 Gb/s | 0.83 Gb/s | The specification charges 96 bytes to every fragment. A fragment that creates a descriptor writes 64 bytes and reads none, the completing fragment reads 64 and writes none, and an in-order passing fragment rewrites one word. |
| Held records, written and read once | 1.91 Gb/s | 1.80 Gb/s | The specification takes every held fragment at 87 bytes (104-byte records). Only a last fragment can carry a data length that is not a multiple of 8, so the others are 82 or 90 bytes, and the 250-byte chain records round up less. |
| Release header reads | 0.07 Gb/s | none extra | The release reads each header in its backward walk and then only the data words, so a record is read once in all. |
| Resume reads | 0.19 Gb/s | 0.18 Gb/s | Two record headers and 46 walk steps per datagram. |
| Total | 3.09 Gb/s | 2.82 Gb/s | |

Longer chains buy more resume reads only by giving up held payload records, and every header costs the tracker an SRAM round trip of about 30 to 45 cycles. A search over chain length, payload records and passing fragments, with hold jobs of about 130 cycles and the tracker at most 75% busy, found no shape inside the rated figures above about 2.83 Gb/s. A chain of hundreds of headers in fragments 2 and 3 would make the tracker, not the SRAM, the limit. No case drives such chains.

### Result

The case passes: every frame on every path and every counter agree with the model, no fragment was dropped for any reason, and each port admitted and delivered 6,320 fragments (300,323 to 300,377 per second over 21.04 ms, the excess over 299,985 being the policers' bursts) with 200.3 Mb/s of held data.

| Figure | Value |
|---|---|
| SRAM demand, mean from 1 ms to the end of traffic | 2.823 Gb/s (0.833 descriptors, 1.990 rings), 58.8% of the raw 4.8 Gb/s |
| SRAM demand, busiest 1 ms | 2.852 Gb/s |
| Controller efficiency, beats in cycles with a word ready | 85.5% (busiest 1 ms 85.9%) |
| Cycles with a word ready | 68.8% of all `sram_clk` cycles (busiest 1 ms 69.2%) |
| Words after a direction switch | 33.9% |
| Request queue at the arbiter | deepest 31 of 32 words, mean 14.2, too full to take a request in 12.0% of core cycles |
| Pair receive FIFOs of the request links | each reached 16 of 16; all four and the queue together held up to 92 requests |
| Worst tracker lag | 27.9 us (limit 1 ms), 25,280 jobs, none timed by gtime |
| Largest cut-through latency, 99.9th percentile | 3.53 us, 3.53 us (39,500 frames); 1,518-byte frames 3.48 us (932 frames) |
| Drops | none on any port |

The efficiency counts only the `sram_clk` cycles in which the controller holds a word ready to start or is issuing one, so light load does not dilute it. At 85.5% the controller moves 4.1 Gb/s of useful data while words wait, against the 70% (3.36 Gb/s) that the requirements allow for. A word costs 2 + 0.339 cycles here, the idle turnaround cycle accounting for the rest, which is below the 2.817 cycles of the worst interleaving in the I/O budget. The queue fills in bursts: a tracker writes a held record at one word per core cycle (90 M words/s), faster than the 75 M words/s of the pins, so each record write backs up the pair's 16 credits and the shared queue until the pins catch up.

### First pass

The first version of the case used 14-fragment datagrams whose fragments 2 and 3 were 90 bytes with three and two headers, which also saturates both policers without passing fragments. It passed with no drops, and its figures showed where the demand comes from, so the chain was lengthened and passing fragments were added.

| `long_sram_worst_mix` | First pass | This run |
|---|---|---|
| Datagram | 14 fragments, 5 headers in fragments 2 and 3 | 16 fragments, 45 headers in fragments 2 and 3, 4 passing fragments per datagram |
| SRAM demand, mean and busiest 1 ms | 2.760, 2.814 Gb/s | 2.823, 2.852 Gb/s |
| Controller efficiency | 85.3% | 85.5% |
| Request queue, deepest and mean | 31, 13.5 | 31, 14.2 |
| Worst tracker lag | 17.2 us | 27.9 us |
| Simulator wall time | 293 s | 273 s |

## Large-fragment flood

`long_large_fragment_flood` keeps every gateway transmitter busy with passing fragments of the largest size while 1,518-byte unfragmented frames arrive on all four network ports at full line rate. One fragment in six is 1,534 bytes (behind one VLAN tag) or 1,536 bytes (a last fragment), the others are 74-byte fragments of in-order datagrams, and every fragment comes as soon as the fragment-rate policer admits it. For the second 10.5 ms, extra 74-byte fragments of other datagrams, 12% on top of the rated rate, arrive while the policer has no token, so the policer refuses exactly those. The shims push each gateway port past line rate, and the egress credit drops a few fragments as the specification requires. It was run in the same `long_run.py` call as above.

| Period | Fragments offered per port | Admitted | Transmitter busy, gateway ports | Of it, largest fragments | 1,518-byte frames | Largest latency | 99.9th percentile |
|---|---|---|---|---|---|---|---|
| 0 to 10.5 ms, at the rated rate | 300,100/s | all | 100.0% | 60.7% | 524 | 13.04 us | 13.04 us |
| 10.5 to 21 ms, 12% above | 336,200/s | 300,500/s | 99.1% | 62.5% | 416 | 10.39 us | 10.39 us |
| Whole run | 318,046 to 318,090/s | 300,194 to 300,236/s | | | 940 | 13.04 us | 13.04 us |

The specification derives 13.4 us for a 1,518-byte frame behind the largest fragment (12.51 us of fragment on the wire, 0.51 us to reach the start threshold and about 0.4 us of pipeline), against the 16 us limit. The largest latency measured was 13.04 us, and 13.23 us over all 2,583 cut-through frames. With 940 samples the 99.9th percentile is the largest value. Five 1,518-byte frames took more than 12.5 us, all in the first period, where the transmitter has a backlog at every moment. The worst tracker lag was 12.7 us. Design and model agree on every frame and counter: `drop_rate` 1,500 (the extra fragments), `drop_egress` 56, `dgram_complete` 2,048, and no other drop. The SRAM carried only descriptors, 0.68 Gb/s, with the controller at 97.4%.

The first version offered the fragments back to back in the second period. The policer then refused mostly the large fragments, because each arrived right after five small ones had drained it, and the gateway transmitters were only 60% busy in that period, with broken datagrams timing out. Its largest latency was 13.17 us for 1,518-byte frames (784 frames). The extra fragments were therefore made separate datagrams that arrive only while the policer has no token.

## SRAM controller and queue probes

`tb/probes.v` gained two probes in the rtl build, written into `probes` of `observed.json` and printed by `tools/long_summary.py`. The first counts, in `sram_clk`, the cycles in which the controller holds a word ready or issues a beat, and the beats among them, and it samples both every 100 us with the word counts. The harness fails the run when the beats fall below 666 per mille of those cycles, because only a direction turnaround may hold a ready word back, one cycle per two-beat word (`+sram_efficiency_floor_permille=N`). The second follows the request queue between the arbiter and the controller as the arbiter sees it and the four pair receive FIFOs, and it fails the run when the queue holds more than its 32 words (`+sram_queue_limit=N`). Neither limit is reached in any run so far; the efficiency floor is a property of the controller, and the queue limit catches an overflow.

Each was seen to fail on `reordered_datagrams` with its limit set past what the case reaches (a queue limit of 8 words, an efficiency floor of 900 per mille), and `tools/long_run.py` repeats this before every long run with 8 words and 990 per mille, as it does for the tracker lag:

```
tb_probes: SRAM request queue holds 9 words at 58055111 ps (limit 8)
compare: FAIL testbench: 1499.917 us: SRAM queue: 11638 core cycles with the request queue above the limit
compare: FAIL testbench: 1499.917 us: SRAM efficiency: 39446 beats in 44925 busy cycles, below 900 per mille
```

With its default limits `reordered_datagrams` passes with the changed testbench (87.8% efficiency, queue up to 31 words). `tools/long_run.py` already had `--only NAME...` to run named long cases; its default still runs them all.

## Not checked in the SRAM and large-fragment runs

- The nine earlier long cases were not run again on the changed testbench. `tools/long_summary.py` now refuses a run whose harness lacks the new probes.
- Mixes with longer split chains, which the arithmetic above bounds at about 2.83 Gb/s while the tracker keeps up, are not driven, and the tracker's cost per resume step is estimated, not measured.
- The efficiency floor was shown to fire only by raising it above the measured value, not on a controller with a real extra stall.
- In the large-fragment flood, five of 940 frames came within 0.9 us of the derived bound; the exact worst alignment of a 1,518-byte frame behind a 1,536-byte fragment that has just started was not forced.

## All thirteen on e53eb50

`make long` (`tools/long_run.py --jobs 4`) ran every long case on commit e53eb50, whose RTL is that of the sign-off commit and whose testbench carries the SRAM efficiency and queue probes of the two cases above. All thirteen pass, with the nine earlier cases at the figures they gave before, in 1,374 s of simulation on a machine shared with a release run.

```
long_run: RTL e53eb50
long_run: 13 cases in 1374 s
check_misses: 13 passed, 0 listed misses, 0 errors
```

| Case | Verdict | Simulated | Wall | Core cycles/s | Lag worst | SRAM mean | SRAM peak 1 ms | SRAM efficiency | Queue deepest |
|---|---|---|---|---|---|---|---|---|---|
| long_rated_load | pass | 61.03 ms | 712 s | 7714 | 11.9 us | 2.44 Gb/s | 2.47 Gb/s | 87.4% | 31 |
| long_sram_worst_mix | pass | 22.02 ms | 274 s | 7233 | 27.9 us | 2.82 Gb/s | 2.85 Gb/s | 85.5% | 31 |
| long_large_fragment_flood | pass | 21.98 ms | 269 s | 7351 | 12.7 us | 0.68 Gb/s | 0.69 Gb/s | 97.4% | 16 |
| long_fragment_flood | pass | 34.29 ms | 413 s | 7464 | 13.2 us | 2.13 Gb/s | 2.20 Gb/s | 89.5% | 31 |
| long_index_steady_state | pass | 61.31 ms | 628 s | 8789 | 1.4 us | 0.38 Gb/s | 0.38 Gb/s | 100.0% | 7 |
| long_ring_quiet_spell | pass | 57.73 ms | 594 s | 8750 | 43.4 us | 0.71 Gb/s | 2.80 Gb/s | 91.0% | 31 |
| long_index_exhaustion | pass | 35.83 ms | 350 s | 9226 | 3.0 us | 0.53 Gb/s | 1.45 Gb/s | 100.0% | 7 |
| long_ring_refusal | pass | 8.52 ms | 84 s | 9121 | 12.5 us | 0.86 Gb/s | 1.04 Gb/s | 100.0% | 7 |
| long_ring_flood | pass | 60.80 ms | 601 s | 9111 | 1.1 us | 0.38 Gb/s | 0.38 Gb/s | 100.0% | 7 |
| long_split_chains_rated | pass | 3.00 ms | 35 s | 7780 | 2.7 us | 2.22 Gb/s | n/a Gb/s | 100.0% | 31 |
| long_timeouts_1ms | pass | 16.05 ms | 159 s | 9086 | 3.5 us | 0.39 Gb/s | 0.54 Gb/s | 94.2% | 11 |
| long_timeouts_25ms | pass | 33.55 ms | 340 s | 8875 | 3.5 us | 0.06 Gb/s | 0.38 Gb/s | 100.0% | 7 |
| long_timeouts_10ms | pass | 19.04 ms | 182 s | 9396 | 3.5 us | 0.12 Gb/s | 0.38 Gb/s | 100.0% | 7 |

The SRAM efficiency is the share of `sram_clk` cycles with a word waiting in which a beat moved, and the queue is the deepest occupancy of the 32-word request queue at the arbiter. The worst tracker lag of `long_ring_quiet_spell`, 43.4 us, was not traced to the moment it occurred; it stays far below the 1 ms bound.
