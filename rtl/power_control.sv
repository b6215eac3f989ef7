// ======================================================================
// power_control.sv -- VDD_SW sleep handshake and clamp sequencer
// ======================================================================

module power_control (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_mode,

  input  logic        sw_sleep_req,
  input  logic        sw_pwr_good,
  output logic        sw_sleep_ack,

  output logic        sw_hold_stop,
  output logic        sw_clamp_n,
  output logic        sw_clamp_sync,
  output logic        sw_list_clear,
  output logic        sw_rst,
  output logic        sw_clk_en,
  output logic        domain_on,

  input  logic        core_hold_idle,
  input  logic [3:0]  pieces_added,
  input  logic [7:0]  pieces_removed,
  input  logic        bist_start,

  output logic        event_valid,
  output logic [6:0]  event_flow,
  output logic [3:0]  event_code,
  output logic [31:0] event_offset,
  output logic [7:0]  lost_count,
  output logic [7:0]  fault_count
);

  // ------------------------------------------------------------ sequence
  // The domain reset is held 16 cycles with its clock running, so every
  // synchronous reset inside VDD_SW acts. The settle time after
  // sw_hold_stop covers holds and releases decided before it rose that the
  // core has not yet reported in core_hold_idle.
  localparam logic [3:0] RESET_CYCLES  = 4'd15;
  localparam logic [3:0] SETTLE_CYCLES = 4'd7;
  localparam logic [3:0] WAKE_CYCLES   = 4'd3;

  typedef enum logic [2:0] {
    OFF,
    RESET,
    WAKE,
    ON,
    STOP,
    DOWN
  } state_t;

  state_t     state_q;
  logic [3:0] timer_q;
  logic       clamp_enable_q;
  logic       hold_stop_q;
  logic       list_clear_q;
  logic       sw_rst_q;
  logic       clk_en_q;
  logic       sleep_ack_q;
  logic [7:0] occupancy_q;
  logic       event_valid_q;
  logic       fault_q;
  logic [7:0] lost_q;

  // ------------------------------------------------------------ synchronizers
  logic sleep_req_sync;
  logic pwr_good_sync;

  sync_2ff u_sleep_req_sync (
    .clk (clk),
    .d   (sw_sleep_req),
    .q   (sleep_req_sync)
  );

  // The sequencer sees power-good low from the raw fall until it has
  // reached OFF (fall_n below), so every fall that closed the clamps is
  // handled as a loss of power, however short it was.
  logic fall_n;
  logic pwr_good_seen;

  assign pwr_good_seen = sw_pwr_good & fall_n;

  sync_2ff u_pwr_good_sync (
    .clk (clk),
    .d   (pwr_good_seen),
    .q   (pwr_good_sync)
  );

  // ------------------------------------------------------------ clamp enable
  // Raw power-good clamps at once on a fall that nobody asked for, before the
  // sequencer has seen it. The fall also sets u_fall asynchronously, and
  // u_fall holds the clamps closed after power-good rises again, until the
  // sequencer has reached OFF. There clamp_enable_q is 1, and it stays 1
  // through the 16 reset cycles of the next power-up, so the domain's
  // outputs reach the core only after its reset, however short the fall.
  // u_fall clears at the first edge in OFF after power-good has risen. Its
  // output can then go metastable, but in OFF clamp_enable_q holds the
  // clamps, and the synchronizer takes the rest. Scan mode opens the clamps,
  // so shifted ones in clamp_enable_q never block the VDD_SW chains; u_fall
  // is on no scan chain.
  logic fall_next;
  logic open_ready;
  logic clamp_open;

  assign fall_next  = ~fall_n & ~rst & (state_q != OFF);
  assign open_ready = ~clamp_enable_q & fall_n;

  // The kit's scan flops have no set pin. SETN forces QN to 0.
  (* keep, dont_touch = "true" *)
  DFFASRHQNx1_ASAP7_75t_R u_fall (
    .CLK    (clk),
    .D      (fall_next),
    .RESETN (1'b1),
    .SETN   (sw_pwr_good),
    .QN     (fall_n)
  );

  // Raw power-good enters the last gate ahead of the clamps' buffer tree.
  // Its path through the tree to the scan_out clamps has one period less
  // the port's output budget, and synthesis would otherwise share the
  // synchronizer's AND with it.
  (* keep, dont_touch = "true" *)
  AO21x2_ASAP7_75t_R u_clamp_open (
    .A1 (open_ready),
    .A2 (sw_pwr_good),
    .B  (scan_mode),
    .Y  (clamp_open)
  );

  // The core's flops take the clamp state from the synchronized power-good
  // instead, because the raw one is asynchronous to clk. A fall just before
  // edge k can tear the captures of the clamped outputs at edge k. The
  // first synchronizer flop takes it at edge k, or at edge k + 1 when it
  // misses it, so clamp_state rises after edge k + 1 or k + 2, and the
  // captures at edges k to k + 2 can all come before it. The core therefore
  // acts on a capture from the clamped outputs three edges after it at the
  // earliest, and only while clamp_state is low. Once high, clamp_state
  // stays high for at least 16 cycles, so one look at the end is enough.
  logic clamp_state;

  assign clamp_state = (clamp_enable_q | ~pwr_good_sync) & ~scan_mode;

  // ------------------------------------------------------------ occupancy
  // Held pieces are added by the classifier as it applies a hold answer.
  // Freed pieces come from the clamped outputs, so they count three edges
  // later, and not at all once the clamps are seen closed.
  logic [2:0][7:0] removed_stage;
  logic [7:0]      removed;
  logic [8:0]      occupancy_sum;

  always_ff @(posedge clk) begin
    if (rst) removed_stage <= '0;
    else     removed_stage <= {removed_stage[1:0], pieces_removed};
  end

  assign removed       = clamp_state ? 8'd0 : removed_stage[2];
  assign occupancy_sum = 9'(occupancy_q) + 9'(pieces_added) - 9'(removed);

  // ------------------------------------------------------------ control
  logic power_lost;
  logic power_down;
  logic forget;
  logic timer_done;

  assign timer_done = timer_q == 4'd0;
  assign power_lost = ~pwr_good_sync & (state_q == RESET || state_q == WAKE || state_q == ON || state_q == STOP);
  assign power_down = ~power_lost & sleep_req_sync & (state_q == RESET || state_q == WAKE || (state_q == STOP && timer_done && core_hold_idle));
  assign forget     = power_lost | power_down;

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q        <= OFF;
      timer_q        <= '0;
      clamp_enable_q <= 1'b1;
      hold_stop_q    <= 1'b1;
      sw_rst_q       <= 1'b1;
      clk_en_q       <= 1'b0;
    end
    else if (power_lost) begin
      state_q        <= OFF;
      clamp_enable_q <= 1'b1;
      hold_stop_q    <= 1'b1;
      sw_rst_q       <= 1'b1;
      clk_en_q       <= 1'b0;
    end
    else begin
      timer_q <= timer_done ? timer_q : timer_q - 4'd1;

      case (state_q)
        OFF: begin
          if (!sleep_req_sync && pwr_good_sync) begin
            state_q  <= RESET;
            timer_q  <= RESET_CYCLES;
            clk_en_q <= 1'b1;
          end
        end

        RESET: begin
          if (power_down) begin
            state_q <= DOWN;
          end
          else if (timer_done) begin
            state_q        <= WAKE;
            timer_q        <= WAKE_CYCLES;
            sw_rst_q       <= 1'b0;
            clamp_enable_q <= 1'b0;
          end
        end

        // The hold manager keeps core_hold_idle low while it builds its free
        // list after sw_rst falls.
        WAKE: begin
          if (power_down) begin
            state_q        <= DOWN;
            clamp_enable_q <= 1'b1;
          end
          else if (timer_done && core_hold_idle) begin
            state_q     <= ON;
            hold_stop_q <= 1'b0;
          end
        end

        ON: begin
          if (sleep_req_sync) begin
            state_q     <= STOP;
            timer_q     <= SETTLE_CYCLES;
            hold_stop_q <= 1'b1;
          end
        end

        // A request withdrawn before the clamps close costs nothing
        STOP: begin
          if (!sleep_req_sync) begin
            state_q     <= ON;
            hold_stop_q <= 1'b0;
          end
          else if (power_down) begin
            state_q        <= DOWN;
            clamp_enable_q <= 1'b1;
          end
        end

        DOWN: begin
          state_q  <= OFF;
          sw_rst_q <= 1'b1;
          clk_en_q <= 1'b0;
        end

        default: begin
          state_q <= OFF;
        end
      endcase
    end
  end

  // sw_sleep_ack holds while scan_mode is 1, because the chip's power
  // controller would otherwise see shifted values.
  always_ff @(posedge clk) begin
    if (rst)
      sleep_ack_q <= 1'b1;
    else if (!scan_mode)
      sleep_ack_q <= power_lost || !(state_q == ON || state_q == STOP);
  end

  // ------------------------------------------------------------ lost pieces
  // Pieces still held when the clamps close, or when BIST overwrites the
  // hold store, are counted as lost at once.
  logic abort_release;

  assign abort_release = forget | bist_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      occupancy_q   <= '0;
      list_clear_q  <= 1'b0;
      event_valid_q <= 1'b0;
      fault_q       <= 1'b0;
      lost_q        <= '0;
    end
    else begin
      occupancy_q   <= abort_release ? 8'd0 : occupancy_sum[7:0];
      list_clear_q  <= abort_release;
      event_valid_q <= forget;
      fault_q       <= power_lost & ~sleep_req_sync;
      lost_q        <= abort_release ? occupancy_sum[7:0] : 8'd0;
    end
  end

  // ------------------------------------------------------------ outputs
  assign sw_sleep_ack  = sleep_ack_q;
  assign sw_hold_stop  = hold_stop_q;
  assign sw_clamp_n    = clamp_open;
  assign sw_clamp_sync = clamp_state;
  assign sw_list_clear = list_clear_q;
  assign sw_rst        = sw_rst_q;
  assign sw_clk_en     = clk_en_q;
  assign domain_on     = state_q == ON;

  assign event_valid   = event_valid_q;
  assign event_flow    = 7'd0;
  assign event_code    = {3'b011, fault_q};
  assign event_offset  = {24'd0, lost_q};
  assign lost_count    = lost_q;
  assign fault_count   = {7'd0, fault_q};

  // ------------------------------------------------------------ checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (occupancy_sum <= 9'd128);
    end
  end

endmodule
