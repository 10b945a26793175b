// Descriptor queue in three register files, with a direct path to decode while it is empty.
module tmem_issue_queue
  import tmem_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // FROM THE TOP'S PORT REGISTER
  input  logic                  desc_valid,
  input  logic [DESC_WIDTH-1:0] desc_data,
  output logic                  desc_ready,
  output logic [6:0]            queued_count,
  output logic                  queue_empty,

  // DECODE
  output logic                  decode_valid,
  output logic [DESC_WIDTH-1:0] decode_data,
  input  logic                  decode_taken_clear,     // taken if the range overlaps nothing
  input  logic                  decode_taken_overlap,   // taken if it overlaps
  input  logic [INFLIGHT_DEPTH-1:0] decode_hits         // late
);

  localparam int WORDS = DESC_WIDTH / 64;
  localparam int ADDRESS_WIDTH = $clog2(DESC_QUEUE_DEPTH);
  localparam int COUNT_WIDTH = ADDRESS_WIDTH + 1;
  localparam int FRONT_DEPTH = 3;
  localparam int READY_LIMIT = DESC_QUEUE_DEPTH - 3;   // see READY below

  logic [ADDRESS_WIDTH-1:0] write_pointer;
  logic [ADDRESS_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   stored_count;       // descriptors in the register files
  logic [COUNT_WIDTH-1:0]   stored_count_next;
  logic                     read_pending;       // register file output is valid this cycle
  logic                     older_waiting;
  logic                     write_enable;
  logic                     read_issue;
  logic [DESC_WIDTH-1:0]    read_data;

  logic [FRONT_DEPTH-1:0]   front_valid;
  logic                     word_from_port;     // equals ~front_valid[0]
  logic [DESC_WIDTH-1:0]    front_data [FRONT_DEPTH];
  logic [FRONT_DEPTH-1:0]   taken_shifted;
  logic [FRONT_DEPTH-1:0]   taken_insert;
  logic [FRONT_DEPTH-1:0]   kept_insert;
  logic [FRONT_DEPTH-1:0]   taken_valid;
  logic [FRONT_DEPTH-1:0]   kept_valid;
  logic [FRONT_DEPTH-1:0]   taken_load;
  logic [FRONT_DEPTH-1:0]   kept_load;
  logic [DESC_WIDTH-1:0]    push_data;
  logic                     decode_overlap;
  logic                     decode_taken;

  // Synthesis sees every module input as early, so these are kept as nets to
  // leave the late overlap as the last select into the registers.
  (* keep *) logic [FRONT_DEPTH-1:0] valid_if_clear;
  (* keep *) logic [FRONT_DEPTH-1:0] valid_if_overlap;
  (* keep *) logic [FRONT_DEPTH-1:0] load_if_clear;
  (* keep *) logic [FRONT_DEPTH-1:0] load_if_overlap;

  // DECODE SOURCE
  // The instruction fields that decide issue take their select from a copy
  // of ~front_valid[0], which keeps the wide descriptor select off the
  // cycle's longest path. Its inverted sense keeps synthesis from merging
  // the two registers.
  assign older_waiting = front_valid[0] | read_pending | (stored_count != '0);
  assign decode_valid = front_valid[0] | (desc_valid & ~older_waiting);
  assign decode_data[31:0] = word_from_port ? desc_data[31:0] : front_data[0][31:0];
  assign decode_data[DESC_WIDTH-1:32] = front_valid[0] ? front_data[0][DESC_WIDTH-1:32] : desc_data[DESC_WIDTH-1:32];

  // STORAGE
  assign write_enable = desc_valid & older_waiting;
  assign read_issue = (stored_count != '0) & ~front_valid[2] & ~(front_valid[1] & read_pending);

  for (genvar word = 0; word < WORDS; word++) begin : g_word
    tmem_regfile u_regfile (
      .clk          (clk),
      .write_enable (write_enable),
      .write_address(write_pointer),
      .write_data   (desc_data[64*word +: 64]),
      .read_enable  (read_issue),
      .read_address (read_pointer),
      .read_data    (read_data[64*word +: 64])
    );
  end

  // READY
  // The top registers desc_ready once more and captures the pin's transfer
  // in its port register, so two descriptors can still arrive after ready
  // falls. Ready stays high only while those two and one more would fit.
  assign stored_count_next = stored_count + COUNT_WIDTH'(write_enable) - COUNT_WIDTH'(read_issue);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored_count <= '0;
      read_pending <= 1'b0;
      desc_ready <= 1'b1;
    end else begin
      if (write_enable) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 1'b1;
      end
      stored_count <= stored_count_next;
      read_pending <= read_issue;
      desc_ready <= stored_count_next <= COUNT_WIDTH'(READY_LIMIT);
    end
  end

  // FRONT REGISTERS
  // Position 0 is the bypass register that decode reads. It is loaded from
  // the port register only when decode stalls with nothing older waiting.
  // Three positions let the register files stream one descriptor a cycle,
  // since a read is issued before it is known whether decode takes one.
  // The next state is formed for both outcomes of decode and of the overlap
  // check, and the late overlap only selects.
  function automatic logic [FRONT_DEPTH-1:0] lowest_empty(logic [FRONT_DEPTH-1:0] valid);
    return ~valid & {valid[FRONT_DEPTH-2:0], 1'b1};
  endfunction

  assign push_data = read_pending ? read_data : desc_data;

  assign taken_shifted = front_valid[0] ? {1'b0, front_valid[FRONT_DEPTH-1:1]} : front_valid;
  assign taken_insert = read_pending ? lowest_empty(taken_shifted) : '0;
  assign kept_insert = (read_pending | (desc_valid & ~older_waiting)) ? lowest_empty(front_valid) : '0;

  assign taken_valid = taken_shifted | taken_insert;
  assign kept_valid = front_valid | kept_insert;
  assign taken_load = taken_insert | {1'b0, {(FRONT_DEPTH - 1){front_valid[0]}}};
  assign kept_load = kept_insert;

  assign valid_if_clear = decode_taken_clear ? taken_valid : kept_valid;
  assign valid_if_overlap = decode_taken_overlap ? taken_valid : kept_valid;
  assign load_if_clear = decode_taken_clear ? taken_load : kept_load;
  assign load_if_overlap = decode_taken_overlap ? taken_load : kept_load;
  assign decode_overlap = |decode_hits;
  assign decode_taken = decode_overlap ? decode_taken_overlap : decode_taken_clear;

  always_ff @(posedge clk) begin
    if (reset) begin
      front_valid <= '0;
      word_from_port <= 1'b1;
    end else begin
      front_valid <= decode_overlap ? valid_if_overlap : valid_if_clear;
      word_from_port <= decode_overlap ? ~valid_if_overlap[0] : ~valid_if_clear[0];
    end
  end

  for (genvar position = 0; position < FRONT_DEPTH; position++) begin : g_front
    logic                  position_clk;
    logic [DESC_WIDTH-1:0] stored;

    // New data goes to the position at the count or just below it, whether
    // or not decode pops, so the source select comes from registers. A
    // position loaded beyond the new count holds nothing valid.
    if (position == FRONT_DEPTH - 1) begin : g_last
      always_ff @(posedge position_clk) begin
        stored <= push_data;
      end
    end else begin : g_shift
      always_ff @(posedge position_clk) begin
        stored <= front_valid[position+1] ? front_data[position+1] : push_data;
      end
    end

    tmem_clock_gate u_gate (
      .clk        (clk),
      .enable     (decode_overlap ? load_if_overlap[position] : load_if_clear[position]),
      .test_enable(scan_en),
      .gated_clk  (position_clk)
    );

    assign front_data[position] = stored;
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (reset) begin
      queued_count <= '0;
      queue_empty <= 1'b1;
    end else begin
      queued_count <= 7'(stored_count) + 7'(front_valid[0]) + 7'(front_valid[1]) + 7'(front_valid[2]) + 7'(read_pending);
      queue_empty <= ~older_waiting & ~desc_valid;
    end
  end

  // PROTOCOL CHECKS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(write_enable && stored_count == COUNT_WIDTH'(DESC_QUEUE_DEPTH)))
        else $error("descriptor beyond the reserve behind desc_ready");
      assert (!(read_pending && &front_valid && !decode_taken))
        else $error("front registers overrun");
      assert (word_from_port != front_valid[0])
        else $error("instruction select differs from the bypass register");
    end
  end

endmodule
