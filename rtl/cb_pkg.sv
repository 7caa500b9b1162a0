// ============================================================================
// cb_pkg.sv
// Shared constants and message formats of the slice
// ============================================================================

package cb_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int CB_LINES      = 32;
  localparam int CB_TARGETS    = 8;
  localparam int CB_ADDR_W     = 40;
  localparam int CB_DATA_W     = 256;
  localparam int CB_STRB_W     = 32;
  localparam int CB_ID_W       = 4;

  localparam int QD_DEPTH      = 8;
  localparam int SRC_DEPTH     = 16;
  localparam int OP_DEPTH      = 8;
  localparam int MEM_REQ_DEPTH = 1;

  // --------------------------------------------------------------------------
  // Requesters on the memory port
  // --------------------------------------------------------------------------
  localparam logic [2:0] REQ_COMP  = 3'd0;
  localparam logic [2:0] REQ_BANK0 = 3'd1;

  // --------------------------------------------------------------------------
  // Command codes
  // --------------------------------------------------------------------------
  localparam logic [2:0] CMD_NONE              = 3'd0;
  localparam logic [2:0] CMD_FLUSH             = 3'd1;
  localparam logic [2:0] CMD_INVALIDATE        = 3'd2;
  localparam logic [2:0] CMD_FAST_CLEAR        = 3'd3;
  localparam logic [2:0] CMD_ELIMINATE         = 3'd4;
  localparam logic [2:0] CMD_TARGET_INVALIDATE = 3'd5;

  // --------------------------------------------------------------------------
  // Formats, factors and operations
  // --------------------------------------------------------------------------
  localparam logic [1:0] FMT_RGBA8   = 2'd0;
  localparam logic [1:0] FMT_SRGB    = 2'd1;
  localparam logic [1:0] FMT_RGBA16F = 2'd2;

  localparam logic [4:0] BF_ZERO          = 5'd0;
  localparam logic [4:0] BF_ONE           = 5'd1;
  localparam logic [4:0] BF_SRC_COLOR     = 5'd2;
  localparam logic [4:0] BF_INV_SRC_COLOR = 5'd3;
  localparam logic [4:0] BF_SRC_ALPHA     = 5'd4;
  localparam logic [4:0] BF_INV_SRC_ALPHA = 5'd5;
  localparam logic [4:0] BF_DEST_ALPHA    = 5'd6;
  localparam logic [4:0] BF_INV_DEST_ALPHA= 5'd7;
  localparam logic [4:0] BF_DEST_COLOR    = 5'd8;
  localparam logic [4:0] BF_INV_DEST_COLOR= 5'd9;
  localparam logic [4:0] BF_SRC_ALPHA_SAT = 5'd10;
  localparam logic [4:0] BF_BLEND_FACTOR  = 5'd11;
  localparam logic [4:0] BF_INV_BLEND_FACTOR = 5'd12;

  localparam logic [2:0] BOP_ADD          = 3'd0;
  localparam logic [2:0] BOP_SUBTRACT     = 3'd1;
  localparam logic [2:0] BOP_REV_SUBTRACT = 3'd2;
  localparam logic [2:0] BOP_MIN          = 3'd3;
  localparam logic [2:0] BOP_MAX          = 3'd4;

  // --------------------------------------------------------------------------
  // Per-target register words (index within the 0x40 block)
  // --------------------------------------------------------------------------
  localparam logic [3:0] TW_COLOR_BASE_LO = 4'd0;
  localparam logic [3:0] TW_COLOR_BASE_HI = 4'd1;
  localparam logic [3:0] TW_FMASK_BASE_LO = 4'd2;
  localparam logic [3:0] TW_FMASK_BASE_HI = 4'd3;
  localparam logic [3:0] TW_CMASK_BASE_LO = 4'd4;
  localparam logic [3:0] TW_CMASK_BASE_HI = 4'd5;
  localparam logic [3:0] TW_SIZE          = 4'd6;
  localparam logic [3:0] TW_FORMAT        = 4'd7;
  localparam logic [3:0] TW_BLEND         = 4'd8;
  localparam logic [3:0] TW_LOGIC_OP      = 4'd9;
  localparam logic [3:0] TW_CLEAR_LO      = 4'd10;
  localparam logic [3:0] TW_CLEAR_HI      = 4'd11;
  localparam logic [3:0] TW_CONST_LO      = 4'd12;
  localparam logic [3:0] TW_CONST_HI      = 4'd13;
  localparam logic [3:0] TW_CLEAR_PACK_LO = 4'd14;
  localparam logic [3:0] TW_CLEAR_PACK_HI = 4'd15;

  // --------------------------------------------------------------------------
  // Decoded target state, as kept in each shadow copy
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [39:6]  color_base;
    logic [39:9]  fmask_base;
    logic [39:5]  cmask_base;
    logic [11:0]  pitch;
    logic [11:0]  height;
    logic [1:0]   format;
    logic [2:0]   samples_log2;
    logic [1:0]   frags_log2;
    logic         blend_en;
    logic [4:0]   src_color_factor;
    logic [4:0]   dst_color_factor;
    logic [2:0]   color_op;
    logic [4:0]   src_alpha_factor;
    logic [4:0]   dst_alpha_factor;
    logic [2:0]   alpha_op;
    logic [3:0]   write_mask;
    logic         logic_op_en;
    logic [3:0]   logic_op;
    logic [63:0]  clear_color;
    logic [63:0]  blend_const;
    logic [63:0]  clear_packed;
  } target_cfg_t;

  // --------------------------------------------------------------------------
  // top -> comp: quad descriptors and command tokens
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic         token;
    logic [2:0]   cmd;
    logic [2:0]   target;
    logic [23:0]  tile;
    logic [3:0]   quad;
    logic [63:0]  coverage;
    logic [7:0]   stamp;
  } quad_desc_t;

  // --------------------------------------------------------------------------
  // comp -> bank: fragment operations
  // --------------------------------------------------------------------------
  localparam logic [1:0] OP_BLEND = 2'd0;
  localparam logic [1:0] OP_POP   = 2'd1;
  localparam logic [1:0] OP_TOKEN = 2'd2;

  typedef struct packed {
    logic [1:0]   kind;
    logic         last;
    logic         fresh;
    logic         claim;
    logic [2:0]   cmd;
    logic [2:0]   target;
    logic [23:0]  tile;
    logic [3:0]   quad;
    logic [2:0]   src_frag;
    logic [2:0]   dst_frag;
    logic [7:0]   stamp;
  } bank_op_t;

  // --------------------------------------------------------------------------
  // partition -> top: memory requests, one beat a message
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic         write;
    logic [39:0]  addr;
    logic [1:0]   len;
    logic         tag;
    logic         last;
    logic [255:0] data;
    logic [31:0]  strb;
  } mem_req_t;

endpackage
