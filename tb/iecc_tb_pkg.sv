// =============================================================================
// iecc_tb_pkg.sv: testbench types, SECDED code and address map
// =============================================================================

package iecc_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // ---------------------------------------------------------------------------
  // Geometry and codes
  // ---------------------------------------------------------------------------

  localparam int unsigned ROW_GRANULES = 28;
  localparam int unsigned GRANULE_LIMIT = 28 * (1 << 21);
  localparam int unsigned MB_CREDITS = 64;

  localparam logic [1:0] ERR_NONE = 2'b00;
  localparam logic [1:0] ERR_CE   = 2'b01;
  localparam logic [1:0] ERR_UE   = 2'b10;

  localparam logic [7:0] POISON = 8'h03;

  typedef logic [63:0]  word_t;
  typedef logic [7:0]   check_t;
  typedef logic [511:0] line_t;
  typedef logic [25:0]  dram_addr_t;

  // ---------------------------------------------------------------------------
  // H matrix, data columns
  // ---------------------------------------------------------------------------

  // Column of data bit d, bit i set where check bit i covers d, as tabled in
  // the Interface Specification, section 8.5
  localparam logic [7:0] H_COLUMN [64] = '{
    8'h07, 8'h0B, 8'h0D, 8'h0E, 8'h13, 8'h15, 8'h16, 8'h19,
    8'h1A, 8'h1C, 8'h23, 8'h25, 8'h26, 8'h29, 8'h2A, 8'h2C,
    8'h31, 8'h32, 8'h34, 8'h38, 8'h43, 8'h45, 8'h46, 8'h49,
    8'h4A, 8'h4C, 8'h51, 8'h52, 8'h54, 8'h58, 8'h61, 8'h62,
    8'h64, 8'h68, 8'h70, 8'h83, 8'h85, 8'h86, 8'h89, 8'h8A,
    8'h8C, 8'h91, 8'h92, 8'h94, 8'h98, 8'hA1, 8'hA2, 8'hA4,
    8'hA8, 8'hB0, 8'hC1, 8'hC2, 8'hC4, 8'hC8, 8'hD0, 8'hE0,
    8'h1F, 8'h3E, 8'h7C, 8'hF8, 8'hF1, 8'hE3, 8'hC7, 8'h8F
  };

  // ---------------------------------------------------------------------------
  // SECDED encode and decode
  // ---------------------------------------------------------------------------

  function automatic check_t secded_encode(word_t data);
    check_t check = '0;
    for (int d = 0; d < 64; d++) begin
      if (data[d]) check ^= H_COLUMN[d];
    end
    return check;
  endfunction

  function automatic void secded_decode(input word_t data, input check_t check,
                                        output word_t result, output logic [1:0] status,
                                        output check_t syndrome);
    syndrome = secded_encode(data) ^ check;
    result = data;
    status = ERR_NONE;
    if (syndrome == '0) return;
    if ($countones(syndrome) == 1) begin
      status = ERR_CE;
      return;
    end
    for (int d = 0; d < 64; d++) begin
      if (H_COLUMN[d] == syndrome) begin
        result[d] = ~data[d];
        status = ERR_CE;
        return;
      end
    end
    status = ERR_UE;
  endfunction

  // ---------------------------------------------------------------------------
  // Address map
  // ---------------------------------------------------------------------------

  function automatic dram_addr_t data_address(int unsigned g);
    int unsigned s = g / ROW_GRANULES;
    int unsigned j = g % ROW_GRANULES;
    return {s[20:4], s[3:0], j[4:0]};
  endfunction

  function automatic dram_addr_t check_address(int unsigned g);
    int unsigned s = g / ROW_GRANULES;
    int unsigned j = g % ROW_GRANULES;
    int unsigned column = 28 + j / 8;
    return {s[20:4], s[3:0], column[4:0]};
  endfunction

  function automatic int unsigned check_word_of(int unsigned g);
    return (g % ROW_GRANULES) % 8;
  endfunction

  function automatic int unsigned column_of(dram_addr_t address);
    return address[4:0];
  endfunction

  // Granule of a data column, or of word w of a check column
  function automatic int unsigned granule_at(dram_addr_t address, int unsigned w);
    int unsigned s = {address[25:9], address[8:5]};
    int unsigned column = address[4:0];
    if (column < 28) return s * ROW_GRANULES + column;
    return s * ROW_GRANULES + 8 * (column - 28) + w;
  endfunction

  // ---------------------------------------------------------------------------
  // Initial memory content
  // ---------------------------------------------------------------------------

  function automatic word_t mix64(longint unsigned x);
    x = x + 64'h9E3779B97F4A7C15;
    x = (x ^ (x >> 30)) * 64'hBF58476D1CE4E5B9;
    x = (x ^ (x >> 27)) * 64'h94D049BB133111EB;
    return x ^ (x >> 31);
  endfunction

  function automatic word_t initial_word(int unsigned g, int unsigned k);
    return mix64({32'h1ECC, g} * 8 + k);
  endfunction

  // ---------------------------------------------------------------------------
  // Pseudo-random source
  // ---------------------------------------------------------------------------

  // Own xorshift generator, so that every simulator draws the same traffic
  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = mix64(seed) | 64'h1;
    endfunction

    function longint unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit == 0) return 0;
      return int'(next() % limit);
    endfunction

    function int unsigned range(int unsigned low, int unsigned high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction

    function word_t word();
      return next();
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // DRAM storage
  // ---------------------------------------------------------------------------

  // Locations never written hold initial_word() data and matching check bytes
  class dram_store;
    line_t lines [dram_addr_t];

    function line_t initial_line(dram_addr_t address);
      line_t line = '0;
      int unsigned column = column_of(address);
      if (column < 28) begin
        for (int k = 0; k < 8; k++) line[64*k +: 64] = initial_word(granule_at(address, 0), k);
      end else begin
        for (int w = 0; w < 8; w++) begin
          if (8 * (column - 28) + w < 28) begin
            for (int k = 0; k < 8; k++) begin
              line[64*w + 8*k +: 8] = secded_encode(initial_word(granule_at(address, w), k));
            end
          end
        end
      end
      return line;
    endfunction

    function line_t read(dram_addr_t address);
      if (lines.exists(address)) return lines[address];
      return initial_line(address);
    endfunction

    function void write(dram_addr_t address, line_t data, logic [63:0] mask);
      line_t line = read(address);
      for (int b = 0; b < 64; b++) begin
        if (!mask[b]) line[8*b +: 8] = data[8*b +: 8];
      end
      lines[address] = line;
    endfunction

    function word_t data_word(int unsigned g, int unsigned k);
      line_t line = read(data_address(g));
      return line[64*k +: 64];
    endfunction

    function check_t check_byte(int unsigned g, int unsigned k);
      line_t line = read(check_address(g));
      return line[64*check_word_of(g) + 8*k +: 8];
    endfunction

    function void flip_data(int unsigned g, int unsigned k, word_t pattern);
      dram_addr_t address = data_address(g);
      line_t line = read(address);
      line[64*k +: 64] ^= pattern;
      lines[address] = line;
    endfunction

    function void flip_check(int unsigned g, int unsigned k, check_t pattern);
      dram_addr_t address = check_address(g);
      line_t line = read(address);
      line[64*check_word_of(g) + 8*k +: 8] ^= pattern;
      lines[address] = line;
    endfunction
  endclass

endpackage
