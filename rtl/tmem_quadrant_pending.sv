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

  // LOOKUPS
  input  logic [7:0] read_column,
  input  logic [7:0] load_column,
  input  logic [7:0] bcast_column,
  output logic       read_pending,
  output logic       load_pending,
  output logic       bcast_pending
);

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

  // The three lookups run side by side so that a broadcast column is checked
  // without waiting for the sequencers' column select.
  assign read_pending = pending[read_column];
  assign load_pending = pending[load_column];
  assign bcast_pending = pending[bcast_column];

endmodule
