# Release checks: four-state run, gate-level smoke test and line coverage

The customer requirements list three checks for an FPGA release that concern the testbench. A short four-state run in Icarus must show no unknown control output after reset. The testbench's smoke test must pass on the synthesized netlist. The testbench must cover 90% of the RTL's lines. All three were run on commit 80a50e9 (Yosys 0.69, Verilator 5.046, Icarus Verilog 13.0). The same checks were run earlier on the tree of commit 01ef2e2 with the first datagram index, and the build-time measurements below come from that run. The checks are now make targets, and their latest run is in "Make targets on 46f2aab" below.

| Check | Command | Result on 80a50e9 |
|---|---|---|
| four-state run | `tb/icarus/run_xcheck.sh rtl` | PASS, 15 outputs known from 20 to 30 us, 20 s |
| line coverage | `tb/coverage.sh -j 2 tests/cases/*.json` | 39 of 39 cases pass, 93.7% of 2,855 lines, 9 min |
| gate-level smoke test | `tb/run_case.sh tests/cases/forged_shim.json --dut gate --netlist ...` | PASS, 171 counters compared, 21 min with the build at `-O1` |

## Four-state run

Before this run, the check could pass on a design that never left reset, because every output of a domain held in reset has a known value. The testbench now also records when the eleven domain resets (`core`, `tx`, `sram` and the eight receive domains) fall, and it fails if any of them is still asserted when the window opens at 20 us. On 80a50e9 the `sram`, `tx` and `core` resets fall 24 to 44 ns after `host_rst_n` and the receive domains 0.62 to 0.63 us after it. Storage is ready at 23.8 us.

```
xcheck: core reset released at 1.044 us
xcheck: gw0_rx reset released at 1.624 us
xcheck: storage ready at 23.822 us
xcheck: verdict PASS
```

Two planted faults show that the check fails. They were run on copies of the 01ef2e2 tree.

| Fault | Result |
|---|---|
| `mdio_master` without the reset of `phase` and `mdc` | FAIL: `mdc unknown in 10000 of 10000 samples` |
| `domain_reset` that never releases | FAIL: `11 domain resets still asserted in the window`, although all 15 outputs were known |

A full value dump at 29.99 us (01ef2e2 tree) showed 2,655 of 12,807 signals still unknown. These are datapath registers without reset, and state that is loaded at the start of each operation (the tracker's word queue pointers at a job start, the release context's queue when a drain starts, the index response flags, which are read only with their valid). None reaches a control output. This review was done on a sample of the list and is not a full audit.

## Gate-level smoke test

The gate netlist is now written from the flow's own synthesis, so the smoke run simulates the netlist that is placed:

```
flow/synth.sh flow/rtl.f build/gate_cov/synth/screen.json
tb/gate/synth_netlist.sh --from-json build/gate_cov/synth/screen.json build/gate/netlist.v
```

Synthesis took 556 s (50,937 LUT4 equivalents, 34,627 TRELLIS_FF, 175 DP16KD). The netlist is 54.7 MB. With the compiler flags of `tb/tb.mk` changed to `-O1` for this run, and three jobs, the gate harness took 1,091 s (verilation 372 s, C++ 695 s), and `forged_shim` passed in 186 s.

```
harness: 1023.6 us simulated in 185.7 s (496 core cycles/s), 0 errors
compare: ok   gw0 ct: 9 expected (0 optional), 9 observed
compare: ok   counters: 171 compared, 0 not compared
compare: verdict PASS
```

The build times were measured on the 01ef2e2 netlist, where `forged_shim` also passed. The Verilator build as `tb/tb.mk` runs it took 62 minutes, about twice the 28.6 minutes measured on an earlier build. Nearly all of that time goes to the C++ compiler (3,288 s of the 3,718 s), and one of the three unity files alone took about 55 minutes. The `-CFLAGS "-O2 ..."` of `tb/tb.mk` comes after `OPT_SLOW` on the compiler's command line, so every file is compiled at `-O2`, including the slow-path code for which `OPT_SLOW=-O1` was meant. The same generated C++ was then compiled at lower optimization levels.

