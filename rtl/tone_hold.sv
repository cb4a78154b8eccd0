module tone_hold (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_power_on,
  input  logic         scan_en,
  input  logic         window_returned,
  input  logic         tone_valid,
  input  logic [4:0]   tone_beat,
  input  logic [191:0] tone_data,
  input  logic [3:0]   tone_tag,
  input  logic         symbol_complete,
  input  logic         symbol_discard,
  input  logic [63:0]  pilot_tones,
  input  logic         locked,
  input  logic         window_start,
  input  logic         window_sent,
  input  logic         restart_arm,
  input  logic [1:0]   restart_sequence,
  input  logic         lock_number,
  input  logic [1:0]   pilot_ack_toggle,
  output logic [1:0]   pilot_ready,
  output logic [261:0] pilot_bank_0,
  output logic [261:0] pilot_bank_1,
  output logic         pilot_overrun,
  output logic         readout_start,
  output logic [1:0]   readout_sequence,
  output logic         readout_valid,
  output logic [4:0]   readout_beat,
  output logic [191:0] readout_data
);

  // readout_start comes 46 cycles after symbol_complete; the match below
  // is registered, so the target is one cycle earlier
  localparam logic [5:0] READOUT_DELAY = 6'd45;

  logic         capture_enable;
  logic         capture_clk;

  logic [63:0]  pilot_set;
  logic [63:0]  beat_set;
  logic [23:0]  pilot_tone [8];
  logic [23:0]  pilot_next [8];

  logic [1:0]   ack_seen;
  logic         qtr_edge_next;
  logic [1:0]   ready_late;
  logic [1:0]   ready_set;
  logic [1:0]   ack_event;
  logic         complete_bank;
  logic         bank_ready;
  logic         bank_write_0;
  logic         bank_write_1;
  logic         first_tone;
  logic [4:0]   in_fft;
  logic [4:0]   in_fft_next;
  logic [1:0]   in_send;
  logic [1:0]   in_send_next;
  logic [5:0]   first_left;
  logic         armed;
  logic [1:0]   armed_sequence;
  logic         restart_mark;
  logic [261:0] bank_next;

  logic [5:0]   cycle_count;
  logic [1:0]   pending_valid;
  logic [5:0]   pending_time [2];
  logic [1:0]   pending_sequence [2];
  logic         pending_head;
  logic         pending_tail;
  logic         start_due;

  logic         read_active;
  logic [4:0]   read_row;
  logic [1:0]   read_sequence;

  // tone slots
  for (genvar b = 0; b < 3; b++) begin : bank
    regfile_128x64 u_regfile (
      .write_clk     (clk),
      .write_enable  (tone_valid),
      .write_address ({tone_tag[1:0], tone_beat}),
      .write_data    (tone_data[64*b +: 64]),
      .write_mask    ({64{1'b1}}),
      .read_clk      (clk),
      .read_enable   (read_active),
      .read_address  ({read_sequence, read_row}),
      .read_data     (readout_data[64*b +: 64])
    );
  end

  // pilot capture
  assign capture_enable = tone_valid | rst;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  // beat 0 uses the set that is being latched in the same cycle
  assign beat_set = tone_beat == 5'd0 ? pilot_tones : pilot_set;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      pilot_next[i] = pilot_tone[i];
      if (tone_valid && tone_beat == beat_set[8*i+3 +: 5]) begin
        pilot_next[i] = tone_data[24*beat_set[8*i +: 3] +: 24];
      end
    end
  end

  always_ff @(posedge capture_clk) begin
    if (tone_valid && tone_beat == 5'd0) begin
      pilot_set <= pilot_tones;
    end

    for (int i = 0; i < 8; i++) begin
      pilot_tone[i] <= pilot_next[i];
    end
  end

  // windows in the fft
  // The FFT returns every window that it took whole, in order, with one type
  // 1 beat. It keeps its windows through a block reset, so only the power-on
  // reset clears in_fft, and it drops a window that a reset cut short, so a
  // window counts from its last beat. The count holds at both ends, so that a
  // stray first beat or a missing FFT cannot wrap it.
  assign first_tone = tone_valid && tone_beat == 5'd0;
  assign in_fft_next = in_fft - 5'(window_returned && in_fft != 5'd0) + 5'(window_sent && in_fft != 5'd31);

  always_ff @(posedge clk) begin
    if (rst_power_on) begin
      in_fft <= '0;
    end else begin
      in_fft <= in_fft_next;
    end
  end

  // windows started and not yet sent whole, two at most
  assign in_send_next = in_send + 2'(window_start) - 2'(window_sent);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_send <= '0;
    end else begin
      in_send <= in_send_next;
    end
  end

  // restart mark
  // The lock's first window starts in the arming cycle, so first_left counts
  // the first beats up to and including its own. From there the mark goes to
  // the first complete symbol with its sequence, which is that window's symbol
  // unless a framing error discarded it.
  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
      armed_sequence <= '0;
      first_left <= '0;
    end else if (restart_arm) begin
      armed <= 1'b1;
      armed_sequence <= restart_sequence;
      first_left <= 6'(in_fft_next) + 6'(in_send_next);
    end else begin
      if (!locked || (symbol_complete && restart_mark)) begin
        armed <= 1'b0;
      end
      if (window_returned && first_left != 6'd0) begin
        first_left <= first_left - 6'd1;
      end
    end
  end

  assign restart_mark = armed && first_left == 6'd0 && tone_tag[1:0] == armed_sequence;

  // pilot banks
  assign complete_bank = tone_tag[0];
  assign bank_ready = pilot_ready[complete_bank];
  assign bank_write_0 = symbol_complete && !complete_bank && !pilot_ready[0];
  assign bank_write_1 = symbol_complete && complete_bank && !pilot_ready[1];

  always_comb begin
    bank_next[261] = lock_number;
    bank_next[260] = restart_mark;
    bank_next[259:258] = tone_tag[1:0];
    bank_next[257] = tone_tag[3];
    bank_next[256] = tone_tag[2];
    for (int i = 0; i < 8; i++) begin
      bank_next[32*i +: 32] = {pilot_set[8*i +: 8], pilot_next[i]};
    end
  end

  always_ff @(posedge capture_clk) begin
    if (bank_write_0) begin
      pilot_bank_0 <= bank_next;
    end
    if (bank_write_1) begin
      pilot_bank_1 <= bank_next;
    end
  end

  // ready flags
  // clk_qtr samples pilot_ready, so a flag never rises at a rising edge of
  // clk_qtr: a bank written there shows ready one cycle later; the core reset
  // ends at such an edge, so cycle_count[1:0] is 0 in every cycle ending at one
  assign qtr_edge_next = cycle_count[1:0] == 2'd0;
  assign ack_event = pilot_ack_toggle ^ ack_seen;
  assign ready_set[0] = (bank_write_0 && !qtr_edge_next) || ready_late[0];
  assign ready_set[1] = (bank_write_1 && !qtr_edge_next) || ready_late[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_seen <= '0;
      ready_late <= '0;
      pilot_ready <= '0;
      pilot_overrun <= 1'b0;
    end else begin
      ack_seen <= pilot_ack_toggle;
      ready_late[0] <= bank_write_0 && qtr_edge_next;
      ready_late[1] <= bank_write_1 && qtr_edge_next;
      pilot_ready[0] <= (pilot_ready[0] && !ack_event[0]) || ready_set[0];
      pilot_ready[1] <= (pilot_ready[1] && !ack_event[1]) || ready_set[1];
      pilot_overrun <= symbol_complete && bank_ready;
    end
  end

  // readout schedule
  // symbols complete at least 32 cycles apart and wait 46, so no more than
  // two readouts are ever pending
  assign start_due = pending_valid[pending_head] && pending_time[pending_head] == cycle_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle_count <= '0;
      pending_valid <= '0;
      pending_head <= 1'b0;
      pending_tail <= 1'b0;
    end else begin
      cycle_count <= cycle_count + 6'd1;
      if (start_due) begin
        pending_valid[pending_head] <= 1'b0;
        pending_head <= !pending_head;
      end
      if (symbol_complete) begin
        pending_valid[pending_tail] <= 1'b1;
        pending_tail <= !pending_tail;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (symbol_complete) begin
      pending_time[pending_tail] <= cycle_count + READOUT_DELAY;
      pending_sequence[pending_tail] <= tone_tag[1:0];
    end
  end

  // row readout
  always_ff @(posedge clk) begin
    if (rst) begin
      readout_start <= 1'b0;
      read_active <= 1'b0;
      read_row <= '0;
      readout_valid <= 1'b0;
    end else begin
      readout_start <= start_due;
      if (start_due) begin
        read_active <= 1'b1;
        read_row <= '0;
      end else if (read_active) begin
        read_active <= read_row != 5'd31;
        read_row <= read_row + 5'd1;
      end
      readout_valid <= read_active;
    end
  end

  always_ff @(posedge clk) begin
    if (start_due) begin
      read_sequence <= pending_sequence[pending_head];
    end
    readout_beat <= read_row;
  end

  assign readout_sequence = read_sequence;

  // invariants
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(bank_write_0 && pilot_ready[0]));
      assert (!(bank_write_1 && pilot_ready[1]));
      assert (!(symbol_complete && ready_late != 2'b00));
      assert (!symbol_complete || !pending_valid[pending_tail]);
      assert (!start_due || !read_active || read_row == 5'd31);
      assert (!symbol_discard || (tone_valid && tone_beat == 5'd0));
      if (restart_arm) begin
        arm_with_window: assert (window_start);
      end
      if (armed && first_tone && first_left == 6'd1) begin
        first_symbol_sequence: assert (tone_tag[1:0] == armed_sequence);
      end
    end
  end

endmodule
