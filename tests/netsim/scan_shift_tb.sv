`timescale 1ns/1ps

module scan_shift_tb;

  logic         clk_core = 1'b0;
  logic         rst_n = 1'b0;
  logic         por_n = 1'b0;
  logic [255:0] phy_data = '0;
  logic         phy_valid = 1'b0;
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
  logic         scan_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [23:0]  scan_in = '0;
  logic [23:0]  scan_out;

  logic [23:0] pattern [0:8191];
  string       pattern_path;
  string       record_path;
  int          cycles;
  int          record;

  str_channel dut (.*);

  // record, then shift
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_path) || !$value$plusargs("record=%s", record_path)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN ERROR missing plusargs");
      $finish;
    end
    $readmemh(pattern_path, pattern);
    record = $fopen(record_path, "w");
    #10;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      $fdisplay(record, "%b", scan_out);
      scan_in = pattern[cycle];
      #5 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
    end
    $fdisplay(record, "%b", scan_out);
    $fclose(record);
    $display("SCAN DONE %0d cycles", cycles);
    $finish;
  end

endmodule
