// Soft-symbol mapper: LLRs to per-layer mean and variance, fixed latency.
module soft_mapper #(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 in_valid,
  input  logic [191:0]         in_llr,
  input  logic [7:0]           in_mod,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [127:0]         out_soft,
  output logic [TAG_WIDTH-1:0] out_tag
);

  // SOFT BIT TABLE
  // 128 x tanh(|L| / 4) rounded, with L in half-LLR steps.
  function automatic logic signed [7:0] soft_bit(logic signed [5:0] llr);
    logic [5:0] magnitude;
    logic [6:0] value;
    magnitude = llr[5] ? 6'(-llr) : llr;
    case (magnitude)
      6'd0: value = 7'd0;
      6'd1: value = 7'd31;
      6'd2: value = 7'd59;
      6'd3: value = 7'd81;
      6'd4: value = 7'd97;
      6'd5: value = 7'd109;
      6'd6: value = 7'd116;
      6'd7: value = 7'd120;
      6'd8: value = 7'd123;
      6'd9: value = 7'd125;
      6'd10: value = 7'd126;
      default: value = 7'd127;
    endcase
    soft_bit = llr[5] ? -8'(value) : 8'(value);
  endfunction

  // CONTROL PIPELINE
  logic [6:1]                valid;
  logic [6:1][TAG_WIDTH-1:0] tag;
  logic [5:1][7:0]           modulation;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      tag <= '0;
      modulation <= '0;
    end else begin
      valid <= {valid[5:1], in_valid};
      tag <= {tag[5:1], in_tag};
      modulation <= {modulation[4:1], in_mod};
    end
  end

  assign out_valid = valid[6];
  assign out_tag = tag[6];

  // LAYERS
  for (genvar l = 0; l < 4; l++) begin : g_layer
    logic             deep_1;   // 64-QAM or 256-QAM
    logic [1:0]       mod_2;
    logic [1:0]       mod_4;
    logic [1:0]       mod_5;
    logic [1:0][14:0] variance;
    logic [1:0][11:0] mean;

    assign deep_1 = modulation[1][2*l + 1];
    assign mod_2 = modulation[2][2*l +: 2];
    assign mod_4 = modulation[4][2*l +: 2];
    assign mod_5 = modulation[5][2*l +: 2];

    // The I axis takes bits 0, 2, 4, 6 and the Q axis bits 1, 3, 5, 7.
    for (genvar x = 0; x < 2; x++) begin : g_axis
      logic signed [2:0][7:0] t;
      logic [5:0]             inner_llr;
      logic signed [7:0]      inner;

      // STAGE 1: soft bits and the innermost step (c = 2, m = 128)
      logic signed [7:0]  sign_1;
      logic signed [7:0]  middle_1;
      logic signed [7:0]  outer_1;
      logic [8:0]         m_1;
      logic [10:0]        big_m_1;

      for (genvar j = 0; j < 3; j++) begin : g_bit
        assign t[j] = soft_bit(in_llr[48*l + 6*(2*j + x) +: 6]);
      end

      // The innermost bit is chosen before its table, which keeps the first
      // step to one table and one short adder.
      always_comb begin
        case (in_mod[2*l +: 2])
          2'd1: inner_llr = in_llr[48*l + 6*(2 + x) +: 6];
          2'd2: inner_llr = in_llr[48*l + 6*(4 + x) +: 6];
          default: inner_llr = in_llr[48*l + 6*(6 + x) +: 6];
        endcase
      end

      assign inner = soft_bit(inner_llr);

      always_ff @(posedge clk) begin
        if (in_valid) begin
          sign_1 <= t[0];
          middle_1 <= (in_mod[2*l +: 2] == 2'd2) ? t[1] : t[2];
          outer_1 <= t[1];
          if (in_mod[2*l +: 2] == 2'd0) begin
            m_1 <= 9'd128;
            big_m_1 <= 11'd128;
          end else begin
            m_1 <= 9'(10'sd256 - 10'(inner));
            big_m_1 <= 11'(12'sd640 - 12'(inner) * 12'sd4);
          end
        end
      end

      // STAGE 2: c = 4 for 64-QAM and 256-QAM
      logic signed [17:0] product_2;
      logic signed [7:0]  sign_2;
      logic signed [7:0]  outer_2;
      logic [9:0]         m_2;
      logic [12:0]        big_m_2;

      logic signed [17:0] step_2;

      assign product_2 = middle_1 * $signed({1'b0, m_1});
      assign step_2 = $signed({7'd0, big_m_1}) - (product_2 >>> 4);

      always_ff @(posedge clk) begin
        if (valid[1]) begin
          sign_2 <= sign_1;
          outer_2 <= outer_1;
          if (deep_1) begin
            m_2 <= 10'(18'sd512 - (product_2 >>> 7));
            big_m_2 <= 13'(step_2 + 18'sd2048);
          end else begin
            m_2 <= 10'(m_1);
            big_m_2 <= 13'(big_m_1);
          end
        end
      end

      // STAGE 3: c = 8 for 256-QAM
      logic signed [18:0] product_3;
      logic signed [7:0]  sign_3;
      logic [10:0]        m_3;
      logic [14:0]        big_m_3;

      logic signed [18:0] step_3;

      assign product_3 = outer_2 * $signed({1'b0, m_2});
      assign step_3 = $signed({6'd0, big_m_2}) - (product_3 >>> 3);

      always_ff @(posedge clk) begin
        if (valid[2]) begin
          sign_3 <= sign_2;
          if (mod_2 == 2'd3) begin
            m_3 <= 11'(19'sd1024 - (product_3 >>> 7));
            big_m_3 <= 15'(step_3 + 19'sd8192);
          end else begin
            m_3 <= 11'(m_2);
            big_m_3 <= 15'(big_m_2);
          end
        end
      end

      // STAGE 4: mean amplitude
      logic signed [19:0] product_4;
      logic signed [11:0] amplitude_4;
      logic [14:0]        big_m_4;

      assign product_4 = sign_3 * $signed({1'b0, m_3});

      always_ff @(posedge clk) begin
        if (valid[3]) begin
          amplitude_4 <= 12'(product_4 >>> 7);
          big_m_4 <= big_m_3;
        end
      end

      // STAGE 5: scaled mean and axis variance
      // The variance stays positive for every table value, which an exhaustive
      // run over all soft-bit sets showed, so it needs no clamp at zero.
      logic [14:0]        k_mean;
      logic signed [27:0] product_5;
      logic [21:0]        square_5;

      always_comb begin
        case (mod_4)
          2'd0: k_mean = 15'd23170;
          2'd1: k_mean = 15'd10362;
          2'd2: k_mean = 15'd5056;
          default: k_mean = 15'd2513;
        endcase
      end

      assign product_5 = amplitude_4 * $signed({1'b0, k_mean}) + 28'sd2048;
      assign square_5 = 22'(amplitude_4 * amplitude_4);

      always_ff @(posedge clk) begin
        if (valid[4]) begin
          mean[x] <= 12'(product_5 >>> 12);
          variance[x] <= big_m_4 - 15'(square_5 >> 7);
        end
      end
    end

    // STAGE 6: layer variance
    logic [15:0] k_variance;
    logic [15:0] scaled_6;
    logic [11:0] mean_i;
    logic [11:0] mean_q;
    logic [7:0]  layer_variance;

    always_comb begin
      case (mod_5)
        2'd0: k_variance = 16'd32768;
        2'd1: k_variance = 16'd6554;
        2'd2: k_variance = 16'd1560;
        default: k_variance = 16'd386;
      endcase
    end

    assign scaled_6 = 16'(((32'(variance[0]) + 32'(variance[1])) * 32'(k_variance) + 32'd32768) >> 16);

    always_ff @(posedge clk) begin
      if (valid[5]) begin
        mean_i <= mean[0];
        mean_q <= mean[1];
        layer_variance <= (scaled_6[15:8] != 8'd0) ? 8'd255 : scaled_6[7:0];
      end
    end

    assign out_soft[32*l +: 32] = {layer_variance, mean_q, mean_i};
  end

endmodule
