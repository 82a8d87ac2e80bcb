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
  output logic point_valid,
  output logic signed [39:0] point_i,
  output logic signed [39:0] point_q,

  input  logic [3:0] tone,
  input  logic request_in_valid,
  input  logic request_in_we,
  input  logic [15:0] request_in_addr,
  input  logic [31:0] request_in_wdata,
  output logic request_out_valid,
  output logic request_out_we,
  output logic [15:0] request_out_addr,
  output logic [31:0] request_out_wdata,
  input  logic reply_in_valid,
  input  logic [31:0] reply_in_rdata,
  output logic reply_out_valid,
  output logic [31:0] reply_out_rdata
);

  // tone bus stage
  // every request passes on westward, and only the tone that it addresses acts on it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_out_valid <= 1'b0;
    end else begin
      request_out_valid <= request_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_out_we <= request_in_we;
    request_out_addr <= request_in_addr;
    request_out_wdata <= request_in_wdata;
  end

  // own addresses
  logic config_space;
  logic freq_hit;
  logic point_i_hit;
  logic point_q_hit;
  logic register_hit;
  logic kernel_hit;
  logic [31:0] register_value;

  assign config_space = request_out_addr[15:12] == 4'h1;
  assign freq_hit = config_space && request_out_addr[11:0] == 12'h010 + 12'(tone);
  assign point_i_hit = config_space && request_out_addr[11:0] == 12'h020 + 12'(2 * tone);
  assign point_q_hit = config_space && request_out_addr[11:0] == 12'h021 + 12'(2 * tone);
  assign register_hit = request_out_valid && (freq_hit || point_i_hit || point_q_hit);
  assign kernel_hit = request_out_valid && request_out_addr[15:12] == 4'h4 && request_out_addr[11:8] == tone;

  // frequency word, kept through the domain reset
  // freq_write is the kept decision and the word is taken one edge later from
  // the bus stage, which holds it until the access has been answered. a write
  // that meets released low waits for it, and is answered when it is decided.
  logic freq_request;
  logic freq_wait;
  logic freq_commit;
  logic freq_write;
  logic [31:0] freq;

  assign freq_request = register_hit && request_out_we && freq_hit;
  assign freq_commit = (freq_request || freq_wait) && released;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freq_wait <= 1'b0;
    end else begin
      freq_wait <= (freq_request || freq_wait) && !released;
    end
  end

  always_ff @(posedge clk or negedge keep_rst_n) begin
    if (!keep_rst_n) begin
      freq_write <= 1'b0;
      freq <= '0;
    end else begin
      freq_write <= freq_commit;
      if (freq_write) begin
        freq <= request_out_wdata;
      end
    end
  end

  always_comb begin
    register_value = freq;
    if (point_i_hit) begin
      register_value = point_i[39:8];
    end
    if (point_q_hit) begin
      register_value = point_q[39:8];
    end
  end

  // local copy of the broadcast
  logic signed [11:0] input_i;
  logic signed [11:0] input_q;

  always_ff @(posedge clk) begin
    input_i <= sample_i;
    input_q <= sample_q;
  end

  // readout flags, bit s for the sample in stage s, stage 0 being the local copy
  logic [7:0] first_stage;
  logic [9:0] last_stage;
  logic [1:0] valid_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= '0;
      last_stage <= '0;
      valid_stage <= '0;
    end else begin
      first_stage <= {first_stage[6:0], sample_first};
      last_stage <= {last_stage[8:0], sample_last};
      valid_stage[0] <= sample_first || (valid_stage[0] && !last_stage[0]);
      valid_stage[1] <= valid_stage[0];
    end
  end

  // phase accumulator
  // phase holds n*freq while stage 0 holds sample n. sample 0 looks up phase 0
  // without it, which gives the accumulator a cycle. freq is copied at the first
  // sample, so that a write during the readout waits for the next one.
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

  // mixer output held one cycle to meet the registered kernel word
  logic signed [15:0] aligned_i;
  logic signed [15:0] aligned_q;

  always_ff @(posedge clk) begin
    aligned_i <= mixed_i;
    aligned_q <= mixed_q;
  end

  // kernel read, word n for sample n
  logic kernel_read;
  logic [7:0] kernel_address;
  logic [7:0] next_kernel_address;
  logic [31:0] kernel_word;
  logic [31:0] kernel_weight;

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
  // is always enough because the read address moves on every cycle.
  // the write enable is the kept decision kernel_write, with address and data in
  // registers without reset that hold until the access has been answered. a
  // write that meets released low stays pending.
  logic access_pending;
  logic access_write;
  logic [7:0] access_address;
  logic [31:0] access_data;
  logic write_blocked;
  logic access_issue;
  logic port0_enable;
  logic kernel_write;
  logic port0_latched;
  logic kernel_done;
  logic [31:0] kernel_rdata;

  assign write_blocked = access_write && valid_stage[1] && next_kernel_address == access_address;
  assign access_issue = access_pending && !write_blocked && (!access_write || released);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
      access_write <= 1'b0;
      port0_enable <= 1'b0;
      port0_latched <= 1'b0;
      kernel_done <= 1'b0;
    end else begin
      if (kernel_hit) begin
        access_pending <= 1'b1;
        access_write <= request_out_we;
      end else if (access_issue) begin
        access_pending <= 1'b0;
      end
      port0_enable <= access_issue && !access_write;
      port0_latched <= port0_enable || kernel_write;
      kernel_done <= port0_latched;
    end
  end

  always_ff @(posedge clk or negedge keep_rst_n) begin
    if (!keep_rst_n) begin
      kernel_write <= 1'b0;
    end else begin
      kernel_write <= access_issue && access_write;
    end
  end

  always_ff @(posedge clk) begin
    if (kernel_hit) begin
      access_address <= request_out_addr[7:0];
      access_data <= request_out_wdata;
    end
  end

  sram_256x32 u_kernel_memory (
    .clk(clk),
    .scan_en(scan_en),
    .p0_en(port0_enable || kernel_write),
    .p0_we(kernel_write),
    .p0_addr(access_address),
    .p0_wdata(access_data),
    .p0_rdata(kernel_rdata),
    .p1_en(kernel_read),
    .p1_addr(kernel_address),
    .p1_rdata(kernel_word)
  );

  // reply chain stage
  // one request is in flight at a time, so an own reply never meets one from the west
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reply_out_valid <= 1'b0;
    end else begin
      reply_out_valid <= reply_in_valid || (register_hit && !freq_request) || freq_commit || kernel_done;
    end
  end

  always_ff @(posedge clk) begin
    if (register_hit) begin
      reply_out_rdata <= register_value;
    end else if (kernel_done) begin
      reply_out_rdata <= kernel_rdata;
    end else begin
      reply_out_rdata <= reply_in_rdata;
    end
  end

  // second kernel register
  // the capture register stays at the macro pins, and this one is placed with the
  // multipliers, so that the tone can stand a segment away from its kernel
  always_ff @(posedge clk) begin
    kernel_weight <= kernel_word;
  end

  // complex kernel multiply
  logic signed [15:0] weight_i;
  logic signed [15:0] weight_q;
  logic signed [32:0] weighted_i;
  logic signed [32:0] weighted_q;

  assign weight_i = kernel_weight[15:0];
  assign weight_q = kernel_weight[31:16];

  sum_of_products #(
    .A_WIDTH(16),
    .B_WIDTH(16),
    .SUBTRACT(1'b1)
  ) u_kernel_i (
    .clk(clk),
    .a0(aligned_i),
    .b0(weight_i),
    .a1(aligned_q),
    .b1(weight_q),
    .result(weighted_i)
  );

  sum_of_products #(
    .A_WIDTH(16),
    .B_WIDTH(16),
    .SUBTRACT(1'b0)
  ) u_kernel_q (
    .clk(clk),
    .a0(aligned_i),
    .b0(weight_q),
    .a1(aligned_q),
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
      restart <= {4{first_stage[7]}};
    end
  end

  assign feedback_i = sum_i & {{20{!restart[1]}}, {20{!restart[0]}}};
  assign feedback_q = sum_q & {{20{!restart[3]}}, {20{!restart[2]}}};

  always_ff @(posedge clk) begin
    sum_i <= feedback_i + 40'(weighted_i);
    sum_q <= feedback_q + 40'(weighted_q);
  end

  // holding registers
  // cleared by the domain reset, since a reset that asserts in mid-cycle can
  // catch their enable and leave a mix of two readouts' sums. they step with
  // point_valid and without the qualifier, so that in test mode, where released
  // can fall without a domain reset, the classifier never takes the previous
  // readout's sums.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point_i <= '0;
      point_q <= '0;
    end else if (last_stage[9]) begin
      point_i <= sum_i;
      point_q <= sum_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point_valid <= 1'b0;
    end else begin
      point_valid <= last_stage[9];
    end
  end

endmodule
