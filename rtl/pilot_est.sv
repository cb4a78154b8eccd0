module pilot_est (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_block,
  input  logic         scan_en,
  input  logic [1:0]   pilot_ready,
  input  logic [260:0] pilot_bank_0,
  input  logic [260:0] pilot_bank_1,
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
  output logic [31:0]  drift
);

  localparam logic [15:0] Angle [0:13] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163,
    16'd81, 16'd41, 16'd20, 16'd10, 16'd5, 16'd3, 16'd1
  };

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
  logic [260:0] chosen;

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
      kp             <= kp_shift;
      ki             <= ki_shift;
      for (int i = 0; i < 8; i++) begin
        tone_index[i] <= chosen[32*i+24 +: 8];
        pilot_q[i]    <= chosen[32*i+12 +: 12];
        pilot_i[i]    <= chosen[32*i +: 12];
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

  // vectoring units
  function automatic logic [43:0] vector_step(input logic [43:0] state, input int shift);
    logic signed [13:0] x;
    logic signed [13:0] y;
    logic [15:0]        z;
    x = state[43:30];
    y = state[29:16];
    z = state[15:0];
    if (!y[13]) begin
      vector_step = {x + (y >>> shift), y - (x >>> shift), z + Angle[shift]};
    end else begin
      vector_step = {x - (y >>> shift), y + (x >>> shift), z - Angle[shift]};
    end
  endfunction

  logic        vector_second;
  logic [15:0] theta [0:3];

  assign vector_second = (step == 4'd2);

  for (genvar j = 0; j < 4; j++) begin : unit
    logic signed [11:0] start_i;
    logic signed [11:0] start_q;
    logic [43:0]        start;
    logic [43:0]        stage_1;
    logic [43:0]        stage_2;
    logic [43:0]        stage_3;
    logic [43:0]        chain_1 [0:3];
    logic [43:0]        chain_2 [0:4];
    logic [43:0]        chain_3 [0:4];
    logic [43:0]        chain_4 [0:3];

    assign start_i = vector_second ? pilot_i[4+j] : pilot_i[j];
    assign start_q = vector_second ? pilot_q[4+j] : pilot_q[j];
    assign start = start_i[11] ? {-14'(start_i), -14'(start_q), 16'd32768} : {14'(start_i), 14'(start_q), 16'd0};

    always_comb begin
      chain_1[0] = start;
      for (int n = 0; n < 3; n++) begin
        chain_1[n+1] = vector_step(chain_1[n], n);
      end

      chain_2[0] = stage_1;
      for (int n = 0; n < 4; n++) begin
        chain_2[n+1] = vector_step(chain_2[n], n + 3);
      end

      chain_3[0] = stage_2;
      for (int n = 0; n < 4; n++) begin
        chain_3[n+1] = vector_step(chain_3[n], n + 7);
      end

      chain_4[0] = stage_3;
      for (int n = 0; n < 3; n++) begin
        chain_4[n+1] = vector_step(chain_4[n], n + 11);
      end
    end

    always_ff @(posedge work_clk) begin
      stage_1  <= chain_1[3];
      stage_2  <= chain_2[4];
      stage_3  <= chain_3[4];
      theta[j] <= chain_4[3][15:0];
    end
  end

  // loop state
  logic [15:0]        reference_theta [0:7];
  logic [15:0]        difference [0:7];
  logic signed [31:0] tau;
  logic signed [31:0] rho;
  logic               slip_wait;

  // (tau + 2^16) >>> 17, taken to 16 bits
  function automatic logic [15:0] rounded_offset(input logic [31:16] value);
    logic [14:0] upper;
    upper = value[31:17] + 15'(value[16]);
    rounded_offset = {upper[14], upper};
  endfunction

  // R_prior
  logic signed [31:0] tau_adjusted;
  logic [15:0]        prior_offset;

  always_comb begin
    tau_adjusted = tau;
    if (bank_slip && !reference) begin
      tau_adjusted = bank_direction ? tau + 32'sd16777216 : tau - 32'sd16777216;
    end
  end

  always_ff @(posedge work_clk) begin
    if (step == 4'd1) begin
      prior_offset <= rounded_offset(tau_adjusted[31:16]);
    end
  end

  // four multipliers: k * R_prior in steps 2 and 3, k * -r in steps 5 and 6
  // the residual is taken negated, as 17 bits so that -(-32768) stays positive,
  // and the sum of the products is then the error itself
  logic               use_prior;
  logic               multiply_second;
  logic signed [25:0] product [0:3];
  logic signed [26:0] product_sum;
  logic signed [26:0] error;

  assign use_prior = (step == 4'd2) || (step == 4'd3);
  assign multiply_second = (step == 4'd3) || (step == 4'd6);

  for (genvar j = 0; j < 4; j++) begin : multiply
    logic [7:0]         factor;
    logic [15:0]        negated;
    logic signed [16:0] negated_residual;
    logic signed [16:0] operand;

    assign factor = multiply_second ? tone_index[4+j] : tone_index[j];
    assign negated = (multiply_second ? difference[4+j] : difference[j]) - theta[j];
    assign negated_residual = (negated == 16'h8000) ? 17'sd32768 : 17'($signed(negated));
    assign operand = use_prior ? 17'($signed(prior_offset)) : negated_residual;
    assign product[j] = $signed({1'b0, factor}) * operand;

    always_ff @(posedge work_clk) begin
      if (step == 4'd2) begin
        difference[j] <= reference_theta[j] - product[j][15:0];
      end

      if (step == 4'd3) begin
        difference[4+j] <= reference_theta[4+j] - product[j][15:0];
      end

      if (reference && step == 4'd5) begin
        reference_theta[j] <= theta[j];
      end

      if (reference && step == 4'd6) begin
        reference_theta[4+j] <= theta[j];
      end
    end
  end

  assign product_sum = 27'(product[0]) + 27'(product[1]) + 27'(product[2]) + 27'(product[3]);

  always_ff @(posedge work_clk) begin
    error <= (step == 4'd6 ? error : 27'sd0) + product_sum;
  end

  // loop update and slip decision
  logic signed [31:0] rho_next;
  logic signed [31:0] tau_next;
  logic               drift_late;
  logic               drift_early;
  logic               finish;
  logic               decide;

  assign rho_next = rho + 32'(error >>> ki);
  assign tau_next = tau + rho_next + 32'(error >>> kp);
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
    if (finish) begin
      rho <= reference ? 32'sd0 : rho_next;
    end
  end

  always_ff @(posedge work_clk) begin
    if (finish) begin
      result_offset   <= reference ? 16'd0 : rounded_offset(tau_next[31:16]);
      result_load     <= reference || bank_slip;
      result_sequence <= bank_sequence;
      result_slip     <= bank_slip;
      result_restart  <= bank_restart;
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
