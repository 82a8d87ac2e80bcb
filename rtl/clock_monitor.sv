module clock_monitor #(
  parameter int STOP_CYCLES = 28,
  parameter int ABSENT_CYCLES = 15,
  parameter int PAUSE_CYCLES = 8,
  parameter int JUMP_LIMIT = 13
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] partner_gray,
  input  logic       watching,
  output logic       paused,
  output logic       absent,
  output logic       stopped,
  output logic       jumped
);

  localparam int IDLE_BITS = $clog2(STOP_CYCLES);
  localparam logic [IDLE_BITS-1:0] IDLE_LAST = IDLE_BITS'(STOP_CYCLES - 1);
  localparam logic [IDLE_BITS-1:0] IDLE_ABSENT = IDLE_BITS'(ABSENT_CYCLES - 1);
  localparam logic [IDLE_BITS-1:0] IDLE_PAUSE = IDLE_BITS'(PAUSE_CYCLES - 1);

  logic [7:0]           gray_synced;
  logic [7:0]           count;
  logic [7:0]           last_count;
  logic [7:0]           advance;
  logic                 changed;
  logic [IDLE_BITS-1:0] idle;
  logic                 missing;
  logic                 found;

  sync_2ff #(
    .WIDTH (8)
  ) u_sync_heartbeat (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (partner_gray),
    .q     (gray_synced)
  );

  always_comb begin
    for (int i = 0; i <= 7; i++) begin
      count[i] = ^(gray_synced >> i);
    end
  end

  assign advance = count - last_count;
  assign changed = advance != 8'd0;

  // a pause of our own clock shows as a large step of the partner count
  assign jumped = advance > 8'(JUMP_LIMIT);

  // every sample behind a finding was taken at one of our edges, so a finding
  // completed by the stale samples after our own pause still means the partner
  // had no edge for the whole threshold
  assign missing = !changed && idle >= IDLE_ABSENT;
  assign found = !changed && idle == IDLE_LAST;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_count <= '0;
      idle <= '0;
      paused <= 1'b0;
      absent <= 1'b0;
      stopped <= 1'b0;
    end else begin
      last_count <= count;
      if (changed) begin
        idle <= '0;
      end else if (idle != IDLE_LAST) begin
        idle <= idle + 1'b1;
      end
      paused <= !changed && idle >= IDLE_PAUSE;
      absent <= missing && watching;
      stopped <= found;
    end
  end

endmodule
