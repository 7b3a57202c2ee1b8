// =============================================================================
// iecc_pkg.sv: datapath sizes, record types and SECDED code
// =============================================================================

package iecc_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  localparam int MB_CREDITS     = 64;
  localparam int WB_SLOTS       = 64;
  localparam int RQ_DEPTH       = 64;
  localparam int HAZARD_ENTRIES = 8;
  localparam int ENTRY_BITS     = 6;
  localparam int PIN_BITS       = 4;
  localparam int ID_BITS        = 23;

  // ---------------------------------------------------------------------------
  // Request queue record
  // ---------------------------------------------------------------------------

  // address holds {row, bank, column} in the ds_cmd layout, or the granule
  // index G when range is set. tag holds the write-buffer slot of a write.
  typedef struct packed {
    logic [25:0] spare;
    logic        range;
    logic        empty;
    logic        partial;
    logic        write;
    logic [7:0]  tag;
    logic [25:0] address;
  } request_t;

  // ---------------------------------------------------------------------------
  // Merge-buffer slot record
  // ---------------------------------------------------------------------------

  localparam logic [1:0] KIND_READ  = 2'd0;
  localparam logic [1:0] KIND_RMW   = 2'd1;
  localparam logic [1:0] KIND_RANGE = 2'd2;

  // tag holds the write-buffer slot of an RMW
  typedef struct packed {
    logic [1:0]            kind;
    logic                  check;
    logic [ENTRY_BITS-1:0] entry;
    logic [2:0]            word;
    logic [7:0]            tag;
  } slot_info_t;

  // ---------------------------------------------------------------------------
  // Downstream transfer
  // ---------------------------------------------------------------------------

  localparam logic [1:0] SOURCE_NONE  = 2'd0;
  localparam logic [1:0] SOURCE_WBUF  = 2'd1;
  localparam logic [1:0] SOURCE_CACHE = 2'd2;

  // slot is the write-buffer slot for SOURCE_WBUF and the cache entry for
  // SOURCE_CACHE
  typedef struct packed {
    logic [26:0]                       command;
    logic [1:0]                        source;
    logic                              beat;
    logic [5:0]                        slot;
    logic [ENTRY_BITS-1:0]             entry;
    logic [2:0]                        word;
    logic [7:0]                        poison;
    logic [$clog2(HAZARD_ENTRIES)-1:0] hazard;
  } transfer_t;

  // ---------------------------------------------------------------------------
  // SECDED (72,64)
  // ---------------------------------------------------------------------------

  // Column of data bit i: the 56 weight-3 bytes in rising order, then the
  // eight rotations of 8'h1F. Check bit r covers data bit i when bit r of its
  // column is set.
  function automatic logic [7:0] h_column(int i);
    logic [7:0] column;
    case (i)
      0:  column = 8'h07;
      1:  column = 8'h0B;
      2:  column = 8'h0D;
      3:  column = 8'h0E;
      4:  column = 8'h13;
      5:  column = 8'h15;
      6:  column = 8'h16;
      7:  column = 8'h19;
      8:  column = 8'h1A;
      9:  column = 8'h1C;
      10: column = 8'h23;
      11: column = 8'h25;
      12: column = 8'h26;
      13: column = 8'h29;
      14: column = 8'h2A;
      15: column = 8'h2C;
      16: column = 8'h31;
      17: column = 8'h32;
      18: column = 8'h34;
      19: column = 8'h38;
      20: column = 8'h43;
      21: column = 8'h45;
      22: column = 8'h46;
      23: column = 8'h49;
      24: column = 8'h4A;
      25: column = 8'h4C;
      26: column = 8'h51;
      27: column = 8'h52;
      28: column = 8'h54;
      29: column = 8'h58;
      30: column = 8'h61;
      31: column = 8'h62;
      32: column = 8'h64;
      33: column = 8'h68;
      34: column = 8'h70;
      35: column = 8'h83;
      36: column = 8'h85;
      37: column = 8'h86;
      38: column = 8'h89;
      39: column = 8'h8A;
      40: column = 8'h8C;
      41: column = 8'h91;
      42: column = 8'h92;
      43: column = 8'h94;
      44: column = 8'h98;
      45: column = 8'hA1;
      46: column = 8'hA2;
      47: column = 8'hA4;
      48: column = 8'hA8;
      49: column = 8'hB0;
      50: column = 8'hC1;
      51: column = 8'hC2;
      52: column = 8'hC4;
      53: column = 8'hC8;
      54: column = 8'hD0;
      55: column = 8'hE0;
      56: column = 8'h1F;
      57: column = 8'h3E;
      58: column = 8'h7C;
      59: column = 8'hF8;
      60: column = 8'hF1;
      61: column = 8'hE3;
      62: column = 8'hC7;
      default: column = 8'h8F;
    endcase
    return column;
  endfunction

  // Data bits covered by check bit r
  function automatic logic [63:0] h_row(int r);
    logic [63:0] row;
    for (int i = 0; i < 64; i++) begin
      row[i] = h_column(i)[r];
    end
    return row;
  endfunction

  function automatic logic [7:0] secded_check(logic [63:0] data);
    logic [7:0] check;
    for (int r = 0; r < 8; r++) begin
      check[r] = ^(data & h_row(r));
    end
    return check;
  endfunction

  // ---------------------------------------------------------------------------
  // Priority encoders
  // ---------------------------------------------------------------------------

  function automatic logic [2:0] first_set_8(logic [7:0] bits);
    logic [2:0] index;
    casez (bits)
      8'b???????1: index = 3'd0;
      8'b??????10: index = 3'd1;
      8'b?????100: index = 3'd2;
      8'b????1000: index = 3'd3;
      8'b???10000: index = 3'd4;
      8'b??100000: index = 3'd5;
      8'b?1000000: index = 3'd6;
      default:     index = 3'd7;
    endcase
    return index;
  endfunction

  // Lowest set bit of 64, as a tree of eight groups of eight
  function automatic logic [5:0] first_set_64(logic [63:0] bits);
    logic [7:0] group_any;
    logic [2:0] group;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |bits[8*g +: 8];
    end
    group = first_set_8(group_any);
    return {group, first_set_8(bits[8*group +: 8])};
  endfunction

  // ---------------------------------------------------------------------------
  // Address helpers
  // ---------------------------------------------------------------------------

  // Check granule of a data address: {row, bank, check column - 28}
  function automatic logic [ID_BITS-1:0] check_id(logic [25:0] address);
    return {address[25:5], address[4:3]};
  endfunction

  function automatic logic [25:0] check_address(logic [ID_BITS-1:0] id);
    return {id[22:2], 3'b111, id[1:0]};
  endfunction

endpackage
