module sample_buffer (
  input  logic         clk_half,
  input  logic         rst_half,
  input  logic [255:0] word_data,
  input  logic         word_valid,
  output logic [6:0]   write_row,
  input  logic         clk_core,
  input  logic         read_enable,
  // the sample offset within a group is applied by read_align
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]  read_address,
  // verilator lint_on UNUSEDSIGNAL
  output logic [255:0] read_data
);

  logic [6:0] read_row;
  logic [6:0] read_row_next;
  logic [1:0] read_group;

  always_ff @(posedge clk_half) begin
    if (rst_half) begin
      write_row <= 7'd0;
    end else if (word_valid) begin
      write_row <= write_row + 7'd1;
    end
  end

  // banks below the start group read the following row
  assign read_row = read_address[11:5];
  assign read_row_next = read_row + 7'd1;
  assign read_group = read_address[4:3];

  for (genvar b = 0; b < 4; b++) begin : bank
    logic [6:0] bank_row;

    assign bank_row = (b < read_group) ? read_row_next : read_row;

    regfile_128x64 u_regfile (
      .write_clk     (clk_half),
      .write_enable  (word_valid),
      .write_address (write_row),
      .write_data    (word_data[64 * b +: 64]),
      .write_mask    ({64{1'b1}}),
      .read_clk      (clk_core),
      .read_enable   (read_enable),
      .read_address  (bank_row),
      .read_data     (read_data[64 * b +: 64])
    );
  end

endmodule