| C++ optimization | C++ compile | Compiler CPU time | `forged_shim`, 1,023.6 us | Total with verilation (402 s) |
|---|---|---|---|---|
| `-O2` (tb.mk today, 3 jobs) | 3,288 s | 94 min | 198 s, 466 core cycles/s | 65 min |
| `-O1` (2 jobs) | 932 s | 30 min | 234 s, 394 core cycles/s | 26 min |
| `-O0` (2 jobs) | 208 s | 7 min | 517 s, 178 core cycles/s | 19 min |

At `-O1` the model runs only 15% slower than at `-O2` and builds in about a quarter of the time. `-O0` is the cheapest route for a single case, and `-O1` for three cases or more. `tb/tb.mk` therefore builds the gate variant at `-O1` now, without the `-O2` in its `-CFLAGS`. With `--active-counters` the case simulates 492 us and takes 214 s at `-O0`. The Verilator options that shape X values (`--x-assign`, `--x-initial`) were not tried, because the verilation step takes only 402 s of the total.

Seen to fail: a netlist synthesized from a copy of the 01ef2e2 tree in which the walker compares the EtherType with 0x88B6 instead of 0x88B5 was built at `-O0` with one job (887 s) and run. The comparison failed, as it should.

```
compare: FAIL gw0 ct: 9 expected (0 optional), 11 observed: extra frame: observed #3 (148 bytes, at 69.756 us) before expected #3
compare: FAIL counter net0.drop_shim: observed 0, expected 3
```

## Line coverage

Every CI case passes on 80a50e9. The figure is Verilator's line coverage merged over the 39 runs. The 27 files not listed are at 100%. `clock_gen.v`, `rgmii_rx.v`, `rgmii_tx.v` and `host_block.v` contain only instances and have no lines to count.

| File | Lines covered | Percent |
|---|---|---|
| `rtl/egress/egress_merge.v` | 95 of 97 | 97.9 |
| `rtl/egress/release_context.v` | 188 of 207 | 90.8 |
| `rtl/host/mdio_master.v` | 19 of 36 | 52.8 |
| `rtl/host/regs.v` | 70 of 108 | 64.8 |
| `rtl/host/spi_target.v` | 53 of 55 | 96.4 |
| `rtl/host/stats.v` | 95 of 96 | 99.0 |
| `rtl/index/dgram_index.v` | 222 of 223 | 99.6 |
| `rtl/mac/mac_rx.v` | 84 of 96 | 87.5 |
| `rtl/mac/mac_tx.v` | 74 of 80 | 92.5 |
| `rtl/mac/return_check.v` | 53 of 56 | 94.6 |
| `rtl/sram/secded72.v` | 13 of 43 | 30.2 |
| `rtl/track/resume_walk.v` | 43 of 60 | 71.7 |
| `rtl/track/ring_alloc.v` | 69 of 70 | 98.6 |
| `rtl/track/tracker.v` | 604 of 625 | 96.6 |
| `rtl/walk/walker.v` | 383 of 393 | 97.5 |
| total | 2,675 of 2,855 | 93.7 |

The ten largest groups of missed lines, as `tb/coverage.sh` lists them, and the stimulus that would reach each. The names are proposed directed cases for `tools/gen_cases.py`.

