# Closure of the budget netlist

The per-source budget adds a stage with two block RAMs and seven multipliers to each tracker, and release 1.0 left seed 4 unrouted beside the datagram index (`runs/slow_seed4.md`). This record follows the full-device runs towards closing the budget netlist again. Every run used `flow/pnr.sh` through `make pnr-seeds` or beside it, the static placer and router1, no `--timing-allow-fail`, and the per-seed limit of 3,600 s.

## Trial A: tracker block RAMs on the outer rows, release 1.0 netlist

The netlist of 14ab4d1 (the RTL of release 1.0) was placed with a copy of `flow/floorplan.py` that moved each tracker's block RAMs to the outer row of its band (rows 22 and 82), to draw pairs 0 and 2 away from the index on rows 46 and 70. Seeds 4 and 1 ran side by side on a machine shared with two other jobs.

| Seed | HPWL after legalise | Arcs left | Routing time | State |
|---|---|---|---|---|
| 4 | 460,014 | 16,117 | 2,185 s | stopped at 3,600 s |
| 1 | 465,248 | 18,938 | 2,329 s | stopped at 3,600 s |

Seed 1 routes in 33 to 38 minutes with the committed floorplan, and here it did not finish, so the change made routing harder rather than easier. The wire length did not fall, and the trackers, now stretched between their own row and the index, drew more wire across the band. The committed floorplan was kept.

## Run 1: budget netlist with the registered index grant

Commit 3423cf5 merges the budget stage (a5a7eb3) with the index's registered grant (9b2f8fa, `runs/index_grant.md`). It synthesized to 56,289 LUT4 equivalents, 41,897 flip-flops, 183 DP16KD and 32 MULT18X18D, against 53,393, 38,085, 175 and 4 in release 1.0. The four seeds ran side by side with the committed floorplan on a machine also running two other place-and-route jobs and unit simulations (load 8 to 12).

    Seed  Result      Wall s core_clk MHz  Least slack              State
    1     FAIL          3600            -  -                        stopped at the 3600 s limit while routing, 44741 of 271016 arcs left after 1927 s of routing
    2     FAIL          3600            -  -                        stopped at the 3600 s limit while routing, 51984 of 270917 arcs left after 1902 s of routing
    3     FAIL          3600            -  -                        stopped at the 3600 s limit while routing, 50865 of 271008 arcs left after 1866 s of routing
    4     FAIL          3600            -  -                        stopped at the 3600 s limit while routing, 47486 of 271096 arcs left after 2103 s of routing

Placement took 25 to 28 minutes of the hour on the shared machine, so the run says little about the router's own pace. Two things in it are plain, though. The HPWL after legalise rose from 460,000 to 465,000 on the release 1.0 netlist to 508,784 to 515,085, 10.5% more wire for 5.4% more logic. And the floorplan log shows that each tracker's fifth block RAM on rows 46 and 70 lands on the far side of the index:

    floorplan: row 46: N0 W0 W0 W0 B0 B0 B0 B0 B0 B0 B0 B0 T0 T0 T0 T0 I  I  I  I  I  I  I  I  I  I  I  I  I  I  I  I  T0 C0 ...
    floorplan: row 70: N2 W2 W2 W2 B2 B2 B2 B2 B2 B2 B2 B2 T2 T2 T2 T2 I  I  I  I  I  I  I  I  I  I  I  I  I  I  I  I  T2 C2 ...

The budget stage of pairs 0 and 2 was then split across the index. The seven multipliers of each stage were left to the placer, and the only DSP row of the lower band, y 58, runs between the index's two block RAM rows.

The fix for the next run, commit a1432a1, pins each budget table to the outer row of its band (22 for pairs 0 and 1, 82 for pairs 2 and 3) and each tracker's multipliers to the DSP row of its band (34 or 58) at the sites nearest the tracker's column, x 36, left of the index.

## Run 2: budget tables and multipliers pinned

Commit a1432a1 has the RTL of run 1 with the stage's final commits (1fa5747) and the floorplan above. It synthesized to 56,180 LUT4 equivalents, 41,953 flip-flops, 183 DP16KD and 32 MULT18X18D. The row map is as intended, with every budget table (S) on the outer row and the index rows left as in release 1.0:

    floorplan: row 22: N1 W1 W1 W1 B1 B1 B1 B1 B1 B1 B1 B1 S0 T1 T1 T1 S0 S1 S1 .  ...  M  M  ...  C1 ...
    floorplan: row 46: N0 W0 W0 W0 B0 B0 B0 B0 B0 B0 B0 B0 .  T0 T0 T0 I  I  I  ...  I  .  C0 ...
    floorplan: 178 block RAMs pinned, 5 left to the placer
    floorplan: 32 multipliers pinned, 0 left to the placer

