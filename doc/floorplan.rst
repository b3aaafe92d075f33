Floorplan
=========

The floorplan follows the path of each pair across the die. The network ports are placed along the left edge, the gateway ports and return-path checks along the right edge, and the SRAM controller and arbiter at the top centre, each next to its pins. In between, the walker, fragment buffer, tracker, egress merge and release context of every pair are placed in the band of the die that holds the pair's pins, and the datagram index sits between the two bands, where the four trackers meet. ``flow/floorplan.py`` sets this up, and ``flow/pnr.sh`` passes it to nextpnr as the ``--pre-place`` script.

All positions are nextpnr tile coordinates of the LFE5U-85F. Logic tiles span x 2 to 124 and y 2 to 93, y grows from the SRAM edge downwards, and the block RAM rows lie at y 22, 46, 70 and 82 with 52 sites each. The script refuses a device without these rows.

Bands
-----

The receive clock of every port enters on a PCLKT pin near the middle of its side, and the transmit pins lie towards the top or the bottom corner. Pairs 0 and 1 have every pin above y 45, and pairs 2 and 3 every pin below it, so pairs 0 and 1 take the upper band and pairs 2 and 3 the lower band. Each pair is held in its band by pinning its block RAMs to one RAM row of the band.

====  ===============  ================  ======  ==============
Pair  Receive pins, y  Transmit pins, y  Band    Block RAM row
====  ===============  ================  ======  ==============
0     41 to 44         17 to 20          upper   46
1     38 to 44         14 to 17          upper   22
2     47 to 50         83 to 86          lower   70
3     47 to 53         86 to 92          lower   82
====  ===============  ================  ======  ==============

The network and gateway pins of a pair lie on the same rows. Row 46 is the middle of the die, so the logic of pair 0 reaches a few tiles into the lower half.

Regions
-------

Three regions hold the units that belong at an edge.

=========  ===============  ======================================================================
Region     Box (x, y)       Contents
=========  ===============  ======================================================================
network    2..14, 2..93     network ports (RGMII, MACs, RX FIFO)
gateway    92..124, 2..93   gateway ports, return-path checks and their FIFOs
sram       36..90, 2..22    SRAM arbiter, controller, crossing FIFOs and SECDED
=========  ===============  ======================================================================

The following cells are left free, so that the placer puts them where their nets pull: the SRAM pin registers (they stay next to their pads), the SRAM read relay, the receiver and relays of each return link, the links between each pair and the shared units (``sram_link``, ``sram_answer``, ``index_request`` and ``index_answer`` in ``core.pair[n]``), every other cell inside a pair whose name contains ``relay``, the index logic, the host block and the rest of the reset controller. Each link instance holds its sender, relay and receiver registers, so the placer spreads it from the pair to the arbiter or the index. The pair logic has no region (see Band regions below).

The reset synchronizer of each receive domain and the copy of its hold flop (``resets.rx_domain[n].net_reset``, ``net_hold``, ``gw_reset``, ``gw_hold``) are placed in the region of their port. The hold reaches the synchronizer's asynchronous reset, and the crossing check bounds that path by one receive clock period (8 ns). The copies keep the path to about 1.5 to 2.3 ns. Without them the path from ``rx_hold`` was 1.6 to 2.4 ns on seed 4 of dc805ed, so they are a margin rather than a fix: the misses of 10 to 11 ns that the crossing check reported on that run were the arrival of the host reset pin through the same LUT, which the check now tells apart.

A carry chain, wide multiplexer or distributed RAM is placed as one cluster and must lie in one region, so a cluster takes the region of most of its cells. The script reports how many clusters spanned two regions, and that count must be 0.

Pinned block RAMs
-----------------

Each pair uses 36 block RAMs: 14 in its ports (1 network, 13 gateway) and 22 in the core (walker 3, fragment buffer 8, tracker 3, budget table 2, release context 6). The index uses 32, the SRAM controller 2 and the statistics block 5, which makes 183 of the 208 sites. A band has two rows, or 104 sites. Row 46 cannot take the whole index beside pair 0, because that would need 36 + 32 = 68 sites, so the first half of the index (``way_ram[0]`` to ``way_ram[3]``, banks 0 and 1) goes to row 46 and the second half (banks 2 and 3) to row 70. The upper band then uses 36 + 36 + 16 + 2 = 90 sites and the lower band 88. Rows 46 and 70 would then be full, and the budget table of pairs 0 and 2 would take the last sites on the far side of the index, so every budget table goes to the outer row of its band instead. The index keeps a register of its port B address, and one of the operation code that selects its write data, for each of the two rows.

