// Revision 3 in the spare gates of u_csr: the ID read value and the refusal of writes to read-only registers.
//
// A port's tap names the pin whose net it takes. From an output pin the net
// may be any one of the buffer and inverter tree that the pin drives, true
// (tap) or inverted (tap_inverted); the stage takes the one that the new wire
// loads least. From an input pin it is the pin's own net. A port's drives
// names the input pin that leaves its net for the port's. Register index bits
// 3:0 are request address bits 5:2.
//
// The spares stand 70 to 170 um from the response registers, and the gates
// that drive those registers are of the smallest sizes, too weak for a wire
// to the spares and back. Each read data bit therefore joins at an OR term of
// its read multiplexer that is formed within 70 um of the spares, and the
// refusal is rebuilt in the spares from the old register write and memory
// access, which are buffered.
module eco3_spares (
  (* tap = "u_cdc_bridge.hold_addr[2]$_DFFE_PP_/Q" *)          input  wire index0,
  (* tap = "u_cdc_bridge.hold_addr[3]$_DFFE_PP_/Q" *)          input  wire index1,
  (* tap_inverted = "u_cdc_bridge.hold_addr[4]$_DFFE_PP_/Q" *) input  wire index2_n,
  (* tap = "u_cdc_bridge.hold_addr[5]$_DFFE_PP_/Q" *)          input  wire index3,
  (* tap = "u_cdc_bridge.hold_addr[15]$_DFFE_PP_/Q" *)         input  wire is_memory,
  (* tap_inverted = "u_cdc_bridge.hold_write$_DFFE_PP_/Q" *)   input  wire write_n,
  (* tap = "u_cdc_bridge.c_req_valid$_DFF_PP0_/Q" *)           input  wire valid,
  (* tap_inverted = "_038980_/X" *)                            input  wire register_write_n,
  (* tap = "_056531_/Y" *)                                     input  wire memory_access,
  (* tap = "_065546_/B1" *)                                    input  wire rdata0_before,
  (* tap = "_065603_/B1" *)                                    input  wire rdata1_before,
  (* drives = "_065546_/B1" *)                                 output wire rdata0_after,
  (* drives = "_065603_/B1" *)                                 output wire rdata1_after,
  (* drives = "_069048_/A2" *)                                 output wire allowed
);

  wire index2;
  wire index10_n;
  wire index32_n;
  wire id_index;
  wire id_read;
  wire rdata0_after_n;
  wire index21_zero;
  wire status_n;
  wire writable;
  wire register_write;
  wire write_kept;
  wire write_allowed;

  // ID READ VALUE
  // The old read value of index 15 is zero, so REVISION = 3 is ORed into bits
  // 1:0 of a register read there. Bit 0's D input is a NAND4 whose first
  // term is an AOI21 (_065546_), and bit 1's is an O2111AI whose D1 term is
  // an AOI31 (_065603_). The B1 input of each AOI enters the bit as an OR
  // term. The OAI21 is a NOR with B1 tied high.
  // Index bit 2 has no strong true net near the spares, so it is taken
  // inverted and inverted again here for both of its loads.
  sky130_fd_sc_hd__inv_2 u_index2 (.A(index2_n), .Y(index2));
  sky130_fd_sc_hd__nand2_2 u_index10 (.A(index0), .B(index1), .Y(index10_n));
  sky130_fd_sc_hd__nand2_2 u_index32 (.A(index2), .B(index3), .Y(index32_n));
  sky130_fd_sc_hd__nor2_2 u_id_index (.A(index10_n), .B(index32_n), .Y(id_index));
  sky130_fd_sc_hd__and2_2 u_id_read (.A(id_index), .B(valid), .X(id_read));
  sky130_fd_sc_hd__o21ai_2 u_rdata0_n (.A1(rdata0_before), .A2(id_read), .B1(1'b1), .Y(rdata0_after_n));
  sky130_fd_sc_hd__inv_2 u_rdata0 (.A(rdata0_after_n), .Y(rdata0_after));
  sky130_fd_sc_hd__or2_2 u_rdata1 (.A(rdata1_before), .B(id_read), .X(rdata1_after));

  // REFUSAL
  // rsp_error's D gate is an OAI21 of ~valid, ~refuse and the hold term, so
  // its ~refuse input takes revision 3's. A memory access is refused while
  // busy, that is unless the old memory access (_056531_) is on. A register
  // write is refused where the old register write (_038980_) is off, or for
  // indices 10 to 15 and 1.
  sky130_fd_sc_hd__nor2_2 u_index21_zero (.A(index1), .B(index2), .Y(index21_zero));
  sky130_fd_sc_hd__nand2_2 u_status_n (.A(index21_zero), .B(index0), .Y(status_n));
  sky130_fd_sc_hd__mux2_2 u_writable (.A0(status_n), .A1(index21_zero), .S(index3), .X(writable));
  sky130_fd_sc_hd__inv_2 u_register_write (.A(register_write_n), .Y(register_write));
  sky130_fd_sc_hd__and2_2 u_write_kept (.A(register_write), .B(writable), .X(write_kept));
  sky130_fd_sc_hd__or2_2 u_write_allowed (.A(write_n), .B(write_kept), .X(write_allowed));
  sky130_fd_sc_hd__mux2_2 u_allowed (.A0(write_allowed), .A1(memory_access), .S(is_memory), .X(allowed));

endmodule
