# Synthesis options: ABC9 and wide LUTs

The question was whether `synth_ecp5 -abc9` or `-nowidelut` should be added to `flow/synth.sh`. Two units were measured alone: the line-rate walker (`walker`) and the fragment tracker (`tracker`). Each was synthesized with Yosys 0.69, packed, and placed and routed out of context with nextpnr-ecp5 0.11.1 (`--placer static`, 90 MHz target, seeds 1 and 2).

In Yosys 0.69 `synth_ecp5` is a wrapper of `synth_lattice`, which always maps LUTs with ABC9. The options `-abc9` and `-noabc9` are accepted and ignored, and the walker netlist was byte-identical with either of them and with neither, so there is nothing to choose there.

`-nowidelut` removes the PFUMX and L6MUX21 cells. It saved slices on both units, but it cost the tracker about a tenth of its Fmax, while the walker gained a little.

| Unit | Options | LUT4 | PFUMX | L6MUX21 | TRELLIS_COMB (packed) | Fmax seed 1 | Fmax seed 2 |
|---|---|---|---|---|---|---|---|
| walker | default | 1,025 | 177 | 60 | 1,745 | 138.10 MHz | 142.71 MHz |
| walker | `-nowidelut` | 905 | 0 | 0 | 1,625 | 142.55 MHz | 150.29 MHz |
| tracker | default | 3,130 | 490 | 18 | 4,742 | 130.26 MHz | 134.52 MHz |
| tracker | `-nowidelut` | 3,042 | 0 | 0 | 4,652 | 119.80 MHz | 121.48 MHz |

The flow keeps the default mapping. The tracker holds the hardest feedback loop of the design (walk state merged with the hole update), and it lost 10 to 13 MHz without wide LUTs, while the LUT saving of 2 to 7 percent is not needed on a device that is about two thirds full. `SYNTH_OPTIONS` in `flow/synth.sh` lets you repeat the comparison.

Not checked: the whole design with `-nowidelut`, and more than two seeds per case. Both units were run out of context, so the routing to the I/O and to the other units is missing from these figures.
