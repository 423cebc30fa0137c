// Channel estimate by cyclic correlation of the midamble with the basic midamble.
module chan_est
  import jd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [127:0] cfg_midamble,
  output logic         busy,
  output logic         done,
  output mem_req_t     smp0_p1,
  input  logic [31:0]  smp0_p1_rdata,
  output mem_req_t     rsp0_p0
);

  // The eight tap accumulators see one continuous stream of midamble chips,
  // 16 x 128 + 7 reads. Tap w runs one read behind tap w-1, so its windows
  // end one cycle later and the 128 results leave one per cycle in tau order.
  // Every tap then follows the schedule of tap 0 delayed by w cycles.

  localparam logic [11:0] LAST_READ       = 12'd2054;
  localparam logic [11:0] SCHEDULE_FIRST  = 12'hFFD;   // -3, the read-to-accumulate delay
  localparam logic [11:0] SCHEDULE_DONE   = 12'd2057;
  localparam logic [8:0]  MIDAMBLE_FIRST  = 9'd368;

  // CONTROL
  logic [11:0] read_position;
  logic [11:0] schedule_position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy              <= 1'b0;
      done              <= 1'b0;
      read_position     <= '0;
      schedule_position <= '0;
    end else begin
      done <= busy & ~done & (schedule_position == SCHEDULE_DONE);
      if (start) begin
        busy              <= 1'b1;
        read_position     <= '0;
        schedule_position <= SCHEDULE_FIRST;
      end else begin
        if (done) begin
          busy <= 1'b0;
        end
        if (busy) begin
          read_position     <= read_position + 12'd1;
          schedule_position <= schedule_position + 12'd1;
        end
      end
    end
  end

  // CHIP READS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp0_p1 <= MEM_IDLE;
    end else begin
      smp0_p1 <= MEM_IDLE;
      if (busy && read_position <= LAST_READ) begin
        smp0_p1.en   <= 1'b1;
        smp0_p1.addr <= MIDAMBLE_FIRST + 9'(read_position[6:0]);
      end
    end
  end

  logic signed [11:0] sample_re;
  logic signed [11:0] sample_im;

  always_ff @(posedge clk) begin
    sample_re <= smp0_p1_rdata[11:0];
    sample_im <= smp0_p1_rdata[27:16];
  end

  // TAP 0 SCHEDULE
  // At position y tap 0 is in window y / 128 and needs midamble chip
  // (y - 8 * (y / 128)) mod 128. A window restarts when y mod 128 is 0,
  // and from y = 128 on that also hands the finished window to the writer.
  logic [6:0]  index_q;
  logic        restart_q;
  logic        finish_q;
  logic [4:0]  window_number;

  assign window_number = schedule_position[11:7];

  always_ff @(posedge clk) begin
    index_q <= schedule_position[6:0] - {schedule_position[10:7], 3'b000};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_q <= 1'b0;
      finish_q  <= 1'b0;
    end else begin
      restart_q <= schedule_position[6:0] == 7'd0;
      finish_q  <= (schedule_position[6:0] == 7'd0) && (window_number != 5'd0) && (window_number <= 5'd16);
    end
  end

  // TAP DELAY LINE
  logic [7:0]       beta;
  logic [7:0][1:0]  phase;
  logic [7:0]       restart;
  logic [7:0]       finish;

  always_ff @(posedge clk) begin
    beta[0]  <= cfg_midamble[index_q];
    phase[0] <= index_q[1:0];
    for (int w = 1; w < 8; w++) begin
      beta[w]  <= beta[w-1];
      phase[w] <= phase[w-1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart <= '0;
      finish  <= '0;
    end else begin
      restart <= {restart[6:0], restart_q};
      finish  <= {finish[6:0], finish_q};
    end
  end

  // TAP ACCUMULATORS
  // r conj(m) with m = (1 - 2 beta) j^n: phase n swaps the parts on odd n,
  // and the sign of each part follows from n and beta.
  logic signed [7:0][19:0] acc_re;
  logic signed [7:0][19:0] acc_im;

  for (genvar w = 0; w < 8; w++) begin : g_tap
    logic        swap;
    logic        negate_re;
    logic        negate_im;
    logic [19:0] source_re;
    logic [19:0] source_im;
    logic [19:0] base_re;
    logic [19:0] base_im;

    assign swap      = phase[w][0];
    assign negate_re = phase[w][1] ^ beta[w];
    assign negate_im = phase[w][1] ^ phase[w][0] ^ beta[w];
    assign source_re = swap ? 20'(sample_im) : 20'(sample_re);
    assign source_im = swap ? 20'(sample_re) : 20'(sample_im);
    assign base_re   = restart[w] ? 20'd0 : acc_re[w];
    assign base_im   = restart[w] ? 20'd0 : acc_im[w];

    always_ff @(posedge clk) begin
      acc_re[w] <= base_re + (source_re ^ {20{negate_re}}) + 20'(negate_re);
      acc_im[w] <= base_im + (source_im ^ {20{negate_im}}) + 20'(negate_im);
    end
  end

  // ESTIMATE WRITES
  // Only 128 samples of -2048 with matching signs reach +2^18, the one sum that overflows 16 bits after the shift.
  function automatic logic [15:0] saturate(input logic [19:0] sum);
    saturate = (sum[19] ^ sum[18]) ? 16'h7FFF : sum[18:3];
  endfunction

  logic        write_any;
  logic [31:0] write_word;
  logic [6:0]  tau;

  always_comb begin
    write_any  = |finish;
    write_word = '0;
    for (int w = 0; w < 8; w++) begin
      if (finish[w]) begin
        write_word = write_word | {saturate(acc_im[w]), saturate(acc_re[w])};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp0_p0 <= MEM_IDLE;
      tau     <= '0;
    end else begin
      rsp0_p0 <= MEM_IDLE;
      if (start) begin
        tau <= '0;
      end else if (write_any) begin
        tau <= tau + 7'd1;
      end
      if (write_any) begin
        rsp0_p0.en    <= 1'b1;
        rsp0_p0.we    <= 1'b1;
        rsp0_p0.wmask <= 4'hF;
        rsp0_p0.addr  <= 9'(ESTIMATE_BASE) | 9'(tau);
        rsp0_p0.wdata <= write_word;
      end
    end
  end

endmodule
