// Regeneration lane: channel times soft symbols, subtracted from the samples.
module regen_lane (
  input  logic         clk,
  input  logic         rst,
  input  logic         load,
  input  logic         load_last,
  input  logic         load_err,
  input  logic [95:0]  rd_smp,
  input  logic [383:0] rd_chn,
  input  logic [127:0] rd_soft,
  output logic         res_valid,
  output logic [1:0]   res_antenna,
  output logic [13:0]  res_re,
  output logic [13:0]  res_im,
  output logic         res_last,
  output logic         res_err,
  output logic [9:0]   res_var_sum,
  output logic         busy
);

  // CAPTURE
  logic [95:0]  sample;
  logic [383:0] channel;
  logic [127:0] symbol;
  logic         element_last;
  logic         element_err;

  always_ff @(posedge clk) begin
    if (load) begin
      sample <= rd_smp;
      channel <= rd_chn;
      symbol <= rd_soft;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      element_last <= 1'b0;
      element_err <= 1'b0;
    end else if (load) begin
      element_last <= load_last;
      element_err <= load_err;
    end
  end

  // FRAME STEP
  // Step j selects antenna j/2 and layers 2(j%2) and 2(j%2)+1. The next load
  // may come in step 7, which restarts the count without a gap.
  logic       selecting;
  logic [2:0] step;

  always_ff @(posedge clk) begin
    if (rst) begin
      selecting <= 1'b0;
      step <= '0;
    end else begin
      selecting <= load | (selecting & (step != 3'd7));
      step <= load ? 3'd0 : step + 3'd1;
    end
  end

  // loads come once a frame
  always_ff @(posedge clk) begin
    if (!rst && load) begin
      assert (!selecting || step == 3'd7);
    end
  end

  // OPERAND SELECT
  logic [1:0][23:0] op_channel;
  logic [1:0][23:0] op_symbol;
  logic [23:0]      op_sample;
  logic             op_valid;
  logic [2:0]       op_step;

  always_ff @(posedge clk) begin
    if (selecting) begin
      op_channel <= channel[48 * step +: 48];
      op_symbol[0] <= step[0] ? symbol[87:64] : symbol[23:0];
      op_symbol[1] <= step[0] ? symbol[119:96] : symbol[55:32];
      op_sample <= sample[24 * step[2:1] +: 24];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      op_valid <= 1'b0;
      op_step <= '0;
    end else begin
      op_valid <= selecting;
      op_step <= step;
    end
  end

  // COMPLEX PRODUCTS
  // The four real products are registered apart, and their sums join the
  // antenna sum in the next stage, so the multiplier stage holds no adder.
  logic [1:0][23:0] product_rr;
  logic [1:0][23:0] product_ii;
  logic [1:0][23:0] product_ri;
  logic [1:0][23:0] product_ir;
  logic [23:0]      product_sample;
  logic             product_valid;
  logic [2:0]       product_step;

  for (genvar m = 0; m < 2; m++) begin : g_multiplier
    logic signed [11:0] h_re;
    logic signed [11:0] h_im;
    logic signed [11:0] s_re;
    logic signed [11:0] s_im;

    assign h_re = op_channel[m][11:0];
    assign h_im = op_channel[m][23:12];
    assign s_re = op_symbol[m][11:0];
    assign s_im = op_symbol[m][23:12];

    always_ff @(posedge clk) begin
      if (op_valid) begin
        product_rr[m] <= h_re * s_re;
        product_ii[m] <= h_im * s_im;
        product_ri[m] <= h_re * s_im;
        product_ir[m] <= h_im * s_re;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (op_valid) begin
      product_sample <= op_sample;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
      product_step <= '0;
    end else begin
      product_valid <= op_valid;
      product_step <= op_step;
    end
  end

  // ANTENNA SUMS
  // D = y * 2^10 minus the four layer products, in two halves.
  function automatic logic signed [27:0] widen(logic [23:0] value);
    widen = 28'(signed'(value));
  endfunction

  logic signed [27:0] head_re;
  logic signed [27:0] head_im;
  logic signed [27:0] next_re;
  logic signed [27:0] next_im;
  logic signed [27:0] partial_re;
  logic signed [27:0] partial_im;
  logic signed [27:0] difference_re;
  logic signed [27:0] difference_im;
  logic               difference_valid;
  logic [1:0]         difference_antenna;

  assign head_re = product_step[0] ? partial_re : {{6{product_sample[11]}}, product_sample[11:0], 10'd0};
  assign head_im = product_step[0] ? partial_im : {{6{product_sample[23]}}, product_sample[23:12], 10'd0};
  assign next_re = head_re - widen(product_rr[0]) + widen(product_ii[0]) - widen(product_rr[1]) + widen(product_ii[1]);
  assign next_im = head_im - widen(product_ri[0]) - widen(product_ir[0]) - widen(product_ri[1]) - widen(product_ir[1]);

  always_ff @(posedge clk) begin
    if (product_valid && !product_step[0]) begin
      partial_re <= next_re;
      partial_im <= next_im;
    end
    if (product_valid && product_step[0]) begin
      difference_re <= next_re;
      difference_im <= next_im;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      difference_valid <= 1'b0;
      difference_antenna <= '0;
    end else begin
      difference_valid <= product_valid & product_step[0];
      difference_antenna <= product_step[2:1];
    end
  end

  // ROUND AND SATURATE
  // half away from zero, then clamp to 14 bits
  function automatic logic [13:0] residual(logic signed [27:0] value);
    logic signed [18:0] scaled;
    scaled = 19'((value + 28'(value[27] ? 255 : 256)) >>> 9);
    if (scaled > 19'sd8191) begin
      residual = 14'h1fff;
    end else if (scaled < -19'sd8192) begin
      residual = 14'h2000;
    end else begin
      residual = scaled[13:0];
    end
  endfunction

  logic [9:0] var_sum;

  assign var_sum = 10'(symbol[31:24]) + 10'(symbol[63:56]) + 10'(symbol[95:88]) + 10'(symbol[127:120]);

  always_ff @(posedge clk) begin
    if (difference_valid) begin
      res_re <= residual(difference_re);
      res_im <= residual(difference_im);
    end
    if (difference_valid && difference_antenna == 2'd0) begin
      res_var_sum <= var_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
      res_antenna <= '0;
      res_last <= 1'b0;
      res_err <= 1'b0;
    end else begin
      res_valid <= difference_valid;
      res_antenna <= difference_antenna;
      if (difference_valid && difference_antenna == 2'd0) begin
        res_last <= element_last;
        res_err <= element_err;
      end
    end
  end

  assign busy = selecting | op_valid | product_valid | difference_valid | res_valid;

endmodule
