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
  logic [COUNT_WIDTH-1:0] count_returned;

  // The late take only selects between two sums formed from registers.
  assign count_returned = count + COUNT_WIDTH'(give_back);
  assign available = count != '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= COUNT_WIDTH'(DEPTH);
    end else if (take) begin
      count <= count_returned - 1'b1;
    end else begin
      count <= count_returned;
    end
  end

  // PROTOCOL CHECKS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(take && !available)) else $error("broadcast without a credit");
      assert (!(give_back && !take && count == COUNT_WIDTH'(DEPTH))) else $error("credit returned beyond the queue depth");
    end
  end

endmodule
