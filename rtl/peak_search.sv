module peak_search #(
  parameter int CORR_WINDOW = 128
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         acq_enable,
  input  logic [7:0]   threshold,
  input  logic         correlation_valid,
  input  logic [6:0]   correlation_row,
  input  logic [255:0] correlation,
  output logic         searching,
  output logic         locked,
  output logic [11:0]  boundary
);

  localparam int SPAN_WORDS = 17;

  logic [7:0]  word_peak;
  logic [4:0]  word_position;
  logic        word_valid;
  logic        word_hit;
  logic [7:0]  word_value;
  logic [11:0] word_address;

  logic        span_active;
  logic [4:0]  span_count;
  logic [7:0]  span_value;
  logic [11:0] span_address;
  logic        word_better;
  logic [11:0] peak_address;
  logic        span_done;

  // word maximum, earliest position on a tie
  for (genvar l = 0; l <= 5; l++) begin : level
    logic [7:0] value [2 ** (5 - l)];
    logic [4:0] position [2 ** (5 - l)];

    for (genvar n = 0; n < 2 ** (5 - l); n++) begin : node
      if (l == 0) begin : leaf
        assign value[n] = correlation[8 * n +: 8];
        assign position[n] = 5'(n);
      end else begin : pick
        logic later;

        assign later = level[l-1].value[2 * n + 1] > level[l-1].value[2 * n];
        assign value[n] = later ? level[l-1].value[2 * n + 1] : level[l-1].value[2 * n];
        assign position[n] = later ? level[l-1].position[2 * n + 1] : level[l-1].position[2 * n];
      end
    end
  end

  assign word_peak = level[5].value[0];
  assign word_position = level[5].position[0];

  // The correlator holds its last word while its clock is gated, so a word
  // counts only while searching.
  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= correlation_valid & searching;
    end
  end

  always_ff @(posedge clk) begin
    word_hit <= word_peak >= threshold;
    word_value <= word_peak;
    word_address <= {correlation_row, word_position};
  end

  // span of 17 words from the first hit
  assign word_better = word_value > span_value;
  assign peak_address = word_better ? word_address : span_address;
  assign span_done = span_active & word_valid & (span_count == 5'(SPAN_WORDS - 1));

  always_ff @(posedge clk) begin
    if (rst || !searching) begin
      span_active <= 1'b0;
      span_count <= 5'd0;
    end else if (word_valid) begin
      if (!span_active) begin
        span_active <= word_hit;
        span_count <= 5'd1;
      end else begin
        span_count <= span_count + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid && (!span_active || word_better)) begin
      span_value <= word_value;
      span_address <= word_address;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      locked <= 1'b0;
      boundary <= 12'd0;
    end else if (span_done) begin
      locked <= 1'b1;
      boundary <= peak_address - 12'(CORR_WINDOW - 1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      searching <= 1'b0;
    end else begin
      searching <= acq_enable & ~locked & ~span_done;
    end
  end

  // design invariants
  logic        locked_before;
  logic [11:0] boundary_before;

  always_ff @(posedge clk) begin
    locked_before <= locked;
    boundary_before <= boundary;
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      if (locked_before) begin
        lock_holds: assert (locked && boundary == boundary_before);
      end
      if (span_active && !locked) begin
        span_within_search: assert (span_count <= 5'(SPAN_WORDS - 1));
      end
    end
  end

endmodule
