// One complex multiply-accumulate lane of the joint detection engine.
module jd_lane (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] a1,          // operand A from port 1
  input  logic [31:0] a0,          // operand A from port 0 (pass 2)
  input  logic [31:0] b,           // operand B
  input  logic [15:0] x,           // symbol word of one hypothesis
  input  logic [1:0]  x_dec,       // its decision

  input  logic        active,
  input  logic        mac,
  input  logic        first,
  input  logic        fetch,
  input  logic        store,
  input  logic        scale,
  input  logic [3:0]  k,
  input  logic [3:0]  km,
  input  logic        load_b,
  input  logic        dec,
  input  logic        sweep2,
  input  logic [3:0]  j1,
  input  logic [3:0]  j0,
  input  logic        p1_en,
  input  logic        p0_en,
  input  logic        pass2,
  input  logic        prev_valid,
  input  logic        next_valid,
  input  logic        next_bound,
  input  logic        xfer,
  input  logic        b_load,
  input  logic        x_load,
  input  logic [1:0]  x_bank,
  input  logic [3:0]  x_j,

  input  logic [3:0]  rd_k,
  output logic [31:0] rd_data
);

  localparam logic [1:0] BANK_NEXT  = 2'd0;
  localparam logic [1:0] BANK_PREV  = 2'd1;
  localparam logic [1:0] BANK_BOUND = 2'd2;
  localparam logic [1:0] BANK_VALUE = 2'd3;

  // HELPERS

  // QPSK decision as a power of j: 0 is +1, 1 is +j, 2 is -1, 3 is -j.
  function automatic logic [1:0] decide(input logic signed [9:0] re, input logic signed [9:0] im);
    logic [9:0] mag_re;
    logic [9:0] mag_im;
    mag_re = re[9] ? 10'(-re) : re;
    mag_im = im[9] ? 10'(-im) : im;
    if (mag_re >= mag_im) begin
      decide = re[9] ? 2'd2 : 2'd0;
    end else begin
      decide = im[9] ? 2'd3 : 2'd1;
    end
  endfunction

  // Product of a 16-bit complex word and a decision, optionally conjugated first.
  function automatic logic [33:0] rotate(input logic [31:0] word, input logic [1:0] d, input logic conj,
                                         input logic en);
    logic signed [16:0] re;
    logic signed [16:0] im;
    logic signed [16:0] out_re;
    logic signed [16:0] out_im;
    re = 17'(signed'(word[15:0]));
    im = conj ? -17'(signed'(word[31:16])) : 17'(signed'(word[31:16]));
    case (d)
      2'd0: begin
        out_re = re;
        out_im = im;
      end
      2'd1: begin
        out_re = -im;
        out_im = re;
      end
      2'd2: begin
        out_re = -re;
        out_im = -im;
      end
      default: begin
        out_re = im;
        out_im = -re;
      end
    endcase
    rotate = en ? {out_im, out_re} : 34'd0;
  endfunction

  function automatic logic signed [15:0] sat16(input logic signed [36:0] value);
    if (value > 37'sd32767) begin
      sat16 = 16'sh7fff;
    end else if (value < -37'sd32768) begin
      sat16 = 16'sh8000;
    end else begin
      sat16 = value[15:0];
    end
  endfunction

  function automatic logic signed [7:0] sat8(input logic signed [10:0] value);
    if (value > 11'sd127) begin
      sat8 = 8'sh7f;
    end else if (value < -11'sd128) begin
      sat8 = 8'sh80;
    end else begin
      sat8 = value[7:0];
    end
  endfunction

  // SYMBOL REGISTERS
  // x0 of the current block is loaded during the block for its scaling step. The decisions of the
  // next block are loaded alongside and move to the current ones at the end of the block.
  logic [15:0] x0_val [16];
  logic [1:0]  x0_dec [16];
  logic [1:0]  xn_dec [16];
  logic [1:0]  prev_dec [16];
  logic [1:0]  bound_dec [16];

  // Stage 7 results that update the previous-block decisions
  logic        final_we;
  logic [3:0]  final_k;
  logic [1:0]  final_dec;

  always_ff @(posedge clk) begin
    if (xfer) begin
      x0_dec <= xn_dec;
    end
    if (x_load && x_bank == BANK_NEXT) begin
      xn_dec[x_j] <= x_dec;
    end
    if (x_load && x_bank == BANK_VALUE) begin
      x0_val[x_j] <= x;
    end
    if (x_load && x_bank == BANK_BOUND) begin
      bound_dec[x_j] <= x_dec;
    end
    if (x_load && x_bank == BANK_PREV) begin
      prev_dec[x_j] <= x_dec;
    end else if (final_we) begin
      prev_dec[final_k] <= final_dec;
    end
  end

  // OPERAND STAGE
  logic [31:0]        b_next;
  logic signed [15:0] opa_re;
  logic signed [15:0] opa_im;
  logic [31:0]        opa0;
  logic signed [15:0] opb_re;
  logic signed [15:0] opb_im;
  logic [1:0]         d1;
  logic [1:0]         d0;
  logic               d1_en;
  logic               d0_en;
  logic               d0_conj;

  logic signed [36:0] fetch_re;
  logic signed [36:0] fetch_im;
  logic [3:0]         shift;
  logic signed [15:0] z_re;
  logic signed [15:0] z_im;
  logic [1:0]         next_j1;
  logic [1:0]         next_j0;

  // Scaling input: the fetched sum, shifted by sh of the reciprocal word and saturated
  assign shift = a1[19:16];
  assign z_re  = sat16(fetch_re >>> shift);
  assign z_im  = sat16(fetch_im >>> shift);

  assign next_j1 = next_bound ? bound_dec[j1] : xn_dec[j1];
  assign next_j0 = next_bound ? bound_dec[j0] : xn_dec[j0];

  always_ff @(posedge clk) begin
    if (b_load) begin
      b_next <= b;
    end
    opa_re <= a1[15:0];
    opa_im <= scale ? 16'sd0 : a1[31:16];
    opa0   <= a0;
    if (scale) begin
      opb_re <= z_re;
      opb_im <= z_im;
    end else if (load_b) begin
      opb_re <= b_next[15:0];
      opb_im <= b_next[31:16];
    end
    d1      <= sweep2 ? next_j1 : x0_dec[j1];
    d1_en   <= p1_en && (next_valid || !sweep2);
    d0      <= sweep2 ? next_j0 : prev_dec[j0];
    d0_en   <= p0_en && (sweep2 ? next_valid : prev_valid);
    d0_conj <= !sweep2;
  end

  // CONTROL PIPELINE
  logic       valid5;
  logic       valid6;
  logic       valid7;
  logic       valid8;
  logic       mac5;
  logic       mac6;
  logic       first5;
  logic       first6;
  logic       fetch5;
  logic       fetch6;
  logic       fetch7;
  logic       store5;
  logic       store6;
  logic       store7;
  logic       scale5;
  logic       scale6;
  logic       scale7;
  logic       dec5;
  logic       dec6;
  logic       pass2_5;
  logic       pass2_6;
  logic       pass2_7;
  logic [3:0] k5;
  logic [3:0] k6;
  logic [3:0] k7;  // for the store one stage later
  logic [3:0] k8;
  logic [3:0] km5;
  logic [3:0] km6;
  logic [3:0] km7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid5 <= 1'b0;
      valid6 <= 1'b0;
      valid7 <= 1'b0;
      valid8 <= 1'b0;
    end else begin
      valid5 <= active && (mac || fetch || scale);
      valid6 <= valid5;
      valid7 <= valid6;
      valid8 <= valid7 && store7;
    end
  end

  always_ff @(posedge clk) begin
    mac5    <= mac;
    first5  <= first;
    fetch5  <= fetch;
    store5  <= store;
    scale5  <= scale;
    dec5    <= dec;
    pass2_5 <= pass2;
    k5      <= k;
    km5     <= km;
    mac6    <= mac5;
    first6  <= first5;
    fetch6  <= fetch5;
    store6  <= store5;
    scale6  <= scale5;
    dec6    <= dec5;
    pass2_6 <= pass2_5;
    k6      <= k5;
    km6     <= km5;
    fetch7  <= fetch6;
    store7  <= store6;
    scale7  <= scale6;
    pass2_7 <= pass2_6;
    k7      <= k6;
    km7     <= km6;
    k8      <= k7;
  end

  // MULTIPLIER, FIRST STAGE
  logic signed [31:0] m_rr;
  logic signed [31:0] m_ii;
  logic signed [31:0] m_ri;
  logic signed [31:0] m_ir;
  logic signed [17:0] q_re;
  logic signed [17:0] q_im;
  logic [33:0]        p1_term;
  logic [33:0]        p0_term;

  assign p1_term = rotate({opa_im, opa_re}, d1, 1'b0, d1_en);
  assign p0_term = rotate(opa0, d0, d0_conj, d0_en);

  always_ff @(posedge clk) begin
    m_rr <= opa_re * opb_re;
    m_ii <= opa_im * opb_im;
    m_ri <= opa_re * opb_im;
    m_ir <= opa_im * opb_re;
    q_re <= 18'(signed'(p1_term[16:0])) + 18'(signed'(p0_term[16:0]));
    q_im <= 18'(signed'(p1_term[33:17])) + 18'(signed'(p0_term[33:17]));
  end

  // MULTIPLIER, SECOND STAGE
  // Decision products are scaled by 256 here, so the scaling step is alike in both passes.
  logic signed [32:0] prod_re;
  logic signed [32:0] prod_im;

  always_ff @(posedge clk) begin
    if (dec6) begin
      prod_re <= 33'(signed'({q_re, 8'd0}));
      prod_im <= 33'(signed'({q_im, 8'd0}));
    end else begin
      prod_re <= 33'(m_rr) + 33'(m_ii);
      prod_im <= 33'(m_ri) - 33'(m_ir);
    end
  end

  // ACCUMULATE STAGE
  // The entry is read a stage early, with the sum of the op ahead forwarded when both use one
  // entry, so the accumulate stage holds only the add and the write. Each entry keeps the carry
  // out of its low 19 bits apart and adds it into the high part one accumulation later, which
  // halves the carry chain. The carry is resolved when the entry is fetched. Sums stay below
  // 2^36 in magnitude, so the high part never overflows.
  typedef struct packed {
    logic signed [17:0] hi;
    logic               carry;
    logic [18:0]        lo;
  } acc_t;

  logic [15:0] read_sel;
  logic        forward;
  logic [15:0] write_sel;
  acc_t        acc_re [16];
  acc_t        acc_im [16];
  acc_t        acc_rd_re;
  acc_t        acc_rd_im;
  acc_t        acc_q_re;
  acc_t        acc_q_im;
  acc_t        sum_re;
  acc_t        sum_im;

  function automatic acc_t accumulate(input acc_t acc, input logic signed [32:0] product);
    logic signed [36:0] wide;
    logic [19:0]        low;
    wide             = 37'(product);
    low              = 20'(acc.lo) + 20'(wide[18:0]);
    accumulate.lo    = low[18:0];
    accumulate.carry = low[19];
    accumulate.hi    = 18'(acc.hi + wide[36:19] + 18'(acc.carry));
  endfunction

  function automatic logic signed [36:0] resolve(input acc_t acc);
    resolve = {18'(acc.hi + 18'(acc.carry)), acc.lo};
  endfunction

  always_ff @(posedge clk) begin
    read_sel  <= 16'd1 << k5;
    forward   <= valid6 && mac6 && (k6 == k5);
    write_sel <= (valid6 && mac6) ? (16'd1 << k6) : 16'd0;
  end

  always_comb begin
    acc_rd_re = '0;
    acc_rd_im = '0;
    for (int e = 0; e < 16; e++) begin
      acc_rd_re = acc_rd_re | (read_sel[e] ? acc_re[e] : '0);
      acc_rd_im = acc_rd_im | (read_sel[e] ? acc_im[e] : '0);
    end
  end

  assign sum_re = accumulate(acc_q_re, prod_re);
  assign sum_im = accumulate(acc_q_im, prod_im);

  always_ff @(posedge clk) begin
    if (first6) begin
      acc_q_re <= '0;
      acc_q_im <= '0;
    end else if (forward) begin
      acc_q_re <= sum_re;
      acc_q_im <= sum_im;
    end else begin
      acc_q_re <= acc_rd_re;
      acc_q_im <= acc_rd_im;
    end
    for (int e = 0; e < 16; e++) begin
      if (write_sel[e]) begin
        acc_re[e] <= sum_re;
        acc_im[e] <= sum_im;
      end
    end
    if (valid7 && fetch7) begin
      fetch_re <= resolve(acc_q_re);
      fetch_im <= resolve(acc_q_im);
    end
  end

  // SCALED RESULT
  logic signed [10:0] v_re;
  logic signed [10:0] v_im;
  logic signed [9:0]  x_re;
  logic signed [9:0]  x_im;
  logic [31:0]        scaled_word;
  logic [15:0]        x0_7;

  assign v_re = prod_re[32:22];
  assign v_im = prod_im[32:22];
  assign x0_7 = x0_val[km7];
  assign x_re = 10'(10'(signed'(x0_7[7:0])) - v_re[9:0]);
  assign x_im = 10'(10'(signed'(x0_7[15:8])) - v_im[9:0]);

  assign scaled_word = pass2_7 ? {16'(x_im), 16'(x_re)} : {16'(sat8(v_im)), 16'(sat8(v_re))};

  assign final_we  = valid7 && scale7 && pass2_7;
  assign final_k   = km7;
  assign final_dec = decide(x_re, x_im);

  // RESULT BUFFER
  logic [31:0] result [16];

  always_ff @(posedge clk) begin
    if (valid7 && scale7) begin
      result[km7] <= scaled_word;
    end else if (valid8) begin
      result[k8] <= {sat16(fetch_im >>> 10), sat16(fetch_re >>> 10)};
    end
  end

  assign rd_data = result[rd_k];

endmodule
