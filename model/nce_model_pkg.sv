package nce_model_pkg;

  typedef logic [7:0] weight_table_t [32];

  localparam longint MEAN_SCALE [4] = '{23170, 10362, 5056, 2513};  // Km by modulation
  localparam longint VAR_SCALE [4] = '{32768, 6554, 1560, 386};     // Kv by modulation

  // ROUNDING AND CLAMPS

  function automatic longint floor_shift(input longint value, input int shift);
    return value >>> shift;
  endfunction

  function automatic longint rha_shift(input longint value, input int shift);
    longint half;
    half = longint'(1) <<< (shift - 1);
    if (value >= 0)
      return (value + half) >>> shift;
    return -((-value + half) >>> shift);
  endfunction

  function automatic longint sat14(input longint value);
    if (value < -8192) return -8192;
    if (value > 8191) return 8191;
    return value;
  endfunction

  function automatic longint signed12(input logic signed [11:0] field);
    return longint'(field);
  endfunction

  // WEIGHT TABLE

  function automatic weight_table_t reset_weights();
    weight_table_t weights;
    for (int i = 0; i < 32; i++)
      weights[i] = 8'(128 - 4 * i);
    return weights;
  endfunction

  // SOFT BITS

  function automatic logic signed [7:0] tanh_soft(input logic signed [5:0] llr);
    longint code;
    longint magnitude;
    real scaled;
    code = longint'(llr);
    scaled = 128.0 * $tanh(real'(code < 0 ? -code : code) / 4.0);
    magnitude = longint'($floor(scaled + 0.5));
    if (magnitude > 127) magnitude = 127;
    return 8'(code < 0 ? -magnitude : magnitude);
  endfunction

  // SOFT SYMBOLS

  // axis_bits[0] holds the sign bit (t0 or t1) and axis_bits[k] the k-th
  // amplitude bit (t2k or t2k+1), so the steps walk the index downwards.
  function automatic void axis_moments(input int order, input longint axis_bits [4],
                                       output longint amplitude, output longint second);
    longint first;
    longint step_scale;
    longint soft_bit;
    first = 128;
    second = 128;
    for (int step = 0; step < order; step++) begin
      step_scale = longint'(2) << step;
      soft_bit = axis_bits[order - step];
      second = 128 * step_scale * step_scale - floor_shift(2 * step_scale * soft_bit * first, 7) + second;
      first = 128 * step_scale - floor_shift(soft_bit * first, 7);
    end
    amplitude = floor_shift(axis_bits[0] * first, 7);
  endfunction

  function automatic logic [127:0] map_soft(input logic [191:0] llr, input logic [7:0] mod);
    logic [127:0] word;
    longint soft_bits [8];
    longint i_bits [4];
    longint q_bits [4];
    longint amplitude_i, amplitude_q;
    longint second_i, second_q;
    longint variance_i, variance_q;
    longint mean_i, mean_q, variance;
    int order;
    word = '0;
    for (int layer = 0; layer < 4; layer++) begin
      order = int'(mod[2 * layer +: 2]);
      for (int b = 0; b < 8; b++)
        soft_bits[b] = longint'(tanh_soft(llr[48 * layer + 6 * b +: 6]));
      for (int k = 0; k < 4; k++) begin
        i_bits[k] = soft_bits[2 * k];
        q_bits[k] = soft_bits[2 * k + 1];
      end

      axis_moments(order, i_bits, amplitude_i, second_i);
      axis_moments(order, q_bits, amplitude_q, second_q);
      variance_i = second_i - floor_shift(amplitude_i * amplitude_i, 7);
      variance_q = second_q - floor_shift(amplitude_q * amplitude_q, 7);
      if (variance_i < 0) variance_i = 0;
      if (variance_q < 0) variance_q = 0;

      mean_i = floor_shift(amplitude_i * MEAN_SCALE[order] + (longint'(1) << 11), 12);
      mean_q = floor_shift(amplitude_q * MEAN_SCALE[order] + (longint'(1) << 11), 12);
      variance = floor_shift((variance_i + variance_q) * VAR_SCALE[order] + (longint'(1) << 15), 16);
      if (variance > 255) variance = 255;

      word[32 * layer +: 12] = 12'(mean_i);
      word[32 * layer + 12 +: 12] = 12'(mean_q);
      word[32 * layer + 24 +: 8] = 8'(variance);
    end
    return word;
  endfunction

  // ELEMENT TERMS

  function automatic void element_slots(input logic [95:0] smp, input logic [383:0] chn, input logic [127:0] soft_word,
                                        input weight_table_t weights, output logic signed [39:0] slots [18]);
    longint mean_re [4], mean_im [4];
    longint res_re [4], res_im [4];
    longint chn_re, chn_im;
    longint diff_re, diff_im;
    longint var_sum, index, weight;
    longint product, weighted;
    int slot;

    var_sum = 0;
    for (int layer = 0; layer < 4; layer++) begin
      mean_re[layer] = signed12(soft_word[32 * layer +: 12]);
      mean_im[layer] = signed12(soft_word[32 * layer + 12 +: 12]);
      var_sum += longint'(soft_word[32 * layer + 24 +: 8]);
    end

    // residuals
    for (int a = 0; a < 4; a++) begin
      diff_re = signed12(smp[24 * a +: 12]) <<< 10;
      diff_im = signed12(smp[24 * a + 12 +: 12]) <<< 10;
      for (int layer = 0; layer < 4; layer++) begin
        chn_re = signed12(chn[24 * (4 * a + layer) +: 12]);
        chn_im = signed12(chn[24 * (4 * a + layer) + 12 +: 12]);
        diff_re -= chn_re * mean_re[layer] - chn_im * mean_im[layer];
        diff_im -= chn_re * mean_im[layer] + chn_im * mean_re[layer];
      end
      res_re[a] = sat14(rha_shift(diff_re, 9));
      res_im[a] = sat14(rha_shift(diff_im, 9));
    end

    // weight lookup
    index = floor_shift(var_sum, 4);
    if (index > 31) index = 31;
    weight = longint'(weights[int'(index)]);

    // diagonal, then pairs in slot order
    for (int i = 0; i < 4; i++) begin
      product = res_re[i] * res_re[i] + res_im[i] * res_im[i];
      weighted = rha_shift(product * weight, 7);
      slots[i] = 40'(weighted);
    end
    slot = 4;
    for (int i = 0; i < 3; i++)
      for (int j = i + 1; j < 4; j++) begin
        product = res_re[i] * res_re[j] + res_im[i] * res_im[j];
        weighted = rha_shift(product * weight, 7);
        slots[slot] = 40'(weighted);
        product = res_im[i] * res_re[j] - res_re[i] * res_im[j];
        weighted = rha_shift(product * weight, 7);
        slots[slot + 1] = 40'(weighted);
        slot += 2;
      end
    slots[16] = 40'(weight);
    slots[17] = 40'd1;
  endfunction

  // RESULT BEATS

  function automatic void bundle_beats(input logic signed [39:0] sums [18], input logic [3:0] seq, input logic err,
                                       output logic [127:0] beats [6]);
    for (int n = 0; n < 6; n++)
      beats[n] = {err, 3'(n), seq, sums[3 * n + 2], sums[3 * n + 1], sums[3 * n]};
  endfunction

endpackage
