`timescale 1ns/1fs

module clock_phase_tb;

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
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [23:0]  scan_in = '0;
  logic [23:0]  scan_out;

  // divided clock probes
  wire half_buffer;
  wire quarter_buffer;
  wire half_root;
  wire quarter_root;
  wire [3:0] probe = {quarter_root, half_root, quarter_buffer, half_buffer};

  `include "probes.svh"

  localparam real EDGE_WINDOW = 0.1;

  localparam int RESETS = 3;
  localparam int CYCLES = 260;

  str_channel dut (.*);

  always #0.454545 clk_core = ~clk_core;
  always #5 scan_clk = ~scan_clk;

  int   failures = 0;
  int   edge_count = 0;
  realtime core_time = 0;
  realtime rise_time [4];
  int   rise_count [4];
  int   counted [4];
  logic level [4];
  logic registered [0:CYCLES];
  int   starts = 0;
  int   half_rises = 0;
  int   quarter_rises = 0;
  int   checked = 0;
  string probe_name [4];

  // reset schedule
  // the first reset holds both pins, the second only por_n
  function automatic int reset_start(int i);
    case (i)
      0: return 0;
      1: return 77;
      default: return 170;
    endcase
  endfunction

  function automatic int reset_length(int i);
    case (i)
      0: return 8;
      1: return 5;
      default: return 2;
    endcase
  endfunction

  task automatic fail(string message);
    failures++;
    if (failures <= 20) $display("FAIL  edge %0d: %s", edge_count, message);
  endtask

  always @(posedge clk_core) core_time = $realtime;

  for (genvar i = 0; i < 4; i++) begin : rises
    always @(posedge probe[i]) begin
      rise_time[i] = $realtime;
      rise_count[i]++;
    end
  end

  // sampled 0.3 ns after each core edge, once dividers and registers have moved
  task automatic check_edge();
    logic rose [4];
    logic was_running;
    logic starting;
    for (int i = 0; i < 4; i++) begin
      rose[i] = level[i] === 1'b0 && probe[i] === 1'b1;
    end

    // registered AND of rst_n and por_n
    was_running = edge_count >= 2 && registered[edge_count - 1] === 1'b1;
    starting = was_running && registered[edge_count - 2] !== 1'b1;

    if (edge_count >= 2) begin
      checked++;
      for (int i = 0; i < 4; i++) begin
        if ($isunknown(probe[i])) fail($sformatf("%s unknown", probe_name[i]));
        if (rise_count[i] - counted[i] != (rose[i] ? 1 : 0))
          fail($sformatf("%s rose %0d times in one core cycle", probe_name[i], rise_count[i] - counted[i]));
      end
      if ($isunknown(phy_phase)) fail("phy_phase unknown");

      if (!was_running) begin
        for (int i = 0; i < 4; i++) begin
          if (probe[i] !== 1'b0) fail($sformatf("%s is not held at 0 while the registered reset is 0", probe_name[i]));
        end
        if (phy_phase !== 1'b0) fail("phy_phase is not 0 while the registered reset is 0");
      end else if (starting) begin
        starts++;
        for (int i = 0; i < 4; i++) begin
          if (!rose[i]) fail($sformatf("%s does not rise at the first core edge after the registered reset is 1", probe_name[i]));
        end
        if (phy_phase !== 1'b1) fail("phy_phase does not become 1 at the first core edge after the registered reset is 1");
        $display("ok    edge %0d: clk_half and clk_qtr rise together, phy_phase 1, reset released after edge %0d",
          edge_count, edge_count - 2);
      end else begin
        for (int i = 0; i < 2; i++) begin
          if (probe[2 * i] !== ~level[2 * i]) fail($sformatf("%s does not toggle at a core edge", probe_name[2 * i]));
          if (probe[2 * i + 1] !== (rose[2 * i] ? ~level[2 * i + 1] : level[2 * i + 1]))
            fail($sformatf("%s does not toggle exactly at the rising edges of clk_half", probe_name[2 * i + 1]));
        end
      end

      for (int i = 0; i < 4; i++) begin
        if (rose[i] && (rise_time[i] < core_time || rise_time[i] > core_time + EDGE_WINDOW))
          fail($sformatf("%s rises %.3f ns after the core edge", probe_name[i], rise_time[i] - core_time));
      end
      for (int i = 0; i < 2; i++) begin
        if (rose[2 * i + 1] && !(rose[2 * i] && rise_time[2 * i] == rise_time[2 * i + 1]))
          fail($sformatf("%s rises where %s does not", probe_name[2 * i + 1], probe_name[2 * i]));
      end
      if (rose[0] !== rose[2] || rose[1] !== rose[3]) fail("the clock muxes and the divider buffers disagree");
      if (phy_phase !== rose[0]) fail($sformatf("phy_phase is %b in a core cycle that %s with a rising edge of clk_half",
        phy_phase, rose[0] ? "begins" : "does not begin"));
      half_rises += rose[0];
      quarter_rises += rose[1];
    end

    for (int i = 0; i < 4; i++) begin
      level[i] = probe[i];
      counted[i] = rise_count[i];
    end
  endtask

  initial begin
    probe_name[0] = "clk_half at u_half_buf";
    probe_name[1] = "clk_qtr at u_qtr_buf";
    probe_name[2] = "clk_half at u_half_mux";
    probe_name[3] = "clk_qtr at u_qtr_mux";
    for (int i = 0; i < 4; i++) begin
      rise_count[i] = 0;
      counted[i] = 0;
      level[i] = 1'bx;
    end
    registered[0] = 1'bx;
    while (edge_count < CYCLES) begin
      @(posedge clk_core);
      edge_count++;
      registered[edge_count] = rst_n & por_n;
      #0.3;
      check_edge();
      for (int i = 0; i < RESETS; i++) begin
        if (edge_count == reset_start(i) && i != 1) rst_n = 1'b0;
        if (edge_count == reset_start(i) && i != 2) por_n = 1'b0;
        if (edge_count == reset_start(i) + reset_length(i)) begin
          rst_n = 1'b1;
          por_n = 1'b1;
        end
      end
    end
    // summary
    $display("clock-phase: %0d core edges checked, %0d starts after reset, %0d clk_half and %0d clk_qtr rising edges",
      checked, starts, half_rises, quarter_rises);
    if (starts != RESETS) fail($sformatf("%0d starts after reset, expected %0d", starts, RESETS));
    if (failures == 0) $display("CLOCK PHASE PASS");
    else $display("CLOCK PHASE FAIL %0d", failures);
    $finish;
  end

endmodule
