// =============================================================================
// iecc_wpath.sv: downstream transfers, write data and check bytes
// =============================================================================

module iecc_wpath
  import iecc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              test_en,
  input  logic                              fc_block,
  input  logic                              quiet_active,

  input  logic                              xfer_valid,
  input  transfer_t                         xfer,
  output logic                              xfer_ready,
  output logic                              idle,

  output logic                              data_rd_valid,
  output logic [5:0]                        data_rd_slot,
  output logic                              data_rd_beat,
  input  logic [255:0]                      data_rd_data,
  output logic                              be_rd_valid,
  output logic [5:0]                        be_rd_slot,
  input  logic                              merge_be_rd_valid,
  input  logic [63:0]                       be_rd_data,

  output logic                              wb_rd_request,
  output logic [ENTRY_BITS-1:0]             wb_rd_entry,
  output logic                              wb_rd_beat,
  input  logic                              wb_rd_grant,
  input  logic [255:0]                      wb_rd_data,
  input  logic [63:0]                       wb_rd_dirty,

  output logic                              upd_valid,
  output logic [ENTRY_BITS-1:0]             upd_entry,
  output logic [2:0]                        upd_word,
  output logic [63:0]                       upd_data,
  output logic [7:0]                        upd_mask,
  input  logic                              upd_ready,

  output logic                              done_valid,
  output logic [$clog2(HAZARD_ENTRIES)-1:0] done_hazard,
  output logic [5:0]                        done_slot,

  output logic                              ds_cmd_valid,
  input  logic                              ds_cmd_ready,
  output logic [26:0]                       ds_cmd,
  output logic [255:0]                      ds_wdata,
  output logic [31:0]                       ds_wmask
);

  // Issue
  logic         space;
  logic         from_wbuf;
  logic         from_cache;
  logic         wbuf_free;
  logic         issue;
  logic [1:0]   count_q;

  // Data stage
  logic         t1_valid_q;
  transfer_t    t1_q;
  logic         t1_wbuf;
  logic         t1_cache;
  logic [31:0]  t1_be;
  logic [3:0]   t1_touched;
  logic [3:0]   t1_full;
  logic [31:0]  t1_dirty;
  logic [31:0]  t1_check;
  logic [255:0] t1_wdata;
  logic [31:0]  t1_wmask;
  logic [31:0]  wb_dirty_q;
  logic [31:0]  low_check_q;
  logic [3:0]   low_touched_q;
  logic         t1_clk;
  logic         wb_dirty_load;
  logic         wb_dirty_clk;
  logic         low_check_load;
  logic         low_check_clk;

  // Check update, with a spare place behind the port register
  logic         upd_valid_q;
  logic [$clog2(HAZARD_ENTRIES)-1:0] upd_hazard_q;
  logic [5:0]   upd_slot_q;
  logic         upd_new;
  logic         upd_free;
  logic         upd_load;
  logic         upd_clk;
  logic         spare_valid_q;
  logic [ENTRY_BITS-1:0] spare_entry_q;
  logic [2:0]   spare_word_q;
  logic [63:0]  spare_data_q;
  logic [7:0]   spare_mask_q;
  logic [$clog2(HAZARD_ENTRIES)-1:0] spare_hazard_q;
  logic [5:0]   spare_slot_q;
  logic         spare_load;
  logic         spare_clk;

  // Output queue, head is the port register
  logic         head_valid_q;
  logic [26:0]  head_cmd_q;
  logic [255:0] head_wdata_q;
  logic [31:0]  head_wmask_q;
  logic         skid_valid_q;
  logic [26:0]  skid_cmd_q;
  logic [255:0] skid_wdata_q;
  logic [31:0]  skid_wmask_q;
  logic         tail_valid_q;
  logic [26:0]  tail_cmd_q;
  logic [255:0] tail_wdata_q;
  logic [31:0]  tail_wmask_q;
  logic         taken;
  logic         head_free;
  logic         head_load;
  logic         head_clk;
  logic         skid_load;
  logic         skid_clk;
  logic         tail_load;
  logic         tail_clk;

  // ---------------------------------------------------------------------------
  // Issue
  // ---------------------------------------------------------------------------

  // count_q covers transfers from issue until the port takes them. A
  // transfer spends a cycle in the data stage, which cannot stall, so the
  // three queue places behind it let one transfer issue per cycle without a
  // path from ds_cmd_ready. The check update of a write is formed in the
  // data stage of its second beat, and the two update places must have room
  // for it even if no update is granted until then.
  assign space      = (count_q != 2'd3) & ~quiet_active;
  assign from_wbuf  = xfer.source == SOURCE_WBUF;
  assign from_cache = xfer.source == SOURCE_CACHE;
  assign wbuf_free  = ~merge_be_rd_valid
                    & (~xfer.beat | (~spare_valid_q & ~(upd_valid_q & upd_new)));

  assign wb_rd_request = xfer_valid & space & from_cache;
  assign wb_rd_entry   = xfer.slot[ENTRY_BITS-1:0];
  assign wb_rd_beat    = xfer.beat;

  assign idle = (count_q == 2'd0) & ~t1_valid_q & ~upd_valid_q;

  assign xfer_ready = space & (from_wbuf ? wbuf_free : (from_cache ? wb_rd_grant : 1'b1));
  assign issue      = xfer_valid & xfer_ready;

  assign data_rd_valid = issue & from_wbuf;
  assign data_rd_slot  = xfer.slot;
  assign data_rd_beat  = xfer.beat;
  assign be_rd_valid   = issue & from_wbuf;
  assign be_rd_slot    = xfer.slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_q <= '0;
    end else begin
      count_q <= count_q + 2'(issue) - 2'(taken);
    end
  end

  // ---------------------------------------------------------------------------
  // Data stage
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      t1_valid_q <= 1'b0;
    end else begin
      t1_valid_q <= issue;
    end
  end

  iecc_clk_gate u_t1_gate (
    .clk       (clk),
    .enable    (issue),
    .test_en   (test_en),
    .gated_clk (t1_clk)
  );

  always_ff @(posedge t1_clk) begin
    t1_q <= xfer;
  end

  assign t1_wbuf  = t1_q.source == SOURCE_WBUF;
  assign t1_cache = t1_q.source == SOURCE_CACHE;
  assign t1_be    = t1_q.beat ? be_rd_data[63:32] : be_rd_data[31:0];
  assign t1_dirty = t1_q.beat ? wb_dirty_q : wb_rd_dirty[31:0];

  for (genvar k = 0; k < 4; k++) begin : g_word
    logic [7:0] check;

    assign t1_touched[k] = |t1_be[8*k +: 8];
    assign t1_full[k]    = &t1_be[8*k +: 8];

    iecc_secded_enc u_enc (
      .data  (data_rd_data[64*k +: 64]),
      .check (check)
    );

    // A word merged from uncorrectable old data gets a double-error pattern,
    // unless the write replaces all of its bytes
    assign t1_check[8*k +: 8] = check ^ ((t1_q.poison[4*t1_q.beat + k] & t1_touched[k] & ~t1_full[k]) ? 8'h03 : 8'h00);
  end

  // Write-back beats write their dirty bytes, buffered writes every word
  // with an enabled byte, reads nothing.
  always_comb begin
    t1_wdata = t1_cache ? wb_rd_data : data_rd_data;
    t1_wmask = '1;
    if (t1_cache) begin
      t1_wmask = ~t1_dirty;
    end else if (t1_wbuf) begin
      for (int i = 0; i < 32; i++) begin
        t1_wmask[i] = ~t1_touched[i / 8];
      end
    end
  end

  // First-beat registers
  assign wb_dirty_load  = t1_valid_q & t1_cache & ~t1_q.beat;
  assign low_check_load = t1_valid_q & t1_wbuf & ~t1_q.beat;

  iecc_clk_gate u_wb_dirty_gate (
    .clk       (clk),
    .enable    (wb_dirty_load),
    .test_en   (test_en),
    .gated_clk (wb_dirty_clk)
  );

  always_ff @(posedge wb_dirty_clk) begin
    wb_dirty_q <= wb_rd_dirty[63:32];
  end

  iecc_clk_gate u_low_check_gate (
    .clk       (clk),
    .enable    (low_check_load),
    .test_en   (test_en),
    .gated_clk (low_check_clk)
  );

  always_ff @(posedge low_check_clk) begin
    low_check_q   <= t1_check;
    low_touched_q <= t1_touched;
  end

  // ---------------------------------------------------------------------------
  // Check update
  // ---------------------------------------------------------------------------

  // A new update goes to the port register when that is free, else to the
  // spare place, which moves up when the port register is granted
  assign upd_new    = t1_valid_q & t1_wbuf & t1_q.beat;
  assign upd_free   = ~upd_valid_q | upd_ready;
  assign upd_load   = upd_free & (spare_valid_q | upd_new);
  assign spare_load = upd_new & (spare_valid_q | ~upd_free);

  always_ff @(posedge clk) begin
    if (rst) begin
      upd_valid_q   <= 1'b0;
      spare_valid_q <= 1'b0;
    end else if (upd_free) begin
      upd_valid_q   <= spare_valid_q | upd_new;
      spare_valid_q <= spare_valid_q & upd_new;
    end else begin
      spare_valid_q <= spare_valid_q | upd_new;
    end
  end

  iecc_clk_gate u_upd_gate (
    .clk       (clk),
    .enable    (upd_load),
    .test_en   (test_en),
    .gated_clk (upd_clk)
  );

  always_ff @(posedge upd_clk) begin
    if (spare_valid_q) begin
      upd_entry    <= spare_entry_q;
      upd_word     <= spare_word_q;
      upd_data     <= spare_data_q;
      upd_mask     <= spare_mask_q;
      upd_hazard_q <= spare_hazard_q;
      upd_slot_q   <= spare_slot_q;
    end else begin
      upd_entry    <= t1_q.entry;
      upd_word     <= t1_q.word;
      upd_data     <= {t1_check, low_check_q};
      upd_mask     <= {t1_touched, low_touched_q};
      upd_hazard_q <= t1_q.hazard;
      upd_slot_q   <= t1_q.slot;
    end
  end

  iecc_clk_gate u_spare_gate (
    .clk       (clk),
    .enable    (spare_load),
    .test_en   (test_en),
    .gated_clk (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_entry_q  <= t1_q.entry;
    spare_word_q   <= t1_q.word;
    spare_data_q   <= {t1_check, low_check_q};
    spare_mask_q   <= {t1_touched, low_touched_q};
    spare_hazard_q <= t1_q.hazard;
    spare_slot_q   <= t1_q.slot;
  end

  assign upd_valid   = upd_valid_q;
  assign done_valid  = upd_valid_q & upd_ready;
  assign done_hazard = upd_hazard_q;
  assign done_slot   = upd_slot_q;

  // ---------------------------------------------------------------------------
  // Output queue and port
  // ---------------------------------------------------------------------------

  assign ds_cmd_valid = head_valid_q & ~rst & ~fc_block;
  assign taken        = ds_cmd_valid & ds_cmd_ready;
  assign head_free    = ~head_valid_q | taken;

  // Places fill in order head, skid, tail
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      tail_valid_q <= 1'b0;
    end else if (head_free) begin
      head_valid_q <= skid_valid_q | t1_valid_q;
      skid_valid_q <= tail_valid_q | (skid_valid_q & t1_valid_q);
      tail_valid_q <= tail_valid_q & t1_valid_q;
    end else begin
      skid_valid_q <= skid_valid_q | t1_valid_q;
      tail_valid_q <= tail_valid_q | (skid_valid_q & t1_valid_q);
    end
  end

  // Queue place gates
  assign head_load = head_free & (skid_valid_q | t1_valid_q);
  assign skid_load = head_free ? (skid_valid_q & (tail_valid_q | t1_valid_q)) : (~skid_valid_q & t1_valid_q);
  assign tail_load = t1_valid_q & (head_free ? tail_valid_q : (skid_valid_q & ~tail_valid_q));

  iecc_clk_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .test_en   (test_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (skid_valid_q) begin
      head_cmd_q   <= skid_cmd_q;
      head_wdata_q <= skid_wdata_q;
      head_wmask_q <= skid_wmask_q;
    end else begin
      head_cmd_q   <= t1_q.command;
      head_wdata_q <= t1_wdata;
      head_wmask_q <= t1_wmask;
    end
  end

  iecc_clk_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .test_en   (test_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    if (tail_valid_q) begin
      skid_cmd_q   <= tail_cmd_q;
      skid_wdata_q <= tail_wdata_q;
      skid_wmask_q <= tail_wmask_q;
    end else begin
      skid_cmd_q   <= t1_q.command;
      skid_wdata_q <= t1_wdata;
      skid_wmask_q <= t1_wmask;
    end
  end

  iecc_clk_gate u_tail_gate (
    .clk       (clk),
    .enable    (tail_load),
    .test_en   (test_en),
    .gated_clk (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail_cmd_q   <= t1_q.command;
    tail_wdata_q <= t1_wdata;
    tail_wmask_q <= t1_wmask;
  end

  assign ds_cmd   = head_cmd_q;
  assign ds_wdata = head_wdata_q;
  assign ds_wmask = head_wmask_q;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(t1_valid_q && tail_valid_q && !head_free))
        else $error("downstream queue overrun");
      assert (!(upd_new && spare_valid_q && !upd_free))
        else $error("check update overrun");
      assert (!(tail_valid_q && !skid_valid_q) && !(spare_valid_q && !upd_valid_q))
        else $error("queue place out of order");
      assert (!(data_rd_valid && merge_be_rd_valid))
        else $error("byte-enable read port granted twice");
    end
  end

endmodule
