// Four-state trigger sequencer with its flit counter and the event register.
module trig_seq (
  input  logic            clk,
  input  logic            rst_n,

  // steps of one word
  input  logic            step_valid,
  input  logic [1:0]      step_word,
  input  logic [9:0]      step_seq,
  input  logic            step_fail,
  input  logic            step_corrected,
  input  logic            step_restart,
  input  logic [1:0]      step_header_over,
  input  logic [4:0][3:0] step_hits,
  input  logic [4:0][3:0] step_advance,
  input  logic [4:0][3:0] step_trigger,

  // configuration shadow
  input  logic [3:0][15:0] sequence_timeout,

  // event bus
  output logic [47:0]     trig_event,
  output logic            trig_strobe,

  // counter events
  output logic            count_fail,
  output logic            count_corrected,
  output logic [1:0]      count_header_over
);

  localparam logic [17:0] COUNTER_MAX = '1;

  // WORD MAP
  // For each start state the word's steps are composed state_before the state
  // register, so the loop below only selects one of four outcomes.
  function automatic logic [3:0][1:0] step_map(input logic [3:0] advance, input logic [3:0] trigger);
    logic [3:0][1:0] map;
    for (int state = 0; state < 4; state++) begin
      if (trigger[state]) begin
        map[state] = 2'd0;
      end else if (advance[state]) begin
        map[state] = 2'(state + 1);
      end else begin
        map[state] = 2'(state);
      end
    end
    return map;
  endfunction

  function automatic logic [3:0][1:0] compose(input logic [3:0][1:0] first, input logic [3:0][1:0] second);
    logic [3:0][1:0] map;
    for (int state = 0; state < 4; state++) begin
      map[state] = second[first[state]];
    end
    return map;
  endfunction

  logic [4:0][3:0][1:0] step;
  logic [4:0][3:0][1:0] state_before;            // state state_before step k, per start state
  logic [3:0][1:0]      after_two;
  logic [3:0][1:0]      steps_two_three;
  logic [3:0][1:0]      after_four;
  logic [3:0][1:0]      word_end;
  logic [3:0][2:0]      word_count;
  logic [3:0][2:0]      word_first;
  logic [3:0]           word_cleared;
  logic [3:0]           word_hits;

  always_comb begin
    for (int index = 0; index < 5; index++) begin
      step[index] = step_map(step_advance[index], step_trigger[index]);
    end
    after_two       = compose(step[0], step[1]);
    steps_two_three = compose(step[2], step[3]);
    after_four      = compose(after_two, steps_two_three);
    word_end        = compose(after_four, step[4]);
    for (int state = 0; state < 4; state++) begin
      state_before[0][state] = 2'(state);
    end
    state_before[1] = step[0];
    state_before[2] = after_two;
    state_before[3] = compose(after_two, step[2]);
    state_before[4] = after_four;

    for (int state = 0; state < 4; state++) begin
      logic [4:0] fired;
      logic [4:0] moved;
      for (int index = 0; index < 5; index++) begin
        fired[index] = step_trigger[index][state_before[index][state]];
        moved[index] = step_advance[index][state_before[index][state]];
      end
      word_count[state]   = 3'(fired[0]) + 3'(fired[1]) + 3'(fired[2]) + 3'(fired[3]) + 3'(fired[4]);
      word_cleared[state] = |moved;
      word_first[state]   = 3'd0;
      for (int index = 4; index >= 0; index--) begin
        if (fired[index]) begin
          word_first[state] = 3'(index);
        end
      end
    end

    word_hits = '0;
    for (int index = 0; index < 5; index++) begin
      word_hits = word_hits | step_hits[index];
    end
  end

  logic                 map_valid_q;
  logic [3:0][1:0]      map_end_q;
  logic [3:0][2:0]      map_count_q;
  logic [3:0][2:0]      map_first_q;
  logic [3:0]           map_cleared_q;
  logic [3:0]           map_hits_q;
  logic [1:0]           map_word_q;
  logic [9:0]           map_seq_q;
  logic                 map_fail_q;
  logic                 map_corrected_q;
  logic                 map_restart_q;
  logic [1:0]           map_header_over_q;
  logic [3:0][15:0]     map_timeout_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_valid_q <= 1'b0;
    end else begin
      map_valid_q <= step_valid;
    end
  end

  always_ff @(posedge clk) begin
    map_end_q         <= word_end;
    map_count_q       <= word_count;
    map_first_q       <= word_first;
    map_cleared_q     <= word_cleared;
    map_hits_q        <= word_hits;
    map_word_q        <= step_word;
    map_seq_q         <= step_seq;
    map_fail_q        <= step_fail;
    map_corrected_q   <= step_corrected;
    map_restart_q     <= step_restart;
    map_header_over_q <= step_header_over;
    map_timeout_q     <= sequence_timeout;
  end

  // TIMEOUT LIMITS
  // The timeouts follow the words two stages behind the match stage, and are
  // kept as timeout - 1 so the loop compares the counter state_before its increment.
  logic [3:0][15:0] limit_q;
  logic [3:0]       timeout_set_q;
  logic [3:0]       timeout_one_q;

  always_ff @(posedge clk) begin
    for (int state = 0; state < 4; state++) begin
      limit_q[state]       <= map_timeout_q[state] - 16'd1;
      timeout_set_q[state] <= map_timeout_q[state] != 16'd0;
      timeout_one_q[state] <= map_timeout_q[state] == 16'd1;
    end
  end

  // STATE AND COUNTER LOOP
  logic [1:0]  state_q;
  logic [17:0] counter_q;

  logic        restart_now;
  logic [1:0]  start_state;
  logic [1:0]  end_state;
  logic        cleared;
  logic [17:0] increment;
  logic        reached;
  logic        timed_out;
  logic [1:0]  state_next;
  logic [17:0] counter_next;
  logic        last_word;

  always_comb begin
    restart_now = map_valid_q && map_restart_q && map_word_q == 2'd0;
    last_word   = map_word_q == 2'd3;
    start_state = restart_now ? 2'd0 : state_q;
    end_state   = map_end_q[start_state];
    cleared     = map_cleared_q[start_state] || restart_now;
    increment   = (counter_q == COUNTER_MAX) ? COUNTER_MAX : counter_q + 18'd1;
    // Counter after the flit's increment has reached the timeout.
    reached     = cleared ? timeout_one_q[end_state]
                          : (counter_q >= {2'b00, limit_q[end_state]});
    timed_out   = last_word && end_state != 2'd0 && timeout_set_q[end_state] && reached;

    if (!map_valid_q) begin
      state_next   = state_q;
      counter_next = counter_q;
    end else if (timed_out) begin
      state_next   = 2'd0;
      counter_next = '0;
    end else if (last_word) begin
      state_next   = end_state;
      counter_next = cleared ? 18'd1 : increment;
    end else begin
      state_next   = end_state;
      counter_next = cleared ? 18'd0 : counter_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q   <= '0;
      counter_q <= '0;
    end else begin
      state_q   <= state_next;
      counter_q <= counter_next;
    end
  end

  // EVENT REGISTER
  logic [2:0] trigger_count;
  logic       flit_fail;
  logic       resync;
  logic       raise;

  always_comb begin
    trigger_count = map_count_q[start_state];
    flit_fail     = last_word && map_fail_q;
    resync        = restart_now;
    raise         = map_valid_q && (trigger_count != 3'd0 || flit_fail || map_header_over_q != 2'd0 || resync);
  end

  // Only the strobe takes the reset. An event launched at the edge where the reset lands must carry a whole record,
  // and a reset that falls close to that edge can reach the strobe and the record's registers at different edges.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trig_strobe       <= 1'b0;
      count_fail        <= 1'b0;
      count_corrected   <= 1'b0;
      count_header_over <= '0;
    end else begin
      trig_strobe       <= raise;
      count_fail        <= map_valid_q && flit_fail;
      count_corrected   <= map_valid_q && last_word && map_corrected_q;
      count_header_over <= map_valid_q ? map_header_over_q : 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    trig_event[0]     <= trigger_count != 3'd0;
    trig_event[1]     <= flit_fail;
    trig_event[2]     <= map_corrected_q;
    trig_event[3]     <= resync;
    trig_event[5:4]   <= map_header_over_q;
    trig_event[9:6]   <= map_hits_q;
    trig_event[12:10] <= (trigger_count != 3'd0) ? map_first_q[start_state] : 3'd0;
    trig_event[15:13] <= trigger_count;
    trig_event[17:16] <= state_next;
    trig_event[19:18] <= map_word_q;
    trig_event[29:20] <= map_seq_q;
    trig_event[47:30] <= counter_next;
  end

endmodule
