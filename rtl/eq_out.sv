module eq_out (
  input  logic         clk,
  input  logic         rst,
  input  logic         tone_valid,
  input  logic [191:0] tone_data,
  input  logic         response_valid,
  input  logic [39:0]  response,
  output logic         response_taken,
  output logic [191:0] eq_data,
  output logic [8:0]   eq_index,
  output logic         eq_valid
);

  // tone rows enter the lanes 49 cycles after the symbol's last beat at
  // fft_rx and the lanes take 10, so this register puts the first beat at 60
  // with no padding; a change of lane latency must be matched here

  logic [4:0] beat_count;

  // bus arbitration
  assign response_taken = response_valid && !tone_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count <= '0;
    end else if (tone_valid) begin
      beat_count <= beat_count + 5'd1;
    end else begin
      beat_count <= '0;
    end
  end

  // port registers
  always_ff @(posedge clk) begin
    if (rst) begin
      eq_valid <= 1'b0;
      eq_index <= '0;
    end else if (tone_valid) begin
      eq_valid <= 1'b1;
      eq_index <= {1'b0, beat_count, 3'b0};
    end else if (response_valid) begin
      eq_valid <= 1'b1;
      eq_index <= 9'h100;
    end else begin
      eq_valid <= 1'b0;
      eq_index <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (tone_valid) begin
      eq_data <= tone_data;
    end else if (response_valid) begin
      eq_data <= {152'b0, response};
    end else begin
      eq_data <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(tone_valid && response_taken));
    end
  end

endmodule
