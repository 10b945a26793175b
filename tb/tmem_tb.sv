module tmem_tb;

  import tmem_pkg::*;
  import tmem_tb_pkg::*;
  import tmem_model_pkg::*;

  // CLOCKS AND RESETS
  // reg_clk runs 0.6% slow of 5 ns, so its edges slide across every clk phase.
  real period_ns = 1.0;
  real reg_period_ns = 5.0317;
  real reg_start_ns = 0.0;
  longint unsigned max_cycles = 60000;
  string test = "random";
  int unsigned seed = 1;
  int verbose = 0;                          // status line every this many cycles

  logic clk = 0;
  logic reg_clk = 0;
  logic rst_n = 1;
  logic reg_rst_n = 1;

  // PINS
  logic desc_valid = 0;
  logic desc_ready;
  desc_t desc_data = '0;

  logic tc_cmd_valid;
  logic tc_cmd_ready = 0;
  desc_t tc_cmd_data;

  logic tc_rd_valid [QUADRANTS];
  logic tc_rd_ready [QUADRANTS] = '{default: 0};
  logic tc_rd_last [QUADRANTS];
  beat_t tc_rd_data [QUADRANTS];

  logic tc_wb_valid [QUADRANTS];
  logic tc_wb_ready [QUADRANTS];
  logic tc_wb_last [QUADRANTS];
  beat_t tc_wb_data [QUADRANTS];

  logic rf_ld_valid [QUADRANTS];
  logic rf_ld_ready [QUADRANTS] = '{default: 0};
  logic rf_ld_last [QUADRANTS];
  logic [TAG_WIDTH-1:0] rf_ld_tag [QUADRANTS];
  beat_t rf_ld_data [QUADRANTS];

  logic bar_valid;
  logic bar_ready = 0;
  logic bar_kind;
  logic [31:0] bar_addr;
  logic [31:0] bar_data;

  logic reg_req = 0;
  logic reg_write = 0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  logic scan_en = 0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;

  tmem dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_n),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready),
    .desc_data        (desc_data),
    .tc_cmd_valid     (tc_cmd_valid),
    .tc_cmd_ready     (tc_cmd_ready),
    .tc_cmd_data      (tc_cmd_data),
    .tc_rd_q0_valid   (tc_rd_valid[0]),
    .tc_rd_q0_ready   (tc_rd_ready[0]),
    .tc_rd_q0_last    (tc_rd_last[0]),
    .tc_rd_q0_data    (tc_rd_data[0]),
    .tc_rd_q1_valid   (tc_rd_valid[1]),
    .tc_rd_q1_ready   (tc_rd_ready[1]),
    .tc_rd_q1_last    (tc_rd_last[1]),
    .tc_rd_q1_data    (tc_rd_data[1]),
    .tc_rd_q2_valid   (tc_rd_valid[2]),
    .tc_rd_q2_ready   (tc_rd_ready[2]),
    .tc_rd_q2_last    (tc_rd_last[2]),
    .tc_rd_q2_data    (tc_rd_data[2]),
    .tc_rd_q3_valid   (tc_rd_valid[3]),
    .tc_rd_q3_ready   (tc_rd_ready[3]),
    .tc_rd_q3_last    (tc_rd_last[3]),
    .tc_rd_q3_data    (tc_rd_data[3]),
    .tc_wb_q0_valid   (tc_wb_valid[0]),
    .tc_wb_q0_ready   (tc_wb_ready[0]),
    .tc_wb_q0_last    (tc_wb_last[0]),
    .tc_wb_q0_data    (tc_wb_data[0]),
    .tc_wb_q1_valid   (tc_wb_valid[1]),
    .tc_wb_q1_ready   (tc_wb_ready[1]),
    .tc_wb_q1_last    (tc_wb_last[1]),
    .tc_wb_q1_data    (tc_wb_data[1]),
    .tc_wb_q2_valid   (tc_wb_valid[2]),
    .tc_wb_q2_ready   (tc_wb_ready[2]),
    .tc_wb_q2_last    (tc_wb_last[2]),
    .tc_wb_q2_data    (tc_wb_data[2]),
    .tc_wb_q3_valid   (tc_wb_valid[3]),
    .tc_wb_q3_ready   (tc_wb_ready[3]),
    .tc_wb_q3_last    (tc_wb_last[3]),
    .tc_wb_q3_data    (tc_wb_data[3]),
    .rf_ld_q0_valid   (rf_ld_valid[0]),
    .rf_ld_q0_ready   (rf_ld_ready[0]),
    .rf_ld_q0_last    (rf_ld_last[0]),
    .rf_ld_q0_tag     (rf_ld_tag[0]),
    .rf_ld_q0_data    (rf_ld_data[0]),
    .rf_ld_q1_valid   (rf_ld_valid[1]),
    .rf_ld_q1_ready   (rf_ld_ready[1]),
    .rf_ld_q1_last    (rf_ld_last[1]),
    .rf_ld_q1_tag     (rf_ld_tag[1]),
    .rf_ld_q1_data    (rf_ld_data[1]),
    .rf_ld_q2_valid   (rf_ld_valid[2]),
    .rf_ld_q2_ready   (rf_ld_ready[2]),
    .rf_ld_q2_last    (rf_ld_last[2]),
    .rf_ld_q2_tag     (rf_ld_tag[2]),
    .rf_ld_q2_data    (rf_ld_data[2]),
    .rf_ld_q3_valid   (rf_ld_valid[3]),
    .rf_ld_q3_ready   (rf_ld_ready[3]),
    .rf_ld_q3_last    (rf_ld_last[3]),
    .rf_ld_q3_tag     (rf_ld_tag[3]),
    .rf_ld_q3_data    (rf_ld_data[3]),
    .bar_valid        (bar_valid),
    .bar_ready        (bar_ready),
    .bar_kind         (bar_kind),
    .bar_addr         (bar_addr),
    .bar_data         (bar_data),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // TENSOR-CORE WRITE-BACK
  for (genvar q = 0; q < QUADRANTS; q++) begin : g_tc
    tmem_tc_writeback #(.QUADRANT(q)) u_writeback (
      .clk   (clk),
      .rst_n (rst_n),
      .valid (tc_wb_valid[q]),
      .ready (tc_wb_ready[q]),
      .last  (tc_wb_last[q]),
      .data  (tc_wb_data[q])
    );
  end

  // RECEIVER READY
  always @(posedge clk) begin
    tc_cmd_ready <= bench::next_ready(ready_percent[PORT_CMD], tc_cmd_ready);
    for (int q = 0; q < QUADRANTS; q++) begin
      if (tc_rd_valid[q] && tc_rd_ready[q] && rd_allowance[q] > 0)
        rd_allowance[q]--;
      tc_rd_ready[q] <= bench::next_ready(ready_percent[PORT_RD + q], tc_rd_ready[q]) && rd_allowance[q] != 0;
      rf_ld_ready[q] <= bench::next_ready(ready_percent[PORT_LD + q], rf_ld_ready[q]);
    end
    bar_ready <= bench::next_ready(ready_percent[PORT_BAR], bar_ready);
  end

  // DESCRIPTOR DRIVER
  desc_t desc_queue [$];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      desc_valid <= 0;
    else begin
      automatic bit sent = desc_valid && desc_ready;
      if (sent)
        void'(desc_queue.pop_front());
      if (!desc_valid || sent) begin
        desc_valid <= 0;
        if (desc_queue.size() > 0 && !(sent && desc_gap_percent == TOGGLE)
            && !(desc_gap_percent > 0 && bench::chance(desc_gap_percent))) begin
          desc_valid <= 1;
          desc_data <= desc_queue[0];
        end
      end
    end
  end

  // BENCH STATE
  bit started = 0;                          // the power-up reset has acted
  bit power_up = 1;
  int reset_edges = 0;
  bit reset_recent = 1;                     // rst_n was low at this or the last edge
  int unsigned desc_count = 0;
  int unsigned cmd_count = 0;
  int unsigned bar_count = 0;
  int unsigned commit_count = 0;            // COMMITs accepted since reset, whose low bits are the issue epoch
  bit pause_expected = 0;
  int tag_next = 0;
  int tag_load [64] = '{default: -1};
  logic [15:0] granted_blocks [$];          // count and first column of each grant seen

  // quiet and hang tracking
  longint unsigned last_transfer = 0;
  bit quiet_wanted = 0;
  int quiet_run = 0;
  int quiet_limit = 30000;
  longint unsigned quiet_since = 0;

  // latency probe
  bit probe_armed = 0;
  longint unsigned probe_desc_cycle = 0;
  longint unsigned probe_rd_cycle [QUADRANTS] = '{default: 0};
  longint unsigned probe_ld_cycle [QUADRANTS] = '{default: 0};

  // stream timing of tc_rd, tc_wb and rf_ld in each quadrant
  bit measuring = 0;

  // previous outgoing beats, for the hold-stable rule
  bit cmd_held = 0;
  desc_t cmd_previous = '0;
  bit rd_held [QUADRANTS] = '{default: 0};
  logic [BEAT_WIDTH:0] rd_previous [QUADRANTS];
  bit ld_held [QUADRANTS] = '{default: 0};
  logic [BEAT_WIDTH+TAG_WIDTH:0] ld_previous [QUADRANTS];
  bit bar_held = 0;
  logic [64:0] bar_previous = '0;

  function automatic string pin_text();
    string text = $sformatf("pins: desc %b%b cmd %b%b bar %b%b", desc_valid, desc_ready, tc_cmd_valid, tc_cmd_ready,
                            bar_valid, bar_ready);
    for (int q = 0; q < QUADRANTS; q++)
      text = {text, $sformatf(" | q%0d rd %b%b wb %b%b ld %b%b jobs %0d", q, tc_rd_valid[q], tc_rd_ready[q],
                              tc_wb_valid[q], tc_wb_ready[q], rf_ld_valid[q], rf_ld_ready[q], bench::job_count(q))};
    return text;
  endfunction

  function automatic void pins_low(string when);
    if (desc_ready)
      bench::fail({"desc_ready high ", when});
    if (tc_cmd_valid)
      bench::fail({"tc_cmd_valid high ", when});
    if (bar_valid)
      bench::fail({"bar_valid high ", when});
    for (int q = 0; q < QUADRANTS; q++) begin
      if (tc_rd_valid[q])
        bench::fail($sformatf("tc_rd_q%0d_valid high %s", q, when));
      if (tc_wb_ready[q])
        bench::fail($sformatf("tc_wb_q%0d_ready high %s", q, when));
      if (rf_ld_valid[q])
        bench::fail($sformatf("rf_ld_q%0d_valid high %s", q, when));
    end
  endfunction

  function automatic void flush_bench();
    desc_queue.delete();
    bench::tc_flush();
    granted_blocks.delete();
    for (int tag = 0; tag < 64; tag++) begin
      tag_reserved[tag] = 0;
      tag_load[tag] = -1;
    end
  endfunction

  // PORT MONITOR
  always @(posedge clk) begin
    bit settled;

    // reset takes hold at the third edge after rst_n falls
    if (!rst_n) begin
      reset_edges++;
      if (reset_edges == 3) begin
        tmem_model::model_reset();
        desc_count = 0;
        cmd_count = 0;
        bar_count = 0;
        commit_count = 0;
        bench::stream_reset();
      end
      if (power_up && reset_edges == 5)
        started = 1;
      if (started && reset_edges >= 3)
        pins_low($sformatf("at edge %0d of rst_n held", reset_edges));
    end else
      reset_edges = 0;
    settled = rst_n && !reset_recent;
    reset_recent = !rst_n;

    if (started) begin
      // outputs offered with nothing to send
      if (settled) begin
        if (tc_cmd_valid && !tmem_model::command_pending())
          bench::fail("tc_cmd_valid high with no MMA outstanding");
        if (bar_valid && !tmem_model::answer_pending())
          bench::fail("bar_valid high with no bar_ write outstanding");
        for (int q = 0; q < QUADRANTS; q++) begin
          if (tc_rd_valid[q] && !tmem_model::read_pending(q))
            bench::fail($sformatf("tc_rd_q%0d_valid high with no read outstanding", q));
          if (rf_ld_valid[q] && !tmem_model::load_pending(q))
            bench::fail($sformatf("rf_ld_q%0d_valid high with no load outstanding", q));
        end
        if (pause_expected && desc_ready)
          bench::fail("desc_ready high while CONTROL pause is set");
      end

      // a beat offered and refused stays on the pins
      if (settled) begin
        if (cmd_held && (!tc_cmd_valid || tc_cmd_data !== cmd_previous))
          bench::fail("tc_cmd changed before its transfer");
        if (bar_held && (!bar_valid || {bar_kind, bar_addr, bar_data} !== bar_previous))
          bench::fail("bar_ changed before its transfer");
        for (int q = 0; q < QUADRANTS; q++) begin
          if (rd_held[q] && (!tc_rd_valid[q] || {tc_rd_last[q], tc_rd_data[q]} !== rd_previous[q]))
            bench::fail($sformatf("tc_rd_q%0d changed before its transfer", q));
          if (ld_held[q] && (!rf_ld_valid[q] || {rf_ld_last[q], rf_ld_tag[q], rf_ld_data[q]} !== ld_previous[q]))
            bench::fail($sformatf("rf_ld_q%0d changed before its transfer", q));
        end
      end
      cmd_held = tc_cmd_valid && !tc_cmd_ready && rst_n;
      cmd_previous = tc_cmd_data;
      bar_held = bar_valid && !bar_ready && rst_n;
      bar_previous = {bar_kind, bar_addr, bar_data};
      for (int q = 0; q < QUADRANTS; q++) begin
        rd_held[q] = tc_rd_valid[q] && !tc_rd_ready[q] && rst_n;
        rd_previous[q] = {tc_rd_last[q], tc_rd_data[q]};
        ld_held[q] = rf_ld_valid[q] && !rf_ld_ready[q] && rst_n;
        ld_previous[q] = {rf_ld_last[q], rf_ld_tag[q], rf_ld_data[q]};
      end

      // descriptors
      if ((desc_valid && desc_ready) || (tc_cmd_valid && tc_cmd_ready) || (bar_valid && bar_ready))
        last_transfer = cycle;
      for (int q = 0; q < QUADRANTS; q++)
        if ((tc_rd_valid[q] && tc_rd_ready[q]) || (tc_wb_valid[q] && tc_wb_ready[q]) || (rf_ld_valid[q] && rf_ld_ready[q]))
          last_transfer = cycle;

      if (desc_valid && desc_ready) begin
        tmem_model::accept(desc_data);
        desc_count++;
        if (bench::desc_opcode(desc_data) == OP_COMMIT)
          commit_count++;
        if (bench::desc_opcode(desc_data) == OP_LOAD && bench::desc_mask(desc_data) != 0) begin
          tag_reserved[bench::desc_tag(desc_data)] = 0;
          tag_load[bench::desc_tag(desc_data)] = tmem_model::last_load();
        end
        if (probe_armed) begin
          probe_desc_cycle = cycle;
          probe_armed = 0;
        end
      end

      // tensor-core commands
      if (tc_cmd_valid && tc_cmd_ready) begin
        automatic int id = tmem_model::observe_command(tc_cmd_data);
        cmd_count++;
        if (id >= 0 && rst_n)
          for (int q = 0; q < QUADRANTS; q++)
            if (bench::desc_mask(tc_cmd_data)[q])
              bench::job_add(q, id);
      end

      for (int q = 0; q < QUADRANTS; q++) begin
        if (probe_desc_cycle != 0 && tc_rd_valid[q] && probe_rd_cycle[q] == 0)
          probe_rd_cycle[q] = cycle;
        if (probe_desc_cycle != 0 && rf_ld_valid[q] && probe_ld_cycle[q] == 0)
          probe_ld_cycle[q] = cycle;

        // accumulator reads
        if (tc_rd_valid[q] && tc_rd_ready[q]) begin
          int index;
          int beat;
          automatic int id = tmem_model::observe_read(q, tc_rd_data[q], tc_rd_last[q], index, beat);
          bench::stream_beat(q, measuring);
          if (id >= 0 && rst_n)
            bench::read_add(id, q, index, beat, tc_rd_data[q]);
        end

        // write-back, checked by its own driver
        if (tc_wb_valid[q] && tc_wb_ready[q])
          bench::stream_beat(QUADRANTS + q, measuring);

        // register loads
        if (rf_ld_valid[q] && rf_ld_ready[q]) begin
          tmem_model::observe_load(q, rf_ld_tag[q], rf_ld_data[q], rf_ld_last[q]);
          bench::stream_beat(2 * QUADRANTS + q, measuring);
        end
      end

      // barrier and allocation writes
      if (bar_valid && bar_ready) begin
        tmem_model::observe_bar(bar_kind, bar_addr, bar_data);
        bar_count++;
        if (bar_kind == BAR_ALLOC_RESULT && bar_data[31:30] == ALLOC_GRANTED && rst_n)
          granted_blocks.push_back(bar_data[15:0]);
      end
    end

    // A hang is a stretch of 3,000 cycles without a transfer on any port.
    if (desc_idle() && tmem_model::quiet() && tc_idle())
      quiet_run++;
    else begin
      quiet_run = 0;
      if (quiet_wanted && (cycle > last_transfer + 3000 || cycle > quiet_since + quiet_limit)) begin
        bench::fail({"no progress: ", tmem_model::pending_text(), " | ", pin_text()});
        finish_run();
      end
    end

    if (verbose > 0 && cycle % verbose == 0)
      $display("cycle %0d: %s | %s", cycle, tmem_model::pending_text(), pin_text());
    if (cycle >= max_cycles) begin
      bench::fail($sformatf("watchdog: run passed %0d cycles", max_cycles));
      finish_run();
    end
    if (errors > 30)
      finish_run();
  end

  always @(negedge rst_n)
    reset_recent = 1;

  // REGISTER PORT MONITOR
  int reg_reset_edges = 0;
  bit reg_ack_previous = 0;
  bit reg_req_previous = 0;
  logic [31:0] reg_rdata_previous = '0;
  bit reg_reading = 0;

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_reset_edges++;
      if (started && reg_reset_edges >= 3 && reg_ack)
        bench::fail("reg_ack high while reg_rst_n is held");
    end else begin
      reg_reset_edges = 0;
      if (started) begin
        if (reg_ack && !reg_ack_previous && !reg_req)
          bench::fail("reg_ack rose with no request");
        if (!reg_ack && reg_ack_previous && reg_req && reg_req_previous)
          bench::fail("reg_ack fell while reg_req was high");
        if (reg_ack && reg_ack_previous && reg_reading && reg_rdata !== reg_rdata_previous)
          bench::fail("reg_rdata changed while reg_ack was high");
      end
    end
    reg_ack_previous = reg_ack && reg_rst_n;
    reg_req_previous = reg_req;
    reg_rdata_previous = reg_rdata;
  end

  // REGISTER PORT DRIVER
  // One process runs every handshake, and tests queue their accesses to it.
  // Its pins change a little after the reg_clk edge, because Verilator lets
  // other processes see a nonblocking write from a resumed process at once.
  localparam realtime DRIVE_SKEW = 0.1ns;
  int reg_epoch = 0;
  int unsigned window_low [3];              // DESC_COUNT, CMD_COUNT and BAR_COUNT when reg_req rose
  int unsigned window_high [3];             // the same when reg_ack was seen
  bit reg_request = 0;
  bit reg_request_write = 0;
  logic [7:0] reg_request_address = '0;
  logic [31:0] reg_request_data = '0;
  logic [31:0] reg_answer = '0;
  bit reg_completed = 0;
  int reg_served = 0;

  initial begin : register_driver
    forever begin
      int epoch;
      int waited;
      wait (reg_request);
      epoch = reg_epoch;
      waited = 0;
      reg_completed = 0;
      reg_answer = '0;
      #(DRIVE_SKEW);
      reg_write = reg_request_write;
      reg_addr = reg_request_address;
      reg_wdata = reg_request_write ? reg_request_data : bench::random32();
      while (!reg_rst_n)
        @(posedge reg_clk);
      @(posedge reg_clk);
      #(DRIVE_SKEW);
      if (reg_rst_n && epoch == reg_epoch) begin
        reg_req = 1;
        reg_reading = !reg_request_write;
        window_low = '{desc_count, cmd_count, bar_count};
        do begin
          @(posedge reg_clk);
          waited++;
        end while (reg_rst_n && epoch == reg_epoch && !reg_ack && waited < 2000);
        if (reg_rst_n && epoch == reg_epoch) begin
          if (!reg_ack) begin
            bench::fail($sformatf("register access to %h never acknowledged", reg_request_address));
            finish_run();
          end
          window_high = '{desc_count, cmd_count, bar_count};
          reg_answer = reg_rdata;
          reg_completed = 1;
          #(DRIVE_SKEW);
          reg_req = 0;
          do begin
            @(posedge reg_clk);
            waited++;
          end while (reg_rst_n && epoch == reg_epoch && reg_ack && waited < 4000);
          reg_reading = 0;
          if (reg_rst_n && reg_ack) begin
            bench::fail($sformatf("reg_ack for %h never fell", reg_request_address));
            finish_run();
          end
        end
      end
      reg_request = 0;
      reg_served++;
    end
  end

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit completed);
    int ticket = reg_served;
    reg_request_write = write;
    reg_request_address = address;
    reg_request_data = wdata;
    reg_request = 1;
    wait (reg_served != ticket);
    rdata = reg_answer;
    completed = reg_completed;
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    bit completed;
    reg_access(0, address, '0, data, completed);
    if (!completed)
      bench::fail($sformatf("register read of %h abandoned", address));
  endtask

  task automatic reg_write_word(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit completed;
    reg_access(1, address, data, unused, completed);
    if (!completed)
      bench::fail($sformatf("register write of %h abandoned", address));
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask = '1);
    logic [31:0] data;
    reg_read(address, data);
    bench::check_register(address, data, expected, mask);
  endtask

  // A counter read during traffic lies between the counts at request and answer.
  task automatic reg_expect_counter(input int counter);
    logic [31:0] data;
    reg_read(REG_DESC_COUNT + 8'(counter), data);
    if (data < window_low[counter] || data > window_high[counter])
      bench::fail($sformatf("counter %h reads %0d outside %0d to %0d", REG_DESC_COUNT + 8'(counter), data,
                     window_low[counter], window_high[counter]));
  endtask

  // RESETS
  function automatic real random_phase();
    return period_ns * real'(bench::random_range(50, 950)) / 1000.0;
  endfunction

  task automatic main_reset(int hold_cycles);
    #(random_phase() * 1ns);
    rst_n = 0;
    reset_epoch++;
    flush_bench();
    pause_expected = 0;
    repeat (hold_cycles) @(posedge clk);
    #(random_phase() * 1ns);
    rst_n = 1;
  endtask

  task automatic reg_reset(int hold_cycles);
    #(random_phase() * 5ns);
    reg_rst_n = 0;
    reg_req = 0;
    reg_reading = 0;
    reg_epoch++;
    repeat (hold_cycles) @(posedge reg_clk);
    #(random_phase() * 5ns);
    reg_rst_n = 1;
  endtask

  // STEPS
  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic finish_run();
    bench::late_report();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors, test);
    $finish;
  endtask

  task automatic fatal(string message);
    bench::fail(message);
    finish_run();
  endtask

  task automatic send(desc_t d, int epoch = -1);
    while (desc_queue.size() >= 8)
      @(posedge clk);
    if (epoch < 0 || epoch == reset_epoch)
      desc_queue.push_back(d);
  endtask

  function automatic bit desc_idle();
    return desc_queue.size() == 0 && !desc_valid;
  endfunction

  function automatic bit tc_idle();
    for (int q = 0; q < QUADRANTS; q++)
      if (bench::job_count(q) > 0 || tc_stray_columns[q] > 0)
        return 0;
    return 1;
  endfunction

  task automatic wait_sent(int limit = 2000);
    int waited = 0;
    while (!desc_idle()) begin
      @(posedge clk);
      if (++waited > limit)
        fatal($sformatf("descriptors not accepted within %0d cycles (%0d queued)", limit, desc_queue.size()));
    end
    @(posedge clk);
  endtask

  // Waits until every expected transfer has been seen for 24 cycles.
  task automatic wait_quiet(int limit = 30000);
    quiet_limit = limit;
    quiet_since = cycle;
    last_transfer = cycle;
    quiet_run = 0;
    quiet_wanted = 1;
    while (quiet_run < 24)
      @(posedge clk);
    quiet_wanted = 0;
  endtask

  task automatic wait_until_done(int id, int limit = 2000);
    int waited = 0;
    while (!tmem_model::mma_done(id)) begin
      @(posedge clk);
      if (++waited > limit)
        fatal($sformatf("MMA %0d not done: %s", id, tmem_model::pending_text()));
    end
  endtask

  task automatic take_tag(output logic [5:0] tag, input int epoch = -1);
    int waited = 0;
    int found = tmem_model::pick_tag(tag_next);
    while (found < 0) begin
      @(posedge clk);
      if (epoch >= 0 && epoch != reset_epoch)
        break;
      if (++waited > 4000)
        fatal("no load tag came free");
      found = tmem_model::pick_tag(tag_next);
    end
    tag = 6'(found);
    if (found >= 0) begin
      tag_reserved[found] = 1;
      tag_next = found + 1;
    end
  endtask

  task automatic send_load(logic [3:0] mask, int first, int columns, output logic [5:0] tag);
    take_tag(tag);
    send(bench::make_load(mask, first, columns, tag));
  endtask

  task automatic load_range(logic [3:0] mask, int first, int columns);
    logic [5:0] tag;
    send_load(mask, first, columns, tag);
  endtask

  function automatic int queued_allocs();
    int count = 0;
    foreach (desc_queue[k])
      if (bench::desc_opcode(desc_queue[k]) inside {OP_ALLOC, OP_FREE})
        count++;
    return count;
  endfunction

  // Which FREEs the allocator has applied when it grants a waiting ALLOC
  // depends on timing. A FREE is therefore sent only when no grant is
  // outstanding and no other allocator descriptor is on its way, so that the
  // model knows the block each grant must take.
  function automatic bit free_allowed();
    return granted_blocks.size() > 0 && tmem_model::grants.size() == 0 && queued_allocs() == 0;
  endfunction

  function automatic void default_knobs();
    bench::set_ready_all(100);
    bench::set_valid_gaps(0);
    tc_latency_min = 0;
    tc_latency_max = 0;
    tc_hold_id = -1;
    tc_hold_from = -1;
    for (int q = 0; q < QUADRANTS; q++)
      rd_allowance[q] = -1;
  endfunction

  // Writes known values into a range of every quadrant.
  task automatic fill(int first, int columns);
    send(bench::make_mma(4'hF, first, columns, 0));
    wait_quiet();
  endtask

  task automatic check_registers();
    logic [31:0] status = 32'h0100_0000 | (32'(tmem_model::allocated) << 16);
    if (tmem_model::waiting.size() == 0)
      reg_expect(REG_STATUS, status);
    else
      reg_expect(REG_STATUS, 32'h00FF_007F & status, 32'h01FF_007F);
    reg_expect(REG_ERROR, tmem_model::error_flags);
    reg_expect(REG_DESC_COUNT, desc_count);
    reg_expect(REG_CMD_COUNT, cmd_count);
    reg_expect(REG_BAR_COUNT, bar_count);
  endtask

  task automatic clear_errors();
    reg_write_word(REG_ERROR, tmem_model::error_flags);
    tmem_model::error_flags = '0;
    reg_expect(REG_ERROR, '0);
  endtask

  task automatic expect_errors(logic [31:0] flags);
    if (tmem_model::error_flags !== flags)
      bench::fail($sformatf("bench expected ERROR %h, model holds %h", flags, tmem_model::error_flags));
    reg_expect(REG_ERROR, flags);
    clear_errors();
  endtask

  task automatic probe_read_latency(desc_t d, output int latency, output int load_latency);
    wait_quiet();
    probe_desc_cycle = 0;
    for (int q = 0; q < QUADRANTS; q++) begin
      probe_rd_cycle[q] = 0;
      probe_ld_cycle[q] = 0;
    end
    probe_armed = 1;
    send(d);
    wait_quiet();
    latency = 0;
    load_latency = 0;
    for (int q = 0; q < QUADRANTS; q++)
      if (bench::desc_mask(d)[q]) begin
        if (probe_rd_cycle[q] > probe_desc_cycle && int'(probe_rd_cycle[q] - probe_desc_cycle) > latency)
          latency = int'(probe_rd_cycle[q] - probe_desc_cycle);
        if (probe_ld_cycle[q] > probe_desc_cycle && int'(probe_ld_cycle[q] - probe_desc_cycle) > load_latency)
          load_latency = int'(probe_ld_cycle[q] - probe_desc_cycle);
      end
    probe_desc_cycle = 0;
  endtask

  // RANDOM TRAFFIC
  function automatic logic [3:0] random_mask();
    if (bench::chance(35))
      return 4'hF;
    return 4'(bench::random_range(1, 15));
  endfunction

  function automatic int random_columns();
    int pick = bench::random_range(0, 99);
    if (pick < 55)
      return bench::random_range(1, 4);
    if (pick < 85)
      return bench::random_range(5, 16);
    if (pick < 98)
      return bench::random_range(17, 48);
    return bench::random_range(49, 96);
  endfunction

  function automatic desc_t random_error();
    case (bench::random_range(0, 4))
      0: return bench::make_desc(4'(bench::chance(50) ? 0 : bench::random_range(6, 15)), random_mask(), bench::random_range(0, 255), random_columns(), 6'(bench::random32()));
      1: return bench::make_mma(4'h0, bench::random_range(0, 200), random_columns(), bench::chance(50));
      2: return bench::make_load(4'h0, bench::random_range(0, 200), random_columns(), 6'(bench::random32()));
      3: return bench::make_mma(random_mask(), bench::random_range(200, 255), 57 + bench::random_range(0, 60), bench::chance(50));
      default: return bench::make_free(32 * bench::random_range(0, 7), (32 << bench::random_range(0, 2)) + 16);
    endcase
  endfunction

  // One process generates all random traffic, and tests call it through
  // random_traffic.
  int traffic_operations = 0;
  int traffic_span = 64;
  bit traffic_errors = 0;
  int traffic_epoch = 0;
  bit traffic_request = 0;
  bit traffic_stop = 0;

  initial begin : traffic_generator
    forever begin
      int operations;
      int span;
      bit with_errors;
      int epoch;
      wait (traffic_request);
      operations = traffic_operations;
      span = traffic_span;
      with_errors = traffic_errors;
      epoch = traffic_epoch;
      traffic_stop = 0;
      for (int n = 0; n < operations && epoch == reset_epoch && !traffic_stop; n++) begin
        automatic int pick = bench::random_range(0, 99);
        automatic logic [3:0] mask = random_mask();
        automatic int columns = random_columns();
        automatic int first = bench::random_range(0, span - 1);
        desc_t d;
        logic [5:0] tag;
        if (first + columns > COLUMNS)
          first = COLUMNS - columns;

        if (pick < 36)
          d = bench::make_mma(mask, first, columns, bench::chance(60));
        else if (pick < 62) begin
          take_tag(tag, epoch);
          if (epoch != reset_epoch)
            break;
          if (with_errors && bench::chance(5))
            d = bench::make_load(mask, bench::random_range(230, 255), bench::random_range(27, 60), tag);
          else
            d = bench::make_load(mask, first, columns, tag);
        end else if (pick < 74)
          d = bench::make_commit(6'(bench::random32()), bench::random32());
        else if (pick < 84 && tmem_model::waiting.size() + queued_allocs() <= 2)
          d = bench::make_alloc(32 << bench::random_range(0, 3), bench::random32());
        else if (pick < 92 && free_allowed()) begin
          automatic int k = bench::random_range(0, granted_blocks.size() - 1);
          d = bench::make_free(int'(granted_blocks[k][7:0]), int'(granted_blocks[k][15:8]) + 1);
          granted_blocks.delete(k);
        end else if (with_errors && pick >= 94)
          d = random_error();
        else
          d = bench::make_mma(mask, first, columns, bench::chance(60));

        send(d, epoch);
        if (bench::chance(30))
          cycles(bench::random_range(1, 6));
      end
      traffic_request = 0;
    end
  end

  task automatic random_traffic(int operations, int span, bit with_errors, int epoch);
    traffic_operations = operations;
    traffic_span = span;
    traffic_errors = with_errors;
    traffic_epoch = epoch;
    traffic_request = 1;
    wait (!traffic_request);
  endtask

  task automatic random_knobs();
    for (int port = 0; port < PORTS; port++)
      ready_percent[port] = bench::chance(20) ? 100 : bench::random_range(25, 100);
    desc_gap_percent = bench::random_range(0, 40);
    for (int q = 0; q < QUADRANTS; q++)
      wb_gap_percent[q] = bench::random_range(0, 40);
    tc_latency_min = bench::random_range(0, 4);
    tc_latency_max = tc_latency_min + bench::random_range(0, 24);
  endtask

  // Register reads at random times, checked against the pin counts.
  task automatic counter_reads(int count, int epoch);
    for (int k = 0; k < count && epoch == reset_epoch; k++) begin
      cycles(bench::random_range(20, 200));
      if (epoch != reset_epoch)
        break;
      reg_expect_counter(bench::random_range(0, 2));
    end
  endtask

  // TESTS
  // WORKLOAD
  // Accumulating MMAs alternate between two ranges while loads stream a third,
  // so all twelve streams run together at full ready.
  task automatic test_workload();
    localparam int MEASURED = 128;
    localparam int SKIPPED = 8;
    int latency;
    int load_latency;
    longint unsigned start = 0;
    longint unsigned slowest = 0;
    logic [5:0] tag;

    probe_read_latency(bench::make_mma(4'hF, 200, 1, 1), latency, load_latency);
    $display("FIGURE read_latency_cycles %0d", latency);
    if (latency > 7)
      bench::fail($sformatf("read latency %0d cycles, over 7", latency));

    send(bench::make_mma(4'hF, 0, 16, 0));
    send(bench::make_mma(4'hF, 16, 16, 0));
    send(bench::make_mma(4'hF, 128, 32, 0));
    wait_quiet();

    tc_latency_min = 2;
    tc_latency_max = 2;
    measuring = 1;
    for (int k = 0; k < 12; k++) begin
      send(bench::make_mma(4'hF, 16 * (k % 2), 16, 1));
      if (k % 2 == 1) begin
        send_load(4'hF, 128, 32, tag);
        send(bench::make_commit(tag, 32'h4000_0000 + 32'(k)));
      end
    end
    wait_quiet();
    measuring = 0;

    for (int s = 0; s < 3 * QUADRANTS; s++) begin
      if (bench::stream_count(s) <= SKIPPED + MEASURED)
        bench::fail($sformatf("stream %0d moved only %0d columns", s, bench::stream_count(s)));
      else if (bench::stream_at(s, SKIPPED) > start)
        start = bench::stream_at(s, SKIPPED);
    end
    for (int s = 0; s < 3 * QUADRANTS; s++) begin
      int k = 0;
      while (k < bench::stream_count(s) && bench::stream_at(s, k) < start)
        k++;
      if (k + MEASURED >= bench::stream_count(s))
        bench::fail($sformatf("stream %0d has too few columns after cycle %0d", s, start));
      else begin
        longint unsigned span = bench::stream_at(s, k + MEASURED) - bench::stream_at(s, k);
        $display("stream %0d: %0d columns in %0d cycles", s, MEASURED, span);
        if (span > 4 * MEASURED)
          bench::fail($sformatf("stream %0d took %0d cycles for %0d columns, over four a column", s, span, MEASURED));
        if (span > slowest)
          slowest = span;
      end
    end
    $display("FIGURE stream_cycles %0d", slowest);
    $display("FIGURE stream_columns %0d", MEASURED);

    // a run of one-column LOADs on every quadrant keeps the column rate
    bench::stream_clear();
    measuring = 1;
    for (int k = 0; k < 48; k++)
      load_range(4'hF, 128 + k, 1);
    wait_quiet();
    measuring = 0;
    for (int q = 0; q < QUADRANTS; q++) begin
      int stream = 2 * QUADRANTS + q;
      longint unsigned span = bench::stream_at(stream, 40) - bench::stream_at(stream, 8);
      $display("rf_ld_q%0d: 32 one-column loads in %0d cycles", q, span);
      if (span > 4 * 32)
        bench::fail($sformatf("rf_ld_q%0d took %0d cycles for 32 one-column loads, over four a column", q, span));
    end
    check_registers();
  endtask

  // LATENCY
  task automatic test_latency();
    logic [3:0] masks [7] = '{4'hF, 4'h1, 4'h2, 4'h4, 4'h8, 4'h5, 4'hA};
    int worst = 0;
    int worst_load = 0;
    int latency;
    int load_latency;
    logic [5:0] tag;

    fill(0, 16);
    for (int k = 0; k < 7; k++) begin
      probe_read_latency(bench::make_mma(masks[k], k, 1 + 3 * (k % 3), 1), latency, load_latency);
      if (latency > worst)
        worst = latency;
    end
    $display("FIGURE read_latency_cycles %0d", worst);
    if (worst > 7)
      bench::fail($sformatf("read latency %0d cycles, over 7", worst));

    for (int k = 0; k < 4; k++) begin
      take_tag(tag);
      probe_read_latency(bench::make_load(4'hF >> k, 2 * k, 2, tag), latency, load_latency);
      if (load_latency > worst_load)
        worst_load = load_latency;
    end

    // A LOAD of an idle granule keeps the latency while a non-accumulating MMA
    // marks a column of another granule pending in every cycle.
    for (int granule = 0; granule < GRANULES; granule++) begin
      tc_hold_id = tmem_model::mmas.size();
      send(bench::make_mma(4'hF, 32 * ((granule + 4) % GRANULES), 32, 0));
      wait_sent();
      cycles(2);
      take_tag(tag);
      for (int q = 0; q < QUADRANTS; q++)
        probe_ld_cycle[q] = 0;
      probe_desc_cycle = 0;
      probe_armed = 1;
      send(bench::make_load(4'hF, 32 * granule + 8, 2, tag));
      begin
        int waited = 0;
        while (probe_desc_cycle == 0 || probe_ld_cycle[0] == 0 || probe_ld_cycle[1] == 0
               || probe_ld_cycle[2] == 0 || probe_ld_cycle[3] == 0) begin
          cycles(1);
          if (++waited > 200)
            fatal("LOAD beside a non-accumulating MMA did not start");
        end
      end
      for (int q = 0; q < QUADRANTS; q++)
        if (int'(probe_ld_cycle[q] - probe_desc_cycle) > worst_load)
          worst_load = int'(probe_ld_cycle[q] - probe_desc_cycle);
      probe_desc_cycle = 0;
      tc_hold_id = -1;
      wait_quiet();
    end
    $display("load latency %0d cycles", worst_load);
    if (worst_load > 7)
      bench::fail($sformatf("load latency %0d cycles, over 7", worst_load));

    // count field is columns minus one, from 1 to 256 columns
    send(bench::make_mma(4'hF, 0, 256, 0));
    load_range(4'hF, 0, 256);
    send(bench::make_mma(4'hF, 255, 1, 1));
    load_range(4'hF, 255, 1);
    send(bench::make_mma(4'h6, 0, 1, 1));
    load_range(4'h7, 0, 1);
    wait_quiet();
    check_registers();
  endtask

  // HAZARDS
  // The overlap check compares each decoded range with every busy entry of
  // the in-flight table. A target MMA or LOAD is put in each entry in turn
  // and kept busy by a low tc_rd or rf_ld ready. Probes of the other kind
  // that miss it by one column, and probes in other quadrants, must go ahead.
  // Probes that touch its first or last column must wait for it.
  function automatic bit load_started(logic [5:0] tag);
    return tmem_model::load_start.exists(tag_load[tag]);
  endfunction

  task automatic overlap_sweep();
    fill(0, 256);
    for (int target = 0; target < 2 * INFLIGHT_DEPTH; target++) begin
      int entry = target / 2;
      bit target_load = target % 2;
      int anchor_quadrant = entry % 4;
      int quadrant = (anchor_quadrant + 1 + target % 2) % 4;
      logic [3:0] mask = 4'(1 << quadrant);
      logic [3:0] other_mask = ~mask;
      int first = 16 + (53 * entry + 29 * target_load) % 172;
      int columns = 5 + (7 * entry + 3 * target_load) % 40;
      int last = first + columns - 1;
      int lead_columns [2] = '{1 + entry % 6, 7 + entry % 5};
      int trail_columns [2] = '{1 + (entry + 3) % 8, 9 + entry % 7};
      int touch_columns [2] = '{1 + (entry * 5) % 7, 8 + entry % 6};
      int depth = 1 + entry % 3;                  // columns the second touching pair reaches into the range
      int anchor = 0;
      logic [5:0] target_tag;
      logic [5:0] passing [5];
      logic [5:0] touching [4];

      // the target takes entry, and the entries below it free up again
      if (entry > 0) begin
        anchor = tmem_model::mmas.size();
        tc_hold_id = anchor;
        send(bench::make_mma(4'(1 << anchor_quadrant), 0, 1, 0));
        for (int k = 1; k < entry; k++)
          load_range(4'(1 << anchor_quadrant), 0, 1);
      end
      ready_percent[PORT_RD + quadrant] = 0;
      ready_percent[PORT_LD + quadrant] = 0;
      if (target_load)
        send_load(mask, first, columns, target_tag);
      else
        send(bench::make_mma(mask, first, columns, 1));
      wait_sent();
      tc_hold_id = -1;
      if (entry > 0) begin
        int waited = 0;
        while (tmem_model::load_pending(anchor_quadrant) || !tmem_model::mma_done(anchor)) begin
          cycles(1);
          if (++waited > 400)
            fatal($sformatf("the loads below table entry %0d did not finish", entry));
        end
      end
      cycles(20);

      if (!target_load) begin
        // target MMA, probe LOADs and MMAs
        ready_percent[PORT_LD + quadrant] = 100;
        send(bench::make_mma(mask, first + 1, 1, 0));
        for (int k = 0; k < 2; k++) begin
          send_load(mask, last + 1, trail_columns[k], passing[2 * k]);
          send_load(mask, first - lead_columns[k], lead_columns[k], passing[2 * k + 1]);
          send_load(mask, last - k * depth, touch_columns[k], touching[2 * k]);
          send_load(mask, first + k * depth + 1 - touch_columns[k], touch_columns[k], touching[2 * k + 1]);
        end
        send_load(other_mask, first, 1, passing[4]);
        send(bench::make_mma(other_mask, last, 1, 0));
        wait_sent();
        for (int waited = 0; waited < 300; waited++) begin
          bit started = !tmem_model::command_pending();
          for (int k = 0; k < 5; k++)
            started &= load_started(passing[k]);
          if (started)
            break;
          cycles(1);
        end
        for (int k = 0; k < 5; k++)
          if (!load_started(passing[k]))
            bench::fail($sformatf("LOAD probe %0d beside the MMA in table entry %0d was held", k, entry));
        for (int k = 0; k < 4; k++)
          if (load_started(touching[k]))
            bench::fail($sformatf("LOAD probe %0d touching the MMA in table entry %0d was not held", k, entry));
        if (tmem_model::command_pending())
          bench::fail($sformatf("an MMA after the MMA in table entry %0d was held", entry));
        ready_percent[PORT_RD + quadrant] = 100;
      end else begin
        // target LOAD, probe MMAs and a LOAD
        ready_percent[PORT_RD + quadrant] = 100;
        for (int k = 0; k < 2; k++) begin
          send(bench::make_mma(mask, last + 1, trail_columns[k], 0));
          send(bench::make_mma(mask, first - lead_columns[k], lead_columns[k], 0));
        end
        send(bench::make_mma(other_mask, first, 1, 0));
        send_load(other_mask, last, 1, passing[0]);
        wait_sent();
        cycles(40);
        if (tmem_model::command_pending())
          bench::fail($sformatf("an MMA beside the LOAD in table entry %0d was held", entry));
        if (!load_started(passing[0]))
          bench::fail($sformatf("LOAD probe beside the LOAD in table entry %0d was held", entry));
        if (entry % 2 == 0)
          send(bench::make_mma(mask, last, touch_columns[0], 0));
        else
          send(bench::make_mma(mask, first + 1 - touch_columns[0], touch_columns[0], 0));
        wait_sent();
        cycles(40);
        if (!tmem_model::command_pending())
          bench::fail($sformatf("an MMA touching the LOAD in table entry %0d passed it", entry));
        ready_percent[PORT_LD + quadrant] = 100;
      end
      wait_quiet();
    end
  endtask

  task automatic test_hazards();
    int id;
    int commands_before;
    logic [5:0] tag;
    logic [5:0] other_tag;

    fill(0, 128);

    // a load decoded around the cycle in which its MMA is done
    for (int offset = 0; offset <= 9; offset++)
      for (int kind = 0; kind < 3; kind++) begin
        int column = 4 * offset + 40 * kind;
        case (kind)
          0: send(bench::make_mma(4'hF, column, 2, 1));
          1: begin
            send(bench::make_mma(4'hF, column, 2, 0));
            send(bench::make_mma(4'hF, column, 2, 0));
          end
          default: begin
            send(bench::make_mma(4'hF, column + 1, 1, 1));
            send(bench::make_mma(4'hF, column, 2, 1));
          end
        endcase
        wait_sent();
        id = tmem_model::last_mma();
        wait_until_done(id);
        cycles(offset);
        load_range(4'hF, column + 1, 1);
        wait_quiet();
      end

    // a non-accumulating MMA answered at once while loads wait on rf_ld
    for (int q = 0; q < QUADRANTS; q++)
      ready_percent[PORT_LD + q] = 0;
    load_range(4'hF, 64, 8);
    load_range(4'hF, 72, 8);
    send(bench::make_mma(4'hF, 96, 4, 0));
    send(bench::make_commit(6'd17, 32'h0000_1700));
    begin
      int waited = 0;
      while (tmem_model::arrivals.size() > 0 || !desc_idle()) begin
        cycles(1);
        if (++waited > 400)
          fatal("COMMIT behind a non-accumulating MMA did not retire while rf_ld was held");
      end
    end
    if (!tmem_model::load_pending(0))
      bench::fail("loads finished with rf_ld held low");
    bench::set_ready_all(100);
    wait_quiet();

    // an MMA after an overlapping LOAD waits until the LOAD has read (ordering)
    for (int q = 0; q < QUADRANTS; q++)
      ready_percent[PORT_LD + q] = 0;
    load_range(4'hF, 32, 16);
    wait_sent();
    commands_before = cmd_count;
    send(bench::make_mma(4'hF, 40, 4, 0));
    cycles(150);
    if (cmd_count != commands_before)
      bench::fail("MMA passed an earlier overlapping LOAD");
    bench::set_ready_all(100);
    wait_quiet();

    // a LOAD held behind an MMA lets later work pass
    send(bench::make_mma(4'h5, 80, 8, 1));
    wait_sent();
    id = tmem_model::last_mma();
    tc_hold_id = id;
    send_load(4'h1, 84, 2, tag);
    send_load(4'h3, 100, 4, other_tag);
    send(bench::make_mma(4'h2, 110, 4, 0));
    wait_sent();
    begin
      int load = tag_load[other_tag];
      int waited = 0;
      while (!tmem_model::load_finish.exists(load) || tmem_model::command_pending()) begin
        cycles(1);
        if (++waited > 400)
          fatal("work behind a held LOAD did not pass it");
      end
    end
    if (tmem_model::load_start.exists(tag_load[tag]))
      bench::fail("LOAD overlapping a held MMA started early");
    tc_hold_id = -1;
    wait_quiet();

    // a held LOAD released while independent LOADs issue back to back
    for (int offset = 0; offset < 8; offset++) begin
      tc_hold_id = tmem_model::mmas.size();
      send(bench::make_mma(4'h1, 200, 1, 0));
      load_range(4'h1, 200, 1);
      wait_sent();
      cycles(10);
      tc_hold_id = -1;
      cycles(offset);
      for (int k = 0; k < 12; k++)
        load_range(4'(2 << (k % 3)), 210 + k, 1);
      wait_quiet();
    end

    overlap_sweep();

    // an independent LOAD behind a K loop of four MMAs starts at once
    for (int k = 0; k < 4; k++)
      send(bench::make_mma(4'hF, 0, 32, 1));
    send_load(4'hF, 64, 16, tag);
    wait_sent();
    begin
      int load = tag_load[tag];
      int waited = 0;
      while (!tmem_model::load_start.exists(load)) begin
        cycles(1);
        if (++waited > 60)
          fatal("LOAD behind a K loop waited for the MMAs");
      end
    end
    wait_quiet();

    // two MMAs on one column, loads before and after, with random timing
    tc_latency_max = 12;
    bench::set_valid_gaps(20);
    for (int port = 0; port < PORTS; port++)
      ready_percent[port] = 60;
    random_traffic(160, 16, 0, reset_epoch);
    wait_quiet();
    default_knobs();
    check_registers();
  endtask

  // ALLOCATOR
  task automatic test_allocator();
    int retries_before;
    logic [31:0] status;

    // lowest free aligned block, in request order
    send(bench::make_alloc(32, 32'hA000_0000));
    send(bench::make_alloc(64, 32'hA000_0004));
    send(bench::make_alloc(32, 32'hA000_0008));
    send(bench::make_alloc(128, 32'hA000_000C));
    wait_quiet();
    check_registers();

    // a waiting ALLOC blocks neither a COMMIT nor a FREE
    send(bench::make_alloc(32, 32'hA000_0010));
    send(bench::make_mma(4'h1, 0, 4, 0));
    send(bench::make_commit(6'd5, 32'hB000_0000));
    begin
      int waited = 0;
      while (tmem_model::arrivals.size() > 0 || !desc_idle()) begin
        cycles(1);
        if (++waited > 400)
          fatal("COMMIT waited behind a waiting ALLOC");
      end
    end
    reg_expect(REG_STATUS, 32'h00FF_0000, 32'h01FF_0000);
    send(bench::make_free(32, 32));
    wait_quiet();
    check_registers();

    // a full request FIFO answers with retry
    for (int k = 0; k < 4; k++)
      send(bench::make_alloc(64, 32'hA100_0000 + 32'(k)));
    wait_sent();
    cycles(10);
    send(bench::make_alloc(32, 32'hA100_0010));
    send(bench::make_alloc(256, 32'hA100_0014));
    send(bench::make_commit(6'd6, 32'hB000_0004));
    wait_sent();
    send(bench::make_free(0, 32));
    send(bench::make_free(32, 32));
    send(bench::make_free(64, 64));
    send(bench::make_free(128, 128));
    wait_quiet();
    check_registers();
    clear_errors();
    for (int k = 0; k < GRANULES; k += 2)
      send(bench::make_free(32 * k, 64));
    wait_quiet();

    // bad sizes and bad FREEs
    send(bench::make_alloc(48, 32'hA200_0000));
    send(bench::make_alloc(1, 32'hA200_0004));
    send(bench::make_alloc(255, 32'hA200_0008));
    wait_quiet();
    expect_errors(32'h0000_0010);
    send(bench::make_free(0, 32));
    wait_quiet();
    expect_errors(32'h0000_0040);
    send(bench::make_alloc(64, 32'hA200_000C));
    wait_quiet();
    send(bench::make_free(32, 64));
    wait_quiet();
    expect_errors(32'h0000_0040);
    send(bench::make_free(0, 48));
    wait_quiet();
    expect_errors(32'h0000_0040);
    send(bench::make_free(0, 32));
    send(bench::make_free(32, 32));
    wait_quiet();
    check_registers();
    send(bench::make_free(0, 64));
    wait_quiet();
    expect_errors(32'h0000_0040);

    // full allocator, full FIFO, bar_ready held low, more ALLOCs than the answer queue holds
    ready_percent[PORT_BAR] = 0;
    send(bench::make_alloc(256, 32'hA300_0000));
    for (int k = 0; k < 4; k++)
      send(bench::make_alloc(32, 32'hA300_0010 + 32'(k)));
    wait_sent();
    cycles(10);
    for (int k = 0; k < 9; k++)
      send(bench::make_alloc(32 << (k % 4), 32'hA300_0020 + 32'(k)));
    send(bench::make_commit(6'd9, 32'hB000_0008));
    load_range(4'h1, 0, 1);
    send(bench::make_commit(6'd10, 32'hB000_000C));
    wait_sent();
    cycles(100);
    if (!tmem_model::load_pending(0))
      bench::note("decode went on past the ALLOCs while bar_ready was low");
    reg_read(REG_STATUS, status);
    if (status[24])
      bench::fail($sformatf("STATUS %h shows idle with ALLOCs waiting", status));
    ready_percent[PORT_BAR] = 100;
    begin
      int waited = 0;
      while (tmem_model::retries.size() > 0 || tmem_model::grants.size() > 0 || tmem_model::arrivals.size() > 0) begin
        cycles(1);
        if (++waited > 400)
          fatal("answers lost after bar_ready rose");
      end
    end
    send(bench::make_free(0, 256));
    wait_quiet();
    check_registers();
    clear_errors();
    for (int k = 0; k < 4; k++)
      send(bench::make_free(32 * k, 32));
    wait_quiet();

    // allocation traffic with random bar_ready
    ready_percent[PORT_BAR] = 40;
    for (int k = 0; k < 60; k++) begin
      if (free_allowed() && bench::chance(45)) begin
        int pick = bench::random_range(0, granted_blocks.size() - 1);
        send(bench::make_free(int'(granted_blocks[pick][7:0]), int'(granted_blocks[pick][15:8]) + 1));
        granted_blocks.delete(pick);
      end else if (tmem_model::waiting.size() + queued_allocs() <= 2)
        send(bench::make_alloc(32 << bench::random_range(0, 3), bench::random32()));
      else
        send(bench::make_commit(6'(k), bench::random32()));
      cycles(bench::random_range(0, 8));
    end
    wait_quiet();
    default_knobs();
    check_registers();
  endtask

  // BARRIERS
  // An MMA takes the lowest free entry of the in-flight table, and its epoch
  // is the count of COMMITs accepted before it, modulo 8. An anchor MMA holds
  // its write-back, and loads held behind it fill the table. Up to four MMAs
  // sit at entries first, first + 4 and so on, each followed by a COMMIT and
  // by a LOAD held on that MMA alone, and an MMA at the end overlaps each of
  // those LOADs. The write-backs are then let go one MMA at a time, so that
  // each COMMIT waits for its own MMA and each late MMA for its own LOAD. Over
  // eight rounds every entry holds MMAs of every epoch and every quadrant.
  task automatic table_sweep();
    fill(0, 32);
    for (int round = 0; round < 8; round++)
      for (int first = 1; first <= 4; first++) begin
        int anchor_quadrant = round % 4;
        logic [3:0] anchor_mask = 4'(1 << anchor_quadrant);
        logic [3:0] masks [4];
        int count = 0;
        int loads = 0;
        int anchor;

        // the anchor and the MMA at entry first share epoch first + round
        while (commit_count % 8 != (first + round) % 8) begin
          send(bench::make_commit(6'(commit_count), 32'hC600_0000 + 32'(commit_count)));
          wait_sent();
        end

        anchor = tmem_model::mmas.size();
        tc_hold_from = anchor;
        send(bench::make_mma(anchor_mask, 0, 1, 0));
        for (int entry = 1; entry < INFLIGHT_DEPTH; entry++)
          if (entry == first + 4 * count && count < 4) begin
            masks[count] = 4'(1 << ((anchor_quadrant + 1 + count) % 4));
            send(bench::make_mma(masks[count], 8 + count, 1, 0));
            send(bench::make_commit(6'(entry), 32'hC500_0000 + 32'(256 * round + entry)));
            count++;
          end else if (count > 0 && entry == first + 4 * count - 3) begin
            load_range(masks[count - 1], 8 + count - 1, 8);
            loads++;
          end else
            load_range(anchor_mask, 0, 1);
        for (int k = 0; k < loads; k++)
          send(bench::make_mma(masks[k], 12 + k, 4, 0));
        cycles(30);

        // release the anchor, then each MMA in turn
        for (int k = 0; k <= count; k++) begin
          int waited = 0;
          tc_hold_from = k < count ? anchor + 1 + k : -1;
          while (!tmem_model::mma_done(anchor + k) || tmem_model::arrivals.size() > count - k) begin
            cycles(1);
            if (++waited > 400)
              fatal($sformatf("MMA %0d or the COMMIT before it did not finish: %s", anchor + k, tmem_model::pending_text()));
          end
          cycles(12);
        end
        wait_quiet();
      end
  endtask

  task automatic test_barriers();
    int id;

    table_sweep();
    fill(0, 64);

    // commits against MMAs with long write-back latency
    tc_latency_max = 40;
    ready_percent[PORT_BAR] = 50;
    for (int k = 0; k < 30; k++) begin
      int columns = bench::random_range(1, 6);
      if (bench::chance(75))
        send(bench::make_mma(random_mask(), bench::random_range(0, 63 - columns), columns, bench::chance(60)));
      if (bench::chance(50))
        send(bench::make_commit(6'(k), 32'hC000_0000 + 32'(k)));
    end
    wait_quiet();

    // an allocation result passes an arrival that waits
    send(bench::make_mma(4'hF, 0, 4, 1));
    wait_sent();
    id = tmem_model::last_mma();
    tc_hold_id = id;
    send(bench::make_commit(6'd33, 32'hC100_0000));
    send(bench::make_alloc(64, 32'hC100_0004));
    begin
      int waited = 0;
      while (tmem_model::grants.size() > 0 || !desc_idle()) begin
        cycles(1);
        if (++waited > 300)
          fatal("allocation result waited behind an arrival");
      end
    end
    cycles(40);
    if (tmem_model::arrivals.size() == 0)
      bench::fail("arrival written before its MMA was done");
    tc_hold_id = -1;
    wait_quiet();
    send(bench::make_free(0, 64));

    // arrivals queue up behind a low bar_ready and leave in order
    ready_percent[PORT_BAR] = 0;
    for (int k = 0; k < 12; k++) begin
      send(bench::make_mma(4'(1 << (k % 4)), 4 * k, 4, bench::chance(50)));
      send(bench::make_commit(6'(40 + k), 32'hC200_0000 + 32'(k)));
    end
    wait_sent();
    cycles(150);
    ready_percent[PORT_BAR] = TOGGLE;
    wait_quiet();

    // commits with no MMA before them, mixed with allocation results
    ready_percent[PORT_BAR] = 30;
    for (int k = 0; k < 24; k++) begin
      case (bench::random_range(0, 2))
        0: send(bench::make_commit(6'(k), 32'hC300_0000 + 32'(k)));
        1: if (tmem_model::waiting.size() + queued_allocs() <= 2)
             send(bench::make_alloc(32 << bench::random_range(0, 2), 32'hC400_0000 + 32'(k)));
        default: if (free_allowed()) begin
          send(bench::make_free(int'(granted_blocks[0][7:0]), int'(granted_blocks[0][15:8]) + 1));
          void'(granted_blocks.pop_front());
        end
      endcase
    end
    wait_quiet();
    default_knobs();
    check_registers();
  endtask

  // BACK-PRESSURE
  task automatic test_backpressure();
    fill(0, 48);

    // ready toggled every cycle on every outgoing port, valid on every incoming one
    bench::set_ready_all(TOGGLE);
    bench::set_valid_gaps(TOGGLE);
    random_traffic(90, 48, 0, reset_epoch);
    wait_quiet();

    // random ready and valid
    bench::set_ready_all(45);
    bench::set_valid_gaps(30);
    tc_latency_max = 8;
    random_traffic(90, 48, 0, reset_epoch);
    wait_quiet();

    // long stalls on random ports
    fork
      random_traffic(90, 48, 0, reset_epoch);
      for (int k = 0; k < 40; k++) begin
        int port = bench::random_range(0, PORTS - 1);
        ready_percent[port] = 0;
        cycles(bench::random_range(10, 60));
        ready_percent[port] = 100;
      end
    join
    bench::set_ready_all(100);
    wait_quiet();
    default_knobs();
    check_registers();
  endtask

  // ORDERING MODEL CASES
  // The counterexamples of the Murphi models. The tensor cores act on the
  // tc_rd beats they have taken, not on fixed cycles.
  task automatic wait_allowance(int q);
    int waited = 0;
    while (rd_allowance[q] != 0) begin
      cycles(1);
      if (++waited > 300)
        fatal($sformatf("tc_rd_q%0d did not deliver the beats a case waits for", q));
    end
  endtask

  // The fault goes to the next MMA accepted, so the queue drains first.
  task automatic send_early_last(desc_t d, int columns);
    wait_sent();
    fault_mask = bench::desc_mask(d);
    fault_early_columns = columns;
    send(d);
    wait_sent();
  endtask

  task automatic ordering_cases(int q);
    logic [3:0] mask = 4'(1 << q);
    longint unsigned held_from;
    int id;

    // done waits for the read walk
    bench::note($sformatf("done after the walk, quadrant %0d", q));
    rd_allowance[q] = BEATS;
    send_early_last(bench::make_mma(mask, 0, 4, 1), 1);
    wait_allowance(q);
    cycles(1);
    send(bench::make_mma(mask, 0, 2, 0));
    wait_sent();
    id = tmem_model::last_mma();
    wait_until_done(id);
    cycles(3);
    load_range(mask, 1, 1);
    wait_sent();
    cycles(40);
    rd_allowance[q] = -1;
    wait_quiet();

    // early last clears only the bits that its own walk set
    for (int later = 0; later < 2; later++) begin
      bench::note($sformatf("early last beside pending bits of other MMAs, quadrant %0d, pass %0d", q, later));
      ready_percent[PORT_RD + q] = TOGGLE;
      ready_percent[PORT_LD + q] = TOGGLE;
      send(bench::make_mma(mask, 8, 8, 1));
      load_range(mask, 16, 8);
      send(bench::make_mma(mask, 1, 1, 0));
      send_early_last(bench::make_mma(mask, 0, 2, 0), 1);
      if (later)
        send(bench::make_mma(mask, 1, 1, 1));
      load_range(mask, 1, 1);
      wait_quiet();
    end
    ready_percent[PORT_RD + q] = 100;
    ready_percent[PORT_LD + q] = 100;

    // a closed MMA still marks the columns that its write-back delivered
    // The second pass puts a one-column MMA on column 0 ahead. Its write is
    // then the last bank grant, so the next read wins the slot against the
    // buffered write. After a read grant the write would win.
    for (int lead = 0; lead < 2; lead++) begin
      bench::note($sformatf("closed MMA marks its delivered columns, quadrant %0d, pass %0d", q, lead));
      rd_allowance[q] = BEATS;
      send_early_last(bench::make_mma(mask, 8, 8, 1), 1);
      wait_allowance(q);
      held_from = cycle;
      if (lead)
        send(bench::make_mma(mask, 0, 1, 0));
      send_early_last(bench::make_mma(mask, 0, 2, 0), 1);
      send(bench::make_mma(mask, 0, 1, 1));
      wait_sent();
      while (cycle < held_from + 50)
        cycles(1);
      rd_allowance[q] = -1;
      wait_quiet();
    end

    // the write-back reserve covers every beat in flight
    bench::note($sformatf("write-back reserve, quadrant %0d", q));
    rd_allowance[q] = BEATS;
    send_early_last(bench::make_mma(mask, 0, 4, 1), 1);
    wait_allowance(q);
    cycles(1);
    send(bench::make_mma(mask, 0, 4, 0));
    wait_sent();
    id = tmem_model::last_mma();
    cycles(40);
    if (tmem_model::mma_done(id))
      bench::fail($sformatf("quadrant %0d took 16 write-back beats with the read walk held", q));
    rd_allowance[q] = -1;
    load_range(mask, 0, 4);
    wait_quiet();

    expect_errors(32'(1) << (8 + 4 * q));
  endtask

  // ERRORS
  task automatic test_errors();
    int commands_before;
    int id;
    int latency;
    int load_latency;

    fill(0, 128);
    fill(224, 32);

    // issue errors, each flagged alone and cleared
    send(bench::make_desc(4'h0, 4'hF, 0, 4, 6'd1));
    send(bench::make_desc(4'h6, 4'hF, 0, 4, 6'd1));
    send(bench::make_desc(4'hF, 4'hF, 0, 4, 6'd1));
    wait_quiet();
    expect_errors(32'h0000_0001);

    commands_before = cmd_count;
    send(bench::make_mma(4'hF, 200, 64, 1));
    send(bench::make_mma(4'h3, 255, 2, 0));
    wait_quiet();
    if (cmd_count != commands_before)
      bench::fail("an MMA past column 255 reached tc_cmd");
    expect_errors(32'h0000_0002);

    load_range(4'hF, 250, 16);
    load_range(4'h9, 255, 256);
    wait_quiet();
    expect_errors(32'h0000_0004);

    send(bench::make_mma(4'h0, 0, 4, 1));
    send(bench::make_desc(OP_LOAD, 4'h0, 0, 4, 6'd3));
    wait_quiet();
    expect_errors(32'h0000_0008);

    send(bench::make_alloc(96, 32'hE000_0000));
    wait_quiet();
    expect_errors(32'h0000_0010);

    send(bench::make_alloc(256, 32'hE000_0004));
    for (int k = 0; k < 4; k++)
      send(bench::make_alloc(256, 32'hE000_0010 + 32'(k)));
    wait_sent();
    cycles(10);
    send(bench::make_alloc(128, 32'hE000_0020));
    wait_sent();
    cycles(20);
    for (int k = 0; k < 5; k++) begin
      send(bench::make_free(0, 256));
      wait_quiet();
    end
    expect_errors(32'h0000_0020);

    send(bench::make_free(0, 32));
    wait_quiet();
    expect_errors(32'h0000_0040);

    // writing 0 clears nothing, writing 1 clears only its own flag
    send(bench::make_desc(4'h7, 4'h1, 0, 1, 6'd0));
    send(bench::make_mma(4'h0, 0, 1, 0));
    wait_quiet();
    reg_write_word(REG_ERROR, 32'h0);
    reg_expect(REG_ERROR, 32'h0000_0009);
    reg_write_word(REG_ERROR, 32'h0000_0008);
    reg_expect(REG_ERROR, 32'h0000_0001);
    reg_write_word(REG_ERROR, 32'h0000_0001);
    tmem_model::error_flags = '0;
    reg_expect(REG_ERROR, 32'h0);

    for (int q = 0; q < QUADRANTS; q++) begin
      logic [3:0] mask = 4'(1 << q);

      // early last while the read sequencer is still inside the range
      ready_percent[PORT_RD + q] = 50;
      fault_mask = mask;
      fault_early_columns = 16;
      send(bench::make_mma(mask, 64, 32, 1));
      wait_sent();
      id = tmem_model::last_mma();
      wait_until_done(id);
      if (tmem_model::reads[q].size() == 0 || tmem_model::reads[q][0].id != id)
        bench::fail($sformatf("early last in quadrant %0d came after the reads ended", q));

      // the banks last served a read, and the next accumulating MMA still meets the latency
      probe_read_latency(bench::make_mma(mask, 64, 32, 1), latency, load_latency);
      if (latency > 7)
        bench::fail($sformatf("read latency %0d cycles in quadrant %0d after an early last, over 7", latency, q));
      load_range(mask, 64, 32);
      wait_quiet();
      ready_percent[PORT_RD + q] = 100;

      // A non-accumulating MMA behind one closed early. Its write-back fills both
      // buffer entries and waits while tc_rd holds the read sequencer inside the
      // closed range.
      fault_mask = mask;
      fault_early_columns = 8;
      send(bench::make_mma(mask, 32, 32, 1));
      wait_sent();
      id = tmem_model::last_mma();
      wait_until_done(id);
      ready_percent[PORT_RD + q] = 0;
      send(bench::make_mma(mask, 32, 32, 0));
      cycles(60);
      ready_percent[PORT_RD + q] = 100;
      load_range(mask, 32, 32);
      wait_quiet();

      // early last without accumulate
      fault_mask = mask;
      fault_early_columns = 3;
      send(bench::make_mma(4'hF, 96, 8, 0));
      send(bench::make_mma(4'hF, 96, 8, 1));
      load_range(4'hF, 96, 8);
      wait_quiet();

      // early last inside a column, whose beats are dropped
      fault_mask = mask;
      fault_early_columns = 1;
      fault_early_beats = 1 + q % 3;
      send(bench::make_mma(mask, 112, 4, q % 2));
      load_range(mask, 112, 4);
      wait_quiet();

      // late last, beats past the range dropped
      fault_mask = mask;
      fault_late_columns = 2;
      send(bench::make_mma(mask, 104, 4, q % 2));
      send(bench::make_mma(mask, 108, 2, 0));
      load_range(mask, 104, 8);
      wait_quiet();

      // stray write-back with no MMA outstanding
      tc_stray_columns[q] = 2;
      tmem_model::expect_stray(q);
      wait_quiet();
      cycles(20);
      send(bench::make_mma(mask, 120, 2, 1));
      load_range(4'hF, 118, 6);
      load_range(4'hF, 0, 2);
      wait_quiet();

      // An MMA queued right behind one closed early still marks its column, so
      // the next MMA on that column waits for its held write-back. Every queue
      // entry last held column 200, and the two passes put the closed MMA in
      // entries of both parities.
      for (int pass = 0; pass < 2; pass++) begin
        for (int k = 0; k < 4 + 2 * pass; k++)
          send(bench::make_mma(mask, 200, 1, 0));
        send_early_last(bench::make_mma(mask, 204, 8, 1), 1);
        tc_hold_id = tmem_model::mmas.size();
        send(bench::make_mma(mask, 200, 1, 1));
        send(bench::make_mma(mask, 200, 1, 1));
        wait_sent();
        cycles(40);
        tc_hold_id = -1;
        wait_quiet();
      end

      expect_errors(32'(7) << (8 + 4 * q));
    end

    for (int q = 0; q < QUADRANTS; q++)
      ordering_cases(q);

    // an MMA whose range ends past column 255 after a LOAD clipped there
    load_range(4'h2, 200, 128);
    send(bench::make_mma(4'h2, 128, 129, 0));
    send(bench::make_commit(6'd44, 32'hE100_0000));
    wait_quiet();
    expect_errors(32'h0000_0006);

    // a new error sets its flag even while software clears it
    fork
      for (int k = 0; k < 300; k++)
        send(bench::make_desc(4'h9, 4'h1, 0, 1, 6'd0));
      begin
        cycles(60);
        reg_write_word(REG_ERROR, 32'h0000_0001);
      end
    join
    wait_quiet();
    tmem_model::error_flags = 32'h0000_0001;
    expect_errors(32'h0000_0001);
    check_registers();
  endtask

  // RESET OF CLK DOMAIN
  task automatic after_main_reset_checks();
    wait_quiet();
    reg_expect(REG_CONTROL, 32'h0, 32'h1);
    check_registers();
  endtask

  task automatic test_reset_main();
    logic [31:0] data;
    bit completed;

    fill(0, 96);
    send(bench::make_alloc(64, 32'hD000_0000));
    wait_quiet();
    reg_write_word(REG_SCRATCH, 32'h1234_5678);
    send(bench::make_desc(4'hC, 4'h1, 0, 1, 6'd0));
    wait_quiet();

    // register write in flight
    default_knobs();
    bench::set_ready_all(70);
    tc_latency_max = 10;
    fork
      random_traffic(400, 96, 1, reset_epoch);
      begin
        cycles(bench::random_range(150, 250));
        fork
          reg_access(1, REG_SCRATCH, 32'hCAFE_F00D, data, completed);
          begin
            wait (reg_req);
            cycles(bench::random_range(0, 8));
            main_reset(bench::random_range(4, 12));
          end
        join
        if (!completed)
          bench::fail("register write lost in a clk reset");
      end
    join
    default_knobs();
    wait_quiet();
    reg_read(REG_SCRATCH, data);
    if (data !== 32'h0 && data !== 32'hCAFE_F00D)
      bench::fail($sformatf("SCRATCH reads %h after a write in flight at reset", data));
    after_main_reset_checks();

    // register reads in flight
    reg_write_word(REG_SCRATCH, 32'h0BAD_CAFE);
    for (int k = 0; k < 2; k++) begin
      bench::set_ready_all(70);
      fork
        random_traffic(300, 96, 1, reset_epoch);
        begin
          cycles(bench::random_range(100, 200));
          fork
            reg_access(0, k == 0 ? REG_ID : REG_SCRATCH, '0, data, completed);
            begin
              wait (reg_req);
              cycles(bench::random_range(0, 8));
              main_reset(bench::random_range(4, 12));
            end
          join
        end
      join
      if (!completed)
        bench::fail("register read lost in a clk reset");
      else if (k == 0 && data !== ID_VALUE)
        bench::fail($sformatf("ID read across a clk reset gave %h", data));
      else if (k == 1 && data !== 32'h0BAD_CAFE && data !== 32'h0)
        bench::fail($sformatf("SCRATCH read across a clk reset gave %h", data));
      default_knobs();
      after_main_reset_checks();
    end

    // a descriptor and a register request in the first cycle after release
    for (int k = 0; k < 3; k++) begin
      bench::set_ready_all(80);
      bench::set_valid_gaps(10);
      fork
        random_traffic(300, 96, 0, reset_epoch);
        begin
          cycles(bench::random_range(60, 300));
          fork
            main_reset(bench::random_range(4, 20));
            begin
              wait (!rst_n);
              cycles(2);
              desc_queue.push_back(bench::make_mma(4'hF, 200 + k, 1, 0));
              wait (rst_n);
              reg_expect(REG_DESC_COUNT, 32'h0, 32'hFFFF_FFFE);
            end
          join
        end
      join
      default_knobs();
      wait_quiet();
      load_range(4'hF, 200 + k, 1);
      load_range(4'hF, 0, 96);
      after_main_reset_checks();
    end

    // scan shift under both resets, then a clean start
    rst_n = 0;
    reg_rst_n = 0;
    reg_req = 0;
    reset_epoch++;
    reg_epoch++;
    flush_bench();
    cycles(6);
    #(DRIVE_SKEW);
    scan_en = 1;
    for (int k = 0; k < 24; k++) begin
      scan_in = 24'(bench::random32());
      cycles(1);
      #(DRIVE_SKEW);
    end
    scan_en = 0;
    scan_in = '0;
    cycles(4);
    #(random_phase() * 1ns);
    reg_rst_n = 1;
    rst_n = 1;
    cycles(10);
    send(bench::make_mma(4'hF, 0, 4, 1));
    load_range(4'hF, 0, 4);
    wait_quiet();
    reg_expect(REG_SCRATCH, 32'h0);
    after_main_reset_checks();
  endtask

  // RESET OF REG_CLK DOMAIN
  task automatic test_reset_reg();
    logic [31:0] data;
    logic [31:0] scratch = 32'h5555_AAAA;
    bit completed;

    fill(0, 64);
    reg_write_word(REG_SCRATCH, scratch);
    send(bench::make_desc(4'hB, 4'h1, 0, 1, 6'd0));
    wait_quiet();

    bench::set_ready_all(75);
    tc_latency_max = 6;
    fork
      random_traffic(100000, 64, 0, reset_epoch);
      begin
        cycles(20);
        for (int k = 0; k < 4; k++) begin
          logic [31:0] value = bench::random32();
          cycles(bench::random_range(40, 120));
          fork
            reg_access(1, REG_SCRATCH, value, data, completed);
            begin
              case (k)
                0: wait (reg_req);
                1: wait (reg_ack);
                2: wait (!reg_req && reg_ack);
                default: wait (reg_req && !reg_ack);
              endcase
              @(posedge reg_clk);
              reg_reset(bench::random_range(4, 8));
            end
          join

          // the request is raised at the first reg_clk edge after release
          reg_read(REG_SCRATCH, data);
          if (data !== scratch && data !== value)
            bench::fail($sformatf("SCRATCH reads %h after an abandoned write of %h over %h", data, value, scratch));
          scratch = data;
          reg_expect(REG_ERROR, 32'h0000_0001, 32'h0000_0001);
          reg_expect_counter(0);
          reg_expect(REG_CONTROL, 32'h0, 32'h1);
        end
        traffic_stop = 1;
      end
    join
    default_knobs();
    wait_quiet();
    reg_reset(5);
    reg_expect(REG_ID, ID_VALUE);
    check_registers();
  endtask

  // REGISTER PORT
  task automatic test_regport();
    logic [7:0] unmapped [6] = '{8'h08, 8'h09, 8'h0F, 8'h10, 8'h81, 8'hFF};
    logic [31:0] status;
    int accepted;

    // values after reset
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_CONTROL, 32'h0, 32'h1);
    reg_expect(REG_STATUS, 32'h0100_0000);
    reg_expect(REG_ERROR, 32'h0);
    reg_expect(REG_DESC_COUNT, 32'h0);
    reg_expect(REG_CMD_COUNT, 32'h0);
    reg_expect(REG_BAR_COUNT, 32'h0);
    reg_expect(REG_SCRATCH, 32'h0);
    foreach (unmapped[k])
      reg_expect(unmapped[k], 32'h0);

    // SCRATCH holds any value, read-only and unmapped addresses ignore writes
    reg_write_word(REG_SCRATCH, 32'hA5A5_5A5A);
    reg_expect(REG_SCRATCH, 32'hA5A5_5A5A);
    reg_write_word(REG_SCRATCH, 32'h0F0F_F0F0);
    reg_expect(REG_SCRATCH, 32'h0F0F_F0F0);
    reg_write_word(REG_ID, 32'h0);
    reg_write_word(REG_STATUS, 32'hFFFF_FFFF);
    reg_write_word(REG_DESC_COUNT, 32'h1234);
    reg_write_word(REG_CMD_COUNT, 32'h1234);
    reg_write_word(REG_BAR_COUNT, 32'h1234);
    foreach (unmapped[k])
      reg_write_word(unmapped[k], 32'hFFFF_FFFF);
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_STATUS, 32'h0100_0000);
    reg_expect(REG_SCRATCH, 32'h0F0F_F0F0);
    reg_expect(REG_CONTROL, 32'h0, 32'h1);
    foreach (unmapped[k])
      reg_expect(unmapped[k], 32'h0);
    check_registers();

    // pause holds desc_ready low
    reg_write_word(REG_CONTROL, 32'h1);
    pause_expected = 1;
    reg_expect(REG_CONTROL, 32'h1, 32'h1);
    accepted = desc_count;
    send(bench::make_mma(4'hF, 0, 8, 0));
    cycles(120);
    if (desc_count != accepted)
      bench::fail("descriptor accepted while paused");
    reg_expect(REG_STATUS, 32'h0100_0000);
    pause_expected = 0;
    reg_write_word(REG_CONTROL, 32'h0);
    wait_quiet();
    reg_expect(REG_CONTROL, 32'h0, 32'h1);

    // counters exact when quiet
    fill(8, 24);
    for (int k = 0; k < 10; k++) begin
      send(bench::make_mma(random_mask(), bench::random_range(0, 28), 4, bench::chance(50)));
      send(bench::make_commit(6'(k), 32'h9000_0000 + 32'(k)));
      load_range(random_mask(), bench::random_range(0, 24), 8);
    end
    send(bench::make_alloc(128, 32'h9100_0000));
    wait_quiet();
    check_registers();

    // status while a LOAD waits on rf_ld and decode stalls behind an overlapping MMA
    for (int q = 0; q < QUADRANTS; q++)
      ready_percent[PORT_LD + q] = 0;
    load_range(4'hF, 0, 16);
    send(bench::make_mma(4'hF, 4, 4, 0));
    for (int k = 0; k < 4; k++)
      send(bench::make_commit(6'(k), 32'h9200_0000 + 32'(k)));
    wait_sent();
    cycles(20);
    reg_read(REG_STATUS, status);
    if (status[24] || !(status[6:0] inside {4, 5}) || !(status[13:8] inside {1, 2}) || status[23:16] !== 8'h0F)
      bench::fail($sformatf("STATUS %h while decode is stalled behind four COMMITs", status));
    bench::set_ready_all(100);
    wait_quiet();
    check_registers();

    // read, partial clear and clear of ERROR
    send(bench::make_desc(4'h0, 4'h1, 0, 1, 6'd0));
    send(bench::make_mma(4'h0, 0, 1, 1));
    send(bench::make_free(224, 32));
    wait_quiet();
    reg_expect(REG_ERROR, 32'h0000_0049);
    reg_write_word(REG_ERROR, 32'h0000_0040);
    reg_expect(REG_ERROR, 32'h0000_0009);
    reg_write_word(REG_ERROR, 32'hFFFF_FFFF);
    reg_expect(REG_ERROR, 32'h0);
    tmem_model::error_flags = '0;

    // counters read in mid-traffic
    bench::set_ready_all(70);
    fork
      random_traffic(150, 32, 0, reset_epoch);
      counter_reads(8, reset_epoch);
    join
    default_knobs();
    wait_quiet();
    send(bench::make_free(0, 128));
    wait_quiet();
    check_registers();
    reg_write_word(REG_SCRATCH, 32'h0);
    reg_expect(REG_SCRATCH, 32'h0);
  endtask

  // RANDOM
  task automatic test_random();
    fill(0, 64);
    for (int phase = 0; phase < 3; phase++) begin
      random_knobs();
      fork
        random_traffic(160, phase == 2 ? 256 : 64, 1, reset_epoch);
        counter_reads(3, reset_epoch);
      join
      default_knobs();
      wait_quiet();
      check_registers();
      clear_errors();
    end
  endtask

  // LATE CHANGE
  // Each case withholds one quadrant's bank write through the monitor that the late-change check binds into the
  // quadrant, so that a load meets its column complete in a write-back entry. The frozen design holds the load
  // until the write, and the late change serves it from the entry. Either way the model checks its data.
  int late_copies_before = 0;
  int late_load_worst = 0;
  int late_load_unforced = 0;

  task automatic withhold(int q, bit lift_on_load = 0);
    int waited = 0;
    withhold_lift_on_load[q] = lift_on_load;
    withhold_wanted[q] = 1;
    while (!withhold_active[q]) begin
      cycles(1);
      if (++waited > 200)
        fatal($sformatf("the bank write of quadrant %0d was never withheld", q));
    end
  endtask

  task automatic lift(int q);
    int waited = 0;
    withhold_wanted[q] = 0;
    while (withhold_active[q]) begin
      cycles(1);
      if (++waited > 20)
        fatal($sformatf("the withheld write of quadrant %0d was not let go", q));
    end
  endtask

  // The next complete column of quadrant q goes to write-back entry `entry`.
  task automatic late_gather(int q, bit entry);
    if (gather_next[q] != entry) begin
      send(bench::make_mma(4'(1 << q), 250, 1, 0));
      wait_quiet();
    end
    if (gather_next[q] != entry)
      fatal($sformatf("quadrant %0d gathers into entry %0d, not %0d", q, gather_next[q], entry));
  endtask

  // Arms the probe for the first rf_ld beat after the next descriptor, which must be the case's first LOAD.
  task automatic late_probe(int q);
    probe_desc_cycle = 0;
    probe_ld_cycle[q] = 0;
    probe_armed = 1;
  endtask

  task automatic late_begin(int q, string name, bit lift_on_load = 0);
    bench::note($sformatf("late case: %s, quadrant %0d", name, q));
    late_copies_before = int'(load_copies[q]);
    withhold(q, lift_on_load);
  endtask

  // The force is lifted 40 cycles after the last write-back beat of MMA `id`. The case's last load must finish
  // before that if it expects copies and the late change is in, and after it otherwise.
  task automatic late_end(int q, string name, int id, int copies);
    int load = tmem_model::next_load - 1;
    bit held;
    int copied;
    if (!withhold_lift_on_load[q]) begin
      wait_until_done(id);
      cycles(40);
      lift(q);
    end
    wait_quiet();
    held = !tmem_model::load_finish.exists(load) || tmem_model::load_finish[load] > withhold_lifted[q];
    copied = int'(load_copies[q]) - late_copies_before;
    if (copied != (LATE_COPY ? copies : 0))
      bench::fail($sformatf("%s, quadrant %0d: %0d loads served from the write-back entry, expected %0d", name, q,
                            copied, LATE_COPY ? copies : 0));
    if (!withhold_lift_on_load[q] && held == (LATE_COPY && copies > 0))
      bench::fail($sformatf("%s, quadrant %0d: the load %s the withheld write", name, q,
                            held ? "waited for" : "did not wait for"));
  endtask

  task automatic late_cases(int q);
    logic [3:0] mask = 4'(1 << q);
    int id;
    int figure;

    // late load, first without a force
    bench::note($sformatf("late case: late load without a force, quadrant %0d", q));
    send(bench::make_mma(mask, 40, 1, 1));
    late_probe(q);
    load_range(mask, 40, 1);
    wait_quiet();
    id = tmem_model::last_mma();
    figure = int'(probe_ld_cycle[q] - tmem_model::mmas[id].done_cycle[q]);
    if (figure > late_load_unforced)
      late_load_unforced = figure;

    // late load, held in the in-flight table
    late_begin(q, "late load");
    send(bench::make_mma(mask, 40, 1, 1));
    late_probe(q);
    load_range(mask, 40, 1);
    wait_sent();
    id = tmem_model::last_mma();
    late_end(q, "late load", id, 1);
    figure = int'(probe_ld_cycle[q] - tmem_model::mmas[id].done_cycle[q]);
    if (figure > late_load_worst)
      late_load_worst = figure;

    // both entries full, the load hits the one not at the write pointer
    for (int entry = 0; entry < 2; entry++) begin
      late_gather(q, entry);
      late_begin(q, $sformatf("hit on entry %0d, write pointer on entry %0d", 1 - entry, entry));
      send(bench::make_mma(mask, 44, 2, 1));
      late_probe(q);
      load_range(mask, 45, 1);
      wait_sent();
      late_end(q, "hit off the write pointer", tmem_model::last_mma(), 1);
    end

    // stale tag: the entry of an earlier write of column 48 takes two beats of a column cut short by an early last
    for (int entry = 0; entry < 2; entry++) begin
      late_gather(q, entry);
      send(bench::make_mma(mask, 48, 1, 0));
      wait_quiet();
      late_begin(q, $sformatf("stale tag in entry %0d", entry));
      fault_early_beats = 2;
      send_early_last(bench::make_mma(mask, 48, 3, 1), 1);
      id = tmem_model::last_mma();
      late_probe(q);
      load_range(mask, 48, 1);
      wait_sent();
      late_end(q, "stale tag", id, 1);
      expect_errors(32'(1) << (8 + 4 * q + ERR_EARLY_LAST));
    end

    // bank read of column 53, then a copy of 54 in the next cycle
    send(bench::make_mma(mask, 53, 1, 0));
    wait_quiet();
    late_begin(q, "bank read then copy");
    send(bench::make_mma(mask, 54, 1, 1));
    late_probe(q);
    load_range(mask, 53, 2);
    wait_sent();
    late_end(q, "bank read then copy", tmem_model::last_mma(), 1);

    // copy of column 56, then a bank read of 57 in the next cycle
    send(bench::make_mma(mask, 57, 1, 0));
    wait_quiet();
    late_begin(q, "copy then bank read");
    send(bench::make_mma(mask, 56, 1, 1));
    late_probe(q);
    load_range(mask, 56, 2);
    wait_sent();
    late_end(q, "copy then bank read", tmem_model::last_mma(), 1);

    // two copies back to back within one load
    late_begin(q, "two copies in one load");
    send(bench::make_mma(mask, 60, 2, 1));
    late_probe(q);
    load_range(mask, 60, 2);
    wait_sent();
    late_end(q, "two copies in one load", tmem_model::last_mma(), 2);

    // A LOAD that is not held reaches an idle sequencer whose position still holds the last broadcast, column 73.
    late_begin(q, "idle sequencer");
    send(bench::make_mma(mask, 68, 1, 1));
    send(bench::make_mma(mask, 73, 1, 1));
    wait_sent();
    id = tmem_model::last_mma();
    wait_until_done(id);
    cycles(30);
    late_probe(q);
    load_range(mask, 68, 1);
    wait_sent();
    late_end(q, "idle sequencer", id, 1);

    // Two LOADs broadcast in consecutive cycles: the second starts from the first's jump, which follows a copy.
    late_begin(q, "jump after a copy");
    send(bench::make_mma(mask, 76, 1, 1));
    send(bench::make_mma(mask, 81, 1, 1));
    wait_sent();
    id = tmem_model::last_mma();
    wait_until_done(id);
    cycles(30);
    late_probe(q);
    load_range(mask, 76, 1);
    load_range(mask, 81, 1);
    wait_sent();
    late_end(q, "jump after a copy", id, 2);

    // The same after a bank read of column 76, while 77, the column after it, waits in the other entry.
    late_begin(q, "jump after a bank read");
    send(bench::make_mma(mask, 77, 1, 1));
    send(bench::make_mma(mask, 81, 1, 1));
    wait_sent();
    id = tmem_model::last_mma();
    wait_until_done(id);
    cycles(30);
    late_probe(q);
    load_range(mask, 76, 1);
    load_range(mask, 81, 1);
    wait_sent();
    late_end(q, "jump after a bank read", id, 1);

    // A second MMA on the withheld column waits complete in the other entry, but its walk cannot pass the column
    // before the first write. The load behind it is never served from either entry.
    late_begin(q, "second MMA on the column");
    send(bench::make_mma(mask, 88, 1, 1));
    send(bench::make_mma(mask, 88, 1, 0));
    wait_sent();
    id = tmem_model::last_mma();
    late_probe(q);
    load_range(mask, 88, 1);
    wait_sent();
    late_end(q, "second MMA on the column", id - 1, 0);

    // The force is lifted in the cycle in which the load is presented, while write-back beats queue behind it.
    late_begin(q, "lift at the load", 1);
    send(bench::make_mma(mask, 84, 1, 1));
    late_probe(q);
    load_range(mask, 84, 1);
    send(bench::make_mma(mask, 96, 8, 0));
    wait_sent();
    late_end(q, "lift at the load", tmem_model::last_mma(), 1);
  endtask

  task automatic test_late();
    bit skipped = 0;
    for (int q = 0; q < QUADRANTS; q++)
      if (!late_bound[q]) begin
        bench::fail($sformatf({"forced cases skipped in quadrant %0d: the late-change monitor is not bound, ",
                               "and it can force the write-back sequencer's write_request only in the RTL"}, q));
        skipped = 1;
      end
    if (skipped) begin
      finish_run();
      return;
    end
    fill(0, 128);
    for (int q = 0; q < QUADRANTS; q++)
      late_cases(q);
    $display("FIGURE late_load_unforced_cycles %0d", late_load_unforced);
    $display("FIGURE late_load_cycles %0d", late_load_worst);
    check_registers();
  endtask

  // RUN
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    void'($value$plusargs("verbose=%d", verbose));
    if (!$value$plusargs("test=%s", test))
      test = "random";
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
      foreach (test[k])
        seed = seed * 31 + int'(test[k]);
    end
    bench::seed_random(seed);
    reg_start_ns = reg_period_ns * real'(bench::random_range(0, 999)) / 1000.0;
    tmem_model::model_init();
    bench::tc_flush();
    default_knobs();
    $display("test %s seed %0d clk %.3f ns reg_clk %.4f ns", test, seed, period_ns, reg_period_ns);

    // A gate-level run starts from random register values, so the design's own assertions wait until the
    // power-up reset has reached every register.
    $assertoff(0, dut);

    // Both resets fall just after time zero. The synchronizers clear on that edge, as they would at power-up.
    #1ps;
    rst_n = 0;
    reg_rst_n = 0;

    fork
      forever begin
        #(period_ns * 0.5ns);
        clk = 1;
        cycle++;
        #(period_ns * 0.5ns);
        clk = 0;
      end
      begin
        #(reg_start_ns * 1ns);
        forever begin
          #(reg_period_ns * 0.5ns);
          reg_clk = 1;
          #(reg_period_ns * 0.5ns);
          reg_clk = 0;
        end
      end
    join_none

    // power-up reset, both domains, each held for at least four cycles of its own clock
    cycles(12);
    repeat (5) @(posedge reg_clk);
    $asserton(0, dut);
    #(random_phase() * 1ns);
    reg_rst_n = 1;
    cycles(2);
    #(random_phase() * 1ns);
    rst_n = 1;
    power_up = 0;
    cycles(8);

    case (test)
      "workload": test_workload();
      "latency": test_latency();
      "hazards": test_hazards();
      "allocator": test_allocator();
      "barriers": test_barriers();
      "backpressure": test_backpressure();
      "errors": test_errors();
      "reset_main": test_reset_main();
      "reset_reg": test_reset_reg();
      "regport": test_regport();
      "random": test_random();
      "late": test_late();
      default: bench::fail({"unknown test ", test});
    endcase

    wait_quiet();
    finish_run();
  end

endmodule
