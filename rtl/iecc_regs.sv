// =============================================================================
// iecc_regs.sv: AHB-Lite registers, error log and clock crossing
// =============================================================================

module iecc_regs (
  // AHB-Lite slave
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        irq,

  // ctl_clk side
  input  logic        ctl_clk,
  input  logic        ctl_rst,
  input  logic        rate_lo,
  input  logic        flush_busy,
  input  logic [3:0]  err_ce,
  input  logic [3:0]  err_ue,
  input  logic [31:0] err_syndrome,
  input  logic        err_beat,
  input  logic [25:0] err_addr,
  input  logic        err_write,
  input  logic        range_err,
  input  logic [25:0] range_addr,
  input  logic        range_write,
  output logic        quiet_active,
  output logic        flush_start,

  // Scan
  input  logic        test_en
);

  localparam logic [31:0] ID_VALUE      = 32'h1ECC_0100;
  localparam logic [15:0] QUIET_DEFAULT = 16'd1024;
  localparam logic [15:0] QUIET_FLOOR   = 16'd64;

  localparam logic [9:0] WORD_ID         = 10'd0;
  localparam logic [9:0] WORD_CTRL       = 10'd1;
  localparam logic [9:0] WORD_STATUS     = 10'd2;
  localparam logic [9:0] WORD_ERR_STATUS = 10'd3;
  localparam logic [9:0] WORD_ERR_ADDR   = 10'd4;
  localparam logic [9:0] WORD_ERR_INFO   = 10'd5;
  localparam logic [9:0] WORD_CE_COUNT   = 10'd6;
  localparam logic [9:0] WORD_UE_COUNT   = 10'd7;
  localparam logic [9:0] WORD_QUIET      = 10'd8;

  // Status word carried from ctl_clk to hclk
  typedef struct packed {
    logic        flush_busy;
    logic        quiet;
    logic        rate_lo;
    logic [3:0]  err_status;
    logic        err_write;
    logic [25:0] err_addr;
    logic [1:0]  err_type;
    logic [2:0]  err_word;
    logic [7:0]  err_syndrome;
    logic [15:0] ce_count;
    logic [15:0] ue_count;
  } status_t;

  // Command word carried from hclk to ctl_clk
  typedef struct packed {
    logic [15:0] quiet;
    logic        flush;
    logic [3:0]  clear;
  } command_t;

  // hclk side
  logic        access;
  logic        size_ok;
  logic        dphase_valid_q;
  logic        dphase_write_q;
  logic [9:0]  dphase_word_q;
  logic        error_first_q;
  logic        error_second_q;
  logic        write_now;
  logic        write_ctrl;
  logic        write_err_status;
  logic        write_quiet;

  logic        irq_ce_en_q;
  logic        irq_ue_en_q;
  logic [15:0] quiet_config_q;
  logic        quiet_config_clk;
  logic        flush_pending_q;
  logic        flush_sent_q;
  logic [3:0]  clear_pending_q;
  logic [3:0]  clear_sent_q;
  logic        request_h_q;
  logic        ack_h;
  logic        ctl_reset_h;
  logic        load;
  logic        complete;
  command_t    command_q;
  logic        command_clk;
  status_t     mirror_q;
  logic        mirror_clk;
  logic [3:0]  clear_masked;
  logic        flush_view;
  logic [3:0]  err_status_view;
  logic [15:0] ce_count_view;
  logic [15:0] ue_count_view;
  logic [31:0] read_data;
  logic        irq_q;

  // ctl_clk side
  logic        request_c;
  logic        ack_c_q;
  logic        take;
  logic        take_q;
  logic        settle_q;
  logic [15:0] cfg_quiet_q;
  logic        cfg_quiet_clk;
  logic        flush_start_q;
  logic        flush_recent_q;
  logic [3:0]  err_clear_q;
  status_t     snapshot_q;
  logic        snapshot_clk;

  logic [15:0] quiet_count_q;
  logic [16:0] quiet_count_next;
  logic [15:0] quiet_limit;
  logic        quiet_run_q;

  logic [3:0]  event_ce_q;
  logic [3:0]  event_ue_q;
  logic [31:0] event_syndrome_q;
  logic        event_beat_q;
  logic [25:0] event_addr_q;
  logic        event_write_q;
  logic        range_valid_q;
  logic [25:0] range_addr_q;
  logic        range_write_q;

  logic [3:0]  event_any;
  logic        decode_error;
  logic [1:0]  first_word;
  logic [2:0]  ce_words;
  logic [2:0]  ue_words;
  logic [3:0]  error_words;
  logic [3:0]  status_base;
  logic        log_empty;
  logic        overflow;
  logic [16:0] ce_sum;
  logic [16:0] ue_sum;
  logic        err_log_load;
  logic        err_log_clk;
  logic        count_load;
  logic        count_clk;

  logic [3:0]  err_status_q;
  logic        err_write_q;
  logic [25:0] err_addr_q;
  logic [1:0]  err_type_q;
  logic [2:0]  err_word_q;
  logic [7:0]  err_syndrome_q;
  logic [15:0] ce_count_q;
  logic [15:0] ue_count_q;

  // ===========================================================================
  // hclk domain
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Address phase
  // ---------------------------------------------------------------------------

  assign access  = hsel & hready & htrans[1];
  assign size_ok = (hsize == 3'b010) & (haddr[1:0] == 2'b00);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      dphase_valid_q <= 1'b0;
      dphase_write_q <= 1'b0;
      dphase_word_q  <= '0;
      error_first_q  <= 1'b0;
      error_second_q <= 1'b0;
    end else begin
      dphase_valid_q <= access & size_ok;
      dphase_write_q <= hwrite;
      dphase_word_q  <= haddr[11:2];
      error_first_q  <= access & ~size_ok;
      error_second_q <= error_first_q;
    end
  end

  // Two-cycle error response for a transfer that is not a word
  assign hreadyout = ~error_first_q;
  assign hresp     = error_first_q | error_second_q;

  // ---------------------------------------------------------------------------
  // Register writes
  // ---------------------------------------------------------------------------

  assign write_now        = dphase_valid_q & dphase_write_q;
  assign write_ctrl       = write_now & (dphase_word_q == WORD_CTRL);
  assign write_err_status = write_now & (dphase_word_q == WORD_ERR_STATUS);
  assign write_quiet      = write_now & (dphase_word_q == WORD_QUIET);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      irq_ce_en_q <= 1'b0;
      irq_ue_en_q <= 1'b0;
    end else if (write_ctrl) begin
      irq_ce_en_q <= hwdata[1];
      irq_ue_en_q <= hwdata[2];
    end
  end

  iecc_clk_gate u_quiet_config_gate (
    .clk       (hclk),
    .enable    (~hresetn | write_quiet),
    .test_en   (test_en),
    .gated_clk (quiet_config_clk)
  );

  always_ff @(posedge quiet_config_clk) begin
    if (!hresetn) begin
      quiet_config_q <= QUIET_DEFAULT;
    end else begin
      quiet_config_q <= hwdata[15:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Command and status handshake, hclk end
  // ---------------------------------------------------------------------------

  iecc_sync u_ack_sync_h (
    .clk (hclk),
    .rst (1'b0),
    .d   (ack_c_q),
    .q   (ack_h)
  );

  iecc_sync u_ctl_reset_sync_h (
    .clk (hclk),
    .rst (1'b0),
    .d   (ctl_rst),
    .q   (ctl_reset_h)
  );

  assign load     = ~request_h_q & ~ack_h & ~ctl_reset_h;
  assign complete = request_h_q & ack_h;

  // hresetn does not cut the request, so a handshake under way runs to its
  // end and the ctl_clk side never sees the command word move. Only a reset
  // of the ctl_clk domain, in which that side takes nothing, clears it, and
  // that reset also gives the request its value at power-up.
  always_ff @(posedge hclk) begin
    if (ctl_reset_h) begin
      request_h_q <= 1'b0;
    end else if (load) begin
      request_h_q <= 1'b1;
    end else if (complete) begin
      request_h_q <= 1'b0;
    end
  end

  // The command word has no reset. It loads only once the acknowledge has
  // fallen after the request, that is once the ctl_clk side has seen the
  // request low, or while that side is held in reset. It is therefore
  // stable whenever the ctl_clk side can take it.
  iecc_clk_gate u_command_gate (
    .clk       (hclk),
    .enable    (load),
    .test_en   (test_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_q.quiet <= quiet_config_q;
    command_q.flush <= flush_pending_q;
    command_q.clear <= clear_pending_q;
  end

  // Pending commands wait for the next load, then stay marked as sent until
  // a status word taken after them has arrived.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      flush_pending_q <= 1'b0;
      flush_sent_q    <= 1'b0;
      clear_pending_q <= '0;
      clear_sent_q    <= '0;
    end else begin
      if (load) begin
        flush_pending_q <= write_ctrl & hwdata[0];
        flush_sent_q    <= flush_pending_q;
        clear_pending_q <= write_err_status ? hwdata[3:0] : 4'b0000;
        clear_sent_q    <= clear_pending_q;
      end else begin
        flush_pending_q <= flush_pending_q | (write_ctrl & hwdata[0]);
        clear_pending_q <= clear_pending_q | (write_err_status ? hwdata[3:0] : 4'b0000);
        if (complete || ctl_reset_h) begin
          flush_sent_q <= 1'b0;
          clear_sent_q <= '0;
        end
      end
    end
  end

  // Status mirror, held at reset values while the ctl_clk domain is in reset
  iecc_clk_gate u_mirror_gate (
    .clk       (hclk),
    .enable    (~hresetn | ctl_reset_h | complete),
    .test_en   (test_en),
    .gated_clk (mirror_clk)
  );

  always_ff @(posedge mirror_clk) begin
    if (!hresetn || ctl_reset_h) begin
      mirror_q <= '0;
    end else begin
      mirror_q <= snapshot_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  // Bits being cleared read as 0 at once, so an interrupt handler that has
  // written ERR_STATUS sees irq fall without waiting for the round trip.
  assign clear_masked    = clear_pending_q | clear_sent_q;
  assign err_status_view = mirror_q.err_status & ~clear_masked;
  assign ce_count_view   = clear_masked[0] ? 16'd0 : mirror_q.ce_count;
  assign ue_count_view   = clear_masked[1] ? 16'd0 : mirror_q.ue_count;
  assign flush_view      = flush_pending_q | flush_sent_q | mirror_q.flush_busy;

  always_comb begin
    read_data = '0;
    case (dphase_word_q)
      WORD_ID:         read_data = ID_VALUE;
      WORD_CTRL:       read_data = {29'd0, irq_ue_en_q, irq_ce_en_q, flush_view};
      WORD_STATUS:     read_data = {28'd0, ctl_reset_h, mirror_q.rate_lo, mirror_q.quiet, flush_view};
      WORD_ERR_STATUS: read_data = {28'd0, err_status_view};
      WORD_ERR_ADDR:   read_data = {mirror_q.err_write, 5'd0, mirror_q.err_addr};
      WORD_ERR_INFO:   read_data = {19'd0, mirror_q.err_type, mirror_q.err_word, mirror_q.err_syndrome};
      WORD_CE_COUNT:   read_data = {16'd0, ce_count_view};
      WORD_UE_COUNT:   read_data = {16'd0, ue_count_view};
      WORD_QUIET:      read_data = {16'd0, quiet_config_q};
      default:         read_data = '0;
    endcase
  end

  assign hrdata = (dphase_valid_q & ~dphase_write_q) ? read_data : 32'd0;

  // ---------------------------------------------------------------------------
  // Interrupt
  // ---------------------------------------------------------------------------

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= (err_status_view[0] & irq_ce_en_q) | ((err_status_view[1] | err_status_view[2]) & irq_ue_en_q);
    end
  end

  assign irq = irq_q;

  // ===========================================================================
  // ctl_clk domain
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Command and status handshake, ctl_clk end
  // ---------------------------------------------------------------------------

  iecc_sync u_request_sync_c (
    .clk (ctl_clk),
    .rst (1'b0),
    .d   (request_h_q),
    .q   (request_c)
  );

  assign take = request_c & ~ack_c_q & ~take_q & ~settle_q;

  // The command is applied one cycle after it is taken, and the status word
  // is captured one cycle later still, so that it shows the effect of the
  // command before the acknowledge rises.
  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      ack_c_q        <= 1'b0;
      take_q         <= 1'b0;
      settle_q       <= 1'b0;
      flush_start_q  <= 1'b0;
      flush_recent_q <= 1'b0;
      err_clear_q    <= '0;
    end else begin
      take_q         <= take;
      settle_q       <= take_q;
      flush_start_q  <= take & command_q.flush;
      flush_recent_q <= flush_start_q;
      err_clear_q    <= take ? command_q.clear : 4'b0000;
      if (settle_q) begin
        ack_c_q <= 1'b1;
      end else if (!request_c) begin
        ack_c_q <= 1'b0;
      end
    end
  end

  assign flush_start = flush_start_q;

  iecc_clk_gate u_cfg_quiet_gate (
    .clk       (ctl_clk),
    .enable    (ctl_rst | take),
    .test_en   (test_en),
    .gated_clk (cfg_quiet_clk)
  );

  always_ff @(posedge cfg_quiet_clk) begin
    if (ctl_rst) begin
      cfg_quiet_q <= QUIET_DEFAULT;
    end else begin
      cfg_quiet_q <= command_q.quiet;
    end
  end

  // The status word has no reset. It is read by hclk only while the
  // acknowledge is high, and it is always captured before that.
  iecc_clk_gate u_snapshot_gate (
    .clk       (ctl_clk),
    .enable    (settle_q),
    .test_en   (test_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_q.flush_busy   <= flush_busy | flush_start_q | flush_recent_q;
    snapshot_q.quiet        <= quiet_run_q;
    snapshot_q.rate_lo      <= rate_lo;
    snapshot_q.err_status   <= err_status_q;
    snapshot_q.err_write    <= err_write_q;
    snapshot_q.err_addr     <= err_addr_q;
    snapshot_q.err_type     <= err_type_q;
    snapshot_q.err_word     <= err_word_q;
    snapshot_q.err_syndrome <= err_syndrome_q;
    snapshot_q.ce_count     <= ce_count_q;
    snapshot_q.ue_count     <= ue_count_q;
  end

  // ---------------------------------------------------------------------------
  // Quiet time
  // ---------------------------------------------------------------------------

  // Counted from the release of ctl_rst against the configured value, which
  // may arrive over the handshake a few cycles after the release. A value
  // under 64 counts as 64, the cycles that the check cache takes to clear
  // its dirty masks.
  assign quiet_limit      = (cfg_quiet_q < QUIET_FLOOR) ? QUIET_FLOOR : cfg_quiet_q;
  assign quiet_count_next = {1'b0, quiet_count_q} + 17'd1;

  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      quiet_count_q <= '0;
      quiet_run_q   <= 1'b1;
    end else if (quiet_run_q) begin
      quiet_count_q <= quiet_count_next[15:0];
      quiet_run_q   <= (quiet_count_next < {1'b0, quiet_limit});
    end
  end

  assign quiet_active = quiet_run_q;

  // ---------------------------------------------------------------------------
  // Error events
  // ---------------------------------------------------------------------------

  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      event_ce_q    <= '0;
      event_ue_q    <= '0;
      range_valid_q <= 1'b0;
    end else begin
      event_ce_q    <= err_ce;
      event_ue_q    <= err_ue;
      range_valid_q <= range_err;
    end
  end

  always_ff @(posedge ctl_clk) begin
    event_syndrome_q <= err_syndrome;
    event_beat_q     <= err_beat;
    event_addr_q     <= err_addr;
    event_write_q    <= err_write;
    range_addr_q     <= range_addr;
    range_write_q    <= range_write;
  end

  assign event_any    = event_ce_q | event_ue_q;
  assign decode_error = |event_any;

  always_comb begin
    first_word = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (event_any[k]) begin
        first_word = 2'(k);
      end
    end
  end

  assign ce_words    = 3'(event_ce_q[0]) + 3'(event_ce_q[1]) + 3'(event_ce_q[2]) + 3'(event_ce_q[3]);
  assign ue_words    = 3'(event_ue_q[0]) + 3'(event_ue_q[1]) + 3'(event_ue_q[2]) + 3'(event_ue_q[3]);
  assign error_words = 4'(ce_words) + 4'(ue_words) + 4'(range_valid_q);

  // ---------------------------------------------------------------------------
  // Error log
  // ---------------------------------------------------------------------------

  // Every word in error counts as one error, so a second word in one beat, or
  // any error while a first one is held, sets OVERFLOW.
  assign status_base = err_status_q & ~err_clear_q;
  assign log_empty   = (status_base[2:0] == 3'b000);
  assign overflow    = (error_words > 4'd1) | ((error_words != 4'd0) & ~log_empty);

  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      err_status_q <= '0;
    end else begin
      err_status_q[0] <= status_base[0] | (|event_ce_q);
      err_status_q[1] <= status_base[1] | (|event_ue_q);
      err_status_q[2] <= status_base[2] | range_valid_q;
      err_status_q[3] <= status_base[3] | overflow;
    end
  end

  assign err_log_load = log_empty & (decode_error | range_valid_q);

  iecc_clk_gate u_err_log_gate (
    .clk       (ctl_clk),
    .enable    (ctl_rst | err_log_load),
    .test_en   (test_en),
    .gated_clk (err_log_clk)
  );

  always_ff @(posedge err_log_clk) begin
    if (ctl_rst) begin
      err_write_q    <= 1'b0;
      err_addr_q     <= '0;
      err_type_q     <= 2'b00;
      err_word_q     <= '0;
      err_syndrome_q <= '0;
    end else if (decode_error) begin
      err_write_q    <= event_write_q;
      err_addr_q     <= event_addr_q;
      err_type_q     <= event_ue_q[first_word] ? 2'b10 : 2'b01;
      err_word_q     <= {event_beat_q, first_word};
      err_syndrome_q <= event_syndrome_q[8*first_word +: 8];
    end else begin
      err_write_q    <= range_write_q;
      err_addr_q     <= range_addr_q;
      err_type_q     <= 2'b11;
      err_word_q     <= '0;
      err_syndrome_q <= '0;
    end
  end

  // Saturating counters, cleared with their status bit
  assign ce_sum = (err_clear_q[0] ? 17'd0 : {1'b0, ce_count_q}) + 17'(ce_words);
  assign ue_sum = (err_clear_q[1] ? 17'd0 : {1'b0, ue_count_q}) + 17'(ue_words) + 17'(range_valid_q);

  // A counter changes only on an error or a clear, so its gate opens on those alone
  assign count_load = (|err_clear_q[1:0]) | decode_error | range_valid_q;

  iecc_clk_gate u_count_gate (
    .clk       (ctl_clk),
    .enable    (ctl_rst | count_load),
    .test_en   (test_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (ctl_rst) begin
      ce_count_q <= '0;
      ue_count_q <= '0;
    end else begin
      ce_count_q <= ce_sum[16] ? 16'hFFFF : ce_sum[15:0];
      ue_count_q <= ue_sum[16] ? 16'hFFFF : ue_sum[15:0];
    end
  end

endmodule
