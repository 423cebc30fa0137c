// Sequencer and address generators of the joint detection engine.
module jd_seq
  import jd_pkg::*;
#(
  parameter int NUM_LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 start,
  input  logic                 capture_done,
  input  logic [15:0]          codes_h0,
  input  logic [15:0]          codes_h1,
  input  logic [15:0]          code_mask,

  // reciprocals
  output logic                 recip_start,
  output logic                 recip_hyp,
  output logic [15:0]          recip_codes,
  input  logic                 recip_done,

  // operand and load requests
  output mem_req_t             smp0_p1,
  output mem_req_t             smp1_p1,
  output mem_req_t             rsp0_p0,
  output mem_req_t             rsp0_p1,
  output mem_req_t             rsp1_p0,
  output mem_req_t             rsp1_p1,
  output mem_req_t             xc0_p0,
  output mem_req_t             xc0_p1,
  output mem_req_t             xc1_p0,
  output mem_req_t             xc1_p1,
  output mem_req_t             sym0_p1,
  output mem_req_t             sym1_p1,

  // read data selects, three cycles after the request
  output logic [1:0]           a_src,
  output logic [1:0]           b_src,
  output logic                 a0_src,
  output logic                 x_src,
  output logic                 x_hyp,

  // lane control, four cycles after the request
  output logic [NUM_LANES-1:0] lane_active,
  output logic                 lane_mac,
  output logic                 lane_first,
  output logic                 lane_fetch,
  output logic                 lane_store,
  output logic                 lane_scale,
  output logic [3:0]           lane_k,
  output logic [3:0]           lane_km,
  output logic                 lane_load_b,
  output logic                 lane_dec,
  output logic                 lane_sweep2,
  output logic [3:0]           lane_j1,
  output logic [3:0]           lane_j0,
  output logic                 lane_p1_en,
  output logic                 lane_p0_en,
  output logic                 lane_pass2,
  output logic [NUM_LANES-1:0] lane_prev_valid,
  output logic [NUM_LANES-1:0] lane_next_valid,
  output logic [NUM_LANES-1:0] lane_next_bound,
  output logic                 lane_xfer,
  output logic [NUM_LANES-1:0] lane_b_load,
  output logic [NUM_LANES-1:0] lane_x_load,
  output logic [1:0]           lane_x_bank,
  output logic [3:0]           lane_x_j,
  output logic [NUM_LANES-1:0] lane_enable,

  // result drain, one word per cycle
  output logic                 drain_valid,
  output logic [2:0]           drain_lane,
  output logic [3:0]           drain_k,
  output logic [1:0]           drain_mem,   // 0 xc0, 1 xc1, 2 sym0, 3 sym1
  output logic [8:0]           drain_addr,
  output logic                 drain_we,
  output logic                 drain_beat,
  output logic                 drain_zero,
  output logic [5:0]           drain_sym,
  output logic [1:0]           drain_format,
  output logic                 drain_hyp,
  input  logic                 beat_credit,

  // passes of a hypothesis ended with an empty code mask
  output logic [1:0]           empty_sent
);

  localparam int NL  = NUM_LANES;
  localparam int SEG = (44 + NL - 1) / NL;

  localparam logic [1:0] BANK_NEXT  = 2'd0;
  localparam logic [1:0] BANK_PREV  = 2'd1;
  localparam logic [1:0] BANK_BOUND = 2'd2;
  localparam logic [1:0] BANK_VALUE = 2'd3;

  localparam logic [1:0] FORMAT_XC = 2'd0;
  localparam logic [1:0] FORMAT_P1 = 2'd1;
  localparam logic [1:0] FORMAT_P2 = 2'd2;

  localparam logic [1:0] JOB_XC0 = 2'd0;
  localparam logic [1:0] JOB_XC1 = 2'd1;
  localparam logic [1:0] JOB_P1  = 2'd2;
  localparam logic [1:0] JOB_P2  = 2'd3;

  typedef enum logic [3:0] {
    ST_IDLE,
    ST_LIST,
    ST_XC_PRE,
    ST_XC_MAC,
    ST_XC_STORE,
    ST_XC_END,
    ST_RECIP,
    ST_WAIT_CAPTURE,
    ST_P1_PRE,
    ST_P1_MAC,
    ST_P1_SCALE,
    ST_P2_LOAD,
    ST_P2_SW1,
    ST_P2_SW2,
    ST_P2_SCALE,
    ST_HYP_END
  } state_t;

  typedef struct packed {
    logic        mac;
    logic        first;
    logic        fetch;
    logic        store;
    logic        scale;
    logic [3:0]  k;
    logic [3:0]  km;
    logic        load_b;
    logic        dec;
    logic        sweep2;
    logic [3:0]  j1;
    logic [3:0]  j0;
    logic        p1_en;
    logic        p0_en;
    logic        pass2;
    logic        xfer;
    logic        b_load;
    logic [2:0]  b_lane;
    logic        x_load;
    logic [2:0]  x_lane;
    logic [1:0]  x_bank;
    logic [3:0]  x_j;
    logic [1:0]  a_src;    // port 1: rsp0, rsp1, xc0, xc1
    logic [1:0]  b_src;    // rsp0 port 0, rsp1 port 0, smp0 port 1, smp1 port 1
    logic        a0_src;   // xc0 or xc1 port 0
    logic        x_src;    // sym0 or sym1 port 1
    logic        hyp;
  } slot_t;

  typedef struct packed {
    logic [NL-1:0] active;
    logic [NL-1:0] prev_valid;
    logic [NL-1:0] next_valid;
    logic [NL-1:0] next_bound;
  } lane_flags_t;

  // HELPERS
  function automatic logic [5:0] first_block(input logic [2:0] lane);
    first_block = 6'(lane * SEG);
  endfunction

  // Word of chip or symbol 0 of a block in its memory, and that memory's half
  function automatic logic [8:0] block_base(input logic [5:0] block);
    logic [5:0] index;
    index = (block >= 6'd22) ? 6'(block - 6'd22) : block;
    block_base = {index[4:0], 4'd0};
  endfunction

  function automatic logic block_half(input logic [5:0] block);
    block_half = (block >= 6'd22);
  endfunction

  function automatic logic [8:0] times23(input logic [3:0] value);
    times23 = 9'({value, 4'd0}) + 9'({value, 2'd0}) + 9'({value, 1'b0}) + 9'(value);
  endfunction

  function automatic logic [3:0] lowest(input logic [15:0] set);
    lowest = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (set[i]) begin
        lowest = 4'(i);
      end
    end
  endfunction

  // STATE
  state_t      state;
  logic        hyp;
  logic        passes;
  logic [3:0]  list [16];
  logic [8:0]  list23 [16];   // 23 times each listed code, the word of its response
  logic [4:0]  count;
  logic [4:0]  slot;
  logic [4:0]  outer;
  logic [3:0]  step;
  logic [4:0]  group_base;
  logic        part_r1;

  logic        load_run;
  logic [1:0]  load_kind;
  logic [4:0]  load_q;
  logic [2:0]  load_lane;

  logic        drain_idle;

  logic [15:0] codes;
  logic [4:0]  half_count;

  assign codes      = hyp ? codes_h1 : codes_h0;
  assign half_count = 5'((count + 5'd1) >> 1);

  // LOOP CONSTANTS OF THE HYPOTHESIS
  // Set once the code list is complete, so the loop ends compare a counter against a register.
  logic [4:0]  count_last;    // N - 1
  logic [4:0]  count_plus4;   // N + 4
  logic [4:0]  half_last;     // ceil(N / 2) - 1
  logic [4:0]  second_count;  // N - ceil(N / 2)
  logic [4:0]  mac_last;      // max(N, lanes) - 1
  logic [4:0]  p1_scale_last; // max(N + 4, lanes) - 1
  logic [4:0]  p2_scale_last; // max(N + 5, 8) - 1

  always_ff @(posedge clk) begin
    count_last    <= 5'(count - 5'd1);
    count_plus4   <= 5'(count + 5'd4);
    half_last     <= 5'(half_count - 5'd1);
    second_count  <= 5'(count - half_count);
    mac_last      <= 5'(((count > 5'(NL)) ? count : 5'(NL)) - 5'd1);
    p1_scale_last <= 5'(((5'(count + 5'd4) > 5'(NL)) ? 5'(count + 5'd4) : 5'(NL)) - 5'd1);
    p2_scale_last <= (count >= 5'd3) ? 5'(count + 5'd4) : 5'd7;
  end

  // STAGE A: COUNTERS AND WAITS
  state_t     state_next;
  logic       hyp_next;
  logic       passes_next;
  logic [4:0] slot_next;
  logic [4:0] outer_next;
  logic [3:0] step_next;
  logic [4:0] group_next;
  logic       part_next;
  logic       list_clear;
  logic       load_start;
  logic       load_step;
  logic       load_last;
  logic       recip_go;
  logic [1:0] empty_go;
  logic       issue;
  logic       drain_slot;
  logic       last_slot;

  always_comb begin
    case (state)
      ST_P1_SCALE: last_slot = (slot == p1_scale_last);
      ST_P2_SCALE: last_slot = (slot == p2_scale_last);
      default:     last_slot = (slot == mac_last);
    endcase
  end

  always_comb begin
    state_next  = state;
    hyp_next    = hyp;
    passes_next = passes;
    slot_next   = slot;
    outer_next  = outer;
    step_next   = step;
    group_next  = group_base;
    part_next   = part_r1;
    list_clear  = 1'b0;
    load_start  = 1'b0;
    recip_go    = 1'b0;
    empty_go    = 2'b00;
    issue       = 1'b0;
    drain_slot  = 1'b0;

    case (state)
      ST_IDLE: begin
        if (start) begin
          hyp_next    = 1'b0;
          passes_next = 1'b0;
          list_clear  = 1'b1;
          slot_next   = '0;
          state_next  = ST_LIST;
        end
      end

      ST_LIST: begin
        slot_next = 5'(slot + 5'd1);
        if (slot == 5'd16) begin
          slot_next  = '0;
          outer_next = '0;
          step_next  = '0;
          group_next = '0;
          part_next  = 1'b0;
          if (passes) begin
            state_next = ST_P1_PRE;
          end else if (count == 5'd0) begin
            state_next = ST_XC_END;
          end else begin
            state_next = ST_XC_PRE;
          end
        end
      end

      // CROSS-CORRELATION
      ST_XC_PRE,
      ST_P1_PRE: begin
        issue     = 1'b1;
        slot_next = 5'(slot + 5'd1);
        if (slot == 5'(NL - 1)) begin
          slot_next  = '0;
          outer_next = '0;
          state_next = (state == ST_XC_PRE) ? ST_XC_MAC : ST_P1_MAC;
        end
      end

      ST_XC_MAC: begin
        issue     = 1'b1;
        slot_next = 5'(slot + 5'd1);
        if (last_slot) begin
          slot_next = '0;
          if (outer == (part_r1 ? 5'd6 : 5'd22)) begin
            outer_next = '0;
            state_next = ST_XC_STORE;
          end else begin
            outer_next = 5'(outer + 5'd1);
          end
        end
      end

      ST_XC_STORE: begin
        if (slot != 5'd0 || drain_idle) begin
          issue     = 1'b1;
          slot_next = 5'(slot + 5'd1);
          if (last_slot) begin
            drain_slot = 1'b1;
            slot_next  = '0;
            if (!part_r1) begin
              part_next  = 1'b1;
              state_next = ST_XC_MAC;
            end else if (5'(group_base + 5'(NL)) < count) begin
              part_next  = 1'b0;
              group_next = 5'(group_base + 5'(NL));
              state_next = ST_XC_MAC;
            end else begin
              state_next = ST_XC_END;
            end
          end
        end
      end

      ST_XC_END: begin
        if (drain_idle) begin
          recip_go   = 1'b1;
          state_next = ST_RECIP;
        end
      end

      ST_RECIP: begin
        if (recip_done) begin
          if (!hyp) begin
            hyp_next   = 1'b1;
            list_clear = 1'b1;
            slot_next  = '0;
            state_next = ST_LIST;
          end else begin
            state_next = ST_WAIT_CAPTURE;
          end
        end
      end

      ST_WAIT_CAPTURE: begin
        if (capture_done) begin
          hyp_next    = 1'b0;
          passes_next = 1'b1;
          list_clear  = 1'b1;
          slot_next   = '0;
          state_next  = ST_LIST;
        end
      end

      // PASS 1
      ST_P1_MAC: begin
        issue     = 1'b1;
        slot_next = 5'(slot + 5'd1);
        if (last_slot) begin
          slot_next = '0;
          if (outer == 5'd22) begin
            outer_next = '0;
            state_next = ST_P1_SCALE;
          end else begin
            outer_next = 5'(outer + 5'd1);
          end
        end
      end

      // SCALING, BOTH PASSES
      ST_P1_SCALE,
      ST_P2_SCALE: begin
        if (slot != 5'd0 || (drain_idle && !load_run)) begin
          issue     = 1'b1;
          slot_next = 5'(slot + 5'd1);
          if (last_slot) begin
            drain_slot = 1'b1;
            slot_next  = '0;
            outer_next = '0;
            if (32'(step) < SEG - 1) begin
              step_next = 4'(step + 4'd1);
              if (state == ST_P1_SCALE) begin
                state_next = ST_P1_MAC;
              end else begin
                load_start = 1'b1;
                state_next = (count == 5'd0) ? ST_P2_SCALE : ST_P2_SW1;
              end
            end else begin
              step_next = '0;
              if (state == ST_P1_SCALE) begin
                load_start = 1'b1;
                state_next = ST_P2_LOAD;
              end else begin
                state_next = ST_HYP_END;
              end
            end
          end
        end
      end

      // PASS 2
      ST_P2_LOAD: begin
        // The transfer to the current decisions follows the last load.
        if (!load_run) begin
          issue      = 1'b1;
          slot_next  = '0;
          outer_next = '0;
          load_start = 1'b1;
          state_next = (count == 5'd0) ? ST_P2_SCALE : ST_P2_SW1;
        end
      end

      ST_P2_SW1: begin
        issue     = 1'b1;
        slot_next = 5'(slot + 5'd1);
        if (slot == count_last) begin
          slot_next = '0;
          if (outer == count_last) begin
            outer_next = '0;
            state_next = ST_P2_SW2;
          end else begin
            outer_next = 5'(outer + 5'd1);
          end
        end
      end

      ST_P2_SW2: begin
        // The decisions of the next block must all be requested before they are used.
        if (slot != 5'd0 || outer != 5'd0 || !load_run || load_kind != 2'd0) begin
          issue     = 1'b1;
          slot_next = 5'(slot + 5'd1);
          if (slot == count_last) begin
            slot_next = '0;
            if (outer == half_last) begin
              outer_next = '0;
              state_next = ST_P2_SCALE;
            end else begin
              outer_next = 5'(outer + 5'd1);
            end
          end
        end
      end

      ST_HYP_END: begin
        if (drain_idle) begin
          if (code_mask == 16'd0) begin
            empty_go[hyp] = 1'b1;
          end
          if (!hyp) begin
            hyp_next   = 1'b1;
            passes_next = 1'b1;
            list_clear = 1'b1;
            slot_next  = '0;
            state_next = ST_LIST;
          end else begin
            state_next = ST_IDLE;
          end
        end
      end

      default: begin
        state_next = ST_IDLE;
      end
    endcase
  end

  // Symbol loads of pass 2 run on their own counter beside the slots. Ahead of pass 2 each lane
  // takes the decisions of its first block and of the blocks on both sides of its segment,
  // because the neighbouring lanes overwrite those words during the pass. During each block it
  // takes the decisions of its next block, then x0 of the block itself.
  assign load_step = load_run && (state != ST_P2_LOAD || drain_idle);
  assign load_last = (load_lane == 3'(NL - 1)) && (load_q == count_last) &&
                     (load_kind == ((state == ST_P2_LOAD) ? 2'd2 : 2'd1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_run  <= 1'b0;
      load_kind <= '0;
      load_q    <= '0;
      load_lane <= '0;
    end else if (load_start) begin
      load_run  <= (count != 5'd0);
      load_kind <= '0;
      load_q    <= '0;
      load_lane <= '0;
    end else if (load_step) begin
      if (load_last) begin
        load_run <= 1'b0;
      end
      if (load_lane == 3'(NL - 1)) begin
        load_lane <= '0;
        if (load_q == count_last) begin
          load_q    <= '0;
          load_kind <= 2'(load_kind + 2'd1);
        end else begin
          load_q <= 5'(load_q + 5'd1);
        end
      end else begin
        load_lane <= 3'(load_lane + 3'd1);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= ST_IDLE;
      hyp        <= 1'b0;
      passes     <= 1'b0;
      slot       <= '0;
      outer      <= '0;
      step       <= '0;
      group_base <= '0;
      part_r1    <= 1'b0;
      count      <= '0;
    end else begin
      state      <= state_next;
      hyp        <= hyp_next;
      passes     <= passes_next;
      slot       <= slot_next;
      outer      <= outer_next;
      step       <= step_next;
      group_base <= group_next;
      part_r1    <= part_next;
      if (list_clear) begin
        count <= '0;
      end else if (state == ST_LIST && slot < 5'd16 && codes[slot[3:0]]) begin
        count <= 5'(count + 5'd1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == ST_LIST && slot < 5'd16 && codes[slot[3:0]]) begin
      list[count[3:0]]   <= slot[3:0];
      list23[count[3:0]] <= times23(slot[3:0]);
    end
  end

  // SLOT DESCRIPTOR
  // Stage A hands each issued slot and load to stage B one cycle later, which does the look-ups
  // and the address arithmetic.
  logic       d_issue;
  logic       d_drain;
  state_t     d_state;
  logic [4:0] d_slot;
  logic [4:0] d_outer;
  logic [4:0] d_group;
  logic [3:0] d_step;
  logic       d_part;
  logic       d_hyp;
  logic       d_load;
  logic       d_load_edge;
  logic [1:0] d_load_kind;
  logic [4:0] d_load_q;
  logic [2:0] d_load_lane;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_issue <= 1'b0;
      d_drain <= 1'b0;
      d_load  <= 1'b0;
    end else begin
      d_issue <= issue;
      d_drain <= drain_slot;
      d_load  <= load_step;
    end
  end

  always_ff @(posedge clk) begin
    d_state     <= state;
    d_slot      <= slot;
    d_outer     <= outer;
    d_group     <= group_base;
    d_step      <= step;
    d_part      <= part_r1;
    d_hyp       <= hyp;
    d_load_edge <= (state == ST_P2_LOAD);
    d_load_kind <= load_kind;
    d_load_q    <= load_q;
    d_load_lane <= load_lane;
  end

  // STAGE B: LANE BLOCKS
  // Block words of each lane for the step of the descriptor and for the one after it.
  logic [8:0]    cur_base [NL];
  logic [NL-1:0] cur_half;
  logic [NL-1:0] cur_ok;
  logic [8:0]    next_base [NL];
  logic [NL-1:0] next_half;
  logic [NL-1:0] next_ok;
  logic [NL-1:0] step_prev_valid;
  logic [NL-1:0] step_next_valid;
  logic [NL-1:0] step_next_bound;
  logic [NL-1:0] column_valid;
  lane_flags_t   flags_now;

  always_ff @(posedge clk) begin
    for (int l = 0; l < NL; l++) begin
      logic [5:0] block;
      block              = 6'(first_block(3'(l)) + 6'(step));
      cur_base[l]        <= block_base(block);
      cur_half[l]        <= block_half(block);
      cur_ok[l]          <= (block <= 6'd43);
      next_base[l]       <= block_base(6'(block + 6'd1));
      next_half[l]       <= block_half(6'(block + 6'd1));
      next_ok[l]         <= (block < 6'd43) && (32'(step) < SEG - 1);
      step_prev_valid[l] <= (block != 6'd0) && (block != 6'd22);
      step_next_valid[l] <= (block != 6'd21) && (block != 6'd43);
      step_next_bound[l] <= (32'(step) == SEG - 1);
    end
  end

  always_comb begin
    for (int l = 0; l < NL; l++) begin
      column_valid[l] = (5'(d_group + 5'(l)) < count);
    end
    flags_now.active     = (d_state == ST_XC_MAC || d_state == ST_XC_STORE) ? column_valid : cur_ok;
    flags_now.prev_valid = step_prev_valid;
    flags_now.next_valid = step_next_valid;
    flags_now.next_bound = step_next_bound;
  end

  // STAGE B: LOOK-UPS
  logic [3:0] code_s;
  logic [3:0] code_o;
  logic [3:0] code_oh;
  logic [3:0] code_m;
  logic [8:0] word_s;
  logic [8:0] column_s;
  logic       column_s_valid;
  logic [8:0] column_next;
  logic       column_next_valid;
  logic [8:0] lane_cur_base;
  logic       lane_cur_half;
  logic       lane_cur_ok;
  logic [8:0] lane_next_base;
  logic       lane_next_half;
  logic       lane_next_ok;

  assign code_s   = list[d_slot[3:0]];
  assign code_o   = list[d_outer[3:0]];
  assign code_oh  = list[4'(d_outer + half_count)];
  assign code_m   = list[4'(d_slot - 5'd4)];
  assign word_s   = list23[d_slot[3:0]];
  assign column_s = list23[4'(d_group + d_slot)];
  assign column_s_valid    = (d_slot < 5'(NL)) && (5'(d_group + d_slot) < count);
  assign column_next       = list23[4'(d_group + 5'(NL) + d_slot)];
  assign column_next_valid = (d_slot < 5'(NL)) && (5'(d_group + 5'(NL) + d_slot) < count);

  always_comb begin
    lane_cur_base  = cur_base[0];
    lane_cur_half  = cur_half[0];
    lane_cur_ok    = cur_ok[0];
    lane_next_base = next_base[0];
    lane_next_half = next_half[0];
    lane_next_ok   = next_ok[0];
    for (int l = 1; l < NL; l++) begin
      if (d_slot == 5'(l)) begin
        lane_cur_base  = cur_base[l];
        lane_cur_half  = cur_half[l];
        lane_cur_ok    = cur_ok[l];
        lane_next_base = next_base[l];
        lane_next_half = next_half[l];
        lane_next_ok   = next_ok[l];
      end
    end
    lane_cur_ok  = lane_cur_ok && (d_slot < 5'(NL));
    lane_next_ok = lane_next_ok && (d_slot < 5'(NL));
  end

  // STAGE B: SLOT CONTENT
  slot_t      nx;
  logic       a_en;
  logic [8:0] a_addr;
  logic       a0_en;
  logic [8:0] a0_addr;
  logic       b_en;
  logic [8:0] b_addr;

  always_comb begin
    nx      = '0;
    nx.hyp  = d_hyp;
    a_en    = 1'b0;
    a_addr  = '0;
    a0_en   = 1'b0;
    a0_addr = '0;
    b_en    = 1'b0;
    b_addr  = '0;

    case (d_state)
      ST_XC_PRE: begin
        nx.b_load = column_s_valid;
        nx.b_lane = 3'(d_slot);
        nx.b_src  = {1'b0, d_hyp};
        b_addr    = column_s;
      end

      ST_XC_MAC: begin
        nx.mac    = (d_slot < count);
        nx.first  = (d_outer == 5'd0);
        nx.k      = code_s;
        nx.load_b = (d_slot == 5'd0);
        nx.a_src  = {1'b0, d_hyp};
        a_en      = (d_slot < count);
        a_addr    = 9'(word_s + {4'd0, d_part | d_outer[4], d_outer[3:0]});
        nx.b_load = column_s_valid && (d_outer != (d_part ? 5'd6 : 5'd22));
        nx.b_lane = 3'(d_slot);
        nx.b_src  = {1'b0, d_hyp};
        b_addr    = 9'(column_s + 9'(d_outer) + 9'd1);
      end

      ST_XC_STORE: begin
        nx.fetch  = (d_slot < count);
        nx.store  = (d_slot < count);
        nx.k      = code_s;
        nx.b_lane = 3'(d_slot);
        nx.b_src  = {1'b0, d_hyp};
        nx.b_load = d_part ? column_next_valid : column_s_valid;
        b_addr    = d_part ? column_next : column_s;
      end

      ST_P1_PRE: begin
        nx.b_load = lane_cur_ok;
        nx.b_lane = 3'(d_slot);
        nx.b_src  = {1'b1, lane_cur_half};
        b_addr    = lane_cur_base;
      end

      ST_P1_MAC: begin
        nx.mac    = (d_slot < count);
        nx.first  = (d_outer == 5'd0);
        nx.k      = code_s;
        nx.load_b = (d_slot == 5'd0);
        nx.a_src  = {1'b0, d_hyp};
        a_en      = (d_slot < count);
        a_addr    = 9'(word_s + 9'(d_outer));
        nx.b_load = lane_cur_ok && (d_outer != 5'd22);
        nx.b_lane = 3'(d_slot);
        nx.b_src  = {1'b1, lane_cur_half};
        b_addr    = 9'(lane_cur_base + 9'(d_outer) + 9'd1);
      end

      ST_P1_SCALE,
      ST_P2_SCALE: begin
        nx.fetch  = (d_slot < count);
        nx.k      = code_s;
        nx.scale  = (d_slot >= 5'd4) && (d_slot < count_plus4);
        nx.km     = code_m;
        nx.pass2  = (d_state == ST_P2_SCALE);
        nx.xfer   = (d_state == ST_P2_SCALE) && (d_slot == count_plus4);
        nx.a_src  = {1'b1, d_hyp};
        a_en      = nx.scale;
        a_addr    = 9'({code_m, 4'd0}) + 9'(code_m);
        nx.b_load = (d_state == ST_P1_SCALE) && lane_next_ok;
        nx.b_lane = 3'(d_slot);
        nx.b_src  = {1'b1, lane_next_half};
        b_addr    = lane_next_base;
      end

      ST_P2_LOAD: begin
        nx.xfer = 1'b1;
      end

      ST_P2_SW1: begin
        nx.mac    = 1'b1;
        nx.dec    = 1'b1;
        nx.first  = (d_outer == 5'd0);
        nx.k      = code_s;
        nx.j1     = code_o;
        nx.j0     = code_o;
        nx.p1_en  = (code_o != code_s);
        nx.p0_en  = 1'b1;
        nx.a_src  = {1'b1, d_hyp};
        nx.a0_src = d_hyp;
        a_en      = (code_o != code_s);
        a_addr    = {1'b0, code_s, code_o};
        a0_en     = 1'b1;
        a0_addr   = {1'b1, code_o, code_s};
      end

      ST_P2_SW2: begin
        nx.mac    = 1'b1;
        nx.dec    = 1'b1;
        nx.sweep2 = 1'b1;
        nx.k      = code_s;
        nx.j1     = code_o;
        nx.j0     = code_oh;
        nx.p1_en  = 1'b1;
        nx.p0_en  = (d_outer < second_count);
        nx.a_src  = {1'b1, d_hyp};
        nx.a0_src = d_hyp;
        a_en      = 1'b1;
        a_addr    = {1'b1, code_s, code_o};
        a0_en     = nx.p0_en;
        a0_addr   = {1'b1, code_s, code_oh};
      end

      default: begin
      end
    endcase
    b_en = nx.b_load;
  end

  // STAGE B: LOADS
  logic       load_valid;
  logic [8:0] load_base;
  logic       load_half;
  logic [1:0] load_bank;
  logic [3:0] load_code;
  logic [8:0] load_cur_base;
  logic       load_cur_half;
  logic       load_cur_ok;
  logic [8:0] load_next_base;
  logic       load_next_half;
  logic       load_next_ok;
  logic [5:0] edge_block;
  logic       x_en;
  logic [8:0] x_addr;

  assign load_code = list[d_load_q[3:0]];

  always_comb begin
    load_cur_base  = cur_base[0];
    load_cur_half  = cur_half[0];
    load_cur_ok    = cur_ok[0];
    load_next_base = next_base[0];
    load_next_half = next_half[0];
    load_next_ok   = next_ok[0];
    for (int l = 1; l < NL; l++) begin
      if (d_load_lane == 3'(l)) begin
        load_cur_base  = cur_base[l];
        load_cur_half  = cur_half[l];
        load_cur_ok    = cur_ok[l];
        load_next_base = next_base[l];
        load_next_half = next_half[l];
        load_next_ok   = next_ok[l];
      end
    end
  end

  always_comb begin
    edge_block = '0;
    load_base  = '0;
    load_half  = 1'b0;
    load_bank  = BANK_NEXT;
    load_valid = 1'b0;
    if (d_load_edge) begin
      case (d_load_kind)
        2'd0: begin
          edge_block = first_block(d_load_lane);
          load_bank  = BANK_NEXT;
          load_valid = 1'b1;
        end
        2'd1: begin
          edge_block = 6'(first_block(d_load_lane) - 6'd1);
          load_bank  = BANK_PREV;
          load_valid = (d_load_lane != 3'd0);
        end
        default: begin
          edge_block = 6'(first_block(d_load_lane) + 6'(SEG));
          load_bank  = BANK_BOUND;
          load_valid = (7'(first_block(d_load_lane)) + 7'(SEG) <= 7'd43);
        end
      endcase
      load_base = block_base(edge_block);
      load_half = block_half(edge_block);
    end else if (d_load_kind == 2'd0) begin
      load_base  = load_next_base;
      load_half  = load_next_half;
      load_bank  = BANK_NEXT;
      load_valid = load_next_ok;
    end else begin
      load_base  = load_cur_base;
      load_half  = load_cur_half;
      load_bank  = BANK_VALUE;
      load_valid = load_cur_ok;
    end
    x_en   = d_load && load_valid;
    x_addr = 9'(load_base + 9'(load_code));
  end

  // REQUESTS AND CONTROL, CYCLE OF THE REQUEST
  slot_t       ctl0;
  slot_t       ctl1;
  slot_t       ctl2;
  slot_t       ctl3;
  slot_t       ctl4;
  lane_flags_t flags0;
  lane_flags_t flags1;
  lane_flags_t flags2;
  lane_flags_t flags3;
  lane_flags_t flags4;
  logic        valid0;
  logic        valid1;
  logic        valid2;
  logic        valid3;
  logic        valid4;
  slot_t       nx_slot;

  always_comb begin
    nx_slot        = d_issue ? nx : '0;
    nx_slot.hyp    = d_hyp;
    nx_slot.x_load = x_en;
    nx_slot.x_lane = d_load_lane;
    nx_slot.x_bank = load_bank;
    nx_slot.x_j    = load_code;
    nx_slot.x_src  = load_half;
  end

  function automatic mem_req_t read_req(input logic en, input logic [8:0] addr);
    read_req      = MEM_IDLE;
    read_req.en   = en;
    read_req.addr = en ? addr : 9'd0;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp0_p1 <= MEM_IDLE;
      rsp1_p1 <= MEM_IDLE;
      xc0_p1  <= MEM_IDLE;
      xc1_p1  <= MEM_IDLE;
      xc0_p0  <= MEM_IDLE;
      xc1_p0  <= MEM_IDLE;
      rsp0_p0 <= MEM_IDLE;
      rsp1_p0 <= MEM_IDLE;
      smp0_p1 <= MEM_IDLE;
      smp1_p1 <= MEM_IDLE;
      sym0_p1 <= MEM_IDLE;
      sym1_p1 <= MEM_IDLE;
    end else begin
      rsp0_p1 <= read_req(d_issue && a_en && nx.a_src == 2'd0, a_addr);
      rsp1_p1 <= read_req(d_issue && a_en && nx.a_src == 2'd1, a_addr);
      xc0_p1  <= read_req(d_issue && a_en && nx.a_src == 2'd2, a_addr);
      xc1_p1  <= read_req(d_issue && a_en && nx.a_src == 2'd3, a_addr);
      xc0_p0  <= read_req(d_issue && a0_en && !nx.a0_src, a0_addr);
      xc1_p0  <= read_req(d_issue && a0_en && nx.a0_src, a0_addr);
      rsp0_p0 <= read_req(d_issue && b_en && nx.b_src == 2'd0, b_addr);
      rsp1_p0 <= read_req(d_issue && b_en && nx.b_src == 2'd1, b_addr);
      smp0_p1 <= read_req(d_issue && b_en && nx.b_src == 2'd2, b_addr);
      smp1_p1 <= read_req(d_issue && b_en && nx.b_src == 2'd3, b_addr);
      sym0_p1 <= read_req(x_en && !load_half, x_addr);
      sym1_p1 <= read_req(x_en && load_half, x_addr);
    end
  end

  // CONTROL DELAY TO THE LANES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid0 <= 1'b0;
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
    end else begin
      valid0 <= d_issue || x_en;
      valid1 <= valid0;
      valid2 <= valid1;
      valid3 <= valid2;
      valid4 <= valid3;
    end
  end

  always_ff @(posedge clk) begin
    ctl0   <= nx_slot;
    flags0 <= flags_now;
    ctl1   <= valid0 ? ctl0 : '0;
    flags1 <= flags0;
    ctl2   <= valid1 ? ctl1 : '0;
    flags2 <= flags1;
    ctl3   <= valid2 ? ctl2 : '0;
    flags3 <= flags2;
    ctl4   <= valid3 ? ctl3 : '0;
    flags4 <= flags3;
  end

  assign a_src  = ctl3.a_src;
  assign b_src  = ctl3.b_src;
  assign a0_src = ctl3.a0_src;
  assign x_src  = ctl3.x_src;
  assign x_hyp  = ctl3.hyp;

  assign lane_mac    = valid4 && ctl4.mac;
  assign lane_first  = ctl4.first;
  assign lane_fetch  = valid4 && ctl4.fetch;
  assign lane_store  = valid4 && ctl4.store;
  assign lane_scale  = valid4 && ctl4.scale;
  assign lane_k      = ctl4.k;
  assign lane_km     = ctl4.km;
  assign lane_load_b = valid4 && ctl4.load_b;
  assign lane_dec    = ctl4.dec;
  assign lane_sweep2 = ctl4.sweep2;
  assign lane_j1     = ctl4.j1;
  assign lane_j0     = ctl4.j0;
  assign lane_p1_en  = ctl4.p1_en;
  assign lane_p0_en  = ctl4.p0_en;
  assign lane_pass2  = ctl4.pass2;
  assign lane_xfer   = valid4 && ctl4.xfer;
  assign lane_x_bank = ctl4.x_bank;
  assign lane_x_j    = ctl4.x_j;

  assign lane_active     = flags4.active;
  assign lane_prev_valid = flags4.prev_valid;
  assign lane_next_valid = flags4.next_valid;
  assign lane_next_bound = flags4.next_bound;

  always_comb begin
    for (int l = 0; l < NL; l++) begin
      lane_b_load[l] = valid4 && ctl4.b_load && (ctl4.b_lane == 3'(l));
      lane_x_load[l] = valid4 && ctl4.x_load && (ctl4.x_lane == 3'(l));
    end
  end

  // LANE CLOCK ENABLES
  // A lane keeps its clock for 14 cycles after its last request, so that its pipeline
  // registers hold idle control before the gate closes.
  logic [3:0]    hold [NL];
  logic [NL-1:0] touch;

  always_comb begin
    for (int l = 0; l < NL; l++) begin
      touch[l] = valid0 && ((flags0.active[l] && (ctl0.mac || ctl0.fetch || ctl0.scale)) ||
                            (ctl0.b_load && ctl0.b_lane == 3'(l)) ||
                            (ctl0.x_load && ctl0.x_lane == 3'(l)) ||
                            ctl0.xfer);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int l = 0; l < NL; l++) begin
        hold[l] <= '0;
      end
      lane_enable <= '0;
    end else begin
      for (int l = 0; l < NL; l++) begin
        if (touch[l]) begin
          hold[l] <= 4'd14;
        end else if (hold[l] != 4'd0) begin
          hold[l] <= 4'(hold[l] - 4'd1);
        end
        lane_enable[l] <= touch[l] || (hold[l] != 4'd0);
      end
    end
  end

  // RECIPROCALS AND EMPTY-MASK END
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recip_start <= 1'b0;
      recip_hyp   <= 1'b0;
      recip_codes <= '0;
      empty_sent  <= '0;
    end else begin
      recip_start <= recip_go;
      if (recip_go) begin
        recip_hyp   <= hyp;
        recip_codes <= codes;
      end
      empty_sent <= empty_go;
    end
  end

  // DRAIN
  // A job starts once the last result of its loop is in the buffers, nine cycles after the
  // loop's last slot. The sequencer starts no new scaling or store loop before the drain is idle.
  logic [8:0]    job_delay;
  logic [1:0]    job_kind;
  logic          job_hyp;
  logic [4:0]    job_group;
  logic [8:0]    job_base [NL];
  logic [NL-1:0] job_half;
  logic [NL-1:0] job_ok;
  logic [5:0]    job_block [NL];
  logic          drain_run;
  logic [2:0]    drain_l;
  logic [15:0]   drain_rem;
  logic [1:0]    drain_pipe;
  logic [15:0]   job_set;
  logic [15:0]   job_codes;
  logic          lane_work;
  logic [15:0]   silent_rem;
  logic [15:0]   item_set;
  logic [15:0]   item_bit;
  logic [3:0]    item_k;
  logic [15:0]   rem_next;
  logic          item_beat;
  logic          item_go;
  logic [8:0]    item_base;
  logic          item_half;
  logic          item_ok;
  logic [5:0]    item_block;
  logic [3:0]    item_column;
  logic          drain_busy;

  always_comb begin
    item_base  = job_base[0];
    item_half  = job_half[0];
    item_ok    = job_ok[0];
    item_block = job_block[0];
    for (int l = 1; l < NL; l++) begin
      if (drain_l == 3'(l)) begin
        item_base  = job_base[l];
        item_half  = job_half[l];
        item_ok    = job_ok[l];
        item_block = job_block[l];
      end
    end
  end

  // A pass 2 job waits for a beat credit on every word, also on those that send no beat, which
  // keeps the bit scan out of the stall decision.
  assign job_codes   = job_hyp ? codes_h1 : codes_h0;
  assign job_set     = (job_kind == JOB_P2) ? (job_codes | code_mask) : job_codes;
  assign item_column = list[4'(job_group + 5'(drain_l))];
  assign lane_work   = (job_kind == JOB_XC0 || job_kind == JOB_XC1) ?
                       (5'(job_group + 5'(drain_l)) < count) : item_ok;

  // A pass 2 job drains the words outside CODE_MASK first, so that the last beat of a slot is
  // also its last write and nothing of the slot runs after it.
  assign silent_rem  = (job_kind == JOB_P2) ? (drain_rem & ~code_mask) : 16'd0;
  assign item_set    = (silent_rem != 16'd0) ? silent_rem : drain_rem;
  assign item_bit    = item_set & 16'(-item_set);
  assign item_k      = lowest(item_set);
  assign rem_next    = drain_rem & ~item_bit;
  assign item_beat   = (job_kind == JOB_P2) && code_mask[item_k];
  assign item_go     = drain_run && lane_work && (drain_rem != 16'd0) && (job_kind != JOB_P2 || beat_credit);
  assign drain_busy  = (job_delay != 9'd0) || drain_run || drain_valid || (drain_pipe != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_delay   <= '0;
      drain_run   <= 1'b0;
      drain_l     <= '0;
      drain_rem   <= '0;
      drain_valid <= 1'b0;
      drain_pipe  <= '0;
      drain_idle  <= 1'b1;
    end else begin
      job_delay  <= {job_delay[7:0], d_drain};
      drain_idle <= !drain_busy && !d_drain && !drain_slot;

      if (job_delay[8]) begin
        drain_run <= 1'b1;
        drain_l   <= '0;
        drain_rem <= job_set;
      end else if (drain_run) begin
        if (!lane_work || drain_rem == 16'd0 || (item_go && rem_next == 16'd0)) begin
          if (drain_l == 3'(NL - 1)) begin
            drain_run <= 1'b0;
          end else begin
            drain_l   <= 3'(drain_l + 3'd1);
            drain_rem <= job_set;
          end
        end else if (item_go) begin
          drain_rem <= rem_next;
        end
      end

      drain_valid <= item_go;
      drain_pipe  <= {drain_pipe[0], drain_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (d_drain) begin
      job_hyp   <= d_hyp;
      job_group <= d_group;
      for (int l = 0; l < NL; l++) begin
        job_base[l]  <= cur_base[l];
        job_half[l]  <= cur_half[l];
        job_ok[l]    <= cur_ok[l];
        job_block[l] <= 6'(first_block(3'(l)) + 6'(d_step));
      end
      if (d_state == ST_XC_STORE) begin
        job_kind <= d_part ? JOB_XC1 : JOB_XC0;
      end else begin
        job_kind <= (d_state == ST_P2_SCALE) ? JOB_P2 : JOB_P1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (item_go) begin
      drain_lane <= drain_l;
      drain_k    <= item_k;
      drain_beat <= item_beat;
      drain_zero <= !job_codes[item_k];
      drain_we   <= job_codes[item_k];
      drain_sym  <= item_block;
      drain_hyp  <= job_hyp;
      if (job_kind == JOB_XC0 || job_kind == JOB_XC1) begin
        drain_mem    <= {1'b0, job_hyp};
        drain_addr   <= {job_kind == JOB_XC1, item_k, item_column};
        drain_format <= FORMAT_XC;
      end else begin
        drain_mem    <= {1'b1, item_half};
        drain_addr   <= 9'(item_base + 9'(item_k));
        drain_format <= (job_kind == JOB_P2) ? FORMAT_P2 : FORMAT_P1;
      end
    end
  end

endmodule
