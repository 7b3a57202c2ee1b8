// =============================================================================
// iecc_rst_sync.sv: reset synchronizer, asynchronous or synchronous assertion
// =============================================================================

module iecc_rst_sync #(
  parameter bit ASYNC_ASSERT = 1'b1,
  parameter int STAGES       = ASYNC_ASSERT ? 2 : 3
) (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic [STAGES-1:0] chain_q;

  if (ASYNC_ASSERT) begin : g_async

    always_ff @(posedge clk or negedge rst_n_in) begin
      if (!rst_n_in) begin
        chain_q <= '0;
      end else begin
        chain_q <= {chain_q[STAGES-2:0], 1'b1};
      end
    end

  end else begin : g_sync

    // Plain shift of the raw reset, so that assertion and release both land
    // on a clock edge and every user changes on the same edge.
    always_ff @(posedge clk) begin
      chain_q <= {chain_q[STAGES-2:0], rst_n_in};
    end

  end

  assign rst_n_out = chain_q[STAGES-1];

endmodule
