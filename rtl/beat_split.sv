// ======================================================================
// beat_split.sv -- splits one beat at the expected offset
// ======================================================================

module beat_split (
  input  logic [6:0] index,
  input  logic [4:0] first_lane,
  input  logic [4:0] last_lane,
  input  logic [6:0] below_count,
  input  logic [6:0] window_start,
  input  logic [4:0] expected_lane,

  output logic       compare,
  output logic       forward,
  output logic [4:0] forward_first_lane,
  output logic [5:0] unchecked_bytes
);

  // ------------------------------------------------------------ position
  // below_count is the number of leading beats whose granule lies wholly
  // below the expected offset, so beat below_count is the one holding it.
  logic below;
  logic at_edge;
  logic whole;
  logic in_window;
  logic edge_split;

  assign below      = index < below_count;
  assign at_edge    = index == below_count;
  assign whole      = first_lane == 5'd0 && last_lane == 5'd31;
  assign in_window  = index >= window_start;
  assign edge_split = expected_lane > first_lane;

  // ------------------------------------------------------------ outputs
  logic [5:0] present_bytes;
  logic [5:0] edge_limit;
  logic [5:0] edge_bytes;

  assign present_bytes = 6'(last_lane) - 6'(first_lane) + 6'd1;
  assign edge_limit    = expected_lane <= last_lane ? 6'(expected_lane) : 6'(last_lane) + 6'd1;
  assign edge_bytes    = edge_split ? edge_limit - 6'(first_lane) : 6'd0;

  assign compare            = below && whole && in_window;
  assign forward            = index > below_count || (at_edge && expected_lane <= last_lane);
  assign forward_first_lane = at_edge && edge_split ? expected_lane : first_lane;

  always_comb begin
    if (below)
      unchecked_bytes = compare ? 6'd0 : present_bytes;
    else if (at_edge)
      unchecked_bytes = edge_bytes;
    else
      unchecked_bytes = 6'd0;
  end

endmodule
