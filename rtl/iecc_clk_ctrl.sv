// =============================================================================
// iecc_clk_ctrl.sv: clock muxes, rate change and reset synchronizers
// =============================================================================

module iecc_clk_ctrl (
  input  logic ck_hi,
  input  logic ck_lo,
  input  logic hclk,
  input  logic scan_clk,
  input  logic rst_n,
  input  logic scan_mode,
  input  logic fc_req,
  input  logic fc_lo,
  output logic ctl_clk,
  output logic hclk_root,
  output logic ctl_rst,
  output logic fc_block,
  output logic rate_lo,
  output logic fc_ack
);

  typedef enum logic [2:0] {
    FC_IDLE    = 3'd0,
    FC_BLOCK   = 3'd1,
    FC_SWITCH  = 3'd2,
    FC_ACK     = 3'd3,
    FC_RELEASE = 3'd4
  } fc_state_t;

  logic      rst_lo_n;
  logic      fc_req_lo;
  logic      fc_lo_lo;
  logic      block_ack_lo;
  logic      hi_on_lo;
  fc_state_t fc_state_q;
  logic      fc_ack_q;
  logic      sel_armed_q;
  logic      sel_q;
  logic      en_lo_q;
  logic      switched;

  logic      sel_hi;
  logic      lo_on_hi;
  logic      en_hi_q;

  logic      gclk_hi;
  logic      gclk_lo;
  logic      gclk_scan;
  logic      hclk_func;
  logic      hclk_scan;
  logic      ctl_rst_n;
  logic      func_mode;

  // ---------------------------------------------------------------------------
  // ck_lo side: synchronizers
  // ---------------------------------------------------------------------------

  // Synchronous in assertion too, because the handshake machine reads it as
  // data.
  iecc_rst_sync #(.ASYNC_ASSERT(1'b0)) u_rst_sync_lo (
    .clk       (ck_lo),
    .rst_n_in  (rst_n),
    .rst_n_out (rst_lo_n)
  );

  iecc_sync u_fc_req_sync_lo (
    .clk (ck_lo),
    .rst (1'b0),
    .d   (fc_req),
    .q   (fc_req_lo)
  );

  iecc_sync u_fc_lo_sync_lo (
    .clk (ck_lo),
    .rst (1'b0),
    .d   (fc_lo),
    .q   (fc_lo_lo)
  );

  iecc_sync u_block_sync_lo (
    .clk (ck_lo),
    .rst (1'b0),
    .d   (fc_block),
    .q   (block_ack_lo)
  );

  iecc_sync u_hi_on_sync_lo (
    .clk (ck_lo),
    .rst (1'b0),
    .d   (en_hi_q),
    .q   (hi_on_lo)
  );

  // ---------------------------------------------------------------------------
  // Rate-change handshake
  // ---------------------------------------------------------------------------

  // The new clock counts as running once its own gate is enabled and the
  // other gate is seen off.
  assign switched = sel_q ? en_lo_q : (hi_on_lo & ~en_lo_q);

  // rst_n clears the machine only while fc_req is low, so a handshake runs
  // to its end in reset. The clear defines the state at power-up, and in
  // reset it skips the wait for the port block to fall, which the internal
  // reset covers.
  always_ff @(posedge ck_lo) begin
    if (!rst_lo_n && !fc_req_lo) begin
      fc_state_q <= FC_IDLE;
      fc_ack_q   <= 1'b0;
    end else begin
      case (fc_state_q)
        FC_IDLE: begin
          if (fc_req_lo) begin
            fc_state_q <= FC_BLOCK;
          end
        end
        FC_BLOCK: begin
          if (block_ack_lo) begin
            fc_state_q <= FC_SWITCH;
          end
        end
        FC_SWITCH: begin
          if (switched) begin
            fc_state_q <= FC_ACK;
            fc_ack_q   <= 1'b1;
          end
        end
        FC_ACK: begin
          if (!fc_req_lo) begin
            fc_state_q <= FC_RELEASE;
          end
        end
        FC_RELEASE: begin
          if (!block_ack_lo) begin
            fc_state_q <= FC_IDLE;
            fc_ack_q   <= 1'b0;
          end
        end
        default: begin
          fc_state_q <= FC_IDLE;
          fc_ack_q   <= 1'b0;
        end
      endcase
    end
  end

  assign fc_ack = fc_ack_q;

  // ---------------------------------------------------------------------------
  // Mux select and ck_lo enable
  // ---------------------------------------------------------------------------

  // While in reset, and for one cycle after, the select follows fc_lo, so a
  // reset alone keeps the rate. The load is synchronous because ck_lo never
  // stops, and an asynchronous load of a data value would need set and reset
  // pins on the flop.
  always_ff @(posedge ck_lo) begin
    sel_armed_q <= rst_lo_n;
  end

  always_ff @(posedge ck_lo) begin
    if (!sel_armed_q) begin
      sel_q <= fc_lo_lo;
    end else if (fc_state_q == FC_BLOCK && block_ack_lo) begin
      sel_q <= fc_lo_lo;
    end
  end

  // The enables have no reset. They follow the select through the
  // cross-coupled synchronizers and settle within a few cycles of either
  // clock, which keeps ctl_clk running while the ctl_clk reset is applied.
  always_ff @(posedge ck_lo) begin
    en_lo_q <= sel_q & ~hi_on_lo;
  end

  // ---------------------------------------------------------------------------
  // ck_hi side
  // ---------------------------------------------------------------------------

  iecc_sync u_sel_sync_hi (
    .clk (ck_hi),
    .rst (1'b0),
    .d   (sel_q),
    .q   (sel_hi)
  );

  iecc_sync u_lo_on_sync_hi (
    .clk (ck_hi),
    .rst (1'b0),
    .d   (en_lo_q),
    .q   (lo_on_hi)
  );

  always_ff @(posedge ck_hi) begin
    en_hi_q <= ~sel_hi & ~lo_on_hi;
  end

  // ---------------------------------------------------------------------------
  // ctl_clk mux
  // ---------------------------------------------------------------------------

  iecc_clk_gate #(.SLVT(1'b1), .DRIVE(1)) u_gate_hi (
    .clk       (ck_hi),
    .enable    (en_hi_q & ~scan_mode),
    .test_en   (1'b0),
    .gated_clk (gclk_hi)
  );

  iecc_clk_gate #(.SLVT(1'b1), .DRIVE(1)) u_gate_lo (
    .clk       (ck_lo),
    .enable    (en_lo_q & ~scan_mode),
    .test_en   (1'b0),
    .gated_clk (gclk_lo)
  );

  // The static selects are plain AND cells: a clock gate whose enable is
  // held at 1 by case analysis passes no edge in static timing.
  iecc_clk_and u_gate_scan (
    .clk       (scan_clk),
    .enable    (scan_mode),
    .gated_clk (gclk_scan)
  );

  iecc_clk_or #(.INPUTS(3), .DRIVE(2)) u_ctl_or (
    .clk_in  ({gclk_scan, gclk_lo, gclk_hi}),
    .clk_out (ctl_clk)
  );

  // ---------------------------------------------------------------------------
  // hclk test mux
  // ---------------------------------------------------------------------------

  assign func_mode = ~scan_mode;

  iecc_clk_and u_gate_hclk (
    .clk       (hclk),
    .enable    (func_mode),
    .gated_clk (hclk_func)
  );

  iecc_clk_and u_gate_hclk_scan (
    .clk       (scan_clk),
    .enable    (scan_mode),
    .gated_clk (hclk_scan)
  );

  iecc_clk_or #(.INPUTS(2), .DRIVE(2)) u_hclk_or (
    .clk_in  ({hclk_scan, hclk_func}),
    .clk_out (hclk_root)
  );

  // ---------------------------------------------------------------------------
  // ctl_clk side
  // ---------------------------------------------------------------------------

  iecc_rst_sync #(.ASYNC_ASSERT(1'b0)) u_rst_sync_ctl (
    .clk       (ctl_clk),
    .rst_n_in  (rst_n),
    .rst_n_out (ctl_rst_n)
  );

  assign ctl_rst = ~ctl_rst_n;

  iecc_sync u_fc_req_sync_ctl (
    .clk (ctl_clk),
    .rst (1'b0),
    .d   (fc_req),
    .q   (fc_block)
  );

  iecc_sync u_rate_sync_ctl (
    .clk (ctl_clk),
    .rst (1'b0),
    .d   (sel_q),
    .q   (rate_lo)
  );

endmodule
