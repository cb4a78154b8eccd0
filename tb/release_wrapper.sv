// Release 1.1.1 has no por_n. Its top is renamed str_channel_release in the
// copy under test, and por_n is left open here.
module str_channel (
  input  logic         clk_core,
  input  logic         rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         por_n,
  // verilator lint_on UNUSEDSIGNAL

  input  logic [255:0] phy_data,
  input  logic         phy_valid,
  output logic         phy_phase,

  output logic [127:0] fft_tx_data,
  output logic [3:0]   fft_tx_tag,
  output logic         fft_tx_valid,

  input  logic [191:0] fft_rx_data,
  input  logic [3:0]   fft_rx_tag,
  input  logic [1:0]   fft_rx_type,
  input  logic         fft_rx_valid,

  output logic [191:0] eq_data,
  output logic [8:0]   eq_index,
  output logic         eq_valid,

  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  str_channel_release u_release (.*);

endmodule