Within its row, each group of block RAMs takes the free sites nearest to its column. The groups take their sites in the order of the table, so that the ports and the index keep fixed places and the pair's own groups fill in around them.

===============================  ======  ====================================  =====
Group                            Column  Row                                   Label
===============================  ======  ====================================  =====
network port                     2       the pair's row                        N
gateway port                     124     the pair's row                        G
SRAM controller                  66      22                                    M
index                            58      first half 46, second half 70         I
walker                           2       the pair's row                        W
fragment buffer                  12      the pair's row                        B
tracker                          36      the pair's row                        T
budget table                     36      22 for pairs 0 and 1, 82 for 2 and 3  S
release context                  92      the pair's row                        C
other RAM of a pair unit         60      the pair's row                        first letter
===============================  ======  ====================================  =====

A group that finds its row full continues in the other row of its band. The statistics RAMs are left to the placer. The script logs the result, one label per site from left to right, followed by the pair number (``.`` is a free site):

.. code-block:: text

   row 22: N1 W1 W1 W1 B1 B1 B1 B1 B1 B1 B1 B1 S0 T1 T1 T1 S0 S1 S1 .  .  .  .  .  .  .  .  M  M  .  .  .  .  C1 C1 C1 C1 C1 C1 G1 G1 G1 G1 G1 G1 G1 G1 G1 G1 G1 G1 G1
   row 46: N0 W0 W0 W0 B0 B0 B0 B0 B0 B0 B0 B0 .  T0 T0 T0 I  I  I  I  I  I  I  I  I  I  I  I  I  I  I  I  .  C0 C0 C0 C0 C0 C0 G0 G0 G0 G0 G0 G0 G0 G0 G0 G0 G0 G0 G0
   row 70: N2 W2 W2 W2 B2 B2 B2 B2 B2 B2 B2 B2 .  T2 T2 T2 I  I  I  I  I  I  I  I  I  I  I  I  I  I  I  I  .  C2 C2 C2 C2 C2 C2 G2 G2 G2 G2 G2 G2 G2 G2 G2 G2 G2 G2 G2
   row 82: N3 W3 W3 W3 B3 B3 B3 B3 B3 B3 B3 B3 S2 T3 T3 T3 S2 S3 S3 .  .  .  .  .  .  .  .  .  .  .  .  .  .  C3 C3 C3 C3 C3 C3 G3 G3 G3 G3 G3 G3 G3 G3 G3 G3 G3 G3 G3

Each row thus runs from the network port through the walker, fragment buffer and tracker to the index, and from the release context to the gateway port. Rows 46 and 70 have 2 free sites each, and rows 22 and 82 have 12 and 14.

Pins instead of regions
~~~~~~~~~~~~~~~~~~~~~~~

The static placer of nextpnr spreads every cell without regard to regions and moves a constrained cell into its region only in its final legalisation, searching at random outwards from where the cell was spread. When many cells were spread far from their region, that search takes longer than the whole run. A pinned block RAM, by contrast, is fixed while the cells are spread and pulls the logic connected to it. With the pins alone, at least 92 % of each pair's core logic is placed in its own half of the die (table under Placement).

Band regions
~~~~~~~~~~~~

``FLOORPLAN_BANDS=1`` in the environment of ``flow/pnr.sh`` adds two regions, upper (y 2 to 60) and lower (y 36 to 93), and constrains the core logic of every pair to the band of its pair. The two regions overlap around row 46 and the index. Bands that met at y 57 were tried first, and the static placer did not finish legalising them in 31 minutes. The overlapping bands legalise in a few minutes but gave no better ``core_clk`` than the pins alone on two seeds of the netlist without the pair links, so the option is off.

The SRAM arbiter
~~~~~~~~~~~~~~~~