| Lines | Place | What is missed | Stimulus |
|---|---|---|---|
| 30 | `secded72.v` 24-65 | the functions that build the parity-check matrix | none, because they run only at elaboration. A `verilator coverage_off` around them would remove them from the count (94.7% without them). |
| 18 | `regs.v` 184-204 | writes of HASH_KEY0..3, MDIO_CMD, PHY_RESET, IRQ_ENABLE | `host_registers`: every RW register written with a value other than its default and read back, new hash keys with a storage reset, PHY resets set and cleared |
| 17 | `mdio_master.v` 63-81 | every MDIO frame | `host_registers`: MDIO write and read frames on both buses (also covers `regs.v` 210 and 212) |
| 9 | `resume_walk.v` 84-92 | No Next Header (59) and a second fragment header (44) met by a resumed walk | `split_chain_terminators`: chains whose part in a later fragment is No Next Header, or holds a fragment header, and a first fragment whose fragment header names 59 (`walker.v` 326-329) |
| 8 | `regs.v` 110-117 | reads of HASH_KEY2..3, MDIO_CMD, MDIO_STATUS, PHY_RESET, IRQ_STATUS, IRQ_ENABLE | `host_registers` |
| 6 | `regs.v` 176-181 | writes of MIN_FIRST, TIMEOUT, FRAG_COST, FRAG_DEPTH, HELD_COST, HELD_DEPTH | `policer_registers`: short traffic with each of these changed, TIMEOUT written as 0 and 40 to reach the clamp |
| 6 | `mac_tx.v` 125-130 | a frame whose source FIFO flushes during its preamble | `reset_core_at_preamble`: core resets placed at several offsets across one gateway frame start, because the crossing moves the exact cycle |
| 5 | `release_context.v` 450-454 | a record dropped in the drain while a flush discards | `reset_during_release`: a storage or port reset while a 45-record release walks, charges and drains (also covers the flush lines 249 to 302, 14 more lines). The model must then mark the whole release optional. |
| 4 | `regs.v` 102-105 | reads of FRAG_COST to HELD_DEPTH | `policer_registers` |
| 4 | `mac_rx.v` 114-117 | an SFD with no preamble before it | `rx_preamble_variants`: no preamble, a preamble cut by RX_DV low, a bad preamble byte. This needs a preamble field in the case format, `tools/case_to_stim.py` and the harness. |

Three smaller groups need an SRAM error on some words of a record or descriptor only: a bad data word behind a good record header (`resume_walk.v` 113-116, `tracker.v` 1037-1040) and a bad state word behind a good key (`tracker.v` 894-898). The error injection of the case format corrupts every word of a region, so the header or key read fails first. A case `sram_double_bit_record_data` needs a narrower injection region. The ring refusal (`tracker.v` 1171-1172, 1319) is reached only by the long case `long_ring_refusal`, which was not run.

## Make targets on 46f2aab

The three checks run as make targets, outside CI. Each fails when it cannot run: a missing tool, netlist or report section, a line that its checker does not parse, or a time-out.

| Target | Runs | Time limit |
|---|---|---|
| `make xcheck` | `tb/icarus/run_xcheck.sh rtl`, whose log `tb/icarus/check_log.py` then judges | 600 s (`XCHECK_TIMEOUT`) |
| `make coverage` | `tb/coverage.sh -j 3` over the 39 CI cases, against the 90% bar of `tb/coverage_report.py` | 1,800 s per case (`COVERAGE_TIMEOUT`) |
| `make gate` | synthesis, the gate netlist, the gate harness and `forged_shim` on it | 1,800 s for the simulation (`GATE_TIMEOUT`) |

`make gate` depends on the flow's own synthesis (`build/synth/screen.json`), and `tb/gate/synth_netlist.sh --from-json` writes `build/gate/netlist.v` from it. Both steps go through `flow/stage.py`, so they rerun only when the content of an input changes. Touching `rtl/screen_top.v` and `tb/gate/synth_netlist.sh` and asking for the netlist again gave `inputs unchanged` for both stages, and the harness was not rebuilt. `tb/tb.mk` now passes the optimization levels only through `OPT_FAST`, `OPT_SLOW` and `OPT_GLOBAL`, at `-O1` for the gate harness and at `-O2` with `OPT_SLOW=-O1` for the others. It also keeps the netlist's path in a stamp, because a harness built from one netlist was otherwise kept when another, older netlist was named.

The four-state verdict no longer rests on a grep for the verdict line. `check_log.py` requires every line of the log to be one that the testbench writes, each of the 15 outputs and each of the 11 domain resets to be reported exactly once, and the run to reach `$finish` at the end of the window. `coverage_report.py` reads the lcov report strictly. Every line must be a record type that `verilator_coverage` writes, and `BRF` must match the branch lines of its file. Every design file below `rtl` that contains a procedural block, a function or a conditional operator must have a record, because Verilator places its line points only on these.

