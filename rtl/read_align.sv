module read_align (
  input  logic         clk,
  input  logic         rst,
  input  logic [255:0] read_data,
  // only the offset within a row matters once the banks have been read
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]  read_address,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         beat_valid,
  input  logic [3:0]  beat_tag,
  output logic [127:0] fft_tx_data,
  output logic [3:0]   fft_tx_tag,
  output logic         fft_tx_valid
);

  logic       read_valid;
  logic [3:0] read_tag;
  logic [4:0] read_offset;
  logic [247:0] shift_16;
  logic [183:0] shift_8;
  logic [151:0] shift_4;
  logic [135:0] shift_2;
  logic [127:0] shift_1;

  // control follows the macro by one cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_tag <= beat_tag;
    read_offset <= read_address[4:0];
  end

  // rotate the 32 bank samples by the offset and keep 16
  // Each stage keeps only the samples that later stages can still reach.
  assign shift_16 = read_offset[4] ? {read_data[119:0], read_data[255:128]} : read_data[247:0];
  assign shift_8 = read_offset[3] ? shift_16[247:64] : shift_16[183:0];
  assign shift_4 = read_offset[2] ? shift_8[183:32] : shift_8[151:0];
  assign shift_2 = read_offset[1] ? shift_4[151:16] : shift_4[135:0];
  assign shift_1 = read_offset[0] ? shift_2[135:8] : shift_2[127:0];

  // output registers at the east pins
  always_ff @(posedge clk) begin
    if (rst) begin
      fft_tx_valid <= 1'b0;
    end else begin
      fft_tx_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    fft_tx_data <= read_valid ? shift_1 : 128'd0;
    fft_tx_tag <= read_valid ? read_tag : 4'd0;
  end

endmodule
