Verification
============

Reference model
---------------

The reference model is a Python program written from the specification alone, independent of the RTL. For one test case it decides every frame that each port sends, on each output path and in order, every drop reason and the final value of every counter. The testbench compares the design's output with it frame by frame and counter by counter.

Run the model on a case with::

   python3 model/run_model.py tests/cases/NAME.json OUT.json

It prints its progress and a summary, and exits with 0 when it has written ``OUT.json``, 1 when the case file is malformed, and 2 when it refuses the case. A refusal names the frame and the rule that made the outcome timing-dependent. The model uses only the standard library, and each short case takes it a fraction of a second.

Its arithmetic is checked by its own tests, with values worked by hand::

   python3 -m pytest tests/model

Time
~~~~

The model knows time only from the stimulus. A frame's stamp is the sum of the gaps, 8 preamble bytes per frame and the previous frame lengths on its port, as the case format defines. All ports start together at 0 ns, and a port's stamp is converted to nanoseconds with its own clock offset, 8 ns / (1 + ppm x 10^-6) per byte time. The policers and the egress credit use only stamp differences of one port, and the per-source budget slices each stamp less the stamp of the first fragment that reached the stage after the last clear of the port's table (its origin), so the model reproduces them exactly although the design's byte counters start from unknown values.

The ages of index entries and ring blocks are counted in ``gtime`` units of 32 us, whose phase against the traffic is unknown. The model therefore measures each age in nanoseconds between the SFD times of the frames involved and compares it with ``thr`` and ``thr + 32`` in nanoseconds. The timeout sweep removes an entry within 2.1 ms after it reaches ``thr + 32`` or after its port's flush, because a sweep pass takes at most 1 ms and a dropped sweep write waits for the next pass. Index operations from different ports are ordered by the end time of their frames. The counters are read within 2 ms after ``tail_ns`` has passed from the end of the last input frame on any port.

A stopped receive clock pauses that port's byte stream. The rest of the frame in progress is sent after the clock restarts, and every later byte moves by the stop's duration.

Case format
~~~~~~~~~~~

A case is one JSON object.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Key
     - Contents
   * - ``registers``
     - ``[address, value]`` pairs written over SPI before traffic
   * - ``ports.<port>``
     - ``ppm`` and ``frames``, each frame with ``gap`` (idle byte times before its preamble), ``hex`` (destination address to FCS), and optionally ``rx_er`` and ``after_reset``
   * - ``after_reset``
     - a domain (``core``, ``sram``, ``tx``, ``net0`` to ``gw3``). The testbench holds the frame back, whatever its gap, and starts its preamble on the first enabled edge after that domain's next reset ends. The model places it at its gap.
   * - ``events``
     - ``rx_clock_stop`` (``port``, ``at_ns``, ``duration_ns``), ``reset`` (``domain``, ``at_ns``, and for ``core`` or ``host`` optionally ``read`` with ``address`` and ``words``, an SPI read that starts in the first core cycle after the core reset ends), ``counter_read`` (``block``, ``name``, ``at_ns``) and ``sram_error`` (``region``, ``bits``), and the events in the table below
   * - ``reset`` with ``after_delete_cycles``
     - a port reset of ``net0`` to ``net3`` timed from a DELETE. From ``at_ns`` the hook waits for the next DELETE that the port's tracker hands to the index link, and ``after_delete_cycles`` (0 to 255) core cycles later it holds the port's receive reset request for 7.6 us, as long as a ``reset`` of the port holds the CONTROL bit. At most one per port.
   * - ``phy_int``
     - ``input`` (``net`` or ``gw``), ``level`` (0 or 1) and ``at_ns``: drives ``net_phy_int_n`` or ``gw_phy_int_n``, which are high until the first such event
   * - ``register_read``
     - ``address``, ``words`` (1 to 64, default 1) and ``at_ns``: an SPI read whose CS_n falls at ``at_ns``. Word k is fetched at ``at_ns`` + 100 ns + (24 + 32 k) x 125 ns. The testbench also samples ``host_int_n`` as CS_n falls.
   * - ``register_write``
     - ``address``, ``value`` and ``at_ns``: an SPI write of one word, which takes effect with its fourth data byte, 7.1 us after ``at_ns``. The model takes writes to ``IRQ_STATUS``, ``IRQ_ENABLE``, ``CREDIT_CAP`` and ``FAST_CAP`` and to the writable budget registers (``BUDGET_CONTROL``, ``BUDGET_KEY``, ``BUDGET_SELECT``, ``BUDGET_SHAPE0`` to ``BUDGET_SHAPE3``). A case with a ``core`` or ``host`` reset writes no budget or cap register this way.
   * - ``int_sample``
     - ``at_ns``: the testbench samples ``host_int_n``
   * - ``tail_ns``
     - the wait after the last frame and event before the counters are read

