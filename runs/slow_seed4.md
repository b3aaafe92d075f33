# Seed 4 of the sign-off netlist: where the router stalls

Seed 4 of the sign-off netlist (f1c63b3, routed identically to 0334f5a) never finished routing. Seeds 1 to 3 of the same netlist route in 33 to 38 minutes. This record follows the router log of seed 4, the same placement routed with router2 and its congestion heat maps, and the placement itself, to find where the overused wires sit. The sign-off netlist and floorplan were not changed for it.

## Router1

Router1 takes seed 4 down from 254,814 arcs at the same pace as the other seeds for about 25 minutes. From about 10,000 arcs left it stops gaining: each batch of 1,000 arcs rips up about half of what it routes, and a batch takes 75 to 330 s where it took 3 s before (run 5 of `runs/closure_runs.md`, 72 minutes of routing):

```
Info:     450000 |   111252     327371 |  181   677 |     10746|       2.77    2718.46|
Info:     455000 |   113317     330121 |  194   694 |      9606|       3.00    2752.22|
Info:     458000 |   114478     331821 |  523   477 |      9753|     137.65    2968.16|
Info:     460000 |   115448     332851 |  543   457 |     10199|     243.93    3286.25|
Info:     465000 |   118085     335214 |  583   417 |     10465|     328.47    4329.20|
```

The release run of 0a79ca5 stopped the same seed at the new limit of `make pnr-seeds` in the same state: `stopped at the 3600 s limit while routing, 10252 of 254814 arcs left after 2692 s of routing` (`runs/release_1_0.md`).

## The same placement under router2

Seed 4 was placed again from the sign-off netlist and routed with `--router router2 --router2-heatmap`, which is not the sign-off flow. The static placer gave the same placement as the sign-off run (HPWL after legalise 464,867 in both logs). Router2 brought the overused wires down to 2,611 at iteration 19 and then lost ground, with 5,676 at iteration 28 after 36 minutes, when the run was stopped:

```
Info:     iter=8 wires=1042534 overused=4881 overuse=4913 archfail=NA
Info:     iter=19 wires=1060464 overused=2611 overuse=2623 archfail=NA
Info:     iter=28 wires=1078127 overused=5676 overuse=5725 archfail=NA
```

Seed 1 under router2 had 4,394 overused wires at iteration 8 (seed 4: 4,881) and was stopped there to free the machine. A change of router alone is therefore no cure for this placement.

## Where the overused wires sit

Each overused tile of the router2 heat map was given to the unit that holds most cells in it and its eight neighbours, from seed 4's placement (`--no-route`, the same HPWL):

| Unit | Overuse, iteration 19 | Overuse, iteration 28 |
|---|---|---|
| tracker of pair 2 | 31% | 31% |
| datagram index | 27% | 24% |
| tracker of pair 3 | 18% | 24% |
| tracker of pair 0 | 13% | 12% |
| tracker of pair 1 | 7% | 7% |
| all else | 4% | 2% |

Half of it lies in two windows of the die centre, x 56 to 71 by y 40 to 55 (27% at iteration 19) and x 56 to 75 by y 60 to 78 (25%). They sit just inside the two block RAM rows, 46 and 70, that hold the 32 block RAMs of the index, with pair 0's tracker rams on row 46 and pair 2's on row 70. The nets with the most overused wires are the index's arbitration and slot selects and the trackers' request lines into it:

| Net | Overused wires, iteration 20 |
|---|---|
| `core.index.grant_index[0]` | 44 |
| `core.index.accept` | 30 |
| `core.index.grant_index[1]` | 26 |
| `core.index.op_slot[0]` | 25 |
| `core.pair[3].index_request.out_valid` (CE logic) | 23 |
| `core.pair[3].track.hash_word_valid` | 21 |
| `core.index.port_b_bucket[6]` | 20 |
| `core.index.claim_port` (select logic) | 20 |

`grant_index` and `accept` are combinational: they pick one of the four pairs' registered requests (144 bits each) into the index's operation registers, so each bit of the grant fans out to a 4-to-1 multiplexer of every field. The same window holds 6,830 logic cells on seed 4 and 6,800 to 6,850 on seeds 1 to 3, about 3,000 of them from pair 2's tracker, which the placer draws in beside the index on every seed. The placements are alike there, so seed 4 is not denser than the seeds that finish. Router1 reaches a routing on most seeds and on seed 4 circles the same wires around the index.

## What follows

- The sign-off netlist stands: seeds 1 to 3 meet every clock, and `make pnr-seeds` now stops a seed at 3,600 s and reports its state.
- The fix belongs in the next netlist, which is placed again: the index's request select taken from a registered grant or split per block RAM row, so no single combinational net fans out to all 576 request bits, and the trackers given room away from the index window (a region per tracker in its band, or the index rams spread over more rows). Router2 can be tried again on that netlist as a flow setting, and every seed signed off with it.

## Not checked

- The heat maps come from router2. Router1 prints no overuse, so its stall is placed in the same window by its slowdown and by the shared placement, not by a map of its own.
- The seed 1 router2 run was stopped at iteration 8, so its later course is unknown.
