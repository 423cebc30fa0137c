// Registered wrapper of the 512x32 dual-port SRAM macro.
module sram_512x32
  import jd_pkg::*;
(
  input  logic        clk,
  input  mem_req_t    p0_req,
  output logic [31:0] p0_rdata,
  input  mem_req_t    p1_req,
  output logic [31:0] p1_rdata
);

  // PIN REGISTERS
  // These are placed at the macro's pin corners and drive the pins with no gate in between,
  // because the macro inputs ask for 40 ps slew.
  logic        p0_csb;
  logic        p0_web;
  logic [3:0]  p0_wmask;
  logic [8:0]  p0_addr;
  logic [31:0] p0_din;
  logic        p1_csb;
  logic [8:0]  p1_addr;

  always_ff @(posedge clk) begin
    p0_csb   <= ~p0_req.en;
    p0_web   <= ~p0_req.we;
    p0_wmask <= p0_req.wmask;
    p0_addr  <= p0_req.addr;
    p0_din   <= p0_req.wdata;
    p1_csb   <= ~p1_req.en;
    p1_addr  <= p1_req.addr;
  end

  // MACRO
  logic [31:0] p0_dout;
  logic [31:0] p1_dout;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (p0_csb),
    .web0   (p0_web),
    .wmask0 (p0_wmask),
    .addr0  (p0_addr),
    .din0   (p0_din),
    .dout0  (p0_dout),
    .clk1   (clk),
    .csb1   (p1_csb),
    .addr1  (p1_addr),
    .dout1  (p1_dout)
  );

  // READ DATA CAPTURE
  // The macro drives its outputs after the falling edge, so these flops sit at the data pins
  // and get half a period for the read and the capture.
  always_ff @(posedge clk) begin
    p0_rdata <= p0_dout;
    p1_rdata <= p1_dout;
  end

endmodule
