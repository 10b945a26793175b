// Port registers of an incoming stream, qualified by the ready that was on the pin.
module tmem_port_in #(
  parameter int WIDTH = 256
) (
  input  logic             clk,
  input  logic             rst_n,

  // PIN SIDE
  input  logic             pin_valid,
  input  logic [WIDTH-1:0] pin_data,
  output logic             pin_ready,

  // PARTITION SIDE
  output logic             inner_valid,
  output logic [WIDTH-1:0] inner_data,
  input  logic             inner_ready
);

  logic             valid_q;
  logic [WIDTH-1:0] data_q;
  logic             ready_q;      // drives the pin
  logic             ready_shown;  // what the pin showed in the cycle just captured

  always_ff @(posedge clk) begin
    valid_q <= pin_valid;
    data_q <= pin_data;
    ready_q <= inner_ready;
    ready_shown <= pin_ready;
  end

  assign pin_ready = ready_q & rst_n;

  assign inner_valid = valid_q & ready_shown;
  assign inner_data = data_q;

endmodule
