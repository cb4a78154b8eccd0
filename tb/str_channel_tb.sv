`timescale 1ns/1ps

`include "str_reference.svh"

module str_channel_tb;

  localparam int NEVER = 32'h3fffffff;
  localparam int CORR_WINDOW = 128;
  localparam int EPOCHS = 1024;
  localparam int LOCK_DROP = 4;

  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] STATUS = 8'h01;
  localparam logic [7:0] ACQ_THRESHOLD = 8'h02;
  localparam logic [7:0] BOUNDARY = 8'h03;
  localparam logic [7:0] PILOT_TONES_0 = 8'h04;
  localparam logic [7:0] PILOT_TONES_1 = 8'h05;
  localparam logic [7:0] LOOP_GAIN = 8'h06;
  localparam logic [7:0] DRIFT = 8'h07;
  localparam logic [7:0] SLIP_COUNT = 8'h08;
  localparam logic [7:0] TRAINING = 8'h10;

  // ports
  logic         clk_core = 1'b0;
  logic         rst_n = 1'b0;
  logic         por_n = 1'b0;
  logic [255:0] phy_data = '0;
  logic         phy_valid = 1'b0;
  logic         phy_phase;
  logic [127:0] fft_tx_data;
  logic [3:0]   fft_tx_tag;
  logic         fft_tx_valid;
  logic [191:0] fft_rx_data = '0;
  logic [3:0]   fft_rx_tag = '0;
  logic [1:0]   fft_rx_type = '0;
  logic         fft_rx_valid = 1'b0;
  logic [191:0] eq_data;
  logic [8:0]   eq_index;
  logic         eq_valid;
  logic         scan_clk = 1'b0;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [23:0]  scan_in = '0;
  logic [23:0]  scan_out;

  str_channel dut (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .por_n        (por_n),
    .phy_data     (phy_data),
    .phy_valid    (phy_valid),
    .phy_phase    (phy_phase),
    .fft_tx_data  (fft_tx_data),
    .fft_tx_tag   (fft_tx_tag),
    .fft_tx_valid (fft_tx_valid),
    .fft_rx_data  (fft_rx_data),
    .fft_rx_tag   (fft_rx_tag),
    .fft_rx_type  (fft_rx_type),
    .fft_rx_valid (fft_rx_valid),
    .eq_data      (eq_data),
    .eq_index     (eq_index),
    .eq_valid     (eq_valid),
    .scan_clk     (scan_clk),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // test inputs
  logic [31:0]  twiddle [512];
  logic [255:0] stream [4096];
  logic [31:0]  params [32];
  logic [191:0] eq_file [4096];
  int           stream_words = 0;
  int           boundary_sample = 0;
  string        test_name = "workload";
  string        case_name = "nodrift";
  real          period_ns = 0.90909;

  // run state
  int           cycle = 0;
  int           watchdog_cycles = 24000;
  int           failures = 0;
  int unsigned  random_state = 32'h5eed1234;
  bit           finished = 0;

  // reset timeline
  int  reset_low = 0;
  int  reset_high = -1;
  int  phase_rise = -1;
  int  blank_from = 2;
  int  blank_until = 1;
  int  quiet_from = 4;
  bit  reset_request = 0;
  bit  reset_power_on = 0;
  int  reset_length = 0;
  bit  previous_phase = 0;
  int  era = 0;

  // phy
  int  play_start = -1;
  int  play_word = -1;
  int  play_end = NEVER;
  int  stream_skip = 0;
  bit  junk_valid = 0;
  int  capture_cycle [8192];

  // epochs: one per lock attempt, opened by a reset or REACQUIRE
  int  epoch = 0;
  int  epoch_era [EPOCHS];
  int  epoch_start [EPOCHS];
  int  epoch_training [EPOCHS];
  int  epoch_first_window [EPOCHS];
  int  epoch_end [EPOCHS];
  int  epoch_windows [EPOCHS];
  int  epoch_last_start [EPOCHS];
  int  epoch_position [EPOCHS];
  int  epoch_catchup [EPOCHS];
  int  epoch_catchup_end [EPOCHS];
  int  epoch_marked [EPOCHS];
  logic [1:0] epoch_mark_sequence [EPOCHS];
  real epoch_offset [EPOCHS];
  real epoch_drift [EPOCHS];
  int  epoch_drift_from [EPOCHS];
  int  epoch_locked_before [EPOCHS];
  int  epoch_boundary [EPOCHS];
  bit  mark_pending = 0;
  logic [1:0] mark_sequence = '0;
  int  slip_accumulator = 0;
  int  accumulator_other = 32'h3fffffff;
  int  catchup_slip = 0;

  // window monitor
  bit         window_open = 0;
  int         window_beats = 0;
  logic [3:0] window_tag = '0;
  Symbol      window_symbol;
  int         window_position = 0;
  int         last_window_end = -10;
  bit         have_sequence = 0;
  logic [1:0] resume_sequence = '0;
  logic [1:0] last_sequence = '0;
  int         previous_lag = 0;
  int         previous_start_lag = 0;
  int         previous_start = 0;

  // symbols and slips of the era
  Symbol symbols [$];
  int    slip_start [$];
  int    slip_symbol [$];
  int    slip_direction [$];
  int    slip_epoch [$];
  int    slip_low [$];
  int    slip_high [$];
  bit    slip_known [$];

  // fft neighbour
  Symbol fft_queue [$];
  Symbol fft_backlog [$];
  Symbol fft_current;
  bit    fft_busy = 0;
  bit    fft_open_aborted = 0;
  int    fft_last_first = -1000;
  int    fft_last_last = -1000;
  int    slot_free [4];
  int    fft_limit = NEVER;
  bit    fft_stop = 0;
  int    fft_hold_until = -1;
  int    fft_most_held = 0;
  int    fft_start_hold_until = -1;
  bit    hold_cycles [int];
  int    fft_delay = 4;
  int    fft_spacing = 33;
  real   fft_offset = 0.0;
  real   fft_drift = 0.0;
  int    fft_drift_from = 0;
  bit    fft_varying = 0;
  int    orphan_request = 0;
  bit    idle_junk = 1;
  Symbol script_window [int];
  int    script_beat [int];

  // equalizer expectations
  Symbol    eq_pending [$];
  LoopState hypotheses [$];
  int       eq_first [int];
  int       eq_symbols_done = 0;
  int       equalizer_checked = 0;
  bit       judge_old_windows = 1;

  // tone hold reads of the symbol being read out
  Symbol    tone_readout;
  int       tone_reads_seen [3];
  int       tone_reads_counted [3];
  int       tone_readouts_checked = 0;

  // register accesses
  typedef struct {
    bit          write;
    bit          orphan;
    logic [7:0]  address;
    logic [31:0] value;
    int          at;
    int          id;
  } access_t;

  typedef struct {
    logic [7:0]  address;
    int          issue;
    int          id;
    bit          is_static;
    logic [31:0] value;
  } read_t;

  typedef struct {
    logic [7:0]  address;
    int          issue;
    int          response;
    logic [31:0] data;
  } response_t;

  access_t     access_queue [$];
  int          access_serial = 0;
  read_t       undecided [$];
  read_t       outstanding [$];
  response_t   deferred [$];
  response_t   drift_reads [$];
  logic [31:0] response_by_id [int];
  int          read_every_idle = 0;
  int          read_rotation = 0;
  int          reads_answered = 0;
  int          read_latency = -1;
  int          response_cycle = -1;
  int          reads_on_leaving = 0;
  int          reads_dropped = 0;
  int          reads_ignored = 0;

  // register model
  bit          model_acq_enable = 0;
  logic [7:0]  model_threshold = 8'(7 * CORR_WINDOW / 8);
  logic [31:0] model_pilots [2];
  logic [4:0]  model_kp = 5'd8;
  logic [4:0]  model_ki = 5'd16;
  logic [31:0] model_training [4];

  // status events: sticky sets and clears, restarts, reacquires
  int dropped_set_low [$];
  int dropped_set_high [$];
  int dropped_clear [$];
  int frame_set_low [$];
  int frame_set_high [$];
  int frame_clear [$];
  int restart_write [$];
  int reacquire_write [$];

  // coverage of the runs
  int first_phase_seen [4];
  int last_phase_seen [4];
  int fast_returns = 0;
  int restart_wait_seen = 0;
  int frame_discards = 0;
  int returns_completed = 0;
  int restart_checks = 0;
  int restart_checks_decisive = 0;

  // basic helpers

  task automatic begin_loop();
    LoopState start;
    start = new();
    hypotheses.push_back(start);
  endtask

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [191:0] random_bus();
    logic [191:0] value;
    for (int i = 0; i < 6; i++) value[32*i +: 32] = random_next();
    return value;
  endfunction

  task automatic fail(string message);
    failures++;
    $display("BENCH FAIL %s: cycle %0d: %s", test_name, cycle, message);
    $error("%s", message);
  endtask

  function automatic logic [7:0] play_sample(int index);
    int word;
    index += stream_skip;
    if (index < 0) return 8'h00;
    word = index / 32;
    if (word >= stream_words) return 8'h00;
    return stream[word][8*(index % 32) +: 8];
  endfunction

  function automatic logic [255:0] play_data(int word);
    logic [255:0] value;
    for (int j = 0; j < 32; j++) value[8*j +: 8] = play_sample(32 * word + j);
    return value;
  endfunction

  function automatic int threshold_direction(int tau);
    if (tau >= (1 << 24)) return 1;
    if (tau <= -(1 << 24)) return -1;
    return 0;
  endfunction

  // fft of one window, as the neighbour computes it
  function automatic void transform(Symbol s);
    longint sum_c, sum_s;
    int index, sample, i_value, q_value;
    for (int k = 0; k < 256; k++) begin
      sum_c = 0;
      sum_s = 0;
      index = 0;
      for (int n = 0; n < 512; n++) begin
        sample = int'($signed(s.samples[n]));
        sum_c += longint'(sample) * longint'($signed(twiddle[index][31:16]));
        sum_s += longint'(sample) * longint'($signed(twiddle[index][15:0]));
        index = (index + k) & 511;
      end
      if (s.delay == 0.0) begin
        i_value = saturate12((sum_c + 4096) >>> 13);
        q_value = saturate12((-sum_s + 4096) >>> 13);
      end else begin
        delay_tone(k, s.delay, real'(sum_c) / 8192.0, -real'(sum_s) / 8192.0, i_value, q_value);
      end
      s.tones[k] = {q_value[11:0], i_value[11:0]};
    end
  endfunction

  // tone k of a window that lies delay samples late in the stream
  function automatic void delay_tone(int k, real delay, real i_in, real q_in, output int i_out, output int q_out);
    real angle;
    angle = 2.0 * 3.141592653589793 * k * delay / 512.0;
    i_out = saturate12(longint'(i_in * $cos(angle) + q_in * $sin(angle)));
    q_out = saturate12(longint'(q_in * $cos(angle) - i_in * $sin(angle)));
  endfunction

  // core domain accepts a transfer presented in this cycle
  function automatic bit core_running(int at);
    return phase_rise >= 0 && reset_high > reset_low && at >= phase_rise + 15;
  endfunction

  // register model

  function automatic bit static_register(logic [7:0] address, output logic [31:0] value);
    value = '0;
    case (address)
      CONTROL: value = {31'b0, model_acq_enable};
      STATUS, BOUNDARY, DRIFT, SLIP_COUNT: return 0;
      ACQ_THRESHOLD: value = {24'b0, model_threshold};
      PILOT_TONES_0: value = model_pilots[0];
      PILOT_TONES_1: value = model_pilots[1];
      LOOP_GAIN: value = {19'b0, model_ki, 3'b0, model_kp};
      default: begin
        if (address >= TRAINING && address < TRAINING + 4) value = model_training[address - TRAINING];
      end
    endcase
    return 1;
  endfunction

  function automatic void reset_model();
    model_acq_enable = 0;
    model_threshold = 8'(7 * CORR_WINDOW / 8);
    model_pilots[0] = '0;
    model_pilots[1] = '0;
    model_kp = 5'd8;
    model_ki = 5'd16;
    foreach (model_training[i]) model_training[i] = '0;
  endfunction

  // sticky bit at cycle c: 0, 1, or 2 for either
  function automatic int sticky_at(ref int set_low [$], ref int set_high [$], ref int clears [$], input int c);
    int last_clear, state;
    bit any_one, any_either;
    last_clear = -1000;
    foreach (clears[i]) if (clears[i] < c && clears[i] > last_clear) last_clear = clears[i];
    any_one = 0;
    any_either = 0;
    foreach (set_low[i]) begin
      if (set_low[i] < 0 || set_low[i] > c) continue;
      if (set_low[i] > last_clear + 2) begin
        if (c <= set_high[i]) any_either = 1;
        else any_one = 1;
      end else if (set_high[i] >= last_clear - 2) begin
        any_either = 1;
      end else if (c <= last_clear + 1) begin
        any_either = 1;
      end
    end
    if (any_one) return 1;
    if (any_either) return 2;
    return 0;
  endfunction

  function automatic int epoch_at(int c);
    int found;
    found = 0;
    for (int e = 0; e <= epoch; e++) if (epoch_start[e] <= c) found = e;
    return found;
  endfunction

  // the event that sets SLIP_IN_FLIGHT comes after the previous window start, before the tagged one,
  // and within 42 cycles after the last tone beat of the symbol that decided the slip
  function automatic void slip_event_window(int k, output int low, output int high);
    int e, tagged_symbol, previous_symbol, first_last, latest_last;
    if (slip_known[k]) begin
      low = slip_low[k];
      high = slip_high[k];
      return;
    end
    tagged_symbol = slip_symbol[k];
    e = slip_epoch[k];
    high = slip_start[k];
    low = high - 35;
    if (tagged_symbol > 0 && symbols[tagged_symbol - 1].epoch == e) low = symbols[tagged_symbol - 1].window_start;
    previous_symbol = (k > 0 && slip_epoch[k - 1] == e) ? slip_symbol[k - 1] : -1;

    first_last = NEVER;
    latest_last = -1;
    foreach (hypotheses[n]) begin
      LoopState h;
      h = hypotheses[n];
      foreach (h.bank_symbol[j]) begin
        if (h.bank_epoch[j] != e || h.bank_kind[j] != 0) continue;
        if (epoch_marked[e] < 0 || h.bank_symbol[j] <= epoch_marked[e] || h.bank_symbol[j] <= previous_symbol) continue;
        if (h.bank_last[j] + 1 >= slip_start[k]) continue;
        if (threshold_direction(h.bank_tau[j]) != slip_direction[k]) continue;
        if (h.bank_last[j] < first_last) first_last = h.bank_last[j];
        if (h.bank_last[j] > latest_last) latest_last = h.bank_last[j];
        break;
      end
    end
    if (latest_last >= 0) begin
      if (first_last + 1 > low) low = first_last + 1;
      if (latest_last + 42 < high) high = latest_last + 42;
    end

    // fixed once the deciders are checked
    if (eq_pending.size() == 0 || eq_pending[0].last_cycle + 1 >= slip_start[k]) begin
      slip_low[k] = low;
      slip_high[k] = high;
      slip_known[k] = 1;
    end
  endfunction

  // a LOOP_RESTART in the REACQUIRE's own write belongs to the lock that it ends
  function automatic int restart_epoch(int w);
    foreach (reacquire_write[j]) if (reacquire_write[j] == w) return epoch_at(w - 1);
    return epoch_at(w);
  endfunction

  // slip met by a loop restart
  function automatic void resolve_restart(int r, output int tagged_symbol, output bit certain);
    int w, e, low, high, last;
    w = restart_write[r];
    e = restart_epoch(w);
    tagged_symbol = -1;
    certain = 0;
    foreach (slip_start[k]) begin
      if (slip_epoch[k] != e) continue;
      slip_event_window(k, low, high);
      last = symbols[slip_symbol[k]].last_cycle;
      if (w < low - 3) continue;
      if (last >= 0 && w > last + 42) continue;
      tagged_symbol = slip_symbol[k];
      certain = w > high + 2 && (last < 0 || w < last);
    end
  endfunction

  // status at cycle c: value and the bits that may be either
  function automatic void status_at(int c, output logic [31:0] value, output logic [31:0] either);
    int e, state, last;
    value = '0;
    either = '0;
    e = epoch_at(c);

    // locked
    if (e > 0 && epoch_era[e] == epoch_era[e - 1] && c <= epoch_start[e] + 6) either[0] = 1;
    else if (epoch_first_window[e] >= 0 && c >= epoch_first_window[e]) value[0] = 1;
    else if (epoch_training[e] >= 0 && c >= epoch_training[e]) either[0] = 1;

    // slip in flight
    foreach (slip_start[i]) begin
      int low, high, end_write;
      slip_event_window(i, low, high);
      last = symbols[slip_symbol[i]].last_cycle;
      end_write = epoch_end[slip_epoch[i]];
      state = 0;
      if (c >= low - 3 && c <= high + 2) state = 2;
      else if (c > high + 2) begin
        if (last < 0 || c < last) state = 1;
        else if (c <= last + 42) state = 2;
      end
      if (end_write >= 0 && c >= end_write) state = (c <= end_write + 4 && state != 0) ? 2 : 0;
      if (state == 1) value[1] = 1;
      if (state == 2) either[1] = 1;
    end

    // sticky bits
    state = sticky_at(dropped_set_low, dropped_set_high, dropped_clear, c);
    if (state == 1) value[8] = 1;
    if (state == 2) either[8] = 1;
    state = sticky_at(frame_set_low, frame_set_high, frame_clear, c);
    if (state == 1) value[9] = 1;
    if (state == 2) either[9] = 1;
  endfunction

  function automatic bit boundary_possible(int c, logic [31:0] data);
    int e, previous;
    e = epoch_at(c);
    if (data[31:12] != 0) return 0;
    if (epoch_first_window[e] >= 0 && c >= epoch_first_window[e]) return data[11:0] == 12'(epoch_boundary[e]);
    if (data == 0) return 1;
    if (epoch_training[e] >= 0 && c >= epoch_training[e] && data[11:0] == 12'(epoch_boundary[e])) return 1;
    if (!epoch_locked_before[e]) return 0;

    // the boundary of the latest lock before this epoch
    previous = -1;
    for (int k = 0; k < e; k++) if (epoch_era[k] == epoch_era[e] && epoch_first_window[k] >= 0) previous = k;
    return previous >= 0 && data[11:0] == 12'(epoch_boundary[previous]);
  endfunction

  function automatic void slip_counts_at(int c, output int later, output int earlier, output int uncertain);
    later = 0;
    earlier = 0;
    uncertain = 0;
    foreach (slip_start[i]) begin
      if (slip_start[i] + 3 < c) begin
        if (slip_direction[i] > 0) later++;
        else earlier++;
      end else if (slip_start[i] - 3 <= c) begin
        uncertain = slip_direction[i];
      end
    end
  endfunction

  // read checks

  task automatic check_dynamic_read(response_t r);
    logic [31:0] value, either, may_one, may_zero;
    bit ok;
    int later, earlier, uncertain;
    case (r.address)
      STATUS: begin
        may_one = '0;
        may_zero = '0;
        for (int c = r.issue; c <= r.response + 4; c++) begin
          status_at(c, value, either);
          may_one |= value | either;
          may_zero |= ~value | either;
        end
        may_one &= 32'h0000_0f03;
        may_zero |= ~32'h0000_0f03;
        if ((r.data & ~may_one & ~32'h4) != 0 || (~r.data & ~may_zero & ~32'h4) != 0)
          fail($sformatf("STATUS read at cycle %0d returned %08h; bits that may be 1: %08h, may be 0: %08h",
                         r.issue, r.data, may_one, may_zero & 32'h0000_0f03));
        check_restart_wait(r.issue, r.data[2]);
      end
      BOUNDARY: begin
        ok = 0;
        for (int c = r.issue; c <= r.response + 4; c++) if (boundary_possible(c, r.data)) ok = 1;
        if (!ok) fail($sformatf("BOUNDARY read at cycle %0d returned %08h, boundary is %03h", r.issue, r.data, epoch_boundary[epoch_at(r.issue)] % 4096));
      end
      SLIP_COUNT: begin
        ok = 0;
        for (int c = r.issue; c <= r.response + 4; c++) begin
          slip_counts_at(c, later, earlier, uncertain);
          if (r.data == {16'(earlier), 16'(later)}) ok = 1;
          if (uncertain > 0 && r.data == {16'(earlier), 16'(later + 1)}) ok = 1;
          if (uncertain < 0 && r.data == {16'(earlier + 1), 16'(later)}) ok = 1;
        end
        if (!ok) fail($sformatf("SLIP_COUNT read at cycle %0d returned %08h, expected later %0d earlier %0d", r.issue, r.data, later, earlier));
      end
      DRIFT: drift_reads.push_back(r);
      default: fail($sformatf("bench: no dynamic check for address %02h", r.address));
    endcase
  endtask

  // wait for later windows and estimates
  function automatic bit deferred_ready(response_t r);
    if (r.response + 45 > cycle) return 0;
    if (eq_pending.size() > 0 && eq_pending[0].last_cycle <= r.response + 4) return 0;
    return 1;
  endfunction

  task automatic process_deferred(bit all);
    while (deferred.size() > 0 && (all || deferred_ready(deferred[0]))) begin
      check_dynamic_read(deferred[0]);
      void'(deferred.pop_front());
    end
  endtask

  // latency from the first read
  task automatic issue_read(logic [7:0] address, int id);
    read_t r;
    r.address = address;
    r.issue = cycle;
    r.id = id;
    r.is_static = static_register(address, r.value);
    if (read_latency < 0 && undecided.size() == 0 && outstanding.size() == 0 && eq_pending.size() == 0) outstanding.push_back(r);
    else undecided.push_back(r);
  endtask

  // a read meets the queue one cycle before its earliest answer, after that cycle's response has left
  task automatic decide_reads();
    read_t r;
    if (read_latency < 0) return;
    while (undecided.size() > 0 && undecided[0].issue + read_latency - 1 <= cycle) begin
      r = undecided.pop_front();
      if (outstanding.size() >= 4) begin
        reads_dropped++;
        dropped_set_low.push_back(r.issue);
        dropped_set_high.push_back(r.issue + read_latency + 2);
        $display("%0d: read of %02h at cycle %0d meets %0d responses waiting and is dropped", cycle, r.address, r.issue, outstanding.size());
      end else begin
        if (outstanding.size() == 3 && response_cycle == cycle) reads_on_leaving++;
        outstanding.push_back(r);
      end
    end
  endtask

  task automatic take_response(logic [191:0] data);
    read_t r;
    logic [7:0] address;
    address = data[39:32];
    if (data[191:40] != 0) fail($sformatf("read response with bits above 39 set: %048h", data));
    if (outstanding.size() == 0) begin
      fail($sformatf("read response for %02h with no read waiting in the queue", address));
      return;
    end
    r = outstanding.pop_front();
    if (read_latency < 0) begin
      read_latency = cycle - r.issue;
      $display("%0d: read latency %0d cycles", cycle, read_latency);
      if (read_latency < 2 || read_latency > 12) fail($sformatf("read latency of %0d cycles on an idle bus", read_latency));
    end else if (cycle < r.issue + read_latency) begin
      fail($sformatf("read of %02h at cycle %0d answered after %0d cycles, sooner than the idle bus latency %0d",
                     r.address, r.issue, cycle - r.issue, read_latency));
    end
    if (r.address != address) begin
      fail($sformatf("response for %02h where the read of %02h at cycle %0d is first in the queue", address, r.address, r.issue));
      return;
    end
    reads_answered++;
    response_cycle = cycle;
    response_by_id[r.id] = data[31:0];
    if (address == STATUS) begin
      note_restart_wait(r.issue, data[2]);
      status_by_issue[r.issue] = data[31:0];
    end
    if (r.is_static) begin
      if (data[31:0] !== r.value)
        fail($sformatf("read of %02h at cycle %0d returned %08h, expected %08h", address, r.issue, data[31:0], r.value));
    end else begin
      deferred.push_back('{address, r.issue, cycle, data[31:0]});
    end
  endtask

  // responses take idle cycles
  task automatic check_idle_cycle();
    if (read_latency < 0 || outstanding.size() == 0) return;
    if (outstanding[0].issue + read_latency <= cycle)
      fail($sformatf("idle equalizer cycle with the response to the read of %02h at cycle %0d waiting",
                     outstanding[0].address, outstanding[0].issue));
  endtask

  // events from register writes

  task automatic start_epoch(int start);
    epoch++;
    epoch_era[epoch] = era;
    epoch_start[epoch] = start;
    epoch_training[epoch] = -1;
    epoch_boundary[epoch] = boundary_sample;
    epoch_first_window[epoch] = -1;
    epoch_end[epoch] = -1;
    epoch_windows[epoch] = 0;
    epoch_catchup_end[epoch] = -1;
    epoch_marked[epoch] = -1;
    epoch_mark_sequence[epoch] = '0;
    epoch_locked_before[epoch] = 0;
    if (epoch > 0 && epoch_era[epoch - 1] == era && (epoch_first_window[epoch - 1] >= 0 || epoch_locked_before[epoch - 1]))
      epoch_locked_before[epoch] = 1;
  endtask

  task automatic loop_restart_event();
    restart_write.push_back(cycle);
    foreach (hypotheses[i]) hypotheses[i].restart_pending = 1;
    $display("%0d: LOOP_RESTART written", cycle);
  endtask

  task automatic apply_write(logic [7:0] address, logic [31:0] value);
    case (address)
      CONTROL: begin
        model_acq_enable = value[0];
        if (value[1]) begin
          reacquire_write.push_back(cycle);
          epoch_end[epoch] = cycle;
          start_epoch(cycle);
          mark_pending = 0;
          $display("%0d: REACQUIRE written", cycle);
        end
        if (value[2]) loop_restart_event();
      end
      STATUS: begin
        if (value[8]) dropped_clear.push_back(cycle);
        if (value[9]) frame_clear.push_back(cycle);
      end
      ACQ_THRESHOLD: model_threshold = value[7:0];
      PILOT_TONES_0: model_pilots[0] = value;
      PILOT_TONES_1: model_pilots[1] = value;
      LOOP_GAIN: begin
        model_kp = value[4:0];
        model_ki = value[12:8];
      end
      default: begin
        if (address >= TRAINING && address < TRAINING + 4) model_training[address - TRAINING] = value;
      end
    endcase
  endtask

  // monitors

  task automatic observe_phase();
    bit expected;
    if (cycle >= 3) begin
      if (phy_phase !== 1'b0 && phy_phase !== 1'b1) fail("phy_phase unknown");
      else if (cycle >= reset_low + 2 && (reset_high < reset_low || cycle < phase_rise)) begin
        if (phy_phase !== 1'b0) fail("phy_phase is 1 while the block is held in reset");
      end else if (cycle == phase_rise) begin
        if (phy_phase !== 1'b1) fail($sformatf("phy_phase does not rise at the first edge after the registered rst_n is 1 (cycle %0d)", phase_rise));
      end else if (cycle > phase_rise && phase_rise >= 0) begin
        expected = !previous_phase;
        if (phy_phase !== expected) fail("phy_phase does not alternate");
      end
    end
    previous_phase = phy_phase;
  endtask

  function automatic int written_samples(int c);
    int count, position;
    count = 0;
    while (count < 8192 && capture_cycle[count] >= 0 && capture_cycle[count] <= c) count++;
    position = (phase_rise >= 0 && ((c - phase_rise) % 2) == 1) ? 16 : 0;
    return 32 * count + position;
  endfunction

  task automatic open_window();
    int e, slip, spacing, expected, lag, start_lag;
    Symbol s;
    e = epoch;

    // launched in the last locked cycles before a REACQUIRE
    if (epoch_windows[e] == 0 && epoch_training[e] < 0 && e > 0 && epoch_era[e - 1] == era &&
        epoch_first_window[e - 1] >= 0 && cycle <= epoch_start[e] + LOCK_DROP + 5) begin
      e--;
      $display("%0d: window of lock %0d starts %0d cycles after the REACQUIRE", cycle, e, cycle - epoch_start[e + 1]);
    end
    slip = fft_tx_tag[2] ? (fft_tx_tag[3] ? -1 : 1) : 0;
    window_open = 1;
    window_beats = 0;
    window_tag = fft_tx_tag;

    if (!core_running(cycle) || cycle < phase_rise + 16) fail("window beat while the block is in reset");
    if (epoch_training[e] < 0 || cycle < epoch_training[e])
      fail("window started while unlocked, before the training symbol was captured");
    if (last_window_end == cycle - 1) fail("no idle cycle between two windows");

    if (have_sequence && fft_tx_tag[1:0] != last_sequence + 2'd1)
      fail($sformatf("window sequence %0d follows %0d", fft_tx_tag[1:0], last_sequence));
    if (!have_sequence && fft_tx_tag[1:0] != resume_sequence)
      fail($sformatf("first window after the block reset has sequence %0d, expected %0d", fft_tx_tag[1:0], resume_sequence));
    have_sequence = 1;
    last_sequence = fft_tx_tag[1:0];

    lag = written_samples(cycle);
    if (epoch_windows[e] == 0) begin
      if (slip != 0) fail("the first window after a lock carries a slip");
      window_position = epoch_boundary[e];
      epoch_first_window[e] = cycle;
      epoch_catchup[e] = 1;
      mark_pending = 1;
      mark_sequence = fft_tx_tag[1:0];
      epoch_mark_sequence[e] = fft_tx_tag[1:0];
      epoch_offset[e] = fft_offset;
      epoch_drift[e] = fft_drift;
      epoch_drift_from[e] = fft_drift_from;
      $display("%0d: first window of lock %0d, sequence %0d, lag %0d", cycle, e, fft_tx_tag[1:0], lag - window_position);
    end else begin
      spacing = cycle - epoch_last_start[e];
      window_position = epoch_position[e] + 544 + slip;
      if (epoch_catchup[e] && spacing != 33) begin
        epoch_catchup[e] = 0;
        slip_accumulator = 0;
        accumulator_other = catchup_slip != 0 ? catchup_slip : NEVER;
        epoch_catchup_end[e] = epoch_windows[e] - 1;
        $display("%0d: catch-up ended at window %0d, lag %0d", cycle, epoch_windows[e] - 1, previous_lag);
        if (previous_lag >= 112 + 80) fail($sformatf("catch-up ended late: lag %0d at the window that ended it", previous_lag));
        if (previous_start_lag >= 112) fail($sformatf("catch-up ended at a window start with a lag of %0d", previous_start_lag));
      end
      if (epoch_catchup[e]) begin
        if (previous_lag < 112 - 16) fail($sformatf("still catching up with a lag of %0d", previous_lag));
        if (previous_start_lag < 112) fail($sformatf("still catching up after a window start with a lag of %0d", previous_start_lag));
      end else begin
        expected = expected_spacing(slip_accumulator);
        if (spacing == expected) begin
          if (accumulator_other != NEVER && spacing != expected_spacing(accumulator_other)) accumulator_other = NEVER;
        end else if (accumulator_other != NEVER && spacing == expected_spacing(accumulator_other)) begin
          slip_accumulator = accumulator_other;
          accumulator_other = NEVER;
        end else begin
          fail($sformatf("window spacing %0d, expected %0d (slip accumulator %0d)", spacing, expected, slip_accumulator));
        end
        if (slip_accumulator >= 16 || slip_accumulator <= -16) slip_accumulator = 0;
        if (accumulator_other != NEVER && (accumulator_other >= 16 || accumulator_other <= -16)) accumulator_other = 0;
      end
    end

    // held at 0 while catching up; the window that ends the catch-up may or may not add its slip
    if (epoch_catchup[e]) begin
      slip_accumulator = 0;
      accumulator_other = NEVER;
      catchup_slip = slip;
    end else begin
      slip_accumulator += slip;
      if (accumulator_other != NEVER) accumulator_other += slip;
    end
    // The window reads its first row two cycles before its first beat, and a
    // captured word reaches the buffer one clk_half cycle later.
    start_lag = written_samples(cycle - 4) - window_position;
    if (start_lag < 80 && play_word < 8192)
      fail($sformatf("window %0d of lock %0d (start address %0d) starts %0d samples behind the writer, fewer than 80",
                     epoch_windows[e], e, window_position % 4096, start_lag));

    previous_lag = lag - window_position;
    previous_start_lag = start_lag;
    epoch_last_start[e] = cycle;
    epoch_position[e] = window_position;

    s = new();
    s.id = symbols.size();
    s.epoch = e;
    s.index = epoch_windows[e];
    s.start_lag = start_lag;
    s.delay = epoch_offset[e];
    if (s.index > epoch_drift_from[e]) s.delay += epoch_drift[e] * (s.index - epoch_drift_from[e]);
    s.tag = fft_tx_tag;
    s.window_start = cycle;
    symbols.push_back(s);
    window_symbol = s;
    epoch_windows[e]++;

    if (slip != 0) begin
      slip_start.push_back(cycle);
      slip_symbol.push_back(s.id);
      slip_direction.push_back(slip);
      slip_epoch.push_back(e);
      slip_low.push_back(0);
      slip_high.push_back(0);
      slip_known.push_back(0);
      $display("%0d: window %0d of lock %0d moved %s", cycle, s.index, e, slip > 0 ? "later" : "earlier");
    end
  endtask

  task automatic take_window();
    resume_sequence = window_symbol.tag[1:0] + 2'd1;
    window_open = 0;
    last_window_end = cycle;
    window_symbol.window_end = cycle;
    window_symbol.ready_cycle = cycle + 1 + fft_delay;
    fft_backlog.push_back(window_symbol);
  endtask

  task automatic observe_windows();
    bit stale;
    logic [7:0] expected;

    // Beats still leave up to the second edge after the one that samples the
    // reset. The FFT takes the open window if all 32 arrive and drops it
    // otherwise.
    if (cycle < quiet_from) begin
      if (cycle > reset_low + 2 && fft_tx_valid === 1'b1) fail("window beat more than two cycles after the block reset");
      if (window_open && cycle <= reset_low + 2 && fft_tx_valid !== 1'b1)
        fail($sformatf("window beat %0d missing %0d cycles after the block reset", window_beats, cycle - reset_low));
      if (window_open && cycle > reset_low) begin
        if (fft_tx_valid === 1'b1) begin
          for (int j = 0; j < 16; j++) window_symbol.samples[16 * window_beats + j] = fft_tx_data[8*j +: 8];
          window_beats++;
          if (window_beats == 32) begin
            take_window();
            $display("%0d: window %0d of lock %0d ends in the reset, whole", cycle, window_symbol.index, window_symbol.epoch);
          end
        end else begin
          window_open = 0;
          $display("%0d: window %0d of lock %0d cut by the reset after %0d beats", cycle, window_symbol.index,
                   window_symbol.epoch, window_beats);
        end
      end
      return;
    end

    if (fft_tx_valid !== 1'b1) begin
      if (fft_tx_valid !== 1'b0) fail("fft_tx_valid unknown");
      if (window_open) begin
        fail($sformatf("window ended after %0d beats", window_beats));
        window_open = 0;
      end
      if (fft_tx_data !== '0) fail("fft_tx_data is not 0 in an idle cycle");
      return;
    end

    if (!window_open) open_window();
    else if (fft_tx_tag !== window_tag) fail($sformatf("window tag changed from %h to %h at beat %0d", window_tag, fft_tx_tag, window_beats));

    stale = epoch_end[window_symbol.epoch] >= 0 && cycle >= epoch_end[window_symbol.epoch];
    for (int j = 0; j < 16; j++) begin
      window_symbol.samples[16 * window_beats + j] = fft_tx_data[8*j +: 8];
      expected = play_sample(window_position + 16 * window_beats + j);
      if (!stale && fft_tx_data[8*j +: 8] !== expected) begin
        fail($sformatf("window %0d of lock %0d beat %0d sample %0d: %02h, expected %02h (stream sample %0d)",
                       window_symbol.index, window_symbol.epoch, window_beats, j, fft_tx_data[8*j +: 8], expected,
                       window_position + 16 * window_beats + j));
        break;
      end
    end
    window_beats++;

    if (window_beats == 32) take_window();
  endtask

  function automatic int expected_spacing(int accumulator);
    if (accumulator >= 16) return 35;
    if (accumulator <= -16) return 33;
    return 34;
  endfunction

  // loop restarts that act on their own, in write order
  typedef struct {
    int index;
    int first;
    int low;
    int high;
    int waits_for;
  } restart_t;

  restart_t restart_groups [$];
  int       groups_settled = 0;
  int       wait_read_cycle [$];
  bit       wait_read_value [$];

  // first complete symbol whose last tone beat is at or after cycle c
  function automatic int symbol_from(int c);
    int found;
    found = -1;
    for (int i = symbols.size() - 1; i >= 0; i--) begin
      if (symbols[i].last_cycle < 0) begin
        if (!symbols[i].discarded) found = -2;
        continue;
      end
      if (symbols[i].last_cycle < c) break;
      found = i;
    end
    return found;
  endfunction

  // cycle from which a write no longer waits for symbol k: low and high bounds
  function automatic void measured(int k, ref int low, ref int high);
    int last;
    last = k >= 0 ? symbols[k].last_cycle : -1;
    if (k < 0 || last < 0) begin
      high = NEVER;
      return;
    end
    if (last + 30 > low) low = last + 30;
    if (last + 41 > high) high = last + 41;
  endfunction

  // the lock that a REACQUIRE at r ends still holds a slip in flight or its own restart at w
  function automatic bit old_lock_wait(int r, int w);
    int e, last;
    e = epoch_at(r - 1);
    foreach (slip_start[k]) begin
      if (slip_epoch[k] != e) continue;
      last = symbols[slip_symbol[k]].last_cycle;
      if (last < 0 || w <= last + 42) return 1;
    end
    return epoch_first_window[e] >= 0 && r >= epoch_first_window[e] - 5 &&
           (epoch_marked[e] < 0 || symbols[epoch_marked[e]].last_cycle + 41 > w);
  endfunction

  // A write that comes while another waits, or in the cycle it acts, joins it.
  // Bounds from the rule are narrowed by the STATUS reads taken so far.
  function automatic void update_groups();
    restart_t g, previous;
    int w, e, slip_symbol_id, last, low, high, first, from, lock_low, lock_high;
    bit certain;
    while (restart_groups.size() > groups_settled) void'(restart_groups.pop_back());
    from = groups_settled > 0 ? restart_groups[groups_settled - 1].index + 1 : 0;
    for (int r = from; r < restart_write.size(); r++) begin
      w = restart_write[r];
      if (restart_groups.size() > 0) begin
        previous = restart_groups[restart_groups.size() - 1];
        if (w <= previous.low) continue;
        if (w <= previous.high) begin
          if (previous.high == NEVER) continue;
          $display("%0d: bench: LOOP_RESTART at cycle %0d may have joined the one at cycle %0d (acting %0d to %0d)",
                   cycle, w, previous.first, previous.low, previous.high);
          continue;
        end
      end
      g.index = r;
      g.first = w;
      g.low = w;
      g.high = w;
      g.waits_for = -1;
      e = restart_epoch(w);

      // slip in flight
      lock_low = w;
      lock_high = w;
      resolve_restart(r, slip_symbol_id, certain);
      if (slip_symbol_id >= 0) begin
        low = w;
        high = w;
        measured(slip_symbol_id, low, high);
        if (certain && low > lock_low) lock_low = low;
        if (high > lock_high) lock_high = high;
        if (certain) g.waits_for = slip_symbol_id;
      end

      // restart after a lock
      if (epoch_first_window[e] >= 0 && w >= epoch_first_window[e] - 5 &&
          (epoch_marked[e] < 0 || symbols[epoch_marked[e]].last_cycle + 41 > w)) begin
        low = w;
        high = w;
        measured(epoch_marked[e], low, high);
        if (low > lock_low) lock_low = low;
        if (high > lock_high) lock_high = high;
        if (low > w) g.waits_for = epoch_marked[e];
      end

      // A REACQUIRE ends a wait for a slip or for the lock's first symbol when
      // the lock drops. A write just after the REACQUIRE may still wait for the
      // old lock until then.
      foreach (reacquire_write[j]) begin
        if (reacquire_write[j] >= w && reacquire_write[j] < lock_high) begin
          if (lock_low > reacquire_write[j]) lock_low = w;
          if (lock_high > reacquire_write[j] + LOCK_DROP) lock_high = reacquire_write[j] + LOCK_DROP;
        end
        if (reacquire_write[j] < w && reacquire_write[j] + LOCK_DROP > w && old_lock_wait(reacquire_write[j], w) &&
            lock_high < reacquire_write[j] + LOCK_DROP)
          lock_high = reacquire_write[j] + LOCK_DROP;
      end
      if (lock_low > g.low) g.low = lock_low;
      if (lock_high > g.high) g.high = lock_high;
      if (g.low == w) g.waits_for = -1;

      // first result after the previous restart, which no REACQUIRE ends
      if (restart_groups.size() > 0) begin
        previous = restart_groups[restart_groups.size() - 1];
        low = previous.low + 39;
        high = previous.high == NEVER ? NEVER : previous.high + 39;
        first = symbol_from(previous.low - 2);
        if (first >= 0) measured(first, low, high);
        else high = NEVER;
        if (high != NEVER) begin
          first = symbol_from(previous.high + 1);
          if (first < 0) high = NEVER;
          else begin
            last = symbols[first].last_cycle + 41;
            if (last > high) high = last;
          end
        end
        if (w < high) begin
          if (low > g.low) g.low = low;
          if (high > g.high) g.high = high;
        end
      end

      // STATUS reads seen so far
      foreach (wait_read_cycle[i]) begin
        int c;
        bit alone;
        c = wait_read_cycle[i];
        if (c < w) continue;
        if (!wait_read_value[i] && c < g.high) g.high = c;
        if (wait_read_value[i] && c >= g.low && c < g.high) begin
          alone = 1;
          foreach (restart_write[j]) if (restart_write[j] > g.low && restart_write[j] <= c) alone = 0;
          if (alone) g.low = c + 1;
        end
      end
      if (g.low > g.high) g.low = g.high;
      restart_groups.push_back(g);
      if (g.high != NEVER && cycle > g.high + 150 && restart_groups.size() == groups_settled + 1) groups_settled++;
    end
  endfunction

  // RESTART_WAIT returned by a read at cycle c: 1, 0, or 2 for either
  function automatic int restart_wait_at(int c);
    int state;
    state = 0;
    update_groups();
    foreach (restart_groups[i]) begin
      if (c < restart_groups[i].first || c >= restart_groups[i].high) continue;
      if (c < restart_groups[i].low) return 1;
      state = 2;
    end
    return state;
  endfunction

  // a read narrows the acting cycle at once and is checked later without its own help
  task automatic note_restart_wait(int issue, bit value);
    if (restart_write.size() > 0 && issue - 2 >= restart_write[0]) begin
      wait_read_cycle.push_back(issue - 2);
      wait_read_value.push_back(value);
    end
  endtask

  task automatic check_restart_wait(int issue, bit value);
    int state, own;
    own = -1;
    foreach (wait_read_cycle[i]) if (wait_read_cycle[i] == issue - 2) own = i;
    if (own >= 0) wait_read_cycle[own] = -NEVER;
    state = restart_wait_at(issue - 2);
    if (own >= 0) wait_read_cycle[own] = issue - 2;
    void'(restart_wait_at(issue - 2));
    if (state != 2 && state != int'(value))
      fail($sformatf("STATUS read at cycle %0d returned RESTART_WAIT = %0d, expected %0d", issue, value, state));
    if (value) restart_wait_seen++;
  endtask

  // estimator hypotheses for one symbol that left on the equalizer bus
  task automatic evaluate_symbol(Symbol s);
    LoopState next [$];
    LoopState waiting [$];
    LoopState h, candidate;
    restart_t a;
    int pending, last, bad_beat, first_bad;
    bit allow_track, allow_cut, allow_before, ok, kept;
    logic [191:0] expected, first_expected;
    bit match_by_rate [int];
    int seen;

    // old windows where the FFT breaks its return rule
    if (!judge_old_windows && epoch_era[s.epoch] != era) return;

    last = s.last_cycle;
    update_groups();

    if (s.restart_first) begin
      restart_checks++;
      ok = 1;
      foreach (hypotheses[i]) if ((hypotheses[i].r_applied & 16'hffff) == 0) ok = 0;
      if (ok) restart_checks_decisive++;
    end

    first_bad = -1;
    foreach (hypotheses[i]) waiting.push_back(hypotheses[i]);
    while (waiting.size() > 0) begin
      h = waiting.pop_front();

      // first restart this hypothesis has not met, if it can reach this bank
      pending = -1;
      foreach (restart_groups[j]) if (pending < 0 && restart_groups[j].index > h.restart_seen) pending = j;
      if (pending >= 0 && restart_groups[pending].low > last + 43) pending = -1;
      if (pending >= 0) a = restart_groups[pending];

      // before the bank is taken, while it is held, or after its result
      allow_track = 1;
      allow_cut = 0;
      allow_before = 0;
      if (pending >= 0) begin
        allow_before = a.low <= last + 2 && a.waits_for != s.id;
        allow_cut = a.high >= last && a.waits_for != s.id;
        allow_track = a.high >= last + 30;
      end
      if (allow_before) begin
        candidate = h.copy();
        candidate.fresh = 1;
        candidate.restart_seen = a.index;
        waiting.push_back(candidate);
      end

      for (int option = 0; option < 3; option++) begin
        if (option == 0 && !allow_track) continue;
        if (option == 1 && !allow_cut) continue;
        if (option == 2 && !(allow_track && s.mark_optional && !h.fresh)) continue;
        candidate = h.copy();
        if (option == 1) begin
          candidate.cut(s);
          candidate.restart_seen = a.index;
        end else if (s.marked || h.fresh || option == 2) begin
          candidate.reference(s);
        end else begin
          candidate.track(s);
        end

        if (!match_by_rate.exists(candidate.r_applied)) begin
          ok = 1;
          for (int b = 0; b < 32 && ok; b++) begin
            expected = equalizer_beat(s, b, candidate.r_applied);
            if (expected !== s.eq_seen[b]) begin
              ok = 0;
              if (first_bad < 0) begin
                first_bad = b;
                first_expected = expected;
              end
            end
          end
          match_by_rate[candidate.r_applied] = ok;
        end
        if (!match_by_rate[candidate.r_applied]) continue;

        kept = 0;
        foreach (next[j]) if (next[j].same(candidate)) kept = 1;
        if (!kept) next.push_back(candidate);
      end
    end

    if (next.size() == 0) begin
      seen = rotation_seen(s, 256);
      if (s.marked) begin
        fail($sformatf("first symbol of lock %0d (tag %h, type 1 beat at cycle %0d) leaves %s, not as the new reference (R = 0)",
                       s.epoch, s.tag, s.first_cycle, seen == NEVER ? "with no R from -256 to 256" : $sformatf("with R = %0d", seen)));
        return;
      end
      fail($sformatf("equalizer symbol (window %0d of lock %0d, tag %h, last tone beat at cycle %0d) beat %0d at cycle %0d: %048h, expected %048h (%s)",
                     s.index, s.epoch, s.tag, s.last_cycle, first_bad, s.last_cycle + 60 + first_bad,
                     s.eq_seen[first_bad], first_expected, seen == NEVER ? "no R from -256 to 256" : $sformatf("R = %0d", seen)));
      return;
    end
    if (next.size() > 16) fail("bench: too many estimator hypotheses");
    hypotheses = next;
    equalizer_checked++;
  endtask

  task automatic observe_equalizer();
    Symbol head;
    int start, beat;
    if (cycle >= blank_from && cycle <= blank_until) return;
    if (cycle < quiet_from) return;

    start = NEVER;
    if (eq_pending.size() > 0) begin
      head = eq_pending[0];
      start = head.last_cycle + 60;
    end
    if (cycle >= start && cycle < start + 32) begin
      beat = cycle - start;
      if (eq_valid !== 1'b1 || eq_index !== 9'(8 * beat)) begin
        fail($sformatf("equalizer beat %0d of window %0d (lock %0d) expected at cycle %0d: valid %b index %h",
                       beat, head.index, head.epoch, cycle, eq_valid, eq_index));
      end
      head.eq_seen[beat] = eq_data;
      if (beat == 0 && head.epoch == 0) eq_first[head.index] = cycle;
      if (test_name == "workload" && head.epoch == 0 && 32 * head.index + beat < 4096) begin
        if (eq_data !== eq_file[32 * head.index + beat])
          fail($sformatf("equalizer beat %0d of window %0d differs from nodrift.eq.hex: %048h, file %048h",
                         beat, head.index, eq_data, eq_file[32 * head.index + beat]));
      end
      if (beat == 31) begin
        evaluate_symbol(head);
        void'(eq_pending.pop_front());
        eq_symbols_done++;
      end
      return;
    end

    if (eq_valid === 1'b1) begin
      if (eq_index !== 9'h100) fail($sformatf("equalizer tone beat (index %h) where none is expected", eq_index));
      else take_response(eq_data);
    end else begin
      if (eq_valid !== 1'b0) fail("eq_valid unknown");
      if (eq_data !== '0 || eq_index !== '0) fail("eq_data or eq_index is not 0 in an idle cycle");
      check_idle_cycle();
    end
  endtask

  task automatic close_tone_readout();
    Symbol s;
    s = tone_readout;
    tone_readout = null;
    if (s == null) return;
    for (int b = 0; b < 3; b++) begin
      if (tone_reads_counted[b] != 32)
        fail($sformatf("tone hold bank %0d read %0d times for window %0d of lock %0d (last tone beat at cycle %0d), expected 32",
                       b, tone_reads_counted[b], s.index, s.epoch, s.last_cycle));
    end
    tone_readouts_checked++;
  endtask

  // A readout owns every read from its first one to the next readout's first
  // one. The look at a falling edge sees the rising edge before it, so the
  // first read of a symbol shows 49 cycles after its last tone beat.
  task automatic observe_tone_reads();
    int reads [3];
    Symbol starting;

    for (int b = 0; b < 3; b++) begin
      reads[b] = regfile_activity::tone_reads[b] - tone_reads_seen[b];
      tone_reads_seen[b] = regfile_activity::tone_reads[b];
    end

    // a reset may cut a readout short, so nothing is judged until it has acted
    if ((reset_request && rst_n && por_n) || cycle < quiet_from) begin
      if (tone_readout != null && cycle > tone_readout.last_cycle + 80) close_tone_readout();
      tone_readout = null;
      return;
    end

    starting = null;
    foreach (eq_pending[i]) if (eq_pending[i].last_cycle + 49 == cycle) starting = eq_pending[i];
    if (starting != null) begin
      close_tone_readout();
      tone_readout = starting;
      foreach (tone_reads_counted[b]) tone_reads_counted[b] = 0;
    end

    for (int b = 0; b < 3; b++) begin
      if (reads[b] == 0) continue;
      if (tone_readout == null) fail($sformatf("tone hold bank %0d read with no symbol being read out", b));
      else tone_reads_counted[b] += reads[b];
    end
  endtask

  // drivers

  task automatic drive_reset();
    if (reset_request && rst_n && por_n) begin
      if (reset_power_on) por_n = 0;
      else rst_n = 0;
      reset_low = cycle;
      blank_from = cycle + 2;
      blank_until = cycle + 3;
      quiet_from = cycle + 4;
      phase_rise = -1;
      return;
    end
    if ((!rst_n || !por_n) && cycle - reset_low >= reset_length && reset_length > 0) begin
      rst_n = 1;
      por_n = 1;
      reset_high = cycle;
      phase_rise = cycle + 2;
      reset_request = 0;
    end
  endtask

  task automatic drive_phy();
    if (phy_phase !== 1'b1) return;
    if (play_word < 0 && play_start >= 0 && cycle >= play_start) begin
      play_word = 0;
      foreach (capture_cycle[i]) capture_cycle[i] = -1;
    end
    if (play_word >= 0 && play_word < play_end) begin
      phy_data = play_data(play_word);
      phy_valid = 1;
      if (play_word < 8192) capture_cycle[play_word] = cycle + 2;
      if (play_word == (epoch_boundary[epoch] + CORR_WINDOW - 1) / 32 && epoch_training[epoch] < 0) begin
        epoch_training[epoch] = cycle + 2;
        $display("%0d: training symbol captured with word %0d", cycle + 2, play_word);
      end
      play_word++;
    end else begin
      phy_data[191:0] = random_bus();
      phy_data[255:192] = {random_next(), random_next()};
      phy_valid = junk_valid;
    end
  endtask

  task automatic send_access(access_t a);
    if (a.orphan) begin
      fft_rx_valid = 1;
      fft_rx_type = 2'd0;
      fft_rx_tag = 4'(random_next());
      fft_rx_data = random_bus();
      if (core_running(cycle)) begin
        frame_set_low.push_back(cycle);
        frame_set_high.push_back(cycle + 6);
      end
      return;
    end
    fft_rx_valid = 1;
    fft_rx_type = a.write ? 2'd2 : 2'd3;
    fft_rx_data = random_bus();
    fft_rx_tag = 4'(random_next());
    fft_rx_data[39:32] = a.address;
    if (a.write) fft_rx_data[31:0] = a.value;
    if (!core_running(cycle)) begin
      if (!a.write) reads_ignored++;
      return;
    end
    if (a.write) apply_write(a.address, a.value);
    else issue_read(a.address, a.id);
  endtask

  task automatic complete_symbol(Symbol s);
    s.last_cycle = cycle;
    s.kp_shift = model_kp;
    s.ki_shift = model_ki;
    case (mark_outcome(s, s.epoch, s.epoch == epoch, epoch_first_window[s.epoch] >= 0 && epoch_marked[s.epoch] < 0,
                       epoch_mark_sequence[s.epoch]))
      1: begin
        s.marked = 1;
        mark_pending = 0;
        epoch_marked[s.epoch] = s.id;
      end
      2: begin
        s.mark_optional = 1;
        epoch_marked[s.epoch] = s.id;
      end
      default: ;
    endcase
    fft_last_last = cycle;
    slot_free[s.tag[1:0]] = cycle + 4 * fft_spacing - 31;
    returns_completed++;
    eq_pending.push_back(s);
    fft_current = null;
    fft_busy = 0;
  endtask

  // The FFT returns every window in order. A window past the limit waits
  // until its lock is lost, and windows cut while the FFT is stopped wait
  // until it runs again.
  task automatic release_windows();
    while (fft_backlog.size() > 0 && !fft_stop &&
           (fft_backlog[0].index < fft_limit || epoch_end[fft_backlog[0].epoch] >= 0)) begin
      transform(fft_backlog[0]);
      fft_queue.push_back(fft_backlog.pop_front());
    end
  endtask

  // A beat placed at a fixed cycle goes out even while the block is in reset,
  // because rst_n does not reach the FFT. Its type 0 beats find no open
  // symbol once the core domain runs if the type 1 beat was dropped or a
  // reset came after it.
  task automatic send_script_beat(Symbol s, int beat);
    fft_rx_valid = 1;
    fft_rx_type = beat == 0 ? 2'd1 : 2'd0;
    fft_rx_tag = s.tag;
    for (int j = 0; j < 8; j++) fft_rx_data[24*j +: 24] = s.tones[8 * beat + j];
    if (beat == 0) begin
      s.first_cycle = cycle;
      s.discarded = !core_running(cycle);
    end else if (core_running(cycle) && (s.discarded || reset_low >= s.first_cycle)) begin
      frame_set_low.push_back(cycle);
      frame_set_high.push_back(cycle + 6);
    end
  endtask

  function automatic int next_gap(Symbol s);
    if (!fft_varying) return 0;
    if (s.beats_sent == 31) return 0;
    if ((random_next() % 16) == 0) return 1 + random_next() % 3;
    return 0;
  endfunction

  task automatic drive_return();
    access_t a;
    Symbol s;
    bit held, sent, special;
    int beat;

    fft_rx_valid = 0;
    fft_rx_type = 2'(random_next());
    fft_rx_tag = 4'(random_next());
    fft_rx_data = random_bus();
    if (!idle_junk) begin
      fft_rx_type = 0;
      fft_rx_tag = 0;
      fft_rx_data = 0;
    end
    sent = 0;
    held = cycle < fft_hold_until || hold_cycles.exists(cycle) || reset_request || !rst_n || !por_n || !core_running(cycle);

    if (script_window.exists(cycle)) begin
      send_script_beat(script_window[cycle], script_beat[cycle]);
      script_window.delete(cycle);
      script_beat.delete(cycle);
      held = 1;
      sent = 1;
    end

    if (!fft_busy && fft_queue.size() > 0 && !held && !fft_stop && cycle >= fft_start_hold_until) begin
      s = fft_queue[0];
      if (cycle >= s.ready_cycle && cycle >= fft_last_first + fft_spacing && cycle > fft_last_last && cycle >= slot_free[s.tag[1:0]]) begin
        fft_current = s;
        fft_busy = 1;
        void'(fft_queue.pop_front());
        s.next_beat_cycle = cycle;
        if (cycle - fft_last_first == 33) fast_returns++;
      end
    end

    if (fft_busy && !held && cycle >= fft_current.next_beat_cycle) begin
      s = fft_current;
      beat = s.beats_sent;
      special = s.gap_beat == beat;
      if (special) begin
        s.gap_beat = -1;
        s.next_beat_cycle = cycle + 1;
        if (s.gap_access) begin
          a.write = s.gap_is_write;
          a.orphan = 0;
          a.address = s.gap_payload[39:32];
          a.value = s.gap_payload[31:0];
          a.at = -1;
          a.id = access_serial++;
          send_access(a);
          sent = 1;
        end
      end else if (s.discarded) begin
        // rest of a window whose return a block reset cut: no symbol is open
        fft_rx_valid = 1;
        fft_rx_type = 2'd0;
        fft_rx_tag = s.tag;
        for (int j = 0; j < 8; j++) fft_rx_data[24*j +: 24] = s.tones[8 * beat + j];
        frame_set_low.push_back(cycle);
        frame_set_high.push_back(cycle + 6);
        sent = 1;
        s.beats_sent++;
        s.next_beat_cycle = cycle + 1;
        if (s.beats_sent == 32) begin
          fft_last_last = cycle;
          fft_current = null;
          fft_busy = 0;
        end
      end else begin
        fft_rx_valid = 1;
        fft_rx_type = beat == 0 ? 2'd1 : 2'd0;
        fft_rx_tag = s.tag;
        for (int j = 0; j < 8; j++) fft_rx_data[24*j +: 24] = s.tones[8 * beat + j];
        sent = 1;
        if (beat == 0) begin
          if (fft_open_aborted) begin
            frame_set_low.push_back(cycle);
            frame_set_high.push_back(cycle + 6);
            fft_open_aborted = 0;
          end
          s.first_cycle = cycle;
          s.pilot_set = {model_pilots[1], model_pilots[0]};
          fft_last_first = cycle;
          if (phase_rise >= 0) first_phase_seen[(cycle - phase_rise) % 4]++;
        end
        s.beats_sent++;
        s.next_beat_cycle = cycle + 1 + next_gap(s);
        if (s.hold_last && s.beats_sent == 31) s.next_beat_cycle = NEVER;
        if (s.beats_sent == 32) begin
          if (phase_rise >= 0) last_phase_seen[(cycle - phase_rise) % 4]++;
          complete_symbol(s);
        end else if (s.beats_sent == s.abort_after) begin
          s.discarded = 1;
          fft_open_aborted = 1;
          fft_last_last = cycle;
          fft_current = null;
          fft_busy = 0;
          frame_discards++;
        end
      end
    end

    if (!sent && orphan_request > 0 && (!fft_busy || fft_current.beats_sent == 0) && !fft_open_aborted) begin
      fft_rx_valid = 1;
      fft_rx_type = 2'd0;
      fft_rx_tag = 4'(random_next());
      fft_rx_data = random_bus();
      frame_set_low.push_back(cycle);
      frame_set_high.push_back(cycle + 6);
      orphan_request--;
      sent = 1;
    end

    if (!sent && access_queue.size() > 0) begin
      a = access_queue[0];
      if (a.at < 0 || a.at == cycle) begin
        void'(access_queue.pop_front());
        send_access(a);
        sent = 1;
      end else if (a.at < cycle) begin
        fail($sformatf("bench: access meant for cycle %0d could not be placed", a.at));
        void'(access_queue.pop_front());
      end
    end

    if (!sent && read_every_idle > 0 && !held && core_running(cycle)) begin
      logic [7:0] rotation [10];
      rotation = '{STATUS, DRIFT, SLIP_COUNT, BOUNDARY, ACQ_THRESHOLD, PILOT_TONES_0, LOOP_GAIN, 8'h09, TRAINING + 3, 8'h20};
      a.write = 0;
      a.orphan = 0;
      a.address = rotation[read_rotation % 10];
      a.value = '0;
      a.at = -1;
      a.id = access_serial++;
      read_rotation++;
      send_access(a);
    end
  endtask

  // per-cycle work, half a cycle after the rising edge
  always @(negedge clk_core) begin
    if (!finished) begin
      cycle++;
      observe_phase();
      observe_windows();
      release_windows();
      observe_equalizer();
      observe_tone_reads();
      decide_reads();
      process_deferred(0);
      drive_reset();
      drive_phy();
      drive_return();
      if (fft_queue.size() + fft_backlog.size() > fft_most_held) fft_most_held = fft_queue.size() + fft_backlog.size();
      if (cycle > watchdog_cycles) begin
        fail("watchdog: the run did not finish");
        finished = 1;
        $finish;
      end
    end
  end

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.90909;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // free-running scan clock
  initial forever #5.0 scan_clk = ~scan_clk;

  // sequencer helpers, run between rising edge and the next half cycle

  task automatic tick();
    @(posedge clk_core);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) tick();
  endtask

  task automatic wait_until(int at);
    while (cycle + 1 < at) tick();
  endtask

  function automatic int push_access(bit write, logic [7:0] address, logic [31:0] value, int at);
    access_t a;
    a.write = write;
    a.orphan = 0;
    a.address = address;
    a.value = value;
    a.at = at;
    a.id = access_serial++;
    access_queue.push_back(a);
    return a.id;
  endfunction

  task automatic write_register(logic [7:0] address, logic [31:0] value);
    void'(push_access(1, address, value, -1));
  endtask

  task automatic read_register(logic [7:0] address);
    void'(push_access(0, address, '0, -1));
  endtask

  task automatic read_value(logic [7:0] address, output logic [31:0] value);
    int id, waited;
    id = push_access(0, address, '0, -1);
    waited = 0;
    while (!response_by_id.exists(id) && waited < 400) begin
      tick();
      waited++;
    end
    if (!response_by_id.exists(id)) begin
      fail($sformatf("no response to the read of %02h", address));
      value = '0;
    end else begin
      value = response_by_id[id];
    end
  endtask

  // an access at an exact cycle, with the tone return held off in that cycle
  task automatic place_access(int at, bit write, logic [7:0] address, logic [31:0] value);
    if (at <= cycle) fail("bench: access placed in the past");
    hold_cycles[at] = 1;
    void'(push_access(write, address, value, at));
  endtask

  task automatic place_orphan(int at);
    access_t a;
    if (at <= cycle) fail("bench: beat placed in the past");
    hold_cycles[at] = 1;
    a.write = 0;
    a.orphan = 1;
    a.address = '0;
    a.value = '0;
    a.at = at;
    a.id = access_serial++;
    access_queue.push_back(a);
  endtask

  function automatic int place_read(int at, logic [7:0] address);
    hold_cycles[at] = 1;
    return push_access(0, address, '0, at);
  endfunction

  task automatic hold_starts(int count);
    fft_start_hold_until = cycle + 1 + count;
  endtask

  task automatic drain_accesses();
    int waited;
    waited = 0;
    while ((access_queue.size() > 0 || undecided.size() > 0 || outstanding.size() > 0) && waited < 600) begin
      tick();
      waited++;
    end
    if (access_queue.size() > 0 || undecided.size() > 0 || outstanding.size() > 0)
      fail($sformatf("register accesses did not drain: %0d to send, %0d reads unanswered (oldest of %02h at cycle %0d)",
                     access_queue.size(), outstanding.size(), outstanding.size() > 0 ? outstanding[0].address : 8'h00,
                     outstanding.size() > 0 ? outstanding[0].issue : -1));
  endtask

  task automatic hold_returns(int count);
    fft_hold_until = cycle + 1 + count;
  endtask

  task automatic wait_windows(int e, int count);
    while (epoch_windows[e] < count) tick();
  endtask

  task automatic wait_equalizer(int count);
    int target;
    target = eq_symbols_done + count;
    while (eq_symbols_done < target) tick();
  endtask

  task automatic wait_slip(int after, output int index);
    while (slip_start.size() <= after) tick();
    index = after;
  endtask

  task automatic program_block(logic [31:0] pilot_0, logic [31:0] pilot_1, logic [31:0] gain);
    for (int i = 0; i < 4; i++) write_register(TRAINING + 8'(i), params[16 + i]);
    write_register(ACQ_THRESHOLD, params[2]);
    write_register(PILOT_TONES_0, pilot_0);
    write_register(PILOT_TONES_1, pilot_1);
    write_register(LOOP_GAIN, gain);
    write_register(CONTROL, 32'h1);
    for (int i = 0; i < 4; i++) read_register(TRAINING + 8'(i));
    read_register(ACQ_THRESHOLD);
    read_register(PILOT_TONES_0);
    read_register(PILOT_TONES_1);
    read_register(LOOP_GAIN);
    read_register(CONTROL);
    read_register(STATUS);
    read_register(BOUNDARY);
    drain_accesses();
  endtask

  task automatic release_from_reset(int length);
    reset_length = length;
    while (phase_rise < 0 || cycle + 1 < phase_rise + 16) tick();
  endtask

  // Block reset in the middle of whatever is running, by rst_n or with
  // power_on by por_n. On rst_n the FFT keeps every whole window and returns
  // them in order once the core domain runs, and they join the new era's
  // symbols. The rest of a window that it was returning goes first, as beats
  // that find no open symbol. On por_n the FFT is reset too and drops them all.
  task automatic block_reset(int length, bit power_on = 0);
    Symbol kept_queue [$];
    Symbol kept_backlog [$];
    Symbol tail;
    int dropped;

    drain_accesses();
    process_deferred(1);
    era_checks();
    reset_request = 1;
    reset_power_on = power_on;
    reset_length = length;
    tick();
    while (rst_n && por_n) tick();

    // the last beats that can still leave
    while (cycle < reset_low + 3) tick();
    tail = null;
    dropped = fft_queue.size() + fft_backlog.size() + fft_busy;
    if (!power_on) begin
      kept_queue = fft_queue;
      kept_backlog = fft_backlog;
      if (fft_busy && fft_current.beats_sent == 0) begin
        kept_queue.push_front(fft_current);
      end else if (fft_busy) begin
        tail = fft_current;
        tail.discarded = 1;
        tail.gap_beat = -1;
        tail.hold_last = 0;
        tail.next_beat_cycle = 0;
      end
    end
    fft_queue.delete();
    fft_backlog.delete();
    fft_current = tail;
    fft_busy = tail != null;
    fft_open_aborted = 0;
    eq_pending.delete();
    undecided.delete();
    outstanding.delete();
    deferred.delete();
    drift_reads.delete();
    symbols.delete();
    slip_start.delete();
    slip_symbol.delete();
    slip_direction.delete();
    slip_epoch.delete();
    slip_low.delete();
    slip_high.delete();
    slip_known.delete();
    restart_write.delete();
    restart_groups.delete();
    groups_settled = 0;
    wait_read_cycle.delete();
    wait_read_value.delete();
    reacquire_write.delete();
    dropped_set_low.delete();
    dropped_set_high.delete();
    dropped_clear.delete();
    frame_set_low.delete();
    frame_set_high.delete();
    frame_clear.delete();
    hypotheses.delete();
    begin_loop();
    reset_model();
    have_sequence = 0;
    mark_pending = 0;
    slip_accumulator = 0;
    accumulator_other = NEVER;
    play_word = -1;
    play_start = -1;
    foreach (slot_free[i]) slot_free[i] = 0;
    era++;
    epoch_end[epoch] = cycle;
    start_epoch(cycle);

    // kept windows in return order
    foreach (kept_queue[i]) begin
      kept_queue[i].id = symbols.size();
      symbols.push_back(kept_queue[i]);
      fft_queue.push_back(kept_queue[i]);
    end
    foreach (kept_backlog[i]) begin
      kept_backlog[i].id = symbols.size();
      symbols.push_back(kept_backlog[i]);
      fft_backlog.push_back(kept_backlog[i]);
    end
    if (power_on) resume_sequence = '0;
    if (power_on)
      $display("%0d: por_n low, the FFT is reset with the block and drops the %0d windows that it holds", reset_low, dropped);
    else if (tail != null)
      $display("%0d: rst_n low, %0d windows kept in the FFT, the rest of window %0d of lock %0d goes out first",
               reset_low, symbols.size(), tail.index, tail.epoch);
    else
      $display("%0d: rst_n low, %0d windows kept in the FFT", reset_low, symbols.size());
  endtask

  // checks over the whole era: slip decisions and drift reads
  task automatic era_checks();
    LoopState h;
    int e, start, direction, previous, last, found, later, earlier, near;
    if (hypotheses.size() == 0) return;
    h = hypotheses[0];

    foreach (slip_start[k]) begin
      int low, high;
      e = slip_epoch[k];
      start = slip_start[k];
      slip_event_window(k, low, high);
      $display("slip window at cycle %0d: SLIP_IN_FLIGHT set between cycles %0d and %0d", start, low, high);
      direction = slip_direction[k];
      previous = (k > 0 && slip_epoch[k - 1] == e) ? k - 1 : -1;
      if (previous >= 0) begin
        last = symbols[slip_symbol[previous]].last_cycle;
        if (last < 0 || start <= last + 1)
          fail($sformatf("slip at cycle %0d taken before the result of the slip at cycle %0d could arrive", start, slip_start[previous]));
      end
      found = 0;
      foreach (h.bank_symbol[j]) begin
        if (h.bank_epoch[j] != e || h.bank_kind[j] != 0) continue;
        if (epoch_marked[e] < 0 || h.bank_symbol[j] < epoch_marked[e]) continue;
        if (!(h.bank_last[j] + 1 < start && start <= h.bank_last[j] + 82)) continue;
        if (threshold_direction(h.bank_tau[j]) != direction) continue;
        if (previous >= 0 && h.bank_symbol[j] <= slip_symbol[previous]) continue;
        found = 1;
      end
      if (!found) fail($sformatf("slip %s at cycle %0d has no estimate behind it", direction > 0 ? "later" : "earlier", start));
    end

    foreach (h.bank_symbol[j]) begin
      int kstar, wanted;
      bit skip, seen;
      e = h.bank_epoch[j];
      last = h.bank_last[j];
      wanted = threshold_direction(h.bank_tau[j]);
      if (h.bank_kind[j] != 0 || wanted == 0) continue;
      if (epoch_marked[e] < 0 || h.bank_symbol[j] <= epoch_marked[e]) continue;
      if (epoch_end[e] >= 0 && epoch_end[e] <= last + 82) continue;
      if (epoch_last_start[e] < last + 82) continue;
      skip = 0;
      foreach (restart_write[r]) if (restart_write[r] >= last - 120 && restart_write[r] <= last + 44) skip = 1;
      kstar = -1;
      foreach (slip_start[k]) if (slip_epoch[k] == e && slip_start[k] <= last + 1) kstar = k;
      if (kstar >= 0 && slip_symbol[kstar] >= h.bank_symbol[j]) skip = 1;
      if (skip) continue;
      seen = 0;
      foreach (slip_start[k]) if (slip_epoch[k] == e && slip_start[k] > last + 1 && slip_start[k] <= last + 82 && slip_direction[k] == wanted) seen = 1;
      if (!seen) fail($sformatf("no slip after the estimate of the symbol that ended at cycle %0d (tau %0d)", last, h.bank_tau[j]));
    end

    foreach (drift_reads[i]) begin
      int low, high, value, current;
      bit ok;
      low = drift_reads[i].issue;
      high = drift_reads[i].response + 4;
      value = int'(drift_reads[i].data);
      current = 0;
      ok = 0;
      foreach (h.bank_last[j]) begin
        if (h.bank_last[j] + 45 < low) current = h.bank_tau[j];
        if (h.bank_last[j] <= high && h.bank_last[j] + 45 >= low) begin
          if (value == h.bank_tau_before[j] || value == h.bank_tau_mid[j] || value == h.bank_tau[j]) ok = 1;
        end
      end
      if (value == current) ok = 1;
      foreach (restart_write[r]) if (restart_write[r] <= high && value == 0) ok = 1;
      if (!ok) fail($sformatf("DRIFT read at cycle %0d returned %0d; tau then was %0d", low, value, current));
    end
    drift_reads.delete();
  endtask

  task automatic count_slips(int e, output int later, output int earlier);
    later = 0;
    earlier = 0;
    foreach (slip_start[k]) begin
      if (slip_epoch[k] != e) continue;
      if (slip_direction[k] > 0) later++;
      else earlier++;
    end
  endtask

  task automatic check_slip_direction();
    foreach (slip_start[k]) begin
      if (slip_direction[k] > 0 && params[7] == 0 && params[8] != 0) fail($sformatf("slip later at cycle %0d against the drift", slip_start[k]));
      if (slip_direction[k] < 0 && params[8] == 0 && params[7] != 0) fail($sformatf("slip earlier at cycle %0d against the drift", slip_start[k]));
    end
  endtask

  task automatic finish_run();
    int waited;
    fft_stop = 1;
    waited = 0;
    while ((fft_busy || eq_pending.size() > 0) && waited < 2000) begin
      tick();
      waited++;
    end
    if (fft_busy || eq_pending.size() > 0) fail("symbols still waiting for the equalizer at the end");
    drain_accesses();
    waited = 0;
    while (deferred.size() > 0 && waited < 200) begin
      tick();
      waited++;
    end
    process_deferred(1);
    era_checks();
    close_tone_readout();
    $display("%0d: %0d equalizer symbols checked, %0d tone hold readouts counted, %0d reads answered, %0d dropped, %0d ignored in reset",
             cycle, equalizer_checked, tone_readouts_checked, reads_answered, reads_dropped, reads_ignored);
    finished = 1;
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d failures", test_name, failures);
    $finish;
  endtask

  // common start: reset, settings, stream from word 0
  // strict: word 0 is the one captured at the edge where the domains leave reset
  task automatic start_block(bit strict, logic [31:0] pilot_0, logic [31:0] pilot_1, logic [31:0] gain);
    reset_length = 10;
    while (phase_rise < 0) tick();
    if (strict) play_start = phase_rise + 14;
    release_from_reset(10);
    program_block(pilot_0, pilot_1, gain);
    if (!strict) play_start = cycle + 1;
    $display("%0d: block programmed, stream starts", cycle);
  endtask

  task automatic wait_lock_and_check();
    wait_windows(epoch, 1);
    read_register(STATUS);
    read_register(BOUNDARY);
  endtask

  // relocks at a chosen cycle

  // REACQUIRE at w. The stream plays on until the clk_half domain reset and
  // then starts again from word 0, moved so that the new lock's boundary is
  // the given sample.
  task automatic relock_at(int w, int boundary, output int first_capture);
    boundary_sample = boundary;
    place_access(w, 1, CONTROL, 32'h3);
    first_capture = capture_after(w);
    wait_until(first_capture - 2);
    stream_skip = int'(params[1]) - boundary;
    play_word = -1;
    play_start = first_capture - 2;
  endtask

  // first stream word after a REACQUIRE at w, at the fifth clk_half edge
  function automatic int capture_after(int w);
    return (w + 1 - phase_rise) % 2 == 0 ? w + 9 : w + 10;
  endfunction

  // Boundary whose lock has its first window at cycle first, or one cycle
  // earlier, for a REACQUIRE at w. The training ends in word n, and the lock
  // comes lock_delay cycles after that word.
  function automatic int boundary_for(int w, int first, int lock_delay);
    return 32 * ((first - lock_delay - capture_after(w)) / 2) - CORR_WINDOW + 16;
  endfunction

  function automatic int first_window_for(int w, int boundary, int lock_delay);
    return capture_after(w) + 2 * ((boundary + CORR_WINDOW - 1) / 32) + lock_delay;
  endfunction

  // rotation R within limit of 0 that explains a symbol on the equalizer bus, NEVER for none
  function automatic int rotation_seen(Symbol s, int limit);
    int r;
    bit ok;
    for (int m = 0; m <= 2 * limit; m++) begin
      r = m % 2 == 1 ? (m + 1) / 2 : -(m / 2);
      ok = 1;
      for (int b = 0; b < 32 && ok; b++) if (equalizer_beat(s, b, r & 16'hffff) !== s.eq_seen[b]) ok = 0;
      if (ok) return r;
    end
    return NEVER;
  endfunction

  task automatic wait_symbol_out(Symbol s);
    while (s.last_cycle < 0 || cycle < s.last_cycle + 60 + 32) tick();
  endtask

  // runs

  task automatic run_stream();
    logic [7:0] rotation [3];
    int next_read, checked;
    rotation = '{STATUS, SLIP_COUNT, DRIFT};
    start_block(0, params[3], params[4], params[5]);
    wait_lock_and_check();
    next_read = cycle + 40;
    checked = -1;
    while (epoch_windows[epoch] < fft_limit) begin
      Symbol newest;
      tick();
      if (cycle >= next_read) begin
        read_register(rotation[epoch_windows[epoch] % 3]);
        next_read = cycle + 40;
      end

      // status between the latest decision and the tagged window
      if (eq_pending.size() == 0) continue;
      newest = eq_pending[eq_pending.size() - 1];
      if (newest.id == checked || newest.last_cycle != cycle) continue;
      checked = newest.id;
      if (access_queue.size() == 0 && predicted_slip(newest) != 0) begin
        place_access(cycle + 45, 0, STATUS, '0);
        place_access(cycle + 52, 0, STATUS, '0);
      end
    end
    read_register(STATUS);
    finish_run_checks_workload();
  endtask

  task automatic finish_run_checks_workload();
    int later, earlier, first, cycles;
    real per_symbol;
    drain_accesses();
    while (eq_pending.size() > 0 || fft_queue.size() > 0 || fft_busy) tick();
    count_slips(0, later, earlier);
    $display("slips: %0d later, %0d earlier (stream expects %0d and %0d)", later, earlier, params[7], params[8]);
    if (later < int'(params[7]) - 2 || later > int'(params[7]) + 2) fail($sformatf("%0d windows moved later, expected %0d +-2", later, params[7]));
    if (earlier < int'(params[8]) - 2 || earlier > int'(params[8]) + 2) fail($sformatf("%0d windows moved earlier, expected %0d +-2", earlier, params[8]));
    if (symbols.size() < fft_limit) fail("fewer windows than the stream holds");
    if (test_name == "workload") begin
      first = epoch_catchup_end[0] + 2;
      if (epoch_catchup_end[0] < 0 || !eq_first.exists(first) || !eq_first.exists(first + 64)) begin
        fail("too few symbols after the catch-up to measure 64 of them");
      end else begin
        cycles = eq_first[first + 64] - eq_first[first];
        per_symbol = cycles / 64.0;
        if (cycles % 64 == 0) $display("FIGURE cycles_per_symbol %0d", cycles / 64);
        else $display("FIGURE cycles_per_symbol %0.4f", per_symbol);
      end
      if (fast_returns < 20) fail($sformatf("only %0d symbols returned at the 33-cycle cadence", fast_returns));
    end
    finish_run();
  endtask

  // Second block reset, with the FFT holding nine windows at a latency of 281
  // cycles. It keeps them over the reset and returns them once the core
  // domain runs, and the next lock's first beat comes seven cycles after the
  // last old type 1 beat. That old symbol completes after the mark is armed,
  // and the new lock's first window takes the sequence after it, because it
  // was the last window sent whole. The old lock drifts by 0.02 sample a
  // window and the new lock's samples lie 0.35 sample away from the old ones,
  // so a symbol measured against the wrong reference shows.
  task automatic reset_with_old_windows(int lock_offset);
    Symbol old [$];
    Symbol first, last_old;
    int used [int];
    int e, limit, start, last_first, restart_at, cleared;
    string rotations;

    // reset in a return gap
    drain_accesses();
    limit = cycle + 600;
    while (!(window_open && window_tag[1:0] == 2'd1 && window_beats >= 4 && window_beats <= 28 && !fft_busy &&
             fft_queue.size() + fft_backlog.size() >= 9) && cycle < limit) tick();
    if (cycle >= limit) begin
      fail("bench: no return gap with nine windows in the FFT and a window open");
      return;
    end
    $display("%0d: block reset at beat %0d of window %0d, %0d windows in the FFT", cycle, window_beats, window_symbol.index,
             fft_queue.size() + fft_backlog.size());
    block_reset(20);
    foreach (symbols[i]) old.push_back(symbols[i]);
    last_old = old[old.size() - 1];

    // settings before the old windows
    junk_valid = 0;
    hold_returns(NEVER / 2);
    while (phase_rise < 0) tick();
    release_from_reset(20);
    program_block(params[3], params[4], params[5]);
    fft_hold_until = -1;

    // Stream timed from the planned last old type 1 beat. The stream starts on
    // a clk_half edge, so on the other parity that beat is held back a cycle.
    while (old[0].first_cycle < 0) tick();
    last_first = old[0].first_cycle + 33 * (old.size() - 1);
    start = last_first + 7 - lock_offset;
    if ((start - phase_rise) % 2 != 0) begin
      start++;
      hold_cycles[last_first] = 1;
    end
    play_start = start;
    fft_offset = 0.35;
    fft_drift = 0.0;
    e = epoch;
    wait_windows(e, 1);
    fft_offset = 0.0;
    first = symbols[symbols.size() - 1];
    while (last_old.last_cycle < 0) tick();
    if (epoch_first_window[e] - last_old.first_cycle != 7)
      fail($sformatf("bench: first beat of lock %0d at cycle %0d, last old type 1 beat at cycle %0d, planned 7 cycles apart",
                     e, epoch_first_window[e], last_old.first_cycle));
    if (first.tag[1:0] != last_old.tag[1:0] + 2'd1 || last_old.last_cycle <= epoch_first_window[e] - 5)
      fail("bench: the last old symbol does not complete after the new mark is armed, or its sequence is not the one before the mark's");

    // LOOP_RESTART after the old results
    restart_at = last_old.last_cycle + 50;
    used[restart_at] = 1;
    used[restart_at + 2] = 2;
    used[restart_at + 4] = 2;
    for (int c = restart_at + 24; c < epoch_first_window[e] + 32 + fft_delay - 4; c += 24) used[c] = 2;
    send_planned(used);
    while (first.last_cycle < 0) tick();
    used.delete();
    place_reads(first.last_cycle + 20, first.last_cycle + 45, used);
    send_planned(used);
    drain_accesses();
    foreach (status_by_issue[c])
      if (c >= restart_at + 2 && c <= first.last_cycle + 29 && !status_by_issue[c][2])
        fail($sformatf("STATUS read at cycle %0d shows no wait for the LOOP_RESTART at cycle %0d, before the first symbol of lock %0d (last tone beat at cycle %0d) was measured",
                       c, restart_at, e, first.last_cycle));
    cleared = clear_read(first.last_cycle + 30, first.last_cycle + 45);
    if (cleared == NEVER)
      fail($sformatf("LOOP_RESTART at cycle %0d still waits 45 cycles after the last tone beat of the first symbol of lock %0d",
                     restart_at, e));

    // old symbols, then the reference
    rotations = "";
    foreach (old[i]) begin
      wait_symbol_out(old[i]);
      rotations = {rotations, $sformatf(" %0d", rotation_seen(old[i], 64))};
    end
    $display("%0d: old symbols leave with R =%s", cycle, rotations);
    wait_symbol_out(first);
    if (!first.marked) fail($sformatf("bench: first symbol of lock %0d is not the marked one", e));
    if (rotation_seen(first, 0) != 0)
      fail($sformatf("first symbol of lock %0d, after %0d old windows came back, does not leave as the new reference (R = 0)", e, old.size()));
    $display("%0d: %0d old windows back, type 1 beats from cycle %0d to %0d; lock %0d's first window starts at cycle %0d, first beat at %0d; its first symbol (last tone beat at %0d) leaves with R = %0d; RESTART_WAIT 0 from the read at cycle %0d",
             cycle, old.size(), old[0].first_cycle, last_old.first_cycle, e, epoch_first_window[e] - 5, epoch_first_window[e],
             first.last_cycle, rotation_seen(first, 256), cleared);
    fft_delay = 4;
  endtask

  task automatic run_block_reset();
    int rise, lock_offset;
    junk_valid = 1;
    start_block(1, params[3], params[4], params[5]);
    wait_lock_and_check();
    lock_offset = epoch_first_window[epoch] - play_start;
    wait_windows(epoch, 12);
    wait_equalizer(2);
    while (!(window_open && window_beats > 8 && fft_busy)) tick();
    $display("%0d: block reset with a window open: %0d, %0d symbols due on the equalizer", cycle, window_open, eq_pending.size());
    block_reset(20);
    while (phase_rise < 0) tick();
    rise = phase_rise;
    play_start = rise + 14;
    place_access(rise + 12, 1, ACQ_THRESHOLD, 32'h5);
    place_orphan(rise + 13);
    place_access(rise + 14, 0, LOOP_GAIN, '0);
    place_access(rise + 15, 0, ACQ_THRESHOLD, '0);
    read_register(CONTROL);
    read_register(STATUS);
    read_register(BOUNDARY);
    read_register(PILOT_TONES_0);
    read_register(PILOT_TONES_1);
    read_register(LOOP_GAIN);
    read_register(DRIFT);
    read_register(SLIP_COUNT);
    for (int i = 0; i < 4; i++) read_register(TRAINING + 8'(i));
    drain_accesses();
    if (reads_ignored != 1) fail($sformatf("%0d reads were sent while the core domain was in reset, expected 1", reads_ignored));
    fft_delay = 280;
    fft_drift = 0.02;
    program_block(params[3], params[4], params[5]);
    wait_lock_and_check();
    wait_windows(epoch, 12);
    reset_with_old_windows(lock_offset);
    wait_windows(epoch, 50);
    read_register(STATUS);
    read_register(SLIP_COUNT);
    drain_accesses();

    // more block resets with whole windows in the FFT
    watchdog_cycles = cycle + 16000;
    fft_limit = NEVER;
    fft_drift = 0.0;
    fft_offset = 0.0;
    junk_valid = 0;
    reset_holding(30, 32, 33, "30 windows in the FFT, rst_n low in the cycle after the last beat of the 30th");
    reset_holding(5, 12, 40, "5 windows in the FFT, rst_n low 9 cycles after the first beat of the next window");
    reset_holding(3, 0, 40, "3 windows in the FFT, rst_n low after the next window starts and before its first beat");

    // tone beats while the core domain is in reset
    watchdog_cycles = cycle + 12000;
    returns_in_reset(6);
    reset_in_return(5, -3);
    reset_in_return(5, 1);

    // por_n in mid-traffic, then the nine old windows of the stale case
    fft_delay = 280;
    wait_windows(epoch, epoch_windows[epoch] + 10);
    stale_windows(0);
  endtask

  // Four reads at most, because the equalizer can be busy with symbols back
  // to back and a fifth read waiting would be dropped.
  task automatic status_after(Symbol s);
    place_access(s.last_cycle + 24, 0, STATUS, '0);
    place_access(s.last_cycle + 32, 0, STATUS, '0);
    place_access(s.last_cycle + 38, 0, STATUS, '0);
    place_access(s.last_cycle + 44, 0, STATUS, '0);
    drain_accesses();
  endtask

  // stream from word 0 at the release, settings once the core domain runs
  task automatic program_after_reset();
    while (phase_rise < 0) tick();
    play_start = phase_rise + 14;
    release_from_reset(20);
    program_block(params[3], params[4], params[5]);
  endtask

  // The windows still in the FFT wait for the next lock's first window and
  // then come back spacing cycles apart. A LOOP_RESTART written after that
  // start must wait until the lock's first symbol has been measured. offset
  // moves the new lock's samples away from the old ones, so that a first
  // symbol measured against an old window shows in its rotation.
  task automatic first_lock_after_reset(int spacing, real offset);
    Symbol first;
    int e, old, write_at, cleared, rotation, returned_from;

    e = epoch;
    fft_offset = offset;
    wait_windows(e, 1);
    fft_offset = 0.0;
    first = symbols[symbols.size() - 1];
    old = first.id;
    write_at = cycle + 2;
    place_access(write_at, 1, CONTROL, 32'h5);
    place_access(write_at + 2, 0, STATUS, '0);
    fft_hold_until = write_at + 3;
    fft_most_held = 0;
    fft_spacing = spacing;
    fft_stop = 0;

    // the first symbol's restart
    while (first.last_cycle < 0) tick();
    fft_spacing = 33;
    returned_from = symbols[0].first_cycle;
    if (returned_from < epoch_first_window[e] - 5)
      fail($sformatf("bench: old window returned at cycle %0d, before lock %0d's first window starts", returned_from, e));
    status_after(first);
    foreach (status_by_issue[c])
      if (c >= write_at + 2 && c <= first.last_cycle + 29 && !status_by_issue[c][2])
        fail($sformatf("STATUS read at cycle %0d shows no wait for the LOOP_RESTART at cycle %0d, before the first symbol of lock %0d (last tone beat at cycle %0d) was measured",
                       c, write_at, e, first.last_cycle));
    cleared = clear_read(first.last_cycle + 30, first.last_cycle + 45);
    if (cleared == NEVER)
      fail($sformatf("LOOP_RESTART at cycle %0d still waits 45 cycles after the last tone beat of the first symbol of lock %0d",
                     write_at, e));

    // the new reference, then the loop holds still
    wait_symbol_out(first);
    rotation = rotation_seen(first, 256);
    if (!first.marked) fail($sformatf("bench: first symbol of lock %0d is not the marked one", e));
    if (rotation != 0)
      fail($sformatf("first symbol of lock %0d, after %0d old windows came back, leaves with R = %0d, not as the new reference (R = 0)",
                     e, old, rotation));
    for (int i = 1; i <= 3; i++) begin
      wait_symbol_out(symbols[first.id + i]);
      if (rotation_seen(symbols[first.id + i], 8) == NEVER)
        fail($sformatf("window %0d of lock %0d, with no drift, leaves rotated by more than 8 from R = 0", i, e));
    end
    if (fft_most_held > 30) fail($sformatf("bench: the FFT held %0d windows, more than 30", fft_most_held));
    $display("%0d: %0d old windows back, type 1 beats from cycle %0d to %0d, at most %0d in the FFT; lock %0d's first window starts at cycle %0d; its first symbol (last tone beat at %0d) leaves with R = %0d; RESTART_WAIT 0 from the read at cycle %0d",
             cycle, old, returned_from, symbols[old - 1].first_cycle, fft_most_held, e, epoch_first_window[e] - 5,
             first.last_cycle, rotation, cleared);
  endtask

  // The FFT holds count whole windows of a lock at a block reset and returns
  // them once the next lock's first window has started, spacing cycles apart.
  // cut places the reset: 32 in the cycle after the last beat of window count,
  // 0 after the next window starts and before its first beat, and 1 to 28 so
  // that that many beats of the next window leave.
  task automatic reset_holding(int count, int cut, int spacing, string what);
    int start;

    // Each case starts from an empty FFT, since the windows of the one before
    // would leave no room for count more.
    fft_stop = 1;
    block_reset(20, 1);
    program_after_reset();

    // windows pile up in the FFT
    if (cut == 32) begin
      while (fft_queue.size() + fft_backlog.size() < count) tick();
      if (last_window_end != cycle) fail("bench: the last held window did not just end");
    end else begin
      while (!(window_open && window_beats == 1 && fft_queue.size() + fft_backlog.size() == (cut == 0 ? count - 1 : count))) tick();
      start = cycle;
      wait_until(cut == 0 ? start + 30 : start + cut - 3);
    end
    $display("%0d: block reset, %s", cycle + 1, what);
    block_reset(20);
    if (symbols.size() != count) fail($sformatf("bench: %0d windows kept in the FFT, planned %0d", symbols.size(), count));

    program_after_reset();
    first_lock_after_reset(spacing, 0.0);
  endtask

  // oldest window in the FFT, taken from its queue to go out at fixed cycles
  function automatic Symbol take_held();
    Symbol s;
    if (fft_queue.size() > 0) return fft_queue.pop_front();
    s = fft_backlog.pop_front();
    transform(s);
    return s;
  endfunction

  task automatic place_beats(Symbol s, int beat, int count, int at);
    for (int b = 0; b < count; b++) begin
      if (at + b <= cycle || script_window.exists(at + b)) fail($sformatf("bench: beat %0d placed in cycle %0d, taken or past", beat + b, at + b));
      script_window[at + b] = s;
      script_beat[at + b] = beat + b;
    end
  endtask

  // The FFT holds count whole windows at a block reset by rst_n. The first
  // comes back from the cycle after the edge that samples rst_n low, with a
  // gap after beat 7, and the type 1 beat of the second comes in the last
  // reset cycle. Both are dropped and still leave the block's count, and the
  // second's type 0 beats find no open symbol once the core domain runs. The
  // others wait for the next lock's first window.
  task automatic returns_in_reset(int count);
    Symbol early, late;
    logic [31:0] value;
    int low, last;

    fft_stop = 1;
    block_reset(20, 1);
    program_after_reset();
    while (fft_queue.size() + fft_backlog.size() < count) tick();

    // rst_n low in cycle low, domains released after cycle last
    low = cycle + 6;
    last = low + 36;
    early = take_held();
    late = take_held();
    place_beats(early, 0, 8, low + 1);
    place_beats(early, 8, 24, low + 11);
    place_beats(late, 0, 32, last);
    wait_until(low);
    $display("%0d: block reset with %0d windows in the FFT, type 1 beats of the first two in cycles %0d and %0d",
             low, count, low + 1, last);
    block_reset(20);
    if (reset_low != low) fail($sformatf("bench: rst_n low in cycle %0d, planned %0d", reset_low, low));
    if (symbols.size() != count - 2) fail($sformatf("bench: %0d windows kept in the FFT, planned %0d", symbols.size(), count - 2));

    program_after_reset();
    if (phase_rise + 14 != last) fail($sformatf("bench: last reset cycle %0d, planned %0d", phase_rise + 14, last));
    read_value(STATUS, value);
    if (!value[9])
      fail($sformatf("STATUS reads FRAME_ERROR = 0 after the type 0 beats of window %0d of lock %0d, whose type 1 beat came in the last reset cycle (%0d)",
                     late.index, late.epoch, last));
    first_lock_after_reset(33, 0.35);
  endtask

  // The FFT is returning the first of count whole windows when rst_n goes
  // low, with its type 1 beat offset cycles from the cycle in which rst_n
  // falls and five type 0 beats after it. It does not send that window
  // again, and its other 26 type 0 beats come once the core domain runs and
  // find no open symbol. The others wait for the next lock's first window.
  // The core domain takes a beat up to the cycle in which rst_n falls, so
  // offset 1 is the first type 1 beat that the reset drops.
  task automatic reset_in_return(int count, int offset);
    Symbol cut;
    logic [31:0] value;
    int low;

    fft_stop = 1;
    block_reset(20, 1);
    program_after_reset();
    while (fft_queue.size() + fft_backlog.size() < count) tick();

    low = cycle + 6;
    cut = take_held();
    place_beats(cut, 0, 6, low + offset);
    place_beats(cut, 6, 26, low + 37);
    wait_until(low);
    $display("%0d: block reset with %0d windows in the FFT, the first returning from its type 1 beat in cycle %0d",
             low, count, low + offset);
    block_reset(20);
    if (reset_low != low) fail($sformatf("bench: rst_n low in cycle %0d, planned %0d", reset_low, low));
    if (symbols.size() != count - 1) fail($sformatf("bench: %0d windows kept in the FFT, planned %0d", symbols.size(), count - 1));

    program_after_reset();
    read_value(STATUS, value);
    if (!value[9])
      fail($sformatf("STATUS reads FRAME_ERROR = 0 after the last type 0 beats of window %0d of lock %0d, whose return the reset cut",
                     cut.index, cut.epoch));
    first_lock_after_reset(33, 0.35);
  endtask

  // A symbol of the current lock with its first window's sequence holds its
  // last tone beat across a REACQUIRE and completes offset cycles from the new
  // lock's first window. The stream repeats, so that window keeps the measured
  // delay from the training word.
  task automatic relock_beside_older(int lock_delay, int offset);
    Symbol held;
    int e, w, first;

    e = epoch;
    wait_windows(e, 5);
    foreach (symbols[i]) if (symbols[i].epoch == e && symbols[i].index == 4) held = symbols[i];
    held.hold_last = 1;
    while (held.beats_sent < 31) tick();

    // reacquire in a window that gives the new lock another sequence
    while (!(window_open && window_beats >= 4 && window_beats <= 20 && window_tag[1:0] + 2'd1 != held.tag[1:0])) tick();

    w = cycle + 1;
    place_access(w, 1, CONTROL, 32'h3);
    play_word = -1;
    play_start = NEVER;
    wait_until(w + 24);
    play_start = w + 40;
    while (epoch_training[epoch] < 0) tick();
    first = epoch_training[epoch] + lock_delay;
    held.next_beat_cycle = first + offset;

    wait_windows(epoch, 1);
    if (epoch_first_window[epoch] != first)
      fail($sformatf("bench: first window of lock %0d at cycle %0d, predicted %0d", epoch, epoch_first_window[epoch], first));
    while (held.last_cycle < 0) tick();
    if (held.last_cycle != first + offset) fail("bench: older symbol completed off its planned cycle");
    if (held.tag[1:0] == mark_sequence) fail("bench: older symbol has the sequence of the new first window");
    $display("%0d: window %0d of lock %0d (sequence %0d) completed %0d cycles from the first window of lock %0d (sequence %0d)",
             cycle, held.index, e, held.tag[1:0], offset, epoch, mark_sequence);
  endtask

  // a LOOP_GAIN write well clear of the banks the estimator takes
  task automatic write_gain(logic [31:0] gain);
    drain_accesses();
    while (cycle < fft_last_last + 8 || (fft_busy && fft_current.beats_sent > 20)) tick();
    place_access(cycle + 1, 1, LOOP_GAIN, gain);
    drain_accesses();
  endtask

  // no window of lock e carries a slip before the lock's first symbol has been measured
  task automatic check_no_early_slip(int e, Symbol first, string what);
    foreach (symbols[i])
      if (symbols[i].epoch == e && symbols[i].slip() != 0 && symbols[i].window_start <= first.last_cycle + 43)
        fail($sformatf("%s: window %0d of lock %0d (tag %h) takes a slip before the lock's first symbol has been measured",
                       what, symbols[i].index, e, symbols[i].tag));
  endtask

  // Lock A is lost with its first symbol still in the FFT, which has a
  // latency of 75 cycles. Lock B has its first window at A's sequence and
  // starts before A's first result reaches the core, so only B's own first
  // symbol may end B's pending restart. With restart set, a LOOP_RESTART
  // comes after B's first symbol and before its result.
  task automatic lost_first_symbol(bit restart, real drift);
    Symbol lost, first;
    int used [int];
    int lock_delay, w, first_capture, e, restart_at, last;
    string what;

    what = restart ? "lost first symbol with a LOOP_RESTART" : "lost first symbol with a fast drift";
    lock_delay = epoch_first_window[epoch] - epoch_training[epoch];
    fft_delay = 74;
    fft_drift = drift;

    // lock A, then the REACQUIRE two cycles into its fourth window
    while (!(window_open && window_beats >= 4 && window_beats <= 20)) tick();
    w = cycle + 1;
    relock_at(w, boundary_for(w, w + 68, lock_delay), first_capture);
    wait_windows(epoch, 1);
    lost = symbols[symbols.size() - 1];
    wait_windows(epoch, 4);
    w = epoch_last_start[epoch] + 2;
    relock_at(w, boundary_for(w, lost.window_start + 164, lock_delay), first_capture);
    e = epoch;
    wait_windows(e, 1);
    first = symbols[symbols.size() - 1];
    if (!lost.mark_optional || lost.tag[1:0] != first.tag[1:0] || lost.last_cycle > epoch_first_window[e])
      fail($sformatf("bench: %s: lock %0d's first symbol did not come back as planned", what, lost.epoch));
    $display("%0d: %s: lock %0d lost at cycle %0d, its first symbol completes at cycle %0d, lock %0d starts at cycle %0d",
             cycle, what, lost.epoch, w, lost.last_cycle, e, epoch_first_window[e]);

    // reads show the restart waiting until B's first symbol has been measured
    while (first.last_cycle < 0) tick();
    last = first.last_cycle;
    if (restart) begin
      restart_at = last + 15;
      used[restart_at] = 1;
      used[restart_at + 2] = 2;
      used[restart_at + 6] = 2;
      used[restart_at + 10] = 2;
      place_reads(last + 26, last + 45, used);
      send_planned(used);
      drain_accesses();
      foreach (status_by_issue[c])
        if (c >= restart_at + 2 && c <= last + 31 && !status_by_issue[c][2])
          fail($sformatf("%s: STATUS read at cycle %0d returned RESTART_WAIT = 0 before the first symbol of lock %0d (last tone beat at cycle %0d) was measured",
                         what, c, e, last));
    end

    wait_symbol_out(first);
    if (rotation_seen(first, 0) != 0)
      fail($sformatf("%s: first symbol of lock %0d does not leave as the new reference (R = 0)", what, e));
    check_no_early_slip(e, first, what);
    fft_delay = 4;
    fft_drift = 0.0;
  endtask

  // Drift 0.4 sample per symbol while catching up. The symbol after a
  // slip-tagged one is held so that its slip decision reaches the core around
  // the first cycle of the next lock, delay cycles before that lock's first
  // window starts. The decision must be dropped.
  int first_cycle_decisions = 0;

  task automatic slip_at_lock(int delay, int parity);
    Symbol held, first, second;
    logic [31:0] count_before, count_after;
    int lock_delay, k, w, first_capture, target, e, id_before, id_after, boundary;

    e = epoch;
    k = slip_start.size();
    while (slip_start.size() <= k || slip_epoch[slip_start.size() - 1] != e) tick();
    k = slip_start.size() - 1;
    lock_delay = epoch_first_window[e] - epoch_training[e];
    while (symbols.size() <= slip_symbol[k] + 1) tick();
    held = symbols[slip_symbol[k] + 1];
    held.hold_last = 1;
    while (!(window_open && window_symbol == held && window_beats >= 8)) tick();

    w = cycle + 1;
    boundary = boundary_for(w, w + 110 + 2 * parity, lock_delay);
    target = first_window_for(w, boundary, lock_delay);
    relock_at(w, boundary, first_capture);
    id_before = place_read(cycle + 2, SLIP_COUNT);
    while (held.beats_sent < 31) tick();
    held.next_beat_cycle = target - 5 - delay;
    if (held.next_beat_cycle <= cycle) fail("bench: held symbol released too late");

    wait_windows(epoch, 2);
    if (epoch_first_window[epoch] != target)
      fail($sformatf("bench: first window of lock %0d at cycle %0d, planned %0d", epoch, epoch_first_window[epoch], target));
    first = symbols[symbols.size() - 2];
    second = symbols[symbols.size() - 1];
    id_after = place_read(second.window_start + 4, SLIP_COUNT);
    while (!response_by_id.exists(id_after)) tick();
    count_before = response_by_id[id_before];
    count_after = response_by_id[id_after];
    $display("%0d: last tone beat of window %0d at cycle %0d, first window of lock %0d at cycle %0d (%0d after it), second window tag %h, SLIP_COUNT %08h then %08h",
             cycle, held.index, held.last_cycle, epoch, first.window_start, first.window_start - held.last_cycle, second.tag,
             count_before, count_after);
    if (second.slip() != 0)
      fail($sformatf("window 1 of lock %0d (tag %h) takes a slip decided %0d cycles after the last tone beat of window %0d of lock %0d, in the new lock's first cycles",
                     epoch, second.tag, first.window_start - 5 - held.last_cycle, held.index, held.epoch));
    if (count_after != count_before)
      fail($sformatf("SLIP_COUNT went from %08h to %08h over the first windows of lock %0d", count_before, count_after, epoch));

    wait_symbol_out(first);
    check_no_early_slip(epoch, first, "slip decision at a lock");
    foreach (hypotheses[0].bank_symbol[j])
      if (hypotheses[0].bank_symbol[j] == held.id && threshold_direction(hypotheses[0].bank_tau[j]) != 0) first_cycle_decisions++;
  endtask

  task automatic run_reacquire();
    int k, w, e_old, lock_delay, first_capture;
    watchdog_cycles = 60000;
    start_block(0, params[3], params[4], params[5]);
    wait_lock_and_check();

    // relocks with symbols of the old lock still in the FFT
    lost_first_symbol(1, 0.0);
    write_gain(32'h0000_0401);
    lost_first_symbol(0, 0.34);
    fft_delay = 3;
    fft_drift = 0.29;
    while (!(window_open && window_beats >= 4 && window_beats <= 20)) tick();
    relock_at(cycle + 1, int'(params[1]), first_capture);
    for (int t = 0; t < 16; t++) slip_at_lock(30 + t / 2, t % 2);
    $display("%0d of 16 relocks met a slip decision of the old lock", first_cycle_decisions);
    if (first_cycle_decisions < 8) fail($sformatf("bench: only %0d relocks met a slip decision of the old lock", first_cycle_decisions));
    fft_delay = 4;
    fft_drift = 0.0;
    write_gain(params[5]);
    while (!(window_open && window_beats >= 4 && window_beats <= 20)) tick();
    relock_at(cycle + 1, int'(params[1]), first_capture);
    wait_windows(epoch, 1);

    wait_windows(epoch, 42);
    wait_slip(slip_start.size(), k);
    hold_starts(NEVER / 2);
    while (eq_pending.size() > 0 || fft_busy) tick();
    while (!(window_open && window_beats >= 4 && window_beats <= 20)) tick();
    e_old = epoch;
    w = cycle + 1;
    place_access(w, 1, CONTROL, 32'h3);
    play_word = -1;
    play_start = NEVER;
    for (int i = 1; i <= 16; i++) place_access(w + i, 0, STATUS, '0);
    wait_until(w + 24);
    fft_start_hold_until = -1;
    play_start = w + 40;
    wait_windows(epoch, 1);
    if (epoch_end[e_old] != w) fail("bench: REACQUIRE not at the planned cycle");

    // older symbols completing around the first window of a new lock
    // the lock is made inside the block a few cycles before its first window
    // leaves, so the sweep starts six cycles ahead
    lock_delay = epoch_first_window[epoch] - epoch_training[epoch];
    for (int offset = -6; offset <= 1; offset++) relock_beside_older(lock_delay, offset);

    wait_windows(epoch, 56);
    read_register(STATUS);
    read_register(SLIP_COUNT);
    read_register(DRIFT);
    fft_limit = 56;
    check_slip_direction();
    finish_run();
  endtask

  // predicted slip of symbol s
  function automatic int predicted_slip(Symbol s);
    LoopState h;
    int direction, latest_tagged;
    if (hypotheses.size() == 0 || hypotheses[0].restart_pending || s.epoch != epoch) return 0;
    latest_tagged = slip_symbol.size() > 0 ? slip_symbol[slip_symbol.size() - 1] : -1;
    h = hypotheses[0].copy();
    foreach (h.bank_symbol[j]) begin
      if (h.bank_kind[j] == 0 && h.bank_epoch[j] == s.epoch && h.bank_symbol[j] > latest_tagged &&
          threshold_direction(h.bank_tau[j]) != 0) return 0;
    end
    direction = 0;
    foreach (eq_pending[i]) begin
      Symbol pending;
      pending = eq_pending[i];
      if (pending.marked || h.fresh) begin
        h.reference(pending);
        direction = 0;
      end else begin
        h.track(pending);
        direction = pending.id > latest_tagged ? threshold_direction(h.tau) : 0;
      end
      if (direction != 0 && pending.id != s.id) return 0;
    end
    return direction;
  endfunction

  // replay under a new lock
  task automatic replay_stream();
    int w;
    while (epoch_windows[epoch] < fft_limit || fft_queue.size() > 0 || fft_busy || eq_pending.size() > 0) tick();
    drain_accesses();
    w = cycle + 1;
    place_access(w, 1, CONTROL, 32'h3);
    play_word = -1;
    play_start = NEVER;
    wait_until(w + 24);

    // The windows cut past the limit come back first. The block counts the
    // windows in the FFT to find the new lock's first symbol, and that count
    // is exact up to 30 windows only, so a long backlog delays the stream.
    while (fft_backlog.size() + fft_queue.size() > 4) tick();
    play_start = cycle + 16 > w + 40 ? cycle + 16 : w + 40;
    wait_windows(epoch, 1);
  endtask

  // restarts before and after tagged windows
  task automatic run_loop_restart();
    int after [12];
    bit landed [64];
    bit missed [64];
    int planned_at, planned_for, planned_symbol, checked_slips, after_done, ahead, restarts, odd_restarts;
    int largest, passes, waiting_tagged;
    bit all_resolved;

    after = '{3, 37, 68, 4, 52, 69, 5, 36, 84, 20, 112, 150};
    watchdog_cycles = 60000;
    start_block(0, params[3], params[4], params[5]);
    wait_lock_and_check();

    planned_at = -1;
    planned_for = 0;
    planned_symbol = -1;
    checked_slips = 0;
    after_done = 0;
    ahead = 4;
    restarts = 0;
    odd_restarts = 0;
    waiting_tagged = -1;
    passes = 0;
    all_resolved = 0;

    while (!all_resolved && passes < 14) begin
      while (epoch_windows[epoch] < fft_limit - 8) begin
        Symbol newest;
        tick();

        // restart that met no slip
        if (planned_at >= 0 && cycle > planned_at + 120) begin
          missed[planned_for] = 1;
          $display("%0d: no slip followed the restart at cycle %0d", cycle, planned_at);
          planned_at = -1;
        end

        // where the restart landed
        if (slip_start.size() > checked_slips) begin
          int start, distance;
          start = slip_start[checked_slips];
          checked_slips++;
          if (planned_at >= 0) begin
            distance = start - planned_at;
            if (symbols[slip_symbol[checked_slips - 1]].epoch == epoch && distance >= 1 && distance < 64) begin
              landed[distance] = 1;
              ahead = symbols[slip_symbol[checked_slips - 1]].index - symbols[planned_symbol].index;
              waiting_tagged = slip_symbol[checked_slips - 1];
            end
            $display("%0d: restart at cycle %0d, %0d cycles before the tagged window start", cycle, planned_at, distance);
            planned_at = -1;
          end else if (after_done < 12 && checked_slips % 4 == 0 && cycle + 1 < start + after[after_done] &&
                       access_queue.size() == 0) begin
            place_access(start + after[after_done], 1, CONTROL, 32'h5);
            place_access(start + after[after_done] + 1, 0, STATUS, '0);
            place_access(start + after[after_done] + 2, 0, STATUS, '0);
            place_access(start + after[after_done] + 3, 0, DRIFT, '0);
            $display("%0d: loop restart planned %0d cycles after the slip window start", cycle, after[after_done]);
            after_done++;
            restarts++;
          end
        end

        // status while the restart waits
        if (waiting_tagged >= 0 && symbols[waiting_tagged].last_cycle >= 0 && access_queue.size() == 0) begin
          place_access(symbols[waiting_tagged].last_cycle + 20, 0, STATUS, '0);
          place_access(symbols[waiting_tagged].last_cycle + 50, 0, STATUS, '0);
          waiting_tagged = -1;
        end

        // plan the next distance
        if (eq_pending.size() == 0) continue;
        newest = eq_pending[eq_pending.size() - 1];
        if (newest.id == planned_symbol || newest.last_cycle != cycle || planned_at >= 0) continue;
        if (after_done < 12 && checked_slips % 4 == 3) continue;
        if (predicted_slip(newest) == 0) continue;
        planned_for = 0;
        for (int d = 36; d >= 1; d--) if (!landed[d] && !missed[d]) planned_for = d;
        if (planned_for == 0) continue;
        planned_symbol = newest.id;
        planned_at = epoch_last_start[epoch] + (newest.index + ahead - epoch_windows[epoch] + 1) * (epoch_catchup[epoch] ? 33 : 34)
                     - planned_for;
        if (planned_at <= cycle + 1 || access_queue.size() > 0) begin
          planned_at = -1;
          continue;
        end
        place_access(planned_at, 1, CONTROL, 32'h5);
        place_access(planned_at + 1, 0, STATUS, '0);
        place_access(planned_at + 2, 0, STATUS, '0);
        place_access(planned_at + 3, 0, DRIFT, '0);
        restarts++;
        $display("%0d: loop restart planned at cycle %0d, aimed %0d cycles before the tagged window start", cycle, planned_at, planned_for);
      end

      all_resolved = after_done == 12;
      for (int d = 1; d <= 36; d++) if (!landed[d] && !missed[d]) all_resolved = 0;
      passes++;
      if (!all_resolved) replay_stream();
    end

    wait_cycles(20);
    place_access(cycle + 2, 1, CONTROL, 32'h5);
    place_access(cycle + 3, 0, STATUS, '0);
    wait_windows(epoch, fft_limit);
    check_slip_direction();
    drain_accesses();
    wait_cycles(12);

    largest = 0;
    for (int d = 1; d < 64; d++) if (landed[d]) largest = d;
    foreach (restart_write[r]) begin
      int in_flight, slips;
      bit certain;
      resolve_restart(r, in_flight, certain);
      slips = 0;
      foreach (slip_start[k]) if (slip_start[k] < restart_write[r]) slips++;
      if (in_flight < 0 && slips % 2 == 1) odd_restarts++;
    end
    $display("%0d loop restarts in %0d passes of the stream, %0d with no slip in flight after an odd number of slips, %0d STATUS reads with RESTART_WAIT",
             restarts, passes, odd_restarts, restart_wait_seen);
    $display("restarts before the tagged window start met the slip up to %0d cycles before it", largest);
    if (odd_restarts == 0) fail("no loop restart after an odd number of slips with no slip in flight");
    for (int d = 1; d <= 36; d++) if (!landed[d] && !missed[d]) fail($sformatf("no loop restart %0d cycles before a tagged window start", d));
    if (largest < 20) fail($sformatf("loop restarts before the tagged window start reached only %0d cycles", largest));
    if (after_done < 12) fail($sformatf("only %0d of 12 loop restarts after a slip window start", after_done));
    if (restart_wait_seen == 0) fail("RESTART_WAIT was never read as 1 after a loop restart during a slip");
    finish_run();
  endtask

  task automatic run_config();
    logic [31:0] pilot_b [2];
    logic [31:0] value;
    int position, drops_before;

    start_block(0, params[3], params[4], params[5]);

    // burst of reads on an idle bus: every one answered
    for (int i = 0; i < 8; i++) read_register(8'(i));
    drain_accesses();
    if (reads_dropped != 0) fail("a read was dropped while the equalizer bus was idle");

    // unlisted addresses and consecutive write and read
    write_register(8'h09, 32'hdeadbeef);
    read_register(8'h09);
    write_register(8'h14, 32'h12345678);
    read_register(8'h14);
    write_register(8'hff, 32'hffffffff);
    read_register(8'hff);
    write_register(8'h80, 32'h0000ffff);
    read_register(8'h80);
    write_register(BOUNDARY, 32'h00000abc);
    read_register(BOUNDARY);
    write_register(SLIP_COUNT, 32'h00010001);
    read_register(SLIP_COUNT);
    write_register(STATUS, 32'h00000007);
    read_register(STATUS);
    write_register(ACQ_THRESHOLD, 32'hffffff00 | params[2]);
    read_register(ACQ_THRESHOLD);
    write_register(LOOP_GAIN, 32'hffffe0e0 | params[5]);
    read_register(LOOP_GAIN);
    read_register(CONTROL);
    drain_accesses();

    wait_lock_and_check();

    // settings that matter only while unlocked
    write_register(CONTROL, 32'h0);
    read_register(CONTROL);
    write_register(TRAINING, ~params[16]);
    read_register(TRAINING);
    write_register(ACQ_THRESHOLD, 32'h1);
    read_register(ACQ_THRESHOLD);
    drain_accesses();
    wait_windows(epoch, 44);

    // a gentler loop gain, written where no bank is being taken
    hold_returns(60);
    wait_cycles(50);
    write_register(LOOP_GAIN, 32'h0000_1007);
    read_register(LOOP_GAIN);
    drain_accesses();

    // a read in every idle cycle of the return bus
    $display("%0d: read in every idle cycle", cycle);
    read_every_idle = 1;
    wait_equalizer(8);
    read_every_idle = 0;
    drain_accesses();
    if (reads_dropped != 0) fail("a read was dropped at the highest read rate");

    // queue overflow up to an idle cycle
    $display("%0d: response queue overflow", cycle);
    while (eq_pending.size() == 0 || eq_pending[eq_pending.size() - 1].last_cycle + 60 + 26 - read_latency <= cycle + 1) tick();
    position = eq_pending[eq_pending.size() - 1].last_cycle + 60 + 26 - read_latency;
    drops_before = reads_dropped;
    for (int i = 0; i < 10; i++) place_access(position + i, 0, 8'(i % 9), '0);
    drain_accesses();
    if (reads_dropped == drops_before) fail("reads on a busy equalizer bus dropped nothing");
    if (reads_on_leaving == 0) fail("bench: no read met a full queue in the cycle its head left");
    read_value(STATUS, value);
    if (!value[8]) fail("READ_DROPPED not set after an overflow");
    write_register(STATUS, 32'h100);
    read_value(STATUS, value);
    if (value[8]) fail("READ_DROPPED not cleared by writing 1");

    // a drop next to a clear: either outcome is legal from the ports
    $display("%0d: drop next to a clear", cycle);
    while (!(eq_pending.size() > 0 && cycle + 1 >= eq_pending[0].last_cycle + 60 && !fft_busy)) tick();
    hold_returns(12);
    for (int i = 0; i < 6; i++) place_access(cycle + 2 + i, 0, STATUS, '0);
    place_access(cycle + 8, 1, STATUS, 32'h100);
    place_access(cycle + 9, 0, STATUS, '0);
    drain_accesses();

    // pilot set writes at every position of a symbol
    $display("%0d: pilot set writes", cycle);
    pilot_b[0] = {params[3][31:8], 8'(params[3][7:0] + 1)};
    pilot_b[1] = {8'(params[4][31:24] + 1), params[4][23:0]};
    for (position = -2; position < 32; position++) begin
      Symbol next;
      int register_index;
      logic [31:0] written;
      if (position == 0) continue;
      register_index = (position + 2) % 2;
      written = model_pilots[register_index] == params[3 + register_index] ? pilot_b[register_index] : params[3 + register_index];
      if (position < 0) begin
        while (!fft_busy || fft_current.beats_sent < 31) tick();
        next = fft_current;
        place_access(cycle + 4 + position, 1, PILOT_TONES_0 + 8'(register_index), written);
        if (position == -2) hold_cycles[cycle + 3] = 1;
        while (next.last_cycle < 0) tick();
      end else begin
        while (fft_queue.size() == 0) tick();
        next = fft_queue[fft_queue.size() - 1];
        next.gap_beat = position;
        next.gap_access = 1;
        next.gap_is_write = 1;
        next.gap_payload = {PILOT_TONES_0 + 8'(register_index), written};
        while (next.last_cycle < 0) tick();
      end
    end
    write_register(PILOT_TONES_0, params[3]);
    write_register(PILOT_TONES_1, params[4]);
    read_register(PILOT_TONES_0);
    read_register(DRIFT);
    drain_accesses();

    write_register(CONTROL, 32'h1);
    read_register(STATUS);
    read_register(DRIFT);
    wait_windows(epoch, fft_limit);
    finish_run();
  endtask

  // The boundary lies on a multiple of 16 samples from the writer, so the
  // catch-up ends at a window whose lag is 96 before its own slip. A drift
  // that starts a few windows earlier puts the first slip +1 on that window,
  // and 16 more slips +1 follow as fast as the loop can take them.
  task automatic slips_after_catchup();
    Symbol ending, previous;
    logic [31:0] value;
    int first_capture, e, probe, delay, lag, boundary, ending_index, slips, lowest;

    fft_varying = 0;
    fft_delay = 1;
    write_register(PILOT_TONES_0, params[3]);
    write_register(PILOT_TONES_1, params[4]);
    write_gain(32'h0000_0401);
    fft_drift = 0.35;

    // probe: windows from the start of the drift to its first slip
    probe = 8;
    fft_drift_from = probe;
    boundary = 32 * (int'(params[1]) / 32);
    while (!(window_open && window_beats >= 4 && window_beats <= 20)) tick();
    relock_at(cycle + 1, boundary, first_capture);
    e = epoch;
    wait_windows(e, 1);
    lag = symbols[symbols.size() - 1].start_lag;
    while (slip_start.size() == 0 || slip_epoch[slip_start.size() - 1] != e) tick();
    delay = symbols[slip_symbol[slip_start.size() - 1]].index - probe;

    // the case
    ending_index = (lag - lag % 16 - 96) / 16;
    fft_drift_from = ending_index - delay;
    while (!(window_open && window_beats >= 4 && window_beats <= 20)) tick();
    relock_at(cycle + 1, boundary + lag % 16, first_capture);
    e = epoch;
    wait_windows(e, 1);
    fft_drift = 0.0;
    fft_drift_from = 0;
    while (epoch_catchup_end[e] < 0) tick();
    ending = symbols[symbols.size() - 2];
    previous = symbols[ending.id - 1];
    $display("%0d: catch-up of lock %0d ended at window %0d, lag %0d, slip %0d; window before it lag %0d",
             cycle, e, ending.index, ending.start_lag, ending.slip(), previous.start_lag);
    if (ending.epoch != e || ending.index != epoch_catchup_end[e] || ending.slip() != 1 || previous.start_lag != 112)
      fail("bench: the catch-up did not end with a slip at a lag of 96");

    // 16 more slips the same way
    slips = 0;
    while (slips < 16 && epoch_windows[e] < fft_limit - 2) begin
      tick();
      slips = 0;
      foreach (slip_start[k]) if (slip_epoch[k] == e && symbols[slip_symbol[k]].index > ending.index) slips++;
    end
    wait_windows(e, epoch_windows[e] + 2);
    lowest = NEVER;
    foreach (symbols[i]) if (symbols[i].epoch == e && symbols[i].index >= ending.index && symbols[i].start_lag < lowest) lowest = symbols[i].start_lag;
    read_value(STATUS, value);
    $display("%0d: %0d slips after the catch-up, lowest lag %0d, STATUS %08h", cycle, slips, lowest, value);
    if (slips < 16) fail($sformatf("bench: only %0d slips after the catch-up", slips));
    if (value[10]) fail($sformatf("LAG_ERROR set after %0d slips +1 that followed a slip on the window that ended the catch-up", slips));
    write_gain(32'h0000_1007);
  endtask

  task automatic run_cadence();
    start_block(0, 32'h03020100, 32'hfffefdfc, 32'h0000_1007);
    fft_delay = 2;
    wait_lock_and_check();
    while (epoch_catchup[epoch] || epoch_windows[epoch] < 4) tick();
    fft_varying = 1;
    while (epoch_windows[epoch] < fft_limit) begin
      wait_cycles(50);
      fft_delay = 1 + random_next() % 40;
      read_register(STATUS);
      read_register(DRIFT);
    end
    slips_after_catchup();
    finish_run_phases();
  endtask

  task automatic finish_run_phases();
    for (int i = 0; i < 4; i++) begin
      if (first_phase_seen[i] == 0 || last_phase_seen[i] == 0)
        fail($sformatf("no symbol began or ended at clk_qtr phase %0d", i));
    end
    if (fast_returns < 10) fail($sformatf("only %0d symbols returned at the 33-cycle cadence", fast_returns));
    $display("first beats by clk_qtr phase %0d %0d %0d %0d, last beats %0d %0d %0d %0d",
             first_phase_seen[0], first_phase_seen[1], first_phase_seen[2], first_phase_seen[3],
             last_phase_seen[0], last_phase_seen[1], last_phase_seen[2], last_phase_seen[3]);
    finish_run();
  endtask

  task automatic run_frames();
    logic [31:0] value;
    Symbol s;
    start_block(0, params[3], params[4], params[5]);
    wait_lock_and_check();
    wait_windows(epoch, 46);

    // type 0 beat in the cycle after a complete symbol
    while (!fft_busy || fft_current.beats_sent < 31) tick();
    place_orphan(cycle + 2);
    read_value(STATUS, value);
    if (!value[9]) fail("FRAME_ERROR not set by a type 0 beat with no open symbol");
    write_register(STATUS, 32'h200);
    read_value(STATUS, value);
    if (value[9]) fail("FRAME_ERROR not cleared by writing 1");

    // type 1 beat in the middle of a symbol
    while (fft_queue.size() == 0) tick();
    s = fft_queue[0];
    s.abort_after = 16;
    while (!s.discarded) tick();
    wait_equalizer(3);
    read_value(STATUS, value);
    if (!value[9]) fail("FRAME_ERROR not set by a type 1 beat inside a symbol");
    write_register(STATUS, 32'h200);

    // type 1 beat in place of the last tone beat
    while (fft_queue.size() == 0) tick();
    s = fft_queue[0];
    s.abort_after = 31;
    while (!s.discarded) tick();
    wait_equalizer(3);

    // an orphan beat and a clear in consecutive cycles: either outcome is legal at the ports
    while (!fft_busy || fft_current.beats_sent < 31) tick();
    place_orphan(cycle + 2);
    place_access(cycle + 3, 1, STATUS, 32'h200);
    place_access(cycle + 4, 0, STATUS, '0);
    wait_equalizer(2);
    write_register(STATUS, 32'h200);
    read_value(STATUS, value);
    if (value[9]) fail("FRAME_ERROR not cleared by writing 1");
    if (frame_discards != 2) fail("bench: discards not sent");

    wait_windows(epoch, 70);
    fft_limit = 70;
    finish_run();
  endtask

  // clk_half domain reset alone

  // REACQUIRE in mid-traffic, with a valid PHY word at every clk_half edge.
  // The domain is in reset at the third and fourth rising edges of clk_half
  // after the REACQUIRE beat, so the stream starts at the fifth, which must
  // take it as word 0.
  task automatic half_reset_at(int parity);
    int ids [12];
    int w, first_low, first_capture;

    hold_starts(NEVER / 2);
    while (eq_pending.size() > 0 || fft_busy) tick();
    while (!(window_open && window_beats >= 4 && window_beats <= 20 && (cycle + 1 - phase_rise) % 2 == parity)) tick();
    w = cycle + 1;
    place_access(w, 1, CONTROL, 32'h3);
    for (int i = 0; i < 12; i++) ids[i] = place_read(w + 1 + i, STATUS);

    // capture cycles of clk_half edges have the parity of phase_rise
    first_capture = (w + 1 - phase_rise) % 2 == 0 ? w + 9 : w + 10;
    wait_until(w + 1);
    junk_valid = 1;
    play_word = -1;
    play_start = first_capture - 2;

    while (!response_by_id.exists(ids[11]) && cycle < w + 60) tick();
    if (!response_by_id.exists(ids[11])) begin
      fail("no response to the STATUS reads after REACQUIRE");
      return;
    end
    first_low = -1;
    for (int i = 11; i >= 0; i--) if (!response_by_id[ids[i]][0]) first_low = w + 1 + i;
    if (first_low < 0) fail($sformatf("LOCKED still reads 1 twelve cycles after the REACQUIRE at cycle %0d", w));
    for (int i = 0; i < 12; i++) begin
      if (first_low >= 0 && w + 1 + i > first_low && response_by_id[ids[i]][0])
        fail($sformatf("LOCKED reads 1 at cycle %0d, after it read 0 at cycle %0d", w + 1 + i, first_low));
    end
    $display("%0d: REACQUIRE at cycle %0d, LOCKED reads 0 from cycle %0d, stream word 0 captured at cycle %0d",
             cycle, w, first_low, first_capture);

    fft_start_hold_until = -1;
    wait_windows(epoch, 1);
    read_register(STATUS);
    read_register(BOUNDARY);
    drain_accesses();
  endtask

  // Relock with four windows of the old lock in the FFT. The old window with
  // the new lock's first sequence number completes after the new mark is
  // armed, and the new lock's pilots lie 0.35 sample away from the old ones.
  task automatic relock_full_fft();
    Symbol older, first;
    int w, first_capture, lock_delay, r, e;

    lock_delay = epoch_first_window[epoch] - epoch_training[epoch];
    fft_delay = 148;
    wait_windows(epoch, epoch_windows[epoch] + 6);
    while (!(window_open && window_beats >= 4 && window_beats <= 20)) tick();
    w = cycle + 1;
    relock_at(w, boundary_for(w, w + 68, lock_delay), first_capture);
    fft_offset = 0.35;
    e = epoch;
    wait_windows(e, 1);
    first = symbols[symbols.size() - 1];
    foreach (symbols[i]) if (symbols[i].epoch == e - 1 && symbols[i].tag[1:0] == first.tag[1:0]) older = symbols[i];
    while (first.last_cycle < 0) tick();
    fft_delay = 4;
    fft_offset = 0.0;
    if (!first.marked) fail($sformatf("bench: first symbol of lock %0d not marked", e));
    if (older == null || older.last_cycle <= epoch_first_window[e] - 5)
      fail("bench: no old window with the new lock's sequence came back after the new mark was armed");
    $display("%0d: lock %0d starts at cycle %0d; window %0d of lock %0d with the same sequence %0d completes at cycle %0d",
             cycle, e, epoch_first_window[e], older.index, older.epoch, older.tag[1:0], older.last_cycle);

    // the new reference, then the loop holds still
    wait_symbol_out(first);
    if (rotation_seen(first, 0) != 0)
      fail($sformatf("first symbol of lock %0d, with four old windows in the FFT, does not leave as the reference (R = 0)", e));
    for (int i = 1; i <= 3; i++) begin
      wait_symbol_out(symbols[first.id + i]);
      r = rotation_seen(symbols[first.id + i], 8);
      $display("%0d: window %0d of lock %0d leaves with R = %0d", cycle, i, e, r);
      if (r == NEVER) fail($sformatf("window %0d of lock %0d, with no drift, leaves rotated by more than 8 from R = 0", i, e));
    end
  endtask

  // REACQUIRE 7 cycles before the first beat of a steady window with a start
  // address near 0. That window still starts and judges its lag.
  function automatic int boundary_at(int address, int window);
    return ((address - 544 * window) % 4096 + 4096) % 4096;
  endfunction

  task automatic lag_at_reacquire();
    int addresses [8];
    int window, start, first_capture, next, id, e;
    Symbol s;

    addresses = '{94, 16, 40, 112, 64, 28, 100, 52};
    window = 46;
    relock_at(cycle + 10, boundary_at(addresses[0], window), first_capture);
    foreach (addresses[t]) begin
      e = epoch;
      wait_windows(e, window);
      if (epoch_catchup[e]) fail("bench: window before the REACQUIRE is still catching up");
      start = epoch_last_start[e] + 34;
      next = t + 1 < $size(addresses) ? boundary_at(addresses[t + 1], window) : int'(params[1]);
      relock_at(start - 7, next, first_capture);
      id = place_read(start + 40, STATUS);
      wait_until(start + 1);
      s = symbols[symbols.size() - 1];
      if (s.window_start != start || s.epoch != e) fail($sformatf("bench: no window of lock %0d at cycle %0d", e, start));
      while (!response_by_id.exists(id)) tick();
      $display("%0d: REACQUIRE at cycle %0d, window %0d of lock %0d starts at address %0d: STATUS %08h",
               cycle, start - 7, s.index, e, epoch_position[e] % 4096, response_by_id[id]);
      if (response_by_id[id][10])
        fail($sformatf("LAG_ERROR set by window %0d of lock %0d (start address %0d), which started 7 cycles after a REACQUIRE",
                       s.index, e, epoch_position[e] % 4096));
      write_register(STATUS, 32'h400);
    end
    wait_windows(epoch, 1);
  endtask

  task automatic run_half_reset();
    watchdog_cycles = 40000;
    start_block(0, params[3], params[4], params[5]);
    wait_lock_and_check();
    wait_windows(epoch, 8);
    half_reset_at(0);
    wait_windows(epoch, 6);
    half_reset_at(1);
    wait_windows(epoch, 24);
    read_register(SLIP_COUNT);
    relock_full_fft();
    lag_at_reacquire();
    finish_run();
  endtask

  // clk_qtr domain reset alone

  // LOOP_RESTART written 1 to 3 cycles before a symbol's last tone beat, with
  // that beat at each clk_qtr phase. The restart acts before the symbol is
  // complete, so its bank is the first after the restart and must become the
  // new reference, also where it waits for the reset to end.
  task automatic qtr_reset_sweep();
    Symbol s;
    int w, last, target;

    wait_equalizer(3);
    for (int i = 0; i < 12; i++) begin
      while (fft_queue.size() == 0) tick();
      s = fft_queue[0];
      s.hold_last = 1;
      while (s.beats_sent < 31) tick();

      // after the previous symbol's result has arrived
      w = cycle + 10;
      last = w + 1 + i / 4;
      while ((last - phase_rise) % 4 != i % 4) begin
        w++;
        last++;
      end
      place_access(w, 1, CONTROL, 32'h5);
      s.next_beat_cycle = last;
      s.restart_first = 1;
      while (s.last_cycle < 0) tick();
      if (s.last_cycle != last) fail($sformatf("bench: last tone beat at cycle %0d, planned %0d", s.last_cycle, last));
      $display("%0d: LOOP_RESTART at cycle %0d, last tone beat of window %0d at cycle %0d", cycle, w, s.index, last);

      target = returns_completed + 4;
      while (returns_completed < target) tick();
    end

    fft_stop = 1;
    while (fft_busy || eq_pending.size() > 0) tick();
    $display("%0d of %0d restarts gave a reference that differs from the kept rotation", restart_checks_decisive, restart_checks);
    if (slip_start.size() != 0) fail("bench: a slip during the loop restarts");
    if (restart_checks != 12) fail($sformatf("bench: %0d symbols after a loop restart checked, expected 12", restart_checks));
    if (restart_checks_decisive < 10) fail($sformatf("bench: only %0d restarts met a rotation other than 0", restart_checks_decisive));
  endtask

  task automatic run_qtr_reset();
    start_block(0, params[3], params[4], params[5]);
    wait_lock_and_check();
    qtr_reset_sweep();
    finish_run();
  endtask

  // pairs of loop restarts

  int pairs_done = 0;
  int pairs_waiting = 0;
  int pairs_pinned = 0;
  int pairs_decisive = 0;
  int cuts_decisive = 0;
  int lock_restarts = 0;

  function automatic int group_of(int w);
    update_groups();
    return found_group(w);
  endfunction

  // group of the write at w as last updated
  function automatic int found_group(int w);
    foreach (restart_groups[i]) if (restart_groups[i].first == w) return i;
    return -1;
  endfunction

  // The first write comes one cycle before the last tone beat of first, so that
  // symbol is its first after. The symbol before first left at least 52 cycles
  // earlier to leave the equalizer bus idle for the reads around the second
  // restart's acting cycle, and the next symbol completes after that cycle.
  task automatic restart_pair(int spacing, int phase, Symbol first, int not_before,
                              output Symbol next, output int next_not_before);
    Symbol after;
    LoopState other;
    int used [int];
    int w, last, second_at, group, acting;

    while (first.beats_sent < 31) tick();
    w = cycle + 6 > not_before ? cycle + 6 : not_before;
    while ((w - phase_rise) % 4 != phase) w++;
    second_at = w + spacing;
    last = spacing == 1 ? w + 2 : w + 1;
    used[w] = 1;
    used[second_at] = 1;
    used[last] = 0;
    used[w + 2 + (spacing <= 2)] = 2;
    if (!used.exists(second_at + 2)) used[second_at + 2] = 2;
    if (spacing <= 41) for (int r = w + 41; r <= last + 43; r++) if (!used.exists(r)) used[r] = 2;
    foreach (used[r]) begin
      if (used[r] == 1) place_access(r, 1, CONTROL, 32'h5);
      if (used[r] == 2) place_access(r, 0, STATUS, '0);
    end
    first.next_beat_cycle = last;
    first.restart_first = 1;
    while (first.last_cycle < 0) tick();
    if (first.last_cycle != last) fail($sformatf("bench: last tone beat at cycle %0d, planned %0d", first.last_cycle, last));

    while (fft_queue.size() == 0) tick();
    after = fft_queue[0];
    after.hold_last = 1;
    while (after.beats_sent < 31) tick();
    after.next_beat_cycle = last + 44 > second_at + 3 ? last + 44 : second_at + 3;
    if (after.next_beat_cycle <= cycle) after.next_beat_cycle = cycle + 1;
    while (after.last_cycle < 0) tick();
    next_not_before = after.last_cycle + 52;
    while (fft_queue.size() == 0) tick();
    next = fft_queue[0];
    next.hold_last = 1;

    // acting cycle of the second restart
    while (access_queue.size() > 0 || undecided.size() > 0 || outstanding.size() > 0) tick();
    group = group_of(second_at);
    if (group < 0) begin
      fail($sformatf("LOOP_RESTART at cycle %0d joined the one at cycle %0d", second_at, w));
    end else begin
      acting = restart_groups[group].high;
      if (restart_groups[group].low == acting) pairs_pinned++;
      if (acting > second_at) pairs_waiting++;
      if (spacing <= 38 && acting == second_at) fail($sformatf("LOOP_RESTART %0d cycles after another acted without waiting", spacing));
      $display("%0d: LOOP_RESTART at cycles %0d and %0d (clk_qtr phase %0d): the second acts at cycle %0d to %0d",
               cycle, w, second_at, phase, restart_groups[group].low, acting);
    end

    // the next symbol tracked from first would turn
    other = new();
    other.reference(first);
    other.track(after);
    if ((other.r_applied & 16'hffff) != 0) pairs_decisive++;
    pairs_done++;
  endtask

  // A restart k cycles after the last tone beat of a tracked symbol finds its bank
  // taken, so that symbol keeps the previous rotation. DRIFT is read once the
  // clk_qtr domain has been through its reset, which can take 8 cycles.
  task automatic restart_cut(int k);
    Symbol lost, after;
    int w, drift_id, later_id, target;
    bit decisive;

    while (fft_queue.size() == 0) tick();
    lost = fft_queue[0];
    lost.hold_last = 1;
    while (symbols.size() <= lost.id + 1) tick();
    after = symbols[lost.id + 1];
    while (lost.beats_sent < 31) tick();
    lost.next_beat_cycle = cycle + 2;
    while (lost.last_cycle < 0) tick();
    w = lost.last_cycle + k;
    place_access(w, 1, CONTROL, 32'h5);
    place_access(w + 2, 0, STATUS, '0);
    drift_id = place_read(w + 12, DRIFT);
    while (after.last_cycle < 0) tick();
    later_id = place_read(after.last_cycle + 36, DRIFT);
    while (!response_by_id.exists(drift_id) || !response_by_id.exists(later_id)) tick();
    if (response_by_id[drift_id] != 0) fail($sformatf("DRIFT read 12 cycles after a LOOP_RESTART returned %0d", int'(response_by_id[drift_id])));
    if (response_by_id[later_id] != 0) fail($sformatf("DRIFT read after the new reference returned %0d", int'(response_by_id[later_id])));
    $display("%0d: LOOP_RESTART at cycle %0d, %0d cycles after the last tone beat of window %0d", cycle, w, k, lost.index);

    // the lost bank had a rotation and a drift to lose
    while (eq_pending.size() > 0 && eq_pending[0] == lost) tick();
    decisive = 0;
    foreach (hypotheses[0].bank_symbol[j]) begin
      if (hypotheses[0].bank_symbol[j] == lost.id && hypotheses[0].bank_kind[j] == 2 && hypotheses[0].bank_tau_before[j] != 0) decisive = 1;
    end
    if (decisive) cuts_decisive++;
    target = returns_completed + 1;
    while (returns_completed < target) tick();
  endtask

  // A restart written k cycles after the last tone beat of the lock's first symbol
  // waits for its result, and a second write 3 cycles later joins it. The stream
  // is cut to windows to save run time.
  task automatic restart_after_lock(int k, int windows);
    Symbol marked, after;
    int w, group;

    replay_in_window();
    fft_limit = windows;
    while (fft_queue.size() == 0) tick();
    marked = fft_queue[0];
    marked.hold_last = 1;
    while (symbols.size() <= marked.id + 1) tick();
    after = symbols[marked.id + 1];
    after.hold_last = 1;
    while (marked.beats_sent < 31) tick();
    marked.next_beat_cycle = cycle + 2;
    w = marked.next_beat_cycle + k;
    for (int r = w; r <= marked.next_beat_cycle + 44; r++) begin
      if (r == w || r == w + 3) place_access(r, 1, CONTROL, 32'h5);
      else if (r > w + 1) place_access(r, 0, STATUS, '0);
    end
    while (marked.last_cycle < 0) tick();
    if (!marked.marked) fail("bench: the held symbol is not the lock's first");
    while (after.beats_sent < 31) tick();
    after.next_beat_cycle = marked.last_cycle + 44 > cycle + 1 ? marked.last_cycle + 44 : cycle + 1;
    while (after.last_cycle < 0) tick();
    drain_accesses();

    group = group_of(w);
    if (group < 0) fail($sformatf("LOOP_RESTART at cycle %0d did not act", w));
    else begin
      if (restart_groups[group].high == w) fail("LOOP_RESTART after the lock's first symbol did not wait");
      if (group_of(w + 3) >= 0) fail($sformatf("LOOP_RESTART at cycle %0d acted on its own while another waited", w + 3));
      $display("%0d: LOOP_RESTART at cycles %0d and %0d after the lock's first symbol: acts at cycle %0d to %0d",
               cycle, w, w + 3, restart_groups[group].low, restart_groups[group].high);
    end
    lock_restarts++;
  endtask

  // a window can still start a few cycles after REACQUIRE, so it goes in mid-window
  task automatic replay_in_window();
    while (epoch_windows[epoch] < fft_limit || fft_queue.size() > 0 || fft_busy || eq_pending.size() > 0) tick();
    drain_accesses();
    while (!(window_open && window_beats >= 4 && window_beats <= 20)) tick();
    replay_stream();
  endtask

  task automatic run_double_restart();
    Symbol next;
    int trial, spacing, phase, next_not_before, later, earlier, slips_before, steady_cycles, steady_windows;
    logic [31:0] value;

    watchdog_cycles = 180000;
    start_block(0, params[3], params[4], params[5]);
    wait_lock_and_check();
    qtr_reset_sweep();
    fft_stop = 0;

    // spacings 1 to 45 at each clk_qtr phase of the first write
    trial = 0;
    while (trial < 180) begin

      // after the lock's first result
      while (epoch_marked[epoch] < 0 || symbols[epoch_marked[epoch]].last_cycle < 0) tick();
      next_not_before = symbols[epoch_marked[epoch]].last_cycle + 45;
      while (fft_queue.size() == 0) tick();
      next = fft_queue[0];
      next.hold_last = 1;
      while (trial < 180 && (fft_limit > epoch_windows[epoch] ? fft_limit - epoch_windows[epoch] : 0) + fft_queue.size() >= 3) begin
        spacing = 1 + trial % 45;
        phase = trial / 45;
        restart_pair(spacing, phase, next, next_not_before, next, next_not_before);
        trial++;
      end
      if (next.beats_sent == 31 && next.next_beat_cycle == NEVER) next.next_beat_cycle = cycle + 1;
      next.hold_last = 0;
      if (trial < 180) replay_in_window();
    end

    // restarts while the restart after a lock is pending, and restarts that take a tracked bank
    fft_limit = epoch_windows[epoch] + 2;
    restart_after_lock(2, 44);
    for (int k = 8; k < 16; k++) restart_cut(k);
    restart_after_lock(16, 8);
    restart_after_lock(28, 1 + int'(params[6]));

    // slips go on after the last one
    slips_before = slip_start.size();
    wait_windows(epoch, fft_limit);
    while (eq_pending.size() > 0 || fft_queue.size() > 0 || fft_busy) tick();
    read_value(SLIP_COUNT, value);
    count_slips(epoch, later, earlier);
    $display("%0d slips after the last restart, SLIP_COUNT %08h", slip_start.size() - slips_before, value);
    if (slip_start.size() - slips_before < 4) fail($sformatf("only %0d slips after a restart while the lock's restart was pending", slip_start.size() - slips_before));

    // window cadence after the catch-up
    steady_cycles = 0;
    steady_windows = 0;
    for (int e = 0; e <= epoch; e++) begin
      int first_start;
      if (epoch_catchup_end[e] < 0) continue;
      first_start = -1;
      foreach (symbols[i]) if (symbols[i].epoch == e && symbols[i].index == epoch_catchup_end[e] + 1) first_start = symbols[i].window_start;
      if (first_start < 0) continue;
      steady_cycles += epoch_last_start[e] - first_start;
      steady_windows += epoch_windows[e] - epoch_catchup_end[e] - 2;
    end

    $display("%0d restart pairs: %0d second writes waited, %0d acting cycles pinned by reads, %0d with a rotation that shows the second acted",
             pairs_done, pairs_waiting, pairs_pinned, pairs_decisive);
    $display("%0d of 8 lost banks kept a rotation other than 0; %0d restarts after a lock; windows every %0.2f cycles over %0d windows after the catch-up",
             cuts_decisive, lock_restarts, steady_windows > 0 ? real'(steady_cycles) / steady_windows : 0.0, steady_windows);
    if (pairs_done != 180) fail($sformatf("bench: %0d restart pairs, expected 180", pairs_done));
    if (pairs_pinned < 170) fail($sformatf("bench: only %0d acting cycles pinned by reads", pairs_pinned));
    if (pairs_decisive < 170) fail($sformatf("bench: only %0d of 180 pairs show the second restart in the rotation", pairs_decisive));
    if (cuts_decisive < 6) fail($sformatf("bench: only %0d lost banks had a rotation other than 0", cuts_decisive));
    if (restart_wait_seen == 0) fail("RESTART_WAIT was never read as 1");
    if (steady_windows == 0 || steady_cycles != 34 * steady_windows) fail("window starts not every 34 cycles after the catch-up");

    restart_edges();
    finish_run();
  endtask

  // restart edge cases

  logic [31:0] status_by_issue [int];
  int          third_offsets [int];
  int          second_offsets [int];
  int          triples_done = 0;
  int          triples_pinned = 0;
  int          acting_seen [int];
  int          flight_pairs = 0;
  int          flight_pinned = 0;

  // first STATUS read from cycle low that shows no wait, NEVER for none
  function automatic int clear_read(int low, int high);
    for (int c = low; c <= high; c++) if (status_by_issue.exists(c) && !status_by_issue[c][2]) return c;
    return NEVER;
  endfunction

  function automatic int unlocked_read(int low, int high);
    for (int c = low; c <= high; c++) if (status_by_issue.exists(c) && !status_by_issue[c][0]) return c;
    return NEVER;
  endfunction

  function automatic void place_reads(int low, int high, ref int used [int]);
    for (int r = low; r <= high; r++) if (!used.exists(r)) used[r] = 2;
  endfunction

  task automatic send_planned(int used [int]);
    foreach (used[r]) begin
      if (used[r] == 1) place_access(r, 1, CONTROL, 32'h5);
      if (used[r] == 2) place_access(r, 0, STATUS, '0);
    end
  endtask

  // acting cycle of the write at w from the bench's rule and reads, NEVER when not pinned
  function automatic int pinned_acting(int w);
    int group;
    group = found_group(w);
    if (group < 0 || restart_groups[group].low != restart_groups[group].high) return NEVER;
    return restart_groups[group].high;
  endfunction

  // A write at w that comes in or before the acting cycle of a waiting restart
  // joins it. One that comes later waits for the first result after that cycle.
  task automatic judge_late_write(int w, int acting, string what);
    int group;
    group = found_group(w);
    if (w <= acting) begin
      if (group >= 0) fail($sformatf("%s: LOOP_RESTART at cycle %0d acted on its own, %0d cycles before the waiting one acted at %0d",
                                     what, w, acting - w, acting));
    end else begin
      if (group < 0) fail($sformatf("%s: LOOP_RESTART at cycle %0d, %0d cycles after the waiting one acted at %0d, had no effect",
                                    what, w, w - acting, acting));
      else if (w - acting <= 38 && restart_groups[group].high == w)
        fail($sformatf("%s: LOOP_RESTART at cycle %0d, %0d cycles after another acted, did not wait", what, w, w - acting));
    end
  endtask

  // The first write acts at once, one cycle before the last tone beat of first.
  // The second waits for that symbol's result and the third lands around its
  // acting cycle or later. The symbol before first has left the equalizer bus
  // before the dense reads begin.
  task automatic restart_triple(int second, int third, int phase, Symbol first, int not_before,
                                output Symbol next, output int next_not_before);
    Symbol after, later;
    int used [int];
    int w, last, w2, w3, acting, key, offset;

    while (first.beats_sent < 31) tick();
    w = cycle + 6 > not_before ? cycle + 6 : not_before;
    while ((w - phase_rise) % 4 != phase) w++;
    w2 = w + second;
    w3 = w + third;
    last = w + 1;
    used[last] = 0;
    used[w] = 1;
    used[w2] = 1;
    used[w3] = 1;
    used[w + 2] = 2;
    if (w2 + 2 < last + 26) begin
      used[w2 + 2] = 2;
      used[w2 + 3] = 2;
    end
    place_reads(last + 26, last + 45, used);
    place_reads(w3 + 2, w3 + 4, used);
    send_planned(used);
    first.next_beat_cycle = last;
    first.restart_first = 1;
    while (first.last_cycle < 0) tick();
    if (first.last_cycle != last) fail($sformatf("bench: last tone beat at cycle %0d, planned %0d", first.last_cycle, last));

    while (fft_queue.size() == 0) tick();
    after = fft_queue[0];
    after.hold_last = 1;
    while (after.beats_sent < 31) tick();
    after.next_beat_cycle = last + 70;
    if (after.next_beat_cycle < w3 + 3) after.next_beat_cycle = w3 + 3;
    if (after.next_beat_cycle <= cycle) after.next_beat_cycle = cycle + 1;
    while (after.last_cycle < 0) tick();
    for (int r = after.last_cycle + 26; r <= after.last_cycle + 45; r++) place_access(r, 0, STATUS, '0);

    while (fft_queue.size() == 0) tick();
    later = fft_queue[0];
    later.hold_last = 1;
    while (later.beats_sent < 31) tick();
    later.next_beat_cycle = after.last_cycle + 46 > cycle + 1 ? after.last_cycle + 46 : cycle + 1;
    while (later.last_cycle < 0) tick();
    next_not_before = later.last_cycle + 68;
    while (fft_queue.size() == 0) tick();
    next = fft_queue[0];
    next.hold_last = 1;

    drain_accesses();
    update_groups();
    if (found_group(w2) < 0) fail($sformatf("LOOP_RESTART at cycle %0d joined the one at cycle %0d, which acted at once", w2, w));
    else if (second <= 38 && restart_groups[found_group(w2)].high == w2)
      fail($sformatf("LOOP_RESTART %0d cycles after another acted did not wait", second));

    // A third write in the cycle after the acting cycle takes the read that
    // would pin it, so the cycle seen on earlier triples of this phase is used.
    key = 4 * second + phase;
    acting = pinned_acting(w2);
    if (acting != NEVER) begin
      triples_pinned++;
      if (acting_seen.exists(key) && acting_seen[key] != acting - w)
        $display("%0d: bench: the second write of spacing %0d acts %0d cycles after the first, earlier %0d", cycle, second, acting - w, acting_seen[key]);
      acting_seen[key] = acting - w;
      judge_late_write(w3, acting, "third write");
    end else if (acting_seen.exists(key)) begin
      acting = w + acting_seen[key];
    end

    // the third write at the ports
    if (acting != NEVER) begin
      offset = w3 - acting;
      third_offsets[offset]++;
      if (offset <= 0) begin
        foreach (status_by_issue[c]) if (c >= acting + 2 && c <= cycle && status_by_issue[c][2])
          fail($sformatf("LOOP_RESTART at cycle %0d, %0d cycles before the waiting one acted, shows a wait of its own at cycle %0d",
                         w3, -offset, c));
      end else begin
        if (status_by_issue.exists(acting + 2) && acting + 2 < w3 + 2 && status_by_issue[acting + 2][2])
          fail($sformatf("STATUS read at cycle %0d shows a wait after the restart at cycle %0d acted at %0d", acting + 2, w2, acting));
        if (offset <= 38) for (int c = w3 + 2; c <= w3 + 4; c++)
          if (status_by_issue.exists(c) && !status_by_issue[c][2])
            fail($sformatf("LOOP_RESTART at cycle %0d, %0d cycles after another acted, shows no wait at cycle %0d", w3, offset, c));
      end
    end
    $display("%0d: LOOP_RESTART at cycles %0d, %0d and %0d (clk_qtr phase %0d): the second acts at cycle %0d, the third is %0d after it",
             cycle, w, w2, w3, phase, acting, acting == NEVER ? NEVER : w3 - acting);
    triples_done++;
  endtask

  task automatic restart_join_part();
    Symbol next;
    int seconds [$];
    int thirds [$];
    int equal [12];
    int trial, total, next_not_before;

    equal = '{12, 24, 30, 32, 34, 35, 36, 37, 38, 39, 40, 45};

    // third write 27 to 45 cycles after the first, then three at equal spacings
    for (int t = 27; t <= 45; t++) begin
      seconds.push_back(10);
      thirds.push_back(t);
    end
    foreach (equal[i]) begin
      seconds.push_back(equal[i]);
      thirds.push_back(2 * equal[i]);
    end
    total = 4 * seconds.size();

    trial = 0;
    while (trial < total) begin
      while (epoch_marked[epoch] < 0 || symbols[epoch_marked[epoch]].last_cycle < 0) tick();
      next_not_before = symbols[epoch_marked[epoch]].last_cycle + 45;
      if (next_not_before < fft_last_last + 68) next_not_before = fft_last_last + 68;
      while (fft_queue.size() == 0) tick();
      next = fft_queue[0];
      next.hold_last = 1;
      while (trial < total && (fft_limit > epoch_windows[epoch] ? fft_limit - epoch_windows[epoch] : 0) + fft_queue.size() >= 4) begin
        restart_triple(seconds[trial % seconds.size()], thirds[trial % seconds.size()], trial / seconds.size(),
                       next, next_not_before, next, next_not_before);
        trial++;
      end
      if (next.beats_sent == 31 && next.next_beat_cycle == NEVER) next.next_beat_cycle = cycle + 1;
      next.hold_last = 0;
      if (trial < total) replay_in_window();
    end

    foreach (third_offsets[d]) $display("third write %0d cycles from the second's acting cycle: %0d", d, third_offsets[d]);
    $display("%0d triples, %0d with the second's acting cycle pinned", triples_done, triples_pinned);
    if (triples_done != total) fail($sformatf("bench: %0d triples, expected %0d", triples_done, total));
    for (int d = -1; d <= 1; d++)
      if (!third_offsets.exists(d) || third_offsets[d] < 2) fail($sformatf("bench: fewer than 2 third writes %0d cycles from the acting cycle", d));
  endtask

  // pairs of restarts with a slip in flight

  // The first write comes 3 cycles after the tagged window starts and waits
  // for the tagged symbol, whose last tone beat is held to a planned cycle. The
  // second comes offset cycles after that beat, or 4 after the first when
  // offset is NEVER.
  task automatic restart_in_flight(int k, int offset, int phase);
    Symbol slipped, after;
    int used [int];
    int w1, w2, last, acting, group;

    slipped = symbols[slip_symbol[k]];
    slipped.hold_last = 1;
    w1 = cycle + 3;
    used[w1] = 1;
    used[w1 + 2] = 2;
    if (offset == NEVER) begin
      w2 = w1 + 4;
      used[w2] = 1;
      place_reads(w2 + 2, w2 + 4, used);
    end
    send_planned(used);
    used.delete();
    while (slipped.beats_sent < 31) tick();
    last = fft_last_last + 68 > cycle + 1 ? fft_last_last + 68 : cycle + 1;
    if (last < w1 + 8) last = w1 + 8;
    while ((last - phase_rise) % 4 != phase) last++;
    if (offset != NEVER) begin
      w2 = last + offset;
      used[w2] = 1;
    end
    used[last] = 0;
    place_reads(last + 26, last + 45, used);
    if (offset != NEVER) place_reads(w2 + 2, w2 + 4, used);
    send_planned(used);
    slipped.next_beat_cycle = last;
    while (slipped.last_cycle < 0) tick();

    while (fft_queue.size() == 0) tick();
    after = fft_queue[0];
    after.hold_last = 1;
    while (after.beats_sent < 31) tick();
    after.next_beat_cycle = last + 70 > w2 + 3 ? last + 70 : w2 + 3;
    if (after.next_beat_cycle <= cycle) after.next_beat_cycle = cycle + 1;
    while (after.last_cycle < 0) tick();
    for (int r = after.last_cycle + 26; r <= after.last_cycle + 45; r++) place_access(r, 0, STATUS, '0);
    drain_accesses();
    update_groups();

    // the first waits until the tagged symbol has been measured
    group = found_group(w1);
    acting = pinned_acting(w1);
    if (group < 0) fail($sformatf("LOOP_RESTART at cycle %0d with a slip in flight had no effect", w1));
    else if (restart_groups[group].high <= last)
      fail($sformatf("LOOP_RESTART at cycle %0d with a slip in flight acted by cycle %0d, before the tagged symbol completed at %0d",
                     w1, restart_groups[group].high, last));
    for (int c = w1 + 2; c <= last; c++)
      if (status_by_issue.exists(c) && !status_by_issue[c][2])
        fail($sformatf("STATUS read at cycle %0d shows no wait for the LOOP_RESTART at cycle %0d with a slip in flight", c, w1));
    if (acting != NEVER) begin
      flight_pinned++;
      acting_seen[1000 + phase] = acting - last;
      judge_late_write(w2, acting, "write with a slip in flight");
    end else if (acting_seen.exists(1000 + phase)) begin
      acting = last + acting_seen[1000 + phase];
    end

    // the second write at the ports
    if (acting != NEVER) begin
      second_offsets[w2 - acting]++;
      if (w2 <= acting) begin
        foreach (status_by_issue[c]) if (c >= acting + 2 && c <= cycle && status_by_issue[c][2])
          fail($sformatf("LOOP_RESTART at cycle %0d, %0d cycles before the waiting one acted, shows a wait of its own at cycle %0d",
                         w2, acting - w2, c));
      end else begin
        if (status_by_issue.exists(acting + 2) && acting + 2 < w2 + 2 && status_by_issue[acting + 2][2])
          fail($sformatf("STATUS read at cycle %0d shows a wait after the restart at cycle %0d acted at %0d", acting + 2, w1, acting));
        if (w2 - acting <= 38) for (int c = w2 + 2; c <= w2 + 4; c++)
          if (status_by_issue.exists(c) && !status_by_issue[c][2])
            fail($sformatf("LOOP_RESTART at cycle %0d, %0d cycles after another acted, shows no wait at cycle %0d", w2, w2 - acting, c));
      end
    end
    $display("%0d: LOOP_RESTART at cycles %0d and %0d with window %0d in flight, last tone beat at cycle %0d (clk_qtr phase %0d): the first acts at cycle %0d",
             cycle, w1, w2, slipped.index, last, phase, acting);
    flight_pairs++;
  endtask

  task automatic restart_slip_part();
    int offsets [$];
    int seen;

    for (int i = 0; i < 24; i++) offsets.push_back(29 + i / 4);
    offsets.push_back(NEVER);
    offsets.push_back(40);
    offsets.push_back(44);

    seen = 0;
    while (flight_pairs < offsets.size()) begin
      while (slip_start.size() <= seen && epoch_windows[epoch] < fft_limit - 6) tick();
      if (slip_start.size() > seen) begin
        seen = slip_start.size();
        if (slip_epoch[seen - 1] == epoch && epoch_windows[epoch] < fft_limit - 6)
          restart_in_flight(seen - 1, offsets[flight_pairs], flight_pairs % 4);
      end else begin
        replay_in_window();
        seen = slip_start.size();
      end
    end

    foreach (second_offsets[d]) $display("second write %0d cycles from the first's acting cycle: %0d", d, second_offsets[d]);
    $display("%0d pairs with a slip in flight, %0d with the first's acting cycle pinned", flight_pairs, flight_pinned);
    if (flight_pinned < 18) fail($sformatf("bench: only %0d acting cycles pinned", flight_pinned));
    for (int d = -1; d <= 1; d++)
      if (!second_offsets.exists(d)) fail($sformatf("bench: no second write %0d cycles from the acting cycle", d));
    check_slip_direction();
  endtask

  // REACQUIRE and LOOP_RESTART

  int reacquire_trials = 0;

  // The lock starts over after every trial, so the stream is fed again from
  // 40 cycles after the REACQUIRE.
  task automatic resume_after_reacquire(int r);
    wait_until(r + 30);
    fft_start_hold_until = -1;
    foreach (symbols[i]) if (symbols[i].hold_last && symbols[i].beats_sent == 31 && symbols[i].last_cycle < 0) symbols[i].next_beat_cycle = cycle + 1;
    foreach (symbols[i]) symbols[i].hold_last = 0;
    play_start = r + 40;
  endtask

  // REACQUIRE at r and LOOP_RESTART delay cycles later, in one CONTROL write when
  // delay is 0. Kind 0: the restart after the lock is pending. Kind 1: a slip is
  // in flight. Kind 2: an earlier LOOP_RESTART waits for its first result.
  // Kind 3: nothing holds the restart.
  task automatic reacquire_restart(int kind, int delay);
    Symbol held;
    int used [int];
    int e, r, w, slips, clear, unlocked, acting;

    e = epoch;
    slips = slip_start.size();
    if (kind == 0) begin
      wait_windows(e, 1);
    end else begin
      while (slip_start.size() == slips) tick();
      held = symbols[slip_symbol[slips]];
      if (kind == 1) held.hold_last = 1;
      else while (held.last_cycle < 0 || cycle < held.last_cycle + 45) tick();
    end

    if (kind == 2) begin
      while (fft_queue.size() == 0) tick();
      held = fft_queue[0];
      held.hold_last = 1;
      while (held.beats_sent < 31) tick();
      while (!(window_open && window_beats >= 4 && window_beats <= 14)) tick();
      r = cycle + 6;
      place_access(r - 4, 1, CONTROL, 32'h5);
      held.next_beat_cycle = fft_last_last + 68 > r - 2 ? fft_last_last + 68 : r - 2;
    end else begin
      hold_starts(NEVER / 2);
      while (eq_pending.size() > 0 || (fft_busy && !(kind == 1 && fft_current == held))) tick();
      while (!(window_open && window_beats >= 4 && window_beats <= 20)) tick();
      r = cycle + 1;
    end

    w = r + delay;
    used[r] = 3;
    if (delay > 0) used[w] = 1;
    if (kind == 2) begin
      used[held.next_beat_cycle] = 0;
      place_reads(r + 1, r + 3, used);
      place_reads(w + 2, w + 4, used);
      place_reads(held.next_beat_cycle + 26, held.next_beat_cycle + 45, used);
    end else begin
      place_reads(r + 1, r + 24, used);
    end
    foreach (used[c]) begin
      if (used[c] == 3) place_access(c, 1, CONTROL, delay == 0 ? 32'h7 : 32'h3);
      if (used[c] == 1) place_access(c, 1, CONTROL, 32'h5);
      if (used[c] == 2) place_access(c, 0, STATUS, '0);
    end
    wait_until(r);
    play_word = -1;
    play_start = NEVER;
    if (kind == 2) while (held.last_cycle < 0) tick();
    resume_after_reacquire(r);
    drain_accesses();

    clear = clear_read(w + 2, cycle);
    acting = clear == NEVER ? NEVER : clear - 2;
    unlocked = unlocked_read(r + 1, cycle);
    $display("%0d: REACQUIRE at cycle %0d, LOOP_RESTART at cycle %0d (kind %0d): LOCKED reads 0 from cycle %0d, the restart acts at cycle %0d",
             cycle, r, w, kind, unlocked, acting);
    if (unlocked == NEVER || acting == NEVER) begin
      fail($sformatf("bench: REACQUIRE at cycle %0d: no read shows the lock dropped or the restart acting", r));
    end else begin
      case (kind)
        0, 1: begin
          foreach (status_by_issue[c]) if (c >= r + LOCK_DROP && c <= cycle && status_by_issue[c][0])
            fail($sformatf("REACQUIRE at cycle %0d: STATUS read at cycle %0d returns LOCKED = 1", r, c));
          if (acting > w && acting > unlocked)
            fail($sformatf("REACQUIRE at cycle %0d: the LOOP_RESTART at cycle %0d acts at cycle %0d, after the lock dropped by %0d",
                           r, w, acting, unlocked));
        end
        2: begin
          if (acting <= held.last_cycle || acting < unlocked - 2)
            fail($sformatf("REACQUIRE at cycle %0d ended the wait of the LOOP_RESTART at cycle %0d for the result after the one at cycle %0d (acts at %0d)",
                           r, w, r - 4, acting));
        end
        default: begin
          if (acting != w) fail($sformatf("LOOP_RESTART at cycle %0d with nothing to wait for acted at cycle %0d", w, acting));
        end
      endcase
    end
    wait_windows(epoch, 1);
    reacquire_trials++;
  endtask

  task automatic restart_reacquire_part();
    int kinds [18];
    int delays [18];
    for (int i = 0; i < 14; i++) begin
      kinds[i] = i % 2;
      delays[i] = i / 2;
    end
    kinds[14] = 2;
    kinds[15] = 2;
    kinds[16] = 3;
    kinds[17] = 3;
    delays[14] = 0;
    delays[15] = 3;
    delays[16] = 0;
    delays[17] = 3;
    foreach (kinds[i]) reacquire_restart(kinds[i], delays[i]);
    wait_windows(epoch, 20);
    $display("%0d REACQUIRE and LOOP_RESTART trials", reacquire_trials);
  endtask

  // restarts after the block reset

  int first_window_offset = -1;

  // block reset, settings and the stream from the edge where the domains leave reset
  task automatic check_first_window();
    wait_windows(epoch, 1);
    if (first_window_offset < 0) first_window_offset = epoch_first_window[epoch] - phase_rise;
    else if (epoch_first_window[epoch] - phase_rise != first_window_offset)
      fail($sformatf("bench: first window %0d cycles after the reset, earlier %0d", epoch_first_window[epoch] - phase_rise, first_window_offset));
  endtask

  // Writes from the last cycle of the block reset, with nothing yet to wait
  // for. The one in reset is ignored, the next acts at once and the third
  // waits for the first result after it.
  int reset_start = 0;
  int first_window_restart = 0;

  task automatic reset_writes();
    int used [int];
    reset_start = phase_rise + 15;
    if (reset_start - 1 <= cycle) fail("bench: the block left reset before the writes were placed");
    used[reset_start - 1] = 1;
    used[reset_start + 4] = 1;
    used[reset_start + 8] = 1;
    place_reads(reset_start, reset_start + 3, used);
    place_reads(reset_start + 6, reset_start + 7, used);
    place_reads(reset_start + 10, reset_start + 12, used);
    send_planned(used);
    drain_accesses();
    if (restart_write.size() != 2 || restart_write[0] != reset_start + 4) fail("bench: the write in reset was not ignored");
    for (int c = reset_start; c <= reset_start + 7; c++)
      if (status_by_issue.exists(c) && status_by_issue[c][2]) fail($sformatf("STATUS read at cycle %0d after the block reset shows a wait", c));
    for (int c = reset_start + 10; c <= reset_start + 12; c++)
      if (status_by_issue.exists(c) && !status_by_issue[c][2])
        fail($sformatf("LOOP_RESTART 4 cycles after another acted shows no wait at cycle %0d", c));
  endtask

  // the lock's first symbol ends the wait, and slips follow
  task automatic reset_writes_lock();
    Symbol marked;
    int group;
    while (epoch_marked[epoch] < 0) tick();
    marked = symbols[epoch_marked[epoch]];
    for (int c = marked.last_cycle + 20; c <= marked.last_cycle + 45; c += 5) place_access(c, 0, STATUS, '0);
    drain_accesses();
    update_groups();
    group = found_group(reset_start + 8);
    if (group < 0 || restart_groups[group].high <= marked.last_cycle)
      fail("LOOP_RESTART after the block reset did not wait for the first symbol after the one before it");
  endtask

  // a restart at the first window start plus offset, placed before the lock
  task automatic first_window_write(int offset);
    int used [int];
    first_window_restart = phase_rise + first_window_offset + offset;
    used[first_window_restart] = 1;
    place_reads(first_window_restart + 2, first_window_restart + 4, used);
    send_planned(used);
  endtask

  task automatic first_window_check(int offset);
    Symbol marked;
    int w, group;
    w = first_window_restart;
    while (epoch_marked[epoch] < 0) tick();
    marked = symbols[epoch_marked[epoch]];
    for (int c = marked.last_cycle + 26; c <= marked.last_cycle + 45; c++) place_access(c, 0, STATUS, '0);
    drain_accesses();
    update_groups();
    group = found_group(w);
    $display("%0d: LOOP_RESTART %0d cycles from the first window start, lock's first symbol ends at cycle %0d: acts at cycle %0d to %0d",
             cycle, offset, marked.last_cycle, group < 0 ? NEVER : restart_groups[group].low, group < 0 ? NEVER : restart_groups[group].high);
    if (offset < -5) begin
      if (status_by_issue.exists(w + 2) && status_by_issue[w + 2][2])
        fail($sformatf("LOOP_RESTART %0d cycles before the first window of the lock waits", -offset));
    end else begin
      for (int c = w + 2; c <= w + 4; c++)
        if (status_by_issue.exists(c) && !status_by_issue[c][2])
          fail($sformatf("LOOP_RESTART %0d cycles from the first window of the lock does not wait for its first symbol (read at %0d)", offset, c));
      if (group >= 0 && restart_groups[group].high <= marked.last_cycle)
        fail($sformatf("LOOP_RESTART %0d cycles from the first window of the lock acted before its first symbol completed", offset));
    end
  endtask

  // a restart k cycles after the last tone beat of the first symbol after the reset, a second 3 cycles later
  task automatic restart_after_reset_lock(int k);
    Symbol marked;
    int used [int];
    int w, group;

    while (fft_queue.size() == 0) tick();
    marked = fft_queue[0];
    marked.hold_last = 1;
    while (marked.beats_sent < 31) tick();
    marked.next_beat_cycle = cycle + 2;
    w = marked.next_beat_cycle + k;
    used[marked.next_beat_cycle] = 0;
    used[w] = 1;
    used[w + 3] = 1;
    place_reads(w + 2, marked.next_beat_cycle + 45, used);
    send_planned(used);
    while (marked.last_cycle < 0) tick();
    if (!marked.marked) fail("bench: the held symbol is not the lock's first");
    drain_accesses();
    update_groups();
    group = found_group(w);
    if (group < 0) fail($sformatf("LOOP_RESTART at cycle %0d did not act", w));
    else if (restart_groups[group].high == w) fail("LOOP_RESTART after the first symbol of the first lock did not wait");
    if (found_group(w + 3) >= 0) fail($sformatf("LOOP_RESTART at cycle %0d acted on its own while another waited", w + 3));
  endtask

  // Each case starts from its own block reset and lock: triples, pairs with a
  // slip in flight, REACQUIRE with LOOP_RESTART, writes around the reset, writes
  // around the first window and writes after the lock's first symbol. The
  // tasks are called from one place because the sequencer is built inline.
  task automatic restart_edges();
    int after_lock [3];
    int later, earlier;

    after_lock = '{2, 16, 28};
    for (int part = 0; part < 13; part++) begin
      while (fft_queue.size() > 0 || fft_busy || eq_pending.size() > 0) tick();
      // each case times its writes from an empty FFT
      block_reset(20 + part % 4, 1);
      while (phase_rise < 0) tick();
      play_start = phase_rise + 14;
      if (part == 3) reset_writes();
      release_from_reset(reset_length);
      fft_limit = part < 3 ? 1 + int'(params[6]) : 44;
      program_block(params[3], params[4], params[5]);
      if (part >= 4 && part <= 9) first_window_write(part - 12);
      check_first_window();
      read_register(STATUS);
      read_register(BOUNDARY);

      case (part)
        0: restart_join_part();
        1: restart_slip_part();
        2: restart_reacquire_part();
        3: reset_writes_lock();
        4, 5, 6, 7, 8, 9: first_window_check(part - 12);
        default: restart_after_reset_lock(after_lock[part - 10]);
      endcase

      // slips go on after the restarts of the reset cases
      if (part == 3 || part >= 10) begin
        wait_windows(epoch, 44);
        count_slips(epoch, later, earlier);
        $display("%0d: %0d slips in 44 windows after the restarts of case %0d", cycle, later + earlier, part);
        if (later + earlier < 2) fail($sformatf("only %0d slips after the restarts of case %0d", later + earlier, part));
      end else if (part >= 4) begin
        wait_windows(epoch, 6);
      end
    end
  endtask

  // acquisition run

  logic [127:0] training_bits = '0;
  bit           sample_sign [4096 + CORR_WINDOW];
  int           match_count [4096];
  int           counted_words = 0;
  int           acquisitions = 0;
  int           locks_checked = 0;
  int           peak_at [$];
  int           peak_flips [$];

  function automatic logic [127:0] random_training();
    logic [127:0] value;
    for (int i = 0; i < 4; i++) value[32*i +: 32] = random_next();
    return value;
  endfunction

  function automatic logic [127:0] random_mask(int flips);
    logic [127:0] mask;
    mask = '0;
    while ($countones(mask) < flips) mask[random_next() % 128] = 1'b1;
    return mask;
  endfunction

  // drop a lock before its stream is replaced, so that no window is checked against the new one
  task automatic end_lock();
    int reacquire_at;
    if (epoch_first_window[epoch] < 0) return;
    drain_accesses();
    reacquire_at = cycle + 1;
    place_access(reacquire_at, 1, CONTROL, 32'h2);
    play_word = -1;
    play_start = NEVER;
    wait_until(reacquire_at + 1);
  endtask

  task automatic fill_random(int words);
    end_lock();
    stream_words = words;
    for (int n = 0; n < words; n++)
      for (int i = 0; i < 8; i++) stream[n][32*i +: 32] = random_next();
  endtask

  // training signs, flipped by mask
  task automatic place_pattern(logic [127:0] mask, int start);
    int index;
    for (int i = 0; i < CORR_WINDOW; i++) begin
      index = start + i;
      stream[index / 32][8 * (index % 32) + 7] = training_bits[i] ^ mask[i];
    end
  endtask

  // C(p) over the stream and 17 zero words
  task automatic count_matches();
    logic [7:0] sample;
    counted_words = stream_words + 17;
    for (int k = 0; k < 32 * counted_words + CORR_WINDOW - 1; k++) begin
      sample = play_sample(k - CORR_WINDOW + 1);
      sample_sign[k] = sample[7];
    end
    for (int p = 0; p < 32 * counted_words; p++) begin
      match_count[p] = 0;
      for (int i = 0; i < CORR_WINDOW; i++) if (sample_sign[p + i] == training_bits[i]) match_count[p]++;
    end
  endtask

  // boundary of the lock, NEVER for none
  function automatic int predicted_boundary(int threshold, output int span_end);
    int first, best, largest;
    first = -1;
    for (int p = 0; p < 32 * counted_words && first < 0; p++) if (match_count[p] >= threshold) first = p / 32;
    span_end = first + 16;
    if (first < 0 || span_end >= counted_words) return NEVER;
    largest = -1;
    best = 0;
    for (int p = 32 * first; p < 32 * first + 544; p++) begin
      if (match_count[p] > largest) begin
        largest = match_count[p];
        best = p;
      end
    end
    return best - CORR_WINDOW + 1;
  endfunction

  function automatic int largest_count();
    int largest;
    largest = 0;
    for (int p = 0; p < 32 * counted_words; p++) if (match_count[p] > largest) largest = match_count[p];
    return largest;
  endfunction

  // one acquisition from a REACQUIRE
  task automatic acquire(int threshold, bit enable, int expected, int span_end);
    logic [31:0] status, boundary;
    int reacquire_at, limit;
    drain_accesses();
    acquisitions++;
    reacquire_at = cycle + 1;
    boundary_sample = expected;
    place_access(reacquire_at, 1, CONTROL, {30'b0, 1'b1, enable});
    play_word = -1;
    play_start = NEVER;
    play_end = expected == NEVER ? counted_words : NEVER;
    for (int i = 0; i < 4; i++) write_register(TRAINING + 8'(i), training_bits[32*i +: 32]);
    write_register(ACQ_THRESHOLD, 32'(threshold));
    read_register(ACQ_THRESHOLD);
    read_register(TRAINING + 8'(acquisitions % 4));
    read_register(CONTROL);
    drain_accesses();
    wait_until(reacquire_at + 24);
    play_start = reacquire_at + 40 > cycle + 2 ? reacquire_at + 40 : cycle + 2;

    if (expected == NEVER) begin
      while (play_word < play_end) tick();
      wait_cycles(60);
      read_value(STATUS, status);
      if (status[0]) fail($sformatf("acquisition %0d locked with threshold %0d, above every count", acquisitions, threshold));
      return;
    end

    while (play_word <= span_end) tick();
    limit = cycle + 120;
    while (epoch_windows[epoch] == 0 && cycle < limit) tick();
    if (epoch_windows[epoch] == 0) begin
      fail($sformatf("acquisition %0d with threshold %0d did not lock, boundary %0d expected", acquisitions, threshold, expected));
    end else begin
      if (epoch_first_window[epoch] <= capture_cycle[span_end])
        fail($sformatf("acquisition %0d locked before word %0d, the last of the span, was captured", acquisitions, span_end));
      while (window_open) tick();
    end
    read_value(STATUS, status);
    read_value(BOUNDARY, boundary);
    if (!status[0]) fail($sformatf("acquisition %0d: LOCKED reads 0 after the lock", acquisitions));
    if (boundary !== 32'(expected))
      fail($sformatf("acquisition %0d with threshold %0d: BOUNDARY %0d, expected %0d", acquisitions, threshold, boundary, expected));
    locks_checked++;
  endtask

  // exact threshold, then one above
  task automatic peak_pair(logic [127:0] mask, int position);
    int start, peak, expected, span_end, unused;
    bit found;
    found = 0;
    for (int attempt = 0; attempt < 20 && !found; attempt++) begin
      training_bits = random_training();
      start = 32 * (random_next() % 3) + (position + 1) % 32;
      peak = start + CORR_WINDOW - 1;
      fill_random(peak / 32 + 17);
      place_pattern(mask, start);
      count_matches();
      expected = predicted_boundary(match_count[peak], span_end);
      found = expected == start && predicted_boundary(match_count[peak] + 1, unused) == NEVER;
    end
    if (!found) begin
      fail($sformatf("bench: no stream with its peak at position %0d", position));
      return;
    end
    acquire(match_count[peak], 1, expected, span_end);
    acquire(match_count[peak] + 1, 1, NEVER, 0);
  endtask

  // first peak sets the threshold
  task automatic several_peaks(int winner, string what);
    int expected, span_end, words, threshold;
    bit found;
    found = 0;
    words = peak_at[peak_at.size() - 1] / 32 + 17;
    for (int attempt = 0; attempt < 20 && !found; attempt++) begin
      training_bits = random_training();
      fill_random(words);
      foreach (peak_at[i]) place_pattern(random_mask(peak_flips[i]), peak_at[i] - CORR_WINDOW + 1);
      count_matches();
      threshold = match_count[peak_at[0]];
      expected = predicted_boundary(threshold, span_end);
      found = expected == peak_at[winner] - CORR_WINDOW + 1;
    end
    if (!found) begin
      fail($sformatf("bench: no stream for %s", what));
      return;
    end
    $display("%0d: %s: threshold %0d, boundary %0d", cycle, what, threshold, expected);
    acquire(threshold, 1, expected, span_end);
  endtask

  // ties within a word
  task automatic periodic_ties(logic [3:0] unit, int start, int length);
    int expected, span_end, ties, largest;
    training_bits = '0;
    for (int i = 0; i < CORR_WINDOW; i++) training_bits[i] = unit[i % 4];
    fill_random((start + length) / 32 + 17);
    for (int k = 0; k < length; k++) stream[(start + k) / 32][8 * ((start + k) % 32) + 7] = unit[k % 4];
    count_matches();
    largest = largest_count();
    expected = predicted_boundary(largest, span_end);
    ties = 0;
    for (int p = 0; p < 32 * counted_words; p++) if (match_count[p] == largest) ties++;
    $display("%0d: periodic pattern %b: %0d positions at the largest count %0d, boundary %0d", cycle, unit, ties, largest, expected);
    if (expected == NEVER || expected < 0 || ties < 2) begin
      fail($sformatf("bench: periodic pattern %b gives no usable tie", unit));
      return;
    end
    acquire(largest, 1, expected, span_end);
    acquire(largest + 1, 1, NEVER, 0);
  endtask

  task automatic run_acquisition();
    int order [128];
    logic [127:0] mask;
    int expected, span_end, largest, swap, other;
    bit found;

    watchdog_cycles = 400000;
    fft_stop = 1;
    reset_length = 10;
    while (phase_rise < 0) tick();
    release_from_reset(10);

    // The first four masks split the training bits in quarters, so that every
    // bit is mismatched once at the peak of every position.
    for (int position = 0; position < 32 && failures < 8; position++) begin
      foreach (order[i]) order[i] = i;
      for (int i = 127; i > 0; i--) begin
        other = random_next() % (i + 1);
        swap = order[i];
        order[i] = order[other];
        order[other] = swap;
      end
      for (int sweep = 0; sweep < 6 && failures < 8; sweep++) begin
        mask = '0;
        if (sweep < 4) for (int i = 32 * sweep; i < 32 * sweep + 32; i++) mask[order[i]] = 1'b1;
        else mask = random_mask(sweep == 4 ? random_next() % 12 : 12 + random_next() % 34);
        peak_pair(mask, position);
      end
    end
    $display("%0d: position sweep done, %0d acquisitions", cycle, acquisitions);

    // random training and samples
    for (int k = 0; k < 16 && failures < 8; k++) begin
      found = 0;
      for (int attempt = 0; attempt < 20 && !found; attempt++) begin
        training_bits = random_training();
        fill_random(24 + random_next() % 16);
        count_matches();
        largest = largest_count();
        expected = predicted_boundary(largest, span_end);
        found = expected != NEVER && expected >= 0;
      end
      if (!found) begin
        fail("bench: no random stream with a usable lock");
        continue;
      end
      $display("%0d: random stream: largest count %0d, boundary %0d", cycle, largest, expected);
      acquire(largest, 1, expected, span_end);
      acquire(largest + 1, 1, NEVER, 0);
    end

    // larger peak later in the span
    peak_at = '{32 * 6 + 12, 32 * 6 + 543};
    peak_flips = '{24, 8};
    several_peaks(1, "larger peak at the last position of the span");
    peak_at = '{32 * 6 + 12, 32 * 6 + 544};
    several_peaks(0, "larger peak just after the span");
    peak_at = '{32 * 5 + 22, 32 * 5 + 222, 32 * 5 + 422};
    peak_flips = '{30, 10, 10};
    several_peaks(1, "two equal larger peaks after the first crossing");

    // ties
    peak_at = '{32 * 6 + 3, 32 * 6 + 303};
    peak_flips = '{16, 16};
    several_peaks(0, "equal peaks 300 samples apart");
    peak_at = '{32 * 6 + 31, 32 * 6 + 543};
    several_peaks(0, "equal peak at the last position of the span");
    periodic_ties(4'b0011, 37, 190);
    periodic_ties(4'b1111, 70, 160);
    periodic_ties(4'b0110, 95, 230);

    // search disabled
    peak_at = '{32 * 5 + 12};
    peak_flips = '{20};
    several_peaks(0, "single peak");
    expected = predicted_boundary(match_count[peak_at[0]], span_end);
    acquire(match_count[peak_at[0]], 0, NEVER, 0);
    acquire(match_count[peak_at[0]], 1, expected, span_end);

    $display("%0d: %0d acquisitions, %0d locks checked", cycle, acquisitions, locks_checked);
    finish_run();
  endtask

  // stale windows

  // Symbols of 544 samples with a 32-sample prefix: random QPSK with the
  // pilots at one point, the training symbol's body from sample body_start,
  // and the whole waveform delay samples late. The training bits are the
  // signs of that body's first samples.
  task automatic synthesize_stream(int words, int body_start, real delay, int tones [8]);
    real cosine [512];
    real sine [512];
    real tone_re [256];
    real tone_im [256];
    real body [512];
    real angle, re, im;
    bit pilot [256];
    int symbol, current, u, point, value;

    for (int n = 0; n < 512; n++) begin
      cosine[n] = $cos(2.0 * 3.141592653589793 * n / 512.0);
      sine[n] = $sin(2.0 * 3.141592653589793 * n / 512.0);
    end
    foreach (pilot[k]) pilot[k] = 0;
    foreach (tones[i]) pilot[tones[i]] = 1;

    stream_words = words;
    current = NEVER;
    for (int n = 0; n < 32 * words; n++) begin
      symbol = int'($floor((n - body_start - delay + 32.0) / 544.0));

      // spectrum turned by the delay
      if (symbol != current) begin
        current = symbol;
        for (int k = 0; k < 256; k++) begin
          point = random_next() % 4;
          re = pilot[k] ? 481.0 : 481.0 * (1 - 2 * (point % 2));
          im = pilot[k] ? 481.0 : 481.0 * (1 - 2 * (point / 2));
          if (k == 0) begin
            re = 0.0;
            im = 0.0;
          end
          angle = -2.0 * 3.141592653589793 * k * delay / 512.0;
          tone_re[k] = re * $cos(angle) - im * $sin(angle);
          tone_im[k] = re * $sin(angle) + im * $cos(angle);
        end
        for (int t = 0; t < 512; t++) begin
          body[t] = 0.0;
          for (int k = 0; k < 256; k++) body[t] += tone_re[k] * cosine[(k * t) % 512] - tone_im[k] * sine[(k * t) % 512];
          body[t] = body[t] * 2.0 / 512.0;
        end
      end

      u = ((n - body_start - 544 * symbol) % 512 + 512) % 512;
      value = int'(body[u]);
      if (value > 127) value = 127;
      if (value < -128) value = -128;
      stream[n / 32][8 * (n % 32) +: 8] = 8'(value);
    end
    for (int i = 0; i < CORR_WINDOW; i++) training_bits[i] = stream[(body_start + i) / 32][8 * ((body_start + i) % 32) + 7];
  endtask

  // The match counts hold 128 words, and the lock comes from the first ones.
  task automatic check_stream_lock(int body_start, int span_words);
    int words, boundary, span_end;
    words = stream_words;
    stream_words = 48;
    count_matches();
    boundary = predicted_boundary(7 * CORR_WINDOW / 8, span_end);
    stream_words = words;
    if (boundary != body_start || span_end != span_words)
      fail($sformatf("bench: the stream locks at sample %0d with its span ending in word %0d, planned %0d and %0d",
                     boundary, span_end, body_start, span_words));
  endtask

  task automatic place_stale_settings(int at, int tones [8]);
    place_access(at, 1, PILOT_TONES_0, {8'(tones[3]), 8'(tones[2]), 8'(tones[1]), 8'(tones[0])});
    place_access(at + 1, 1, PILOT_TONES_1, {8'(tones[7]), 8'(tones[6]), 8'(tones[5]), 8'(tones[4])});
    place_access(at + 2, 1, LOOP_GAIN, 32'h0000_0602);
    for (int i = 0; i < 4; i++) place_access(at + 3 + i, 1, TRAINING + 8'(i), training_bits[32*i +: 32]);
    place_access(at + 8, 1, CONTROL, 32'h1);
  endtask

  // Nine windows of a lock wait in the FFT over a block reset and come back
  // back to back once the block runs, while the next lock's first window
  // starts before the last of them is back. The old windows with the new
  // lock's first sequence number must not take the restart mark. The second stream
  // lies 0.45 sample later than the first, which would show in the rotation of
  // a first symbol measured against an old one. Cycles are given for a run
  // that starts here, from the power-on reset. Otherwise the case starts with
  // por_n low in mid-traffic, which empties the FFT, and every cycle moves by
  // the cycle of that reset.
  task automatic stale_windows(bit standalone);
    int tones [8];
    Symbol first, own;
    int base, rotation, write_at, cleared;
    string reset_kind;

    tones = '{3, 29, 61, 95, 140, 171, 208, 241};
    boundary_sample = 336;

    // first lock, first beat in 276
    if (standalone) begin
      watchdog_cycles = 4000;
      epoch_boundary[0] = 336;
      reset_length = 11;
      synthesize_stream(260, 336, 0.0, tones);
      check_stream_lock(336, 30);
    end else begin
      block_reset(11, 1);
      watchdog_cycles = reset_low + 4000;
      synthesize_stream(260, 336, 0.0, tones);
      check_stream_lock(336, 30);
      epoch_boundary[epoch] = 336;
      stream_skip = 0;
    end
    while (phase_rise < 0) tick();
    base = phase_rise - 13;

    // writes around the end of the reset: the first is ignored, the next is read back
    place_access(phase_rise + 14, 1, PILOT_TONES_0, 32'h0f0e_0d0c);
    place_access(phase_rise + 15, 1, PILOT_TONES_0, 32'h0b0a_0908);
    place_access(phase_rise + 16, 0, PILOT_TONES_0, '0);
    place_stale_settings(30 + base, tones);
    release_from_reset(11);
    fft_delay = 299;
    play_start = 203 + base;
    wait_windows(epoch, 1);
    own = symbols[symbols.size() - 1];
    if (epoch_first_window[epoch] != 276 + base)
      fail($sformatf("bench: first beat of lock %0d in cycle %0d, planned %0d", epoch, epoch_first_window[epoch], 276 + base));

    // REACQUIRE in window 12's first beat
    place_access(672 + base, 1, CONTROL, 32'h3);
    wait_until(680 + base);
    play_word = -1;
    play_start = NEVER;
    wait_symbol_out(own);
    rotation = rotation_seen(own, 256);
    reset_kind = standalone ? "power-on" : "por_n";
    $display("%0d: first symbol of lock %0d after the %s reset leaves with R = %0d", cycle, own.epoch, reset_kind, rotation);
    if (rotation != 0)
      fail($sformatf("first symbol of lock %0d after the reset leaves with R = %0d, not as the new reference (R = 0)",
                     own.epoch, rotation));

    // block reset with nine windows
    wait_until(738 + base);
    block_reset(4);
    if (reset_low != 738 + base) fail($sformatf("bench: rst_n low in cycle %0d, planned %0d", reset_low, 738 + base));
    if (symbols.size() != 9) fail($sformatf("bench: %0d windows in the FFT at the block reset, planned 9", symbols.size()));
    foreach (symbols[i])
      if (symbols[i].tag[1:0] != 2'(i)) fail($sformatf("bench: old window %0d has tag %h", i, symbols[i].tag));

    // second lock, first beat in 831
    synthesize_stream(260, 336, 0.45, tones);
    check_stream_lock(336, 30);
    while (phase_rise < 0) tick();
    play_start = phase_rise + 14;
    place_stale_settings(phase_rise + 16, tones);
    fft_hold_until = phase_rise + 27;
    fft_spacing = 32;
    wait_windows(epoch, 1);
    first = symbols[symbols.size() - 1];
    if (epoch_first_window[epoch] != 831 + base)
      fail($sformatf("bench: first beat of lock %0d in cycle %0d, planned %0d", epoch, epoch_first_window[epoch], 831 + base));
    while (symbols[8].first_cycle < 0) tick();
    fft_spacing = 33;
    for (int i = 0; i < 9; i++)
      if (symbols[i].first_cycle != 771 + base + 32 * i)
        fail($sformatf("bench: old type 1 beat %0d in cycle %0d, planned %0d", i, symbols[i].first_cycle, 771 + base + 32 * i));

    // LOOP_RESTART once the old windows are back, in the FFT's idle cycles
    while (symbols[8].last_cycle < 0) tick();
    write_at = cycle + 2;
    place_access(write_at, 1, CONTROL, 32'h5);
    place_access(write_at + 2, 0, STATUS, '0);
    $display("%0d: old type 1 beats in cycles %0d %0d %0d %0d %0d %0d %0d %0d %0d, lock %0d's first beat in cycle %0d",
             cycle, symbols[0].first_cycle, symbols[1].first_cycle, symbols[2].first_cycle, symbols[3].first_cycle,
             symbols[4].first_cycle, symbols[5].first_cycle, symbols[6].first_cycle, symbols[7].first_cycle,
             symbols[8].first_cycle, epoch, epoch_first_window[epoch]);
    while (first.last_cycle < 0) tick();
    status_after(first);
    foreach (status_by_issue[c])
      if (c >= write_at + 2 && c <= first.last_cycle + 29 && !status_by_issue[c][2])
        fail($sformatf("STATUS read at cycle %0d shows no wait for the LOOP_RESTART at cycle %0d, before the first symbol of lock %0d (last tone beat at cycle %0d) was measured",
                       c, write_at, epoch, first.last_cycle));
    cleared = clear_read(first.last_cycle + 30, first.last_cycle + 45);
    if (cleared == NEVER)
      fail($sformatf("LOOP_RESTART at cycle %0d still waits 45 cycles after the last tone beat of the first symbol of lock %0d",
                     write_at, epoch));

    // the new reference, then the loop holds still
    wait_symbol_out(first);
    rotation = rotation_seen(first, 256);
    $display("%0d: first symbol of lock %0d (type 1 beat in cycle %0d) leaves with R = %0d; RESTART_WAIT 0 from the read at cycle %0d",
             cycle, epoch, first.first_cycle, rotation, cleared);
    if (rotation != 0)
      fail($sformatf("first symbol of lock %0d (type 1 beat in cycle %0d) leaves with R = %0d, not as the new reference (R = 0)",
                     epoch, first.first_cycle, rotation));
    for (int i = 1; i <= 3; i++) begin
      wait_symbol_out(symbols[first.id + i]);
      rotation = rotation_seen(symbols[first.id + i], 8);
      if (rotation == NEVER) fail($sformatf("window %0d of lock %0d, with no drift, leaves rotated by more than 8 from R = 0", i, epoch));
    end
    finish_run();
  endtask

  initial begin
    string path;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    case (test_name)
      "drift_later", "reacquire", "loop_restart", "qtr_reset", "double_restart": case_name = "drift_later";
      "drift_earlier": case_name = "drift_earlier";
      default: case_name = "nodrift";
    endcase

    foreach (stream[i]) stream[i] = '0;
    foreach (params[i]) params[i] = '0;
    foreach (eq_file[i]) eq_file[i] = 'x;
    foreach (capture_cycle[i]) capture_cycle[i] = -1;
    foreach (slot_free[i]) slot_free[i] = 0;
    foreach (first_phase_seen[i]) first_phase_seen[i] = 0;
    foreach (last_phase_seen[i]) last_phase_seen[i] = 0;
    reset_model();
    epoch = -1;
    start_epoch(0);
    begin_loop();
    fft_current = null;
    fft_busy = 0;

    $readmemh("tests/cases/twiddle.hex", twiddle);
    path = {"tests/cases/", case_name, ".phy.hex"};
    $readmemh(path, stream);
    path = {"tests/cases/", case_name, ".params.hex"};
    $readmemh(path, params);
    if (test_name == "workload") $readmemh("tests/cases/nodrift.eq.hex", eq_file);
    stream_words = int'(params[0]);
    boundary_sample = int'(params[1]);
    epoch_boundary[0] = boundary_sample;
    fft_limit = 1 + int'(params[6]);
    if (stream_words <= 0 || stream_words > 4096) begin
      fail($sformatf("%s.params.hex gives %0d stream words", case_name, stream_words));
      $finish;
    end
    $display("test %s on %s: %0d words, boundary %0d, %0d data symbols", test_name, case_name, stream_words,
             boundary_sample, params[6]);

    case (test_name)
      "workload", "drift_later", "drift_earlier": run_stream();
      "block_reset": run_block_reset();
      "reacquire": run_reacquire();
      "loop_restart": run_loop_restart();
      "config": run_config();
      "cadence": run_cadence();
      "frames": run_frames();
      "half_reset": run_half_reset();
      "qtr_reset": run_qtr_reset();
      "double_restart": run_double_restart();
      "acquisition": run_acquisition();
      "stale_windows": stale_windows(1);
      default: begin
        fail($sformatf("unknown test %s", test_name));
        $finish;
      end
    endcase
  end

endmodule
