Protocol models
===============

The datagram index and the descriptor read-modify-write are shared by the
four trackers, the sweep and the four release contexts, so their protocol is
checked with two Murphi models. The record model follows one datagram's
messages between the trackers, the index, the pair links into the SRAM queue
and the release contexts. The index pipeline model follows port A and port B
of the index block RAMs cycle by cycle. Both are checked with rumur. Each
model runs in a few small configurations, because the full product of its
events does not finish in five minutes.

The models were first checked before the tracker and index RTL was written.
They were checked again after each pair was given registered links to the
index and the SRAM queue (section Links to the shared units of the
specification), and the record model once more when a port's epoch came to
move at every flush (section Port flush of the specification). This document
describes the models as they are now. Sections Changes for the pair links and
Changes for the epoch moves list what each change did and what its check
found.

You run the models from the ``protocol`` folder:

.. code-block:: sh

   make model          # every configuration must pass with every witness hit
   make model-broken   # every fault variant must be caught

``make model`` stops on the first error, time-out or undecided run and prints
the state count and run time of each configuration. Each model contains
witnesses (rumur ``cover`` statements) for the races it is meant to reach, and
a witness that is never hit fails the run, so a pass is not vacuous. A fault
is selected with the constant ``BROKEN``. It is 0 in the committed models, and
``make model-broken`` sets it in a copy under ``build/protocol``. A variant
that must stop on a given first error is checked with one verifier thread,
because the search is then breadth first and stops on the same error in
every run.

Record model
------------

The model contains two ports with one tracker and one release context each,
an index of two slots in one bucket, one ring block per port and datagrams of
two fragments. Port 0 receives up to three fragments of its one key and port 1
one fragment, which is enough for port 1's insert to claim a slot that port 0
has just left. Fragment 0 carries a walk result (done or paused), fragment 1
completes a paused walk, and a repeated fragment is an overlap. Every message
is a variable of the model, and a message that arrives in a state that does
not expect it is an error.

Each pair reaches the SRAM through its own link, a FIFO of three requests that
its tracker and its release context share. The arbiter takes the head of any
link into the single ordered queue. The model serves a request at the moment
it enters the queue, because every order between requests is fixed there. A
tracker's index requests pass through a link that holds one request, as in
the hardware.

.. list-table:: Actors of the record model
   :header-rows: 1

   * - Actor
     - Behaviour in the model
   * - Tracker
     - LOOKUP, INSERT on a miss, descriptor read, resume read of a held
       record, then the record write, release command and descriptor
       write-back of one fragment together, and DELETE or POISON last
   * - Index port A
     - one operation at a time from the trackers' receive registers, atomic.
       DELETE and POISON act only on a valid entry of the requester's port.
   * - Sweep, port B
     - reads an entry, writes the clear later. The write is dropped if port A
       wrote the bucket in between.
   * - SRAM links and queue
     - one link of three requests per pair, served in order, with the
       arbiter taking any link head
   * - Release contexts
     - one per pair with two commands. Each reads a released record through
       its pair's link, then counts it released.
   * - Ports and host
     - port flush (epoch move, kept epoch or owed move), storage reset, gtime
       steps

Time is a count of gtime steps. An entry is live below 1 step, and an entry
and a ring block are free from 3 steps (threshold 1 plus a margin of 2). A
tracker job may see 1 step between its index answer and the entry of its last
request into the queue, and a release command may see 1 step before its
record is read. A request crosses a link in tens of cycles, against 2,880
cycles in a step. The model therefore lets gtime advance only while no link
holds a write, so a job and the crossing of its writes together see at most
the one step of the job's budget. Index requests of an aborted tracker are
not bound in time, which the model allows for by the own-port rule of DELETE
and POISON.

