# IPv6 fragment screen

This repository holds the production FPGA image of a four-pair inline IPv6 fragment screen for a carrier security gateway. The design runs on a Lattice LFE5U-85F, speed grade 8, in the CABGA381 package, and is written in Verilog-2005 for the open ECP5 flow (Yosys, nextpnr-ecp5, ecppack).

Each of the four network ports walks the IPv6 extension-header chain of every frame, continues the walk across fragment boundaries, and keeps per-datagram state (hole descriptors, the paused walk, held fragments) in an external 1M x 36 ZBT SRAM. Atomic fragments, small first fragments, overlaps, timed-out datagrams and fragments above the rated rates are dropped and counted before the gateway's rules see anything. Fragments that pass carry an eight-byte shim; unfragmented frames pass unchanged and cut-through. A host configures the card through an SPI target.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | behaviour, formats, arithmetic and derivations |
| `doc/interface.rst` | ports, registers, counters, SPI, MDIO, outcomes where requests meet |
| `doc/pinout.rst` | pin and bank plan |
| `doc/clocks_resets.rst` | clocks, PLL settings, clock crossings, resets |
| `doc/io_budget.rst` | RGMII and SRAM timing budgets from the I/O-cell registers |
| `doc/design_review.rst` | faults found in the plan and while building, with fixes and covering tests |
| `doc/verification.rst` | reference model, test cases, how the testbench compares |
| `doc/protocol_models.rst` | the Murphi models of the index and record protocol |
| `runs/` | records of the runs that decided something |

## Building and testing

The test command is:

    make -j8 test

It checks the pin plan against the Trellis package database, lints the design, runs every unit test, the reference model's tests and the top-level Verilator testbench on every case in `tests/cases/`, synthesizes and packs the whole design for the LFE5U-85F, and runs the planted-bug checks. `.ci/run` installs what the run needs and calls it.

Full-size runs stay outside CI:

| Command | Result |
|---|---|
| `make pnr SEED=n` | place and route of the whole design on one seed, with the timing report |
| `make pnr-seeds` | seeds 1 to 4 side by side |
| `make crossings` | every clock crossing with its routed delay |
| `make bit` | the bitstream |
| `make model` | the protocol models (rumur) |

`build/` is scratch space. Every result in it is rebuilt from committed files; a stage reruns when the content of its inputs changes.

## Status

This section is updated at every landing. Figures name the run record in `runs/` that produced them. The synthesis, packing and CI figures come from the CI run of commit 40503ae on a clean clone.

| Item | State |
|---|---|
| Specification, interface, pin plan, clock and reset plan, I/O budget, review table | written; the documents agree with the RTL as tested |
| Pin plan | 177 of 205 I/O; `make pins` passes and fails on a wrong site, a pin moved to a free pin, a mixed bank, a clock off a PCLKT pin and a flash pin |
| Protocol models | `make model` passes eight configurations, and every property fails on its broken variant (`runs/protocol_models.md`) |
| RTL | every unit of the architecture is built, at full size: eight ports, 16,384-entry index, the 4 MB SRAM map |
| Unit tests | every unit has its own self-checking tests, each shown failing once on a planted bug |
| Top-level testbench | 39 of 39 CI cases pass against the reference model, none listed as a miss (`runs/integration_sim.md`) |
| Synthesis | 50,937 LUT4 equivalents (37,305 LUT4, 6,130 CCU2C, 343 distributed RAMs), 34,627 flip-flops, 175 DP16KD, 4 MULT18X18D, 2 EHXPLLL, against the 53,000-LUT estimate |
| Packing | 55,284 of 83,640 logic cells (66.1%), 175 of 208 block RAMs, 177 of 205 I/O |
| Place and route | done on the whole design; every clock except `core_clk` met on two exploratory seeds, `core_clk` at 76.5 MHz against 90 (`runs/first_full_pnr.md`, `runs/first_closure_pass.md`) |
| CI | `.ci/run` passed on a clean clone of commit 40503ae with an empty HOME in about 14 minutes |

