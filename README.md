# IPv6 fragment screen

This repository holds the production FPGA image of a four-pair inline IPv6 fragment screen for a carrier security gateway. The design runs on a Lattice LFE5U-85F, speed grade 8, in the CABGA381 package, and is written in Verilog-2005 for the open ECP5 flow (Yosys, nextpnr-ecp5, ecppack).

Each of the four network ports walks the IPv6 extension-header chain of every frame, continues the walk across fragment boundaries, and keeps per-datagram state (hole descriptors, the paused walk, held fragments) in an external 1M x 36 ZBT SRAM. Atomic fragments, small first fragments, overlaps, timed-out datagrams and fragments above the rated rates are dropped and counted before the gateway's rules see anything. Fragments that pass carry an eight-byte shim; unfragmented frames pass unchanged and cut-through. A host configures the card through an SPI target.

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
| `make release` | all of the above from committed files |
| `flow/ooc.sh MODULE [MHZ]` | one unit placed and routed alone |

`build/` is scratch space. Every result in it is rebuilt from committed files; a stage reruns when the content of its inputs changes.

## Status

This section is updated at every landing. Figures name the run record in `runs/` that produced them. The synthesis, place-and-route, crossing and bitstream figures come from commit f1c63b3, whose routing and bitstream are identical to those of 0334f5a (`runs/closure_runs.md`); later commits change documents and run records only.

| Item | State |
|---|---|
| Specification, interface, pin plan, clock and reset plan, floorplan, I/O budget, review table | written; the documents agree with the RTL as tested |
| Pin plan | 177 of 205 I/O; `make pins` passes and fails on a wrong site, a pin moved to a free pin, a mixed bank, a clock off a PCLKT pin and a flash pin |
| Protocol models | `make model` passes nine configurations, one of them a port flush with a storage reset, and `make model-broken` catches all 20 fault variants (`runs/protocol_models.md`) |
| RTL | every unit of the architecture at full size: eight ports, 16,384-entry index, the 4 MB SRAM map; every link between a pair and a shared unit registered at both ends |
| Unit tests | every unit and every link has its own self-checking tests, each shown failing once on a planted bug |
| Top-level testbench | 44 of 44 CI cases pass against the reference model, none listed as a miss; every domain reset is followed by an access in its first cycle with a stated outcome |
| Long runs | all nine long cases pass on the RTL of the sign-off commit: rated load for 61 ms with 2.44 Gb/s of SRAM demand, a flood above both rates with unfragmented latency at most 3.49 us, index exhaustion on the model's curve, time-outs at 1, 10 and 25 ms (`runs/long_runs.md`) |
| Synthesis | 53,393 LUT4 equivalents (39,155 LUT4, 6,243 CCU2C, 438 distributed RAMs), 38,085 flip-flops, 175 DP16KD, 4 MULT18X18D, 2 EHXPLLL, against the 52,800-LUT estimate |
| Packing | 58,042 of 83,640 logic cells (69.4%), 175 of 208 block RAMs, 177 of 205 I/O, as placed on the sign-off seed |
| Place and route | signed off on seed 1 of f1c63b3, the `SEED` of the Makefile: every clock meets its target with no hold violation reported, `core_clk` 94.12 MHz against 90, `sram_clk` 165.37 against 150, `tx_clk` 131.49 and the receive clocks 133.76 to 162.68 against 125. Seeds 2 and 3 also meet every clock (`core_clk` 97.19 and 102.48 MHz). Seed 4 did not finish routing (about 10,000 arcs left after 72 minutes) and is not counted. No run used `--timing-allow-fail` (`runs/closure_runs.md`) |
| Crossings, bitstream | seed 1 of f1c63b3: 1,207 crossings into 294 synchronizers, each on a synchronizer and within its bound, the worst at 4.28 of 8.00 ns; `make bit` packs the seed into a bitstream (not committed) |
| Release checks | on the RTL of the sign-off commit: line coverage 94.6% of 2,955 lines against 90%, the four-state check passes, `forged_shim` passes on the synthesized netlist (`runs/verification_runs.md`) |
| CI | `.ci/run` passed on a clean clone of commit 8e001e9 in 714 s with an empty HOME, every one of the seven live planted bugs caught; later commits change documents and run records only |

## Known issues

Each missed target, failing test and part not yet built, with its reason.

