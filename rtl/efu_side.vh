// ----------------------------------------------------------------------------
// efu_side.vh : element side-band fields from reduction to reconstruction
// ----------------------------------------------------------------------------

`ifndef EFU_SIDE_VH
`define EFU_SIDE_VH

`define EFU_SIDE_W 33

// field positions
`define EFU_SIDE_TAG            7:0
`define EFU_SIDE_SPECIAL        8
`define EFU_SIDE_SPECIAL_VALUE  10:9
`define EFU_SIDE_SIGN           11
`define EFU_SIDE_SPECIAL_FLAGS  16:12
`define EFU_SIDE_OOR            17
`define EFU_SIDE_ALIGN          19:18
`define EFU_SIDE_LOG_E          20
`define EFU_SIDE_SCALE          32:21

// special values
`define EFU_SPECIAL_ZERO        2'd0
`define EFU_SPECIAL_INFINITY    2'd1
`define EFU_SPECIAL_NAN         2'd2
`define EFU_SPECIAL_ONE         2'd3

// alignment of p against the constant, by fraction bits of p
`define EFU_ALIGN_FP64          2'd0
`define EFU_ALIGN_FP65          2'd1
`define EFU_ALIGN_FP62          2'd2
`define EFU_ALIGN_FP59          2'd3

`endif
