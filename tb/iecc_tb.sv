// =============================================================================
// iecc_tb.sv: self-checking top-level testbench of iecc
// =============================================================================

module iecc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import iecc_tb_pkg::*;
  import iecc_ref_model::*;

  // ===========================================================================
  // Clocks
  // ===========================================================================

  real hi_period = 1.066667;
  real lo_period = 2.133333;
  real h_period  = 2.5;

  logic ck_hi;
  logic ck_lo;
  logic hclk;
  logic scan_clk;
  logic bus_clk;
  bit   scan_clocking = 1'b0;

  // The bus runs on hclk, or on scan_clk in scan mode. Switch only after a
  // falling edge, while both are low.
  assign bus_clk = hclk | scan_clk;

  initial begin
    void'($value$plusargs("period_ns=%f", hi_period));
    void'($value$plusargs("ck_lo_period_ns=%f", lo_period));
    ck_hi = 1'b0;
    ck_lo = 1'b0;
    hclk = 1'b0;
    scan_clk = 1'b0;
    fork
      forever #(hi_period / 2.0) ck_hi = ~ck_hi;
      forever #(lo_period / 2.0) ck_lo = ~ck_lo;
      forever begin
        #(h_period / 2.0);
        if (scan_clocking) scan_clk = ~scan_clk;
        else hclk = ~hclk;
      end
    join_none
  end

  // ===========================================================================
  // Device under test
  // ===========================================================================

  logic         rst_n;
  logic         hresetn;

  logic         us_req_valid;
  logic         us_req_ready;
  logic [63:0]  us_req_cmd;
  logic [255:0] us_req_data;
  logic [31:0]  us_req_be;
  logic         us_rsp_valid;
  logic         us_rsp_ready;
  logic [255:0] us_rsp_data;
  logic [7:0]   us_rsp_tag;
  logic [1:0]   us_rsp_err;
  logic         us_rsp_last;

  logic         ds_rsp_valid;
  logic [255:0] ds_rsp_data;
  logic         ds_cmd_valid;
  logic         ds_cmd_ready;
  logic [26:0]  ds_cmd;
  logic [255:0] ds_wdata;
  logic [31:0]  ds_wmask;

  logic         fc_req;
  logic         fc_lo;
  logic         fc_ack;

  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hready;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;

  logic         irq;
  logic         scan_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  // Single slave on the bus
  assign hready = hreadyout;

  iecc dut (
    .ck_hi        (ck_hi),
    .ck_lo        (ck_lo),
    .hclk         (hclk),
    .scan_clk     (scan_clk),
    .rst_n        (rst_n),
    .hresetn      (hresetn),
    .us_req_valid (us_req_valid),
    .us_req_ready (us_req_ready),
    .us_req_cmd   (us_req_cmd),
    .us_req_data  (us_req_data),
    .us_req_be    (us_req_be),
    .us_rsp_valid (us_rsp_valid),
    .us_rsp_ready (us_rsp_ready),
    .us_rsp_data  (us_rsp_data),
    .us_rsp_tag   (us_rsp_tag),
    .us_rsp_err   (us_rsp_err),
    .us_rsp_last  (us_rsp_last),
    .ds_rsp_valid (ds_rsp_valid),
    .ds_rsp_data  (ds_rsp_data),
    .ds_cmd_valid (ds_cmd_valid),
    .ds_cmd_ready (ds_cmd_ready),
    .ds_cmd       (ds_cmd),
    .ds_wdata     (ds_wdata),
    .ds_wmask     (ds_wmask),
    .fc_req       (fc_req),
    .fc_lo        (fc_lo),
    .fc_ack       (fc_ack),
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
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ===========================================================================
  // Bench state
  // ===========================================================================

  string        test_name;
  int unsigned  seed;
  random_source rng;
  dram_store    dram;
  model         reference;

  int unsigned  error_count = 0;
  bit           checking = 1'b0;
  bit           finishing = 1'b0;
  bit           fill_watch = 1'b0;

  // Controller clock: ck_hi, or ck_lo after a change to the low rate
  bit           bench_lo = 1'b0;
  logic         bench_clk;
  int unsigned  cycle;
  event         drive_done;

  assign bench_clk = bench_lo ? ck_lo : ck_hi;

  // Traffic settings
  int unsigned  rsp_ready_percent;
  int unsigned  cmd_ready_percent;
  int unsigned  latency_min;
  int unsigned  latency_max;
  int unsigned  return_gap_percent;
  int unsigned  request_gap_percent;
  int unsigned  write_gap_percent;
  bit           ds_hold;
  int unsigned  rsp_pattern;
  bit           rsp_hold;
  bit           write_stop_on;
  int unsigned  write_stop_at;

  // Figures
  int unsigned  group_data_beats;
  int unsigned  group_cycles;
  bit           measure_groups;
  int unsigned  groups_skipped;
  int unsigned  hit_latency_max;
  int unsigned  hit_beats;
  bit           track_latency;
  real          handshake_phase_max;
  int unsigned  round_trips;

  // Write beats of a throughput phase, each way from the first to the last
  bit           write_measure;
  int unsigned  up_write_beats;
  int unsigned  up_write_first;
  int unsigned  up_write_last;
  int unsigned  down_write_beats;
  int unsigned  down_write_first;
  int unsigned  down_write_last;

  // Beat on ds_rsp with no read behind it, driven in one cycle
  bit           stray_on;
  int unsigned  stray_cycle;
  int unsigned  beats_before_stray;

  // Activity counters
  int unsigned  reads_accepted;
  int unsigned  writes_accepted;
  int unsigned  write_starts;
  int unsigned  beats_taken;
  int unsigned  ds_reads;
  int unsigned  ds_writes;
  int unsigned  check_reads;
  int unsigned  check_writes;
  int unsigned  last_progress;

  // ===========================================================================
  // Reporting
  // ===========================================================================

  event stop_request;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL: %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    if (error_count >= 10 && !finishing) ->stop_request;
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns, cycle %0d] %s", $realtime, cycle, message);
  endfunction

  task automatic finish_test();
    finishing = 1'b1;
    $display("summary: test=%s reads=%0d writes=%0d beats=%0d ds_reads=%0d ds_writes=%0d check_reads=%0d check_writes=%0d errors=%0d",
             test_name, reads_accepted, writes_accepted, beats_taken, ds_reads, ds_writes,
             check_reads, check_writes, error_count);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  initial begin
    @(stop_request);
    finish_test();
  end

  // ===========================================================================
  // Upstream request agent
  // ===========================================================================

  typedef struct packed {
    bit          write;
    int unsigned granule;
    logic [7:0]  tag;
    line_t       data;
    logic [63:0] enables;
  } request_t;

  request_t     request_queue [$];
  request_t     request;
  bit           request_busy;
  bit           request_second;
  bit           second_driven = 1'b0;
  logic [7:0]   next_tag;

  function automatic logic [63:0] command_word(request_t r);
    logic [63:0] word = '0;
    word[25:0] = r.granule[25:0];
    word[39:32] = r.tag;
    word[40] = r.write;
    word[63:41] = 23'h5A5A5A;
    word[31:26] = 6'h2A;
    return word;
  endfunction

  task automatic drive_request();
    if (!request_busy) begin
      if (request_queue.size() == 0 || rng.chance(request_gap_percent)) begin
        us_req_valid = 1'b0;
        return;
      end
      request = request_queue.pop_front();
      request_busy = 1'b1;
      request_second = 1'b0;
    end
    if (request_second && second_beat_held()) begin
      us_req_valid = 1'b0;
      return;
    end
    if (request_second && !second_driven && rng.chance(write_gap_percent)) begin
      us_req_valid = 1'b0;
      return;
    end
    us_req_valid = 1'b1;
    second_driven = request_second;
    us_req_cmd = request_second ? 64'hFFFF_FFFF_FFFF_FFFF : command_word(request);
    us_req_data = request_second ? request.data[511:256] : request.data[255:0];
    us_req_be = request_second ? request.enables[63:32] : request.enables[31:0];
    if (!request.write) begin
      us_req_data = {8{32'hDEAD_BEEF}};
      us_req_be = '1;
    end
  endtask

  // ===========================================================================
  // Expected reads and downstream order
  // ===========================================================================

  typedef enum logic [2:0] {
    ORDER_READ,
    ORDER_RMW_READ,
    ORDER_WRITE,
    ORDER_RMW_WRITE,
    ORDER_EMPTY_WRITE
  } order_kind_t;

  typedef struct packed {
    order_kind_t kind;
    line_t       data;
    logic [63:0] mask;
  } order_t;

  read_expect_t expect_queue [$];
  bit           expect_second;
  order_t       order_queue [int unsigned][$];
  int unsigned  reads_in_flight [int unsigned];
  int unsigned  data_reads_out;

  // Read-modify-writes from their data read to their data write on ds_cmd
  int unsigned  rmw_reads_open;
  int unsigned  rmw_reads_started;

  function automatic void push_order(int unsigned g, order_kind_t kind, line_t data, logic [63:0] mask);
    order_t entry;
    entry.kind = kind;
    entry.data = data;
    entry.mask = mask;
    order_queue[g].push_back(entry);
  endfunction

  function automatic bit granule_idle(int unsigned g);
    if (order_queue.exists(g) && order_queue[g].size() != 0) return 1'b0;
    if (reads_in_flight.exists(g) && reads_in_flight[g] != 0) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void up_write_step();
    if (!write_measure) return;
    if (up_write_beats == 0) up_write_first = cycle;
    up_write_last = cycle;
    up_write_beats++;
  endfunction

  function automatic void down_write_step();
    if (!write_measure) return;
    if (down_write_beats == 0) down_write_first = cycle;
    down_write_last = cycle;
    down_write_beats++;
  endfunction

  function automatic void accept_request();
    last_progress = cycle;
    if (!request.write) begin
      read_expect_t expected = reference.read(request.granule, request.tag);
      expect_queue.push_back(expected);
      reads_accepted++;
      if (!expected.out_of_range) begin
        push_order(request.granule, ORDER_READ, '0, '1);
        if (!reads_in_flight.exists(request.granule)) reads_in_flight[request.granule] = 0;
        reads_in_flight[request.granule]++;
      end
      request_busy = 1'b0;
    end else if (!request_second) begin
      request_second = 1'b1;
      write_starts++;
      up_write_step();
      gap_begin(request.granule);
      late_first_beat();
    end else begin
      write_effect_t effect = reference.write(request.granule, request.data, request.enables);
      writes_accepted++;
      up_write_step();
      gap_end();
      late_second_beat(effect.partial);
      if (request.granule < GRANULE_LIMIT) begin
        if (effect.empty) begin
          push_order(request.granule, ORDER_EMPTY_WRITE, '0, '1);
        end else if (effect.partial) begin
          push_order(request.granule, ORDER_RMW_READ, '0, '1);
          push_order(request.granule, ORDER_RMW_WRITE, effect.data, effect.mask);
        end else begin
          push_order(request.granule, ORDER_WRITE, effect.data, effect.mask);
        end
      end
      request_busy = 1'b0;
    end
  endfunction

  // ===========================================================================
  // Upstream read return scoreboard
  // ===========================================================================

  typedef struct packed {
    int unsigned cycle;
    bit          hit;
  } arrival_t;

  arrival_t arrival_queue [$];

  function automatic void take_beat(logic [255:0] data, logic [7:0] tag, logic [1:0] status, logic last);
    read_expect_t expected;
    int unsigned beat;
    logic [3:0] possible;
    last_progress = cycle;
    beats_taken++;
    if (expect_queue.size() == 0) begin
      fail($sformatf("us_rsp beat with tag %02h while no read is outstanding", tag));
      return;
    end
    expected = expect_queue[0];
    beat = expect_second ? 1 : 0;
    if (tag !== expected.tag)
      fail($sformatf("us_rsp tag %02h, expected %02h (G %0d beat %0d)", tag, expected.tag, expected.granule, beat));
    if (last !== expect_second)
      fail($sformatf("us_rsp_last %b on beat %0d of G %0d", last, beat, expected.granule));

    // Status of the beat is the worst over its words, each word allowing
    // its own status or, where may_be_clean is set, 00.
    possible = 4'b0001;
    for (int w = 0; w < 4; w++) begin
      int unsigned k = 4 * beat + w;
      logic [3:0] word_status = 4'b0000;
      logic [3:0] next_possible = 4'b0000;
      word_status[expected.status[k]] = 1'b1;
      if (expected.may_be_clean[k]) word_status[0] = 1'b1;
      for (int a = 0; a < 4; a++)
        for (int b = 0; b < 4; b++)
          if (possible[a] && word_status[b]) next_possible[(a > b) ? a : b] = 1'b1;
      possible = next_possible;
      if (data[64*w +: 64] !== expected.data[k])
        fail($sformatf("us_rsp data of G %0d word %0d: %016h, expected %016h", expected.granule, k,
                       data[64*w +: 64], expected.data[k]));
    end
    if ($isunknown(status) || !possible[status])
      fail($sformatf("us_rsp_err %b on beat %0d of G %0d, allowed %b", status, beat, expected.granule, possible));

    if (track_latency) begin
      if (arrival_queue.size() == 0) begin
        fail("us_rsp beat without a ds_rsp data beat while latency is measured");
      end else begin
        arrival_t arrival = arrival_queue.pop_front();
        if (arrival.hit) begin
          int unsigned latency = cycle - arrival.cycle;
          hit_beats++;
          if (latency > hit_latency_max) hit_latency_max = latency;
          if (latency > 6)
            note($sformatf("hit beat of G %0d took %0d cycles from ds_rsp to us_rsp", expected.granule, latency));
        end
        if (replay_watch) replay_step(arrival, expected.granule);
      end
    end

    if (expect_second) begin
      void'(expect_queue.pop_front());
      if (!expected.out_of_range) reads_in_flight[expected.granule]--;
    end
    expect_second = !expect_second;
  endfunction

  // ---------------------------------------------------------------------------
  // Replay after a stall of us_rsp_ready
  // ---------------------------------------------------------------------------

  // A beat directly behind one that waited on us_rsp_ready, with its data and
  // check bytes long in the merge buffer, is replayed. It is offered exactly
  // one cycle after the waiting beat plus the five cycles of the replay, and
  // is taken then unless us_rsp_ready is 0 at that edge.
  localparam int unsigned REPLAY_CYCLES = 5;

  bit           replay_watch;
  bit           rsp_waited;
  bit           rsp_offered;
  int unsigned  offer_cycle;
  bit           previous_waited;
  int unsigned  previous_taken;
  int unsigned  replays_checked;
  int unsigned  replay_gap_max;

  function automatic void replay_step(arrival_t arrival, int unsigned g);
    if (previous_waited && arrival.hit && arrival.cycle + 6 < previous_taken) begin
      int unsigned gap = offer_cycle - previous_taken;
      replays_checked++;
      if (gap > replay_gap_max) replay_gap_max = gap;
      if (gap != 1 + REPLAY_CYCLES)
        fail($sformatf("beat of G %0d behind a stalled beat was offered %0d cycles after it, expected %0d",
                       g, gap, 1 + REPLAY_CYCLES));
    end
    previous_taken = cycle;
    previous_waited = rsp_waited;
  endfunction

  // ===========================================================================
  // Downstream DRAM model
  // ===========================================================================

  // The downstream stops after a set number of data writes, never inside a
  // write
  function automatic bit write_stop_due();
    return write_stop_on && ds_writes >= write_stop_at && !write_open;
  endfunction

  typedef struct packed {
    dram_addr_t  address;
    line_t       data;
    int unsigned ready_cycle;
  } dram_return_t;

  dram_return_t return_queue [$];
  int unsigned  return_beat;
  int unsigned  last_ready;
  bit           write_open;
  logic [26:0]  write_command;
  logic [255:0] write_data;
  logic [31:0]  write_mask;

  int unsigned  data_read_cycle [int unsigned];
  int unsigned  data_return_cycle [int unsigned];
  int unsigned  data_first_beat_cycle [int unsigned];

  bit           beat_driven;
  dram_addr_t   beat_address;
  int unsigned  beat_index;

  int unsigned  check_arrival [dram_addr_t][2];
  dram_addr_t   group_key;
  int unsigned  group_first;
  int unsigned  group_last;
  int unsigned  group_beats;
  int unsigned  group_checks;

  function automatic void pop_order(int unsigned g, bit write, logic [511:0] data, logic [63:0] mask);
    order_t entry;
    if (!order_queue.exists(g) || order_queue[g].size() == 0) begin
      fail($sformatf("data %s of G %0d with no request waiting for it", write ? "write" : "read", g));
      return;
    end
    // A write with no byte enabled may issue nothing
    entry = order_queue[g].pop_front();
    while (entry.kind == ORDER_EMPTY_WRITE && !(write && mask == '1)) begin
      if (order_queue[g].size() == 0) begin
        fail($sformatf("data %s of G %0d with no request waiting for it", write ? "write" : "read", g));
        return;
      end
      entry = order_queue[g].pop_front();
    end

    if (!write) begin
      if (entry.kind == ORDER_RMW_READ) begin
        rmw_reads_open++;
        rmw_reads_started++;
      end else if (entry.kind != ORDER_READ) begin
        fail($sformatf("data read of G %0d where the next request in order is a %s", g, entry.kind.name()));
      end
      return;
    end
    if (entry.kind == ORDER_EMPTY_WRITE) return;
    if (entry.kind != ORDER_WRITE && entry.kind != ORDER_RMW_WRITE) begin
      fail($sformatf("data write of G %0d where the next request in order is a %s", g, entry.kind.name()));
      return;
    end
    if (entry.kind == ORDER_RMW_WRITE && rmw_reads_open != 0) rmw_reads_open--;
    if (mask !== entry.mask)
      fail($sformatf("ds_wmask of G %0d is %016h, expected %016h", g, mask, entry.mask));
    for (int b = 0; b < 64; b++) begin
      if (!entry.mask[b] && data[8*b +: 8] !== entry.data[8*b +: 8]) begin
        fail($sformatf("ds_wdata of G %0d byte %0d is %02h, expected %02h", g, b, data[8*b +: 8], entry.data[8*b +: 8]));
        break;
      end
    end
  endfunction

  function automatic void take_command(logic [26:0] command, logic [255:0] wdata, logic [31:0] wmask);
    dram_addr_t address = command[25:0];
    bit         is_data = column_of(address) < 28;
    last_progress = cycle;

    if ($isunknown(command)) begin
      fail($sformatf("ds_cmd has unknown bits: %h", command));
      return;
    end

    // Second transfer of a write
    if (write_open) begin
      logic [511:0] data = {wdata, write_data};
      logic [63:0]  mask = {wmask, write_mask};
      write_open = 1'b0;
      if (command !== write_command) begin
        fail($sformatf("ds write second transfer carries %h, first carried %h", command, write_command));
        return;
      end
      dram.write(address, data, mask);
      if (is_data) begin
        ds_writes++;
        down_write_step();
        pop_order(granule_at(address, 0), 1'b1, data, mask);
      end else begin
        check_writes++;
        if (mask == '1) fail($sformatf("check write-back to %h with every byte masked", address));
        if (column_of(address) == 31 && mask[63:32] != '1)
          fail($sformatf("check write-back to %h writes words 4 to 7 of column 31", address));
      end
      return;
    end

    if (command[26]) begin
      if (is_data) down_write_step();
      write_open = 1'b1;
      write_command = command;
      write_data = wdata;
      write_mask = wmask;
      return;
    end

    // Read, executed in issue order at the transfer
    begin
      dram_return_t entry;
      int unsigned ready = cycle + rng.range(latency_min, latency_max);
      if (ready < last_ready) ready = last_ready;
      last_ready = ready;
      entry.address = address;
      entry.data = dram.read(address);
      entry.ready_cycle = ready;
      return_queue.push_back(entry);
    end
    if (is_data) begin
      ds_reads++;
      data_read_cycle[granule_at(address, 0)] = cycle;
      data_reads_out++;
      if (data_reads_out > MB_CREDITS)
        fail($sformatf("%0d data reads outstanding on the downstream, more than the %0d merge-buffer credits",
                       data_reads_out, MB_CREDITS));
      pop_order(granule_at(address, 0), 1'b0, '0, '1);
    end else begin
      check_reads++;
    end
  endfunction

  task automatic drive_return();
    beat_driven = 1'b0;
    ds_rsp_valid = 1'b0;
    ds_rsp_data = {8{32'hBAD0_BAD0}};
    if (stray_on && cycle == stray_cycle) begin
      ds_rsp_valid = 1'b1;
      ds_rsp_data = {8{32'h57A7_0B0E}};
      return;
    end
    if (return_queue.size() == 0) return;
    if (return_queue[0].ready_cycle > cycle) return;
    if (rng.chance(return_gap_percent)) return;
    ds_rsp_valid = 1'b1;
    ds_rsp_data = return_queue[0].data[256*return_beat +: 256];
    beat_driven = 1'b1;
    beat_address = return_queue[0].address;
    beat_index = return_beat;
    if (return_beat == 1) begin
      void'(return_queue.pop_front());
      return_beat = 0;
    end else begin
      return_beat = 1;
    end
  endtask

  // Beat taken by the block at the edge that opened this cycle
  function automatic void beat_taken(dram_addr_t address, int unsigned index);
    int unsigned column = column_of(address);
    int unsigned group = (column < 28) ? column / 8 : column - 28;
    dram_addr_t  key = {address[25:5], 5'(group)};

    if (column < 28 && index == 0) data_first_beat_cycle[granule_at(address, 0)] = cycle;
    if (column < 28 && index == 1) begin
      data_reads_out--;
      data_return_cycle[granule_at(address, 0)] = cycle;
    end

    if (column >= 28) begin
      check_arrival[address][index] = cycle;
    end else if (track_latency) begin
      int unsigned g = granule_at(address, 0);
      dram_addr_t  check = check_address(g);
      int unsigned check_beat = check_word_of(g) / 4;
      arrival_t    arrival;
      arrival.cycle = cycle;
      arrival.hit = check_arrival.exists(check) && check_arrival[check][check_beat] != 0
                    && check_arrival[check][check_beat] < cycle;
      arrival_queue.push_back(arrival);
    end

    // Full groups of the sequential workload: first to last beat, inclusive
    if (measure_groups) begin
      if (group_beats + group_checks == 0 || key != group_key) begin
        close_group();
        group_key = key;
        group_first = cycle;
        group_beats = 0;
        group_checks = 0;
      end
      group_last = cycle;
      if (column < 28) group_beats++;
      else group_checks++;
    end
  endfunction

  function automatic void close_group();
    if (group_beats + group_checks == 0) return;
    if (group_key[4:0] < 3 && group_beats == 16) begin
      if (groups_skipped < 4) begin
        groups_skipped++;
      end else begin
        group_data_beats += group_beats;
        group_cycles += group_last - group_first + 1;
      end
    end
    group_beats = 0;
    group_checks = 0;
  endfunction

  // ===========================================================================
  // Reset of the ctl_clk domain
  // ===========================================================================

  // With rst_n changed in mid-cycle f, edge f + 1 is the first to sample it.
  // The internal reset follows at edge f + 3, in assertion and in release,
  // us_req_ready rises one cycle after the release and the quiet time counts
  // from the release.
  int unsigned  quiet_cycles;
  bit           reset_seen = 1'b0;
  bit           reset_cut = 1'b0;
  int unsigned  reset_fall;
  bit           reset_released = 1'b0;
  int unsigned  reset_rise;
  int unsigned  first_command_after_reset;

  always @(negedge rst_n) begin
    if (checking) begin
      reset_seen = 1'b1;
      reset_cut = 1'b0;
      reset_released = 1'b0;
      reset_fall = cycle;
      first_command_after_reset = 0;
    end
  end

  always @(posedge rst_n) begin
    if (checking && reset_seen) begin
      reset_released = 1'b1;
      reset_rise = cycle;
    end
  end

  // Everything that the block held is gone, and memory alone decides
  function automatic void cut_at_reset();
    reset_cut = 1'b1;
    expect_queue.delete();
    expect_second = 1'b0;
    order_queue.delete();
    reads_in_flight.delete();
    arrival_queue.delete();
    check_arrival.delete();
    if (write_open) note("a ds write lost its second transfer to the reset and is dropped by the DRAM model");
    write_open = 1'b0;
    if (request_busy && request_second) request_busy = 1'b0;
    rmw_reads_open = 0;
    gap_drop();
    reference.reload(dram);
  endfunction

  function automatic bit ports_gated(int unsigned sample_cycle);
    if (!reset_seen || sample_cycle < reset_fall + 3) return 1'b0;
    if (reset_released && sample_cycle > reset_rise + 3) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit in_quiet_time(int unsigned sample_cycle);
    if (!reset_seen || sample_cycle < reset_fall + 3) return 1'b0;
    if (reset_released && sample_cycle > reset_rise + 2 + quiet_cycles) return 1'b0;
    return 1'b1;
  endfunction

  // ===========================================================================
  // Cycle engine
  // ===========================================================================

  // Sampled in mid-cycle, taken by the block at the next edge
  logic         s_req_valid;
  logic         s_req_ready;
  logic         s_rsp_valid;
  logic         s_rsp_ready;
  logic [255:0] s_rsp_data;
  logic [7:0]   s_rsp_tag;
  logic [1:0]   s_rsp_err;
  logic         s_rsp_last;
  logic         s_cmd_valid;
  logic         s_cmd_ready;
  logic [26:0]  s_cmd;
  logic [255:0] s_wdata;
  logic [31:0]  s_wmask;
  bit           s_beat;
  dram_addr_t   s_beat_address;
  int unsigned  s_beat_index;
  logic         s_fc_active;
  logic         s_fc_any;
  int unsigned  s_cycle;

  logic         p_rsp_hold;
  logic [266:0] p_rsp_payload;
  logic         p_cmd_hold;
  logic [314:0] p_cmd_payload;

  int unsigned  fc_rise_cycle;

  bit           rsp_presented;
  logic [263:0] rsp_presented_payload;

  function automatic void edge_update();
    if (!checking) return;

    // Ports held at 0 while the ctl_clk domain is in reset
    if (ports_gated(s_cycle)) begin
      if (s_req_ready !== 1'b0) fail("us_req_ready is not 0 while the ctl_clk domain is in reset");
      if (s_rsp_valid !== 1'b0) fail("us_rsp_valid is not 0 while the ctl_clk domain is in reset");
    end
    if (in_quiet_time(s_cycle) && s_cmd_valid !== 1'b0)
      fail("ds_cmd_valid is not 0 in reset or in the quiet time");

    // Ports held at 0 while a rate change is under way
    if (s_fc_active) begin
      if (s_req_ready !== 1'b0) fail("us_req_ready is not 0 during a rate change");
      if (s_rsp_valid !== 1'b0) fail("us_rsp_valid is not 0 during a rate change");
      if (s_cmd_valid !== 1'b0) fail("ds_cmd_valid is not 0 during a rate change");
    end

    if (fill_watch) wbuf_ready_step();
    gap_step();

    if (s_req_valid === 1'b1 && s_req_ready === 1'b1) accept_request();
    else if (s_req_valid === 1'b1 && $isunknown(s_req_ready)) fail("us_req_ready is unknown");

    if (s_rsp_valid !== 1'b1) begin
      rsp_offered = 1'b0;
    end else if (!rsp_offered) begin
      rsp_offered = 1'b1;
      offer_cycle = cycle;
    end
    if (s_rsp_valid === 1'b1 && s_rsp_ready !== 1'b1) rsp_waited = 1'b1;
    if (s_rsp_valid === 1'b1 && s_rsp_ready === 1'b1) begin
      take_beat(s_rsp_data, s_rsp_tag, s_rsp_err, s_rsp_last);
      rsp_offered = 1'b0;
      rsp_waited = 1'b0;
    end else if ($isunknown(s_rsp_valid)) begin
      fail("us_rsp_valid is unknown");
    end

    if (s_cmd_valid === 1'b1 && s_cmd_ready === 1'b1) begin
      take_command(s_cmd, s_wdata, s_wmask);
      if (reset_released && first_command_after_reset == 0) first_command_after_reset = cycle;
    end else if ($isunknown(s_cmd_valid)) begin
      fail("ds_cmd_valid is unknown");
    end

    if (s_beat) beat_taken(s_beat_address, s_beat_index);

    // Hold rules: a beat offered and not taken stays as it is
    if (p_rsp_hold && !s_fc_any && rst_n === 1'b1 && !ports_gated(s_cycle)) begin
      if (s_rsp_valid !== 1'b1 || {s_rsp_data, s_rsp_tag, s_rsp_err, s_rsp_last} !== p_rsp_payload)
        fail("us_rsp beat changed or was withdrawn before it was taken");
    end
    if (p_cmd_hold && !s_fc_any && rst_n === 1'b1 && !ports_gated(s_cycle)) begin
      if (s_cmd_valid !== 1'b1 || {s_cmd, s_wdata, s_wmask} !== p_cmd_payload)
        fail("ds_cmd transfer changed or was withdrawn before it was taken");
    end
    p_rsp_hold = s_rsp_valid === 1'b1 && s_rsp_ready !== 1'b1;
    p_rsp_payload = {s_rsp_data, s_rsp_tag, s_rsp_err, s_rsp_last};
    p_cmd_hold = s_cmd_valid === 1'b1 && s_cmd_ready !== 1'b1;
    p_cmd_payload = {s_cmd, s_wdata, s_wmask};

    if (s_rsp_valid === 1'b1 && s_rsp_err === 2'b11) fail("us_rsp_err is 11");

    // Between beats the data and tag keep the last beat presented. A beat can
    // be loaded unseen while the port is gated, so that time only re-arms it.
    if (s_rsp_valid === 1'b1 || s_fc_any || rst_n !== 1'b1 || ports_gated(s_cycle)) begin
      rsp_presented = s_rsp_valid === 1'b1 || rsp_presented;
      rsp_presented_payload = {s_rsp_data, s_rsp_tag};
    end else if (rsp_presented && {s_rsp_data, s_rsp_tag} !== rsp_presented_payload) begin
      fail("us_rsp_data or us_rsp_tag changed while us_rsp_valid is 0");
      rsp_presented_payload = {s_rsp_data, s_rsp_tag};
    end

    if (reset_seen && !reset_cut && cycle >= reset_fall + 3) cut_at_reset();
  endfunction

  task automatic drive_inputs();
    drive_request();
    case (rsp_pattern)
      1:       us_rsp_ready = !rsp_hold && cycle % 2 == 0;
      2:       us_rsp_ready = !rsp_hold && cycle % 4 != 0;
      3:       us_rsp_ready = !rsp_hold && cycle % 7 >= 3;
      default: us_rsp_ready = !rsp_hold && rng.chance(rsp_ready_percent);
    endcase
    ds_cmd_ready = !ds_hold && !write_stop_due() && rng.chance(cmd_ready_percent);
    drive_return();
  endtask

  task automatic sample_outputs();
    s_cycle = cycle;
    s_req_valid = us_req_valid;
    s_req_ready = us_req_ready;
    s_rsp_valid = us_rsp_valid;
    s_rsp_ready = us_rsp_ready;
    s_rsp_data = us_rsp_data;
    s_rsp_tag = us_rsp_tag;
    s_rsp_err = us_rsp_err;
    s_rsp_last = us_rsp_last;
    s_cmd_valid = ds_cmd_valid;
    s_cmd_ready = ds_cmd_ready;
    s_cmd = ds_cmd;
    s_wdata = ds_wdata;
    s_wmask = ds_wmask;
    s_beat = beat_driven;
    s_beat_address = beat_address;
    s_beat_index = beat_index;
    s_fc_active = fc_req === 1'b1 && (fc_ack === 1'b1 || cycle >= fc_rise_cycle + 4);
    s_fc_any = fc_req === 1'b1 || fc_ack === 1'b1;
    returns_pending = return_queue.size() != 0;
  endtask

  initial begin : engine
    real period;
    cycle = 0;
    s_req_valid = 1'b0;
    s_rsp_valid = 1'b0;
    s_cmd_valid = 1'b0;
    s_beat = 1'b0;
    s_fc_active = 1'b0;
    s_fc_any = 1'b0;
    p_rsp_hold = 1'b0;
    p_cmd_hold = 1'b0;
    rsp_presented = 1'b0;
    @(posedge ck_hi);
    forever begin
      if (bench_lo) @(posedge ck_lo);
      else @(posedge ck_hi);
      cycle++;
      period = bench_lo ? lo_period : hi_period;
      #(0.1 * period);
      edge_update();
      drive_inputs();
      ->drive_done;
      #(0.4 * period);
      sample_outputs();
    end
  end

  // ===========================================================================
  // Between the two beats of a write
  // ===========================================================================

  // From the cycle after a first write beat until the second is taken,
  // us_req_ready may be 0 only in reset, in a rate change, and for one cycle
  // per merged read-modify-write beat. Merges are not visible, so every
  // read-modify-write between its data read and its data write counts as one
  // that can still merge, which never makes the bound tighter than stated.
  localparam int unsigned MERGE_WAIT_LIMIT = 128;

  bit           gap_open = 1'b0;
  int unsigned  gap_granule;
  int unsigned  gap_rmw_open;
  int unsigned  gap_rmw_started;
  int unsigned  gap_rmw;
  int unsigned  gap_cycles;
  int unsigned  gap_merge_low;
  int unsigned  gap_change_low;
  int unsigned  gap_reset_low;
  bit           gap_change_seen;
  int unsigned  gap_change_last;
  bit           gap_cmd_ran;

  function automatic void gap_begin(int unsigned g);
    gap_open = 1'b1;
    gap_granule = g;
    gap_rmw_open = rmw_reads_open;
    gap_rmw_started = rmw_reads_started;
    gap_cycles = 0;
    gap_merge_low = 0;
    gap_change_low = 0;
    gap_reset_low = 0;
    gap_change_seen = 1'b0;
    gap_cmd_ran = 1'b0;
  endfunction

  function automatic void gap_drop();
    gap_open = 1'b0;
  endfunction

  function automatic void gap_step();
    if (!gap_open) return;
    gap_cycles++;
    if (s_cmd_ready === 1'b1) gap_cmd_ran = 1'b1;
    if (s_fc_any) begin
      gap_change_seen = 1'b1;
      gap_change_last = s_cycle;
    end
    if (s_req_ready === 1'b1) return;
    if (ports_gated(s_cycle)) gap_reset_low++;
    else if (s_fc_any) gap_change_low++;
    else gap_merge_low++;
  endfunction

  function automatic void gap_end();
    if (!gap_open) return;
    gap_open = 1'b0;
    gap_rmw = gap_rmw_open + (rmw_reads_started - gap_rmw_started);
    if (gap_merge_low > 2 * gap_rmw)
      fail($sformatf("us_req_ready was 0 in %0d cycles between the beats of the write to G %0d outside reset and rate change, with %0d read-modify-write(s) that could merge",
                     gap_merge_low, gap_granule, gap_rmw));
    else if (!gap_cmd_ran && gap_merge_low > MERGE_WAIT_LIMIT)
      fail($sformatf("us_req_ready was 0 in %0d cycles between the beats of the write to G %0d with ds_cmd_ready at 0, over %0d",
                     gap_merge_low, gap_granule, MERGE_WAIT_LIMIT));
  endfunction

  // ===========================================================================
  // Protocol assertions
  // ===========================================================================

  logic exempt;
  assign exempt = !checking || rst_n !== 1'b1 || reset_seen && !reset_released || fc_req === 1'b1 || fc_ack === 1'b1;

  // Controller obligations of the rate change
  assert property (@(posedge ck_hi) disable iff (!checking) (fc_req === 1'b1 || fc_ack === 1'b1) |-> ds_cmd_ready === 1'b0)
    else fail("controller model: ds_cmd_ready is not 0 during a rate change");

  bit returns_pending;

  assert property (@(posedge ck_hi) disable iff (!checking) $rose(fc_req) |-> !returns_pending)
    else fail("controller model: fc_req raised with reads outstanding");

  // Held transfers, as seen by the controller
  assert property (@(posedge bench_clk) disable iff (exempt)
                   us_rsp_valid === 1'b1 && us_rsp_ready === 1'b0 |=> us_rsp_valid === 1'b1 && $stable(us_rsp_data) && $stable(us_rsp_tag))
    else fail("us_rsp beat not held while us_rsp_ready is 0");

  assert property (@(posedge bench_clk) disable iff (exempt)
                   ds_cmd_valid === 1'b1 && ds_cmd_ready === 1'b0 |=> ds_cmd_valid === 1'b1 && $stable(ds_cmd))
    else fail("ds_cmd not held while ds_cmd_ready is 0");

  // ===========================================================================
  // AHB-Lite master
  // ===========================================================================

  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CTRL       = 12'h004;
  localparam logic [11:0] REG_STATUS     = 12'h008;
  localparam logic [11:0] REG_ERR_STATUS = 12'h00C;
  localparam logic [11:0] REG_ERR_ADDR   = 12'h010;
  localparam logic [11:0] REG_ERR_INFO   = 12'h014;
  localparam logic [11:0] REG_CE_COUNT   = 12'h018;
  localparam logic [11:0] REG_UE_COUNT   = 12'h01C;
  localparam logic [11:0] REG_QUIET      = 12'h020;

  localparam logic [31:0] ID_VALUE = 32'h1ECC_0100;

  task automatic ahb_idle();
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    haddr = '0;
    hsize = 3'b010;
  endtask

  // Called at an hclk edge plus 10%; returns at an edge plus 10%
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              input logic [2:0] size, output logic [31:0] rdata, output bit error);
    logic ready;
    logic response;
    int   wait_states;
    bit   error_seen;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    hsize = size;
    forever begin
      #(0.4 * h_period);
      ready = hreadyout;
      @(posedge bus_clk);
      #(0.1 * h_period);
      if (ready === 1'b1) break;
    end

    // Data phase
    ahb_idle();
    hwdata = write ? wdata : 32'hA5A5_5A5A;
    wait_states = 0;
    error_seen = 1'b0;
    forever begin
      #(0.4 * h_period);
      ready = hreadyout;
      response = hresp;
      rdata = hrdata;
      @(posedge bus_clk);
      #(0.1 * h_period);
      if (ready === 1'b1) break;
      if (response === 1'b1) error_seen = 1'b1;
      wait_states++;
      if (wait_states > 16) begin
        fail($sformatf("AHB transfer to %03h is not completed after 16 wait states", address));
        break;
      end
    end
    error = response === 1'b1;
    if (error && !error_seen) fail($sformatf("AHB ERROR response to %03h without its first cycle", address));
    if (!error && wait_states != 0) fail($sformatf("AHB OKAY transfer to %03h took %0d wait states", address, wait_states));
    if (!write && !error && $isunknown(rdata)) fail($sformatf("AHB read of %03h returned unknown bits", address));
  endtask

  task automatic ahb_align();
    @(posedge bus_clk);
    #(0.1 * h_period);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    ahb_align();
    ahb_transfer(1'b0, address, '0, 3'b010, data, error);
    if (error) fail($sformatf("AHB read of %03h got an ERROR response", address));
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    bit error;
    logic [31:0] unused;
    ahb_align();
    ahb_transfer(1'b1, address, data, 3'b010, unused, error);
    if (error) fail($sformatf("AHB write of %03h got an ERROR response", address));
  endtask

  task automatic ahb_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] data;
    ahb_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, address, data, expected, mask));
  endtask

  // Mirrored registers can lag by up to 32 hclk cycles
  task automatic ahb_poll(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                          input int unsigned tries, input string what);
    logic [31:0] data;
    for (int i = 0; i < tries; i++) begin
      ahb_read(address, data);
      if ((data & mask) === (expected & mask)) return;
    end
    fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, address, data, expected, mask));
  endtask

  // hrdata outside a read data phase
  bit read_data_phase = 1'b0;

  always @(negedge bus_clk) begin
    if (checking && !read_data_phase && hrdata !== 32'h0)
      fail($sformatf("hrdata is %08h outside the data phase of a read", hrdata));
    read_data_phase = hresetn === 1'b1 && hsel === 1'b1 && htrans[1] === 1'b1 && hready === 1'b1
                      && hwrite === 1'b0 && hsize === 3'b010 && haddr[1:0] === 2'b00;
  end

  // Bus reset outputs
  always @(posedge hclk) begin
    if (checking && hresetn === 1'b0) begin
      #(0.5 * h_period);
      if (hresetn === 1'b0) begin
        if (hreadyout !== 1'b1) fail("hreadyout is not 1 while hresetn is 0");
        if (hresp !== 1'b0) fail("hresp is not 0 while hresetn is 0");
        if (irq !== 1'b0) fail("irq is not 0 while hresetn is 0");
      end
    end
  end

  // ===========================================================================
  // Test steps
  // ===========================================================================

  task automatic wait_cycles(int unsigned count);
    repeat (count) @(drive_done);
  endtask

  function automatic void send_read(int unsigned g);
    request_t r;
    r.write = 1'b0;
    r.granule = g;
    r.tag = next_tag;
    r.data = '0;
    r.enables = '0;
    next_tag++;
    request_queue.push_back(r);
  endfunction

  function automatic void send_write(int unsigned g, line_t data, logic [63:0] enables);
    request_t r;
    r.write = 1'b1;
    r.granule = g;
    r.tag = next_tag;
    r.data = data;
    r.enables = enables;
    next_tag++;
    request_queue.push_back(r);
  endfunction

  function automatic line_t random_line();
    line_t line;
    for (int k = 0; k < 8; k++) line[64*k +: 64] = rng.word();
    return line;
  endfunction

  // Whole words, at least one
  function automatic logic [63:0] random_word_enables();
    logic [63:0] enables = '0;
    while (enables == '0) begin
      for (int k = 0; k < 8; k++) if (rng.chance(50)) enables[8*k +: 8] = 8'hFF;
    end
    return enables;
  endfunction

  // At least one word with mixed enables
  function automatic logic [63:0] random_partial_enables();
    logic [63:0] enables;
    int unsigned k;
    enables = {rng.word()} & random_word_enables();
    for (int w = 0; w < 8; w++) if (rng.chance(30)) enables[8*w +: 8] = 8'hFF;
    k = rng.below(8);
    enables[8*k +: 8] = 8'(rng.range(1, 254));
    return enables;
  endfunction

  task automatic wait_until_idle(int unsigned limit, string what);
    int unsigned start = cycle;
    while (request_queue.size() != 0 || request_busy || expect_queue.size() != 0 || return_queue.size() != 0
           || write_open || orders_pending()) begin
      @(drive_done);
      if (cycle - start > limit) begin
        fail($sformatf("%s: traffic not finished after %0d cycles (%0d requests queued, %0d reads expected, %0d returns)",
                       what, limit, request_queue.size(), expect_queue.size(), return_queue.size()));
        return;
      end
    end
  endtask

  function automatic bit orders_pending();
    foreach (order_queue[g]) begin
      for (int i = 0; i < order_queue[g].size(); i++) begin
        if (order_queue[g][i].kind != ORDER_EMPTY_WRITE) return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic reset_all();
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (24) @(posedge ck_lo);
    @(posedge hclk);
    #(0.1 * h_period);
    hresetn = 1'b1;
    #(0.3 * hi_period);
    rst_n = 1'b1;
    repeat (4) @(posedge ck_hi);
    checking = 1'b1;
    last_progress = cycle;
  endtask

  task automatic set_traffic(int unsigned rsp_ready, int unsigned cmd_ready, int unsigned lat_min,
                             int unsigned lat_max, int unsigned return_gap, int unsigned request_gap,
                             int unsigned write_gap);
    rsp_ready_percent = rsp_ready;
    cmd_ready_percent = cmd_ready;
    latency_min = lat_min;
    latency_max = lat_max;
    return_gap_percent = return_gap;
    request_gap_percent = request_gap;
    write_gap_percent = write_gap;
  endtask

  // ===========================================================================
  // Random traffic and injected errors
  // ===========================================================================

  int unsigned address_set [$];
  bit          traffic_on = 1'b0;
  int unsigned traffic_depth;
  int unsigned read_percent;
  int unsigned partial_percent;
  int unsigned range_percent;
  bit          inject_on = 1'b0;
  int unsigned inject_interval;
  int unsigned injections;

  function automatic int unsigned granule_of(int unsigned bank, int unsigned row, int unsigned column);
    return (row * 16 + bank) * ROW_GRANULES + column;
  endfunction

  // Check granules of one bank and check column in rows 4096 apart share
  // one cache set, whose index is the low bits of {s, c - 28}
  function automatic void build_address_set();
    address_set.delete();
    for (int i = 0; i < 6; i++)
      for (int j = 0; j < 4; j++)
        address_set.push_back(granule_of(2, 4096 * i + 5, j));
    for (int i = 0; i < 2; i++)
      for (int j = 8; j < 12; j++)
        address_set.push_back(granule_of(7, 4096 * i + 9, j));
    for (int j = 24; j < 28; j++)
      address_set.push_back(granule_of(3, 77, j));
  endfunction

  // Many granules, mostly read, so that many reads are outstanding
  function automatic void build_wide_address_set();
    address_set.delete();
    for (int i = 0; i < 160; i++) address_set.push_back(granule_of(i % 16, 900 + i / 16, (5 * i) % 28));
  endfunction

  function automatic void random_request();
    int unsigned g = address_set[rng.below(address_set.size())];
    int unsigned roll = rng.below(100);
    if (rng.chance(range_percent)) g = GRANULE_LIMIT + rng.below(1000);
    if (roll < read_percent) send_read(g);
    else if (rng.chance(partial_percent)) send_write(g, random_line(), random_partial_enables());
    else send_write(g, random_line(), random_word_enables());
  endfunction

  initial begin : traffic
    traffic_on = 1'b0;
    forever begin
      @(drive_done);
      if (traffic_on) begin
        while (request_queue.size() < traffic_depth) random_request();
      end
    end
  end

  // Only granules with nothing in flight are hit, so that the reference
  // model and memory see the flip at the same point of the request order.
  function automatic void inject_error();
    int unsigned g = address_set[rng.below(address_set.size())];
    int unsigned k = rng.below(8);
    int unsigned kind = rng.below(100);
    int unsigned a = rng.below(64);
    int unsigned b = (a + 1 + rng.below(63)) % 64;
    int unsigned base;
    for (int attempt = 0; attempt < 8 && !granule_idle(g); attempt++) g = address_set[rng.below(address_set.size())];
    base = g - check_word_of(g);
    if (!granule_idle(g) || !reference.word_is_clean(g, k)) return;

    if (kind < 40) begin
      dram.flip_data(g, k, word_t'(1) << a);
      reference.flip_data(g, k, word_t'(1) << a);
    end else if (kind < 60) begin
      dram.flip_data(g, k, (word_t'(1) << a) | (word_t'(1) << b));
      reference.flip_data(g, k, (word_t'(1) << a) | (word_t'(1) << b));
    end else begin
      check_t pattern = check_t'(1) << (a % 8);
      if (kind >= 85) pattern |= check_t'(1) << ((a + 1 + b % 7) % 8);
      for (int h = 0; h < 8; h++) begin
        if (!granule_idle(base + h)) return;
      end
      dram.flip_check(g, k, pattern);
      reference.flip_check(g, k, pattern, 1'b0);
    end
    injections++;
  endfunction

  initial begin : injector
    inject_on = 1'b0;
    forever begin
      @(drive_done);
      if (inject_on && reset_released == reset_seen && cycle % inject_interval == 0) inject_error();
    end
  end

  // ===========================================================================
  // Rate-change controller
  // ===========================================================================

  // A case can keep the downstream stopped after the change
  bit hold_after_change = 1'b0;

  // Port outputs move only on edges of the rate selected
  bit          rate_watch = 1'b0;
  bit          rate_watch_lo;
  int unsigned rate_watch_moves;
  realtime     hi_edge_time = 0.0;
  realtime     lo_edge_time = 0.0;

  always @(posedge ck_hi) hi_edge_time = $realtime;
  always @(posedge ck_lo) lo_edge_time = $realtime;

  always @(us_req_ready or us_rsp_valid) begin
    if (rate_watch) begin
      rate_watch_moves++;
      if ($realtime - (rate_watch_lo ? lo_edge_time : hi_edge_time) > 0.2)
        fail($sformatf("us_req_ready or us_rsp_valid changed off the %s edges after fc_lo changed without fc_req",
                       rate_watch_lo ? "ck_lo" : "ck_hi"));
    end
  end

  // fc_lo set ahead of fc_req
  task automatic hold_rate_before_request(bit to_lo, int unsigned lead);
    string what = $sformatf("fc_lo at %b for %0d ck_lo cycles before fc_req", to_lo, lead);
    rate_watch_lo = bench_lo;
    rate_watch_moves = 0;
    rate_watch = 1'b1;
    repeat (lead) @(posedge ck_lo);
    for (int i = 0; i < 4; i++)
      ahb_expect(REG_STATUS, bench_lo ? 32'h4 : 32'h0, 32'h4, {what, ": STATUS.RATE_LO"});
    rate_watch = 1'b0;
    note($sformatf("%s: %0d ready and valid changes on the old clock", what, rate_watch_moves));
  endtask

  task automatic rate_change(bit to_lo, int unsigned lead = 0);
    realtime start;
    real     phase;

    ds_hold = 1'b1;
    wait_cycles(2);
    while (return_queue.size() != 0) wait_cycles(1);
    fc_lo = to_lo;
    if (lead != 0) hold_rate_before_request(to_lo, lead);
    wait_cycles(1);
    fc_req = 1'b1;
    fc_rise_cycle = cycle;
    start = $realtime;
    fork
      wait (fc_ack === 1'b1);
      wait_cycles(400);
    join_any
    disable fork;
    if (fc_ack !== 1'b1) begin
      fail("fc_ack did not rise");
      return;
    end
    phase = ($realtime - start) / lo_period;
    if (phase > handshake_phase_max) handshake_phase_max = phase;
    if (phase > 24.0) note($sformatf("fc_req rise to fc_ack rise took %0.2f ck_lo cycles", phase));

    // Own clock changes only while fc_ack is 1
    bench_lo = to_lo;
    wait_cycles(2);
    if (fc_ack !== 1'b1) fail("fc_ack fell before fc_req");
    fc_req = 1'b0;
    start = $realtime;
    fork
      wait (fc_ack === 1'b0);
      wait_cycles(400);
    join_any
    disable fork;
    if (fc_ack !== 1'b0) begin
      fail("fc_ack did not fall");
      return;
    end
    phase = ($realtime - start) / lo_period;
    if (phase > handshake_phase_max) handshake_phase_max = phase;
    if (phase > 24.0) note($sformatf("fc_req fall to fc_ack fall took %0.2f ck_lo cycles", phase));
    wait_cycles(1);
    ds_hold = hold_after_change;
  endtask

  always @(bench_lo) begin
    if (checking && fc_ack !== 1'b1) fail("controller model: own clock changed while fc_ack is 0");
  end

  // ===========================================================================
  // Watchdog
  // ===========================================================================

  initial begin : watchdog
    int unsigned limit_us;
    limit_us = 200;
    void'($value$plusargs("limit_us=%d", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0d us", test_name, limit_us));
    finish_test();
  end

  initial begin : progress_watchdog
    forever begin
      wait_cycles(1000);
      if (checking && (request_busy || expect_queue.size() != 0 || orders_pending())
          && cycle - last_progress > 4000 && !(reset_seen && !reset_released))
        begin
          fail($sformatf("watchdog: no transfer on any port for %0d cycles with work outstanding", cycle - last_progress));
          note($sformatf("state: request %0s, %0d queued, %0d reads expected, %0d DRAM returns, fc_req %b fc_ack %b, us_req_ready %b ds_cmd_valid %b us_rsp_valid %b",
                         request_busy ? "offered" : "none", request_queue.size(), expect_queue.size(), return_queue.size(),
                         fc_req, fc_ack, us_req_ready, ds_cmd_valid, us_rsp_valid));
          ->stop_request;
        end
    end
  end

  // ===========================================================================
  // Tests
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Common steps
  // ---------------------------------------------------------------------------

  // rst_n falls and rises between controller edges
  task automatic pulse_rst_n(int unsigned hold);
    real period = bench_lo ? lo_period : hi_period;
    if (hold * period < 16.0 * lo_period)
      fail($sformatf("bench: rst_n pulse of %0d cycles (%0.1f ns) is under 16 ck_lo cycles", hold, hold * period));
    wait_cycles(1);
    #(0.3 * period);
    rst_n = 1'b0;
    wait_cycles(hold);
    #(0.25 * period);
    rst_n = 1'b1;
  endtask

  task automatic flush_cache(string what);
    ahb_write(REG_CTRL, 32'h0000_0001);
    ahb_expect(REG_CTRL, 32'h1, 32'h1, {what, ": CTRL.FLUSH right after the write"});
    ahb_poll(REG_CTRL, 32'h0, 32'h1, 200, {what, ": CTRL.FLUSH still 1"});
    ahb_expect(REG_STATUS, 32'h0, 32'h1, {what, ": STATUS.FLUSH_BUSY after the flush"});
  endtask

  // After a flush with traffic stopped, memory holds every write
  task automatic check_dram_image(int unsigned granules [$], string what);
    foreach (granules[i]) begin
      string difference = reference.dram_difference(granules[i], dram);
      if (difference != "")
        fail($sformatf("%s: after the flush, DRAM of G %0d: %s", what, granules[i], difference));
    end
  endtask

  function automatic line_t flip_two_bits_per_word(int unsigned g, int unsigned a, int unsigned b);
    line_t line;
    for (int k = 0; k < 8; k++) begin
      word_t data;
      logic [1:0] status;
      bit may_be_clean;
      reference.word_outcome(g, k, data, status, may_be_clean);
      line[64*k +: 64] = data ^ (word_t'(1) << a) ^ (word_t'(1) << b);
    end
    return line;
  endfunction

  function automatic logic [63:0] word_range_enables(int unsigned first, int unsigned last);
    logic [63:0] enables = '0;
    for (int k = first; k <= last; k++) enables[8*k +: 8] = 8'hFF;
    return enables;
  endfunction

  int unsigned ue_beats;

  // Counts beats with status 10 that leave while the step runs
  initial begin : ue_counter
    ue_beats = 0;
    forever begin
      @(drive_done);
      if (checking && s_rsp_valid === 1'b1 && s_rsp_ready === 1'b1 && s_rsp_err === ERR_UE) ue_beats++;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequential workload
  // ---------------------------------------------------------------------------

  task automatic test_workload();
    int unsigned written [$];
    set_traffic(100, 100, 12, 12, 0, 0, 0);

    // Writes ahead of the reads, for activity
    for (int i = 0; i < 48; i++) begin
      send_write(30000 + i, random_line(), '1);
      written.push_back(30000 + i);
    end
    for (int i = 0; i < 16; i++) send_write(30000 + 3 * i, random_line(), random_partial_enables());
    wait_until_idle(20000, "workload writes");
    flush_cache("workload");
    check_dram_image(written, "workload");

    // Sequential reads over sixteen rows
    track_latency = 1'b1;
    measure_groups = 1'b1;
    for (int g = 0; g < 16 * ROW_GRANULES; g++) send_read(g);
    wait_until_idle(20000, "sequential reads");
    close_group();
    measure_groups = 1'b0;
    track_latency = 1'b0;

    if (group_cycles == 0) begin
      fail("no full group of eight granules was measured");
    end else begin
      real figure = 18.0 * group_data_beats / group_cycles;
      $display("FIGURE seq_read_beats_per_18 %0.2f", figure);
      note($sformatf("%0d data beats over %0d cycles in %0d full groups", group_data_beats, group_cycles,
                     group_data_beats / 16));
      if (figure < 16.0) note("seq_read_beats_per_18 is under the specification's limit of 16");
    end
    $display("FIGURE hit_latency_cycles %0d", hit_latency_max);

    // Writes after the reads, and their read-back
    for (int i = 0; i < 32; i++) send_write(30000 + i, random_line(), random_word_enables());
    for (int i = 0; i < 48; i++) send_read(30000 + i);
    wait_until_idle(20000, "workload read-back");

    write_throughput_rows();
    write_throughput_interleaved();
  endtask

  // ---------------------------------------------------------------------------
  // Write throughput
  // ---------------------------------------------------------------------------

  localparam real WRITE_BEATS_MIN = 0.95;

  localparam int unsigned ROWS_SEQUENTIAL = 16;
  localparam int unsigned ROWS_INTERLEAVED = 8;
  localparam int unsigned INTERLEAVED_WRITES = 336;

  function automatic void write_measure_start();
    up_write_beats = 0;
    down_write_beats = 0;
    write_measure = 1'b1;
  endfunction

  // Lesser of the upstream and downstream write beats per cycle, from the
  // first beat to the last, inclusive
  function automatic real write_measure_end(int unsigned writes, string what);
    real upstream;
    real downstream;
    write_measure = 1'b0;
    if (up_write_beats != 2 * writes || down_write_beats != 2 * writes) begin
      fail($sformatf("%s: %0d upstream and %0d downstream write beats measured, expected %0d each", what,
                     up_write_beats, down_write_beats, 2 * writes));
      return 0.0;
    end
    upstream = real'(up_write_beats) / (up_write_last - up_write_first + 1);
    downstream = real'(down_write_beats) / (down_write_last - down_write_first + 1);
    note($sformatf("%s: %0d upstream write beats in %0d cycles (%0.3f per cycle), %0d downstream in %0d cycles (%0.3f per cycle)",
                   what, up_write_beats, up_write_last - up_write_first + 1, upstream, down_write_beats,
                   down_write_last - down_write_first + 1, downstream));
    return (upstream < downstream) ? upstream : downstream;
  endfunction

  // Whole-granule writes back to back to the 28 data granules of 16
  // consecutive rows in turn, so that eight writes in a row share a check
  // granule
  task automatic write_throughput_rows();
    int unsigned first_row = 4000;
    int unsigned writes = ROWS_SEQUENTIAL * ROW_GRANULES;
    real figure;
    set_traffic(100, 100, 8, 8, 0, 0, 0);
    flush_cache("before the write throughput");

    write_measure_start();
    for (int s = first_row; s < first_row + ROWS_SEQUENTIAL; s++)
      for (int j = 0; j < ROW_GRANULES; j++) send_write(s * ROW_GRANULES + j, random_line(), '1);
    wait_until_idle(20000, "sequential whole-granule writes");
    figure = write_measure_end(writes, "sequential whole-granule writes");
    $display("FIGURE write_beats_per_cycle %0.3f", figure);
    if (figure < WRITE_BEATS_MIN)
      fail($sformatf("sequential whole-granule writes: %0.3f write beats per cycle, under %0.2f", figure,
                     WRITE_BEATS_MIN));
  endtask

  // One write allocates each of 24 check granules, then whole-granule writes
  // go round robin over them, each to another data granule. Nothing is
  // fetched or evicted.
  task automatic write_throughput_interleaved();
    int unsigned first_row = 4100;
    int unsigned granules [$];
    int unsigned reads_before;
    int unsigned writebacks_before;
    real figure;
    set_traffic(100, 100, 8, 8, 0, 0, 0);
    flush_cache("before the interleaved writes");

    for (int s = first_row; s < first_row + ROWS_INTERLEAVED; s++)
      for (int c = 0; c < 3; c++) send_write(s * ROW_GRANULES + 8 * c, random_line(), '1);
    wait_until_idle(5000, "allocating writes");

    reads_before = check_reads;
    writebacks_before = check_writes;
    write_measure_start();
    for (int n = 0; n < INTERLEAVED_WRITES; n++) begin
      int unsigned q = n % (3 * ROWS_INTERLEAVED);
      int unsigned word = 1 + (n / (3 * ROWS_INTERLEAVED)) % 7;
      int unsigned g = (first_row + q / 3) * ROW_GRANULES + 8 * (q % 3) + word;
      send_write(g, random_line(), '1);
      granules.push_back(g);
    end
    wait_until_idle(20000, "interleaved whole-granule writes");
    figure = write_measure_end(INTERLEAVED_WRITES, "interleaved whole-granule writes");
    if (check_reads != reads_before || check_writes != writebacks_before)
      note($sformatf("interleaved whole-granule writes: %0d check reads and %0d check write-backs", check_reads - reads_before,
                     check_writes - writebacks_before));
    if (figure < WRITE_BEATS_MIN)
      fail($sformatf("interleaved whole-granule writes: %0.3f write beats per cycle, under %0.2f", figure,
                     WRITE_BEATS_MIN));

    flush_cache("after the interleaved writes");
    check_dram_image(granules, "interleaved whole-granule writes");
  endtask

  // ---------------------------------------------------------------------------
  // Random traffic
  // ---------------------------------------------------------------------------

  task automatic run_random(int unsigned cycles, string what);
    traffic_on = 1'b1;
    wait_cycles(cycles);
    traffic_on = 1'b0;
    inject_on = 1'b0;
    wait_until_idle(30000, what);
  endtask

  task automatic test_random();
    build_address_set();
    set_traffic(90, 90, 2, 40, 10, 10, 10);
    traffic_depth = 6;
    read_percent = 45;
    partial_percent = 45;
    range_percent = 2;
    inject_interval = 37;
    inject_on = 1'b1;
    traffic_on = 1'b1;
    for (int i = 0; i < 3; i++) begin
      wait_cycles(6000);
      flush_cache("flush under traffic");
    end
    run_random(6000, "random traffic");
    flush_cache("random");
    check_dram_image(address_set, "random");
    note($sformatf("%0d errors injected", injections));
  endtask

  task automatic test_backpressure();
    build_address_set();
    set_traffic(40, 50, 2, 60, 20, 5, 30);
    traffic_depth = 8;
    read_percent = 60;
    partial_percent = 40;
    range_percent = 1;
    inject_interval = 53;
    inject_on = 1'b1;
    traffic_on = 1'b1;
    wait_cycles(3000);

    // Long stalls of the read return use up the merge-buffer credits
    for (int i = 0; i < 3; i++) begin
      rsp_hold = 1'b1;
      wait_cycles(600);
      rsp_hold = 1'b0;
      wait_cycles(800);
    end
    set_traffic(100, 20, 2, 10, 0, 0, 0);
    wait_cycles(2000);

    // Fixed patterns of us_rsp_ready under hits and misses
    set_traffic(100, 100, 4, 12, 0, 0, 0);
    read_percent = 80;
    for (int pattern = 1; pattern <= 3; pattern++) begin
      rsp_pattern = pattern;
      wait_cycles(600);
    end
    rsp_pattern = 0;
    run_random(10, "back-pressure");
    replay_after_stalls();
    flush_cache("back-pressure");
    check_dram_image(address_set, "back-pressure");
  endtask

  // Hits of one check group wait in the merge buffer while us_rsp_ready is
  // held at 0, and then leave under each fixed pattern of stalls
  task automatic replay_after_stalls();
    int unsigned base = granule_of(14, 700, 0);
    set_traffic(100, 100, 8, 8, 0, 0, 0);
    send_read(base);
    wait_until_idle(3000, "replay warm-up");
    replays_checked = 0;
    replay_gap_max = 0;
    previous_waited = 1'b0;
    rsp_waited = 1'b0;
    track_latency = 1'b1;
    replay_watch = 1'b1;
    for (int pattern = 1; pattern <= 3; pattern++) begin
      rsp_hold = 1'b1;
      for (int j = 1; j < 8; j++) send_read(base + j);
      wait_cycles(80);
      rsp_hold = 1'b0;
      rsp_pattern = pattern;
      wait_until_idle(3000, "replay");
      rsp_pattern = 0;
    end
    replay_watch = 1'b0;
    track_latency = 1'b0;
    note($sformatf("%0d replays checked, the longest offered %0d cycles after the stalled beat", replays_checked,
                   replay_gap_max));
    if (replays_checked < 10) fail($sformatf("only %0d replays behind a stalled beat were checked", replays_checked));
  endtask

  // ---------------------------------------------------------------------------
  // Hit latency
  // ---------------------------------------------------------------------------

  task automatic test_miss_hit();
    set_traffic(100, 100, 10, 10, 0, 0, 0);
    track_latency = 1'b1;

    // Miss, then hits on a cached check granule
    send_read(granule_of(1, 40, 0));
    wait_until_idle(5000, "miss");
    for (int j = 1; j < 8; j++) begin
      send_read(granule_of(1, 40, j));
      wait_until_idle(5000, "hit");
    end

    // Miss followed at once by hits on the fill in flight
    for (int j = 8; j < 16; j++) send_read(granule_of(1, 41, j));
    wait_until_idle(5000, "miss then hits");

    // The hit beat arrives the cycle after the check beat that it needs
    for (int latency = 3; latency < 24; latency += 3) begin
      set_traffic(100, 100, latency, latency, 0, 0, 0);
      send_read(granule_of(2, 42 + latency, 4));
      send_read(granule_of(2, 42 + latency, 5));
      send_read(granule_of(2, 42 + latency, 7));
      send_read(granule_of(2, 42 + latency, 16));
      send_read(granule_of(2, 42 + latency, 17));
      send_read(granule_of(2, 42 + latency, 24));
      send_read(granule_of(2, 42 + latency, 27));
      wait_until_idle(5000, "miss then hit, second beat");
    end

    // Hits behind a back-to-back run of misses
    set_traffic(100, 100, 10, 10, 0, 0, 0);
    for (int r = 0; r < 4; r++)
      for (int j = 0; j < 28; j++) send_read(granule_of(3, 60 + r, j));
    wait_until_idle(10000, "rows of reads");
    track_latency = 1'b0;

    if (hit_beats == 0) fail("no beat with cached check bytes was measured");
    $display("FIGURE hit_latency_cycles %0d", hit_latency_max);
    note($sformatf("%0d hit beats measured", hit_beats));
    if (hit_latency_max > 6) note("hit_latency_cycles is over the specification's limit of 6");
  endtask

  // ---------------------------------------------------------------------------
  // Hazards on one granule, one check granule and one set
  // ---------------------------------------------------------------------------

  task automatic hazard_read_then_write();
    int unsigned g = granule_of(4, 300, 2);
    set_traffic(100, 100, 20, 20, 0, 0, 0);
    rsp_hold = 1'b1;
    send_read(g);
    send_write(g, random_line(), '1);
    send_read(g);
    send_write(g, random_line(), random_partial_enables());
    send_read(g);
    wait_cycles(200);
    rsp_ready_percent = 30;
    rsp_hold = 1'b0;
    wait_until_idle(5000, "O-2 read then write");

    // Same on a check granule already cached
    rsp_hold = 1'b1;
    send_read(g + 1);
    send_write(g + 1, random_line(), word_range_enables(0, 7));
    send_read(g + 1);
    wait_cycles(150);
    rsp_hold = 1'b0;
    wait_until_idle(5000, "O-2 on a cached check granule");
  endtask

  task automatic hazard_full_then_partial();
    int unsigned g = granule_of(5, 301, 8);
    set_traffic(100, 100, 15, 15, 0, 0, 0);
    send_write(g, random_line(), '1);
    send_write(g + 1, random_line(), random_partial_enables());
    send_read(g + 1);
    send_read(g);
    wait_until_idle(5000, "O-3 full then partial write");

    // Some words only, then a partial write and reads of both
    g = granule_of(5, 302, 16);
    send_write(g + 2, random_line(), word_range_enables(2, 5));
    send_write(g + 3, random_line(), random_partial_enables());
    send_write(g + 2, random_line(), random_partial_enables());
    send_read(g + 2);
    send_read(g + 3);
    send_read(g + 4);
    wait_until_idle(5000, "O-3 with some words");
  endtask

  // Five check granules of one set
  function automatic int unsigned pinned_granule(int unsigned way, int unsigned j, int unsigned base);
    return granule_of(6, 4096 * way + base, j);
  endfunction

  task automatic hazard_pinned_set();
    // Three ways pinned by reads, a whole-word write into the fourth, then
    // a read miss that has to take the written way
    set_traffic(100, 100, 80, 80, 0, 0, 0);
    send_read(pinned_granule(0, 0, 11));
    send_read(pinned_granule(1, 1, 11));
    send_read(pinned_granule(2, 2, 11));
    send_write(pinned_granule(3, 3, 11), random_line(), word_range_enables(0, 7));
    send_read(pinned_granule(4, 4, 11));
    send_read(pinned_granule(3, 3, 11));
    wait_until_idle(10000, "pinned set, whole-word write");
    for (int way = 0; way < 5; way++) send_read(pinned_granule(way, way, 11));
    wait_until_idle(10000, "pinned set read-back");

    // Fourth way pinned by a read-modify-write, so every way is pinned
    send_read(pinned_granule(0, 1, 12));
    send_read(pinned_granule(1, 2, 12));
    send_read(pinned_granule(2, 3, 12));
    send_write(pinned_granule(3, 4, 12), random_line(), random_partial_enables());
    send_read(pinned_granule(4, 5, 12));
    send_write(pinned_granule(4, 6, 12), random_line(), random_partial_enables());
    send_read(pinned_granule(3, 4, 12));
    wait_until_idle(10000, "pinned set, read-modify-write");

    // Read-modify-writes in every way with a miss waiting behind them
    set_traffic(100, 100, 30, 90, 0, 0, 0);
    for (int way = 0; way < 4; way++)
      send_write(pinned_granule(way, 7, 13), random_line(), random_partial_enables());
    send_read(pinned_granule(4, 7, 13));
    for (int way = 0; way < 4; way++) send_read(pinned_granule(way, 7, 13));
    wait_until_idle(10000, "pinned set, O-5");
    for (int way = 0; way < 5; way++)
      for (int j = 0; j < 8; j++) send_read(pinned_granule(way, j, 13));
    wait_until_idle(10000, "pinned set, O-5 read-back");
  endtask

  // A fill must not overwrite, and a forwarded check byte must not replace,
  // a check byte that a write has made dirty
  task automatic hazard_forward_dirty();
    int unsigned g = granule_of(8, 302, 16);
    set_traffic(100, 100, 12, 12, 0, 0, 0);
    send_write(g, random_line(), word_range_enables(0, 3));
    send_read(g);
    wait_until_idle(5000, "dirty words 0 to 3, then read");

    g = granule_of(8, 303, 0);
    send_write(g, random_line(), word_range_enables(4, 7));
    send_read(g);
    send_read(g + 1);
    wait_until_idle(5000, "dirty words 4 to 7, then read");

    // Fill already in flight when the write makes bytes dirty
    g = granule_of(8, 304, 8);
    send_read(g + 1);
    send_write(g, random_line(), word_range_enables(0, 3));
    send_read(g);
    send_write(g + 2, random_line(), word_range_enables(2, 6));
    send_read(g + 2);
    wait_until_idle(5000, "fill in flight, dirty bytes");
  endtask

  task automatic hazard_flush_reset();
    int unsigned granules [$];
    for (int i = 0; i < 4; i++)
      for (int j = 0; j < 4; j++) granules.push_back(granule_of(9, 310 + i, 8 * i + j < 28 ? 8 * i + j : j));
    set_traffic(100, 100, 10, 30, 0, 0, 0);
    foreach (granules[i]) begin
      if (i % 3 == 0) send_write(granules[i], random_line(), random_partial_enables());
      else send_write(granules[i], random_line(), random_word_enables());
    end
    wait_until_idle(5000, "writes before flush");
    flush_cache("flush then reset");
    check_dram_image(granules, "flush then reset");

    quiet_cycles = 1024;
    pulse_rst_n(48);
    wait_cycles(1100);
    ue_beats = 0;
    foreach (granules[i]) send_read(granules[i]);
    wait_until_idle(5000, "read-back after a flushed reset");
    if (ue_beats != 0) fail($sformatf("%0d uncorrectable beats after a flushed reset", ue_beats));
  endtask

  // Each written word differs from memory in two bits, so that the stale
  // check byte left in DRAM gives an uncorrectable word.
  task automatic hazard_unflushed_reset();
    int unsigned granules [$];
    int unsigned stale;
    for (int j = 0; j < 4; j++) granules.push_back(granule_of(10, 320, j));
    for (int j = 8; j < 10; j++) granules.push_back(granule_of(10, 321, j));
    set_traffic(100, 100, 10, 10, 0, 0, 0);
    foreach (granules[i]) send_write(granules[i], flip_two_bits_per_word(granules[i], 3 + i, 40 + i), '1);
    wait_until_idle(5000, "writes before an unflushed reset");
    stale = 0;
    foreach (granules[i]) if (!dram.lines.exists(check_address(granules[i]))) stale++;
    if (stale == 0) note("every check granule was written back before the reset; no dirty byte was lost");

    quiet_cycles = 1024;
    pulse_rst_n(48);
    wait_cycles(1100);
    ue_beats = 0;
    foreach (granules[i]) send_read(granules[i]);
    wait_until_idle(5000, "read-back after an unflushed reset");
    if (ue_beats < 2 * stale)
      fail($sformatf("%0d uncorrectable beats after an unflushed reset, expected %0d", ue_beats, 2 * stale));
  endtask

  task automatic hazard_odd_requests();
    int unsigned g = granule_of(11, 330, 5);
    set_traffic(100, 100, 10, 10, 0, 0, 0);
    send_write(g, random_line(), '0);
    send_read(g);
    send_read(GRANULE_LIMIT);
    send_write(GRANULE_LIMIT + 7, random_line(), '1);
    send_read(26'h3FF_FFFF);
    send_write(g, random_line(), word_range_enables(1, 1));
    send_write(g, random_line(), random_partial_enables());
    send_read(g);
    wait_until_idle(5000, "empty and out-of-range requests");
  endtask


  // ---------------------------------------------------------------------------
  // Counterexamples of the protocol models
  // ---------------------------------------------------------------------------

  // Granule j of the check granule in row base + 4096 way of bank 13. Check
  // granules with the same base and different ways share one set.
  function automatic int unsigned model_granule(int unsigned way, int unsigned j, int unsigned base);
    return granule_of(13, 4096 * way + base, j);
  endfunction

  task automatic model_cases();
    int unsigned d0;
    int unsigned d1;
    int unsigned group [$];

    // C1: whole write allocates without a fetch, then a read of its neighbour
    set_traffic(100, 100, 20, 20, 0, 0, 0);
    d0 = model_granule(0, 0, 20);
    send_write(d0, random_line(), '1);
    send_read(d0 + 1);
    send_read(d0);
    wait_until_idle(5000, "C1");

    // C2: read in flight, then a whole write of the same granule
    set_traffic(100, 100, 40, 40, 0, 0, 0);
    d0 = model_granule(0, 0, 21);
    send_read(d0);
    send_read(d0 + 1);
    send_write(d0, random_line(), '1);
    send_read(d0);
    wait_until_idle(5000, "C2");

    // C3: read right behind a whole write and a partial write
    d0 = model_granule(0, 0, 22);
    send_write(d0, random_line(), '1);
    send_read(d0);
    send_write(d0, random_line(), random_partial_enables());
    send_read(d0);
    wait_until_idle(5000, "C3");

    // C4: read-modify-write on a dirty entry while a miss needs a victim
    set_traffic(100, 100, 40, 80, 0, 0, 0);
    for (int way = 1; way < 4; way++) send_read(model_granule(way, 0, 23));
    wait_until_idle(5000, "C4 set filled");
    d0 = model_granule(0, 0, 23);
    send_write(d0, random_line(), '1);
    send_write(d0, random_line(), random_partial_enables());
    send_read(model_granule(4, 0, 23));
    send_read(d0);
    for (int way = 0; way < 5; way++) send_read(model_granule(way, 0, 23));
    wait_until_idle(5000, "C4");

    // C5 and S1: whole write, then four misses into its set back to back
    for (int latency = 4; latency <= 40; latency += 12) begin
      set_traffic(100, 100, latency, latency, 0, 0, 0);
      d0 = model_granule(0, 0, 24 + latency);
      send_write(d0, random_line(), '1);
      for (int way = 1; way < 5; way++) send_read(model_granule(way, 2, 24 + latency));
      send_read(d0);
      send_read(d0 + 1);
      wait_until_idle(5000, "C5");
    end

    // C6 and S2: fill in flight while a whole write makes a byte dirty
    for (int latency = 2; latency <= 24; latency += 2) begin
      set_traffic(100, 100, latency, latency, 0, 0, 0);
      d0 = model_granule(0, 8, 100 + latency);
      send_write(d0 + 1, random_line(), random_partial_enables());
      send_write(d0, random_line(), '1);
      send_read(d0);
      send_read(d0 + 1);
      d0 = model_granule(0, 16, 100 + latency);
      send_read(d0 + 1);
      send_write(d0, random_line(), word_range_enables(0, 7));
      send_read(d0);
      wait_until_idle(5000, "C6");
    end

    // C7 and S4: forwarded check beat with a dirty byte of a waiting beat
    for (int latency = 2; latency <= 24; latency += 4) begin
      set_traffic(100, 100, latency, latency, 0, 0, 0);
      d0 = model_granule(0, 0, 130 + latency);
      send_write(d0 + 1, random_line(), '1);
      send_write(d0 + 1, random_line(), random_partial_enables());
      send_write(d0, random_line(), random_partial_enables());
      send_read(d0);
      send_read(d0 + 1);
      wait_until_idle(5000, "C7");
    end

    // S3: data, check and data beats in consecutive cycles
    for (int latency = 2; latency <= 12; latency += 2) begin
      set_traffic(100, 100, latency, latency, 0, 0, 0);
      d0 = model_granule(0, 0, 160 + latency);
      send_write(d0 + 1, random_line(), '1);
      send_read(d0);
      send_read(d0);
      send_read(d0 + 2);
      wait_until_idle(5000, "S3");
    end

    // C8: flush writes back the dirty bytes only
    set_traffic(100, 100, 20, 20, 0, 0, 0);
    d0 = model_granule(0, 0, 28);
    send_write(d0, random_line(), '1);
    wait_until_idle(5000, "C8 write");
    flush_cache("C8");
    group = '{d0, d0 + 1, d0 + 2};
    check_dram_image(group, "C8");
    send_read(d0 + 1);
    send_read(d0);
    wait_until_idle(5000, "C8");

    // C9: flush while a fill of the entry is in flight
    set_traffic(100, 100, 300, 300, 0, 0, 0);
    d0 = model_granule(0, 0, 29);
    send_write(d0, random_line(), '1);
    send_read(d0);
    send_read(d0 + 1);
    send_write(d0, random_line(), '1);
    wait_cycles(20);
    flush_cache("C9");
    wait_until_idle(5000, "C9 flush");
    group = '{d0, d0 + 1};
    check_dram_image(group, "C9");
    set_traffic(100, 100, 20, 20, 0, 0, 0);
    send_read(d0);
    send_read(d0 + 1);
    wait_until_idle(5000, "C9");
  endtask

  task automatic test_hazard();
    hazard_read_then_write();
    hazard_full_then_partial();
    hazard_pinned_set();
    hazard_forward_dirty();
    hazard_odd_requests();
    model_cases();
    hazard_flush_reset();
    hazard_unflushed_reset();
  endtask

  // ---------------------------------------------------------------------------
  // Cache ways, victims and capacity
  // ---------------------------------------------------------------------------

  // Check granule i of the set of (bank, group): rows 4096 apart
  function automatic int unsigned set_granule(int unsigned bank, int unsigned group, int unsigned i, int unsigned j);
    return granule_of(bank, 4096 * i + 200 + group, 8 * group + j);
  endfunction

  task automatic expect_fetch(int unsigned g, bit fetch, string what);
    int unsigned count_before = check_reads;
    send_read(g);
    wait_until_idle(3000, what);
    if ((check_reads != count_before) != fetch)
      fail($sformatf("%s: read of G %0d issued %0d check reads, expected %0d", what, g, check_reads - count_before, fetch));
  endtask

  // Least recently used way is the victim
  task automatic cache_lru(int unsigned bank, int unsigned group);
    int unsigned a = set_granule(bank, group, 0, 0);
    int unsigned b = set_granule(bank, group, 1, 0);
    int unsigned c = set_granule(bank, group, 2, 0);
    int unsigned d = set_granule(bank, group, 3, 0);
    int unsigned e = set_granule(bank, group, 4, 0);
    string what = $sformatf("LRU in bank %0d group %0d", bank, group);
    expect_fetch(a, 1'b1, what);
    expect_fetch(b, 1'b1, what);
    expect_fetch(c, 1'b1, what);
    expect_fetch(d, 1'b1, what);
    expect_fetch(a + 1, 1'b0, what);
    expect_fetch(e, 1'b1, what);
    expect_fetch(a, 1'b0, what);
    expect_fetch(c, 1'b0, what);
    expect_fetch(d, 1'b0, what);
    expect_fetch(b + 2, 1'b1, what);
    expect_fetch(e, 1'b1, what);
    expect_fetch(c + 1, 1'b0, what);
    expect_fetch(a + 3, 1'b1, what);

    // Five check granules in turn: with LRU victims every read misses, and
    // every way is the victim in turn
    for (int i = 0; i < 12; i++) expect_fetch(set_granule(bank, group, 10 + i % 5, 0), 1'b1, what);
  endtask

  // Three ways are pinned by slow reads and one, used in the given place of
  // the order, is free after a whole-word write. A miss must take the free
  // way at once, whatever its age, instead of waiting for a pin.
  task automatic cache_free_way(int unsigned bank, int unsigned group, int unsigned free_place, int unsigned turn);
    int unsigned ways [5];
    int unsigned first_pinned;
    string what = $sformatf("free way in place %0d, bank %0d group %0d", free_place, bank, group);
    for (int i = 0; i < 5; i++) ways[i] = set_granule(bank, group, 5 + 5 * free_place + i, 2);
    first_pinned = (free_place == 0) ? 1 : 0;
    set_traffic(100, 100, 10, 10, 0, 0, 0);

    // Extra misses first move the replacement order round the ways
    for (int i = 0; i < turn; i++) send_read(granule_of(bank, 4096 * (25 + i) + 260 + 8 * free_place + group, 8 * group + 2));
    for (int i = 0; i < 4; i++) send_read(ways[i]);
    wait_until_idle(3000, what);
    for (int i = 0; i < 4; i++) begin
      if (i == free_place) begin
        set_traffic(100, 100, 10, 10, 0, 0, 0);
        send_write(ways[i] + 1, random_line(), '1);
      end else begin
        set_traffic(100, 100, 200, 200, 0, 0, 0);
        send_read(ways[i] + 1);
      end
      wait_cycles(30);
    end
    send_read(ways[4]);
    wait_until_idle(3000, what);
    if (!data_read_cycle.exists(ways[4]) || data_read_cycle[ways[4]] > data_first_beat_cycle[ways[first_pinned] + 1])
      fail($sformatf("%s: the miss waited for a pinned way", what));
    set_traffic(100, 100, 10, 10, 0, 0, 0);
    for (int i = 0; i < 4; i++) if (i != free_place) expect_fetch(ways[i], 1'b0, what);
    expect_fetch(ways[free_place], 1'b1, what);
  endtask

  // With the downstream stopped, a write buffer of 64 granules can take no
  // 65th write. Taking fewer is allowed, because us_req_ready may be 0 in any
  // cycle, so the bench only reports it.
  task automatic cache_capacity();
    int unsigned count_before;
    int unsigned taken;
    set_traffic(100, 100, 10, 10, 0, 0, 0);
    ds_hold = 1'b1;
    count_before = writes_accepted;
    for (int i = 0; i < 70; i++) send_write(granule_of(i % 16, 3000 + i, i % 28), random_line(), random_word_enables());
    wait_cycles(400);
    taken = writes_accepted - count_before + (request_busy && request_second);
    if (taken > 64) fail($sformatf("%0d writes started with the downstream stopped, the write buffer holds 64", taken));
    if (taken < 64) note($sformatf("%0d writes started with the downstream stopped, the write buffer holds 64", taken));
    ds_hold = 1'b0;
    wait_until_idle(5000, "write buffer full");
    for (int i = 0; i < 70; i++) send_read(granule_of(i % 16, 3000 + i, i % 28));
    wait_until_idle(5000, "write buffer read-back");

    ds_hold = 1'b1;
    count_before = reads_accepted;
    for (int i = 0; i < 80; i++) send_read(granule_of(i % 16, 3100 + i, i % 28));
    wait_cycles(400);
    note($sformatf("%0d reads taken with the downstream stopped", reads_accepted - count_before));
    ds_hold = 1'b0;
    wait_until_idle(5000, "request queue full");
  endtask

  task automatic test_cache();
    cache_capacity();
    set_traffic(100, 100, 10, 10, 0, 0, 0);
    for (int bank = 0; bank < 4; bank++)
      for (int group = 0; group < 4; group++) cache_lru(bank, group);
    for (int bank = 4; bank < 8; bank++)
      for (int group = 0; group < 4; group++)
        for (int place = 0; place < 4; place++) cache_free_way(bank, group, place, (bank + group + place) % 4);

    // Every way pinned by a slow hit, in every set: the fifth check granule
    // waits at least until the first hit has its data back
    for (int bank = 8; bank < 12; bank++)
      for (int group = 0; group < 4; group++) begin
        int unsigned ways [5];
        for (int i = 0; i < 5; i++) ways[i] = granule_of(bank, 400 + 4 * bank + group + 4096 * i, 8 * group);
        set_traffic(100, 100, 10, 10, 0, 0, 0);
        for (int i = 0; i < 4; i++) send_read(ways[i]);
        wait_until_idle(3000, "set filled");
        set_traffic(100, 100, 300, 300, 0, 0, 0);
        for (int i = 0; i < 4; i++) send_read(ways[i] + 1);
        send_read(ways[4]);
        wait_until_idle(5000, "pinned set in every set");
        if (!data_read_cycle.exists(ways[4]) || data_read_cycle[ways[4]] <= data_first_beat_cycle[ways[0] + 1])
          fail($sformatf("bank %0d group %0d: a miss into a set with every way pinned was issued before any pin ended",
                         bank, group));
      end

    // A whole-word write behind a slow read of its granule, in every way of
    // every set
    for (int bank = 12; bank < 16; bank++)
      for (int group = 0; group < 4; group++) begin
        int unsigned ways [4];
        for (int i = 0; i < 4; i++) ways[i] = granule_of(bank, 500 + 4 * bank + group + 4096 * i, 8 * group);
        set_traffic(100, 100, 10, 10, 0, 0, 0);
        for (int i = 0; i < 4; i++) send_read(ways[i]);
        wait_until_idle(3000, "set filled");
        set_traffic(100, 100, 60, 60, 0, 0, 0);
        for (int i = 0; i < 4; i++) begin
          send_read(ways[i] + 1);
          send_write(ways[i] + 1, random_line(), '1);
        end
        for (int i = 0; i < 4; i++) send_read(ways[i] + 1);
        wait_until_idle(5000, "write behind a read in every way");
      end
  endtask

  // ---------------------------------------------------------------------------
  // Rate change
  // ---------------------------------------------------------------------------

  // The second beat of a write waits until after the change
  int unsigned split_writes;

  task automatic hold_write_between_beats();
    int unsigned start = cycle;
    while (!(request_busy && request_second && request.write) && cycle - start < 500) wait_cycles(1);
    if (request_busy && request_second && request.write) begin
      write_gap_percent = 100;
      split_writes++;
    end
  endtask

  task automatic test_rate_switch();
    logic [31:0] status;
    build_address_set();
    set_traffic(90, 90, 2, 30, 10, 10, 30);
    traffic_depth = 6;
    read_percent = 55;
    partial_percent = 30;
    range_percent = 1;
    traffic_on = 1'b1;
    wait_cycles(1200);
    for (int trip = 0; trip < 10; trip++) begin
      int unsigned lead = trip == 2 || trip == 3 ? 60 : 0;
      if (trip < 4) hold_write_between_beats();
      rate_change(1'b1, lead);
      write_gap_percent = 30;
      if (trip < 4) ahb_poll(REG_STATUS, 32'h4, 32'h4, 40, "STATUS.RATE_LO after a change to ck_lo");
      wait_cycles(150);
      rate_change(1'b0, lead);
      if (trip < 4) ahb_poll(REG_STATUS, 32'h0, 32'h4, 40, "STATUS.RATE_LO after a change to ck_hi");
      round_trips++;
      wait_cycles(150);
    end

    // A request for the rate already selected still completes
    rate_change(1'b0);
    wait_cycles(100);
    run_random(10, "rate switch");
    note($sformatf("%0d writes had their second beat after a rate change", split_writes));
    if (split_writes == 0) fail("no write was split by a rate change");
    $display("FIGURE rate_switch_round_trips %0d", round_trips);
    $display("FIGURE fc_handshake_ck_lo_cycles %0d", $rtoi($ceil(handshake_phase_max)));
  endtask

  // ---------------------------------------------------------------------------
  // Reset of the ctl_clk domain
  // ---------------------------------------------------------------------------

  int unsigned first_accept_after_reset;

  always @(posedge rst_n) first_accept_after_reset = 0;

  always @(drive_done) begin
    if (reset_released && first_accept_after_reset == 0 && s_req_valid === 1'b1 && s_req_ready === 1'b1)
      first_accept_after_reset = cycle;
  end

  // Reads alone build up the outstanding reads, because a whole-word write
  // may wait for every read of its check granule
  task automatic reset_in_traffic(int unsigned quiet, string what);
    int unsigned start = cycle;
    int unsigned mix = read_percent;
    traffic_on = 1'b1;
    wait_cycles(300);
    read_percent = 100;
    while (data_reads_out < 48 && cycle - start < 3000) wait_cycles(1);
    read_percent = mix;
    note($sformatf("%s: %0d data reads outstanding at the reset", what, data_reads_out));
    quiet_cycles = quiet;
    fork
      pulse_rst_n(200);
      begin
        wait_cycles(20);
        ahb_poll(REG_STATUS, 32'h8, 32'h8, 12, {what, ": STATUS.CTL_RESET in reset"});
      end
    join

    // Requests are taken during the quiet time, commands only after it. The
    // bench offers a request from before the release on, so the first cycle
    // after the release always carries one, and it is taken at edge m + 4.
    wait_cycles(20);
    if (first_accept_after_reset != reset_rise + 5)
      fail($sformatf("%s: rst_n rose in cycle %0d, first request accepted at edge %0d, expected %0d",
                     what, reset_rise, first_accept_after_reset, reset_rise + 5));
    ahb_poll(REG_STATUS, 32'h2, 32'h2, 8, {what, ": STATUS.QUIET after the release"});
    while (first_command_after_reset == 0 && cycle < reset_rise + quiet + 200) wait_cycles(1);
    if (first_command_after_reset == 0 || first_command_after_reset > reset_rise + quiet + 40
        || first_command_after_reset < reset_rise + quiet + 4)
      fail($sformatf("%s: first command %0d cycles after the release, the quiet time is %0d", what,
                     first_command_after_reset - reset_rise, quiet));
    if (return_queue.size() != 0 && cycle < reset_rise + quiet)
      fail("bench: DRAM model still returns old reads after the quiet time");
    ahb_poll(REG_STATUS, 32'h0, 32'h2, 40, {what, ": STATUS.QUIET after the quiet time"});
    wait_cycles(2000);
    traffic_on = 1'b0;
    wait_until_idle(10000, what);
  endtask

  task automatic test_reset_ctl();
    build_wide_address_set();
    set_traffic(100, 100, 100, 140, 5, 0, 20);
    traffic_depth = 8;
    read_percent = 85;
    partial_percent = 30;
    range_percent = 0;
    reset_in_traffic(1024, "reset at ck_hi");

    rate_change(1'b1);
    ahb_write(REG_QUIET, 32'd300);
    ahb_expect(REG_QUIET, 32'd300, 32'hFFFF, "QUIET");
    set_traffic(100, 100, 60, 100, 5, 0, 20);
    reset_in_traffic(300, "reset at ck_lo");
    ahb_poll(REG_STATUS, 32'h4, 32'h4, 40, "STATUS.RATE_LO after a reset at ck_lo");
    rate_change(1'b0);
    set_traffic(100, 100, 2, 20, 5, 5, 5);
    run_random(1000, "after the resets");

    rate_change_in_reset(1'b1, "change to ck_lo in reset");
    rate_change_in_reset(1'b0, "change to ck_hi in reset");
  endtask

  // ---------------------------------------------------------------------------
  // Rate change while rst_n is 0
  // ---------------------------------------------------------------------------

  localparam int unsigned HANDSHAKE_WAIT = 200;

  // Returns the phase in ck_lo cycles, or a negative value when fc_ack has
  // not reached the level within HANDSHAKE_WAIT ck_lo cycles
  task automatic wait_fc_ack(logic level, output real phase);
    realtime start = $realtime;
    while (fc_ack !== level && $realtime - start < HANDSHAKE_WAIT * lo_period) @(fc_ack or ck_lo);
    phase = (fc_ack === level) ? ($realtime - start) / lo_period : -1.0;
  endtask

  // With traffic at the old rate, rst_n falls and stays 0 while the
  // controller completes a rate change, and is released after it. The
  // request offered at the release is taken at edge m + 4.
  task automatic rate_change_in_reset(bit to_lo, string what);
    int unsigned quiet = 300;
    int unsigned low_from;
    realtime fall_time;
    real period;
    real phase;
    set_traffic(100, 100, 2, 30, 5, 0, 5);
    traffic_depth = 8;
    traffic_on = 1'b1;
    wait_cycles(400);

    // Reset, then the downstream stopped and drained
    quiet_cycles = quiet;
    period = bench_lo ? lo_period : hi_period;
    wait_cycles(1);
    #(0.3 * period);
    rst_n = 1'b0;
    low_from = cycle;
    fall_time = $realtime;
    wait_cycles(4);
    ds_hold = 1'b1;
    while (return_queue.size() != 0) wait_cycles(1);
    wait_cycles(2);

    // Handshake on ck_lo
    @(posedge ck_lo);
    #(0.1 * lo_period);
    fc_lo = to_lo;
    @(posedge ck_lo);
    #(0.1 * lo_period);
    fc_req = 1'b1;
    fc_rise_cycle = cycle;
    wait_fc_ack(1'b1, phase);
    if (phase < 0.0) begin
      fail($sformatf("%s: fc_ack did not rise within %0d ck_lo cycles of fc_req with rst_n at 0", what, HANDSHAKE_WAIT));
      fc_req = 1'b0;
      finish_test();
      return;
    end
    note($sformatf("%s: fc_req rise to fc_ack rise took %0.2f ck_lo cycles", what, phase));
    if (phase > 24.0)
      fail($sformatf("%s: fc_req rise to fc_ack rise took %0.2f ck_lo cycles, over 24", what, phase));
    bench_lo = to_lo;
    wait_cycles(2);
    fc_req = 1'b0;
    wait_fc_ack(1'b0, phase);
    if (phase < 0.0) begin
      fail($sformatf("%s: fc_ack did not fall within %0d ck_lo cycles of fc_req with rst_n at 0", what, HANDSHAKE_WAIT));
      finish_test();
      return;
    end
    note($sformatf("%s: fc_req fall to fc_ack fall took %0.2f ck_lo cycles", what, phase));
    if (phase > 24.0)
      fail($sformatf("%s: fc_req fall to fc_ack fall took %0.2f ck_lo cycles, over 24", what, phase));
    wait_cycles(1);
    ds_hold = 1'b0;

    // Release between controller edges at the new rate
    period = bench_lo ? lo_period : hi_period;
    wait_cycles(2);
    while ($realtime - fall_time < 18.0 * lo_period) wait_cycles(1);
    #(0.25 * period);
    rst_n = 1'b1;
    note($sformatf("%s: rst_n was 0 from cycle %0d to cycle %0d", what, low_from, cycle));

    wait_cycles(20);
    if (first_accept_after_reset != reset_rise + 5)
      fail($sformatf("%s: rst_n rose in cycle %0d, first request accepted at edge %0d, expected %0d",
                     what, reset_rise, first_accept_after_reset, reset_rise + 5));
    ahb_poll(REG_STATUS, to_lo ? 32'h6 : 32'h2, 32'hF, 12, {what, ": STATUS after the release"});
    while (first_command_after_reset == 0 && cycle < reset_rise + quiet + 200) wait_cycles(1);
    if (first_command_after_reset == 0 || first_command_after_reset > reset_rise + quiet + 40
        || first_command_after_reset < reset_rise + quiet + 4)
      fail($sformatf("%s: first command %0d cycles after the release, the quiet time is %0d", what,
                     first_command_after_reset - reset_rise, quiet));
    ahb_poll(REG_STATUS, to_lo ? 32'h4 : 32'h0, 32'hF, 40, {what, ": STATUS after the quiet time"});
    wait_cycles(1500);
    traffic_on = 1'b0;
    wait_until_idle(10000, what);
  endtask

  // ---------------------------------------------------------------------------
  // Reset of the hclk domain
  // ---------------------------------------------------------------------------

  task automatic test_reset_ahb();
    logic [31:0] data;
    bit error;
    int unsigned beats_before;
    build_address_set();
    set_traffic(95, 95, 2, 30, 5, 5, 5);
    traffic_depth = 6;
    read_percent = 50;
    partial_percent = 30;
    range_percent = 0;
    traffic_on = 1'b1;
    wait_cycles(1500);

    ahb_write(REG_QUIET, 32'd200);
    ahb_write(REG_CTRL, 32'h6);
    ahb_expect(REG_CTRL, 32'h6, 32'h7, "CTRL before the bus reset");

    // Bus reset in the data phase of a read
    ahb_align();
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = 1'b0;
    haddr = REG_ID;
    hsize = 3'b010;
    @(posedge hclk);
    #(0.1 * h_period);
    ahb_idle();
    hresetn = 1'b0;
    beats_before = beats_taken;
    repeat (40) @(posedge hclk);
    #(0.1 * h_period);
    if (beats_taken == beats_before) fail("no read data left the block while hresetn was 0");

    // Release with a transfer in the first cycle
    hresetn = 1'b1;
    ahb_transfer(1'b0, REG_ID, '0, 3'b010, data, error);
    if (error || data !== ID_VALUE) fail($sformatf("first transfer after the bus reset read %08h", data));
    ahb_transfer(1'b0, REG_CTRL, '0, 3'b010, data, error);
    if (error || data !== 32'h0) fail($sformatf("CTRL after the bus reset reads %08h", data));
    ahb_transfer(1'b0, REG_QUIET, '0, 3'b010, data, error);
    if (error || data !== 32'h400) fail($sformatf("QUIET after the bus reset reads %08h", data));

    // Write in the first cycle after a second bus reset
    ahb_align();
    hresetn = 1'b0;
    repeat (3) @(posedge hclk);
    #(0.1 * h_period);
    hresetn = 1'b1;
    ahb_transfer(1'b1, REG_CTRL, 32'h2, 3'b010, data, error);
    ahb_expect(REG_CTRL, 32'h2, 32'h7, "CTRL written in the first cycle after the bus reset");

    // The ctl_clk side takes the reset value of QUIET
    repeat (40) @(posedge hclk);
    reset_in_traffic(1024, "reset after the bus reset");
    traffic_on = 1'b1;
    wait_cycles(500);
    run_random(10, "bus reset");

    command_load_sweep();
  endtask

  // ---------------------------------------------------------------------------
  // Bus reset at the command load
  // ---------------------------------------------------------------------------

  // QUIET, a FLUSH and a clear of ERR_STATUS written back to back. Returns at
  // an hclk edge plus 10%, in the cycle after the data phase of the last.
  task automatic write_command_set();
    ahb_write(REG_QUIET, 32'h0000_00FF);
    ahb_write(REG_CTRL, 32'h0000_0001);
    ahb_write(REG_ERR_STATUS, 32'h0000_000F);
  endtask

  // hresetn falls delay hclk cycles after that cycle, for three hclk cycles
  task automatic bus_reset_after(int unsigned delay);
    repeat (delay) begin
      @(posedge hclk);
      #(0.1 * h_period);
    end
    hresetn = 1'b0;
    repeat (3) @(posedge hclk);
    #(0.1 * h_period);
    hresetn = 1'b1;
  endtask

  // Every status bit set, with both counters above 0
  task automatic raise_all_errors(int unsigned trial, string what);
    int unsigned g = granule_of(15, 1500 + trial, 3);
    dram.flip_data(g, 3, word_t'(1) << 17);
    reference.flip_data(g, 3, word_t'(1) << 17);
    dram.flip_data(g + 8, 5, (word_t'(1) << 4) | (word_t'(1) << 50));
    reference.flip_data(g + 8, 5, (word_t'(1) << 4) | (word_t'(1) << 50));
    send_read(g);
    send_read(g + 8);
    send_read(GRANULE_LIMIT + trial);
    wait_until_idle(3000, {what, ": reads in error"});
    ahb_poll(REG_ERR_STATUS, 32'hF, '1, 40, {what, ": ERR_STATUS before the clear"});
  endtask

  // The clear and the FLUSH each take effect whole or not at all. The
  // outcome is read from ERR_STATUS, the counters and the check write-backs
  // of three dirty check granules.
  task automatic command_load_case(int unsigned trial, int unsigned delay);
    string what = $sformatf("bus reset %0d hclk cycles after the command writes, trial %0d", delay, trial);
    int unsigned written [$];
    int unsigned writebacks_before;
    int unsigned writebacks;
    logic [31:0] status;
    logic [31:0] ce_count;
    logic [31:0] ue_count;
    logic [31:0] ce_before;
    logic [31:0] ue_before;

    raise_all_errors(trial, what);
    ahb_read(REG_CE_COUNT, ce_before);
    ahb_read(REG_UE_COUNT, ue_before);
    for (int c = 0; c < 3; c++) begin
      written.push_back(granule_of(15, 1600 + trial, 8 * c + 1));
      send_write(written[c], random_line(), '1);
    end
    wait_until_idle(3000, {what, ": writes"});
    writebacks_before = check_writes;

    // Phase of hclk against ck_lo moved on by the trial number
    repeat (trial % 7) @(posedge hclk);
    write_command_set();
    bus_reset_after(delay);

    repeat (40) @(posedge hclk);
    ahb_poll(REG_STATUS, 32'h0, 32'h1, 40, {what, ": STATUS.FLUSH_BUSY"});
    ahb_expect(REG_CTRL, 32'h0, '1, {what, ": CTRL after the bus reset"});
    ahb_expect(REG_QUIET, 32'h400, '1, {what, ": QUIET after the bus reset"});
    writebacks = check_writes - writebacks_before;
    if (writebacks != 0 && writebacks != written.size())
      fail($sformatf("%s: %0d check write-backs of %0d dirty check granules", what, writebacks, written.size()));

    ahb_read(REG_ERR_STATUS, status);
    ahb_read(REG_CE_COUNT, ce_count);
    ahb_read(REG_UE_COUNT, ue_count);
    if (status === 32'h0) begin
      if (ce_count !== 32'h0 || ue_count !== 32'h0)
        fail($sformatf("%s: ERR_STATUS cleared with CE_COUNT %0d and UE_COUNT %0d", what, ce_count, ue_count));
    end else if (status === 32'hF) begin
      if (ce_count !== ce_before || ue_count !== ue_before)
        fail($sformatf("%s: clear lost, CE_COUNT %0d and UE_COUNT %0d, were %0d and %0d", what, ce_count, ue_count,
                       ce_before, ue_before));
    end else begin
      fail($sformatf("%s: ERR_STATUS reads %08h after a clear of 0xF, expected 0 or F", what, status));
    end
    note($sformatf("%s: clear %0s, flush %0s", what, status === 32'h0 ? "taken" : "lost",
                   writebacks != 0 ? "taken" : "lost"));

    // Cache and log in order again
    flush_cache(what);
    check_dram_image(written, what);
    clear_errors({what, ": ERR_STATUS at the end"});
  endtask

  // rst_n is released, and the command set is written early in the quiet
  // time with the bus reset at the command load. The quiet time then ends
  // after 255 or 1024 cycles, and never with a count of another value.
  task automatic command_load_quiet_case(int unsigned trial, int unsigned delay);
    string what = $sformatf("bus reset %0d hclk cycles after the command writes in the quiet time, trial %0d", delay,
                            trial);
    int unsigned length;
    wait_until_idle(3000, {what, ": traffic before the reset"});
    quiet_cycles = 255;
    pulse_rst_n($rtoi($ceil(18.0 * lo_period / (bench_lo ? lo_period : hi_period))));
    send_read(granule_of(15, 1700 + trial, 2));
    repeat (trial % 5) @(posedge hclk);
    write_command_set();
    bus_reset_after(delay);
    ahb_poll(REG_STATUS, 32'h2, 32'hA, 40, {what, ": STATUS.QUIET after the bus reset"});
    while (first_command_after_reset == 0 && cycle < reset_rise + 1300) wait_cycles(1);
    length = first_command_after_reset - reset_rise;
    note($sformatf("%s: first command %0d cycles after the release", what, length));
    if (first_command_after_reset == 0
        || !(length >= 255 + 4 && length <= 255 + 40 || length >= 1024 + 4 && length <= 1024 + 40))
      fail($sformatf("%s: first command %0d cycles after the release, the quiet time is 255 or 1024", what, length));
    wait_until_idle(3000, {what, ": read after the quiet time"});
    ahb_poll(REG_STATUS, 32'h4, 32'hF, 40, {what, ": STATUS after the quiet time"});
    ahb_expect(REG_ERR_STATUS, 32'h0, '1, {what, ": ERR_STATUS after the quiet time"});
  endtask

  // hclk and ck_lo slide against each other from trial to trial, and the bus
  // reset moves across the hclk cycles that follow the command writes
  task automatic command_load_sweep();
    traffic_on = 1'b0;
    wait_until_idle(10000, "traffic before the command-load sweep");
    set_traffic(100, 100, 10, 10, 0, 0, 0);
    rate_change(1'b1);
    flush_cache("before the command-load sweep");
    clear_errors("ERR_STATUS before the command-load sweep");
    for (int trial = 0; trial < 18; trial++) command_load_case(trial, trial % 6);
    for (int trial = 0; trial < 6; trial++) command_load_quiet_case(trial, trial % 3);
    rate_change(1'b0);
  endtask

  // ---------------------------------------------------------------------------
  // Write buffer capacity
  // ---------------------------------------------------------------------------

  int unsigned fill_count;
  int unsigned fill_granules [$];
  int unsigned starts_base;
  int unsigned writes_base;
  int unsigned accepted_base;

  // Granules i and i + 16 share a check granule, and no two are equal
  function automatic int unsigned fill_granule(int unsigned i);
    return granule_of(i % 16, 3300 + i / 32, ((i / 16) % 2 == 1) ? 5 : 2);
  endfunction

  function automatic void send_fill_write();
    int unsigned g = fill_granule(fill_count);
    fill_granules.push_back(g);
    if (fill_count % 4 == 0 || rng.chance(20)) send_write(g, random_line(), random_partial_enables());
    else if (rng.chance(30)) send_write(g, random_line(), '1);
    else send_write(g, random_line(), random_word_enables());
    fill_count++;
  endfunction

  // Writes whose first beat was taken and whose data write has not been
  // issued. Each fill write issues exactly one data write. A data write
  // waiting on ds_cmd has left the write buffer and freed its slot, so it is
  // not counted. One more data write can wait unseen in the downstream
  // command queue behind the port, so up to 65 count with a full buffer.
  function automatic int unsigned writes_held();
    bit presented = s_cmd_valid === 1'b1 && s_cmd[26] === 1'b1 && s_cmd[4:0] < 28 && !write_open;
    return (write_starts - starts_base) - (ds_writes - writes_base) - presented;
  endfunction

  // With the downstream stopped, writes are offered until none is taken for
  // a while. The write buffer must then hold 64, with at most one more write
  // in the downstream command queue, and the next write must stay offered.
  task automatic fill_until_full(string what);
    int unsigned start = cycle;
    last_progress = cycle;
    while (cycle - last_progress < 300 && cycle - start < 3000) begin
      while (request_queue.size() < 2) send_fill_write();
      wait_cycles(1);
    end
    note($sformatf("%s: %0d writes held, the next one %0s", what, writes_held(),
                   request_busy && request_second ? "half taken" : "offered"));
    if (writes_held() < 64)
      fail($sformatf("%s: the port took no write for 300 cycles with %0d writes held, the write buffer holds 64",
                     what, writes_held()));
    if (writes_held() > 65)
      fail($sformatf("%s: the port took %0d writes, beyond the 64 that the write buffer holds and one in the command queue",
                     what, writes_held()));
  endtask

  // Partial writes keep their slots until their old data has returned, so
  // whole-word writes behind them free theirs first. The slots are freed
  // out of order only if a later write reached the downstream before an
  // earlier one.
  task automatic free_out_of_order(int unsigned count, string what);
    int unsigned start = cycle;
    int unsigned first_held;
    bit          out_of_order;
    set_traffic(100, 100, 60, 60, 0, 0, 0);
    write_stop_at = ds_writes + count;
    write_stop_on = 1'b1;
    ds_hold = 1'b0;
    while (ds_writes < write_stop_at && cycle - start < 3000) wait_cycles(1);
    wait_cycles(40);
    ds_hold = 1'b1;
    write_stop_on = 1'b0;
    if (ds_writes < write_stop_at) fail($sformatf("%s: only %0d of %0d data writes issued", what,
                                                  count - (write_stop_at - ds_writes), count));
    first_held = fill_granules.size();
    out_of_order = 1'b0;
    for (int i = 0; i < writes_accepted - accepted_base; i++) begin
      bit held = order_queue.exists(fill_granules[i]) && order_queue[fill_granules[i]].size() != 0;
      if (held && i < first_held) first_held = i;
      if (!held && i > first_held) out_of_order = 1'b1;
    end
    if (!out_of_order) fail($sformatf("%s: bench: the data writes left in the order of their requests", what));
  endtask

  task automatic drain_and_check(string what);
    ds_hold = 1'b0;
    set_traffic(100, 100, 10, 30, 0, 0, 0);
    wait_until_idle(10000, what);
    flush_cache(what);
    check_dram_image(fill_granules, what);
    for (int i = 0; i < fill_granules.size(); i += 3) send_read(fill_granules[i]);
    wait_until_idle(10000, {what, ", read-back"});
  endtask

  // ---------------------------------------------------------------------------
  // Late second beat of the write that takes the last slot
  // ---------------------------------------------------------------------------

  // A case that times the offer itself holds the beat until it sets late_offer
  localparam int unsigned LATE_HOLD = 1000000;

  bit          late_armed = 1'b0;
  bit          late_waiting = 1'b0;
  bit          late_expired = 1'b0;
  string       late_what;
  bit          late_partial;
  int unsigned late_delay;
  int unsigned late_first;
  int unsigned late_offer;
  int unsigned late_taken;
  int unsigned late_writes_first;
  int unsigned late_writes;
  int unsigned late_cycles;
  int unsigned late_low;
  int unsigned late_change_low;
  bit          late_change_seen;
  int unsigned late_rmw;

  function automatic void start_fill();
    fill_granules.delete();
    accepted_base = writes_accepted;
    starts_base = write_starts;
    writes_base = ds_writes;
  endfunction

  function automatic void late_arm(int unsigned delay, string what);
    late_delay = delay;
    late_what = what;
    late_expired = 1'b0;
    late_armed = 1'b1;
  endfunction

  // The write whose first beat brings the held writes to 64 keeps its second
  // beat back until late_offer
  function automatic void late_first_beat();
    if (!late_armed || writes_held() < 64) return;
    late_armed = 1'b0;
    late_waiting = 1'b1;
    late_first = cycle;
    late_offer = cycle + late_delay;
    late_writes_first = ds_writes;
  endfunction

  // With no read-modify-write that could merge, the beat is taken in the
  // first cycle from its offer on in which no rate change holds the port
  function automatic void late_second_beat(bit partial);
    int unsigned earliest;
    if (!late_waiting) return;
    late_waiting = 1'b0;
    late_partial = partial;
    late_taken = cycle;
    late_writes = ds_writes - late_writes_first;
    late_cycles = gap_cycles;
    late_low = gap_merge_low + gap_change_low + gap_reset_low;
    late_change_low = gap_change_low;
    late_change_seen = gap_change_seen;
    late_rmw = gap_rmw;
    if (late_expired) return;
    earliest = late_offer;
    if (gap_change_seen && gap_change_last >= earliest) earliest = gap_change_last + 1;
    if (late_rmw == 0 && late_taken > earliest + 1)
      fail($sformatf("%s: second beat offered in cycle %0d taken at edge %0d, expected %0d, with no read-modify-write that could merge",
                     late_what, late_offer, late_taken, earliest + 1));
  endfunction

  function automatic bit second_beat_held();
    return late_waiting && cycle < late_offer;
  endfunction

  // With the downstream stopped and 65 writes held, the next beat cannot be
  // stored unless it is the second beat of a held write, which the gap check
  // covers. At 64 the port can still take one, whose slot was freed by a data
  // write that waits unseen behind the port.
  function automatic void wbuf_ready_step();
    bit half = request_busy && request_second && request.write;
    bit stopped = ds_hold && s_cmd_ready === 1'b0 && !write_open;

    // A reset withdraws the data write on ds_cmd, so the count of held
    // writes means nothing until the fill starts again. A rate change
    // withdraws it until the change ends.
    if (reset_seen && (!reset_released || s_cycle <= reset_rise + 3)) return;
    if (s_fc_any) return;

    if ($isunknown(s_req_ready)) begin
      fail("us_req_ready is unknown");
      return;
    end
    if (stopped && writes_held() > 65)
      fail($sformatf("%0d writes held with the downstream stopped, the write buffer holds 64 and the command queue one",
                     writes_held()));
    else if (stopped && writes_held() == 65 && !half && s_req_ready !== 1'b0)
      fail("us_req_ready is 1 with 65 whole writes held and the downstream stopped");
  endfunction

  task automatic fill_to_late();
    int unsigned start = cycle;
    while (late_armed && cycle - start < 3000) begin
      while (request_queue.size() < 2) send_fill_write();
      wait_cycles(1);
    end
    if (late_armed) begin
      fail($sformatf("%s: the port took no write beyond %0d held", late_what, writes_held()));
      late_armed = 1'b0;
    end
  endtask

  // A beat still missing after the bound fails the case, and the downstream
  // is then released so that the run can drain
  task automatic wait_late_beat();
    while (late_waiting && (cycle <= late_offer + MERGE_WAIT_LIMIT || fc_req === 1'b1 || fc_ack === 1'b1))
      wait_cycles(1);
    if (late_waiting) begin
      fail($sformatf("%s: second beat offered in cycle %0d not taken within %0d cycles, with the downstream %0s",
                     late_what, late_offer, MERGE_WAIT_LIMIT, ds_hold ? "stopped" : "running"));
      late_expired = 1'b1;
      ds_hold = 1'b0;
      write_stop_on = 1'b0;
      while (late_waiting && cycle < late_offer + 3000) wait_cycles(1);
      if (late_waiting) fail($sformatf("%s: second beat not taken 3000 cycles after its offer", late_what));
    end
    if (late_waiting) return;
    note($sformatf("%s: %0s write, first beat at edge %0d, second offered in cycle %0d and taken at edge %0d, %0d data writes between the beats",
                   late_what, late_partial ? "partial" : "whole-word", late_first, late_offer, late_taken, late_writes));
    note($sformatf("%s: us_req_ready was 0 in %0d of %0d cycles between the beats (%0d in a rate change), %0d read-modify-write(s) could merge",
                   late_what, late_low, late_cycles, late_change_low, late_rmw));
  endtask

  // With release_after at 0 the downstream stays stopped until the second
  // beat is taken, and otherwise it is released that many cycles after the
  // first beat. With let_through set, that many data writes then leave, and
  // the buffer is filled up to a late second beat once more.
  task automatic late_second_beat_case(int unsigned delay, int unsigned release_after, int unsigned let_through,
                                       string what);
    int unsigned start;
    ds_hold = 1'b1;
    start_fill();
    late_arm(delay, what);
    fill_to_late();

    if (release_after != 0) begin
      while (cycle < late_first + release_after) wait_cycles(1);
      ds_hold = 1'b0;
    end
    wait_late_beat();
    if (late_expired) begin
      drain_and_check(what);
      return;
    end
    if (release_after == 0) fill_until_full({what, ", after the second beat"});

    // Let writes through, then refill
    if (let_through != 0) begin
      start = cycle;
      write_stop_at = ds_writes + let_through;
      write_stop_on = 1'b1;
      ds_hold = 1'b0;
      while (ds_writes < write_stop_at && cycle - start < 3000) wait_cycles(1);
      wait_cycles(40);
      ds_hold = 1'b1;
      write_stop_on = 1'b0;
      if (ds_writes < write_stop_at) fail($sformatf("%s: only %0d of %0d data writes issued", what,
                                                    let_through - (write_stop_at - ds_writes), let_through));
      late_arm(delay, {what, ", refill"});
      fill_to_late();
      wait_late_beat();
      if (!late_expired) fill_until_full({what, ", refill"});
    end
    drain_and_check(what);
  endtask

  task automatic test_wbuf_fill();
    int unsigned first_write;
    set_traffic(100, 100, 10, 10, 0, 0, 0);
    fill_count = 0;
    fill_watch = 1'b1;

    // Fill, free out of order, refill
    ds_hold = 1'b1;
    accepted_base = writes_accepted;
    starts_base = write_starts;
    writes_base = ds_writes;
    fill_until_full("first fill");
    free_out_of_order(24, "out-of-order release");
    fill_until_full("refill");
    drain_and_check("first fill");

    // Reset with the write buffer full. The write offered at the reset is
    // taken at edge m + 4, the first at which the port can take one, and
    // every slot is free again after the reset.
    ds_hold = 1'b1;
    fill_granules.delete();
    accepted_base = writes_accepted;
    starts_base = write_starts;
    writes_base = ds_writes;
    fill_until_full("fill before the reset");
    if (!request_busy || request_second) fail("bench: no first write beat offered at the reset");
    first_write = request.granule;
    quiet_cycles = 1024;
    pulse_rst_n(40);
    starts_base = write_starts;
    writes_base = ds_writes;
    wait_cycles(20);
    if (first_accept_after_reset != reset_rise + 5)
      fail($sformatf("rst_n rose in cycle %0d, first write accepted at edge %0d, expected %0d",
                     reset_rise, first_accept_after_reset, reset_rise + 5));
    fill_until_full("fill after the reset");
    drain_and_check("reset with the write buffer full");
    send_read(first_write);
    wait_until_idle(3000, "write in the first cycle after the reset");

    // Second beat of the write that takes the last slot kept back, with the
    // downstream stopped, or offered only after its release
    late_second_beat_case(1, 0, 0, "second beat 1 cycle late");
    late_second_beat_case(3, 0, 0, "second beat 3 cycles late");
    late_second_beat_case(10, 0, 0, "second beat 10 cycles late");
    late_second_beat_case(40, 0, 0, "second beat 40 cycles late");
    late_second_beat_case(40, 0, 6, "second beat 40 cycles late, 6 writes let through");
    late_second_beat_case(130, 100, 0, "second beat offered after the release");
  endtask

  // ---------------------------------------------------------------------------
  // Late second beat across a rate change or a merge
  // ---------------------------------------------------------------------------

  // The write that takes the last slot stays open across a rate change, and
  // its second beat is offered while the change holds the port: once fc_ack
  // is 1, or four cycles after fc_req rose. The downstream stays stopped.
  task automatic late_change_case(bit to_lo, bit offer_at_ack, string what);
    ds_hold = 1'b1;
    start_fill();
    late_arm(LATE_HOLD, what);
    fill_to_late();

    hold_after_change = 1'b1;
    fork
      rate_change(to_lo);
      begin
        int unsigned start = cycle;
        if (offer_at_ack) begin
          while (fc_ack !== 1'b1 && cycle - start < 1000) wait_cycles(1);
        end else begin
          while (fc_req !== 1'b1 && cycle - start < 1000) wait_cycles(1);
          while (cycle < fc_rise_cycle + 4) wait_cycles(1);
        end
        late_offer = cycle + 1;
      end
    join
    hold_after_change = 1'b0;

    wait_late_beat();
    if (!late_expired && !late_change_seen)
      fail($sformatf("%s: bench: the second beat was taken before the rate change", what));
    if (!late_expired) fill_until_full({what, ", after the second beat"});
    drain_and_check(what);
  endtask

  // Partial writes whose data reads the downstream took before it stopped
  // return their old data while the write that takes the last slot is open.
  // Its second beat is offered offset cycles after the first of these data
  // beats, so that some offers meet a merge.
  localparam int unsigned MERGE_WRITES = 4;

  int unsigned merge_waits;

  task automatic late_merge_case(int unsigned offset, int unsigned round, string what);
    int unsigned partials [$];
    int unsigned start;
    int unsigned first_return;
    int unsigned stable;

    // Check granules cached, so that each read-modify-write issues only its
    // data read
    for (int i = 0; i < MERGE_WRITES; i++) begin
      partials.push_back(granule_of(i, 3600 + round, 3 + 7 * i));
      send_read(partials[i]);
    end
    ds_hold = 1'b0;
    set_traffic(100, 100, 10, 10, 0, 0, 0);
    wait_until_idle(3000, {what, ", reads"});
    foreach (partials[i]) data_first_beat_cycle.delete(partials[i]);

    // Data reads taken, then the downstream stops
    start_fill();
    set_traffic(100, 100, 500, 500, 0, 0, 0);
    foreach (partials[i]) begin
      fill_granules.push_back(partials[i]);
      send_write(partials[i], random_line(), random_partial_enables());
    end
    start = cycle;
    while (rmw_reads_open < MERGE_WRITES && cycle - start < 500) wait_cycles(1);
    ds_hold = 1'b1;
    if (rmw_reads_open < MERGE_WRITES)
      fail($sformatf("%s: bench: %0d of %0d data reads taken before the stop", what, rmw_reads_open, MERGE_WRITES));

    // 63 writes held, then a whole-word write over the first partial write.
    // A data write that reaches ds_cmd frees its slot some cycles after its
    // request, so the count must stay at 63 for a while first.
    stable = 0;
    while (stable < 20 && cycle - start < 1000) begin
      if (request_queue.size() != 0 || request_busy) begin
        stable = 0;
      end else if (writes_held() < 63) begin
        send_fill_write();
        stable = 0;
      end else begin
        stable++;
      end
      wait_cycles(1);
    end
    late_arm(LATE_HOLD, what);
    send_write(partials[0], random_line(), random_word_enables());
    while (late_armed && cycle - start < 1000) wait_cycles(1);
    if (late_armed) begin
      fail($sformatf("%s: the port took no write beyond %0d held", what, writes_held()));
      late_armed = 1'b0;
      drain_and_check(what);
      return;
    end

    // Offer timed from the first returning data beat
    first_return = 0;
    while (first_return == 0 && cycle - start < 1500) begin
      wait_cycles(1);
      foreach (partials[i])
        if (first_return == 0 && data_first_beat_cycle.exists(partials[i])) first_return = data_first_beat_cycle[partials[i]];
    end
    if (first_return == 0 || first_return <= late_first)
      fail($sformatf("%s: bench: old data returned in cycle %0d, the late write started in cycle %0d", what,
                     first_return, late_first));
    late_offer = (first_return + offset > cycle) ? first_return + offset : cycle + 1;
    wait_late_beat();
    if (!late_expired && late_taken > late_offer + 1) merge_waits++;
    if (!late_expired) fill_until_full({what, ", after the second beat"});
    drain_and_check(what);
  endtask

  task automatic test_late_beat();
    int unsigned rounds = 0;
    set_traffic(100, 100, 10, 10, 0, 0, 0);
    fill_count = 0;
    fill_watch = 1'b1;
    merge_waits = 0;

    late_change_case(1'b1, 1'b1, "second beat offered while fc_ack is 1, change to ck_lo");
    late_change_case(1'b0, 1'b0, "second beat offered after fc_req rose, change to ck_hi");

    for (int offset = 1; offset <= 11; offset += 2) begin
      late_merge_case(offset, offset, $sformatf("second beat offered %0d cycle%0s after the old data", offset,
                                                offset == 1 ? "" : "s"));
      rounds++;
    end
    note($sformatf("%0d of %0d second beats waited for a merge", merge_waits, rounds));
    if (merge_waits == 0) fail("bench: no second beat met a read-modify-write merge");
  endtask

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  task automatic bad_size(logic [11:0] address, bit write, logic [2:0] size);
    logic [31:0] data;
    bit error;
    ahb_align();
    ahb_transfer(write, address, 32'h0000_0077, size, data, error);
    if (!error) fail($sformatf("hsize %b to %03h got no ERROR response", size, address));
  endtask

  // A clear reaches the ctl_clk domain within 32 hclk cycles, and an error
  // caused before then would be cleared with the old ones
  task automatic clear_errors(string what);
    ahb_write(REG_ERR_STATUS, 32'hF);
    repeat (34) @(posedge hclk);
    ahb_expect(REG_ERR_STATUS, 32'h0, '1, what);
  endtask

  task automatic test_regs();
    int unsigned g;
    logic [31:0] data;
    set_traffic(100, 100, 10, 10, 0, 0, 0);
    wait_cycles(1100);

    // Reset values
    ahb_expect(REG_ID, ID_VALUE, '1, "ID");
    ahb_expect(REG_CTRL, 32'h0, '1, "CTRL reset value");
    ahb_expect(REG_STATUS, 32'h0, '1, "STATUS after the quiet time");
    ahb_expect(REG_ERR_STATUS, 32'h0, '1, "ERR_STATUS reset value");
    ahb_expect(REG_ERR_ADDR, 32'h0, '1, "ERR_ADDR reset value");
    ahb_expect(REG_ERR_INFO, 32'h0, '1, "ERR_INFO reset value");
    ahb_expect(REG_CE_COUNT, 32'h0, '1, "CE_COUNT reset value");
    ahb_expect(REG_UE_COUNT, 32'h0, '1, "UE_COUNT reset value");
    ahb_expect(REG_QUIET, 32'h400, '1, "QUIET reset value");
    if (irq !== 1'b0) fail("irq is not 0 after reset");
    if (scan_out !== 16'h0) fail("scan_out is not 0 with scan_mode at 0");

    // Read-write fields, unmapped offsets and read-only registers
    ahb_write(REG_QUIET, 32'hFFFF_1234);
    ahb_expect(REG_QUIET, 32'h0000_1234, '1, "QUIET written");
    ahb_write(REG_CTRL, 32'hFFFF_FFF6);
    ahb_expect(REG_CTRL, 32'h0000_0006, '1, "CTRL written");
    ahb_write(REG_CTRL, 32'h0);
    ahb_write(REG_ID, 32'h0);
    ahb_expect(REG_ID, ID_VALUE, '1, "ID after a write");
    ahb_write(REG_CE_COUNT, 32'h55);
    ahb_expect(REG_CE_COUNT, 32'h0, '1, "CE_COUNT after a write");
    ahb_write(12'h024, 32'hFFFF_FFFF);
    ahb_expect(12'h024, 32'h0, '1, "unmapped 024");
    ahb_write(12'h100, 32'hFFFF_FFFF);
    ahb_expect(12'h100, 32'h0, '1, "unmapped 100");
    ahb_expect(12'hFFC, 32'h0, '1, "unmapped FFC");

    // Sizes other than a word
    bad_size(REG_QUIET, 1'b1, 3'b000);
    bad_size(REG_QUIET, 1'b1, 3'b001);
    bad_size(REG_ID, 1'b0, 3'b000);
    bad_size(REG_ID, 1'b0, 3'b011);
    bad_size(12'h022, 1'b1, 3'b010);
    bad_size(12'h005, 1'b0, 3'b010);
    ahb_expect(REG_QUIET, 32'h0000_1234, '1, "QUIET after writes of the wrong size");
    ahb_write(REG_QUIET, 32'h400);

    // Corrected error with its log and interrupt
    ahb_write(REG_CTRL, 32'h2);
    g = granule_of(12, 500, 3);
    dram.flip_data(g, 3, word_t'(1) << 45);
    reference.flip_data(g, 3, word_t'(1) << 45);
    send_read(g);
    wait_until_idle(3000, "corrected read");
    ahb_poll(REG_ERR_STATUS, 32'h1, '1, 40, "ERR_STATUS after a corrected word");
    ahb_expect(REG_ERR_ADDR, g, '1, "ERR_ADDR of a corrected read");
    ahb_expect(REG_ERR_INFO, {19'h0, 2'b01, 3'd3, H_COLUMN[45]}, '1, "ERR_INFO of a corrected word");
    ahb_expect(REG_CE_COUNT, 32'h1, '1, "CE_COUNT");
    repeat (4) @(posedge hclk);
    if (irq !== 1'b1) fail("irq is not 1 with CE and IRQ_CE_EN");

    // Second error overflows the log
    g = granule_of(12, 501, 4);
    dram.flip_data(g, 6, word_t'(1) << 2);
    dram.flip_data(g, 7, word_t'(1) << 63);
    reference.flip_data(g, 6, word_t'(1) << 2);
    reference.flip_data(g, 7, word_t'(1) << 63);
    send_read(g);
    wait_until_idle(3000, "second corrected read");
    ahb_poll(REG_CE_COUNT, 32'h3, '1, 40, "CE_COUNT after three corrected words");
    ahb_expect(REG_ERR_STATUS, 32'h9, '1, "ERR_STATUS with overflow");
    ahb_expect(REG_ERR_ADDR, granule_of(12, 500, 3), '1, "ERR_ADDR keeps the first error");

    // Clear by writing ones
    ahb_write(REG_ERR_STATUS, 32'h8);
    ahb_poll(REG_ERR_STATUS, 32'h1, '1, 40, "ERR_STATUS after clearing OVERFLOW");
    ahb_write(REG_ERR_STATUS, 32'h1);
    ahb_expect(REG_ERR_STATUS, 32'h0, '1, "ERR_STATUS right after clearing CE");
    ahb_expect(REG_CE_COUNT, 32'h0, '1, "CE_COUNT right after clearing CE");
    repeat (34) @(posedge hclk);
    ahb_expect(REG_ERR_STATUS, 32'h0, '1, "ERR_STATUS after clearing CE");
    ahb_expect(REG_CE_COUNT, 32'h0, '1, "CE_COUNT after clearing CE");
    repeat (4) @(posedge hclk);
    if (irq !== 1'b0) fail("irq is not 0 after CE is cleared");

    // Uncorrectable word, interrupt enabled afterwards
    ahb_write(REG_CTRL, 32'h0);
    g = granule_of(12, 502, 9);
    dram.flip_data(g, 6, (word_t'(1) << 10) | (word_t'(1) << 20));
    reference.flip_data(g, 6, (word_t'(1) << 10) | (word_t'(1) << 20));
    send_read(g);
    wait_until_idle(3000, "uncorrectable read");
    ahb_poll(REG_ERR_STATUS, 32'h2, '1, 40, "ERR_STATUS after an uncorrectable word");
    ahb_expect(REG_ERR_ADDR, g, '1, "ERR_ADDR of an uncorrectable read");
    ahb_expect(REG_ERR_INFO, {19'h0, 2'b10, 3'd6, H_COLUMN[10] ^ H_COLUMN[20]}, '1, "ERR_INFO of an uncorrectable word");
    ahb_expect(REG_UE_COUNT, 32'h1, '1, "UE_COUNT");
    if (irq !== 1'b0) fail("irq is 1 with IRQ_UE_EN at 0");
    ahb_write(REG_CTRL, 32'h4);
    repeat (4) @(posedge hclk);
    if (irq !== 1'b1) fail("irq is not 1 with UE and IRQ_UE_EN");
    clear_errors("ERR_STATUS after clearing UE");
    ahb_expect(REG_UE_COUNT, 32'h0, '1, "UE_COUNT after clearing UE");

    // Range errors, read and write
    send_read(GRANULE_LIMIT + 5);
    wait_until_idle(3000, "out-of-range read");
    ahb_poll(REG_ERR_STATUS, 32'h4, '1, 40, "ERR_STATUS after an out-of-range read");
    ahb_expect(REG_ERR_ADDR, GRANULE_LIMIT + 5, '1, "ERR_ADDR of an out-of-range read");
    ahb_expect(REG_ERR_INFO, {19'h0, 2'b11, 3'd0, 8'h00}, '1, "ERR_INFO of a range error");
    ahb_expect(REG_UE_COUNT, 32'h1, '1, "UE_COUNT after a range error");
    repeat (4) @(posedge hclk);
    if (irq !== 1'b1) fail("irq is not 1 with RANGE and IRQ_UE_EN");
    clear_errors("ERR_STATUS after clearing RANGE");
    send_write(GRANULE_LIMIT + 9, random_line(), '1);
    wait_until_idle(3000, "out-of-range write");
    ahb_poll(REG_ERR_STATUS, 32'h4, '1, 40, "ERR_STATUS after an out-of-range write");
    ahb_expect(REG_ERR_ADDR, 32'h8000_0000 | (GRANULE_LIMIT + 9), '1, "ERR_ADDR of an out-of-range write");
    ahb_write(REG_CTRL, 32'h0);
    clear_errors("ERR_STATUS cleared after the range errors");

    // Corrected old data of a read-modify-write is logged as a write
    g = granule_of(12, 503, 12);
    dram.flip_data(g, 1, word_t'(1) << 33);
    reference.flip_data(g, 1, word_t'(1) << 33);
    send_write(g, random_line(), word_range_enables(1, 1) & 64'h0000_0000_0000_0F00);
    send_read(g);
    wait_until_idle(3000, "read-modify-write over a corrected word");
    ahb_poll(REG_ERR_STATUS, 32'h1, 32'h7, 40, "ERR_STATUS after a read-modify-write over a corrected word");
    ahb_expect(REG_ERR_ADDR, 32'h8000_0000 | g, '1, "ERR_ADDR of a read-modify-write");
    clear_errors("ERR_STATUS cleared after the read-modify-write");

    // Check-bit error on a check granule that was never cached
    g = granule_of(12, 504, 20);
    dram.flip_check(g, 5, 8'h10);
    reference.flip_check(g, 5, 8'h10, 1'b1);
    send_read(g);
    wait_until_idle(3000, "check-bit error");
    ahb_poll(REG_ERR_STATUS, 32'h1, '1, 40, "ERR_STATUS after a check-bit error");
    ahb_expect(REG_ERR_INFO, {19'h0, 2'b01, 3'd5, 8'h10}, '1, "ERR_INFO of a check-bit error");
    clear_errors("ERR_STATUS cleared after the check-bit error");

    // Poisoned word after a read-modify-write over an uncorrectable word
    g = granule_of(12, 505, 1);
    dram.flip_data(g, 2, (word_t'(1) << 5) | (word_t'(1) << 6));
    reference.flip_data(g, 2, (word_t'(1) << 5) | (word_t'(1) << 6));
    send_write(g, random_line(), 64'h0000_0000_00F0_0000);
    send_read(g);
    send_write(g, random_line(), word_range_enables(2, 2));
    send_read(g);
    wait_until_idle(3000, "poisoned word");

    // Flush with nothing dirty still shows FLUSH for a moment and ends
    flush_cache("empty flush");
    clear_errors("ERR_STATUS at the end");

    // A QUIET value under 64 acts as 64
    quiet_under_64(0, 40, 1'b0);
    quiet_under_64(1, 40, 1'b0);
    quiet_under_64(20, 40, 1'b0);
    quiet_under_64(40, 56, 1'b0);
    quiet_under_64(63, 61, 1'b0);
    quiet_under_64(0, 40, 1'b1);
    quiet_under_64(20, 30, 1'b1);
    quiet_under_64(40, 50, 1'b1);
    ahb_write(REG_QUIET, 32'h400);

    // Registers on scan_clk. The step toggles scan_clk, which the run list
    // may do only once the design gives that clock its period.
    if ($test$plusargs("scan_registers")) scan_mode_registers();
  endtask

  // rst_n is 0 for 18 ck_lo cycles, and one ds_rsp beat arrives offset
  // cycles after the internal reset ends. It lies in the first 64 cycles of
  // the quiet time and must leave no trace. With early_read set, a read is
  // offered at the release and taken at edge m + 4, so that a beat taken
  // for it would show in its data.
  task automatic quiet_under_64(int unsigned quiet, int unsigned offset, bit early_read);
    string what = $sformatf("QUIET %0d, beat %0d cycles after the reset%0s", quiet, offset,
                            early_read ? ", read taken in the quiet time" : "");
    real period = bench_lo ? lo_period : hi_period;
    int unsigned g = granule_of(12, 520 + quiet, offset % 28);
    logic [31:0] data;
    ahb_write(REG_QUIET, quiet);
    ahb_expect(REG_QUIET, quiet, '1, {what, ": QUIET written"});
    repeat (40) @(posedge hclk);
    wait_until_idle(3000, {what, ": traffic before the reset"});
    ue_beats = 0;
    beats_before_stray = beats_taken;

    // Internal reset ends at edge m + 2, two edges after the cycle of the
    // release, and a beat driven in cycle c is taken at edge c + 1
    quiet_cycles = 64;
    pulse_rst_n($rtoi($ceil(18.0 * lo_period / period)));
    stray_cycle = cycle + 2 + offset;
    stray_on = 1'b1;
    if (early_read) begin
      send_read(g + 4);
      wait_until_idle(3000, {what, ": read taken in the quiet time"});
      beats_before_stray += 2;
    end
    while (cycle <= stray_cycle + 80) wait_cycles(1);
    stray_on = 1'b0;
    if (beats_taken != beats_before_stray)
      fail($sformatf("%s: %0d us_rsp beats with no read requested", what, beats_taken - beats_before_stray));

    // Nothing logged or counted
    repeat (40) @(posedge hclk);
    ahb_expect(REG_ERR_STATUS, 32'h0, '1, {what, ": ERR_STATUS"});
    ahb_expect(REG_ERR_ADDR, 32'h0, '1, {what, ": ERR_ADDR"});
    ahb_expect(REG_ERR_INFO, 32'h0, '1, {what, ": ERR_INFO"});
    ahb_expect(REG_CE_COUNT, 32'h0, '1, {what, ": CE_COUNT"});
    ahb_expect(REG_UE_COUNT, 32'h0, '1, {what, ": UE_COUNT"});
    ahb_expect(REG_STATUS, 32'h0, '1, {what, ": STATUS"});

    // Reads after the quiet time return their own data
    for (int i = 0; i < 4; i++) send_read(g + i);
    wait_until_idle(3000, {what, ": reads after the quiet time"});
    if (ue_beats != 0) fail($sformatf("%s: %0d uncorrectable beats after the quiet time", what, ue_beats));
    ahb_expect(REG_ERR_STATUS, 32'h0, '1, {what, ": ERR_STATUS after the reads"});
  endtask

  // With scan_mode at 1 and scan_en at 0, scan_clk clocks the bus and the
  // ctl_clk domain, so a flush still ends with hclk stopped
  task automatic scan_mode_registers();
    @(negedge bus_clk);
    scan_mode = 1'b1;
    scan_clocking = 1'b1;
    h_period = 10.0;
    ahb_expect(REG_ID, ID_VALUE, '1, "ID on scan_clk");
    ahb_write(REG_QUIET, 32'h0000_0321);
    ahb_expect(REG_QUIET, 32'h0000_0321, '1, "QUIET written on scan_clk");
    flush_cache("flush on scan_clk");
    ahb_write(REG_QUIET, 32'h0000_0400);

    @(negedge bus_clk);
    scan_mode = 1'b0;
    scan_clocking = 1'b0;
    h_period = 2.5;
    ahb_expect(REG_ID, ID_VALUE, '1, "ID on hclk after scan mode");
    ahb_expect(REG_QUIET, 32'h0000_0400, '1, "QUIET on hclk after scan mode");
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin : main
    // Inputs at rest
    rst_n = 1'b0;
    hresetn = 1'b0;
    fc_req = 1'b0;
    fc_lo = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    us_req_valid = 1'b0;
    us_req_cmd = '0;
    us_req_data = '0;
    us_req_be = '0;
    us_rsp_ready = 1'b0;
    ds_rsp_valid = 1'b0;
    ds_rsp_data = '0;
    ds_cmd_ready = 1'b0;
    hwdata = '0;
    ahb_idle();

    // Bench state
    error_count = 0;
    checking = 1'b0;
    finishing = 1'b0;
    bench_lo = 1'b0;
    ds_hold = 1'b0;
    rsp_hold = 1'b0;
    rsp_pattern = 0;
    write_stop_on = 1'b0;
    write_stop_at = 0;
    replay_watch = 1'b0;
    rsp_waited = 1'b0;
    rsp_offered = 1'b0;
    offer_cycle = 0;
    previous_waited = 1'b0;
    previous_taken = 0;
    replays_checked = 0;
    replay_gap_max = 0;
    request_busy = 1'b0;
    request_second = 1'b0;
    next_tag = 8'h00;
    expect_second = 1'b0;
    data_reads_out = 0;
    rmw_reads_open = 0;
    rmw_reads_started = 0;
    return_beat = 0;
    last_ready = 0;
    write_open = 1'b0;
    beat_driven = 1'b0;
    measure_groups = 1'b0;
    track_latency = 1'b0;
    group_data_beats = 0;
    group_cycles = 0;
    groups_skipped = 0;
    group_beats = 0;
    group_checks = 0;
    hit_latency_max = 0;
    hit_beats = 0;
    handshake_phase_max = 0.0;
    round_trips = 0;
    write_measure = 1'b0;
    stray_on = 1'b0;
    stray_cycle = 0;
    reads_accepted = 0;
    writes_accepted = 0;
    write_starts = 0;
    beats_taken = 0;
    ds_reads = 0;
    ds_writes = 0;
    check_reads = 0;
    check_writes = 0;
    reset_seen = 1'b0;
    reset_cut = 1'b0;
    reset_released = 1'b0;
    quiet_cycles = 1024;
    fc_rise_cycle = 0;
    injections = 0;
    split_writes = 0;
    traffic_depth = 4;
    read_percent = 50;
    partial_percent = 30;
    range_percent = 0;
    inject_interval = 50;
    set_traffic(100, 100, 10, 10, 0, 0, 0);

    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng = new(seed);
    dram = new();
    reference = new();
    note($sformatf("test %s, seed %0d, ck_hi period %0.6f ns, ck_lo period %0.6f ns", test_name, seed, hi_period,
                   lo_period));

    reset_all();
    case (test_name)
      "workload":     test_workload();
      "random":       test_random();
      "backpressure": test_backpressure();
      "hazard":       test_hazard();
      "miss_hit":     test_miss_hit();
      "rate_switch":  test_rate_switch();
      "reset_ctl":    test_reset_ctl();
      "reset_ahb":    test_reset_ahb();
      "regs":         test_regs();
      "cache":        test_cache();
      // The sign-off bench takes at most 12 runs, so wbuf_fill also runs
      // the late-beat cases of a rate change and a merge
      "wbuf_fill": begin
        test_wbuf_fill();
        test_late_beat();
      end
      "late_beat":    test_late_beat();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(20);
    finish_test();
  end

endmodule
