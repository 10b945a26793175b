`timescale 1ns/1ps

module tmem_fourstate_tb;

  import tmem_pkg::*;

  localparam int IDLE_CYCLES = 300;
  localparam int WAIT_LIMIT = 2000;   // clk cycles for any one handshake
  localparam int REPORT_LIMIT = 20;

  bit idle_unknown;                   // +idle_unknown: data inputs are X between transfers

  // CLOCKS
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  always #0.5 clk = ~clk;

  initial begin
    #1.3;
    forever #2.5 reg_clk = ~reg_clk;
  end

  // PINS
  logic                  rst_n;
  logic                  reg_rst_n;
  logic                  desc_valid;
  logic                  desc_ready;
  logic [DESC_WIDTH-1:0] desc_data;
  logic                  tc_cmd_valid;
  logic                  tc_cmd_ready;
  logic [DESC_WIDTH-1:0] tc_cmd_data;
  logic [3:0]            rd_valid;
  logic [3:0]            rd_ready;
  logic [3:0]            rd_last;
  logic [BEAT_WIDTH-1:0] rd_data [4];
  logic [3:0]            wb_valid;
  logic [3:0]            wb_ready;
  logic [3:0]            wb_last;
  logic [BEAT_WIDTH-1:0] wb_data [4];
  logic [3:0]            ld_valid;
  logic [3:0]            ld_ready;
  logic [3:0]            ld_last;
  logic [TAG_WIDTH-1:0]  ld_tag [4];
  logic [BEAT_WIDTH-1:0] ld_data [4];
  logic                  bar_valid;
  logic                  bar_ready;
  logic                  bar_kind;
  logic [31:0]           bar_addr;
  logic [31:0]           bar_data;
  logic                  reg_req;
  logic                  reg_write;
  logic [7:0]            reg_addr;
  logic [31:0]           reg_wdata;
  logic                  reg_ack;
  logic [31:0]           reg_rdata;
  logic                  scan_en;
  logic [23:0]           scan_in;
  logic [23:0]           scan_out;

  tmem dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (desc_data),
    .tc_cmd_valid  (tc_cmd_valid),
    .tc_cmd_ready  (tc_cmd_ready),
    .tc_cmd_data   (tc_cmd_data),
    .tc_rd_q0_valid(rd_valid[0]),
    .tc_rd_q0_ready(rd_ready[0]),
    .tc_rd_q0_last (rd_last[0]),
    .tc_rd_q0_data (rd_data[0]),
    .tc_wb_q0_valid(wb_valid[0]),
    .tc_wb_q0_ready(wb_ready[0]),
    .tc_wb_q0_last (wb_last[0]),
    .tc_wb_q0_data (wb_data[0]),
    .rf_ld_q0_valid(ld_valid[0]),
    .rf_ld_q0_ready(ld_ready[0]),
    .rf_ld_q0_last (ld_last[0]),
    .rf_ld_q0_tag  (ld_tag[0]),
    .rf_ld_q0_data (ld_data[0]),
    .tc_rd_q1_valid(rd_valid[1]),
    .tc_rd_q1_ready(rd_ready[1]),
    .tc_rd_q1_last (rd_last[1]),
    .tc_rd_q1_data (rd_data[1]),
    .tc_wb_q1_valid(wb_valid[1]),
    .tc_wb_q1_ready(wb_ready[1]),
    .tc_wb_q1_last (wb_last[1]),
    .tc_wb_q1_data (wb_data[1]),
    .rf_ld_q1_valid(ld_valid[1]),
    .rf_ld_q1_ready(ld_ready[1]),
    .rf_ld_q1_last (ld_last[1]),
    .rf_ld_q1_tag  (ld_tag[1]),
    .rf_ld_q1_data (ld_data[1]),
    .tc_rd_q2_valid(rd_valid[2]),
    .tc_rd_q2_ready(rd_ready[2]),
    .tc_rd_q2_last (rd_last[2]),
    .tc_rd_q2_data (rd_data[2]),
    .tc_wb_q2_valid(wb_valid[2]),
    .tc_wb_q2_ready(wb_ready[2]),
    .tc_wb_q2_last (wb_last[2]),
    .tc_wb_q2_data (wb_data[2]),
    .rf_ld_q2_valid(ld_valid[2]),
    .rf_ld_q2_ready(ld_ready[2]),
    .rf_ld_q2_last (ld_last[2]),
    .rf_ld_q2_tag  (ld_tag[2]),
    .rf_ld_q2_data (ld_data[2]),
    .tc_rd_q3_valid(rd_valid[3]),
    .tc_rd_q3_ready(rd_ready[3]),
    .tc_rd_q3_last (rd_last[3]),
    .tc_rd_q3_data (rd_data[3]),
    .tc_wb_q3_valid(wb_valid[3]),
    .tc_wb_q3_ready(wb_ready[3]),
    .tc_wb_q3_last (wb_last[3]),
    .tc_wb_q3_data (wb_data[3]),
    .rf_ld_q3_valid(ld_valid[3]),
    .rf_ld_q3_ready(ld_ready[3]),
    .rf_ld_q3_last (ld_last[3]),
    .rf_ld_q3_tag  (ld_tag[3]),
    .rf_ld_q3_data (ld_data[3]),
    .bar_valid     (bar_valid),
    .bar_ready     (bar_ready),
    .bar_kind      (bar_kind),
    .bar_addr      (bar_addr),
    .bar_data      (bar_data),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CHECK WINDOWS
  // Each window opens at the fourth edge of its clock after its reset is asserted and stays open to the end.
  int clk_edges_in_reset = 0;
  int reg_clk_edges_in_reset = 0;
  logic clk_checked = 1'b0;
  logic reg_clk_checked = 1'b0;
  int unknowns = 0;
  int checks = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      clk_edges_in_reset <= clk_edges_in_reset + 1;
    end
    if (clk_edges_in_reset >= 4) begin
      clk_checked <= 1'b1;
    end
  end

  always @(posedge reg_clk) begin
    if (reg_rst_n === 1'b0) begin
      reg_clk_edges_in_reset <= reg_clk_edges_in_reset + 1;
    end
    if (reg_clk_edges_in_reset >= 4) begin
      reg_clk_checked <= 1'b1;
    end
  end

  task automatic expect_known(input string name, input logic [BEAT_WIDTH-1:0] value, input int width);
    logic [BEAT_WIDTH-1:0] mask;
    mask = (width == BEAT_WIDTH) ? '1 : ((BEAT_WIDTH'(1) << width) - 1);
    checks++;
    if ($isunknown(value & mask)) begin
      unknowns++;
      if (unknowns <= REPORT_LIMIT) begin
        $display("UNKNOWN %s = %0h at %0.1f ns", name, value & mask, $realtime);
      end
    end
  endtask

  // Values are judged just before the edge, as a receiver samples them.
  always @(posedge clk) begin
    if (clk_checked) begin
      expect_known("desc_ready", desc_ready, 1);
      expect_known("tc_cmd_valid", tc_cmd_valid, 1);
      if (tc_cmd_valid === 1'b1) begin
        expect_known("tc_cmd_data", tc_cmd_data, DESC_WIDTH);
      end
      expect_known("bar_valid", bar_valid, 1);
      if (bar_valid === 1'b1) begin
        expect_known("bar_kind", bar_kind, 1);
        expect_known("bar_addr", bar_addr, 32);
        expect_known("bar_data", bar_data, 32);
      end
      for (int q = 0; q < 4; q++) begin
        expect_known($sformatf("tc_rd_q%0d_valid", q), rd_valid[q], 1);
        if (rd_valid[q] === 1'b1) begin
          expect_known($sformatf("tc_rd_q%0d_last", q), rd_last[q], 1);
          expect_known($sformatf("tc_rd_q%0d_data", q), rd_data[q], BEAT_WIDTH);
        end
        expect_known($sformatf("tc_wb_q%0d_ready", q), wb_ready[q], 1);
        expect_known($sformatf("rf_ld_q%0d_valid", q), ld_valid[q], 1);
        if (ld_valid[q] === 1'b1) begin
          expect_known($sformatf("rf_ld_q%0d_last", q), ld_last[q], 1);
          expect_known($sformatf("rf_ld_q%0d_tag", q), ld_tag[q], TAG_WIDTH);
          expect_known($sformatf("rf_ld_q%0d_data", q), ld_data[q], BEAT_WIDTH);
        end
      end
    end
  end

  always @(posedge reg_clk) begin
    if (reg_clk_checked) begin
      expect_known("reg_ack", reg_ack, 1);
      if (reg_ack === 1'b1) begin
        expect_known("reg_rdata", reg_rdata, 32);
      end
    end
  end

  // TRANSFERS SEEN AT THE PINS
  int cycle = 0;
  int desc_transfers = 0;
  int cmd_transfers = 0;
  int bar_transfers = 0;
  int rd_beats [4];
  int ld_beats [4];
  int wb_beats [4];
  logic desc_taken = 1'b0;
  logic [3:0] wb_taken = '0;

  initial begin
    for (int q = 0; q < 4; q++) begin
      rd_beats[q] = 0;
      ld_beats[q] = 0;
      wb_beats[q] = 0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    desc_taken <= (desc_valid === 1'b1) && (desc_ready === 1'b1);
    if ((desc_valid === 1'b1) && (desc_ready === 1'b1)) begin
      desc_transfers <= desc_transfers + 1;
    end
    if ((tc_cmd_valid === 1'b1) && (tc_cmd_ready === 1'b1)) begin
      cmd_transfers <= cmd_transfers + 1;
    end
    if ((bar_valid === 1'b1) && (bar_ready === 1'b1)) begin
      bar_transfers <= bar_transfers + 1;
    end
    for (int q = 0; q < 4; q++) begin
      wb_taken[q] <= (wb_valid[q] === 1'b1) && (wb_ready[q] === 1'b1);
      if ((wb_valid[q] === 1'b1) && (wb_ready[q] === 1'b1)) begin
        wb_beats[q] <= wb_beats[q] + 1;
      end
      if ((rd_valid[q] === 1'b1) && (rd_ready[q] === 1'b1)) begin
        rd_beats[q] <= rd_beats[q] + 1;
      end
      if ((ld_valid[q] === 1'b1) && (ld_ready[q] === 1'b1)) begin
        ld_beats[q] <= ld_beats[q] + 1;
      end
    end
  end

  // RETURNED DATA
  function automatic logic [BEAT_WIDTH-1:0] beat_value(input int quadrant, input int column, input int beat);
    return {8{quadrant[7:0], column[7:0], beat[7:0], 8'h5a}};
  endfunction

  // Every read and load covers columns 16 to 19, which the first MMA wrote with beat_value.
  localparam int FIRST_COLUMN = 16;
  localparam int COLUMNS = 4;
  int mismatches = 0;

  task automatic expect_beat(input string name, input int quadrant, input int index, input logic last,
                             input logic [BEAT_WIDTH-1:0] data);
    int position;
    logic [BEAT_WIDTH-1:0] expected;
    position = index % (4 * COLUMNS);
    expected = beat_value(quadrant, FIRST_COLUMN + position / 4, position % 4);
    if (data !== expected || last !== (position == 4 * COLUMNS - 1)) begin
      mismatches++;
      if (mismatches <= REPORT_LIMIT) begin
        $display("MISMATCH %s_q%0d beat %0d: last %b data %h at %0.1f ns", name, quadrant, index, last, data,
                 $realtime);
      end
    end
  endtask

  always @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      if ((rd_valid[q] === 1'b1) && (rd_ready[q] === 1'b1)) begin
        expect_beat("tc_rd", q, rd_beats[q], rd_last[q], rd_data[q]);
      end
      if ((ld_valid[q] === 1'b1) && (ld_ready[q] === 1'b1)) begin
        expect_beat("rf_ld", q, ld_beats[q], ld_last[q], ld_data[q]);
      end
    end
  end

  // RECEIVER READY PATTERNS
  always @(negedge clk) begin
    tc_cmd_ready <= cycle % 3 != 1;
    bar_ready <= cycle % 4 != 2;
    for (int q = 0; q < 4; q++) begin
      rd_ready[q] <= (cycle + q) % 5 != 0;
      ld_ready[q] <= (cycle + q) % 3 != 0;
    end
  end

  // FAILURE
  task automatic fail(input string reason);
    $display("FAIL: %s at %0.1f ns", reason, $realtime);
    $display("FOURSTATE FAIL");
    $finish;
  endtask

  typedef enum {COMMANDS, BAR_WRITES, READ_BEATS, LOAD_BEATS} count_kind_t;

  function automatic int count_of(input count_kind_t kind, input int quadrant);
    case (kind)
      COMMANDS:   return cmd_transfers;
      BAR_WRITES: return bar_transfers;
      READ_BEATS: return rd_beats[quadrant];
      default:    return ld_beats[quadrant];
    endcase
  endfunction

  task automatic wait_for(input string what, input count_kind_t kind, input int quadrant, input int target);
    int waited;
    waited = 0;
    while (count_of(kind, quadrant) < target) begin
      @(posedge clk);
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("%s stopped at %0d of %0d", what, count_of(kind, quadrant), target));
      end
    end
  endtask

  // DESCRIPTORS
  function automatic logic [DESC_WIDTH-1:0] descriptor(input logic [3:0] opcode, input logic [3:0] mask,
                                                       input logic [7:0] column, input logic [7:0] count,
                                                       input logic accumulate, input logic [5:0] tag,
                                                       input logic [31:0] address);
    logic [63:0] instruction;
    instruction = {address, tag, 1'b0, accumulate, count, column, mask, opcode};
    return {64'h0b0b_0000_0000_0b0b, 64'h0a0a_0000_0000_0a0a, instruction};
  endfunction

  task automatic send_descriptor(input logic [DESC_WIDTH-1:0] value);
    int waited;
    @(negedge clk);
    desc_valid = 1'b1;
    desc_data = value;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail("desc_ready never rose");
      end
    end while (!desc_taken);
    desc_valid = 1'b0;
    if (idle_unknown) begin
      desc_data = 'x;
    end
  endtask

  // WRITE-BACK
  task automatic send_writeback(input int quadrant, input int first, input int columns);
    int waited;
    for (int column = first; column < first + columns; column++) begin
      for (int beat = 0; beat < 4; beat++) begin
        @(negedge clk);
        wb_valid[quadrant] = 1'b1;
        wb_last[quadrant] = (column == first + columns - 1) && (beat == 3);
        wb_data[quadrant] = beat_value(quadrant, column, beat);
        waited = 0;
        do begin
          @(negedge clk);
          waited++;
          if (waited > WAIT_LIMIT) begin
            fail($sformatf("tc_wb_q%0d_ready never rose", quadrant));
          end
        end while (!wb_taken[quadrant]);
        wb_valid[quadrant] = 1'b0;
        if (idle_unknown) begin
          wb_last[quadrant] = 1'bx;
          wb_data[quadrant] = 'x;
        end
      end
    end
  endtask

  task automatic writeback_all(input int first, input int columns);
    fork
      send_writeback(0, first, columns);
      send_writeback(1, first, columns);
      send_writeback(2, first, columns);
      send_writeback(3, first, columns);
    join
  endtask

  // REGISTER PORT
  task automatic register_access(input logic write, input logic [7:0] address, input logic [31:0] value,
                                 output logic [31:0] read_value);
    int waited;
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = value;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("no reg_ack for address %h", address));
      end
    end while (reg_ack !== 1'b1);
    read_value = reg_rdata;
    @(negedge reg_clk);
    reg_req = 1'b0;
    if (idle_unknown) begin
      reg_write = 1'bx;
      reg_addr = 'x;
      reg_wdata = 'x;
    end
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("reg_ack stayed high for address %h", address));
      end
    end while (reg_ack !== 1'b0);
  endtask

  // SEQUENCE
  // Data inputs keep their last value between transfers. With +idle_unknown they are driven X instead, which the
  // RTL must mask but a netlist can pass on through reconvergent logic.
  logic [31:0] read_value;

  initial begin
    idle_unknown = $test$plusargs("idle_unknown");
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    desc_valid = 1'b0;
    desc_data = idle_unknown ? 'x : '0;
    wb_valid = '0;
    wb_last = idle_unknown ? 'x : '0;
    for (int q = 0; q < 4; q++) begin
      wb_data[q] = idle_unknown ? 'x : '0;
    end
    reg_req = 1'b0;
    reg_write = idle_unknown ? 1'bx : 1'b0;
    reg_addr = idle_unknown ? 'x : '0;
    reg_wdata = idle_unknown ? 'x : '0;
    tc_cmd_ready = 1'b0;
    bar_ready = 1'b0;
    rd_ready = '0;
    ld_ready = '0;

    // Both resets held from power-up with the clocks running, and released apart.
    #45.9;
    reg_rst_n = 1'b1;
    #13.4;
    rst_n = 1'b1;

    repeat (IDLE_CYCLES) @(posedge clk);
    register_access(1'b0, REG_ID, 32'h0, read_value);
    if (read_value !== ID_VALUE) begin
      fail($sformatf("ID read %h", read_value));
    end

    // MMA without accumulate writes columns 16 to 19 in every quadrant.
    send_descriptor(descriptor(OP_MMA, 4'hf, 8'(FIRST_COLUMN), 8'(COLUMNS - 1), 1'b0, 6'd1, 32'h0));
    wait_for("tc_cmd", COMMANDS, 0, 1);
    writeback_all(FIRST_COLUMN, COLUMNS);

    // LOAD of the same columns.
    send_descriptor(descriptor(OP_LOAD, 4'hf, 8'(FIRST_COLUMN), 8'(COLUMNS - 1), 1'b0, 6'd7, 32'h0));
    for (int q = 0; q < 4; q++) begin
      wait_for($sformatf("rf_ld_q%0d", q), LOAD_BEATS, q, 4 * COLUMNS);
    end

    // Accumulating MMA reads them back and writes them again.
    send_descriptor(descriptor(OP_MMA, 4'hf, 8'(FIRST_COLUMN), 8'(COLUMNS - 1), 1'b1, 6'd2, 32'h0));
    wait_for("tc_cmd", COMMANDS, 0, 2);
    for (int q = 0; q < 4; q++) begin
      wait_for($sformatf("tc_rd_q%0d", q), READ_BEATS, q, 4 * COLUMNS);
    end
    writeback_all(FIRST_COLUMN, COLUMNS);

    // Allocation result and arrival.
    send_descriptor(descriptor(OP_ALLOC, 4'h0, 8'd0, 8'd31, 1'b0, 6'd0, 32'h0000_1000));
    send_descriptor(descriptor(OP_COMMIT, 4'h0, 8'd0, 8'd0, 1'b0, 6'd9, 32'h0000_2000));
    wait_for("bar_", BAR_WRITES, 0, 2);

    // Register traffic.
    register_access(1'b1, REG_SCRATCH, 32'h1234_5678, read_value);
    register_access(1'b0, REG_SCRATCH, 32'h0, read_value);
    if (read_value !== 32'h1234_5678) begin
      fail($sformatf("SCRATCH read %h", read_value));
    end
    register_access(1'b0, REG_STATUS, 32'h0, read_value);
    register_access(1'b0, REG_ERROR, 32'h0, read_value);
    if (read_value !== 32'h0) begin
      fail($sformatf("ERROR read %h", read_value));
    end

    repeat (IDLE_CYCLES) @(posedge clk);

    $display("%0d checks, %0d unknown, %0d data mismatches; %0d descriptors, %0d commands, %0d bar_ writes, %0d write-back beats",
             checks, unknowns, mismatches, desc_transfers, cmd_transfers, bar_transfers, wb_beats[0] + wb_beats[1]
             + wb_beats[2] + wb_beats[3]);
    if (unknowns != 0 || mismatches != 0) begin
      $display("FOURSTATE FAIL");
    end else begin
      $display("FOURSTATE PASS");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #50000;
    fail("watchdog");
  end

endmodule