Refused cases
~~~~~~~~~~~~~

The model refuses a case when a decision depends on a timing that the stimulus does not fix. Change the case rather than the margins.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Condition
     - Reason
   * - An age at a lookup, insert or ring write is within 50 us of ``thr`` or ``thr + 32``
     - ``gtime`` phase, synchronizers and the tracker's delay move the boundary by up to about 40 us
   * - An insert's outcome depends on another port's index operation within 0.5 us, on an entry the sweep may or may not have removed, or on a slot chosen while such a race was open
     - the order of index operations between ports is not fixed
   * - The estimated cut-through backlog of a gateway port passes 12,000 bytes
     - the 16 KiB cut-through FIFO could overflow
   * - The estimated end of transmission comes after the counter read
     - ``tail_ns`` is too short
   * - An ``sram_error`` event carries a time
     - the model only knows errors injected from the start of traffic
   * - A ``register_read``, ``int_sample`` or the fetch of a read word is within 500 ns of a change of an interrupt input, of the effect of an ``IRQ_ENABLE`` write or of a core reset that changes what it sees
     - the synchronizers move the change by a few core cycles
   * - A ``register_read`` or ``register_write`` starts while another SPI transfer of an event is still running
     - it would wait, and its time decides what it sees
   * - A ``register_write`` to any register other than ``IRQ_STATUS``, ``IRQ_ENABLE``, ``CREDIT_CAP``, ``FAST_CAP`` and the writable budget registers
     - which frames see a setting written during traffic is free
   * - A ``register_write`` to ``CREDIT_CAP`` or ``FAST_CAP`` takes effect within 1 us of the time in which a network frame of any port may meet the egress credit (from the frame's start to 32 us after its end, and 57 us more for the records that a fragment releases)
     - the frame or record may meet the old or the new cap. The 32 us cover the receive pipeline and the jobs queued for the tracker, and the 57 us the 64 record headers that the release context reads, at up to 80 core cycles each, before it charges the records
   * - A ``register_write`` to a budget register takes effect within 1 us of the time in which the walker may decide a fragment of a port whose decisions it changes (from the fragment's end to 2 us after it)
     - the fragment may be decided with the old or the new key, shape, enable and table. A fragment is decided with the settings in force at its close request, and the flip of a clear waits at most 12 core cycles for an update in flight, so a write outside this window has a known outcome, also one that takes effect while the fragment arrives
   * - 32 clears of one network port fall within 24.8 us. Clears are port flushes (a port reset, a stopped clock or a reset timed from a DELETE), both edges of an ``sram`` reset, ``BUDGET_KEY`` writes and ``BUDGET_SHAPEp`` writes that are taken; ``core`` and ``host`` resets do not count
     - the 32nd flip would bring back a generation that the refresh pass may not yet have swept. The device cannot clear a port that often (specification, Clears); only forced ``sram`` resets can. 24.8 us is one pass (2,048 core cycles) and 1 us on each side
   * - Sixteen flushes of one network port fall within 600 us. Flushes are port resets, stopped clocks and resets timed from a DELETE, counted whether or not the port inserted between them
     - the 16th can find its epoch value still retired, and the port's fragments are then refused for a time that depends on the position of the sweep. 600 us is two sweep passes of at most 190 us and one more for a dropped sweep write
   * - Another frame of the port ends less than 32 us before the fragment that completes the datagram of a reset timed from a DELETE, or starts before that reset has ended
     - the completing fragment's job must start at once and nothing else may meet the flush
   * - A datagram of the port completes less than 2 us before a reset timed from a DELETE is armed
     - its DELETE may come before or after the arming

Optional frames and counters not compared
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Around a reset or a stopped clock the model marks frames optional and sets counters to null. An optional frame may be missing from the output, and may also appear cut, ending with TX_ER. A null counter is not compared.

Each window is as narrow as the specification allows. The model takes the reset to last from its start to its end as the testbench makes it: a ``core``, ``sram``, ``tx`` or ``host`` reset for 2 us from ``at_ns``, a port reset from 7.0 us to 14.6 us after ``at_ns`` (the two CONTROL writes take effect with their last data byte), and a stopped clock from 1 us after the stop, when the watchdog sees it, to 1 us after the restart. A domain leaves reset a few cycles after its request ends, once its FIFO peers acknowledge, so 1 us is added to the end. Three further margins come from the specification:

* A frame that ended up to 2 us before a reset can still be in the RX FIFO or the walker, which take one word per core cycle, 2.9 times the line rate.
* A fragment that ended up to 30 us before a reset can still wait for its tracker. The policer lets eight fragments through in a burst, and a job with a resume walk takes a tracker up to about 300 cycles.
* A fragment that reaches its tracker after a storage reset has started waits for the reset and meets the empty index, so it is certain.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Event
     - Frames marked optional
   * - Stopped RX clock, network or gateway port reset
     - frames of that port that overlap the time from 2 us before the reset starts to 1 us after it ends, and fragments of a network port that ended up to 30 us before that
   * - Gateway port reset or stopped clock
     - also the return frames of the pair that can be queued or on the wire in that window
   * - ``sram`` reset
     - fragments that ended from 30 us before to 1 us after the reset started, and released records that can leave in the window
   * - ``core`` reset
     - every network input frame in the window, fragments that ended up to 30 us before it, and every gateway output that can be queued or on the wire in it. Return frames keep their delivery, but the gateway counters they touch are not compared.
   * - ``tx`` reset
     - every output frame that can be queued or on the wire in the window, and unfragmented and return input frames that overlap it
   * - ``host`` reset
     - everything that a ``core`` or a ``tx`` reset marks, and the return frames too

A frame marked ``after_reset`` in the case is the access of that reset. The testbench starts it on the first enabled edge after the reset ends, and the model never marks it optional for that reset, so it must arrive. A read after a ``core`` or ``host`` reset is expected to return the register defaults, with the storage-ready bit of ``STATUS`` clear while the index is cleared.

The model flushes a port or the storage when the reset starts, and the policers and credit start fresh 1 us after it ends. Frames that end before the flush are taken before it.

The same reset or flush sets the port's budget table to full. A fragment whose decision (its end to 2 us after) may come within 1 us of that clear may meet the old table or the full one. If the old table would refuse it, its budget decision is open: the frame is optional and ``drop_source_budget`` is not compared. Either way it may take a token from the full table, which the model keeps as a range of token levels, like the policers, so a later fragment of the same bucket can be left open as well. Such a fragment, and an optional fragment that is the first after a clear, may also be the origin of the new table. The model keeps every stamp that may be the origin, up to the first fragment that is certain, and takes the elapsed ticks as the range they give. After a port flush, a fragment from before the flush never touches the new table, because its stamp belongs to the old count.

Whether an output frame can be queued or on the wire comes from the model's estimate of the transmit order. Cut-through and return frames leave in order as they become ready. Fragments leave behind them, and on a gateway port never while its network port receives a frame that is still undecided after 64 bytes. The estimate is rough for fragments, so an output counts as exposed to a reset when it is ready before the window ends and its estimated end is less than a margin before the window starts. The margin is 2 us for return frames, 14 us for cut-through frames (one fragment of 1,564 byte times can go ahead of them) and 40 us for fragments. These margins are measured, not derived: in the reset cases fragments leave at most 25 us after this estimate. A long release can leave far later (0.5 ms in ``reordered_datagrams``), so a reset case must not put its reset behind one.

Doubt spreads from an optional fragment to the later fragments of its datagram, and to the port's policers and egress credit, which the model keeps as intervals. A decision that the interval cannot settle makes its frame optional too. A reset of the port's receive domain or of the core ends the spread to the policers and the credit, which start again fresh, but a datagram key once in doubt stays in doubt for the rest of the case.

After a ``core`` or ``host`` reset the counters restart from 0 and the registers return to their defaults, so such a case writes no budget register during traffic. The storage reset that follows counts every index entry present at the reset as ``dgram_flushed``. The ``frag_rewound`` count of a pair is not compared where a ``tx`` or ``host`` reset can meet one of its fragments in the egress merge.

Return FIFO
~~~~~~~~~~~

The model follows the occupancy of each return FIFO word by word. A frame's words are written as it arrives and committed at its end. The network transmitter starts a committed frame after the previous one and its gap (11 bytes while more than 256 words wait), and reads up to 10 words ahead of what it has sent. A frame that would find 1,023 words used is dropped as ``rx_overflow``. The model's occupancy is good to 12 words, so a frame that comes closer than that to the limit may go either way, and so may every later one until the FIFO has drained. Those frames are optional, and ``return_forwarded``, ``rx_overflow`` and the network port's ``tx_frames`` are then compared as ranges around the model's own count. The words forwarded over such a run equal the words sent plus the change in occupancy, which the doubt bounds to one frame and 24 words, so the ranges are a few frames wide.

Counter reads during traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ``counter_read`` event reads one counter over SPI at ``at_ns``. The model compares it only where the specification bounds when the count settles, which today is ``dgram_flushed`` after a storage reset or a port flush with no later flush of that port: after a storage reset the count is final n core cycles after storage is ready again plus 2 us, where n is the number of the port's entries. An earlier read is reported and not compared.

Interrupts and register reads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model follows the two interrupt inputs and ``IRQ_ENABLE`` over time. ``IRQ_STATUS`` bit 0 is 1 while ``net_phy_int_n`` is low and bit 1 while ``gw_phy_int_n`` is low. ``IRQ_ENABLE`` keeps bits 1:0 of a write, which takes effect 7.1 us after ``at_ns`` (CS_n, the three header bytes and four data bytes at 8 MHz). A write to ``IRQ_STATUS`` changes nothing. ``host_int_n`` is low exactly while ``IRQ_STATUS`` and ``IRQ_ENABLE`` share a set bit, and high from the start of a ``core`` or ``host`` reset until 1 us after its end, after which ``IRQ_ENABLE`` is 0.

Word k of a ``register_read`` is fetched at ``at_ns`` + 100 ns + (24 + 32 k) x 125 ns, as for the reads after a reset. The model gives ``ID``, ``VERSION`` (0x00020000), ``IRQ_STATUS``, ``IRQ_ENABLE``, the budget registers, unused addresses (0) and, in a case without a core or host reset, the settings written before traffic. ``CONTROL``, ``STATUS``, the MDIO registers and the counters are not compared, and neither is a word read during a core or host reset.

A word of the budget block (0x0100 to 0x013C) is decided at its own fetch time, in time order with the fragments, clears and register writes of the run, so the words of one transfer can differ in what they see. It is compared unless a budget register write, a clear of the port concerned or a core reset acts within 1 us of the fetch, or a refusal on the bucket or port concerned may be decided after 1 us before the fetch. ``BUDGET_COUNT`` reads the bucket that the last ``BUDGET_SELECT`` write chose, and ``LAST_REFUSED_LOp`` returns the half captured by the last ``LAST_REFUSED_HIp`` read, as the interface specification gives.

Port flush timed from a DELETE
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Review row L10 needs a port flush to reach a tracker while the DELETE of the job is in the index link, a window of a few core cycles. A ``reset`` event with ``after_delete_cycles`` fires a hook in ``tb/tb_top.v`` that counts core cycles from the cycle in which the port's tracker hands a DELETE to its link, and then holds the port's receive reset request in ``reset_ctrl``. With 0 cycles the hook fires in the core cycle after the link takes the DELETE, and the flush reaches the tracker four core cycles later. A probe beside the hook records, for each flush that reaches a tracker, whether a DELETE of that tracker was in the link and whether the job was aborted. The testbench fails the run if the hook never fires or its flush found no DELETE in the link, and ``tools/compare.py`` checks the abort against the model.

The model finds the completing fragment by running the case without the timed resets, because up to that fragment the two runs are the same. It places the reset 2 us after the fragment's end and holds it for 7.6 us. The DELETE completes and counts ``dgram_complete``, so the datagram never counts in ``dgram_flushed``. A completing fragment that the egress credit refuses is aborted and counts nothing. One that passes is already on its way to the egress merge, so its job runs to its end and it counts ``frag_passed`` and leaves.

Reset release after host_rst_n
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface specification states that every domain leaves reset within 1 us of the rise of ``host_rst_n``. The harness measures, at each rise (at the start of every case and at the end of a ``host`` reset), the time to the release of each of the eleven domain resets that ``reset_ctrl`` drives, and fails the run if any domain takes longer, was not in reset when ``host_rst_n`` rose, or is still in reset when the run ends. The plusarg ``+reset_release_limit_ns=N`` replaces the 1,000 ns limit, for example to see the check fail::

   tb/run_case.sh tests/cases/forged_shim.json --plusarg +reset_release_limit_ns=500

The check needs the reset view of the rtl build. On the stand-in and the netlist, ``tools/compare.py`` reports it as not built.

Pointer skew at the crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An RTL simulation changes every bit of a Gray pointer at the same instant, so it cannot show a reader that takes a pointer with some bits old and some new. The I/O test ``tests/unit/io/tb_xfifo_skew.v`` gives each bit of the published write pointer, and of the read pointer going the other way, its own delay across the crossing. The delay is drawn again at every change, between 0 and a bound below the faster clock period (6.0 to 7.0 ns), and the first flop of each synchronizer is forced to take the delayed copy at its clock edge. The writer sends frames of 1 to 384 words, each committed at its end, rewound, or committed from its 16th word on as the cut-through FIFO does. The reader checks that ``rd_count`` never exceeds the words committed and not yet read, that every committed word comes out once and in order, and that no rewound word comes out. ``tests/unit/io/run.sh`` runs it at depths of 32 to 4,096 in both commit modes, with clocks of 8.0 and 7.9 ns or 11.1 and 8.0 ns, for 1 ms of traffic each. The test also fails when the forced flop does not follow the model or no sample caught a bit in flight. It names the synchronizer's first flop and the register that launches into it through defines (``XFIFO_WR_FIRST``, ``XFIFO_WR_LAUNCH`` and the read-side pair), which you can set for a crossing with other names.

Reset accesses in the unit tests
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two unit tests make the same kind of access inside the design. The SRAM test ``tests/unit/sram/tb_first_cycle.v`` presents a write in the first core cycle after a core reset, an SRAM clock reset and both together end, and reads it back. The I/O test ``tests/unit/io/tb_xfifo_first.v`` writes a crossing FIFO in the first write clock after a reset of its write side, its read side and both, and checks that every word taken while ``wr_ready`` is high comes out once and in order, and that the write side refuses for at most three write clocks after a read-side reset. The release context test ``tests/unit/egress/tb_context_flush.v`` gives a single-cycle flush pulse at 400 different points of its work and checks that every record of a taken command ends as exactly one of ``frag_released``, ``drop_egress`` and ``drop_poisoned``, and that no record from before the pulse starts to leave after it.

The I/O test ``tests/unit/io/tb_rx_after_reset.v`` checks that a frame whose preamble starts while its port is in reset is lost without a count, on a network port and on a gateway port. With the port's reset bit set, a 285-byte frame arrives whose payload holds 160 bytes of 0x55, one 0xD5 and a whole 64-byte frame with a good FCS. The bit is cleared so that the receive MAC leaves reset at six points in the run of 0x55 and at one in the preamble. A 100-byte frame with a 0xD5 at byte 14 is released at nine points around that byte, at least one of them on it. Every time, the network port must hand nothing to the core and count no lost frame, and the gateway port must count nothing and send nothing. The test prints the wire byte at which each MAC left reset, and fails if a release misses its place. Two frames are then timed against the release of the domain reset in ``reset_ctrl``. One has its first preamble byte on the wire 2 ns before the release, sampled by the edge that releases it, and must be lost as well. The other starts on the first enabled edge, 8 ns later, and must be received whole.

Gray step check
~~~~~~~~~~~~~~~

Every Gray value that crosses clocks is checked at its source by ``rtl/common/gray_step_check.v``: both pointers of every crossing FIFO, each ``gray_counter``, ``gtime`` and the Gray count of the byte stamp. The check stops the run with ``$fatal`` when the value differs from the one a clock earlier in more than one bit, except in the clock that follows a reset or clear of its side. The module and its instances sit inside ``ifndef SYNTHESIS``, so Verilator and Icarus build the check into every unit test, top-level case and four-state run that holds one of these sources, and synthesis leaves it out. The gate-level run has none.

In an RTL simulation every bit of a value changes at the same instant, so the check shows only that no source offers its synchronizer more than one changing bit. It does not model a bit that lands a clock late, which ``tests/unit/io/tb_xfifo_skew.v`` does for the crossing FIFOs. On a crossing FIFO that shows each commit to the reader in one step, the check stops the I/O unit tests ``tb_xfifo`` in commit mode, ``tb_port_resets`` and ``tb_loopback``, and the top-level case ``forged_shim``, at the first commit of a frame of several words.

Expected output
~~~~~~~~~~~~~~~

``OUT.json`` holds one object with these keys.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Key
     - Contents
   * - ``ports.gwN.ct``, ``.pass``, ``.released``
     - frames leaving gateway port N on each path, in order
   * - ``ports.netN.return``
     - frames leaving network port N from the return path, in order
   * - ``ports.<port>.counters``
     - the counter block of that port at its register address, by name, with null where not compared and ``{"min": ..., "max": ...}`` where only a range is known
   * - ``global.counters``
     - the global counters
   * - ``index_curve``
     - for each percent of index occupancy, the inserts tried and the inserts refused. The occupancy of an insert counts the entries that it finds taken, that is those younger than ``thr + 32`` and those of an old epoch.
   * - ``reset_reads``
     - for each read after a ``core`` or ``host`` reset, its address and the words expected, null where not compared
   * - ``counter_reads``
     - for each ``counter_read`` event, the counter and its expected value, null where not compared
   * - ``register_reads``
     - for each ``register_read`` event, its time, address, the words expected (null where not compared) and ``host_int_n`` as CS_n falls
   * - ``int_samples``
     - for each ``int_sample`` event, its time and the level of ``host_int_n``
   * - ``delete_flushes``
     - for each reset timed from a DELETE, the port and whether the flush aborts the job
   * - ``notes``
     - the reason for every optional frame, null counter and refusal margin, and the estimated worst cut-through latency

Each frame is ``{"hex": ..., "optional": ...}``, with the bytes from the destination address to the FCS. A cut-through frame that the gateway port must end with TX_ER (a receive error or a frame truncated at 1,536 bytes) also has ``"tx_er": true``. Its bytes are those received and are not compared, because the point at which TX_ER starts depends on the crossing.

Interpretations
~~~~~~~~~~~~~~~

Where the specification leaves a choice open, the model makes the following one. The RTL must agree.

- ``rx_frames`` counts every frame that reaches the walker, runts and errored frames included. ``rx_fcs_errors`` and ``rx_errors`` count frames by their status, whatever the decision. A frame truncated at 1,536 bytes leaves ``rx_fcs_errors`` uncompared.
- The return path counts a dropped frame once, under the first reason that applies, in the order shim EtherType, bad FCS, receive error, runt, giant.
- An unfragmented frame is decided at the byte that names an upper-layer protocol, even when the extension header that holds this byte runs past the packet end.
- A chain that needs a fourth fragment is poisoned when that fragment is actually needed, that is when a fragment or held record starts at the paused end while the walk has used three fragments. A walk that runs past the end of the last fragment is malformed.
- Every poisoning (overlap, malformed chain, span, 65th record, uncorrectable read) counts the datagram's held records in ``drop_poisoned``.
- A ring refusal (``drop_ring``) keeps the hole update, as a held-rate refusal does. Both also keep the walk progress made on the refused fragment, so a chain resumed by a fragment that is then refused stays paused beyond it.
- The ring's age check applies to each block that a record enters other than the block holding the previous record. Read literally, every record after the first in a block would be refused.
- A ring block's 10-bit age wraps after 32.768 ms. Because the tracker forgets a block once its age reaches 960 units, and ``thr + 21`` is at most 803 units, the model treats a block written ``thr + 21`` or more ago as free, however long ago that was.
- An ``sram_error`` event corrupts every word written to its region from the start of traffic. With double-bit errors in a ring, a release command loses every record to ``drop_poisoned`` without charging the credit, because the record headers cannot be read, and a resume walk through a held record poisons its datagram. With double-bit errors in the descriptors, the first descriptor read of a datagram poisons it. ``sram_corrected`` and ``sram_uncorrectable`` depend on the number of words the design reads and are not compared.
- ``tx_frames`` counts every frame started on the port, TX_ER frames included, and ``tx_underruns`` counts the frames that end with TX_ER.
- Lookups, inserts and ring writes age against the ``gtime`` latched at the fragment's SFD.
- ``HASH_KEY0`` to ``HASH_KEY3`` take effect only at a storage reset, so a case that changes them writes CONTROL bit 0 afterwards.
- The per-source budget counts elapsed ticks between stamps, each less the port's origin, without the 11-bit wrap, and the refresh pass is not modelled, because the specification makes the pass change no decision and runs it while the budget is disabled too. The table is cleared and the origin released when a reset or flush starts and when a key or shape write takes effect. The bucket's refused count saturates at 63.
- A port flush that reaches a tracker whose fragment has already been handed to the egress merge does not abort the job, as a storage reset does not. The fragment leaves whole and counts ``frag_passed``.
- ``IRQ_STATUS`` is not latched. It shows the two inputs as they are, a bit being 1 while its input is low, and it clears only when the PHY releases its input. ``IRQ_ENABLE`` has bits 1:0 only, and ``host_int_n`` is high while ``core_clk`` is in reset.

Test cases
~~~~~~~~~~

``tools/gen_cases.py`` writes the cases in ``tests/cases/`` and the table below from fixed seeds, so that every run produces the same files. Each case names its generator and carries a one-line description, its seed, and ``latency_limit_ns`` where unfragmented frames must leave within 16 us. The long cases, marked ``"long": true``, are written only with ``--long``, into ``build/model/cases-long/`` by default, because they run for milliseconds of traffic and take megabytes each.

Every long case that leaves the per-source budget off is also written as ``<case>_budget``, the same traffic with ``BUDGET_SHAPE0`` to ``BUDGET_SHAPE3`` set to R 255, burst 63 and slice 8 (486,000 fragments per second) and ``BUDGET_CONTROL`` set to 0xF. The fragments of these cases come from one source /64 per port, and this setting is above what any of them offers, so the variant must give the same output as its case with ``drop_source_budget`` at 0, while every fragment passes through the budget stage. ``tools/long_run.py`` runs the variants with the other long cases.

The model unit test ``tests/model/test_budget_cases.py`` checks what each budget case claims on the model's expected output: which sources lose fragments and which complete, and ``drop_source_budget`` against a bucket worked apart from the model. It builds ``long_source_flood`` in memory. Each budget case also fails on a fault planted for it in the RTL, which ``make budget-faults`` shows from ``tests/mutants/budget_cases.tsv``, although none of them yet sees a port flush that leaves the table as it was.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Command
     - Effect
   * - ``python3 tools/gen_cases.py``
     - writes the short cases and this table
   * - ``python3 tools/gen_cases.py --long``
     - also writes the long cases
   * - ``python3 tools/gen_cases.py --model``
     - also runs the model on every case written and fails if it refuses one
   * - ``python3 tools/gen_cases.py --check``
     - fails if the committed cases or this table differ from what the generator writes

.. include:: case_list.rst
