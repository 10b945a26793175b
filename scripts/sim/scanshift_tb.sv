`timescale 1ns/1ps

module tmem_scanshift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int EXTRA_BITS = 128;    // pattern bits judged on every chain once the longest has filled
  localparam int REPORT_LIMIT = 4;    // wrong bits printed per chain

  // SHIFT CLOCK
  // 100 MHz. The register-port clock of the top runs in phase with it, as in shift mode. The clock starts high and
  // falls first, so every cell model sees a known level before the first rising edge; a clock that starts low
  // gives no event at time zero, and the flop models then take the first rise for an edge from X.
  logic clk = 1'b1;

  always #5 clk = ~clk;

  logic              rst_n = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // Functional inputs stay unconnected, so a chain that depends on them shows up as X.
`ifdef SCAN_REG_CLOCK
  `SCAN_TOP dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .reg_clk  (clk),
    .reg_rst_n(rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`else
  `SCAN_TOP dut (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );
`endif

  // CHAIN TABLE
  // Two words a chain, read from the netlist: its flop count and whether scan_out is the inverse of scan_in.
  logic [31:0] table_words [2 * CHAINS];
  int          length [CHAINS];
  logic        polarity [CHAINS];
  int          wrong [CHAINS];
  int          longest;

  function automatic logic pattern(input int chain, input int index);
    logic [31:0] mixed;
    mixed = index * 32'h9e37_79b1 + chain * 32'h85eb_ca77;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h2c1b_3c6d;
    mixed = mixed ^ (mixed >> 12);
    return mixed[7];
  endfunction

  // SHIFT
  // After k edges, scan_out of a chain of L flops carries the bit driven before edge k - L + 1.
  initial begin
    int failed;
    logic expected;

    $readmemh(`SCAN_TABLE, table_words);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = table_words[2 * chain];
      polarity[chain] = table_words[2 * chain + 1][0];
      wrong[chain] = 0;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern(chain, 0);
    end
    @(negedge clk);

    for (int edges = 1; edges <= longest + EXTRA_BITS; edges++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edges >= length[chain]) begin
          expected = pattern(chain, edges - length[chain]) ^ polarity[chain];
          if (scan_out[chain] !== expected) begin
            wrong[chain]++;
            if (wrong[chain] <= REPORT_LIMIT) begin
              $display("chain %0d: scan_out %b, expected %b after %0d edges", chain, scan_out[chain], expected,
                       edges);
            end
          end
        end
        scan_in[chain] = pattern(chain, edges);
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: %5d flops, %s, %0d bits judged, %0d wrong", chain, length[chain],
               polarity[chain] ? "inverted" : "true", longest + EXTRA_BITS - length[chain] + 1, wrong[chain]);
      if (wrong[chain] != 0) begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCANSHIFT PASS");
    end else begin
      $display("SCANSHIFT FAIL");
    end
    $finish;
  end

endmodule
