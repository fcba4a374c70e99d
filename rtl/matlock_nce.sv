// Matlock-NCE: decision-directed noise covariance estimator.
module matlock_nce #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  // SAMPLES
  input  logic         smp_valid,
  input  logic         smp_last,
  input  logic [95:0]  smp_data,
  output logic         smp_ready,

  // CHANNEL
  input  logic         chn_valid,
  input  logic         chn_last,
  input  logic [383:0] chn_data,
  output logic         chn_ready,

  // LLRS
  input  logic         llr_valid,
  input  logic         llr_last,
  input  logic [191:0] llr_data,
  input  logic [7:0]   llr_mod,
  output logic         llr_ready,

  // RESULTS
  output logic         res_valid,
  output logic         res_last,
  output logic [127:0] res_data,
  input  logic         res_ready,

  // AHB
  input  logic         hclk,
  // hresetn is a synchronous reset on hclk and enters clk through a reset
  // synchronizer.
  /* verilator lint_off SYNCASYNCNET */
  input  logic         hresetn,
  /* verilator lint_on SYNCASYNCNET */
  input  logic         hsel,
  input  logic [1:0]   htrans,
  input  logic [11:0]  haddr,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp,

  // TEST
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,    // stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  assign scan_out = '0;

  // RESETS
  // Each reset reaches its users through a reset synchronizer and two plain
  // flops, so that assertion and release are both timed as synchronous.
  logic core_sync_n;
  logic core_reset_stage;
  logic rst;
  logic fabric_sync_n;
  logic fabric_reset_stage;
  logic fabric_reset;
  logic core_sync_h_n;
  logic core_reset_stage_h;
  logic core_reset_h;

  reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .sync_rst_n(core_sync_n)
  );

  reset_sync u_fabric_reset_sync (
    .clk(clk),
    .rst_n(hresetn),
    .test_mode(test_mode),
    .sync_rst_n(fabric_sync_n)
  );

  reset_sync u_core_reset_sync_h (
    .clk(hclk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .sync_rst_n(core_sync_h_n)
  );

  // The stream and result outputs must drop at the edge that enters reset,
  // one edge before the control registers see rst, so a copy of rst with few
  // loads gates them.
  logic port_reset;

  always_ff @(posedge clk) begin
    core_reset_stage <= !core_sync_n;
    rst <= core_reset_stage;
    port_reset <= core_reset_stage;
    fabric_reset_stage <= !fabric_sync_n;
    fabric_reset <= fabric_reset_stage;
  end

  always_ff @(posedge hclk) begin
    core_reset_stage_h <= !core_sync_h_n;
    core_reset_h <= core_reset_stage_h;
  end

  // CLOCK GATES
  // Every enable holds its gate open during the reset of the flops behind it.
  logic ingress_clk;
  logic buffer_clk;
  logic mapper_clk;
  logic accum_clk;
  logic result_clk;
  logic weights_clk;
  logic regs_hclk;
  logic ingress_active;
  logic buffer_active;
  logic mapper_active;
  logic result_active;
  logic slave_active;
  logic weight_write;
  logic [LANES-1:0][2:0] term_valid;

  clock_gate u_ingress_gate (
    .clk(clk),
    .enable(rst | ingress_active),
    .test_enable(scan_en),
    .gated_clk(ingress_clk)
  );

  clock_gate u_buffer_gate (
    .clk(clk),
    .enable(rst | buffer_active),
    .test_enable(scan_en),
    .gated_clk(buffer_clk)
  );

  clock_gate u_mapper_gate (
    .clk(clk),
    .enable(rst | mapper_active),
    .test_enable(scan_en),
    .gated_clk(mapper_clk)
  );

  clock_gate u_accum_gate (
    .clk(clk),
    .enable(rst | (|term_valid)),
    .test_enable(scan_en),
    .gated_clk(accum_clk)
  );

  clock_gate u_result_gate (
    .clk(clk),
    .enable(rst | result_active),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  clock_gate u_weights_gate (
    .clk(clk),
    .enable(rst | weight_write),
    .test_enable(scan_en),
    .gated_clk(weights_clk)
  );

  clock_gate u_regs_gate (
    .clk(hclk),
    .enable(slave_active),
    .test_enable(scan_en),
    .gated_clk(regs_hclk)
  );

  // INGRESS
  logic                 smp_ready_q;
  logic                 chn_ready_q;
  logic                 llr_ready_q;
  logic [2:0]           phase;
  logic [1:0]           issue_bundle;
  logic [6:0]           issue_index;
  logic                 issue_valid;
  logic                 issue_soon;
  logic                 credit_return;
  logic                 close_valid;
  logic [1:0][7:0]      complete;
  logic [1:0][7:0]      soft_written;
  logic [1:0][2:0][7:0] taken;
  logic [1:0][2:0]      ended;
  logic [1:0][2:0]      overrun;
  logic                 smp_write;
  logic [7:0]           smp_address;
  logic [95:0]          smp_write_data;
  logic                 chn_write;
  logic [7:0]           chn_address;
  logic [383:0]         chn_write_data;
  logic                 soft_write;
  logic [7:0]           soft_address;
  logic                 map_valid;
  logic [191:0]         map_llr;
  logic [7:0]           map_mod;
  logic [8:0]           map_tag;
  logic                 mapped_valid;
  logic [127:0]         mapped_soft;
  logic [8:0]           mapped_tag;
  logic                 ingress_busy;

  ingress #(
    .LANES(LANES)
  ) u_ingress (
    .clk(ingress_clk),
    .rst(rst),
    .smp_valid(smp_valid),
    .smp_last(smp_last),
    .smp_data(smp_data),
    .smp_ready(smp_ready_q),
    .chn_valid(chn_valid),
    .chn_last(chn_last),
    .chn_data(chn_data),
    .chn_ready(chn_ready_q),
    .llr_valid(llr_valid),
    .llr_last(llr_last),
    .llr_data(llr_data),
    .llr_mod(llr_mod),
    .llr_ready(llr_ready_q),
    .phase(phase),
    .issue_bundle(issue_bundle),
    .issue_index(issue_index),
    .issue_valid(issue_valid),
    .issue_soon(issue_soon),
    .close_valid(close_valid),
    .credit_return(credit_return),
    .complete(complete),
    .soft_written(soft_written),
    .taken(taken),
    .ended(ended),
    .overrun(overrun),
    .smp_write(smp_write),
    .smp_address(smp_address),
    .smp_write_data(smp_write_data),
    .chn_write(chn_write),
    .chn_address(chn_address),
    .chn_write_data(chn_write_data),
    .soft_write(soft_write),
    .soft_address(soft_address),
    .map_valid(map_valid),
    .map_llr(map_llr),
    .map_mod(map_mod),
    .map_tag(map_tag),
    .mapped_valid(mapped_valid),
    .mapped_tag(mapped_tag),
    .mapper_active(mapper_active),
    .active(ingress_active),
    .busy(ingress_busy)
  );

  // MAPPER
  soft_mapper #(
    .TAG_WIDTH(9)
  ) u_mapper (
    .clk(mapper_clk),
    .rst(rst),
    .in_valid(map_valid),
    .in_llr(map_llr),
    .in_mod(map_mod),
    .in_tag(map_tag),
    .out_valid(mapped_valid),
    .out_soft(mapped_soft),
    .out_tag(mapped_tag)
  );

  // ISSUE
  logic [7:0] read_address;
  logic [1:0] read_lane;
  logic       read_last;
  logic       read_err;

  issue_ctrl #(
    .LANES(LANES)
  ) u_issue (
    .clk(clk),
    .rst(rst),
    .complete(complete),
    .soft_written(soft_written),
    .taken(taken),
    .ended(ended),
    .overrun(overrun),
    .phase(phase),
    .issue_bundle(issue_bundle),
    .issue_index(issue_index),
    .issue_valid(issue_valid),
    .issue_soon(issue_soon),
    .close_valid(close_valid),
    .read_address(read_address),
    .read_lane(read_lane),
    .read_last(read_last),
    .read_err(read_err)
  );

  // BUNDLE BUFFER
  logic [LANES-1:0] load;
  logic [LANES-1:0] load_last;
  logic [LANES-1:0] load_err;
  logic [95:0]      rd_smp;
  logic [383:0]     rd_chn;
  logic [127:0]     rd_soft;
  logic             buffer_busy;

  bundle_buffer #(
    .LANES(LANES)
  ) u_buffer (
    .clk(buffer_clk),
    .rst(rst),
    .read_valid(issue_valid),
    .read_address(read_address),
    .read_lane(read_lane),
    .read_last(read_last),
    .read_err(read_err),
    .smp_write(smp_write),
    .smp_address(smp_address),
    .smp_write_data(smp_write_data),
    .chn_write(chn_write),
    .chn_address(chn_address),
    .chn_write_data(chn_write_data),
    .soft_write(soft_write),
    .soft_address(soft_address),
    .soft_write_data(mapped_soft),
    .load(load),
    .load_last(load_last),
    .load_err(load_err),
    .rd_smp(rd_smp),
    .rd_chn(rd_chn),
    .rd_soft(rd_soft),
    .active(buffer_active),
    .busy(buffer_busy)
  );

  // LANES
  logic [255:0]               weights;
  logic [LANES-1:0]           lane_busy;
  logic [LANES-1:0]           term_busy;
  logic [LANES-1:0][2:0][4:0]  term_slot;
  logic [LANES-1:0][2:0][29:0] term_value;
  logic [LANES-1:0][2:0]      term_last;
  logic [LANES-1:0][2:0]      term_err;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic        lane_clk;
    logic        term_clk;
    logic        residual_valid;
    logic [1:0]  residual_antenna;
    logic [13:0] residual_re;
    logic [13:0] residual_im;
    logic        residual_last;
    logic        residual_err;
    logic [9:0]  variance_sum;

    clock_gate u_lane_gate (
      .clk(clk),
      .enable(rst | load[i] | lane_busy[i]),
      .test_enable(scan_en),
      .gated_clk(lane_clk)
    );

    regen_lane u_regen (
      .clk(lane_clk),
      .rst(rst),
      .load(load[i]),
      .load_last(load_last[i]),
      .load_err(load_err[i]),
      .rd_smp(rd_smp),
      .rd_chn(rd_chn),
      .rd_soft(rd_soft),
      .res_valid(residual_valid),
      .res_antenna(residual_antenna),
      .res_re(residual_re),
      .res_im(residual_im),
      .res_last(residual_last),
      .res_err(residual_err),
      .res_var_sum(variance_sum),
      .busy(lane_busy[i])
    );

    clock_gate u_term_gate (
      .clk(clk),
      .enable(rst | residual_valid | term_busy[i]),
      .test_enable(scan_en),
      .gated_clk(term_clk)
    );

    term_stage #(
      .LANE(i),
      .LANES(LANES)
    ) u_term (
      .clk(term_clk),
      .rst(rst),
      .res_valid(residual_valid),
      .res_antenna(residual_antenna),
      .res_re(residual_re),
      .res_im(residual_im),
      .res_last(residual_last),
      .res_err(residual_err),
      .res_var_sum(variance_sum),
      .weights(weights),
      .term_valid(term_valid[i]),
      .term_slot(term_slot[i]),
      .term_value(term_value[i]),
      .term_last(term_last[i]),
      .term_err(term_err[i]),
      .busy(term_busy[i])
    );
  end

  // ACCUMULATOR
  logic [17:0]       accum_close_valid;
  logic [17:0][39:0] accum_close_value;
  logic              accum_close_err;
  logic              accum_open;

  cov_accum #(
    .LANES(LANES)
  ) u_accum (
    .clk(accum_clk),
    .rst(rst),
    .term_valid(term_valid),
    .term_slot(term_slot),
    .term_value(term_value),
    .term_last(term_last),
    .term_err(term_err),
    .close_valid(accum_close_valid),
    .close_value(accum_close_value),
    .close_err(accum_close_err),
    .open(accum_open)
  );

  // RESULT
  logic        res_valid_q;
  logic [15:0] bundles;
  logic        error_set;

  result_out u_result (
    .clk(result_clk),
    .rst(rst),
    .close_valid(accum_close_valid),
    .close_value(accum_close_value),
    .close_err(accum_close_err),
    .res_valid(res_valid_q),
    .res_data(res_data),
    .res_last(res_last),
    .res_ready(res_ready),
    .credit_return(credit_return),
    .bundles(bundles),
    .error_set(error_set),
    .active(result_active)
  );

  // GATED OUTPUTS
  assign smp_ready = smp_ready_q & !port_reset;
  assign chn_ready = chn_ready_q & !port_reset;
  assign llr_ready = llr_ready_q & !port_reset;
  assign res_valid = res_valid_q & !port_reset;

  // WEIGHTS
  logic [4:0] weight_index;
  logic [7:0] weight_data;

  weight_table u_weights (
    .clk(weights_clk),
    .rst(rst),
    .wr_en(weight_write),
    .wr_index(weight_index),
    .wr_data(weight_data),
    .weights(weights)
  );

  // REGISTERS
  // Busy covers every place where part of a bundle can be, from the skid
  // buffers to the accumulator sums, so a weight write never splits a bundle.
  logic core_busy;

  assign core_busy = ingress_busy | buffer_busy | (|lane_busy) | (|term_busy) | accum_open;

  ahb_regs #(
    .LANES(LANES)
  ) u_regs (
    .hclk(hclk),
    .hclk_gated(regs_hclk),
    .hresetn(hresetn),
    .core_reset_h(core_reset_h),
    .hsel(hsel),
    .htrans(htrans),
    .haddr(haddr),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .slave_active(slave_active),
    .clk(clk),
    .rst(rst),
    .fabric_reset(fabric_reset),
    .core_busy(core_busy),
    .bundles(bundles),
    .error_set(error_set),
    .weights(weights),
    .weight_write(weight_write),
    .weight_index(weight_index),
    .weight_data(weight_data)
  );

endmodule
