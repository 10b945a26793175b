// Two-entry slice of an outgoing stream, with its head register on the pins.
module tmem_port_out #(
  parameter int WIDTH = 256
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // PARTITION SIDE
  input  logic             inner_valid,
  input  logic [WIDTH-1:0] inner_data,
  output logic             inner_ready,

  // PIN SIDE
  output logic             pin_valid,
  output logic [WIDTH-1:0] pin_data,
  input  logic             pin_ready
);

  logic             head_valid;
  logic             spare_valid;
  logic             push;
  logic             head_enable;
  logic             spare_enable;
  logic             head_clk;
  logic             spare_clk;
  logic [WIDTH-1:0] head_data;
  logic [WIDTH-1:0] spare_data;

  // HANDSHAKE
  assign inner_ready = ~spare_valid;
  assign push = inner_valid & ~spare_valid;

  assign pin_valid = head_valid & rst_n;
  assign pin_data = head_data;

  // OCCUPANCY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      head_valid <= spare_valid | push | (head_valid & ~pin_ready);
      spare_valid <= (spare_valid | (push & head_valid)) & ~pin_ready;
    end
  end

  // ENTRY CLOCK GATES
  // pin_ready arrives late and unregistered, so the head takes it on one
  // clock gate enable rather than on a mux in front of every flop.
  assign head_enable = (pin_ready | ~head_valid) & (spare_valid | inner_valid);
  assign spare_enable = ~spare_valid & inner_valid;

  tmem_clock_gate u_head_gate (
    .clk        (clk),
    .enable     (head_enable),
    .test_enable(scan_en),
    .gated_clk  (head_clk)
  );

  tmem_clock_gate u_spare_gate (
    .clk        (clk),
    .enable     (spare_enable),
    .test_enable(scan_en),
    .gated_clk  (spare_clk)
  );

  // ENTRIES
  always_ff @(posedge head_clk) begin
    head_data <= spare_valid ? spare_data : inner_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= inner_data;
  end

endmodule
