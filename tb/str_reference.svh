`ifndef STR_REFERENCE_SVH
`define STR_REFERENCE_SVH

// bit-exact arithmetic of doc/plan.rst, shared by the scoreboard

localparam int CORDIC_ANGLE [14] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1};

function automatic int wrap_bits(int value, int bits);
  int shift;
  shift = 32 - bits;
  return (value <<< shift) >>> shift;
endfunction

function automatic int saturate12(longint value);
  if (value > 2047) return 2047;
  if (value < -2048) return -2048;
  return int'(value);
endfunction

function automatic int tone_i(logic [23:0] tone);
  return int'($signed(tone[11:0]));
endfunction

function automatic int tone_q(logic [23:0] tone);
  return int'($signed(tone[23:12]));
endfunction

// vectoring cordic: phase of (i, q) in 2^-16 turn
function automatic int vector_angle(int i_value, int q_value);
  int x, y, z, x_shift, y_shift;

  if (i_value < 0) begin
    x = -i_value;
    y = -q_value;
    z = 32768;
  end else begin
    x = i_value;
    y = q_value;
    z = 0;
  end
  x = wrap_bits(x, 14);
  y = wrap_bits(y, 14);

  for (int i = 0; i < 14; i++) begin
    x_shift = x >>> i;
    y_shift = y >>> i;
    if (y >= 0) begin
      x = wrap_bits(x + y_shift, 14);
      y = wrap_bits(y - x_shift, 14);
      z = z + CORDIC_ANGLE[i];
    end else begin
      x = wrap_bits(x - y_shift, 14);
      y = wrap_bits(y + x_shift, 14);
      z = z - CORDIC_ANGLE[i];
    end
  end
  return z & 32'hffff;
endfunction

