// Barrier commit queue, immediate allocation answers and the bar_ output register.
module tmem_issue_barrier
  import tmem_pkg::*;
#(
  parameter int COMMIT_DEPTH = 4,          // a power of two
  parameter int EPOCH_WIDTH = 3
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,

  // COMMITS
  input  logic                       commit_push,
  input  logic [31:0]                commit_address,
  input  logic [TAG_WIDTH-1:0]       commit_tag,
  output logic                       commit_full,
  output logic [EPOCH_WIDTH-1:0]     commit_epoch,  // epoch given to MMAs issued now
  input  logic [2**EPOCH_WIDTH-1:0]  epoch_busy,

  // IMMEDIATE ANSWERS
  input  logic                       answer_push,
  input  logic [31:0]                answer_address,
  input  logic [1:0]                 answer_status,
  output logic                       answer_full,

  // GRANTS
  input  logic                       grant_valid,
  input  logic [31:0]                grant_address,
  input  logic [31:0]                grant_data,
  output logic                       grant_taken,

  // BAR_ REGISTER
  output logic                       bar_valid,
  output logic                       bar_kind,
  output logic [31:0]                bar_addr,
  output logic [31:0]                bar_data,
  input  logic                       bar_ready
);

  localparam int COMMIT_INDEX_WIDTH = $clog2(COMMIT_DEPTH);

  // COMMIT QUEUE
  // Pointers carry a wrap bit and serve as epochs. An MMA takes the write
  // pointer as its epoch, and the head commit retires once no busy MMA has
  // the head's epoch. Earlier epochs have no MMAs left, since their commits
  // have retired.
  logic [31:0]                   commit_addresses [COMMIT_DEPTH];
  logic [TAG_WIDTH-1:0]          commit_tags [COMMIT_DEPTH];
  logic [EPOCH_WIDTH-1:0]        commit_write;
  logic [EPOCH_WIDTH-1:0]        commit_read;
  logic [EPOCH_WIDTH-1:0]        commit_used;
  logic                          commit_empty;
  logic                          arrival_valid;
  logic                          arrival_taken;

  assign commit_used = commit_write - commit_read;
  assign commit_empty = commit_used == '0;
  assign commit_full = commit_used == EPOCH_WIDTH'(COMMIT_DEPTH);
  assign commit_epoch = commit_write;
  assign arrival_valid = ~commit_empty & ~epoch_busy[commit_read];

  for (genvar entry = 0; entry < COMMIT_DEPTH; entry++) begin : g_commit
    logic                 entry_clk;
    logic [31:0]          stored_address;
    logic [TAG_WIDTH-1:0] stored_tag;

    tmem_clock_gate u_gate (
      .clk        (clk),
      .enable     (commit_push & (commit_write[COMMIT_INDEX_WIDTH-1:0] == COMMIT_INDEX_WIDTH'(entry))),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_address <= commit_address;
      stored_tag <= commit_tag;
    end

    assign commit_addresses[entry] = stored_address;
    assign commit_tags[entry] = stored_tag;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      commit_write <= '0;
      commit_read <= '0;
    end else begin
      if (commit_push) begin
        commit_write <= commit_write + 1'b1;
      end
      if (arrival_taken) begin
        commit_read <= commit_read + 1'b1;
      end
    end
  end

  // ANSWER QUEUE
  logic        answer_empty;
  logic [33:0] answer_head;
  logic        answer_taken;

  tmem_issue_fifo #(
    .WIDTH(34),
    .DEPTH(ANSWER_QUEUE_DEPTH)
  ) u_answers (
    .clk      (clk),
    .reset    (reset),
    .scan_en  (scan_en),
    .push     (answer_push),
    .push_data({answer_address, answer_status}),
    .pop      (answer_taken),
    .head_data(answer_head),
    .empty    (answer_empty),
    .full     (answer_full),
    .one_left ()
  );

  // ARBITER
  // Round robin over arrivals, grants and answers. The source served last
  // goes to the back.
  logic [2:0] request;
  logic [2:0] first_choice;               // requests rotated so the preferred one is bit 0
  logic [2:0] first_winner;
  logic [2:0] winner;
  logic [2:0] last_winner;
  logic       load;
  logic       bar_clk;

  assign request = {~answer_empty, grant_valid, arrival_valid};
  assign load = ~bar_valid | bar_ready;

  assign first_choice = (last_winner == 3'b001) ? {request[0], request[2], request[1]}
                      : (last_winner == 3'b010) ? {request[1], request[0], request[2]}
                      : request;
  assign first_winner = first_choice & ~(first_choice - 3'd1);
  assign winner = !load ? 3'b000
                : (last_winner == 3'b001) ? {first_winner[1], first_winner[0], first_winner[2]}
                : (last_winner == 3'b010) ? {first_winner[0], first_winner[2], first_winner[1]}
                : first_winner;

  assign arrival_taken = winner[0];
  assign grant_taken = winner[1];
  assign answer_taken = winner[2];

  always_ff @(posedge clk) begin
    if (reset) begin
      last_winner <= 3'b100;
    end else if (|winner) begin
      last_winner <= winner;
    end
  end

  // BAR_ REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      bar_valid <= 1'b0;
    end else if (load) begin
      bar_valid <= |request;
    end
  end

  tmem_clock_gate u_bar_gate (
    .clk        (clk),
    .enable     (|winner),
    .test_enable(scan_en),
    .gated_clk  (bar_clk)
  );

  always_ff @(posedge bar_clk) begin
    if (winner[0]) begin
      bar_kind <= BAR_ARRIVAL;
      bar_addr <= commit_addresses[commit_read[COMMIT_INDEX_WIDTH-1:0]];
      bar_data <= {{(32 - TAG_WIDTH){1'b0}}, commit_tags[commit_read[COMMIT_INDEX_WIDTH-1:0]]};
    end else if (winner[1]) begin
      bar_kind <= BAR_ALLOC_RESULT;
      bar_addr <= grant_address;
      bar_data <= grant_data;
    end else begin
      bar_kind <= BAR_ALLOC_RESULT;
      bar_addr <= answer_head[33:2];
      bar_data <= {answer_head[1:0], 30'd0};
    end
  end

endmodule