.. list-table:: Properties of the record model
   :header-rows: 1

   * - Property
     - Form
   * - A descriptor read returns its own datagram, a write-back never lands
       on another datagram's descriptor, and a create never overwrites the
       descriptor of a datagram that is still in the index
     - assertions at the SRAM
   * - No held record is read after its ring block is reused
     - assertions at the SRAM
   * - A held record belongs to a datagram in the index, a record being
       released has its command, and no record is released twice
     - invariants and assertions in the tracker and the release context
   * - DELETE and POISON reach only their own datagram, and the sweep's
       clear never reaches a reused slot
     - assertions at the index
   * - Every removed datagram is counted once (complete, timeout, flushed)
     - invariant on a ghost state per datagram
   * - A flushed datagram never matches again
     - invariant on a ghost flag set at every flush, allowed only while the
       port's move is owed, and an assertion at every lookup match
   * - The protocol can always return to rest
     - rumur liveness property, with stuck-state detection

.. list-table:: Configurations of the record model
   :header-rows: 1

   * - Target
     - Constants
     - Covers
   * - ``record-timing``
     - no flush, no reset
     - time-outs, reuse, release, resume, overlap, DELETE held for a write
   * - ``record-flush``
     - port 0 two fragments, one flush
     - flush during a job, late DELETE or POISON of an aborted job
   * - ``record-reset``
     - port 0 alone, one storage reset
     - reset during a release
   * - ``record-reset-pair``
     - port 0 two fragments, one storage reset
     - reset with both trackers busy
   * - ``record-epoch``
     - port 0 three fragments, port 1 none, two flushes
     - epoch reuse with one epoch bit, a flush with nothing to move, an owed
       move and the refusals while it is owed
   * - ``record-flush-reset``
     - port 0 two fragments, one flush and one storage reset
     - both events in one run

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

A request waits for port A in its tracker's receive register. The link in
front of that register only delays the request, and the trackers already
choose freely in every cycle, so the link is not modelled. A port flush
leaves a request in the receive register, where it is granted and answered
before the epoch moves.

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
* A tracker places the last descriptor write-back of a datagram in its link
  before it sends DELETE, and the DELETE is granted only when none of the
  pair's writes is outside the queue. The single ordered queue then keeps the
  write-back ahead of the next owner's descriptor.
* A tracker that aborts (port flush or storage reset) cannot withdraw an index
  request that has left it, because such a request is always granted and
  answered. It waits for that answer and for its outstanding SRAM reads
  before it acknowledges the flush or takes a new job.
* DELETE and POISON act only on a valid entry of the requester's own port. An
  aborted job's DELETE or POISON can arrive after its entry has expired and
  another port has claimed the slot, and it then changes nothing.
* The tracker counts ``dgram_complete`` when it takes the answer to a DELETE
  that removed its entry, also after an abort. The index answer therefore
  says whether the entry was removed.
* A port flush moves the epoch only after the tracker has acknowledged and
  none of the pair's writes is outside the queue.
* A storage reset is handled as a flush of every port, with the clear of the
  index in place of the epoch bump. Every running job is aborted. Its index
  requests are granted against the old table, and no other index request is
  granted until the clear. The index is cleared only when every job that was
  running at the reset has ended and no pair has a write outside the queue.
* A storage reset also aborts the release contexts. Every record of a release
  command that has not been streamed counts ``drop_poisoned``, and each
  context discards the answer to its outstanding read.
* A port's retired epoch value is freed only at the end of a sweep pass that
  started after the move and dropped none of its writes for an old-epoch
  entry of that port. A flush of a port that has inserted nothing since its
  last move keeps the epoch, because no entry of the port has the current
  value. A move onto a retired value is owed, and the index refuses the
  port's lookups and inserts until it is made.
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
(a job, with the crossing of its requests through the links, is far shorter
than 32 us, so it sees at most one step) plus 20 for the release context (the
egress credit cap of 73,728 byte times bounds its wait to 0.59 ms, which is
19 steps, and one more step for rounding). The total of 21 steps is within
the margin of 32.

