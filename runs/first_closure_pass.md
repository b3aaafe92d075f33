# First closure pass

This pass fixed the causes found in the first runs of the whole design and added the floorplan. It started from a run made before the one in the record of the first place and route, on a netlist in which a stand-in that never answers took the place of the datagram index. The index's 32 block RAMs and about 2,500 LUTs are therefore missing from every figure here. All runs used `flow/synth.sh` and `flow/pnr.sh` (nextpnr-ecp5 0.11.1, `--placer static`) on the LFE5U-85F-8, and all of them used `--timing-allow-fail`, because they were exploratory runs to find the causes of failure. None of them counts for sign-off.

## Starting point

The netlist had 46,331 LUT4 equivalents, 31,270 flip-flops and 135 DP16KD. Seed 1 took about 25 minutes and failed four clocks.

```
Warning: Max frequency for clock  '$glbnet$gw_rx_clk[0]': 103.87 MHz (FAIL at 125.00 MHz)
Warning: Max frequency for clock        '$glbnet$tx_clk': 90.88 MHz (FAIL at 125.00 MHz)
Warning: Max frequency for clock '$glbnet$sram_core_clk': 145.16 MHz (FAIL at 150.01 MHz)
Warning: Max frequency for clock      '$glbnet$core_clk': 73.19 MHz (FAIL at 90.00 MHz)
```

The critical paths showed four causes.

- `core_clk`: the walker's CT charge FIFO was read straight from its block RAM, whose clock-to-output is 4.10 ns, into the tracker's sequence compare and on into the tracker's control.
  `clk-to-q  4.10  4.10 Source core.pair[1].walk.charge_memory.0.1.DOA10`
- `tx_clk`: `tx_rst` took part in the read-enable logic of the cut-through FIFOs, and synthesis shared that logic between ports, so pair 0's ready drove pair 1's read enable across the die.
  `routing  4.50  6.29 Net pair[0].gateway.ct_fifo_ready (27,47) -> (96,13)`
- `gw_rx_clk`: the placer pulled the gateway receive MACs towards the network side, through the return FIFO that the network TX MAC reads.
  `routing  5.35  5.85 Net pair[3].gateway.rx_valid (126,47) -> (25,72)`
- `sram_clk`: the read data travelled from the capture registers at the pads to the SECDED decoder in one cycle, and the SRAM data pins span the whole top edge (x 4 to 121).
  `routing  2.98  3.38 Net memory.rd_data[23] (102,5) -> (33,5)`

## Fixes

The walker now copies the head of the charge FIFO into a register before the tracker sees it. That register counts as one of the 512 places, so the FIFO depth is unchanged. The job FIFO already had a registered output (`job_out`), so it was left alone.

Each port wrapper (`net_port`, `gw_port`) keeps its own copy of the RX, core and transmit resets. The copies are marked `keep`, so synthesis can no longer share reset logic between ports. A copy asserts together with its source and releases one clock later. It asserts without a clock edge, because an RX clock may be stopped while its domain is held in reset.

The return path was restructured. The return FIFO stays on the gateway side with its receive MAC, and the network TX MAC on the far side now reads it through a credit link in `tx_clk`. Each link signal is registered at the sender, once halfway, and at the receiver. The receiver holds eight words and returns one credit per word read. After a flush of the source the link stays down for 12 cycles, so that words and credits still in flight are dropped. The link adds three `tx_clk` cycles to the return path.

`flow/floorplan.py` is the `--pre-place` script that `flow/pnr.sh` passes to nextpnr. It puts the network ports in a region along the left edge, the gateway ports along the right edge and the SRAM controller at the top centre. It also pins the block RAMs of each port to the RAM row nearest that pair's TX pins. The core, the SRAM arbiter and the relay registers of the return link and of the SRAM read data have no region. The script fails when no cell matches a region, and it did so on the walker netlist.

One register stage (`read_relay`) now sits between the capture registers and the decoder, and the controller's read latency went from 5 to 6 `sram_clk` cycles. A read now reaches the reply FIFO 11 cycles after it starts, so at most six are in flight, as before.

## Regions and the nextpnr placers

nextpnr 0.11 creates regions from a Python script with `ctx.createRectangularRegion(name, x0, y0, x1, y1)` and assigns cells with `ctx.constrainCellToRegion(cell, name)`. The static placer ignores regions while it spreads cells and applies them only in its final strict legalisation, which searches outwards from each cell's spread position. With a core region as well as the port regions (80,000 constrained cells), that legalisation ran for more than 60 minutes on the starting netlist and for 50 minutes on the fixed one without finishing, and both runs were stopped. The record of the first place and route saw the same with the first index, stopped after 75 minutes. The heap placer failed on the same floorplan.

```
ERROR: Unable to find legal placement for cell '$nextpnr_CCU2C_1188$CCU2_COMB0' of type 'TRELLIS_COMB' after 10001 attempts
```

With `--placer-heap-cell-placement-timeout 0` it made no progress in its first placement iteration for more than 15 minutes. With the final floorplan it failed in the same way on a cell of the return link.

The floorplan therefore constrains only the cells that belong at an edge (about 25,000) and pins the port RAMs, which pulls the port logic to its side before legalisation. A whole run then takes about 22 minutes.

## After the fixes

The fixed design has 47,580 LUT4 equivalents, 33,018 flip-flops and 143 DP16KD. The tracker was being changed while this netlist was made, so it contains an intermediate `rtl/track/tracker.v` with its new pass queue, which accounts for the 8 extra block RAMs. The netlist predates the registered flush acknowledges of the crossing FIFOs.

