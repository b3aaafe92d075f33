# Whole-design simulation: from 23 to 39 of 39 CI cases

The first run of the top-level testbench on the integrated design (commit 28fa560 plus the working tree of that hour, Verilator 5.046, `tb/run_cases.sh -j 12 tests/cases/*.json`) passed 23 of the 39 CI cases. The sixteen failures came from six causes, three in the RTL and three in the reference model.

## Causes and fixes

**Fragments treated as undecided frames (RTL).** The walker raised `undecided_long` while it was still receiving a fragment, although a fragment can never go cut-through. At line rate the gateway transmitter then found a window of only about 100 byte times between receptions in which it may start a fragment, missed it about every eleventh frame, and fragments piled up in the fragment buffer (`r1_in_order_line_rate`: 31 `drop_buffer_full`, 469 of 499 fragments passed). The walker now excludes fragments from `undecided_long`.

**Late commit after a long-chain decision (RTL).** When a long-chain frame was decided cut-through, `undecided_long` fell before the frame's commit reached `tx_clk`, and the transmitter started a second fragment ahead of it (`hop_by_hop_1200`, latency up to 22.7 us against 16 us). The walker now holds the signal for 16 core cycles after the decision.

**Decisions waiting for the egress (RTL).** The tracker streamed a passing fragment to the egress merge inside its job, so no later fragment was decided while the egress was busy. This was not what failed the run, but it broke the buffer bound of the specification. Passing fragments now go into a queue and a separate drain streams them from the fragment buffer; the unit scenario `egress_blocked` fails on the old tracker (0 of 27 jobs decided) and passes on the new one.

**Transmit reset without TX_ER (RTL).** A `tx_clk` reset dropped TX_EN in mid-frame with no TX_ER (`reset_tx`). The transmit MAC now ends a cut frame with one byte of TX_EN and TX_ER.

**Model rules (reference model).** The model used the old held-data depth of 32 KiB instead of the specified 8 KiB (`r4_largest_datagram`, `r1_reversed_held_cap`), detected a four-fragment span only when a fourth fragment arrived (`chain_span_four`), counted held records of a datagram whose descriptor read was uncorrectable (`sram_double_bit_descriptors`), and placed resets too early or marked too few frames optional around them (`reset_gw1`, `reset_net0` to `reset_net2`, `reset_core`, `core_reset_rx_stopped`, `rx_clock_stop_gateway`). Each rule now follows the specification, which states the two points it had left open. `split_chain_orders` and `r4_largest_datagram` were respaced to stay inside the 8 KiB held-data burst, because they are meant to deliver every fragment.

## Result

| Run | Cases passed | Wall time (8 at a time) |
|---|---|---|
| first integrated run | 23 of 39 | 320 s (12 at a time) |
| after the fixes (commit a0d2236) | 39 of 39 | 139 s |

```
run_cases: pass  r1_in_order_line_rate (107 s)
run_cases: pass  rx_clock_stop_network (45 s)
run_cases: 39 cases in 139 s
39 passed, 0 failed
```

The simulation speed also rose from about 1,800 to about 8,000 core cycles per second when the input-delay model stopped delaying in the whole-design build (it still delays in its own unit test).

## Not checked

The long cases (floods above the rated rates, index exhaustion, time-outs, rated load on all ports) were not run. No case combines a long egress stall with held fragments at the top level; only the tracker's unit scenario does.
