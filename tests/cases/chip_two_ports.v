// ==============================================================================
// chip_two_ports.v: two normalizers at chip level, one per 200G port
// ==============================================================================

module chip_two_ports (
    rst_n,
    presetn,
    scan_en,
    scan_mode,
    port0_clk,
    port0_pclk,
    port0_in_data,
    port0_in_flow,
    port0_in_last,
    port0_in_length,
    port0_in_offset,
    port0_in_ready,
    port0_in_valid,
    port0_out_data,
    port0_out_flow,
    port0_out_last,
    port0_out_length,
    port0_out_offset,
    port0_out_ready,
    port0_out_valid,
    port0_ev_code,
    port0_ev_flow,
    port0_ev_offset,
    port0_ev_ready,
    port0_ev_valid,
    port0_apb_paddr,
    port0_apb_penable,
    port0_apb_prdata,
    port0_apb_pready,
    port0_apb_psel,
    port0_apb_pslverr,
    port0_apb_pwdata,
    port0_apb_pwrite,
    port0_sw_pwr_good,
    port0_sw_sleep_ack,
    port0_sw_sleep_req,
    port0_scan_in,
    port0_scan_out,
    port1_clk,
    port1_pclk,
    port1_in_data,
    port1_in_flow,
    port1_in_last,
    port1_in_length,
    port1_in_offset,
    port1_in_ready,
    port1_in_valid,
    port1_out_data,
    port1_out_flow,
    port1_out_last,
    port1_out_length,
    port1_out_offset,
    port1_out_ready,
    port1_out_valid,
    port1_ev_code,
    port1_ev_flow,
    port1_ev_offset,
    port1_ev_ready,
    port1_ev_valid,
    port1_apb_paddr,
    port1_apb_penable,
    port1_apb_prdata,
    port1_apb_pready,
    port1_apb_psel,
    port1_apb_pslverr,
    port1_apb_pwdata,
    port1_apb_pwrite,
    port1_sw_pwr_good,
    port1_sw_sleep_ack,
    port1_sw_sleep_req,
    port1_scan_in,
    port1_scan_out
);

  // Resets and test mode, common to both ports
  input            rst_n;
  input            presetn;
  input            scan_en;
  input            scan_mode;

  // Port 0, with its clocks from their own leaves of the chip's trees
  input            port0_clk;
  input            port0_pclk;
  input  [255:0]   port0_in_data;
  input  [6:0]     port0_in_flow;
  input            port0_in_last;
  input  [15:0]    port0_in_length;
  input  [31:0]    port0_in_offset;
  output           port0_in_ready;
  input            port0_in_valid;
  output [255:0]   port0_out_data;
  output [6:0]     port0_out_flow;
  output           port0_out_last;
  output [15:0]    port0_out_length;
  output [31:0]    port0_out_offset;
  input            port0_out_ready;
  output           port0_out_valid;
  output [3:0]     port0_ev_code;
  output [6:0]     port0_ev_flow;
  output [31:0]    port0_ev_offset;
  input            port0_ev_ready;
  output           port0_ev_valid;
  input  [11:0]    port0_apb_paddr;
  input            port0_apb_penable;
  output [31:0]    port0_apb_prdata;
  output           port0_apb_pready;
  input            port0_apb_psel;
  output           port0_apb_pslverr;
  input  [31:0]    port0_apb_pwdata;
  input            port0_apb_pwrite;
  input            port0_sw_pwr_good;
  output           port0_sw_sleep_ack;
  input            port0_sw_sleep_req;
  input  [15:0]    port0_scan_in;
  output [15:0]    port0_scan_out;

  // Port 1, with its clocks from their own leaves of the chip's trees
  input            port1_clk;
  input            port1_pclk;
  input  [255:0]   port1_in_data;
  input  [6:0]     port1_in_flow;
  input            port1_in_last;
  input  [15:0]    port1_in_length;
  input  [31:0]    port1_in_offset;
  output           port1_in_ready;
  input            port1_in_valid;
  output [255:0]   port1_out_data;
  output [6:0]     port1_out_flow;
  output           port1_out_last;
  output [15:0]    port1_out_length;
  output [31:0]    port1_out_offset;
  input            port1_out_ready;
  output           port1_out_valid;
  output [3:0]     port1_ev_code;
  output [6:0]     port1_ev_flow;
  output [31:0]    port1_ev_offset;
  input            port1_ev_ready;
  output           port1_ev_valid;
  input  [11:0]    port1_apb_paddr;
  input            port1_apb_penable;
  output [31:0]    port1_apb_prdata;
  output           port1_apb_pready;
  input            port1_apb_psel;
  output           port1_apb_pslverr;
  input  [31:0]    port1_apb_pwdata;
  input            port1_apb_pwrite;
  input            port1_sw_pwr_good;
  output           port1_sw_sleep_ack;
  input            port1_sw_sleep_req;
  input  [15:0]    port1_scan_in;
  output [15:0]    port1_scan_out;

  normalizer u_port0 (
    .in_data(port0_in_data),
    .in_flow(port0_in_flow),
    .in_last(port0_in_last),
    .in_length(port0_in_length),
    .in_offset(port0_in_offset),
    .in_ready(port0_in_ready),
    .in_valid(port0_in_valid),
    .out_data(port0_out_data),
    .out_flow(port0_out_flow),
    .out_last(port0_out_last),
    .out_length(port0_out_length),
    .out_offset(port0_out_offset),
    .out_ready(port0_out_ready),
    .out_valid(port0_out_valid),
    .ev_code(port0_ev_code),
    .ev_flow(port0_ev_flow),
    .ev_offset(port0_ev_offset),
    .ev_ready(port0_ev_ready),
    .ev_valid(port0_ev_valid),
    .apb_paddr(port0_apb_paddr),
    .apb_penable(port0_apb_penable),
    .apb_prdata(port0_apb_prdata),
    .apb_pready(port0_apb_pready),
    .apb_psel(port0_apb_psel),
    .apb_pslverr(port0_apb_pslverr),
    .apb_pwdata(port0_apb_pwdata),
    .apb_pwrite(port0_apb_pwrite),
    .sw_pwr_good(port0_sw_pwr_good),
    .sw_sleep_ack(port0_sw_sleep_ack),
    .sw_sleep_req(port0_sw_sleep_req),
    .scan_en(scan_en),
    .scan_in(port0_scan_in),
    .scan_mode(scan_mode),
    .scan_out(port0_scan_out),
    .clk(port0_clk),
    .pclk(port0_pclk),
    .presetn(presetn),
    .rst_n(rst_n)
  );

  normalizer u_port1 (
    .in_data(port1_in_data),
    .in_flow(port1_in_flow),
    .in_last(port1_in_last),
    .in_length(port1_in_length),
    .in_offset(port1_in_offset),
    .in_ready(port1_in_ready),
    .in_valid(port1_in_valid),
    .out_data(port1_out_data),
    .out_flow(port1_out_flow),
    .out_last(port1_out_last),
    .out_length(port1_out_length),
    .out_offset(port1_out_offset),
    .out_ready(port1_out_ready),
    .out_valid(port1_out_valid),
    .ev_code(port1_ev_code),
    .ev_flow(port1_ev_flow),
    .ev_offset(port1_ev_offset),
    .ev_ready(port1_ev_ready),
    .ev_valid(port1_ev_valid),
    .apb_paddr(port1_apb_paddr),
    .apb_penable(port1_apb_penable),
    .apb_prdata(port1_apb_prdata),
    .apb_pready(port1_apb_pready),
    .apb_psel(port1_apb_psel),
    .apb_pslverr(port1_apb_pslverr),
    .apb_pwdata(port1_apb_pwdata),
    .apb_pwrite(port1_apb_pwrite),
    .sw_pwr_good(port1_sw_pwr_good),
    .sw_sleep_ack(port1_sw_sleep_ack),
    .sw_sleep_req(port1_sw_sleep_req),
    .scan_en(scan_en),
    .scan_in(port1_scan_in),
    .scan_mode(scan_mode),
    .scan_out(port1_scan_out),
    .clk(port1_clk),
    .pclk(port1_pclk),
    .presetn(presetn),
    .rst_n(rst_n)
  );

endmodule
