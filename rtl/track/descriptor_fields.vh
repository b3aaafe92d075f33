// Datagram descriptor fields

`ifndef DESCRIPTOR_FIELDS_VH
`define DESCRIPTOR_FIELDS_VH

// Identification in descriptor word 4; words 0 to 3 hold the source and destination
`define DESC_ID                 63:32

// Mutable state, 224 bits: word 4 [31:0] is state [31:0], words 5 to 7 are state [95:32], [159:96] and [223:160]
`define DESC_STATE_BITS         224

// Word 4
`define DESC_POISON             0
`define DESC_WALK               2:1
`define DESC_HOLE_COUNT         4:3
`define DESC_RECORDS            11:5
`define DESC_LAST               28:12

// Word 5
`define DESC_HOLE0              57:32
`define DESC_HOLE1              83:58
`define DESC_HOLES01            83:32

// Word 6: the two candidate records while the walk is open, its result once it is done
`define DESC_CANDIDATE0         125:96
`define DESC_CANDIDATE1         155:126
`define DESC_CANDIDATES         155:96
`define DESC_DONE_PROTO         103:96
`define DESC_DONE_ULP           135:104

// Word 7
`define DESC_HOLE2              185:160
`define DESC_PAUSE_NH           193:186
`define DESC_PAUSE_X            206:194
`define DESC_PAUSE_K            208:207
`define DESC_PAUSE_E            221:209

// Walk codes
`define DESC_WALK_NONE          2'd0
`define DESC_WALK_PAUSED        2'd1
`define DESC_WALK_DONE          2'd2

// One hole, within a 26-bit hole field; a last unit of 8191 is the open end
`define HOLE_FIRST              25:13
`define HOLE_LAST               12:0
`define HOLE_OPEN_END           13'd8191

// One candidate record, within a 30-bit candidate field; offset 0 means empty
`define CANDIDATE_OFFSET        29:17
`define CANDIDATE_ADDRESS       16:0

// Held record header, SRAM word 0 of a record
`define RECORD_PREV             63:47
`define RECORD_LEN              46:36
`define RECORD_DATA_POS         35:25
`define RECORD_OFFSET           24:12
`define RECORD_DATA_LEN         11:1
`define RECORD_MORE             0

`endif
