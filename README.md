# IPv6 fragment screen

This repository holds the production FPGA image of a four-pair inline IPv6 fragment screen for a carrier security gateway. The design runs on a Lattice LFE5U-85F, speed grade 8, in the CABGA381 package, and is written in Verilog-2005 for the open ECP5 flow (Yosys, nextpnr-ecp5, ecppack).

Each of the four network ports walks the IPv6 extension-header chain of every frame, continues the walk across fragment boundaries, and keeps per-datagram state (hole descriptors, the paused walk, held fragments) in an external 1M x 36 ZBT SRAM. Atomic fragments, small first fragments, overlaps, timed-out datagrams and fragments above the rated rates are dropped and counted before the gateway's rules see anything. Fragments that pass carry an eight-byte shim; unfragmented frames pass unchanged and cut-through. A host configures the card through an SPI target. From release 2.0 each tracker can also hold every source /64 of its port to a fragment budget of its own, which is off after reset.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | behaviour, formats, arithmetic and derivations, the links between the pairs and the shared units |
| `doc/interface.rst` | ports, registers, counters, SPI, MDIO, outcomes where requests meet, resets at the ports |
| `doc/pinout.rst` | pin and bank plan |
| `doc/clocks_resets.rst` | clocks, PLL settings, clock crossings and their bounds, resets |
| `doc/floorplan.rst` | bands of the pairs, regions, pinned block RAMs, placement of the sign-off seed |
| `doc/io_budget.rst` | RGMII and SRAM timing budgets from the I/O-cell registers |
| `doc/design_review.rst` | faults found in the plan, in the link plan and while building, with fixes and covering tests |
| `doc/verification.rst` | reference model, test cases, how the testbench compares |
| `doc/protocol_models.rst` | the Murphi models of the index and record protocol |
| `runs/` | records of the runs that decided something |

## Building and testing

The test command is:

    make -j8 test

It checks the pin plan against the Trellis package database and the clock targets against the specification, runs the flow self-test, lints the design, runs every unit test, the reference model's tests and the top-level Verilator testbench on every case in `tests/cases/`, synthesizes and packs the whole design for the LFE5U-85F, and runs the planted-bug checks. `.ci/run` installs what the run needs and calls it.

### Prerequisites

CI needs Yosys, nextpnr-ecp5 with the Trellis database, ecppack, Verilator, Icarus Verilog, g++, make, Python 3 with pytest and `rsvg-convert`; `.ci/run` installs the Debian packages among them when they are missing. The full-size runs also need rumur for the protocol models. On Debian:

    apt-get install make g++ iverilog librsvg2-bin rumur
    python3 -m pip install pytest

Yosys, nextpnr-ecp5 with Project Trellis, Verilator and Icarus Verilog come installed under `/usr/local` on the build machine in the versions of record (Yosys 0.69, nextpnr 0.11.1, Verilator 5.046, Icarus Verilog 13); Debian's packages are older. `make tools-check` lists whatever is missing, and `make release` runs it first.

Full-size runs stay outside CI:

| Command | Result |
|---|---|
| `make pnr SEED=n` | place and route of the whole design on one seed, with the timing report |
| `make pnr-seeds` | seeds 1 to 4 side by side, each stopped at `PNR_LIMIT` (3,600 s); a table of every seed with its state, and a failure unless the sign-off seed and one other meet every clock |
| `make crossings` | every clock crossing of the sign-off seed with its routed delay against its bound |
| `python3 tools/endpoint_report.py build/pnr/seedN` | the worst setup endpoints of every clock of a routed seed, grouped by unit |
| `make bit` | the bitstream of the sign-off seed (not committed) |
| `make long` | the long cases at rated load, floods, index exhaustion and time-outs against the model |
| `make gate` | the smoke case on the synthesized netlist |
| `make xcheck` | the four-state check in Icarus |
| `make coverage` | line coverage over the CI cases, against 90% |
| `make model` | the protocol models (rumur) |
| `make budget-faults` | each top-level budget case against a planted fault of its own |
| `make release` | all of the above from committed files |
| `flow/ooc.sh MODULE [MHZ]` | one unit placed and routed alone |

`build/` is scratch space. Every result in it is rebuilt from committed files; a stage reruns when the content of its inputs changes.