A release command needs no rule of the model for its order against the
writes of its records. A tracker writes the command only after its own
descriptor read, which stands in the pair's link behind every earlier write
of the pair, so the record write has entered the queue before the command
exists. The rule that the tracker's request register is empty before it
writes a release command is therefore left to the link unit test of the
pair's SRAM port.

Changes for the pair links
--------------------------

The links changed the record model as follows, and the index pipeline model
only in its port flush.

.. list-table:: Changes for the pair links
   :header-rows: 1

   * - Before
     - After
   * - one SRAM queue of three requests shared by every requester
     - one link of three requests per pair, served in order, each request
       served as it enters the queue
   * - one release engine with a command FIFO of two
     - one release context per pair with two commands, reading through its
       pair's link
   * - an abort withdrew an index request that port A had not granted
     - an abort waits for the answer, and DELETE and POISON act only on an
       entry of their own port
   * - DELETE followed the last write-back into the queue
     - DELETE is granted only when no write of the pair is outside the queue
   * - the epoch bump waited for the tracker's acknowledge
     - it also waits until no write of the pair is outside the queue
   * - a storage reset aborted the trackers and cleared the index at once
     - the clear waits for the aborted jobs and for every write outside the
       queue, and new index work waits for the clear
   * - ``dgram_complete`` was counted by the index at the DELETE
     - it is counted by the tracker, where the RTL counts it, on a DELETE
       answer that removed the entry
   * - gtime advanced at any time
     - gtime waits while a link holds a write
   * - a port flush in the index model withdrew a request that port A had
       not granted
     - the request stays in the receive register and is granted

The second check passed in every configuration with every witness hit, and
``make model-broken`` caught every variant. The figures below come from the
``make model`` runs recorded in Protocol model runs, section Results after
the pair links, with three verifier threads.

.. list-table:: State counts and check times
   :header-rows: 1

   * - Configuration
     - Before the links
     - After the links
   * - ``record-timing``
     - 2,234,672 states, 44 s
     - 888,732 states, 18 s
   * - ``record-flush``
     - 3,455,717 states, 60 s
     - 1,372,328 states, 24 s
   * - ``record-reset``
     - 91,149 states, 1 s
     - 54,052 states, 1 s
   * - ``record-reset-pair``
     - 437,051 states, 7 s
     - 228,664 states, 4 s
   * - ``record-epoch``
     - 952,025 states, 13 s
     - 384,699 states, 5 s
   * - ``record-flush-reset``
     - not in ``make model`` (one run, 7,352,694 states, 293 s on one
       thread)
     - 3,696,649 states, 64 s
   * - ``index-table``
     - 1,194,316 states, 39 s
     - 1,194,316 states, 35 s
   * - ``index-keyed``
     - 513,360 states, 12 s
     - 513,360 states, 11 s
   * - ``index-flush``
     - 147,755 states, 4 s
     - 171,417 states, 5 s

The record model has fewer states than before, because a request no longer
waits in a shared queue once it has left its link. The time saved pays for
the ``record-flush-reset`` configuration.

Changes for the epoch moves
---------------------------

The index used to hold a port's epoch request until a whole clean sweep pass
had followed its previous move. It now answers every flush at once, and the
record model changed with it.

.. list-table:: Changes for the epoch moves
   :header-rows: 1

   * - Before
     - After
   * - a bump guard per port, cleared by a clean pass after the pass in
       progress, held the flush open
     - the flush is answered at once. The epoch moves if the port has
       inserted since its last move, and the value left stays retired until a
       clean pass that started after the move has ended
   * - one clean flag for the pass
     - one per port, cleared by a dropped write to an old-epoch entry of that
       port
   * - none
     - a move onto the retired value is owed, and the port's LOOKUP and
       INSERT are answered with a miss and a full table until it is made
   * - the ghost flag of a flushed datagram was set at the bump
     - it is set at every flush, and may meet the current epoch only while
       the move is owed
   * - ``record-epoch`` with one fragment per port
     - port 0 three fragments, so that a flush can find nothing to move, a
       second move can be owed and a fragment can be refused while it is

