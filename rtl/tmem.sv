// Top level of the TMEM accumulator store and MMA issue unit.
module tmem
  import tmem_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  reg_clk,
  input  logic                  reg_rst_n,

  // DESCRIPTORS
  input  logic                  desc_valid,
  output logic                  desc_ready,
  input  logic [DESC_WIDTH-1:0] desc_data,

  // TENSOR-CORE COMMANDS
  output logic                  tc_cmd_valid,
  input  logic                  tc_cmd_ready,
  output logic [DESC_WIDTH-1:0] tc_cmd_data,

  // QUADRANT 0
  output logic                  tc_rd_q0_valid,
  input  logic                  tc_rd_q0_ready,
  output logic                  tc_rd_q0_last,
  output logic [BEAT_WIDTH-1:0] tc_rd_q0_data,
  input  logic                  tc_wb_q0_valid,
  output logic                  tc_wb_q0_ready,
  input  logic                  tc_wb_q0_last,
  input  logic [BEAT_WIDTH-1:0] tc_wb_q0_data,
  output logic                  rf_ld_q0_valid,
  input  logic                  rf_ld_q0_ready,
  output logic                  rf_ld_q0_last,
  output logic [TAG_WIDTH-1:0]  rf_ld_q0_tag,
  output logic [BEAT_WIDTH-1:0] rf_ld_q0_data,

  // QUADRANT 1
  output logic                  tc_rd_q1_valid,
  input  logic                  tc_rd_q1_ready,
  output logic                  tc_rd_q1_last,
  output logic [BEAT_WIDTH-1:0] tc_rd_q1_data,
  input  logic                  tc_wb_q1_valid,
  output logic                  tc_wb_q1_ready,
  input  logic                  tc_wb_q1_last,
  input  logic [BEAT_WIDTH-1:0] tc_wb_q1_data,
  output logic                  rf_ld_q1_valid,
  input  logic                  rf_ld_q1_ready,
  output logic                  rf_ld_q1_last,
  output logic [TAG_WIDTH-1:0]  rf_ld_q1_tag,
  output logic [BEAT_WIDTH-1:0] rf_ld_q1_data,

  // QUADRANT 2
  output logic                  tc_rd_q2_valid,
  input  logic                  tc_rd_q2_ready,
  output logic                  tc_rd_q2_last,
  output logic [BEAT_WIDTH-1:0] tc_rd_q2_data,
  input  logic                  tc_wb_q2_valid,
  output logic                  tc_wb_q2_ready,
  input  logic                  tc_wb_q2_last,
  input  logic [BEAT_WIDTH-1:0] tc_wb_q2_data,
  output logic                  rf_ld_q2_valid,
  input  logic                  rf_ld_q2_ready,
  output logic                  rf_ld_q2_last,
  output logic [TAG_WIDTH-1:0]  rf_ld_q2_tag,
  output logic [BEAT_WIDTH-1:0] rf_ld_q2_data,

  // QUADRANT 3
  output logic                  tc_rd_q3_valid,
  input  logic                  tc_rd_q3_ready,
  output logic                  tc_rd_q3_last,
  output logic [BEAT_WIDTH-1:0] tc_rd_q3_data,
  input  logic                  tc_wb_q3_valid,
  output logic                  tc_wb_q3_ready,
  input  logic                  tc_wb_q3_last,
  input  logic [BEAT_WIDTH-1:0] tc_wb_q3_data,
  output logic                  rf_ld_q3_valid,
  input  logic                  rf_ld_q3_ready,
  output logic                  rf_ld_q3_last,
  output logic [TAG_WIDTH-1:0]  rf_ld_q3_tag,
  output logic [BEAT_WIDTH-1:0] rf_ld_q3_data,

  // BARRIER AND SHARED-MEMORY WRITES
  output logic                  bar_valid,
  input  logic                  bar_ready,
  output logic                  bar_kind,
  output logic [31:0]           bar_addr,
  output logic [31:0]           bar_data,

  // REGISTER PORT
  input  logic                  reg_req,
  input  logic                  reg_write,
  input  logic [7:0]            reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic                  reg_ack,
  output logic [31:0]           reg_rdata,

  // SCAN
  input  logic                  scan_en,
  input  logic [23:0]           scan_in,
  output logic [23:0]           scan_out
);

  // RESETS
  logic rst_n_clk;          // rst_n in clk
  logic reg_rst_n_reg;      // reg_rst_n in reg_clk
  logic reg_rst_n_clk;      // reg_rst_n in clk, for the register-port handshake

  // ISSUE PARTITION
  logic                  issue_desc_valid;
  logic [DESC_WIDTH-1:0] issue_desc_data;
  logic                  issue_desc_ready;
  logic                  issue_cmd_valid;
  logic [DESC_WIDTH-1:0] issue_cmd_data;
  logic                  issue_cmd_ready;
  logic                  issue_bar_valid;
  logic                  issue_bar_kind;
  logic [31:0]           issue_bar_addr;
  logic [31:0]           issue_bar_data;
  logic                  issue_bar_ready;
  logic [6:0]            status_queue_count;
  logic [5:0]            status_inflight_count;
  logic [GRANULES-1:0]   status_alloc_map;
  logic                  status_idle;
  logic [ISSUE_ERRORS-1:0] issue_error_flags;
  logic [ISSUE_ERRORS-1:0] issue_error_clear;

  // RANGE BROADCAST AND RETURNS
  logic [QUADRANTS-1:0]           bcast_valid;
  logic [1:0]                     bcast_op;
  logic [7:0]                     bcast_col;
  logic [8:0]                     bcast_count;
  logic [TAG_WIDTH-1:0]           bcast_tag;
  logic [QUADRANTS-1:0]           credit_mma;
  logic [QUADRANTS-1:0]           credit_load;
  logic [QUADRANTS-1:0]           done_valid;
  logic [QUADRANTS-1:0]           done_kind;
  logic [QUADRANTS*TAG_WIDTH-1:0] done_tag;

  // QUADRANT STREAMS
  logic [QUADRANTS-1:0]                  rd_valid;
  logic [QUADRANTS-1:0]                  rd_last;
  logic [QUADRANTS-1:0][BEAT_WIDTH-1:0]  rd_data;
  logic [QUADRANTS-1:0]                  rd_ready;
  logic [QUADRANTS-1:0]                  wb_valid;
  logic [QUADRANTS-1:0]                  wb_last;
  logic [QUADRANTS-1:0][BEAT_WIDTH-1:0]  wb_data;
  logic [QUADRANTS-1:0]                  wb_ready;
  logic [QUADRANTS-1:0]                  ld_valid;
  logic [QUADRANTS-1:0]                  ld_last;
  logic [QUADRANTS-1:0][TAG_WIDTH-1:0]   ld_tag;
  logic [QUADRANTS-1:0][BEAT_WIDTH-1:0]  ld_data;
  logic [QUADRANTS-1:0]                  ld_ready;
  logic [QUADRANTS-1:0][QUADRANT_ERRORS-1:0] quadrant_error_flags;
  logic [QUADRANTS-1:0][QUADRANT_ERRORS-1:0] quadrant_error_clear;

  // REGISTER PORT
  logic pause;
  logic cmd_transfer;
  logic bar_transfer;

  // RESET SYNCHRONIZERS
  tmem_reset_sync u_rst_sync (
    .clk        (clk),
    .async_rst_n(rst_n),
    .rst_n      (rst_n_clk)
  );

  tmem_reset_sync u_reg_rst_sync (
    .clk        (reg_clk),
    .async_rst_n(reg_rst_n),
    .rst_n      (reg_rst_n_reg)
  );

  tmem_reset_sync u_reg_rst_sync_clk (
    .clk        (clk),
    .async_rst_n(reg_rst_n),
    .rst_n      (reg_rst_n_clk)
  );

  // DESCRIPTOR PORT
  tmem_port_in #(
    .WIDTH(DESC_WIDTH)
  ) u_desc (
    .clk        (clk),
    .rst_n      (rst_n_clk),
    .pin_valid  (desc_valid),
    .pin_data   (desc_data),
    .pin_ready  (desc_ready),
    .inner_valid(issue_desc_valid),
    .inner_data (issue_desc_data),
    .inner_ready(issue_desc_ready & ~pause)
  );

  // TENSOR-CORE COMMAND PORT
  tmem_port_out #(
    .WIDTH(DESC_WIDTH)
  ) u_tc_cmd (
    .clk        (clk),
    .rst_n      (rst_n_clk),
    .scan_en    (scan_en),
    .inner_valid(issue_cmd_valid),
    .inner_data (issue_cmd_data),
    .inner_ready(issue_cmd_ready),
    .pin_valid  (tc_cmd_valid),
    .pin_data   (tc_cmd_data),
    .pin_ready  (tc_cmd_ready)
  );

  // BARRIER PORT
  tmem_port_out #(
    .WIDTH(1 + 32 + 32)
  ) u_bar (
    .clk        (clk),
    .rst_n      (rst_n_clk),
    .scan_en    (scan_en),
    .inner_valid(issue_bar_valid),
    .inner_data ({issue_bar_kind, issue_bar_addr, issue_bar_data}),
    .inner_ready(issue_bar_ready),
    .pin_valid  (bar_valid),
    .pin_data   ({bar_kind, bar_addr, bar_data}),
    .pin_ready  (bar_ready)
  );

  // QUADRANT 0 PORTS
  tmem_port_out #(
    .WIDTH(BEAT_WIDTH + 1)
  ) u_tc_rd_q0 (
    .clk        (clk),
    .rst_n      (rst_n_clk),
    .scan_en    (scan_en),
    .inner_valid(rd_valid[0]),
    .inner_data ({rd_last[0], rd_data[0]}),
    .inner_ready(rd_ready[0]),
    .pin_valid  (tc_rd_q0_valid),
    .pin_data   ({tc_rd_q0_last, tc_rd_q0_data}),
    .pin_ready  (tc_rd_q0_ready)
  );

  tmem_port_in #(
    .WIDTH(BEAT_WIDTH + 1)
  ) u_tc_wb_q0 (
    .clk        (clk),
    .rst_n      (rst_n_clk),
    .pin_valid  (tc_wb_q0_valid),
    .pin_data   ({tc_wb_q0_last, tc_wb_q0_data}),
    .pin_ready  (tc_wb_q0_ready),
    .inner_valid(wb_valid[0]),
    .inner_data ({wb_last[0], wb_data[0]}),
    .inner_ready(wb_ready[0])
  );

  tmem_port_out #(
    .WIDTH(BEAT_WIDTH + TAG_WIDTH + 1)
  ) u_rf_ld_q0 (
    .clk        (clk),
    .rst_n      (rst_n_clk),
    .scan_en    (scan_en),
    .inner_valid(ld_valid[0]),
    .inner_data ({ld_last[0], ld_tag[0], ld_data[0]}),
    .inner_ready(ld_ready[0]),
    .pin_valid  (rf_ld_q0_valid),
    .pin_data   ({rf_ld_q0_last, rf_ld_q0_tag, rf_ld_q0_data}),
    .pin_ready  (rf_ld_q0_ready)
  );

  // QUADRANT 1 PORTS
  tmem_port_out #(
    .WIDTH(BEAT_WIDTH + 1)
  ) u_tc_rd_q1 (
    .clk        (clk),
    .rst_n      (rst_n_clk),
    .scan_en    (scan_en),
    .inner_valid(rd_valid[1]),
    .inner_data ({rd_last[1], rd_data[1]}),
    .inner_ready(rd_ready[1]),
    .pin_valid  (tc_rd_q1_valid),
    .pin_data   ({tc_rd_q1_last, tc_rd_q1_data}),
    .pin_ready  (tc_rd_q1_ready)
  );

  tmem_port_in #(
    .WIDTH(BEAT_WIDTH + 1)
  ) u_tc_wb_q1 (
    .clk        (clk),
    .rst_n      (rst_n_clk),
    .pin_valid  (tc_wb_q1_valid),
    .pin_data   ({tc_wb_q1_last, tc_wb_q1_data}),
    .pin_ready  (tc_wb_q1_ready),
    .inner_valid(wb_valid[1]),
    .inner_data ({wb_last[1], wb_data[1]}),
    .inner_ready(wb_ready[1])
  );

  tmem_port_out #(
    .WIDTH(BEAT_WIDTH + TAG_WIDTH + 1)
  ) u_rf_ld_q1 (
    .clk        (clk),
    .rst_n      (rst_n_clk),
    .scan_en    (scan_en),
    .inner_valid(ld_valid[1]),
    .inner_data ({ld_last[1], ld_tag[1], ld_data[1]}),
    .inner_ready(ld_ready[1]),
    .pin_valid  (rf_ld_q1_valid),
    .pin_data   ({rf_ld_q1_last, rf_ld_q1_tag, rf_ld_q1_data}),
    .pin_ready  (rf_ld_q1_ready)
  );

  // QUADRANT 2 PORTS
  tmem_port_out #(
    .WIDTH(BEAT_WIDTH + 1)
  ) u_tc_rd_q2 (
    .clk        (clk),
    .rst_n      (rst_n_clk),
    .scan_en    (scan_en),
    .inner_valid(rd_valid[2]),
    .inner_data ({rd_last[2], rd_data[2]}),
    .inner_ready(rd_ready[2]),
    .pin_valid  (tc_rd_q2_valid),
    .pin_data   ({tc_rd_q2_last, tc_rd_q2_data}),
    .pin_ready  (tc_rd_q2_ready)
  );

  tmem_port_in #(
    .WIDTH(BEAT_WIDTH + 1)
  ) u_tc_wb_q2 (
    .clk        (clk),
    .rst_n      (rst_n_clk),
    .pin_valid  (tc_wb_q2_valid),
    .pin_data   ({tc_wb_q2_last, tc_wb_q2_data}),
    .pin_ready  (tc_wb_q2_ready),
    .inner_valid(wb_valid[2]),
    .inner_data ({wb_last[2], wb_data[2]}),
    .inner_ready(wb_ready[2])
  );

  tmem_port_out #(
    .WIDTH(BEAT_WIDTH + TAG_WIDTH + 1)
  ) u_rf_ld_q2 (
    .clk        (clk),
    .rst_n      (rst_n_clk),
    .scan_en    (scan_en),
    .inner_valid(ld_valid[2]),
    .inner_data ({ld_last[2], ld_tag[2], ld_data[2]}),
    .inner_ready(ld_ready[2]),
    .pin_valid  (rf_ld_q2_valid),
    .pin_data   ({rf_ld_q2_last, rf_ld_q2_tag, rf_ld_q2_data}),
    .pin_ready  (rf_ld_q2_ready)
  );

  // QUADRANT 3 PORTS
  tmem_port_out #(
    .WIDTH(BEAT_WIDTH + 1)
  ) u_tc_rd_q3 (
    .clk        (clk),
    .rst_n      (rst_n_clk),
    .scan_en    (scan_en),
    .inner_valid(rd_valid[3]),
    .inner_data ({rd_last[3], rd_data[3]}),
    .inner_ready(rd_ready[3]),
    .pin_valid  (tc_rd_q3_valid),
    .pin_data   ({tc_rd_q3_last, tc_rd_q3_data}),
    .pin_ready  (tc_rd_q3_ready)
  );

  tmem_port_in #(
    .WIDTH(BEAT_WIDTH + 1)
  ) u_tc_wb_q3 (
    .clk        (clk),
    .rst_n      (rst_n_clk),
    .pin_valid  (tc_wb_q3_valid),
    .pin_data   ({tc_wb_q3_last, tc_wb_q3_data}),
    .pin_ready  (tc_wb_q3_ready),
    .inner_valid(wb_valid[3]),
    .inner_data ({wb_last[3], wb_data[3]}),
    .inner_ready(wb_ready[3])
  );

  tmem_port_out #(
    .WIDTH(BEAT_WIDTH + TAG_WIDTH + 1)
  ) u_rf_ld_q3 (
    .clk        (clk),
    .rst_n      (rst_n_clk),
    .scan_en    (scan_en),
    .inner_valid(ld_valid[3]),
    .inner_data ({ld_last[3], ld_tag[3], ld_data[3]}),
    .inner_ready(ld_ready[3]),
    .pin_valid  (rf_ld_q3_valid),
    .pin_data   ({rf_ld_q3_last, rf_ld_q3_tag, rf_ld_q3_data}),
    .pin_ready  (rf_ld_q3_ready)
  );

  // REGISTER PORT
  assign cmd_transfer = tc_cmd_valid & tc_cmd_ready;
  assign bar_transfer = bar_valid & bar_ready;

  tmem_regport u_regport (
    .clk                  (clk),
    .rst_n                (rst_n_clk),
    .handshake_rst_n      (reg_rst_n_clk),
    .reg_clk              (reg_clk),
    .reg_rst_n            (reg_rst_n_reg),
    .reg_req              (reg_req),
    .reg_write            (reg_write),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_ack              (reg_ack),
    .reg_rdata            (reg_rdata),
    .pause                (pause),
    .status_queue_count   (status_queue_count),
    .status_inflight_count(status_inflight_count),
    .status_alloc_map     (status_alloc_map),
    .status_idle          (status_idle),
    .issue_error_flags    (issue_error_flags),
    .issue_error_clear    (issue_error_clear),
    .quadrant_error_flags (quadrant_error_flags),
    .quadrant_error_clear (quadrant_error_clear),
    .desc_transfer        (issue_desc_valid),
    .cmd_transfer         (cmd_transfer),
    .bar_transfer         (bar_transfer)
  );

  // TOP SCAN CHAINS
  // Chains 0 to 3 are stitched through the top's flops after placement.
  assign scan_out[3:0] = '0;

  // PARTITIONS, WEST TO EAST
  // The broadcast and its returns are plain wires between the partitions.
  tmem_quadrant u_quadrant0 (
    .clk        (clk),
    .rst_n      (rst_n_clk),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4]),
    .bcast_valid(bcast_valid[0]),
    .bcast_op   (bcast_op),
    .bcast_col  (bcast_col),
    .bcast_count(bcast_count),
    .bcast_tag  (bcast_tag),
    .credit_mma (credit_mma[0]),
    .credit_load(credit_load[0]),
    .done_valid (done_valid[0]),
    .done_kind  (done_kind[0]),
    .done_tag   (done_tag[0 * TAG_WIDTH +: TAG_WIDTH]),
    .error_flags(quadrant_error_flags[0]),
    .error_clear(quadrant_error_clear[0]),
    .tc_rd_valid(rd_valid[0]),
    .tc_rd_last (rd_last[0]),
    .tc_rd_data (rd_data[0]),
    .tc_rd_ready(rd_ready[0]),
    .tc_wb_valid(wb_valid[0]),
    .tc_wb_last (wb_last[0]),
    .tc_wb_data (wb_data[0]),
    .tc_wb_ready(wb_ready[0]),
    .rf_ld_valid(ld_valid[0]),
    .rf_ld_last (ld_last[0]),
    .rf_ld_tag  (ld_tag[0]),
    .rf_ld_data (ld_data[0]),
    .rf_ld_ready(ld_ready[0])
  );

  tmem_quadrant u_quadrant1 (
    .clk        (clk),
    .rst_n      (rst_n_clk),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8]),
    .bcast_valid(bcast_valid[1]),
    .bcast_op   (bcast_op),
    .bcast_col  (bcast_col),
    .bcast_count(bcast_count),
    .bcast_tag  (bcast_tag),
    .credit_mma (credit_mma[1]),
    .credit_load(credit_load[1]),
    .done_valid (done_valid[1]),
    .done_kind  (done_kind[1]),
    .done_tag   (done_tag[1 * TAG_WIDTH +: TAG_WIDTH]),
    .error_flags(quadrant_error_flags[1]),
    .error_clear(quadrant_error_clear[1]),
    .tc_rd_valid(rd_valid[1]),
    .tc_rd_last (rd_last[1]),
    .tc_rd_data (rd_data[1]),
    .tc_rd_ready(rd_ready[1]),
    .tc_wb_valid(wb_valid[1]),
    .tc_wb_last (wb_last[1]),
    .tc_wb_data (wb_data[1]),
    .tc_wb_ready(wb_ready[1]),
    .rf_ld_valid(ld_valid[1]),
    .rf_ld_last (ld_last[1]),
    .rf_ld_tag  (ld_tag[1]),
    .rf_ld_data (ld_data[1]),
    .rf_ld_ready(ld_ready[1])
  );

  tmem_issue u_issue (
    .clk                  (clk),
    .rst_n                (rst_n_clk),
    .scan_en              (scan_en),
    .scan_in              (scan_in[15:12]),
    .scan_out             (scan_out[15:12]),
    .desc_valid           (issue_desc_valid),
    .desc_data            (issue_desc_data),
    .desc_ready           (issue_desc_ready),
    .tc_cmd_valid         (issue_cmd_valid),
    .tc_cmd_data          (issue_cmd_data),
    .tc_cmd_ready         (issue_cmd_ready),
    .bar_valid            (issue_bar_valid),
    .bar_kind             (issue_bar_kind),
    .bar_addr             (issue_bar_addr),
    .bar_data             (issue_bar_data),
    .bar_ready            (issue_bar_ready),
    .bcast_valid          (bcast_valid),
    .bcast_op             (bcast_op),
    .bcast_col            (bcast_col),
    .bcast_count          (bcast_count),
    .bcast_tag            (bcast_tag),
    .credit_mma           (credit_mma),
    .credit_load          (credit_load),
    .done_valid           (done_valid),
    .done_kind            (done_kind),
    .done_tag             (done_tag),
    .status_queue_count   (status_queue_count),
    .status_inflight_count(status_inflight_count),
    .status_alloc_map     (status_alloc_map),
    .status_idle          (status_idle),
    .error_flags          (issue_error_flags),
    .error_clear          (issue_error_clear)
  );

  tmem_quadrant u_quadrant2 (
    .clk        (clk),
    .rst_n      (rst_n_clk),
    .scan_en    (scan_en),
    .scan_in    (scan_in[19:16]),
    .scan_out   (scan_out[19:16]),
    .bcast_valid(bcast_valid[2]),
    .bcast_op   (bcast_op),
    .bcast_col  (bcast_col),
    .bcast_count(bcast_count),
    .bcast_tag  (bcast_tag),
    .credit_mma (credit_mma[2]),
    .credit_load(credit_load[2]),
    .done_valid (done_valid[2]),
    .done_kind  (done_kind[2]),
    .done_tag   (done_tag[2 * TAG_WIDTH +: TAG_WIDTH]),
    .error_flags(quadrant_error_flags[2]),
    .error_clear(quadrant_error_clear[2]),
    .tc_rd_valid(rd_valid[2]),
    .tc_rd_last (rd_last[2]),
    .tc_rd_data (rd_data[2]),
    .tc_rd_ready(rd_ready[2]),
    .tc_wb_valid(wb_valid[2]),
    .tc_wb_last (wb_last[2]),
    .tc_wb_data (wb_data[2]),
    .tc_wb_ready(wb_ready[2]),
    .rf_ld_valid(ld_valid[2]),
    .rf_ld_last (ld_last[2]),
    .rf_ld_tag  (ld_tag[2]),
    .rf_ld_data (ld_data[2]),
    .rf_ld_ready(ld_ready[2])
  );

  tmem_quadrant u_quadrant3 (
    .clk        (clk),
    .rst_n      (rst_n_clk),
    .scan_en    (scan_en),
    .scan_in    (scan_in[23:20]),
    .scan_out   (scan_out[23:20]),
    .bcast_valid(bcast_valid[3]),
    .bcast_op   (bcast_op),
    .bcast_col  (bcast_col),
    .bcast_count(bcast_count),
    .bcast_tag  (bcast_tag),
    .credit_mma (credit_mma[3]),
    .credit_load(credit_load[3]),
    .done_valid (done_valid[3]),
    .done_kind  (done_kind[3]),
    .done_tag   (done_tag[3 * TAG_WIDTH +: TAG_WIDTH]),
    .error_flags(quadrant_error_flags[3]),
    .error_clear(quadrant_error_clear[3]),
    .tc_rd_valid(rd_valid[3]),
    .tc_rd_last (rd_last[3]),
    .tc_rd_data (rd_data[3]),
    .tc_rd_ready(rd_ready[3]),
    .tc_wb_valid(wb_valid[3]),
    .tc_wb_last (wb_last[3]),
    .tc_wb_data (wb_data[3]),
    .tc_wb_ready(wb_ready[3]),
    .rf_ld_valid(ld_valid[3]),
    .rf_ld_last (ld_last[3]),
    .rf_ld_tag  (ld_tag[3]),
    .rf_ld_data (ld_data[3]),
    .rf_ld_ready(ld_ready[3])
  );

endmodule
