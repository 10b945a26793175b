// MMA issue partition: descriptor queue, decode, in-flight table, allocator and barrier commit.
module tmem_issue
  import tmem_pkg::*;
(
  // CLOCK, RESET AND SCAN
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic [3:0]                      scan_in,
  output logic [3:0]                      scan_out,

  // DESCRIPTORS FROM THE TOP'S PORT REGISTER
  input  logic                            desc_valid,
  input  logic [DESC_WIDTH-1:0]           desc_data,
  output logic                            desc_ready,

  // TENSOR-CORE COMMANDS
  output logic                            tc_cmd_valid,
  output logic [DESC_WIDTH-1:0]           tc_cmd_data,
  input  logic                            tc_cmd_ready,

  // BARRIER ARRIVALS AND ALLOCATION RESULTS
  output logic                            bar_valid,
  output logic                            bar_kind,
  output logic [31:0]                     bar_addr,
  output logic [31:0]                     bar_data,
  input  logic                            bar_ready,

  // RANGE BROADCAST, CREDITS AND DONE REPORTS
  output logic [QUADRANTS-1:0]            bcast_valid,
  output logic [1:0]                      bcast_op,
  output logic [7:0]                      bcast_col,
  output logic [8:0]                      bcast_count,
  output logic [TAG_WIDTH-1:0]            bcast_tag,
  input  logic [QUADRANTS-1:0]            credit_mma,
  input  logic [QUADRANTS-1:0]            credit_load,
  input  logic [QUADRANTS-1:0]            done_valid,
  input  logic [QUADRANTS-1:0]            done_kind,
  input  logic [QUADRANTS*TAG_WIDTH-1:0]  done_tag,

  // STATUS AND ERRORS
  output logic [6:0]                      status_queue_count,
  output logic [5:0]                      status_inflight_count,
  output logic [GRANULES-1:0]             status_alloc_map,
  output logic                            status_idle,
  output logic [ISSUE_ERRORS-1:0]         error_flags,
  input  logic [ISSUE_ERRORS-1:0]         error_clear
);

  localparam int COMMIT_DEPTH = 4;             // commits waiting for older MMAs
  localparam int EPOCH_WIDTH = $clog2(COMMIT_DEPTH) + 1;

  logic                          rst_n_boundary;
  logic                          reset;

  // BOUNDARY RESET
  always_ff @(posedge clk) begin
    rst_n_boundary <= rst_n;
  end

  assign reset = ~rst_n_boundary;

  // BOUNDARY REGISTERS
  logic [QUADRANTS-1:0]           credit_mma_returned;
  logic [QUADRANTS-1:0]           credit_load_returned;
  logic [QUADRANTS-1:0]           done_valid_in;
  logic [QUADRANTS-1:0]           done_kind_in;
  logic [QUADRANTS*TAG_WIDTH-1:0] done_tag_in;
  logic [ISSUE_ERRORS-1:0]        error_clear_in;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_mma_returned <= '0;
      credit_load_returned <= '0;
      done_valid_in <= '0;
      error_clear_in <= '0;
    end else begin
      credit_mma_returned <= credit_mma;
      credit_load_returned <= credit_load;
      done_valid_in <= done_valid;
      error_clear_in <= error_clear;
    end
  end

  always_ff @(posedge clk) begin
    done_kind_in <= done_kind;
    done_tag_in <= done_tag;
  end

  // DESCRIPTOR QUEUE
  logic                      queue_ready;
  logic                      queue_empty;
  logic                      decode_valid;
  logic [DESC_WIDTH-1:0]     decode_data;
  logic                      taken_clear;
  logic                      taken_overlap;
  logic [INFLIGHT_DEPTH-1:0] decode_hits;
  logic                      overlap;

  tmem_issue_queue u_queue (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .desc_valid  (desc_valid),
    .desc_data   (desc_data),
    .desc_ready  (queue_ready),
    .queued_count(status_queue_count),
    .queue_empty (queue_empty),
    .decode_valid(decode_valid),
    .decode_data (decode_data),
    .decode_taken_clear  (taken_clear),
    .decode_taken_overlap(taken_overlap),
    .decode_hits         (decode_hits)
  );

  assign desc_ready = queue_ready & rst_n_boundary;

  // DECODE
  logic [3:0]           opcode;
  logic [QUADRANTS-1:0] mask;
  logic [7:0]           column;
  logic [7:0]           count;
  logic                 accumulate;
  logic [TAG_WIDTH-1:0] tag;
  logic [31:0]          address;
  logic [8:0]           range_end;
  logic [8:0]           columns;
  logic [8:0]           load_columns;
  logic [7:0]           last_column;
  logic                 beyond_end;
  logic                 empty_mask;
  logic                 is_mma;
  logic                 is_load;
  logic                 is_alloc;
  logic                 is_free;
  logic                 is_commit;
  logic                 is_unknown;

  assign opcode = decode_data[F_OPCODE_LSB +: 4];
  assign mask = decode_data[F_MASK_LSB +: QUADRANTS];
  assign column = decode_data[F_COLUMN_LSB +: 8];
  assign count = decode_data[F_COUNT_LSB +: 8];
  assign accumulate = decode_data[F_ACCUMULATE];
  assign tag = decode_data[F_TAG_LSB +: TAG_WIDTH];
  assign address = decode_data[F_ADDRESS_LSB +: 32];

  assign is_mma = decode_valid & (opcode == OP_MMA);
  assign is_load = decode_valid & (opcode == OP_LOAD);
  assign is_alloc = decode_valid & (opcode == OP_ALLOC);
  assign is_free = decode_valid & (opcode == OP_FREE);
  assign is_commit = decode_valid & (opcode == OP_COMMIT);
  assign is_unknown = decode_valid & ~((opcode == OP_MMA) | (opcode == OP_LOAD) | (opcode == OP_ALLOC) | (opcode == OP_FREE) | (opcode == OP_COMMIT));

  // RANGE
  // A load that runs past column 255 is clipped there, so it carries
  // 256 minus its first column.
  assign range_end = {1'b0, column} + {1'b0, count};
  assign beyond_end = range_end[8];
  assign empty_mask = mask == '0;
  assign columns = {1'b0, count} + 9'd1;
  assign load_columns = beyond_end ? 9'd256 - {1'b0, column} : columns;
  assign last_column = beyond_end ? 8'hff : range_end[7:0];

  // IN-FLIGHT TABLE
  logic                       entry_free;
  logic                       release_valid;
  logic [QUADRANTS-1:0]       release_mask;
  logic [7:0]                 release_first;
  logic [8:0]                 release_count;
  logic [TAG_WIDTH-1:0]       release_tag;
  logic                       release_fire;
  logic [QUADRANTS-1:0]       mma_track_full;
  logic [QUADRANTS-1:0]       load_track_full;
  logic [2**EPOCH_WIDTH-1:0]  epoch_busy;
  logic [EPOCH_WIDTH-1:0]     commit_epoch;
  logic                       table_empty;
  logic                       mma_legal;
  logic                       load_legal;
  logic                       mma_send;
  logic                       load_send;
  logic                       load_park;

  tmem_issue_table #(
    .EPOCH_WIDTH(EPOCH_WIDTH)
  ) u_table (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .decode_first   (column),
    .decode_count   (count),
    .decode_mask    (mask),
    .decode_load    (is_load),
    .decode_hits    (decode_hits),
    .entry_free     (entry_free),
    .prepare        (is_mma | is_load),
    .allocate_clear (mma_send | load_send),
    .allocate_hold  (load_park),
    .allocate_last  (last_column),
    .allocate_tag   (tag),
    .allocate_epoch (commit_epoch),
    .release_valid  (release_valid),
    .release_mask   (release_mask),
    .release_first  (release_first),
    .release_count  (release_count),
    .release_tag    (release_tag),
    .release_fire   (release_fire),
    .done_valid     (done_valid_in),
    .done_kind      (done_kind_in),
    .done_tag       (done_tag_in),
    .mma_track_full (mma_track_full),
    .load_track_full(load_track_full),
    .epoch_busy     (epoch_busy),
    .busy_count     (status_inflight_count),
    .table_empty    (table_empty)
  );

  // CREDITS
  logic [QUADRANTS-1:0] mma_credit;
  logic [QUADRANTS-1:0] load_credit;
  logic [QUADRANTS-1:0] mma_room;
  logic [QUADRANTS-1:0] load_room;
  logic [QUADRANTS-1:0] mma_take;
  logic [QUADRANTS-1:0] load_take;

  for (genvar quadrant = 0; quadrant < QUADRANTS; quadrant++) begin : g_credit
    tmem_issue_credit #(
      .DEPTH(MMA_QUEUE_DEPTH)
    ) u_mma_credit (
      .clk      (clk),
      .reset    (reset),
      .give_back(credit_mma_returned[quadrant]),
      .take     (mma_take[quadrant]),
      .available(mma_credit[quadrant])
    );

    tmem_issue_credit #(
      .DEPTH(LOAD_QUEUE_DEPTH)
    ) u_load_credit (
      .clk      (clk),
      .reset    (reset),
      .give_back(credit_load_returned[quadrant]),
      .take     (load_take[quadrant]),
      .available(load_credit[quadrant])
    );
  end

  // A broadcast also needs room in its quadrant's done tracking, which
  // bounds the reports awaited if a quadrant returns credits before done.
  assign mma_room = mma_credit & ~mma_track_full;
  assign load_room = load_credit & ~load_track_full;

  // ALLOCATOR AND BARRIER
  logic        request_full;
  logic        request_empty;
  logic        size_legal;
  logic        free_legal;
  logic        grant_valid;
  logic [31:0] grant_address;
  logic [31:0] grant_data;
  logic        grant_taken;
  logic        answer_now;
  logic [1:0]  answer_status;
  logic        answer_full;
  logic        alloc_accept;
  logic        commit_full;
  logic        commit_accept;
  logic        bar_valid_register;

  tmem_issue_alloc u_alloc (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .decode_column (column),
    .decode_count  (count),
    .decode_address(address),
    .size_legal    (size_legal),
    .request_push  (alloc_accept & ~answer_now),
    .request_full  (request_full),
    .request_empty (request_empty),
    .free_valid    (is_free),
    .free_legal    (free_legal),
    .grant_valid   (grant_valid),
    .grant_address (grant_address),
    .grant_data    (grant_data),
    .grant_taken   (grant_taken),
    .alloc_map     (status_alloc_map)
  );

  tmem_issue_barrier #(
    .COMMIT_DEPTH(COMMIT_DEPTH),
    .EPOCH_WIDTH (EPOCH_WIDTH)
  ) u_barrier (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .commit_push   (commit_accept),
    .commit_address(address),
    .commit_tag    (tag),
    .commit_full   (commit_full),
    .commit_epoch  (commit_epoch),
    .epoch_busy    (epoch_busy),
    .answer_push   (alloc_accept & answer_now),
    .answer_address(address),
    .answer_status (answer_status),
    .answer_full   (answer_full),
    .grant_valid   (grant_valid),
    .grant_address (grant_address),
    .grant_data    (grant_data),
    .grant_taken   (grant_taken),
    .bar_valid     (bar_valid_register),
    .bar_kind      (bar_kind),
    .bar_addr      (bar_addr),
    .bar_data      (bar_data),
    .bar_ready     (bar_ready)
  );

  assign bar_valid = bar_valid_register & rst_n_boundary;

  // ISSUE DECISION
  // One broadcast leaves per cycle. A released held load goes first, and a
  // decoded MMA or load that needs the broadcast waits a cycle behind it.
  // A decoded load also waits while a released load of a common quadrant
  // waits for credits, so that new loads cannot starve it.
  // Everything is decided twice ahead of the overlap check, once for a
  // range that overlaps nothing and once for one that overlaps, and the
  // late overlap only selects.
  logic tc_cmd_valid_register;
  logic tc_cmd_clk;
  logic tc_cmd_free;
  logic release_blocks_load;
  logic mma_issue;
  logic broadcast;

  assign tc_cmd_free = ~tc_cmd_valid_register | tc_cmd_ready;
  assign release_fire = release_valid & (&(load_room | ~release_mask));
  assign release_blocks_load = release_valid & (|(release_mask & mask));

  assign mma_legal = is_mma & ~empty_mask & ~beyond_end;
  assign load_legal = is_load & ~empty_mask;

  assign mma_send = mma_legal & entry_free & (&(mma_room | ~mask)) & tc_cmd_free & ~release_fire;
  assign load_send = load_legal & entry_free & (&(load_room | ~mask)) & ~release_fire & ~release_blocks_load;
  assign load_park = load_legal & entry_free;

  assign answer_now = ~size_legal | request_full;
  assign answer_status = size_legal ? ALLOC_RETRY : ALLOC_BAD_SIZE;
  assign alloc_accept = is_alloc & ~(answer_now & answer_full);
  assign commit_accept = is_commit & ~commit_full;

  assign taken_clear = is_unknown
                     | (is_mma & ~mma_legal)
                     | (is_load & empty_mask)
                     | mma_send
                     | load_send
                     | alloc_accept
                     | is_free
                     | commit_accept;
  assign taken_overlap = is_unknown
                       | (is_mma & ~mma_legal)
                       | (is_load & empty_mask)
                       | load_park
                       | alloc_accept
                       | is_free
                       | commit_accept;

  assign overlap = |decode_hits;
  assign mma_issue = mma_send & ~overlap;
  assign broadcast = (mma_send | load_send) & ~overlap;

  assign mma_take = mma_issue ? mask : '0;
  assign load_take = release_fire ? release_mask : ((load_send & ~overlap) ? mask : '0);

  // BROADCAST REGISTER
  logic [QUADRANTS-1:0] bcast_valid_register;
  logic                 bcast_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      bcast_valid_register <= '0;
    end else if (release_fire) begin
      bcast_valid_register <= release_mask;
    end else if (broadcast) begin
      bcast_valid_register <= mask;
    end else begin
      bcast_valid_register <= '0;
    end
  end

  // The payload is also loaded for a range that turns out to overlap. Only
  // the valid bits wait for the late overlap, which keeps it off the gate.
  tmem_clock_gate u_bcast_gate (
    .clk        (clk),
    .enable     (release_fire | mma_send | load_send),
    .test_enable(scan_en),
    .gated_clk  (bcast_clk)
  );

  always_ff @(posedge bcast_clk) begin
    if (release_fire) begin
      bcast_op <= BCAST_LOAD;
      bcast_col <= release_first;
      bcast_count <= release_count;
      bcast_tag <= release_tag;
    end else if (is_mma) begin
      bcast_op <= accumulate ? BCAST_MMA_ACCUMULATE : BCAST_MMA;
      bcast_col <= column;
      bcast_count <= columns;
      bcast_tag <= tag;
    end else begin
      bcast_op <= BCAST_LOAD;
      bcast_col <= column;
      bcast_count <= load_columns;
      bcast_tag <= tag;
    end
  end

  assign bcast_valid = bcast_valid_register & {QUADRANTS{rst_n_boundary}};

  // TENSOR-CORE COMMAND REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      tc_cmd_valid_register <= 1'b0;
    end else begin
      tc_cmd_valid_register <= mma_issue | (tc_cmd_valid_register & ~tc_cmd_ready);
    end
  end

  // Loaded whenever the register is free for an MMA, overlap or not, since
  // the command is read only while valid.
  tmem_clock_gate u_tc_cmd_gate (
    .clk        (clk),
    .enable     (mma_send),
    .test_enable(scan_en),
    .gated_clk  (tc_cmd_clk)
  );

  always_ff @(posedge tc_cmd_clk) begin
    tc_cmd_data <= decode_data;
  end

  assign tc_cmd_valid = tc_cmd_valid_register & rst_n_boundary;

  // ERROR FLAGS
  // New errors are registered before they reach the flags, and a new error
  // wins over a clear in the same cycle.
  logic [ISSUE_ERRORS-1:0] error_set;

  always_ff @(posedge clk) begin
    if (reset) begin
      error_set <= '0;
      error_flags <= '0;
    end else begin
      error_set[ERR_BAD_OPCODE] <= is_unknown;
      error_set[ERR_MMA_RANGE] <= is_mma & beyond_end;
      error_set[ERR_LOAD_CLIPPED] <= (overlap ? load_park : load_send) & beyond_end;
      error_set[ERR_EMPTY_MASK] <= (is_mma | is_load) & empty_mask;
      error_set[ERR_ALLOC_SIZE] <= alloc_accept & ~size_legal;
      error_set[ERR_ALLOC_RETRY] <= alloc_accept & size_legal & request_full;
      error_set[ERR_FREE_UNALLOCATED] <= is_free & ~free_legal;
      error_flags <= (error_flags & ~error_clear_in) | error_set;
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (reset) begin
      status_idle <= 1'b1;
    end else begin
      status_idle <= queue_empty & table_empty & request_empty;
    end
  end

  // SCAN
  // Chains are stitched after synthesis.
  assign scan_out = '0;

endmodule