## Release 1.0

Release 1.0 is commit 0a79ca5. Its RTL is that of the sign-off commit f1c63b3, and `make release` was run once on a clean clone of it with an empty `build/` (`runs/release_1_0.md`). The run took 1 h 56 min on a shared machine and finished on its own; seed 4 was stopped at the per-seed limit.

| Target | Result of the release run | Met |
|---|---|---|
| `tools-check` | every tool found | yes |
| `synth`, `pack` | 53,393 LUT4 equivalents, 38,085 flip-flops, 175 DP16KD; 58,042 of 83,640 logic cells | yes; 1.1% above the 52,800-LUT estimate (known issue 6) |
| `pnr-seeds` | seeds 1, 2 and 3 meet every clock with no hold violation, `core_clk` 94.12, 97.19 and 102.48 MHz against 90; seed 4 stopped at 3,600 s with 10,252 of 254,814 arcs left | yes for the sign-off seed 1 and two others; seed 4 does not finish (known issue 11) |
| `crossings` | 1,207 crossings into 294 synchronizers, worst 4.28 of 8.00 ns | yes |
| `bit` | 2,333,375 bytes, byte for byte the bitstream of the sign-off run | yes |
| `long` | 9 of 9 long cases pass: rated load at 2.44 Gb/s of SRAM demand, flood with unfragmented latency at most 3.49 us, index exhaustion, time-outs at 1, 10 and 25 ms | yes |
| `gate` | `forged_shim` passes on the synthesized netlist, 9 frames and 175 counters as the model | yes |
| `xcheck` | the four-state run passes, 15 outputs known and 11 resets released | yes |
| `coverage` | 94.6% of 2,955 lines | yes, against 90% |
| `model` | 9 of 9 protocol model configurations pass | yes |

Still open at release 1.0: seed 4 of the sign-off netlist, whose router stalls beside the datagram index (`runs/slow_seed4.md`), the held-storage figure at small fragments, the SRAM worst mix that rated traffic cannot reach, and the other items of the known issues below.

### Limits a user meets

A datagram may have at most three holes (a fragment that would open a fourth counts `drop_holes`) and hold at most 64 records (a 65th poisons it, `drop_records`), and its header chain may span only its first three fragments (`drop_span`). The index holds 16,384 datagrams, and a new datagram whose eight candidate slots are taken counts `drop_index_full`; such refusals start well below full occupancy. `TIMEOUT` runs from 1 to 25 ms (10 by default), and an incomplete datagram counts `dgram_timeout` once. Each port's 768 KB ring keeps 200 Mb/s of held data for 26.3 ms with 87-byte fragments, short of the requirements' 30 ms (known issue 3); it reaches 30 ms at 306 bytes and holds at least 30 ms for every size from 344 bytes. With the per-source budget on, a bucket's refused count saturates at 63. A network port whose flushes move its epoch 16 times, each after a new datagram of the port, within two sweep passes of the index (182 to 380 us) has its fragments refused as `drop_index_full` until the sweep frees an epoch value (specification, Port flush). `doc/interface.rst`, section Limits, gives each limit with its derivation and what you see past it.

## Release 2.0, in progress

Release 2.0 adds the per-source /64 fragment budgets of the later release to the trackers and the statistics, and the image must close again. Its RTL is on main; the release commit is not yet named, because the release runs (`make release` from a clean checkout and coverage) have not been made on its final RTL.

