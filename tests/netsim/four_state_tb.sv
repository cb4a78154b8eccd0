`timescale 1ns/1fs

module four_state_tb;

  logic         clk_core = 1'b0;
  logic         rst_n = 1'b0;
  logic         por_n = 1'b0;
  logic [255:0] phy_data = '0;
  logic         phy_valid = 1'b1;
  logic         phy_phase;
  logic [127:0] fft_tx_data;
  logic [3:0]   fft_tx_tag;
  logic         fft_tx_valid;
  logic [191:0] fft_rx_data = '0;
  logic [3:0]   fft_rx_tag = '0;
  logic [1:0]   fft_rx_type = '0;
  logic         fft_rx_valid = 1'b0;
  logic [191:0] eq_data;
  logic [8:0]   eq_index;
  logic         eq_valid;
  logic         scan_clk = 1'b0;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [23:0]  scan_in = '0;
  logic [23:0]  scan_out;

  localparam int RESET_CYCLES = 10;
  localparam int SETTLE = 4;
  localparam int CYCLES = 320;
  localparam int READS = 15;

  // reads after reset
  function automatic logic [40:0] read_entry(int i);
    case (i)
      0: return {1'b1, 8'h00, 32'h0};
      1: return {1'b1, 8'h01, 32'h0};
      2: return {1'b1, 8'h02, 32'h70};
      3: return {1'b0, 8'h03, 32'h0};
      4: return {1'b1, 8'h04, 32'h0};
      5: return {1'b1, 8'h05, 32'h0};
      6: return {1'b1, 8'h06, 32'h1008};
      7: return {1'b0, 8'h07, 32'h0};
      8: return {1'b0, 8'h08, 32'h0};
      9: return {1'b1, 8'h10, 32'h0};
      10: return {1'b1, 8'h11, 32'h0};
      11: return {1'b1, 8'h12, 32'h0};
      12: return {1'b1, 8'h13, 32'h0};
      13: return {1'b1, 8'h14, 32'h0};
      default: return {1'b1, 8'h09, 32'h0};
    endcase
  endfunction

  int failures = 0;
  int edge_count = 0;
  int rise = -1;
  int first_known = -1;
  int responses = 0;
  int late_reads = 0;
  int tone_beats = 0;
  int unknown_control [5];
  int first_unknown [5];
  int unknown_eq_data = 0;
  int unknown_tx_data = 0;
  int tx_beats = 0;
  logic [31:0] lfsr = 32'h1234_5678;
  string control_name [5];

  str_channel dut (.*);

  always #0.454545 clk_core = ~clk_core;
  always #5 scan_clk = ~scan_clk;

  function automatic logic [31:0] next_random(logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  function automatic logic [191:0] tone_beat(int beat);
    logic [191:0] word;
    for (int j = 0; j < 8; j++) begin
      word[24 * j +: 12] = 12'(37 * (8 * beat + j) - 700);
      word[24 * j + 12 +: 12] = 12'(500 - 23 * (8 * beat + j));
    end
    return word;
  endfunction

  task automatic report_registers();
    int unknown = 0;
    `include "registers.svh"
  endtask

  task automatic fail(string message);
    failures++;
    if (failures <= 20) $display("FAIL  %s", message);
  endtask

  task automatic access(bit write, logic [7:0] address, logic [31:0] value);
    fft_rx_valid = 1'b1;
    fft_rx_type = write ? 2'd2 : 2'd3;
    fft_rx_tag = 4'hf;
    fft_rx_data = '0;
    fft_rx_data[39:32] = address;
    fft_rx_data[31:0] = value;
  endtask

  task automatic idle_return();
    fft_rx_valid = 1'b0;
    fft_rx_type = 2'd0;
    fft_rx_tag = 4'h0;
    fft_rx_data = '0;
  endtask

  task automatic take_response();
    int slot;
    logic [40:0] entry;
    if (responses >= READS + late_reads) begin
      fail($sformatf("edge %0d: response %h with no read outstanding", edge_count, eq_data[39:0]));
      return;
    end
    slot = responses;
    responses++;
    if ($isunknown(eq_data[39:32])) begin
      fail($sformatf("edge %0d: response %0d has an unknown address %b", edge_count, slot, eq_data[39:32]));
      return;
    end
    if ($isunknown(eq_data[31:0])) fail($sformatf("edge %0d: read of %02h returns unknown data %b", edge_count,
      eq_data[39:32], eq_data[31:0]));
    if (eq_data[191:40] !== '0) fail($sformatf("edge %0d: read of %02h returns upper bits that are not 0", edge_count,
      eq_data[39:32]));
    if (slot < READS) begin
      entry = read_entry(slot);
      if (eq_data[39:32] !== entry[39:32]) fail($sformatf("edge %0d: response %0d is for %02h, expected %02h",
        edge_count, slot, eq_data[39:32], entry[39:32]));
      else if (entry[40] && eq_data[31:0] !== entry[31:0]) fail($sformatf("read of %02h after reset returns %h, expected %h",
        entry[39:32], eq_data[31:0], entry[31:0]));
      else $display("ok    %0d: read of %02h returns %h", edge_count, eq_data[39:32], eq_data[31:0]);
    end else begin
      if (eq_data[39:32] !== 8'h01 && eq_data[39:32] !== 8'h07) fail($sformatf("edge %0d: late response for %02h",
        edge_count, eq_data[39:32]));
      else $display("ok    %0d: late read of %02h returns %h", edge_count, eq_data[39:32], eq_data[31:0]);
    end
  endtask

  // sampled 0.2 ns after each core edge, once registers have settled
  task automatic observe();
    logic [4:0] unknown;
    unknown[0] = $isunknown(phy_phase);
    unknown[1] = $isunknown(fft_tx_valid);
    unknown[2] = $isunknown(fft_tx_tag);
    unknown[3] = $isunknown(eq_valid);
    unknown[4] = $isunknown(eq_index);
    if (first_known < 0 && unknown == '0) first_known = edge_count;
    if (rise >= 0 && edge_count >= rise + 16 + SETTLE) begin
      for (int i = 0; i < 5; i++) begin
        if (unknown[i]) begin
          if (unknown_control[i] == 0) first_unknown[i] = edge_count;
          unknown_control[i]++;
        end
      end
      if ($isunknown(eq_data)) unknown_eq_data++;
      if ($isunknown(fft_tx_data)) unknown_tx_data++;
      if (fft_tx_valid === 1'b1) tx_beats++;
    end
    if (rise < 0 && rst_n && phy_phase === 1'b1) rise = edge_count;
    if (eq_valid === 1'b1 && eq_index === 9'h100) take_response();
    else if (eq_valid === 1'b1) begin
      if (eq_index !== 9'(8 * tone_beats)) fail($sformatf("edge %0d: tone beat %0d has index %h", edge_count, tone_beats, eq_index));
      tone_beats++;
    end
  endtask

  initial begin
    control_name[0] = "phy_phase";
    control_name[1] = "fft_tx_valid";
    control_name[2] = "fft_tx_tag";
    control_name[3] = "eq_valid";
    control_name[4] = "eq_index";
    for (int i = 0; i < 5; i++) begin
      unknown_control[i] = 0;
      first_unknown[i] = -1;
    end
    while (edge_count < CYCLES) begin
      @(posedge clk_core);
      edge_count++;
      #0.2;
      observe();

      lfsr = next_random(lfsr);
      for (int j = 0; j < 8; j++) phy_data[32 * j +: 32] = lfsr ^ (32'h9e37_79b9 * j);

      // positive samples match the training bits at reset, so the block
      // locks and sends windows
      if (rise >= 0 && edge_count >= rise + 15 + 2 * READS) phy_data = phy_data & {32{8'h7f}};
      if (edge_count == RESET_CYCLES) begin
        rst_n = 1'b1;
        por_n = 1'b1;
      end

      idle_return();
      if (rise >= 0) begin
        // read in the last reset cycle
        if (edge_count == rise + 14) access(0, 8'h06, '0);
        for (int i = 0; i < READS; i++) begin
          if (edge_count == rise + 15 + 2 * i) access(0, read_entry(i) >> 32, '0);
        end
        if (edge_count == rise + 15 + 2 * READS) access(1, 8'h00, 32'h1);
        if (edge_count >= rise + 50 && edge_count < rise + 82) begin
          fft_rx_valid = 1'b1;
          fft_rx_type = edge_count == rise + 50 ? 2'd1 : 2'd0;
          fft_rx_tag = 4'h0;
          fft_rx_data = tone_beat(edge_count - rise - 50);
        end
        if (edge_count == rise + 200 || edge_count == rise + 202) begin
          access(0, edge_count == rise + 200 ? 8'h07 : 8'h01, '0);
          late_reads++;
        end
      end
    end

    // summary
    $display("four-state: first edge with every control output known: %0d; reset released at edge %0d", first_known, rise + 16);
    if (rise < 0) fail("phy_phase never rose");
    for (int i = 0; i < 5; i++) begin
      if (unknown_control[i] > 0) fail($sformatf("%s unknown in %0d cycles from edge %0d", control_name[i],
        unknown_control[i], first_unknown[i]));
      else $display("ok    %s known in every cycle from edge %0d to %0d", control_name[i], rise + 16 + SETTLE, CYCLES);
    end
    if (responses != READS + late_reads) fail($sformatf("%0d read responses, expected %0d", responses, READS + late_reads));
    if (tone_beats != 32) fail($sformatf("%0d tone beats on the equalizer bus, expected 32", tone_beats));
    if (unknown_eq_data == 0) $display("note  eq_data known in every cycle");
    else $display("note  eq_data unknown in %0d cycles", unknown_eq_data);
    if (unknown_tx_data == 0) $display("note  fft_tx_data known in every cycle, %0d window beats", tx_beats);
    else $display("note  fft_tx_data unknown in %0d cycles, %0d window beats", unknown_tx_data, tx_beats);
    report_registers();
    if (failures == 0) $display("FOUR STATE PASS");
    else $display("FOUR STATE FAIL %0d", failures);
    $finish;
  end

endmodule
