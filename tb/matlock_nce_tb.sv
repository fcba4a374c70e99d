module matlock_nce_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import nce_model_pkg::*;

  // CONSTANTS
  localparam int SMP = 0;
  localparam int CHN = 1;
  localparam int LLR = 2;
  localparam int MAX_LENGTH = 128;
  localparam real HCLK_PERIOD_NS = 2.5;
  localparam real HCLK_OFFSET_NS = 0.3;
  localparam logic [31:0] ID_VALUE = 32'h4E43_4501;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_BUNDLES = 12'h00C;
  localparam logic [11:0] ADDR_WEIGHT = 12'h100;
  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_BUSY = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ = 2'b11;
  localparam logic [2:0] SIZE_BYTE = 3'd0;
  localparam logic [2:0] SIZE_HALF = 3'd1;
  localparam logic [2:0] SIZE_WORD = 3'd2;
  localparam int AHB_TIMEOUT = 400;     // hclk cycles for one transfer
  localparam int WATCHDOG_CYCLES = 40000;
  localparam int BUNDLES_WRAP = 65536;
  localparam int WRAP_CYCLES = 1000000; // the weights run wraps BUNDLES, at about 12 cycles a bundle
  localparam int STALL_CYCLES = 1500;   // a wait gives up after this long with no beat and no result
  localparam int MAX_REPORTS = 30;
  localparam int LATENCY_LIMIT = 40;    // cycles from the last input beat accepted to the first result beat

  // DUT PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic smp_valid = 1'b0;
  logic smp_last = 1'b0;
  logic [95:0] smp_data = '0;
  logic smp_ready;
  logic chn_valid = 1'b0;
  logic chn_last = 1'b0;
  logic [383:0] chn_data = '0;
  logic chn_ready;
  logic llr_valid = 1'b0;
  logic llr_last = 1'b0;
  logic [191:0] llr_data = '0;
  logic [7:0] llr_mod = '0;
  logic llr_ready;
  logic res_valid;
  logic res_last;
  logic [127:0] res_data;
  logic res_ready = 1'b0;
  logic hclk = 1'b0;
  logic hresetn = 1'b0;
  logic hsel = 1'b0;
  logic [1:0] htrans = TRANS_IDLE;
  logic [11:0] haddr = '0;
  logic hwrite = 1'b0;
  logic [2:0] hsize = SIZE_WORD;
  logic [31:0] hwdata = '0;
  logic hready;
  logic hreadyout;
  logic [31:0] hrdata;
  logic hresp;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  matlock_nce dut (
    .clk(clk),
    .rst_n(rst_n),
    .smp_valid(smp_valid),
    .smp_last(smp_last),
    .smp_data(smp_data),
    .smp_ready(smp_ready),
    .chn_valid(chn_valid),
    .chn_last(chn_last),
    .chn_data(chn_data),
    .chn_ready(chn_ready),
    .llr_valid(llr_valid),
    .llr_last(llr_last),
    .llr_data(llr_data),
    .llr_mod(llr_mod),
    .llr_ready(llr_ready),
    .res_valid(res_valid),
    .res_last(res_last),
    .res_data(res_data),
    .res_ready(res_ready),
    .hclk(hclk),
    .hresetn(hresetn),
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
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN SETTINGS
  string test_name = "workload";
  int seed = 1;
  real clk_period_ns = 0.904;
  int lanes = 2;
  int errors = 0;
  longint edge_count = 0;
  longint last_progress = 0;
  longint watchdog_cycles = WATCHDOG_CYCLES;

  function automatic void fail(input string message);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("TB ERROR clk %0d: %s", edge_count, message);
  endfunction

  function automatic void finish_run();
    check_results_given();
    check_latency();
    $display("FIGURE cycles %0d", edge_count);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endfunction

  // STIMULUS STORE
  typedef struct {
    logic [383:0] data;    // samples in [95:0], channel in [383:0], LLRs in [191:0] with llr_mod in [199:192]
    bit last;
    int bundle;
    int index;
    int delay;             // LLR offer delay after the element's sample and channel beats
    longint taken;         // clk edge of the transfer, -1 before
  } beat_t;

  typedef struct {
    int count [3];
    int first [3];
    int length;
    bit err;
    bit lost;              // dropped by a core reset
    bit started;
    bit done;
    longint first_taken;
    longint last_taken;
    longint first_result;
    longint low_before_result;  // last edge that sampled res_ready low, up to the first result beat
    weight_table_t weights;
  } bundle_t;

  // One queue per stream, because an array of queues misbehaves in Verilator 5.046.
  beat_t smp_beats [$];
  beat_t chn_beats [$];
  beat_t llr_beats [$];
  bundle_t bundles [$];

  function automatic int beat_count(input int s);
    return (s == SMP) ? smp_beats.size() : (s == CHN) ? chn_beats.size() : llr_beats.size();
  endfunction

  function automatic beat_t beat_at(input int s, input int n);
    return (s == SMP) ? smp_beats[n] : (s == CHN) ? chn_beats[n] : llr_beats[n];
  endfunction

  function automatic void push_beat(input int s, input beat_t beat);
    case (s)
      SMP: smp_beats.push_back(beat);
      CHN: chn_beats.push_back(beat);
      default: llr_beats.push_back(beat);
    endcase
  endfunction

  function automatic void mark_taken(input int s, input int n);
    case (s)
      SMP: smp_beats[n].taken = edge_count;
      CHN: chn_beats[n].taken = edge_count;
      default: llr_beats[n].taken = edge_count;
    endcase
  endfunction

  // STREAM POLICY
  int valid_percent [3] = '{100, 100, 100};
  bit llr_follow = 1'b0;   // LLR beat waits for its element's sample and channel beats plus its delay
  int llr_delay_min = 0;
  int llr_delay_max = 0;
  int res_ready_percent = 100;
  bit res_hold = 1'b0;
  int stop_at [3] = '{0, 0, 0};

  // STREAM DRIVER STATE
  int next_beat [3] = '{0, 0, 0};
  bit offering [3] = '{1'b0, 1'b0, 1'b0};
  bit fire_next [3] = '{1'b0, 1'b0, 1'b0};
  bit res_fire_next = 1'b0;
  bit res_valid_seen = 1'b0;
  bit res_ready_driven = 1'b0;
  logic [127:0] res_data_seen = '0;
  logic res_last_seen = 1'b0;

  // CORE RESET STATE
  int core_reset_request = 0;
  int core_reset_left = 0;
  int restart_bundle = 0;
  longint reset_fall_edge = -1;
  longint reset_rise_edge = -1;
  bit drivers_paused = 1'b1;
  bit core_running = 1'b0;
  bit outputs_judged = 1'b0;

  // SCOREBOARD
  int result_bundle = 0;
  int result_beat = 0;
  int result_seq = 0;
  int bundles_closed = 0;
  bit sticky_error = 1'b0;
  longint res_ready_low_edge = -1;   // last clk edge that sampled res_ready low
  weight_table_t weight_mirror;
  logic [127:0] expected_beats [6];

  // RANDOM DATA
  function automatic logic [11:0] random_component(input int bits);
    int span;
    int value;
    span = 1 << bits;
    value = int'($urandom_range(span - 1, 0)) - span / 2;
    return value[11:0];
  endfunction

  function automatic int random_bits();
    int pick;
    pick = $urandom_range(3, 0);
    if (pick < 2)
      return 12;
    if (pick == 2)
      return $urandom_range(11, 8);
    return $urandom_range(7, 1);
  endfunction

  function automatic logic [383:0] random_samples();
    logic [383:0] word;
    int bits;
    word = '0;
    bits = random_bits();
    for (int i = 0; i < 8; i++)
      word[12 * i +: 12] = random_component(bits);
    return word;
  endfunction

  function automatic logic [383:0] random_channel();
    logic [383:0] word;
    int bits;
    bits = random_bits();
    for (int i = 0; i < 32; i++)
      word[12 * i +: 12] = random_component(bits);
    return word;
  endfunction

  function automatic logic [383:0] random_llr();
    logic [383:0] word;
    int style;
    int pick;
    logic [5:0] llr;
    word = '0;
    style = $urandom_range(9, 0);
    for (int i = 0; i < 32; i++) begin
      if (style < 6) begin
        llr = 6'($urandom);
      end else if (style < 8) begin
        llr = 6'(int'($urandom_range(8, 0)) - 4);
      end else if (style == 8) begin
        pick = $urandom_range(3, 0);
        llr = (pick == 0) ? 6'h20 : (pick == 1) ? 6'h21 : (pick == 2) ? 6'h1F : 6'h00;
      end else begin
        llr = '0;
      end
      word[6 * i +: 6] = llr;
    end
    word[199:192] = 8'($urandom);
    return word;
  endfunction

  // BUNDLE GENERATION
  function automatic void add_bundle(input int smp_count, input int chn_count, input int llr_count);
    bundle_t bundle;
    beat_t beat;
    int counts [3];
    int index;
    counts[SMP] = smp_count;
    counts[CHN] = chn_count;
    counts[LLR] = llr_count;
    index = bundles.size();
    bundle.length = MAX_LENGTH;
    bundle.err = 1'b0;
    for (int s = 0; s < 3; s++) begin
      if (counts[s] < bundle.length)
        bundle.length = counts[s];
      if (counts[s] != counts[SMP] || counts[s] > MAX_LENGTH)
        bundle.err = 1'b1;
      bundle.count[s] = counts[s];
      bundle.first[s] = beat_count(s);
    end
    bundle.lost = 1'b0;
    bundle.started = 1'b0;
    bundle.done = 1'b0;
    bundle.first_taken = -1;
    bundle.last_taken = -1;
    bundle.first_result = -1;
    bundle.low_before_result = -1;
    bundle.weights = weight_mirror;
    bundles.push_back(bundle);
    for (int s = 0; s < 3; s++)
      for (int k = 0; k < counts[s]; k++) begin
        beat.data = (s == SMP) ? random_samples() : (s == CHN) ? random_channel() : random_llr();
        beat.last = (k == counts[s] - 1);
        beat.bundle = index;
        beat.index = k;
        beat.delay = $urandom_range(llr_delay_max, llr_delay_min);
        beat.taken = -1;
        push_beat(s, beat);
      end
  endfunction

  function automatic void add_clean_bundles(input int lengths []);
    foreach (lengths[i])
      add_bundle(lengths[i], lengths[i], lengths[i]);
  endfunction

  function automatic void add_random_bundle();
    int pick;
    int base;
    int counts [3];
    pick = $urandom_range(99, 0);
    if (pick < 8)
      base = $urandom_range(2, 1);
    else if (pick < 20)
      base = MAX_LENGTH;
    else if (pick < 70)
      base = $urandom_range(60, 3);
    else
      base = $urandom_range(40, 1);
    for (int s = 0; s < 3; s++)
      counts[s] = base;
    if (pick >= 70 && pick < 88) begin
      for (int s = 0; s < 3; s++) begin
        counts[s] = base + int'($urandom_range(6, 0)) - 3;
        if (counts[s] < 1)
          counts[s] = 1;
      end
    end else if (pick >= 88 && pick < 93) begin
      for (int s = 0; s < 3; s++)
        counts[s] = ($urandom_range(1, 0) == 1) ? MAX_LENGTH + int'($urandom_range(5, 1)) : MAX_LENGTH;
    end
    add_bundle(counts[SMP], counts[CHN], counts[LLR]);
  endfunction

  function automatic int bundle_end(input int b, input int s);
    return bundles[b].first[s] + bundles[b].count[s];
  endfunction

  function automatic int bundle_of_next(input int s);
    if (next_beat[s] >= beat_count(s))
      return bundles.size();
    return beat_at(s, next_beat[s]).bundle;
  endfunction

  // EXPECTED RESULT
  function automatic void expected_result(input int b, input int seq, output logic [127:0] beats [6]);
    logic signed [39:0] sums [18];
    logic signed [39:0] slots [18];
    logic [383:0] smp_word;
    logic [383:0] chn_word;
    logic [383:0] llr_word;
    logic [127:0] soft_word;
    for (int i = 0; i < 18; i++)
      sums[i] = '0;
    for (int k = 0; k < bundles[b].length; k++) begin
      smp_word = beat_at(SMP, bundles[b].first[SMP] + k).data;
      chn_word = beat_at(CHN, bundles[b].first[CHN] + k).data;
      llr_word = beat_at(LLR, bundles[b].first[LLR] + k).data;
      soft_word = map_soft(llr_word[191:0], llr_word[199:192]);
      element_slots(smp_word[95:0], chn_word, soft_word, bundles[b].weights, slots);
      for (int i = 0; i < 18; i++)
        sums[i] = sums[i] + slots[i];
    end
    bundle_beats(sums, 4'(seq), bundles[b].err, beats);
  endfunction

  // RESULT MONITOR
  function automatic void take_result(input logic [127:0] data, input logic last);
    int b;
    while (result_bundle < bundles.size() && bundles[result_bundle].lost)
      result_bundle++;
    if (result_bundle >= bundles.size() || !bundles[result_bundle].started) begin
      fail($sformatf("unexpected result beat %h", data));
      return;
    end
    b = result_bundle;
    if (result_beat == 0) begin
      for (int s = 0; s < 3; s++)
        for (int k = 0; k < bundles[b].length; k++)
          if (beat_at(s, bundles[b].first[s] + k).taken < 0) begin
            fail($sformatf("bundle %0d: result before element %0d of stream %0d was taken", b, k, s));
            break;
          end
      expected_result(b, result_seq, expected_beats);
      bundles[b].first_result = edge_count;
      bundles[b].low_before_result = res_ready_low_edge;
    end
    if (data !== expected_beats[result_beat])
      fail($sformatf("bundle %0d (length %0d) beat %0d: expected %h, got %h", b, bundles[b].length, result_beat,
                     expected_beats[result_beat], data));
    if (last !== (result_beat == 5))
      fail($sformatf("bundle %0d beat %0d: res_last %b", b, result_beat, last));
    last_progress = edge_count;
    result_beat++;
    if (result_beat == 6) begin
      bundles[b].done = 1'b1;
      result_beat = 0;
      result_seq++;
      bundles_closed++;
      if (bundles[b].err)
        sticky_error = 1'b1;
      result_bundle++;
    end
  endfunction

  // STREAM DRIVERS
  function automatic void take_beat(input int s);
    int n;
    int b;
    n = next_beat[s];
    b = beat_at(s, n).bundle;
    mark_taken(s, n);
    if (!bundles[b].started) begin
      bundles[b].started = 1'b1;
      bundles[b].weights = weight_mirror;
      bundles[b].first_taken = edge_count;
    end
    if (edge_count > bundles[b].last_taken)
      bundles[b].last_taken = edge_count;
    next_beat[s]++;
    offering[s] = 1'b0;
    last_progress = edge_count;
  endfunction

  function automatic bit partners_taken(input int n);
    int b;
    int k;
    int m;
    longint latest;
    longint taken;
    b = beat_at(LLR, n).bundle;
    k = beat_at(LLR, n).index;
    latest = -1;
    for (int p = SMP; p <= CHN; p++)
      if (k < bundles[b].count[p]) begin
        m = bundles[b].first[p] + k;
        taken = beat_at(p, m).taken;
        if (taken < 0) begin
          if (fire_next[p] && next_beat[p] == m)
            taken = edge_count + 1;
          else
            return 1'b0;
        end
        if (taken > latest)
          latest = taken;
      end
    return edge_count + 1 >= latest + longint'(beat_at(LLR, n).delay);
  endfunction

  function automatic bit may_offer(input int s);
    int n;
    if (drivers_paused)
      return 1'b0;
    if (offering[s])
      return 1'b1;
    n = next_beat[s];
    if (n >= stop_at[s] || n >= beat_count(s))
      return 1'b0;
    if (s == LLR && llr_follow && !partners_taken(n))
      return 1'b0;
    return $urandom_range(99, 0) < valid_percent[s];
  endfunction

  function automatic void drive_streams();
    bit offer;
    logic [383:0] word;
    logic last;
    for (int s = 0; s < 3; s++) begin
      offer = may_offer(s);
      if (offer) begin
        word = beat_at(s, next_beat[s]).data;
        last = beat_at(s, next_beat[s]).last;
        offering[s] = 1'b1;
      end else begin
        word = {12{$urandom}};
        last = 1'($urandom);
        offering[s] = 1'b0;
      end
      case (s)
        SMP: begin
          smp_valid = offer;
          smp_data = word[95:0];
          smp_last = last;
          fire_next[s] = offer && smp_ready === 1'b1;
        end
        CHN: begin
          chn_valid = offer;
          chn_data = word;
          chn_last = last;
          fire_next[s] = offer && chn_ready === 1'b1;
        end
        default: begin
          llr_valid = offer;
          llr_data = word[191:0];
          llr_mod = word[199:192];
          llr_last = last;
          fire_next[s] = offer && llr_ready === 1'b1;
        end
      endcase
    end
  endfunction

  // CORE RESET
  function automatic void flush_for_reset();
    for (int b = 0; b < restart_bundle && b < bundles.size(); b++)
      if (!bundles[b].done)
        bundles[b].lost = 1'b1;
    for (int b = restart_bundle; b < bundles.size(); b++) begin
      bundles[b].started = 1'b0;
      bundles[b].first_taken = -1;
      bundles[b].last_taken = -1;
    end
    result_bundle = restart_bundle;
    result_beat = 0;
    result_seq = 0;
    bundles_closed = 0;
    sticky_error = 1'b0;
    weight_mirror = reset_weights();
    for (int s = 0; s < 3; s++) begin
      next_beat[s] = (restart_bundle < bundles.size()) ? bundles[restart_bundle].first[s] : beat_count(s);
      offering[s] = 1'b0;
    end
    drivers_paused = 1'b0;
  endfunction

  function automatic void core_reset_control();
    if (core_reset_request > 0) begin
      rst_n = 1'b0;
      core_reset_left = core_reset_request;
      core_reset_request = 0;
      reset_fall_edge = edge_count;
      reset_rise_edge = -1;
      core_running = 1'b0;
      drivers_paused = 1'b1;
    end else if (rst_n === 1'b0) begin
      if (core_reset_left > 0)
        core_reset_left--;
      if (core_reset_left == 0) begin
        rst_n = 1'b1;
        reset_rise_edge = edge_count;
      end
    end
    if (reset_fall_edge >= 0 && edge_count == reset_fall_edge + 2) begin
      flush_for_reset();
      outputs_judged = 1'b1;
    end
  endfunction

  // The core enters reset at the second edge after rst_n falls and leaves it at the fourth after it rises. The
  // ready outputs rise one cycle after that, so they are judged low up to that edge and high at it.
  function automatic void check_reset_outputs();
    if (reset_fall_edge >= 0 && edge_count >= reset_fall_edge + 2 &&
        (reset_rise_edge < 0 || edge_count <= reset_rise_edge + 4))
      if ({smp_ready, chn_ready, llr_ready, res_valid} !== 4'b0000)
        fail($sformatf("core in reset, edge %0d after rst_n fell: ready %b%b%b res_valid %b", edge_count - reset_fall_edge,
                       smp_ready, chn_ready, llr_ready, res_valid));
    if (reset_rise_edge >= 0 && edge_count == reset_rise_edge + 5) begin
      if ({smp_ready, chn_ready, llr_ready} !== 3'b111)
        fail($sformatf("ready %b%b%b one cycle after the core left reset", smp_ready, chn_ready, llr_ready));
      core_running = 1'b1;
    end
    if (outputs_judged && core_running) begin
      if ($isunknown({smp_ready, chn_ready, llr_ready, res_valid}))
        fail("unknown ready or res_valid");
      if (res_valid === 1'b1 && $isunknown({res_last, res_data}))
        fail("unknown result beat");
    end
  endfunction

  // A beat is held while res_valid is high and res_ready low.
  function automatic void check_result_hold();
    if (core_running && res_valid_seen && !res_ready_driven)
      if (res_valid !== 1'b1 || res_data !== res_data_seen || res_last !== res_last_seen)
        fail("result beat changed while res_ready was low");
  endfunction

  // Once a bundle's first beat has left, each further beat must be valid in the cycle after the one before it.
  function automatic void check_beat_spacing();
    if (core_running && rst_n === 1'b1 && result_beat != 0 && res_valid !== 1'b1)
      fail($sformatf("bundle %0d: beat %0d not valid in the cycle after beat %0d", result_bundle, result_beat,
                     result_beat - 1));
  endfunction

  function automatic void drive_result_ready();
    bit ready;
    ready = outputs_judged && !res_hold && $urandom_range(99, 0) < res_ready_percent;
    res_ready = ready;
    res_ready_driven = ready;
    if (!ready)
      res_ready_low_edge = edge_count + 1;
    res_valid_seen = (res_valid === 1'b1);
    res_data_seen = res_data;
    res_last_seen = res_last;
    res_fire_next = ready && res_valid === 1'b1 && outputs_judged;
  endfunction

  // Inputs change on the falling edge and outputs are read there, so the bench never races the DUT's flops.
  always @(posedge clk)
    edge_count = edge_count + 1;

  always @(negedge clk) begin
    for (int s = 0; s < 3; s++)
      if (fire_next[s])
        take_beat(s);
    if (res_fire_next) begin
      take_result(res_data_seen, res_last_seen);
      check_beat_spacing();
    end
    check_result_hold();
    core_reset_control();
    check_reset_outputs();
    drive_streams();
    drive_result_ready();
  end

  // AHB MASTER
  typedef struct {
    bit write;
    bit other;             // a transfer to another slave, which inserts other_waits wait states
    logic [1:0] trans;
    logic [11:0] addr;
    logic [2:0] size;
    logic [31:0] wdata;
    int other_waits;
    int id;
  } ahb_request_t;

  typedef struct {
    bit started;
    bit done;
    bit error;
    bit abandoned;
    logic [31:0] rdata;
    int waits;
  } ahb_result_t;

  ahb_request_t ahb_queue [$];
  ahb_result_t ahb_results [$];

  int fabric_reset_request = 0;
  int fabric_reset_on_start = 0;   // hresetn cycles to apply as the next data phase starts
  int fabric_reset_left = 4;
  bit address_on_bus = 1'b0;
  ahb_request_t address_request;
  bit data_active = 1'b0;
  ahb_request_t data_request;
  bit data_error_first = 1'b0;
  bit withdraw_on_error = 1'b0;
  int data_waits = 0;
  int other_wait_left = 0;
  bit data_phase_other = 1'b0;
  bit data_phase_own = 1'b0;
  bit other_ready = 1'b1;
  logic seen_hresetn = 1'b0;
  logic seen_hready = 1'b1;
  logic seen_hresp = 1'b0;
  logic [31:0] seen_hrdata = '0;

  assign hready = data_phase_other ? other_ready : (data_phase_own ? hreadyout : 1'b1);

  function automatic void ahb_complete(input bit error, input logic [31:0] rdata, input bit abandoned);
    ahb_results[data_request.id].done = 1'b1;
    ahb_results[data_request.id].error = error;
    ahb_results[data_request.id].rdata = rdata;
    ahb_results[data_request.id].abandoned = abandoned;
    ahb_results[data_request.id].waits = data_waits;
    data_active = 1'b0;
  endfunction

  // The edge that ended the last cycle: data phase progress and address phase acceptance.
  function automatic void ahb_commit();
    if (seen_hresetn !== 1'b1) begin
      if (data_active)
        ahb_complete(1'b0, '0, 1'b1);
      address_on_bus = 1'b0;
      return;
    end
    if (data_active) begin
      if (data_request.other) begin
        if (seen_hready)
          ahb_complete(1'b0, '0, 1'b0);
      end else if (seen_hready === 1'b1) begin
        if (seen_hresp !== data_error_first)
          fail($sformatf("AHB %h: hresp %b with hreadyout high after %s", data_request.addr, seen_hresp,
                         data_error_first ? "an ERROR first cycle" : "no ERROR first cycle"));
        if (!seen_hresp && !data_request.write && $isunknown(seen_hrdata))
          fail($sformatf("AHB %h: unknown read data", data_request.addr));
        ahb_complete(seen_hresp === 1'b1, seen_hrdata, 1'b0);
      end else if (seen_hready === 1'b0) begin
        if (seen_hresp === 1'b1) begin
          if (data_error_first)
            fail($sformatf("AHB %h: ERROR first cycle repeated", data_request.addr));
          data_error_first = 1'b1;
          withdraw_on_error = 1'($urandom_range(1, 0));
        end else begin
          if (data_error_first)
            fail($sformatf("AHB %h: wait state after an ERROR first cycle", data_request.addr));
          data_waits++;
        end
      end else begin
        fail($sformatf("AHB %h: unknown hreadyout", data_request.addr));
      end
    end
    if (address_on_bus && seen_hready === 1'b1 && !address_request.trans[1]) begin
      ahb_results[address_request.id].started = 1'b1;
      ahb_results[address_request.id].done = 1'b1;
      address_on_bus = 1'b0;
      void'(ahb_queue.pop_front());
      if (hreadyout !== 1'b1 || hresp !== 1'b0)
        fail($sformatf("AHB %h: response to an IDLE or BUSY transfer", address_request.addr));
    end else if (address_on_bus && seen_hready === 1'b1) begin
      data_active = 1'b1;
      data_request = address_request;
      data_error_first = 1'b0;
      withdraw_on_error = 1'b0;
      data_waits = 0;
      other_wait_left = address_request.other_waits;
      ahb_results[address_request.id].started = 1'b1;
      if (fabric_reset_on_start > 0) begin
        fabric_reset_request = fabric_reset_on_start;
        fabric_reset_on_start = 0;
      end
      address_on_bus = 1'b0;
      void'(ahb_queue.pop_front());
    end
  endfunction

  function automatic void ahb_drive();
    if (fabric_reset_request > 0) begin
      fabric_reset_left = fabric_reset_request;
      fabric_reset_request = 0;
    end
    if (fabric_reset_left > 0) begin
      hresetn = 1'b0;
      fabric_reset_left--;
    end else begin
      hresetn = 1'b1;
    end

    // The master may withdraw the next transfer in the first ERROR cycle, and does so at random.
    if (hresetn !== 1'b1 || (data_active && !data_request.other && data_error_first && withdraw_on_error))
      address_on_bus = 1'b0;
    else if (!address_on_bus && ahb_queue.size() > 0) begin
      address_on_bus = 1'b1;
      address_request = ahb_queue[0];
    end

    if (address_on_bus) begin
      hsel = !address_request.other;
      htrans = address_request.trans;
      haddr = address_request.addr;
      hwrite = address_request.write;
      hsize = address_request.size;
    end else begin
      hsel = 1'b0;
      htrans = TRANS_IDLE;
      haddr = 12'($urandom);
      hwrite = 1'($urandom);
      hsize = SIZE_WORD;
    end
    hwdata = (data_active && data_request.write) ? data_request.wdata : $urandom;

    data_phase_other = data_active && data_request.other;
    data_phase_own = data_active && !data_request.other;
    if (data_phase_other) begin
      other_ready = (other_wait_left == 0);
      if (other_wait_left > 0)
        other_wait_left--;
    end else begin
      other_ready = 1'b1;
    end
  endfunction

  always @(negedge hclk) begin
    ahb_commit();
    if (seen_hresetn === 1'b0 && (hreadyout !== 1'b1 || hresp !== 1'b0))
      fail($sformatf("hresetn low: hreadyout %b hresp %b", hreadyout, hresp));
    ahb_drive();
    seen_hresetn = hresetn;
    seen_hresp = hresp;
    seen_hrdata = hrdata;
    seen_hready = data_phase_other ? other_ready : (data_phase_own ? hreadyout : 1'b1);
  end

  // AHB SEQUENCES
  task automatic ahb_post(input bit write, input logic [11:0] addr, input logic [2:0] size, input logic [31:0] wdata,
                          output int id, input bit other = 1'b0, input int other_waits = 0,
                          input logic [1:0] trans = TRANS_NONSEQ);
    ahb_request_t request;
    ahb_result_t result;
    request.write = write;
    request.other = other;
    request.addr = addr;
    request.size = size;
    request.wdata = wdata;
    request.other_waits = other_waits;
    request.trans = trans;
    request.id = ahb_results.size();
    result.started = 1'b0;
    result.done = 1'b0;
    result.error = 1'b0;
    result.abandoned = 1'b0;
    result.rdata = '0;
    result.waits = 0;
    ahb_results.push_back(result);
    ahb_queue.push_back(request);
    id = request.id;
  endtask

  function automatic string response_name(input bit error);
    if (error)
      return "ERROR";
    return "OKAY";
  endfunction

  function automatic string access_name(input bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  function automatic string outcome(input int id);
    if (!ahb_results[id].done)
      return "pending";
    if (ahb_results[id].abandoned)
      return "abandoned";
    return response_name(ahb_results[id].error);
  endfunction

  task automatic ahb_wait(input int id);
    int guard;
    guard = 0;
    while (!ahb_results[id].done) begin
      @(posedge hclk);
      guard++;
      if (guard > AHB_TIMEOUT) begin
        fail($sformatf("AHB transfer %0d never completed", id));
        finish_run();
      end
    end
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data, output bit error,
                          input logic [2:0] size = SIZE_WORD);
    int id;
    ahb_post(1'b0, addr, size, 32'h0, id);
    ahb_wait(id);
    data = ahb_results[id].rdata;
    error = ahb_results[id].error;
    if (ahb_results[id].abandoned)
      fail($sformatf("read of %h abandoned", addr));
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, output bit error,
                           input logic [2:0] size = SIZE_WORD);
    int id;
    ahb_post(1'b1, addr, size, data, id);
    ahb_wait(id);
    error = ahb_results[id].error;
    if (ahb_results[id].abandoned)
      fail($sformatf("write of %h abandoned", addr));
  endtask

  task automatic check_read(input logic [11:0] addr, input logic [31:0] expected, input string what,
                            input logic [2:0] size = SIZE_WORD);
    logic [31:0] data;
    bit error;
    reg_read(addr, data, error, size);
    if (error)
      fail($sformatf("%s: read of %h answered ERROR", what, addr));
    else if (data !== expected)
      fail($sformatf("%s: read of %h gave %h, expected %h", what, addr, data, expected));
  endtask

  task automatic check_error(input bit write, input logic [11:0] addr, input logic [2:0] size, input string what);
    logic [31:0] data;
    bit error;
    if (write)
      reg_write(addr, $urandom, error, size);
    else
      reg_read(addr, data, error, size);
    if (!error)
      fail($sformatf("%s: %s of %h size %0d answered OKAY, expected ERROR", what, access_name(write), addr,
                     size));
  endtask

  // Upper bits carry noise, which the slave must ignore.
  task automatic write_weight(input int index, input logic [7:0] value, input bit expect_error);
    bit error;
    reg_write(ADDR_WEIGHT + 12'(4 * index), {24'($urandom), value}, error);
    if (error != expect_error)
      fail($sformatf("write of WEIGHT[%0d] answered %s", index, response_name(error)));
    if (!error)
      weight_mirror[index] = value;
  endtask

  task automatic write_random_weights(input int count);
    int index;
    for (int i = 0; i < count; i++) begin
      index = (count == 32) ? i : $urandom_range(31, 0);
      write_weight(index, 8'($urandom), 1'b0);
    end
  endtask

  // Reads are posted together, so they also run back to back on the bus.
  task automatic check_weights(input string what);
    int ids [32];
    for (int i = 0; i < 32; i++)
      ahb_post(1'b0, ADDR_WEIGHT + 12'(4 * i), SIZE_WORD, 32'h0, ids[i]);
    for (int i = 0; i < 32; i++) begin
      ahb_wait(ids[i]);
      if (ahb_results[ids[i]].error || ahb_results[ids[i]].abandoned)
        fail($sformatf("%s: read of WEIGHT[%0d] failed", what, i));
      else if (ahb_results[ids[i]].rdata !== {24'h0, weight_mirror[i]})
        fail($sformatf("%s: WEIGHT[%0d] reads %h, expected %h", what, i, ahb_results[ids[i]].rdata,
                       weight_mirror[i]));
    end
  endtask

  task automatic check_registers(input string what);
    check_read(ADDR_STATUS, {31'h0, sticky_error}, {what, ": STATUS"});
    check_read(ADDR_BUNDLES, {16'h0, 16'(bundles_closed)}, {what, ": BUNDLES"});
    check_weights(what);
  endtask

  // Core registers answer ERROR until the core is out of reset as seen from hclk.
  task automatic wait_core_registers();
    logic [31:0] data;
    bit error;
    for (int i = 0; i < 40; i++) begin
      reg_read(ADDR_STATUS, data, error);
      if (!error)
        return;
    end
    fail("core registers still answer ERROR long after the core reset");
  endtask

  // WAITING
  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  function automatic bit streams_sent();
    for (int s = 0; s < 3; s++)
      if (next_beat[s] < stop_at[s] && next_beat[s] < beat_count(s))
        return 1'b0;
    return 1'b1;
  endfunction

  // Every bundle whose beats have all been taken has given its result. Bundles start in stream order, so the
  // scan starts at the bundle due next and stops at the first one not started.
  function automatic bit results_received();
    bit complete;
    for (int b = result_bundle; b < bundles.size() && bundles[b].started; b++)
      if (!bundles[b].lost && !bundles[b].done) begin
        complete = 1'b1;
        for (int s = 0; s < 3; s++)
          if (bundle_end(b, s) > next_beat[s])
            complete = 1'b0;
        if (complete)
          return 1'b0;
      end
    return 1'b1;
  endfunction

  function automatic void check_progress(input string what);
    if (edge_count - last_progress > longint'(STALL_CYCLES)) begin
      fail($sformatf("%s: nothing moved for %0d cycles, streams at %0d %0d %0d of %0d %0d %0d, bundle %0d due",
                     what, STALL_CYCLES, next_beat[SMP], next_beat[CHN], next_beat[LLR], stop_at[SMP],
                     stop_at[CHN], stop_at[LLR], result_bundle));
      finish_run();
    end
  endfunction

  task automatic wait_until_sent();
    last_progress = edge_count;
    while (!streams_sent()) begin
      wait_clk(1);
      check_progress("waiting for the streams");
    end
  endtask

  task automatic wait_drained();
    wait_until_sent();
    while (!results_received()) begin
      wait_clk(1);
      check_progress("waiting for results");
    end
    wait_clk(60);
  endtask

  task automatic wait_beats(input int s, input int count);
    last_progress = edge_count;
    while (next_beat[s] < count) begin
      wait_clk(1);
      check_progress($sformatf("waiting for beat %0d of stream %0d", count, s));
    end
  endtask

  function automatic void release_all();
    for (int s = 0; s < 3; s++)
      stop_at[s] = beat_count(s);
  endfunction

  function automatic void set_valid_percent(input int smp_percent, input int chn_percent, input int llr_percent);
    valid_percent[SMP] = smp_percent;
    valid_percent[CHN] = chn_percent;
    valid_percent[LLR] = llr_percent;
  endfunction

  // FIGURES
  function automatic longint element_taken(input int n);
    longint latest;
    latest = -1;
    for (int s = 0; s < 3; s++)
      if (beat_at(s, n).taken > latest)
        latest = beat_at(s, n).taken;
    return latest;
  endfunction

  // Rate over whole frames, from element 64 of clean bundle first_bundle to the last element sent, so the window
  // holds every bundle boundary after it. Full rate is one element every 8 / LANES cycles with no bubble, so a
  // single lost cycle fails the run.
  function automatic void report_rate(input int first_bundle, input string what);
    int first;
    int last;
    int elements;
    longint cycles;
    real rate;
    first = bundles[first_bundle].first[SMP] + 64;
    last = beat_count(SMP) - 1;
    elements = ((last - first) / lanes) * lanes;
    cycles = element_taken(last) - element_taken(last - elements);
    rate = (cycles > 0) ? real'(elements) * 1000.0 / (real'(cycles) * clk_period_ns) : 0.0;
    $display("%s: window of %0d elements over %0d cycles", what, elements, cycles);
    $display("FIGURE elements_per_us %0.2f", rate);
    if (elements < 8 * lanes || cycles * longint'(lanes) > longint'(elements) * 8)
      fail($sformatf("%s: %0d elements took %0d cycles, full rate is %0d", what, elements, cycles,
                     elements * 8 / lanes));
  endfunction

  // A bundle is judged when res_ready was high at every edge from the acceptance of its last input beat to its
  // first result beat. The last input is only known at the end of the run, because a bundle with mismatched
  // _last can give its result before a long stream's dropped beats.
  function automatic bit judged(input int b);
    return bundles[b].done && bundles[b].low_before_result < bundles[b].last_taken;
  endfunction

  function automatic longint latency(input int b);
    return bundles[b].first_result - bundles[b].last_taken;
  endfunction

  function automatic int judged_bundles(input int first);
    int count;
    count = 0;
    for (int b = first; b < bundles.size(); b++)
      if (judged(b))
        count++;
    return count;
  endfunction

  function automatic longint worst_latency(input int first);
    longint worst;
    worst = -1;
    for (int b = first; b < bundles.size(); b++)
      if (judged(b) && latency(b) > worst)
        worst = latency(b);
    return worst;
  endfunction

  function automatic void check_latency();
    int misses;
    misses = 0;
    foreach (bundles[b])
      if (judged(b) && latency(b) > longint'(LATENCY_LIMIT)) begin
        misses++;
        if (misses <= MAX_REPORTS)
          $display("LATENCY MISS bundle %0d length %0d latency %0d limit %0d clk %0d", b, bundles[b].length,
                   latency(b), LATENCY_LIMIT, bundles[b].first_result);
      end
    $display("LATENCY judged %0d worst %0d misses %0d limit %0d", judged_bundles(0), worst_latency(0), misses,
             LATENCY_LIMIT);
    if (judged_bundles(0) > 0)
      $display("FIGURE latency_cycles %0d", worst_latency(0));
    else
      fail("no bundle judged for latency");
    if (misses > 0)
      fail($sformatf("%0d bundles over the latency limit of %0d cycles", misses, LATENCY_LIMIT));
  endfunction

  // Every bundle that was not lost to a core reset gave its result.
  function automatic void check_results_given();
    int missing;
    missing = 0;
    foreach (bundles[b])
      if (!bundles[b].lost && !bundles[b].done)
        missing++;
    if (missing > 0)
      fail($sformatf("%0d of %0d bundles gave no result", missing, bundles.size()));
  endfunction

  // POWER-UP
  task automatic power_up();
    logic [31:0] data;
    bit error;
    int guard;
    core_reset_request = 8;
    guard = 0;
    while (!core_running) begin
      wait_clk(1);
      guard++;
      if (guard > 200) begin
        fail("core never left reset");
        finish_run();
      end
    end
    while (hresetn !== 1'b1)
      @(posedge hclk);
    check_read(ADDR_ID, ID_VALUE, "ID");
    reg_read(ADDR_CONFIG, data, error);
    if (error || data[31:4] !== '0 || (data[3:0] != 4'd2 && data[3:0] != 4'd3))
      fail($sformatf("CONFIG reads %h (error %b)", data, error));
    else
      lanes = int'(data[3:0]);
    wait_core_registers();
  endtask

  task automatic check_fabric_read(input logic [11:0] addr, input logic [31:0] expected, input string what,
                                   input logic [2:0] size = SIZE_WORD);
    int id;
    ahb_post(1'b0, addr, size, 32'h0, id);
    ahb_wait(id);
    if (ahb_results[id].error || ahb_results[id].abandoned || ahb_results[id].rdata !== expected)
      fail($sformatf("%s: read of %h gave %h (error %b), expected %h", what, addr, ahb_results[id].rdata,
                     ahb_results[id].error, expected));
    if (ahb_results[id].waits != 0)
      fail($sformatf("%s: fabric register %h took %0d wait states", what, addr, ahb_results[id].waits));
  endtask

  task automatic clear_sticky();
    bit error;
    reg_write(ADDR_STATUS, 32'h1, error);
    if (error)
      fail("write 1 to STATUS[0] answered ERROR");
    else
      sticky_error = 1'b0;
  endtask

  task automatic wait_started(input int id);
    int guard;
    guard = 0;
    while (!ahb_results[id].started && !ahb_results[id].done) begin
      @(posedge hclk);
      guard++;
      if (guard > AHB_TIMEOUT) begin
        fail($sformatf("AHB transfer %0d never started", id));
        finish_run();
      end
    end
  endtask

  // TESTS
  task automatic run_workload();
    add_clean_bundles('{128, 127, 57, 128, 128, 3, 128, 127, 90, 5, 41});
    release_all();
    wait_drained();
    $display("workload: %0d bundles, %0d elements", bundles.size(), beat_count(SMP));
    report_rate(0, "workload");
    if (judged_bundles(0) != bundles.size())
      fail($sformatf("only %0d of %0d workload bundles judged for latency", judged_bundles(0), bundles.size()));
    check_registers("workload");
  endtask

  // Full rate is one element every 8 / LANES cycles, whatever the order in which the streams arrive.
  task automatic run_llr_last();
    int first;
    int late;
    int delays [2] = '{4, 8};
    llr_follow = 1'b1;
    llr_delay_min = 1;
    llr_delay_max = 1;
    add_clean_bundles('{128, 64, 3, 127, 100, 7, 128, 57, 70});
    release_all();
    wait_drained();
    report_rate(0, "llr_last");
    if (judged_bundles(0) != bundles.size())
      fail($sformatf("only %0d of %0d llr_last bundles judged for latency", judged_bundles(0), bundles.size()));

    // the sample or the channel stream a few cycles behind the other two, from idle at several frame phases
    llr_follow = 1'b0;
    for (int pick = 0; pick < 2; pick++)
      foreach (delays[d])
        for (int offset = 0; offset < 4; offset++) begin
          late = (pick == 0) ? SMP : CHN;
          wait_clk(2 * offset);
          first = bundles.size();
          add_clean_bundles('{128, 3, 128, 64});
          for (int s = 0; s < 3; s++)
            if (s != late)
              stop_at[s] = beat_count(s);
          wait_clk(delays[d]);
          stop_at[late] = beat_count(late);
          wait_drained();
          report_rate(first, $sformatf("llr_last, stream %0d late by %0d, offset %0d", late, delays[d], offset));
        end
    check_registers("llr_last");
  endtask

  task automatic run_backpressure();
    int choices [3];
    int length;
    int first;
    choices[0] = 1;
    choices[1] = 2;
    choices[2] = lanes + 1;
    add_clean_bundles('{1, 2, lanes + 1, 1, 1, 2, lanes + 1, lanes + 1});
    for (int i = 0; i < 22; i++) begin
      length = choices[$urandom_range(2, 0)];
      add_bundle(length, length, length);
    end
    res_hold = 1'b1;
    release_all();
    wait_clk(400);
    res_hold = 1'b0;
    res_ready_percent = 35;
    wait_clk(250);
    res_hold = 1'b1;
    wait_clk(200);
    res_hold = 1'b0;
    res_ready_percent = 60;
    wait_drained();

    // back-to-back short bundles with res_ready high
    first = bundles.size();
    res_ready_percent = 100;
    for (int i = 0; i < 24; i++) begin
      length = $urandom_range(2, 1);
      add_bundle(length, length, length);
    end
    release_all();
    wait_drained();
    $display("backpressure: worst latency of %0d back-to-back bundles of 1 or 2 elements, %0d cycles",
             bundles.size() - first, worst_latency(first));
    if (judged_bundles(first) != bundles.size() - first)
      fail($sformatf("only %0d of %0d back-to-back bundles judged for latency", judged_bundles(first),
                     bundles.size() - first));

    // two one-element bundles, and bursts of 5 and 6, into an idle block at each offset to the frame
    first = bundles.size();
    for (int offset = 0; offset < 8; offset++) begin
      wait_clk(offset);
      add_clean_bundles('{1, 1});
      release_all();
      wait_drained();
      wait_clk(offset);
      add_clean_bundles('{5});
      release_all();
      wait_drained();
      wait_clk(offset);
      add_clean_bundles('{6});
      release_all();
      wait_drained();
    end
    $display("backpressure: worst latency of %0d bundles sent into an idle block, %0d cycles",
             bundles.size() - first, worst_latency(first));
    if (judged_bundles(first) != bundles.size() - first)
      fail($sformatf("only %0d of %0d bundles sent into an idle block judged for latency", judged_bundles(first),
                     bundles.size() - first));
    check_registers("backpressure");
  endtask

  task automatic run_llr_trail();
    llr_follow = 1'b1;
    llr_delay_min = 0;
    llr_delay_max = 9;
    set_valid_percent(90, 90, 100);
    add_clean_bundles('{1, 2, 17, 40, 3, 1, 25, 9, 2, 33, 12, 5, 60});
    release_all();
    wait_drained();
    check_registers("llr_trail");
  endtask

  // A stream that is ahead runs freely until it holds the next bundle after the oldest unissued one whole, and
  // two beats of the bundle after that in its skid buffer. It must stop exactly there.
  task automatic check_lead(input int oldest, input string what);
    for (int s = SMP; s <= CHN; s++)
      if (next_beat[s] != bundle_end(oldest + 1, s) + 2)
        fail($sformatf("%s: stream %0d took %0d beats, expected %0d", what, s, next_beat[s],
                       bundle_end(oldest + 1, s) + 2));
    $display("%s: samples %0d, channels %0d beats taken, LLRs %0d", what, next_beat[SMP], next_beat[CHN],
             next_beat[LLR]);
  endtask

  task automatic run_llr_stall();
    add_clean_bundles('{16, 24, 20, 12, 28, 9, 30, 18});
    release_all();
    stop_at[LLR] = bundle_end(0, LLR);
    wait_clk(400);
    check_lead(1, "LLRs stalled after bundle 0");
    if (!bundles[0].done)
      fail("bundle 0 gave no result while the LLRs of bundle 1 were stalled");
    stop_at[LLR] = bundles[4].first[LLR] + 5;
    wait_clk(400);
    check_lead(4, "LLRs stalled inside bundle 4");
    release_all();
    wait_drained();
    check_registers("llr_stall");
  endtask

  // Short clean bundles right behind a bundle whose _last flags disagree, from an idle block after phase cycles.
  // counts holds the smp, chn and llr counts of each bundle, and each stream starts after its own offset.
  task automatic play_after_mismatch(input int counts [9], input int bundle_count, input int offsets [3],
                                     input int phase);
    wait_clk(phase);
    for (int b = 0; b < bundle_count; b++)
      add_bundle(counts[3 * b + SMP], counts[3 * b + CHN], counts[3 * b + LLR]);
    for (int t = 0; t <= 8; t++) begin
      for (int s = 0; s < 3; s++)
        if (offsets[s] == t)
          stop_at[s] = beat_count(s);
      wait_clk(1);
    end
    wait_drained();
  endtask

  task automatic run_last_mismatch();
    bit error;
    int first;
    add_clean_bundles('{6});
    release_all();
    wait_drained();
    check_read(ADDR_STATUS, 32'h0, "STATUS before any bundle error");

    // each stream early and late, then over-length bundles
    add_bundle(6, 9, 9);
    add_bundle(12, 8, 8);
    add_bundle(7, 4, 7);
    add_bundle(5, 11, 5);
    add_bundle(10, 10, 2);
    add_bundle(3, 3, 9);
    add_bundle(1, 2, 2);
    add_bundle(128, 128, 128);
    add_bundle(131, 131, 131);
    add_bundle(300, 128, 128);
    add_bundle(128, 129, 130);
    add_bundle(4, 4, 4);
    release_all();
    wait_drained();
    check_read(ADDR_STATUS, 32'h1, "STATUS after bundle errors");
    reg_write(ADDR_STATUS, 32'h0, error);
    if (error)
      fail("write 0 to STATUS answered ERROR");
    check_read(ADDR_STATUS, 32'h1, "STATUS after writing 0");
    clear_sticky();
    check_read(ADDR_STATUS, 32'h0, "STATUS after writing 1");

    // clean bundles must be exact again
    set_valid_percent(80, 85, 75);
    res_ready_percent = 70;
    add_clean_bundles('{5, 17, 128, 2, 1, 33});
    release_all();
    wait_drained();
    check_registers("last_mismatch");

    // every bundle behind a mismatched one keeps the latency limit, judged at every frame phase
    set_valid_percent(100, 100, 100);
    res_ready_percent = 100;
    first = bundles.size();
    for (int phase = 0; phase < 8; phase++) begin
      play_after_mismatch('{5, 4, 6, 1, 1, 1, 0, 0, 0}, 2, '{0, 0, 0}, phase);
      play_after_mismatch('{1, 1, 1, 2, 2, 4, 1, 1, 1}, 3, '{0, 0, 4}, phase);
      play_after_mismatch('{1, 1, 1, 2, 1, 3, 1, 1, 1}, 3, '{2, 0, 7}, phase);
      play_after_mismatch('{1, 2, 1, 1, 1, 1, 0, 0, 0}, 2, '{0, 0, 0}, phase);
    end
    if (judged_bundles(first) != bundles.size() - first)
      fail($sformatf("only %0d of %0d bundles behind mismatches judged for latency", judged_bundles(first),
                     bundles.size() - first));
    check_registers("last_mismatch, bundles behind mismatches");
  endtask

  task automatic run_core_reset();
    int id;
    int index;
    int id_read;
    int id_after;
    int first;
    write_random_weights(32);
    add_clean_bundles('{20, 20, 20, 20, 20, 20});
    first = bundles.size();
    add_clean_bundles('{5, 33, 128, 2, 17});
    restart_bundle = first;

    // LLRs held inside bundle 1, so samples and channels run a bundle ahead
    stop_at[SMP] = bundle_end(3, SMP);
    stop_at[CHN] = bundle_end(3, CHN);
    stop_at[LLR] = bundles[1].first[LLR] + 5;
    wait_beats(LLR, stop_at[LLR]);
    wait_beats(SMP, bundles[2].first[SMP] + 5);
    wait_beats(CHN, bundles[2].first[CHN] + 5);
    wait_clk(10);
    if (bundle_of_next(SMP) <= bundle_of_next(LLR) || bundle_of_next(CHN) <= bundle_of_next(LLR))
      fail($sformatf("streams not a bundle apart before the reset: %0d %0d %0d", bundle_of_next(SMP),
                     bundle_of_next(CHN), bundle_of_next(LLR)));

    // rst_n falls while a weight write crosses to the core
    ahb_post(1'b1, ADDR_WEIGHT + 12'(4 * 9), SIZE_WORD, {24'h0, ~weight_mirror[9]}, id);
    wait_started(id);
    wait_clk($urandom_range(4, 0));
    core_reset_request = 150;
    wait_clk(2);
    release_all();
    ahb_wait(id);
    $display("core_reset: write in flight answered %s", outcome(id));

    // core registers answer ERROR in reset, fabric registers OKAY
    wait_clk(25);
    check_error(1'b0, ADDR_WEIGHT, SIZE_WORD, "core in reset");
    check_error(1'b1, ADDR_WEIGHT + 12'h4, SIZE_WORD, "core in reset");
    check_error(1'b0, ADDR_STATUS, SIZE_WORD, "core in reset");
    check_fabric_read(ADDR_ID, ID_VALUE, "ID in core reset");
    check_fabric_read(ADDR_CONFIG, {28'h0, 4'(lanes)}, "CONFIG in core reset");
    if (rst_n !== 1'b0)
      fail("core reset ended before the accesses made in it");

    // an access in the first hclk cycle after rst_n rises
    while (rst_n !== 1'b1)
      @(rst_n);
    ahb_post(1'b0, ADDR_WEIGHT + 12'(4 * 9), SIZE_WORD, 32'h0, id_after);
    ahb_post(1'b0, ADDR_ID, SIZE_WORD, 32'h0, id_read);
    ahb_wait(id_after);
    ahb_wait(id_read);
    if (!ahb_results[id_after].error && ahb_results[id_after].rdata !== {24'h0, reset_weights()[9]})
      fail($sformatf("WEIGHT[9] read right after the core reset gave %h", ahb_results[id_after].rdata));
    if (ahb_results[id_read].error || ahb_results[id_read].rdata !== ID_VALUE)
      fail("ID read right after the core reset failed");
    $display("core_reset: WEIGHT[9] read in the first cycle answered %s", outcome(id_after));
    wait_core_registers();
    check_weights("after core reset");
    wait_drained();
    for (int s = 0; s < 3; s++)
      if (beat_at(s, bundles[first].first[s]).taken != reset_rise_edge + 6)
        fail($sformatf("stream %0d: first beat after reset taken at edge %0d, expected %0d", s,
                       beat_at(s, bundles[first].first[s]).taken - reset_rise_edge, 6));
    if (!judged(first))
      fail("first bundle after the core reset not judged for latency");
    $display("core_reset: first bundle after the reset, %0d elements, latency %0d cycles", bundles[first].length,
             latency(first));
    check_registers("core_reset");

    // weight writes meeting rst_n from a few cycles before their address phase to a few after it
    restart_bundle = bundles.size();
    for (int offset = -6; offset <= 5; offset++) begin
      index = $urandom_range(31, 0);
      if (offset < 0) begin
        core_reset_request = 24;
        wait_clk(-offset);
        ahb_post(1'b1, ADDR_WEIGHT + 12'(4 * index), SIZE_WORD, {24'h0, ~weight_mirror[index]}, id);
      end else begin
        ahb_post(1'b1, ADDR_WEIGHT + 12'(4 * index), SIZE_WORD, {24'h0, ~weight_mirror[index]}, id);
        wait_started(id);
        wait_clk(offset);
        core_reset_request = 24;
      end
      ahb_wait(id);
      while (!core_running)
        wait_clk(1);
      wait_core_registers();
      check_read(ADDR_WEIGHT + 12'(4 * index), {24'h0, weight_mirror[index]},
                 $sformatf("WEIGHT[%0d] after a write met rst_n at offset %0d", index, offset));
    end
    check_registers("core_reset sweep");
  endtask

  task automatic run_fabric_reset();
    int id;
    int first_id;
    int index;
    int other_index;
    logic [7:0] old;
    logic [7:0] value;
    logic [31:0] data;
    bit error;
    write_random_weights(8);

    // hresetn in mid-traffic with a write in flight, which the busy core must refuse or lose
    add_clean_bundles('{30, 30, 30, 30});
    release_all();
    wait_beats(SMP, bundles[1].first[SMP] + 5);
    index = $urandom_range(31, 0);
    old = weight_mirror[index];
    ahb_post(1'b1, ADDR_WEIGHT + 12'(4 * index), SIZE_WORD, {24'h0, ~old}, id);
    wait_started(id);
    repeat ($urandom_range(3, 0))
      @(posedge hclk);
    fabric_reset_request = 3;
    ahb_post(1'b0, ADDR_ID, SIZE_WORD, 32'h0, first_id);
    ahb_wait(id);
    ahb_wait(first_id);
    $display("fabric_reset: write in traffic %s", outcome(id));
    if (ahb_results[id].done && !ahb_results[id].abandoned && !ahb_results[id].error)
      fail("weight write answered OKAY while a bundle was open");
    if (ahb_results[first_id].error || ahb_results[first_id].rdata !== ID_VALUE || ahb_results[first_id].waits != 0)
      fail("ID read in the first cycle after hresetn was not served");
    check_read(ADDR_WEIGHT + 12'(4 * index), {24'h0, old}, "weight written while busy, across hresetn");
    wait_drained();
    check_weights("after hresetn in traffic");

    // hresetn with a write in flight to the idle core, from its first data-phase cycle to a few cycles later.
    // Every other pass adds one core access, so the handshake toggles stand at both values when hresetn falls.
    for (int pass = 0; pass < 12; pass++) begin
      check_read(ADDR_STATUS, {31'h0, sticky_error}, "STATUS idle");
      if (pass % 2 == 1)
        check_read(ADDR_BUNDLES, {16'h0, 16'(bundles_closed)}, "BUNDLES idle");
      index = $urandom_range(31, 0);
      old = weight_mirror[index];
      if (pass < 2)
        fabric_reset_on_start = 2;
      ahb_post(1'b1, ADDR_WEIGHT + 12'(4 * index), SIZE_WORD, {24'h0, ~old}, id);
      wait_started(id);
      if (pass >= 2) begin
        repeat (pass / 2 - 1)
          @(posedge hclk);
        fabric_reset_request = 2;
      end
      other_index = (index + 1 + int'($urandom_range(30, 0))) % 32;
      value = 8'($urandom);
      ahb_post(1'b1, ADDR_WEIGHT + 12'(4 * other_index), SIZE_WORD, {24'h0, value}, first_id);
      ahb_wait(id);
      ahb_wait(first_id);
      if (ahb_results[first_id].error || ahb_results[first_id].abandoned)
        fail("weight write in the first cycle after hresetn was not served");
      else
        weight_mirror[other_index] = value;
      reg_read(ADDR_WEIGHT + 12'(4 * index), data, error);
      if (error)
        fail("weight read after hresetn answered ERROR");
      else if (data !== {24'h0, old} && data !== {24'h0, ~old})
        fail($sformatf("WEIGHT[%0d] reads %h after hresetn, neither %h nor %h", index, data, old, ~old));
      else
        weight_mirror[index] = data[7:0];
      if (data[7:0] == old)
        $display("fabric_reset: idle write %s, old value kept", outcome(id));
      else
        $display("fabric_reset: idle write %s, new value taken", outcome(id));
    end
    check_weights("after hresetn while idle");

    // hresetn with the AHB quiet, after a W1C to STATUS and a bundle error. A handshake left unequal by the
    // reset would replay the W1C and lose the error. The extra read on the second pass flips the toggles.
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1)
        check_read(ADDR_BUNDLES, {16'h0, 16'(bundles_closed)}, "BUNDLES before W1C");
      clear_sticky();
      add_bundle(3, 4, 4);
      release_all();
      wait_drained();
      fabric_reset_request = 2;
      repeat (4)
        @(posedge hclk);
      check_read(ADDR_STATUS, 32'h1, "STATUS after hresetn with a bundle error pending");
    end
    clear_sticky();

    add_clean_bundles('{25, 7, 64, 2});
    release_all();
    wait_drained();
    check_registers("fabric_reset");
  endtask

  task automatic run_weights();
    logic [11:0] unmapped [6];
    int ids [16];
    int first;
    int index;
    longint wrap_start;
    logic [7:0] value;
    bit error;
    unmapped = '{12'h010, 12'h014, 12'h0FC, 12'h180, 12'h400, 12'hFFC};

    // every register after reset, reads of each size
    check_fabric_read(ADDR_ID, ID_VALUE, "ID");
    check_fabric_read(ADDR_ID, ID_VALUE, "ID byte read", SIZE_BYTE);
    check_fabric_read(ADDR_ID, ID_VALUE, "ID halfword read", SIZE_HALF);
    check_fabric_read(ADDR_CONFIG, {28'h0, 4'(lanes)}, "CONFIG");
    check_read(ADDR_STATUS, 32'h0, "STATUS after reset");
    check_read(ADDR_BUNDLES, 32'h0, "BUNDLES after reset");
    check_read(ADDR_WEIGHT + 12'h14, {24'h0, weight_mirror[5]}, "WEIGHT byte read", SIZE_BYTE);
    check_read(ADDR_WEIGHT + 12'h14, {24'h0, weight_mirror[5]}, "WEIGHT halfword read", SIZE_HALF);
    check_weights("reset values");

    // unmapped addresses, back to back
    for (int i = 0; i < 6; i++) begin
      ahb_post(1'b0, unmapped[i], SIZE_WORD, 32'h0, ids[2 * i]);
      ahb_post(1'b1, unmapped[i], SIZE_WORD, $urandom, ids[2 * i + 1]);
    end
    for (int i = 0; i < 12; i++) begin
      ahb_wait(ids[i]);
      if (!ahb_results[ids[i]].error)
        fail($sformatf("unmapped %s of %h answered OKAY", access_name(i % 2 == 1), unmapped[i / 2]));
    end

    // sub-word writes
    check_error(1'b1, ADDR_WEIGHT + 12'hC, SIZE_BYTE, "byte write");
    check_error(1'b1, ADDR_WEIGHT + 12'hC, SIZE_HALF, "halfword write");
    check_error(1'b1, ADDR_STATUS, SIZE_BYTE, "byte write");

    // Writes to read-only registers must change nothing, and either response is accepted.
    reg_write(ADDR_ID, $urandom, error);
    $display("weights: write to ID answered %s", response_name(error));
    reg_write(ADDR_CONFIG, $urandom, error);
    reg_write(ADDR_BUNDLES, 32'hFFFF_FFFF, error);
    check_fabric_read(ADDR_ID, ID_VALUE, "ID after a write");
    check_fabric_read(ADDR_CONFIG, {28'h0, 4'(lanes)}, "CONFIG after a write");
    check_read(ADDR_BUNDLES, 32'h0, "BUNDLES after a write");
    check_weights("after refused writes");

    // a new table written while idle is used by the next bundle
    write_random_weights(32);
    check_weights("after writes");
    add_clean_bundles('{9, 40, 3});
    release_all();
    wait_drained();

    // busy with a bundle open on all streams
    first = bundles.size();
    add_clean_bundles('{12});
    for (int s = 0; s < 3; s++)
      stop_at[s] = bundles[first].first[s] + 4;
    wait_until_sent();
    wait_clk(40);
    check_read(ADDR_STATUS, 32'h2, "STATUS with a bundle open");
    index = $urandom_range(31, 0);
    write_weight(index, ~weight_mirror[index], 1'b1);
    stop_at[SMP] = bundle_end(first, SMP);
    wait_until_sent();
    wait_clk(20);
    index = $urandom_range(31, 0);
    write_weight(index, ~weight_mirror[index], 1'b1);
    release_all();
    wait_drained();

    // busy with one LLR beat
    first = bundles.size();
    add_clean_bundles('{5});
    stop_at[LLR] = bundles[first].first[LLR] + 1;
    wait_until_sent();
    wait_clk(20);
    check_read(ADDR_STATUS, 32'h2, "STATUS with one LLR beat");
    index = $urandom_range(31, 0);
    write_weight(index, ~weight_mirror[index], 1'b1);
    release_all();
    wait_drained();

    // busy with one channel beat, written at once
    first = bundles.size();
    add_clean_bundles('{3});
    stop_at[CHN] = bundles[first].first[CHN] + 1;
    wait_until_sent();
    index = $urandom_range(31, 0);
    write_weight(index, ~weight_mirror[index], 1'b1);
    release_all();
    wait_drained();
    check_weights("after writes refused while busy");

    // A closed bundle waiting in a result buffer holds no part of a bundle in the core, so a write is taken
    // and the waiting result keeps the old weights.
    first = bundles.size();
    add_clean_bundles('{6});
    res_hold = 1'b1;
    release_all();
    wait_until_sent();
    wait_clk(80);
    if (res_valid !== 1'b1)
      fail("no result waiting under backpressure");
    check_read(ADDR_STATUS, 32'h0, "STATUS with a result waiting");
    index = $urandom_range(31, 0);
    write_weight(index, ~weight_mirror[index], 1'b0);
    res_hold = 1'b0;
    wait_drained();
    add_clean_bundles('{10});
    release_all();
    wait_drained();

    // another slave's wait states hold our address phase on the bus
    value = 8'($urandom);
    ahb_post(1'b1, 12'h020, SIZE_WORD, ~{4{value}}, ids[0], 1'b1, 3);
    ahb_post(1'b1, ADDR_WEIGHT + 12'h14, SIZE_WORD, {24'h0, value}, ids[1]);
    ahb_post(1'b0, 12'h030, SIZE_WORD, 32'h0, ids[2], 1'b1, 2);
    ahb_post(1'b0, ADDR_WEIGHT + 12'h14, SIZE_WORD, 32'h0, ids[3]);
    for (int i = 0; i < 4; i++)
      ahb_wait(ids[i]);
    if (ahb_results[ids[1]].error)
      fail("weight write after another slave's wait states answered ERROR");
    else
      weight_mirror[5] = value;
    if (ahb_results[ids[3]].error || ahb_results[ids[3]].rdata !== {24'h0, value})
      fail($sformatf("WEIGHT[5] reads %h after another slave's transfer, expected %h", ahb_results[ids[3]].rdata,
                     value));

    // IDLE and BUSY transfers with hsel high are ignored, SEQ is taken like NONSEQ
    value = ~weight_mirror[6];
    ahb_post(1'b1, ADDR_WEIGHT + 12'h18, SIZE_WORD, {24'h0, value}, ids[0], 1'b0, 0, TRANS_IDLE);
    ahb_post(1'b1, ADDR_WEIGHT + 12'h18, SIZE_WORD, {24'h0, value}, ids[1], 1'b0, 0, TRANS_BUSY);
    ahb_post(1'b0, ADDR_WEIGHT + 12'h18, SIZE_WORD, 32'h0, ids[2], 1'b0, 0, TRANS_SEQ);
    for (int i = 0; i < 3; i++)
      ahb_wait(ids[i]);
    if (ahb_results[ids[2]].error || ahb_results[ids[2]].rdata !== {24'h0, weight_mirror[6]})
      fail($sformatf("WEIGHT[6] reads %h after IDLE and BUSY writes, expected %h", ahb_results[ids[2]].rdata,
                     weight_mirror[6]));
    ahb_post(1'b1, ADDR_WEIGHT + 12'h18, SIZE_WORD, {24'h0, value}, ids[0], 1'b0, 0, TRANS_SEQ);
    ahb_wait(ids[0]);
    if (ahb_results[ids[0]].error)
      fail("SEQ write of WEIGHT[6] answered ERROR");
    else
      weight_mirror[6] = value;
    check_read(ADDR_WEIGHT + 12'h18, {24'h0, weight_mirror[6]}, "WEIGHT[6] after a SEQ write");

    // ERROR responses between good transfers
    ahb_post(1'b0, 12'h010, SIZE_WORD, 32'h0, ids[0]);
    ahb_post(1'b0, ADDR_ID, SIZE_WORD, 32'h0, ids[1]);
    ahb_post(1'b1, 12'h0FC, SIZE_WORD, $urandom, ids[2]);
    ahb_post(1'b0, ADDR_WEIGHT + 12'h1C, SIZE_WORD, 32'h0, ids[3]);
    ahb_post(1'b1, ADDR_WEIGHT + 12'h20, SIZE_BYTE, $urandom, ids[4]);
    ahb_post(1'b0, ADDR_CONFIG, SIZE_WORD, 32'h0, ids[5]);
    ahb_post(1'b0, 12'h200, SIZE_WORD, 32'h0, ids[6]);
    ahb_post(1'b0, ADDR_BUNDLES, SIZE_WORD, 32'h0, ids[7]);
    for (int i = 0; i < 8; i++)
      ahb_wait(ids[i]);
    if (!ahb_results[ids[0]].error || !ahb_results[ids[2]].error || !ahb_results[ids[4]].error ||
        !ahb_results[ids[6]].error)
      fail("an unmapped or byte access between good transfers answered OKAY");
    if (ahb_results[ids[1]].error || ahb_results[ids[1]].rdata !== ID_VALUE)
      fail("ID read after an ERROR failed");
    if (ahb_results[ids[3]].error || ahb_results[ids[3]].rdata !== {24'h0, weight_mirror[7]})
      fail("WEIGHT[7] read after an ERROR failed");
    if (ahb_results[ids[5]].error || ahb_results[ids[5]].rdata !== {28'h0, 4'(lanes)})
      fail("CONFIG read after an ERROR failed");
    if (ahb_results[ids[7]].error || ahb_results[ids[7]].rdata !== {16'h0, 16'(bundles_closed)})
      fail("BUNDLES read after an ERROR failed");

    // STATUS ignores writes to its read-only and unused bits
    reg_write(ADDR_STATUS, 32'hFFFF_FFFE, error);
    if (error)
      fail("write to STATUS answered ERROR");
    check_registers("weights");

    // BUNDLES wraps
    first = bundles.size();
    wrap_start = edge_count;
    while (bundles_closed < BUNDLES_WRAP - 2) begin
      repeat ((BUNDLES_WRAP - 2 - bundles_closed < 2048) ? BUNDLES_WRAP - 2 - bundles_closed : 2048)
        add_bundle(1, 1, 1);
      release_all();
      wait_drained();
    end
    $display("weights: %0d one-element bundles in %0d cycles", bundles.size() - first, edge_count - wrap_start);
    check_read(ADDR_BUNDLES, {16'h0, 16'(bundles_closed)}, "BUNDLES before it wraps");
    add_clean_bundles('{1, 3, 1, 2});
    release_all();
    wait_drained();
    if (bundles_closed <= BUNDLES_WRAP)
      fail($sformatf("only %0d bundles closed, BUNDLES has not wrapped", bundles_closed));
    check_registers("BUNDLES wrapped");
  endtask

  task automatic randomize_policy();
    set_valid_percent($urandom_range(100, 50), $urandom_range(100, 50), $urandom_range(100, 50));
    llr_follow = 1'($urandom_range(1, 0));
    llr_delay_min = 0;
    llr_delay_max = $urandom_range(12, 0);
    res_ready_percent = $urandom_range(100, 40);
  endtask

  // The second phase keeps res_ready high, so the random senders are judged for latency.
  task automatic run_mixed();
    int first;
    randomize_policy();
    for (int i = 0; i < 8; i++)
      add_random_bundle();
    release_all();
    wait_clk($urandom_range(400, 100));
    res_hold = 1'b1;
    wait_clk($urandom_range(300, 50));
    res_hold = 1'b0;
    wait_drained();
    write_random_weights(4);

    first = bundles.size();
    randomize_policy();
    res_ready_percent = 100;
    for (int i = 0; i < 8; i++)
      add_random_bundle();
    release_all();
    wait_drained();
    if (judged_bundles(first) != bundles.size() - first)
      fail($sformatf("only %0d of %0d bundles judged with res_ready high", judged_bundles(first),
                     bundles.size() - first));
    check_registers("mixed");
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($urandom(seed));
    if (test_name == "weights")
      watchdog_cycles += WRAP_CYCLES;
    weight_mirror = reset_weights();
    $display("matlock_nce_tb: test %s, seed %0d, clk %0.3f ns, hclk %0.3f ns", test_name, seed, clk_period_ns,
             HCLK_PERIOD_NS);
    fork
      forever #(clk_period_ns / 2.0) clk = ~clk;
      begin
        #(HCLK_OFFSET_NS);
        forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
      end
      begin
        #(real'(watchdog_cycles) * clk_period_ns);
        fail("watchdog");
        finish_run();
      end
    join_none

    power_up();
    case (test_name)
      "workload": run_workload();
      "llr_last": run_llr_last();
      "backpressure": run_backpressure();
      "llr_trail": run_llr_trail();
      "llr_stall": run_llr_stall();
      "last_mismatch": run_last_mismatch();
      "core_reset": run_core_reset();
      "fabric_reset": run_fabric_reset();
      "weights": run_weights();
      "mixed": run_mixed();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
