module clock_reset (
  input  logic clk_core,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic rst_n,
  input  logic por_n,
  input  logic reacquire,
  input  logic loop_restart,
  input  logic slip_in_flight,
  input  logic restart_pending,
  input  logic result_event,
  output logic clk_core_root,
  output logic clk_half_root,
  output logic clk_qtr_root,
  output logic rst_core,
  output logic rst_power_on,
  output logic rst_half,
  output logic rst_qtr,
  output logic half_phase,
  output logic phy_phase,
  output logic restart_wait
);

  logic       rst_n_seen;
  logic       por_n_seen;
  logic       half_divider;
  logic       quarter_divider;
  logic       half_clk;
  logic       qtr_clk;
  logic [3:0] release_count;
  logic       block_reset;
  logic [1:0] divider_phase;
  logic       half_edge_next;
  logic       qtr_edge_next;
  logic       reacquire_start;
  logic       reacquire_late;
  logic [1:0] reacquire_count;
  logic       restart_start;
  logic       restart_late;
  logic [2:0] restart_count;
  logic       restart_hold;
  logic       restart_go;
  logic       restart_due;

  // core root
  clock_mux u_core_mux (
    .functional_clk (clk_core),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk            (clk_core_root)
  );

  // the power-on reset is also a block reset
  always_ff @(posedge clk_core_root) begin
    rst_n_seen <= rst_n & por_n;
    por_n_seen <= por_n;
  end

  // dividers
  always_ff @(posedge clk_core_root) begin
    if (!rst_n_seen) begin
      half_divider <= 1'b0;
      quarter_divider <= 1'b0;
    end else begin
      half_divider <= ~half_divider;
      if (!half_divider) begin
        quarter_divider <= ~quarter_divider;
      end
    end
  end

  clock_buffer u_half_buf (
    .clk_in (half_divider),
    .clk    (half_clk)
  );

  clock_buffer u_qtr_buf (
    .clk_in (quarter_divider),
    .clk    (qtr_clk)
  );

  clock_mux u_half_mux (
    .functional_clk (half_clk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk            (clk_half_root)
  );

  clock_mux u_qtr_mux (
    .functional_clk (qtr_clk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk            (clk_qtr_root)
  );

  // phase of the half clock
  // Each copy toggles on its own output like the half divider, so that
  // synthesis keeps the pin copy, the window controller copy and the divider
  // as three registers.
  always_ff @(posedge clk_core_root) begin
    half_phase <= rst_n_seen & ~half_phase;
    phy_phase <= rst_n_seen & ~phy_phase;
  end

  // block reset release
  // The resets fall at the 16th core edge after the dividers start, one
  // cycle before the rising edge of clk_qtr where every domain first sees
  // them low.
  assign block_reset = ~rst_n_seen | (release_count != 4'd15);

  always_ff @(posedge clk_core_root) begin
    if (!rst_n_seen) begin
      release_count <= 4'd0;
    end else if (release_count != 4'd15) begin
      release_count <= release_count + 4'd1;
    end
  end

  // divider phase
  // divider_phase is 0 in every cycle that ends at a rising edge of clk_qtr
  // and even in every cycle that ends at a rising edge of clk_half
  always_ff @(posedge clk_core_root) begin
    if (!rst_n_seen) begin
      divider_phase <= 2'd0;
    end else begin
      divider_phase <= divider_phase + 2'd1;
    end
  end

  assign half_edge_next = !divider_phase[0];
  assign qtr_edge_next = divider_phase == 2'd0;

  // restart hold
  // A loop restart also waits for the lock's own restart and for the first
  // result after the previous loop restart. A second reset before that result
  // can hold a bank that is already late past its readout.
  assign restart_hold = slip_in_flight | restart_pending | restart_due;
  assign restart_go = (loop_restart | restart_wait) & ~restart_hold;

  // domain resets
  // a soft reset that would rise at a rising edge of its domain's clock
  // starts one cycle later, so that simulation and hardware see the same
  // two edges in reset
  assign reacquire_start = (reacquire & ~half_edge_next) | reacquire_late;
  assign restart_start = (restart_go & ~qtr_edge_next) | restart_late;

  always_ff @(posedge clk_core_root) begin
    if (block_reset) begin
      reacquire_late <= 1'b0;
      reacquire_count <= 2'd0;
      restart_late <= 1'b0;
      restart_count <= 3'd0;
      restart_wait <= 1'b0;
      restart_due <= 1'b0;
    end else begin
      reacquire_late <= reacquire & half_edge_next;
      if (reacquire_start) begin
        reacquire_count <= 2'd3;
      end else if (reacquire_count != 2'd0) begin
        reacquire_count <= reacquire_count - 2'd1;
      end

      restart_late <= restart_go & qtr_edge_next;
      if (restart_start) begin
        restart_count <= 3'd7;
      end else if (restart_count != 3'd0) begin
        restart_count <= restart_count - 3'd1;
      end

      restart_wait <= (loop_restart | restart_wait) & restart_hold;

      // set from the cycle a restart is accepted through its start, so that
      // only the result of a bank taken after the reset clears it
      restart_due <= restart_go | restart_start | (restart_due & ~result_event);
    end
  end

  always_ff @(posedge clk_core_root) begin
    rst_core <= block_reset;
    rst_power_on <= ~por_n_seen;
    rst_half <= block_reset | reacquire_start | (reacquire_count != 2'd0);
    rst_qtr <= block_reset | restart_start | (restart_count != 3'd0);
  end

  // design invariants
  logic previous_rst_half;
  logic previous_rst_qtr;
  logic half_rose;
  logic qtr_rose;

  always_ff @(posedge clk_core_root) begin
    previous_rst_half <= rst_half;
    previous_rst_qtr <= rst_qtr;
    half_rose <= rst_n_seen & ~half_divider;
    qtr_rose <= rst_n_seen & ~half_divider & ~quarter_divider;
  end

  always_ff @(posedge clk_core_root) begin
    if (half_rose) begin
      rst_half_off_edge: assert (rst_half == previous_rst_half);
    end
    if (qtr_rose) begin
      rst_qtr_off_edge: assert (rst_qtr == previous_rst_qtr);
    end
  end

endmodule
