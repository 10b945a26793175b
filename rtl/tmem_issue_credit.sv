// Broadcast credits of one queue in one quadrant.
module tmem_issue_credit #(
  parameter int DEPTH = 4
) (
  input  logic clk,
  input  logic reset,
  input  logic give_back,                 // registered credit pulse
  input  logic take,                      // late: broadcast to this queue
  output logic available
);

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [COUNT_WIDTH-1:0] count;
  logic                   taken;          // take of the last cycle, not yet counted

  // The late take only sets a flag, and the count catches up a cycle later.
  // Available leaves out the credit under way.
  assign available = (count > COUNT_WIDTH'(1)) | ((count == COUNT_WIDTH'(1)) & ~taken);

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= COUNT_WIDTH'(DEPTH);
      taken <= 1'b0;
    end else begin
      count <= count + COUNT_WIDTH'(give_back) - COUNT_WIDTH'(taken);
      taken <= take;
    end
  end

  // PROTOCOL CHECKS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(take && !available)) else $error("broadcast without a credit");
      assert (!(give_back && !taken && count == COUNT_WIDTH'(DEPTH))) else $error("credit returned beyond the queue depth");
    end
  end

endmodule