Three functions of `rtl/sram/secded72.v` (`column`, `row_mask` and `column_set`, 30 lines) build the parity-check matrix. They are called only in localparam declarations, so they run at elaboration and no stimulus can reach their lines. They are listed with that reason in `tb/coverage_exclusions.tsv` and left out of the count. The script checks that each listed function is called only in parameter declarations or in another listed function and that none of its lines is hit. It prints every excluded range and the figure before the exclusion.

The run was made on a copy of commit 46f2aab with uncommitted changes, which were the make targets and the changes to the scripts that this section describes. Work in progress on the harness and the RTL in the working tree was left out of the copy. The targets ran one after another with at most three jobs, on a machine that other builds kept at a load of about 16 on 15 cores, so the times are high.

| Check | Result on 46f2aab | Time |
|---|---|---|
| `make xcheck` | PASS, 15 outputs known from 20 to 30 us, every domain reset released by 1.63 us, storage ready at 23.8 us | 17 s |
| `make coverage` | 39 of 39 cases pass, 94.7% of 2,829 lines (93.7% of 2,859 before the 30 excluded lines) | 397 s |
| `make gate` | PASS, 9 of 9 frames, 171 counters compared | 1,952 s |

```
coverage: excluded  16 lines  rtl/sram/secded72.v:24-44 function column: builds the parity-check matrix at elaboration only
coverage:   73.4%     47/64    rtl/track/resume_walk.v
coverage: 93.7% of 2859 lines before 30 excluded lines
coverage: total 94.7% of 2829 lines, required 90.0%: PASS
```

Of the 1,952 s of `make gate`, synthesis took 610 s (51,067 LUT4 equivalents, 34,763 TRELLIS_FF, 175 DP16KD), the netlist 10 s (55.1 MB) and the gate harness 1,176 s at `-O1` with three jobs (verilation 370 s, C++ 781 s). The simulation took 152 s. A second `make gate` reran only the simulation, in 125 s.

```
harness: 1023.6 us simulated in 151.9 s (607 core cycles/s), 0 errors
compare: ok   gw0 ct: 9 expected (0 optional), 9 observed
compare: ok   counters: 171 compared, 0 not compared
compare: verdict PASS
```

Against 80a50e9, `resume_walk.v` has four more counted lines (47 of 64 covered) after the commit that registers its fetched word, and no other file changed its figure.

Every check was seen to fail on a bad input. The logs and reports were edited copies of the ones from this run.

| Check | Bad input | Result |
|---|---|---|
| four-state | `XCHECK_TIMEOUT=5` | `xcheck: timed out after 5 s` |
| four-state | `iverilog` not on the path | `xcheck: iverilog is not installed` |
| four-state | log without the `host_int_n known` line | `check_log: output host_int_n reported 0 times` |
| four-state | log without the `gw2_rx` reset line | `check_log: gw2_rx reset reported 0 times` |
| four-state | `mdc known` changed to `mdc maybe` | `check_log: unparsed line 22: xcheck: mdc maybe` |
| coverage | report without the record of `rtl/host/regs.v` | `coverage: ERROR 1 design file(s) with counted lines have no record, first rtl/host/regs.v` |
| coverage | report with a line `FNF:2` added | `coverage: ERROR coverage_unparsed.info:301: unparsed line 'FNF:2'` |
| coverage | `--min 95` | `coverage: total 94.7% of 2829 lines, required 95.0%: FAIL` |
| coverage | `lfsr_step` of `stats.v` listed for exclusion | `coverage: ERROR rtl/host/stats.v:92: lfsr_step is called outside a parameter declaration, ...` |
| coverage | `verilator_coverage` not on the path | `coverage: ERROR verilator_coverage is not installed` |
| coverage | `forged_shim` with `--timeout 3` | `run_case: the simulation timed out after 3 s`, then `coverage: 1 case(s) without data` |
| gate | `--netlist` naming a missing or an empty file | `run_case: no netlist at ...` |
| gate | `make gate` without `yosys` on the path | `stage synth: failed with exit code 1` |
| gate | `forged_shim` on the gate harness with `--timeout 10` | `run_case: the simulation timed out after 10 s` |

