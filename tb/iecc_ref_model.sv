// =============================================================================
// iecc_ref_model.sv: transaction-level reference model of host memory
// =============================================================================

package iecc_ref_model;

  timeunit 1ns;
  timeprecision 1ps;

  import iecc_tb_pkg::*;

  // Expected read. Each word has one data value and one status, and
  // may_be_clean allows status 00 instead where a cached copy of the check
  // byte can hide an error that was injected into DRAM.
  typedef struct packed {
    int unsigned      granule;
    logic [7:0]       tag;
    bit               out_of_range;
    logic [7:0][63:0] data;
    logic [7:0][1:0]  status;
    logic [7:0]       may_be_clean;
  } read_expect_t;

  // Data write that the block must issue for one accepted write
  typedef struct packed {
    bit          partial;
    bit          empty;
    line_t       data;
    logic [63:0] mask;
  } write_effect_t;

  class model;

    // Stored words as the block sees them with an empty check cache
    typedef struct packed {
      logic [7:0][63:0] data;
      logic [7:0][7:0]  check;
      logic [7:0]       may_be_clean;
    } granule_state_t;

    granule_state_t image [int unsigned];

    // -------------------------------------------------------------------------
    // Granule state
    // -------------------------------------------------------------------------

    function granule_state_t state_of(int unsigned g);
      granule_state_t state;
      if (image.exists(g)) return image[g];
      for (int k = 0; k < 8; k++) begin
        state.data[k] = initial_word(g, k);
        state.check[k] = secded_encode(state.data[k]);
        state.may_be_clean[k] = 1'b0;
      end
      return state;
    endfunction

    function void word_outcome(int unsigned g, int unsigned k, output word_t data,
                               output logic [1:0] status, output bit may_be_clean);
      granule_state_t state = state_of(g);
      check_t syndrome;
      secded_decode(state.data[k], state.check[k], data, status, syndrome);
      may_be_clean = state.may_be_clean[k];
    endfunction

    function bit word_is_clean(int unsigned g, int unsigned k);
      word_t data;
      logic [1:0] status;
      bit may_be_clean;
      word_outcome(g, k, data, status, may_be_clean);
      return status == ERR_NONE && !may_be_clean;
    endfunction

    // -------------------------------------------------------------------------
    // Requests
    // -------------------------------------------------------------------------

    function read_expect_t read(int unsigned g, logic [7:0] tag);
      read_expect_t expect_read;
      expect_read.granule = g;
      expect_read.tag = tag;
      expect_read.out_of_range = g >= GRANULE_LIMIT;
      for (int k = 0; k < 8; k++) begin
        if (expect_read.out_of_range) begin
          expect_read.data[k] = '0;
          expect_read.status[k] = ERR_UE;
          expect_read.may_be_clean[k] = 1'b0;
        end else begin
          word_outcome(g, k, expect_read.data[k], expect_read.status[k], expect_read.may_be_clean[k]);
        end
      end
      return expect_read;
    endfunction

    function write_effect_t write(int unsigned g, line_t data, logic [63:0] enables);
      write_effect_t effect;
      granule_state_t state;
      effect.partial = 1'b0;
      effect.empty = enables == '0;
      effect.data = '0;
      effect.mask = '1;
      if (g >= GRANULE_LIMIT) return effect;
      for (int k = 0; k < 8; k++) begin
        if (enables[8*k +: 8] != 8'h00 && enables[8*k +: 8] != 8'hFF) effect.partial = 1'b1;
      end
      state = state_of(g);

      for (int k = 0; k < 8; k++) begin
        word_t old_data;
        word_t merged;
        logic [1:0] status;
        check_t syndrome;
        if (enables[8*k +: 8] == 8'h00) continue;

        // Whole word
        if (!effect.partial) begin
          state.data[k] = data[64*k +: 64];
          state.check[k] = secded_encode(state.data[k]);
          state.may_be_clean[k] = 1'b0;

        // Read-modify-write, poisoned when the old word is uncorrectable and
        // keeps some of its old bytes
        end else begin
          secded_decode(state.data[k], state.check[k], old_data, status, syndrome);
          merged = old_data;
          for (int b = 0; b < 8; b++) begin
            if (enables[8*k + b]) merged[8*b +: 8] = data[64*k + 8*b +: 8];
          end
          state.data[k] = merged;
          state.check[k] = secded_encode(merged);
          if (status == ERR_UE && enables[8*k +: 8] != 8'hFF) begin
            state.check[k] ^= POISON;
          end else begin
            state.may_be_clean[k] = 1'b0;
          end
        end

        effect.data[64*k +: 64] = state.data[k];
        if (effect.partial) effect.mask[8*k +: 8] = 8'h00;
        else effect.mask[8*k +: 8] = ~enables[8*k +: 8];
      end

      image[g] = state;
      return effect;
    endfunction

    // -------------------------------------------------------------------------
    // Injected errors and resets
    // -------------------------------------------------------------------------

    function void flip_data(int unsigned g, int unsigned k, word_t pattern);
      granule_state_t state = state_of(g);
      state.data[k] ^= pattern;
      image[g] = state;
    endfunction

    // A flip of a DRAM check byte is hidden while the cache holds the byte,
    // unless the cache is known to be empty.
    function void flip_check(int unsigned g, int unsigned k, check_t pattern, bit cache_empty);
      granule_state_t state = state_of(g);
      state.check[k] ^= pattern;
      state.may_be_clean[k] = !cache_empty;
      image[g] = state;
    endfunction

    // After a reset of the ctl_clk domain the cache is empty, so memory alone
    // decides every read.
    function void reload(dram_store dram);
      foreach (image[g]) begin
        for (int k = 0; k < 8; k++) begin
          image[g].data[k] = dram.data_word(g, k);
          image[g].check[k] = dram.check_byte(g, k);
          image[g].may_be_clean[k] = 1'b0;
        end
      end
    endfunction

    // Granule as it must stand in DRAM once every write has been issued and
    // the cache flushed
    function string dram_difference(int unsigned g, dram_store dram);
      granule_state_t state = state_of(g);
      for (int k = 0; k < 8; k++) begin
        if (dram.data_word(g, k) != state.data[k])
          return $sformatf("data word %0d is %016h, expected %016h", k, dram.data_word(g, k), state.data[k]);
        if (!state.may_be_clean[k] && dram.check_byte(g, k) != state.check[k])
          return $sformatf("check byte of word %0d is %02h, expected %02h", k, dram.check_byte(g, k), state.check[k]);
      end
      return "";
    endfunction

  endclass

endpackage
