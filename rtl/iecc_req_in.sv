// =============================================================================
// iecc_req_in.sv: upstream request port and write assembly
// =============================================================================

module iecc_req_in
  import iecc_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,
  input  logic         fc_block,

  input  logic         us_req_valid,
  output logic         us_req_ready,
  input  logic [63:0]  us_req_cmd,
  input  logic [255:0] us_req_data,
  input  logic [31:0]  us_req_be,

  output logic         wbuf_wr_valid,
  output logic [5:0]   wbuf_wr_slot,
  output logic         wbuf_wr_beat,
  output logic [255:0] wbuf_wr_data,
  output logic [31:0]  wbuf_wr_be,
  input  logic         wbuf_claim,
  input  logic         merge_due,

  input  logic         drop_valid,
  input  logic [5:0]   drop_slot,
  input  logic         done_valid,
  input  logic [5:0]   done_slot,

  output logic         map_valid,
  output logic [25:0]  map_index,
  output logic [10:0]  map_side,

  output logic [6:0]   queued_count,
  input  logic         queue_pop
);

  logic         ready_q;
  logic         write_open;
  logic         accept;

  logic         in_valid_q;
  logic [25:0]  in_index_q;
  logic [7:0]   in_tag_q;
  logic         in_write_q;
  logic [255:0] in_data_q;
  logic [31:0]  in_be_q;
  logic         in_clk;

  logic         second_q;
  logic [5:0]   write_slot_q;
  logic [25:0]  write_index_q;
  logic         low_mixed_q;
  logic         low_any_q;
  logic         write_clk;

  logic         first_beat;
  logic         is_read;
  logic         is_write_first;
  logic         is_write_second;
  logic [3:0]   word_any;
  logic [3:0]   word_all;
  logic         beat_mixed;

  logic [63:0]  free_q;
  logic [6:0]   free_count_q;
  logic [5:0]   next_slot_q;
  logic [5:0]   lowest_free;
  logic [63:0]  free_next;
  logic [6:0]   free_count_next;

  logic [6:0]   reserved_q;
  logic [6:0]   reserved_next;

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  // The second beat of a write holds its slot and queue entry from the first
  // beat, so it only waits for a merge that takes the write-buffer port at the
  // edge after it is taken.
  assign write_open   = in_valid_q ? (in_write_q & ~second_q) : second_q;
  assign us_req_ready = (ready_q | (write_open & ~merge_due)) & ~rst & ~fc_block;
  assign accept       = us_req_valid & us_req_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= accept;
    end
  end

  iecc_clk_gate u_in_gate (
    .clk       (clk),
    .enable    (accept),
    .test_en   (test_en),
    .gated_clk (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_index_q <= us_req_cmd[25:0];
    in_tag_q   <= us_req_cmd[39:32];
    in_write_q <= us_req_cmd[40];
    in_data_q  <= us_req_data;
    in_be_q    <= us_req_be;
  end

  // ---------------------------------------------------------------------------
  // Beat classification
  // ---------------------------------------------------------------------------

  assign first_beat      = in_valid_q & ~second_q;
  assign is_read         = first_beat & ~in_write_q;
  assign is_write_first  = first_beat & in_write_q;
  assign is_write_second = in_valid_q & second_q;

  for (genvar k = 0; k < 4; k++) begin : g_word
    assign word_any[k] = |in_be_q[8*k +: 8];
    assign word_all[k] = &in_be_q[8*k +: 8];
  end

  assign beat_mixed = |(word_any & ~word_all);

  always_ff @(posedge clk) begin
    if (rst) begin
      second_q <= 1'b0;
    end else if (is_write_first) begin
      second_q <= 1'b1;
    end else if (is_write_second) begin
      second_q <= 1'b0;
    end
  end

  // First-beat registers
  iecc_clk_gate u_write_gate (
    .clk       (clk),
    .enable    (is_write_first),
    .test_en   (test_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_slot_q  <= next_slot_q;
    write_index_q <= in_index_q;
    low_mixed_q   <= beat_mixed;
    low_any_q     <= |word_any;
  end

  // ---------------------------------------------------------------------------
  // Write buffer
  // ---------------------------------------------------------------------------

  assign wbuf_wr_valid = is_write_first | is_write_second;
  assign wbuf_wr_slot  = second_q ? write_slot_q : next_slot_q;
  assign wbuf_wr_beat  = second_q;
  assign wbuf_wr_data  = in_data_q;
  assign wbuf_wr_be    = in_be_q;

  // ---------------------------------------------------------------------------
  // Mapper request
  // ---------------------------------------------------------------------------

  // side: {empty, partial, write, tag or slot}
  assign map_valid = is_read | is_write_second;
  assign map_index = second_q ? write_index_q : in_index_q;
  assign map_side  = second_q ? {~low_any_q & ~(|word_any), low_mixed_q | beat_mixed, 1'b1, 2'b00, write_slot_q}
                              : {3'b000, in_tag_q};

  // ---------------------------------------------------------------------------
  // Slot allocation
  // ---------------------------------------------------------------------------

  assign lowest_free = first_set_64(free_q);

  always_comb begin
    free_next = free_q;
    if (is_write_first) begin
      free_next[next_slot_q] = 1'b0;
    end
    if (drop_valid) begin
      free_next[drop_slot] = 1'b1;
    end
    if (done_valid) begin
      free_next[done_slot] = 1'b1;
    end
  end

  assign free_count_next = free_count_q - 7'(is_write_first) + 7'(drop_valid) + 7'(done_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      free_q       <= '1;
      free_count_q <= 7'(WB_SLOTS);
      next_slot_q  <= '0;
    end else begin
      free_q       <= free_next;
      free_count_q <= free_count_next;
      next_slot_q  <= lowest_free;
    end
  end

  // ---------------------------------------------------------------------------
  // Ready
  // ---------------------------------------------------------------------------

  // Both bounds ignore pops and releases of this cycle to keep port inputs
  // out of ready, and the queue bound keeps an entry for a request taken at
  // the coming edge. The slot bound needs no such spare, because the beat
  // after the first beat of a write is always its second, so two writes never
  // start at consecutive edges.
  assign reserved_next = reserved_q + 7'(is_read | is_write_first) - 7'(queue_pop);

  assign queued_count = reserved_q + 7'(is_read | is_write_first);

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved_q <= '0;
      ready_q    <= 1'b0;
    end else begin
      reserved_q <= reserved_next;
      ready_q    <= (queued_count + 7'd2 <= 7'(RQ_DEPTH))
                  & (free_count_q > 7'(is_write_first))
                  & ~wbuf_claim;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(is_write_first && !free_q[next_slot_q]))
        else $error("write slot %0d allocated twice", next_slot_q);
      assert (!(drop_valid && free_q[drop_slot]))
        else $error("slot %0d dropped while free", drop_slot);
      assert (!(done_valid && free_q[done_slot]))
        else $error("slot %0d released while free", done_slot);
      assert (!(drop_valid && done_valid && drop_slot == done_slot))
        else $error("slot %0d released twice", done_slot);
    end
  end

endmodule
