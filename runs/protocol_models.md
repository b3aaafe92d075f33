# Protocol model runs

The two Murphi models in `protocol/` were checked with Rumur v2025.02.02-1 (Debian package `rumur`). Each verifier was generated with `--deadlock-detection stuck --pack-state off` and compiled with `cc -O2 -mcx16 -lpthread`. The runs below were made with `make model` and `make model-broken` in `protocol/` on the 15-core project machine. Passing runs and runs that collect every error use three verifier threads. Since the second check, a run that must stop on a given first error uses one thread.

## Results after the epoch moves

The index now answers every port flush at once (`runs/port_flush_epoch.md`), and the record model was changed to match: the bump guard is replaced by the port's `epoch_used` flag, a retired value per port (one epoch bit gives one), its pass snapshot, a clean flag per port and the `epoch_owed` flag, with the owed port's LOOKUP and INSERT answered as a miss and a full table. The ghost flag of a flushed datagram is set at every flush, the invariant allows it on the current epoch only while the move is owed, and every LOOKUP match asserts that its entry is not flushed. `record-epoch` now gives port 0 three fragments and port 1 none, so that a second move can be owed and a fragment refused while it is.

`make model` passed in 268 s with every witness hit, among them the three new ones:

```
PASS record-epoch: 1196938 states, 19 s, no error
PASS record-flush-reset: 2843550 states, 45 s, no error
```

| Configuration | States after the links | Check (s) | States after the epoch moves | Check (s) |
|---|---|---|---|---|
| record-timing | 888,732 | 18 | 888,732 | 16 |
| record-flush | 1,372,328 | 24 | 1,036,749 | 15 |
| record-reset | 54,052 | 1 | 54,512 | 1 |
| record-reset-pair | 228,664 | 4 | 235,377 | 4 |
| record-epoch | 384,699 | 5 | 1,196,938 | 19 |
| record-flush-reset | 3,696,649 | 64 | 2,843,550 | 45 |
| index-table | 1,194,316 | 35 | 1,194,316 | 32 |
| index-keyed | 513,360 | 11 | 513,360 | 10 |
| index-flush | 171,417 | 5 | 171,417 | 4 |

`record-flush` and `record-flush-reset` have fewer states because a flush no longer waits for whole passes in order. A first `record-epoch` with port 1's one fragment as well timed out at 300 s with three threads, and port 1 sends nothing in the committed configuration, which leaves the other port's claims of a flushed slot to `record-flush`.

`make model-broken` passed in 556 s: all 36 runs stopped on the failure expected of their fault. The new variants and variant 11, whose fault is now a dirty pass that frees the retired value:

```
PASS record-broken-11: 151769 states, 3 s, caught: invariant "a flushed datagram never matches again" failed
PASS record-broken-21: 25750 states, 0 s, caught: invariant "a flushed datagram never matches again" failed
PASS record-broken-22: 557 states, 0 s, caught: invariant "a flushed datagram never matches again" failed
PASS record-broken-23: 65259 states, 1 s, caught: Assertion failed: ...: a flushed datagram never matches again
```

The index pipeline model was not changed. It flushes port 0 once, which always moves the epoch, and the 16 values, the retired count and the owed move of the hardware are left to the index unit tests.

## Results after the pair links

The models were checked again after each pair was given registered links to the index and the SRAM queue. The record model now has one link per pair into the queue, one release context per pair, no withdrawal of index requests, the own-port rule of DELETE and POISON, the write conditions of DELETE and of the epoch bump, and a storage reset that clears the index only after the aborted jobs and the links have drained. The index model changed only in its port flush, which now leaves a request in the receive register to be granted.

`make model` passed in 356 s. Every witness in every configuration was hit, including the six new ones of the record model (a DELETE held for its link while the other port inserts, a flush acknowledged with a write in the link, a storage reset with a write in a link, an aborted insert granted before the clear, a DELETE or POISON that finds its slot held by the other port, and an aborted tracker that takes its index answer) and one of the index model (a flush that meets a request in the receive register).

| Configuration | States before the links | Check before (s) | States after the links | Check after (s) |
|---|---|---|---|---|
| record-timing | 2,234,672 | 44 | 888,732 | 18 |
| record-flush | 3,455,717 | 60 | 1,372,328 | 24 |
| record-reset | 91,149 | 1 | 54,052 | 1 |
| record-reset-pair | 437,051 | 7 | 228,664 | 4 |
| record-epoch | 952,025 | 13 | 384,699 | 5 |
| record-flush-reset | not in `make model` | | 3,696,649 | 64 |
| index-table | 1,194,316 | 39 | 1,194,316 | 35 |
| index-keyed | 513,360 | 12 | 513,360 | 11 |
| index-flush | 147,755 | 4 | 171,417 | 5 |

