module phy_capture #(
  parameter int CORR_WINDOW = 128
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic [255:0]              phy_data,
  input  logic                      phy_valid,
  output logic [255:0]              word_data,
  output logic                      word_valid,
  output logic                      history_valid,
  output logic [CORR_WINDOW+30:0]   sign_history
);

  logic [31:0] word_signs;
  logic        port_valid;
  logic        port_reset;

  // port registers
  // the ports load with no reset and no enable, so that no gate sits between
  // a port and its register; a word captured at an edge in reset is dropped
  // after it
  always_ff @(posedge clk) begin
    word_data <= phy_data;
    port_valid <= phy_valid;
    port_reset <= rst;
  end

  assign word_valid = port_valid & ~port_reset;

  // sign history, newest sample in bit 0
  always_comb begin
    for (int j = 0; j < 32; j++) begin
      word_signs[31 - j] = word_data[8 * j + 7];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sign_history <= '0;
      history_valid <= 1'b0;
    end else begin
      history_valid <= word_valid;
      if (word_valid) begin
        sign_history <= {sign_history[CORR_WINDOW-2:0], word_signs};
      end
    end
  end

endmodule
