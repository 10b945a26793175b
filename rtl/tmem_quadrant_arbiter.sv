// Round-robin arbiter for the one bank slot of each cycle.
module tmem_quadrant_arbiter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [2:0] request,
  output logic [2:0] grant
);

  logic [2:0] last_grant;   // one-hot, lowest priority next cycle

  always_comb begin
    unique case (last_grant)
      3'b001: begin
        grant[1] = request[1];
        grant[2] = request[2] && !request[1];
        grant[0] = request[0] && !request[1] && !request[2];
      end
      3'b010: begin
        grant[2] = request[2];
        grant[0] = request[0] && !request[2];
        grant[1] = request[1] && !request[2] && !request[0];
      end
      default: begin
        grant[0] = request[0];
        grant[1] = request[1] && !request[0];
        grant[2] = request[2] && !request[0] && !request[1];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= 3'b100;
    end else if (|request) begin
      last_grant <= grant;
    end
  end

endmodule
