module classifier #(
  parameter int TONES = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic keep_rst_n,
  input  logic released,
  input  logic scan_en,

  input  logic point_valid,
  input  logic [TONES-1:0][23:0] point_i,
  input  logic [TONES-1:0][23:0] point_q,

  input  logic trigger_accepted,
  input  logic [1:0] trigger_set,

  input  logic boundary_valid,
  input  logic boundary_we,
  input  logic [7:0] boundary_addr,
  input  logic [31:0] boundary_wdata,
  output logic boundary_done,
  output logic [31:0] boundary_rdata,

  output logic label_valid,
  output logic [3:0] label_qubit,
  output logic [1:0] label,
  output logic label_last
);

  localparam int GROUPS = (TONES + 3) / 4;
  localparam int QUBIT_BITS = $clog2(TONES);
  localparam int WORDS = 3 * TONES;
  localparam int WIDTH = 42;

  // boundary memory ports
  logic p0_en;
  logic p0_we;
  logic [7:0] p0_addr;
  logic [31:0] p0_wdata;
  logic [31:0] p0_rdata;
  logic p1_en;
  logic [7:0] p1_addr;
  logic [31:0] p1_rdata;

  // prefetch
  logic fetch_active;
  logic [1:0] fetch_set;
  logic [4:0] fetch_word;
  logic [QUBIT_BITS-1:0] fetch_qubit;
  logic [1:0] fetch_part;
  logic fetch_bank;
  logic read_valid;
  logic [QUBIT_BITS-1:0] read_qubit;
  logic [1:0] read_part;
  logic read_bank;
  logic fill_valid;
  logic [QUBIT_BITS-1:0] fill_qubit;
  logic [1:0] fill_part;
  logic fill_bank;
  logic [1:0][TONES-1:0][95:0] bank;

  // load and readback
  logic access_pending;
  logic access_we;
  logic [7:0] access_addr;
  logic [31:0] access_wdata;
  logic next_fetch_active;
  logic [7:0] next_fetch_addr;
  logic collision;
  logic issue;
  logic boundary_write;
  logic read_issued;

  // collection
  logic gather_valid;
  logic [3:0] gather_qubit;
  logic [4*GROUPS-1:0][47:0] point_padded;
  logic [GROUPS-1:0][47:0] group_point;
  logic select_valid;
  logic [3:0] select_qubit;
  logic class_bank;

  // discriminator
  logic in_valid;
  logic [3:0] in_qubit;
  logic in_last;
  logic [23:0] in_point_i;
  logic [23:0] in_point_q;
  logic [1:0][47:0] in_coef;
  logic [1:0][16:0] multiplier_a;
  logic [1:0][16:0] multiplier_b;
  logic [1:0][15:0] negative_a;
  logic [1:0][15:0] negative_b;
  logic [1:0][17:0][WIDTH-1:0] product_rows;
  logic [1:0][11:0][WIDTH-1:0] level1;
  logic [1:0][7:0][WIDTH-1:0] level2;
  logic [1:0][5:0][WIDTH-1:0] level3;
  logic [1:0][3:0][WIDTH-1:0] level4;
  logic [1:0][2:0][WIDTH-1:0] level5;
  logic [1:0][1:0][WIDTH-1:0] level6;
  logic [1:0][21:0] low_sum;
  logic [1:0][20:0] high_sum;
  logic [1:0][5:0][WIDTH-1:0] stage1_rows;
  logic [1:0][1:0][WIDTH-1:0] stage2_rows;
  logic [1:0] stage3_carry;
  logic [1:0][1:0][20:0] stage3_high;
  logic [2:0] stage_valid;
  logic [2:0][3:0] stage_qubit;
  logic [2:0] stage_last;
  logic [1:0] non_negative;

  function automatic logic booth_negative(input logic [2:0] digit);
    return digit[2] & ~(digit[1] & digit[0]);
  endfunction

  // radix-4 Booth row for one multiplier digit, sign-extended. a negative
  // row is inverted here and its +1 is added as a separate bit.
  function automatic logic [WIDTH-1:0] booth_row(input logic [2:0] digit, input logic [23:0] multiplicand);
    logic one;
    logic two;
    logic [24:0] magnitude;
    one = digit[1] ^ digit[0];
    two = (digit[2] & ~digit[1] & ~digit[0]) | (~digit[2] & digit[1] & digit[0]);
    magnitude = ({25{one}} & {multiplicand[23], multiplicand}) | ({25{two}} & {multiplicand, 1'b0});
    magnitude = magnitude ^ {25{booth_negative(digit)}};
    return {{(WIDTH-25){magnitude[24]}}, magnitude};
  endfunction

  function automatic logic [2*WIDTH-1:0] compress(input logic [WIDTH-1:0] x, input logic [WIDTH-1:0] y, input logic [WIDTH-1:0] z);
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] carry;
    sum = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {carry, sum};
  endfunction

  sram_256x32 u_boundary (
    .clk(clk),
    .scan_en(scan_en),
    .p0_en(p0_en),
    .p0_we(p0_we),
    .p0_addr(p0_addr),
    .p0_wdata(p0_wdata),
    .p0_rdata(p0_rdata),
    .p1_en(p1_en),
    .p1_addr(p1_addr),
    .p1_rdata(p1_rdata)
  );

  // coefficient prefetch
  // the next readout's set is read on port 1 from the trigger onward into the
  // bank that the classification does not use.
  assign p1_en = fetch_active;
  assign p1_addr = {1'b0, fetch_set, fetch_word};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_active <= 1'b0;
      fetch_set <= '0;
      fetch_word <= '0;
      fetch_qubit <= '0;
      fetch_part <= '0;
      fetch_bank <= 1'b0;
    end else if (trigger_accepted) begin
      fetch_active <= 1'b1;
      fetch_set <= trigger_set;
      fetch_word <= '0;
      fetch_qubit <= '0;
      fetch_part <= '0;
    end else if (fetch_active) begin
      fetch_word <= fetch_word + 5'd1;
      fetch_part <= fetch_part == 2'd2 ? 2'd0 : fetch_part + 2'd1;
      fetch_qubit <= fetch_part == 2'd2 ? fetch_qubit + 1'b1 : fetch_qubit;
      if (fetch_word == 5'(WORDS - 1)) begin
        fetch_active <= 1'b0;
        fetch_bank <= !fetch_bank;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      fill_valid <= 1'b0;
    end else begin
      read_valid <= fetch_active;
      fill_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_qubit <= fetch_qubit;
    read_part <= fetch_part;
    read_bank <= fetch_bank;
    fill_qubit <= read_qubit;
    fill_part <= read_part;
    fill_bank <= read_bank;
  end

  // Each index is taken modulo its array's size, so that no value can pass
  // the end. At a power of two this is a plain slice.
  always_ff @(posedge clk) begin
    if (fill_valid) begin
      case (fill_part)
        2'd0: bank[fill_bank][fill_qubit % TONES][31:0] <= p1_rdata;
        2'd1: bank[fill_bank][fill_qubit % TONES][63:32] <= p1_rdata;
        2'd2: bank[fill_bank][fill_qubit % TONES][95:64] <= p1_rdata;
      endcase
    end
  end

  // load and readback on port 0
  // the write enable is the kept decision boundary_write, and the word is
  // written one edge after it from registers without reset, which the bridge
  // does not reload until the access has been answered. the decision checks
  // the word that port 1 reads at the write's edge, and a write that would meet
  // it, or that meets released low, waits.
  assign next_fetch_active = trigger_accepted || (fetch_active && fetch_word != 5'(WORDS - 1));
  assign next_fetch_addr = trigger_accepted ? {1'b0, trigger_set, 5'd0} : {1'b0, fetch_set, fetch_word + 5'd1};
  assign collision = access_we && next_fetch_active && access_addr == next_fetch_addr;
  assign issue = access_pending && (!access_we || (!collision && released));
  assign p0_en = (issue && !access_we) || boundary_write;
  assign p0_we = boundary_write;
  assign p0_addr = access_addr;
  assign p0_wdata = access_wdata;
  assign boundary_rdata = p0_rdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
      access_we <= 1'b0;
      read_issued <= 1'b0;
      boundary_done <= 1'b0;
    end else begin
      access_pending <= boundary_valid || (access_pending && !issue);
      if (boundary_valid) begin
        access_we <= boundary_we;
      end
      read_issued <= issue && !access_we;
      boundary_done <= boundary_write || read_issued;
    end
  end

  always_ff @(posedge clk) begin
    if (boundary_valid) begin
      access_addr <= boundary_addr;
      access_wdata <= boundary_wdata;
    end
  end

  always_ff @(posedge clk or negedge keep_rst_n) begin
    if (!keep_rst_n) begin
      boundary_write <= 1'b0;
    end else begin
      boundary_write <= issue && access_we;
    end
  end

  // point collection
  // the holding registers keep their sums for the whole next readout, so the
  // points are picked one per cycle through two registered mux levels.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gather_valid <= 1'b0;
      gather_qubit <= '0;
      select_valid <= 1'b0;
      select_qubit <= '0;
      class_bank <= 1'b0;
    end else begin
      gather_valid <= point_valid || (gather_valid && gather_qubit != 4'(TONES - 1));
      gather_qubit <= gather_valid ? gather_qubit + 4'd1 : 4'd0;
      select_valid <= gather_valid;
      select_qubit <= gather_qubit;
      class_bank <= class_bank ^ (select_valid && select_qubit == 4'(TONES - 1));
    end
  end

  always_comb begin
    point_padded = '0;
    for (int t = 0; t < TONES; t++) begin
      point_padded[t] = {point_q[t], point_i[t]};
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_point[g] <= point_padded[4*g + int'(gather_qubit[1:0])];
    end
  end

  // discriminator input
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_qubit <= '0;
      in_last <= 1'b0;
    end else begin
      in_valid <= select_valid;
      in_qubit <= select_qubit;
      in_last <= select_valid && select_qubit == 4'(TONES - 1);
    end
  end

  always_ff @(posedge clk) begin
    {in_point_q, in_point_i} <= group_point[select_qubit[3:2] % GROUPS];
    in_coef <= bank[class_bank][select_qubit % TONES];
  end

  // stage 1: Booth rows and three carry-save levels
  // d = a*pi + b*pq + c*65536 for each line. the +1 bits of a's negative rows
  // share the row of c, whose low 16 bits are zero.
  always_comb begin
    for (int line = 0; line < 2; line++) begin
      multiplier_a[line] = {in_coef[line][15:0], 1'b0};
      multiplier_b[line] = {in_coef[line][31:16], 1'b0};
      negative_a[line] = '0;
      negative_b[line] = '0;
      for (int i = 0; i < 8; i++) begin
        product_rows[line][i] = booth_row(multiplier_a[line][2*i +: 3], in_point_i) << (2 * i);
        product_rows[line][8 + i] = booth_row(multiplier_b[line][2*i +: 3], in_point_q) << (2 * i);
        negative_a[line][2*i] = booth_negative(multiplier_a[line][2*i +: 3]);
        negative_b[line][2*i] = booth_negative(multiplier_b[line][2*i +: 3]);
      end
      product_rows[line][16] = {{(WIDTH-32){in_coef[line][47]}}, in_coef[line][47:32], negative_a[line]};
      product_rows[line][17] = {{(WIDTH-16){1'b0}}, negative_b[line]};
    end
  end

  always_comb begin
    for (int line = 0; line < 2; line++) begin
      for (int g = 0; g < 6; g++) begin
        {level1[line][2*g+1], level1[line][2*g]} = compress(product_rows[line][3*g], product_rows[line][3*g+1], product_rows[line][3*g+2]);
      end
      for (int g = 0; g < 4; g++) begin
        {level2[line][2*g+1], level2[line][2*g]} = compress(level1[line][3*g], level1[line][3*g+1], level1[line][3*g+2]);
      end
      for (int g = 0; g < 2; g++) begin
        {level3[line][2*g+1], level3[line][2*g]} = compress(level2[line][3*g], level2[line][3*g+1], level2[line][3*g+2]);
      end
      level3[line][4] = level2[line][6];
      level3[line][5] = level2[line][7];
    end
  end

  // stage 2: three carry-save levels down to two rows
  always_comb begin
    for (int line = 0; line < 2; line++) begin
      for (int g = 0; g < 2; g++) begin
        {level4[line][2*g+1], level4[line][2*g]} = compress(stage1_rows[line][3*g], stage1_rows[line][3*g+1], stage1_rows[line][3*g+2]);
      end
      {level5[line][1], level5[line][0]} = compress(level4[line][0], level4[line][1], level4[line][2]);
      level5[line][2] = level4[line][3];
      {level6[line][1], level6[line][0]} = compress(level5[line][0], level5[line][1], level5[line][2]);
    end
  end

  // stages 3 and 4: lower and upper half of the final sum
  always_comb begin
    for (int line = 0; line < 2; line++) begin
      low_sum[line] = {1'b0, stage2_rows[line][0][20:0]} + {1'b0, stage2_rows[line][1][20:0]};
      high_sum[line] = stage3_high[line][0] + stage3_high[line][1] + {20'd0, stage3_carry[line]};
      non_negative[line] = !high_sum[line][20];
    end
  end

  always_ff @(posedge clk) begin
    stage1_rows <= level3;
    stage2_rows <= level6;
    for (int line = 0; line < 2; line++) begin
      stage3_carry[line] <= low_sum[line][21];
      stage3_high[line][0] <= stage2_rows[line][0][41:21];
      stage3_high[line][1] <= stage2_rows[line][1][41:21];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_qubit <= '0;
      stage_last <= '0;
      label_valid <= 1'b0;
      label_qubit <= '0;
      label_last <= 1'b0;
      label <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], in_valid};
      stage_qubit <= {stage_qubit[1:0], in_qubit};
      stage_last <= {stage_last[1:0], in_last};
      label_valid <= stage_valid[2];
      label_qubit <= stage_qubit[2];
      label_last <= stage_last[2];
      label <= non_negative[1] ? 2'd2 : {1'b0, non_negative[0]};
    end
  end

endmodule
