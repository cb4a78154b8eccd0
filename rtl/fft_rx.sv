module fft_rx (
  input  logic         clk,
  input  logic         rst,
  input  logic [191:0] fft_rx_data,
  input  logic [3:0]   fft_rx_tag,
  input  logic [1:0]   fft_rx_type,
  input  logic         fft_rx_valid,
  output logic         window_returned,
  output logic         tone_valid,
  output logic [4:0]   tone_beat,
  output logic [191:0] tone_data,
  output logic [3:0]   tone_tag,
  output logic         symbol_complete,
  output logic         symbol_discard,
  output logic         config_write,
  output logic         config_read,
  output logic [7:0]   config_address,
  output logic [31:0]  config_data,
  output logic         frame_error
);

  logic [191:0] port_data;
  logic [3:0]   port_tag;
  logic [1:0]   port_type;
  logic         port_valid;
  logic         port_reset;
  logic         beat_valid;

  logic         symbol_open;
  logic [4:0]   next_beat;
  logic [3:0]   symbol_tag;

  logic         first_beat;
  logic         next_tone;
  logic         stray_tone;

  // port registers
  // the ports load with no reset and no enable, so that no gate sits between
  // a port and its register; a beat captured at an edge in reset is dropped
  // after it
  always_ff @(posedge clk) begin
    port_data <= fft_rx_data;
    port_tag <= fft_rx_tag;
    port_type <= fft_rx_type;
    port_valid <= fft_rx_valid;
    port_reset <= rst;
  end

  assign beat_valid = port_valid && !port_reset;

  // beat decode
  assign first_beat = beat_valid && port_type == 2'd1;
  assign next_tone = beat_valid && port_type == 2'd0 && symbol_open;
  assign stray_tone = beat_valid && port_type == 2'd0 && !symbol_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      symbol_open <= 1'b0;
      next_beat <= '0;
      tone_valid <= 1'b0;
      symbol_complete <= 1'b0;
      symbol_discard <= 1'b0;
      config_write <= 1'b0;
      config_read <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      tone_valid <= first_beat || next_tone;
      symbol_complete <= next_tone && next_beat == 5'd31;
      symbol_discard <= first_beat && symbol_open;
      config_write <= beat_valid && port_type == 2'd2;
      config_read <= beat_valid && port_type == 2'd3;
      frame_error <= (first_beat && symbol_open) || stray_tone;

      if (first_beat) begin
        symbol_open <= 1'b1;
        next_beat <= 5'd1;
      end else if (next_tone) begin
        symbol_open <= next_beat != 5'd31;
        next_beat <= next_beat + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first_beat) begin
      symbol_tag <= port_tag;
    end
  end

  // returned windows
  // A type 1 beat counts even when a reset drops it, because the FFT no
  // longer holds that window.
  always_ff @(posedge clk) begin
    window_returned <= port_valid && port_type == 2'd1;
  end

  // beat outputs
  always_ff @(posedge clk) begin
    tone_data <= port_data;
    tone_beat <= first_beat ? 5'd0 : next_beat;
    tone_tag <= first_beat ? port_tag : symbol_tag;
  end

  assign config_address = tone_data[39:32];
  assign config_data = tone_data[31:0];

endmodule
