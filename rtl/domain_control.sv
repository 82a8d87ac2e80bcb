module domain_control #(
  parameter bit HAS_STOP_REQUEST = 1'b1,
  parameter int STOP_CYCLES = 28,
  parameter int ABSENT_CYCLES = 15,
  parameter int PAUSE_CYCLES = 8,
  parameter int JUMP_LIMIT_A = 11,
  parameter int JUMP_LIMIT_B = 6,
  parameter int HOLD_CYCLES = 16
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,

  output logic [7:0] heartbeat,
  input  logic [7:0] partner_a_heartbeat,
  input  logic [7:0] partner_b_heartbeat,

  output logic       a_absent,
  output logic       a_stopped,
  output logic       b_absent,
  output logic       b_stopped,
  input  logic       a_finds_us_absent,
  input  logic       a_finds_us_stopped,
  input  logic       b_finds_us_absent,
  input  logic       b_finds_us_stopped,

  input  logic       stop_request,
  input  logic       drained,
  output logic       stop_req,
  output logic       stopped_on_request,

  output logic       gclk,
  output logic       domain_rst_n,
  output logic       keep_rst_n,
  output logic       released,
  output logic       open_released,
  output logic       open_release_next,
  output logic [7:0] reset_count_gray
);

  localparam int HOLD_BITS = $clog2(HOLD_CYCLES + 1);
  localparam logic [HOLD_BITS-1:0] HOLD_FIRST = HOLD_BITS'(0);
  localparam logic [HOLD_BITS-1:0] HOLD_LAST = HOLD_BITS'(HOLD_CYCLES);

  logic                 monitor_rst_n;
  logic                 watching;
  logic                 a_jumped;
  logic                 b_jumped;
  logic                 a_paused;
  logic                 b_paused;
  logic [HOLD_BITS-1:0] a_settle;
  logic [HOLD_BITS-1:0] b_settle;
  logic [3:0]           partner_view;
  logic                 a_absent_seen;
  logic                 a_stopped_seen;
  logic                 b_absent_seen;
  logic                 b_stopped_seen;
  logic                 ignore_a;
  logic                 ignore_b;
  logic                 gate_clear_n;
  logic                 gate_rst_n;
  logic                 domain_arst_n;
  logic                 domain_open;
  logic                 gate_enable;
  logic                 gate_open_seen;
  logic                 gate_open_last;
  logic                 gate_shut;
  logic                 gate_close;
  logic                 gate_reopen;
  logic                 own_stop;
  logic                 absent_on_us;
  logic                 partners_see_us;
  logic                 stop_hold;
  logic                 hold_ok;
  logic                 release_next;
  logic [HOLD_BITS-1:0] hold_count;
  logic                 first_release;
  logic [7:0]           reset_count;
  logic [7:0]           reset_count_next;

  // chip reset on the ungated clock: monitors, release logic and counters
  reset_synchronizer u_reset_monitor (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_pin_n (rst_n),
    .rst_n_out (monitor_rst_n)
  );

  gray_counter #(
    .WIDTH (8)
  ) u_heartbeat (
    .clk   (clk),
    .rst_n (monitor_rst_n),
    .gray  (heartbeat)
  );

  // monitors of both partners
  // a domain stopped on request keeps its clock, so its findings stay fresh
  assign watching = released || stop_hold;

  clock_monitor #(
    .STOP_CYCLES   (STOP_CYCLES),
    .ABSENT_CYCLES (ABSENT_CYCLES),
    .PAUSE_CYCLES  (PAUSE_CYCLES),
    .JUMP_LIMIT    (JUMP_LIMIT_A)
  ) u_monitor_a (
    .clk          (clk),
    .rst_n        (monitor_rst_n),
    .partner_gray (partner_a_heartbeat),
    .watching     (watching),
    .paused       (a_paused),
    .absent       (a_absent),
    .stopped      (a_stopped),
    .jumped       (a_jumped)
  );

  clock_monitor #(
    .STOP_CYCLES   (STOP_CYCLES),
    .ABSENT_CYCLES (ABSENT_CYCLES),
    .PAUSE_CYCLES  (PAUSE_CYCLES),
    .JUMP_LIMIT    (JUMP_LIMIT_B)
  ) u_monitor_b (
    .clk          (clk),
    .rst_n        (monitor_rst_n),
    .partner_gray (partner_b_heartbeat),
    .watching     (watching),
    .paused       (b_paused),
    .absent       (b_absent),
    .stopped      (b_stopped),
    .jumped       (b_jumped)
  );

  // what the partners' monitors report about this clock
  sync_2ff #(
    .WIDTH (4)
  ) u_sync_partner_view (
    .clk   (clk),
    .rst_n (monitor_rst_n),
    .d     ({a_finds_us_stopped, a_finds_us_absent, b_finds_us_stopped, b_finds_us_absent}),
    .q     (partner_view)
  );

  assign a_stopped_seen = partner_view[3];
  assign a_absent_seen = partner_view[2];
  assign b_stopped_seen = partner_view[1];
  assign b_absent_seen = partner_view[0];

  // a partner that paused can send findings from samples taken before its pause
  // until its own-stop detection withholds them, and a stopped partner holds
  // frozen ones, so its levels are ignored from the pause until it has run for
  // HOLD_CYCLES of our cycles and both levels have cleared
  always_ff @(posedge clk or negedge monitor_rst_n) begin
    if (!monitor_rst_n) begin
      ignore_a <= 1'b0;
      ignore_b <= 1'b0;
      a_settle <= HOLD_FIRST;
      b_settle <= HOLD_FIRST;
    end else begin
      if (a_paused) begin
        ignore_a <= 1'b1;
        a_settle <= HOLD_LAST;
      end else begin
        ignore_a <= ignore_a && (a_settle != HOLD_FIRST || a_stopped_seen || a_absent_seen);
        if (a_settle != HOLD_FIRST) begin
          a_settle <= a_settle - 1'b1;
        end
      end
      if (b_paused) begin
        ignore_b <= 1'b1;
        b_settle <= HOLD_LAST;
      end else begin
        ignore_b <= ignore_b && (b_settle != HOLD_FIRST || b_stopped_seen || b_absent_seen);
        if (b_settle != HOLD_FIRST) begin
          b_settle <= b_settle - 1'b1;
        end
      end
    end
  end

  // findings on this clock
  // absent clears domain_open, and the cleared level asserts the domain reset at
  // once, so the outputs take their reset values before a stopped clock returns.
  // a closed gate behind old outputs would let partners complete handshakes that
  // the logic never sees. the gate itself closes only on this clock, through the
  // synchronizer below, because a clear while the clock runs could fall in the
  // setup or hold window of the gate's latch
  assign gate_clear_n = monitor_rst_n
                        && !(a_finds_us_absent && !ignore_a)
                        && !(b_finds_us_absent && !ignore_b);

  reset_synchronizer u_reset_gate (
    .clk       (clk),
    .arst_n    (gate_clear_n),
    .test_mode (test_mode),
    .rst_pin_n (rst_n),
    .rst_n_out (gate_rst_n)
  );

  // held low from a finding until the next release, so that a short finding
  // still gives a whole domain reset
  always_ff @(posedge clk or negedge gate_rst_n) begin
    if (!gate_rst_n) begin
      domain_open <= 1'b0;
    end else if ((release_next && !released) || first_release) begin
      domain_open <= 1'b1;
    end
  end

  assign domain_arst_n = released && domain_open;

  // kept state steps only while the domain is released and no finding has
  // cleared domain_open since, so after a stop reported during the stop it
  // takes no step at the edges before released falls
  assign open_released = domain_arst_n;

  // the value that open_released takes at the next edge unless a finding
  // clears domain_open first, for port registers that must fall with it
  assign open_release_next = domain_open && release_next;

  // a cleared domain_open closes the gate and restarts the hold, so that the
  // domain is reset before the gate opens again even when its own-stop
  // detection stays quiet
  sync_2ff #(
    .WIDTH (1)
  ) u_sync_gate (
    .clk   (clk),
    .rst_n (monitor_rst_n),
    .d     (domain_open),
    .q     (gate_open_seen)
  );

  always_ff @(posedge clk or negedge monitor_rst_n) begin
    if (!monitor_rst_n) begin
      gate_open_last <= 1'b0;
    end else begin
      gate_open_last <= gate_open_seen;
    end
  end

  assign gate_shut = gate_open_last && !gate_open_seen;

  // release conditions
  assign own_stop = a_jumped || b_jumped;
  assign absent_on_us = (a_absent_seen && !ignore_a) || (b_absent_seen && !ignore_b);
  assign partners_see_us = (ignore_a || !a_stopped_seen) && (ignore_b || !b_stopped_seen);
  assign hold_ok = !own_stop && !absent_on_us && partners_see_us && !stop_hold && !gate_shut;
  assign release_next = hold_ok && (released || hold_count == HOLD_LAST);

  always_ff @(posedge clk or negedge monitor_rst_n) begin
    if (!monitor_rst_n) begin
      hold_count <= '0;
      released <= 1'b0;
    end else begin
      released <= release_next;
      if (!hold_ok) begin
        hold_count <= '0;
      end else if (hold_count != HOLD_LAST) begin
        hold_count <= hold_count + 1'b1;
      end
    end
  end

  // domain resets, counted after the first release from rst_n
  assign reset_count_next = reset_count + 8'd1;

  always_ff @(posedge clk or negedge monitor_rst_n) begin
    if (!monitor_rst_n) begin
      first_release <= 1'b1;
      reset_count <= '0;
      reset_count_gray <= '0;
    end else if (release_next && !released) begin
      first_release <= 1'b0;
      if (!first_release) begin
        reset_count <= reset_count_next;
        reset_count_gray <= reset_count_next ^ (reset_count_next >> 1);
      end
    end
  end

  // requested stops
  if (HAS_STOP_REQUEST) begin : g_stop_request
    typedef enum logic [1:0] {
      RUN,
      DRAIN,
      CLOSING,
      STOPPED
    } stop_state_t;

    stop_state_t stop_state;

    sync_2ff #(
      .WIDTH (1)
    ) u_sync_stop_request (
      .clk   (clk),
      .rst_n (monitor_rst_n),
      .d     (stop_request),
      .q     (stop_req)
    );

    // the gate closes one cycle before the domain reset asserts, and opens again
    // while the reset is still held
    assign gate_close = stop_state == DRAIN && stop_req && drained && released;
    assign gate_reopen = stop_state == STOPPED && !stop_req;

    always_ff @(posedge clk or negedge monitor_rst_n) begin
      if (!monitor_rst_n) begin
        stop_state <= RUN;
        stopped_on_request <= 1'b0;
      end else begin
        case (stop_state)
          RUN: begin
            if (stop_req) begin
              stop_state <= DRAIN;
            end
          end
          DRAIN: begin
            if (!stop_req) begin
              stop_state <= RUN;
            end else if (gate_close) begin
              stop_state <= CLOSING;
            end
          end
          CLOSING: begin
            stop_state <= STOPPED;
            stopped_on_request <= 1'b1;
          end
          default: begin
            if (gate_reopen) begin
              stop_state <= RUN;
              stopped_on_request <= 1'b0;
            end
          end
        endcase
      end
    end

    assign stop_hold = stop_state == CLOSING || stop_state == STOPPED;
  end else begin : g_no_stop_request
    assign stop_req = 1'b0;
    assign stopped_on_request = 1'b0;
    assign stop_hold = 1'b0;
    assign gate_close = 1'b0;
    assign gate_reopen = 1'b0;
  end

  // root gate, opened by the release and closed by absent or a requested stop
  // it also runs through the first reset after rst_n, so that kept state and the
  // status synchronizers leave reset long before the operating logic
  always_ff @(posedge clk or negedge monitor_rst_n) begin
    if (!monitor_rst_n) begin
      gate_enable <= 1'b0;
    end else if (gate_close || gate_shut) begin
      gate_enable <= 1'b0;
    end else if ((release_next && !released) || gate_reopen || first_release) begin
      gate_enable <= 1'b1;
    end
  end

  clock_gate u_root_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gclk        (gclk)
  );

  // kept state and domain resets on the gated clock
  reset_synchronizer u_reset_keep (
    .clk       (gclk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_pin_n (rst_n),
    .rst_n_out (keep_rst_n)
  );

  reset_synchronizer u_reset_domain (
    .clk       (gclk),
    .arst_n    (domain_arst_n),
    .test_mode (test_mode),
    .rst_pin_n (rst_n),
    .rst_n_out (domain_rst_n)
  );

endmodule