Both seeds ran side by side with the committed floorplan (1,328 s and 1,296 s). The column "Before" is seed 1 of the starting point, which had no floorplan.

| Clock | Target (MHz) | Before | Seed 1 | Seed 2 |
|---|---|---|---|---|
| `net_rx_clk[0]` | 125 | 150.22 | 154.80 | 159.39 |
| `net_rx_clk[1]` | 125 | 157.80 | 142.94 | 159.59 |
| `net_rx_clk[2]` | 125 | 146.48 | 155.18 | 153.52 |
| `net_rx_clk[3]` | 125 | 155.42 | 152.37 | 142.33 |
| `gw_rx_clk[0]` | 125 | 103.87 | 141.56 | 151.26 |
| `gw_rx_clk[1]` | 125 | 111.26 | 146.13 | 140.31 |
| `gw_rx_clk[2]` | 125 | 111.46 | 146.58 | 147.75 |
| `gw_rx_clk[3]` | 125 | 113.07 | 150.99 | 143.10 |
| `tx_clk` | 125 | 90.88 | 130.14 | 140.00 |
| `sram_clk` | 150 | 145.16 | 167.70 | 159.26 |
| `core_clk` | 90 | 73.19 | 75.57 | 76.46 |

Every clock but `core_clk` now passes on both seeds. Counted from the detailed timing report, the core paths that miss 90 MHz went from 1,400 endpoints (worst slack -2.55 ns) before to 324 and 287 endpoints (-2.27 and -2.12 ns).

Three other floorplans were tried on the same netlist before this one was kept.

| Floorplan | Seeds | `core_clk` (MHz) | Outcome |
|---|---|---|---|
| block RAM pins only, no regions | 1 | 77.61 | `gw_rx_clk[2]` fails at 122.29 MHz, because the gateway receive logic is not held at its pins |
| as committed, but the SRAM arbiter in the SRAM region | 1, 2 | 71.04 (seed 2) | the other clocks pass on seed 2, seed 1 stopped in routing with 77,000 overused wires |
| as committed | 1, 2 | 75.57, 76.46 | only `core_clk` fails |
| as committed, with the arbiter and the controller's crossing FIFOs free | 1, 2 | none | both seeds stopped in routing with 86,000 and 99,000 overused wires after 20 minutes |

![Placement of seed 2](first_closure_pass_placement.png)

The worst paths of the other clocks now stay inside their own port or unit, for example (seed 2):

```
Info:    routing  1.58  1.98 Net pair[1].gateway.rx_reset (112,33) -> (121,18)
Info:      setup  0.00  7.13 Source pair[1].gateway.return_fifo.wr_full_TRELLIS_FF_Q.DI
Info:   clk-to-q  0.40  0.40 Source memory.ctrl.ecc.syndrome_q_TRELLIS_FF_Q_2.Q
Info:      setup  0.00  6.28 Source memory.ctrl.ecc.out_uncorrectable_TRELLIS_FF_Q.DI
```

## Still failing

`core_clk` reaches 75.6 and 76.5 MHz against 90. The worst path is the same on both seeds and crosses the die height three times (seed 1):

```
Info:    routing  3.62  4.01 Net sram_req_valid[3] (59,72) -> (65,6)
Info:    routing  2.10  8.11 Net memory.arbiter.grant[4] (65,7) -> (90,21)
Info:    routing  1.74 11.92 Net core.releases.load_LUT4_Z_D_LUT4_Z_D_LUT4_D_1_Z_PFUMX_ALUT_Z_L6MUX21_D1_Z[4] (90,44) -> (93,71)
Info:      setup  0.00 13.23 Source core.releases.port_context[3].unit.issue_head_TRELLIS_FF_Q_9.CE
Info: 2.09 ns logic, 11.15 ns routing
```

The SRAM arbiter computes its round-robin grant from the `req_valid` of all five requesters in the same cycle and returns it as `req_ready`. The release engine uses its `req_ready` in `load`, which grants one of the four port contexts in the same cycle. A request of tracker 3 near the bottom edge therefore decides, through the arbiter at the top, whether the context of pair 3 near the bottom loads. Freeing the arbiter from the SRAM region did not move it, because the controller's crossing FIFOs hold it at the top, and freeing those too made the routing fail. The fix belongs in the RTL: the arbiter should grant from registered requests, so that `req_ready` leaves a flop, and the release engine should issue from a small output queue, so that `load` no longer waits for `req_ready`. Both keep the order in which requests enter the shared queue.

Most of the other failing core endpoints hang on the same handshake: the release contexts of pairs 2 and 3 (`issue_head`, `in_flight`, `reserved`) and the SRAM request registers of trackers 2 and 3 (`sram_req_addr`, `sram_req_valid`, `write_mask`, up to -1.73 ns). The resume walker inside the trackers (`chain_walk.x`, `chain_walk.fetch_valid`) misses by up to 1.21 ns. Each tracker spreads over most of the die height (pair 3 from y 4 to y 88), because all four share the index, the arbiter and the release engine. These paths were not changed in this pass.

## Not checked

The top-level testbench was not run, because it needs the datagram index. The changed units passed their own tests: the walker unit tests (14 cases), the I/O unit tests (33 checks, among them the loopback and the port reset tests, which cover the return link and its flush) and the SRAM unit tests (SECDED, subsystem with the nominal and corner return delays, throughput and the Verilator build). nextpnr printed no hold violations, but hold was not examined further. `tools/timing_report.py` refuses the logs of these runs, because it does not accept the `Warning: Max frequency` line that `--timing-allow-fail` prints for a failing clock, so the figures above come from the nextpnr logs. The stand-in index leaves the index and its paths to the trackers out of the placement.