## Known issues

Each missed target, failing test and part not yet built, with its reason.

1. **Timing is not closed.** Seed 1 of the whole design before the closure pass reached `core_clk` 76.7 MHz (target 90), `tx_clk` 99.4 MHz (125), `sram_clk` 144.1 MHz (150) and three gateway receive clocks 109.1 to 112.7 MHz (125) (`runs/first_full_pnr.md`). The closure pass (per-port registered resets, the SRAM read relay, the registered charge FIFO head, regions for the port and SRAM logic) brought every clock except `core_clk` above its target on two exploratory seeds, with `core_clk` at 75.6 and 76.5 MHz (`runs/first_closure_pass.md`); those runs used a stand-in for the index and allowed timing to fail, so they do not count for sign-off. The worst `core_clk` paths cross the die from a tracker to the SRAM arbiter and into the release engine, and the resume walker misses by up to 1.2 ns. The release runs (every clock met, hold too, on the committed seed and one of three others) have not been made on the committed design.
2. **The floorplan is partial.** The static placer ignores regions until its final legalisation, and with a region for the core that legalisation ran for more than 50 minutes without finishing; the heap placer found no legal placement with either floorplan. `flow/floorplan.py` therefore constrains only the port and SRAM logic and pins each port's block RAMs.
3. **RGMII receive capture is unsettled.** The receive inputs now pass a DELAYG in SCLK_CENTERED mode (39 taps). The data-sheet window method gives 0.58 ns of setup and hold margin; adding the path up piece by piece with the assumed clock insertion delay fails hold by 0.30 ns. The assumed figures are marked in `doc/io_budget.rst`; nextpnr does not time this path.
4. **SRAM read-to-write margin** at the SRAM pins is about 0.03 ns with the assumed 200 MHz part (0.43 ns with a 250 MHz part), and the read capture runs on `sram_clk` instead of the phase-shifted capture clock of the architecture, because an ECP5 I/O cell takes one clock for its input, output and tristate registers.
5. **Release runs not made:** long Verilator runs at the rated load, fragment floods above rate, index exhaustion against the model's curve and time-outs (the long cases of `tools/gen_cases.py --long`); seeds 2 to 4 on the committed design; the bitstream of the whole design. On commit 80a50e9 the four-state Icarus check passed, line coverage of the RTL over the 39 CI cases was 93.7% against the 90% target, and `forged_shim` passed on the synthesized netlist with all 171 counters compared (`runs/verification_runs.md`). That gate-level run needed the C++ of the harness built at `-O1` by hand: as `tb/tb.mk` builds it now (its `-O2` overrides `OPT_SLOW`), the gate harness takes over an hour to compile.
6. **Area above the per-unit estimates.** Four trackers take about 13,000 LUT4 against 8,800, and the egress merges with the release engine about 7,900 against 6,000; the total stays under the 53,000 estimate.
7. **Counting gaps.** Records still queued in the release engine when a storage reset arrives are dropped without a count (the protocol model expects `drop_poisoned`), and a frame that the egress merge rewinds (`frame_error`) has no counter.
8. **Flushed counts trail a storage reset** by up to 182 us when one port held every index entry, longer than the 2 us staleness stated for other counters.
9. **Tracker lag is argued, not enforced.** The specification's claim that a tracker is never more than 1 ms behind its input rests on the release charging and SRAM latency bounds; nothing in the tracker enforces it.
10. **Protocol models are cut down:** two trackers, at most two fragments and one held record per datagram, no SRAM errors, no gtime wrap; no configuration combines a flush with a storage reset in `make model`.
11. **Planted-bug table.** The first three rows were drawn and run once before the table was committed. Row M2 (in `rtl/common/xfifo.v`) left the table when an edit to that file moved its line, and row M4 was drawn in its place.
12. **Untested paths:** the return FIFO's no-room drop, and a long egress stall with held fragments at the top level.