| Target | State on main | Met |
|---|---|---|
| Specification, interface, review | the budget stage, its registers and counters, the refresh pass, the clears and the host's view in `doc/specification.rst` and `doc/interface.rst`; rows P1 to P9 and Q1 to Q9 of `doc/design_review.rst` | yes |
| Reference model | decides every budget drop and counter; with the budget disabled a configured shape and key change no output (`test_disabled_budget_leaves_release_1_0`), and the 46 release 1.0 cases pass unchanged | yes |
| RTL | budget stage in each tracker, the walker's request, the host registers and `drop_source_budget`; off after reset; `VERSION` reads 0x00020000 | yes |
| CI cases | 67 of 67 pass against the model, none listed as a miss, 18 of them budget cases; the stage's unit test catches all 17 of its planted faults; `make budget-faults` showed each of the 12 budget cases of its table failing on a fault of its own and passing without it, and `tools/budget_faults.py` the same for the thirteenth row, the port-flush clear against `budget_flush_rounds` (`tests/mutants/budget_cases.tsv`) | yes, except known issue 16 |
| Growth of each unit, a tenth at most | tracker 4,658 to 5,038 LUT4 equivalents (+8.2%), host block 3,677 to 3,958 (+7.6%), each synthesized alone on 757ad0d (`runs/budget_unit_size.md`) | yes, with the caveat of known issue 14 |
| Units alone at 120 MHz | on 757ad0d, seed 1: tracker 122.29 MHz, host block 154.15 MHz, index 133.44 MHz, walker 143.27 MHz (`runs/budget_unit_size.md`) | yes; the tracker has less than a third in hand |
| Long source flood | `long_source_flood` passes on a1432a1 and again on 757ad0d: one /64 at twice the port's rated fragment rate for 31 ms beside 60 others, all 1,855 datagrams of the others complete, 19,267 of the flood's 19,375 fragments count `drop_source_budget`, worst unfragmented latency 1.27 us (a1432a1, `runs/long_runs_budget.md`) | yes |
| Long cases with the budget on | the `_budget` variant of each of the 13 long cases passes on a1432a1 or 6582952 (the same RTL), with the budget on every port above what the case offers; at rated load 2.445 Gb/s of SRAM demand and a largest latency of 3.66 us, as without the budget. All 27 long cases pass again on the mended RTL of 757ad0d (`runs/long_runs_budget.md`) | yes |
| Every clock on four seeds | on 757ad0d, with the mends of the build faults: seeds 2 and 3 meet every clock with no hold violation, `core_clk` 92.04 and 93.77 MHz against 90; seed 1 misses `core_clk` by 0.043 ns and seed 4 `gw_rx_clk[0]` by 0.141 ns; every seed routed within 1,600 s (`runs/mended_layout.md`). The unmended netlist of 617d1dc met every clock on seeds 1 and 3 at 104.87 and 101.75 MHz (`runs/budget_closure.md`, run 3) | yes for the sign-off seed, now 2, and seed 3 (known issue 15) |
| Crossings, bitstream, gate, four-state | on seed 2 of 757ad0d: 1,325 crossings into 304 synchronizers, worst 4.07 of 8.00 ns; the bitstream packs (2,351,919 bytes); `forged_shim` passes on the synthesized netlist; the four-state run passes (`runs/mended_layout.md`) | yes |
| Coverage, `make release` | not run on the budget RTL | no |

## Status

This section is updated at every landing. Figures name the run record in `runs/` that produced them. The RTL of main is that of release 1.0 (the sign-off commit f1c63b3) with the per-source budget, the registered grant of the datagram index (`runs/index_grant.md`), the crossing FIFOs' write-port outputs served from their own copy of the flush flag, and the mends of the faults found after the budget was built, rows B9 to B14 and Q9 of `doc/design_review.rst`. The figures of release 1.0 above come from 0a79ca5; those of the later release come from the commits named in the table above.

