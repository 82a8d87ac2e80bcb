module clock_reset_control (
  input  logic       rx_clk,
  input  logic       tx_clk,
  input  logic       reg_clk,
  input  logic       rst_n,
  input  logic       test_mode,

  input  logic [1:0] clock_control,
  input  logic       rx_drained,
  input  logic       tx_drained,

  output logic       rx_gclk,
  output logic       rx_rst_n,
  output logic       rx_keep_rst_n,
  output logic       rx_stop_req,
  output logic       tx_gclk,
  output logic       tx_rst_n,
  output logic       tx_keep_rst_n,
  output logic       tx_stop_req,
  output logic       reg_gclk,
  output logic       reg_rst_n,
  output logic       reg_keep_rst_n,
  output logic       rx_released,
  output logic       tx_released,
  output logic       reg_released,
  output logic       rx_release_next,
  output logic       tx_release_next,
  output logic       reg_release_next,

  output logic       rx_running,
  output logic       tx_running,
  output logic       rx_serving,
  output logic       tx_serving,
  output logic       rx_stopped_on_request,
  output logic       tx_stopped_on_request,
  output logic [7:0] rx_reset_count,
  output logic [7:0] tx_reset_count,
  output logic [7:0] reg_reset_count
);

  // heartbeats
  logic [7:0] rx_heartbeat;
  logic [7:0] tx_heartbeat;
  logic [7:0] reg_heartbeat;

  // monitor findings, named observer then observed
  logic rx_tx_absent;
  logic rx_tx_stopped;
  logic rx_reg_absent;
  logic rx_reg_stopped;
  logic tx_rx_absent;
  logic tx_rx_stopped;
  logic tx_reg_absent;
  logic tx_reg_stopped;
  logic reg_rx_absent;
  logic reg_rx_stopped;
  logic reg_tx_absent;
  logic reg_tx_stopped;

  // domain status
  logic       rx_status_released;
  logic       tx_status_released;
  logic       rx_stop_done;
  logic       tx_stop_done;
  logic [7:0] rx_reset_count_gray;
  logic [7:0] tx_reset_count_gray;
  logic [7:0] reg_reset_count_gray;
  logic [3:0] status_seen;
  logic [7:0] rx_reset_count_seen;
  logic [7:0] tx_reset_count_seen;
  logic       rx_released_seen;
  logic       tx_released_seen;

  function automatic logic [7:0] gray_to_binary(input logic [7:0] gray);
    logic [7:0] binary;
    for (int i = 0; i <= 7; i++) begin
      binary[i] = ^(gray >> i);
    end
    return binary;
  endfunction

  // each absent count is two above the jump limit that the partners apply to this
  // domain's count, so a domain found absent always finds its own stop by the third
  // edge of its return, and a finding that lands later meets a reset already held

  // rx: 15 cycles to absent, 28 to stopped, tx counts above 11 and reg counts above 6 are a pause
  domain_control #(
    .HAS_STOP_REQUEST (1'b1),
    .STOP_CYCLES      (28),
    .ABSENT_CYCLES    (15),
    .PAUSE_CYCLES     (8),
    .JUMP_LIMIT_A     (11),
    .JUMP_LIMIT_B     (6)
  ) u_rx (
    .clk                  (rx_clk),
    .rst_n                (rst_n),
    .test_mode            (test_mode),
    .heartbeat            (rx_heartbeat),
    .partner_a_heartbeat  (tx_heartbeat),
    .partner_b_heartbeat  (reg_heartbeat),
    .a_absent             (rx_tx_absent),
    .a_stopped            (rx_tx_stopped),
    .b_absent             (rx_reg_absent),
    .b_stopped            (rx_reg_stopped),
    .a_finds_us_absent    (tx_rx_absent),
    .a_finds_us_stopped   (tx_rx_stopped),
    .b_finds_us_absent    (reg_rx_absent),
    .b_finds_us_stopped   (reg_rx_stopped),
    .stop_request         (clock_control[0]),
    .drained              (rx_drained),
    .stop_req             (rx_stop_req),
    .stopped_on_request   (rx_stop_done),
    .gclk                 (rx_gclk),
    .domain_rst_n         (rx_rst_n),
    .keep_rst_n           (rx_keep_rst_n),
    .released             (rx_status_released),
    .open_released        (rx_released),
    .open_release_next    (rx_release_next),
    .reset_count_gray     (rx_reset_count_gray)
  );

  // tx: 13 cycles to absent, 25 to stopped, rx counts above 13 and reg counts above 6 are a pause
  domain_control #(
    .HAS_STOP_REQUEST (1'b1),
    .STOP_CYCLES      (25),
    .ABSENT_CYCLES    (13),
    .PAUSE_CYCLES     (7),
    .JUMP_LIMIT_A     (13),
    .JUMP_LIMIT_B     (6)
  ) u_tx (
    .clk                  (tx_clk),
    .rst_n                (rst_n),
    .test_mode            (test_mode),
    .heartbeat            (tx_heartbeat),
    .partner_a_heartbeat  (rx_heartbeat),
    .partner_b_heartbeat  (reg_heartbeat),
    .a_absent             (tx_rx_absent),
    .a_stopped            (tx_rx_stopped),
    .b_absent             (tx_reg_absent),
    .b_stopped            (tx_reg_stopped),
    .a_finds_us_absent    (rx_tx_absent),
    .a_finds_us_stopped   (rx_tx_stopped),
    .b_finds_us_absent    (reg_tx_absent),
    .b_finds_us_stopped   (reg_tx_stopped),
    .stop_request         (clock_control[1]),
    .drained              (tx_drained),
    .stop_req             (tx_stop_req),
    .stopped_on_request   (tx_stop_done),
    .gclk                 (tx_gclk),
    .domain_rst_n         (tx_rst_n),
    .keep_rst_n           (tx_keep_rst_n),
    .released             (tx_status_released),
    .open_released        (tx_released),
    .open_release_next    (tx_release_next),
    .reset_count_gray     (tx_reset_count_gray)
  );

  // reg: 8 cycles to absent, 12 to stopped, rx counts above 13 and tx counts above 11 are a pause
  domain_control #(
    .HAS_STOP_REQUEST (1'b0),
    .STOP_CYCLES      (12),
    .ABSENT_CYCLES    (8),
    .PAUSE_CYCLES     (3),
    .JUMP_LIMIT_A     (13),
    .JUMP_LIMIT_B     (11)
  ) u_reg (
    .clk                  (reg_clk),
    .rst_n                (rst_n),
    .test_mode            (test_mode),
    .heartbeat            (reg_heartbeat),
    .partner_a_heartbeat  (rx_heartbeat),
    .partner_b_heartbeat  (tx_heartbeat),
    .a_absent             (reg_rx_absent),
    .a_stopped            (reg_rx_stopped),
    .b_absent             (reg_tx_absent),
    .b_stopped            (reg_tx_stopped),
    .a_finds_us_absent    (rx_reg_absent),
    .a_finds_us_stopped   (rx_reg_stopped),
    .b_finds_us_absent    (tx_reg_absent),
    .b_finds_us_stopped   (tx_reg_stopped),
    .stop_request         (1'b0),
    .drained              (1'b0),
    .stop_req             (),
    .stopped_on_request   (),
    .gclk                 (reg_gclk),
    .domain_rst_n         (reg_rst_n),
    .keep_rst_n           (reg_keep_rst_n),
    .released             (),
    .open_released        (reg_released),
    .open_release_next    (reg_release_next),
    .reset_count_gray     (reg_reset_count_gray)
  );

  // status seen from reg
  sync_2ff #(
    .WIDTH (4)
  ) u_sync_status (
    .clk   (reg_clk),
    .rst_n (reg_keep_rst_n),
    .d     ({rx_status_released, tx_status_released, rx_stop_done, tx_stop_done}),
    .q     (status_seen)
  );

  sync_2ff #(
    .WIDTH (16)
  ) u_sync_reset_counts (
    .clk   (reg_clk),
    .rst_n (reg_keep_rst_n),
    .d     ({rx_reset_count_gray, tx_reset_count_gray}),
    .q     ({rx_reset_count_seen, tx_reset_count_seen})
  );

  assign rx_released_seen = status_seen[3];
  assign tx_released_seen = status_seen[2];
  assign rx_stopped_on_request = status_seen[1];
  assign tx_stopped_on_request = status_seen[0];

  assign rx_running = !reg_rx_stopped;
  assign tx_running = !reg_tx_stopped;
  assign rx_serving = rx_running && rx_released_seen;
  assign tx_serving = tx_running && tx_released_seen;

  assign rx_reset_count = gray_to_binary(rx_reset_count_seen);
  assign tx_reset_count = gray_to_binary(tx_reset_count_seen);
  assign reg_reset_count = gray_to_binary(reg_reset_count_gray);

endmodule
