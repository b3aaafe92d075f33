# Timing report test inputs

`tests/flow/run.sh` checks `tools/timing_report.py` on short excerpts of two place-and-route runs, kept in `tests/cases/flow` of the whole design, and `flow/selftest.sh` calls it with the hold violation of `skewed_clock.v`.

`flow/selftest.sh` also places and routes `late_reset_pin.v`, a reset synchronizer asserted through one LUT from an `a_clk` register and from a pin delayed through sixteen LUTs, so that `tools/crossing_check.py` must tell the register's arrival from the later one of the pin.

| Files | Run | Made by |
|---|---|---|
| `tests/cases/flow/first_full_pnr_seed1.nextpnr.txt`, `.report.json` | seed 1 of the first place and route (`runs/first_full_pnr.md`), six clocks missed | `cut_excerpt.py` |
| `tests/cases/flow/closure_pass_seed1.nextpnr.txt`, `.report.json` | seed 1 after the fixes of the first closure pass (`runs/first_closure_pass.md`), `core_clk` missed under `--timing-allow-fail` | `cut_excerpt.py` |
| `tests/cases/flow/rounded_fail_seed1.nextpnr.txt`, `.report.json` | seed 1 of the first run with the registered FIFO room (`runs/closure_runs.md`), `core_clk` shown as 90.00 MHz and failing at 90.00 MHz | `cut_excerpt.py` |

`tests/cases/flow/stalled_seed4.nextpnr.txt` holds the start of routing and the first and last three router lines of seed 4 of the sign-off netlist, which was stopped while routing (`runs/closure_runs.md`). `tests/flow/run.sh` sets it beside passing and failing excerpts as a seed folder of `make pnr-seeds` and checks the seed table of `tools/seed_summary.py`, and `flow/selftest.sh` stops a small run at a one-second limit. It was made by `cut_excerpt.py --stopped`.

`cut_excerpt.py RUN_FOLDER NAME` keeps the log lines after routing that the report reads (the Fmax lines, hold violations, warnings, errors and the closing line) and, from the JSON report, the Fmax, the utilization, the five worst critical paths and the earliest arrival of each clock. The full logs and reports stay outside the repository.

`meet_every_clock.py` makes the passing case at run time: it raises every missed clock of an excerpt to 2% above its target, shortens that clock's critical path to match and drops the warnings and errors. With `--hold-from LOG` it also copies in the hold violations of another log.
