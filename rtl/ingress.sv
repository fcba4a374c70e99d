// Ingress: input streams, admission, bundle tracking and SRAM writes.
module ingress #(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst,

  // STREAMS
  input  logic                 smp_valid,
  input  logic                 smp_last,
  input  logic [95:0]          smp_data,
  output logic                 smp_ready,
  input  logic                 chn_valid,
  input  logic                 chn_last,
  input  logic [383:0]         chn_data,
  output logic                 chn_ready,
  input  logic                 llr_valid,
  input  logic                 llr_last,
  input  logic [191:0]         llr_data,
  input  logic [7:0]           llr_mod,
  output logic                 llr_ready,

  // FRAME AND ISSUE
  input  logic [2:0]           phase,
  input  logic [1:0]           issue_bundle,    // oldest bundle not fully issued
  input  logic [6:0]           issue_index,     // its elements already issued
  input  logic                 issue_valid,
  input  logic                 issue_soon,      // an element issues in the next cycle
  input  logic                 close_valid,     // issue_bundle's last element issued
  input  logic                 credit_return,   // a result buffer has been read out

  // SLOT STATE, INDEXED [SLOT][STREAM]
  output logic [1:0][7:0]      complete,        // elements taken on every stream
  output logic [1:0][7:0]      soft_written,
  output logic [1:0][2:0][7:0] taken,
  output logic [1:0][2:0]      ended,
  output logic [1:0][2:0]      overrun,

  // SRAM WRITES
  output logic                 smp_write,
  output logic [7:0]           smp_address,
  output logic [95:0]          smp_write_data,
  output logic                 chn_write,
  output logic [7:0]           chn_address,
  output logic [383:0]         chn_write_data,
  output logic                 soft_write,
  output logic [7:0]           soft_address,

  // MAPPER
  output logic                 map_valid,
  output logic [191:0]         map_llr,
  output logic [7:0]           map_mod,
  output logic [8:0]           map_tag,         // bundle, element index
  input  logic                 mapped_valid,
  input  logic [8:0]           mapped_tag,
  output logic                 mapper_active,

  output logic                 active,
  output logic                 busy
);

  localparam int SMP = 0;
  localparam int CHN = 1;
  localparam int LLR = 2;
  localparam int PLACES = 2 * LANES;
  localparam int BUFFERS = 3;
  localparam int MAPPER_LATENCY = 6;

  // SKID BUFFERS
  logic [2:0]   head_valid;
  logic [2:0]   spare_valid;
  logic [2:0]   head_last;
  logic [2:0]   ready;
  logic [2:0]   admit;
  logic [2:0]   take;
  logic [96:0]  smp_head;
  logic [384:0] chn_head;
  logic [200:0] llr_head;

  skid_buffer #(
    .WIDTH(97)
  ) u_smp_skid (
    .clk(clk),
    .rst(rst),
    .in_valid(smp_valid),
    .in_data({smp_last, smp_data}),
    .in_ready(ready[SMP]),
    .admit(admit[SMP]),
    .head_valid(head_valid[SMP]),
    .spare_valid(spare_valid[SMP]),
    .head_data(smp_head),
    .take(take[SMP])
  );

  skid_buffer #(
    .WIDTH(385)
  ) u_chn_skid (
    .clk(clk),
    .rst(rst),
    .in_valid(chn_valid),
    .in_data({chn_last, chn_data}),
    .in_ready(ready[CHN]),
    .admit(admit[CHN]),
    .head_valid(head_valid[CHN]),
    .spare_valid(spare_valid[CHN]),
    .head_data(chn_head),
    .take(take[CHN])
  );

  skid_buffer #(
    .WIDTH(201)
  ) u_llr_skid (
    .clk(clk),
    .rst(rst),
    .in_valid(llr_valid),
    .in_data({llr_last, llr_mod, llr_data}),
    .in_ready(ready[LLR]),
    .admit(admit[LLR]),
    .head_valid(head_valid[LLR]),
    .spare_valid(spare_valid[LLR]),
    .head_data(llr_head),
    .take(take[LLR])
  );

  assign smp_ready = ready[SMP];
  assign chn_ready = ready[CHN];
  assign llr_ready = ready[LLR];
  assign head_last = {llr_head[200], chn_head[384], smp_head[96]};

  // WRITE PHASES
  // A sample or channel beat taken in phase p is written in p + 1. An LLR beat
  // taken in phase p leaves the mapper in p + 6 and is written in p + 7.
  logic [2:0] in_phase;

  assign in_phase[SMP] = phase >= 3'(LANES - 1) && phase <= 3'd6;
  assign in_phase[CHN] = in_phase[SMP];
  assign in_phase[LLR] = phase >= 3'(LANES + 1) || phase == 3'd0;

  // TAKE RULES
  // A stream's bundle is at most one ahead of issue's. Two ahead, it waits for
  // its slot to be issued, which only a stream ahead of the others can meet;
  // one behind, its bundle has closed and its beats are dropped up to its own
  // last. Past 128 beats they are dropped as well.
  logic [2:0][1:0] bundle;      // each stream's bundle, modulo 4
  logic [2:0]      started;     // stream is inside a bundle
  logic [2:0][1:0] distance;
  logic [2:0]      slot;
  logic [2:0][7:0] index;
  logic [2:0]      waiting;
  logic [2:0]      drop;
  logic [2:0]      write;

  always_comb begin
    for (int x = 0; x < 3; x++) begin
      distance[x] = bundle[x] - issue_bundle;
      slot[x] = bundle[x][0];
      index[x] = taken[slot[x]][x];
      waiting[x] = distance[x] == 2'd2;
      drop[x] = distance[x] == 2'd3 || ended[slot[x]][x];
      take[x] = head_valid[x] && !waiting[x] && (drop[x] || in_phase[x]);
      write[x] = take[x] && !drop[x];
    end
  end

  // COMPLETION
  // complete[s] is the smallest taken count of the slot, so it advances when
  // every stream has gone past it or takes that element now.
  logic [1:0] advance;
  logic [1:0] clear;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      advance[s] = 1'b1;
      for (int x = 0; x < 3; x++) begin
        if (taken[s][x] == complete[s] && !(write[x] && slot[x] == 1'(s))) begin
          advance[s] = 1'b0;
        end
      end
      clear[s] = close_valid && issue_bundle[0] == 1'(s);
    end
  end

  // SOFT-SYMBOL WRITES
  // A soft-symbol word whose bundle closed while it was in the mapper is
  // dropped, so that it cannot land in the slot's next bundle.
  logic [1:0] mapped_distance;
  logic       mapped_slot;

  assign mapped_distance = mapped_tag[8:7] - issue_bundle;
  assign mapped_slot = mapped_tag[7];
  assign soft_write = mapped_valid && mapped_distance != 2'd3;
  assign soft_address = mapped_tag[7:0];

  // BUNDLE STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      bundle <= '0;
      started <= '0;
    end else begin
      for (int x = 0; x < 3; x++) begin
        if (take[x]) begin
          started[x] <= !head_last[x];
          if (head_last[x]) begin
            bundle[x] <= bundle[x] + 2'd1;
          end
        end
      end
    end
  end

  // SLOT STATE
  // A slot is cleared when issue closes its bundle. Writes of that bundle in
  // the same cycle are dropped with it.
  always_ff @(posedge clk) begin
    if (rst) begin
      taken <= '0;
      ended <= '0;
      overrun <= '0;
      complete <= '0;
      soft_written <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (clear[s]) begin
          taken[s] <= '0;
          ended[s] <= '0;
          overrun[s] <= '0;
          complete[s] <= '0;
          soft_written[s] <= '0;
        end else begin
          for (int x = 0; x < 3; x++) begin
            if (write[x] && slot[x] == 1'(s)) begin
              taken[s][x] <= index[x] + 8'd1;
              if (head_last[x] || index[x] == 8'd127) begin
                ended[s][x] <= 1'b1;
              end
              if (!head_last[x] && index[x] == 8'd127) begin
                overrun[s][x] <= 1'b1;
              end
            end
          end
          if (advance[s]) begin
            complete[s] <= complete[s] + 8'd1;
          end
          if (soft_write && mapped_slot == 1'(s)) begin
            soft_written[s] <= soft_written[s] + 8'd1;
          end
        end
      end
    end
  end

  // ADMISSION
  // A beat is accepted only when its element can issue within the latency
  // budget. Each stream counts its beats in the skid buffer and its taken
  // beats whose element has not issued. A stream that no other stream is
  // behind completes elements with its beats, so it takes no beat that would
  // make its count reach PLACES, and the first beat of its bundle also counts
  // its bundle ends not yet issued. A stream ahead of another completes
  // nothing and only waits for a result buffer, which the first beat of every
  // bundle reserves. An issue in this cycle, or one that is certain in the
  // next, frees its place for the next cycle.
  logic [2:0]      port_valid;
  logic [2:0]      port_last;
  logic [2:0]      accept;
  logic [2:0]      port_open;       // port is inside a bundle
  logic [2:0][1:0] port_bundle;     // bundles ended at the port, modulo 4
  logic [1:0]      reserved;        // bundles that hold a result buffer, modulo 4
  logic [1:0]      buffers;         // result buffers free
  logic [2:0]      starting;        // a beat accepted now starts an unreserved bundle
  logic            reserve;
  logic [1:0]      reserved_next;
  logic [1:0]      buffers_next;
  logic [2:0]      port_open_next;
  logic [2:0][1:0] port_bundle_next;
  logic [2:0][8:0] in_flight;
  logic [2:0][8:0] base;            // count after this cycle's issue, before this cycle's beat
  logic [2:0][1:0] ends;            // bundle ends not yet issued
  logic [2:0][1:0] ends_after_last;
  logic [2:0][2:0] admit_case;      // [port][case of its own beat]

  assign port_valid = {llr_valid, chn_valid, smp_valid};
  assign port_last = {llr_last, chn_last, smp_last};
  assign accept = port_valid & ready;

  // The port valids arrive late in the cycle, so every sum and compare below is
  // formed from registers for each case of the beats accepted, and the valids
  // only select.
  always_comb begin
    for (int x = 0; x < 3; x++) begin
      in_flight[x] = 9'(head_valid[x]) + 9'(spare_valid[x]) + 9'(taken[issue_bundle[0]][x])
                   - 9'(issue_index) + 9'(taken[!issue_bundle[0]][x]);
      base[x] = in_flight[x] - 9'(issue_valid | issue_soon);
      // a stream one bundle behind issue has no end pending
      ends[x] = port_bundle[x] - issue_bundle;
      if (ends[x] == 2'd3) begin
        ends[x] = 2'd0;
      end
      ends_after_last[x] = port_bundle[x] + 2'd1 - issue_bundle;
      if (ends_after_last[x] == 2'd3) begin
        ends_after_last[x] = 2'd0;
      end
      starting[x] = !port_open[x] && port_bundle[x] == reserved;
    end
  end

  // PORT POSITIONS
  // Ahead is judged from each port's place in the element sequence, not from
  // the counts, because beats past a bundle's length stay in the counts until
  // the bundle closes. A port one bundle behind the oldest open one is inside
  // a closed bundle, and stands at the start of the open one. A port in the
  // bundle that closes in this cycle keeps its place, which only makes it look
  // further behind than it is, since the close is known late. A port three
  // bundles on is between bundles, since the third result buffer stops it
  // there. As with the counts, each port's place is formed from registers for
  // no beat, a beat and a last beat, and the port signals only select.
  localparam int NONE = 0;
  localparam int BEAT = 1;
  localparam int LAST = 2;

  logic [2:0][7:0]      port_index;         // beats accepted in the port's bundle, up to 128
  logic [2:0][7:0]      port_index_next;
  logic [2:0][1:0]      port_case;
  logic [2:0][9:0]      position;           // bundle from the oldest open one, then beat, with no beat
  logic [2:0][2:0][1:0] upper;              // [port][case]: the bundle of that place
  logic [2:0][2:0]      lower;              // [port][case]: its beat is not 0
  logic [2:0]           step_up;            // a beat moves the port one place on: it is not behind
  logic [2:0][2:0][2:0][2:0] below;         // [port][other][case][other's case]: the other port is behind

  always_comb begin
    for (int x = 0; x < 3; x++) begin
      logic [7:0] step;
      logic [1:0] distance;
      logic [1:0] distance_after_last;
      step = (port_index[x] == 8'd128) ? 8'd128 : port_index[x] + 8'd1;
      distance = port_bundle[x] - issue_bundle;
      distance_after_last = distance + 2'd1;
      port_case[x] = !accept[x] ? 2'(NONE) : port_last[x] ? 2'(LAST) : 2'(BEAT);
      port_index_next[x] = !accept[x] ? port_index[x] : port_last[x] ? 8'd0 : step;
      step_up[x] = !(distance == 2'd3 && port_index[x] != 8'd0);
      position[x] = step_up[x] ? {distance, port_index[x]} : 10'd0;
      upper[x][NONE] = step_up[x] ? distance : 2'd0;
      upper[x][BEAT] = upper[x][NONE];
      upper[x][LAST] = distance_after_last;
      lower[x][NONE] = step_up[x] && port_index[x] != 8'd0;
      lower[x][BEAT] = step_up[x];
      lower[x][LAST] = 1'b0;
    end
    // With no beat or a beat, a port's place is its place now, plus one for a beat unless it is behind, so one
    // difference per pair serves those four cases. A last beat takes the port to the start of its next bundle,
    // which only the bundles and whether a beat is 0 decide.
    for (int x = 0; x < 3; x++) begin
      for (int y = 0; y < 3; y++) begin
        logic signed [10:0] difference;
        logic               negative;
        logic               zero;
        logic               minus_one;
        difference = signed'({1'b0, position[y]}) - signed'({1'b0, position[x]});
        negative = difference < 0;
        zero = difference == 0;
        minus_one = difference == -11'sd1;
        below[x][y][NONE][NONE] = negative;
        below[x][y][BEAT][BEAT] = step_up[x] == step_up[y] ? negative
                                : step_up[x] ? negative | zero : negative & !minus_one;
        below[x][y][BEAT][NONE] = step_up[x] ? negative | zero : negative;
        below[x][y][NONE][BEAT] = step_up[y] ? negative & !minus_one : negative;
        for (int mine = 0; mine < 3; mine++) begin
          below[x][y][mine][LAST] = upper[y][LAST] < upper[x][mine]
                                  || (upper[y][LAST] == upper[x][mine] && lower[x][mine]);
          below[x][y][LAST][mine] = upper[y][mine] < upper[x][LAST];
        end
        if (y == x) begin
          below[x][y] = '0;
        end
      end
    end
  end

  always_comb begin
    reserve = |(accept & starting);
    reserved_next = reserved + 2'(reserve);
    buffers_next = buffers + 2'(credit_return) - 2'(reserve);
    for (int x = 0; x < 3; x++) begin
      port_open_next[x] = accept[x] ? !port_last[x] : port_open[x];
      port_bundle_next[x] = port_bundle[x] + 2'(accept[x] && port_last[x]);
      // each case of the port's own beat, formed before the beats are known
      for (int c = 0; c < 3; c++) begin
        logic       full;
        logic       start_full;
        logic       open_after;
        logic [1:0] bundle_after;
        logic       no_buffer;
        logic       ahead_after;
        full = base[x] >= ((c == NONE) ? 9'(PLACES) : 9'(PLACES - 1));
        start_full = base[x] + ((c == LAST) ? 9'(ends_after_last[x]) : 9'(ends[x]))
                   >= ((c == NONE) ? 9'(PLACES) : 9'(PLACES - 1));
        open_after = (c == NONE) ? port_open[x] : c == BEAT;
        bundle_after = port_bundle[x] + 2'(c == LAST);
        no_buffer = reserve ? bundle_after == reserved + 2'd1 && buffers + 2'(credit_return) == 2'd1
                            : bundle_after == reserved && buffers + 2'(credit_return) == 2'd0;
        ahead_after = 1'b0;
        for (int y = 0; y < 3; y++) begin
          ahead_after = ahead_after | below[x][y][c][port_case[y]];
        end
          admit_case[x][c] = !(!ahead_after && full)
                           && !(!ahead_after && !open_after && start_full)
                           && !(!open_after && no_buffer);
      end
      admit[x] = admit_case[x][port_case[x]];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_open <= '0;
      port_bundle <= '0;
      port_index <= '0;
      reserved <= '0;
      buffers <= 2'(BUFFERS);
    end else begin
      port_open <= port_open_next;
      port_bundle <= port_bundle_next;
      port_index <= port_index_next;
      reserved <= reserved_next;
      buffers <= buffers_next;
    end
  end

  // SRAM AND MAPPER REQUESTS
  assign smp_write = write[SMP];
  assign smp_address = {slot[SMP], index[SMP][6:0]};
  assign smp_write_data = smp_head[95:0];
  assign chn_write = write[CHN];
  assign chn_address = {slot[CHN], index[CHN][6:0]};
  assign chn_write_data = chn_head[383:0];
  assign map_valid = write[LLR];
  assign map_llr = llr_head[191:0];
  assign map_mod = llr_head[199:192];
  assign map_tag = {bundle[LLR], index[LLR][6:0]};

  // MAPPER OCCUPANCY
  // A copy of the mapper's valid pipeline keeps its clock gate open until the
  // last word has left.
  logic [MAPPER_LATENCY-1:0] in_mapper;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_mapper <= '0;
    end else begin
      in_mapper <= {in_mapper[MAPPER_LATENCY-2:0], map_valid};
    end
  end

  assign mapper_active = map_valid | (|in_mapper);

  // ACTIVITY
  assign active = smp_valid | chn_valid | llr_valid | (|head_valid) | !(&ready) | issue_valid
                | close_valid | credit_return | (|in_mapper);
  assign busy = (|head_valid) | (|started) | (|taken) | (|in_mapper);

endmodule
