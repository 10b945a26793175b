// Pending bits that order reads of a column behind its outstanding write-back.
module tmem_quadrant_pending
  import tmem_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic       set_valid,
  input  logic [7:0] set_column,
  input  logic       clear_valid,
  input  logic [7:0] clear_column,

  // READ SEQUENCER
  input  logic [7:0] read_column,        // column presented this cycle
  input  logic [7:0] read_next_first,    // first column of the range that follows
  input  logic       read_step,          // column passed, the walk moves to the next column
  input  logic       read_jump,          // last column passed, the walk moves to read_next_first
  output logic       read_pending,       // pending bit of the column presented this cycle

  // LOAD SEQUENCER
  input  logic [7:0] load_column,
  input  logic [7:0] load_next_first,
  input  logic       load_step,
  input  logic       load_jump,
  output logic       load_pending,

  // BROADCAST
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0] bcast_column,       // only its granule is checked
  /* verilator lint_on UNUSEDSIGNAL */
  output logic       bcast_pending       // some column of that granule may be pending
);

  localparam int GRANULE_COLUMNS = COLUMNS / GRANULES;
  localparam int GRANULE_BITS = $clog2(GRANULES);

  logic [COLUMNS-1:0] pending;
  logic [COLUMNS-1:0] set_mask;
  logic [COLUMNS-1:0] clear_mask;

  always_comb begin
    set_mask = '0;
    clear_mask = '0;
    set_mask[set_column] = set_valid;
    clear_mask[clear_column] = clear_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= (pending & ~clear_mask) | set_mask;
    end
  end

  // SEQUENCER LOOKAHEAD
  // A sequencer's slot request, the grant and the bank address follow each
  // other in one cycle, so the request starts from a registered answer. Each
  // cycle the bits of the three columns that the walk can present next (the
  // same column, the one after it and the first of the next range) are looked
  // up from registers, this cycle's set and clear are forwarded into them,
  // and the late step and jump pick one.
  logic [1:0][7:0] walk_column;
  logic [1:0][7:0] walk_next_first;
  logic [1:0]      walk_step;
  logic [1:0]      walk_jump;
  logic [1:0]      walk_pending;

  assign walk_column = {load_column, read_column};
  assign walk_next_first = {load_next_first, read_next_first};
  assign walk_step = {load_step, read_step};
  assign walk_jump = {load_jump, read_jump};

  for (genvar walk = 0; walk < 2; walk++) begin : g_walk
    logic [2:0][7:0] candidate;
    logic [2:0]      candidate_pending;

    assign candidate[0] = walk_column[walk];
    assign candidate[1] = walk_column[walk] + 8'd1;
    assign candidate[2] = walk_next_first[walk];

    // The set wins over a clear of the same column, as in the bits themselves.
    for (genvar k = 0; k < 3; k++) begin : g_candidate
      logic cleared;
      logic marked;

      assign cleared = clear_valid && clear_column == candidate[k];
      assign marked = set_valid && set_column == candidate[k];
      assign candidate_pending[k] = (pending[candidate[k]] && !cleared) || marked;
    end

    always_ff @(posedge clk) begin
      if (walk_jump[walk]) begin
        walk_pending[walk] <= candidate_pending[2];
      end else if (walk_step[walk]) begin
        walk_pending[walk] <= candidate_pending[1];
      end else begin
        walk_pending[walk] <= candidate_pending[0];
      end
    end
  end

  assign read_pending = walk_pending[0];
  assign load_pending = walk_pending[1];

  // GRANULE SUMMARY
  // An idle sequencer takes a broadcast column in the cycle it arrives, with
  // no time for a lookup. The broadcast is checked instead against one
  // registered bit per granule, which takes this cycle's set and sees a clear
  // a cycle late. A broadcast that finds its granule busy is loaded into the
  // sequencer and checked exactly in the next cycle.
  logic [GRANULES-1:0] granule_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granule_pending <= '0;
    end else begin
      for (int granule = 0; granule < GRANULES; granule++) begin
        granule_pending[granule] <= |pending[granule*GRANULE_COLUMNS+:GRANULE_COLUMNS]
                                 || (set_valid && set_column[7-:GRANULE_BITS] == GRANULE_BITS'(granule));
      end
    end
  end

  assign bcast_pending = granule_pending[bcast_column[7-:GRANULE_BITS]];

endmodule
