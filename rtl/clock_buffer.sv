module clock_buffer (
  input  logic clk_in,
  output logic clk
);

  BUFx4_ASAP7_75t_R u_cell (
    .A (clk_in),
    .Y (clk)
  );

endmodule
