module config_regs #(
  parameter int CORR_WINDOW = 128
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   config_write,
  input  logic                   config_read,
  input  logic [7:0]             config_address,
  input  logic [31:0]            config_data,
  input  logic                   locked,
  input  logic                   slip_in_flight,
  input  logic                   restart_wait,
  input  logic                   frame_error,
  input  logic                   lag_error,
  input  logic                   pilot_overrun,
  input  logic [11:0]            boundary,
  input  logic [31:0]            drift,
  input  logic [15:0]            slips_later,
  input  logic [15:0]            slips_earlier,
  output logic                   acq_enable,
  output logic [7:0]             acq_threshold,
  output logic [CORR_WINDOW-1:0] training,
  output logic [63:0]            pilot_tones,
  output logic [4:0]             kp_shift,
  output logic [4:0]             ki_shift,
  output logic                   reacquire,
  output logic                   loop_restart,
  output logic                   response_valid,
  output logic [39:0]            response,
  input  logic                   response_taken
);

  localparam int TRAINING_WORDS = CORR_WINDOW / 32;
  localparam logic [7:0] THRESHOLD_RESET = 8'(7 * CORR_WINDOW / 8);

  logic        bank_enable;
  logic        bank_clk;

  logic [1:0]  core_phase;
  logic        half_edge_next;
  logic        qtr_edge_next;
  logic        half_setting;
  logic        qtr_setting;
  logic        write_late;
  logic        write_now;
  logic        pending_valid;
  logic [7:0]  pending_address;
  logic [31:0] pending_data;
  logic        pending_hit;
  logic [31:0] pending_mask;

  logic        control_write;
  logic        status_write;
  logic [3:0]  sticky;
  logic [3:0]  sticky_set;
  logic [3:0]  sticky_clear;
  logic        read_dropped;

  logic [31:0] register_value;
  logic [31:0] read_value;
  logic [39:0] queue_entry [4];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic        queue_full;
  logic        read_accept;

  // divided clock phase
  // the core reset is released at a rising edge of clk_qtr, so core_phase is
  // 0 in every cycle that ends at one and even in every cycle that ends at a
  // rising edge of clk_half
  always_ff @(posedge clk) begin
    if (rst) begin
      core_phase <= '0;
    end else begin
      core_phase <= core_phase + 2'd1;
    end
  end

  assign half_edge_next = !core_phase[0];
  assign qtr_edge_next = core_phase == 2'd0;

  // late writes
  // the acquisition settings feed clk_half and LOOP_GAIN feeds clk_qtr; a
  // write that would land on a rising edge of its reader's clock is held one
  // cycle, so that simulation and hardware sample it at the same edge
  assign half_setting = config_address == 8'h00 || config_address == 8'h02 ||
                        (config_address >= 8'h10 && config_address < 8'(16 + TRAINING_WORDS));
  assign qtr_setting = config_address == 8'h06;
  assign write_late = config_write && ((half_setting && half_edge_next) || (qtr_setting && qtr_edge_next));
  assign write_now = config_write && !write_late;

  // register bank
  assign bank_enable = config_write | pending_valid | rst;

  clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (bank_enable),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= write_late;
    end
  end

  always_ff @(posedge bank_clk) begin
    if (write_late) begin
      pending_address <= config_address;
      pending_data <= config_data;
    end
  end

  // a held write lands in the cycle after its own, where a newer write to
  // the same register wins
  always_ff @(posedge bank_clk) begin
    if (rst) begin
      acq_enable <= 1'b0;
      acq_threshold <= THRESHOLD_RESET;
      pilot_tones <= '0;
      kp_shift <= 5'd8;
      ki_shift <= 5'd16;
      training <= '0;
    end else begin
      if (pending_valid) begin
        case (pending_address)
          8'h00: acq_enable <= pending_data[0];
          8'h02: acq_threshold <= pending_data[7:0];
          8'h06: begin
            kp_shift <= pending_data[4:0];
            ki_shift <= pending_data[12:8];
          end
          default: ;
        endcase

        for (int i = 0; i < TRAINING_WORDS; i++) begin
          if (pending_address == 8'(16 + i)) begin
            training[32*i +: 32] <= pending_data;
          end
        end
      end

      if (write_now) begin
        case (config_address)
          8'h00: acq_enable <= config_data[0];
          8'h02: acq_threshold <= config_data[7:0];
          8'h04: pilot_tones[31:0] <= config_data;
          8'h05: pilot_tones[63:32] <= config_data;
          8'h06: begin
            kp_shift <= config_data[4:0];
            ki_shift <= config_data[12:8];
          end
          default: ;
        endcase

        for (int i = 0; i < TRAINING_WORDS; i++) begin
          if (config_address == 8'(16 + i)) begin
            training[32*i +: 32] <= config_data;
          end
        end
      end
    end
  end

  // control pulses
  assign control_write = config_write && config_address == 8'h00;

  always_ff @(posedge clk) begin
    if (rst) begin
      reacquire <= 1'b0;
      loop_restart <= 1'b0;
    end else begin
      reacquire <= control_write && config_data[1];
      loop_restart <= control_write && config_data[2];
    end
  end

  // sticky status
  assign status_write = config_write && config_address == 8'h01;
  assign sticky_set = {pilot_overrun, lag_error, frame_error, read_dropped};
  assign sticky_clear = status_write ? config_data[11:8] : 4'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      sticky <= '0;
    end else begin
      sticky <= (sticky & ~sticky_clear) | sticky_set;
    end
  end

  // read mux
  always_comb begin
    register_value = '0;
    case (config_address)
      8'h00: register_value = {31'b0, acq_enable};
      8'h01: register_value = {20'b0, sticky, 5'b0, restart_wait, slip_in_flight, locked};
      8'h02: register_value = {24'b0, acq_threshold};
      8'h03: register_value = {20'b0, boundary};
      8'h04: register_value = pilot_tones[31:0];
      8'h05: register_value = pilot_tones[63:32];
      8'h06: register_value = {19'b0, ki_shift, 3'b0, kp_shift};
      8'h07: register_value = drift;
      8'h08: register_value = {slips_earlier, slips_later};
      default: ;
    endcase

    for (int i = 0; i < TRAINING_WORDS; i++) begin
      if (config_address == 8'(16 + i)) begin
        register_value = training[32*i +: 32];
      end
    end
  end

  // a read right after a held write returns the held value
  always_comb begin
    case (config_address)
      8'h00: pending_mask = 32'h0000_0001;
      8'h02: pending_mask = 32'h0000_00ff;
      8'h06: pending_mask = 32'h0000_1f1f;
      default: pending_mask = 32'hffff_ffff;
    endcase
  end

  assign pending_hit = pending_valid && pending_address == config_address;
  assign read_value = pending_hit ? pending_data & pending_mask : register_value;

  // response queue
  // a pop in the same cycle frees the head first, so a read that meets a
  // full queue is still accepted when eq_out takes a response
  assign queue_full = queue_count[2];
  assign read_accept = config_read && (!queue_full || response_taken);
  assign read_dropped = config_read && !read_accept;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (read_accept) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (response_taken) begin
        queue_head <= queue_head + 2'd1;
      end
      if (read_accept && !response_taken) begin
        queue_count <= queue_count + 3'd1;
      end else if (!read_accept && response_taken) begin
        queue_count <= queue_count - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_accept) begin
      queue_entry[queue_tail] <= {config_address, read_value};
    end
  end

  assign response_valid = queue_count != 3'd0;
  assign response = queue_entry[queue_head];

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!response_taken || response_valid);
      assert (queue_count <= 3'd4);
    end
  end

endmodule
