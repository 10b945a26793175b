// Register port with its clock-crossing handshake and the clk-domain registers.
module tmem_regport
  import tmem_pkg::*;
(
  // CLK DOMAIN
  input  logic                                         clk,
  input  logic                                         rst_n,            // rst_n synchronized into clk
  input  logic                                         handshake_rst_n,  // reg_rst_n synchronized into clk

  // REG_CLK DOMAIN
  input  logic                                         reg_clk,
  input  logic                                         reg_rst_n,        // reg_rst_n synchronized into reg_clk
  input  logic                                         reg_req,
  input  logic                                         reg_write,
  input  logic [7:0]                                   reg_addr,
  input  logic [31:0]                                  reg_wdata,
  output logic                                         reg_ack,
  output logic [31:0]                                  reg_rdata,

  // CONTROL AND STATUS
  output logic                                         pause,
  input  logic [6:0]                                   status_queue_count,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]                                   status_inflight_count,  // upper bits constant
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [GRANULES-1:0]                          status_alloc_map,
  input  logic                                         status_idle,

  // ERRORS
  input  logic [ISSUE_ERRORS-1:0]                      issue_error_flags,
  output logic [ISSUE_ERRORS-1:0]                      issue_error_clear,
  input  logic [QUADRANTS-1:0][QUADRANT_ERRORS-1:0]    quadrant_error_flags,
  output logic [QUADRANTS-1:0][QUADRANT_ERRORS-1:0]    quadrant_error_clear,

  // PIN TRANSFERS
  input  logic                                         desc_transfer,
  input  logic                                         cmd_transfer,
  input  logic                                         bar_transfer
);

  // REG_CLK PORT REGISTERS
  logic        reg_req_q;
  logic        reg_write_q;
  logic [7:0]  reg_addr_q;
  logic [31:0] reg_wdata_q;
  logic        reg_ack_q;
  logic [31:0] reg_rdata_q;
  logic        ack_synced;

  // CLK HANDSHAKE
  logic        request;
  logic        ack;
  logic        access;
  logic        reading;          // access made, read word selected in this cycle
  logic [7:0]  read_address;
  logic [31:0] read_value;
  logic [31:0] read_data;

  // REGISTERS
  logic [31:0] scratch;
  logic [31:0] error_value;
  logic        error_write;
  logic        cmd_transfer_q;
  logic        bar_transfer_q;
  logic [31:0] desc_count;
  logic [31:0] cmd_count;
  logic [31:0] bar_count;

  // REQUEST SIDE ON REG_CLK
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_req_q <= 1'b0;
      reg_ack_q <= 1'b0;
    end else begin
      reg_req_q <= reg_req;
      reg_ack_q <= ack_synced;
    end
  end

  always_ff @(posedge reg_clk) begin
    reg_write_q <= reg_write;
    reg_addr_q <= reg_addr;
    reg_wdata_q <= reg_wdata;
  end

  // read_data stays put from the access until the next request, so it is
  // stable by the time ack_synced rises.
  always_ff @(posedge reg_clk) begin
    if (ack_synced & ~reg_ack_q) begin
      reg_rdata_q <= read_data;
    end
  end

  assign reg_ack = reg_ack_q & reg_rst_n;
  assign reg_rdata = reg_rdata_q;

  tmem_sync u_ack_sync (
    .clk  (reg_clk),
    .rst_n(reg_rst_n),
    .d    (ack),
    .q    (ack_synced)
  );

  // ACCESS SIDE ON CLK
  tmem_sync u_request_sync (
    .clk  (clk),
    .rst_n(handshake_rst_n),
    .d    (reg_req_q),
    .q    (request)
  );

  // The handshake is reset by reg_rst_n alone. A clk reset only holds the
  // access back, so a request made during it is served when it ends. Once
  // begun, an access finishes its read and acknowledges.
  assign access = request & ~ack & ~reading & rst_n;

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      reading <= 1'b0;
      ack <= 1'b0;
    end else begin
      reading <= access;
      if (reading) begin
        ack <= 1'b1;
      end else if (!request) begin
        ack <= 1'b0;
      end
    end
  end

  // The in-flight count never exceeds INFLIGHT_DEPTH, so the bits above it
  // are tied low in the issue partition and are not sampled here.
  localparam int INFLIGHT_BITS = $clog2(INFLIGHT_DEPTH + 1);

  // READ
  // The address is taken into clk at the access, and the word is selected in
  // the next cycle from clk registers only. The status and error inputs come
  // from across the die, so they are sampled every cycle first and their wire
  // stays out of both the crossing and the select.
  logic [6:0]                                status_queue_count_q;
  logic [INFLIGHT_BITS-1:0]                  status_inflight_count_q;
  logic [GRANULES-1:0]                       status_alloc_map_q;
  logic                                      status_idle_q;
  logic [ISSUE_ERRORS-1:0]                   issue_error_flags_q;
  logic [QUADRANTS-1:0][QUADRANT_ERRORS-1:0] quadrant_error_flags_q;

  always_ff @(posedge clk) begin
    status_queue_count_q <= status_queue_count;
    status_inflight_count_q <= status_inflight_count[INFLIGHT_BITS-1:0];
    status_alloc_map_q <= status_alloc_map;
    status_idle_q <= status_idle;
    issue_error_flags_q <= issue_error_flags;
    quadrant_error_flags_q <= quadrant_error_flags;
  end

  always_ff @(posedge clk) begin
    if (access) begin
      read_address <= reg_addr_q;
    end
  end

  always_comb begin
    error_value = '0;
    error_value[ISSUE_ERRORS-1:0] = issue_error_flags_q;
    for (int q = 0; q < QUADRANTS; q++) begin
      error_value[8 + 4 * q +: QUADRANT_ERRORS] = quadrant_error_flags_q[q];
    end
  end

  always_comb begin
    case (read_address)
      REG_ID:         read_value = ID_VALUE;
      REG_CONTROL:    read_value = {31'b0, pause};
      REG_STATUS:     read_value = {7'b0, status_idle_q, status_alloc_map_q, 2'b0, 6'(status_inflight_count_q), 1'b0, status_queue_count_q};
      REG_ERROR:      read_value = error_value;
      REG_DESC_COUNT: read_value = desc_count;
      REG_CMD_COUNT:  read_value = cmd_count;
      REG_BAR_COUNT:  read_value = bar_count;
      REG_SCRATCH:    read_value = scratch;
      default:        read_value = '0;
    endcase
  end

  // Not reset by rst_n, so an access answered before a clk reset keeps its data.
  always_ff @(posedge clk) begin
    if (reading) begin
      read_data <= read_value;
    end
  end

  // WRITE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pause <= 1'b0;
      scratch <= '0;
    end else if (access & reg_write_q) begin
      if (reg_addr_q == REG_CONTROL) begin
        pause <= reg_wdata_q[0];
      end
      if (reg_addr_q == REG_SCRATCH) begin
        scratch <= reg_wdata_q;
      end
    end
  end

  // ERROR CLEAR PULSES
  assign error_write = access & reg_write_q & (reg_addr_q == REG_ERROR);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_error_clear <= '0;
      quadrant_error_clear <= '0;
    end else begin
      issue_error_clear <= error_write ? reg_wdata_q[ISSUE_ERRORS-1:0] : '0;
      for (int q = 0; q < QUADRANTS; q++) begin
        quadrant_error_clear[q] <= error_write ? reg_wdata_q[8 + 4 * q +: QUADRANT_ERRORS] : '0;
      end
    end
  end

  // TRANSFER COUNTERS
  // The pin transfers of tc_cmd and bar_ depend on their ready pins, so they
  // are registered before the incrementers and counted a cycle late.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_transfer_q <= 1'b0;
      bar_transfer_q <= 1'b0;
      desc_count <= '0;
      cmd_count <= '0;
      bar_count <= '0;
    end else begin
      cmd_transfer_q <= cmd_transfer;
      bar_transfer_q <= bar_transfer;
      desc_count <= desc_count + 32'(desc_transfer);
      cmd_count <= cmd_count + 32'(cmd_transfer_q);
      bar_count <= bar_count + 32'(bar_transfer_q);
    end
  end

endmodule
