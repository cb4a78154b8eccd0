module read_align (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_power_on,
  input  logic [255:0] read_data,
  // only the offset within a row matters once the banks have been read
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]  read_address,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         beat_valid,
  input  logic         beat_last,
  input  logic [3:0]  beat_tag,
  output logic [127:0] fft_tx_data,
  output logic [3:0]   fft_tx_tag,
  output logic         fft_tx_valid,
  output logic         window_sent,
  output logic [1:0]   resume_sequence
);

  logic       read_valid;
  logic       read_last;
  logic [3:0] read_tag;
  // one copy of the offset per quarter of each rotate stage, so that each
  // drives about 60 select inputs in place of 250; keep stops synthesis from
  // merging the equal registers
  (* keep *) logic [4:0] offset_copy_0;
  (* keep *) logic [4:0] offset_copy_1;
  (* keep *) logic [4:0] offset_copy_2;
  (* keep *) logic [4:0] offset_copy_3;
  logic [4:0] read_offset [4];
  logic [247:0] turned_16;
  logic [247:0] shift_16;
  logic [183:0] shift_8;
  logic [151:0] shift_4;
  logic [135:0] shift_2;
  logic [127:0] shift_1;

  // control follows the macro by one cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_last <= 1'b0;
    end else begin
      read_valid <= beat_valid;
      read_last <= beat_last;
    end
  end

  always_ff @(posedge clk) begin
    read_tag <= beat_tag;
    offset_copy_0 <= read_address[4:0];
    offset_copy_1 <= read_address[4:0];
    offset_copy_2 <= read_address[4:0];
    offset_copy_3 <= read_address[4:0];
  end

  assign read_offset[0] = offset_copy_0;
  assign read_offset[1] = offset_copy_1;
  assign read_offset[2] = offset_copy_2;
  assign read_offset[3] = offset_copy_3;

  // rotate the 32 bank samples by the offset and keep 16
  // Each stage keeps only the samples that later stages can still reach.
  assign turned_16 = {read_data[119:0], read_data[255:128]};

  for (genvar index = 0; index < 248; index++) begin : stage_16
    assign shift_16[index] = read_offset[index / 62][4] ? turned_16[index] : read_data[index];
  end

  for (genvar index = 0; index < 184; index++) begin : stage_8
    assign shift_8[index] = read_offset[index / 46][3] ? shift_16[index + 64] : shift_16[index];
  end

  for (genvar index = 0; index < 152; index++) begin : stage_4
    assign shift_4[index] = read_offset[index / 38][2] ? shift_8[index + 32] : shift_8[index];
  end

  for (genvar index = 0; index < 136; index++) begin : stage_2
    assign shift_2[index] = read_offset[index / 34][1] ? shift_4[index + 16] : shift_4[index];
  end

  for (genvar index = 0; index < 128; index++) begin : stage_1
    assign shift_1[index] = read_offset[index / 32][0] ? shift_2[index + 8] : shift_2[index];
  end

  // output registers at the east pins
  always_ff @(posedge clk) begin
    if (rst) begin
      fft_tx_valid <= 1'b0;
      window_sent <= 1'b0;
    end else begin
      fft_tx_valid <= read_valid;
      window_sent <= read_last;
    end
  end

  // sequence after the last window sent whole
  // the FFT keeps that window through a block reset, so the next window
  // after the reset carries the following sequence
  always_ff @(posedge clk) begin
    if (rst_power_on) begin
      resume_sequence <= 2'd0;
    end else if (read_last && !rst) begin
      resume_sequence <= read_tag[1:0] + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    fft_tx_data <= read_valid ? shift_1 : 128'd0;
    fft_tx_tag <= read_valid ? read_tag : 4'd0;
  end

endmodule
