// =============================================================================
// iecc_rpath.sv: read return, decode and delivery in order
// =============================================================================

module iecc_rpath
  import iecc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_en,
  input  logic                  quiet_active,
  input  logic                  fc_block,

  input  logic                  ds_rsp_valid,
  input  logic [255:0]          ds_rsp_data,

  output logic                  us_rsp_valid,
  input  logic                  us_rsp_ready,
  output logic [255:0]          us_rsp_data,
  output logic [7:0]            us_rsp_tag,
  output logic [1:0]            us_rsp_err,
  output logic                  us_rsp_last,

  input  logic                  slot_valid,
  input  slot_info_t            slot_info,
  output logic                  return_idle,
  output logic [1:0]            credit_return,
  output logic                  rmw_done_valid,
  output logic [5:0]            rmw_done_slot,
  output logic [7:0]            rmw_done_ue,

  output logic                  mb_wr_valid,
  output logic [6:0]            mb_wr_row,
  output logic [255:0]          mb_wr_data,
  output logic                  mb_rd_valid,
  output logic [6:0]            mb_rd_row,
  input  logic [255:0]          mb_rd_data,

  output logic                  cache_rd_valid,
  output logic [ENTRY_BITS-1:0] cache_rd_entry,
  output logic [2:0]            cache_rd_word,
  input  logic [63:0]           cache_word,
  output logic                  fill_valid,
  output logic [ENTRY_BITS-1:0] fill_entry,
  output logic                  fill_beat,
  output logic [255:0]          fill_data,
  output logic                  unpin_valid,
  output logic [ENTRY_BITS-1:0] unpin_entry,
  output logic [ENTRY_BITS-1:0] tag_entry,
  input  logic [ID_BITS-1:0]    tag_id,

  output logic                  merge_valid,
  output logic [5:0]            merge_slot,
  output logic                  merge_beat,
  output logic [255:0]          merge_data,
  output logic [255:0]          merge_mask,
  output logic                  merge_be_rd_valid,
  output logic [5:0]            merge_be_rd_slot,
  input  logic [63:0]           be_rd_data,
  output logic                  wbuf_claim,
  output logic                  merge_due,

  output logic [3:0]            err_ce,
  output logic [3:0]            err_ue,
  output logic [31:0]           err_syndrome,
  output logic                  err_beat,
  output logic [25:0]           err_addr,
  output logic                  err_write
);

  // Slot records, packed so that no tool reads them as a memory whose
  // write ports are on different clocks
  slot_info_t [MB_CREDITS-1:0] info_q;
  logic [6:0]   alloc_q;

  // Input register
  logic         r1_valid_q;
  logic [255:0] r1_data_q;
  logic [255:0] r2_data_q;
  logic         r1_data_clk;
  logic         r2_data_clk;

  // Return order
  logic [6:0]   ret_q;
  logic [1:0]   ret_phase_q;
  slot_info_t   ret_info;
  logic         ret_live;
  logic         ret_beat;
  logic         ret_data_beat;
  logic         ret_check_beat;
  logic         ret_slot_end;

  // Delivery issue
  logic [6:0]   issue_q;
  logic         issue_beat_q;
  slot_info_t   issue_info;
  logic         issue_live;
  logic         issue_range;
  logic         issue_same_slot;
  logic         issue_behind;
  logic         issue_arrived;
  logic         issue_fast;
  logic [1:0]   issue_check_phase;
  logic         issue_check_ok;
  logic         issue_forward;
  logic         issue_fill_wait;
  logic         prev_fill_valid_q;
  logic [ENTRY_BITS-1:0] prev_fill_entry_q;
  logic         prev_fill_half_q;
  logic         prev_forward_q;
  logic         issue_go;
  logic         issue_start;

  // Delivery commit
  logic [6:0]   commit_q;
  logic         commit_beat_q;
  logic         commit;
  logic         squash;
  logic         port_wait_q;

  // Syndrome stage
  logic         s1_valid_q;
  logic         s1_beat_q;
  logic [1:0]   s1_kind_q;
  logic         s1_fast_q;
  logic [ENTRY_BITS-1:0] s1_entry_q;
  logic [2:0]   s1_word_q;
  logic [7:0]   s1_tag_q;
  logic [255:0] s1_data;
  logic [31:0]  s1_check;
  logic [31:0]  s1_syndrome;
  logic         s1_clk;

  // Decode stage
  logic         s2_valid_q;
  logic         s2_beat_q;
  logic [1:0]   s2_kind_q;
  logic [ENTRY_BITS-1:0] s2_entry_q;
  logic [2:0]   s2_word_q;
  logic [7:0]   s2_tag_q;
  logic [255:0] s2_data_q;
  logic [31:0]  s2_syndrome_q;
  logic [255:0] s2_corrected;
  logic [3:0]   s2_single;
  logic [3:0]   s2_double;
  logic         s2_clk;

  // Sink stage
  logic         s3_valid_q;
  logic         s3_beat_q;
  logic [1:0]   s3_kind_q;
  logic [ENTRY_BITS-1:0] s3_entry_q;
  logic [2:0]   s3_word_q;
  logic [7:0]   s3_tag_q;
  logic [255:0] s3_data_q;
  logic [31:0]  s3_syndrome_q;
  logic [31:0]  s3_be_q;
  logic [3:0]   s3_ce_q;
  logic [3:0]   s3_ue_q;
  logic         s3_to_port;
  logic [3:0]   rmw_low_ue_q;
  logic         s3_clk;

  // Leave stage, the commit registered for its side effects
  logic         leave_valid_q;
  logic         leave_beat_q;
  logic [1:0]   leave_kind_q;
  logic [ENTRY_BITS-1:0] leave_entry_q;
  logic [2:0]   leave_word_q;
  logic [7:0]   leave_tag_q;
  logic [31:0]  leave_syndrome_q;
  logic [3:0]   leave_ce_q;
  logic [3:0]   leave_ue_q;
  logic         read_credit_q;
  logic [1:0]   credit_held_q;
  logic [2:0]   credit_due;
  logic         credit_blocked;
  logic         leave_clk;

  // Output port
  logic         out_valid_q;
  logic [255:0] out_data_q;
  logic [7:0]   out_tag_q;
  logic [1:0]   out_err_q;
  logic         out_last_q;
  logic         out_taken;
  logic         out_free;
  logic         out_load;
  logic         out_clk;

  // Error log
  logic         log1_valid_q;
  logic [3:0]   log1_ce_q;
  logic [3:0]   log1_ue_q;
  logic [31:0]  log1_syndrome_q;
  logic         log1_beat_q;
  logic         log1_write_q;
  logic [2:0]   log1_word_q;
  logic [ID_BITS-1:0] log1_id_q;
  logic [20:0]  log1_stripe;
  logic [25:0]  log1_granule;
  logic         log1_clk;
  logic         log2_valid_q;
  logic [3:0]   log2_ce_q;
  logic [3:0]   log2_ue_q;
  logic [31:0]  log2_syndrome_q;
  logic         log2_beat_q;
  logic         log2_write_q;
  logic [25:0]  log2_granule_q;
  logic         log2_clk;

  // ---------------------------------------------------------------------------
  // Slot records
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_q <= '0;
    end else if (slot_valid) begin
      alloc_q <= alloc_q + 7'd1;
    end
  end

  // One gate per record. The dispatch decision is too late for the gate, so
  // the gate opens for the record that the next allocation takes and the
  // register keeps its load condition.
  for (genvar i = 0; i < MB_CREDITS; i++) begin : g_info
    logic next_record;
    logic info_clk;

    assign next_record = alloc_q[5:0] == 6'(i);

    iecc_clk_gate u_info_gate (
      .clk       (clk),
      .enable    (next_record),
      .test_en   (test_en),
      .gated_clk (info_clk)
    );

    always_ff @(posedge info_clk) begin
      if (slot_valid && next_record) begin
        info_q[i] <= slot_info;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------

  // Beats are dropped in reset and in the quiet time, since they can only
  // belong to reads issued before the reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      r1_valid_q <= 1'b0;
    end else begin
      r1_valid_q <= ds_rsp_valid & ~quiet_active;
    end
  end

  // Data register gates
  iecc_clk_gate u_r1_data_gate (
    .clk       (clk),
    .enable    (ds_rsp_valid),
    .test_en   (test_en),
    .gated_clk (r1_data_clk)
  );

  iecc_clk_gate u_r2_data_gate (
    .clk       (clk),
    .enable    (r1_valid_q),
    .test_en   (test_en),
    .gated_clk (r2_data_clk)
  );

  always_ff @(posedge r1_data_clk) begin
    r1_data_q <= ds_rsp_data;
  end

  always_ff @(posedge r2_data_clk) begin
    r2_data_q <= r1_data_q;
  end

  // ---------------------------------------------------------------------------
  // Return order
  // ---------------------------------------------------------------------------

  // Each slot returns its two data beats and then, when it fetched the check
  // granule, two check beats. An out-of-range read returns nothing and is
  // only given a slot while no read is outstanding, so the return order
  // steps over it at once.
  assign ret_info       = info_q[ret_q[5:0]];
  assign ret_live       = ret_q != alloc_q;
  assign return_idle    = ~ret_live;
  assign ret_beat       = r1_valid_q & ret_live;
  assign ret_data_beat  = ret_beat & ~ret_phase_q[1];
  assign ret_check_beat = ret_beat & ret_phase_q[1];
  assign ret_slot_end   = ret_beat & ((ret_phase_q == 2'd3) | ((ret_phase_q == 2'd1) & ~ret_info.check));

  always_ff @(posedge clk) begin
    if (rst) begin
      ret_q       <= '0;
      ret_phase_q <= '0;
    end else if (ret_slot_end || (slot_valid && slot_info.kind == KIND_RANGE)) begin
      ret_q       <= ret_q + 7'd1;
      ret_phase_q <= '0;
    end else if (ret_beat) begin
      ret_phase_q <= ret_phase_q + 2'd1;
    end
  end

  assign mb_wr_valid = ret_data_beat;
  assign mb_wr_row   = {ret_q[5:0], ret_phase_q[0]};
  assign mb_wr_data  = r1_data_q;

  assign fill_valid = ret_check_beat;
  assign fill_entry = ret_info.entry;
  assign fill_beat  = ret_phase_q[0];
  assign fill_data  = r1_data_q;

  // ---------------------------------------------------------------------------
  // Delivery issue
  // ---------------------------------------------------------------------------

  // A slot behind the return pointer has all of its beats in the merge
  // buffer. The issue and commit pointers can be one slot ahead of it while
  // it waits for the second check beat of a read already delivered, so slots
  // are ordered by their distance from the allocation pointer. A beat in the
  // input register is not yet in the merge buffer and is taken from there.
  assign issue_info      = info_q[issue_q[5:0]];
  assign issue_live      = issue_q != alloc_q;
  assign issue_range     = issue_info.kind == KIND_RANGE;
  assign issue_same_slot = issue_q == ret_q;
  assign issue_behind    = (alloc_q - issue_q) > (alloc_q - ret_q);
  assign issue_arrived   = issue_behind | (issue_same_slot & (ret_phase_q > {1'b0, issue_beat_q}));
  assign issue_fast      = issue_same_slot & ret_beat & (ret_phase_q == {1'b0, issue_beat_q});

  // A slot that fetched its check granule waits for the check beat holding
  // its word, which the check cache forwards while it is in the input
  // register.
  assign issue_check_phase = {1'b1, issue_info.word[2]};
  assign issue_check_ok    = ~issue_info.check
                           | issue_behind
                           | (issue_same_slot & (ret_phase_q > issue_check_phase))
                           | (issue_same_slot & (ret_phase_q == issue_check_phase) & ret_beat);

  // The fill of a check beat is written one cycle after the beat, and a
  // cache read at that edge still gets the old row. A beat that needs the
  // check beat of the previous cycle therefore waits a cycle, except the
  // second beat of the read whose first beat took the forwarded word, which
  // the cache keeps for it.
  assign issue_forward   = ret_check_beat & (ret_info.entry == issue_info.entry) & (ret_phase_q[0] == issue_info.word[2]);
  assign issue_fill_wait = prev_fill_valid_q & (prev_fill_entry_q == issue_info.entry) &
                           (prev_fill_half_q == issue_info.word[2]) & ~(issue_beat_q & prev_forward_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      prev_fill_valid_q <= 1'b0;
      prev_forward_q    <= 1'b0;
    end else begin
      prev_fill_valid_q <= ret_check_beat;
      prev_forward_q    <= issue_start & ~issue_range & issue_forward;
    end
  end

  always_ff @(posedge clk) begin
    prev_fill_entry_q <= ret_info.entry;
    prev_fill_half_q  <= ret_phase_q[0];
  end

  // After a squash nothing is issued until the port register has emptied, so
  // a long stall upstream does not replay beats through the macros
  assign issue_go    = issue_live & ~port_wait_q & (issue_range | ((issue_arrived | issue_fast) & issue_check_ok & ~issue_fill_wait));
  assign issue_start = issue_go & ~squash;

  assign mb_rd_valid = issue_go & ~issue_range & ~issue_fast;
  assign mb_rd_row   = {issue_q[5:0], issue_beat_q};

  assign cache_rd_valid = issue_go & ~issue_range;
  assign cache_rd_entry = issue_info.entry;
  assign cache_rd_word  = issue_info.word;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_q      <= '0;
      issue_beat_q <= 1'b0;
    end else if (squash) begin
      issue_q      <= commit_q;
      issue_beat_q <= commit_beat_q;
    end else if (issue_start) begin
      issue_q      <= issue_q + 7'(issue_beat_q);
      issue_beat_q <= ~issue_beat_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Syndrome stage
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid_q <= 1'b0;
    end else begin
      s1_valid_q <= issue_start;
    end
  end

  iecc_clk_gate u_s1_gate (
    .clk       (clk),
    .enable    (issue_start),
    .test_en   (test_en),
    .gated_clk (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_beat_q  <= issue_beat_q;
    s1_kind_q  <= issue_info.kind;
    s1_fast_q  <= issue_fast;
    s1_entry_q <= issue_info.entry;
    s1_word_q  <= issue_info.word;
    s1_tag_q   <= issue_info.tag;
  end

  // An out-of-range read is zeroed at the output register
  assign s1_data  = s1_fast_q ? r2_data_q : mb_rd_data;
  assign s1_check = s1_beat_q ? cache_word[63:32] : cache_word[31:0];

  // Byte enables of an RMW beat, read here so that the issue stage sees a
  // registered request on the shared read port
  assign merge_be_rd_valid = s1_valid_q & (s1_kind_q == KIND_RMW);
  assign merge_be_rd_slot  = s1_tag_q[5:0];

  for (genvar k = 0; k < 4; k++) begin : g_syndrome
    logic [7:0] check;

    iecc_secded_enc u_enc (
      .data  (s1_data[64*k +: 64]),
      .check (check)
    );

    assign s1_syndrome[8*k +: 8] = check ^ s1_check[8*k +: 8];
  end

  // ---------------------------------------------------------------------------
  // Decode stage
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid_q <= 1'b0;
    end else begin
      s2_valid_q <= s1_valid_q & ~squash;
    end
  end

  iecc_clk_gate u_s2_gate (
    .clk       (clk),
    .enable    (s1_valid_q),
    .test_en   (test_en),
    .gated_clk (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_beat_q     <= s1_beat_q;
    s2_kind_q     <= s1_kind_q;
    s2_entry_q    <= s1_entry_q;
    s2_word_q     <= s1_word_q;
    s2_tag_q      <= s1_tag_q;
    s2_data_q     <= s1_data;
    s2_syndrome_q <= s1_syndrome;
  end

  for (genvar k = 0; k < 4; k++) begin : g_decode
    iecc_secded_dec u_dec (
      .data      (s2_data_q[64*k +: 64]),
      .syndrome  (s2_syndrome_q[8*k +: 8]),
      .corrected (s2_corrected[64*k +: 64]),
      .single    (s2_single[k]),
      .double    (s2_double[k])
    );
  end

  // ---------------------------------------------------------------------------
  // Sink stage
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid_q <= 1'b0;
    end else begin
      s3_valid_q <= s2_valid_q & ~squash;
    end
  end

  iecc_clk_gate u_s3_gate (
    .clk       (clk),
    .enable    (s2_valid_q),
    .test_en   (test_en),
    .gated_clk (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_beat_q     <= s2_beat_q;
    s3_kind_q     <= s2_kind_q;
    s3_entry_q    <= s2_entry_q;
    s3_word_q     <= s2_word_q;
    s3_tag_q      <= s2_tag_q;
    s3_data_q     <= s2_corrected;
    s3_syndrome_q <= s2_syndrome_q;
    s3_be_q       <= s2_beat_q ? be_rd_data[63:32] : be_rd_data[31:0];
    s3_ce_q       <= s2_single;
    s3_ue_q       <= s2_double;
  end

  // A read beat that finds the output register full is dropped with every
  // beat behind it, and delivery restarts from it. Beats of an RMW always
  // leave, because the request port keeps the write buffer free for them.
  assign s3_to_port = s3_kind_q != KIND_RMW;
  assign commit     = s3_valid_q & (~s3_to_port | out_free);
  assign squash     = s3_valid_q & s3_to_port & ~out_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_wait_q <= 1'b0;
    end else if (squash) begin
      port_wait_q <= 1'b1;
    end else if (!out_valid_q) begin
      port_wait_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_q      <= '0;
      commit_beat_q <= 1'b0;
    end else if (commit) begin
      commit_q      <= commit_q + 7'(commit_beat_q);
      commit_beat_q <= ~commit_beat_q;
    end
  end

  // Pins, credits and the log follow one cycle after the commit, which keeps
  // us_rsp_ready out of the pin counters
  always_ff @(posedge clk) begin
    if (rst) begin
      leave_valid_q <= 1'b0;
      read_credit_q <= 1'b0;
    end else begin
      leave_valid_q <= commit;
      read_credit_q <= out_taken & out_last_q;
    end
  end

  iecc_clk_gate u_leave_gate (
    .clk       (clk),
    .enable    (s3_valid_q),
    .test_en   (test_en),
    .gated_clk (leave_clk)
  );

  always_ff @(posedge leave_clk) begin
    leave_beat_q     <= s3_beat_q;
    leave_kind_q     <= s3_kind_q;
    leave_entry_q    <= s3_entry_q;
    leave_word_q     <= s3_word_q;
    leave_tag_q      <= s3_tag_q;
    leave_syndrome_q <= s3_syndrome_q;
    leave_ce_q       <= s3_ce_q;
    leave_ue_q       <= s3_ue_q;
  end

  assign unpin_valid = leave_valid_q & leave_beat_q & (leave_kind_q == KIND_READ);
  assign unpin_entry = leave_entry_q;

  // Merge into the write buffer: the old bytes go where no byte is enabled
  assign merge_valid = s3_valid_q & ~s3_to_port;
  assign merge_slot  = s3_tag_q[5:0];
  assign merge_beat  = s3_beat_q;
  assign merge_data  = s3_data_q;

  for (genvar i = 0; i < 32; i++) begin : g_merge_mask
    assign merge_mask[8*i +: 8] = {8{~s3_be_q[i]}};
  end

  always_ff @(posedge clk) begin
    if (leave_valid_q && leave_kind_q == KIND_RMW && !leave_beat_q) begin
      rmw_low_ue_q <= leave_ue_q;
    end
  end

  assign rmw_done_valid = leave_valid_q & leave_beat_q & (leave_kind_q == KIND_RMW);
  assign rmw_done_slot  = leave_tag_q[5:0];
  assign rmw_done_ue    = {leave_ue_q, rmw_low_ue_q};

  // The write buffer is claimed from the syndrome stage, two cycles ahead of
  // the merge, which is as far ahead as the registered request ready needs.
  assign wbuf_claim = s1_valid_q & (s1_kind_q == KIND_RMW);

  // A beat of a read-modify-write in the decode stage merges at the next edge
  // unless a squash drops it.
  assign merge_due = s2_valid_q & (s2_kind_q == KIND_RMW);

  // ---------------------------------------------------------------------------
  // Output port
  // ---------------------------------------------------------------------------

  assign us_rsp_valid = out_valid_q & ~rst & ~fc_block;
  assign out_taken    = us_rsp_valid & us_rsp_ready;
  assign out_free     = ~out_valid_q | out_taken;
  assign out_load     = s3_valid_q & s3_to_port & out_free;

  // The status outputs are reset so that they are never unknown
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
      out_last_q  <= 1'b0;
      out_err_q   <= 2'b00;
    end else if (out_load) begin
      out_valid_q <= 1'b1;
      out_last_q  <= s3_beat_q;
      if ((s3_kind_q == KIND_RANGE) || (s3_ue_q != 4'h0)) begin
        out_err_q <= 2'b10;
      end else if (s3_ce_q != 4'h0) begin
        out_err_q <= 2'b01;
      end else begin
        out_err_q <= 2'b00;
      end
    end else if (out_taken) begin
      out_valid_q <= 1'b0;
    end
  end

  iecc_clk_gate u_out_gate (
    .clk       (clk),
    .enable    (out_load),
    .test_en   (test_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data_q <= (s3_kind_q == KIND_RANGE) ? '0 : s3_data_q;
    out_tag_q  <= s3_tag_q;
  end

  // A read gives its credit back when its second beat is taken upstream, an
  // RMW when its second beat is merged. A credit is held while the return
  // order still waits for the check beats of the last slot delivered, whose
  // record must not be reallocated before then.
  assign credit_blocked = (ret_q + 7'd1 == commit_q) & ret_phase_q[1];
  assign credit_due     = 3'(credit_held_q) + 3'(read_credit_q) + 3'(rmw_done_valid);
  assign credit_return  = credit_blocked ? 2'd0 : credit_due[1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_held_q <= '0;
    end else if (credit_blocked) begin
      credit_held_q <= credit_due[1:0];
    end else begin
      credit_held_q <= '0;
    end
  end

  assign us_rsp_data = out_data_q;
  assign us_rsp_tag  = out_tag_q;
  assign us_rsp_err  = out_err_q;
  assign us_rsp_last = out_last_q;

  // ---------------------------------------------------------------------------
  // Error log
  // ---------------------------------------------------------------------------

  // The entry is read for its check granule while the slot still pins it
  assign tag_entry = leave_entry_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      log1_valid_q <= 1'b0;
    end else begin
      log1_valid_q <= leave_valid_q & (leave_kind_q != KIND_RANGE) & ((leave_ce_q | leave_ue_q) != 4'h0);
    end
  end

  iecc_clk_gate u_log1_gate (
    .clk       (clk),
    .enable    (leave_valid_q),
    .test_en   (test_en),
    .gated_clk (log1_clk)
  );

  always_ff @(posedge log1_clk) begin
    log1_ce_q       <= leave_ce_q;
    log1_ue_q       <= leave_ue_q;
    log1_syndrome_q <= leave_syndrome_q;
    log1_beat_q     <= leave_beat_q;
    log1_write_q    <= leave_kind_q == KIND_RMW;
    log1_word_q     <= leave_word_q;
    log1_id_q       <= tag_id;
  end

  // G = 28 s + 8 (check column - 28) + check word
  assign log1_stripe  = log1_id_q[22:2];
  assign log1_granule = {log1_stripe, 5'b00000} - {3'b000, log1_stripe, 2'b00} + {21'h0, log1_id_q[1:0], log1_word_q};

  always_ff @(posedge clk) begin
    if (rst) begin
      log2_valid_q <= 1'b0;
    end else begin
      log2_valid_q <= log1_valid_q;
    end
  end

  iecc_clk_gate u_log2_gate (
    .clk       (clk),
    .enable    (log1_valid_q),
    .test_en   (test_en),
    .gated_clk (log2_clk)
  );

  always_ff @(posedge log2_clk) begin
    log2_ce_q       <= log1_ce_q;
    log2_ue_q       <= log1_ue_q;
    log2_syndrome_q <= log1_syndrome_q;
    log2_beat_q     <= log1_beat_q;
    log2_write_q    <= log1_write_q;
    log2_granule_q  <= log1_granule;
  end

  assign err_ce       = log2_valid_q ? log2_ce_q : 4'h0;
  assign err_ue       = log2_valid_q ? log2_ue_q : 4'h0;
  assign err_syndrome = log2_syndrome_q;
  assign err_beat     = log2_beat_q;
  assign err_addr     = log2_granule_q;
  assign err_write    = log2_write_q;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(r1_valid_q && !ret_live))
        else $error("downstream beat with no read outstanding");
      assert (!(slot_valid && slot_info.kind == KIND_RANGE && ret_live))
        else $error("out-of-range slot allocated with reads outstanding");
      assert (!(slot_valid && ((alloc_q - commit_q) == 7'(MB_CREDITS) || (alloc_q - ret_q) == 7'(MB_CREDITS))))
        else $error("merge-buffer slot allocated beyond the credits");
      assert (credit_due < 3'd3)
        else $error("more than two credits due at once");
      assert (!(issue_live && !issue_behind && !issue_same_slot && !(issue_q == ret_q + 7'd1 && ret_phase_q[1])))
        else $error("delivery passed the return order: issue %0d ret %0d commit %0d alloc %0d", issue_q, ret_q,
                    commit_q, alloc_q);
    end
  end

endmodule
