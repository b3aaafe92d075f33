# Band floorplan

These runs decided the floorplan now in `flow/floorplan.py` and described in `doc/floorplan.rst`. Each pair's core logic is held in the band of its pins by pinning its block RAMs to a RAM row of that band (pairs 0 and 1 in rows 46 and 22, pairs 2 and 3 in rows 70 and 82), the index RAMs are split between rows 46 and 70, and the SRAM arbiter joins the SRAM region once the pair links are registered. 170 of the 175 block RAMs are pinned. The network, gateway and SRAM regions are unchanged.

Two netlists were used, both made by `flow/synth.sh` from a clean export of their commit:

| Netlist | Commit | LUT4 equivalents | Flip-flops | DP16KD | Pair links |
|---|---|---|---|---|---|
| A | fd5bf4b | 50,937 | 34,627 | 175 | none, release contexts in the release engine |
| B | 19d2509 | 52,657 | 37,638 | 175 | registered, release context in each pair |

Every run used `flow/pnr.sh` with nextpnr-ecp5 0.11.1, `--placer static`, `--threads 1` and `--timing-allow-fail`, because these were exploratory runs. None of them counts for sign-off, and `tools/timing_report.py` fails each one for that reason. The "committed" floorplan is the one of commit fd5bf4b (port and SRAM regions, port RAMs pinned, core free). At most three runs went side by side on a machine shared with other jobs, so the wall times are rough.

## Netlist B, with the registered pair links

| Clock | Target (MHz) | Committed, seed 1 | Committed, seed 2 | Bands, seed 1 | Bands, seed 2 |
|---|---|---|---|---|---|
| `core_clk` | 90 | 73.44 | 71.77 | 82.26 | 83.75 |
| `tx_clk` | 125 | 142.11 | 137.99 | 134.34 | 142.01 |
| `sram_clk` | 150 | 151.86 | 167.84 | 172.03 | 171.50 |
| `net_rx_clk[0..3]` | 125 | 146.48 to 171.94 | 137.04 to 161.63 | 157.13 to 171.26 | 142.01 to 169.23 |
| `gw_rx_clk[0..3]` | 125 | 133.53 to 159.26 | 152.70 to 161.50 | 136.59 to 160.31 | 129.27 to 141.64 |
| failing `core_clk` endpoints | | 462 | 763 | 132 | 96 |
| wall time (s) | | 2,925 | 2,459 | 1,727 | 4,036 |

The failing endpoints are counted from the detailed timing report. Every clock except `core_clk` passes on all four runs. The bands raise `core_clk` by 8.8 and 12.0 MHz seed for seed, and cut the failing endpoints from 462 and 763 to 132 and 96. The pairs stay in their bands: 92.8 % to 100 % of each pair's core logic (link instances excluded) lies in its own half of the die, against 60.2 % to 99.0 % with the committed floorplan, where pair 3 of seed 2 spread from y 32 to 92. nextpnr reported no hold violation on any run.

The worst path of both band seeds is the storage-reset abort, which leaves a core flop in the middle of the die and reaches every tracker in the same cycle (seed 2):

```
Info:   clk-to-q  0.40  0.40 Source core.storage_phase_TRELLIS_FF_Q_1.Q
Info:    routing  2.51  2.90 Net core.clear_start_TRELLIS_FF_Q_DI[1] (50,44) -> (79,59)
Info:    routing  2.68  5.76 Net core.storage_abort (79,59) -> (48,38)
Info:    routing  1.51  7.46 Net core.pair[0].track.flush_request (48,38) -> (69,30)
Info:      setup  0.00  11.94 Source core.pair[0].track.credit_stamp_TRELLIS_FF_Q_7.CE
Info: 1.48 ns logic, 10.47 ns routing
```

The other failing endpoints are inside the pairs: the tracker's credit registers behind the same abort (`credit_stamp`, `credit_kind`), the list walk of the release context of pair 1 (`walk_addr`, `walk_index`) and the walker's cut-through data. None crosses between bands. A register stage on `storage_abort` in each pair would take the first group off the path, and it belongs in the RTL. With the committed floorplan the worst path is the same abort, but routed across the whole die, for example to the tracker of pair 3, which seed 2 pulled up to y 42 (13.93 ns):

```
Info:    routing  2.92  6.61 Net core.storage_abort (92,50) -> (27,49)
Info:    routing  2.76  9.55 Net core.pair[3].track.flush_request (27,49) -> (86,48)
Info:    routing  2.10 12.79 Net core.pair[3].track.credit_busy_LUT4_B_Z[2] (86,42) -> (36,42)
```

