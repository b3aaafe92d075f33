Protocol models
===============

The datagram index and the descriptor read-modify-write are shared by the
four trackers, the sweep and the release engine, so their protocol is checked
with two Murphi models before the tracker and index RTL is written. The record
model follows one datagram's messages between the trackers, the index, the
SRAM request queue and the release engine. The index pipeline model follows
port A and port B of the index block RAMs cycle by cycle. Both are checked
with rumur. Each model runs in a few small configurations, because the full
product of its events does not finish in five minutes.

You run the models from the ``protocol`` folder:

.. code-block:: sh

   make model          # every configuration must pass with every witness hit
   make model-broken   # every fault variant must be caught

``make model`` stops on the first error, time-out or undecided run and prints
the state count and run time of each configuration. Each model contains
witnesses (rumur ``cover`` statements) for the races it is meant to reach, and
a witness that is never hit fails the run, so a pass is not vacuous. A fault
is selected with the constant ``BROKEN``. It is 0 in the committed models, and
``make model-broken`` sets it in a copy under ``build/protocol``.

Record model
------------

The model contains two ports with one tracker each, an index of two slots in
one bucket, one ring block per port and datagrams of two fragments. Port 0
receives up to three fragments of its one key and port 1 one fragment, which
is enough for port 1's insert to claim a slot that port 0 has just left.
Fragment 0 carries a walk result (done or paused), fragment 1 completes a
paused walk, and a repeated fragment is an overlap. Every message is a
variable of the model, and a message that arrives in a state that does not
expect it is an error.

.. list-table:: Actors of the record model
   :header-rows: 1

   * - Actor
     - Behaviour in the model
   * - Tracker
     - LOOKUP, INSERT on a miss, descriptor read, resume read of a held
       record, then the record write, release command and descriptor
       write-back of one fragment together, and DELETE or POISON last
   * - Index port A
     - one operation at a time, atomic
   * - Sweep, port B
     - reads an entry, writes the clear later; the write is dropped if port A
       wrote the bucket in between
   * - SRAM controller
     - one ordered queue for all requesters, three requests deep
   * - Release engine
     - reads each released record, then counts it released
   * - Ports and host
     - port flush (epoch bump), storage reset, gtime steps

Time is a count of gtime steps. An entry is live below 1 step, an entry and a
ring block are free from 3 steps (threshold 1 plus a margin of 2), a tracker
job may see 1 step between its index answer and its last request, and a
release command may see 1 step before its record is read.

.. list-table:: Properties of the record model
   :header-rows: 1

   * - Property
     - Form
   * - A descriptor read returns its own datagram, and a write-back never
       lands on another datagram's descriptor
     - assertions at the SRAM
   * - No held record is read after its ring block is reused
     - assertions at the SRAM
   * - A held record belongs to a datagram in the index, a record being
       released has its command, and no record is released twice
     - invariants and an assertion in the release engine
   * - DELETE, POISON and the sweep's clear never reach a reused slot
     - assertions at the index
   * - Every removed datagram is counted once (complete, timeout, flushed)
     - invariant on a ghost state per datagram
   * - A flushed datagram never matches again
     - invariant on a ghost flag set at the epoch bump
   * - The protocol can always return to rest
     - rumur liveness property, with stuck-state detection

.. list-table:: Configurations of the record model
   :header-rows: 1

   * - Target
     - Constants
     - Covers
   * - ``record-timing``
     - no flush, no reset
     - time-outs, reuse, release, resume, overlap
   * - ``record-flush``
     - port 0 two fragments, one flush
     - flush during a job
   * - ``record-reset``
     - port 0 alone, one storage reset
     - reset during a release
   * - ``record-reset-pair``
     - port 0 two fragments, one storage reset
     - reset with both trackers busy
   * - ``record-epoch``
     - one fragment per port, two flushes
     - epoch reuse with one epoch bit

Index pipeline model
--------------------

Each rule of this model is one ``core_clk`` cycle. The table has two banks of
one bucket with two ways, each way in its own block RAM pair as in the
hardware. A port A operation reads every bank in its first cycle, decides on
the data in its second and writes at most one entry in its third, and the
round-robin arbiter grants the next operation in the cycle after that write.
The sweep reads a bucket, decides and writes its clears in the same three
cycles, and starts the next bucket at once. The trackers choose freely in
every cycle, so every phase between port A and port B is reached. A read of
an entry that the other port writes in the same cycle returns undefined data.
The model assumes this of the ECP5 block RAM, because its result for a
collision between ports is not specified.

