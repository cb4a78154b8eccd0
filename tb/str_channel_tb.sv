`timescale 1ns/1ps

`include "str_reference.svh"

module str_channel_tb;

  localparam int NEVER = 32'h3fffffff;
  localparam int CORR_WINDOW = 128;
  localparam int EPOCHS = 1024;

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
  int  reset_length = 0;
  bit  previous_phase = 0;
  int  era = 0;

  // phy
  int  play_start = -1;
  int  play_word = -1;
  int  play_end = NEVER;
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
  logic [1:0] last_sequence = '0;
  int         previous_lag = 0;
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
  Symbol fft_current;
  bit    fft_busy = 0;
  bit    fft_open_aborted = 0;
  int    fft_last_first = -1000;
  int    fft_last_last = -1000;
  int    slot_free [4];
  int    fft_limit = NEVER;
  bit    fft_stop = 0;
  int    fft_hold_until = -1;
  int    fft_start_hold_until = -1;
  bit    hold_cycles [int];
  int    fft_delay = 4;
  bit    fft_varying = 0;
  int    orphan_request = 0;
  bit    idle_junk = 1;

  // equalizer expectations
  Symbol    eq_pending [$];
  LoopState hypotheses [$];
  int       eq_first [int];
  int       eq_symbols_done = 0;
  int       equalizer_checked = 0;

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
      i_value = saturate12((sum_c + 4096) >>> 13);
      q_value = saturate12((-sum_s + 4096) >>> 13);
      s.tones[k] = {q_value[11:0], i_value[11:0]};
    end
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

  // slip met by a loop restart
  function automatic void resolve_restart(int r, output int tagged_symbol, output bit certain);
    int w, e, low, high, last;
    w = restart_write[r];
    e = epoch_at(w);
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

    // restart wait
    foreach (restart_write[i]) begin
      int w, tagged_symbol;
      bit certain;
      w = restart_write[i];
      if (c < w) continue;
      state = 0;
      resolve_restart(i, tagged_symbol, certain);
      if (tagged_symbol < 0) begin
        if (c <= w + 3) state = 2;
      end else begin
        last = symbols[tagged_symbol].last_cycle;
        if (certain) begin
          if (c <= w + 1) state = 2;
          else if (last < 0 || c < last) state = 1;
          else if (c <= last + 46) state = 2;
        end else if (last < 0 || c <= last + 46) begin
          state = 2;
        end
      end
      foreach (reacquire_write[j]) begin
        if (reacquire_write[j] >= w && c >= reacquire_write[j] && state != 0) state = (c <= reacquire_write[j] + 6) ? 2 : 0;
      end
      if (state == 1) value[2] = 1;
      if (state == 2) either[2] = 1;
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
        may_one &= 32'h0000_0f07;
        may_zero |= ~32'h0000_0f07;
        if ((r.data & ~may_one) != 0 || (~r.data & ~may_zero) != 0)
          fail($sformatf("STATUS read at cycle %0d returned %08h; bits that may be 1: %08h, may be 0: %08h",
                         r.issue, r.data, may_one, may_zero & 32'h0000_0f07));
        if (r.data[2]) restart_wait_seen++;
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
    int e, slip, spacing, expected, lag;
    Symbol s;
    e = epoch;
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
    if (!have_sequence && fft_tx_tag[1:0] != 2'd0)
      fail($sformatf("first window after the block reset has sequence %0d", fft_tx_tag[1:0]));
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
      end
      if (epoch_catchup[e]) begin
        if (previous_lag < 112 - 16) fail($sformatf("still catching up with a lag of %0d", previous_lag));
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
    previous_lag = lag - window_position;
    epoch_last_start[e] = cycle;
    epoch_position[e] = window_position;

    s = new();
    s.id = symbols.size();
    s.epoch = e;
    s.index = epoch_windows[e];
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

  task automatic observe_windows();
    bit stale;
    logic [7:0] expected;
    if (cycle >= blank_from && cycle <= blank_until) begin
      window_open = 0;
      return;
    end
    if (cycle < quiet_from) return;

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

    if (window_beats == 32) begin
      window_open = 0;
      last_window_end = cycle;
      window_symbol.window_end = cycle;
      if (!fft_stop && !reset_request && window_symbol.index < fft_limit) begin
        transform(window_symbol);
        window_symbol.ready_cycle = cycle + 1 + fft_delay;
        fft_queue.push_back(window_symbol);
      end
    end
  endtask

  function automatic int expected_spacing(int accumulator);
    if (accumulator >= 16) return 35;
    if (accumulator <= -16) return 33;
    return 34;
  endfunction

  // estimator hypotheses for one symbol that left on the equalizer bus
  task automatic evaluate_symbol(Symbol s);
    LoopState next [$];
    LoopState h, candidate;
    int lowest, highest, in_flight, last, bad_beat, first_bad;
    bit allow_track, allow_cut, allow_reference, certain, ok, kept;
    logic [191:0] expected, first_expected;
    bit match_by_rate [int];

    last = s.last_cycle;
    in_flight = -1;
    certain = 0;
    lowest = 0;
    highest = NEVER;
    if (restart_write.size() > 0) begin
      int r;
      r = restart_write.size() - 1;
      resolve_restart(r, in_flight, certain);
      lowest = restart_write[r] + 1;
      highest = restart_write[r] + 4;
      if (in_flight >= 0) begin
        int tagged_last;
        tagged_last = symbols[in_flight].last_cycle;
        highest = tagged_last < 0 ? NEVER : tagged_last + 46;
        if (certain && tagged_last >= 0) lowest = tagged_last + 1;
      end
    end

    // a symbol that completed after a loop restart had acted is the first bank after it
    if (s.restart_first) begin
      restart_checks++;
      ok = 1;
      foreach (hypotheses[i]) if ((hypotheses[i].r_applied & 16'hffff) == 0) ok = 0;
      if (ok) restart_checks_decisive++;
    end

    first_bad = -1;
    foreach (hypotheses[i]) begin
      h = hypotheses[i];
      allow_track = 0;
      allow_cut = 0;
      allow_reference = 0;
      if (s.marked || h.fresh) begin
        allow_reference = 1;
      end else if (h.restart_pending) begin
        if (certain && in_flight >= 0 && s.id <= in_flight) begin
          allow_track = 1;
        end else if (last > highest + 12) begin
          allow_reference = 1;
        end else begin
          allow_track = last + 1 < highest;
          allow_cut = s.id != in_flight && highest > last + 1 && lowest <= last + 40;
          allow_reference = s.id != in_flight && lowest <= last + 40;
        end
      end else begin
        allow_track = 1;
      end
      if (s.restart_first) begin
        allow_track = 0;
        allow_cut = 0;
        allow_reference = 1;
      end

      for (int option = 0; option < 3; option++) begin
        if (option == 0 && !allow_track) continue;
        if (option == 1 && !allow_cut) continue;
        if (option == 2 && !allow_reference) continue;
        candidate = h.copy();
        if (option == 0) candidate.track(s);
        if (option == 1) candidate.cut(s);
        if (option == 2) candidate.reference(s);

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
      fail($sformatf("equalizer symbol (window %0d of lock %0d, tag %h, last tone beat at cycle %0d) beat %0d at cycle %0d: %048h, expected %048h",
                     s.index, s.epoch, s.tag, s.last_cycle, first_bad, s.last_cycle + 60 + first_bad,
                     s.eq_seen[first_bad], first_expected));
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

  // drivers

  task automatic drive_reset();
    if (reset_request && rst_n) begin
      rst_n = 0;
      reset_low = cycle;
      blank_from = cycle + 2;
      blank_until = cycle + 3;
      quiet_from = cycle + 4;
      phase_rise = -1;
      return;
    end
    if (!rst_n && cycle - reset_low >= reset_length && reset_length > 0) begin
      rst_n = 1;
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
    if (mark_pending && s.tag[1:0] == mark_sequence) begin
      s.marked = 1;
      mark_pending = 0;
      epoch_marked[epoch] = s.id;
    end
    fft_last_last = cycle;
    slot_free[s.tag[1:0]] = cycle + 101;
    returns_completed++;
    eq_pending.push_back(s);
    fft_current = null;
    fft_busy = 0;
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
    held = cycle < fft_hold_until || hold_cycles.exists(cycle) || reset_request || !rst_n;

    if (!fft_busy && fft_queue.size() > 0 && !held && !fft_stop && cycle >= fft_start_hold_until) begin
      s = fft_queue[0];
      if (cycle >= s.ready_cycle && cycle >= fft_last_first + 33 && cycle > fft_last_last && cycle >= slot_free[s.tag[1:0]]) begin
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
      observe_equalizer();
      decide_reads();
      process_deferred(0);
      drive_reset();
      drive_phy();
      drive_return();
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

  // block reset in the middle of whatever is running
  task automatic block_reset(int length);
    drain_accesses();
    process_deferred(1);
    era_checks();
    reset_request = 1;
    reset_length = length;
    tick();
    while (rst_n) tick();
    while (cycle < reset_low + 1) tick();
    fft_queue.delete();
    fft_current = null;
    fft_busy = 0;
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
    $display("%0d: rst_n low", cycle);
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
    $display("%0d: %0d equalizer symbols checked, %0d reads answered, %0d dropped, %0d ignored in reset",
             cycle, equalizer_checked, reads_answered, reads_dropped, reads_ignored);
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

  task automatic run_block_reset();
    int rise;
    junk_valid = 1;
    start_block(1, params[3], params[4], params[5]);
    wait_lock_and_check();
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
    program_block(params[3], params[4], params[5]);
    wait_lock_and_check();
    wait_windows(epoch, 50);
    read_register(STATUS);
    read_register(SLIP_COUNT);
    fft_limit = 50;
    finish_run();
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

  task automatic run_reacquire();
    int k, w, e_old, lock_delay;
    start_block(0, params[3], params[4], params[5]);
    wait_lock_and_check();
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
    play_start = w + 40;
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

  task automatic run_half_reset();
    start_block(0, params[3], params[4], params[5]);
    wait_lock_and_check();
    wait_windows(epoch, 8);
    half_reset_at(0);
    wait_windows(epoch, 6);
    half_reset_at(1);
    wait_windows(epoch, 24);
    read_register(SLIP_COUNT);
    fft_limit = 24;
    finish_run();
  endtask

  // clk_qtr domain reset alone

  // LOOP_RESTART written 1 to 3 cycles before a symbol's last tone beat, with
  // that beat at each clk_qtr phase. The restart acts before the symbol is
  // complete, so its bank is the first after the restart and must become the
  // new reference, also where it waits for the reset to end.
  task automatic run_qtr_reset();
    Symbol s;
    int w, last, target;

    start_block(0, params[3], params[4], params[5]);
    wait_lock_and_check();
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
    finish_run();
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

  initial begin
    string path;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    case (test_name)
      "drift_later", "reacquire", "loop_restart", "qtr_reset": case_name = "drift_later";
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
      "acquisition": run_acquisition();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        $finish;
      end
    endcase
  end

endmodule