1. **RGMII receive capture is a risk until measured on a board.** The budget of record is the data-sheet window of the centred DDR input with DELAYG in SCLK_CENTERED mode, which leaves 0.58 ns of setup and hold margin. The piece-by-piece sum of the same path fails hold by 0.30 ns; it rests on two assumed figures, the insertion delay of the receive clock and the DELAYG tap delay, which the data sheet does not give separately. A sweep of the delay taps against a frame error count on a board settles it (`doc/io_budget.rst`). nextpnr does not time this path.
2. **Every I/O figure is assumed.** nextpnr gives no figure for any pin-to-register path, so the RGMII and SRAM budgets use data-sheet and assumed board figures, marked as such. With the idle cycle on every SRAM bus turnaround, the read-to-write margin is 5.35 ns at the FPGA pins (assumed 200 MHz part). The SRAM read data is captured on `sram_clk` in the input registers, not on the phase-shifted capture clock of the architecture, because an ECP5 I/O cell takes one clock for its input, output and tristate registers.
3. **Held storage lasts 26.3 ms at the worst fragment size, not 30 ms.** The requirements give 30 ms of held traffic from 3 MB. With the 8-byte record header and rounding to 8 bytes, the specification's arithmetic gives 26.3 ms for 87-byte fragments. 30 ms is first reached at 306 bytes and holds for every size from 344 bytes; the rounding leaves a few sizes in between just under it (29.8 ms at 311 bytes). The rated-load run measured 27.29 ms on rings of 90-byte fragments and 30.46 ms on rings of 330-byte fragments (`runs/long_runs.md`).
4. **SRAM demand near the bound is not driven by any case.** The rated-load run measured 2.44 Gb/s useful against 3.36 Gb/s. The specification's worst mix (3.09 Gb/s, with resume reads) and the controller's efficiency near saturation are derived in `doc/io_budget.rst` (3.41 Gb/s useful in the worst interleaving) but not simulated.
5. **Hold is checked only as far as nextpnr reports it.** nextpnr 0.11 lists hold violations and no slack for passing paths, takes every global clock network at zero skew and times no path from a pin. "Hold met" in the runs means that nextpnr reported no violation.
6. **Area above the estimate.** The trackers and the egress merges with their release contexts are larger than the requirements' per-unit estimates, and the whole design now takes 53,393 LUT4 equivalents against the 52,800 estimate (1.1% over). The timing fixes of the sign-off netlist added about 900, most of them in the per-group registers of the statistics scan and the register copies. The device still has 25,600 logic cells free after packing, but little room is left for the per-source budgets of the later release.
7. **Tracker lag is checked by the testbench, not bounded by the RTL.** `tb/probes.v` fails every RTL run in which a tracker falls more than 1 ms behind its input; the worst lag in the long runs was 12.9 us. Nothing in the tracker itself enforces the bound.
8. **Protocol models are cut down:** two trackers, at most two fragments and one held record per datagram, no SRAM errors, no gtime wrap; the link latency, credits and the 8-read limit are not modelled, and gtime does not advance while a write waits in a link (`doc/protocol_models.rst`). The release order rule of the links (a release command only after its records are in the link) cannot be broken in the model and is covered by the pair port's unit test alone.
9. **Untested at the top level:** a DELETE caught in its link by a port flush (review row L10, covered by the record model only), the PHY interrupt inputs and `host_int_n` (the harness holds the interrupt inputs high), and index refusals in a steady state of inserts and time-outs. The statement that every domain leaves reset within 1 us of `host_rst_n` rests on one observation.
10. **`gw_rx_clk[0]` has been the thinnest receive clock.** Before the sign-off netlist it missed by 0.071 ns on one seed and passed by 0.007 ns on another. Its worst path runs from the return FIFO's flush flag through the FIFO's clear LUT, a high-fanout net that the placer sets between the FIFO and the receive MAC. On the sign-off runs it has 0.418 to 1.293 ns of slack; the RTL was not changed.
11. **Some seeds route several times slower than others.** Seed 3 of two netlists and seed 1 of a third took up to 70 minutes where the others took about 35; the cause was not found, and `make pnr-seeds` has no time limit per seed.
12. **Planted-bug row M7 does not build.** Its fault shortens a part select, which the design's width lint refuses, so it left the active set and M8 was drawn from the same pool (`tests/mutants/README.md`).
