// Combined code responses of the active codes, one chip per cycle.
module resp_build
  import jd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [15:0] codes_h0,
  input  logic [15:0] codes_h1,
  input  logic [63:0] code_shift_h0,
  input  logic [63:0] code_shift_h1,
  input  logic [63:0] code_count_h0,
  input  logic [63:0] code_count_h1,
  input  logic [15:0] cfg_scramble,
  output logic        busy,
  output logic        done,
  output mem_req_t    rsp0_p1,
  input  logic [31:0] rsp0_p1_rdata,
  output mem_req_t    rsp0_p0,
  output mem_req_t    rsp1_p0
);

  // Every code takes one frame of 23 cycles, chip 0 to 22. The FIR is in
  // transposed form, so the window taps gw are only read while the 16 spread
  // chips go in, which its input stage does one cycle behind the chip count.
  // The taps of the next code are read during chips 10 to 17 and start to
  // shift in at the end of chip 16, when the last spread chip has used the
  // current ones, so the next frame follows without a gap. The first frame
  // of a run only loads.

  localparam logic [4:0] PICK_CHIP       = 5'd8;
  localparam logic [4:0] LOOKUP_CHIP     = 5'd9;
  localparam logic [4:0] LOAD_FIRST_CHIP = 5'd10;
  localparam logic [4:0] LOAD_LAST_CHIP  = 5'd17;
  localparam logic [4:0] LAST_SPREAD     = 5'd15;
  localparam logic [4:0] LAST_CHIP       = 5'd22;

  // Issue to tap shift: 1 request, 3 memory, 1 capture, 1 multiply.
  localparam int LOAD_DELAY = 6;

  function automatic logic [8:0] window_gain(input logic [3:0] count_less_one);
    case (count_less_one)
      4'd0:    return 9'd256;
      4'd1:    return 9'd181;
      4'd2:    return 9'd148;
      4'd3:    return 9'd128;
      4'd4:    return 9'd114;
      4'd5:    return 9'd105;
      4'd6:    return 9'd97;
      4'd7:    return 9'd91;
      4'd8:    return 9'd85;
      4'd9:    return 9'd81;
      4'd10:   return 9'd77;
      4'd11:   return 9'd74;
      4'd12:   return 9'd71;
      4'd13:   return 9'd68;
      4'd14:   return 9'd66;
      default: return 9'd64;
    endcase
  endfunction

  // CODE PICK
  logic [31:0] pending;      // codes of both hypotheses not yet picked
  logic        pick_found;
  logic [4:0]  pick_index;

  always_comb begin
    pick_found = |pending;
    pick_index = '0;
    for (int i = 31; i >= 0; i--) begin
      if (pending[i]) begin
        pick_index = 5'(i);
      end
    end
  end

  // FRAME CONTROL
  logic [4:0] chip;
  logic       stopping;
  logic [1:0] drain;
  logic       cur_valid;
  logic       cur_hyp;
  logic [3:0] cur_code;
  logic [8:0] cur_base;
  logic       next_valid;
  logic       next_hyp;
  logic [3:0] next_code;
  logic       running;

  assign running = busy & ~stopping;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      done       <= 1'b0;
      pending    <= '0;
      chip       <= '0;
      stopping   <= 1'b0;
      drain      <= '0;
      cur_valid  <= 1'b0;
      cur_hyp    <= 1'b0;
      cur_code   <= '0;
      cur_base   <= '0;
      next_valid <= 1'b0;
      next_hyp   <= 1'b0;
      next_code  <= '0;
    end else begin
      done <= stopping & (drain == 2'd1);

      if (start) begin
        busy       <= 1'b1;
        pending    <= {codes_h1, codes_h0};
        chip       <= PICK_CHIP;
        stopping   <= 1'b0;
        drain      <= '0;
        cur_valid  <= 1'b0;
        next_valid <= 1'b0;
      end else begin
        if (done) begin
          busy <= 1'b0;
        end
        if (stopping) begin
          drain <= drain + 2'd1;
        end

        if (running) begin
          chip <= (chip == LAST_CHIP) ? 5'd0 : chip + 5'd1;
        end

        if (running && chip == PICK_CHIP) begin
          next_valid <= pick_found;
          next_hyp   <= pick_index[4];
          next_code  <= pick_index[3:0];
          if (pick_found) begin
            pending[pick_index] <= 1'b0;
          end
        end

        if (running && chip == LAST_CHIP) begin
          cur_valid <= next_valid;
          cur_hyp   <= next_hyp;
          cur_code  <= next_code;
          cur_base  <= 9'({next_code, 4'd0}) + 9'({next_code, 3'd0}) - 9'(next_code);
          if (!next_valid) begin
            stopping <= 1'b1;
          end
        end
      end
    end
  end

  // TAP LOADS
  logic [3:0]  next_shift;
  logic [8:0]  next_gain;
  logic [3:0]  next_count;
  logic        load_issue;
  logic [2:0]  load_tap;

  assign next_count = next_hyp ? code_count_h1[4*next_code +: 4] : code_count_h0[4*next_code +: 4];
  assign load_issue = running & next_valid & (chip >= LOAD_FIRST_CHIP) & (chip <= LOAD_LAST_CHIP);
  assign load_tap   = 3'(chip - LOAD_FIRST_CHIP);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_shift <= '0;
      next_gain  <= '0;
    end else if (running && chip == LOOKUP_CHIP) begin
      next_shift <= next_hyp ? code_shift_h1[4*next_code +: 4] : code_shift_h0[4*next_code +: 4];
      next_gain  <= window_gain(next_count);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp0_p1 <= MEM_IDLE;
    end else begin
      rsp0_p1 <= MEM_IDLE;
      if (load_issue) begin
        rsp0_p1.en   <= 1'b1;
        rsp0_p1.addr <= {2'b11, next_shift, load_tap};
      end
    end
  end

  logic [LOAD_DELAY-1:0] load_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid <= '0;
    end else begin
      load_valid <= {load_valid[LOAD_DELAY-2:0], load_issue};
    end
  end

  // WINDOW GAIN
  // h g with g up to 256 is split at bit 5 of g into two short products,
  // which are added in the next stage.
  logic signed [15:0] tap_re;
  logic signed [15:0] tap_im;
  logic signed [20:0] low_re;
  logic signed [19:0] high_re;
  logic signed [20:0] low_im;
  logic signed [19:0] high_im;

  always_ff @(posedge clk) begin
    tap_re  <= rsp0_p1_rdata[15:0];
    tap_im  <= rsp0_p1_rdata[31:16];
    low_re  <= tap_re * $signed({1'b0, next_gain[4:0]});
    high_re <= tap_re * $signed({1'b0, next_gain[8:5]});
    low_im  <= tap_im * $signed({1'b0, next_gain[4:0]});
    high_im <= tap_im * $signed({1'b0, next_gain[8:5]});
  end

  logic [24:0] gained_re;
  logic [24:0] gained_im;

  assign gained_re = {high_re, 5'd0} + 25'(low_re);
  assign gained_im = {high_im, 5'd0} + 25'(low_im);

  // Shift register of the window taps; after eight loads gw[w] holds tap w.
  logic [7:0][15:0] gw_re;
  logic [7:0][15:0] gw_im;

  always_ff @(posedge clk) begin
    if (load_valid[LOAD_DELAY-1]) begin
      gw_re[7] <= gained_re[23:8];
      gw_im[7] <= gained_im[23:8];
      for (int w = 0; w < 7; w++) begin
        gw_re[w] <= gw_re[w+1];
        gw_im[w] <= gw_im[w+1];
      end
    end
  end

  // SPREADING AND SCRAMBLING
  logic [3:0] reversed;
  logic       chip_negate;

  assign reversed    = {chip[0], chip[1], chip[2], chip[3]};
  assign chip_negate = ^(cur_code & reversed) ^ cfg_scramble[chip[3:0]];

  logic       in_valid;
  logic       in_spread;
  logic       in_negate;
  logic       in_hyp;
  logic [8:0] in_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid   <= 1'b0;
      in_spread  <= 1'b0;
      in_negate  <= 1'b0;
      in_hyp     <= 1'b0;
      in_address <= '0;
    end else begin
      in_valid   <= running & cur_valid;
      in_spread  <= running & cur_valid & (chip <= LAST_SPREAD);
      in_negate  <= running & cur_valid & (chip <= LAST_SPREAD) & chip_negate;
      in_hyp     <= cur_hyp;
      in_address <= cur_base + 9'(chip);
    end
  end

  // TRANSPOSED FIR
  // partial[w] collects the taps w to 7 of the chips still in flight; the
  // sum of eight taps of 16 bits needs 20 bits.
  logic signed [7:0][19:0] partial_re;
  logic signed [7:0][19:0] partial_im;

  for (genvar w = 0; w < 8; w++) begin : g_fir
    logic [19:0] term_re;
    logic [19:0] term_im;
    logic [19:0] carry_re;
    logic [19:0] carry_im;

    assign term_re = (20'($signed(gw_re[w])) & {20{in_spread}}) ^ {20{in_negate}};
    assign term_im = (20'($signed(gw_im[w])) & {20{in_spread}}) ^ {20{in_negate}};

    if (w == 7) begin : g_last
      assign carry_re = '0;
      assign carry_im = '0;
    end else begin : g_inner
      assign carry_re = partial_re[w+1];
      assign carry_im = partial_im[w+1];
    end

    always_ff @(posedge clk) begin
      partial_re[w] <= carry_re + term_re + 20'(in_negate);
      partial_im[w] <= carry_im + term_im + 20'(in_negate);
    end
  end

  logic       out_valid;
  logic       out_hyp;
  logic [8:0] out_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      out_hyp     <= 1'b0;
      out_address <= '0;
    end else begin
      out_valid   <= in_valid;
      out_hyp     <= in_hyp;
      out_address <= in_address;
    end
  end

  // RESPONSE WRITES
  function automatic logic [15:0] quarter_sat16(input logic [19:0] value);
    if (value[19:17] == 3'b000 || value[19:17] == 3'b111) begin
      return value[17:2];
    end else if (value[19]) begin
      return 16'h8000;
    end else begin
      return 16'h7FFF;
    end
  endfunction

  mem_req_t response_write;

  always_comb begin
    response_write       = MEM_IDLE;
    response_write.en    = 1'b1;
    response_write.we    = 1'b1;
    response_write.wmask = 4'hF;
    response_write.addr  = out_address;
    response_write.wdata = {quarter_sat16(partial_im[0]), quarter_sat16(partial_re[0])};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp0_p0 <= MEM_IDLE;
      rsp1_p0 <= MEM_IDLE;
    end else begin
      rsp0_p0 <= MEM_IDLE;
      rsp1_p0 <= MEM_IDLE;
      if (out_valid && !out_hyp) begin
        rsp0_p0 <= response_write;
      end
      if (out_valid && out_hyp) begin
        rsp1_p0 <= response_write;
      end
    end
  end

endmodule
