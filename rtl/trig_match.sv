// Masked pattern compare of the header slots and the DLLP, with each field vector's sequencer step.
module trig_match (
  input  logic             clk,
  input  logic             rst_n,

  // field vectors
  input  logic             match_valid,
  input  logic [1:0]       match_word,
  input  logic [9:0]       match_seq,
  input  logic             match_fail,
  input  logic             match_corrected,
  input  logic             match_restart,
  input  logic [3:0]       slot_valid,
  input  logic [3:0][95:0] slot_vector,
  input  logic             dllp_valid,
  input  logic [95:0]      dllp_vector,
  input  logic [1:0]       header_over,

  // configuration shadows
  input  logic [3:0][95:0] pattern_value,
  input  logic [3:0][95:0] pattern_mask,
  input  logic [3:0]       pattern_enable,
  input  logic [3:0]       pattern_kind,     // 1 = DLLP
  input  logic [3:0][3:0]  sequence_advance,
  input  logic [3:0]       sequence_fire,
  output logic             config_idle,      // shadows may load in this cycle

  // per field vector k (slots 0 to 3, DLLP 4) and start state s
  output logic             step_valid,
  output logic [1:0]       step_word,
  output logic [9:0]       step_seq,
  output logic             step_fail,
  output logic             step_corrected,
  output logic             step_restart,
  output logic [1:0]       step_header_over,
  output logic [4:0][3:0]  step_hits,
  output logic [4:0][3:0]  step_advance,
  output logic [4:0][3:0]  step_trigger
);

  logic [4:0]       vector_valid;
  logic [4:0][95:0] vector;
  logic [4:0][3:0]  hits;
  logic [4:0][3:0]  advance;
  logic [4:0][3:0]  trigger;

  // A new pattern set applies from the next flit's word 0.
  assign config_idle = !match_valid || match_word == 2'd3;

  // COMPARE
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      vector_valid[index] = slot_valid[index];
      vector[index]       = slot_vector[index];
    end
    vector_valid[4] = dllp_valid;
    vector[4]       = dllp_vector;

    for (int index = 0; index < 5; index++) begin
      for (int pattern = 0; pattern < 4; pattern++) begin
        hits[index][pattern] = vector_valid[index] && pattern_enable[pattern]
                            && pattern_kind[pattern] == (index == 4)
                            && ((vector[index] ^ pattern_value[pattern]) & pattern_mask[pattern]) == 96'h0;
      end
    end
  end

  // SEQUENCER STEP PER START STATE
  always_comb begin
    for (int index = 0; index < 5; index++) begin
      for (int state = 0; state < 4; state++) begin
        advance[index][state] = |(hits[index] & sequence_advance[state]);
        trigger[index][state] = advance[index][state] && (sequence_fire[state] || state == 3);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid   <= 1'b0;
      step_hits    <= '0;
      step_advance <= '0;
      step_trigger <= '0;
    end else begin
      step_valid   <= match_valid;
      step_hits    <= hits;
      step_advance <= advance;
      step_trigger <= trigger;
    end
  end

  always_ff @(posedge clk) begin
    step_word        <= match_word;
    step_seq         <= match_seq;
    step_fail        <= match_fail;
    step_corrected   <= match_corrected;
    step_restart     <= match_restart;
    step_header_over <= header_over;
  end

endmodule
