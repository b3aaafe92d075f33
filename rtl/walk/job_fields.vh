// Fragment job fields

`ifndef JOB_FIELDS_VH
`define JOB_FIELDS_VH

// Bit ranges, least significant field first
`define JOB_ADDR        11:0
`define JOB_WORDS       20:12
`define JOB_LEN         31:21
`define JOB_L3          36:32
`define JOB_DATA_POS    47:37
`define JOB_DATA_LEN    58:48
`define JOB_OFFSET      71:59
`define JOB_MORE        72
`define JOB_ID          104:73
`define JOB_STAMP       136:105
`define JOB_GTIME       146:137
`define JOB_WALK        148:147
`define JOB_NH          156:149
`define JOB_NEXT        169:157
`define JOB_PROTO       177:170
`define JOB_ULP         209:178
`define JOB_SEQ         225:210
`define JOB_BITS        226

// Walk results
`define WALK_NONE       2'd0
`define WALK_PAUSED     2'd1
`define WALK_DONE       2'd2
`define WALK_MALFORMED  2'd3

// CT charge fields
`define CHARGE_LEN      10:0
`define CHARGE_STAMP    42:11
`define CHARGE_SEQ      58:43
`define CHARGE_BITS     59

`endif