Generating and compiling a verifier takes about 21 s for either model, so compiling takes about 3 of the 6 minutes. The longest check, `record-flush-reset`, takes 64 s against the limit of 300 s.

`make model-broken` passed in 728 s. All 33 runs stopped on the failure expected of their fault. The one-thread runs give the same state count on every run. Lines for three of the new variants:

```
PASS record-broken-14: 124904 states, 3 s, caught: ...: a descriptor create overwrote a live datagram's descriptor
PASS record-broken-17: 51 states, 0 s, caught: invariant "a held record belongs to a datagram in the index" failed
PASS record-broken-17-all: 42265 states, 0 s, caught 24 times: a release command names a record that is no longer held
PASS record-broken-18: 80971 states, 2 s, caught: invariant "every removed datagram is counted once" failed
```

## Counterexamples in the design after the pair links

The storage reset as the RTL had it after the link change failed at 51 states (record variant 17): "a held record belongs to a datagram in the index". The index clear waits for the operations in the port A pipeline, so an INSERT granted just before the reset completes against the old table and is then cleared. The tracker receives the slot after the clear, continues, and holds a record for a datagram that is no longer in the index. The same variant, run for all errors, releases a record that the reset dropped 24 times. In a one-thread trace with the first two checks taken out, fragment 0 of a datagram is held, the LOOKUP of fragment 1 is granted, and the storage reset clears the index, counts the datagram as flushed and empties the ring. The LOOKUP answer still brings the old slot, the tracker reads the descriptor, completes the walk and writes a release command for the record. The record would then leave after the reset, from a ring that the pair's next jobs may already have overwritten. A scratch copy that also counted `dgram_complete` as the RTL did (on every DELETE answer) reported "datagram counted twice" 90 times in `record-reset`, for jobs whose DELETE came after the clear.

The fix in the model is to handle a storage reset as a flush of every port: every running job is aborted, its index requests are granted against the old table, no other request is granted, and the index is cleared only when the aborted jobs have ended and no pair has a write outside the queue. Variants 16, 19 and 20 each drop one part of it and are caught. The RTL keeps the jobs running and clears first, so it must change before it matches the model.

The RTL counted `dgram_complete` on each DELETE answer of a running job, and an aborted job counted nothing. In `record-flush` this failed at 80,971 states (record variant 18): a job completed, a port flush aborted it while its DELETE was in the index link, the DELETE removed the entry and the datagram was never counted. The fix is that the answer says whether the entry was removed and the tracker counts on it, also after an abort.

| Run | RTL rule | Model rule |
|---|---|---|
| record-reset | failed at 51 states | 54,052 states, no error |
| record-reset-pair | failed at 109 states (three threads) | 228,664 states, no error |
| record-flush, `dgram_complete` count | failed at 80,971 states | 1,372,328 states, no error |

## Errors in the models themselves after the pair links

The first rule that the model gave the storage reset aborted a job that held a slot and let a job that was waiting for its LOOKUP or INSERT answer continue. It failed at 51 states in `record-reset` on a job whose INSERT had been granted before the reset, because such a job cannot tell that its slot is already gone. This led to the rule above.

Two checks first reported faults that were not there. The invariant on counted datagrams failed in the instant between a DELETE and the tracker taking its answer, once the count moved to the tracker, so it now accepts a DELETE answer in flight. The new assertion on descriptor creates first asked for the previous owner to be counted, and it failed for the same reason. It now asks that the previous owner has no index entry.

A `make model-broken` run with three threads stopped `index-broken-6` on "a held slot keeps its key" instead of its expected assertion, although that configuration did not change. Both messages show the same fault, but three threads race to the first error. Runs that must stop on a given error now use one thread, and two repeated runs of `index-broken-6` stopped at 1,739 states on the same assertion.

## Sizing after the pair links

With links two deep, `record-timing` had 848,913 states (15 s) and a tracker decision waited until its link was empty. Links three deep cost 5% more states and let a decision follow a release read still in the link, so the model uses three. A run with a flush and a storage reset together now fits, at 3.7 million states, and is part of `make model` as `record-flush-reset`.

## Left out or unchecked after the pair links

- The latency, credits and depth of the links, the limit of 8 release reads per pair, the tracker's priority at its pair's port and its own request register. These are left to the link unit tests, and the release command's wait for an empty request register is not shown by any variant, because a release in the model always follows the job's own descriptor read.
- The 2,048 cycles of the storage clear. The model clears at once when the clear's conditions hold.
- gtime waits while a link holds a write. This rests on a request crossing a link in tens of cycles against 2,880 cycles in a step.
- The testbench cases for the two new counterexamples are listed in the protocol model document and are not yet written.

