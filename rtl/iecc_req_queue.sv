// =============================================================================
// iecc_req_queue.sv: translated request queue in one macro
// =============================================================================

module iecc_req_queue
  import iecc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,

  input  logic        push_valid,
  input  logic [63:0] push_data,

  output logic        head_valid,
  output logic [63:0] head_data,
  input  logic        pop
);

  logic [5:0]  write_pointer_q;
  logic [5:0]  read_pointer_q;
  logic [6:0]  stored_q;

  logic        read_issue;
  logic        read_pending_q;
  logic [63:0] read_data;

  logic [1:0]  held_q;
  logic [1:0][63:0] hold_q;
  logic [1:0]  held_after_pop;
  logic [1:0]  hold_load;
  logic [63:0] hold_next [2];

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------

  iecc_rf_64x64 u_rq_ram (
    .clk     (clk),
    .test_en (test_en),
    .rd_en   (read_issue),
    .rd_addr (read_pointer_q),
    .rd_data (read_data),
    .wr_en   (push_valid),
    .wr_addr (write_pointer_q),
    .wr_data (push_data),
    .wr_mask ('1)
  );

  // ---------------------------------------------------------------------------
  // Pointers
  // ---------------------------------------------------------------------------

  // A row is read no earlier than the edge after its write, since stored_q
  // counts it only from that edge.
  assign read_issue = (stored_q != '0) & (2'(held_q) + 2'(read_pending_q) < 2'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      stored_q        <= '0;
      read_pending_q  <= 1'b0;
    end else begin
      write_pointer_q <= write_pointer_q + 6'(push_valid);
      read_pointer_q  <= read_pointer_q + 6'(read_issue);
      stored_q        <= stored_q + 7'(push_valid) - 7'(read_issue);
      read_pending_q  <= read_issue;
    end
  end

  // ---------------------------------------------------------------------------
  // Show-ahead head
  // ---------------------------------------------------------------------------

  assign held_after_pop = held_q - 2'(pop);
  assign head_valid     = held_q != 2'd0;
  assign head_data      = hold_q[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      held_q <= '0;
    end else begin
      held_q <= held_after_pop + 2'(read_pending_q);
    end
  end

  assign hold_load[0] = pop | (held_q == 2'd0);
  assign hold_load[1] = read_pending_q & (held_after_pop == 2'd1);
  assign hold_next[0] = (held_q == 2'd2) ? hold_q[1] : read_data;
  assign hold_next[1] = read_data;

  // One gate per place
  for (genvar i = 0; i < 2; i++) begin : g_hold
    logic hold_clk;

    iecc_clk_gate u_hold_gate (
      .clk       (clk),
      .enable    (hold_load[i]),
      .test_en   (test_en),
      .gated_clk (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold_q[i] <= hold_next[i];
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push_valid && stored_q == 7'(RQ_DEPTH)))
        else $error("request queue overflow");
      assert (!(pop && !head_valid))
        else $error("request queue popped while empty");
    end
  end

endmodule