Every failing input gave a non-zero exit status. `tb/run_cases.sh` counted the indented detail lines under a failed case as failures too. With one failing case out of two (`forged_shim` against an expected output edited to 13 `rx_frames`) it printed `1 passed, 3 failed`, and it now prints `1 passed, 1 failed`. Its exit status was right before, and `tools/check_misses.py` reads only the verdict lines, so the CI verdict was not affected.

The harness holds `net_phy_int_n` and `gw_phy_int_n` high and does not record `host_int_n`, so no top-level case asserts a PHY interrupt. The unit test of `host_block` covers IRQ_STATUS, the IRQ_ENABLE mask and `host_int_n` for both sources, which leaves only the wiring from the pins at the top level untested. A top-level test needs an interrupt event in the case format, the converter, the harness and the reference model.

## Earlier run on the 01ef2e2 tree

On that tree 36 of the 39 cases passed. `r1_in_order_line_rate` (31 `drop_buffer_full`), `in_order_datagrams` and `hop_by_hop_1200` (2 `drop_buffer_full` each, and a cut-through latency of 16.9 us against 16 us) failed for the `undecided_long` fault that the record of the whole-design simulation describes. All three pass on 80a50e9. Coverage was 93.7% of 2,841 lines there too.

## Not checked

- The smoke test ran one case at gate level, with zero-delay cell models (Yosys's ECP5 models and the project's own models of DP16KD, MULT18X18D, the tri-state buffer and the ECP5 I/O primitives).
- A case with a domain reset cannot run at gate level, because the nets that the harness forces are gone after synthesis.
- The four-state run covers idle ports only, and the value dump was reviewed on a sample.
- Coverage counts lines only, with no toggle, branch or condition coverage, and the long cases were not run with coverage.
- The `-O1` and `-O0` figures were measured on the 01ef2e2 netlist, by recompiling its generated C++.
- No top-level case drives the PHY interrupt inputs or checks `host_int_n`.
- The times of the 46f2aab run were taken on a loaded machine and are not a build-time measurement.

## Make targets on b282bbe

The three release checks were run again on commit b282bbe, which has the pair links and the aborting storage reset, from the worktree with `make xcheck`, `make coverage COVERAGE_JOBS=4` and `make gate`.

| Target | Result |
|---|---|
| `make xcheck` | PASS: 15 outputs known, 11 resets released, storage ready at 23.866 us |
| `make coverage` | 44 of 44 cases; 94.5% of 2,920 lines (93.6% of 2,950 before the 30 excluded lines), against 90% |
| `make gate` | `forged_shim` passes on the synthesized netlist of b282bbe |

The lowest-covered blocks are the hash-key read-back registers of `regs.v`, a transmit MAC branch, the release context's skip of a poisoned record while draining, and the resume walker's uncorrectable word. The later commits up to dc805ed change the per-pair reset copies, the drained flags, the SECDED flag stage and the floorplan; these checks were not run on them.

## Make targets on deccd97

The three release checks were run again on commit deccd97, the commit of the closure runs in `runs/closure_runs.md`, with `make xcheck`, `make coverage` and `make gate`, on a machine that was placing and routing at the same time.

| Target | Result |
|---|---|
| `make xcheck` | PASS: 15 outputs known, 11 resets released, storage ready at 23.877 us |
| `make coverage` | 44 of 44 cases; 94.6% of 2,955 lines (93.6% of 2,985 before the 30 excluded lines), against 90% |
| `make gate` | `forged_shim` passes on the synthesized netlist of deccd97, 1,039.6 us simulated in 219 s |

The lowest-covered blocks are the same as on b282bbe.

## Make targets on the sign-off RTL

The three checks were run again on commit 239a785, whose RTL is that of the sign-off commit f1c63b3, with `make xcheck` and `make coverage` in one worktree and `make gate` on the synthesized netlist of f1c63b3 in another.

| Target | Result |
|---|---|
| `make xcheck` | PASS: 15 outputs known, 11 resets released, storage ready at 23.877 us |
| `make coverage` | 44 of 44 cases; 94.6% of 2,955 lines, against 90% |
| `make gate` | `forged_shim` passes, 1,039.6 us simulated in 111 s |
