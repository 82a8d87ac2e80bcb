module tx_bridge #(
  parameter int TONES = 8,
  localparam int LINES = TONES / 2,
  localparam int ENTRIES = 2 * TONES,
  localparam int INDEX_BITS = $clog2(ENTRIES),
  localparam int LINE_BITS = $clog2(LINES)
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       released,

  input  logic                       bus_valid,
  input  logic                       bus_we,
  input  logic [15:0]                bus_addr,
  output logic                       bus_done,
  output logic [31:0]                bus_rdata,
  output logic                       bus_err,

  output logic                       entry_request,
  input  logic [ENTRIES-1:0][15:0]   entries,

  output logic [LINES-1:0]           load_request,
  input  logic [LINES-1:0]           load_accept,
  output logic [LINES-1:0]           read_request,
  input  logic [LINES-1:0]           read_done,
  input  logic [LINES-1:0][31:0]     read_data
);

  logic                  busy;
  logic                  write;
  logic                  entry_hit;
  logic                  memory_hit;
  logic [LINE_BITS-1:0]  line;
  logic [INDEX_BITS-1:0] entry_index;
  logic                  entry_decode;
  logic                  memory_decode;
  logic                  miss;
  logic                  entry_access;
  logic                  memory_access;
  logic                  memory_answer;
  logic                  answer;

  // address decode
  assign entry_decode = bus_addr[15:5] == 11'h100 && {27'd0, bus_addr[4:0]} < ENTRIES;
  assign memory_decode = bus_addr[15:12] == 4'h6 && {29'd0, bus_addr[11:9]} < LINES;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write <= 1'b0;
      entry_hit <= 1'b0;
      memory_hit <= 1'b0;
    end else if (bus_valid) begin
      write <= bus_we;
      entry_hit <= entry_decode;
      memory_hit <= memory_decode;
    end
  end

  // line and index come from the request words, which no domain reset clears, so
  // a line being cleared cannot pick another line's slot
  assign line = bus_addr[9 +: LINE_BITS];
  assign entry_index = bus_addr[INDEX_BITS-1:0];

  // pulse entries
  assign entry_access = busy & entry_hit;
  assign entry_request = entry_access & write;

  // pulse memories
  assign memory_access = busy & memory_hit;

  always_comb begin
    load_request = '0;
    read_request = '0;
    load_request[line % LINES] = memory_access & write;
    read_request[line % LINES] = memory_access & ~write;
  end

  assign memory_answer = memory_access & (write ? load_accept[line % LINES] : read_done[line % LINES]);

  // reply
  // an access is answered only while released is high, the same qualifier with
  // which the entry and the slot take their writes and the receiver its answer
  assign miss = busy & ~entry_hit & ~memory_hit;
  assign answer = released & (entry_access | memory_answer | miss);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      bus_done <= 1'b0;
      bus_err <= 1'b0;
      bus_rdata <= 32'd0;
    end else begin
      busy <= bus_valid | (busy & ~answer);
      bus_done <= answer;
      bus_err <= answer & miss;
      if (entry_access & ~write) begin
        bus_rdata <= {16'd0, entries[entry_index % ENTRIES]};
      end else if (memory_answer & ~write) begin
        bus_rdata <= read_data[line % LINES];
      end else begin
        bus_rdata <= 32'd0;
      end
    end
  end

endmodule