| Item | State |
|---|---|
| Specification, interface, pin plan, clock and reset plan, floorplan, I/O budget, review table | written; the documents agree with the RTL as tested, and every row of the review table names a test or run that exists or says that none does |
| Pin plan | 177 of 205 I/O; `make pins` passes and fails on a wrong site, a pin moved to a free pin, a mixed bank, a clock off a PCLKT pin and a flash pin |
| Protocol models | `make model` passes nine configurations (run again on 757ad0d), one of them a port flush with a storage reset and one an owed epoch move, and `make model-broken` catches all 23 fault variants of the record model and 8 of the index model (`runs/protocol_models.md`) |
| RTL | every unit of the architecture at full size: eight ports, 16,384-entry index, the 4 MB SRAM map, a 1,024-bucket budget table per tracker; every link between a pair and a shared unit registered at both ends |
| Unit tests | every unit and every link has its own self-checking tests, each shown failing once on a planted bug; in every simulation a check stops the run when a Gray value that crosses clocks changes in more than one bit per clock, and `tb_xfifo_skew` lets each bit of a crossing FIFO's pointers land old or new |
| Top-level testbench | 67 of 67 CI cases pass against the reference model, none listed as a miss, 18 of them budget cases, among them a DELETE caught in its link by a port flush and the PHY interrupts with `host_int_n`; every case asserts that each domain leaves reset within 1 us of `host_rst_n` |
| Long runs | all thirteen long cases pass on commit e53eb50, whose RTL is that of release 1.0 (`runs/long_runs.md`). Among them: the highest SRAM mix inside the rated figures, 2.82 Gb/s useful with a beat in 85.5% of the SRAM cycles in which a word waited; 1,518-byte frames within 13.04 us under a flood of the largest fragments, against the derived 13.4 us and the 16 us limit; the index held at 81.8% for 20 ms with 5,467 refusals in design and model; 40 ms of quiet past the ring age wrap with no `drop_ring`. All 27 long cases, the 13 and their `_budget` variants with `long_source_flood`, pass on the mended RTL of 757ad0d (`runs/long_runs_budget.md`) |
| Synthesis, place and route, crossings, bitstream | release 1.0 as above (`runs/release_1_0.md`, `runs/closure_runs.md`). The budget netlist of 757ad0d synthesizes to 56,096 LUT4 equivalents, 42,299 flip-flops, 183 DP16KD and 32 MULT18X18D and meets every clock on the sign-off seed 2 and on seed 3, with the crossing check, bitstream, gate-level and four-state runs passing (`runs/mended_layout.md`). No run used `--timing-allow-fail` |
| Release checks | release 1.0 as above (`runs/release_1_0.md`); not run on the budget RTL |
| Unit size | the tracker takes 4,658 LUT4 equivalents and the register, statistics and MDIO block 3,677, each synthesized alone (`runs/unit_size_release1.json`, written by `tools/unit_growth.py`), the baseline of the later release's growth limit. With the per-source budget and the mends of the build faults (757ad0d) they take 5,038 (+8.2%) and 3,958 (+7.6%), within the limits of 5,123 and 4,044, and pass 120 MHz out of context at 122.29 and 154.15 MHz (`runs/budget_unit_size.md`, `runs/unit_size_budget.json`) |
| CI | `.ci/run` passed on a clean clone of commit f397de6 in 530 s with an empty HOME, on a machine running no other job, 67 of 67 cases and every one of the seven live planted bugs caught; later commits change only documents |

## Known issues

Each missed target, failing test and part not yet built, with its reason.

