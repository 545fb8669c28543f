module bps_cordic_rotate
  import bps_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                rst_released,
  input  logic                test_enable,
  input  logic                symbol_valid,
  input  logic [SAMPLE_W-1:0] sample_i,
  input  logic [SAMPLE_W-1:0] sample_q,
  input  logic [RING_W-1:0]   ring,
  input  logic [MODCOD_W-1:0] modcod,
  input  logic [ANGLE_W-1:0]  phase,
  output logic                m_axis_tvalid,
  output logic [47:0]         m_axis_tdata
);

  localparam int STAGES = CORDIC_STEPS / 2;
  localparam int FIRST = 39;
  localparam int GAIN = FIRST + STAGES;
  localparam int ROUND = GAIN + 1;

  // x and y stay within +-19,100 and z within +-8,192, so these widths hold
  // every value of the specified 17 and 18-bit arithmetic exactly and shorten
  // the carries
  localparam int XY_W = CORDIC_W - 1;
  localparam int Z_W = CORDIC_Z_W - 3;
  // angle of each iteration, in 2^-16 turn
  function automatic logic signed [Z_W-1:0] atan(int step);
    case (step)
      0: return Z_W'(8192);
      1: return Z_W'(4836);
      2: return Z_W'(2555);
      3: return Z_W'(1297);
      4: return Z_W'(651);
      5: return Z_W'(326);
      6: return Z_W'(163);
      7: return Z_W'(81);
      8: return Z_W'(41);
      9: return Z_W'(20);
      10: return Z_W'(10);
      11: return Z_W'(5);
      12: return Z_W'(3);
      default: return Z_W'(1);
    endcase
  endfunction

  // the output is the gain product over 2^17
  localparam int OUTPUT_SHIFT = 17;
  localparam int PRODUCT_W = XY_W + $clog2(CORDIC_GAIN_INV);
  localparam int HIGH_W = PRODUCT_W - OUTPUT_SHIFT + 1;
  localparam logic signed [HIGH_W-1:0] SAMPLE_MAX = HIGH_W'(2047);
  localparam logic signed [HIGH_W-1:0] SAMPLE_MIN = -HIGH_W'(2048);

  function automatic logic signed [PRODUCT_W-1:0] gain(logic signed [XY_W-1:0] value);
    logic signed [PRODUCT_W-1:0] wide;
    wide = PRODUCT_W'(value);
    return (wide <<< 14) + (wide <<< 12) - (wide <<< 9) - (wide <<< 6) - (wide <<< 2) - (wide <<< 1);
  endfunction

  // carry-save row; the free bit 0 of the carry word adds one more unit
  function automatic logic [2*XY_W-1:0] compress(logic [XY_W-1:0] first, logic [XY_W-1:0] second,
                                                 logic [XY_W-1:0] third, logic unit);
    logic [XY_W-1:0] sum;
    logic [XY_W-2:0] majority;
    sum = first ^ second ^ third;
    majority = (XY_W - 1)'((first & second) | (third & (first | second)));
    return {sum, majority, unit};
  endfunction

  typedef struct packed {
    logic [MODCOD_W-1:0] modcod;
    logic [ANGLE_W-1:0]  phase;
    logic [RING_W-1:0]   ring;
  } tag_t;

  logic [ROUND:FIRST+1]        valid_reg;
  logic                        output_valid;
  logic [ROUND:FIRST]          valid;

  logic signed [XY_W-1:0]      x_in;
  logic signed [XY_W-1:0]      y_in;
  logic [1:0]                  quarter;
  logic signed [ANGLE_W-3:0]   residue;
  logic signed [XY_W-1:0]      x_start;
  logic signed [XY_W-1:0]      y_start;
  logic signed [Z_W-1:0]       z_start;

  logic signed [XY_W-1:0]      x_stage [FIRST:GAIN];
  logic signed [XY_W-1:0]      y_stage [FIRST:GAIN];
  logic signed [Z_W-1:0]       z_stage [FIRST:GAIN-1];
  logic                        turn_stage [FIRST:GAIN-1];
  tag_t                        tag_stage [FIRST:ROUND];

  logic                        gain_clk;
  logic signed [PRODUCT_W-1:0] x_product;
  logic signed [PRODUCT_W-1:0] y_product;
  logic signed [HIGH_W-1:0]    x_high;
  logic signed [HIGH_W-1:0]    y_high;
  logic                        x_sticky;
  logic                        y_sticky;
  tag_t                        tag_gain;

  logic                        round_clk;
  logic signed [HIGH_W-1:0]    x_sum;
  logic signed [HIGH_W-1:0]    y_sum;
  logic signed [HIGH_W-1:0]    x_rounded;
  logic signed [HIGH_W-1:0]    y_rounded;
  logic [SAMPLE_W-1:0]         x_out;
  logic [SAMPLE_W-1:0]         y_out;

  // valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_reg <= '0;
      output_valid <= 1'b0;
    end else begin
      valid_reg <= valid[ROUND-1:FIRST];
      output_valid <= valid[ROUND];
    end
  end

  // The synchronous reset reaches the output valid three edges after rst_n
  // falls, so the synchronizer's asynchronous stage holds TVALID low from the
  // fall, as AXI4-Stream asks of a master in reset.
  assign m_axis_tvalid = output_valid & rst_released;

  assign valid = {valid_reg, symbol_valid};

  // inputs times four
  assign x_in = XY_W'(signed'(sample_i)) <<< 2;
  assign y_in = XY_W'(signed'(sample_q)) <<< 2;

  // the phase splits into the nearest quarter turn and a residue in [-2048, 2047]
  assign quarter = phase[ANGLE_W-1:ANGLE_W-2] + 2'(phase[ANGLE_W-3]);
  assign residue = phase[ANGLE_W-3:0];

  // exact quarter turns, clockwise
  always_comb begin
    case (quarter)
      2'd1: begin
        x_start = y_in;
        y_start = -x_in;
      end
      2'd2: begin
        x_start = -x_in;
        y_start = -y_in;
      end
      2'd3: begin
        x_start = -y_in;
        y_start = x_in;
      end
      default: begin
        x_start = x_in;
        y_start = y_in;
      end
    endcase
  end

  assign z_start = -(Z_W'(residue) <<< 2);

  assign x_stage[FIRST] = x_start;
  assign y_stage[FIRST] = y_start;
  assign z_stage[FIRST] = z_start;
  assign tag_stage[FIRST] = {modcod, phase, ring};

  // two iterations per cycle
  // The turns depend on z alone, so both turns of a stage come from flops.
  // A shifted sum splits as (a + b) >>> k = (a >>> k) + (b >>> k) + the carry
  // out of the low k bits of a + b. That merges both iterations of an axis
  // into one carry-save sum, one carry chain deep instead of two.
  assign turn_stage[FIRST] = (z_start >= 0 ? z_start - atan(0) : z_start + atan(0)) >= 0;

  for (genvar cycle = FIRST; cycle < GAIN; cycle++) begin : g_cycle
    localparam int STEP = 2 * (cycle - FIRST);
    localparam int NEXT = STEP + 1;

    logic                   turn;
    logic                   turn_next;
    logic signed [XY_W-1:0] x_shift;
    logic signed [XY_W-1:0] y_shift;
    logic signed [XY_W-1:0] x_step;
    logic signed [XY_W-1:0] y_step;
    logic signed [XY_W-1:0] x_next_shift;
    logic signed [XY_W-1:0] y_next_shift;
    logic signed [XY_W-1:0] x_step_shift;
    logic signed [XY_W-1:0] y_step_shift;
    logic                   x_step_carry;
    logic                   y_step_carry;
    logic [NEXT:0]          x_low_sum;
    logic [NEXT:0]          y_low_sum;
    logic [XY_W-1:0]        x_first_sum;
    logic [XY_W-1:0]        x_first_carry;
    logic [XY_W-1:0]        x_second_sum;
    logic [XY_W-1:0]        x_second_carry;
    logic [XY_W-1:0]        y_first_sum;
    logic [XY_W-1:0]        y_first_carry;
    logic [XY_W-1:0]        y_second_sum;
    logic [XY_W-1:0]        y_second_carry;
    logic signed [XY_W-1:0] x_work;
    logic signed [XY_W-1:0] y_work;
    logic                   stage_clk;
    logic signed [XY_W-1:0] x_reg;
    logic signed [XY_W-1:0] y_reg;
    tag_t                   tag_reg;

    // turn positive while z >= 0
    assign turn = z_stage[cycle] >= 0;
    assign turn_next = turn_stage[cycle];

    // Every shift has a signal of its own, because an unsigned operand in the
    // same expression would turn it into a logical shift.
    assign x_shift = x_stage[cycle] >>> STEP;
    assign y_shift = y_stage[cycle] >>> STEP;

    // first iteration as x + x_step + x_step_carry, and the same for y
    assign x_step = y_shift ^ {XY_W{turn}};
    assign y_step = x_shift ^ {XY_W{!turn}};
    assign x_step_carry = turn;
    assign y_step_carry = !turn;

    // carries out of the bits that the second shift drops
    assign x_low_sum = (NEXT + 1)'(x_stage[cycle][NEXT-1:0]) + (NEXT + 1)'(x_step[NEXT-1:0])
                       + (NEXT + 1)'(x_step_carry);
    assign y_low_sum = (NEXT + 1)'(y_stage[cycle][NEXT-1:0]) + (NEXT + 1)'(y_step[NEXT-1:0])
                       + (NEXT + 1)'(y_step_carry);

    // second iteration on the split terms of the first
    assign x_next_shift = x_stage[cycle] >>> NEXT;
    assign y_next_shift = y_stage[cycle] >>> NEXT;
    assign x_step_shift = x_step >>> NEXT;
    assign y_step_shift = y_step >>> NEXT;
    assign {x_first_sum, x_first_carry} =
      compress(x_stage[cycle], x_step, y_next_shift ^ {XY_W{turn_next}}, x_step_carry);
    assign {x_second_sum, x_second_carry} =
      compress(x_first_sum, x_first_carry, y_step_shift ^ {XY_W{turn_next}}, turn_next);
    assign x_work = x_second_sum + x_second_carry + XY_W'(y_low_sum[NEXT] ^ turn_next);

    assign {y_first_sum, y_first_carry} =
      compress(y_stage[cycle], y_step, x_next_shift ^ {XY_W{!turn_next}}, y_step_carry);
    assign {y_second_sum, y_second_carry} =
      compress(y_first_sum, y_first_carry, x_step_shift ^ {XY_W{!turn_next}}, !turn_next);
    assign y_work = y_second_sum + y_second_carry + XY_W'(x_low_sum[NEXT] ^ !turn_next);

    bps_clock_gate u_gate (
      .clk         (clk),
      .enable      (valid[cycle]),
      .reset       (rst),
      .test_enable (test_enable),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      x_reg <= x_work;
      y_reg <= y_work;
      tag_reg <= tag_stage[cycle];
    end

    assign x_stage[cycle+1] = x_reg;
    assign y_stage[cycle+1] = y_reg;
    assign tag_stage[cycle+1] = tag_reg;

    // the angle and the second turn of the next stage, spent after the last iteration
    if (cycle < GAIN - 1) begin : g_angle
      logic signed [Z_W-1:0] z_first;
      logic signed [Z_W-1:0] z_work;
      logic signed [Z_W-1:0] z_reg;
      logic                  turn_reg;

      assign z_first = turn ? z_stage[cycle] - atan(STEP) : z_stage[cycle] + atan(STEP);
      assign z_work = turn_next ? z_first - atan(NEXT) : z_first + atan(NEXT);

      always_ff @(posedge stage_clk) begin
        z_reg <= z_work;
        turn_reg <= (z_work >= 0 ? z_work - atan(NEXT+1) : z_work + atan(NEXT+1)) >= 0;
      end

      assign z_stage[cycle+1] = z_reg;
      assign turn_stage[cycle+1] = turn_reg;
    end
  end

  // gain correction, 19898 = 2^14 + 2^12 - 2^9 - 2^6 - 2^2 - 2^1 in signed digits
  assign x_product = gain(x_stage[GAIN]);
  assign y_product = gain(y_stage[GAIN]);

  bps_clock_gate u_gain_gate (
    .clk         (clk),
    .enable      (valid[GAIN]),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (gain_clk)
  );

  // rounding needs only the bits from the half step up and a sticky bit below
  always_ff @(posedge gain_clk) begin
    x_high <= x_product[PRODUCT_W-1:OUTPUT_SHIFT-1];
    y_high <= y_product[PRODUCT_W-1:OUTPUT_SHIFT-1];
    x_sticky <= |x_product[OUTPUT_SHIFT-2:0];
    y_sticky <= |y_product[OUTPUT_SHIFT-2:0];
    tag_gain <= tag_stage[GAIN];
  end

  assign tag_stage[ROUND] = tag_gain;

  // nearest, ties away from zero
  assign x_sum = x_high + HIGH_W'(!x_high[HIGH_W-1] || x_sticky);
  assign y_sum = y_high + HIGH_W'(!y_high[HIGH_W-1] || y_sticky);
  assign x_rounded = x_sum >>> 1;
  assign y_rounded = y_sum >>> 1;

  // saturation
  always_comb begin
    if (x_rounded > SAMPLE_MAX) begin
      x_out = SAMPLE_W'(SAMPLE_MAX);
    end else if (x_rounded < SAMPLE_MIN) begin
      x_out = SAMPLE_W'(SAMPLE_MIN);
    end else begin
      x_out = SAMPLE_W'(x_rounded);
    end
    if (y_rounded > SAMPLE_MAX) begin
      y_out = SAMPLE_W'(SAMPLE_MAX);
    end else if (y_rounded < SAMPLE_MIN) begin
      y_out = SAMPLE_W'(SAMPLE_MIN);
    end else begin
      y_out = SAMPLE_W'(y_rounded);
    end
  end

  // output register
  bps_clock_gate u_round_gate (
    .clk         (clk),
    .enable      (valid[ROUND]),
    .reset       (rst),
    .test_enable (test_enable),
    .gated_clk   (round_clk)
  );

  always_ff @(posedge round_clk) begin
    m_axis_tdata <= {tag_stage[ROUND], y_out, x_out};
  end

endmodule
