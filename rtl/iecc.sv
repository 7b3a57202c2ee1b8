// =============================================================================
// iecc.sv: inline-ECC carve-out translator top level
// =============================================================================

module iecc
  import iecc_pkg::*;
#(
  parameter int CC_ENTRIES = 64
) (
  input  logic         ck_hi,
  input  logic         ck_lo,
  input  logic         hclk,
  input  logic         scan_clk,
  input  logic         rst_n,
  input  logic         hresetn,

  input  logic         us_req_valid,
  output logic         us_req_ready,
  input  logic [63:0]  us_req_cmd,
  input  logic [255:0] us_req_data,
  input  logic [31:0]  us_req_be,

  output logic         us_rsp_valid,
  input  logic         us_rsp_ready,
  output logic [255:0] us_rsp_data,
  output logic [7:0]   us_rsp_tag,
  output logic [1:0]   us_rsp_err,
  output logic         us_rsp_last,

  input  logic         ds_rsp_valid,
  input  logic [255:0] ds_rsp_data,

  output logic         ds_cmd_valid,
  input  logic         ds_cmd_ready,
  output logic [26:0]  ds_cmd,
  output logic [255:0] ds_wdata,
  output logic [31:0]  ds_wmask,

  input  logic         fc_req,
  input  logic         fc_lo,
  output logic         fc_ack,

  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,

  output logic         irq,

  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int HB = $clog2(HAZARD_ENTRIES);

  // Clocks and resets
  logic                  ctl_clk;
  logic                  hclk_root;
  logic                  ctl_rst;
  logic                  fc_block;
  logic                  rate_lo;

  // Registers
  logic                  quiet_active;
  logic                  flush_start;
  logic                  flush_busy;
  logic [3:0]            err_ce;
  logic [3:0]            err_ue;
  logic [31:0]           err_syndrome;
  logic                  err_beat;
  logic [25:0]           err_addr;
  logic                  err_write;
  logic                  range_err;
  logic [25:0]           range_addr;
  logic                  range_write;

  // Request intake
  logic                  wbuf_fill_valid;
  logic [5:0]            wbuf_fill_slot;
  logic                  wbuf_fill_beat;
  logic [255:0]          wbuf_fill_data;
  logic [31:0]           wbuf_fill_be;
  logic                  wbuf_claim;
  logic                  merge_due;
  logic                  drop_valid;
  logic [5:0]            drop_slot;
  logic                  done_valid;
  logic [HB-1:0]         done_hazard;
  logic [5:0]            done_slot;
  logic                  map_in_valid;
  logic [25:0]           map_in_index;
  logic [10:0]           map_in_side;
  logic [6:0]            queued_count;
  logic                  map_out_valid;
  logic [36:0]           map_out_side;
  logic [3:0]            map_out_bank;
  logic [16:0]           map_out_row;
  logic [4:0]            map_out_col;
  logic                  map_out_range;
  request_t              queue_push;
  logic                  head_valid;
  logic [63:0]           head_data;
  logic                  queue_pop;

  // Scheduler and check cache
  logic [ID_BITS-1:0]    lookup_id;
  logic [2:0]            lookup_word;
  logic [3:0]            way_hit;
  logic [3:0]            way_read_pinned;
  logic [3:0]            way_pin_full;
  logic [3:0]            way_filled;
  logic [3:0]            way_fill_pending;
  logic [1:0]            victim_way;
  logic                  victim_ok;
  logic                  victim_valid;
  logic                  victim_dirty;
  logic [ID_BITS-1:0]    victim_id;
  logic                  entry_touch;
  logic                  entry_read;
  logic                  entry_alloc;
  logic                  entry_fetch;
  logic                  entry_clean;
  logic [ENTRY_BITS-1:0] entry_select;
  logic [ID_BITS-1:0]    entry_id;
  logic [2:0]            entry_word;
  logic                  flush_candidate;
  logic [ENTRY_BITS-1:0] flush_entry;
  logic [ID_BITS-1:0]    flush_id;
  logic                  any_dirty;
  logic                  cache_ready;
  logic                  dirty_check_request;
  logic [ENTRY_BITS-1:0] dirty_check_entry;
  logic                  dirty_check_grant;
  logic [63:0]           dirty_mask;

  // Return path
  logic                  slot_valid;
  slot_info_t            slot_info;
  logic                  return_idle;
  logic [1:0]            credit_return;
  logic                  rmw_done_valid;
  logic [5:0]            rmw_done_slot;
  logic [7:0]            rmw_done_ue;
  logic                  mb_wr_valid;
  logic [6:0]            mb_wr_row;
  logic [255:0]          mb_wr_data;
  logic                  mb_rd_valid;
  logic [6:0]            mb_rd_row;
  logic [255:0]          mb_rd_data;
  logic                  cache_rd_valid;
  logic [ENTRY_BITS-1:0] cache_rd_entry;
  logic [2:0]            cache_rd_word;
  logic [63:0]           cache_word;
  logic                  fill_valid;
  logic [ENTRY_BITS-1:0] fill_entry;
  logic                  fill_beat;
  logic [255:0]          fill_data;
  logic                  unpin_valid;
  logic [ENTRY_BITS-1:0] unpin_entry;
  logic [ENTRY_BITS-1:0] tag_entry;
  logic [ID_BITS-1:0]    tag_id;
  logic                  merge_valid;
  logic [5:0]            merge_slot;
  logic                  merge_beat;
  logic [255:0]          merge_data;
  logic [255:0]          merge_mask;
  logic                  merge_be_rd_valid;
  logic [5:0]            merge_be_rd_slot;
  logic [63:0]           be_rd_data;

  // Write path
  logic                  xfer_valid;
  transfer_t             xfer;
  logic                  xfer_ready;
  logic                  wpath_idle;
  logic                  data_rd_valid;
  logic [5:0]            data_rd_slot;
  logic                  data_rd_beat;
  logic [255:0]          data_rd_data;
  logic                  issue_be_rd_valid;
  logic [5:0]            issue_be_rd_slot;
  logic                  wb_rd_request;
  logic [ENTRY_BITS-1:0] wb_rd_entry;
  logic                  wb_rd_beat;
  logic                  wb_rd_grant;
  logic [255:0]          wb_rd_data;
  logic                  upd_valid;
  logic [ENTRY_BITS-1:0] upd_entry;
  logic [2:0]            upd_word;
  logic [63:0]           upd_data;
  logic [7:0]            upd_mask;
  logic                  upd_ready;

  // ---------------------------------------------------------------------------
  // Clocks, resets and registers
  // ---------------------------------------------------------------------------

  iecc_clk_ctrl u_clk_ctrl (
    .ck_hi     (ck_hi),
    .ck_lo     (ck_lo),
    .hclk      (hclk),
    .scan_clk  (scan_clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .fc_req    (fc_req),
    .fc_lo     (fc_lo),
    .ctl_clk   (ctl_clk),
    .hclk_root (hclk_root),
    .ctl_rst   (ctl_rst),
    .fc_block  (fc_block),
    .rate_lo   (rate_lo),
    .fc_ack    (fc_ack)
  );

  iecc_regs u_regs (
    .hclk         (hclk_root),
    .hresetn      (hresetn),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .irq          (irq),
    .ctl_clk      (ctl_clk),
    .ctl_rst      (ctl_rst),
    .rate_lo      (rate_lo),
    .flush_busy   (flush_busy),
    .err_ce       (err_ce),
    .err_ue       (err_ue),
    .err_syndrome (err_syndrome),
    .err_beat     (err_beat),
    .err_addr     (err_addr),
    .err_write    (err_write),
    .range_err    (range_err),
    .range_addr   (range_addr),
    .range_write  (range_write),
    .quiet_active (quiet_active),
    .flush_start  (flush_start),
    .test_en      (scan_en)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Request intake
  // ---------------------------------------------------------------------------

  iecc_req_in u_req_in (
    .clk           (ctl_clk),
    .rst           (ctl_rst),
    .test_en       (scan_en),
    .fc_block      (fc_block),
    .us_req_valid  (us_req_valid),
    .us_req_ready  (us_req_ready),
    .us_req_cmd    (us_req_cmd),
    .us_req_data   (us_req_data),
    .us_req_be     (us_req_be),
    .wbuf_wr_valid (wbuf_fill_valid),
    .wbuf_wr_slot  (wbuf_fill_slot),
    .wbuf_wr_beat  (wbuf_fill_beat),
    .wbuf_wr_data  (wbuf_fill_data),
    .wbuf_wr_be    (wbuf_fill_be),
    .wbuf_claim    (wbuf_claim),
    .merge_due     (merge_due),
    .drop_valid    (drop_valid),
    .drop_slot     (drop_slot),
    .done_valid    (done_valid),
    .done_slot     (done_slot),
    .map_valid     (map_in_valid),
    .map_index     (map_in_index),
    .map_side      (map_in_side),
    .queued_count  (queued_count),
    .queue_pop     (queue_pop)
  );

  iecc_mapper #(
    .SIDE_WIDTH (37)
  ) u_mapper (
    .clk            (ctl_clk),
    .rst            (ctl_rst),
    .advance        (1'b1),
    .in_valid       (map_in_valid),
    .in_index       (map_in_index),
    .in_side        ({map_in_index, map_in_side}),
    .out_valid      (map_out_valid),
    .out_side       (map_out_side),
    .out_bank       (map_out_bank),
    .out_row        (map_out_row),
    .out_col        (map_out_col),
    .out_check_col  (),
    .out_check_word (),
    .out_range      (map_out_range)
  );

  // An out-of-range request keeps its granule index for the log
  always_comb begin
    queue_push         = '0;
    queue_push.range   = map_out_range;
    queue_push.empty   = map_out_side[10];
    queue_push.partial = map_out_side[9];
    queue_push.write   = map_out_side[8];
    queue_push.tag     = map_out_side[7:0];
    queue_push.address = map_out_range ? map_out_side[36:11] : {map_out_row, map_out_bank, map_out_col};
  end

  iecc_req_queue u_req_queue (
    .clk        (ctl_clk),
    .rst        (ctl_rst),
    .test_en    (scan_en),
    .push_valid (map_out_valid),
    .push_data  (queue_push),
    .head_valid (head_valid),
    .head_data  (head_data),
    .pop        (queue_pop)
  );

  iecc_wbuf u_wbuf (
    .clk               (ctl_clk),
    .rst               (ctl_rst),
    .test_en           (scan_en),
    .fill_valid        (wbuf_fill_valid),
    .fill_slot         (wbuf_fill_slot),
    .fill_beat         (wbuf_fill_beat),
    .fill_data         (wbuf_fill_data),
    .fill_be           (wbuf_fill_be),
    .merge_valid       (merge_valid),
    .merge_slot        (merge_slot),
    .merge_beat        (merge_beat),
    .merge_data        (merge_data),
    .merge_mask        (merge_mask),
    .data_rd_valid     (data_rd_valid),
    .data_rd_slot      (data_rd_slot),
    .data_rd_beat      (data_rd_beat),
    .data_rd_data      (data_rd_data),
    .merge_be_rd_valid (merge_be_rd_valid),
    .merge_be_rd_slot  (merge_be_rd_slot),
    .issue_be_rd_valid (issue_be_rd_valid),
    .issue_be_rd_slot  (issue_be_rd_slot),
    .be_rd_data        (be_rd_data)
  );

  // ---------------------------------------------------------------------------
  // Scheduler and check cache
  // ---------------------------------------------------------------------------

  iecc_sched #(
    .CC_ENTRIES (CC_ENTRIES)
  ) u_sched (
    .clk              (ctl_clk),
    .rst              (ctl_rst),
    .test_en          (scan_en),
    .head_valid       (head_valid),
    .head_data        (head_data),
    .pop              (queue_pop),
    .queued_count     (queued_count),
    .flush_start      (flush_start),
    .flush_busy       (flush_busy),
    .range_err        (range_err),
    .range_addr       (range_addr),
    .range_write      (range_write),
    .drop_valid       (drop_valid),
    .drop_slot        (drop_slot),
    .lookup_id        (lookup_id),
    .lookup_word      (lookup_word),
    .way_hit          (way_hit),
    .way_read_pinned  (way_read_pinned),
    .way_pin_full     (way_pin_full),
    .way_filled       (way_filled),
    .way_fill_pending (way_fill_pending),
    .victim_way       (victim_way),
    .victim_ok        (victim_ok),
    .victim_valid     (victim_valid),
    .victim_dirty     (victim_dirty),
    .victim_id        (victim_id),
    .entry_touch      (entry_touch),
    .entry_read       (entry_read),
    .entry_alloc      (entry_alloc),
    .entry_fetch      (entry_fetch),
    .entry_clean      (entry_clean),
    .entry_select     (entry_select),
    .entry_id         (entry_id),
    .entry_word       (entry_word),
    .flush_candidate  (flush_candidate),
    .flush_entry      (flush_entry),
    .flush_id         (flush_id),
    .any_dirty           (any_dirty),
    .cache_ready         (cache_ready),
    .dirty_check_request (dirty_check_request),
    .dirty_check_entry   (dirty_check_entry),
    .dirty_check_grant   (dirty_check_grant),
    .dirty_mask          (dirty_mask),
    .slot_valid       (slot_valid),
    .slot_info        (slot_info),
    .return_idle      (return_idle),
    .credit_return    (credit_return),
    .rmw_done_valid   (rmw_done_valid),
    .rmw_done_slot    (rmw_done_slot),
    .rmw_done_ue      (rmw_done_ue),
    .xfer_valid       (xfer_valid),
    .xfer             (xfer),
    .xfer_ready       (xfer_ready),
    .done_valid       (done_valid),
    .done_hazard      (done_hazard),
    .wpath_idle       (wpath_idle)
  );

  iecc_ccache #(
    .CC_ENTRIES (CC_ENTRIES)
  ) u_ccache (
    .clk              (ctl_clk),
    .rst              (ctl_rst),
    .test_en          (scan_en),
    .lookup_id        (lookup_id),
    .lookup_word      (lookup_word),
    .way_hit          (way_hit),
    .way_read_pinned  (way_read_pinned),
    .way_pin_full     (way_pin_full),
    .way_filled       (way_filled),
    .way_fill_pending (way_fill_pending),
    .victim_way       (victim_way),
    .victim_ok        (victim_ok),
    .victim_valid     (victim_valid),
    .victim_dirty     (victim_dirty),
    .victim_id        (victim_id),
    .entry_touch      (entry_touch),
    .entry_read       (entry_read),
    .entry_alloc      (entry_alloc),
    .entry_fetch      (entry_fetch),
    .entry_clean      (entry_clean),
    .entry_select     (entry_select),
    .entry_id         (entry_id),
    .entry_word       (entry_word),
    .flush_candidate  (flush_candidate),
    .flush_entry      (flush_entry),
    .flush_id         (flush_id),
    .any_dirty           (any_dirty),
    .cache_ready         (cache_ready),
    .dirty_check_request (dirty_check_request),
    .dirty_check_entry   (dirty_check_entry),
    .dirty_check_grant   (dirty_check_grant),
    .rd_valid         (cache_rd_valid),
    .rd_entry         (cache_rd_entry),
    .rd_word          (cache_rd_word),
    .rd_check         (cache_word),
    .fill_valid       (fill_valid),
    .fill_entry       (fill_entry),
    .fill_beat        (fill_beat),
    .fill_data        (fill_data),
    .unpin_valid      (unpin_valid),
    .unpin_entry      (unpin_entry),
    .tag_entry        (tag_entry),
    .tag_id           (tag_id),
    .upd_valid        (upd_valid),
    .upd_entry        (upd_entry),
    .upd_word         (upd_word),
    .upd_data         (upd_data),
    .upd_mask         (upd_mask),
    .upd_ready        (upd_ready),
    .wb_rd_request    (wb_rd_request),
    .wb_rd_entry      (wb_rd_entry),
    .wb_rd_beat       (wb_rd_beat),
    .wb_rd_grant      (wb_rd_grant),
    .wb_rd_data       (wb_rd_data),
    .dirty_mask       (dirty_mask)
  );

  // ---------------------------------------------------------------------------
  // Return and write paths
  // ---------------------------------------------------------------------------

  iecc_merge u_merge (
    .clk      (ctl_clk),
    .rst      (ctl_rst),
    .test_en  (scan_en),
    .wr_valid (mb_wr_valid),
    .wr_row   (mb_wr_row),
    .wr_data  (mb_wr_data),
    .rd_valid (mb_rd_valid),
    .rd_row   (mb_rd_row),
    .rd_data  (mb_rd_data)
  );

  iecc_rpath u_rpath (
    .clk               (ctl_clk),
    .rst               (ctl_rst),
    .test_en           (scan_en),
    .quiet_active      (quiet_active),
    .fc_block          (fc_block),
    .ds_rsp_valid      (ds_rsp_valid),
    .ds_rsp_data       (ds_rsp_data),
    .us_rsp_valid      (us_rsp_valid),
    .us_rsp_ready      (us_rsp_ready),
    .us_rsp_data       (us_rsp_data),
    .us_rsp_tag        (us_rsp_tag),
    .us_rsp_err        (us_rsp_err),
    .us_rsp_last       (us_rsp_last),
    .slot_valid        (slot_valid),
    .slot_info         (slot_info),
    .return_idle       (return_idle),
    .credit_return     (credit_return),
    .rmw_done_valid    (rmw_done_valid),
    .rmw_done_slot     (rmw_done_slot),
    .rmw_done_ue       (rmw_done_ue),
    .mb_wr_valid       (mb_wr_valid),
    .mb_wr_row         (mb_wr_row),
    .mb_wr_data        (mb_wr_data),
    .mb_rd_valid       (mb_rd_valid),
    .mb_rd_row         (mb_rd_row),
    .mb_rd_data        (mb_rd_data),
    .cache_rd_valid    (cache_rd_valid),
    .cache_rd_entry    (cache_rd_entry),
    .cache_rd_word     (cache_rd_word),
    .cache_word        (cache_word),
    .fill_valid        (fill_valid),
    .fill_entry        (fill_entry),
    .fill_beat         (fill_beat),
    .fill_data         (fill_data),
    .unpin_valid       (unpin_valid),
    .unpin_entry       (unpin_entry),
    .tag_entry         (tag_entry),
    .tag_id            (tag_id),
    .merge_valid       (merge_valid),
    .merge_slot        (merge_slot),
    .merge_beat        (merge_beat),
    .merge_data        (merge_data),
    .merge_mask        (merge_mask),
    .merge_be_rd_valid (merge_be_rd_valid),
    .merge_be_rd_slot  (merge_be_rd_slot),
    .be_rd_data        (be_rd_data),
    .wbuf_claim        (wbuf_claim),
    .merge_due         (merge_due),
    .err_ce            (err_ce),
    .err_ue            (err_ue),
    .err_syndrome      (err_syndrome),
    .err_beat          (err_beat),
    .err_addr          (err_addr),
    .err_write         (err_write)
  );

  iecc_wpath u_wpath (
    .clk               (ctl_clk),
    .rst               (ctl_rst),
    .test_en           (scan_en),
    .fc_block          (fc_block),
    .quiet_active      (quiet_active),
    .xfer_valid        (xfer_valid),
    .xfer              (xfer),
    .xfer_ready        (xfer_ready),
    .idle              (wpath_idle),
    .data_rd_valid     (data_rd_valid),
    .data_rd_slot      (data_rd_slot),
    .data_rd_beat      (data_rd_beat),
    .data_rd_data      (data_rd_data),
    .be_rd_valid       (issue_be_rd_valid),
    .be_rd_slot        (issue_be_rd_slot),
    .merge_be_rd_valid (merge_be_rd_valid),
    .be_rd_data        (be_rd_data),
    .wb_rd_request     (wb_rd_request),
    .wb_rd_entry       (wb_rd_entry),
    .wb_rd_beat        (wb_rd_beat),
    .wb_rd_grant       (wb_rd_grant),
    .wb_rd_data        (wb_rd_data),
    .wb_rd_dirty       (dirty_mask),
    .upd_valid         (upd_valid),
    .upd_entry         (upd_entry),
    .upd_word          (upd_word),
    .upd_data          (upd_data),
    .upd_mask          (upd_mask),
    .upd_ready         (upd_ready),
    .done_valid        (done_valid),
    .done_hazard       (done_hazard),
    .done_slot         (done_slot),
    .ds_cmd_valid      (ds_cmd_valid),
    .ds_cmd_ready      (ds_cmd_ready),
    .ds_cmd            (ds_cmd),
    .ds_wdata          (ds_wdata),
    .ds_wmask          (ds_wmask)
  );

endmodule
