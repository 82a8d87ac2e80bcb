module result_fifo (
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        rec_valid,
  input  logic [31:0] rec_data,
  output logic [4:0]  rec_free,

  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        pop,
  output logic [31:0] head_data,
  output logic [31:0] next_data,
  output logic [4:0]  count
);

  logic [31:0] storage [16];

  logic [4:0]  write_pointer;
  logic [4:0]  write_pointer_next;
  logic [4:0]  write_gray;
  logic [4:0]  read_gray_synced;
  logic [4:0]  read_pointer_seen;

  logic [4:0]  read_pointer;
  logic [4:0]  read_pointer_next;
  logic [4:0]  read_gray;
  logic [4:0]  write_gray_synced;
  logic [4:0]  write_pointer_seen;

  // write side
  assign write_pointer_next = write_pointer + 5'd1;

  always_ff @(posedge write_clk) begin
    if (rec_valid) begin
      storage[write_pointer[3:0]] <= rec_data;
    end
  end

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (rec_valid) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  sync_2ff #(
    .WIDTH (5)
  ) u_sync_read_pointer (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  always_comb begin
    for (int i = 0; i <= 4; i++) begin
      read_pointer_seen[i] = ^(read_gray_synced >> i);
    end
  end

  assign rec_free = 5'd16 - (write_pointer - read_pointer_seen);

  // read side
  // The read pointer is held in Gray code alone, so a pop moves one flip-flop.
  // pop comes from res_valid and the res_ready pin, both settled at the edge, so
  // it takes no qualifier and the host and the pointer count the same transfers.
  always_comb begin
    for (int i = 0; i <= 4; i++) begin
      read_pointer[i] = ^(read_gray >> i);
    end
  end

  assign read_pointer_next = read_pointer + 5'd1;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_gray <= '0;
    end else if (pop) begin
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  sync_2ff #(
    .WIDTH (5)
  ) u_sync_write_pointer (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  always_comb begin
    for (int i = 0; i <= 4; i++) begin
      write_pointer_seen[i] = ^(write_gray_synced >> i);
    end
  end

  assign count = write_pointer_seen - read_pointer;

  // words are read only below the synchronized write pointer, so they have been
  // stable for two read cycles
  assign head_data = storage[read_pointer[3:0]];
  assign next_data = storage[read_pointer_next[3:0]];

endmodule
