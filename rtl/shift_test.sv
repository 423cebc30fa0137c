// Window energies of the channel estimate and the active-shift decision.
module shift_test
  import jd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [7:0]  cfg_scale,
  output logic        busy,
  output logic        done,
  output mem_req_t    rsp0_p1,
  input  logic [31:0] rsp0_p1_rdata,
  output logic [15:0] active_shifts,
  output logic [26:0] energy_max,
  output logic [26:0] noise
);

  typedef enum logic [2:0] {
    IDLE,
    PASS1,
    DRAIN1,
    SCALE,
    PASS2,
    DRAIN2
  } state_t;

  // Issue to window-done: 1 request, 3 memory, 1 capture, 2 squarer, 1 sum, 1 accumulate.
  localparam int DELAY = 8;

  // CONTROL
  state_t      state;
  logic [6:0]  read_count;
  logic [2:0]  scale_bit;
  logic        second_pass;
  logic        issue;
  logic        last_window;

  assign issue = (state == PASS1) || (state == PASS2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      busy        <= 1'b0;
      done        <= 1'b0;
      read_count  <= '0;
      scale_bit   <= '0;
      second_pass <= 1'b0;
    end else begin
      done <= 1'b0;
      if (issue) begin
        read_count <= read_count + 7'd1;
      end
      if (state == SCALE) begin
        scale_bit <= scale_bit + 3'd1;
      end

      case (state)
        IDLE: begin
          if (start) begin
            state       <= PASS1;
            busy        <= 1'b1;
            read_count  <= '0;
            second_pass <= 1'b0;
          end
        end
        PASS1: begin
          if (read_count == 7'd127) begin
            state <= DRAIN1;
          end
        end
        DRAIN1: begin
          if (last_window) begin
            state     <= SCALE;
            scale_bit <= '0;
          end
        end
        SCALE: begin
          if (scale_bit == 3'd7) begin
            state       <= PASS2;
            second_pass <= 1'b1;
          end
        end
        PASS2: begin
          if (read_count == 7'd127) begin
            state <= DRAIN2;
          end
        end
        DRAIN2: begin
          if (last_window) begin
            state <= IDLE;
            done  <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase

      if (done) begin
        busy <= 1'b0;
      end
    end
  end

  // ESTIMATE READS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp0_p1 <= MEM_IDLE;
    end else begin
      rsp0_p1 <= MEM_IDLE;
      if (issue) begin
        rsp0_p1.en   <= 1'b1;
        rsp0_p1.addr <= 9'(ESTIMATE_BASE) | 9'(read_count);
      end
    end
  end

  logic [DELAY-1:0] valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[DELAY-2:0], issue};
    end
  end

  // TAP ENERGY
  // Each part is h >>> 4, a 12-bit value x = 64 xh + xl, squared as
  // 4096 xh^2 + 128 xh xl + xl^2 over two stages.
  logic signed [11:0] part_re;
  logic signed [11:0] part_im;

  always_ff @(posedge clk) begin
    part_re <= rsp0_p1_rdata[15:4];
    part_im <= rsp0_p1_rdata[31:20];
  end

  logic [10:0]        high_re;
  logic signed [12:0] cross_re;
  logic [11:0]        low_re;
  logic [10:0]        high_im;
  logic signed [12:0] cross_im;
  logic [11:0]        low_im;

  always_ff @(posedge clk) begin
    high_re  <= $signed(part_re[11:6]) * $signed(part_re[11:6]);
    cross_re <= $signed(part_re[11:6]) * $signed({1'b0, part_re[5:0]});
    low_re   <= part_re[5:0] * part_re[5:0];
    high_im  <= $signed(part_im[11:6]) * $signed(part_im[11:6]);
    cross_im <= $signed(part_im[11:6]) * $signed({1'b0, part_im[5:0]});
    low_im   <= part_im[5:0] * part_im[5:0];
  end

  logic [22:0] square_re;
  logic [22:0] square_im;
  logic [23:0] tap_energy;

  always_ff @(posedge clk) begin
    square_re  <= 23'({1'b0, high_re, 12'd0} + {{4{cross_re[12]}}, cross_re, 7'd0} + {12'd0, low_re});
    square_im  <= 23'({1'b0, high_im, 12'd0} + {{4{cross_im[12]}}, cross_im, 7'd0} + {12'd0, low_im});
    tap_energy <= {1'b0, square_re} + {1'b0, square_im};
  end

  // WINDOW ENERGY
  logic [6:0]  tap_count;
  logic [26:0] window_energy;
  logic        window_done;
  logic [3:0]  window_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_count    <= '0;
      window_done  <= 1'b0;
      window_index <= '0;
    end else begin
      window_done <= valid[DELAY-1] & (tap_count[2:0] == 3'd7);
      if (valid[DELAY-1]) begin
        tap_count    <= tap_count + 7'd1;
        window_index <= tap_count[6:3];
      end
      if (start) begin
        tap_count <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (valid[DELAY-1]) begin
      window_energy <= (tap_count[2:0] == 3'd0 ? 27'd0 : window_energy) + 27'(tap_energy);
    end
  end

  assign last_window = window_done & (window_index == 4'd15);

  // FIRST PASS: NOISE AND STRONGEST WINDOW
  logic [30:0] energy_total;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_total <= '0;
      energy_max   <= '0;
    end else begin
      if (start) begin
        energy_total <= '0;
        energy_max   <= '0;
      end else if (window_done && !second_pass) begin
        energy_total <= energy_total + 31'(window_energy);
        if (window_energy > energy_max) begin
          energy_max <= window_energy;
        end
      end
    end
  end

  assign noise = energy_total[30:4];

  // THRESHOLD
  // (N * SCALE) >> 4 by shift and add, most significant bit of SCALE first.
  logic [34:0] product;
  logic [30:0] threshold;

  always_ff @(posedge clk) begin
    if (state == DRAIN1) begin
      product <= '0;
    end else if (state == SCALE) begin
      product <= {product[33:0], 1'b0} + (cfg_scale[3'd7 - scale_bit] ? 35'(noise) : 35'd0);
    end
  end

  assign threshold = product[34:4];

  // SECOND PASS: ACTIVE SHIFTS
  // Window s is shifted in from the top, so after 16 windows it is bit s.
  logic above_threshold;

  assign above_threshold = 31'(window_energy) > threshold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_shifts <= '0;
    end else if (window_done && second_pass) begin
      active_shifts <= {above_threshold, active_shifts[15:1]};
    end
  end

endmodule