The four seeds ran side by side beside the long cases with the budget on and a planted-fault run (load 5 to 15):

    Seed  Result      Wall s core_clk MHz  Least slack              State
    1     FAIL          3879            -  -                        stopped at the 3600 s limit while routing, 51255 of 271057 arcs left after 2365 s of routing
    2     FAIL          3879            -  -                        stopped at the 3600 s limit while routing, 50901 of 271135 arcs left after 2556 s of routing
    3     FAIL          3879            -  -                        stopped at the 3600 s limit while routing, 40385 of 271093 arcs left after 2555 s of routing
    4     FAIL          3879            -  -                        stopped at the 3600 s limit while routing, 45297 of 271192 arcs left after 2570 s of routing

| Run | Netlist | HPWL after legalise | Arcs left at the limit | Routing time |
|---|---|---|---|---|
| release 1.0 (trial A, other floorplan) | 14ab4d1 | 460,014 to 465,248 | 16,117 to 18,938 | 2,185 to 2,329 s |
| 1 | 3423cf5 | 508,784 to 515,085 | 44,741 to 51,984 | 1,866 to 2,103 s |
| 2 | a1432a1 | 515,938 to 521,365 | 40,385 to 51,255 | 2,365 to 2,570 s |

Pinning the tables and multipliers did not bring the wire length down, and no seed finished. Both runs shared the machine, and the router's pace per 1,000 arcs varied from 2 s to 22 s with the load, so the arcs left at the limit compare the runs only roughly. `timeout` ended each seed 279 s after its limit; the reason was not looked into. The Wall column is the time that `flow/pnr.sh` measured.

`budget_run2_seed3_placement.png` shows the placement of seed 3, written by `tools/placement_png.py` from nextpnr's placed SVG. Without a routed netlist it shades tiles by the cells they hold, not by pair. The logic fills the die from edge to edge, with no free area left around the index.

## Run 3: the same netlist on a machine with little else running

The netlist of 617d1dc (the RTL of a1432a1 with one comment added) was synthesized again (56,180 LUT4 equivalents, 41,953 flip-flops, as before) and placed and routed with `flow/pnr.sh` on seeds 1 and 3 side by side, with router1 and, as a second attempt, router2 (`PNR_OPTIONS="--router router2"`) on the same two seeds. Four nextpnr runs and unit and case simulations shared 15 cores (load 7 to 17), and the static placer took about 8 minutes where runs 1 and 2 took 22 to 28.

Router2 did not converge, as on the release 1.0 netlist (`runs/slow_seed4.md`): the overused wires fell to 6,855 (seed 1) and 6,919 (seed 3) at iteration 10 and rose again to 8,865 and 9,742 by iteration 17, when both runs were stopped.

    Info:     iter=10 wires=1137246 overused=6855 overuse=6905 archfail=NA
    Info:     iter=17 wires=1159322 overused=8865 overuse=8965 archfail=NA

Router1 finished both seeds, and both meet every clock with no hold violation reported:

| Seed | HPWL after legalise | Routing | Wall | `core_clk` | Thinnest slack |
|---|---|---|---|---|---|
| 1 | 520,994 | 1,645 s | 2,255 s | 104.87 MHz | 0.008 ns, `gw_rx_clk[3]` |
| 3 | 521,356 | 1,568 s | 2,108 s | 101.75 MHz | 0.372 ns, `gw_rx_clk[3]` |

    Info:     421000 |   104563     305630 |  477   523 |     38621|       3.00    1040.41|
    Info:     541000 |   155291     372870 |  422   530 |      5872|       6.23    1598.08|
    Info:     553069 |   158595     380567 |   20    45 |         0|       1.04    1644.98|
    timing_report: PASS, every clock meets its target and nextpnr reported no hold violation

The wire length after placement is that of run 2, and at 1,040 s of routing seed 1 had 38,621 arcs left where runs 1 and 2 still had 40,000 to 52,000 after 1,900 to 2,600 s. The router's pace, not the placement, stopped runs 1 and 2: on a machine loaded with simulations each batch of 1,000 arcs took several times longer. The 11% of extra wire against release 1.0 stays unexplained, but it routes. The thinnest path of seed 1 runs from the gateway receive reset to the return checks' FCS flag, seven logic levels in `gw_rx_clk[3]`.

## What is open

- The extra 11% of HPWL is more than the stage's logic explains; where it goes (the host's register and counter paths to each tracker, the stamp crossing into each stage, the index's grant copies) was not measured.
- Seeds 2 and 4 of this netlist were not run, and neither were the crossing check, the bitstream, gate or four-state runs.
