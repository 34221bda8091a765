// Bank ownership, histogram clear, shot counts and the drain sequencer.
module bank_ctrl
  import srr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // TIMING CONTROLLER, DECODE CYCLE
  input  logic                  zone_start,
  input  logic [ZONE_W-1:0]     zone_next,
  input  logic [1:0]            subphase,
  input  logic                  shot,

  // BANK STATE FOR THE DECODE
  output logic                  zone_open,
  output logic                  accumulate,
  output logic                  accumulate_bank,
  output logic [ZONE_W-1:0]     current_zone,

  // MACRO PORTS (hist0 north-west, hist1 south-west, hist2 north-east, hist3 south-east)
  output logic [3:0]            drain_read,
  output logic [8:0]            drain_addr,
  output logic [3:0]            clear_write,
  output logic [8:0]            clear_addr,
  input  logic [4*WORD_W-1:0]   read_words,

  // LANES
  output logic [LANES-1:0]      bin_valid,
  output logic [LANES-1:0]      bin_first,
  output logic [LANES*16-1:0]   bin_count,
  output logic [63:0]           lane_shots,
  output logic [2:0]            lane_width_m1,
  output logic [13:0]           lane_sat_level,
  output logic [15:0]           lane_min_open,
  input  logic [2:0]            cfg_filter_width,
  input  logic [13:0]           cfg_sat_level,
  input  logic [15:0]           cfg_min_open,

  // RESULTS
  output logic                  job_start,
  output logic [ZONE_W-1:0]     job_zone,
  output logic [ZONE_W-1:0]     job_skipped,   // zones skipped after job_zone
  input  logic                  pass_credit,   // results of one pass can be taken
  output logic                  pass_reserve,
  input  logic                  lanes_done,    // last lane result of the job sent
  input  logic                  job_done,      // last result of the job sent

  // STATUS
  output logic                  ts_ready_out,
  output logic                  sts_clearing,
  output logic [15:0]           sts_skipped
);

  localparam int PASSES = (LANES == 2) ? 2 : 4;
  localparam logic [ZONE_W-1:0] SKIP_MAX = '1;
  localparam logic [15:0] COUNT_MAX = 16'hFFFF;

  typedef enum logic [2:0] {
    BANK_FREE,      // cleared, waits for a zone
    BANK_ACCUM,     // accumulates the current zone
    BANK_HOLD,      // holds its zone while the current zone is skipped
    BANK_FULL,      // holds its zone, waits for the drain
    BANK_DRAIN      // drained, until its last lane result
  } bank_state_t;

  typedef enum logic [1:0] {
    SEQ_IDLE,
    SEQ_CREDIT,
    SEQ_READ,
    SEQ_FINISH
  } seq_state_t;

  // BANK OWNERSHIP
  bank_state_t            bank_state [2];
  bank_state_t            bank_state_next [2];
  logic                   acc_bank;
  logic [ZONE_W-1:0]      bank_zone [2];
  logic [ZONE_W-1:0]      bank_skipped [2];
  logic [ZONE_W-1:0]      zone_q;
  logic                   zone_event;
  logic                   zone_clk;
  logic                   acc_free;
  logic                   other_free;
  logic                   open_acc;
  logic                   swap;
  logic                   skip;

  // RESET CLEAR
  logic                   clearing;
  logic                   clearing_next;

  // SHOT COUNTS
  logic [1:0][63:0]       bank_shots;
  logic [1:0]             shots_restart;
  logic [1:0]             shots_count;
  logic [1:0]             shots_enable;

  // SKIPPED ZONES
  logic                   skipped_enable;
  logic                   skipped_clk;

  // DRAIN SEQUENCER
  seq_state_t             seq_state;
  logic                   job_bank;
  logic [1:0]             pass;
  logic [8:0]             word;
  logic                   full_found;
  logic                   full_bank;
  logic                   last_word;
  logic                   last_pass;
  logic [1:0]             pass_following;
  logic                   read_next;
  logic [1:0]             read_pass;
  logic [3:0]             drain_read_next;
  logic                   read_east;
  logic                   pass_clears;
  logic                   settings_clk;
  logic                   job_start_d1;
  logic                   job_start_d2;

  // LANE FEED
  logic                   feed_valid1;
  logic                   feed_first1;
  logic [1:0]             feed_pass1;
  logic                   feed_valid2;
  logic                   feed_first2;
  logic [1:0]             feed_pass2;
  logic                   feed_east;
  logic [WORD_W-1:0]      feed_word;

  // ZONE START DECISION
  // A zone start opens the accumulating bank if it is free, else swaps to the
  // other bank if that one is drained, else skips the zone.
  assign acc_free = (bank_state[acc_bank] == BANK_FREE);
  assign other_free = (bank_state[~acc_bank] == BANK_FREE);
  assign zone_event = zone_start & ~clearing;
  assign open_acc = zone_event & acc_free;
  assign swap = zone_event & ~acc_free & other_free;
  assign skip = zone_event & ~acc_free & ~other_free;

  assign accumulate = open_acc | swap | (~zone_event & (bank_state[acc_bank] == BANK_ACCUM));
  assign accumulate_bank = swap ? ~acc_bank : acc_bank;
  assign zone_open = zone_event | (bank_state[acc_bank] == BANK_ACCUM) | (bank_state[acc_bank] == BANK_HOLD);
  assign current_zone = zone_q;

  // DRAIN START
  assign full_found = (bank_state[0] == BANK_FULL) | (bank_state[1] == BANK_FULL);
  assign full_bank = (bank_state[1] == BANK_FULL);
  assign job_start = (seq_state == SEQ_IDLE) & full_found;
  assign job_zone = bank_zone[full_bank];
  assign job_skipped = bank_skipped[full_bank];

  // BANK STATE
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_state_next[b] = bank_state[b];
      if (open_acc && (acc_bank == 1'(b))) begin
        bank_state_next[b] = BANK_ACCUM;
      end
      if (swap && (acc_bank == 1'(b))) begin
        bank_state_next[b] = BANK_FULL;
      end
      if (swap && (acc_bank != 1'(b))) begin
        bank_state_next[b] = BANK_ACCUM;
      end
      if (skip && (acc_bank == 1'(b))) begin
        bank_state_next[b] = BANK_HOLD;
      end
      if (job_start && (full_bank == 1'(b))) begin
        bank_state_next[b] = BANK_DRAIN;
      end
      if (lanes_done && (job_bank == 1'(b))) begin
        bank_state_next[b] = BANK_FREE;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_state[0] <= BANK_FREE;
      bank_state[1] <= BANK_FREE;
      acc_bank <= 1'b0;
    end else begin
      bank_state[0] <= bank_state_next[0];
      bank_state[1] <= bank_state_next[1];
      if (swap) begin
        acc_bank <= ~acc_bank;
      end
    end
  end

  // ZONE BOOKKEEPING
  clock_gate u_zone_gate (
    .clk       (clk),
    .enable    (zone_event),
    .scan_en   (scan_en),
    .gated_clk (zone_clk)
  );

  always_ff @(posedge zone_clk or negedge rst_n) begin
    if (!rst_n) begin
      zone_q <= '0;
      bank_zone[0] <= '0;
      bank_zone[1] <= '0;
      bank_skipped[0] <= '0;
      bank_skipped[1] <= '0;
    end else begin
      zone_q <= zone_next;
      for (int b = 0; b < 2; b++) begin
        if ((open_acc | swap) && (accumulate_bank == 1'(b))) begin
          bank_zone[b] <= zone_next;
          bank_skipped[b] <= '0;
        end
        if (skip && (acc_bank == 1'(b)) && (bank_skipped[b] != SKIP_MAX)) begin
          bank_skipped[b] <= bank_skipped[b] + 1'b1;
        end
      end
    end
  end

  // SKIPPED ZONE COUNT
  assign skipped_enable = skip & (sts_skipped != COUNT_MAX);

  clock_gate u_skipped_gate (
    .clk       (clk),
    .enable    (skipped_enable),
    .scan_en   (scan_en),
    .gated_clk (skipped_clk)
  );

  always_ff @(posedge skipped_clk or negedge rst_n) begin
    if (!rst_n) begin
      sts_skipped <= '0;
    end else begin
      sts_skipped <= sts_skipped + 16'd1;
    end
  end

  // SHOT COUNTS PER BANK AND SUB-PHASE
  // A bank's counts stay frozen from its swap until its last lane result,
  // because the lanes read them through the whole drain.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      shots_restart[b] = (open_acc | swap) & (accumulate_bank == 1'(b));
      shots_count[b] = shot & accumulate & (accumulate_bank == 1'(b));
      shots_enable[b] = shots_restart[b] | shots_count[b];
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_shots
    logic [15:0] count [4];
    logic        count_clk;

    clock_gate u_shots_gate (
      .clk       (clk),
      .enable    (shots_enable[b]),
      .scan_en   (scan_en),
      .gated_clk (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int s = 0; s < 4; s++) begin
          count[s] <= '0;
        end
      end else begin
        for (int s = 0; s < 4; s++) begin
          if (shots_restart[b]) begin
            count[s] <= {15'd0, shot & (subphase == 2'(s))};
          end else if (shot && (subphase == 2'(s)) && (count[s] != COUNT_MAX)) begin
            count[s] <= count[s] + 16'd1;
          end
        end
      end
    end

    assign bank_shots[b] = {count[3], count[2], count[1], count[0]};
  end

  assign lane_shots = bank_shots[job_bank];

  // LANE SETTINGS, HELD FOR THE WHOLE JOB
  // The settings are taken two cycles after the job starts, because the top
  // commits the settings of a zone start three cycles after that zone start,
  // one cycle later than a drain can begin. The first bin reaches a lane
  // five cycles after the job starts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_start_d1 <= 1'b0;
      job_start_d2 <= 1'b0;
    end else begin
      job_start_d1 <= job_start;
      job_start_d2 <= job_start_d1;
    end
  end

  clock_gate u_settings_gate (
    .clk       (clk),
    .enable    (job_start_d2),
    .scan_en   (scan_en),
    .gated_clk (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_width_m1 <= FILTER_DEFAULT;
      lane_sat_level <= SAT_LEVEL_DEFAULT;
      lane_min_open <= MIN_OPEN_DEFAULT;
    end else begin
      lane_width_m1 <= cfg_filter_width;
      lane_sat_level <= cfg_sat_level;
      lane_min_open <= cfg_min_open;
    end
  end

  // DRAIN SEQUENCER
  assign last_word = (word == 9'd511);
  assign last_pass = (pass == 2'(PASSES - 1));
  assign pass_following = pass + 2'd1;

  always_comb begin
    pass_reserve = 1'b0;
    read_next = 1'b0;
    read_pass = pass;
    case (seq_state)
      SEQ_CREDIT: begin
        pass_reserve = pass_credit;
        read_next = pass_credit;
      end
      SEQ_READ: begin
        if (!last_word) begin
          read_next = 1'b1;
        end else if (!last_pass) begin
          pass_reserve = pass_credit;
          read_next = pass_credit;
          read_pass = pass_following;
        end
      end
      default: begin
      end
    endcase
  end

  // PASS ORDER
  // Two lanes take both halves in one pass per macro. One lane reads each macro
  // twice and clears on the second pass.
  assign read_east = (LANES == 2) ? read_pass[0] : read_pass[1];
  assign pass_clears = (LANES == 2) | pass[0];

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      drain_read_next[m] = read_next & (2'(m) == {read_east, job_bank});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_state <= SEQ_IDLE;
      job_bank <= 1'b0;
      pass <= '0;
      word <= '0;
      drain_read <= '0;
    end else begin
      drain_read <= drain_read_next;
      case (seq_state)
        SEQ_IDLE: begin
          if (job_start) begin
            seq_state <= SEQ_CREDIT;
            job_bank <= full_bank;
            pass <= '0;
            word <= '0;
          end
        end
        SEQ_CREDIT: begin
          if (pass_credit) begin
            seq_state <= SEQ_READ;
          end
        end
        SEQ_READ: begin
          word <= word + 9'd1;
          if (last_word) begin
            if (last_pass) begin
              seq_state <= SEQ_FINISH;
            end else begin
              pass <= pass_following;
              if (!pass_credit) begin
                seq_state <= SEQ_CREDIT;
              end
            end
          end
        end
        default: begin
          if (job_done) begin
            seq_state <= SEQ_IDLE;
          end
        end
      endcase
    end
  end

  assign drain_addr = word;

  // CLEAR AFTER RESET AND AFTER EACH READ
  // After reset all four macros are written with zero, one word per cycle.
  // During a drain a word is cleared on port A the cycle after port B read it,
  // so the read and the write of one word never share an edge.
  assign clearing_next = clearing & (clear_addr != 9'd511);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_write <= 4'hF;
      clear_addr <= '0;
      ts_ready_out <= 1'b0;
    end else begin
      clearing <= clearing_next;
      ts_ready_out <= ~clearing;
      if (clearing_next) begin
        clear_write <= 4'hF;
        clear_addr <= clear_addr + 9'd1;
      end else begin
        clear_write <= pass_clears ? drain_read : 4'h0;
        clear_addr <= word;
      end
    end
  end

  assign sts_clearing = clearing;

  // LANE FEED
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feed_valid1 <= 1'b0;
      feed_first1 <= 1'b0;
      feed_pass1 <= '0;
      feed_valid2 <= 1'b0;
      feed_first2 <= 1'b0;
      feed_pass2 <= '0;
    end else begin
      feed_valid1 <= (drain_read != 4'h0);
      feed_first1 <= (word == 9'd0);
      feed_pass1 <= pass;
      feed_valid2 <= feed_valid1;
      feed_first2 <= feed_first1;
      feed_pass2 <= feed_pass1;
    end
  end

  assign feed_east = (LANES == 2) ? feed_pass2[0] : feed_pass2[1];

  always_comb begin
    case ({feed_east, job_bank})
      2'd0: feed_word = read_words[0*WORD_W +: WORD_W];
      2'd1: feed_word = read_words[1*WORD_W +: WORD_W];
      2'd2: feed_word = read_words[2*WORD_W +: WORD_W];
      default: feed_word = read_words[3*WORD_W +: WORD_W];
    endcase
  end

  if (LANES == 2) begin : g_two_lanes
    logic [15:0] high_count;
    logic        high_valid;
    logic        high_first;

    // The second lane gets its half one cycle later, so the two results leave
    // in slot order without a result buffer.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bin_valid[0] <= 1'b0;
        bin_first[0] <= 1'b0;
        bin_count[15:0] <= '0;
        high_valid <= 1'b0;
        high_first <= 1'b0;
        high_count <= '0;
        bin_valid[1] <= 1'b0;
        bin_first[1] <= 1'b0;
        bin_count[31:16] <= '0;
      end else begin
        bin_valid[0] <= feed_valid2;
        bin_first[0] <= feed_valid2 & feed_first2;
        bin_count[15:0] <= feed_word[15:0];
        high_valid <= feed_valid2;
        high_first <= feed_valid2 & feed_first2;
        high_count <= feed_word[31:16];
        bin_valid[1] <= high_valid;
        bin_first[1] <= high_first;
        bin_count[31:16] <= high_count;
      end
    end
  end else begin : g_one_lane
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bin_valid[0] <= 1'b0;
        bin_first[0] <= 1'b0;
        bin_count[15:0] <= '0;
      end else begin
        bin_valid[0] <= feed_valid2;
        bin_first[0] <= feed_valid2 & feed_first2;
        bin_count[15:0] <= feed_pass2[0] ? feed_word[31:16] : feed_word[15:0];
      end
    end
  end

endmodule
