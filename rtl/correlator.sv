module correlator #(
  parameter int CORR_WINDOW = 128
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic                      search_enable,
  input  logic [CORR_WINDOW+30:0]   sign_history,
  input  logic                      word_valid,
  input  logic [6:0]                word_row,
  input  logic [CORR_WINDOW-1:0]    training,
  output logic                      correlation_valid,
  output logic [6:0]                correlation_row,
  output logic [255:0]              correlation
);

  // Each position counts CORR_WINDOW - 1 matches in a tree of ripple adders
  // where every adder takes one match as its carry in, and adds the last match
  // at the end. The adders at level 1 are single full adders.
  localparam int LEVELS = $clog2(CORR_WINDOW) - 1;
  localparam int TREE_BITS = 2 ** (LEVELS + 1) - 1;

  logic                   gated_clk;
  logic [CORR_WINDOW-1:0] training_local;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (search_enable | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // The training copy runs on the free clock so that it is current at the
  // first edge after the gate opens, and so that the crossing from the core
  // domain ends at a flop instead of running through the adder tree.
  always_ff @(posedge clk) begin
    training_local <= training;
  end

  for (genvar j = 0; j < 32; j++) begin : position
    // history bit paired with training bit 0
    localparam int NEWEST = CORR_WINDOW + 30 - j;

    logic       last_match;
    logic [7:0] total;

    for (genvar l = 1; l <= LEVELS; l++) begin : level
      for (genvar n = 0; n < 2 ** (LEVELS - l); n++) begin : node
        logic [l:0] count;

        if (l == 1) begin : leaf
          logic [2:0] match;

          for (genvar i = 0; i < 3; i++) begin : bit_match
            if (3 * n + i < CORR_WINDOW - 1) begin : used
              assign match[i] = ~(sign_history[NEWEST - 3 * n - i] ^ training_local[3 * n + i]);
            end else begin : unused
              assign match[i] = 1'b0;
            end
          end

          assign count[0] = ^match;
          assign count[1] = (match[0] & match[1]) | (match[2] & (match[0] ^ match[1]));
        end else begin : adder
          localparam int CARRY_IN = TREE_BITS + 1 - 2 ** (LEVELS - l + 1) + n;

          logic [l-1:0] left;
          logic [l-1:0] right;
          logic [l:0]   carry;

          assign left = level[l-1].node[2 * n].count;
          assign right = level[l-1].node[2 * n + 1].count;

          if (CARRY_IN < CORR_WINDOW - 1) begin : used
            assign carry[0] = ~(sign_history[NEWEST - CARRY_IN] ^ training_local[CARRY_IN]);
          end else begin : unused
            assign carry[0] = 1'b0;
          end

          for (genvar i = 0; i < l; i++) begin : full_adder
            assign count[i] = left[i] ^ right[i] ^ carry[i];
            assign carry[i + 1] = (left[i] & right[i]) | (carry[i] & (left[i] ^ right[i]));
          end

          assign count[l] = carry[l];
        end
      end
    end

    assign last_match = ~(sign_history[NEWEST - (CORR_WINDOW - 1)] ^ training_local[CORR_WINDOW - 1]);
    assign total = 8'(level[LEVELS].node[0].count) + 8'(last_match);

    always_ff @(posedge gated_clk) begin
      correlation[8 * j +: 8] <= total;
    end
  end

  // word tags
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      correlation_valid <= 1'b0;
    end else begin
      correlation_valid <= word_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    correlation_row <= word_row;
  end

endmodule