// rotation cordic: tone turned by +phase, gain corrected and saturated
function automatic logic [23:0] rotate_tone(logic [23:0] tone, int phase);
  int i_value, q_value, x, y, z, x_shift, y_shift, i_out, q_out;

  i_value = tone_i(tone);
  q_value = tone_q(tone);
  case ((phase >> 14) & 3)
    0: begin x = i_value;  y = q_value;  end
    1: begin x = -q_value; y = i_value;  end
    2: begin x = -i_value; y = -q_value; end
    default: begin x = q_value; y = -i_value; end
  endcase
  x = wrap_bits(x * 4, 16);
  y = wrap_bits(y * 4, 16);
  z = phase & 16'h3fff;

  for (int i = 0; i < 14; i++) begin
    x_shift = x >>> i;
    y_shift = y >>> i;
    if (z >= 0) begin
      x = wrap_bits(x - y_shift, 16);
      y = wrap_bits(y + x_shift, 16);
      z = wrap_bits(z - CORDIC_ANGLE[i], 16);
    end else begin
      x = wrap_bits(x + y_shift, 16);
      y = wrap_bits(y - x_shift, 16);
      z = wrap_bits(z + CORDIC_ANGLE[i], 16);
    end
  end

  i_out = saturate12((longint'(x) * 2487 + 8192) >>> 14);
  q_out = saturate12((longint'(y) * 2487 + 8192) >>> 14);
  return {q_out[11:0], i_out[11:0]};
endfunction

class Symbol;
  int id;
  int epoch;
  int index;
  logic [3:0] tag;
  int window_start;
  int window_end;
  int start_lag;
  logic [7:0] samples [512];
  logic [23:0] tones [256];
  int ready_cycle;
  int first_cycle;
  int last_cycle;
  int beats_sent;
  int next_beat_cycle;
  int abort_after;
  bit hold_last;
  int gap_beat;
  bit gap_access;
  logic [39:0] gap_payload;
  bit gap_is_write;
  bit discarded;
  bit marked;
  bit mark_optional;
  bit restart_first;
  real delay;
  logic [63:0] pilot_set;
  int kp_shift;
  int ki_shift;
  logic [191:0] eq_seen [32];
  int eq_beats;

  function new();
    id = -1;
    epoch = 0;
    index = 0;
    tag = '0;
    window_start = 0;
    window_end = 0;
    start_lag = 0;
    ready_cycle = 0;
    first_cycle = -1;
    last_cycle = -1;
    beats_sent = 0;
    next_beat_cycle = 0;
    abort_after = -1;
    hold_last = 0;
    gap_beat = -1;
    gap_access = 0;
    gap_payload = '0;
    gap_is_write = 0;
    discarded = 0;
    marked = 0;
    mark_optional = 0;
    restart_first = 0;
    delay = 0.0;
    pilot_set = '0;
    kp_shift = 0;
    ki_shift = 0;
    eq_beats = 0;
  endfunction

  function int slip();
    if (!tag[2]) return 0;
    return tag[3] ? -1 : 1;
  endfunction
endclass

// Restart mark of a symbol as it completes: 0 none, 1 taken, 2 either.
// Only a symbol of the lock that armed the mark takes it, with that lock's
// first sequence number, so an older symbol in the FFT never does. The first
// symbol of a lock that was lost before it completed may or may not be a
// reference, and a later lock's restart does not wait for it.
function automatic int mark_outcome(Symbol s, int lock, bit lock_current, bit mark_open, logic [1:0] mark_sequence);
  if (!mark_open || s.epoch != lock || s.tag[1:0] != mark_sequence) return 0;
  return lock_current ? 1 : 2;
endfunction

// one equalizer beat: tones 8b to 8b+7 turned by k * r_applied
function automatic logic [191:0] equalizer_beat(Symbol s, int beat, int r_applied);
  logic [191:0] data;
  int k;

  for (int j = 0; j < 8; j++) begin
    k = 8 * beat + j;
    data[24*j +: 24] = rotate_tone(s.tones[k], (k * r_applied) & 16'hffff);
  end
  return data;
endfunction

// one hypothesis of the pilot estimator and phase accumulator
class LoopState;
  int tau;
  int rho;
  int r_applied;
  int theta_ref [8];
  bit fresh;
  bit restart_pending;
  int restart_seen;
  int bank_symbol [$];
  int bank_epoch [$];
  int bank_last [$];
  int bank_tau_before [$];
  int bank_tau_mid [$];
  int bank_tau [$];
  int bank_kind [$];

  function new();
    tau = 0;
    rho = 0;
    r_applied = 0;
    foreach (theta_ref[i]) theta_ref[i] = 0;
    fresh = 1;
    restart_pending = 0;
    restart_seen = -1;
  endfunction

  function LoopState copy();
    LoopState other;
    other = new();
    other.tau = tau;
    other.rho = rho;
    other.r_applied = r_applied;
    other.theta_ref = theta_ref;
    other.fresh = fresh;
    other.restart_pending = restart_pending;
    other.restart_seen = restart_seen;
    other.bank_symbol = bank_symbol;
    other.bank_epoch = bank_epoch;
    other.bank_last = bank_last;
    other.bank_tau_before = bank_tau_before;
    other.bank_tau_mid = bank_tau_mid;
    other.bank_tau = bank_tau;
    other.bank_kind = bank_kind;
    return other;
  endfunction

  function bit same(LoopState other);
    if (tau != other.tau || rho != other.rho || r_applied != other.r_applied) return 0;
    if (fresh != other.fresh || restart_pending != other.restart_pending) return 0;
    if (restart_seen != other.restart_seen) return 0;
    foreach (theta_ref[i]) if (theta_ref[i] != other.theta_ref[i]) return 0;
    return 1;
  endfunction

  function void record(Symbol s, int kind, int tau_before, int tau_mid);
    bank_symbol.push_back(s.id);
    bank_epoch.push_back(s.epoch);
    bank_last.push_back(s.last_cycle);
    bank_tau_before.push_back(tau_before);
    bank_tau_mid.push_back(tau_mid);
    bank_tau.push_back(tau);
    bank_kind.push_back(kind);
  endfunction

  // restart mark or first bank after a domain reset: the new reference
  function void reference(Symbol s);
    int tau_before;
    tau_before = tau;
    for (int i = 0; i < 8; i++) begin
      logic [23:0] pilot;
      pilot = s.tones[s.pilot_set[8*i +: 8]];
      theta_ref[i] = vector_angle(tone_i(pilot), tone_q(pilot));
    end
    tau = 0;
    rho = 0;
    r_applied = 0;
    fresh = 0;
    restart_pending = 0;
    record(s, 1, tau_before, 0);
  endfunction

  // steps 1 and 3 to 8
  function void track(Symbol s);
    int theta, k, r_prior, residual, error_sum, error, tau_before, tau_mid;
    tau_before = tau;
    tau = tau - s.slip() * (1 << 24);
    tau_mid = tau;
    r_prior = (tau + 65536) >>> 17;
    error_sum = 0;
    for (int i = 0; i < 8; i++) begin
      logic [23:0] pilot;
      k = int'(s.pilot_set[8*i +: 8]);
      pilot = s.tones[k];
      theta = vector_angle(tone_i(pilot), tone_q(pilot));
      residual = wrap_bits(theta + k * r_prior - theta_ref[i], 16);
      error_sum = error_sum + k * residual;
    end
    error = -error_sum;
    rho = rho + (error >>> s.ki_shift);
    tau = tau + rho + (error >>> s.kp_shift);
    r_prior = (tau + 65536) >>> 17;
    r_applied = r_prior & 32'h0000ffff;
    record(s, 0, tau_before, tau_mid);
  endfunction

  // a bank cut by a loop restart: no result, the state is cleared
  function void cut(Symbol s);
    int tau_before;
    tau_before = tau;
    tau = 0;
    rho = 0;
    fresh = 1;
    restart_pending = 0;
    record(s, 2, tau_before, 0);
  endfunction
endclass

`endif
