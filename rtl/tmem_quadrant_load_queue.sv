// Load range queue with the register-load sequencer.
module tmem_quadrant_load_queue
  import tmem_pkg::*;
#(
  localparam int INDEX_BITS = $clog2(LOAD_QUEUE_DEPTH)
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // BROADCAST INPUT REGISTER
  input  logic                   bcast_load,
  input  logic [7:0]             bcast_first,
  input  logic [7:0]             bcast_last,
  input  logic [TAG_WIDTH-1:0]   bcast_tag,
  input  logic                   bcast_pending,

  // LOAD SEQUENCER
  output logic [7:0]             load_next_first,
  input  logic                   load_pending,    // pending bit of load_column, registered
  input  logic                   load_entry_free,
  output logic                   load_request,
  input  logic                   load_grant,
  output logic [7:0]             load_column,
  output logic                   load_final,
  output logic [TAG_WIDTH-1:0]   load_tag,

  // DONE
  output logic                   load_finish
);

  logic [LOAD_QUEUE_DEPTH-1:0][7:0]           entry_first;
  logic [LOAD_QUEUE_DEPTH-1:0][7:0]           entry_last;
  logic [LOAD_QUEUE_DEPTH-1:0][TAG_WIDTH-1:0] entry_tag;
  logic [INDEX_BITS:0]                        write_pointer;
  logic [INDEX_BITS:0]                        load_pointer;
  logic [INDEX_BITS-1:0]                      write_index;
  logic [INDEX_BITS-1:0]                      load_index;
  logic [INDEX_BITS-1:0]                      load_next_index;

  assign write_index = write_pointer[INDEX_BITS-1:0];
  assign load_index = load_pointer[INDEX_BITS-1:0];
  assign load_next_index = load_index + 1'b1;

  always_ff @(posedge clk) begin
    if (bcast_load) begin
      entry_first[write_index] <= bcast_first;
      entry_last[write_index] <= bcast_last;
      entry_tag[write_index] <= bcast_tag;
    end
  end

  // SEQUENCER
  // As for MMAs, an idle sequencer takes its first column straight from the
  // broadcast input register.
  logic       load_loaded;
  logic [7:0] load_position;
  logic       walk_valid;
  logic       walk_blocked;
  logic [7:0] walk_last;
  logic       load_next_queued;

  assign walk_valid = load_loaded || bcast_load;
  assign load_column = load_loaded ? load_position : bcast_first;
  assign walk_last = load_loaded ? entry_last[load_index] : bcast_last;
  assign load_tag = load_loaded ? entry_tag[load_index] : bcast_tag;
  assign walk_blocked = load_loaded ? load_pending : bcast_pending;

  assign load_request = walk_valid && !walk_blocked && load_entry_free;
  assign load_final = load_column == walk_last;
  assign load_finish = load_grant && load_final;
  assign load_next_queued = (load_pointer + 1'b1) != write_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      load_pointer <= '0;
      load_loaded <= 1'b0;
    end else begin
      if (bcast_load) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (load_finish) begin
        load_pointer <= load_pointer + 1'b1;
        load_loaded <= load_loaded && (load_next_queued || bcast_load);
      end else if (walk_valid) begin
        load_loaded <= 1'b1;
      end
    end
  end

  assign load_next_first = load_next_queued ? entry_first[load_next_index] : bcast_first;

  always_ff @(posedge clk) begin
    if (load_finish) begin
      load_position <= load_next_first;
    end else if (load_grant) begin
      load_position <= load_column + 8'd1;
    end else if (!load_loaded) begin
      load_position <= bcast_first;
    end
  end

endmodule
