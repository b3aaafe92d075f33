# Registered grant of the datagram index

Seed 4 of the sign-off netlist stalls in routing around the datagram index (`runs/slow_seed4.md`). The nets with the most overused wires were the index's `grant_index[0]`, `accept`, `grant_index[1]`, `op_slot[0]`, `claim_port` and `port_b_bucket[6]`. The round-robin grant and `accept` were decided combinationally from the four receive registers' `req_valid` and selected one of four 144-bit requests into the operation registers. In the netlist of the unit alone, `grant_index[0]` drove 348 loads, `grant_index[1]` 205 and `accept` 149, all from logic rather than flops. `op_slot[0]` drove 149 loads through the eight-way target select, and each bit of the port B address was a multiplexer driving all 32 block RAMs across both rows.

## Change

The grant is now a register. Each index request link reports from its relay register that its receive register will hold a request in the next cycle (`out_coming` in `index_link`, `req_coming` at the index). The index chooses the grant a cycle ahead from those signals and the requests already waiting, and only for a cycle in which the old combinational grant was allowed. A request is therefore granted in the cycle it reaches the receive register, exactly as before, so no index latency, operation rate or figure of the specification changes. The tracker budget keeps its 5 cycles of link and up to 16 cycles of round-robin wait, and port A still starts at most one operation every 4 cycles.

The registered grant is kept in five one-hot copies marked keep. One drives `req_ready`, and the others select the head fields, the four bank addresses and the two halves of the tags, with 35 to 45 loads on each bit. The rest of the port A path was registered or split as well:

- The address of each bank, `slot[11:1]` for DELETE and POISON and the key's bucket otherwise, is formed before the select, so the operation registers drive the block RAM addresses directly.
- The target lane and the banks read are one-hot registers taken with the request, in place of decodes of `op_slot`.
- The first free candidate of an insert is registered one-hot in the decide cycle, so the write enables no longer wait for a priority encoder.
- Each bank gets its own write data with its own tag, selected by a copy of the operation code per block RAM row.
- The port B address is registered once per block RAM row (banks 0 and 1, banks 2 and 3) from the next values of the sweep and clear counters.

In each index link the relay valid enabled all 144 flops of the receive register beside the index. This is the `index_request.out_valid` (CE logic) net of the seed 4 record, and with `out_coming` it had 145 loads in the synthesized design. Four copies marked keep now enable a quarter of the request each.

The unit testbench now holds each request for a cycle in a relay stage and raises `req_coming`, as the link does. The sweep hazard cases therefore raise their requests a cycle earlier so that they hit the same cycles of the sweep step. To show that the behaviour is unchanged, the previous `dgram_index.v`, given an unused `req_coming` port, was run under the new testbench on seeds 1 to 6 of `run_tests.py`. Its logs (every accept, answer, event, sweep pass and port A access to the swept bucket, 35,000 lines per seed) were identical to those of the new design.

## Results

Out of context at 120 MHz (`make -C tests/unit/index timing`), seed 1 of the new design reports:

```
Info: 	          TRELLIS_FF:    1045/  83640     1%
Info: 	        TRELLIS_COMB:    3093/  83640     3%
Info: Max frequency for clock 'clk': 135.19 MHz (PASS at 120.00 MHz)
```

The critical path ends at `a_match`, the lookup decision, before and after the change. Fan-out is the number of cell inputs on each net in the JSON of `make -C tests/unit/index synth`, not counting `clk` and `rst`.

| | Before (14ab4d1) | After |
|---|---|---|
| Max frequency, seed 1 | 137.08 MHz | 135.19 MHz |
| Max frequency, seed 2 | 125.34 MHz | 141.96 MHz |
| Max frequency, seed 3 | 126.89 MHz | 137.84 MHz |
| LUT4 (Yosys) | 2,089 | 2,205 |
| TRELLIS_COMB (nextpnr) | 2,977 | 3,093 |
| TRELLIS_FF | 987 | 1,045 |
| DP16KD | 32 | 32 |
| Largest fan-out from logic | `grant_index[0]` 348, `grant_index[1]` 205, `accept` 149 | `port_b_enable` 32, an `a_owned` term 28 |
| Largest fan-out from flops | `op_slot[0]` 149, `op_code[1]` 77 | `op_code[1]` 65, `b_write` 56, `row_code` 54, each `req_op` bit of a receive register 49 |
| Port B address bit | logic, 32 loads | flop, 16 loads per row copy |
| Relay valid of an index link, whole design | 144 enables (145 with `out_coming`) | 4 copies, 36 to 39 loads each |
| Whole design, `make synth` | 53,393 LUT4 equivalents, 38,085 flip-flops (0a79ca5) | 53,629 LUT4 equivalents, 38,157 flip-flops |

The whole design grew by 236 LUT4 equivalents, more than the index's 116 logic cells, because ABC maps the rest of the design differently once any part changes.

## What ran

All of the following passed in this worktree:

- `make -C tests/unit/index test bugcheck` with 22 scenarios, in Verilator, and `make -C tests/unit/index sim-icarus` with the same scenarios in four states. The bug check now plants a second fault, a grant that ignores `req_coming`, and `sweep_hazard_insert_read_cycle` catches it.
- `make -C tests/unit/links all bugcheck`, where the index link test checks that `out_coming` announces every request one cycle ahead, and a link that announces from the sender register is caught.
- `make lint`, `make unit-track`, `make sim` with `SIM_JOBS=4` (46 cases passed, no listed misses), `make mutants` with `MUTANT_JOBS=2` (every live row caught) and `make synth`. The sim and mutant runs were repeated after the relay valid copies. No mutant row names `dgram_index.v` or `index_link.v`, and row M5's line in `screen_core.v` is unchanged.

## Whole design

Seeds 1 and 4 of the new netlist were placed and routed with the sign-off flow (`flow/pnr.sh` with `PNR_LIMIT=3600`) side by side on a machine shared with other runs, at a load average of 6 to 9. Both were stopped by the limit while routing, as `tools/seed_summary.py` reports:

```
1     FAIL          3601            -  -                        stopped at the 3600 s limit while routing, 37479 of 254522 arcs left after 2028 s of routing
4     FAIL          3600            -  -                        stopped at the 3600 s limit while routing, 25962 of 254689 arcs left after 2487 s of routing
```

Seed 4 reached iteration 372,000 with 25,962 arcs left, about 6,000 fewer than 22,000 iterations before. On the sign-off netlist the same seed stalled only from about 10,000 arcs left, near iteration 450,000, so these runs neither show the stall nor rule it out. On a machine of its own, seed 1 of the sign-off netlist routed in 33 to 38 minutes. These two runs therefore do not show whether the new netlist routes better.

## Not checked

Whether seed 4 now finishes routing, and every clock of a routed run, are open until the seeds are run on an unloaded machine. The trackers crowding the index window, the other half of the cause in `runs/slow_seed4.md`, are not addressed here. The Murphi index pipeline model was not run again, because port A and port B act in the same cycles as before. The gate-level, coverage and long runs were not repeated.
