// Active code sets of both allocation hypotheses, with the shift and count of each code.
module code_alloc
  import jd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [15:0] active_shifts,
  output logic        done,
  output logic        busy,
  output mem_req_t    rsp1_p1,
  input  logic [31:0] rsp1_p1_rdata,
  output logic [15:0] codes_h0,
  output logic [15:0] codes_h1,
  output logic [63:0] code_shift_h0,
  output logic [63:0] code_shift_h1,
  output logic [63:0] code_count_h0,
  output logic [63:0] code_count_h1
);

  // Issue to update: 1 request, 3 memory, 1 capture, 1 popcount.
  localparam int DELAY = 6;

  // MAP READS
  // Words 384 + 16h + s are read in order, so the lowest active shift of a
  // code is always the first one seen.
  logic       running;
  logic [4:0] read_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running    <= 1'b0;
      read_count <= '0;
      rsp1_p1    <= MEM_IDLE;
    end else begin
      rsp1_p1 <= MEM_IDLE;
      if (start) begin
        running    <= 1'b1;
        read_count <= '0;
      end else if (running) begin
        read_count <= read_count + 5'd1;
        if (read_count == 5'd31) begin
          running <= 1'b0;
        end
      end
      if (running) begin
        rsp1_p1.en   <= 1'b1;
        rsp1_p1.addr <= 9'(MAP_BASE) | 9'(read_count);
      end
    end
  end

  logic [DELAY-1:0] valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[DELAY-2:0], running};
    end
  end

  assign busy = running | (|valid) | done;

  // MASK AND COUNT
  logic [15:0] map_word;
  logic [15:0] mask;
  logic [3:0]  count_less_one;
  logic [4:0]  ones;

  always_ff @(posedge clk) begin
    map_word <= rsp1_p1_rdata[15:0];
  end

  always_comb begin
    ones = '0;
    for (int k = 0; k < 16; k++) begin
      ones = ones + 5'(map_word[k]);
    end
  end

  // Entry index of the word in map_word; the update stage keeps its own copy.
  logic [4:0] word_index;
  logic [4:0] entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_index <= '0;
      entry      <= '0;
    end else begin
      if (start) begin
        word_index <= '0;
      end else if (valid[DELAY-2]) begin
        word_index <= word_index + 5'd1;
      end
      if (valid[DELAY-2]) begin
        entry <= word_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    mask           <= active_shifts[word_index[3:0]] ? map_word : 16'd0;
    count_less_one <= 4'(ones - 5'd1);
  end

  // CODE UPDATE
  logic update_h0;
  logic update_h1;

  assign update_h0 = valid[DELAY-1] & ~entry[4];
  assign update_h1 = valid[DELAY-1] & entry[4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      codes_h0      <= '0;
      codes_h1      <= '0;
      code_shift_h0 <= '0;
      code_shift_h1 <= '0;
      code_count_h0 <= '0;
      code_count_h1 <= '0;
      done          <= 1'b0;
    end else begin
      done <= valid[DELAY-1] & (entry == 5'd31);
      if (start) begin
        codes_h0 <= '0;
        codes_h1 <= '0;
      end else begin
        if (update_h0) begin
          codes_h0 <= codes_h0 | mask;
        end
        if (update_h1) begin
          codes_h1 <= codes_h1 | mask;
        end
      end
      for (int k = 0; k < 16; k++) begin
        if (update_h0 && mask[k] && !codes_h0[k]) begin
          code_shift_h0[4*k +: 4] <= entry[3:0];
          code_count_h0[4*k +: 4] <= count_less_one;
        end
        if (update_h1 && mask[k] && !codes_h1[k]) begin
          code_shift_h1[4*k +: 4] <= entry[3:0];
          code_count_h1[4*k +: 4] <= count_less_one;
        end
      end
    end
  end

endmodule