After a LOOKUP match or an INSERT the tracker holds the slot for its
descriptor read-modify-write, and may then DELETE it. The hold and the DELETE
may see 1 gtime step, and an entry is free from 2 steps (threshold 1 plus a
margin of 1).

.. list-table:: Properties of the index pipeline model
   :header-rows: 1

   * - Property
     - Form
   * - An insert never overwrites a live entry or a slot another tracker holds
     - assertion at the port A write
   * - A key never sits in two live slots
     - invariant
   * - A completed insert is seen by every later lookup
     - assertion on a ghost copy of each inserted key and its age
   * - The sweep never clears a live entry, never acts on undefined data and
       never writes in the same cycle as port A
     - assertions at the port B write
   * - Port A never decides on undefined data
     - assertion at the decision
   * - A held slot keeps its key, and a write-back or DELETE reaches only its
       own key
     - invariant and assertions
   * - No tracker waits behind more than one other operation
     - invariant on a wait counter

.. list-table:: Configurations of the index pipeline model
   :header-rows: 1

   * - Target
     - Table
     - Keys per tracker
     - Flush
   * - ``index-table``
     - 2 banks x 2 ways
     - 1
     - no
   * - ``index-keyed``
     - 2 banks x 1 way
     - 2
     - no
   * - ``index-flush``
     - 2 banks x 1 way
     - 1
     - port 0 once

Decisions in the models
-----------------------

The following points are not fixed by the rest of this specification, and the
models take them as stated here.

* The sweep clears an entry itself. Its read carries the slot, the tag and the
  creation time to its own write, and the write is dropped when port A has
  touched the bucket since. The sweep counts ``dgram_timeout`` or
  ``dgram_flushed`` in the cycle of that write and never for a dropped write.
* A tracker places the last descriptor write-back of a datagram in the SRAM
  queue before it sends DELETE. The single ordered queue then keeps the
  write-back ahead of the next owner's descriptor.
* A tracker that aborts (port flush or storage reset) withdraws an index
  request that port A has not granted yet, and waits for the answers to the
  requests already granted and to its outstanding SRAM reads before it
  acknowledges the flush or takes a new job.
* A storage reset also aborts the release engine. Every record of a release
  command that has not been streamed counts ``drop_poisoned``, and the engine
  discards the answer to its outstanding read.
* A sweep pass allows the next epoch bump of a port only if none of its
  writes for an old-epoch entry was dropped.
* The sweep write is also dropped when port A reads the same bucket in the
  cycle of that write. The rule in section Datagram index only covers port A
  writes.
* The port A check of the sweep covers every cycle from the sweep's read to
  its write, both included.
* A fragment refused by the ring (``drop_ring``) keeps its hole update, as a
  fragment refused by the held-data policer does.
* A poisoned datagram that times out counts nothing more, because its poison
  was counted when it happened. A poisoned datagram that is flushed counts
  ``dgram_flushed``.

The margin of 1.024 ms (32 gtime steps) before an entry or a ring block is
free must cover the longest tracker job plus the time from a release command
to the read of its last record. In gtime steps this is 1 for the tracker
(a job is far shorter than 32 us, so it sees at most one step) plus 20 for
the release engine (the egress credit cap of 73,728 byte times bounds its
wait to 0.59 ms, which is 19 steps, and one more step for rounding). The
total of 21 steps is within the margin of 32.

Counterexamples and the rules they gave
---------------------------------------

Two counterexamples came from the design as first modelled. In the record
model, a tracker aborted by a port flush had left a POISON queued for port A.
The POISON was granted after the tracker's job had ended, when the entry had
expired and port 1's insert had claimed the slot, and it poisoned port 1's
new datagram. The rule is the withdrawal of ungranted requests above. In the
index pipeline model, tracker 1's LOOKUP read bank 0 in the cycle the sweep
cleared an expired entry there, and decided on undefined data. Had it been an
INSERT, it could have claimed the entry a second time and counted a second
time-out. The rule is the extra drop of the sweep write above.

Every other rule is shown by a fault variant that breaks it.

