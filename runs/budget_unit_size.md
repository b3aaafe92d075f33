# Budget stage against the tracker's growth limit

The requirements let the tracker and the statistics block grow by a tenth for the per-source budget. Measured alone with `tools/unit_growth.py` (Yosys 0.69, `flow/synth.sh`), release 1.0 gives 4,658 LUT4 equivalents for the tracker and 3,677 for the host block (`runs/unit_size_release1.json`), so the limits are 5,123 and 4,044.

## First complete stage

The first stage that met every rule of the specification picked the bits of its walk with a 16-way multiplexer per half of each word: the fragment's stamp, the origin and the Gray count of the port's stamp. The tracker came to 5,213. Functionally equal codings of the same stage (a one-hot counter for the hash finish, the count field of a pass write masked instead of cleared, a host read waiting for the whole port-A update) gave 5,132 to 5,254.

Attributing each LUT of the tracker netlist to the first register it feeds showed why. The stage itself stayed near 545 in every coding, while the rest of the tracker, unchanged since release 1.0, moved between 4,587 and 4,697. ABC maps the whole unit for its critical path first, and the release 1.0 logic takes more or less area depending on where that path falls. About 80 of the stage's LUTs were the six multiplexers and their pair swap.

## Fix

Each pair of bits is now shifted into place by a MULT18X18D, one per half word: the half is multiplied by a one-hot operand, and pair j of the word lands on product bits 16 and 17. The operand is a one that moves down a 33-bit shift register two places a pair, so it needs no decoder, and it sits in the part of the register that feeds the other half's multiplier when the pair is not in this half, which then multiplies by zero. The two products are ORed. With the halves selected behind a multiplexer instead, Yosys shares one multiplier between them and puts a 17-bit multiplexer in front of it. The walk gains one pipeline cycle.

| Step | Commit | Tracker | Stage part | Rest of the tracker |
|---|---|---|---|---|
| release 1.0 | 0a79ca5 | 4,658 | | 4,658 |
| first complete stage, multiplexers | | 5,213 | 542 | 4,671 |
| multipliers as shifters | 63b1ebf | 5,079 | 478 | 4,601 |
| pairs in flight dropped when a fragment's walk starts | 2b44886 | 5,137 | 478 | 4,659 |
| operand in a shift register | 628a215 | 5,032 | 461 | 4,571 |

The stage part counts the LUT4 equivalents whose first register downstream is one of the stage's. The third and fourth rows show the spread: a change of two lines in the stage moved the rest of the tracker by 58.

| Unit | Release 1.0 | 628a215 | Limit |
|---|---|---|---|
| tracker, LUT4 equivalents | 4,658 | 5,032 (+8.0%) | 5,123 |
| tracker, DP16KD | 3 | 5 | |
| tracker, MULT18X18D | 1 | 8 | |
| host_block, LUT4 equivalents | 3,677 | 4,038 (+9.8%) | 4,044 |

    unit_growth: PASS, every unit within 10% of its LUT4 equivalents

The figures of the commit column are in `runs/unit_size_budget.json`. The four stages take 28 more multipliers, 32 of the device's 156 in all.

## Out of context at 120 MHz

`flow/ooc.sh tracker 120` and `flow/ooc.sh host_block 120`, seed 1, on 628a215 (the host block's sources are those of 63b1ebf):

    ooc: tracker: Info: Max frequency for clock 'clk': 128.55 MHz (PASS at 120.00 MHz)
    ooc: host_block: Info: Max frequency for clock 'clk': 156.99 MHz (PASS at 120.00 MHz)

The tracker's critical path runs through the descriptor and job logic of release 1.0; the multiplier paths are not near it. The tracker gave 128.68 MHz with the multiplexers, 122.88 MHz at 63b1ebf and 128.01 MHz at 2b44886, each with its critical path in release 1.0 logic.

## Not checked

The margin under the tracker's limit, 91 LUT4 equivalents, is about the spread of the rest of the tracker seen above, so a later change anywhere in the tracker can cross the limit without adding logic. The host block is 6 under its limit, and its growth came before this stage's rules: VERSION alone moved it by 44. The whole design was not synthesized or placed with the stage, and no seed other than 1 was run out of context.