## First run, before the pair links

The figures in this section come from the first check, before the links, with three verifier threads for every run. Record variants 10 and 13 of this run were faults of the withdrawal of index requests, which the links ruled out, and the numbers now stand for other faults.

### Results

`make model` passed. Every witness in every configuration was hit.

| Configuration | States | Check (s) |
|---|---|---|
| record-timing | 2,234,672 | 44 |
| record-flush | 3,455,717 | 60 |
| record-reset | 91,149 | 1 |
| record-reset-pair | 437,051 | 7 |
| record-epoch | 952,025 | 13 |
| index-table | 1,194,316 | 39 |
| index-keyed | 513,360 | 12 |
| index-flush | 147,755 | 4 |

Compiling a verifier takes 19 s for the record model and 29 s for the index model, so the record model takes about 4 minutes in all and the index model about 2.5 minutes. The whole target takes about 6 minutes.

`make model-broken` passed. All 25 runs stopped on the failure expected of their fault. Most stop within a few thousand states, and the count changes from run to run because three threads race to the first error. The runs marked "-all" report every error and look for one message among them, which takes 23 to 41 s each. The whole target takes about 12 minutes, most of it compiling.

```
PASS record-broken-1-all: 2331007 states, 23 s, caught 2710 times: late write-back overwrote another datagram's descriptor
PASS record-broken-10: 3430146 states, 60 s, caught: liveness property "the protocol can always return to rest" violated:
PASS index-broken-2-all: 1458166 states, 41 s, caught 58856 times: a lookup missed a completed insert
PASS index-broken-3: 2431 states, 0 s, caught: Assertion failed: ...: port A decided on an entry that port B wrote in its read cycle
```

### Counterexamples in the design

The first complete record model, with an abort that left a queued index request in place, failed after 16,938,431 states (155 s): "DELETE or POISON reached a slot that was reused". A duplicate fragment on port 0 made the tracker queue a POISON. A port flush then aborted the tracker before port A granted the POISON, so the tracker's time budget ended. The entry expired, port 1's insert claimed the slot, and the late POISON poisoned port 1's new datagram. The fix is that an abort withdraws an index request that port A has not granted yet. The fault stays selectable as record variant 13.

The first index pipeline model dropped a sweep write only after a port A write to the bucket, as the first issue of the specification said. It failed after 1,719 states: tracker 1's LOOKUP read bank 0 in the cycle that the sweep cleared an expired entry there, and decided on undefined data. An INSERT in the same place could claim the entry and count its time-out a second time. The fix is that the sweep write is also dropped when port A reads the bucket in the write cycle. The first rule stays selectable as index variant 3.

| Run | Before the fix | After the fix |
|---|---|---|
| record, first full model (both events, three fragments per port) | failed at 16,938,431 states | passes in all five configurations |
| index-table | failed at 1,719 states | 1,194,316 states, no error |

### Errors in the models themselves

Three failures were errors of the model, not of the design, and were fixed in the model. A release FIFO of one entry made every tracker decision wait for the release engine, which hid the engine's use of a reused ring block (record variants 2 and 12 passed until the FIFO had two entries). In the index model the inserting tracker was counted as another holder of its own new slot. An aborted INSERT landing after the epoch bump was taken as a live insert by the lookup ghost.

### Cutting the models down

The first record model, with both events and three fragments on both ports, passed 29 million states in five minutes without finishing. Port 1 now sends one fragment, which is enough for it to claim a slot that port 0 has just left, and the events run in separate configurations. A run with a port flush and a storage reset together (port 0 two fragments, port 1 one) passed once with 7,352,694 states in 293 s on one thread. It is not part of `make model`.

The index model with two keys per tracker on the 2 x 2 table passed 16 million states in seven minutes without finishing. The 2 x 2 table therefore runs with one key per tracker, and two keys per tracker run on a 2 x 1 table. A table of one bucket of two ways with two keys per tracker passed with 300,936 states during sizing, before the sweep witnesses were added, and is not part of `make model`.

### Left out or unchecked

- Datagrams of more than two fragments, more than one held record, walk rules and the 64-record limit.
- SRAM errors, egress credit refusals and an `sram_clk` reset that loses queued writes.
- The 10-bit wrap of gtime. Ages saturate at the margin.
- The four-port round robin. The index model has two trackers, and the bound of three waiting operations for four trackers is left to the index testbench.
- The four-bit epoch. The models use one epoch bit and show that a bump must wait for a clean sweep pass, and the 15 spare epochs of the hardware are not modelled.
