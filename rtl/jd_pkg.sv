// Shared types and constants of the joint detector.
package jd_pkg;

  // MEMORY PORT REQUEST
  // Port 1 requests use only en and addr. An idle requester drives all zeros,
  // so the requests of a port are combined by OR.
  typedef struct packed {
    logic        en;
    logic        we;
    logic [3:0]  wmask;
    logic [8:0]  addr;
    logic [31:0] wdata;
  } mem_req_t;

  localparam mem_req_t MEM_IDLE = '0;

  // MEMORY INDEX
  localparam int SMP0 = 0;
  localparam int SMP1 = 1;
  localparam int RSP0 = 2;
  localparam int RSP1 = 3;
  localparam int XC0  = 4;
  localparam int XC1  = 5;
  localparam int SYM0 = 6;
  localparam int SYM1 = 7;

  // WORD MAP
  localparam int ESTIMATE_BASE = 384;  // h[tau] in rsp0
  localparam int MAP_BASE      = 384;  // allocation maps in rsp1
  localparam int R1_BASE       = 256;  // R1 in xc0 and xc1
  localparam int RESP_LENGTH   = 23;   // chips of a combined response

  // READ LATENCY OF A WRAPPED SRAM, REQUEST CYCLE TO DATA CYCLE
  localparam int MEM_LATENCY = 3;

endpackage
