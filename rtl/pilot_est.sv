module pilot_est (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_block,
  input  logic         scan_en,
  input  logic [1:0]   pilot_ready,
  input  logic [261:0] pilot_bank_0,
  input  logic [261:0] pilot_bank_1,
  input  logic [4:0]   kp_shift,
  input  logic [4:0]   ki_shift,
  input  logic         slip_in_flight,
  output logic [1:0]   pilot_ack_toggle,
  output logic         slip_toggle,
  output logic         slip_direction,
  output logic         result_toggle,
  output logic [15:0]  result_offset,
  output logic         result_load,
  output logic [1:0]   result_sequence,
  output logic         result_slip,
  output logic         result_restart,
  output logic         result_lock,
  output logic [31:0]  drift
);

  localparam logic [15:0] Angle [0:13] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163,
    16'd81, 16'd41, 16'd20, 16'd10, 16'd5, 16'd3, 16'd1
  };

  // -sum(Angle) mod 2^16, without and with the half turn of a negative I
  localparam logic [15:0] AngleBase [0:1] = '{16'd47355, 16'd14587};

  // width of y before each iteration, from an exhaustive run over all 12-bit
  // inputs; x stays within 0 .. 4771
  localparam int YWidth [0:14] = '{13, 12, 12, 11, 10, 10, 9, 8, 7, 6, 5, 5, 4, 4, 4};

  // iterations in the first stage
  localparam int Split = 6;

  // step 1 to 7 of the symbol taken
  logic [3:0] step;
  logic       work_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (rst | (step != 4'd0) | pilot_ready[0] | pilot_ready[1]),
    .test_enable (scan_en),
    .gated_clk   (work_clk)
  );

  // bank selection
  logic         can_take;
  logic         take;
  logic         take_one;
  logic [261:0] chosen;

  assign can_take = (step == 4'd0) || (step == 4'd7);
  assign take_one = pilot_ready[1] && (!pilot_ready[0] || (pilot_bank_0[259:258] == pilot_bank_1[259:258] + 2'd1));
  assign take = !rst && can_take && (pilot_ready != 2'b00);
  assign chosen = take_one ? pilot_bank_1 : pilot_bank_0;

  // taken bank
  logic               empty;
  logic               reference;
  logic               bank_slip;
  logic               bank_direction;
  logic [1:0]         bank_sequence;
  logic               bank_restart;
  logic               bank_lock;
  logic [4:0]         kp;
  logic [4:0]         ki;
  logic [7:0]         tone_index [0:7];
  logic signed [11:0] pilot_i [0:7];
  logic signed [11:0] pilot_q [0:7];

  always_ff @(posedge work_clk) begin
    if (take) begin
      reference      <= chosen[260] || empty;
      bank_slip      <= chosen[256];
      bank_direction <= chosen[257];
      bank_sequence  <= chosen[259:258];
      bank_restart   <= chosen[260];
      bank_lock      <= chosen[261];
      kp             <= kp_shift;
      ki             <= ki_shift;
      for (int i = 0; i < 8; i++) begin
        tone_index[i] <= chosen[32*i+24 +: 8];
      end
    end
  end

  // the pilots move up one pair a step, so that the vectoring reads pair 0;
  // the last pair is only read at the first shift and needs no hold
  always_ff @(posedge work_clk) begin
    for (int i = 0; i < 8; i++) begin
      if (take || i >= 6) begin
        pilot_q[i] <= chosen[32*i+12 +: 12];
        pilot_i[i] <= chosen[32*i +: 12];
      end else begin
        pilot_q[i] <= pilot_q[i+2];
        pilot_i[i] <= pilot_i[i+2];
      end
    end
  end

  always_ff @(posedge work_clk) begin
    if (rst) begin
      empty <= 1'b1;
      step  <= 4'd0;
    end else begin
      if (take) begin
        empty <= 1'b0;
      end

      if (take) begin
        step <= 4'd1;
      end else if (step == 4'd7) begin
        step <= 4'd0;
      end else if (step != 4'd0) begin
        step <= step + 4'd1;
      end
    end
  end

  // the toggles keep their value through a loop restart, so that the core copies
  // never see a false change
  always_ff @(posedge work_clk) begin
    if (rst_block) begin
      pilot_ack_toggle <= 2'b00;
    end else if (take) begin
      pilot_ack_toggle[take_one] <= !pilot_ack_toggle[take_one];
    end
  end

  // pilot pairs: vectoring in steps 1 to 4, the rest of it with the residual
  // and its product in steps 2 to 5
  logic [1:0] second_pair;

  assign second_pair = step[1:0] - 2'd2;

  function automatic logic signed [13:0] narrow(input logic signed [13:0] value, input int width);
    narrow = value;
    for (int b = 0; b < 14; b++) begin
      if (b >= width) begin
        narrow[b] = value[width-1];
      end
    end
  endfunction

  // x never falls: it gains y >>> n, or for a negative y the complement of it
  // plus one, and both fit in the bits of y >>> n below its sign
  function automatic logic [12:0] x_step(input logic [12:0] x, input logic signed [13:0] y, input int n);
    logic [12:0] gain;
    gain = 13'((y >>> n) ^ {14{y[13]}});
    for (int b = 0; b < 13; b++) begin
      if (b >= YWidth[n] - n - 1) begin
        gain[b] = 1'b0;
      end
    end
    x_step = x + gain + 13'(y[13]);
  endfunction

  function automatic logic signed [13:0] y_step(input logic [12:0] x, input logic signed [13:0] y, input int n);
    y_step = narrow(y + (14'(x >> n) ^ {14{!y[13]}}) + 14'(!y[13]), YWidth[n+1]);
  endfunction

  // (tau + 2^16) >>> 17, taken to 16 bits
  function automatic logic [15:0] rounded_offset(input logic [31:16] value);
    logic [14:0] upper;
    upper = value[31:17] + 15'(value[16]);
    rounded_offset = {upper[14], upper};
  endfunction

  logic signed [31:0] tau;
  logic [15:0]        prior_offset;
  logic [15:0]        reference_theta [0:7];
  logic [15:0]        prior_multiple [0:3];
  logic [7:0]         factor [0:1];
  logic [15:0]        residual [0:1];
  logic [23:0]        product [0:1];

  // tau already holds the slip adjustment from step 2 on
  assign prior_offset = rounded_offset(tau[31:16]);
  assign prior_multiple[0] = 16'd0;
  assign prior_multiple[1] = prior_offset;
  assign prior_multiple[2] = {prior_offset[14:0], 1'b0};
  assign prior_multiple[3] = prior_offset + {prior_offset[14:0], 1'b0};

  for (genvar j = 0; j < 2; j++) begin : lane
    logic signed [11:0] start_i;
    logic signed [11:0] start_q;
    logic               negative;
    logic [12:0]        first_x [0:Split];
    logic signed [13:0] first_y [0:Split];
    logic [Split-1:0]   first_up;
    logic [12:0]        middle_x;
    logic signed [13:0] middle_y;
    logic [Split-1:0]   middle_up;
    logic               middle_negative;
    logic [12:0]        second_x [Split:14];
    logic signed [13:0] second_y [Split:14];
    logic [13:0]        up;
    logic [2:0]         pilot;
    logic [7:0]         offset_factor;
    logic [15:0]        offset_theta;
    logic [15:0]        theta_sum;

    assign start_i = pilot_i[j];
    assign start_q = pilot_q[j];
    assign negative = start_i[11];

    // iterations 0 to Split-1
    always_comb begin
      first_x[0] = negative ? 13'(-14'(start_i)) : 13'(start_i);
      first_y[0] = negative ? -14'(start_q) : 14'(start_q);
      for (int n = 0; n < Split; n++) begin
        first_up[n] = !first_y[n][13];
        first_x[n+1] = x_step(first_x[n], first_y[n], n);
        first_y[n+1] = y_step(first_x[n], first_y[n], n);
      end
    end

    always_ff @(posedge work_clk) begin
      middle_x        <= first_x[Split];
      middle_y        <= first_y[Split];
      middle_up       <= first_up;
      middle_negative <= negative;
    end

    // iterations Split to 13
    always_comb begin
      second_x[Split] = middle_x;
      second_y[Split] = middle_y;
      up[Split-1:0] = middle_up;
      for (int n = Split; n < 14; n++) begin
        up[n] = !second_y[n][13];
        second_x[n+1] = x_step(second_x[n], second_y[n], n);
        second_y[n+1] = y_step(second_x[n], second_y[n], n);
      end
    end

    // theta + k * R_prior - theta_ref, or theta alone for a reference bank
    assign pilot = {second_pair, 1'(j)};
    assign factor[j] = tone_index[pilot];
    assign offset_factor = reference ? 8'd0 : factor[j];
    assign offset_theta = reference ? 16'd0 : reference_theta[j];

    always_comb begin
      theta_sum = AngleBase[middle_negative] - offset_theta;
      for (int d = 0; d < 4; d++) begin
        theta_sum = theta_sum + (prior_multiple[offset_factor[2*d +: 2]] << 2*d);
      end
      for (int n = 0; n < 14; n++) begin
        theta_sum = theta_sum + (up[n] ? {Angle[n][14:0], 1'b0} : 16'd0);
      end
    end

    assign residual[j] = theta_sum;
    assign product[j] = factor[j] * {!theta_sum[15], theta_sum[14:0]};
  end

  // the reference phases turn once round in steps 2 to 5 and are read at pair 0
  always_ff @(posedge work_clk) begin
    if (step >= 4'd2 && step <= 4'd5) begin
      for (int i = 0; i < 6; i++) begin
        reference_theta[i] <= reference_theta[i+2];
      end
      reference_theta[6] <= reference ? residual[0] : reference_theta[0];
      reference_theta[7] <= reference ? residual[1] : reference_theta[1];
    end
  end

  // error = -(sum of k * r) = 2^15 * sum of k - sum of k * (r + 2^15), so that
  // the products are unsigned and need no sign extension
  logic signed [26:0] error;

  always_ff @(posedge work_clk) begin
    if (step >= 4'd2 && step <= 4'd5) begin
      error <= (step == 4'd2 ? 27'sd0 : error) + 27'({factor[0], 15'd0}) + 27'({factor[1], 15'd0})
               - 27'(product[0]) - 27'(product[1]);
    end
  end

  // loop state
  logic signed [31:0] rho;
  logic               slip_wait;
  logic signed [31:0] tau_adjusted;

  always_comb begin
    tau_adjusted = tau;
    if (bank_slip && !reference) begin
      tau_adjusted = bank_direction ? tau + 32'sd16777216 : tau - 32'sd16777216;
    end
  end

  // loop update: rho in step 6, tau in step 7, through one shifter and adder
  logic [4:0]         shift;
  logic signed [31:0] scaled;
  logic signed [31:0] loop_sum;
  logic signed [31:0] tau_next;
  logic               drift_late;
  logic               drift_early;
  logic               finish;
  logic               decide;

  assign shift = (step == 4'd7) ? kp : ki;
  assign scaled = 32'(error >>> shift);
  assign loop_sum = (step == 4'd7 ? tau : 32'sd0) + rho + scaled;
  assign tau_next = loop_sum;
  assign drift_late = tau_next >= 32'sd16777216;
  assign drift_early = tau_next <= -32'sd16777216;
  assign finish = (step == 4'd7) && !rst;
  assign decide = finish && !reference && !slip_wait && !slip_in_flight && (drift_late || drift_early);

  always_ff @(posedge work_clk) begin
    if (rst) begin
      tau       <= 32'sd0;
      slip_wait <= 1'b0;
    end else if (step == 4'd1) begin
      tau <= tau_adjusted;
    end else if (step == 4'd7) begin
      tau       <= reference ? 32'sd0 : tau_next;
      slip_wait <= !reference && (decide || (slip_wait && !bank_slip));
    end
  end

  always_ff @(posedge work_clk) begin
    if (step == 4'd6) begin
      rho <= reference ? 32'sd0 : loop_sum;
    end
  end

  always_ff @(posedge work_clk) begin
    if (finish) begin
      result_offset   <= reference ? 16'd0 : rounded_offset(tau_next[31:16]);
      result_load     <= reference || bank_slip;
      result_sequence <= bank_sequence;
      result_slip     <= bank_slip;
      result_restart  <= bank_restart;
      result_lock     <= bank_lock;
    end
  end

  always_ff @(posedge work_clk) begin
    if (rst_block) begin
      result_toggle  <= 1'b0;
      slip_toggle    <= 1'b0;
      slip_direction <= 1'b0;
    end else begin
      if (finish) begin
        result_toggle <= !result_toggle;
      end

      if (decide) begin
        slip_toggle    <= !slip_toggle;
        slip_direction <= drift_early;
      end
    end
  end

  assign drift = tau;

  // bank b holds the symbols whose sequence has bit 0 equal to b
  always_ff @(posedge work_clk) begin
    if (!rst) begin
      assert (!pilot_ready[0] || !pilot_bank_0[258]);
      assert (!pilot_ready[1] || pilot_bank_1[258]);
    end
  end

  always_ff @(posedge clk) begin
    assert (!rst_block || rst);
  end

endmodule
