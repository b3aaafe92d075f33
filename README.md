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

This section is updated at every landing. Figures name the run record in `runs/` that produced them.

Not yet filled in.

## Known issues

Not yet filled in.
