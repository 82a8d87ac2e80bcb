module ref_selftest;
  import parakou_rru_ref_pkg::*;

  int checks = 0;
  int errors = 0;
  int corrupt = -1;
  reset_sequencer_model sequencer;

  // +corrupt=N flips bit 0 of the expected value of check N, to show that a mismatch fails
  function automatic void check(input string name, input logic [63:0] got, input logic [63:0] expected);
    if (checks == corrupt) expected[0] = ~expected[0];
    if (got !== expected) begin
      errors++;
      $display("FAIL %0d %s: got %h, expected %h", checks, name, got, expected);
    end
    checks++;
  endfunction

  // stimulus generator, also in ref_vectors.py
  function automatic logic [31:0] lcg(inout logic [31:0] state);
    state = state * 32'd1664525 + 32'd1013904223;
    return state;
  endfunction

  function automatic sample_queue_t make_samples(input int seed, input int count, input bit extreme);
    sample_queue_t samples;
    logic [31:0] state;
    logic [31:0] word;
    sample_t sample;
    state = 32'(seed);
    for (int n = 0; n < count; n++) begin
      if (extreme) begin
        sample.i = 12'h800;
        sample.q = 12'h800;
      end else begin
        word = lcg(state);
        sample.i = word[31:20];
        word = lcg(state);
        sample.q = word[31:20];
      end
      samples.push_back(sample);
    end
    return samples;
  endfunction

  function automatic image256_t make_image256(input int seed, input bit extreme);
    image256_t image;
    logic [31:0] state;
    state = 32'(seed);
    for (int w = 0; w < 256; w++)
      image[w] = extreme ? 32'h80008000 : lcg(state);
    return image;
  endfunction

  function automatic image512_t make_image512(input int seed);
    image512_t image;
    logic [31:0] state;
    state = 32'(seed);
    for (int w = 0; w < 512; w++)
      image[w] = lcg(state);
    return image;
  endfunction

  function automatic logic [63:0] pair_checksum(input pair_queue_t pairs);
    logic [63:0] total;
    total = '0;
    foreach (pairs[index])
      total += 64'(index + 1) * pairs[index];
    return total;
  endfunction

  // datapath checks

  task automatic check_nco(input int k, input logic [15:0] cos_value, input logic [15:0] sin_value);
    check($sformatf("nco_cos(%0d)", k), 64'($unsigned(nco_cos(10'(k)))), 64'(cos_value));
    check($sformatf("nco_sin(%0d)", k), 64'($unsigned(nco_sin(10'(k)))), 64'(sin_value));
  endtask

  task automatic check_nco_sums(input logic [63:0] cos_sum, input logic [63:0] sin_sum);
    logic [63:0] total_cos;
    logic [63:0] total_sin;
    total_cos = '0;
    total_sin = '0;
    for (int k = 0; k < 1024; k++) begin
      total_cos += 64'(k + 1) * 64'(nco_cos(10'(k)));
      total_sin += 64'(k + 1) * 64'(nco_sin(10'(k)));
    end
    check("nco_cos table", total_cos, cos_sum);
    check("nco_sin table", total_sin, sin_sum);
  endtask

  task automatic check_mix(input logic signed [11:0] xi, xq, input logic [31:0] phase,
                           input logic [15:0] mi_expected, mq_expected);
    logic signed [15:0] mi;
    logic signed [15:0] mq;
    mix(xi, xq, phase, mi, mq);
    check($sformatf("mix %h %h %h i", xi, xq, phase), 64'($unsigned(mi)), 64'(mi_expected));
    check($sformatf("mix %h %h %h q", xi, xq, phase), 64'($unsigned(mq)), 64'(mq_expected));
  endtask

  task automatic check_kernel(input logic signed [15:0] mi, mq, input logic [31:0] weight,
                              input logic [31:0] zi_expected, zq_expected);
    logic signed [31:0] zi;
    logic signed [31:0] zq;
    kernel(mi, mq, weight, zi, zq);
    check($sformatf("kernel %h %h %h i", mi, mq, weight), 64'($unsigned(zi)), 64'(zi_expected));
    check($sformatf("kernel %h %h %h q", mi, mq, weight), 64'($unsigned(zq)), 64'(zq_expected));
  endtask

  task automatic check_integrate(input int sample_seed, input int kernel_seed, input bit extreme,
                                 input logic [31:0] freq, input int length,
                                 input logic [39:0] sum_i_expected, sum_q_expected,
                                 input logic [23:0] point_i_expected, point_q_expected);
    logic signed [39:0] sum_i;
    logic signed [39:0] sum_q;
    logic signed [23:0] point_i;
    logic signed [23:0] point_q;
    integrate(make_samples(sample_seed, 256, extreme), freq, make_image256(kernel_seed, extreme), length,
              sum_i, sum_q, point_i, point_q);
    check($sformatf("integrate %h %0d sum_i", freq, length), 64'($unsigned(sum_i)), 64'(sum_i_expected));
    check($sformatf("integrate %h %0d sum_q", freq, length), 64'($unsigned(sum_q)), 64'(sum_q_expected));
    check($sformatf("integrate %h %0d point_i", freq, length), 64'($unsigned(point_i)), 64'(point_i_expected));
    check($sformatf("integrate %h %0d point_q", freq, length), 64'($unsigned(point_q)), 64'(point_q_expected));
  endtask

  task automatic check_classify(input logic signed [23:0] point_i, point_q,
                                input logic [31:0] w0, w1, w2, input int label);
    image256_t boundary;
    check($sformatf("classify %h %h", point_i, point_q), 64'(classify(point_i, point_q, w0, w1, w2)), 64'(label));
    boundary = make_image256(5, 1'b0);
    boundary[32*2 + 3*7] = w0;
    boundary[32*2 + 3*7 + 1] = w1;
    boundary[32*2 + 3*7 + 2] = w2;
    check($sformatf("classify_image %h %h", point_i, point_q),
          64'(classify_image(point_i, point_q, boundary, 2'd2, 7)), 64'(label));
  endtask

  task automatic check_readout(input int tones, input logic [1:0] set, input int length,
                               input logic [7:0] tag, input logic [31:0] record);
    sample_queue_t samples;
    freq_array_t freq;
    kernel_set_t kernels;
    image256_t boundary;
    logic [31:0] state;
    readout_integrator integrator;
    bit complete;

    samples = make_samples(41, 256, 1'b0);
    state = 32'd43;
    for (int t = 0; t < MAX_TONES; t++) begin
      freq[t] = lcg(state);
      kernels[t] = make_image256(100 + t, 1'b0);
    end
    boundary = make_image256(44, 1'b0);

    integrator = new(tones, freq, kernels, length);
    complete = 0;
    foreach (samples[n])
      if (!complete) complete = integrator.push(samples[n].i, samples[n].q);
    check("readout complete", 64'(integrator.complete()), 64'd1);
    check($sformatf("readout record %0d tones", tones),
          64'(result_record(tag, set, integrator.labels(boundary, set), tones)), 64'(record));
  endtask

  task automatic check_abort(input logic [7:0] tag, input logic [1:0] set, input logic [31:0] record);
    check("abort record", 64'(abort_record(tag, set)), 64'(record));
  endtask

  // sequencer steps

  function automatic logic [19:0] request_field(input request_queue_t requests);
    logic [19:0] field;
    field = '0;
    foreach (requests[index])
      field[2*requests[index].qubit +: 2] = requests[index].kind;
    return field;
  endfunction

  task automatic step_accept(input logic [7:0] tag, input logic [1:0] set, input bit reset_flag,
                             input int id, input logic [9:0] mark, input logic [31:0] status);
    int got;
    got = sequencer.accept(tag, set, reset_flag);
    check($sformatf("accept %h id", tag), 64'(got), 64'(id));
    check($sformatf("accept %h mark", tag), 64'(sequencer.mark(got)), 64'(mark));
    check($sformatf("accept %h status", tag), 64'(sequencer.reset_status()), 64'(status));
  endtask

  task automatic step_decide(input int id, input logic [19:0] labels, input logic [9:0] enable,
                             input logic [3:0] limit, input logic [19:0] pulses, input logic [31:0] status);
    request_queue_t requests;
    requests = sequencer.decide(id, labels_of(labels), enable, limit);
    check($sformatf("decide %0d pulses", id), 64'(request_field(requests)), 64'(pulses));
    check($sformatf("decide %0d status", id), 64'(sequencer.reset_status()), 64'(status));
  endtask

  task automatic step_mark(input int id, input logic [9:0] mark);
    check($sformatf("mark %0d", id), 64'(sequencer.mark(id)), 64'(mark));
  endtask

  task automatic step_done(input int qubit, input bit aborted, input logic [9:0] meas, input logic [31:0] status);
    check($sformatf("pulse_done %0d meas", qubit), 64'(sequencer.pulse_done(qubit, aborted)), 64'(meas));
    check($sformatf("pulse_done %0d status", qubit), 64'(sequencer.reset_status()), 64'(status));
  endtask

  task automatic step_rx_reset(input int aborted, input logic [31:0] status);
    id_queue_t ids;
    ids = sequencer.rx_reset();
    check("rx_reset aborts", 64'(ids.size()), 64'(aborted));
    check("rx_reset status", 64'(sequencer.reset_status()), 64'(status));
  endtask

  task automatic step_tx_reset(input logic [9:0] meas, input logic [31:0] status);
    check("tx_reset meas", 64'(sequencer.tx_reset()), 64'(meas));
    check("tx_reset status", 64'(sequencer.reset_status()), 64'(status));
  endtask

  task automatic step_clear_failed(input logic [31:0] wdata, input logic [31:0] status);
    sequencer.clear_failed(wdata);
    check("clear_failed status", 64'(sequencer.reset_status()), 64'(status));
  endtask

  task automatic step_record(input int index, input logic [31:0] record);
    check($sformatf("record %0d", index), 64'(sequencer.records[index]), 64'(record));
  endtask

  task automatic step_record_count(input int count);
    check("record count", 64'(sequencer.records.size()), 64'(count));
  endtask

  // drive checks

  task automatic check_pulse(input int start, input int length, input logic [63:0] first,
                             input logic [63:0] last, input logic [63:0] checksum);
    pair_queue_t pairs;
    pairs = pulse_pairs(start, length, make_image512(51));
    check($sformatf("pulse %0d %0d length", start, length), 64'(pairs.size()), 64'(length));
    check($sformatf("pulse %0d %0d first", start, length), pairs[0], first);
    check($sformatf("pulse %0d %0d last", start, length), pairs[pairs.size() - 1], last);
    check($sformatf("pulse %0d %0d checksum", start, length), pair_checksum(pairs), checksum);
    pairs = entry_pairs({16'd0, 8'(length - 1), 8'(start)}, make_image512(51));
    check($sformatf("entry %0d %0d checksum", start, length), pair_checksum(pairs), checksum);
  endtask

  task automatic check_leak(input logic [31:0] pi_entry, input logic [31:0] ef_entry, input int length,
                            input logic [63:0] fourth, input logic [63:0] checksum);
    pair_queue_t pairs;
    pairs = request_pairs(PULSE_LEAK, pi_entry, ef_entry, make_image512(51));
    check("leak length", 64'(pairs.size()), 64'(length));
    check("leak fourth pair", pairs[3], fourth);
    check("leak checksum", pair_checksum(pairs), checksum);
    pairs = leak_pairs(int'(ef_entry[7:0]), int'(ef_entry[15:8]) + 1, int'(pi_entry[7:0]),
                       int'(pi_entry[15:8]) + 1, make_image512(51));
    check("leak_pairs checksum", pair_checksum(pairs), checksum);
  endtask

  initial begin
    void'($value$plusargs("corrupt=%d", corrupt));
    sequencer = new(8);

    // nco, rounding margin 0.00124202
    check_nco(0, 16'h7fff, 16'h0000);
    check_nco(1, 16'h7ffe, 16'h00c9);
    check_nco(37, 16'h7cb6, 16'h1ccf);
    check_nco(128, 16'h5a82, 16'h5a82);
    check_nco(170, 16'h4073, 16'h6e96);
    check_nco(255, 16'h00c9, 16'h7ffe);
    check_nco(256, 16'h0000, 16'h7fff);
    check_nco(341, 16'hc03b, 16'h6efb);
    check_nco(512, 16'h8001, 16'h0000);
    check_nco(683, 16'hc03b, 16'h9105);
    check_nco(700, 16'hcc21, 16'h8afc);
    check_nco(768, 16'h0000, 16'h8001);
    check_nco(1023, 16'h7ffe, 16'hff37);
    check_nco_sums(64'hffffffffff000200, 64'hfffffffeba0fe600);

    // mixer
    check_mix(12'h800, 12'h800, 32'h20000000, 16'hd2bf, 16'h0000);
    check_mix(12'h7ff, 12'h800, 32'h60000000, 16'hd2c1, 16'h0002);
    check_mix(12'h800, 12'h7ff, 32'he0000000, 16'hd2c1, 16'hfffd);
    check_mix(12'h7ff, 12'h7ff, 32'h00000000, 16'h1ffb, 16'h1ffb);
    check_mix(12'hfff, 12'h000, 32'h00400000, 16'hfffc, 16'h0000);
    check_mix(12'h064, 12'hfdb, 32'hffc00000, 16'h0190, 16'hff6e);
    check_mix(12'h3d2, 12'he9d, 32'h9ccc40fc, 16'hf7f7, 16'h0e21);
    check_mix(12'hed4, 12'h0ca, 32'hdb14a195, 16'hfaa0, 16'hfe3f);
    check_mix(12'h5c6, 12'h0d9, 32'h119bd4a2, 16'h1668, 16'hf977);
    check_mix(12'hfbe, 12'hf90, 32'h88000d33, 16'h015a, 16'h0183);
    check_mix(12'h73a, 12'h8c3, 32'h9ae3a398, 16'hfac6, 16'h2893);
    check_mix(12'hc70, 12'hc7a, 32'h6b071e61, 16'h0573, 16'h1349);

    // kernel
    check_kernel(16'hd2be, 16'hd2be, 32'h80008000, 32'h00000000, 32'h2d420000);
    check_kernel(16'h2d41, 16'hd2be, 32'h7fff8000, 32'h000052be, 32'h2d4152bf);
    check_kernel(16'hffff, 16'h0001, 32'hffff0001, 32'h00000000, 32'h00000002);
    check_kernel(16'h0000, 16'h0000, 32'h12345678, 32'h00000000, 32'h00000000);
    check_kernel(16'h244c, 16'h133b, 32'h5cca6f5e, 32'h08d1e75a, 32'h158598a2);
    check_kernel(16'h0f25, 16'h7640, 32'hbfc7749f, 32'h2490803b, 32'h3211d283);
    check_kernel(16'h3972, 16'h4a29, 32'h2dc90d74, 32'hf5c16277, 32'h0e2bd416);
    check_kernel(16'hda43, 16'hbac6, 32'h746c536d, 32'h132f23ff, 32'hd8472892);

    // one tone
    check_integrate(11, 12, 0, 32'h12345679, 256, 40'hff8dc65414, 40'hff910b0da7, 24'hff8dc6, 24'hff910b);
    check_integrate(0, 0, 1, 32'h20000000, 32, 40'h0000000000, 40'h0000080000, 24'h000000, 24'h000008);
    check_integrate(21, 22, 0, 32'hffffffff, 100, 40'h000a89afb1, 40'h005db19cfc, 24'h000a89, 24'h005db1);
    check_integrate(31, 32, 0, 32'h0a3d70a4, 256, 40'h000460b611, 40'h00bd47da7d, 24'h000460, 24'h00bd47);
    check_integrate(0, 0, 1, 32'h00000000, 256, 40'h0000000000, 40'h2000000000, 24'h000000, 24'h200000);

    // classifier
    check_classify(24'h000000, 24'h000000, 32'h00000000, 32'h00000000, 32'h00000000, 2);
    check_classify(24'h000000, 24'h000000, 32'h00000001, 32'h00000000, 32'hffff0000, 1);
    check_classify(24'hffffff, 24'h000000, 32'h00000001, 32'h00000000, 32'hffff0000, 0);
    check_classify(24'h000000, 24'hffffff, 32'hffff0000, 32'h00000000, 32'hffff0000, 1);
    check_classify(24'h010000, 24'h000000, 32'h0000ffff, 32'h00000001, 32'hffff0000, 1);
    check_classify(24'h00ffff, 24'h000000, 32'h0000ffff, 32'h00000001, 32'hffff0000, 1);
    check_classify(24'h800000, 24'h800000, 32'h80008000, 32'h80008000, 32'h80008000, 2);
    check_classify(24'h7fffff, 24'h800000, 32'h7fff7fff, 32'h00017fff, 32'h00000001, 1);
    check_classify(24'h0003e8, 24'hfff830, 32'h00020003, 32'hfffdff9c, 32'h7fff0005, 2);
    check_classify(24'h0003e8, 24'hfff830, 32'h00020003, 32'hfffdff9c, 32'h80000005, 0);
    check_classify(24'hd19de8, 24'ha66827, 32'heef1c75a, 32'h824b1b9c, 32'h20b5732e, 1);
    check_classify(24'h06ba90, 24'h2bccaf, 32'h2cb91242, 32'h2b53eec4, 32'h96fd3896, 2);
    check_classify(24'hc76c38, 24'h25c237, 32'h2381ba2a, 32'hf55b26ec, 32'hd645aafe, 1);
    check_classify(24'h8652e0, 24'h2668bf, 32'hf3495f12, 32'h00636414, 32'hfe8d6a66, 2);

    // whole readouts
    check_readout(8, 2'h1, 64, 8'ha5, 32'h1a5f69aa);
    check_readout(10, 2'h3, 48, 8'h3c, 32'h33c44114);
    check_readout(4, 2'h0, 32, 8'h00, 32'h000fff55);
    check_abort(8'hc3, 2'h2, 32'h6c3fffff);

    // reset sequencer
    step_accept(8'h10, 2'h0, 1'b1, 0, 10'h000, 32'h00000000);
    step_decide(0, 20'h04049, 10'h07f, 4'h2, 20'h00049, 32'h0000000b);
    step_accept(8'h11, 2'h1, 1'b0, 1, 10'h000, 32'h0000000b);
    step_done(0, 1'b0, 10'h001, 32'h0000000b);
    step_accept(8'h12, 2'h2, 1'b0, 2, 10'h001, 32'h0000000b);
    step_decide(1, 20'h05555, 10'h07f, 4'h2, 20'h00000, 32'h0000000b);
    step_done(1, 1'b0, 10'h002, 32'h0000000b);
    step_accept(8'h13, 2'h0, 1'b0, 3, 10'h003, 32'h0000000b);
    step_decide(2, 20'h00001, 10'h07f, 4'h2, 20'h00001, 32'h0000000b);
    step_mark(3, 10'h002);
    step_accept(8'h14, 2'h0, 1'b1, 4, 10'h002, 32'h0000000b);
    step_decide(3, 20'h00008, 10'h07f, 4'h2, 20'h00008, 32'h0000000b);
    step_mark(4, 10'h000);
    step_done(3, 1'b1, 10'h008, 32'h0000000b);
    step_decide(4, 20'h04250, 10'h07f, 4'h2, 20'h00210, 32'h0000001f);
    step_done(0, 1'b0, 10'h001, 32'h0000001f);
    step_accept(8'h15, 2'h3, 1'b0, 5, 10'h009, 32'h0000001f);
    step_decide(5, 20'h00001, 10'h07f, 4'h2, 20'h00000, 32'h00010016);
    step_accept(8'h16, 2'h0, 1'b1, 6, 10'h000, 32'h00010016);
    step_rx_reset(1, 32'h00010016);
    step_done(2, 1'b0, 10'h000, 32'h00010012);
    step_accept(8'h17, 2'h1, 1'b1, 7, 10'h000, 32'h00010012);
    step_decide(7, 20'h05555, 10'h07f, 4'h2, 20'h01451, 32'h0001007f);
    step_tx_reset(10'h06d, 32'h0001006d);
    step_accept(8'h18, 2'h2, 1'b0, 8, 10'h06d, 32'h0001006d);
    step_decide(8, 20'h00481, 10'h000, 4'h0, 20'h00000, 32'h00290000);
    step_clear_failed(32'h00090000, 32'h00200000);
    step_record(0, 32'h010f4049);
    step_record(1, 32'h111f5555);
    step_record(2, 32'h212f0001);
    step_record(3, 32'h013f0008);
    step_record(4, 32'h014f4250);
    step_record(5, 32'h315f0001);
    step_record(6, 32'h416fffff);
    step_record(7, 32'h117f5555);
    step_record(8, 32'h218f0481);
    step_record_count(9);

    // drive lines
    check_pulse(250, 10, 64'h7d73ded1d9785eba, 64'h5d24663b539d034c, 64'h19d2d6e5d5b27c6a);
    check_pulse(0, 1, 64'he78a9edd417e47f6, 64'he78a9edd417e47f6, 64'he78a9edd417e47f6);
    check_pulse(255, 1, 64'h42a162336c682924, 64'h42a162336c682924, 64'h42a162336c682924);
    check_pulse(17, 256, 64'haf7ce53741dd5b38, 64'h4d8881fd7ff10f96, 64'he1bca3f9ba757a00);
    check_leak(32'h000003fe, 32'h00000205, 7, 64'h17a2189961e795a2, 64'h5cdce3fa1e3e41a8);

    if (errors == 0) $display("PASS ref_selftest: %0d checks", checks);
    else $fatal(1, "ref_selftest: %0d of %0d checks failed", errors, checks);
    $finish;
  end

endmodule
