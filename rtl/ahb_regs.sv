// AHB-Lite register slave on hclk and its request handshake to the core registers.
module ahb_regs #(
  parameter int LANES = 2
) (
  // FABRIC SIDE
  input  logic         hclk,
  input  logic         hclk_gated,
  input  logic         hresetn,
  input  logic         core_reset_h,   // core reset, synchronized to hclk
  input  logic         hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   htrans,         // sequential and nonsequential alike
  input  logic [11:0]  haddr,          // word addresses only
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  hwdata,         // no writable bit above 7
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp,
  output logic         slave_active,

  // CORE SIDE
  input  logic         clk,
  input  logic         rst,
  input  logic         fabric_reset,   // hresetn, synchronized to clk
  input  logic         core_busy,
  input  logic [15:0]  bundles,
  input  logic         error_set,
  input  logic [255:0] weights,
  output logic         weight_write,
  output logic [4:0]   weight_index,
  output logic [7:0]   weight_data
);

  localparam logic [31:0] ID = 32'h4E43_4501;
  localparam logic [7:0] REVISION = 8'h01;   // revision field, set on metal

  // REVISION
  // Each bit of the field has tie cells of its own, so that a revision made on
  // metal alone reads its new value. ID bits 31:8 stay a constant.
  logic [7:0] revision;

  for (genvar k = 0; k < 8; k++) begin : g_revision
    revision_bit #(.VALUE(REVISION[k])) u_bit (.value(revision[k]));
  end

  // core registers
  localparam logic [1:0] STATUS = 2'd0;
  localparam logic [1:0] BUNDLES = 2'd1;
  localparam logic [1:0] WEIGHT = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    ERROR_FIRST,
    ERROR_SECOND,
    LAUNCH,
    WAIT
  } state_type;

  // HANDSHAKE RESETS
  // Each side holds its handshake flops in reset for a while after its resets
  // release. A short reset of one domain then still overlaps the other side's
  // copy of it, and no toggle cleared by the other side is taken as a request
  // or an answer. The fabric side starts one hclk after its reset so that the
  // core side is already in reset when the cleared request toggle arrives.
  logic       fabric_clear;
  logic [1:0] fabric_hold;
  logic       handshake_reset_h;
  logic       core_clear;
  logic [3:0] core_hold;
  logic       handshake_reset_c;

  assign fabric_clear = !hresetn || core_reset_h;
  assign core_clear = rst || fabric_reset;

  always_ff @(posedge hclk) begin
    if (fabric_clear) begin
      fabric_hold <= '1;
    end else if (fabric_hold != 2'd0) begin
      fabric_hold <= fabric_hold - 2'd1;
    end
    handshake_reset_h <= fabric_clear || fabric_hold != 2'd0;
  end

  always_ff @(posedge clk) begin
    if (core_clear) begin
      core_hold <= '1;
    end else if (core_hold != 4'd0) begin
      core_hold <= core_hold - 4'd1;
    end
    handshake_reset_c <= core_clear || core_hold != 4'd0;
  end

  // ADDRESS DECODE
  logic [9:0] word;
  logic       select;
  logic       is_id;
  logic       is_config;
  logic       is_core;
  logic [1:0] kind;
  logic       refused;

  assign word = haddr[11:2];
  assign select = hsel && htrans[1] && hready;
  assign is_id = word == 10'd0;
  assign is_config = word == 10'd1;
  assign is_core = word == 10'd2 || word == 10'd3 || word[9:5] == 5'b00010;
  assign kind = word[6] ? WEIGHT : {1'b0, word[0]};
  assign refused = (hwrite && hsize != 3'd2) || !(is_id || is_config || is_core) || (is_core && core_reset_h);

  // FABRIC STATE
  state_type  state;
  logic       open;             // a new address phase may be taken
  logic       request;          // request toggle
  logic       acknowledge;      // core side, request toggle last answered
  logic       acknowledge_sync;
  logic       answered;
  logic [1:0] phase_kind;       // data phase of a core access
  logic [4:0] phase_index;
  logic       phase_write;
  logic [1:0] request_kind;     // held for the core from the request toggle on
  logic [4:0] request_index;
  logic       request_write;
  logic [7:0] request_data;
  logic [15:0] response_data;
  logic       response_err;

  assign open = state == IDLE || state == ERROR_SECOND;
  assign answered = acknowledge_sync == request;

  always_ff @(posedge hclk_gated) begin
    if (!hresetn) begin
      state <= IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else begin
      case (state)
        ERROR_FIRST: begin
          state <= ERROR_SECOND;
          hreadyout <= 1'b1;
        end
        LAUNCH: begin
          if (core_reset_h) begin
            state <= ERROR_FIRST;
            hresp <= 1'b1;
          end else if (!handshake_reset_h) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (core_reset_h || (answered && response_err)) begin
            state <= ERROR_FIRST;
            hresp <= 1'b1;
          end else if (answered) begin
            state <= IDLE;
            hreadyout <= 1'b1;
          end
        end
        default: begin   // IDLE, ERROR_SECOND
          if (select && refused) begin
            state <= ERROR_FIRST;
            hreadyout <= 1'b0;
            hresp <= 1'b1;
          end else if (select && is_core) begin
            state <= LAUNCH;
            hreadyout <= 1'b0;
            hresp <= 1'b0;
          end else begin
            state <= IDLE;
            hreadyout <= 1'b1;
            hresp <= 1'b0;
          end
        end
      endcase
    end
  end

  // ADDRESS AND DATA
  always_ff @(posedge hclk_gated) begin
    if (open && select && !refused) begin
      hrdata <= is_id ? {ID[31:8], revision} : 32'(LANES);
      phase_kind <= kind;
      phase_index <= word[4:0];
      phase_write <= hwrite;
    end else if (state == WAIT && answered) begin
      hrdata <= 32'(response_data);
    end
  end

  // REQUEST
  // The held request changes only with the toggle, and the toggle waits for
  // the handshake to leave reset.
  logic launch;

  assign launch = state == LAUNCH && !core_reset_h && !handshake_reset_h;

  always_ff @(posedge hclk_gated) begin
    if (handshake_reset_h) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= !request;
    end
  end

  always_ff @(posedge hclk_gated) begin
    if (launch) begin
      request_kind <= phase_kind;
      request_index <= phase_index;
      request_write <= phase_write;
      request_data <= hwdata[7:0];
    end
  end

  sync_2ff u_acknowledge_sync (
    .clk(hclk),
    .clear_n(!handshake_reset_h),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  assign slave_active = (hsel && htrans[1]) || state != IDLE || !hresetn || handshake_reset_h;

  // CORE SIDE
  logic request_sync;
  logic arrived;
  logic sticky_err;
  logic clear_err;

  sync_2ff u_request_sync (
    .clk(clk),
    .clear_n(!handshake_reset_c),
    .d(request),
    .q(request_sync)
  );

  assign arrived = request_sync != acknowledge && !core_clear && !handshake_reset_c;

  always_ff @(posedge clk) begin
    if (handshake_reset_c) begin
      acknowledge <= 1'b0;
    end else if (arrived) begin
      acknowledge <= request_sync;
    end
  end

  // A weight write is decided as it arrives and written in the same cycle,
  // so no bundle can see both the old and the new weight.
  assign weight_write = arrived && request_write && request_kind == WEIGHT && !core_busy;
  assign weight_index = request_index;
  assign weight_data = request_data;
  assign clear_err = arrived && request_write && request_kind == STATUS && request_data[0];

  always_ff @(posedge clk) begin
    if (arrived) begin
      if (request_kind == WEIGHT) begin
        response_data <= 16'(weights[8 * request_index +: 8]);
      end else if (request_kind == BUNDLES) begin
        response_data <= bundles;
      end else begin
        response_data <= {14'd0, core_busy, sticky_err};
      end
      response_err <= request_write && request_kind == WEIGHT && core_busy;
    end
  end

  // the error bit set wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      sticky_err <= 1'b0;
    end else begin
      sticky_err <= error_set || (sticky_err && !clear_err);
    end
  end

endmodule
