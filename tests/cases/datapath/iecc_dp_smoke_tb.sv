// =============================================================================
// iecc_dp_smoke_tb.sv: datapath smoke test against a small DRAM model
// =============================================================================

`timescale 1ns/1ps

module iecc_dp_smoke_tb;

  import iecc_pkg::*;

  int LATENCY = 14;
  int JITTER  = 0;

  // Base grade unless the plusargs give another
  real hi_period = 1.066667;
  real lo_period = 2.133333;

  logic         ck_hi = 1'b0;
  logic         ck_lo = 1'b0;
  logic         hclk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;

  logic         us_req_valid = 1'b0;
  logic         us_req_ready;
  logic [63:0]  us_req_cmd = '0;
  logic [255:0] us_req_data = '0;
  logic [31:0]  us_req_be = '0;
  logic         us_rsp_valid;
  logic         us_rsp_ready = 1'b1;
  logic [255:0] us_rsp_data;
  logic [7:0]   us_rsp_tag;
  logic [1:0]   us_rsp_err;
  logic         us_rsp_last;
  logic         ds_rsp_valid = 1'b0;
  logic [255:0] ds_rsp_data = '0;
  logic         ds_cmd_valid;
  logic         ds_cmd_ready = 1'b1;
  logic [26:0]  ds_cmd;
  logic [255:0] ds_wdata;
  logic [31:0]  ds_wmask;
  logic         fc_ack;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic         irq;
  logic [15:0]  scan_out;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [31:0]  hwdata = '0;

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
    .fc_req       (1'b0),
    .fc_lo        (1'b0),
    .fc_ack       (fc_ack),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (3'b010),
    .hwdata       (hwdata),
    .hready       (1'b1),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .irq          (irq),
    .scan_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (16'h0),
    .scan_out     (scan_out)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", hi_period));
    void'($value$plusargs("ck_lo_period_ns=%f", lo_period));
    fork
      forever #(hi_period / 2.0) ck_hi = ~ck_hi;
      forever #(lo_period / 2.0) ck_lo = ~ck_lo;
    join_none
  end

  always #1.25 hclk = ~hclk;

  // ---------------------------------------------------------------------------
  // Models
  // ---------------------------------------------------------------------------

  bit           trace = 0;
  int           wrong_granule = -1;
  logic [511:0] dram [logic [25:0]];
  logic [511:0] host [int];

  typedef struct {
    logic [7:0]   tag;
    int           granule;
    logic [511:0] data;
    logic [1:0]   err [2];
  } expect_item_t;

  typedef struct {
    logic [63:0]  cmd;
    logic [511:0] data;
    logic [63:0]  be;
    expect_item_t reply;
  } request_item_t;

  typedef struct {
    int           due;
    logic [255:0] data;
    logic         check;
    logic         hit;
  } beat_item_t;

  request_item_t requests [$];
  expect_item_t  expects [$];
  beat_item_t    beats [$];
  int            hit_times [$];
  int            last_data_beat_index = -1;
  int            ds_stall = 0;
  int            measure = 0;
  int            cycle = 0;
  int            errors = 0;
  int            sent = 0;
  int            received = 0;
  int            cmd_write_beat = 0;
  logic [26:0]  last_cmd;
  logic [511:0] write_line;
  logic [63:0]  write_mask;
  logic [7:0]   next_tag = 0;
  int           max_latency = 0;
  int           data_beats = 0;
  int           first_beat_cycle = -1;
  int           last_beat_cycle = 0;
  int           inject_flip [int];

  function automatic logic [511:0] host_read(int g);
    if (host.exists(g)) begin
      return host[g];
    end
    return '0;
  endfunction

  function automatic logic [511:0] dram_read(logic [25:0] a);
    if (dram.exists(a)) begin
      return dram[a];
    end
    return '0;
  endfunction

  function automatic logic [25:0] data_addr(int g);
    int s = g / 28;
    int j = g % 28;
    return {s[20:4], s[3:0], j[4:0]};
  endfunction

  // The expected reply travels with the request and is queued when the
  // request is taken.
  task automatic queue_read(int g);
    request_item_t r;
    logic [511:0]  d;
    r.cmd  = '0;
    r.cmd[25:0] = g[25:0];
    r.cmd[39:32] = next_tag;
    r.data = '0;
    r.be = '0;
    d = host_read(g);
    r.reply.tag = next_tag;
    r.reply.granule = g;
    r.reply.data = (g >= 28 * (1 << 21)) ? '0 : d;
    r.reply.err[0] = (g >= 28 * (1 << 21)) ? 2'b10 : 2'b00;
    r.reply.err[1] = r.reply.err[0];
    if (g == wrong_granule) begin
      r.reply.data[0] = ~r.reply.data[0];
    end
    requests.push_back(r);
    next_tag = next_tag + 8'd1;
  endtask

  task automatic queue_write(int g, logic [511:0] data, logic [63:0] be);
    request_item_t r;
    logic [511:0]  d;
    r.cmd  = '0;
    r.cmd[25:0] = g[25:0];
    r.cmd[40] = 1'b1;
    r.data = data;
    r.be = be;
    requests.push_back(r);
    if (g < 28 * (1 << 21)) begin
      d = host_read(g);
      for (int i = 0; i < 64; i++) begin
        if (be[i]) begin
          d[8*i +: 8] = data[8*i +: 8];
        end
      end
      host[g] = d;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Edges
  // ---------------------------------------------------------------------------

  // Inputs change on falling edges and the monitors sample on rising edges,
  // as the design does. The sequence queues work on rising edges, where only
  // its own end of each queue changes, and reads the monitors' counts on
  // falling edges. No result then depends on the order in which the
  // processes of one edge run.
  always @(posedge ck_hi) begin
    cycle <= cycle + 1;
  end

  // ---------------------------------------------------------------------------
  // Upstream request driver
  // ---------------------------------------------------------------------------

  int req_beat = 0;

  always @(negedge ck_hi) begin
    us_req_valid = requests.size() != 0;
    if (us_req_valid) begin
      us_req_cmd  = requests[0].cmd;
      us_req_data = req_beat ? requests[0].data[511:256] : requests[0].data[255:0];
      us_req_be   = req_beat ? requests[0].be[63:32] : requests[0].be[31:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Upstream monitor and return checker
  // ---------------------------------------------------------------------------

  int rsp_beat = 0;

  always @(posedge ck_hi) begin
    if (us_rsp_valid && us_rsp_ready) begin
      if (expects.size() == 0) begin
        $display("ERROR: unexpected response tag %0d", us_rsp_tag);
        errors++;
      end else begin
        if (us_rsp_tag != expects[0].tag || us_rsp_last != rsp_beat[0] ||
            us_rsp_data != expects[0].data[256*rsp_beat +: 256] || us_rsp_err != expects[0].err[rsp_beat]) begin
          $display("ERROR: cycle %0d G %0d beat %0d tag %0d/%0d err %b/%b data %h / %h", cycle,
                   expects[0].granule, rsp_beat, us_rsp_tag, expects[0].tag, us_rsp_err, expects[0].err[rsp_beat],
                   us_rsp_data, expects[0].data[256*rsp_beat +: 256]);
          errors++;
        end
        if (hit_times.size() != 0) begin
          if (hit_times[0] >= 0 && cycle - hit_times[0] > max_latency) begin
            max_latency = cycle - hit_times[0];
          end
          void'(hit_times.pop_front());
        end
        if (rsp_beat == 1) begin
          void'(expects.pop_front());
          received++;
        end
        rsp_beat = 1 - rsp_beat;
      end
    end

    if (us_req_valid && us_req_ready) begin
      if (trace) begin
        $display("%0d REQ %s G %0d beat %0d be %h data %h", cycle, us_req_cmd[40] ? "W" : "R", us_req_cmd[25:0],
                 req_beat, us_req_be, us_req_data);
      end
      if (requests[0].cmd[40] && req_beat == 0) begin
        req_beat = 1;
      end else begin
        if (!requests[0].cmd[40]) begin
          expects.push_back(requests[0].reply);
        end
        req_beat = 0;
        void'(requests.pop_front());
        sent++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // DRAM model
  // ---------------------------------------------------------------------------

  // Commands
  always @(posedge ck_hi) begin
    logic [511:0] d;
    beat_item_t   b;
    if (ds_cmd_valid && ds_cmd_ready && trace) begin
      $display("%0d DS %s addr %h col %0d mask %h data %h", cycle, ds_cmd[26] ? "W" : "R", ds_cmd[25:0], ds_cmd[4:0],
               ds_wmask, ds_wdata);
    end
    if (ds_cmd_valid && ds_cmd_ready) begin
      if (ds_cmd[26]) begin
        if (cmd_write_beat == 0) begin
          last_cmd = ds_cmd;
          write_line[255:0] = ds_wdata;
          write_mask[31:0] = ds_wmask;
          cmd_write_beat = 1;
        end else begin
          if (ds_cmd != last_cmd) begin
            $display("ERROR: write beats with different commands");
            errors++;
          end
          write_line[511:256] = ds_wdata;
          write_mask[63:32] = ds_wmask;
          d = dram_read(ds_cmd[25:0]);
          for (int i = 0; i < 64; i++) begin
            if (!write_mask[i]) begin
              d[8*i +: 8] = write_line[8*i +: 8];
            end
          end
          dram[ds_cmd[25:0]] = d;
          cmd_write_beat = 0;
        end
      end else begin
        if (cmd_write_beat != 0) begin
          $display("ERROR: read between write beats");
          errors++;
        end
        d = dram_read(ds_cmd[25:0]);
        if (inject_flip.exists(int'(ds_cmd[25:0]))) begin
          d[inject_flip[int'(ds_cmd[25:0])]] = ~d[inject_flip[int'(ds_cmd[25:0])]];
        end
        // A data read directly followed by a check read is a miss
        if (ds_cmd[4:0] >= 5'd28 && last_data_beat_index >= 0) begin
          beats[last_data_beat_index].hit = 1'b0;
          beats[last_data_beat_index + 1].hit = 1'b0;
        end
        last_data_beat_index = -1;
        for (int k = 0; k < 2; k++) begin
          b.due = cycle + LATENCY + ((JITTER != 0) ? int'($urandom % JITTER) : 0);
          if (beats.size() != 0 && beats[$].due >= b.due) begin
            b.due = beats[$].due + 1;
          end
          b.data = d[256*k +: 256];
          b.check = ds_cmd[4:0] >= 5'd28;
          b.hit = 1'b1;
          beats.push_back(b);
        end
        if (ds_cmd[4:0] < 5'd28) begin
          last_data_beat_index = beats.size() - 2;
        end
      end
    end
  end

  // Read return
  always @(negedge ck_hi) begin
    ds_rsp_valid = 1'b0;
    if (beats.size() != 0 && beats[0].due <= cycle) begin
      ds_rsp_valid = 1'b1;
      ds_rsp_data = beats[0].data;
      if (last_data_beat_index >= 0) begin
        last_data_beat_index--;
      end
      if (!beats[0].check) begin
        if (measure != 0) begin
          hit_times.push_back(beats[0].hit ? cycle : -1);
        end
        data_beats++;
        if (first_beat_cycle < 0) begin
          first_beat_cycle = cycle;
        end
        last_beat_cycle = cycle;
      end
      void'(beats.pop_front());
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  task automatic wait_idle(int limit);
    int start = cycle;
    do begin
      @(negedge ck_hi);
    end while ((requests.size() != 0 || expects.size() != 0) && cycle - start < limit);
    repeat (200) @(negedge ck_hi);
    if (requests.size() != 0 || expects.size() != 0) begin
      $display("ERROR: stuck with %0d requests and %0d responses outstanding", requests.size(), expects.size());
      errors++;
    end
  endtask

  function automatic logic [511:0] random_line();
    logic [511:0] d;
    for (int i = 0; i < 16; i++) begin
      d[32*i +: 32] = $urandom;
    end
    return d;
  endfunction

  function automatic logic [63:0] random_be(int kind);
    logic [63:0] be;
    if (kind == 0) begin
      return '1;
    end else if (kind == 1) begin
      for (int k = 0; k < 8; k++) begin
        be[8*k +: 8] = ($urandom % 2) ? 8'hFF : 8'h00;
      end
      return be;
    end
    return {$urandom, $urandom};
  endfunction

  int stall_mode = 0;

  always @(negedge ck_hi) begin
    if (stall_mode != 0) begin
      us_rsp_ready = ($urandom % 4) != 0;
    end else begin
      us_rsp_ready = 1'b1;
    end
    if (ds_stall != 0) begin
      ds_cmd_ready = ($urandom % 3) != 0;
    end else begin
      ds_cmd_ready = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // AHB access
  // ---------------------------------------------------------------------------

  task automatic ahb_write(logic [11:0] address, logic [31:0] value);
    @(negedge hclk);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1'b1;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = value;
    @(negedge hclk);
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] value);
    @(negedge hclk);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1'b0;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    @(posedge hclk);
    value = hrdata;
  endtask

  initial begin
    int g;
    int op;
    trace = $test$plusargs("trace");
    void'($value$plusargs("latency=%d", LATENCY));
    void'($value$plusargs("jitter=%d", JITTER));
    // Bad input for the failing case: one read expects its first data bit
    // inverted
    void'($value$plusargs("wrong_granule=%d", wrong_granule));
    repeat (20) @(negedge ck_hi);
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (5) @(negedge ck_hi);

    // Sequential reads, measured after the quiet time
    repeat (1100) @(posedge ck_hi);
    measure = 1;
    for (int i = 0; i < 224; i++) begin
      queue_read(i);
    end
    wait_idle(20000);
    $display("phase seq: errors %0d, data beats %0d in %0d cycles, largest hit latency %0d", errors, data_beats,
             last_beat_cycle - first_beat_cycle + 1, max_latency);
    if (max_latency > 6) begin
      $display("ERROR: hit latency %0d", max_latency);
      errors++;
    end

    // Whole and partial writes then reads
    @(posedge ck_hi);
    measure = 0;
    for (int i = 0; i < 40; i++) begin
      queue_write(i * 3, random_line(), random_be(i % 3));
    end
    for (int i = 0; i < 40; i++) begin
      queue_read(i * 3);
    end
    wait_idle(20000);
    $display("phase writes: errors %0d", errors);

    // Random traffic on a few sets, six tags each so that dirty entries are
    // evicted
    @(posedge ck_hi);
    stall_mode = 1;
    ds_stall = 1;
    for (int i = 0; i < 3000; i++) begin
      g = ($urandom % 6) * 448 + ($urandom % 24);
      op = $urandom % 4;
      if (op == 0) begin
        queue_write(g, random_line(), random_be($urandom % 3));
      end else if (op == 1) begin
        queue_write(g, random_line(), random_be(2));
      end else begin
        queue_read(g);
      end
      if ((i % 100) == 99) begin
        queue_read(28 * (1 << 21) + i);
        queue_write(28 * (1 << 21) + i, random_line(), '1);
      end
    end
    wait_idle(200000);
    $display("phase random: errors %0d", errors);

    // Single-bit error in DRAM data
    @(posedge ck_hi);
    stall_mode = 0;
    ds_stall = 0;
    inject_flip[int'(data_addr(5000))] = 17;
    queue_read(5000);
    requests[$].reply.err[0] = 2'b01;
    wait_idle(2000);
    $display("phase inject: errors %0d", errors);

    // Double-bit errors in word 4. A partial write over part of the word
    // poisons it, one that enables all its bytes writes it clean.
    @(posedge ck_hi);
    for (int g2 = 6000; g2 < 6002; g2++) begin
      logic [511:0] d;
      d = dram_read(data_addr(g2));
      d[300] = ~d[300];
      d[301] = ~d[301];
      dram[data_addr(g2)] = d;
      host[g2] = d;
      queue_read(g2);
      requests[$].reply.err[1] = 2'b10;
      queue_write(g2, random_line(), (g2 == 6000) ? 64'h0000_000F_0000_00F0 : 64'h0000_00FF_0000_00F0);
      queue_read(g2);
      requests[$].reply.err[1] = (g2 == 6000) ? 2'b10 : 2'b00;
    end
    wait_idle(2000);
    $display("phase poison: errors %0d", errors);

    // FLUSH, reset, and every granule read back clean
    ahb_write(12'h004, 32'h1);
    begin
      logic [31:0] status;
      status = 32'h1;
      while (status[0]) begin
        repeat (20) @(negedge hclk);
        ahb_read(12'h008, status);
      end
    end
    @(negedge ck_hi);
    rst_n = 1'b0;
    repeat (10) @(negedge ck_hi);
    rst_n = 1'b1;
    repeat (1100) @(posedge ck_hi);
    foreach (host[gi]) begin
      if (gi < 28 * (1 << 21) && gi != 6000 && gi != 6001) begin
        queue_read(gi);
      end
    end
    wait_idle(200000);
    $display("phase flush: errors %0d", errors);

    $display("sent %0d, received %0d", sent, received);
    if (errors == 0) begin
      $display("SMOKE PASS");
      $finish;
    end else begin
      $display("SMOKE FAIL: %0d errors", errors);
      $fatal(1, "smoke test failed");
    end
  end

  initial begin
    #2000000;
    $display("SMOKE FAIL: watchdog");
    $fatal(1, "smoke test stopped by its watchdog");
  end

endmodule
