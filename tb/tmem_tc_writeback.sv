module tmem_tc_writeback
  import tmem_pkg::*;
  import tmem_tb_pkg::*;
  import tmem_model_pkg::*;
#(
  parameter int QUADRANT = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  output logic                  valid,
  input  logic                  ready,
  output logic                  last,
  output logic [BEAT_WIDTH-1:0] data
);

  // CURRENT MMA
  bit active = 0;
  int id = 0;
  desc_t desc = '0;
  int first = 0;
  int columns = 0;
  int total = 0;                  // columns sent, late ones included
  int final_index = 0;            // column whose final beat makes the MMA done
  int last_beat = 0;              // beat of the last column that carries last
  int index = 0;
  int beat = 0;

  // CURRENT COLUMN
  column_t value = '0;
  bit value_ready = 0;
  bit due_set = 0;
  longint unsigned due = 0;

  bit stray = 0;
  int stray_beat = 0;

  function automatic bit column_available();
    longint unsigned base;
    if (bench::desc_accumulate(desc) && index < columns) begin
      if (!bench::read_arrived(id, QUADRANT, index, base))
        return 0;
    end else
      base = bench::job_start(id);
    if (!due_set) begin
      due = base + longint'(bench::random_range(tc_latency_min, tc_latency_max));
      due_set = 1;
    end
    return cycle >= due;
  endfunction

  function automatic void load_column();
    column_t old = '0;
    if (bench::desc_accumulate(desc) && index < columns)
      old = bench::read_take(id, QUADRANT, index);
    value = bench::tc_result(old, desc, QUADRANT, first + index);
    value_ready = 1;
    due_set = 0;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 0;
      last <= 0;
      active = 0;
      stray = 0;
      value_ready = 0;
      due_set = 0;
    end else begin
      automatic bit sent = valid && ready;

      // BEAT ACCEPTED
      if (sent && stray) begin
        stray_beat++;
        if (stray_beat == BEATS) begin
          stray = 0;
          tc_stray_columns[QUADRANT]--;
        end
      end else if (sent) begin
        if (beat == BEATS - 1 || (index == total - 1 && beat == last_beat)) begin
          if (index == final_index)
            tmem_model::writeback_done(QUADRANT, id);
          index++;
          beat = 0;
          value_ready = 0;
          if (index == total) begin
            active = 0;
            bench::job_finish(QUADRANT);
          end
        end else
          beat++;
      end

      // NEXT BEAT
      if (!valid || sent) begin
        valid <= 0;
        last <= 0;

        if (!active && !stray) begin
          if (bench::job_count(QUADRANT) > 0 && bench::job_head(QUADRANT) != tc_hold_id
              && !(tc_hold_from >= 0 && bench::job_head(QUADRANT) >= tc_hold_from)) begin
            id = bench::job_head(QUADRANT);
            desc = tmem_model::mmas[id].desc;
            first = tmem_model::mmas[id].first;
            columns = tmem_model::mmas[id].columns;
            total = int'(tmem_model::mmas[id].sent[QUADRANT]) + int'(tmem_model::mmas[id].extra[QUADRANT]);
            final_index = int'(tmem_model::mmas[id].sent[QUADRANT]) - 1;
            last_beat = BEATS - 1;
            if (tmem_model::mmas[id].partial[QUADRANT] != 0) begin
              total++;
              final_index++;
              last_beat = int'(tmem_model::mmas[id].partial[QUADRANT]) - 1;
            end
            index = 0;
            beat = 0;
            value_ready = 0;
            due_set = 0;
            active = 1;
          end else if (bench::job_count(QUADRANT) == 0 && tc_stray_columns[QUADRANT] > 0) begin
            stray = 1;
            stray_beat = 0;
            for (int word = 0; word < 32; word++)
              value[32*word +: 32] = bench::random32();
          end
        end

        if (active && !value_ready && column_available())
          load_column();

        if ((stray || (active && value_ready)) && !(sent && wb_gap_percent[QUADRANT] == TOGGLE)
            && !(wb_gap_percent[QUADRANT] > 0 && bench::chance(wb_gap_percent[QUADRANT]))) begin
          valid <= 1;
          if (stray) begin
            data <= bench::beat_of(value, stray_beat);
            last <= stray_beat == BEATS - 1;
          end else begin
            data <= bench::beat_of(value, beat);
            last <= index == total - 1 && beat == last_beat;
          end
        end
      end
    end
  end

endmodule