``make model`` passed in every configuration with every witness hit,
including the three new ones (a flush with nothing to move, an owed move and
a refused request), and ``make model-broken`` caught all 36 runs, among them
the three new variants. With port 1's fragment as well, ``record-epoch`` did
not finish in 300 s, so port 1 sends nothing there. The figures come from
Protocol model runs, section Results after the epoch moves.

.. list-table:: State counts and check times after the epoch moves
   :header-rows: 1

   * - Configuration
     - States and check time
   * - ``record-timing``
     - 888,732 states, 16 s
   * - ``record-flush``
     - 1,036,749 states, 15 s
   * - ``record-reset``
     - 54,512 states, 1 s
   * - ``record-reset-pair``
     - 235,377 states, 4 s
   * - ``record-epoch``
     - 1,196,938 states, 19 s
   * - ``record-flush-reset``
     - 2,843,550 states, 45 s
   * - ``index-table``
     - 1,194,316 states, 32 s
   * - ``index-keyed``
     - 513,360 states, 10 s
   * - ``index-flush``
     - 171,417 states, 4 s

Counterexamples and the rules they gave
---------------------------------------

Two counterexamples came from the design as first modelled. In the record
model, a tracker aborted by a port flush had left a POISON queued for port A.
The POISON was granted after the tracker's job had ended, when the entry had
expired and port 1's insert had claimed the slot, and it poisoned port 1's
new datagram. The rule was first the withdrawal of ungranted requests. The
links rule out a withdrawal, and the rule is now that DELETE and POISON act
only on a valid entry of their own port (record variant 13). In the index
pipeline model, tracker 1's LOOKUP read bank 0 in the cycle the sweep cleared
an expired entry there, and decided on undefined data. Had it been an INSERT,
it could have claimed the entry a second time and counted a second time-out.
The rule is the extra drop of the sweep write above.

Two more came from the second check, with the storage reset and the count of
completed datagrams as the RTL first had them after the link change.

A storage reset there cleared the index at once and let every running job
continue against the cleared index. Port 0 holds fragment 0 of a datagram
whose walk is paused. Fragment 1 arrives, and its LOOKUP is granted and
matches. The storage reset then clears the index, counts the datagram as
flushed and empties the ring. The LOOKUP answer still brings the old slot, and
the job reads the descriptor, completes the walk and writes a release command
for the held record. The record is streamed after the reset from a ring that
the pair's next jobs may already have written. A job whose INSERT was granted
just before the reset holds a new record for a datagram that is no longer in
the index, and a job whose DELETE arrives after the clear counts
``dgram_complete`` for a datagram already counted as flushed. The rule is the
storage reset of the decisions above (record variants 16, 17, 19 and 20).