The arbiter is placed in the sram region only when the netlist has the registered pair links, and the script looks for them by name and logs its choice. Without the links, a tracker's request reaches the arbiter and the grant loads a release context in the same cycle, so an arbiter held at the top edge makes the paths of pairs 2 and 3 cross the die twice, and the script leaves the arbiter free. The release context is placed in the band of its pair both under its name in the pair (``core.pair[n].release_unit``) and under its earlier name in the release engine (``core.releases.port_context[n].unit``).

Pinned multipliers
------------------

Each tracker uses 8 MULT18X18D, 7 of them in its budget stage. The multipliers lie in three DSP rows, at y 10, 34 and 58, and row 58 crosses the index window between block RAM rows 46 and 70. Each tracker's multipliers are pinned to the DSP row of its band, 34 for pairs 0 and 1 and 58 for pairs 2 and 3, at the free sites nearest the tracker's column, so that none sits under the index. The script logs the count pinned.

Placement
---------

.. image:: ../runs/mended_seed2_placement.png
   :alt: placed logic of the sign-off seed, coloured by pair

The picture shows seed 2 of commit 757ad0d, the sign-off seed of the budget netlist, which meets every clock (``runs/mended_layout.md``). Each tile is coloured by the pair that holds most of its cells: pair 0 red, pair 1 orange, pair 2 blue, pair 3 green, shared logic grey, darker where the tile is fuller. Block RAM and I/O sites in use are black. The pairs lie in horizontal bands from the left edge to the right edge, with pair 1 above pair 0 and pair 2 above pair 3, as their block RAM rows set. The index, the SRAM controller and the host block share the column in the middle, and the receivers of the pair links gather next to the arbiter at the top. With the budget stages the logic fills the die from edge to edge, and shared logic also spreads to the right of pair 0's band.

The band floorplan was first measured on the netlist of commit 19d2509, which has the registered pair links (``runs/floorplan_runs.md``, picture ``runs/floorplan_bands.png``). There the bands raised ``core_clk`` from 73.44 and 71.77 MHz with the earlier floorplan (core left free) to 82.26 and 83.75 MHz on seeds 1 and 2, and every other clock met its target on all four runs. The spread of each pair's core logic in y on seed 1 of that netlist is as follows (link instances excluded).

====  ======  ======  ======  ======  ======  ===============
Pair  1 %     10 %    50 %    90 %    99 %    In its own half
====  ======  ======  ======  ======  ======  ===============
0     21      26      36      47      52      92.8 %
1     2       5       15      37      48      98.7 %
2     50      57      69      77      81      100.0 %
3     48      55      84      92      93      99.1 %
====  ======  ======  ======  ======  ======  ===============

Changing the floorplan
----------------------

Every setting is a table at the top of ``flow/floorplan.py``: the regions and bands (``REGIONS``, ``BANDS``), the rules that map a cell name to a region and a group of block RAMs (``RULES``, first match wins), the rows (``PAIR_ROWS``, ``INDEX_ROWS``, ``MEMORY_ROWS``) and the column of each group (``RAM_COLUMNS``). A new unit inside ``core.pair[n]`` joins its pair's band without a new rule, and its block RAMs gather round column 60 of the pair's row unless you give the group a column.

When you change a rule, read the ``floorplan:`` lines at the start of the run output: the cell count of each region, the layout of every row, the number of pinned block RAMs and the clusters that spanned two regions. The script stops nextpnr when a region gets no cell, which means the netlist is not ``screen_top``, and when no core block RAM matches a pair or the index, which means the hierarchy has changed. Rows 46 and 70 have only 2 free sites, so a pair 0 or pair 2 unit that grows by more than two block RAMs overflows into the other row of its band, and you should then move a group by hand.

To try a change, run a seed into a scratch folder and draw its picture::

   PNR_OPTIONS=--timing-allow-fail flow/pnr.sh 1 build/synth/screen.json build/trial
   python3 tools/timing_report.py build/trial/seed1
   python3 tools/placement_png.py build/trial/seed1/placed.svg build/trial/seed1.png --design build/trial/seed1/routed.json

``PNR_FLOORPLAN=path`` runs another copy of the script. Runs with ``--timing-allow-fail`` are for exploration only and never count for sign-off.
