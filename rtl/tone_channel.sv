module tone_channel (
  input  logic clk,
  input  logic rst_n,
  input  logic keep_rst_n,
  input  logic released,
  input  logic scan_en,
  input  logic signed [11:0] sample_i,
  input  logic signed [11:0] sample_q,
  input  logic sample_first,
  input  logic sample_last,
  input  logic [31:0] freq,
  output logic point_valid,
  output logic signed [39:0] point_i,
  output logic signed [39:0] point_q,
  input  logic mem_valid,
  input  logic mem_we,
  input  logic [7:0] mem_addr,
  input  logic [31:0] mem_wdata,
  output logic mem_done,
  output logic [31:0] mem_rdata
);

  // local copy of the broadcast
  logic signed [11:0] input_i;
  logic signed [11:0] input_q;

  always_ff @(posedge clk) begin
    input_i <= sample_i;
    input_q <= sample_q;
  end

  // readout flags, bit s for the sample in stage s, stage 0 being the local copy
  logic [6:0] first_stage;
  logic [8:0] last_stage;
  logic [1:0] valid_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= '0;
      last_stage <= '0;
      valid_stage <= '0;
    end else begin
      first_stage <= {first_stage[5:0], sample_first};
      last_stage <= {last_stage[7:0], sample_last};
      valid_stage[0] <= sample_first || (valid_stage[0] && !last_stage[0]);
      valid_stage[1] <= valid_stage[0];
    end
  end

  // phase accumulator
  // phase holds n*freq while stage 0 holds sample n. sample 0 looks up phase 0
  // without it, which gives the accumulator a cycle. freq is copied at the first
  // sample because the readout controller takes the next readout's value while
  // this readout is still in the pipeline.
  logic [31:0] readout_freq;
  logic [31:0] phase;

  always_ff @(posedge clk) begin
    if (first_stage[0]) begin
      readout_freq <= freq;
      phase <= freq;
    end else begin
      phase <= phase + readout_freq;
    end
  end

  // quarter-wave lookup
  // the cosine reads the table mirrored, at 256 - angle, and full scale at angle 0
  logic [1:0] quadrant;
  logic [7:0] angle;
  logic [7:0] mirrored_angle;
  logic [14:0] table_sine;
  logic [14:0] table_mirrored;
  logic [14:0] table_cosine;

  assign quadrant = first_stage[0] ? 2'd0 : phase[31:30];
  assign angle = first_stage[0] ? 8'd0 : phase[29:22];
  assign mirrored_angle = 8'd0 - angle;

  nco_table u_sine_table (
    .index(angle),
    .magnitude(table_sine)
  );

  nco_table u_cosine_table (
    .index(mirrored_angle),
    .magnitude(table_mirrored)
  );

  assign table_cosine = angle == 8'd0 ? 15'd32767 : table_mirrored;

  // sample turned by -90 degrees per quadrant
  // this keeps the table values positive, so nothing is negated after the lookup
  logic signed [12:0] plus_i;
  logic signed [12:0] plus_q;
  logic signed [12:0] minus_i;
  logic signed [12:0] minus_q;
  logic signed [12:0] turned_i;
  logic signed [12:0] turned_q;

  assign plus_i = 13'(input_i);
  assign plus_q = 13'(input_q);
  assign minus_i = -plus_i;
  assign minus_q = -plus_q;

  always_comb begin
    case (quadrant)
      2'd0: begin
        turned_i = plus_i;
        turned_q = plus_q;
      end
      2'd1: begin
        turned_i = plus_q;
        turned_q = minus_i;
      end
      2'd2: begin
        turned_i = minus_i;
        turned_q = minus_q;
      end
      default: begin
        turned_i = minus_q;
        turned_q = plus_i;
      end
    endcase
  end

  logic signed [12:0] rotated_i;
  logic signed [12:0] rotated_q;
  logic [14:0] fine_cosine;
  logic [14:0] fine_sine;

  always_ff @(posedge clk) begin
    rotated_i <= turned_i;
    rotated_q <= turned_q;
    fine_cosine <= table_cosine;
    fine_sine <= table_sine;
  end

  // complex mixer
  logic signed [15:0] cosine_operand;
  logic signed [15:0] sine_operand;
  logic signed [15:0] mixed_i;
  logic signed [15:0] mixed_q;

  assign cosine_operand = $signed({1'b0, fine_cosine});
  assign sine_operand = $signed({1'b0, fine_sine});

  sum_of_products #(
    .A_WIDTH(13),
    .B_WIDTH(16),
    .SUBTRACT(1'b0),
    .RESULT_SHIFT(13),
    .RESULT_WIDTH(16)
  ) u_mixer_i (
    .clk(clk),
    .a0(rotated_i),
    .b0(cosine_operand),
    .a1(rotated_q),
    .b1(sine_operand),
    .result(mixed_i)
  );

  sum_of_products #(
    .A_WIDTH(13),
    .B_WIDTH(16),
    .SUBTRACT(1'b1),
    .RESULT_SHIFT(13),
    .RESULT_WIDTH(16)
  ) u_mixer_q (
    .clk(clk),
    .a0(rotated_q),
    .b0(cosine_operand),
    .a1(rotated_i),
    .b1(sine_operand),
    .result(mixed_q)
  );

  // kernel read, word n for sample n
  logic kernel_read;
  logic [7:0] kernel_address;
  logic [7:0] next_kernel_address;
  logic [31:0] kernel_word;

  assign next_kernel_address = first_stage[1] ? 8'd0 : kernel_address + 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kernel_read <= 1'b0;
    end else begin
      kernel_read <= valid_stage[1];
    end
  end

  always_ff @(posedge clk) begin
    kernel_address <= next_kernel_address;
  end

  // kernel load and readback
  // a write that would meet a port 1 read of the same word waits one cycle, which
  // is always enough because the read address moves on every cycle
  logic access_pending;
  logic access_write;
  logic [7:0] access_address;
  logic [31:0] access_data;
  logic write_blocked;
  logic port0_enable;
  logic port0_latched;

  assign write_blocked = access_write && valid_stage[1] && next_kernel_address == access_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
      access_write <= 1'b0;
      port0_enable <= 1'b0;
      port0_latched <= 1'b0;
      mem_done <= 1'b0;
    end else begin
      if (mem_valid) begin
        access_pending <= 1'b1;
        access_write <= mem_we;
      end else if (access_pending && !write_blocked) begin
        access_pending <= 1'b0;
      end
      port0_enable <= access_pending && !write_blocked;
      port0_latched <= port0_enable;
      mem_done <= port0_latched;
    end
  end

  always_ff @(posedge clk) begin
    if (mem_valid) begin
      access_address <= mem_addr;
      access_data <= mem_wdata;
    end
  end

  sram_256x32 u_kernel_memory (
    .clk(clk),
    .scan_en(scan_en),
    .p0_en(port0_enable),
    .p0_we(access_write),
    .p0_addr(access_address),
    .p0_wdata(access_data),
    .p0_rdata(mem_rdata),
    .p1_en(kernel_read),
    .p1_addr(kernel_address),
    .p1_rdata(kernel_word)
  );

  // complex kernel multiply
  logic signed [15:0] weight_i;
  logic signed [15:0] weight_q;
  logic signed [32:0] weighted_i;
  logic signed [32:0] weighted_q;

  assign weight_i = kernel_word[15:0];
  assign weight_q = kernel_word[31:16];

  sum_of_products #(
    .A_WIDTH(16),
    .B_WIDTH(16),
    .SUBTRACT(1'b1)
  ) u_kernel_i (
    .clk(clk),
    .a0(mixed_i),
    .b0(weight_i),
    .a1(mixed_q),
    .b1(weight_q),
    .result(weighted_i)
  );

  sum_of_products #(
    .A_WIDTH(16),
    .B_WIDTH(16),
    .SUBTRACT(1'b0)
  ) u_kernel_q (
    .clk(clk),
    .a0(mixed_i),
    .b0(weight_q),
    .a1(mixed_q),
    .b1(weight_i),
    .result(weighted_q)
  );

  // accumulators
  // the first-sample flag is registered in four copies, one for each half of
  // each sum, since a single flag needed 2 ns of buffering to reach 80 bits.
  logic [3:0] restart;
  logic signed [39:0] sum_i;
  logic signed [39:0] sum_q;
  logic signed [39:0] feedback_i;
  logic signed [39:0] feedback_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart <= '0;
    end else begin
      restart <= {4{first_stage[6]}};
    end
  end

  assign feedback_i = sum_i & {{20{!restart[1]}}, {20{!restart[0]}}};
  assign feedback_q = sum_q & {{20{!restart[3]}}, {20{!restart[2]}}};

  always_ff @(posedge clk) begin
    sum_i <= feedback_i + 40'(weighted_i);
    sum_q <= feedback_q + 40'(weighted_q);
  end

  // holding registers, kept through the domain reset
  always_ff @(posedge clk or negedge keep_rst_n) begin
    if (!keep_rst_n) begin
      point_i <= '0;
      point_q <= '0;
    end else if (last_stage[8] && released) begin
      point_i <= sum_i;
      point_q <= sum_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point_valid <= 1'b0;
    end else begin
      point_valid <= last_stage[8];
    end
  end

endmodule
