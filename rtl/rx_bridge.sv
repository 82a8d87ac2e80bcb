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
  output logic [TONES-1:0][31:0] freq,
  output logic [TONES-1:0] failed_clear,
  input  logic [TONES-1:0] not_idle,
  input  logic [TONES-1:0] failed,
  input  logic [TONES-1:0][31:0] point_i,
  input  logic [TONES-1:0][31:0] point_q,

  output logic [TONES-1:0] mem_valid,
  output logic mem_we,
  output logic [7:0] mem_addr,
  output logic [31:0] mem_wdata,
  input  logic [TONES-1:0] mem_done,
  input  logic [TONES-1:0][31:0] mem_rdata,

  output logic boundary_valid,
  input  logic boundary_done,
  input  logic [31:0] boundary_rdata
);

  logic command;
  logic request_we;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;
  logic waiting;
  logic [3:0] target;
  logic memory_done;
  logic [31:0] memory_rdata;

  logic [11:0] offset;
  logic config_space;
  logic kernel_hit;
  logic boundary_hit;
  logic register_hit;
  logic register_writable;
  logic [31:0] register_value;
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
  assign offset = request_addr[11:0];
  assign config_space = request_addr[15:12] == 4'h1;
  assign kernel_hit = request_addr[15:12] == 4'h4 && request_addr[11:8] < 4'(TONES);
  assign boundary_hit = request_addr[15:8] == 8'h50;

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
        for (int t = 0; t < TONES; t++) begin
          if (offset == 12'h010 + 12'(t)) begin
            register_hit = 1'b1;
            register_writable = 1'b1;
            register_value = freq[t];
          end
          if (offset == 12'h020 + 12'(2 * t)) begin
            register_hit = 1'b1;
            register_value = point_i[t];
          end
          if (offset == 12'h021 + 12'(2 * t)) begin
            register_hit = 1'b1;
            register_value = point_q[t];
          end
        end
      end
    endcase
    register_hit = register_hit && config_space;
  end

  // configuration
  // out-of-range values are stored as the nearest legal one.
  assign length_written = request_wdata[8:0] < 9'd32 ? 9'd32 : (request_wdata[8:0] > 9'd256 ? 9'd256 : request_wdata[8:0]);
  assign limit_written = request_wdata[3:0] == 4'd0 ? 4'd1 : request_wdata[3:0];

  always_ff @(posedge clk or negedge keep_rst_n) begin
    if (!keep_rst_n) begin
      readout_len <= 9'd256;
      reset_enable <= '0;
      retry_limit <= 4'd3;
      freq <= '0;
    end else if (command && request_we && register_hit && released) begin
      if (offset == 12'h000) begin
        readout_len <= length_written;
      end
      if (offset == 12'h001) begin
        reset_enable <= request_wdata[TONES-1:0];
      end
      if (offset == 12'h002) begin
        retry_limit <= limit_written;
      end
      for (int t = 0; t < TONES; t++) begin
        if (offset == 12'h010 + 12'(t)) begin
          freq[t] <= request_wdata;
        end
      end
    end
  end

  assign failed_clear = {TONES{command && request_we && register_hit && offset == 12'h003 && released}} & request_wdata[16 +: TONES];

  // memory access
  // target is 0xf for the boundary memory, which no tone number reaches.
  always_comb begin
    memory_rdata = boundary_rdata;
    for (int t = 0; t < TONES; t++) begin
      if (target == 4'(t)) begin
        memory_rdata = mem_rdata[t];
      end
    end
  end

  assign memory_done = boundary_done || mem_done != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_valid <= '0;
      mem_we <= 1'b0;
      mem_addr <= '0;
      mem_wdata <= '0;
      boundary_valid <= 1'b0;
      target <= '0;
      waiting <= 1'b0;
    end else begin
      boundary_valid <= 1'b0;
      for (int t = 0; t < TONES; t++) begin
        mem_valid[t] <= command && kernel_hit && request_addr[11:8] == 4'(t);
      end
      if (command && kernel_hit) begin
        target <= request_addr[11:8];
      end
      if (command && boundary_hit) begin
        boundary_valid <= 1'b1;
        target <= 4'hf;
      end
      if (command) begin
        mem_we <= request_we;
        mem_addr <= request_addr[7:0];
        mem_wdata <= request_wdata;
      end
      waiting <= (command && (kernel_hit || boundary_hit)) || (waiting && !memory_done);
    end
  end

  // reply
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_done <= 1'b0;
      bus_rdata <= '0;
      bus_err <= 1'b0;
    end else begin
      bus_done <= (command && !kernel_hit && !boundary_hit) || (waiting && memory_done);
      bus_err <= command && !kernel_hit && !boundary_hit && (!register_hit || (request_we && !register_writable));
      bus_rdata <= '0;
      if (command && !request_we && register_hit) begin
        bus_rdata <= register_value;
      end
      if (waiting && memory_done && !request_we) begin
        bus_rdata <= memory_rdata;
      end
    end
  end

endmodule
