module model_check_tb;
  import nce_model_pkg::*;

  longint unsigned state;
  int bundles;
  int elements;

  // RANDOM SOURCE

  function automatic longint unsigned next_random();
    state ^= state >> 12;
    state ^= state << 25;
    state ^= state >> 27;
    return state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic int below(input int limit);
    return int'(next_random() % longint'(limit));
  endfunction

  function automatic logic [11:0] random_field(input int shift);
    logic signed [11:0] value;
    int choice;
    choice = below(8);
    case (choice)
      0: value = 12'sh800;
      1: value = 12'sh7FF;
      default: begin
        value = 12'(next_random());
        value = value >>> shift;
      end
    endcase
    return value;
  endfunction

  function automatic logic [5:0] random_llr();
    int choice;
    choice = below(4);
    case (choice)
      0: return 6'(next_random());
      1: return 6'(below(25) - 12);
      2: begin
        choice = below(2);
        return choice == 0 ? 6'h1F : 6'h20;
      end
      default: return 6'h00;
    endcase
  endfunction

  function automatic logic [255:0] pack_weights(input weight_table_t weights);
    logic [255:0] packed_weights;
    for (int i = 0; i < 32; i++)
      packed_weights[8 * i +: 8] = weights[i];
    return packed_weights;
  endfunction

  // OUTPUT LINES

  task automatic show_example(input string name, input logic [191:0] llr, input logic [7:0] mod);
    $display("X %s %048h %02h %032h", name, llr, mod, map_soft(llr, mod));
  endtask

  task automatic run_bundle(input int bundle, input int kind);
    weight_table_t weights;
    logic [95:0] smp;
    logic [383:0] chn;
    logic [191:0] llr;
    logic [7:0] mod;
    logic [127:0] soft_word;
    logic signed [39:0] slots [18];
    logic signed [39:0] sums [18];
    logic [127:0] beats [6];
    logic err;
    int length;
    int smp_shift, chn_shift;
    int choice;
    string line;

    case (kind)
      0: for (int i = 0; i < 32; i++) weights[i] = 8'hFF;
      1: weights = reset_weights();
      default: begin
        choice = below(4);
        case (choice)
          0: weights = reset_weights();
          1: for (int i = 0; i < 32; i++) weights[i] = 8'hFF;
          default: for (int i = 0; i < 32; i++) weights[i] = 8'(next_random());
        endcase
      end
    endcase
    $display("W %0d %064h", bundle, pack_weights(weights));

    if (kind < 2)
      length = 128;
    else begin
      choice = below(6);
      case (choice)
        0: length = 1;
        1: length = 128;
        default: length = 1 + below(128);
      endcase
    end

    for (int k = 0; k < 18; k++) sums[k] = '0;
    for (int e = 0; e < length; e++) begin
      // Kind 0 drives every residual to -8192 + j(-8192) with full weight, the largest bundle sum.
      if (kind == 0) begin
        for (int a = 0; a < 4; a++) smp[24 * a +: 24] = {12'sh800, 12'sh800};
        for (int k = 0; k < 16; k++) chn[24 * k +: 24] = {12'sh000, 12'sh7FF};
        for (int layer = 0; layer < 4; layer++)
          llr[48 * layer +: 48] = {6'h20, 6'h20, 6'h20, 6'h20, 6'h20, 6'h20, 6'h1F, 6'h1F};
        mod = 8'hFF;
      end else begin
        smp_shift = below(12);
        chn_shift = below(12);
        for (int k = 0; k < 8; k++) smp[12 * k +: 12] = random_field(smp_shift);
        for (int k = 0; k < 32; k++) chn[12 * k +: 12] = random_field(chn_shift);
        for (int b = 0; b < 32; b++) llr[6 * b +: 6] = kind == 1 ? 6'h00 : random_llr();
        mod = 8'(next_random());
      end

      soft_word = map_soft(llr, mod);
      element_slots(smp, chn, soft_word, weights, slots);
      line = $sformatf("E %0d %024h %096h %048h %02h %032h", bundle, smp, chn, llr, mod, soft_word);
      for (int k = 0; k < 18; k++) begin
        line = {line, $sformatf(" %010h", slots[k])};
        sums[k] = sums[k] + slots[k];
      end
      $display("%s", line);
      elements++;
    end

    err = 1'(below(2));
    bundle_beats(sums, 4'(bundle), err, beats);
    line = $sformatf("B %0d %0d %0d", bundle, bundle % 16, err);
    for (int n = 0; n < 6; n++) line = {line, $sformatf(" %032h", beats[n])};
    $display("%s", line);
  endtask

  // MAIN

  initial begin
    longint unsigned seed;
    logic [191:0] outer;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("bundles=%d", bundles)) bundles = 48;
    state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h1;
    elements = 0;
    $display("BEGIN");

    $display("R %064h", pack_weights(reset_weights()));
    for (int code = -32; code < 32; code++)
      $display("T %0d %0d", code, tanh_soft(6'(code)));

    show_example("zero", '0, 8'h00);
    show_example("zero", '0, 8'h55);
    show_example("zero", '0, 8'hAA);
    show_example("zero", '0, 8'hFF);
    show_example("all_positive", {32{6'h1F}}, 8'hFF);
    for (int layer = 0; layer < 4; layer++)
      outer[48 * layer +: 48] = {6'h20, 6'h20, 6'h20, 6'h20, 6'h20, 6'h20, 6'h1F, 6'h1F};
    show_example("outer", outer, 8'hFF);

    for (int bundle = 0; bundle < bundles; bundle++)
      run_bundle(bundle, bundle < 2 ? bundle : 2);

    $display("END %0d %0d", bundles, elements);
    $finish;
  end

endmodule
