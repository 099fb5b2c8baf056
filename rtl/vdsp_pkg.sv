package vdsp_pkg;

  // units
  localparam int UNITS = 6;
  localparam logic [3:0] UNIT_LANES   = 4'd0;
  localparam logic [3:0] UNIT_ADDSUB  = 4'd1;
  localparam logic [3:0] UNIT_CORDIC  = 4'd2;
  localparam logic [3:0] UNIT_CODEGEN = 4'd3;
  localparam logic [3:0] UNIT_SIN     = 4'd4;
  localparam logic [3:0] UNIT_SOUT    = 4'd5;

  // banks
  localparam int DATA_BANKS = 16;
  localparam int BANK_WORDS = 256;

  // address patterns
  localparam logic [1:0] PAT_LINEAR   = 2'd0;
  localparam logic [1:0] PAT_STRIDED  = 2'd1;
  localparam logic [1:0] PAT_BITREV   = 2'd2;
  localparam logic [1:0] PAT_CONSTGEO = 2'd3;

  // bank set sizes
  localparam logic [1:0] SET_2  = 2'd0;
  localparam logic [1:0] SET_4  = 2'd1;
  localparam logic [1:0] SET_8  = 2'd2;
  localparam logic [1:0] SET_TW = 2'd3;

  // error codes
  localparam logic [3:0] ERR_UNIT    = 4'd1;
  localparam logic [3:0] ERR_SET     = 4'd2;
  localparam logic [3:0] ERR_OVERLAP = 4'd3;
  localparam logic [3:0] ERR_LENGTH  = 4'd4;
  localparam logic [3:0] ERR_NOPROD  = 4'd5;
  localparam logic [3:0] ERR_CHAIN   = 4'd6;

  // command word, bit 0 is unit[0]
  typedef struct packed {
    logic [31:0] param2;
    logic [15:0] param1;
    logic [15:0] param0;
    logic [3:0]  dst_shift;
    logic [3:0]  src_shift;
    logic [1:0]  dst_pattern;
    logic [1:0]  src_pattern;
    logic [11:0] length;
    logic        reserved;
    logic [3:0]  chain_unit;
    logic        chain;
    logic [5:0]  dst;
    logic [5:0]  src_b;
    logic [5:0]  src_a;
    logic [7:0]  tag;
    logic [3:0]  op;
    logic [3:0]  unit;
  } cmd_t;

endpackage
