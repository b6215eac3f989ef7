// ======================================================================
// egress_buffer.sv -- egress buffer and output flops
// ======================================================================

module egress_buffer (
  input  logic         clk,
  input  logic         rst,

  input  logic         push_valid,
  input  logic [255:0] push_data,
  input  logic [6:0]   push_flow,
  input  logic [31:0]  push_offset,
  input  logic [15:0]  push_length,
  input  logic         push_last,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic [6:0]   out_flow,
  output logic [31:0]  out_offset,
  output logic [15:0]  out_length,
  output logic         out_last,

  output logic         leave
);

  localparam int DEPTH = 8;

  typedef struct packed {
    logic [255:0] data;
    logic [6:0]   flow;
    logic [31:0]  offset;
    logic [15:0]  length;
    logic         last;
  } beat_t;

  beat_t [DEPTH-1:0] entry;
  logic  [3:0]       write_pointer;
  logic  [3:0]       read_pointer;
  beat_t             arriving;
  beat_t             next_out;
  logic              stored;
  logic              load;

  assign arriving = '{data: push_data, flow: push_flow, offset: push_offset, length: push_length, last: push_last};
  assign stored   = write_pointer != read_pointer;

  // out_ready is used straight from the pin: it only selects whether the
  // output flops load, within the budget left after the output delay.
  assign load     = !out_valid || out_ready;
  assign next_out = stored ? entry[read_pointer[2:0]] : arriving;
  assign leave    = load && (stored || push_valid);

  // ------------------------------------------------------------ entries
  logic bypass;

  assign bypass = load && !stored;

  always_ff @(posedge clk) begin
    if (push_valid && !bypass) entry[write_pointer[2:0]] <= arriving;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end
    else begin
      if (push_valid && !bypass) write_pointer <= write_pointer + 4'd1;
      if (load && stored)        read_pointer  <= read_pointer + 4'd1;
    end
  end

  // ------------------------------------------------------------ output
  always_ff @(posedge clk) begin
    if (rst)       out_valid <= 1'b0;
    else if (load) out_valid <= stored || push_valid;
  end

  always_ff @(posedge clk) begin
    if (load) begin
      out_data   <= next_out.data;
      out_flow   <= next_out.flow;
      out_offset <= next_out.offset;
      out_length <= next_out.length;
      out_last   <= next_out.last;
    end
  end

  // ------------------------------------------------------------ checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push_valid && !bypass && write_pointer - read_pointer == 4'(DEPTH)));
    end
  end

endmodule
