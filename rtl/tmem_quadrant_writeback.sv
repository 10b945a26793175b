// Write-back sequencer: beat gathering, admission on tc_wb_ready and bank writes.
module tmem_quadrant_writeback
  import tmem_pkg::*;
#(
  localparam int INDEX_BITS = $clog2(MMA_QUEUE_DEPTH)
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // PORT
  input  logic                        tc_wb_valid,
  input  logic                        tc_wb_last,
  output logic                        tc_wb_ready,

  // MMA AT THE WRITE-BACK POINTER
  input  logic                        mma_available,
  input  logic [INDEX_BITS-1:0]       mma_entry,
  input  logic [7:0]                  mma_first,
  input  logic [7:0]                  mma_last,
  output logic                        finish,
  output logic                        finish_early,
  output logic [8:0]                  flush_from,

  // ORDER CHECKS
  output logic [1:0][INDEX_BITS-1:0]  check_entry,
  output logic [1:0][7:0]             check_column,
  input  logic [1:0]                  check_passed,
  input  logic [1:0]                  check_owned,

  // SLICES AND BANKS
  output logic [2*BEATS-1:0]          gather_enable,
  output logic                        write_request,
  input  logic                        write_grant,
  output logic                        write_entry,
  output logic [7:0]                  write_column,
  output logic                        write_clear,

  // ERRORS
  output logic                        error_early,
  output logic                        error_late,
  output logic                        error_stray
);

  // GATHER STATE
  logic                      column_loaded;
  logic [7:0]                column_position;
  logic [1:0]                beat;
  logic                      dropping;           // late last, beats dropped up to last
  logic                      gather_entry;

  // WRITE-BACK ENTRIES
  logic [1:0]                entry_full;
  logic [1:0]                entry_passed;
  logic [1:0]                entry_owned;

  logic [7:0]                column;
  logic                      accept;
  logic                      column_done;
  logic                      range_done;

  assign column = column_loaded ? column_position : mma_first;
  assign accept = tc_wb_valid && !dropping && mma_available;
  assign column_done = beat == 2'd3;
  assign range_done = column == mma_last;

  always_comb begin
    gather_enable = '0;
    gather_enable[{gather_entry, beat}] = accept;
  end

  // A last on beat 3 of an earlier column leaves that column complete, and a
  // last inside a column drops the partial column.
  always_comb begin
    finish = 1'b0;
    finish_early = 1'b0;
    flush_from = {1'b0, column};
    if (accept) begin
      if (column_done && range_done) begin
        finish = 1'b1;
      end else if (tc_wb_last) begin
        finish = 1'b1;
        finish_early = 1'b1;
        if (column_done) begin
          flush_from = {1'b0, column} + 9'd1;
        end
      end
    end
  end

  assign error_early = finish_early;
  assign error_late = accept && column_done && range_done && !tc_wb_last;
  assign error_stray = tc_wb_valid && !dropping && !mma_available;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_loaded <= 1'b0;
      beat <= '0;
      dropping <= 1'b0;
      gather_entry <= 1'b0;
    end else begin
      if (tc_wb_valid && dropping && tc_wb_last) begin
        dropping <= 1'b0;
      end
      if (error_late) begin
        dropping <= 1'b1;
      end
      if (accept) begin
        if (finish) begin
          column_loaded <= 1'b0;
          beat <= '0;
        end else begin
          column_loaded <= 1'b1;
          beat <= beat + 2'd1;
        end
        if (column_done) begin
          gather_entry <= !gather_entry;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept && column_done && !finish) begin
      column_position <= column + 8'd1;
    end else if (accept && !finish) begin
      column_position <= column;
    end
  end

  // ENTRY STATE
  // The order checks are sampled into sticky flags, because the MMA's queue
  // entry can be reused soon after its done while a column still waits here.
  logic [1:0][INDEX_BITS-1:0] entry_mma;
  logic [1:0][7:0]            entry_column;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_full <= '0;
      entry_passed <= '0;
      entry_owned <= '0;
      write_entry <= 1'b0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (entry_full[slot] && !entry_passed[slot] && check_passed[slot]) begin
          entry_passed[slot] <= 1'b1;
          entry_owned[slot] <= check_owned[slot];
        end
      end
      if (write_grant) begin
        entry_full[write_entry] <= 1'b0;
        entry_passed[write_entry] <= 1'b0;
        entry_owned[write_entry] <= 1'b0;
        write_entry <= !write_entry;
      end
      if (accept && column_done) begin
        entry_full[gather_entry] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept && column_done) begin
      entry_mma[gather_entry] <= mma_entry;
      entry_column[gather_entry] <= column;
    end
  end

  assign check_entry = entry_mma;
  assign check_column = entry_column;
  assign write_request = entry_full[write_entry] && entry_passed[write_entry];
  assign write_column = entry_column[write_entry];
  assign write_clear = write_grant && entry_owned[write_entry];

  // ADMISSION
  // Two beats admitted by earlier ready cycles are still unseen on the way
  // through the top. A full entry that may be written counts as free, since
  // the arbiter grants it within two cycles, before any new beat lands.
  logic       ready_previous;
  logic [3:0] beats_held;
  logic [3:0] beats_allowed;

  assign beats_held = {1'b0, entry_full[0], 2'b00}
                    + {1'b0, entry_full[1], 2'b00}
                    + {2'b00, beat}
                    + {3'b000, tc_wb_valid}
                    + {3'b000, tc_wb_ready}
                    + {3'b000, ready_previous}
                    + 4'd1;
  assign beats_allowed = write_request ? 4'd12 : 4'd8;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tc_wb_ready <= 1'b0;
      ready_previous <= 1'b0;
    end else begin
      tc_wb_ready <= beats_held <= beats_allowed;
      ready_previous <= tc_wb_ready;
    end
  end

endmodule
