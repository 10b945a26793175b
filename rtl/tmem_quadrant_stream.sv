// Control of one outgoing column stream: two column entries, beat serializer and output register.
module tmem_quadrant_stream
  import tmem_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // BANK READS
  input  logic                  read_grant,
  input  logic                  read_final,      // the column read is the last of its range
  input  logic [TAG_WIDTH-1:0]  read_tag,
  output logic                  entry_free,

  // SLICE CONTROL
  output logic [1:0]            capture,         // one-hot, capture bank data into that entry
  output logic                  select_entry,
  output logic [1:0]            select_beat,
  input  logic [BEAT_WIDTH-1:0] beat_data,

  // OUTPUT REGISTER
  output logic                  out_valid,
  output logic                  out_last,
  output logic [TAG_WIDTH-1:0]  out_tag,
  output logic [BEAT_WIDTH-1:0] out_data,
  input  logic                  out_ready
);

  logic                        fill_entry;
  logic [1:0]                  entry_busy;      // reserved by a read, until its beat 3 leaves
  logic [1:0]                  entry_full;      // bank data captured
  logic [1:0]                  entry_final;
  logic [1:0][TAG_WIDTH-1:0]   entry_tag;
  logic                        load_beat;
  logic                        beat_three;
  logic                        data_clock;

  assign entry_free = !entry_busy[fill_entry];
  assign load_beat = entry_full[select_entry] && (!out_valid || out_ready);
  assign beat_three = select_beat == 2'd3;

  // ENTRY STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_entry <= 1'b0;
      entry_busy <= '0;
      entry_full <= '0;
      capture <= '0;
      select_entry <= 1'b0;
      select_beat <= '0;
    end else begin
      capture <= '0;
      if (read_grant) begin
        entry_busy[fill_entry] <= 1'b1;
        capture[fill_entry] <= 1'b1;
        fill_entry <= !fill_entry;
      end
      if (capture[0]) begin
        entry_full[0] <= 1'b1;
      end
      if (capture[1]) begin
        entry_full[1] <= 1'b1;
      end
      if (load_beat) begin
        select_beat <= select_beat + 2'd1;
        if (beat_three) begin
          entry_busy[select_entry] <= 1'b0;
          entry_full[select_entry] <= 1'b0;
          select_entry <= !select_entry;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_grant) begin
      entry_final[fill_entry] <= read_final;
      entry_tag[fill_entry] <= read_tag;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
      out_tag <= '0;
    end else if (load_beat) begin
      out_valid <= 1'b1;
      out_last <= entry_final[select_entry] && beat_three;
      out_tag <= entry_tag[select_entry];
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  tmem_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (load_beat),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    out_data <= beat_data;
  end

endmodule