![Band seed 1 of netlist B, coloured by pair](floorplan_bands.png)

The picture is band seed 1 of netlist B, drawn by `tools/placement_png.py` with its new `--design` option, which colours each tile by the pair that holds most of its cells (pair 0 red, 1 orange, 2 blue, 3 green, shared logic grey, block RAM and I/O sites black).

## Netlist A, before the pair links

| Run | Floorplan | Seed | `core_clk` | `tx_clk` | `sram_clk` | slowest RX clock | failing core endpoints | wall time (s) |
|---|---|---|---|---|---|---|---|---|
| base | committed | 1 | 81.35 | 133.24 | **135.91** | 133.28 | 140 | 5,546 |
| base | committed | 2 | 76.87 | 142.92 | 165.07 | 135.52 | 166 | 2,561 |
| pins | bands | 1 | 72.94 | 140.83 | 158.35 | 130.89 | 214 | 1,661 |
| pins | bands | 2 | 71.85 | 142.73 | 155.09 | 134.41 | 326 | 1,775 |
| ctxfree | bands, release contexts free | 1 | 72.45 | 138.97 | 151.70 | 131.96 | 395 | 2,375 |
| loose | bands and band regions | 1 | 74.28 | 135.14 | **144.55** | **123.40** | 439 | 1,802 |
| loose | bands and band regions | 2 | 69.96 | 139.57 | 168.32 | 128.44 | 210 | 1,513 |

On this netlist the bands cost `core_clk` 5 to 8 MHz, seed for seed. The worst path is the shared release engine, which loads one of the four contexts in the same cycle as the arbiter's grant. With the contexts in their bands the loop runs from a context at the bottom through the arbiter at the top to a context of another pair (pins, seed 1):

```
Info:   clk-to-q  0.40  0.40 Source core.releases.port_context[3].unit.reserved_TRELLIS_FF_Q_2.Q
Info:    routing  2.30  7.61 Net memory.arbiter.abort_LUT4_D_Z_PFUMX_BLUT_Z[6] (87,50) -> (84,12)
Info:    routing  2.24 10.04 Net core.releases.load (84,12) -> (87,45)
Info:    routing  2.05 12.28 Net core.releases.port_context[1].unit.discarding_LUT4_C_Z[4] (87,45) -> (88,6)
Info:      setup  0.00 13.71 Source core.releases.port_context[1].unit.issue_head_TRELLIS_FF_Q_9.CE
Info: 2.19 ns logic, 11.52 ns routing
```

Leaving the contexts' RAMs free (ctxfree) did not help, because the trackers of pairs 2 and 3 still reach the arbiter and the release engine in the same cycle. This is the path that the registered links of netlist B remove. The first closure pass saw the same loop at 75.57 and 76.46 MHz on a netlist with a stand-in index.

## Band regions

The first try made the bands regions that met at y 57/58. The static placer spread the cells as usual and then stayed in its strict legalisation (`Strict legalising 52224 cells...`) for 31 minutes, longer than a whole run with the pins alone, and the run was stopped. With the pins alone, 16 % of the core cells of pairs 2 and 3 end up above y 58 (seed 1), so many cells start far from such a band. Regions that overlap from y 36 to 60 legalised within a few minutes (runs "loose"), but gave no better `core_clk` than the pins alone, and seed 1 failed `sram_clk` and `net_rx_clk[3]`. They stay available as `FLOORPLAN_BANDS=1` and are off by default. They were not run on netlist B.

## Routing effort

With the bands the router needed 772 to 921 s on five of the seven band runs, against 1,452 to 4,588 s on the four runs of the committed floorplan. The exceptions were the run with free release contexts (1,387 s) and band seed 2 of netlist B (3,158 s).

## Checks of the script

`flow/floorplan.py` refused the unit netlist of a single flop (`no cell matched region network, gateway, sram, the netlist is not screen_top`) and the netlist of the first closure pass, which has a stand-in index (`no core block RAM matched for the index, the hierarchy has changed`). On both netlists A and B it logged the same row layout, 170 pinned block RAMs and no cluster that spanned two regions. It found the pair links in netlist B and put the arbiter in the SRAM region, and found none in netlist A and left it free. Each run used a copy of the script taken while it was being written. On the same netlist and settings, every copy gives the same regions, cell counts and row layout as the committed script, apart from the first band regions, which no longer exist.

## Not run or not checked

Seeds 3 and 4 were not run, and neither was the crossing check or the bitstream. Hold was read only from nextpnr's report, which times no path from a pin. The band regions were not tried with the heap placer, which failed on regions in the first closure pass.
