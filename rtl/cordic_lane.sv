module cordic_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        valid_in,
  input  logic [23:0] tone_in,
  input  logic [15:0] phase,
  output logic        valid_out,
  output logic [23:0] tone_out
);

  localparam int Stages = 9;
  localparam logic [15:0] Angle [0:13] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163,
    16'd81, 16'd41, 16'd20, 16'd10, 16'd5, 16'd3, 16'd1
  };

  // input registers
  logic              valid_q;
  logic signed [11:0] tone_i;
  logic signed [11:0] tone_q;
  logic [15:0]       phase_q;

  always_ff @(posedge clk) begin
    tone_i  <= tone_in[11:0];
    tone_q  <= tone_in[23:12];
    phase_q <= phase;
  end

  // valid pipeline
  logic [Stages-1:0] valid_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q    <= 1'b0;
      valid_pipe <= '0;
    end else begin
      valid_q    <= valid_in;
      valid_pipe <= {valid_pipe[Stages-2:0], valid_q};
    end
  end

  assign valid_out = valid_pipe[Stages-1];

  // quadrant and iterations 0 and 1
  // x0 and y0 carry two fraction bits, so the first two shifts are exact and
  // both iterations reduce to x2 = 2a - 6b or 6a - 2b and y2 = 6a + 2b or 2a + 6b
  // for the quadrant-rotated pair (a, b).
  logic signed [12:0] quad_a;
  logic signed [12:0] quad_b;
  logic signed [15:0] first_x;
  logic signed [15:0] first_y;
  logic               first_positive;

  always_comb begin
    case (phase_q[15:14])
      2'd0: begin
        quad_a = 13'(tone_i);
        quad_b = 13'(tone_q);
      end
      2'd1: begin
        quad_a = -13'(tone_q);
        quad_b = 13'(tone_i);
      end
      2'd2: begin
        quad_a = -13'(tone_i);
        quad_b = -13'(tone_q);
      end
      default: begin
        quad_a = 13'(tone_q);
        quad_b = -13'(tone_i);
      end
    endcase
  end

  assign first_positive = phase_q[13];

  always_comb begin
    if (first_positive) begin
      first_x = (16'(quad_a) <<< 1) - (16'(quad_b) <<< 2) - (16'(quad_b) <<< 1);
      first_y = (16'(quad_a) <<< 2) + (16'(quad_a) <<< 1) + (16'(quad_b) <<< 1);
    end else begin
      first_x = (16'(quad_a) <<< 2) + (16'(quad_a) <<< 1) - (16'(quad_b) <<< 1);
      first_y = (16'(quad_a) <<< 1) + (16'(quad_b) <<< 2) + (16'(quad_b) <<< 1);
    end
  end

  // rotation stages, two iterations each
  // z is held only as wide as its bound after each stage: 4836, 1297, 326, 82, 21, 6
  logic signed [15:0] stage_x [1:7];
  logic signed [15:0] stage_y [1:7];
  logic signed [15:0] stage_z [1:6];

  logic signed [13:0] first_z;

  always_ff @(posedge clk) begin
    stage_x[1] <= first_x;
    stage_y[1] <= first_y;
    first_z    <= 14'({2'b00, phase_q[13:0]} - 16'd8192 - (first_positive ? 16'd4836 : -16'd4836));
  end

  assign stage_z[1] = 16'(first_z);

  for (genvar s = 2; s <= 7; s++) begin : rotate
    localparam int First = 2 * s - 2;
    localparam int ZWidth = (s == 2) ? 12 : (s == 3) ? 10 : (s == 4) ? 8 : (s == 5) ? 6 : 4;

    logic               first_step;
    logic               second_step;
    logic signed [15:0] shift_x;
    logic signed [15:0] shift_y;
    logic signed [15:0] mid_x;
    logic signed [15:0] mid_y;
    logic signed [15:0] mid_shift_x;
    logic signed [15:0] mid_shift_y;
    logic signed [15:0] next_x;
    logic signed [15:0] next_y;

    assign first_step = !stage_z[s-1][15];
    assign second_step = first_step ? (stage_z[s-1] >= $signed(Angle[First])) : (stage_z[s-1] >= -$signed(Angle[First]));

    // A subtraction is an add of the inverted operand with a carry in, so
    // that each step maps to one adder instead of an adder, a subtractor and
    // a mux. The shifts sit in their own signals, since inside the unsigned
    // sum >>> would shift in zeros.
    assign shift_x = stage_x[s-1] >>> First;
    assign shift_y = stage_y[s-1] >>> First;
    assign mid_x = stage_x[s-1] + (shift_y ^ {16{first_step}}) + 16'(first_step);
    assign mid_y = stage_y[s-1] + (shift_x ^ {16{!first_step}}) + 16'(!first_step);

    assign mid_shift_x = mid_x >>> (First + 1);
    assign mid_shift_y = mid_y >>> (First + 1);
    assign next_x = mid_x + (mid_shift_y ^ {16{second_step}}) + 16'(second_step);
    assign next_y = mid_y + (mid_shift_x ^ {16{!second_step}}) + 16'(!second_step);

    always_ff @(posedge clk) begin
      stage_x[s] <= next_x;
      stage_y[s] <= next_y;
    end

    if (s < 7) begin : keep_angle
      logic [15:0]              step_angle;
      logic signed [ZWidth-1:0] narrow_z;

      always_comb begin
        case ({first_step, second_step})
          2'b11: step_angle = -Angle[First] - Angle[First+1];
          2'b10: step_angle = -Angle[First] + Angle[First+1];
          2'b01: step_angle = Angle[First] - Angle[First+1];
          default: step_angle = Angle[First] + Angle[First+1];
        endcase
      end

      always_ff @(posedge clk) begin
        narrow_z <= ZWidth'(stage_z[s-1] + step_angle);
      end

      assign stage_z[s] = 16'(narrow_z);
    end
  end

  // gain and rounding
  // 2487 = 2048 + 512 - 64 - 8 - 1
  function automatic logic signed [12:0] scale(input logic signed [15:0] value);
    logic signed [26:0] wide;
    wide = 27'(value);
    scale = 13'(((wide <<< 11) + (wide <<< 9) - (wide <<< 6) - (wide <<< 3) - wide + 27'sd8192) >>> 14);
  endfunction

  logic signed [12:0] scaled_x;
  logic signed [12:0] scaled_y;

  always_ff @(posedge clk) begin
    scaled_x <= scale(stage_x[7]);
    scaled_y <= scale(stage_y[7]);
  end

  // saturation
  function automatic logic [11:0] saturate(input logic signed [12:0] value);
    if (value[12] != value[11]) begin
      saturate = value[12] ? 12'h800 : 12'h7ff;
    end else begin
      saturate = value[11:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    tone_out <= {saturate(scaled_y), saturate(scaled_x)};
  end

endmodule
