module tx_core #(
  parameter int TONES = 8,
  localparam int LINES = TONES / 2,
  localparam int ENTRIES = 2 * TONES,
  localparam int INDEX_BITS = $clog2(ENTRIES)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  keep_rst_n,
  input  logic                  released,
  input  logic                  release_next,
  input  logic                  scan_en,
  input  logic                  test_mode,

  input  logic [TONES-1:0]      pulse_start,
  input  logic [TONES-1:0]      pulse_kind,
  output logic [TONES-1:0]      pulse_finish,

  output logic [LINES-1:0]      drv_valid,
  output logic [64*LINES-1:0]   drv_data,

  input  logic                  bus_valid,
  input  logic                  bus_we,
  input  logic [15:0]           bus_addr,
  input  logic [31:0]           bus_wdata,
  output logic                  bus_done,
  output logic [31:0]           bus_rdata,
  output logic                  bus_err,

  input  logic                  stop_req,
  output logic                  drained
);

  logic                         entry_request;
  logic [ENTRIES-1:0][15:0]     entries;

  logic [LINES-1:0]             load_request;
  logic [LINES-1:0]             load_accept;
  logic [LINES-1:0]             read_request;
  logic [LINES-1:0]             read_done;
  logic [LINES-1:0][31:0]       read_data;
  logic [LINES-1:0]             line_idle;
  logic [LINES-1:0]             slot_busy;
  logic                         drive_open;

  tx_bridge #(
    .TONES (TONES)
  ) u_bridge (
    .clk           (clk),
    .rst_n         (rst_n),
    .released      (released),
    .bus_valid     (bus_valid),
    .bus_we        (bus_we),
    .bus_addr      (bus_addr),
    .bus_done      (bus_done),
    .bus_rdata     (bus_rdata),
    .bus_err       (bus_err),
    .entry_request (entry_request),
    .entries       (entries),
    .load_request  (load_request),
    .load_accept   (load_accept),
    .read_request  (read_request),
    .read_done     (read_done),
    .read_data     (read_data)
  );

  // request words beside the bridge
  // loaded with each request and held until the next one, which waits for this
  // one's answer, so the table and the players take whole words from one place
  logic [8:0]  request_address;
  logic [31:0] request_wdata;

  always_ff @(posedge clk) begin
    if (bus_valid) begin
      request_address <= bus_addr[8:0];
      request_wdata <= bus_wdata;
    end
  end

  pulse_table #(
    .ENTRIES    (ENTRIES),
    .INDEX_BITS (INDEX_BITS)
  ) u_table (
    .clk        (clk),
    .keep_rst_n (keep_rst_n),
    .released   (released),
    .request    (entry_request),
    .index      (request_address[INDEX_BITS-1:0]),
    .wdata      (request_wdata[15:0]),
    .entries    (entries)
  );

  // test mode holds no domain reset, so a pulse plays on while released is low
  assign drive_open = release_next || test_mode;

  for (genvar l = 0; l < LINES; l++) begin : gen_line
    logic        p0_en;
    logic        p0_we;
    logic [8:0]  p0_addr;
    logic [31:0] p0_wdata;
    logic [31:0] p0_rdata;
    logic        p1_en;
    logic [8:0]  p1_addr;
    logic [31:0] p1_rdata;

    pulse_player u_player (
      .clk            (clk),
      .rst_n          (rst_n),
      .keep_rst_n     (keep_rst_n),
      .released       (released),
      .drive_open     (drive_open),
      .pulse_start    (pulse_start[2*l +: 2]),
      .pulse_kind     (pulse_kind[2*l +: 2]),
      .pi_entry       ({entries[4*l+2], entries[4*l]}),
      .ef_entry       ({entries[4*l+3], entries[4*l+1]}),
      .pulse_finish   (pulse_finish[2*l +: 2]),
      .load_request   (load_request[l]),
      .load_accept    (load_accept[l]),
      .read_request   (read_request[l]),
      .read_done      (read_done[l]),
      .memory_address (request_address),
      .memory_wdata   (request_wdata),
      .read_data      (read_data[l]),
      .idle           (line_idle[l]),
      .slot_busy      (slot_busy[l]),
      .p0_en          (p0_en),
      .p0_we          (p0_we),
      .p0_addr        (p0_addr),
      .p0_wdata       (p0_wdata),
      .p0_rdata       (p0_rdata),
      .p1_en          (p1_en),
      .p1_addr        (p1_addr),
      .p1_rdata       (p1_rdata),
      .drv_valid      (drv_valid[l]),
      .drv_data       (drv_data[64*l +: 64])
    );

    sram_512x32 u_memory (
      .clk      (clk),
      .scan_en  (scan_en),
      .p0_en    (p0_en),
      .p0_we    (p0_we),
      .p0_addr  (p0_addr),
      .p0_wdata (p0_wdata),
      .p0_rdata (p0_rdata),
      .p1_en    (p1_en),
      .p1_addr  (p1_addr),
      .p1_rdata (p1_rdata)
    );
  end

  // drain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drained <= 1'b0;
    end else begin
      drained <= stop_req & (&line_idle) & ~(|slot_busy) & ~(|load_request);
    end
  end

endmodule
