module window_ctrl (
  input  logic        clk,
  input  logic        rst,
  input  logic        locked,
  input  logic [11:0] boundary,
  input  logic [6:0]  write_row,
  input  logic [1:0]  resume_sequence,
  input  logic        half_phase,
  input  logic        slip_toggle,
  input  logic        slip_direction,
  input  logic        result_toggle,
  input  logic [1:0]  result_sequence,
  input  logic        result_slip,
  input  logic        result_restart,
  input  logic        result_lock,
  output logic        read_enable,
  output logic [11:0] read_address,
  output logic        beat_valid,
  output logic        beat_last,
  output logic        window_start,
  output logic [3:0]  beat_tag,
  output logic        slip_in_flight,
  output logic        restart_pending,
  output logic        result_event,
  output logic        restart_arm,
  output logic [1:0]  restart_sequence,
  output logic        lock_number,
  output logic [15:0] slips_later,
  output logic [15:0] slips_earlier,
  output logic        lag_error
);

  logic        locked_seen;
  logic        lock_rise;
  logic        launch;
  logic        take;
  logic        in_window;
  logic [5:0]  cycle_count;
  logic [1:0]  spacing_code;
  logic        last_beat;
  logic        decide;

  logic [11:0] window_base;
  logic [11:0] base_step;
  logic        window_slip;
  logic        window_direction;
  logic [1:0]  window_sequence;
  logic [1:0]  window_count;
  logic [1:0]  next_sequence;

  logic        slip_toggle_seen;
  logic        slip_event;
  logic        slip_accept;
  logic        slip_pending;
  logic        pending_direction;
  logic [1:0]  slip_sequence;
  logic        flight_state;
  logic        flight_next;

  logic [1:0]  core_phase;
  logic        qtr_edge_next;

  logic        result_toggle_seen;
  logic        slip_result;
  logic        restart_result;

  logic [11:0] start_address;
  logic [7:0]  written_count;
  logic [7:0]  start_count;
  logic [11:0] lag;
  logic        lag_small;
  logic        lag_bad;
  logic        catch_up;
  logic        catch_up_next;
  logic signed [5:0] accumulator;
  logic signed [5:0] accumulator_next;
  logic signed [5:0] window_shift;

  // lock and window start
  assign lock_rise = locked & ~locked_seen;
  assign last_beat = cycle_count == 6'd31;
  assign launch = lock_rise | (locked_seen & locked & cycle_count == {4'b1000, spacing_code});
  assign take = launch & ~lock_rise & slip_pending;
  assign next_sequence = window_count + 2'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      locked_seen <= 1'b0;
      window_start <= 1'b0;
    end else begin
      locked_seen <= locked;
      window_start <= launch;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_window <= 1'b0;
      cycle_count <= 6'd0;
    end else if (launch) begin
      in_window <= 1'b1;
      cycle_count <= 6'd0;
    end else begin
      if (last_beat) begin
        in_window <= 1'b0;
      end
      cycle_count <= cycle_count + 6'd1;
    end
  end

  // window pointer and slip
  // The base steps 16 per beat and, at the last beat, on to the next nominal
  // start: 544 - 496 = 48 plus this window's slip.
  always_comb begin
    if (!last_beat) begin
      base_step = 12'd16;
    end else if (!window_slip) begin
      base_step = 12'd48;
    end else if (window_direction) begin
      base_step = 12'd47;
    end else begin
      base_step = 12'd49;
    end
  end

  always_ff @(posedge clk) begin
    if (lock_rise) begin
      window_base <= boundary;
    end else if (in_window) begin
      window_base <= window_base + base_step;
    end
  end

  // window count and tag
  always_ff @(posedge clk) begin
    if (rst) begin
      window_slip <= 1'b0;
      window_direction <= 1'b0;
      window_sequence <= 2'd0;
      window_count <= resume_sequence;
    end else if (launch) begin
      window_slip <= take;
      window_direction <= take & pending_direction;
      window_sequence <= window_count;
      window_count <= next_sequence;
    end
  end

  assign read_address = window_base + {{11{window_direction}}, window_slip};
  assign read_enable = in_window;
  assign beat_valid = in_window;
  assign beat_last = in_window & last_beat;
  assign beat_tag = {window_direction, window_slip, window_sequence};

  // slip events from the estimator
  assign slip_event = slip_toggle ^ slip_toggle_seen;
  // restart_pending rises only at the end of the lock's first cycle, so that
  // cycle is excluded through locked_seen
  assign slip_accept = slip_event & locked & locked_seen & ~restart_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      slip_toggle_seen <= 1'b0;
      result_toggle_seen <= 1'b0;
    end else begin
      slip_toggle_seen <= slip_toggle;
      result_toggle_seen <= result_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !locked) begin
      slip_pending <= 1'b0;
    end else if (slip_accept) begin
      slip_pending <= 1'b1;
    end else if (take) begin
      slip_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (slip_accept) begin
      pending_direction <= slip_direction;
    end
  end

  // results from the estimator
  // a pending slip ignores results: the sequence of its window is recorded
  // only when a window takes it
  assign result_event = result_toggle ^ result_toggle_seen;
  assign slip_result = result_event & result_slip & ~slip_pending & (result_sequence == slip_sequence);
  assign restart_result = result_event & result_restart & (result_lock == lock_number);

  // divided clock phase
  // the core reset is released at a rising edge of clk_qtr, so core_phase is
  // 0 in every cycle that ends at one
  always_ff @(posedge clk) begin
    if (rst) begin
      core_phase <= 2'd0;
    end else begin
      core_phase <= core_phase + 2'd1;
    end
  end

  assign qtr_edge_next = core_phase == 2'd0;

  // slip in flight
  // pilot_est samples the flag on clk_qtr, so a change that would land on a
  // rising edge of clk_qtr is held one cycle in flight_state
  always_comb begin
    if (!locked) begin
      flight_next = 1'b0;
    end else if (slip_accept) begin
      flight_next = 1'b1;
    end else if (slip_result) begin
      flight_next = 1'b0;
    end else begin
      flight_next = flight_state;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flight_state <= 1'b0;
      slip_in_flight <= 1'b0;
    end else begin
      flight_state <= flight_next;
      if (!qtr_edge_next) begin
        slip_in_flight <= flight_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      slip_sequence <= window_count;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      restart_pending <= 1'b0;
      restart_arm <= 1'b0;
      restart_sequence <= 2'd0;
      lock_number <= 1'b0;
    end else begin
      restart_arm <= lock_rise;
      if (lock_rise) begin
        restart_pending <= 1'b1;
        restart_sequence <= window_count;
        lock_number <= !lock_number;
      end else if (restart_result || !locked) begin
        restart_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slips_later <= 16'd0;
      slips_earlier <= 16'd0;
    end else if (take) begin
      if (pending_direction) begin
        slips_earlier <= slips_earlier + 16'd1;
      end else begin
        slips_later <= slips_later + 16'd1;
      end
    end
  end

  // lag at each window start
  // These stages run every cycle and are read three cycles after a start, so
  // they carry no enable.
  // The count is taken in the launch cycle, while the lock still holds, and
  // stepped by 16 to the first read. A REACQUIRE can reset write_row at the
  // edge between the two.
  always_ff @(posedge clk) begin
    start_address <= read_address;
    written_count <= {write_row, ~half_phase};
    start_count <= written_count + 8'd1;
    lag <= {start_count, 4'd0} - start_address;
    lag_small <= lag < 12'd112;
    lag_bad <= (lag < 12'd80) | (lag > 12'd3968);
  end

  // spacing to the next start
  // While catching up the accumulator takes each window's own slip alone. The
  // lag that ends the catch-up already holds every earlier slip, so the steady
  // lag stays within 16 samples of that lag before its own slip.
  assign decide = in_window & (cycle_count == 6'd3);
  assign catch_up_next = catch_up & ~lag_small;
  assign window_shift = {{5{window_direction}}, window_slip};
  assign accumulator_next = accumulator + window_shift;

  always_ff @(posedge clk) begin
    if (rst || !locked) begin
      catch_up <= 1'b0;
    end else if (lock_rise) begin
      catch_up <= 1'b1;
    end else if (decide) begin
      catch_up <= catch_up_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      accumulator <= 6'sd0;
      spacing_code <= 2'd1;
      lag_error <= 1'b0;
    end else begin
      lag_error <= decide & lag_bad;
      if (decide) begin
        if (catch_up) begin
          spacing_code <= catch_up_next ? 2'd0 : 2'd1;
          accumulator <= window_shift;
        end else if (accumulator_next >= 6'sd16) begin
          spacing_code <= 2'd2;
          accumulator <= accumulator_next - 6'sd16;
        end else if (accumulator_next <= -6'sd16) begin
          spacing_code <= 2'd0;
          accumulator <= accumulator_next + 6'sd16;
        end else begin
          spacing_code <= 2'd1;
          accumulator <= accumulator_next;
        end
      end
    end
  end

  // design invariants
  logic [6:0]  start_spacing;
  logic [3:0]  previous_tag;
  logic [11:0] previous_address;
  logic        previous_flight;
  logic        flight_at_qtr_edge;

  always_ff @(posedge clk) begin
    previous_tag <= beat_tag;
    previous_address <= read_address;
    previous_flight <= slip_in_flight;
    flight_at_qtr_edge <= !rst && qtr_edge_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      start_spacing <= 7'd0;
    end else if (launch) begin
      start_spacing <= 7'd1;
    end else if (start_spacing != 7'd127) begin
      start_spacing <= start_spacing + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      if (in_window && cycle_count != 6'd0) begin
        slip_fixed_in_window: assert (beat_tag == previous_tag && read_address == previous_address + 12'd16);
      end
      if (slip_accept) begin
        one_slip_in_flight: assert (!flight_state && !slip_pending);
      end
      if (take) begin
        slip_taken_in_flight: assert (flight_state);
      end
      if (flight_at_qtr_edge) begin
        flight_off_qtr_edge: assert (slip_in_flight == previous_flight);
      end
      if (launch && !lock_rise) begin
        window_spacing: assert (start_spacing >= 7'd33 && start_spacing <= 7'd35);
      end
      if (lock_rise) begin
        lock_after_window: assert (!in_window || last_beat);
      end
      if (restart_result && restart_pending && locked) begin
        restart_own_window: assert (result_sequence == restart_sequence);
      end
    end
  end

endmodule
