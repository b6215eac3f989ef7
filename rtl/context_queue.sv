// ======================================================================
// context_queue.sv -- context write-back queue with lookup
// ======================================================================

module context_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,

  input  logic        push_a,
  input  logic [6:0]  push_a_flow,
  input  logic [63:0] push_a_word,

  input  logic        push_b,
  input  logic [6:0]  push_b_flow,
  input  logic [63:0] push_b_word,

  input  logic [6:0]  lookup_flow,
  output logic        lookup_hit,
  output logic [63:0] lookup_word,

  input  logic        drain,
  output logic        drain_valid,
  output logic [6:0]  drain_flow,
  output logic [63:0] drain_word,

  output logic [2:0]  count
);

  // A push for a flow that is queued already overwrites its entry, so each
  // flow has one entry at most and the drain order is free.
  localparam int ENTRIES = 4;

  logic [ENTRIES-1:0]       valid;
  logic [ENTRIES-1:0][6:0]  flow;
  logic [ENTRIES-1:0][63:0] word;

  // ------------------------------------------------------------ port A stage
  // Port A comes from the end of the classification loop, so its push is
  // registered here and written a cycle later. The stage is counted and
  // looked up as an entry, which keeps the room checks exact.
  logic        stage_valid;
  logic [6:0]  stage_flow;
  logic [63:0] stage_word;

  always_ff @(posedge clk) begin
    if (rst || clear) stage_valid <= 1'b0;
    else              stage_valid <= push_a;
  end

  always_ff @(posedge clk) begin
    if (push_a) begin
      stage_flow <= push_a_flow;
      stage_word <= push_a_word;
    end
  end

  // ------------------------------------------------------------ slots
  logic [ENTRIES-1:0] match_a;
  logic [ENTRIES-1:0] match_b;
  logic [ENTRIES-1:0] free_a;
  logic [ENTRIES-1:0] free_b;
  logic [ENTRIES-1:0] write_a;
  logic [ENTRIES-1:0] write_b;

  always_comb begin
    for (int slot = 0; slot < ENTRIES; slot++) begin
      match_a[slot] = valid[slot] && flow[slot] == stage_flow;
      match_b[slot] = valid[slot] && flow[slot] == push_b_flow;
    end
  end

  // Lowest free slot for port A, next free one for port B
  always_comb begin
    logic taken_a;
    logic taken_b;

    free_a  = '0;
    free_b  = '0;
    taken_a = 1'b0;
    taken_b = 1'b0;
    for (int slot = 0; slot < ENTRIES; slot++) begin
      if (!valid[slot]) begin
        if (!taken_a) begin
          free_a[slot] = 1'b1;
          taken_a      = 1'b1;
        end
        else if (!taken_b) begin
          free_b[slot] = 1'b1;
          taken_b      = 1'b1;
        end
      end
    end
  end

  assign write_a = !stage_valid ? '0 : |match_a ? match_a : free_a;
  assign write_b = !push_b ? '0 : |match_b ? match_b : !(stage_valid && !(|match_a)) ? free_a : free_b;

  // ------------------------------------------------------------ drain
  logic [ENTRIES-1:0] drain_pick;

  always_comb begin
    drain_pick = '0;
    for (int slot = ENTRIES - 1; slot >= 0; slot--) begin
      if (valid[slot]) drain_pick = ENTRIES'(1) << slot;
    end
  end

  always_comb begin
    drain_flow = '0;
    drain_word = '0;
    for (int slot = 0; slot < ENTRIES; slot++) begin
      if (drain_pick[slot]) begin
        drain_flow = flow[slot];
        drain_word = word[slot];
      end
    end
  end

  assign drain_valid = |valid;

  // ------------------------------------------------------------ entries
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < ENTRIES; slot++) begin
      if (rst || clear)
        valid[slot] <= 1'b0;
      else if (write_a[slot] || write_b[slot])
        valid[slot] <= 1'b1;
      else if (drain && drain_pick[slot])
        valid[slot] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < ENTRIES; slot++) begin
      if (write_a[slot]) begin
        flow[slot] <= stage_flow;
        word[slot] <= stage_word;
      end
      else if (write_b[slot]) begin
        flow[slot] <= push_b_flow;
        word[slot] <= push_b_word;
      end
    end
  end

  // ------------------------------------------------------------ lookup
  always_comb begin
    lookup_hit  = 1'b0;
    lookup_word = '0;
    for (int slot = 0; slot < ENTRIES; slot++) begin
      if (valid[slot] && flow[slot] == lookup_flow) begin
        lookup_hit  = 1'b1;
        lookup_word = word[slot];
      end
    end
    if (stage_valid && stage_flow == lookup_flow) begin
      lookup_hit  = 1'b1;
      lookup_word = stage_word;
    end
  end

  always_comb begin
    count = '0;
    for (int slot = 0; slot < ENTRIES; slot++) count = count + 3'(valid[slot]);
    count = count + 3'(stage_valid && !(|match_a));
  end

  // ------------------------------------------------------------ checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(stage_valid && push_b && stage_flow == push_b_flow));
      assert (!(stage_valid && !(|match_a) && free_a == '0));
      assert (!(push_b && !(|match_b) && (stage_valid && !(|match_a) ? free_b : free_a) == '0));
    end
  end

endmodule
