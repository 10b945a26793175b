// Column buffers of one bank: 128 bits of every read, load and write-back entry.
module tmem_quadrant_slice
  import tmem_pkg::*;
(
  input  logic                      clk,
  input  logic                      scan_en,

  // BANK
  input  logic [BANK_WIDTH-1:0]     bank_read_data,
  output logic [BANK_WIDTH-1:0]     bank_write_data,

  // TENSOR-CORE READ ENTRIES
  input  logic [1:0]                read_capture,
  input  logic                      read_entry,
  input  logic [1:0]                read_beat,
  output logic [31:0]               read_data,

  // REGISTER-LOAD ENTRIES
  input  logic [1:0]                load_capture,
  input  logic                      load_entry,
  input  logic [1:0]                load_beat,
  output logic [31:0]               load_data,

  // WRITE-BACK ENTRIES
  input  logic [2*BEATS-1:0]        gather_enable,   // entry * BEATS + beat
  input  logic [31:0]               gather_data,
  input  logic                      write_entry
);

  logic [1:0][BEATS-1:0][31:0]      read_buffer;
  logic [1:0][BEATS-1:0][31:0]      load_buffer;
  logic [1:0][BEATS-1:0][31:0]      write_buffer;
  logic [1:0]                       read_clock;
  logic [1:0]                       load_clock;
  logic [2*BEATS-1:0]               write_clock;

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry

    // READ AND LOAD CAPTURE
    tmem_clock_gate u_read_gate (
      .clk         (clk),
      .enable      (read_capture[entry]),
      .test_enable (scan_en),
      .gated_clk   (read_clock[entry])
    );

    logic [BEATS-1:0][31:0] read_word;

    always_ff @(posedge read_clock[entry]) begin
      read_word <= bank_read_data;
    end

    assign read_buffer[entry] = read_word;

    tmem_clock_gate u_load_gate (
      .clk         (clk),
      .enable      (load_capture[entry]),
      .test_enable (scan_en),
      .gated_clk   (load_clock[entry])
    );

    logic [BEATS-1:0][31:0] load_word;

    always_ff @(posedge load_clock[entry]) begin
      load_word <= bank_read_data;
    end

    assign load_buffer[entry] = load_word;

    // WRITE-BACK GATHER
    for (genvar beat = 0; beat < BEATS; beat++) begin : g_beat
      tmem_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (gather_enable[entry*BEATS+beat]),
        .test_enable (scan_en),
        .gated_clk   (write_clock[entry*BEATS+beat])
      );

      logic [31:0] write_lanes;

      always_ff @(posedge write_clock[entry*BEATS+beat]) begin
        write_lanes <= gather_data;
      end

      assign write_buffer[entry][beat] = write_lanes;
    end

  end

  // SERIALIZERS
  logic [BEATS-1:0][31:0]           read_selected;
  logic [BEATS-1:0][31:0]           load_selected;

  assign read_selected = read_buffer[read_entry];
  assign read_data = read_selected[read_beat];
  assign load_selected = load_buffer[load_entry];
  assign load_data = load_selected[load_beat];

  assign bank_write_data = write_buffer[write_entry];

endmodule
