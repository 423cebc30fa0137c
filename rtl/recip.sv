// Iterative divider that replaces each diagonal entry of R0 by its reciprocal word.
module recip
  import jd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        hyp,
  input  logic [15:0] codes,
  output logic        done,

  output mem_req_t    xc0_p0,
  output mem_req_t    xc0_p1,
  output mem_req_t    xc1_p0,
  output mem_req_t    xc1_p1,
  input  logic [31:0] xc0_p1_rdata,
  input  logic [31:0] xc1_p1_rdata
);

  typedef enum logic [2:0] {
    ST_IDLE,
    ST_NEXT,
    ST_WAIT,
    ST_NORMALIZE,
    ST_DIVIDE,
    ST_WRITE
  } state_t;

  state_t      state;
  logic        target;
  logic [15:0] remaining;
  logic [3:0]  code;
  logic [2:0]  wait_count;
  logic [15:0] diagonal;
  logic [14:0] divisor;
  logic [3:0]  shift;
  logic [15:0] rest;
  logic [15:0] quotient;
  logic [4:0]  bit_count;

  // HELPERS
  function automatic logic [3:0] lowest(input logic [15:0] set);
    lowest = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (set[i]) begin
        lowest = 4'(i);
      end
    end
  endfunction

  // NORMALIZATION
  // rho' = max(rho, 32) is moved up to bit 14, so the quotient 2^29 / divisor equals
  // 2^(L + 14) / rho' with L the bit length of rho'.
  logic signed [15:0] rho;
  logic [14:0]        rho_clamped;
  logic [3:0]         length;
  logic [14:0]        normalized;

  assign rho         = diagonal;
  assign rho_clamped = (rho < 16'sd32) ? 15'd32 : rho[14:0];

  always_comb begin
    length = 4'd6;
    for (int i = 6; i < 15; i++) begin
      if (rho_clamped[i]) begin
        length = 4'(i + 1);
      end
    end
    normalized = 15'(rho_clamped << (4'd15 - length));
  end

  // DIVISION STEP
  logic [16:0] doubled;
  logic [16:0] reduced;

  assign doubled = {rest, 1'b0};
  assign reduced = doubled - {2'b00, divisor};

  // CONTROL
  logic [31:0] read_data;
  logic [14:0] mantissa;
  logic [8:0]  word;

  assign read_data = target ? xc1_p1_rdata : xc0_p1_rdata;
  assign mantissa  = quotient[15] ? 15'h7fff : quotient[14:0];
  assign word      = 9'({code, 4'd0}) + 9'(code);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= ST_IDLE;
      target     <= 1'b0;
      remaining  <= '0;
      code       <= '0;
      wait_count <= '0;
      done       <= 1'b0;
      xc0_p0     <= MEM_IDLE;
      xc0_p1     <= MEM_IDLE;
      xc1_p0     <= MEM_IDLE;
      xc1_p1     <= MEM_IDLE;
    end else begin
      done   <= 1'b0;
      xc0_p0 <= MEM_IDLE;
      xc0_p1 <= MEM_IDLE;
      xc1_p0 <= MEM_IDLE;
      xc1_p1 <= MEM_IDLE;
      case (state)
        ST_IDLE: begin
          if (start) begin
            target    <= hyp;
            remaining <= codes;
            state     <= ST_NEXT;
          end
        end

        ST_NEXT: begin
          if (remaining == 16'd0) begin
            done  <= 1'b1;
            state <= ST_IDLE;
          end else begin
            code       <= lowest(remaining);
            remaining  <= remaining & ~(16'd1 << lowest(remaining));
            wait_count <= '0;
            state      <= ST_WAIT;
            if (target) begin
              xc1_p1.en   <= 1'b1;
              xc1_p1.addr <= 9'({lowest(remaining), 4'd0}) + 9'(lowest(remaining));
            end else begin
              xc0_p1.en   <= 1'b1;
              xc0_p1.addr <= 9'({lowest(remaining), 4'd0}) + 9'(lowest(remaining));
            end
          end
        end

        // The request is presented in the first wait cycle, so its data arrives in the fourth.
        ST_WAIT: begin
          wait_count <= 3'(wait_count + 3'd1);
          if (wait_count == 3'd3) begin
            state <= ST_NORMALIZE;
          end
        end

        ST_NORMALIZE: begin
          state <= ST_DIVIDE;
        end

        ST_DIVIDE: begin
          if (bit_count == 5'd15) begin
            state <= ST_WRITE;
          end
        end

        ST_WRITE: begin
          state <= ST_NEXT;
          if (target) begin
            xc1_p0.en    <= 1'b1;
            xc1_p0.we    <= 1'b1;
            xc1_p0.wmask <= 4'hf;
            xc1_p0.addr  <= word;
            xc1_p0.wdata <= {12'd0, shift, 1'b0, mantissa};
          end else begin
            xc0_p0.en    <= 1'b1;
            xc0_p0.we    <= 1'b1;
            xc0_p0.wmask <= 4'hf;
            xc0_p0.addr  <= word;
            xc0_p0.wdata <= {12'd0, shift, 1'b0, mantissa};
          end
        end

        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

  // DATAPATH
  always_ff @(posedge clk) begin
    if (state == ST_WAIT && wait_count == 3'd3) begin
      diagonal <= read_data[15:0];
    end
    if (state == ST_NORMALIZE) begin
      divisor   <= normalized;
      shift     <= 4'(length - 4'd6);
      rest      <= 16'h2000;
      quotient  <= '0;
      bit_count <= '0;
    end
    if (state == ST_DIVIDE) begin
      bit_count <= 5'(bit_count + 5'd1);
      if (!reduced[16]) begin
        rest     <= reduced[15:0];
        quotient <= {quotient[14:0], 1'b1};
      end else begin
        rest     <= doubled[15:0];
        quotient <= {quotient[14:0], 1'b0};
      end
    end
  end

endmodule
