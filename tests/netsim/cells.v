`timescale 1ns/1ps

// flop outputs follow the clock by 100 ps and divider outputs by 50 ps, so
// the divided clocks rise before any core register changes, as with a
// balanced tree, and no capture races a launch in zero-delay simulation

module netsim_SDFHx1 (output QN, input D, SE, SI, CLK);

  wire state;

  SDFHx1_ASAP7_75t_R u_cell (.QN(state), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.1 QN = state;

endmodule

module netsim_SDFHx2 (output QN, input D, SE, SI, CLK);

  wire state;

  SDFHx2_ASAP7_75t_R u_cell (.QN(state), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.1 QN = state;

endmodule

module netsim_SDFHx3 (output QN, input D, SE, SI, CLK);

  wire state;

  SDFHx3_ASAP7_75t_R u_cell (.QN(state), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.1 QN = state;

endmodule

module netsim_SDFHx4 (output QN, input D, SE, SI, CLK);

  wire state;

  SDFHx4_ASAP7_75t_R u_cell (.QN(state), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.1 QN = state;

endmodule

module netsim_DFFHQNx1 (output QN, input D, CLK);

  wire state;

  DFFHQNx1_ASAP7_75t_R u_cell (.QN(state), .D(D), .CLK(CLK));
  assign #0.05 QN = state;

endmodule

module netsim_DFFHQNx2 (output QN, input D, CLK);

  wire state;

  DFFHQNx2_ASAP7_75t_R u_cell (.QN(state), .D(D), .CLK(CLK));
  assign #0.05 QN = state;

endmodule

module netsim_DFFHQNx3 (output QN, input D, CLK);

  wire state;

  DFFHQNx3_ASAP7_75t_R u_cell (.QN(state), .D(D), .CLK(CLK));
  assign #0.05 QN = state;

endmodule
