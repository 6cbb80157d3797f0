package bbr_tb_pkg;

  // register map
  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_CTRL          = 12'h004;
  localparam logic [11:0] REG_STATUS        = 12'h008;
  localparam logic [11:0] REG_SMP_LINE      = 12'h010;
  localparam logic [11:0] REG_SMP_U0        = 12'h014;
  localparam logic [11:0] REG_SMP_V0        = 12'h018;
  localparam logic [11:0] REG_SMP_DU        = 12'h01C;
  localparam logic [11:0] REG_SMP_DV        = 12'h020;
  localparam logic [11:0] REG_SMP_PUSH      = 12'h024;
  localparam logic [11:0] REG_SMP_LEVEL     = 12'h028;
  localparam logic [11:0] REG_CORR_WIN_X    = 12'h040;
  localparam logic [11:0] REG_CORR_AC_MIN   = 12'h044;
  localparam logic [11:0] REG_CORR_PR_MIN   = 12'h048;
  localparam logic [11:0] REG_CORR_FLOOR    = 12'h04C;
  localparam logic [11:0] REG_CORR_STEP     = 12'h050;
  localparam logic [11:0] REG_CORR_COUNT    = 12'h054;
  localparam logic [11:0] REG_CORR_LAST     = 12'h058;
  localparam logic [11:0] REG_CORR_CAUSE    = 12'h05C;
  localparam logic [11:0] REG_CORR_INTERVAL = 12'h060;
  localparam logic [11:0] REG_TARGET1       = 12'h064;

  localparam logic [31:0] ID_VALUE     = 32'h4D42_0100;
  localparam logic [31:0] IDCODE_VALUE = 32'h1BB2_D001;

  // tap instructions
  localparam logic [3:0] IR_IDCODE    = 4'b0001;
  localparam logic [3:0] IR_BYPASS    = 4'b1111;
  localparam logic [3:0] IR_BIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_BIST_STAT = 4'b1001;
  localparam int BIST_STAT_BITS = 242;

  localparam int COLUMNS = 1024;
  localparam int SLOT_LINES = 46;

  // register table: address, access, reset value, implemented bits
  typedef struct {
    logic [11:0] address;
    bit          writable;
    logic [31:0] reset_value;
    logic [31:0] mask;
  } register_t;

  localparam int REGISTER_COUNT = 21;

  function automatic register_t register_entry(int index);
    register_t entry;
    case (index)
      0:  entry = '{REG_ID,            1'b0, ID_VALUE,      32'hFFFF_FFFF};
      1:  entry = '{REG_CTRL,          1'b1, 32'h0,         32'h0000_000F};
      2:  entry = '{REG_STATUS,        1'b0, 32'h0,         32'hFFFF_000F};
      3:  entry = '{REG_SMP_LINE,      1'b1, 32'h0,         32'h0000_FFFF};
      4:  entry = '{REG_SMP_U0,        1'b1, 32'h0,         32'hFFFF_FFFF};
      5:  entry = '{REG_SMP_V0,        1'b1, 32'h0,         32'hFFFF_FFFF};
      6:  entry = '{REG_SMP_DU,        1'b1, 32'h0,         32'hFFFF_FFFF};
      7:  entry = '{REG_SMP_DV,        1'b1, 32'h0,         32'hFFFF_FFFF};
      8:  entry = '{REG_SMP_LEVEL,     1'b0, 32'h0,         32'h0000_FFFF};
      9:  entry = '{REG_CORR_WIN_X,    1'b1, 32'd496,       32'h0000_03FF};
      10: entry = '{REG_CORR_AC_MIN,   1'b1, 32'h0000_0100, 32'hFFFF_FFFF};
      11: entry = '{REG_CORR_PR_MIN,   1'b1, 32'h0000_0800, 32'h0000_FFFF};
      12: entry = '{REG_CORR_FLOOR,    1'b1, 32'h0000_0040, 32'h00FF_FFFF};
      13: entry = '{REG_CORR_STEP,     1'b1, 32'h0200_0200, 32'hFFFF_FFFF};
      14: entry = '{REG_CORR_COUNT,    1'b0, 32'h0,         32'hFFFF_FFFF};
      15: entry = '{REG_CORR_LAST,     1'b0, 32'h0,         32'hFFFF_FFFF};
      16: entry = '{REG_CORR_CAUSE,    1'b0, 32'h0,         32'h0000_000F};
      17: entry = '{REG_CORR_INTERVAL, 1'b0, 32'h0,         32'hFFFF_FFFF};
      18: entry = '{REG_TARGET1,       1'b0, 32'h0,         32'hFFFF_FFFF};
      19: entry = '{12'h068,           1'b0, 32'h0,         32'hFFFF_FFFF};
      default: entry = '{12'h06C,      1'b0, 32'h0,         32'hFFFF_FFFF};
    endcase
    return entry;
  endfunction

  // texture T(x, y), modulo 2^32 throughout
  function automatic logic [15:0] texture(logic [31:0] x, logic [31:0] y);
    logic [31:0] h;
    h = (x * 32'h9E37_79B1) ^ (y * 32'h85EB_CA77);
    h = h ^ (h >> 15);
    h = h * 32'h2C1B_3C6D;
    h = h ^ (h >> 12);
    return h[15:0];
  endfunction

  // source image of one band: kind, displacement and band index as in image.hex
  function automatic logic [15:0] source_pixel(logic [31:0] kind, logic [31:0] ex, logic [31:0] ey,
                                               logic [31:0] band, logic [31:0] x, logic [31:0] y);
    case (kind)
      32'd0:   return texture(x + ex, y + ey);
      32'd1:   return 16'd20000;
      32'd2:   return 16'hFFFF;
      default: return texture(x + 32'd7919, y + 32'd104729 + band);
    endcase
  endfunction

  // reflected crc-32, one pixel, low byte first
  function automatic logic [31:0] crc32_pixel(logic [31:0] crc, logic [15:0] pixel);
    logic [31:0] value;
    value = crc ^ {16'd0, pixel};
    for (int i = 0; i < 16; i++)
      value = value[0] ? ((value >> 1) ^ 32'hEDB8_8320) : (value >> 1);
    return value;
  endfunction

endpackage
