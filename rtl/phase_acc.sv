module phase_acc (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         result_toggle,
  input  logic [15:0]  result_offset,
  input  logic         result_load,
  input  logic [1:0]   result_sequence,
  input  logic         readout_start,
  input  logic [1:0]   readout_sequence,
  input  logic         readout_valid,
  input  logic [4:0]   readout_beat,
  output logic         lane_enable,
  output logic [127:0] lane_phase
);

  localparam int LaneLatency = 10;

  function automatic logic [15:0] multiple(input logic [15:0] once, input logic [15:0] three,
                                          input logic [15:0] five, input logic [15:0] seven, input int j);
    case (j)
      1: multiple = once;
      2: multiple = once << 1;
      3: multiple = three;
      4: multiple = once << 2;
      5: multiple = five;
      6: multiple = three << 1;
      7: multiple = seven;
      default: multiple = 16'd0;
    endcase
  endfunction

  // latest result
  logic        toggle_seen;
  logic        result_event;
  logic        fresh;
  logic [15:0] latest_offset;
  logic        latest_load;
  logic [1:0]  latest_sequence;
  logic [15:0] latest_three;
  logic [15:0] latest_five;
  logic [15:0] latest_seven;

  assign result_event = result_toggle != toggle_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      toggle_seen <= 1'b0;
      fresh       <= 1'b0;
    end else begin
      toggle_seen <= result_toggle;
      if (result_event) begin
        fresh <= 1'b1;
      end else if (readout_start) begin
        fresh <= 1'b0;
      end
    end
  end

  // the odd multiples are formed straight from the estimator's register, which
  // fits the one core period allowed for the crossing
  always_ff @(posedge clk) begin
    if (result_event) begin
      latest_offset   <= result_offset;
      latest_load     <= result_load;
      latest_sequence <= result_sequence;
      latest_three    <= result_offset + (result_offset << 1);
      latest_five     <= result_offset + (result_offset << 2);
      latest_seven    <= (result_offset << 3) - result_offset;
    end
  end

  // applied offset
  logic        page_valid;
  logic [15:0] applied_offset;
  logic [15:0] applied_three;
  logic [15:0] applied_five;
  logic [15:0] applied_seven;

  // k * (R - R_applied) is formed ahead of the readout, from registers, and is
  // ready two cycles after a result arrives; results arrive at least five cycles
  // before their readout
  logic       settling;
  logic [1:0] settle_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      settle_count <= 2'd0;
    end else if (result_event || readout_start) begin
      settle_count <= 2'd2;
    end else if (settle_count != 2'd0) begin
      settle_count <= settle_count - 2'd1;
    end
  end

  assign settling = settle_count != 2'd0;

  // choice for the symbol being read out
  logic use_result;
  logic load_phase;
  logic step_phase;
  logic init_phase;

  assign use_result = fresh && (latest_sequence == readout_sequence);
  assign load_phase = use_result && (latest_load || !page_valid);
  assign step_phase = use_result && !latest_load && page_valid;
  assign init_phase = !use_result && !page_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      page_valid     <= 1'b0;
      applied_offset <= 16'd0;
      applied_three  <= 16'd0;
      applied_five   <= 16'd0;
      applied_seven  <= 16'd0;
    end else if (readout_start) begin
      page_valid <= 1'b1;
      if (use_result) begin
        applied_offset <= latest_offset;
        applied_three  <= latest_three;
        applied_five   <= latest_five;
        applied_seven  <= latest_seven;
      end
    end
  end

  // read and write sequencing
  logic       reading;
  logic [4:0] read_row;
  logic       read_page;
  logic       active_page;
  logic [1:0] active_sequence;
  logic       read_enable;
  logic [5:0] read_address;
  logic       data_valid;
  logic [4:0] data_row;
  logic [3:0] drain;

  assign read_enable = readout_start || reading;
  assign read_address = readout_start ? {read_page, 5'd0} : {active_page, read_row};

  always_ff @(posedge clk) begin
    if (rst) begin
      reading    <= 1'b0;
      read_row   <= 5'd0;
      read_page  <= 1'b0;
      data_valid <= 1'b0;
      drain      <= 4'd0;
    end else begin
      data_valid <= read_enable;

      if (readout_start) begin
        reading   <= 1'b1;
        read_row  <= 5'd1;
        read_page <= !read_page;
      end else if (reading) begin
        reading  <= read_row != 5'd31;
        read_row <= read_row + 5'd1;
      end

      // the lanes keep their clock until the last beat has left them
      if (data_valid) begin
        drain <= 4'(LaneLatency);
      end else if (drain != 4'd0) begin
        drain <= drain - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    data_row <= read_address[4:0];
    if (readout_start) begin
      active_page     <= read_page;
      active_sequence <= readout_sequence;
    end
  end

  assign lane_enable = rst || readout_start || data_valid || (drain != 4'd0);

  // phase update, behind the lanes' enable
  logic        update_clk;
  logic        use_previous;
  logic [12:0] step_offset;
  logic [15:0] lane_start [0:7];
  logic [15:0] lane_step [0:7];

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  for (genvar j = 0; j < 8; j++) begin : lane
    logic [15:0] latest_times;
    logic [15:0] applied_times;
    logic [15:0] step_times;

    assign latest_times = multiple(latest_offset, latest_three, latest_five, latest_seven, j);
    assign applied_times = multiple(applied_offset, applied_three, applied_five, applied_seven, j);

    always_ff @(posedge clk) begin
      step_times <= latest_times - applied_times;
    end

    always_comb begin
      if (step_phase) begin
        lane_start[j] = step_times;
      end else if (load_phase) begin
        lane_start[j] = latest_times;
      end else if (init_phase) begin
        lane_start[j] = applied_times;
      end else begin
        lane_start[j] = 16'd0;
      end
    end

    always_ff @(posedge update_clk) begin
      if (readout_start) begin
        lane_step[j] <= lane_start[j];
      end else begin
        lane_step[j] <= lane_step[j] + {step_offset, 3'd0};
      end
    end
  end

  always_ff @(posedge update_clk) begin
    if (readout_start) begin
      step_offset  <= lane_start[1][12:0];
      use_previous <= page_valid && !(use_result && latest_load);
    end
  end

  // phase pages
  logic [127:0] previous;
  logic [127:0] write_data;

  for (genvar b = 0; b < 2; b++) begin : bank
    regfile_64x64 u_regfile (
      .write_clk     (clk),
      .write_enable  (data_valid),
      .write_address ({!active_page, data_row}),
      .write_data    (write_data[64*b +: 64]),
      .write_mask    ({64{1'b1}}),
      .read_clk      (clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (previous[64*b +: 64])
    );
  end

  for (genvar j = 0; j < 8; j++) begin : phase_out
    assign lane_phase[16*j +: 16] = (use_previous ? previous[16*j +: 16] : 16'd0) + lane_step[j];
  end

  assign write_data = lane_phase;

  // readout timing agrees with tone_hold, and no result comes for a symbol
  // whose readout has already begun
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (readout_valid == data_valid);
      assert (!data_valid || readout_beat == data_row);
      assert (!(readout_start && reading));
      assert (!(result_event && (reading || data_valid) && result_sequence == active_sequence));
      assert (!(readout_start && settling));
    end
  end

endmodule
