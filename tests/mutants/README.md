# Planted bugs

`table.tsv` lists the faults that `make mutants` plants in copies of the repository. For each live row, `tools/mutate.py run` copies the tracked files into `build/mutants/<id>`, replaces one line, and runs the row's check there. The row is caught when its check fails on the faulty copy and passes on an unchanged copy. The step fails if any row is missed, if fewer than three rows are live, or if no live row is in the constraints or flow settings.

The table is committed before a row is run. Rows are only added, never edited, except for their status.

## Table

| Column | Contents |
|---|---|
| `id` | row name, `M` and a number that is never reused |
| `seed` | seed of the draw, equal to the row number |
| `pool` | pool the row was drawn from |
| `base` | commit whose files the draw read |
| `redraws` | lines the draw passed over before this one |
| `file` | file that holds the line |
| `occurrence` | `K/N`: the line is the K-th of N lines in the file with exactly this text |
| `operator` | fault operator |
| `original`, `mutated` | the line before and after, with tabs and backslashes escaped by a backslash |
| `check` | command, run from the top of the copy, that must fail with the fault in place |
| `status` | `live`, `gone`, `no-build` or `equivalent` |

Rows M1 to M4 were drawn from file lists given by hand, before the pools were fixed, so their pool, base and redraws are given as `-`. Row M2 was once taken out when rows were still found by line number and an edit moved its line; its line still exists, so it is back.

## Finding the line

A row finds its line by text, so an edit that only moves the line keeps the row. The row is gone when its text no longer occurs in the file, or occurs on a different number of lines than `N`, because the K-th occurrence may then be another line. `run` prints a gone row, writes `gone` into its status and fails. You then commit the table, and draw again if the row's pool has no live row left.

## Drawing

    python3 tools/mutate.py draw [--preview] [--base COMMIT] [--pools POOL...] [--check ID=COMMAND]

A draw adds one row from each pool, in the order below. It reads the files of the base commit (default `HEAD`), so you can repeat it from the `base` and `seed` columns and the rows already in the table.

| Pool | Files |
|---|---|
| `top` | RTL that no unit testbench instantiates: `rtl/screen_top.v`, `rtl/screen_core.v`, `rtl/common/event_merge.v`, `rtl/common/gtime_counter.v`, `rtl/common/sync_fifo.v` |
| `flow` | `flow/rtl.f`, `flow/synth.sh`, `flow/pack.sh`, `flow/pnr.sh`, `flow/clocks.txt` |
| `design` | every file under `rtl/` and `constraints/`, and the flow files above |

Each row is drawn with Python's `random.Random(seed)`, where the seed is the row number:

1. The pool's files are taken in path order and their lines numbered. One line is drawn with equal chance for every line.
2. If no operator applies to the line, or the table already holds a row with the same file and text, another line is drawn from the same generator. The count of such lines goes into `redraws`.
3. The operator is drawn from those that apply to the line, in name order, then the place in the line, then any value the operator needs.

The row's check is the smallest CI check that runs its file, as listed in `CHECKS` in the script. A row of the `top` pool runs one short top-level case, `in_order_datagrams` by default. When that case never exercises the line on the unchanged design, the row names another CI case that does and takes under 30 s, given with `--check`. `--preview` prints the rows without writing the table.

## Operators

| Files | Operator | Fault |
|---|---|---|
| Verilog | `swap_eq_ne` | `==` and `!=` exchanged |
| | `swap_lt_ge` | `<` and `>=` exchanged |
| | `swap_and_or` | bitwise or reduction `&` and `\|` exchanged |
| | `swap_add_sub` | `+` and `-` exchanged, never in a part-select `+:` or `-:` |
| | `invert_condition` | an `if` condition that closes on the same line negated |
| | `step_constant` | a decimal constant moved by one (0 becomes 1), never a literal's width or a declared range |
| Pin constraints | `move_site` | a port moved to another pin of the same bank |
| | `swap_io_type` | LVCMOS25 and LVCMOS33 exchanged |
| | `change_frequency` | a FREQUENCY scaled by 0.9 or 1.1 |
| Flow scripts | `change_argument` | a numeric tool option moved by one, or scaled by 0.9 or 1.1 |
| | `change_device` | `--85k` made `--45k`, or CABGA381 made CABGA554 |
| | `drop_flag` | `--pack-only`, `--detailed-timing-report` or `-assert` removed |
| Clock table | `change_target` | a target frequency scaled by 0.9 or 1.1 |
| | `drop_entry` | a clock commented out |

Comments, preprocessor lines, system tasks and messages are never changed. No operator applies to `flow/rtl.f`, because every entry of the source list is needed and removing one only stops the build.

## Running

`make mutants` runs `tools/mutate.py run --jobs 3`. Each check first runs on an unchanged copy, and a check that fails there stops its rows. A Verilog fault must also build: Yosys must read the file, and Verilator must lint the whole design with its default warnings, which the top-level and unit testbench builds treat as errors. A fault that does not build gets the status `no-build` and leaves the active set in the same way as a gone row. A check that runs longer than 1,800 s (`MUTATE_TIMEOUT`) counts as a miss.

A fault that is shown to be equivalent keeps its row with the status `equivalent`, and another row is drawn from its pool.

To debug one row, `python3 tools/mutate.py apply M5 build/mutants/debug` writes the faulty copy, and `python3 tools/mutate.py run --only M5` runs that row alone without the checks on the table as a whole.

## Budget cases

`budget_cases.tsv` plants one hand-written fault for each of thirteen of the eighteen top-level budget cases (`tests/cases/budget_*.json`), aimed at what that case claims. The four `budget_clear_latency` cases and `budget_last_refused_split_reads` have no row. Each of these five failed on the RTL before the fault it was written for was mended (`doc/design_review.rst`, rows B12 and Q9). Its columns are `case`, `file`, `original` and `mutated` (the whole line before and after, escaped as in `table.tsv`) and `reason`, which says why the case must see the fault. A row finds its line by text, and the run stops if the text does not occur exactly once in the file.

`make budget-faults` runs `tools/budget_faults.py --jobs 4` (`BUDGET_FAULT_JOBS`), outside `make test`. It copies the tracked files into `build/budget_faults/clean` and into one copy per distinct fault (`F1`, `F2` and so on, in table order), checks that each fault builds as `make mutants` does, builds the harness once per copy and runs `tb/run_case.sh` on the row's case. A run takes about 17 minutes with four jobs. The step passes only when every case passes on the clean copy and fails on the copy of its fault. A time-out (`MUTATE_TIMEOUT`) or a fault that does not build counts as a miss. Use `--only CASE...` to run some rows alone.

One natural fault is not in the table because its case passes with it. Without the overflow term of the refill cap (`|refill[26:14]`), `budget_refill_limits` still passes: R 65,535 is one less than a multiple of 2^14, so the wrapped refill of a short gap is still 63 tokens or more and reaches the burst. The port-flush term of the table clear in `rtl/screen_core.v` is caught by `budget_flush_rounds`, whose five rounds each reset the port and then send five fragments of one source against a budget of one token and no refill: without the clear every round after the first refuses all five (`frag_held` 1 of 5). `budget_flush_and_storage_reset` alone passes with that fault, because the first fragment after its flush has a stamp (0x162A) below the old origin (0x281E), so the 11-bit tick of the difference is 2,046 and the elapsed ticks refill the bucket as a clear would.
