module str_channel #(
  parameter int CORR_WINDOW = 128
) (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         por_n,

  input  logic [255:0] phy_data,
  input  logic         phy_valid,
  output logic         phy_phase,

  output logic [127:0] fft_tx_data,
  output logic [3:0]   fft_tx_tag,
  output logic         fft_tx_valid,

  input  logic [191:0] fft_rx_data,
  input  logic [3:0]   fft_rx_tag,
  input  logic [1:0]   fft_rx_type,
  input  logic         fft_rx_valid,

  output logic [191:0] eq_data,
  output logic [8:0]   eq_index,
  output logic         eq_valid,

  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // scan_in is connected when the flow stitches the chains
  input  logic [23:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [23:0]  scan_out
);

  // clocks and resets
  logic                   clk_core_root;
  logic                   clk_half_root;
  logic                   clk_qtr_root;
  logic                   clk_lane;
  logic                   rst_core;
  logic                   rst_power_on;
  logic                   rst_half;
  logic                   rst_qtr;
  logic                   half_phase;
  logic                   restart_wait;

  // acquisition
  logic [255:0]           word_data;
  logic                   word_valid;
  logic                   history_valid;
  logic [CORR_WINDOW+30:0] sign_history;
  logic [6:0]             write_row;
  logic [6:0]             word_row;
  logic                   correlation_valid;
  logic [6:0]             correlation_row;
  logic [255:0]           correlation;
  logic                   searching;
  logic                   locked;
  logic [11:0]            boundary;

  // window
  logic                   read_enable;
  logic [11:0]            read_address;
  logic [255:0]           read_data;
  logic                   beat_valid;
  logic                   beat_last;
  logic                   window_sent;
  logic [1:0]             resume_sequence;
  logic                   window_start;
  logic [3:0]             beat_tag;
  logic                   slip_in_flight;
  logic                   restart_pending;
  logic                   result_event;
  logic                   restart_arm;
  logic [1:0]             restart_sequence;
  logic                   lock_number;
  logic [15:0]            slips_later;
  logic [15:0]            slips_earlier;
  logic                   lag_error;

  // fft return
  logic                   window_returned;
  logic                   tone_valid;
  logic [4:0]             tone_beat;
  logic [191:0]           tone_data;
  logic [3:0]             tone_tag;
  logic                   symbol_complete;
  logic                   symbol_discard;
  logic                   config_write;
  logic                   config_read;
  logic [7:0]             config_address;
  logic [31:0]            config_data;
  logic                   frame_error;

  // registers
  logic                   acq_enable;
  logic [7:0]             acq_threshold;
  logic [CORR_WINDOW-1:0] training;
  logic [63:0]            pilot_tones;
  logic [4:0]             kp_shift;
  logic [4:0]             ki_shift;
  logic                   reacquire;
  logic                   loop_restart;
  logic                   response_valid;
  logic [39:0]            response;
  logic                   response_taken;

  // tone hold and estimator
  logic [1:0]             pilot_ready;
  logic [261:0]           pilot_bank_0;
  logic [261:0]           pilot_bank_1;
  logic                   pilot_overrun;
  logic [1:0]             pilot_ack_toggle;
  logic                   slip_toggle;
  logic                   slip_direction;
  logic                   result_toggle;
  logic [15:0]            result_offset;
  logic                   result_load;
  logic [1:0]             result_sequence;
  logic                   result_slip;
  logic                   result_restart;
  logic                   result_lock;
  logic [31:0]            drift;

  // lanes and phases
  logic                   readout_start;
  logic [1:0]             readout_sequence;
  logic                   readout_valid;
  logic [4:0]             readout_beat;
  logic [191:0]           readout_data;
  logic                   lane_enable;
  logic [127:0]           lane_phase;
  // all lanes carry the same valid; lane 0's drives eq_out
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]             lane_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [191:0]           lane_data;

  clock_reset u_clock_reset (
    .clk_core        (clk_core),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .rst_n           (rst_n),
    .por_n           (por_n),
    .reacquire       (reacquire),
    .loop_restart    (loop_restart),
    .slip_in_flight  (slip_in_flight),
    .restart_pending (restart_pending),
    .result_event    (result_event),
    .clk_core_root   (clk_core_root),
    .clk_half_root   (clk_half_root),
    .clk_qtr_root    (clk_qtr_root),
    .rst_core        (rst_core),
    .rst_power_on    (rst_power_on),
    .rst_half        (rst_half),
    .rst_qtr         (rst_qtr),
    .half_phase      (half_phase),
    .phy_phase       (phy_phase),
    .restart_wait    (restart_wait)
  );

  // clk_half domain
  phy_capture #(
    .CORR_WINDOW (CORR_WINDOW)
  ) u_phy_capture (
    .clk           (clk_half_root),
    .rst           (rst_half),
    .phy_data      (phy_data),
    .phy_valid     (phy_valid),
    .word_data     (word_data),
    .word_valid    (word_valid),
    .history_valid (history_valid),
    .sign_history  (sign_history)
  );

  sample_buffer u_sample_buffer (
    .clk_half     (clk_half_root),
    .rst_half     (rst_half),
    .word_data    (word_data),
    .word_valid   (word_valid),
    .write_row    (write_row),
    .clk_core     (clk_core_root),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (read_data)
  );

  assign word_row = write_row - 7'd1;

  correlator #(
    .CORR_WINDOW (CORR_WINDOW)
  ) u_correlator (
    .clk               (clk_half_root),
    .rst               (rst_half),
    .scan_en           (scan_en),
    .search_enable     (searching),
    .sign_history      (sign_history),
    .word_valid        (history_valid),
    .word_row          (word_row),
    .training          (training),
    .correlation_valid (correlation_valid),
    .correlation_row   (correlation_row),
    .correlation       (correlation)
  );

  peak_search #(
    .CORR_WINDOW (CORR_WINDOW)
  ) u_peak_search (
    .clk               (clk_half_root),
    .rst               (rst_half),
    .acq_enable        (acq_enable),
    .threshold         (acq_threshold),
    .correlation_valid (correlation_valid),
    .correlation_row   (correlation_row),
    .correlation       (correlation),
    .searching         (searching),
    .locked            (locked),
    .boundary          (boundary)
  );

  // window path
  window_ctrl u_window_ctrl (
    .clk              (clk_core_root),
    .rst              (rst_core),
    .locked           (locked),
    .boundary         (boundary),
    .write_row        (write_row),
    .resume_sequence  (resume_sequence),
    .half_phase       (half_phase),
    .slip_toggle      (slip_toggle),
    .slip_direction   (slip_direction),
    .result_toggle    (result_toggle),
    .result_sequence  (result_sequence),
    .result_slip      (result_slip),
    .result_restart   (result_restart),
    .result_lock      (result_lock),
    .read_enable      (read_enable),
    .read_address     (read_address),
    .beat_valid       (beat_valid),
    .beat_last        (beat_last),
    .window_start     (window_start),
    .beat_tag         (beat_tag),
    .slip_in_flight   (slip_in_flight),
    .restart_pending  (restart_pending),
    .result_event     (result_event),
    .restart_arm      (restart_arm),
    .restart_sequence (restart_sequence),
    .lock_number      (lock_number),
    .slips_later      (slips_later),
    .slips_earlier    (slips_earlier),
    .lag_error        (lag_error)
  );

  read_align u_read_align (
    .clk             (clk_core_root),
    .rst             (rst_core),
    .rst_power_on    (rst_power_on),
    .read_data       (read_data),
    .read_address    (read_address),
    .beat_valid      (beat_valid),
    .beat_last       (beat_last),
    .beat_tag        (beat_tag),
    .fft_tx_data     (fft_tx_data),
    .fft_tx_tag      (fft_tx_tag),
    .fft_tx_valid    (fft_tx_valid),
    .window_sent     (window_sent),
    .resume_sequence (resume_sequence)
  );

  // return path
  fft_rx u_fft_rx (
    .clk             (clk_core_root),
    .rst             (rst_core),
    .fft_rx_data     (fft_rx_data),
    .fft_rx_tag      (fft_rx_tag),
    .fft_rx_type     (fft_rx_type),
    .fft_rx_valid    (fft_rx_valid),
    .window_returned (window_returned),
    .tone_valid      (tone_valid),
    .tone_beat       (tone_beat),
    .tone_data       (tone_data),
    .tone_tag        (tone_tag),
    .symbol_complete (symbol_complete),
    .symbol_discard  (symbol_discard),
    .config_write    (config_write),
    .config_read     (config_read),
    .config_address  (config_address),
    .config_data     (config_data),
    .frame_error     (frame_error)
  );

  config_regs #(
    .CORR_WINDOW (CORR_WINDOW)
  ) u_config_regs (
    .clk            (clk_core_root),
    .rst            (rst_core),
    .scan_en        (scan_en),
    .config_write   (config_write),
    .config_read    (config_read),
    .config_address (config_address),
    .config_data    (config_data),
    .locked         (locked),
    .slip_in_flight (slip_in_flight),
    .restart_wait   (restart_wait),
    .frame_error    (frame_error),
    .lag_error      (lag_error),
    .pilot_overrun  (pilot_overrun),
    .boundary       (boundary),
    .drift          (drift),
    .slips_later    (slips_later),
    .slips_earlier  (slips_earlier),
    .acq_enable     (acq_enable),
    .acq_threshold  (acq_threshold),
    .training       (training),
    .pilot_tones    (pilot_tones),
    .kp_shift       (kp_shift),
    .ki_shift       (ki_shift),
    .reacquire      (reacquire),
    .loop_restart   (loop_restart),
    .response_valid (response_valid),
    .response       (response),
    .response_taken (response_taken)
  );

  tone_hold u_tone_hold (
    .clk              (clk_core_root),
    .rst              (rst_core),
    .rst_power_on     (rst_power_on),
    .scan_en          (scan_en),
    .window_returned  (window_returned),
    .tone_valid       (tone_valid),
    .tone_beat        (tone_beat),
    .tone_data        (tone_data),
    .tone_tag         (tone_tag),
    .symbol_complete  (symbol_complete),
    .symbol_discard   (symbol_discard),
    .pilot_tones      (pilot_tones),
    .locked           (locked),
    .window_start     (window_start),
    .window_sent      (window_sent),
    .restart_arm      (restart_arm),
    .restart_sequence (restart_sequence),
    .lock_number      (lock_number),
    .pilot_ack_toggle (pilot_ack_toggle),
    .pilot_ready      (pilot_ready),
    .pilot_bank_0     (pilot_bank_0),
    .pilot_bank_1     (pilot_bank_1),
    .pilot_overrun    (pilot_overrun),
    .readout_start    (readout_start),
    .readout_sequence (readout_sequence),
    .readout_valid    (readout_valid),
    .readout_beat     (readout_beat),
    .readout_data     (readout_data)
  );

  // clk_qtr domain
  pilot_est u_pilot_est (
    .clk              (clk_qtr_root),
    .rst              (rst_qtr),
    .rst_block        (rst_core),
    .scan_en          (scan_en),
    .pilot_ready      (pilot_ready),
    .pilot_bank_0     (pilot_bank_0),
    .pilot_bank_1     (pilot_bank_1),
    .kp_shift         (kp_shift),
    .ki_shift         (ki_shift),
    .slip_in_flight   (slip_in_flight),
    .pilot_ack_toggle (pilot_ack_toggle),
    .slip_toggle      (slip_toggle),
    .slip_direction   (slip_direction),
    .result_toggle    (result_toggle),
    .result_offset    (result_offset),
    .result_load      (result_load),
    .result_sequence  (result_sequence),
    .result_slip      (result_slip),
    .result_restart   (result_restart),
    .result_lock      (result_lock),
    .drift            (drift)
  );

  // rotation
  phase_acc u_phase_acc (
    .clk              (clk_core_root),
    .rst              (rst_core),
    .scan_en          (scan_en),
    .result_toggle    (result_toggle),
    .result_offset    (result_offset),
    .result_load      (result_load),
    .result_sequence  (result_sequence),
    .readout_start    (readout_start),
    .readout_sequence (readout_sequence),
    .readout_valid    (readout_valid),
    .readout_beat     (readout_beat),
    .lane_enable      (lane_enable),
    .lane_phase       (lane_phase)
  );

  clock_gate u_lane_gate (
    .clk         (clk_core_root),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_lane)
  );

  for (genvar j = 0; j < 8; j++) begin : lane
    cordic_lane u_lane (
      .clk       (clk_lane),
      .rst       (rst_core),
      .valid_in  (readout_valid),
      .tone_in   (readout_data[24*j +: 24]),
      .phase     (lane_phase[16*j +: 16]),
      .valid_out (lane_valid[j]),
      .tone_out  (lane_data[24*j +: 24])
    );
  end

  eq_out u_eq_out (
    .clk            (clk_core_root),
    .rst            (rst_core),
    .tone_valid     (lane_valid[0]),
    .tone_data      (lane_data),
    .response_valid (response_valid),
    .response       (response),
    .response_taken (response_taken),
    .eq_data        (eq_data),
    .eq_index       (eq_index),
    .eq_valid       (eq_valid)
  );

  // the flow stitches the scan chains
  assign scan_out = '0;

endmodule