.. list-table:: Fault variants and the failure the checker reports
   :header-rows: 1

   * - Model, variant
     - Fault
     - Failure
   * - record 1
     - an entry is free as soon as it times out
     - a tracker holds a record for a datagram that port 1 has replaced, and
       its late write-back overwrites port 1's new descriptor
   * - record 2
     - the margin covers the tracker but not the release engine
     - the release engine reads a ring block that a new record reused
   * - record 3
     - the sweep writes without the port A check
     - the sweep clears a slot that an insert has reused
   * - record 4
     - the sweep counts a time-out even when its write is dropped
     - a datagram is counted twice
   * - record 5
     - DELETE before the last write-back
     - the late write-back overwrites the next owner's descriptor
   * - record 6
     - the epoch bumps without waiting for the tracker
     - as record 1, after the sweep clears the old-epoch entry
   * - record 7
     - an aborted tracker does not wait for its read
     - the next job receives a read answer it does not expect
   * - record 8
     - a storage reset drops release commands without counting
     - a record being released has no command
   * - record 9
     - a storage reset counts the records but keeps their commands
     - a record is released twice
   * - record 10
     - an aborted tracker withdraws its request but waits for the answer
     - the protocol cannot return to rest (deadlock)
   * - record 11
     - a pass with a dropped write still counts as full
     - a flushed datagram matches again after the second bump
   * - record 12
     - a storage reset leaves the release engine running
     - the release engine reads a ring block reused after the reset
   * - record 13
     - an abort leaves the queued index request in place
     - POISON reaches a slot that was reused
   * - index 1
     - the next operation reads before the previous one has written
     - two inserts claim one slot
   * - index 2
     - the port A check covers only the sweep's read and write cycles
     - the sweep clears a live entry, and a later lookup misses it
   * - index 3
     - no drop for a port A read in the sweep's write cycle
     - port A decides on undefined data
   * - index 4
     - the port A check starts after the sweep's read cycle
     - the sweep acts on undefined data
   * - index 5
     - fixed priority on port A
     - tracker 1 waits behind two operations of tracker 0
   * - index 6
     - an entry is free as soon as it times out
     - an insert claims a slot that another tracker still holds
   * - index 7
     - the port is left out of the key
     - one key sits in two live slots
   * - index 8
     - the epoch bumps without waiting for the tracker
     - a held slot loses its key to the sweep

Testbench cases
---------------

Each counterexample is turned into a test. Cases marked *index* need the index
unit testbench, because they depend on the exact cycle of a port A or port B
access. The others are top-level cases in ``tests/cases``.

#. *Index*. The sweep clears an expired entry in the cycle that a LOOKUP and,
   in a second run, an INSERT reads the same bucket. The lookup does not
   match, the insert claims the entry once, and ``dgram_timeout`` rises by one.
#. *Index*. A port A INSERT writes a bucket in each of the sweep's read,
   decide and write cycles for that bucket. The sweep write is dropped each
   time, and the new entry survives and is found by the next LOOKUP.
#. *Index*. Two trackers insert keys of one bucket in adjacent cycles. They
   receive different slots.
#. *Index*. All four trackers request port A in every cycle. No tracker waits
   behind more than three operations.
#. A port flush, by a port reset through ``CONTROL``, arrives while the port's
   tracker waits for a descriptor read and while it has POISON or DELETE
   queued, and port 1 then starts datagrams in the same bucket (the hash keys
   are chosen so that the keys collide). The old datagrams count
   ``dgram_flushed``, port 1's datagrams complete with their shims, and the
   first fragment after the flush is handled as new.
#. Two port resets of one port follow each other within one sweep pass while
   another port inserts into the same buckets. Fragments of the flushed
   datagrams that arrive later start new datagrams.
#. A datagram completes, with held records released, while a second port
   inserts into its bucket in the same microsecond. The second port's
   datagram completes with correct shims.
#. A datagram's last fragment arrives 60 us before its time-out, with held
   records to release, while another port floods new datagrams into the same
   buckets. The released records leave intact and every other datagram
   completes.
#. A storage reset (``CONTROL`` bit 0) arrives while the release engine
   streams a datagram of many held records. No frame after the reset carries
   bytes from before it, ``frag_released + drop_poisoned`` equals the held
   records of that datagram, and traffic after the reset is correct.
#. Two ports send fragments with the same source, destination and
   identification at the same time. They form two datagrams.

What the models leave out
-------------------------

* Datagrams have at most two fragments and one held record, and port 1 sends
  one fragment. Chains over three fragments, the 64-record limit and the walk
  rules are not modelled.
* The release engine serves one command at a time, with no egress credit
  refusal and no SRAM error, and an ``sram_clk`` reset that loses queued
  writes is not modelled.
* Ages saturate at the margin. The 10-bit wrap of gtime is left out, so an
  entry that the sweep misses for 6.7 ms is not modelled.
* A flush and a storage reset never occur in one run, and the index pipeline
  model flushes port 0 only, once.
* The index pipeline model has one bucket per bank and at most two keys per
  tracker, and its 2 x 2 table runs with one key per tracker. It leaves out
  POISON, which is a port A write to a held slot like DELETE.
* The bump waits for a clean pass only in the record model.
