# Budget stage against the tracker's growth limit

The requirements let the tracker and the statistics block grow by a tenth for the per-source budget. Measured alone with `tools/unit_growth.py` (Yosys 0.69, `flow/synth.sh`), release 1.0 gives 4,658 LUT4 equivalents for the tracker and 3,677 for the host block (`runs/unit_size_release1.json`), so the limits are 5,123 and 4,044.

## First complete stage

The first stage that met every rule of the specification picked the bits of its walk with a 16-way multiplexer per half of each word: the fragment's stamp, the origin and the Gray count of the port's stamp. The tracker came to 5,213. Functionally equal codings of the same stage (a one-hot counter for the hash finish, the count field of a pass write masked instead of cleared, a host read waiting for the whole port-A update) gave 5,132 to 5,254.

Attributing each LUT of the tracker netlist to the first register it feeds showed why. The stage itself stayed near 545 in every coding, while the rest of the tracker, unchanged since release 1.0, moved between 4,587 and 4,697. ABC maps the whole unit for its critical path first, and the release 1.0 logic takes more or less area depending on where that path falls. About 80 of the stage's LUTs were the six multiplexers and their pair swap.

## Fix

Each pair of bits is now shifted into place by a MULT18X18D, one per half word: the half is multiplied by a one-hot operand, and bits 2j-1 to 2j+1 of the word land on product bits 16 to 18. The operand of the half that does not hold the pair is zero, so the two products are ORed. Yosys would otherwise share one multiplier between the halves behind a 17-bit multiplexer. The walk gains one pipeline cycle.

| Unit | Release 1.0 | First complete stage | Final (63b1ebf) |
|---|---|---|---|
| tracker, LUT4 equivalents | 4,658 | 5,213 | 5,079 (+9.0%) |
| tracker, DP16KD | 3 | 5 | 5 |
| tracker, MULT18X18D | 1 | 2 | 8 |
| host_block, LUT4 equivalents | 3,677 | 4,038 | 4,038 (+9.8%) |

    unit_growth: PASS, every unit within 10% of its LUT4 equivalents

The figures of the final column are in `runs/unit_size_budget.json`. The four stages take 28 more multipliers, 32 of the device's 156 in all.

## Out of context at 120 MHz

`flow/ooc.sh tracker 120` and `flow/ooc.sh host_block 120`, seed 1:

    ooc: tracker: Info: Max frequency for clock 'clk': 122.88 MHz (PASS at 120.00 MHz)
    ooc: host_block: Info: Max frequency for clock 'clk': 156.99 MHz (PASS at 120.00 MHz)

The tracker's critical path runs from its write mask through the key index and the key RAM to the key compare, logic of release 1.0; the multiplier paths are not near it. The first complete stage reached 128.68 MHz.

## Not checked

The margin under the tracker's limit, 44 LUT4 equivalents, is smaller than the spread of the codings above, so a later change anywhere in the tracker can cross it without adding logic. The whole design was not synthesized or placed with the stage, and no seed other than 1 was run out of context.
