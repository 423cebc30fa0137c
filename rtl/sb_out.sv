// Soft-bit quantizers, output FIFO and the valid/ready port to the channel decoder.
module sb_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] code_mask,

  // beat reservation, one cycle ahead of the beat
  input  logic        reserve,
  output logic        credit,

  input  logic        in_valid,
  input  logic        in_hyp,
  input  logic [3:0]  in_code,
  input  logic [5:0]  in_sym,
  input  logic        in_zero,
  input  logic [9:0]  in_re,
  input  logic [9:0]  in_im,

  output logic        sb_valid,
  input  logic        sb_ready,
  output logic        sb_hyp,
  output logic [3:0]  sb_code,
  output logic [5:0]  sb_sym,
  output logic [5:0]  sb_soft_i,
  output logic [5:0]  sb_soft_q,
  output logic        sb_last,

  output logic [1:0]  hyp_sent
);

  localparam int DEPTH    = 6;
  localparam int CAPACITY = DEPTH + 1;
  localparam int PW       = $clog2(DEPTH);

  // BEATS PER HYPOTHESIS
  logic [10:0] beat_total;
  logic [10:0] beat_count;
  logic [4:0]  mask_count;

  // The mask is set while no slot runs, so both figures settle before they are used.
  function automatic logic [4:0] popcount(input logic [15:0] set);
    popcount = '0;
    for (int i = 0; i < 16; i++) begin
      popcount = 5'(popcount + 5'(set[i]));
    end
  endfunction

  always_ff @(posedge clk) begin
    mask_count <= popcount(code_mask);
    beat_total <= 11'(mask_count * 6'd44);
  end

  // INPUT STAGE
  logic              stage_valid;
  logic              stage_hyp;
  logic [3:0]        stage_code;
  logic [5:0]        stage_sym;
  logic signed [9:0] stage_re;
  logic signed [9:0] stage_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      stage_hyp  <= in_hyp;
      stage_code <= in_code;
      stage_sym  <= in_sym;
      stage_re   <= in_zero ? 10'sd0 : in_re;
      stage_im   <= in_zero ? 10'sd0 : in_im;
    end
  end

  // SOFT VALUES
  // The two bits of a symbol lie on the diagonals, so the axes are turned by 45 degrees.
  logic signed [10:0] rotated_u;
  logic signed [10:0] rotated_w;

  assign rotated_u = 11'(stage_re) + 11'(stage_im);
  assign rotated_w = 11'(stage_im) - 11'(stage_re);

  // QUANTIZER
  function automatic logic [5:0] quantize(input logic signed [10:0] value);
    logic signed [8:0] scaled;
    scaled = value[10:2];
    if (scaled > 9'sd31) begin
      quantize = 6'sd31;
    end else if (scaled < -9'sd32) begin
      quantize = -6'sd32;
    end else begin
      quantize = scaled[5:0];
    end
  endfunction

  logic [5:0] soft_i;
  logic [5:0] soft_q;

  assign soft_i = quantize(rotated_u);
  assign soft_q = quantize(rotated_w);

  // FIFO
  logic [23:0]              fifo_data [DEPTH];
  logic [PW-1:0]            write_ptr;
  logic [PW-1:0]            read_ptr;
  logic [PW:0]              fill;
  logic                     last_beat;
  logic                     pop;
  logic                     take;

  assign last_beat = (beat_count == 11'(beat_total - 11'd1));
  assign take      = sb_valid && sb_ready;
  assign pop       = (fill != '0) && (!sb_valid || sb_ready);

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      fifo_data[write_ptr] <= {last_beat, stage_hyp, stage_code, stage_sym, soft_i, soft_q};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr  <= '0;
      read_ptr   <= '0;
      fill       <= '0;
      beat_count <= '0;
    end else begin
      if (stage_valid) begin
        write_ptr  <= (write_ptr == PW'(DEPTH - 1)) ? '0 : PW'(write_ptr + 1'b1);
        beat_count <= last_beat ? 11'd0 : 11'(beat_count + 11'd1);
      end
      if (pop) begin
        read_ptr <= (read_ptr == PW'(DEPTH - 1)) ? '0 : PW'(read_ptr + 1'b1);
      end
      if (stage_valid && !pop) begin
        fill <= (PW + 1)'(fill + 1'b1);
      end else if (pop && !stage_valid) begin
        fill <= (PW + 1)'(fill - 1'b1);
      end
    end
  end

  // PORT REGISTERS
  logic [23:0] head;

  assign head = fifo_data[read_ptr];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sb_valid  <= 1'b0;
      sb_last   <= 1'b0;
      sb_hyp    <= 1'b0;
      sb_code   <= '0;
      sb_sym    <= '0;
      sb_soft_i <= '0;
      sb_soft_q <= '0;
      hyp_sent  <= '0;
    end else begin
      if (pop) begin
        sb_valid  <= 1'b1;
        sb_last   <= head[23];
        sb_hyp    <= head[22];
        sb_code   <= head[21:18];
        sb_sym    <= head[17:12];
        sb_soft_i <= head[11:6];
        sb_soft_q <= head[5:0];
      end else if (take) begin
        sb_valid <= 1'b0;
      end
      hyp_sent[0] <= take && sb_last && !sb_hyp;
      hyp_sent[1] <= take && sb_last && sb_hyp;
    end
  end

  // CREDITS
  // A reservation is counted from the cycle after it is made until the cycle after its beat is
  // taken, so sb_ready stays out of this path. Two reservations can be in flight that the count
  // does not show yet.
  logic [3:0] reserved;
  logic [3:0] reserved_next;
  logic       take_q;

  assign reserved_next = 4'(reserved + (reserve ? 4'd1 : 4'd0) - (take_q ? 4'd1 : 4'd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= '0;
      take_q   <= 1'b0;
      credit   <= 1'b0;
    end else begin
      reserved <= reserved_next;
      take_q   <= take;
      credit   <= (5'(reserved_next) + 5'd2 <= 5'(CAPACITY));
    end
  end

endmodule
