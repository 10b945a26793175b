// Small register FIFO with registered empty and full flags.
module tmem_issue_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4                 // a power of two
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head_data,
  output logic             empty,
  output logic             full,
  output logic             one_left                // exactly one place free
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic [WIDTH-1:0]         entries [DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH:0]   count;
  logic [POINTER_WIDTH:0]   count_up;
  logic [POINTER_WIDTH:0]   count_down;

  assign head_data = entries[read_pointer];

  // Push and pop can both arrive late, so they only select between counts
  // and flags formed from registers.
  assign count_up = count + 1'b1;
  assign count_down = count - 1'b1;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    tmem_clock_gate u_gate (
      .clk        (clk),
      .enable     (push & (write_pointer == POINTER_WIDTH'(entry))),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_data;
    end

    assign entries[entry] = stored;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      empty <= 1'b1;
      full <= 1'b0;
      one_left <= DEPTH == 1;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push && !pop) begin
        count <= count_up;
        empty <= 1'b0;
        full <= count_up == (POINTER_WIDTH + 1)'(DEPTH);
        one_left <= count_up == (POINTER_WIDTH + 1)'(DEPTH - 1);
      end else if (pop && !push) begin
        count <= count_down;
        empty <= count_down == '0;
        full <= 1'b0;
        one_left <= count_down == (POINTER_WIDTH + 1)'(DEPTH - 1);
      end
    end
  end

  // PROTOCOL CHECKS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(push && full && !pop)) else $error("push into a full FIFO");
      assert (!(pop && empty)) else $error("pop from an empty FIFO");
    end
  end

endmodule
