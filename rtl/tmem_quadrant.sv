// Accumulator quadrant: eight banks of 32 lanes by 256 columns with their column buffers.
module tmem_quadrant
  import tmem_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]                 scan_in,      // chains are stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]                 scan_out,

  // RANGE BROADCAST
  input  logic                       bcast_valid,
  input  logic [1:0]                 bcast_op,
  input  logic [7:0]                 bcast_col,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]                 bcast_count,  // 256 columns wrap to 0 in the low byte, so bit 8 adds nothing
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [TAG_WIDTH-1:0]       bcast_tag,
  output logic                       credit_mma,
  output logic                       credit_load,

  // DONE AND ERRORS
  output logic                       done_valid,
  output logic                       done_kind,
  output logic [TAG_WIDTH-1:0]       done_tag,
  output logic [QUADRANT_ERRORS-1:0] error_flags,
  input  logic [QUADRANT_ERRORS-1:0] error_clear,

  // TENSOR-CORE READS
  output logic                       tc_rd_valid,
  output logic                       tc_rd_last,
  output logic [BEAT_WIDTH-1:0]      tc_rd_data,
  input  logic                       tc_rd_ready,

  // TENSOR-CORE WRITE-BACK
  input  logic                       tc_wb_valid,
  input  logic                       tc_wb_last,
  input  logic [BEAT_WIDTH-1:0]      tc_wb_data,
  output logic                       tc_wb_ready,

  // REGISTER-FILE LOADS
  output logic                       rf_ld_valid,
  output logic                       rf_ld_last,
  output logic [TAG_WIDTH-1:0]       rf_ld_tag,
  output logic [BEAT_WIDTH-1:0]      rf_ld_data,
  input  logic                       rf_ld_ready
);

  localparam int INDEX_BITS = $clog2(MMA_QUEUE_DEPTH);
  localparam int SLOT_READ = 0;
  localparam int SLOT_WRITE = 1;
  localparam int SLOT_LOAD = 2;

  assign scan_out = '0;

  // BOUNDARY REGISTERS
  logic                 reset_n;
  logic                 bcast_valid_q;
  logic [1:0]           bcast_op_q;
  logic [7:0]           bcast_col_q;
  logic [7:0]           bcast_count_q;
  logic [TAG_WIDTH-1:0] bcast_tag_q;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bcast_valid_q <= 1'b0;
    end else begin
      bcast_valid_q <= bcast_valid;
    end
  end

  always_ff @(posedge clk) begin
    bcast_op_q <= bcast_op;
    bcast_col_q <= bcast_col;
    bcast_count_q <= bcast_count[7:0];
    bcast_tag_q <= bcast_tag;
  end

  // BROADCAST DECODE
  logic       bcast_mma;
  logic       bcast_load;
  logic       bcast_accumulate;
  logic [7:0] bcast_last;
  logic       bcast_pending;

  assign bcast_mma = bcast_valid_q && (bcast_op_q == BCAST_MMA || bcast_op_q == BCAST_MMA_ACCUMULATE);
  assign bcast_load = bcast_valid_q && bcast_op_q == BCAST_LOAD;
  assign bcast_accumulate = bcast_op_q == BCAST_MMA_ACCUMULATE;
  assign bcast_last = bcast_col_q + bcast_count_q - 8'd1;

  // PENDING BITS
  logic                 read_pending;
  logic                 load_pending;
  logic [7:0]           read_column;
  logic [7:0]           read_next_first;
  logic                 read_step;
  logic                 read_jump;
  logic [7:0]           load_column;
  logic [7:0]           load_next_first;
  logic                 load_finish;
  logic [2:0]           grant;
  logic                 pending_set;
  logic [7:0]           pending_set_column;
  logic                 flush_clear;
  logic [7:0]           flush_column;
  logic                 write_request;
  logic                 write_clear;
  logic [7:0]           write_column;

  tmem_quadrant_pending u_pending (
    .clk             (clk),
    .rst_n           (reset_n),
    .set_valid       (pending_set),
    .set_column      (pending_set_column),
    .clear_valid     (write_clear || flush_clear),
    .clear_column    (write_request ? write_column : flush_column),
    .read_column     (read_column),
    .read_next_first (read_next_first),
    .read_step       (read_step),
    .read_jump       (read_jump),
    .read_pending    (read_pending),
    .load_column     (load_column),
    .load_next_first (load_next_first),
    .load_step       (grant[SLOT_LOAD]),
    .load_jump       (load_finish),
    .load_pending    (load_pending),
    .bcast_column    (bcast_col_q),
    .bcast_pending   (bcast_pending)
  );

  // MMA QUEUE AND READ SEQUENCER
  logic                          read_entry_free;
  logic [2:0]                    request;
  logic                          read_final;
  logic                          writeback_available;
  logic [INDEX_BITS-1:0]         writeback_entry;
  logic [7:0]                    writeback_first;
  logic [7:0]                    writeback_last;
  logic                          writeback_finish;
  logic                          writeback_early;
  logic [8:0]                    writeback_flush_from;
  logic [1:0][INDEX_BITS-1:0]    check_entry;
  logic [1:0][7:0]               check_column;
  logic [1:0]                    check_passed;
  logic [1:0]                    check_owned;
  logic                          load_done;
  logic                          mma_done;
  logic [TAG_WIDTH-1:0]          mma_done_tag;

  tmem_quadrant_mma_queue u_mma_queue (
    .clk                  (clk),
    .rst_n                (reset_n),
    .bcast_mma            (bcast_mma),
    .bcast_accumulate     (bcast_accumulate),
    .bcast_first          (bcast_col_q),
    .bcast_last           (bcast_last),
    .bcast_tag            (bcast_tag_q),
    .bcast_pending        (bcast_pending),
    .read_next_first      (read_next_first),
    .read_step            (read_step),
    .read_jump            (read_jump),
    .read_pending         (read_pending),
    .read_entry_free      (read_entry_free),
    .read_request         (request[SLOT_READ]),
    .read_grant           (grant[SLOT_READ]),
    .read_column          (read_column),
    .read_final           (read_final),
    .pending_set          (pending_set),
    .pending_set_column   (pending_set_column),
    .writeback_available  (writeback_available),
    .writeback_entry      (writeback_entry),
    .writeback_first      (writeback_first),
    .writeback_last       (writeback_last),
    .writeback_finish     (writeback_finish),
    .writeback_early      (writeback_early),
    .writeback_flush_from (writeback_flush_from),
    .check_entry          (check_entry),
    .check_column         (check_column),
    .check_passed         (check_passed),
    .check_owned          (check_owned),
    .clear_busy           (write_request),
    .flush_clear          (flush_clear),
    .flush_column         (flush_column),
    .done_blocked         (load_done),
    .done_fire            (mma_done),
    .done_tag             (mma_done_tag)
  );

  // LOAD QUEUE AND SEQUENCER
  logic                 load_entry_free;
  logic                 load_final;
  logic [TAG_WIDTH-1:0] load_tag;

  tmem_quadrant_load_queue u_load_queue (
    .clk             (clk),
    .rst_n           (reset_n),
    .bcast_load      (bcast_load),
    .bcast_first     (bcast_col_q),
    .bcast_last      (bcast_last),
    .bcast_tag       (bcast_tag_q),
    .bcast_pending   (bcast_pending),
    .load_next_first (load_next_first),
    .load_pending    (load_pending),
    .load_entry_free (load_entry_free),
    .load_request    (request[SLOT_LOAD]),
    .load_grant      (grant[SLOT_LOAD]),
    .load_column     (load_column),
    .load_final      (load_final),
    .load_tag        (load_tag),
    .load_finish     (load_finish)
  );

  // WRITE-BACK SEQUENCER
  logic [2*BEATS-1:0] gather_enable;
  logic               write_entry;
  logic               tc_wb_ready_q;
  logic               error_early;
  logic               error_late;
  logic               error_stray;

  tmem_quadrant_writeback u_writeback (
    .clk           (clk),
    .rst_n         (reset_n),
    .tc_wb_valid   (tc_wb_valid),
    .tc_wb_last    (tc_wb_last),
    .tc_wb_ready   (tc_wb_ready_q),
    .mma_available (writeback_available),
    .mma_entry     (writeback_entry),
    .mma_first     (writeback_first),
    .mma_last      (writeback_last),
    .finish        (writeback_finish),
    .finish_early  (writeback_early),
    .flush_from    (writeback_flush_from),
    .check_entry   (check_entry),
    .check_column  (check_column),
    .check_passed  (check_passed),
    .check_owned   (check_owned),
    .gather_enable (gather_enable),
    .write_request (write_request),
    .write_grant   (grant[SLOT_WRITE]),
    .write_entry   (write_entry),
    .write_column  (write_column),
    .write_clear   (write_clear),
    .error_early   (error_early),
    .error_late    (error_late),
    .error_stray   (error_stray)
  );

  assign request[SLOT_WRITE] = write_request;

  // BANK SLOT ARBITER
  logic       bank_enable;
  logic       bank_write;
  logic [7:0] bank_address;

  tmem_quadrant_arbiter u_arbiter (
    .clk     (clk),
    .rst_n   (reset_n),
    .request (request),
    .grant   (grant)
  );

  assign bank_enable = |grant;
  assign bank_write = grant[SLOT_WRITE];
  assign bank_address = ({8{grant[SLOT_READ]}} & read_column)
                      | ({8{grant[SLOT_WRITE]}} & write_column)
                      | ({8{grant[SLOT_LOAD]}} & load_column);

  // OUTGOING STREAMS
  logic [1:0]            read_capture;
  logic                  read_entry;
  logic [1:0]            read_beat;
  logic [BEAT_WIDTH-1:0] read_beat_data;
  logic                  tc_rd_valid_q;
  logic [TAG_WIDTH-1:0]  read_tag_unused;
  logic [1:0]            load_capture;
  logic                  load_entry;
  logic [1:0]            load_beat;
  logic [BEAT_WIDTH-1:0] load_beat_data;
  logic                  rf_ld_valid_q;

  tmem_quadrant_stream u_read_stream (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .read_grant   (grant[SLOT_READ]),
    .read_final   (read_final),
    .read_tag     ('0),
    .entry_free   (read_entry_free),
    .capture      (read_capture),
    .select_entry (read_entry),
    .select_beat  (read_beat),
    .beat_data    (read_beat_data),
    .out_valid    (tc_rd_valid_q),
    .out_last     (tc_rd_last),
    .out_tag      (read_tag_unused),
    .out_data     (tc_rd_data),
    .out_ready    (tc_rd_ready)
  );

  tmem_quadrant_stream u_load_stream (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .read_grant   (grant[SLOT_LOAD]),
    .read_final   (load_final),
    .read_tag     (load_tag),
    .entry_free   (load_entry_free),
    .capture      (load_capture),
    .select_entry (load_entry),
    .select_beat  (load_beat),
    .beat_data    (load_beat_data),
    .out_valid    (rf_ld_valid_q),
    .out_last     (rf_ld_last),
    .out_tag      (rf_ld_tag),
    .out_data     (rf_ld_data),
    .out_ready    (rf_ld_ready)
  );

  // DONE REPORTS
  // A finished load is registered first and then has the done slot to itself.
  // An MMA done waits at the head of its queue for a cycle without one.
  logic                 load_done_q;
  logic [TAG_WIDTH-1:0] load_done_tag_q;
  logic                 done_valid_q;
  logic                 credit_mma_q;
  logic                 credit_load_q;

  assign load_done = load_done_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      load_done_q <= 1'b0;
      done_valid_q <= 1'b0;
      done_kind <= DONE_MMA;
      done_tag <= '0;
      credit_mma_q <= 1'b0;
      credit_load_q <= 1'b0;
    end else begin
      load_done_q <= load_finish;
      done_valid_q <= load_done_q || mma_done;
      credit_load_q <= load_done_q;
      credit_mma_q <= mma_done;
      if (load_done_q) begin
        done_kind <= DONE_LOAD;
        done_tag <= load_done_tag_q;
      end else if (mma_done) begin
        done_kind <= DONE_MMA;
        done_tag <= mma_done_tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    load_done_tag_q <= load_tag;
  end

  // ERROR FLAGS
  logic [QUADRANT_ERRORS-1:0] error_set;

  always_comb begin
    error_set = '0;
    error_set[ERR_EARLY_LAST] = error_early;
    error_set[ERR_LATE_LAST] = error_late;
    error_set[ERR_STRAY_WRITEBACK] = error_stray;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      error_flags <= '0;
    end else begin
      error_flags <= (error_flags & ~error_clear) | error_set;
    end
  end

  // Valid, ready and pulse outputs are also held low by the boundary reset
  // register, so nothing leaves in the first cycle of a reset.
  assign tc_rd_valid = tc_rd_valid_q && reset_n;
  assign rf_ld_valid = rf_ld_valid_q && reset_n;
  assign tc_wb_ready = tc_wb_ready_q && reset_n;
  assign done_valid = done_valid_q && reset_n;
  assign credit_mma = credit_mma_q && reset_n;
  assign credit_load = credit_load_q && reset_n;

  // BANKS
  logic [BANKS-1:0][BANK_WIDTH-1:0] bank_read_data;
  logic [BANKS-1:0][BANK_WIDTH-1:0] bank_write_data;

  tmem_sram_bank u_bank0 (
    .clk        (clk),
    .enable     (bank_enable),
    .write      (bank_write),
    .address    (bank_address),
    .write_data (bank_write_data[0]),
    .read_data  (bank_read_data[0])
  );

  tmem_sram_bank u_bank1 (
    .clk        (clk),
    .enable     (bank_enable),
    .write      (bank_write),
    .address    (bank_address),
    .write_data (bank_write_data[1]),
    .read_data  (bank_read_data[1])
  );

  tmem_sram_bank u_bank2 (
    .clk        (clk),
    .enable     (bank_enable),
    .write      (bank_write),
    .address    (bank_address),
    .write_data (bank_write_data[2]),
    .read_data  (bank_read_data[2])
  );

  tmem_sram_bank u_bank3 (
    .clk        (clk),
    .enable     (bank_enable),
    .write      (bank_write),
    .address    (bank_address),
    .write_data (bank_write_data[3]),
    .read_data  (bank_read_data[3])
  );

  tmem_sram_bank u_bank4 (
    .clk        (clk),
    .enable     (bank_enable),
    .write      (bank_write),
    .address    (bank_address),
    .write_data (bank_write_data[4]),
    .read_data  (bank_read_data[4])
  );

  tmem_sram_bank u_bank5 (
    .clk        (clk),
    .enable     (bank_enable),
    .write      (bank_write),
    .address    (bank_address),
    .write_data (bank_write_data[5]),
    .read_data  (bank_read_data[5])
  );

  tmem_sram_bank u_bank6 (
    .clk        (clk),
    .enable     (bank_enable),
    .write      (bank_write),
    .address    (bank_address),
    .write_data (bank_write_data[6]),
    .read_data  (bank_read_data[6])
  );

  tmem_sram_bank u_bank7 (
    .clk        (clk),
    .enable     (bank_enable),
    .write      (bank_write),
    .address    (bank_address),
    .write_data (bank_write_data[7]),
    .read_data  (bank_read_data[7])
  );

  // SLICES

  tmem_quadrant_slice u_slice0 (
    .clk             (clk),
    .scan_en         (scan_en),
    .bank_read_data  (bank_read_data[0]),
    .bank_write_data (bank_write_data[0]),
    .read_capture    (read_capture),
    .read_entry      (read_entry),
    .read_beat       (read_beat),
    .read_data       (read_beat_data[32*0+:32]),
    .load_capture    (load_capture),
    .load_entry      (load_entry),
    .load_beat       (load_beat),
    .load_data       (load_beat_data[32*0+:32]),
    .gather_enable   (gather_enable),
    .gather_data     (tc_wb_data[32*0+:32]),
    .write_entry     (write_entry)
  );

  tmem_quadrant_slice u_slice1 (
    .clk             (clk),
    .scan_en         (scan_en),
    .bank_read_data  (bank_read_data[1]),
    .bank_write_data (bank_write_data[1]),
    .read_capture    (read_capture),
    .read_entry      (read_entry),
    .read_beat       (read_beat),
    .read_data       (read_beat_data[32*1+:32]),
    .load_capture    (load_capture),
    .load_entry      (load_entry),
    .load_beat       (load_beat),
    .load_data       (load_beat_data[32*1+:32]),
    .gather_enable   (gather_enable),
    .gather_data     (tc_wb_data[32*1+:32]),
    .write_entry     (write_entry)
  );

  tmem_quadrant_slice u_slice2 (
    .clk             (clk),
    .scan_en         (scan_en),
    .bank_read_data  (bank_read_data[2]),
    .bank_write_data (bank_write_data[2]),
    .read_capture    (read_capture),
    .read_entry      (read_entry),
    .read_beat       (read_beat),
    .read_data       (read_beat_data[32*2+:32]),
    .load_capture    (load_capture),
    .load_entry      (load_entry),
    .load_beat       (load_beat),
    .load_data       (load_beat_data[32*2+:32]),
    .gather_enable   (gather_enable),
    .gather_data     (tc_wb_data[32*2+:32]),
    .write_entry     (write_entry)
  );

  tmem_quadrant_slice u_slice3 (
    .clk             (clk),
    .scan_en         (scan_en),
    .bank_read_data  (bank_read_data[3]),
    .bank_write_data (bank_write_data[3]),
    .read_capture    (read_capture),
    .read_entry      (read_entry),
    .read_beat       (read_beat),
    .read_data       (read_beat_data[32*3+:32]),
    .load_capture    (load_capture),
    .load_entry      (load_entry),
    .load_beat       (load_beat),
    .load_data       (load_beat_data[32*3+:32]),
    .gather_enable   (gather_enable),
    .gather_data     (tc_wb_data[32*3+:32]),
    .write_entry     (write_entry)
  );

  tmem_quadrant_slice u_slice4 (
    .clk             (clk),
    .scan_en         (scan_en),
    .bank_read_data  (bank_read_data[4]),
    .bank_write_data (bank_write_data[4]),
    .read_capture    (read_capture),
    .read_entry      (read_entry),
    .read_beat       (read_beat),
    .read_data       (read_beat_data[32*4+:32]),
    .load_capture    (load_capture),
    .load_entry      (load_entry),
    .load_beat       (load_beat),
    .load_data       (load_beat_data[32*4+:32]),
    .gather_enable   (gather_enable),
    .gather_data     (tc_wb_data[32*4+:32]),
    .write_entry     (write_entry)
  );

  tmem_quadrant_slice u_slice5 (
    .clk             (clk),
    .scan_en         (scan_en),
    .bank_read_data  (bank_read_data[5]),
    .bank_write_data (bank_write_data[5]),
    .read_capture    (read_capture),
    .read_entry      (read_entry),
    .read_beat       (read_beat),
    .read_data       (read_beat_data[32*5+:32]),
    .load_capture    (load_capture),
    .load_entry      (load_entry),
    .load_beat       (load_beat),
    .load_data       (load_beat_data[32*5+:32]),
    .gather_enable   (gather_enable),
    .gather_data     (tc_wb_data[32*5+:32]),
    .write_entry     (write_entry)
  );

  tmem_quadrant_slice u_slice6 (
    .clk             (clk),
    .scan_en         (scan_en),
    .bank_read_data  (bank_read_data[6]),
    .bank_write_data (bank_write_data[6]),
    .read_capture    (read_capture),
    .read_entry      (read_entry),
    .read_beat       (read_beat),
    .read_data       (read_beat_data[32*6+:32]),
    .load_capture    (load_capture),
    .load_entry      (load_entry),
    .load_beat       (load_beat),
    .load_data       (load_beat_data[32*6+:32]),
    .gather_enable   (gather_enable),
    .gather_data     (tc_wb_data[32*6+:32]),
    .write_entry     (write_entry)
  );

  tmem_quadrant_slice u_slice7 (
    .clk             (clk),
    .scan_en         (scan_en),
    .bank_read_data  (bank_read_data[7]),
    .bank_write_data (bank_write_data[7]),
    .read_capture    (read_capture),
    .read_entry      (read_entry),
    .read_beat       (read_beat),
    .read_data       (read_beat_data[32*7+:32]),
    .load_capture    (load_capture),
    .load_entry      (load_entry),
    .load_beat       (load_beat),
    .load_data       (load_beat_data[32*7+:32]),
    .gather_enable   (gather_enable),
    .gather_data     (tc_wb_data[32*7+:32]),
    .write_entry     (write_entry)
  );

endmodule
