module rx_bridge #(
  parameter int TONES = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic keep_rst_n,
  input  logic released,

  input  logic bus_valid,
  input  logic bus_we,
  input  logic [15:0] bus_addr,
  input  logic [31:0] bus_wdata,
  output logic bus_done,
  output logic [31:0] bus_rdata,
  output logic bus_err,

  output logic [8:0] readout_len,
  output logic [TONES-1:0] reset_enable,
  output logic [3:0] retry_limit,
  output logic [TONES-1:0] failed_clear,
  input  logic [TONES-1:0] not_idle,
  input  logic [TONES-1:0] failed,

  output logic tone_valid,
  output logic tone_we,
  output logic [15:0] tone_addr,
  output logic [31:0] tone_wdata,
  input  logic tone_done,
  input  logic [31:0] tone_rdata,

  output logic boundary_valid,
  output logic boundary_we,
  output logic [7:0] boundary_addr,
  output logic [31:0] boundary_wdata,
  input  logic boundary_done,
  input  logic [31:0] boundary_rdata
);

  logic command;
  logic request_we;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;
  logic waiting;
  logic remote_done;
  logic [31:0] remote_rdata;

  logic [11:0] offset;
  logic config_space;
  logic kernel_hit;
  logic freq_hit;
  logic point_hit;
  logic tone_hit;
  logic boundary_hit;
  logic remote;
  logic register_hit;
  logic register_writable;
  logic [31:0] register_value;
  logic config_request;
  logic config_wait;
  logic config_commit;
  logic config_write;
  logic [11:0] write_offset;
  logic [8:0] length_written;
  logic [3:0] limit_written;

  // request register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command <= 1'b0;
      request_we <= 1'b0;
      request_addr <= '0;
      request_wdata <= '0;
    end else begin
      command <= bus_valid;
      if (bus_valid) begin
        request_we <= bus_we;
        request_addr <= bus_addr;
        request_wdata <= bus_wdata;
      end
    end
  end

  // address decode
  // a tone's frequency, points and kernel memory are served by the tone itself.
  // a write to a point is refused here and never sent.
  assign offset = request_addr[11:0];
  assign config_space = request_addr[15:12] == 4'h1;
  assign kernel_hit = request_addr[15:12] == 4'h4 && request_addr[11:8] < 4'(TONES);
  assign freq_hit = config_space && offset >= 12'h010 && offset < 12'h010 + 12'(TONES);
  assign point_hit = config_space && offset >= 12'h020 && offset < 12'h020 + 12'(2 * TONES);
  assign tone_hit = kernel_hit || freq_hit || (point_hit && !request_we);
  assign boundary_hit = request_addr[15:8] == 8'h50;
  assign remote = tone_hit || boundary_hit;

  always_comb begin
    register_hit = 1'b0;
    register_writable = 1'b0;
    register_value = '0;
    case (offset)
      12'h000: begin
        register_hit = 1'b1;
        register_writable = 1'b1;
        register_value[8:0] = readout_len;
      end
      12'h001: begin
        register_hit = 1'b1;
        register_writable = 1'b1;
        register_value[TONES-1:0] = reset_enable;
      end
      12'h002: begin
        register_hit = 1'b1;
        register_writable = 1'b1;
        register_value[3:0] = retry_limit;
      end
      12'h003: begin
        register_hit = 1'b1;
        register_writable = 1'b1;
        register_value[TONES-1:0] = not_idle;
        register_value[16 +: TONES] = failed;
      end
      default: begin
        register_hit = point_hit;
      end
    endcase
    register_hit = register_hit && config_space;
  end

  // configuration writes
  // config_write is the kept decision, and the write follows one edge later
  // with address and data from the register crossing's request words, which
  // hold until the next access. the domain-reset copies above can be cleared
  // in mid-cycle by a late report. a write that meets released low waits for
  // it, so that in test mode, where no domain reset follows, it is not
  // answered without being made.
  assign config_request = command && request_we && register_hit && register_writable;
  assign config_commit = (config_request || config_wait) && released;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_wait <= 1'b0;
    end else begin
      config_wait <= (config_request || config_wait) && !released;
    end
  end

  always_ff @(posedge clk or negedge keep_rst_n) begin
    if (!keep_rst_n) begin
      config_write <= 1'b0;
    end else begin
      config_write <= config_commit;
    end
  end

  // out-of-range values are stored as the nearest legal one
  assign write_offset = bus_addr[11:0];
  assign length_written = bus_wdata[8:0] < 9'd32 ? 9'd32 : (bus_wdata[8:0] > 9'd256 ? 9'd256 : bus_wdata[8:0]);
  assign limit_written = bus_wdata[3:0] == 4'd0 ? 4'd1 : bus_wdata[3:0];

  always_ff @(posedge clk or negedge keep_rst_n) begin
    if (!keep_rst_n) begin
      readout_len <= 9'd256;
      reset_enable <= '0;
      retry_limit <= 4'd3;
    end else if (config_write) begin
      if (write_offset == 12'h000) begin
        readout_len <= length_written;
      end
      if (write_offset == 12'h001) begin
        reset_enable <= bus_wdata[TONES-1:0];
      end
      if (write_offset == 12'h002) begin
        retry_limit <= limit_written;
      end
    end
  end

  assign failed_clear = {TONES{config_write && write_offset == 12'h003}} & bus_wdata[16 +: TONES];

  // tone bus and boundary memory
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_valid <= 1'b0;
      boundary_valid <= 1'b0;
      waiting <= 1'b0;
    end else begin
      tone_valid <= command && tone_hit;
      boundary_valid <= command && boundary_hit;
      waiting <= (command && remote) || (waiting && !remote_done);
    end
  end

  always_ff @(posedge clk) begin
    if (command && tone_hit) begin
      tone_we <= request_we;
      tone_addr <= request_addr;
      tone_wdata <= request_wdata;
    end
    if (command && boundary_hit) begin
      boundary_we <= request_we;
      boundary_addr <= request_addr[7:0];
      boundary_wdata <= request_wdata;
    end
  end

  assign remote_done = tone_done || boundary_done;
  assign remote_rdata = boundary_done ? boundary_rdata : tone_rdata;

  // reply
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_done <= 1'b0;
      bus_rdata <= '0;
      bus_err <= 1'b0;
    end else begin
      bus_done <= (command && !remote && !config_request) || config_commit || (waiting && remote_done);
      bus_err <= command && !remote && (!register_hit || (request_we && !register_writable));
      bus_rdata <= '0;
      if (command && !request_we && register_hit) begin
        bus_rdata <= register_value;
      end
      if (waiting && remote_done && !request_we) begin
        bus_rdata <= remote_rdata;
      end
    end
  end

endmodule
