// =============================================================================
// iecc_ccache.sv: four-way check cache, tags in flops
// =============================================================================

module iecc_ccache
  import iecc_pkg::*;
#(
  parameter int CC_ENTRIES = 64
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_en,

  input  logic [ID_BITS-1:0]    lookup_id,
  input  logic [2:0]            lookup_word,
  output logic [3:0]            way_hit,
  output logic [3:0]            way_read_pinned,
  output logic [3:0]            way_pin_full,
  output logic [3:0]            way_filled,
  output logic [3:0]            way_fill_pending,
  output logic [1:0]            victim_way,
  output logic                  victim_ok,
  output logic                  victim_valid,
  output logic                  victim_dirty,
  output logic [ID_BITS-1:0]    victim_id,

  input  logic                  entry_touch,
  input  logic                  entry_read,
  input  logic                  entry_alloc,
  input  logic                  entry_fetch,
  input  logic                  entry_clean,
  input  logic [ENTRY_BITS-1:0] entry_select,
  input  logic [ID_BITS-1:0]    entry_id,
  input  logic [2:0]            entry_word,

  output logic                  flush_candidate,
  output logic [ENTRY_BITS-1:0] flush_entry,
  output logic [ID_BITS-1:0]    flush_id,
  output logic                  any_dirty,
  output logic                  cache_ready,

  input  logic                  dirty_check_request,
  input  logic [ENTRY_BITS-1:0] dirty_check_entry,
  output logic                  dirty_check_grant,

  input  logic                  rd_valid,
  input  logic [ENTRY_BITS-1:0] rd_entry,
  input  logic [2:0]            rd_word,
  output logic [63:0]           rd_check,

  input  logic                  fill_valid,
  input  logic [ENTRY_BITS-1:0] fill_entry,
  input  logic                  fill_beat,
  input  logic [255:0]          fill_data,

  input  logic                  unpin_valid,
  input  logic [ENTRY_BITS-1:0] unpin_entry,

  input  logic [ENTRY_BITS-1:0] tag_entry,
  output logic [ID_BITS-1:0]    tag_id,

  input  logic                  upd_valid,
  input  logic [ENTRY_BITS-1:0] upd_entry,
  input  logic [2:0]            upd_word,
  input  logic [63:0]           upd_data,
  input  logic [7:0]            upd_mask,
  output logic                  upd_ready,

  input  logic                  wb_rd_request,
  input  logic [ENTRY_BITS-1:0] wb_rd_entry,
  input  logic                  wb_rd_beat,
  output logic                  wb_rd_grant,
  output logic [255:0]          wb_rd_data,
  output logic [63:0]           dirty_mask
);

  localparam int SETS     = CC_ENTRIES / 4;
  localparam int SET_BITS = $clog2(SETS);
  localparam int TAG_BITS = ID_BITS - SET_BITS;

  // Entry state. The arrays are packed so that no tool reads them as a
  // memory whose write ports are on different clocks.
  logic [CC_ENTRIES-1:0]               valid_q;
  logic [CC_ENTRIES-1:0]               filled_q;
  logic [CC_ENTRIES-1:0]               pending_q;
  logic [CC_ENTRIES-1:0]               dirty_q;
  logic [CC_ENTRIES-1:0][TAG_BITS-1:0] tag_q;
  logic [CC_ENTRIES-1:0][PIN_BITS-1:0] pin_q;
  logic [CC_ENTRIES-1:0][PIN_BITS-1:0] read_pin_q;
  logic [CC_ENTRIES-1:0][7:0]          read_word_q;
  logic [CC_ENTRIES-1:0][1:0]          age_q;
  logic [CC_ENTRIES-1:0]               pin_zero;

  // Lookup
  logic [SET_BITS-1:0]   lookup_set;
  logic [TAG_BITS-1:0]   lookup_tag;
  logic [ENTRY_BITS-1:0] way_entry [4];
  logic [3:0]            way_valid;
  logic [1:0]            way_age [4];
  logic [3:0]            way_free;
  logic [3:0]            way_dirty;
  logic [TAG_BITS-1:0]   way_tag [4];
  logic                  victim_found;

  // Flush scan
  logic [CC_ENTRIES-1:0] candidate;
  logic [ENTRY_BITS-1:0] first_candidate;
  logic                  flush_candidate_q;
  logic [ENTRY_BITS-1:0] flush_entry_q;
  logic                  any_dirty_q;

  // Macro ports
  logic [3:0]            data_rd_en;
  logic [6:0]            data_rd_row;
  logic [63:0]           data_rd [4];
  logic [3:0]            data_wr_en;
  logic [6:0]            data_wr_row;
  logic [63:0]           data_wr_data [4];
  logic [63:0]           data_wr_mask [4];
  logic                  dirty_rd_en;
  logic [5:0]            dirty_rd_row;
  logic                  dirty_wr_en;
  logic [5:0]            dirty_wr_row;
  logic [63:0]           dirty_wr_data;
  logic [63:0]           dirty_wr_mask;
  logic                  wb_clear;
  logic                  upd_grant;
  logic [63:0]           upd_bits;

  // Dirty-mask clear after reset
  logic [6:0]            clear_row_q;
  logic                  clearing;

  // Fill and forwarding
  logic                  f1_valid_q;
  logic [ENTRY_BITS-1:0] f1_entry_q;
  logic                  f1_beat_q;
  logic [255:0]          f1_data_q;
  logic                  fill_done;
  logic                  s1_valid_q;
  logic [ENTRY_BITS-1:0] s1_entry_q;
  logic [2:0]            s1_word_q;
  logic [63:0]           s1_raw;
  logic [63:0]           s1_fill_word;
  logic [7:0]            s1_fill_dirty;
  logic [63:0]           s1_merged;
  logic                  s1_forward;
  logic                  s1_repeat;
  logic                  fw_valid_q;
  logic [ENTRY_BITS-1:0] fw_entry_q;
  logic [2:0]            fw_word_q;
  logic [63:0]           fw_q;
  logic                  f1_clk;
  logic                  s1_clk;
  logic                  fw_clk;

  // ---------------------------------------------------------------------------
  // Lookup
  // ---------------------------------------------------------------------------

  assign lookup_set = lookup_id[SET_BITS-1:0];
  assign lookup_tag = lookup_id[ID_BITS-1:SET_BITS];

  for (genvar e = 0; e < CC_ENTRIES; e++) begin : g_pin_zero
    assign pin_zero[e] = pin_q[e] == '0;
  end

  for (genvar w = 0; w < 4; w++) begin : g_way
    assign way_entry[w]        = ENTRY_BITS'({lookup_set, 2'(w)});
    assign way_valid[w]        = valid_q[way_entry[w]];
    assign way_tag[w]          = tag_q[way_entry[w]];
    assign way_dirty[w]        = dirty_q[way_entry[w]];
    assign way_hit[w]          = way_valid[w] & (way_tag[w] == lookup_tag);
    assign way_pin_full[w]     = &pin_q[way_entry[w]];
    assign way_read_pinned[w]  = read_word_q[way_entry[w]][lookup_word];
    assign way_filled[w]       = filled_q[way_entry[w]];
    assign way_fill_pending[w] = pending_q[way_entry[w]];
    assign way_age[w]          = age_q[way_entry[w]];
    assign way_free[w]         = pin_zero[way_entry[w]] & ~pending_q[way_entry[w]];
  end

  // An invalid way first, else the least recently used way that is neither
  // pinned nor waiting for a fill. A read can finish, and unpin, before the
  // second beat of its fill has arrived. No victim when no way is free.
  always_comb begin
    victim_found = 1'b0;
    victim_way   = 2'd0;
    for (int w = 0; w < 4; w++) begin
      if (!victim_found && !way_valid[w]) begin
        victim_found = 1'b1;
        victim_way   = 2'(w);
      end
    end
    for (int a = 3; a >= 0; a--) begin
      for (int w = 0; w < 4; w++) begin
        if (!victim_found && way_free[w] && way_age[w] == 2'(a)) begin
          victim_found = 1'b1;
          victim_way   = 2'(w);
        end
      end
    end
  end

  assign victim_ok    = victim_found;
  assign victim_valid = way_valid[victim_way];
  assign victim_dirty = way_dirty[victim_way];
  assign victim_id    = {way_tag[victim_way], lookup_set};

  // ---------------------------------------------------------------------------
  // Entry state
  // ---------------------------------------------------------------------------

  assign fill_done = f1_valid_q & f1_beat_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q   <= '0;
      filled_q  <= '0;
      pending_q <= '0;
      dirty_q   <= '0;
    end else begin
      if (entry_alloc) begin
        valid_q[entry_select]   <= 1'b1;
        filled_q[entry_select]  <= 1'b0;
        pending_q[entry_select] <= entry_fetch;
        dirty_q[entry_select]   <= 1'b0;
      end else begin
        if (entry_fetch) begin
          pending_q[entry_select] <= 1'b1;
        end
        if (entry_clean) begin
          dirty_q[flush_entry_q] <= 1'b0;
        end
      end
      if (fill_done) begin
        filled_q[f1_entry_q]  <= 1'b1;
        pending_q[f1_entry_q] <= 1'b0;
      end
      if (upd_grant) begin
        dirty_q[upd_entry] <= 1'b1;
      end
    end
  end

  // One tag gate per entry. An allocation is decided too late for the gate,
  // so the gate opens for the selected entry and the register keeps its load
  // condition.
  for (genvar e = 0; e < CC_ENTRIES; e++) begin : g_tag
    logic selected;
    logic tag_clk;

    assign selected = entry_select == ENTRY_BITS'(e);

    iecc_clk_gate u_tag_gate (
      .clk       (clk),
      .enable    (selected),
      .test_en   (test_en),
      .gated_clk (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      if (entry_alloc && selected) begin
        tag_q[e] <= entry_id[ID_BITS-1:SET_BITS];
      end
    end
  end

  // Pins count reads until they commit and writes until their check bytes
  // are written. A pin gate serves the four entries of a set, because an
  // entry's own count is only four flops.
  // Reads are also counted on their own, with a mask of the words that they
  // read. The mask grows while reads pin the entry and clears with the last
  // read pin, so it holds every word that a read in flight has yet to decode.
  for (genvar s = 0; s < SETS; s++) begin : g_pin
    logic change;
    logic pin_clk;

    assign change = rst
                  | (entry_touch & (entry_select[ENTRY_BITS-1:2] == (ENTRY_BITS-2)'(s)))
                  | (unpin_valid & (unpin_entry[ENTRY_BITS-1:2] == (ENTRY_BITS-2)'(s)))
                  | (upd_grant & (upd_entry[ENTRY_BITS-1:2] == (ENTRY_BITS-2)'(s)));

    iecc_clk_gate u_pin_gate (
      .clk       (clk),
      .enable    (change),
      .test_en   (test_en),
      .gated_clk (pin_clk)
    );

    for (genvar w = 0; w < 4; w++) begin : g_way
      localparam int E = 4 * s + w;

      logic                up;
      logic                up_read;
      logic                down_read;
      logic                down_write;
      logic [PIN_BITS-1:0] read_pin_next;

      assign up            = entry_touch & (entry_select == ENTRY_BITS'(E));
      assign up_read       = up & entry_read;
      assign down_read     = unpin_valid & (unpin_entry == ENTRY_BITS'(E));
      assign down_write    = upd_grant & (upd_entry == ENTRY_BITS'(E));
      assign read_pin_next = read_pin_q[E] + PIN_BITS'(up_read) - PIN_BITS'(down_read);

      always_ff @(posedge pin_clk) begin
        if (rst) begin
          pin_q[E]       <= '0;
          read_pin_q[E]  <= '0;
          read_word_q[E] <= '0;
        end else begin
          pin_q[E]      <= pin_q[E] + PIN_BITS'(up) - PIN_BITS'(down_read) - PIN_BITS'(down_write);
          read_pin_q[E] <= read_pin_next;
          if (read_pin_next == '0) begin
            read_word_q[E] <= '0;
          end else if (up_read) begin
            read_word_q[E] <= read_word_q[E] | (8'd1 << entry_word);
          end
        end
      end
    end
  end

  // True LRU: ages 0 to 3 form a permutation within a set, and a touch
  // rewrites the whole set
  for (genvar s = 0; s < SETS; s++) begin : g_age
    logic touch;
    logic age_clk;

    assign touch = entry_touch & (entry_select[ENTRY_BITS-1:2] == (ENTRY_BITS-2)'(s));

    iecc_clk_gate u_age_gate (
      .clk       (clk),
      .enable    (rst | touch),
      .test_en   (test_en),
      .gated_clk (age_clk)
    );

    for (genvar w = 0; w < 4; w++) begin : g_way
      localparam int E = 4 * s + w;

      always_ff @(posedge age_clk) begin
        if (rst) begin
          age_q[E] <= 2'(w);
        end else if (entry_select[1:0] == 2'(w)) begin
          age_q[E] <= 2'd0;
        end else begin
          age_q[E] <= age_q[E] + 2'(age_q[E] < age_q[entry_select]);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Flush scan and tag read
  // ---------------------------------------------------------------------------

  // The scan is registered. An entry cleaned by the flush can show once more
  // in the cycle after, while its write-back still holds the issue stage.
  assign candidate = valid_q & dirty_q & pin_zero & ~pending_q;

  assign first_candidate = first_set_64(64'(candidate));

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_candidate_q <= 1'b0;
      any_dirty_q       <= 1'b0;
    end else begin
      flush_candidate_q <= |candidate;
      any_dirty_q       <= |(valid_q & dirty_q);
    end
  end

  always_ff @(posedge clk) begin
    flush_entry_q <= first_candidate;
  end

  assign flush_candidate = flush_candidate_q;
  assign flush_entry     = flush_entry_q;
  assign flush_id        = {tag_q[flush_entry_q], flush_entry_q[SET_BITS+1:2]};
  assign any_dirty       = any_dirty_q;
  assign tag_id          = {tag_q[tag_entry], tag_entry[SET_BITS+1:2]};

  // ---------------------------------------------------------------------------
  // Port arbitration
  // ---------------------------------------------------------------------------

  // The return path owns the data read port when it reads and the dirty read
  // port when a check beat arrives. A check update is held off in the cycle
  // of a fill's dirty read, whose same-edge read would miss the new dirty
  // bits, and in the cycle of the fill write.
  // The check update goes before a write-back's clear on the dirty write
  // port, so that the return path's read decision stays out of the pins.
  assign upd_grant         = upd_valid & ~fill_valid & ~f1_valid_q;
  assign upd_ready         = upd_grant;
  assign wb_rd_grant       = wb_rd_request & ~rd_valid & ~fill_valid & ~(upd_grant & ~wb_rd_beat);
  assign wb_clear          = wb_rd_grant & ~wb_rd_beat;
  assign dirty_check_grant = dirty_check_request & ~fill_valid & ~wb_rd_grant;

  // ---------------------------------------------------------------------------
  // Data macros
  // ---------------------------------------------------------------------------

  // Check word w of entry e is in macro w mod 4, row 2e + w / 4
  assign data_rd_row = rd_valid ? {rd_entry, rd_word[2]} : {wb_rd_entry, wb_rd_beat};
  assign data_wr_row = f1_valid_q ? {f1_entry_q, f1_beat_q} : {upd_entry, upd_word[2]};

  for (genvar i = 0; i < 8; i++) begin : g_upd_bits
    assign upd_bits[8*i +: 8] = {8{upd_mask[i]}};
  end

  for (genvar m = 0; m < 4; m++) begin : g_data
    logic [63:0] fill_keep;

    for (genvar i = 0; i < 8; i++) begin : g_keep
      assign fill_keep[8*i +: 8] = {8{dirty_mask[8*(4*f1_beat_q + m) + i]}};
    end

    assign data_rd_en[m]   = (rd_valid & (rd_word[1:0] == 2'(m))) | wb_rd_grant;
    assign data_wr_en[m]   = f1_valid_q | (upd_grant & (upd_word[1:0] == 2'(m)));
    assign data_wr_data[m] = f1_valid_q ? f1_data_q[64*m +: 64] : upd_data;
    assign data_wr_mask[m] = f1_valid_q ? ~fill_keep : upd_bits;
  end

  iecc_rf_128x64 u_data_ram_0 (
    .clk     (clk),
    .test_en (test_en),
    .rd_en   (data_rd_en[0]),
    .rd_addr (data_rd_row),
    .rd_data (data_rd[0]),
    .wr_en   (data_wr_en[0]),
    .wr_addr (data_wr_row),
    .wr_data (data_wr_data[0]),
    .wr_mask (data_wr_mask[0])
  );

  iecc_rf_128x64 u_data_ram_1 (
    .clk     (clk),
    .test_en (test_en),
    .rd_en   (data_rd_en[1]),
    .rd_addr (data_rd_row),
    .rd_data (data_rd[1]),
    .wr_en   (data_wr_en[1]),
    .wr_addr (data_wr_row),
    .wr_data (data_wr_data[1]),
    .wr_mask (data_wr_mask[1])
  );

  iecc_rf_128x64 u_data_ram_2 (
    .clk     (clk),
    .test_en (test_en),
    .rd_en   (data_rd_en[2]),
    .rd_addr (data_rd_row),
    .rd_data (data_rd[2]),
    .wr_en   (data_wr_en[2]),
    .wr_addr (data_wr_row),
    .wr_data (data_wr_data[2]),
    .wr_mask (data_wr_mask[2])
  );

  iecc_rf_128x64 u_data_ram_3 (
    .clk     (clk),
    .test_en (test_en),
    .rd_en   (data_rd_en[3]),
    .rd_addr (data_rd_row),
    .rd_data (data_rd[3]),
    .wr_en   (data_wr_en[3]),
    .wr_addr (data_wr_row),
    .wr_data (data_wr_data[3]),
    .wr_mask (data_wr_mask[3])
  );

  assign wb_rd_data = {data_rd[3], data_rd[2], data_rd[1], data_rd[0]};

  // ---------------------------------------------------------------------------
  // Dirty-mask macro
  // ---------------------------------------------------------------------------

  // Every row is cleared after reset before the scheduler may dispatch, so a
  // mask is zero whenever its entry holds no dirty byte. A write-back reads
  // and clears the mask at one edge, the read returning the old mask.
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_row_q <= '0;
    end else if (clearing) begin
      clear_row_q <= clear_row_q + 7'd1;
    end
  end

  assign clearing    = ~clear_row_q[6];
  assign cache_ready = clear_row_q[6];

  assign dirty_rd_en   = fill_valid | wb_rd_grant | dirty_check_grant;
  assign dirty_rd_row  = fill_valid ? fill_entry : (wb_rd_grant ? wb_rd_entry : dirty_check_entry);
  assign dirty_wr_en   = clearing | wb_clear | upd_grant;
  assign dirty_wr_row  = clearing ? clear_row_q[5:0] : (wb_clear ? wb_rd_entry : upd_entry);
  assign dirty_wr_data = (clearing | wb_clear) ? 64'h0 : '1;
  assign dirty_wr_mask = (clearing | wb_clear) ? '1 : (64'(upd_mask) << (8 * upd_word));

  iecc_rf_64x64 u_dirty_ram (
    .clk     (clk),
    .test_en (test_en),
    .rd_en   (dirty_rd_en),
    .rd_addr (dirty_rd_row),
    .rd_data (dirty_mask),
    .wr_en   (dirty_wr_en),
    .wr_addr (dirty_wr_row),
    .wr_data (dirty_wr_data),
    .wr_mask (dirty_wr_mask)
  );

  // ---------------------------------------------------------------------------
  // Fill register
  // ---------------------------------------------------------------------------

  // The fill is written one cycle after its beat, with the bytes that the
  // dirty mask read in the beat's cycle marks as dirty left alone
  always_ff @(posedge clk) begin
    if (rst) begin
      f1_valid_q <= 1'b0;
    end else begin
      f1_valid_q <= fill_valid;
    end
  end

  iecc_clk_gate u_f1_gate (
    .clk       (clk),
    .enable    (fill_valid),
    .test_en   (test_en),
    .gated_clk (f1_clk)
  );

  always_ff @(posedge f1_clk) begin
    f1_entry_q <= fill_entry;
    f1_beat_q  <= fill_beat;
    f1_data_q  <= fill_data;
  end

  // ---------------------------------------------------------------------------
  // Check word for the syndrome stage
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid_q <= 1'b0;
    end else begin
      s1_valid_q <= rd_valid;
    end
  end

  iecc_clk_gate u_s1_gate (
    .clk       (clk),
    .enable    (rd_valid),
    .test_en   (test_en),
    .gated_clk (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_entry_q <= rd_entry;
    s1_word_q  <= rd_word;
  end

  // A read in the cycle of a check beat gets the row before the fill, so the
  // beat is merged in here: the cached byte where dirty, the beat's byte
  // elsewhere. The merged word is kept for the second beat of the same read,
  // whose macro read meets the fill write.
  assign s1_raw        = data_rd[s1_word_q[1:0]];
  assign s1_fill_word  = f1_data_q[64*s1_word_q[1:0] +: 64];
  assign s1_fill_dirty = dirty_mask[8*s1_word_q +: 8];
  assign s1_forward    = f1_valid_q & (f1_entry_q == s1_entry_q) & (f1_beat_q == s1_word_q[2]);
  assign s1_repeat     = fw_valid_q & (fw_entry_q == s1_entry_q) & (fw_word_q == s1_word_q);

  for (genvar i = 0; i < 8; i++) begin : g_merge
    assign s1_merged[8*i +: 8] = s1_fill_dirty[i] ? s1_raw[8*i +: 8] : s1_fill_word[8*i +: 8];
  end

  assign rd_check = s1_forward ? s1_merged : (s1_repeat ? fw_q : s1_raw);

  always_ff @(posedge clk) begin
    if (rst) begin
      fw_valid_q <= 1'b0;
    end else begin
      fw_valid_q <= s1_valid_q & s1_forward;
    end
  end

  iecc_clk_gate u_fw_gate (
    .clk       (clk),
    .enable    (s1_valid_q & s1_forward),
    .test_en   (test_en),
    .gated_clk (fw_clk)
  );

  always_ff @(posedge fw_clk) begin
    fw_entry_q <= s1_entry_q;
    fw_word_q  <= s1_word_q;
    fw_q       <= s1_merged;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(fill_valid && !pending_q[fill_entry]))
        else $error("fill of entry %0d with no fill pending", fill_entry);
      assert (!(entry_touch && &pin_q[entry_select]))
        else $error("pin count of entry %0d overflows", entry_select);
      assert (!(unpin_valid && pin_zero[unpin_entry]))
        else $error("read unpins entry %0d with no pin", unpin_entry);
      assert (!(unpin_valid && read_pin_q[unpin_entry] == '0))
        else $error("read unpins entry %0d with no read pin", unpin_entry);
      assert (!(entry_read && !entry_touch))
        else $error("read pin without a touch");
      assert (!(upd_grant && pin_zero[upd_entry]))
        else $error("check update of entry %0d with no pin", upd_entry);
      assert (!(entry_alloc && (!pin_zero[entry_select] || pending_q[entry_select])))
        else $error("pinned or filling entry %0d reallocated", entry_select);
      assert (!(clearing && (upd_grant || wb_rd_grant || fill_valid || entry_touch)))
        else $error("check cache used before its dirty masks are cleared");
      assert (!(entry_fetch && (pending_q[entry_select] || (filled_q[entry_select] && !entry_alloc))))
        else $error("second fetch of entry %0d", entry_select);
      assert ((pending_q & filled_q) == '0)
        else $error("entry filled and fill pending");
    end
  end

endmodule
