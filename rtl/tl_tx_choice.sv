module tl_tx_choice #(
  parameter int LINES = 8,
  parameter int LINE_BITS = $clog2(LINES)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [15:0]          cfg_tx_template_en,

  input  logic                 line_issue,
  output logic [LINE_BITS-1:0] choice_line,
  input  logic                 choice_line_last,
  input  logic                 choice_next_last,

  input  logic [1:0]           rsp_push_count,
  input  logic                 rsp_room_next,

  input  logic                 host_credit_valid,
  input  logic [7:0]           host_rsp_credits,
  input  logic [7:0]           host_line_credits,

  input  logic                 credits_due_next,
  input  logic                 skid_room_next,
  input  logic                 skid_room_one_next,
  input  logic                 replay_busy_next,
  input  logic                 replay_read,
  input  logic                 window_room_idle,
  input  logic                 window_room_pick,

  output logic                 chosen_valid,
  output logic [3:0]           chosen_template,
  output logic [2:0]           chosen_rsp_slots,
  output logic [2:0]           chosen_stream_slots
);

  import tl_pkg::*;

  localparam logic [9:0] CREDIT_MAX = 10'h3FF;

  // priority: most slots, then most responses
  localparam logic [3:0] ORDER [16] = '{
    4'd14, 4'd13, 4'd12, 4'd11, 4'd10, 4'd9, 4'd8, 4'd7,
    4'd6, 4'd5, 4'd4, 4'd3, 4'd2, 4'd15, 4'd1, 4'd0
  };

  function automatic logic header_within(input logic [3:0] pos, input int words);
    header_within = (pos == 4'd0) || (32'(pos) + words >= 10);
  endfunction

  function automatic logic last_within(input logic [3:0] pos, input int words);
    last_within = 32'(pos) + words >= 9;
  endfunction

  function automatic logic [LINE_BITS-1:0] next_line(input logic [LINE_BITS-1:0] line);
    if (32'(line) == LINES - 1)
      next_line = '0;
    else
      next_line = line + 1'b1;
  endfunction

  function automatic logic [9:0] credit_add(input logic [9:0] count, input logic valid, input logic [7:0] add);
    logic [10:0] sum;
    sum = {1'b0, count} + (valid ? {3'b0, add} : 11'd0);
    credit_add = sum[10] ? CREDIT_MAX : sum[9:0];
  endfunction

  // loop flags
  logic [7:1] stream_fit;
  logic [7:1] rsp_fit;
  logic       open;
  logic       credits_wait;

  // counts as seen by the choice, one flit ahead of the slot mux
  logic [6:0]           stream_words;
  logic [3:0]           head_pos;
  logic [LINE_BITS-1:0] head_line;
  logic [9:0]           line_credits;
  logic [9:0]           rsp_credits;
  logic [4:0]           rsp_ready;

  assign choice_line = head_line;

  // counts with this cycle's arrivals
  logic [6:0] stream_sum;
  logic [4:0] rsp_sum;
  logic [9:0] line_credit_sum;
  logic [9:0] line_credit_less;
  logic [9:0] rsp_credit_sum;

  assign stream_sum = stream_words + (line_issue ? 7'd9 : 7'd0);
  assign rsp_sum = rsp_ready + {3'b0, rsp_push_count};
  assign line_credit_sum = credit_add(line_credits, host_credit_valid, host_line_credits);
  assign line_credit_less = line_credit_sum - 10'd1;
  assign rsp_credit_sum = credit_add(rsp_credits, host_credit_valid, host_rsp_credits);

  // flags only look up to 14, so they compare counts clipped at 15 and skip the wide carry
  function automatic logic [3:0] clip(input logic [9:0] count);
    clip = (count[9:4] != 6'd0) ? 4'd15 : count[3:0];
  endfunction

  logic [4:0] stream_near;
  logic [4:0] line_credit_near;
  logic [4:0] rsp_credit_near;

  assign stream_near = {1'b0, clip({3'b0, stream_words})} + (line_issue ? 5'd9 : 5'd0);
  assign line_credit_near = {1'b0, clip(line_credits)} + {1'b0, host_credit_valid ? clip({2'b0, host_line_credits}) : 4'd0};
  assign rsp_credit_near = {1'b0, clip(rsp_credits)} + {1'b0, host_credit_valid ? clip({2'b0, host_rsp_credits}) : 4'd0};

  logic [14:1] stream_ge;
  logic [14:1] ready_ge;

  always_comb begin
    for (int j = 1; j <= 14; j++) begin
      stream_ge[j] = 32'(stream_near) >= j;
      ready_ge[j] = (32'(rsp_sum) >= j) && (32'(rsp_credit_near) >= j);
    end
  end

  // next flags and counts for each stream length
  logic [7:0][7:1]           stream_next;
  logic [7:0][3:0]           pos_next;
  logic [7:0][LINE_BITS-1:0] line_next;
  logic [7:0]                header_used;
  logic [7:0]                credit_ok;
  logic [7:0][4:0]           pos_sum;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      pos_sum[s] = {1'b0, head_pos} + 5'(s);
      if (pos_sum[s] >= 5'd9) begin
        pos_next[s] = 4'(pos_sum[s] - 5'd9);
        line_next[s] = next_line(head_line);
      end else begin
        pos_next[s] = pos_sum[s][3:0];
        line_next[s] = head_line;
      end
      header_used[s] = (s != 0) && header_within(head_pos, s);
      credit_ok[s] = header_used[s] ? (line_credit_near >= 5'd2) : (line_credit_near >= 5'd1);
      for (int k = 1; k <= 7; k++) begin
        stream_next[s][k] = stream_ge[s + k]
                          && (!header_within(pos_next[s], k) || credit_ok[s])
                          && (!(last_within(pos_next[s], k) && (pos_sum[s] >= 5'd9 ? choice_next_last : choice_line_last))
                              || rsp_room_next);
      end
    end
  end

  // fit terms and fixed priority pick
  logic [15:0] fit;
  logic [15:0] pick;
  logic        pick_valid;
  logic        taken;

  always_comb begin
    fit[0] = credits_wait;
    for (int t = 1; t <= 7; t++)
      fit[t] = stream_fit[t];
    for (int t = 8; t <= 13; t++)
      fit[t] = rsp_fit[t - 7] & stream_fit[14 - t];
    fit[14] = rsp_fit[7];
    fit[15] = rsp_fit[1];
    fit = fit & cfg_tx_template_en & {16{open}};

    pick = '0;
    taken = 1'b0;
    for (int i = 0; i < 16; i++) begin
      if (fit[ORDER[i]] && !taken)
        pick[ORDER[i]] = 1'b1;
      taken = taken | fit[ORDER[i]];
    end
  end

  assign pick_valid = |fit;

  // slot counts of the pick, one-hot
  logic [7:0] stream_select;
  logic [7:0] rsp_select;

  always_comb begin
    stream_select = '0;
    rsp_select = '0;
    for (int t = 0; t < 16; t++) begin
      stream_select[tx_s_slots(4'(t))] = stream_select[tx_s_slots(4'(t))] | pick[t];
      rsp_select[tx_r_slots(4'(t))] = rsp_select[tx_r_slots(4'(t))] | pick[t];
    end
    stream_select[0] = stream_select[0] | !pick_valid;
    rsp_select[0] = rsp_select[0] | !pick_valid;
  end

  // select the next state
  logic [7:1]           stream_fit_d;
  logic [7:1]           rsp_fit_d;
  logic [6:0]           stream_words_d;
  logic [3:0]           head_pos_d;
  logic [LINE_BITS-1:0] head_line_d;
  logic                 header_taken;
  logic [9:0]           rsp_credits_d;
  logic [4:0]           rsp_ready_d;
  logic [3:0]           template_d;
  logic [2:0]           rsp_slots_d;
  logic [2:0]           stream_slots_d;

  always_comb begin
    stream_fit_d = '0;
    rsp_fit_d = '0;
    stream_words_d = '0;
    head_pos_d = '0;
    head_line_d = '0;
    header_taken = 1'b0;
    rsp_credits_d = '0;
    rsp_ready_d = '0;
    stream_slots_d = '0;
    rsp_slots_d = '0;
    for (int s = 0; s < 8; s++) begin
      stream_fit_d = stream_fit_d | ({7{stream_select[s]}} & stream_next[s]);
      stream_words_d = stream_words_d | ({7{stream_select[s]}} & (stream_sum - 7'(s)));
      head_pos_d = head_pos_d | ({4{stream_select[s]}} & pos_next[s]);
      head_line_d = head_line_d | ({LINE_BITS{stream_select[s]}} & line_next[s]);
      header_taken = header_taken | (stream_select[s] & header_used[s]);
      stream_slots_d = stream_slots_d | ({3{stream_select[s]}} & 3'(s));
    end
    for (int r = 0; r < 8; r++) begin
      for (int k = 1; k <= 7; k++)
        rsp_fit_d[k] = rsp_fit_d[k] | (rsp_select[r] & ready_ge[r + k]);
      rsp_credits_d = rsp_credits_d | ({10{rsp_select[r]}} & (rsp_credit_sum - 10'(r)));
      rsp_ready_d = rsp_ready_d | ({5{rsp_select[r]}} & (rsp_sum - 5'(r)));
      rsp_slots_d = rsp_slots_d | ({3{rsp_select[r]}} & 3'(r));
    end
    template_d = '0;
    for (int t = 0; t < 16; t++)
      template_d = template_d | ({4{pick[t]}} & 4'(t));
  end

  // choice loop registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_fit <= '0;
      rsp_fit <= '0;
      open <= 1'b0;
      credits_wait <= 1'b0;
      stream_words <= '0;
      head_pos <= '0;
      head_line <= '0;
      line_credits <= '0;
      rsp_credits <= '0;
      rsp_ready <= '0;
      chosen_valid <= 1'b0;
    end else begin
      stream_fit <= stream_fit_d;
      rsp_fit <= rsp_fit_d;
      open <= !replay_busy_next
              && (pick_valid || replay_read ? skid_room_next : skid_room_one_next)
              && (pick_valid ? window_room_pick : window_room_idle);
      credits_wait <= credits_due_next && !pick_valid;
      stream_words <= stream_words_d;
      head_pos <= head_pos_d;
      head_line <= head_line_d;
      line_credits <= header_taken ? line_credit_less : line_credit_sum;
      rsp_credits <= rsp_credits_d;
      rsp_ready <= rsp_ready_d;
      chosen_valid <= pick_valid;
    end
  end

  // chosen template, qualified by chosen_valid
  always_ff @(posedge clk) begin
    chosen_template <= template_d;
    chosen_rsp_slots <= rsp_slots_d;
    chosen_stream_slots <= stream_slots_d;
  end

endmodule