1. **RGMII receive capture is a risk until measured on a board.** The budget of record is the data-sheet window of the centred DDR input with DELAYG in SCLK_CENTERED mode, which leaves 0.58 ns of setup and hold margin. The piece-by-piece sum of the same path fails hold by 0.30 ns; it rests on two assumed figures, the insertion delay of the receive clock and the DELAYG tap delay, which the data sheet does not give separately. A sweep of the delay taps against a frame error count on a board settles it (`doc/io_budget.rst`). nextpnr does not time this path.
2. **Every I/O figure is assumed.** nextpnr gives no figure for any pin-to-register path, so the RGMII and SRAM budgets use data-sheet and assumed board figures, marked as such. With the idle cycle on every SRAM bus turnaround, the read-to-write margin is 5.35 ns at the FPGA pins (assumed 200 MHz part). The SRAM read data is captured on `sram_clk` in the input registers, not on the phase-shifted capture clock of the architecture, because an ECP5 I/O cell takes one clock for its input, output and tristate registers.
3. **Held storage lasts 26.3 ms at the worst fragment size, not 30 ms.** The requirements give 30 ms of held traffic from 3 MB. With the 8-byte record header and rounding to 8 bytes, the specification's arithmetic gives 26.3 ms for 87-byte fragments. 30 ms is first reached at 306 bytes and holds for every size from 344 bytes; the rounding leaves a few sizes in between just under it (29.8 ms at 311 bytes). The rated-load run measured 27.29 ms on rings of 90-byte fragments and 30.46 ms on rings of 330-byte fragments (`runs/long_runs.md`).
4. **SRAM demand stays below the specification's worst case, which no traffic inside the rated figures produces.** The specification's 3.09 Gb/s adds the largest value of each part of the demand. The highest mix that keeps both policers at their rated figures, `long_sram_worst_mix` (16-fragment datagrams whose 45-header chain is split over three fragments, first fragment last, on all four ports for 21 ms), measured 2.82 Gb/s useful on average and 2.85 Gb/s in the busiest millisecond against 3.36 Gb/s, with a beat in 85.5% of the SRAM cycles in which a word was waiting and no fragment dropped (`runs/long_runs.md`). Longer split chains would make the tracker's walk, one SRAM round trip per header, the limit rather than the SRAM, and no case drives them. The arbiter queue reached 31 of its 32 words.
5. **Hold is checked only as far as nextpnr reports it.** nextpnr 0.11 lists hold violations and no slack for passing paths, takes every global clock network at zero skew and times no path from a pin. "Hold met" in the runs means that nextpnr reported no violation.
6. **Area above the estimate.** The trackers and the egress merges with their release contexts are larger than the requirements' per-unit estimates, and the whole design now takes 53,393 LUT4 equivalents against the 52,800 estimate (1.1% over). The timing fixes of the sign-off netlist added about 900, most of them in the per-group registers of the statistics scan and the register copies. The device still has 25,600 logic cells free after packing, but little room is left for the per-source budgets of the later release. With the per-source budget and the registered index grant the design takes 56,180 LUT4 equivalents, 41,953 flip-flops, 183 DP16KD and 32 MULT18X18D (commit a1432a1, `runs/budget_closure.md`).
7. **Tracker lag is checked by the testbench, not bounded by the RTL.** `tb/probes.v` fails every RTL run in which a tracker falls more than 1 ms behind its input; the worst lag in the long runs was 12.9 us. Nothing in the tracker itself enforces the bound.
8. **Protocol models are cut down:** two trackers, at most two fragments and one held record per datagram, no SRAM errors, no gtime wrap; the link latency, credits and the 8-read limit are not modelled, and gtime does not advance while a write waits in a link (`doc/protocol_models.rst`). The release order rule of the links (a release command only after its records are in the link) cannot be broken in the model and is covered by the pair port's unit test alone.
9. **Tested only in part at the top level.** Ring blocks are forgotten at 960 units only while every tracker is idle in `long_ring_quiet_spell`; no case keeps a tracker busy while its blocks pass that age. The reset-release bound of 1 us and the DELETE hook of `delete_in_port_flush` exist on RTL builds only, not on the stand-in or the netlist. Where `doc/interface.rst` was silent on the interrupt registers (polarity, no latching, the width of `IRQ_ENABLE`, the pin during reset), the interface specification now states the behaviour that `phy_interrupts` checks.
10. **`gw_rx_clk[0]` is the thinnest receive clock.** Its worst path runs from the return FIFO's flush flag through the FIFO's clear logic into the receive MAC, a high-fanout net that the placer sets between the FIFO and the MAC. Release 1.0 met it with 0.418 to 1.293 ns of slack on its sign-off runs. Since then the write side's ready and free outputs of each crossing FIFO follow their own copy of the synchronized flush flag. On the mended budget netlist (757ad0d) seed 4 misses it by 0.141 ns (122.84 MHz) on that path, and seeds 1 to 3 meet it at 136.50 to 138.75 MHz (`runs/mended_layout.md`). A registered fan-out of the flag is the next step.
11. **Seed 4 of the release 1.0 sign-off netlist does not finish routing.** Router1 stalls with about 10,000 of 254,814 arcs left, and the release run stopped it at the 3,600 s limit of `make pnr-seeds` with 10,252 left. Router2 on the same placement does not converge either. Its overused wires sit beside the datagram index: the index's combinational grant and slot selects and the trackers placed around it (`runs/slow_seed4.md`). The budget netlist takes the index's grant and request selects from registers (`runs/index_grant.md`), and all four of its seeds now finish routing in 1,277 to 1,588 s on a machine that is not loaded with simulations (`runs/mended_layout.md`). Release 1.0 itself was not placed again.
12. **Planted-bug row M7 does not build.** Its fault shortens a part select, which the design's width lint refuses, so it left the active set and M8 was drawn from the same pool (`tests/mutants/README.md`).
13. **The index hash spreads sequential identifications poorly.** Found by reasoning while the budget hash was specified and confirmed on the model: 256 datagrams that differ only in consecutive identifications fall into 128 of the 2,048 buckets of each bank under every key tried, where random keys give about 240. The finishing step runs once; the budget hash runs it three times for this reason. Index refusals for one busy host pair can therefore start earlier than the random-key curve in `runs/long_runs.md` shows; no case measures it. Changing the hash changes every index decision and was not done in release 1.0.
14. **The tracker meets its growth limit only with multipliers as shifters, and both units have little margin.** With the budget stage's bit selects built as 16-way multiplexers the tracker measured 5,132 to 5,254 LUT4 equivalents against the limit of 5,123. The committed stage shifts each pair of bits into place with MULT18X18D blocks instead, seven per tracker, which the LUT4 measure does not count. With the mends of the build faults the tracker measures 5,038 and the host block 3,958, 85 and 86 under their limits (757ad0d, `runs/budget_unit_size.md`). That is about the spread that ABC gives either unit between equivalent codings: the mends of the host block measured 3,986 and 4,010 alone and 4,051 merged, above the limit, until the local budget registers were read through the main register multiplexer. A later change anywhere in either unit can cross the limit without adding logic.
15. **The budget netlist meets its clocks on two seeds of four, with little margin in `core_clk`.** Seeds 2 and 3 of 757ad0d meet every clock at 92.04 and 93.77 MHz. Seed 1, the sign-off seed of release 1.0, misses `core_clk` by 0.043 ns on the tracker's comparison of job and charge sequence numbers, and seed 4 misses `gw_rx_clk[0]` (known issue 10), so the sign-off seed is now 2. The unmended netlist met `core_clk` at 101.75 and 104.87 MHz, so the mends and the placement together took about 10% of its margin, and nothing was done to win it back. The two earlier runs of four seeds (3423cf5, a1432a1) were stopped at the 3,600 s limit on a machine loaded with simulations, where the router's pace fell several times; router2 does not converge on this netlist. The wire length after placement stays about 11% above release 1.0 for 5% more logic, for a reason not found (`runs/budget_closure.md`, `runs/mended_layout.md`). Coverage and `make release` have not been run on the budget RTL.
16. **The refill's overflow cap has no top-level case that fails without it.** At R 65,535 the wrapped refill of a short gap still reaches the burst, so `budget_refill_limits` passes without the cap term `|refill[26:14]` (`tests/mutants/README.md`). The stage's unit test checks the burst cap after a long gap, but that fault was not tried against it. The port-flush clear of the table, which no case showed before, is caught by `budget_flush_rounds`.
17. **A port flushed 16 times within two sweep passes refuses its fragments for a while.** Every flush now takes effect at once, and the index moves the port's epoch at a flush when the port has inserted since the last move. A value left behind stays retired until a clean sweep pass that started after the move has ended, 182 us at the sweep's own pace and at most 380 us, plus one pass for each pass that dropped a sweep write to the port's old entries, which has no fixed bound. A 16th move within that time would reuse a value that may still have entries, so the move is owed and the port's lookups match nothing and its inserts count `drop_index_full` until the value is free. The reference model refuses cases with 16 flushes of one port within 600 us, so no top-level case shows the refusals; the index unit scenario `epoch_owed` does (`runs/port_flush_epoch.md`).
18. **Weak points found while mending the build faults, not tested.** The receive MAC discards a frame seen in its first two cycles after reset; that window rests on the two register stages of the simulation model of IDDRX1F, so on the device the boundary can move by one byte time. A frame whose preamble starts in the last cycles of a reset of the domain that its FIFO feeds (`core_clk`, or `tx_clk` for a gateway port) can still be received, where the interface specification says it is lost. A core reset moves `gtime`, and a network port reset the port's byte stamp, to zero in one clock, which the one-step rule of the Gray crossings does not cover; the same resets flush whatever could carry a mixed sample, but no test shows it. The crossing check's bound between two 125 MHz clocks is the nominal 8.00 ns period, 0.8 ps longer than the period of a clock 100 ppm fast. The model's window around a cap write during traffic includes 57 us for the release of a datagram's records, an estimate of 64 header reads, not a measurement. `budget_clear_latency_release` and `budget_clear_latency_between` time a released record against the moment the walker hands a frame on, from release timing measured on the RTL with about 2 us of margin, and would pass without a fault if that path moved more. No top-level case catches a reused budget generation.
