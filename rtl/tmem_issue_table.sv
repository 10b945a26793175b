// In-flight table of issued MMAs and loads, with the overlap check, done matching and held-load release.
module tmem_issue_table
  import tmem_pkg::*;
#(
  parameter int EPOCH_WIDTH = 3
) (
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           scan_en,

  // OVERLAP CHECK OF THE DECODED RANGE
  input  logic [7:0]                     decode_first,
  input  logic [7:0]                     decode_count,    // columns minus one
  input  logic [QUADRANTS-1:0]           decode_mask,
  input  logic                           decode_load,     // 1 for a load, 0 for an MMA
  output logic [INFLIGHT_DEPTH-1:0]      decode_hits,     // busy entries of the other kind that overlap
  output logic                           entry_free,

  // NEW ENTRY
  input  logic                           prepare,         // an MMA or load is at decode
  input  logic                           allocate_clear,  // allocation if nothing overlaps
  input  logic                           allocate_hold,   // allocation if something overlaps
  input  logic [7:0]                     allocate_last,
  input  logic [TAG_WIDTH-1:0]           allocate_tag,
  input  logic [EPOCH_WIDTH-1:0]         allocate_epoch,

  // HELD LOAD RELEASE
  output logic                           release_valid,
  output logic [QUADRANTS-1:0]           release_mask,
  output logic [7:0]                     release_first,
  output logic [8:0]                     release_count,
  output logic [TAG_WIDTH-1:0]           release_tag,
  input  logic                           release_fire,

  // DONE REPORTS
  input  logic [QUADRANTS-1:0]           done_valid,
  input  logic [QUADRANTS-1:0]           done_kind,
  input  logic [QUADRANTS*TAG_WIDTH-1:0] done_tag,
  output logic [QUADRANTS-1:0]           mma_track_full,
  output logic [QUADRANTS-1:0]           load_track_full,

  // STATUS
  output logic [2**EPOCH_WIDTH-1:0]      epoch_busy,
  output logic [5:0]                     busy_count,
  output logic                           table_empty
);

  localparam int ENTRIES = INFLIGHT_DEPTH;
  localparam int INDEX_WIDTH = $clog2(ENTRIES);
  localparam int EPOCHS = 2 ** EPOCH_WIDTH;
  localparam int TRACK_DEPTH = 8;          // done reports awaited per quadrant and kind

  // ENTRY STATE
  logic [ENTRIES-1:0]         busy;
  logic [ENTRIES-1:0]         held;         // waiting for overlapping MMAs
  logic [ENTRIES-1:0]         issued;       // broadcast, waiting for done reports
  logic [ENTRIES-1:0]         load_entry;   // a load, else an MMA
  logic [QUADRANTS-1:0]       quadrants [ENTRIES];
  // pending and waits_for are packed, so that synthesis keeps them as registers named by entry: as unpacked
  // arrays they became memories, which synthesis widened into two 128-bit words, and the register comparison
  // against the RTL could no longer pair their bits.
  logic [ENTRIES-1:0][QUADRANTS-1:0] pending;
  logic [7:0]                 first [ENTRIES];
  logic [7:0]                 last [ENTRIES];
  logic [TAG_WIDTH-1:0]       tag [ENTRIES];
  logic [EPOCH_WIDTH-1:0]     epoch [ENTRIES];
  logic [ENTRIES-1:0][ENTRIES-1:0] waits_for;

  logic                       overlap;
  logic                       allocate;
  logic [ENTRIES-1:0]         first_free;
  logic [ENTRIES-1:0]         other_free;
  logic                       free_valid;
  logic [ENTRIES-1:0]         free_onehot;
  logic [INDEX_WIDTH-1:0]     free_index;
  logic [ENTRIES-1:0]         prepare_onehot;
  logic [ENTRIES-1:0]         allocate_onehot;
  logic                       settle_valid;
  logic [INDEX_WIDTH-1:0]     settle_index;
  logic                       settle_held;
  logic                       settle_load;
  logic [QUADRANTS-1:0]       settle_mask;
  logic [ENTRIES-1:0]         settle_waits;
  logic                       settle_broadcast;
  logic [ENTRIES-1:0]         settle_onehot;
  logic                       release_fired;
  logic [QUADRANTS-1:0]       clear [ENTRIES];
  logic [ENTRIES-1:0]         done_now;
  logic [ENTRIES-1:0]         releasable;
  logic [ENTRIES-1:0]         pick_onehot;
  logic [INDEX_WIDTH-1:0]     pick_index;
  logic [INDEX_WIDTH-1:0]     release_index;
  logic [7:0]                 release_last;
  logic                       release_clk;
  logic [5:0]                 busy_total;

  logic [QUADRANTS-1:0]       mma_push;
  logic [QUADRANTS-1:0]       load_push;
  logic [INDEX_WIDTH-1:0]     load_push_index;
  logic [QUADRANTS-1:0]       mma_pop;
  logic [QUADRANTS-1:0]       load_pop;
  logic [QUADRANTS-1:0]       mma_track_stored_full;
  logic [QUADRANTS-1:0]       load_track_stored_full;
  logic [QUADRANTS-1:0]       mma_track_one_left;
  logic [QUADRANTS-1:0]       load_track_one_left;
  logic [QUADRANTS-1:0]       mma_track_empty;
  logic [QUADRANTS-1:0]       load_track_empty;
  logic [INDEX_WIDTH-1:0]     mma_head [QUADRANTS];
  logic [INDEX_WIDTH-1:0]     load_head [QUADRANTS];

  // OVERLAP CHECK
  // The decoded range [f, f+c] overlaps an entry's [F, L] when f <= L and
  // F <= f+c. Neither test forms a sum. The second reduces f + c + ~F + 1
  // in carry-save form and keeps only the carry out of bit 7, so both are
  // one prefix tree of eight bits. A load looks only at MMAs and an MMA
  // only at loads, which gives one hit vector and one late select.
  function automatic logic carry_out(logic [7:0] generate_bits, logic [7:0] propagate_bits);
    logic [7:0] carry_generate;
    logic [7:0] carry_propagate;
    carry_generate = generate_bits;
    carry_propagate = propagate_bits;
    for (int span = 1; span < 8; span = span * 2) begin
      for (int bit_index = 7; bit_index >= span; bit_index--) begin
        carry_generate[bit_index] = carry_generate[bit_index] | (carry_propagate[bit_index] & carry_generate[bit_index-span]);
        carry_propagate[bit_index] = carry_propagate[bit_index] & carry_propagate[bit_index-span];
      end
    end
    return carry_generate[7];
  endfunction

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_check
    logic [7:0]           entry_first_inverted;
    logic [7:0]           save_sum;
    logic [7:0]           save_carry;
    logic [7:0]           lower_generate;
    logic [7:0]           lower_propagate;
    logic [7:0]           upper_generate;
    logic [7:0]           upper_propagate;
    logic [7:0]           upper_addend;
    logic                 lower_ok;
    logic                 upper_ok;

    // f <= L, as the carry out of L - f
    assign lower_generate = last[entry] & ~decode_first;
    assign lower_propagate = last[entry] | ~decode_first;
    assign lower_ok = carry_out({lower_generate[7:1], lower_propagate[0]}, lower_propagate);

    // F <= f + c, as the carry out of f + c + ~F + 1
    assign entry_first_inverted = ~first[entry];
    assign save_sum = decode_first ^ decode_count ^ entry_first_inverted;
    assign save_carry = (decode_first & decode_count) | (decode_first & entry_first_inverted) | (decode_count & entry_first_inverted);
    assign upper_addend = {save_carry[6:0], 1'b0};
    assign upper_generate = save_sum & upper_addend;
    assign upper_propagate = save_sum | upper_addend;
    assign upper_ok = save_carry[7] | carry_out({upper_generate[7:1], upper_propagate[0]}, upper_propagate);

    assign decode_hits[entry] = busy[entry] & lower_ok & upper_ok & (|(quadrants[entry] & decode_mask))
                              & (load_entry[entry] ^ decode_load);
  end

  // Users outside the table form their own OR of the hits, which splits the
  // load on this late net.
  assign overlap = |decode_hits;
  assign allocate = overlap ? allocate_hold : allocate_clear;

  // FREE ENTRY
  // The entry for the next allocation is chosen a cycle ahead, so that its
  // priority chain and the wide fan-out of its index start from registers.
  // The late allocate only selects between the lowest free entry and the
  // lowest one besides the current choice. An entry freed in this cycle is
  // seen in the next.
  function automatic logic [ENTRIES-1:0] lowest(logic [ENTRIES-1:0] vector);
    logic [ENTRIES-1:0] result;
    logic               below;
    below = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      result[entry] = vector[entry] & ~below;
      below = below | vector[entry];
    end
    return result;
  endfunction

  function automatic logic [INDEX_WIDTH-1:0] encode(logic [ENTRIES-1:0] onehot);
    logic [INDEX_WIDTH-1:0] result;
    result = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (onehot[entry]) begin
        result = result | INDEX_WIDTH'(entry);
      end
    end
    return result;
  endfunction

  assign first_free = lowest(~busy);
  assign other_free = lowest(~busy & ~free_onehot);

  always_ff @(posedge clk) begin
    if (reset) begin
      free_valid <= 1'b1;
      free_index <= '0;
    end else if (allocate) begin
      free_valid <= |other_free;
      free_index <= encode(other_free);
    end else begin
      free_valid <= |first_free;
      free_index <= encode(first_free);
    end
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_free
    assign free_onehot[entry] = free_valid & (free_index == INDEX_WIDTH'(entry));
  end

  assign entry_free = free_valid;
  assign prepare_onehot = prepare ? free_onehot : '0;
  assign allocate_onehot = allocate ? free_onehot : '0;

  // SETTLE
  // Whatever the issue decision starts, apart from busy and the free entry,
  // is done here in the next cycle from registers: the hold state, the wait
  // set of a held load and the push into done tracking.
  always_ff @(posedge clk) begin
    if (reset) begin
      settle_valid <= 1'b0;
      release_fired <= 1'b0;
    end else begin
      settle_valid <= allocate;
      release_fired <= release_fire;
    end
  end

  always_ff @(posedge clk) begin
    settle_index <= free_index;
    settle_held <= overlap;
    settle_load <= decode_load;
    settle_mask <= decode_mask;
    settle_waits <= decode_hits & ~done_now;
  end

  assign settle_broadcast = settle_valid & ~settle_held;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_settle
    assign settle_onehot[entry] = settle_valid & (settle_index == INDEX_WIDTH'(entry));
  end

  // DONE MATCHING
  // Done reports of one kind leave a quadrant in broadcast order, so each
  // quadrant and kind keeps the table indices of its broadcasts in order.
  // A broadcast is pushed a cycle after it leaves. No done report can come
  // back that soon (one that did would trip the empty check below), and
  // full counts the push under way.
  assign load_push_index = release_fired ? release_index : settle_index;

  for (genvar quadrant = 0; quadrant < QUADRANTS; quadrant++) begin : g_track
    assign mma_push[quadrant] = settle_broadcast & ~settle_load & settle_mask[quadrant];
    assign load_push[quadrant] = (settle_broadcast & settle_load & settle_mask[quadrant])
                               | (release_fired & release_mask[quadrant]);
    assign mma_pop[quadrant] = done_valid[quadrant] & (done_kind[quadrant] == DONE_MMA) & ~mma_track_empty[quadrant];
    assign load_pop[quadrant] = done_valid[quadrant] & (done_kind[quadrant] == DONE_LOAD) & ~load_track_empty[quadrant];

    tmem_issue_fifo #(
      .WIDTH(INDEX_WIDTH),
      .DEPTH(TRACK_DEPTH)
    ) u_mma_track (
      .clk      (clk),
      .reset    (reset),
      .scan_en  (scan_en),
      .push     (mma_push[quadrant]),
      .push_data(settle_index),
      .pop      (mma_pop[quadrant]),
      .head_data(mma_head[quadrant]),
      .empty    (mma_track_empty[quadrant]),
      .full     (mma_track_stored_full[quadrant]),
      .one_left (mma_track_one_left[quadrant])
    );

    tmem_issue_fifo #(
      .WIDTH(INDEX_WIDTH),
      .DEPTH(TRACK_DEPTH)
    ) u_load_track (
      .clk      (clk),
      .reset    (reset),
      .scan_en  (scan_en),
      .push     (load_push[quadrant]),
      .push_data(load_push_index),
      .pop      (load_pop[quadrant]),
      .head_data(load_head[quadrant]),
      .empty    (load_track_empty[quadrant]),
      .full     (load_track_stored_full[quadrant]),
      .one_left (load_track_one_left[quadrant])
    );

    assign mma_track_full[quadrant] = mma_track_stored_full[quadrant] | (mma_track_one_left[quadrant] & mma_push[quadrant]);
    assign load_track_full[quadrant] = load_track_stored_full[quadrant] | (load_track_one_left[quadrant] & load_push[quadrant]);

    always_ff @(posedge clk) begin
      if (!reset) begin
        assert (!(done_valid[quadrant] && done_kind[quadrant] == DONE_MMA && mma_track_empty[quadrant]))
          else $error("MMA done report with no MMA outstanding");
        assert (!(done_valid[quadrant] && done_kind[quadrant] == DONE_LOAD && load_track_empty[quadrant]))
          else $error("load done report with no load outstanding");
        assert (!mma_pop[quadrant] || done_tag[TAG_WIDTH*quadrant +: TAG_WIDTH] == tag[mma_head[quadrant]])
          else $error("MMA done report out of broadcast order");
        assert (!load_pop[quadrant] || done_tag[TAG_WIDTH*quadrant +: TAG_WIDTH] == tag[load_head[quadrant]])
          else $error("load done report out of broadcast order");
      end
    end
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_clear
    for (genvar quadrant = 0; quadrant < QUADRANTS; quadrant++) begin : g_quadrant
      assign clear[entry][quadrant] = (mma_pop[quadrant] & (mma_head[quadrant] == INDEX_WIDTH'(entry)))
                                    | (load_pop[quadrant] & (load_head[quadrant] == INDEX_WIDTH'(entry)));
    end
    assign done_now[entry] = busy[entry] & issued[entry] & ~|(pending[entry] & ~clear[entry]);
  end

  // ENTRIES
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic                   release_here;
    logic                   payload_clk;
    logic [7:0]             stored_first;
    logic [7:0]             stored_last;
    logic [TAG_WIDTH-1:0]   stored_tag;
    logic [EPOCH_WIDTH-1:0] stored_epoch;

    assign release_here = release_fire & (release_index == INDEX_WIDTH'(entry));

    always_ff @(posedge clk) begin
      if (reset) begin
        busy[entry] <= 1'b0;
      end else begin
        busy[entry] <= allocate_onehot[entry] | (busy[entry] & ~done_now[entry]);
      end
    end

    // The lowest free entry is written whenever a legal MMA or load is at
    // decode, and only busy waits for the issue decision. The state that
    // depends on the decision is settled in the next cycle, before any done
    // report can arrive. Every use of an entry field is qualified by busy.
    always_ff @(posedge clk) begin
      if (prepare_onehot[entry]) begin
        held[entry] <= 1'b0;
        issued[entry] <= 1'b0;
        load_entry[entry] <= decode_load;
        quadrants[entry] <= decode_mask;
      end else if (settle_onehot[entry]) begin
        held[entry] <= settle_held;
        issued[entry] <= ~settle_held;
        pending[entry] <= settle_held ? '0 : quadrants[entry];
      end else begin
        if (pick_onehot[entry]) begin
          held[entry] <= 1'b0;
        end
        if (release_here) begin
          issued[entry] <= 1'b1;
          pending[entry] <= quadrants[entry];
        end else begin
          pending[entry] <= pending[entry] & ~clear[entry];
        end
      end
    end

    tmem_clock_gate u_payload_gate (
      .clk        (clk),
      .enable     (prepare_onehot[entry]),
      .test_enable(scan_en),
      .gated_clk  (payload_clk)
    );

    always_ff @(posedge payload_clk) begin
      stored_first <= decode_first;
      stored_last <= allocate_last;
      stored_tag <= allocate_tag;
      stored_epoch <= allocate_epoch;
    end

    assign first[entry] = stored_first;
    assign last[entry] = stored_last;
    assign tag[entry] = stored_tag;
    assign epoch[entry] = stored_epoch;

    // A held load waits only for older MMAs, since a younger MMA that
    // overlaps it stalls at decode. An MMA that completes in the decode or
    // settle cycle is left out of the wait set, because its done event will
    // not come again.
    always_ff @(posedge clk) begin
      if (settle_onehot[entry]) begin
        waits_for[entry] <= settle_waits & ~done_now;
      end else begin
        waits_for[entry] <= waits_for[entry] & ~done_now;
      end
    end

    assign releasable[entry] = busy[entry] & held[entry] & ~|waits_for[entry];
  end

  // RELEASE REGISTER
  assign pick_onehot = release_valid ? '0 : lowest(releasable);
  assign pick_index = encode(pick_onehot);

  always_ff @(posedge clk) begin
    if (reset) begin
      release_valid <= 1'b0;
    end else if (release_fire) begin
      release_valid <= 1'b0;
    end else if (|pick_onehot) begin
      release_valid <= 1'b1;
    end
  end

  tmem_clock_gate u_release_gate (
    .clk        (clk),
    .enable     (|pick_onehot),
    .test_enable(scan_en),
    .gated_clk  (release_clk)
  );

  always_ff @(posedge release_clk) begin
    release_index <= pick_index;
    release_mask <= quadrants[pick_index];
    release_first <= first[pick_index];
    release_last <= last[pick_index];
    release_tag <= tag[pick_index];
  end

  assign release_count = {1'b0, release_last} - {1'b0, release_first} + 9'd1;

  // STATUS
  always_comb begin
    epoch_busy = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      for (int value = 0; value < EPOCHS; value++) begin
        epoch_busy[value] = epoch_busy[value] | (busy[entry] & ~load_entry[entry] & (epoch[entry] == EPOCH_WIDTH'(value)));
      end
    end
  end

  always_comb begin
    busy_total = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      busy_total = busy_total + 6'(busy[entry]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      busy_count <= '0;
      table_empty <= 1'b1;
    end else begin
      busy_count <= busy_total;
      table_empty <= ~|busy;
    end
  end

endmodule
