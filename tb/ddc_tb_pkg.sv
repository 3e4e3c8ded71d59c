// ============================================================================
// ddc_tb_pkg.sv
// Reference arithmetic of the engine for the testbench
// ============================================================================

package ddc_tb_pkg;

  // Channel count and case folder of the level under test
`ifdef DDC_LEVEL_C4
  localparam int    CHANNELS  = 4;
  localparam string CASE_ROOT = "tests/cases/c4/";
`else
  localparam int    CHANNELS  = 3;
  localparam string CASE_ROOT = "tests/cases/";
`endif

  // Register map
  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_STATUS     = 12'h004;
  localparam logic [11:0] ADDR_APPLY      = 12'h008;
  localparam logic [11:0] ADDR_APPLY_TIME = 12'h00C;
  localparam logic [11:0] ADDR_COEF       = 12'h040;
  localparam logic [11:0] ADDR_CHANNEL    = 12'h100;

  localparam int REG_FREQ     = 0;
  localparam int REG_PHASE    = 1;
  localparam int REG_AMPL     = 2;
  localparam int REG_DELAY    = 3;
  localparam int REG_CTRL     = 4;
  localparam int REG_BASELINE = 5;
  localparam int REG_THRESH   = 6;
  localparam int REG_RECORD   = 7;

  // Arctangent table in units of 2^-20 turns
  localparam int ATAN [16] = '{131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
                               652, 326, 163, 81, 41, 20, 10, 5};

  // Fixed filter coefficients
  localparam int CIC_TAPS = 29;
  localparam int CIC_COEF [29] = '{1, 4, 10, 20, 35, 56, 84, 120, 161, 204, 246, 284, 315, 336,
                                   344,
                                   336, 315, 284, 246, 204, 161, 120, 84, 56, 35, 20, 10, 4, 1};
  localparam int HB1_TAPS = 11;
  localparam int HB1_COEF [11] = '{307, 0, -5779, 0, 38240, 65536, 38240, 0, -5779, 0, 307};
  localparam int HB2_TAPS = 15;
  localparam int HB2_COEF [15] = '{-219, 0, 2257, 0, -9055, 0, 39785, 65536, 39785, 0, -9055, 0,
                                   2257, 0, -219};

  // Two's complement wrap to a width
  function automatic longint wrap(input longint value, input int bits);
    longint modulus;
    longint result;
    modulus = longint'(1) << bits;
    result = value & (modulus - 1);
    if (result >= (modulus >> 1)) begin
      result = result - modulus;
    end
    return result;
  endfunction

  // Clamp to a signed width
  function automatic longint saturate(input longint value, input int bits);
    longint high;
    high = (longint'(1) << (bits - 1)) - 1;
    if (value > high) begin
      return high;
    end
    if (value < -high - 1) begin
      return -high - 1;
    end
    return value;
  endfunction

  // Bit-exact rotator
  function automatic void cordic(input int x_in, input int y_in, input logic [31:0] angle,
                                 output int x_out, output int y_out);
    int a;
    int quadrant;
    int z;
    longint x;
    longint y;
    longint x_next;
    longint y_next;
    a = int'(angle[31:12]);
    quadrant = ((a + 131072) % 1048576) >> 18;
    z = int'(wrap(longint'(a) - longint'(quadrant) * 262144, 20));
    case (quadrant)
      0: begin
        x = longint'(x_in) * 16;
        y = longint'(y_in) * 16;
      end
      1: begin
        x = -longint'(y_in) * 16;
        y = longint'(x_in) * 16;
      end
      2: begin
        x = -longint'(x_in) * 16;
        y = -longint'(y_in) * 16;
      end
      default: begin
        x = longint'(y_in) * 16;
        y = -longint'(x_in) * 16;
      end
    endcase
    x = wrap(x, 22);
    y = wrap(y, 22);
    for (int i = 0; i < 16; i++) begin
      if (z >= 0) begin
        x_next = x - (y >>> i);
        y_next = y + (x >>> i);
        z = z - ATAN[i];
      end else begin
        x_next = x + (y >>> i);
        y_next = y - (x >>> i);
        z = z + ATAN[i];
      end
      x = wrap(x_next, 22);
      y = wrap(y_next, 22);
      z = int'(wrap(longint'(z), 20));
    end
    x_out = int'(wrap((x + 8) >>> 4, 18));
    y_out = int'(wrap((y + 8) >>> 4, 18));
  endfunction

  // Squared distance from the baseline
  function automatic longint distance(input int sample_i, input int sample_q,
                                      input int base_i, input int base_q);
    longint diff_i;
    longint diff_q;
    longint sum;
    diff_i = wrap(longint'(sample_i) - longint'(base_i), 17);
    diff_q = wrap(longint'(sample_q) - longint'(base_q), 17);
    sum = diff_i * diff_i + diff_q * diff_q;
    if (sum > 64'd4294967295) begin
      sum = 64'd4294967295;
    end
    return sum;
  endfunction

  // Channel register address
  function automatic logic [11:0] channel_address(input int channel, input int register);
    return ADDR_CHANNEL + 12'(channel * 32) + 12'(register * 4);
  endfunction

endpackage
