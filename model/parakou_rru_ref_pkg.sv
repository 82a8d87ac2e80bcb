package parakou_rru_ref_pkg;

  localparam int MAX_TONES = 10;
  localparam real PI = 3.14159265358979323846;

  typedef logic [31:0] image256_t [256];
  typedef logic [31:0] image512_t [512];
  typedef logic [31:0] freq_array_t [MAX_TONES];
  typedef image256_t kernel_set_t [MAX_TONES];
  typedef logic [1:0] label_array_t [MAX_TONES];
  typedef logic [63:0] pair_queue_t [$];
  typedef int id_queue_t [$];

  typedef struct packed {
    logic signed [11:0] q;
    logic signed [11:0] i;
  } sample_t;
  typedef sample_t sample_queue_t [$];

  typedef enum logic [1:0] {
    PULSE_PI = 2'd1,
    PULSE_LEAK = 2'd2
  } pulse_kind_e;

  typedef struct {
    int qubit;
    pulse_kind_e kind;
  } pulse_request_t;
  typedef pulse_request_t request_queue_t [$];

  typedef enum logic [1:0] {
    QUBIT_IDLE,
    QUBIT_PULSING,
    QUBIT_MEASURING
  } qubit_state_e;

  function automatic bit fits_signed(input longint value, input int bits);
    longint limit;
    limit = longint'(1) <<< (bits - 1);
    return value >= -limit && value < limit;
  endfunction

  // register fields

  function automatic int readout_length(input logic [31:0] wdata);
    int length;
    length = int'(wdata[8:0]);
    if (length < 32) return 32;
    if (length > 256) return 256;
    return length;
  endfunction

  function automatic int retry_limit(input logic [31:0] wdata);
    return wdata[3:0] == 4'd0 ? 1 : int'(wdata[3:0]);
  endfunction

  function automatic logic [31:0] point_register(input logic signed [39:0] sum);
    return sum[39:8];
  endfunction

  // nco

  function automatic logic signed [15:0] nco_round(input real value);
    int magnitude;
    if (value >= 0.0) begin
      magnitude = $rtoi(value + 0.5);
      return 16'(magnitude);
    end
    magnitude = $rtoi(0.5 - value);
    return 16'(-magnitude);
  endfunction

  function automatic logic signed [15:0] nco_cos(input logic [9:0] k);
    return nco_round(32767.0 * $cos(2.0 * PI * real'(k) / 1024.0));
  endfunction

  function automatic logic signed [15:0] nco_sin(input logic [9:0] k);
    return nco_round(32767.0 * $sin(2.0 * PI * real'(k) / 1024.0));
  endfunction

  // mixer and kernel

  function automatic void mix(input logic signed [11:0] xi, xq, input logic [31:0] phase,
                              output logic signed [15:0] mi, mq);
    longint c;
    longint s;
    longint real_part;
    longint imag_part;

    c = longint'(nco_cos(phase[31:22]));
    s = longint'(nco_sin(phase[31:22]));
    real_part = (longint'(xi) * c + longint'(xq) * s) >>> 13;
    imag_part = (longint'(xq) * c - longint'(xi) * s) >>> 13;
    mi = 16'(real_part);
    mq = 16'(imag_part);
  endfunction

  // The sum zq needs 33 bits only for mi = mq = wi = wq = -32768. The mixer keeps
  // |mi| and |mq| at or below 11586, so 32 bits hold every product that it can feed.
  function automatic void kernel(input logic signed [15:0] mi, mq, input logic [31:0] weight,
                                 output logic signed [31:0] zi, zq);
    longint wi;
    longint wq;
    longint real_part;
    longint imag_part;

    wi = longint'($signed(weight[15:0]));
    wq = longint'($signed(weight[31:16]));
    real_part = longint'(mi) * wi - longint'(mq) * wq;
    imag_part = longint'(mi) * wq + longint'(mq) * wi;
    if (!fits_signed(real_part, 32) || !fits_signed(imag_part, 32))
      $error("kernel product out of 32 bits: mi %0d mq %0d weight %h", mi, mq, weight);
    zi = 32'(real_part);
    zq = 32'(imag_part);
  endfunction

  // integration

  function automatic void integrate(input sample_queue_t samples, input logic [31:0] freq,
                                    input image256_t kernel_image, input int length,
                                    output logic signed [39:0] sum_i, sum_q,
                                    output logic signed [23:0] point_i, point_q);
    longint total_i;
    longint total_q;
    logic [31:0] phase;
    logic signed [15:0] mi;
    logic signed [15:0] mq;
    logic signed [31:0] zi;
    logic signed [31:0] zq;

    if (length < 1 || length > 256 || samples.size() < length)
      $error("integrate: length %0d with %0d samples", length, samples.size());
    total_i = 0;
    total_q = 0;
    for (int n = 0; n < length && n < samples.size(); n++) begin
      phase = 32'(n) * freq;
      mix(samples[n].i, samples[n].q, phase, mi, mq);
      kernel(mi, mq, kernel_image[n], zi, zq);
      total_i += longint'(zi);
      total_q += longint'(zq);
    end
    if (!fits_signed(total_i, 40) || !fits_signed(total_q, 40))
      $error("integrate: sum out of 40 bits");
    sum_i = 40'(total_i);
    sum_q = 40'(total_q);
    point_i = 24'(sum_i >>> 16);
    point_q = 24'(sum_q >>> 16);
  endfunction

  // classification

  function automatic logic [1:0] classify(input logic signed [23:0] pi, pq,
                                          input logic [31:0] w0, w1, w2);
    longint a0;
    longint b0;
    longint c0;
    longint a1;
    longint b1;
    longint c1;
    longint d0;
    longint d1;

    a0 = longint'($signed(w0[15:0]));
    b0 = longint'($signed(w0[31:16]));
    c0 = longint'($signed(w1[15:0]));
    a1 = longint'($signed(w1[31:16]));
    b1 = longint'($signed(w2[15:0]));
    c1 = longint'($signed(w2[31:16]));
    d0 = a0 * longint'(pi) + b0 * longint'(pq) + c0 * 65536;
    d1 = a1 * longint'(pi) + b1 * longint'(pq) + c1 * 65536;
    if (d1 >= 0) return 2'd2;
    if (d0 >= 0) return 2'd1;
    return 2'd0;
  endfunction

  function automatic logic [1:0] classify_image(input logic signed [23:0] pi, pq,
                                                input image256_t boundary,
                                                input logic [1:0] set, input int qubit);
    int base;
    base = 32 * int'(set) + 3 * qubit;
    return classify(pi, pq, boundary[base], boundary[base + 1], boundary[base + 2]);
  endfunction

  // records

  function automatic logic [19:0] label_field(input label_array_t labels, input int tones);
    logic [19:0] field;
    field = '1;
    for (int q = 0; q < tones && q < MAX_TONES; q++)
      field[2*q +: 2] = labels[q];
    return field;
  endfunction

  function automatic label_array_t labels_of(input logic [19:0] field);
    label_array_t labels;
    for (int q = 0; q < MAX_TONES; q++)
      labels[q] = field[2*q +: 2];
    return labels;
  endfunction

  function automatic logic [31:0] result_record(input logic [7:0] tag, input logic [1:0] set,
                                                input label_array_t labels, input int tones);
    return {2'd0, set, tag, label_field(labels, tones)};
  endfunction

  function automatic logic [31:0] abort_record(input logic [7:0] tag, input logic [1:0] set);
    return {2'd1, set, tag, 20'hfffff};
  endfunction

  // all tones of one readout

  class readout_integrator;
    int tones;
    int length;
    int count;
    freq_array_t freq;
    kernel_set_t kernels;
    longint total_i [MAX_TONES];
    longint total_q [MAX_TONES];

    function new(input int tone_count, input freq_array_t freq_words, input kernel_set_t kernel_images,
                 input int sample_count);
      tones = tone_count;
      freq = freq_words;
      kernels = kernel_images;
      length = sample_count;
      count = 0;
      for (int t = 0; t < MAX_TONES; t++) begin
        total_i[t] = 0;
        total_q[t] = 0;
      end
    endfunction

    // returns 1 once the last sample has been taken
    function bit push(input logic signed [11:0] xi, xq);
      logic signed [15:0] mi;
      logic signed [15:0] mq;
      logic signed [31:0] zi;
      logic signed [31:0] zq;

      if (count >= length) return 1;
      for (int t = 0; t < tones; t++) begin
        mix(xi, xq, 32'(count) * freq[t], mi, mq);
        kernel(mi, mq, kernels[t][count], zi, zq);
        total_i[t] += longint'(zi);
        total_q[t] += longint'(zq);
      end
      count++;
      return count == length;
    endfunction

    function bit complete();
      return count == length;
    endfunction

    function logic signed [39:0] sum_i(input int t);
      return 40'(total_i[t]);
    endfunction

    function logic signed [39:0] sum_q(input int t);
      return 40'(total_q[t]);
    endfunction

    function logic signed [23:0] point_i(input int t);
      return 24'(sum_i(t) >>> 16);
    endfunction

    function logic signed [23:0] point_q(input int t);
      return 24'(sum_q(t) >>> 16);
    endfunction

    function label_array_t labels(input image256_t boundary, input logic [1:0] set);
      label_array_t result;
      for (int q = 0; q < MAX_TONES; q++)
        result[q] = q < tones ? classify_image(point_i(q), point_q(q), boundary, set, q) : 2'd3;
      return result;
    endfunction
  endclass

  // active reset

  typedef struct {
    int id;
    logic [7:0] tag;
    logic [1:0] set;
    bit reset;
    logic [MAX_TONES-1:0] mark;
  } readout_descriptor_t;

  // Calls that fall on one rx_clk edge must be made in this order: pulse_done and
  // tx_reset, then accept, then decide. A readout accepted on the edge of a decision
  // then sees the state before it, and the decision clears its mark.
  class reset_sequencer_model;
    int tones;
    qubit_state_e state [MAX_TONES];
    int count [MAX_TONES];
    logic [MAX_TONES-1:0] failed;
    logic [MAX_TONES-1:0] in_flight;
    logic [MAX_TONES-1:0] stale;
    readout_descriptor_t open_readouts [$];
    int next_id;
    int aborted_pulses;
    logic [31:0] records [$];

    function new(input int tone_count = 8);
      tones = tone_count;
      chip_reset();
    endfunction

    function void chip_reset();
      for (int q = 0; q < MAX_TONES; q++) begin
        state[q] = QUBIT_IDLE;
        count[q] = 0;
      end
      failed = '0;
      in_flight = '0;
      stale = '0;
      open_readouts.delete();
      records.delete();
      next_id = 0;
      aborted_pulses = 0;
    endfunction

    function logic [MAX_TONES-1:0] not_idle();
      logic [MAX_TONES-1:0] result;
      result = '0;
      for (int q = 0; q < tones; q++)
        result[q] = state[q] != QUBIT_IDLE;
      return result;
    endfunction

    function logic [31:0] reset_status();
      logic [31:0] word;
      word = '0;
      word[MAX_TONES-1:0] = not_idle();
      word[16 +: MAX_TONES] = failed;
      return word;
    endfunction

    function void clear_failed(input logic [31:0] wdata);
      failed &= ~wdata[16 +: MAX_TONES];
    endfunction

    function int accept(input logic [7:0] tag, input logic [1:0] set, input bit reset_flag);
      readout_descriptor_t readout;
      readout.id = next_id;
      readout.tag = tag;
      readout.set = set;
      readout.reset = reset_flag;
      readout.mark = '0;
      for (int q = 0; q < tones; q++)
        readout.mark[q] = state[q] == QUBIT_MEASURING;
      open_readouts.push_back(readout);
      next_id++;
      return readout.id;
    endfunction

    function logic [MAX_TONES-1:0] mark(input int id);
      foreach (open_readouts[index])
        if (open_readouts[index].id == id) return open_readouts[index].mark;
      $error("reset_sequencer_model: readout %0d is not open", id);
      return '0;
    endfunction

    function void request(input int q);
      state[q] = QUBIT_PULSING;
      in_flight[q] = 1'b1;
      stale[q] = 1'b0;
      // write the whole field, since a bit select of a queue element does not compile in Verilator 5
      foreach (open_readouts[index])
        open_readouts[index].mark = open_readouts[index].mark & ~(MAX_TONES'(1) << q);
    endfunction

    function request_queue_t decide(input int id, input label_array_t labels,
                                    input logic [MAX_TONES-1:0] enable, input logic [3:0] limit);
      request_queue_t requests;
      readout_descriptor_t readout;
      int limit_value;
      pulse_request_t pulse;

      if (open_readouts.size() == 0 || open_readouts[0].id != id) begin
        $error("reset_sequencer_model: readout %0d decided out of order", id);
        return requests;
      end
      readout = open_readouts.pop_front();
      limit_value = limit == 4'd0 ? 1 : int'(limit);

      for (int q = 0; q < tones; q++) begin
        pulse.qubit = q;
        pulse.kind = labels[q] == 2'd2 ? PULSE_LEAK : PULSE_PI;
        if (labels[q] == 2'd3)
          $error("reset_sequencer_model: qubit %0d has no label", q);

        if (readout.mark[q] && state[q] == QUBIT_MEASURING) begin
          if (labels[q] == 2'd0) begin
            state[q] = QUBIT_IDLE;
          end else if (count[q] < limit_value) begin
            count[q]++;
            request(q);
            requests.push_back(pulse);
          end else begin
            state[q] = QUBIT_IDLE;
            failed[q] = 1'b1;
          end
        end else if (readout.reset && enable[q] && state[q] == QUBIT_IDLE && labels[q] != 2'd0) begin
          count[q] = 1;
          request(q);
          requests.push_back(pulse);
        end
      end

      records.push_back(result_record(readout.tag, readout.set, labels, tones));
      return requests;
    endfunction

    // returns the qubits that seq_meas_qubits names for this completion
    function logic [MAX_TONES-1:0] pulse_done(input int q, input bit aborted);
      logic [MAX_TONES-1:0] meas;
      meas = '0;
      if (!in_flight[q]) begin
        $error("reset_sequencer_model: qubit %0d has no pulse in flight", q);
        return meas;
      end
      in_flight[q] = 1'b0;
      if (aborted) aborted_pulses++;
      if (stale[q]) begin
        stale[q] = 1'b0;
        state[q] = QUBIT_IDLE;
        return meas;
      end
      state[q] = QUBIT_MEASURING;
      meas[q] = 1'b1;
      return meas;
    endfunction

    // returns the ids of the readouts that end as abort records
    function id_queue_t rx_reset();
      id_queue_t aborted;
      foreach (open_readouts[index]) begin
        aborted.push_back(open_readouts[index].id);
        records.push_back(abort_record(open_readouts[index].tag, open_readouts[index].set));
      end
      open_readouts.delete();
      for (int q = 0; q < MAX_TONES; q++) begin
        count[q] = 0;
        state[q] = in_flight[q] ? QUBIT_PULSING : QUBIT_IDLE;
      end
      stale = in_flight;
      return aborted;
    endfunction

    function logic [MAX_TONES-1:0] tx_reset();
      logic [MAX_TONES-1:0] meas;
      meas = '0;
      for (int q = 0; q < tones; q++)
        if (in_flight[q]) meas |= pulse_done(q, 1'b1);
      return meas;
    endfunction
  endclass

  // drive lines

  function automatic pair_queue_t pulse_pairs(input int start, input int length,
                                              input image512_t image);
    pair_queue_t pairs;
    int pair;
    for (int j = 0; j < length; j++) begin
      pair = (start + j) % 256;
      pairs.push_back({image[2*pair + 1], image[2*pair]});
    end
    return pairs;
  endfunction

  function automatic pair_queue_t entry_pairs(input logic [31:0] entry, input image512_t image);
    return pulse_pairs(int'(entry[7:0]), int'(entry[15:8]) + 1, image);
  endfunction

  function automatic pair_queue_t leak_pairs(input int ef_start, input int ef_length,
                                             input int pi_start, input int pi_length,
                                             input image512_t image);
    pair_queue_t pairs;
    pairs = pulse_pairs(ef_start, ef_length, image);
    pairs = {pairs, pulse_pairs(pi_start, pi_length, image)};
    return pairs;
  endfunction

  function automatic pair_queue_t request_pairs(input pulse_kind_e kind, input logic [31:0] pi_entry,
                                                input logic [31:0] ef_entry, input image512_t image);
    pair_queue_t pairs;
    if (kind == PULSE_LEAK) pairs = entry_pairs(ef_entry, image);
    pairs = {pairs, entry_pairs(pi_entry, image)};
    return pairs;
  endfunction

endpackage
