# Protocol model runs

The two Murphi models in `protocol/` were checked with Rumur v2025.02.02-1 (Debian package `rumur`). Each verifier was generated with `--threads 3 --deadlock-detection stuck --pack-state off` and compiled with `cc -O2 -mcx16 -lpthread`. The figures below come from `make model` and `make model-broken` in `protocol/` on the 15-core project machine, with three verifier threads.

## Results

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

## Counterexamples in the design

The first complete record model, with an abort that left a queued index request in place, failed after 16,938,431 states (155 s): "DELETE or POISON reached a slot that was reused". A duplicate fragment on port 0 made the tracker queue a POISON. A port flush then aborted the tracker before port A granted the POISON, so the tracker's time budget ended. The entry expired, port 1's insert claimed the slot, and the late POISON poisoned port 1's new datagram. The fix is that an abort withdraws an index request that port A has not granted yet. The fault stays selectable as record variant 13.

The first index pipeline model dropped a sweep write only after a port A write to the bucket, as the first issue of the specification said. It failed after 1,719 states: tracker 1's LOOKUP read bank 0 in the cycle that the sweep cleared an expired entry there, and decided on undefined data. An INSERT in the same place could claim the entry and count its time-out a second time. The fix is that the sweep write is also dropped when port A reads the bucket in the write cycle. The first rule stays selectable as index variant 3.

| Run | Before the fix | After the fix |
|---|---|---|
| record, first full model (both events, three fragments per port) | failed at 16,938,431 states | passes in all five configurations |
| index-table | failed at 1,719 states | 1,194,316 states, no error |

## Errors in the models themselves

Three failures were errors of the model, not of the design, and were fixed in the model. A release FIFO of one entry made every tracker decision wait for the release engine, which hid the engine's use of a reused ring block (record variants 2 and 12 passed until the FIFO had two entries). In the index model the inserting tracker was counted as another holder of its own new slot. An aborted INSERT landing after the epoch bump was taken as a live insert by the lookup ghost.

## Cutting the models down

The first record model, with both events and three fragments on both ports, passed 29 million states in five minutes without finishing. Port 1 now sends one fragment, which is enough for it to claim a slot that port 0 has just left, and the events run in separate configurations. A run with a port flush and a storage reset together (port 0 two fragments, port 1 one) passed once with 7,352,694 states in 293 s on one thread. It is not part of `make model`.

The index model with two keys per tracker on the 2 x 2 table passed 16 million states in seven minutes without finishing. The 2 x 2 table therefore runs with one key per tracker, and two keys per tracker run on a 2 x 1 table. A table of one bucket of two ways with two keys per tracker passed with 300,936 states during sizing, before the sweep witnesses were added, and is not part of `make model`.

## Left out or unchecked

- Datagrams of more than two fragments, more than one held record, walk rules and the 64-record limit.
- SRAM errors, egress credit refusals and an `sram_clk` reset that loses queued writes.
- The 10-bit wrap of gtime. Ages saturate at the margin.
- The four-port round robin. The index model has two trackers, and the bound of three waiting operations for four trackers is left to the index testbench.
- The four-bit epoch. The models use one epoch bit and show that a bump must wait for a clean sweep pass, and the 15 spare epochs of the hardware are not modelled.
