// Joint detection engine: sequencer, lanes, reciprocals and the soft-bit port.
module jd_engine
  import jd_pkg::*;
#(
  parameter int NUM_LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        capture_done,
  input  logic [15:0] codes_h0,
  input  logic [15:0] codes_h1,
  input  logic [15:0] code_mask,

  output mem_req_t    smp0_p1,
  output mem_req_t    smp1_p1,
  output mem_req_t    rsp0_p0,
  output mem_req_t    rsp0_p1,
  output mem_req_t    rsp1_p0,
  output mem_req_t    rsp1_p1,
  output mem_req_t    xc0_p0,
  output mem_req_t    xc0_p1,
  output mem_req_t    xc1_p0,
  output mem_req_t    xc1_p1,
  output mem_req_t    sym0_p0,
  output mem_req_t    sym0_p1,
  output mem_req_t    sym1_p0,
  output mem_req_t    sym1_p1,

  input  logic [31:0] smp0_p1_rdata,
  input  logic [31:0] smp1_p1_rdata,
  input  logic [31:0] rsp0_p0_rdata,
  input  logic [31:0] rsp0_p1_rdata,
  input  logic [31:0] rsp1_p0_rdata,
  input  logic [31:0] rsp1_p1_rdata,
  input  logic [31:0] xc0_p0_rdata,
  input  logic [31:0] xc0_p1_rdata,
  input  logic [31:0] xc1_p0_rdata,
  input  logic [31:0] xc1_p1_rdata,
  input  logic [31:0] sym0_p1_rdata,
  input  logic [31:0] sym1_p1_rdata,

  output logic        sb_valid,
  input  logic        sb_ready,
  output logic        sb_hyp,
  output logic [3:0]  sb_code,
  output logic [5:0]  sb_sym,
  output logic [5:0]  sb_soft_i,
  output logic [5:0]  sb_soft_q,
  output logic        sb_last,

  output logic [1:0]  hyp_sent,
  output logic        done
);

  localparam int NL = NUM_LANES;

  localparam logic [1:0] FORMAT_XC = 2'd0;
  localparam logic [1:0] FORMAT_P2 = 2'd2;

  // ENGINE CLOCK GATE
  // The gate stays open for 31 cycles after done. The lanes keep their clocks for 14 cycles
  // after their last request, and their enables must be low before the sequencer stops.
  logic       engine_run;
  logic [4:0] engine_tail;
  logic       engine_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_run  <= 1'b0;
      engine_tail <= '0;
    end else begin
      if (start) begin
        engine_run <= 1'b1;
      end else if (done) begin
        engine_run <= 1'b0;
      end
      if (done) begin
        engine_tail <= 5'd31;
      end else if (engine_tail != 5'd0) begin
        engine_tail <= engine_tail - 5'd1;
      end
    end
  end

  cg_cell u_cg_engine (
    .clk     (clk),
    .en      (start | engine_run | (engine_tail != 5'd0)),
    .test_en (scan_en),
    .gclk    (engine_clk)
  );

  // SLOT CONFIGURATION
  // CODE_MASK is copied when the engine starts. Software may rewrite it from the cycle after the
  // slot's last beat, while the engine's clock is still running.
  logic [15:0] slot_mask;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_mask <= 16'hffff;
    end else if (start) begin
      slot_mask <= code_mask;
    end
  end

  // SEQUENCER
  logic          recip_start;
  logic          recip_hyp;
  logic [15:0]   recip_codes;
  logic          recip_done;

  mem_req_t      seq_xc0_p0;
  mem_req_t      seq_xc0_p1;
  mem_req_t      seq_xc1_p0;
  mem_req_t      seq_xc1_p1;

  logic [1:0]    a_src;
  logic [1:0]    b_src;
  logic          a0_src;
  logic          x_src;
  logic          x_hyp;

  logic [NL-1:0] lane_active;
  logic          lane_mac;
  logic          lane_first;
  logic          lane_fetch;
  logic          lane_store;
  logic          lane_scale;
  logic [3:0]    lane_k;
  logic [3:0]    lane_km;
  logic          lane_load_b;
  logic          lane_dec;
  logic          lane_sweep2;
  logic [3:0]    lane_j1;
  logic [3:0]    lane_j0;
  logic          lane_p1_en;
  logic          lane_p0_en;
  logic          lane_pass2;
  logic [NL-1:0] lane_prev_valid;
  logic [NL-1:0] lane_next_valid;
  logic [NL-1:0] lane_next_bound;
  logic          lane_xfer;
  logic [NL-1:0] lane_b_load;
  logic [NL-1:0] lane_x_load;
  logic [1:0]    lane_x_bank;
  logic [3:0]    lane_x_j;
  logic [NL-1:0] lane_enable;

  logic          drain_valid;
  logic [2:0]    drain_lane;
  logic [3:0]    drain_k;
  logic [1:0]    drain_mem;
  logic [8:0]    drain_addr;
  logic          drain_we;
  logic          drain_beat;
  logic          drain_zero;
  logic [5:0]    drain_sym;
  logic [1:0]    drain_format;
  logic          drain_hyp;
  logic          beat_credit;
  logic [1:0]    empty_sent;

  jd_seq #(
    .NUM_LANES (NL)
  ) u_seq (
    .clk             (engine_clk),
    .rst_n           (rst_n),
    .start           (start),
    .capture_done    (capture_done),
    .codes_h0        (codes_h0),
    .codes_h1        (codes_h1),
    .code_mask       (slot_mask),
    .recip_start     (recip_start),
    .recip_hyp       (recip_hyp),
    .recip_codes     (recip_codes),
    .recip_done      (recip_done),
    .smp0_p1         (smp0_p1),
    .smp1_p1         (smp1_p1),
    .rsp0_p0         (rsp0_p0),
    .rsp0_p1         (rsp0_p1),
    .rsp1_p0         (rsp1_p0),
    .rsp1_p1         (rsp1_p1),
    .xc0_p0          (seq_xc0_p0),
    .xc0_p1          (seq_xc0_p1),
    .xc1_p0          (seq_xc1_p0),
    .xc1_p1          (seq_xc1_p1),
    .sym0_p1         (sym0_p1),
    .sym1_p1         (sym1_p1),
    .a_src           (a_src),
    .b_src           (b_src),
    .a0_src          (a0_src),
    .x_src           (x_src),
    .x_hyp           (x_hyp),
    .lane_active     (lane_active),
    .lane_mac        (lane_mac),
    .lane_first      (lane_first),
    .lane_fetch      (lane_fetch),
    .lane_store      (lane_store),
    .lane_scale      (lane_scale),
    .lane_k          (lane_k),
    .lane_km         (lane_km),
    .lane_load_b     (lane_load_b),
    .lane_dec        (lane_dec),
    .lane_sweep2     (lane_sweep2),
    .lane_j1         (lane_j1),
    .lane_j0         (lane_j0),
    .lane_p1_en      (lane_p1_en),
    .lane_p0_en      (lane_p0_en),
    .lane_pass2      (lane_pass2),
    .lane_prev_valid (lane_prev_valid),
    .lane_next_valid (lane_next_valid),
    .lane_next_bound (lane_next_bound),
    .lane_xfer       (lane_xfer),
    .lane_b_load     (lane_b_load),
    .lane_x_load     (lane_x_load),
    .lane_x_bank     (lane_x_bank),
    .lane_x_j        (lane_x_j),
    .lane_enable     (lane_enable),
    .drain_valid     (drain_valid),
    .drain_lane      (drain_lane),
    .drain_k         (drain_k),
    .drain_mem       (drain_mem),
    .drain_addr      (drain_addr),
    .drain_we        (drain_we),
    .drain_beat      (drain_beat),
    .drain_zero      (drain_zero),
    .drain_sym       (drain_sym),
    .drain_format    (drain_format),
    .drain_hyp       (drain_hyp),
    .beat_credit     (beat_credit),
    .empty_sent      (empty_sent)
  );

  // OPERAND BROADCAST
  // Read data leaves its macro in the wrapper's register and is registered again here,
  // in the middle of the lanes, before it fans out.
  logic [31:0] a1_bcast;
  logic [31:0] a0_bcast;
  logic [31:0] b_bcast;
  logic [15:0] x_bcast;
  logic [1:0]  x_dec_bcast;
  logic [31:0] x_word;
  logic [15:0] x_half;

  assign x_word = x_src ? sym1_p1_rdata : sym0_p1_rdata;
  assign x_half = x_hyp ? x_word[31:16] : x_word[15:0];

  // QPSK decision of a loaded symbol as a power of j, computed once for all lanes
  function automatic logic [1:0] decide(input logic [15:0] word);
    logic [7:0] mag_re;
    logic [7:0] mag_im;
    mag_re = word[7] ? 8'(-word[7:0]) : word[7:0];
    mag_im = word[15] ? 8'(-word[15:8]) : word[15:8];
    if (mag_re >= mag_im) begin
      decide = word[7] ? 2'd2 : 2'd0;
    end else begin
      decide = word[15] ? 2'd3 : 2'd1;
    end
  endfunction

  always_ff @(posedge engine_clk) begin
    case (a_src)
      2'd0:    a1_bcast <= rsp0_p1_rdata;
      2'd1:    a1_bcast <= rsp1_p1_rdata;
      2'd2:    a1_bcast <= xc0_p1_rdata;
      default: a1_bcast <= xc1_p1_rdata;
    endcase
    case (b_src)
      2'd0:    b_bcast <= rsp0_p0_rdata;
      2'd1:    b_bcast <= rsp1_p0_rdata;
      2'd2:    b_bcast <= smp0_p1_rdata;
      default: b_bcast <= smp1_p1_rdata;
    endcase
    a0_bcast <= a0_src ? xc1_p0_rdata : xc0_p0_rdata;
    x_bcast     <= x_half;
    x_dec_bcast <= decide(x_half);
  end

  // LANES
  logic [31:0] lane_result [NL];

  for (genvar l = 0; l < NL; l++) begin : g_lane
    logic lane_clk;

    cg_cell u_cg (
      .clk     (clk),
      .en      (lane_enable[l]),
      .test_en (scan_en),
      .gclk    (lane_clk)
    );

    jd_lane u_lane (
      .clk        (lane_clk),
      .rst_n      (rst_n),
      .a1         (a1_bcast),
      .a0         (a0_bcast),
      .b          (b_bcast),
      .x          (x_bcast),
      .x_dec      (x_dec_bcast),
      .active     (lane_active[l]),
      .mac        (lane_mac),
      .first      (lane_first),
      .fetch      (lane_fetch),
      .store      (lane_store),
      .scale      (lane_scale),
      .k          (lane_k),
      .km         (lane_km),
      .load_b     (lane_load_b),
      .dec        (lane_dec),
      .sweep2     (lane_sweep2),
      .j1         (lane_j1),
      .j0         (lane_j0),
      .p1_en      (lane_p1_en),
      .p0_en      (lane_p0_en),
      .pass2      (lane_pass2),
      .prev_valid (lane_prev_valid[l]),
      .next_valid (lane_next_valid[l]),
      .next_bound (lane_next_bound[l]),
      .xfer       (lane_xfer),
      .b_load     (lane_b_load[l]),
      .x_load     (lane_x_load[l]),
      .x_bank     (lane_x_bank),
      .x_j        (lane_x_j),
      .rd_k       (drain_k),
      .rd_data    (lane_result[l])
    );
  end

  // DRAIN DATAPATH
  logic        out_valid;
  logic [1:0]  out_mem;
  logic [8:0]  out_addr;
  logic        out_we;
  logic        out_beat;
  logic        out_zero;
  logic [3:0]  out_k;
  logic [5:0]  out_sym;
  logic [1:0]  out_format;
  logic        out_hyp;
  logic [31:0] out_data;

  logic [31:0] drain_word;

  always_comb begin
    drain_word = lane_result[0];
    for (int l = 1; l < NL; l++) begin
      if (drain_lane == 3'(l)) begin
        drain_word = lane_result[l];
      end
    end
  end

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= drain_valid;
    end
  end

  always_ff @(posedge engine_clk) begin
    out_mem    <= drain_mem;
    out_addr   <= drain_addr;
    out_we     <= drain_we;
    out_beat   <= drain_beat;
    out_zero   <= drain_zero;
    out_k      <= drain_k;
    out_sym    <= drain_sym;
    out_format <= drain_format;
    out_hyp    <= drain_hyp;
    out_data   <= drain_word;
  end

  function automatic logic [7:0] sat8(input logic [15:0] value);
    if (signed'(value) > 16'sd127) begin
      sat8 = 8'h7f;
    end else if (signed'(value) < -16'sd128) begin
      sat8 = 8'h80;
    end else begin
      sat8 = value[7:0];
    end
  endfunction

  logic [15:0] symbol_bytes;
  mem_req_t    write_req;

  always_comb begin
    if (out_format == FORMAT_P2) begin
      symbol_bytes = {sat8(out_data[31:16]), sat8(out_data[15:0])};
    end else begin
      symbol_bytes = {out_data[23:16], out_data[7:0]};
    end
    write_req       = MEM_IDLE;
    write_req.en    = 1'b1;
    write_req.we    = 1'b1;
    write_req.addr  = out_addr;
    if (out_format == FORMAT_XC) begin
      write_req.wmask = 4'hf;
      write_req.wdata = out_data;
    end else begin
      write_req.wmask = out_hyp ? 4'b1100 : 4'b0011;
      write_req.wdata = {symbol_bytes, symbol_bytes};
    end
  end

  mem_req_t drain_xc0;
  mem_req_t drain_xc1;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_xc0 <= MEM_IDLE;
      drain_xc1 <= MEM_IDLE;
      sym0_p0   <= MEM_IDLE;
      sym1_p0   <= MEM_IDLE;
    end else begin
      drain_xc0 <= (out_valid && out_we && out_mem == 2'd0) ? write_req : MEM_IDLE;
      drain_xc1 <= (out_valid && out_we && out_mem == 2'd1) ? write_req : MEM_IDLE;
      sym0_p0   <= (out_valid && out_we && out_mem == 2'd2) ? write_req : MEM_IDLE;
      sym1_p0   <= (out_valid && out_we && out_mem == 2'd3) ? write_req : MEM_IDLE;
    end
  end

  // RECIPROCALS
  mem_req_t recip_xc0_p0;
  mem_req_t recip_xc0_p1;
  mem_req_t recip_xc1_p0;
  mem_req_t recip_xc1_p1;

  recip u_recip (
    .clk          (engine_clk),
    .rst_n        (rst_n),
    .start        (recip_start),
    .hyp          (recip_hyp),
    .codes        (recip_codes),
    .done         (recip_done),
    .xc0_p0       (recip_xc0_p0),
    .xc0_p1       (recip_xc0_p1),
    .xc1_p0       (recip_xc1_p0),
    .xc1_p1       (recip_xc1_p1),
    .xc0_p1_rdata (xc0_p1_rdata),
    .xc1_p1_rdata (xc1_p1_rdata)
  );

  // The sequencer, the drain and the divider use the cross-correlation ports in separate phases.
  assign xc0_p0 = seq_xc0_p0 | drain_xc0 | recip_xc0_p0;
  assign xc1_p0 = seq_xc1_p0 | drain_xc1 | recip_xc1_p0;
  assign xc0_p1 = seq_xc0_p1 | recip_xc0_p1;
  assign xc1_p1 = seq_xc1_p1 | recip_xc1_p1;

  // SOFT-BIT PORT
  logic [1:0] beats_sent;

  sb_out u_sb_out (
    .clk       (engine_clk),
    .rst_n     (rst_n),
    .code_mask (slot_mask),
    .reserve   (drain_valid && drain_beat),
    .credit    (beat_credit),
    .in_valid  (out_valid && out_beat),
    .in_hyp    (out_hyp),
    .in_code   (out_k),
    .in_sym    (out_sym),
    .in_zero   (out_zero),
    .in_re     (out_data[9:0]),
    .in_im     (out_data[25:16]),
    .sb_valid  (sb_valid),
    .sb_ready  (sb_ready),
    .sb_hyp    (sb_hyp),
    .sb_code   (sb_code),
    .sb_sym    (sb_sym),
    .sb_soft_i (sb_soft_i),
    .sb_soft_q (sb_soft_q),
    .sb_last   (sb_last),
    .hyp_sent  (beats_sent)
  );

  assign hyp_sent = beats_sent | empty_sent;
  assign done     = hyp_sent[1];

endmodule
