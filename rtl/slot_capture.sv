// Sample port, slot state and the sample writes of one timeslot.
module slot_capture
  import jd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  input  logic        smp_sof,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,
  input  logic        cfg_enable,
  input  logic        engine_done,
  output logic        slot_start,
  output logic        busy,
  output logic        midamble_done,
  output logic        capture_done,
  output logic        sof_dropped,
  output mem_req_t    smp0_p0,
  output mem_req_t    smp1_p0
);

  localparam logic [9:0] LAST_MIDAMBLE_CHIP = 10'd495;
  localparam logic [9:0] HALF2_FIRST_CHIP   = 10'd496;
  localparam logic [9:0] LAST_CHIP          = 10'd863;

  // PORT REGISTERS
  logic        port_valid;
  logic        port_sof;
  logic [11:0] port_i;
  logic [11:0] port_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_sof   <= 1'b0;
    end else begin
      port_valid <= smp_valid;
      port_sof   <= smp_sof;
    end
  end

  always_ff @(posedge clk) begin
    port_i <= smp_i;
    port_q <= smp_q;
  end

  // CHIP SELECTION
  logic       capturing;   // chips 1 to 863 still to come
  logic [9:0] next_chip;
  logic       slot_free;
  logic       accept;
  logic       take;
  logic [9:0] chip;
  logic       second_half;
  logic [8:0] half2_address;
  logic [31:0] word;

  // The slot ends with engine_done, so a smp_sof of the port cycle of the
  // last beat finds it over and starts the next slot.
  assign slot_free     = ~busy | engine_done;
  assign accept        = port_valid & port_sof & cfg_enable & slot_free;
  assign take          = accept | (port_valid & capturing);
  assign chip          = accept ? 10'd0 : next_chip;
  assign second_half   = chip >= HALF2_FIRST_CHIP;
  assign half2_address = 9'(chip - HALF2_FIRST_CHIP);
  assign word          = {{4{port_q[11]}}, port_q, {4{port_i[11]}}, port_i};

  // SLOT STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_start    <= 1'b0;
      busy          <= 1'b0;
      capturing     <= 1'b0;
      next_chip     <= '0;
      midamble_done <= 1'b0;
      capture_done  <= 1'b0;
      sof_dropped   <= 1'b0;
    end else begin
      slot_start    <= accept;
      sof_dropped   <= port_valid & port_sof & ~slot_free;
      midamble_done <= take & (chip == LAST_MIDAMBLE_CHIP);

      if (accept) begin
        busy <= 1'b1;
      end else if (engine_done) begin
        busy <= 1'b0;
      end

      if (take) begin
        next_chip <= chip + 10'd1;
      end

      if (accept) begin
        capturing <= 1'b1;
      end else if (take && chip == LAST_CHIP) begin
        capturing <= 1'b0;
      end

      if (accept) begin
        capture_done <= 1'b0;
      end else if (take && chip == LAST_CHIP) begin
        capture_done <= 1'b1;
      end
    end
  end

  // SAMPLE WRITES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp0_p0 <= MEM_IDLE;
      smp1_p0 <= MEM_IDLE;
    end else begin
      smp0_p0 <= MEM_IDLE;
      smp1_p0 <= MEM_IDLE;
      if (take && !second_half) begin
        smp0_p0.en    <= 1'b1;
        smp0_p0.we    <= 1'b1;
        smp0_p0.wmask <= 4'hF;
        smp0_p0.addr  <= chip[8:0];
        smp0_p0.wdata <= word;
      end
      if (take && second_half) begin
        smp1_p0.en    <= 1'b1;
        smp1_p0.we    <= 1'b1;
        smp1_p0.wmask <= 4'hF;
        smp1_p0.addr  <= half2_address;
        smp1_p0.wdata <= word;
      end
    end
  end

endmodule
