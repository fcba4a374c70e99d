// Activity of the routed netlist at full load, idle after reset and idle after traffic, dumped over one window.
`timescale 1ns/1ps
module power_tb;

  localparam real CLK_PERIOD = 0.904;
  localparam real HCLK_PERIOD = 2.5;
  localparam real HCLK_OFFSET = 0.3;
  localparam int BUNDLE_LENGTH = 128;
  localparam int MIN_LANES = 2;
  localparam int RESET_CYCLES = 8;
  localparam int DRAIN_LIMIT = 4096;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  // STREAM INPUTS
  logic smp_valid = 1'b0;
  logic smp_last = 1'b0;
  logic [95:0] smp_data = '0;
  logic chn_valid = 1'b0;
  logic chn_last = 1'b0;
  logic [383:0] chn_data = '0;
  logic llr_valid = 1'b0;
  logic llr_last = 1'b0;
  logic [191:0] llr_data = '0;
  logic [7:0] llr_mod = '0;
  logic res_ready = 1'b1;

  // AHB INPUTS
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic hready = 1'b1;

  // TEST INPUTS
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;

  // OUTPUTS
  wire smp_ready;
  wire chn_ready;
  wire llr_ready;
  wire res_valid;
  wire res_last;
  wire [127:0] res_data;
  wire hreadyout;
  wire [31:0] hrdata;
  wire hresp;
  wire [15:0] scan_out;

  matlock_nce dut (.*);

  // CLOCKS
  initial forever #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(HCLK_OFFSET);
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  // RUN SETTINGS
  string scenario = "full";
  string vcd_file = "power.vcd";
  int warmup = 1536;                       // cycles before the window, or of traffic before the drain
  int settle = 64;                         // quiet cycles between the last result beat and the window
  int window = 1024;
  int dump_depth = 2;                      // every cell pin
  bit streaming = 1'b0;
  bit stopping = 1'b0;
  int cycle = 0;
  int window_start = -1;
  bit in_window = 1'b0;
  int sram_unknown_cycles = 0;
  int errors = 0;

  // STREAMS
  // Inputs change on the falling edge. Every ready comes from a register, so the value seen at a falling edge is
  // the one that the next rising edge takes, and the beat moves on at the falling edge after that.
  int smp_index = 0;
  int chn_index = 0;
  int llr_index = 0;

  function automatic logic [383:0] random_word();
    logic [383:0] word;
    for (int part = 0; part < 12; part++) begin
      word[32 * part +: 32] = $urandom;
    end
    return word;
  endfunction

  function automatic void next_sample();
    smp_data = 96'(random_word());
    smp_last = (smp_index % BUNDLE_LENGTH) == BUNDLE_LENGTH - 1;
    smp_valid = 1'b1;
    smp_index++;
  endfunction

  function automatic void next_channel();
    chn_data = random_word();
    chn_last = (chn_index % BUNDLE_LENGTH) == BUNDLE_LENGTH - 1;
    chn_valid = 1'b1;
    chn_index++;
  endfunction

  function automatic void next_llr();
    llr_data = 192'(random_word());
    llr_mod = 8'($urandom);
    llr_last = (llr_index % BUNDLE_LENGTH) == BUNDLE_LENGTH - 1;
    llr_valid = 1'b1;
    llr_index++;
  endfunction

  // COUNTS
  bit smp_fire = 1'b0;
  bit chn_fire = 1'b0;
  bit llr_fire = 1'b0;
  bit res_fire = 1'b0;
  int window_elements = 0;
  int window_beats = 0;
  int window_bundles = 0;
  int total_beats = 0;
  int unknown_outputs = 0;

  // A draining stream stops at the end of the bundle that the furthest stream had begun, so that every stream
  // ends on the same bundle.
  int stop_index = 0;

  function automatic bit stop_at_boundary(int index);
    return stopping && index >= stop_index;
  endfunction

  always @(negedge clk) begin
    cycle++;
    if (cycle == RESET_CYCLES) rst_n = 1'b1;
    if (streaming && cycle > RESET_CYCLES) begin
      if (!smp_valid || smp_fire) begin
        if (stop_at_boundary(smp_index)) smp_valid = 1'b0;
        else next_sample();
      end
      if (!chn_valid || chn_fire) begin
        if (stop_at_boundary(chn_index)) chn_valid = 1'b0;
        else next_channel();
      end
      if (!llr_valid || llr_fire) begin
        if (stop_at_boundary(llr_index)) llr_valid = 1'b0;
        else next_llr();
      end
    end
    smp_fire = smp_valid && smp_ready === 1'b1;
    chn_fire = chn_valid && chn_ready === 1'b1;
    llr_fire = llr_valid && llr_ready === 1'b1;
    res_fire = res_valid === 1'b1 && res_ready;

    if (rst_n && $isunknown({smp_ready, chn_ready, llr_ready, res_valid, hreadyout, hresp})) begin
      unknown_outputs++;
    end
    if (res_fire) begin
      total_beats++;
      if ($isunknown({res_last, res_data})) begin
        unknown_outputs++;
      end
    end
    if (window_start >= 0 && cycle >= window_start && cycle < window_start + window) begin
      if (smp_fire) window_elements++;
      if (res_fire) window_beats++;
      if (res_fire && res_last === 1'b1) window_bundles++;
    end
  end

  // FABRIC RESET
  initial begin
    repeat (4) @(negedge hclk);
    hresetn = 1'b1;
  end

  // RUN
  initial begin
    int lowest_elements;
    realtime begin_time;
    realtime end_time;

    void'($value$plusargs("scenario=%s", scenario));
    void'($value$plusargs("vcd=%s", vcd_file));
    void'($value$plusargs("warmup=%d", warmup));
    void'($value$plusargs("settle=%d", settle));
    void'($value$plusargs("window=%d", window));
    void'($value$plusargs("dump_depth=%d", dump_depth));
    if (scenario != "full" && scenario != "idle" && scenario != "drained") begin
      $fatal(1, "unknown scenario %s, expected full, idle or drained", scenario);
    end
    streaming = scenario != "idle";

    // DRAIN
    // After the traffic every stream ends its bundle, and the window opens once the last result beat has left and
    // the block has had some quiet cycles, as in DRX.
    if (scenario == "drained") begin
      wait (cycle == RESET_CYCLES + warmup);
      stop_index = (smp_index > chn_index) ? smp_index : chn_index;
      stop_index = (llr_index > stop_index) ? llr_index : stop_index;
      stop_index = BUNDLE_LENGTH * ((stop_index + BUNDLE_LENGTH - 1) / BUNDLE_LENGTH);
      stopping = 1'b1;
      wait (!smp_valid && !chn_valid && !llr_valid);
      fork
        wait (total_beats == 6 * (stop_index / BUNDLE_LENGTH));
        wait (cycle == RESET_CYCLES + warmup + DRAIN_LIMIT);
      join_any
      disable fork;
      if (total_beats != 6 * (stop_index / BUNDLE_LENGTH)) begin
        $fatal(1, "%0d result beats of %0d bundles after %0d cycles of drain", total_beats,
               stop_index / BUNDLE_LENGTH, DRAIN_LIMIT);
      end
      $display("power drain: %0d bundles sent, last result beat at cycle %0d", stop_index / BUNDLE_LENGTH, cycle);
      window_start = cycle + settle;
    end else begin
      window_start = RESET_CYCLES + warmup;
    end

    // WINDOW
    // The dump opens on a falling edge and closes on the falling edge window cycles later, so it holds exactly
    // that many rising edges of clk.
    wait (cycle == window_start);
    $dumpfile(vcd_file);
    $dumpvars(dump_depth, dut);
    begin_time = $realtime;
    in_window = 1'b1;
    wait (cycle == window_start + window);
    in_window = 1'b0;
    end_time = $realtime;
    $dumpflush;

    $display("power window: %s, %0d clk cycles from %0.0f ps to %0.0f ps", scenario, window, begin_time * 1000.0,
             end_time * 1000.0);
    $display("power counts: %0d elements taken, %0d result beats, %0d bundles closed in the window, %0d beats in all",
             window_elements, window_beats, window_bundles, total_beats);

    // CHECKS
    // A stimulus that stalls would give a low full-load figure and so pass the idle limit, so full load must
    // take elements at no less than two lanes' rate and close bundles.
    if (unknown_outputs != 0) begin
      $error("%0d cycles with an unknown control output or result beat", unknown_outputs);
      errors++;
    end
    if (sram_unknown_cycles != 0) begin
      $error("%0d SRAM cycles with an unknown output in the window", sram_unknown_cycles);
      errors++;
    end
    if (scenario == "full") begin
      lowest_elements = window * MIN_LANES * 95 / (8 * 100);
      if (window_elements < lowest_elements) begin
        $error("full load took %0d elements in %0d cycles, fewer than %0d", window_elements, window, lowest_elements);
        errors++;
      end
      if (window_beats == 0 || window_bundles == 0) begin
        $error("full load gave no result in the window");
        errors++;
      end
    end else begin
      if ({smp_ready, chn_ready, llr_ready} !== 3'b111) begin
        $error("idle with ready %b%b%b, the core is not running", smp_ready, chn_ready, llr_ready);
        errors++;
      end
      if (window_beats != 0 || window_elements != 0) begin
        $error("idle gave %0d result beats and took %0d elements in the window", window_beats, window_elements);
        errors++;
      end
      if (scenario == "idle" && total_beats != 0) begin
        $error("idle after reset gave %0d result beats", total_beats);
        errors++;
      end
      if (scenario == "drained" && total_beats == 0) begin
        $error("no traffic before the drain");
        errors++;
      end
    end
    if (errors == 0) begin
      $display("power %s: pass", scenario);
    end
    $finish;
  end

endmodule
