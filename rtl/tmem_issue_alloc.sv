// Column allocator over eight granules of 32 columns, serving requests in order.
module tmem_issue_alloc
  import tmem_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  // DECODED FIELDS
  input  logic [7:0]          decode_column,
  input  logic [7:0]          decode_count,
  input  logic [31:0]         decode_address,
  output logic                size_legal,

  // REQUESTS
  input  logic                request_push,
  output logic                request_full,
  output logic                request_empty,

  // FREE
  input  logic                free_valid,
  output logic                free_legal,

  // GRANT
  output logic                grant_valid,
  output logic [31:0]         grant_address,
  output logic [31:0]         grant_data,
  input  logic                grant_taken,

  output logic [GRANULES-1:0] alloc_map
);

  localparam int REQUEST_WIDTH = 32 + 3;

  logic [2:0]               decode_span;          // granules minus one
  logic [2:0]               free_base;
  logic [GRANULES-1:0]      free_block;
  logic                     free_aligned;
  logic                     free_apply;

  logic [REQUEST_WIDTH-1:0] head;
  logic [2:0]               head_span;
  logic [GRANULES-1:0]      block [GRANULES];
  logic [GRANULES-1:0]      fits;
  logic [2:0]               grant_base;
  logic [GRANULES-1:0]      grant_block;

  // SIZE
  // Legal sizes are 32, 64, 128 and 256 columns, so the granule span is
  // 0, 1, 3 or 7 and the low five count bits are all ones.
  assign decode_span = decode_count[7:5];
  assign size_legal = (decode_count[4:0] == 5'h1f)
                    & ((decode_span == 3'd0) | (decode_span == 3'd1) | (decode_span == 3'd3) | (decode_span == 3'd7));

  // FREE CHECK
  assign free_base = decode_column[7:5];
  assign free_aligned = (decode_column[4:0] == 5'd0) & ((free_base & decode_span) == 3'd0);

  for (genvar granule = 0; granule < GRANULES; granule++) begin : g_free_block
    assign free_block[granule] = (3'(granule) & ~decode_span) == free_base;
  end

  assign free_legal = size_legal & free_aligned & ((alloc_map & free_block) == free_block);
  assign free_apply = free_valid & free_legal;

  // REQUEST FIFO
  tmem_issue_fifo #(
    .WIDTH(REQUEST_WIDTH),
    .DEPTH(ALLOC_FIFO_DEPTH)
  ) u_requests (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .push     (request_push),
    .push_data({decode_address, decode_span}),
    .pop      (grant_taken),
    .head_data(head),
    .empty    (request_empty),
    .full     (request_full),
    .one_left ()
  );

  assign head_span = head[2:0];
  assign grant_address = head[REQUEST_WIDTH-1:3];

  // LOWEST FREE ALIGNED BLOCK
  for (genvar base = 0; base < GRANULES; base++) begin : g_fit
    for (genvar granule = 0; granule < GRANULES; granule++) begin : g_granule
      assign block[base][granule] = (3'(granule) & ~head_span) == 3'(base);
    end
    assign fits[base] = ((3'(base) & head_span) == 3'd0) & ~|(alloc_map & block[base]);
  end

  always_comb begin
    grant_base = '0;
    for (int base = GRANULES - 1; base >= 0; base--) begin
      if (fits[base]) begin
        grant_base = 3'(base);
      end
    end
  end

  assign grant_block = block[grant_base];
  assign grant_valid = ~request_empty & (|fits);
  assign grant_data = {ALLOC_GRANTED, 14'd0, head_span, 5'h1f, grant_base, 5'd0};

  // GRANULE MAP
  // A FREE clears only allocated granules and a grant sets only free ones,
  // so both can apply in one cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      alloc_map <= '0;
    end else begin
      alloc_map <= (alloc_map & ~(free_apply ? free_block : '0)) | (grant_taken ? grant_block : '0);
    end
  end

endmodule
