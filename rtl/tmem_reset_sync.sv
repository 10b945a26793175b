// Reset synchronizer that asserts asynchronously and takes hold at a clock edge.
module tmem_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic rst_n
);

  logic [1:0] sync_stage;   // asynchronous reset
  logic [1:0] hold_stage;   // no reset, outside the scan chains

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      sync_stage <= 2'b00;
    end else begin
      sync_stage <= {sync_stage[0], 1'b1};
    end
  end

  // The plain stages retime the asynchronous assertion to a clock edge, so
  // the pin gates and every synchronous reset of the domain act together.
  always_ff @(posedge clk) begin
    hold_stage <= {hold_stage[0], sync_stage[1]};
  end

  assign rst_n = hold_stage[1];

endmodule
