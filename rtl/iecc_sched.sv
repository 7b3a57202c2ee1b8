// =============================================================================
// iecc_sched.sv: request dispatch, hazards and downstream issue
// =============================================================================

module iecc_sched
  import iecc_pkg::*;
#(
  parameter int CC_ENTRIES = 64
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              test_en,

  input  logic                              head_valid,
  input  logic [63:0]                       head_data,
  output logic                              pop,
  input  logic [6:0]                        queued_count,

  input  logic                              flush_start,
  output logic                              flush_busy,

  output logic                              range_err,
  output logic [25:0]                       range_addr,
  output logic                              range_write,
  output logic                              drop_valid,
  output logic [5:0]                        drop_slot,

  output logic [ID_BITS-1:0]                lookup_id,
  output logic [2:0]                        lookup_word,
  input  logic [3:0]                        way_hit,
  input  logic [3:0]                        way_read_pinned,
  input  logic [3:0]                        way_pin_full,
  input  logic [3:0]                        way_filled,
  input  logic [3:0]                        way_fill_pending,
  input  logic [1:0]                        victim_way,
  input  logic                              victim_ok,
  input  logic                              victim_valid,
  input  logic                              victim_dirty,
  input  logic [ID_BITS-1:0]                victim_id,
  output logic                              entry_touch,
  output logic                              entry_read,
  output logic                              entry_alloc,
  output logic                              entry_fetch,
  output logic                              entry_clean,
  output logic [ENTRY_BITS-1:0]             entry_select,
  output logic [ID_BITS-1:0]                entry_id,
  output logic [2:0]                        entry_word,
  input  logic                              flush_candidate,
  input  logic [ENTRY_BITS-1:0]             flush_entry,
  input  logic [ID_BITS-1:0]                flush_id,
  input  logic                              any_dirty,
  input  logic                              cache_ready,
  output logic                              dirty_check_request,
  output logic [ENTRY_BITS-1:0]             dirty_check_entry,
  input  logic                              dirty_check_grant,
  input  logic [63:0]                       dirty_mask,

  output logic                              slot_valid,
  output slot_info_t                        slot_info,
  input  logic                              return_idle,
  input  logic [1:0]                        credit_return,
  input  logic                              rmw_done_valid,
  input  logic [5:0]                        rmw_done_slot,
  input  logic [7:0]                        rmw_done_ue,

  output logic                              xfer_valid,
  output transfer_t                         xfer,
  input  logic                              xfer_ready,
  input  logic                              done_valid,
  input  logic [$clog2(HAZARD_ENTRIES)-1:0] done_hazard,
  input  logic                              wpath_idle
);

  localparam int HB       = $clog2(HAZARD_ENTRIES);
  localparam int SET_BITS = $clog2(CC_ENTRIES / 4);

  // A job is one request's downstream work: an optional write-back of the
  // victim, then a data read with an optional check read, or a data write
  typedef struct packed {
    logic                  wb;
    logic [ENTRY_BITS-1:0] wb_entry;
    logic [ID_BITS-1:0]    wb_id;
    logic                  main;
    logic                  write;
    logic [25:0]           address;
    logic                  check;
    logic [5:0]            slot;
    logic [ENTRY_BITS-1:0] entry;
    logic [HB-1:0]         hazard;
    logic [7:0]            poison;
  } job_t;

  typedef enum logic [1:0] {
    DISPATCH_LOOKUP = 2'd0,
    DISPATCH_DECIDE = 2'd1,
    DISPATCH_DIRTY  = 2'd2
  } dispatch_t;

  typedef enum logic [2:0] {
    FLUSH_IDLE   = 3'd0,
    FLUSH_DRAIN  = 3'd1,
    FLUSH_SETTLE = 3'd2,
    FLUSH_SWEEP  = 3'd3,
    FLUSH_FINISH = 3'd4
  } flush_t;

  localparam logic [1:0] HAZARD_READING = 2'd0;
  localparam logic [1:0] HAZARD_MERGED  = 2'd1;
  localparam logic [1:0] HAZARD_WRITING = 2'd2;

  // Head request
  request_t              request;
  logic                  kind_read;
  logic                  kind_whole;
  logic                  kind_rmw;
  logic                  kind_empty;
  logic                  uses_cache;
  logic                  takes_credit;
  logic                  takes_hazard;
  logic [2:0]            word;

  // Lookup registers
  dispatch_t             phase_q;
  logic [3:0]            hit4_q;
  logic [3:0]            read_pinned4_q;
  logic [3:0]            pin_full4_q;
  logic [3:0]            filled4_q;
  logic [3:0]            pending4_q;
  logic [1:0]            victim_way_q;
  logic                  hit_q;
  logic [1:0]            way_q;
  logic                  read_pinned_q;
  logic                  pin_full_q;
  logic                  filled_q;
  logic                  pending_q;
  logic                  victim_ok_q;
  logic                  victim_dirty_q;
  logic [ID_BITS-1:0]    victim_id_q;
  logic [ID_BITS-1:0]    id_q;
  logic [1:0]            hit_way;
  logic [ENTRY_BITS-1:0] entry;

  // Decision
  logic                  dispatch_open;
  logic                  hazard_hit;
  logic                  cache_ok;
  logic                  ready;
  logic                  needs_dirty_check;
  logic                  writeback_queued;
  logic                  go;
  logic                  fetch;
  logic                  word_dirty;
  logic [6:0]            credits_q;

  // Hazard table
  logic [HAZARD_ENTRIES-1:0] hazard_valid_q;
  logic [HAZARD_ENTRIES-1:0][ENTRY_BITS-1:0] hazard_entry_q;
  logic [HAZARD_ENTRIES-1:0][2:0] hazard_word_q;
  logic [HAZARD_ENTRIES-1:0][5:0] hazard_slot_q;
  logic [HAZARD_ENTRIES-1:0][25:0] hazard_address_q;
  logic [HAZARD_ENTRIES-1:0][1:0] hazard_state_q;
  logic [HAZARD_ENTRIES-1:0][7:0] hazard_ue_q;
  logic                      hazard_space;
  logic [HB-1:0]             hazard_free;
  logic                      merged_any;
  logic [HB-1:0]             merged_pick;

  // Job queue and issue
  job_t                  new_job;
  job_t [1:0]            job_q;
  job_t                  job_next [2];
  logic [1:0]            job_load;
  logic [1:0]            job_count_q;
  logic                  job_push;
  logic                  job_pop;
  job_t                  cur_q;
  logic                  cur_valid_q;
  logic [1:0]            step_q;
  logic                  last_step;
  logic                  advance;
  logic                  load_free;
  logic                  load_rmw;
  logic                  load_flush;
  logic                  load_queue;
  job_t                  load_job;

  // Flush
  flush_t                flush_q;
  logic [6:0]            remaining_q;

  // ---------------------------------------------------------------------------
  // Head request
  // ---------------------------------------------------------------------------

  assign request      = request_t'(head_data);
  assign kind_empty   = request.write & ~request.range & request.empty;
  assign kind_whole   = request.write & ~request.range & ~request.empty & ~request.partial;
  assign kind_rmw     = request.write & ~request.range & ~request.empty & request.partial;
  assign kind_read    = ~request.write & ~request.range;
  assign uses_cache   = kind_read | kind_whole | kind_rmw;
  assign takes_credit = kind_read | kind_rmw | (request.range & ~request.write);
  assign takes_hazard = kind_whole | kind_rmw;
  assign word         = request.address[2:0];
  assign lookup_id    = check_id(request.address);
  assign lookup_word  = word;

  // ---------------------------------------------------------------------------
  // Lookup
  // ---------------------------------------------------------------------------

  assign dispatch_open = cache_ready & ((flush_q == FLUSH_IDLE) | ((flush_q == FLUSH_DRAIN) & (remaining_q != '0)));

  always_ff @(posedge clk) begin
    if (phase_q == DISPATCH_LOOKUP) begin
      hit4_q         <= way_hit;
      read_pinned4_q <= way_read_pinned;
      pin_full4_q    <= way_pin_full;
      filled4_q      <= way_filled;
      pending4_q     <= way_fill_pending;
      victim_way_q   <= victim_way;
      victim_ok_q    <= victim_ok;
      victim_dirty_q <= victim_valid & victim_dirty;
      victim_id_q    <= victim_id;
      id_q           <= lookup_id;
    end
  end

  // ---------------------------------------------------------------------------
  // Decision
  // ---------------------------------------------------------------------------

  // At most one way hits
  assign hit_way       = {hit4_q[3] | hit4_q[2], hit4_q[3] | hit4_q[1]};
  assign hit_q         = |hit4_q;
  assign way_q         = hit_q ? hit_way : victim_way_q;
  assign read_pinned_q = |(hit4_q & read_pinned4_q);
  assign pin_full_q    = |(hit4_q & pin_full4_q);
  assign filled_q      = |(hit4_q & filled4_q);
  assign pending_q     = |(hit4_q & pending4_q);

  assign entry = ENTRY_BITS'({id_q[SET_BITS-1:0], way_q});

  always_comb begin
    hazard_hit = 1'b0;
    for (int i = 0; i < HAZARD_ENTRIES; i++) begin
      if (hazard_valid_q[i] && hazard_entry_q[i] == entry && hazard_word_q[i] == word) begin
        hazard_hit = 1'b1;
      end
    end
  end

  // A hit waits for a pending write to its granule. A whole-word write also
  // waits while a read of its granule has not yet taken its check bytes,
  // because its new check bytes can reach the cache before that read
  // decodes. Pins of other granules only keep the entry from eviction. A miss
  // needs an unpinned way.
  assign cache_ok = hit_q ? (~pin_full_q & ~hazard_hit & ~(kind_whole & read_pinned_q)) : victim_ok_q;

  // An out-of-range read waits until no read is outstanding downstream, so
  // that it never stands between two reads in the return order
  assign ready = (~uses_cache | (cache_ok & (job_count_q != 2'd2)))
               & (~takes_credit | (credits_q != '0))
               & (~takes_hazard | hazard_space)
               & (~request.range | request.write | return_idle);

  // A hit on an entry that is neither filled nor being filled fetches the
  // check granule unless all eight check bytes of its word are dirty, which
  // takes one more cycle to read the dirty mask. The mask still holds the
  // previous owner's bits until the write-back of that owner has read it, so
  // the check waits for a write-back of the entry still in the job queue.
  always_comb begin
    writeback_queued = cur_valid_q & cur_q.wb & (step_q == 2'd0) & (cur_q.wb_entry == entry);
    for (int i = 0; i < 2; i++) begin
      if (2'(i) < job_count_q && job_q[i].wb && job_q[i].wb_entry == entry) begin
        writeback_queued = 1'b1;
      end
    end
  end

  assign needs_dirty_check   = hit_q & (kind_read | kind_rmw) & ~filled_q & ~pending_q;
  assign dirty_check_request = (phase_q == DISPATCH_DECIDE) & head_valid & ready & needs_dirty_check & ~writeback_queued;
  assign dirty_check_entry   = entry;
  assign word_dirty          = &dirty_mask[8*word +: 8];

  always_comb begin
    go    = 1'b0;
    fetch = 1'b0;
    if (phase_q == DISPATCH_DECIDE && head_valid && ready && !needs_dirty_check) begin
      go    = 1'b1;
      fetch = (kind_read | kind_rmw) & (~hit_q | (~filled_q & ~pending_q));
    end else if (phase_q == DISPATCH_DIRTY) begin
      go    = 1'b1;
      fetch = ~word_dirty;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_q <= DISPATCH_LOOKUP;
    end else begin
      case (phase_q)
        DISPATCH_LOOKUP: begin
          if (head_valid && dispatch_open) begin
            phase_q <= DISPATCH_DECIDE;
          end
        end
        DISPATCH_DECIDE: begin
          if (dirty_check_request && dirty_check_grant) begin
            phase_q <= DISPATCH_DIRTY;
          end else begin
            phase_q <= DISPATCH_LOOKUP;
          end
        end
        default: begin
          phase_q <= DISPATCH_LOOKUP;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Dispatch actions
  // ---------------------------------------------------------------------------

  assign pop = go;

  assign range_err   = go & request.range;
  assign range_addr  = request.address;
  assign range_write = request.write;
  assign drop_valid  = go & (kind_empty | (request.range & request.write));
  assign drop_slot   = request.tag[5:0];

  assign entry_touch  = go & uses_cache;
  assign entry_read   = go & kind_read;
  assign entry_alloc  = go & uses_cache & ~hit_q;
  assign entry_fetch  = go & fetch;
  assign entry_clean  = load_flush;
  assign entry_select = entry;
  assign entry_id     = id_q;
  assign entry_word   = word;

  assign slot_valid = go & takes_credit;

  always_comb begin
    slot_info       = '0;
    slot_info.kind  = request.range ? KIND_RANGE : (kind_rmw ? KIND_RMW : KIND_READ);
    slot_info.check = fetch;
    slot_info.entry = entry;
    slot_info.word  = word;
    slot_info.tag   = kind_rmw ? {2'b00, request.tag[5:0]} : request.tag;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credits_q <= 7'(MB_CREDITS);
    end else begin
      credits_q <= credits_q - 7'(slot_valid) + 7'(credit_return);
    end
  end

  always_comb begin
    new_job          = '0;
    new_job.wb       = ~hit_q & victim_dirty_q;
    new_job.wb_entry = entry;
    new_job.wb_id    = victim_id_q;
    new_job.main     = 1'b1;
    new_job.write    = kind_whole;
    new_job.address  = request.address;
    new_job.check    = fetch;
    new_job.slot     = request.tag[5:0];
    new_job.entry    = entry;
    new_job.hazard   = hazard_free;
  end

  // ---------------------------------------------------------------------------
  // Hazard table
  // ---------------------------------------------------------------------------

  // Every whole-word write and RMW holds an entry from dispatch until its new
  // check bytes are in the cache, and blocks later requests to its granule
  always_comb begin
    hazard_free = '0;
    for (int i = HAZARD_ENTRIES - 1; i >= 0; i--) begin
      if (!hazard_valid_q[i]) begin
        hazard_free = HB'(i);
      end
    end
  end

  assign hazard_space = ~&hazard_valid_q;

  always_comb begin
    merged_any  = 1'b0;
    merged_pick = '0;
    for (int i = HAZARD_ENTRIES - 1; i >= 0; i--) begin
      if (hazard_valid_q[i] && hazard_state_q[i] == HAZARD_MERGED) begin
        merged_any  = 1'b1;
        merged_pick = HB'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hazard_valid_q <= '0;
    end else begin
      if (go && takes_hazard) begin
        hazard_valid_q[hazard_free] <= 1'b1;
      end
      if (done_valid) begin
        hazard_valid_q[done_hazard] <= 1'b0;
      end
    end
  end

  // One gate per entry, and one for its uncorrectable-error bits
  for (genvar i = 0; i < HAZARD_ENTRIES; i++) begin : g_hazard
    logic alloc;
    logic merge;
    logic alloc_clk;
    logic ue_clk;

    assign alloc = go & takes_hazard & (hazard_free == HB'(i));
    assign merge = rmw_done_valid & hazard_valid_q[i] & (hazard_state_q[i] == HAZARD_READING)
                 & (hazard_slot_q[i] == rmw_done_slot);

    iecc_clk_gate u_hazard_gate (
      .clk       (clk),
      .enable    (alloc),
      .test_en   (test_en),
      .gated_clk (alloc_clk)
    );

    always_ff @(posedge alloc_clk) begin
      hazard_entry_q[i]   <= entry;
      hazard_word_q[i]    <= word;
      hazard_slot_q[i]    <= request.tag[5:0];
      hazard_address_q[i] <= request.address;
    end

    iecc_clk_gate u_hazard_ue_gate (
      .clk       (clk),
      .enable    (alloc | merge),
      .test_en   (test_en),
      .gated_clk (ue_clk)
    );

    always_ff @(posedge ue_clk) begin
      hazard_ue_q[i] <= alloc ? 8'h00 : rmw_done_ue;
    end

    always_ff @(posedge clk) begin
      if (alloc) begin
        hazard_state_q[i] <= kind_whole ? HAZARD_WRITING : HAZARD_READING;
      end else if (merge) begin
        hazard_state_q[i] <= HAZARD_MERGED;
      end else if (load_rmw && merged_pick == HB'(i)) begin
        hazard_state_q[i] <= HAZARD_WRITING;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Job queue
  // ---------------------------------------------------------------------------

  assign job_push = go & uses_cache;
  assign job_pop  = load_queue;

  always_ff @(posedge clk) begin
    if (rst) begin
      job_count_q <= '0;
    end else begin
      job_count_q <= job_count_q + 2'(job_push) - 2'(job_pop);
    end
  end

  assign job_load[0] = job_pop | (job_push & (job_count_q == 2'd0));
  assign job_load[1] = job_push & ((job_count_q - 2'(job_pop)) == 2'd1);
  assign job_next[0] = (job_count_q == 2'd2) ? job_q[1] : new_job;
  assign job_next[1] = new_job;

  // One gate per entry
  for (genvar i = 0; i < 2; i++) begin : g_job
    logic job_clk;

    iecc_clk_gate u_job_gate (
      .clk       (clk),
      .enable    (job_load[i]),
      .test_en   (test_en),
      .gated_clk (job_clk)
    );

    always_ff @(posedge job_clk) begin
      job_q[i] <= job_next[i];
    end
  end

  // ---------------------------------------------------------------------------
  // Issue
  // ---------------------------------------------------------------------------

  // Steps: 0 and 1 write back the victim, 2 is the data read or the first
  // write beat, 3 the check read or the second write beat
  assign last_step = (step_q == 2'd1 && !cur_q.main) ||
                     (step_q == 2'd2 && !cur_q.write && !cur_q.check) ||
                     (step_q == 2'd3);
  // A job that ends on a write-back beat frees the stage one cycle later,
  // which keeps the cache read arbitration out of the job load
  assign advance   = cur_valid_q & xfer_ready;
  assign load_free = ~cur_valid_q | (advance & last_step & step_q[1]);

  // An RMW write goes first, since its entry stays pinned until it is done.
  // A flush write-back is only taken when nothing else is queued.
  assign load_rmw   = load_free & merged_any;
  assign load_flush = load_free & ~merged_any & (flush_q == FLUSH_SWEEP) & flush_candidate & (job_count_q == 2'd0);
  assign load_queue = load_free & ~merged_any & ~load_flush & (job_count_q != 2'd0);

  always_comb begin
    load_job = job_q[0];
    if (load_rmw) begin
      load_job         = '0;
      load_job.main    = 1'b1;
      load_job.write   = 1'b1;
      load_job.address = hazard_address_q[merged_pick];
      load_job.slot    = hazard_slot_q[merged_pick];
      load_job.entry   = hazard_entry_q[merged_pick];
      load_job.hazard  = merged_pick;
      load_job.poison  = hazard_ue_q[merged_pick];
    end else if (load_flush) begin
      load_job          = '0;
      load_job.wb       = 1'b1;
      load_job.wb_entry = flush_entry;
      load_job.wb_id    = flush_id;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cur_valid_q <= 1'b0;
      step_q      <= '0;
    end else if (load_free) begin
      cur_valid_q <= load_rmw | load_flush | load_queue;
      step_q      <= load_job.wb ? 2'd0 : 2'd2;
    end else if (advance && last_step) begin
      cur_valid_q <= 1'b0;
    end else if (advance) begin
      step_q <= (step_q == 2'd1) ? 2'd2 : step_q + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (load_free) begin
      cur_q <= load_job;
    end
  end

  always_comb begin
    xfer        = '0;
    xfer.entry  = cur_q.entry;
    xfer.word   = cur_q.address[2:0];
    xfer.poison = cur_q.poison;
    xfer.hazard = cur_q.hazard;
    xfer.beat   = step_q[0];
    if (!step_q[1]) begin
      xfer.command = {1'b1, check_address(cur_q.wb_id)};
      xfer.source  = SOURCE_CACHE;
      xfer.slot    = 6'(cur_q.wb_entry);
    end else if (cur_q.write) begin
      xfer.command = {1'b1, cur_q.address};
      xfer.source  = SOURCE_WBUF;
      xfer.slot    = cur_q.slot;
    end else if (!step_q[0]) begin
      xfer.command = {1'b0, cur_q.address};
      xfer.source  = SOURCE_NONE;
    end else begin
      xfer.command = {1'b0, check_address(check_id(cur_q.address))};
      xfer.source  = SOURCE_NONE;
    end
  end

  assign xfer_valid = cur_valid_q;

  // ---------------------------------------------------------------------------
  // Flush
  // ---------------------------------------------------------------------------

  // The requests accepted before the FLUSH command are dispatched first, so
  // with upstream traffic stopped no dirty byte is left when it ends
  always_ff @(posedge clk) begin
    if (rst) begin
      flush_q     <= FLUSH_IDLE;
      remaining_q <= '0;
    end else begin
      case (flush_q)
        FLUSH_IDLE: begin
          if (flush_start) begin
            flush_q     <= FLUSH_DRAIN;
            remaining_q <= queued_count - 7'(pop);
          end
        end
        FLUSH_DRAIN: begin
          remaining_q <= remaining_q - 7'(pop);
          if (remaining_q == '0 && phase_q == DISPATCH_LOOKUP) begin
            flush_q <= FLUSH_SETTLE;
          end
        end
        FLUSH_SETTLE: begin
          if (hazard_valid_q == '0 && job_count_q == 2'd0 && !cur_valid_q) begin
            flush_q <= FLUSH_SWEEP;
          end
        end
        FLUSH_SWEEP: begin
          if (!any_dirty && !cur_valid_q) begin
            flush_q <= FLUSH_FINISH;
          end
        end
        default: begin
          if (!cur_valid_q && wpath_idle) begin
            flush_q <= FLUSH_IDLE;
          end
        end
      endcase
    end
  end

  assign flush_busy = flush_q != FLUSH_IDLE;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (credits_q <= 7'(MB_CREDITS))
        else $error("merge-buffer credits out of range: %0d", credits_q);
      assert (!(job_push && job_count_q == 2'd2 && !job_pop))
        else $error("job queue overrun");
      assert (!(done_valid && !hazard_valid_q[done_hazard]))
        else $error("check update for a free hazard entry %0d", done_hazard);
      assert (!(go && takes_hazard && !hazard_space))
        else $error("hazard table overrun");
      assert (!(entry_clean && go))
        else $error("flush write-back during dispatch");
    end
  end

endmodule