The RTL counted ``dgram_complete`` on every DELETE answer of a running job,
and an aborted job counted nothing. A port flush that aborts a job whose
DELETE is already in its link then removes the entry without any count,
because the sweep no longer finds it. The rule is the count on a DELETE
answer that removed the entry, also after an abort (record variant 18).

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
     - the margin covers the tracker but not the release context
     - the release context reads a ring block that a new record reused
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
     - an aborted tracker does not wait for its index answer
     - the next job receives an index answer it does not expect
   * - record 11
     - a pass with a dropped write still frees the port's retired value
     - a flushed datagram matches again after the second move
   * - record 12
     - a storage reset leaves the release contexts running
     - a release context reads a ring block reused after the reset
   * - record 13
     - DELETE and POISON act on any valid entry of their slot
     - an aborted job's POISON or DELETE reaches a slot that port 1 reused
   * - record 14
     - the epoch bumps while a write of the pair is outside the queue
     - the flushed port's descriptor write lands after the other port's new
       descriptor in the same slot and overwrites it
   * - record 15
     - DELETE is granted while a write of the pair is outside the queue
     - the write-back overwrites the descriptor of the slot's next owner
   * - record 16
     - a new job's index request is granted before the storage clear
     - the job holds a record for a datagram that the clear removed
   * - record 17
     - the index is cleared at once and every running job continues
     - a job holds a record for a datagram that the clear removed, and (all
       errors) releases a record that the reset dropped
   * - record 18
     - ``dgram_complete`` is counted on the DELETE answer of a running job
       only
     - a datagram deleted during a flush is never counted
   * - record 19
     - the index is cleared while a write is outside the queue
     - a write from before the reset overwrites the descriptor of the slot's
       new owner
   * - record 20
     - the index is cleared before every job running at the reset has ended
     - an aborted job's INSERT creates an entry after the clear, and a later
       LOOKUP reads a descriptor that belongs to another datagram
   * - record 21
     - a flush moves the epoch onto a value that is still retired
     - a flushed datagram has the current epoch again
   * - record 22
     - a flush keeps the epoch although the port has inserted since its last
       move
     - a flushed datagram keeps the current epoch
   * - record 23
     - the index serves the LOOKUP and INSERT of a port whose move is owed
     - a flushed datagram matches a LOOKUP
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
access. The others are top-level cases in ``tests/cases``. Cases 11 and 12
come from the second check and are not yet written.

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
   in its index link, and port 1 then starts datagrams in the same bucket
   (the hash keys are chosen so that the keys collide). The old datagrams
   count ``dgram_flushed`` or ``dgram_complete`` once, port 1's datagrams
   complete with their shims, and the first fragment after the flush is
   handled as new.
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
#. A storage reset (``CONTROL`` bit 0) arrives while the release context
   streams a datagram of many held records. No frame after the reset carries
   bytes from before it, ``frag_released + drop_poisoned`` equals the held
   records of that datagram, and traffic after the reset is correct.
#. Two ports send fragments with the same source, destination and
   identification at the same time. They form two datagrams.
#. A storage reset arrives while a tracker's LOOKUP for the completing
   fragment of a datagram with held records is in the index pipeline, and in
   a second run while its INSERT for a new datagram is there. No held record
   from before the reset leaves after it, every datagram counts one of
   ``dgram_complete`` and ``dgram_flushed``, and the next fragments of the
   same key start a new datagram.
#. A port flush arrives while the completing fragment's DELETE is in the
   index link and the fragment has been refused by the egress credit. The
   datagram counts ``dgram_complete`` exactly once.

What the models leave out
-------------------------

* Datagrams have at most two fragments and one held record, and port 1 sends
  one fragment. Chains over three fragments, the 64-record limit and the walk
  rules are not modelled.
* Each release context serves one command at a time, with no egress credit
  refusal and no SRAM error, and an ``sram_clk`` reset that loses queued
  writes is not modelled.
* The links are FIFOs served in any interleaving. Their latency, credits and
  16-entry depth, the limit of 8 release reads per pair, the tracker's
  priority at the pair's port and the tracker's own request register are
  left to the link unit tests. The 2,048 cycles of the storage clear are not
  modelled, because the clear waits for its conditions anyway.
* Ages saturate at the margin. The 10-bit wrap of gtime is left out, so an
  entry that the sweep misses for 6.7 ms is not modelled.
* The record model has at most two flushes and one storage reset in one run,
  and the index pipeline model flushes port 0 only, once, always with a
  move.
* The index pipeline model has one bucket per bank and at most two keys per
  tracker, and its 2 x 2 table runs with one key per tracker. It leaves out
  POISON, which is a port A write to a held slot like DELETE, and the
  storage reset.
* The retired value, the owed move and the refusals are only in the record
  model, with one epoch bit, so one value can be retired. The 16 values of
  the hardware and its count of retired values are left to the index unit
  tests.
