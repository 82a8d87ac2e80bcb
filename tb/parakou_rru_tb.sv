`timescale 1ns/1ps

module parakou_rru_tb;

  `include "parakou_rru_tb_body.svh"

  initial begin
    int seed;
    $timeformat(-9, 1, " ns", 0);
    clear_bench();
    #0.2;
    void'($value$plusargs("period_ns=%f", rx_period));
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) random_state = random_state ^ 64'(seed) * 64'h2545_f491_4f6c_dd1d;
    // the labels act with the record, two rx_clk cycles after the last one (specification, Feedback latency)
    feedback_limit = real'(TONES + 11) * rx_period + 7.0 * TX_PERIOD;
    shadow_chip_reset();
    note($sformatf("test %s, rx_clk period %0.3f ns", test_name, rx_period));

    case (test_name)
      "readouts": test_readouts();
      "active_reset": test_active_reset();
      "memories": test_memories();
      "backpressure": test_backpressure();
      "domain_resets": test_domain_resets();
      "min_resets": test_min_resets();
      "rx_stop_window": test_rx_stop_window();
      "late_verdict": test_late_verdict();
      "frozen_monitors": test_frozen_monitors();
      "workload": test_workload();
      "stop_requests": test_stop_requests();
      "posted_write_reset": test_posted_write_reset();
      "stop_soak": test_stop_soak();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
