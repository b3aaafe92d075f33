# Protocol models

BUILD ?= ../build/protocol
CHECK = BUILD=$(BUILD) sh ./check.sh

# Record protocol configurations
TIMING = FLUSHES=0 RESETS=0
FLUSH = JOBS=2 FLUSHES=1 RESETS=0
RESET = OTHER_JOBS=0 FLUSHES=0 RESETS=1
RESET_PAIR = JOBS=2 FLUSHES=0 RESETS=1
EPOCH = JOBS=3 OTHER_JOBS=0 FLUSHES=2 RESETS=0
FLUSH_RESET = JOBS=2 FLUSHES=1 RESETS=1

# Index pipeline configurations
TABLE = FLUSHES=0 KEYS=1
KEYED = FLUSHES=0 WAYS=1
FLUSHED = FLUSHES=1 WAYS=1 KEYS=1

.PHONY: rumur-check model model-record model-index model-broken model-broken-record model-broken-index

model: model-record model-index

# Name the package when the model checker is missing
rumur-check:
	@command -v rumur > /dev/null || { echo "model: rumur is not installed; install the Debian package rumur (apt-get install rumur)"; exit 1; }
	rumur --version

model-record: rumur-check
	$(CHECK) record-timing record pass - $(TIMING)
	$(CHECK) record-flush record pass - $(FLUSH)
	$(CHECK) record-reset record pass - $(RESET)
	$(CHECK) record-reset-pair record pass - $(RESET_PAIR)
	$(CHECK) record-epoch record pass - $(EPOCH)
	$(CHECK) record-flush-reset record pass - $(FLUSH_RESET)

model-index: rumur-check
	$(CHECK) index-table index_pipeline pass - $(TABLE)
	$(CHECK) index-keyed index_pipeline pass - $(KEYED)
	$(CHECK) index-flush index_pipeline pass - $(FLUSHED)

model-broken: model-broken-record model-broken-index

model-broken-record: rumur-check
	$(CHECK) record-broken-1 record first "a held record belongs to a datagram in the index" $(TIMING) BROKEN=1
	$(CHECK) record-broken-1-all record any "late write-back overwrote another datagram's descriptor" $(TIMING) BROKEN=1
	$(CHECK) record-broken-2 record first "release context read a ring block that was reused" $(TIMING) BROKEN=2
	$(CHECK) record-broken-3 record first "sweep cleared a slot that was reused" $(TIMING) BROKEN=3
	$(CHECK) record-broken-4 record first "every removed datagram is counted once" $(TIMING) BROKEN=4
	$(CHECK) record-broken-5 record first "late write-back overwrote another datagram's descriptor" $(TIMING) BROKEN=5
	$(CHECK) record-broken-6 record first "a held record belongs to a datagram in the index" $(FLUSH) BROKEN=6
	$(CHECK) record-broken-6-all record any "late write-back overwrote another datagram's descriptor" $(FLUSH) BROKEN=6
	$(CHECK) record-broken-7 record first "SRAM response that the tracker does not expect" $(FLUSH) BROKEN=7
	$(CHECK) record-broken-8 record first "a record being released has its command" $(RESET_PAIR) BROKEN=8
	$(CHECK) record-broken-9 record first "held record released twice" $(RESET_PAIR) BROKEN=9
	$(CHECK) record-broken-10 record first "index response that the tracker does not expect" $(FLUSH) BROKEN=10
	$(CHECK) record-broken-11 record first "a flushed datagram never matches again" $(EPOCH) BROKEN=11
	$(CHECK) record-broken-12 record first "release context read a ring block that was reused" $(RESET) BROKEN=12
	$(CHECK) record-broken-13 record first "DELETE or POISON reached a slot that was reused" $(FLUSH) BROKEN=13
	$(CHECK) record-broken-14 record first "a descriptor create overwrote a live datagram's descriptor" $(FLUSH) BROKEN=14
	$(CHECK) record-broken-15 record first "late write-back overwrote another datagram's descriptor" $(TIMING) BROKEN=15
	$(CHECK) record-broken-16 record first "a held record belongs to a datagram in the index" $(RESET_PAIR) BROKEN=16
	$(CHECK) record-broken-17 record first "a held record belongs to a datagram in the index" $(RESET) BROKEN=17
	$(CHECK) record-broken-17-all record any "a release command names a record that is no longer held" $(RESET) BROKEN=17
	$(CHECK) record-broken-18 record first "every removed datagram is counted once" $(FLUSH) BROKEN=18
	$(CHECK) record-broken-19 record first "a descriptor create overwrote a live datagram's descriptor" $(RESET_PAIR) BROKEN=19
	$(CHECK) record-broken-20 record first "descriptor read returned another datagram" $(RESET) BROKEN=20
	$(CHECK) record-broken-21 record first "a flushed datagram never matches again" $(EPOCH) BROKEN=21
	$(CHECK) record-broken-22 record first "a flushed datagram never matches again" $(EPOCH) BROKEN=22
	$(CHECK) record-broken-23 record first "a flushed datagram never matches again" $(EPOCH) BROKEN=23

model-broken-index: rumur-check
	$(CHECK) index-broken-1 index_pipeline first "insert claimed a slot that another tracker still holds" $(TABLE) BROKEN=1
	$(CHECK) index-broken-2 index_pipeline first "sweep cleared a live entry" $(TABLE) BROKEN=2
	$(CHECK) index-broken-2-all index_pipeline any "a lookup missed a completed insert" $(TABLE) BROKEN=2 SWEEP_CHECK=false
	$(CHECK) index-broken-3 index_pipeline first "port A decided on an entry that port B wrote" $(TABLE) BROKEN=3
	$(CHECK) index-broken-4 index_pipeline first "sweep acted on an entry that port A wrote" $(TABLE) BROKEN=4
	$(CHECK) index-broken-5 index_pipeline first "no tracker waits behind more than one other operation" $(TABLE) BROKEN=5
	$(CHECK) index-broken-6 index_pipeline first "insert claimed a slot that another tracker still holds" $(TABLE) BROKEN=6
	$(CHECK) index-broken-7 index_pipeline first "a held slot keeps its key" $(TABLE) BROKEN=7
	$(CHECK) index-broken-7-all index_pipeline any "a key never sits in two live slots" $(TABLE) BROKEN=7
	$(CHECK) index-broken-8 index_pipeline first "a held slot keeps its key" $(FLUSHED) BROKEN=8
