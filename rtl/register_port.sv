module register_port #(
  parameter int TONES = 8,
  localparam int LINES = TONES / 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        keep_rst_n,
  input  logic        released,
  input  logic        release_next,

  input  logic        csr_req,
  input  logic        csr_we,
  input  logic [15:0] csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,
  output logic        csr_err,

  input  logic        rx_running,
  input  logic        tx_running,
  input  logic        rx_serving,
  input  logic        tx_serving,
  input  logic        rx_stopped_on_request,
  input  logic        tx_stopped_on_request,
  input  logic [4:0]  fifo_count,
  input  logic [7:0]  rx_reset_count,
  input  logic [7:0]  tx_reset_count,
  input  logic [7:0]  reg_reset_count,
  output logic [1:0]  clock_control,

  input  logic        rx_ready,
  output logic        rx_start,
  input  logic        rx_done,
  input  logic [31:0] rx_rdata,
  input  logic        rx_err,

  input  logic        tx_ready,
  output logic        tx_start,
  input  logic        tx_done,
  input  logic [31:0] tx_rdata,
  input  logic        tx_err,

  output logic        bus_we,
  output logic [15:0] bus_addr,
  output logic [31:0] bus_wdata
);

  localparam logic [31:0] ID_VALUE = {16'h7272, 8'(LINES), 8'(TONES)};
  localparam logic [9:0] TIMEOUT_LAST = 10'd1023;

  typedef enum logic [2:0] {
    IDLE,
    WAIT_READY,
    WAIT_REPLY,
    ANSWER,
    ACK
  } state_t;

  logic        req_q;
  logic        we_q;
  logic [15:0] addr_q;
  logic [31:0] wdata_q;

  state_t      state;
  state_t      state_next;
  logic        target_tx;
  logic [9:0]  wait_count;
  logic [31:0] scratch;
  logic        local_write;
  logic        staged;
  logic        stage;
  logic        stage_err;
  logic [31:0] stage_rdata;

  logic        to_local;
  logic        to_rx;
  logic        to_tx;
  logic        local_hit;
  logic        local_writable;
  logic [31:0] local_rdata;
  logic        held;
  logic        new_access;
  logic        launch;
  logic        target_serving;
  logic        target_ready;
  logic        target_done;
  logic [31:0] target_rdata;
  logic        target_err;
  logic        timed_out;
  logic        local_request;

  // port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= csr_req;
    end
  end

  always_ff @(posedge clk) begin
    we_q <= csr_we;
    addr_q <= csr_addr;
    wdata_q <= csr_wdata;
  end

  // address decode
  assign to_local = addr_q[15:12] == 4'h0;
  assign to_rx = addr_q[15:12] == 4'h1 || addr_q[15:12] == 4'h4 || addr_q[15:12] == 4'h5;
  assign to_tx = addr_q[15:12] == 4'h2 || addr_q[15:12] == 4'h6;

  always_comb begin
    local_hit = 1'b1;
    local_writable = 1'b0;
    local_rdata = '0;
    case (addr_q[11:0])
      12'h000: local_rdata = ID_VALUE;
      12'h001: begin
        local_rdata[0] = rx_running;
        local_rdata[1] = tx_running;
        local_rdata[2] = rx_serving;
        local_rdata[3] = tx_serving;
        local_rdata[4] = rx_stopped_on_request;
        local_rdata[5] = tx_stopped_on_request;
        local_rdata[12:8] = fifo_count;
      end
      12'h002: begin
        local_rdata[1:0] = clock_control;
        local_writable = 1'b1;
      end
      12'h003: local_rdata[23:0] = {reg_reset_count, tx_reset_count, rx_reset_count};
      12'h004: begin
        local_rdata = scratch;
        local_writable = 1'b1;
      end
      default: local_hit = 1'b0;
    endcase
  end

  // a request counts only while it is high at this edge and was at the one before
  assign held = req_q && csr_req;
  assign new_access = state == IDLE && held && released;
  assign local_request = new_access && to_local && local_hit && local_writable && we_q;

  // local registers keep their value through a reg domain reset
  // The write is decided in local_write and taken one edge later from addr_q and
  // wdata_q, which hold the host's word because csr_req was high at the decision.
  always_ff @(posedge clk or negedge keep_rst_n) begin
    if (!keep_rst_n) begin
      local_write <= 1'b0;
      clock_control <= '0;
      scratch <= '0;
    end else begin
      local_write <= local_request;
      if (local_write) begin
        if (addr_q[2]) begin
          scratch <= wdata_q;
        end else begin
          clock_control <= wdata_q[1:0];
        end
      end
    end
  end

  // target domain
  assign target_serving = target_tx ? tx_serving : rx_serving;
  assign target_ready = target_tx ? tx_ready : rx_ready;
  assign target_done = target_tx ? tx_done : rx_done;
  assign target_rdata = target_tx ? tx_rdata : rx_rdata;
  assign target_err = target_tx ? tx_err : rx_err;
  assign timed_out = wait_count == TIMEOUT_LAST;

  assign launch = state == WAIT_READY && held && target_serving && target_ready && !timed_out && released;
  assign rx_start = launch && !target_tx;
  assign tx_start = launch && target_tx;
  assign bus_we = we_q;
  assign bus_addr = addr_q;
  assign bus_wdata = wdata_q;

  // access sequence
  // The outcome is staged in csr_err and csr_rdata, and csr_ack rises one edge
  // later only if csr_req is still high at that edge. A host that dropped its
  // request during a reg_clk stop is then never answered, also at the first edge
  // back, when req_q still holds the sample from before the stop. A withdrawn
  // remote access completes in its channel, and its reply is discarded there.
  always_comb begin
    state_next = state;
    stage = 1'b0;
    stage_err = 1'b0;
    stage_rdata = '0;
    case (state)
      IDLE: begin
        if (new_access) begin
          if (to_local) begin
            stage = 1'b1;
            stage_err = !local_hit || (we_q && !local_writable);
            stage_rdata = we_q ? '0 : local_rdata;
          end else if ((to_rx && rx_serving) || (to_tx && tx_serving)) begin
            state_next = WAIT_READY;
          end else begin
            stage = 1'b1;
            stage_err = 1'b1;
          end
        end
      end
      WAIT_READY: begin
        if (!held) begin
          state_next = IDLE;
        end else if (!target_serving || timed_out) begin
          stage = 1'b1;
          stage_err = 1'b1;
        end else if (launch) begin
          state_next = WAIT_REPLY;
        end
      end
      WAIT_REPLY: begin
        if (!held) begin
          state_next = IDLE;
        end else if (target_done) begin
          stage = 1'b1;
          stage_err = target_err;
          stage_rdata = (target_err || we_q) ? '0 : target_rdata;
        end else if (!target_serving || timed_out) begin
          stage = 1'b1;
          stage_err = 1'b1;
        end
      end
      ANSWER: begin
        if (!held) begin
          state_next = IDLE;
        end else if (release_next) begin
          state_next = ACK;
        end
      end
      ACK: begin
        if (!req_q) begin
          state_next = IDLE;
        end
      end
      default: state_next = IDLE;
    endcase
    if (stage) begin
      state_next = ANSWER;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      target_tx <= 1'b0;
      wait_count <= '0;
    end else begin
      state <= state_next;
      if (new_access) begin
        target_tx <= to_tx;
      end
      if (state == IDLE || launch) begin
        wait_count <= '0;
      end else if (state == WAIT_READY || state == WAIT_REPLY) begin
        wait_count <= wait_count + 10'd1;
      end
    end
  end

  // port registers, kept through a reg domain reset
  // csr_ack samples release_next and falls at the edge at which released falls.
  // The answer is staged one edge ahead and held by staged and csr_ack, both
  // settled, so the port shows a whole answer or none.
  always_ff @(posedge clk or negedge keep_rst_n) begin
    if (!keep_rst_n) begin
      staged <= 1'b0;
      csr_ack <= 1'b0;
    end else begin
      staged <= state_next == ANSWER;
      if (csr_ack) begin
        csr_ack <= release_next && req_q;
      end else begin
        csr_ack <= release_next && staged && held;
      end
    end
  end

  always_ff @(posedge clk or negedge keep_rst_n) begin
    if (!keep_rst_n) begin
      csr_err <= 1'b0;
      csr_rdata <= '0;
    end else if (!staged && !csr_ack) begin
      csr_err <= stage_err;
      csr_rdata <= stage_rdata;
    end
  end

endmodule
