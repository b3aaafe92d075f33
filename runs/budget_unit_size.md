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

The four stages take 28 more multipliers, 32 of the device's 156 in all.

## Out of context at 120 MHz

`flow/ooc.sh tracker 120` and `flow/ooc.sh host_block 120`, seed 1, on 628a215 (the host block's sources are those of 63b1ebf):

    ooc: tracker: Info: Max frequency for clock 'clk': 128.55 MHz (PASS at 120.00 MHz)
    ooc: host_block: Info: Max frequency for clock 'clk': 156.99 MHz (PASS at 120.00 MHz)

The tracker's critical path runs through the descriptor and job logic of release 1.0; the multiplier paths are not near it. The tracker gave 128.68 MHz with the multiplexers, 122.88 MHz at 63b1ebf and 128.01 MHz at 2b44886, each with its critical path in release 1.0 logic.

## After the build faults were mended

The RTL faults mended before the budget netlist was laid out again touch both units: the egress credit caps at every event and the budget stage gets a five-bit generation and a pending low word (tracker), and the caps keep bits 23:0, the SPI target takes a word only when the host clocks it, and `MDIO_CMD` keeps its defined fields (host block). Measured alone at each step by the same method:

| Commit | Change | Tracker | Host block |
|---|---|---|---|
| 617d1dc | as 628a215, measured again | 5,072 | 4,038 |
| 7559f51 | every mend merged | 5,053 | 4,051 |
| 757ad0d | local budget registers read through the main register multiplexer | 5,038 | 3,958 |

Each mend measured alone gave a smaller host block (3,986 and 4,010), and together they measured 4,051, above the limit, and 4,078 without the `MDIO_CMD` mask. The local budget registers then answered through a register and an AND-OR of their own, a cycle after the others. Read through the main multiplexer like every other local register, the block lost 93 LUT4 equivalents and 33 flip-flops, and it passes out of context at 154.15 MHz against 120.

| Unit | Release 1.0 | 757ad0d | Limit |
|---|---|---|---|
| tracker, LUT4 equivalents | 4,658 | 5,038 (+8.2%) | 5,123 |
| tracker, flip-flops | 2,479 | 3,291 | |
| host_block, LUT4 equivalents | 3,677 | 3,958 (+7.6%) | 4,044 |
| host_block, flip-flops | 3,345 | 3,564 | |

    unit_growth: PASS, every unit within 10% of its LUT4 equivalents

The figures of 757ad0d are in `runs/unit_size_budget.json`. Out of context at 120 MHz (`flow/ooc.sh UNIT 120`, seed 1) on 757ad0d:

    ooc: tracker: Info: Max frequency for clock 'clk': 122.29 MHz (PASS at 120.00 MHz)
    ooc: host_block: Info: Max frequency for clock 'clk': 154.15 MHz (PASS at 120.00 MHz)
    ooc: dgram_index: Info: Max frequency for clock 'clk': 133.44 MHz (PASS at 120.00 MHz)
    ooc: walker: Info: Max frequency for clock 'clk': 143.27 MHz (PASS at 120.00 MHz)

## Not checked

The tracker is 85 LUT4 equivalents under its limit and the host block 86, about the spread that ABC gives either unit between equivalent codings, so a later change anywhere in them can cross the limit without adding logic. The tracker's out-of-context figure moved between 118.25 MHz (617d1dc) and 133.32 MHz between versions of the egress credit, and 122.29 MHz leaves less than the third in hand that the other units have. The whole design was not synthesized or placed with the stage, and no seed other than 1 was run out of context.
