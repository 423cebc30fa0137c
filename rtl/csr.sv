// Configuration and status registers and the bus path to the memories.
module csr
  import jd_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             req_valid,
  input  logic             req_write,
  input  logic [15:0]      req_addr,
  input  logic [1:0]       req_size,
  input  logic [31:0]      req_wdata,
  output logic             rsp_valid,
  output logic             rsp_error,
  output logic [31:0]      rsp_rdata,
  output logic             irq,
  output mem_req_t [7:0]   mem_req,
  input  logic [7:0][31:0] mem_rdata,
  output logic             cfg_enable,
  output logic [15:0]      cfg_code_mask,
  output logic [7:0]       cfg_scale,
  output logic [15:0]      cfg_scramble,
  output logic [127:0]     cfg_midamble,
  input  logic             slot_start,
  input  logic             slot_busy,
  input  logic             slot_done,
  input  logic             sof_dropped,
  input  logic             verdict_dropped,
  input  logic [1:0]       hyp_sent,
  input  logic [15:0]      active_shifts,
  input  logic [26:0]      energy_max,
  input  logic [26:0]      noise,
  input  logic [15:0]      codes_h0,
  input  logic [15:0]      codes_h1,
  input  logic             kept_valid,
  input  logic             kept_hyp,
  input  logic [3:0]       verdict_status
);

  // REGISTER INDEX, ADDRESS BITS 5:2
  localparam logic [3:0] CTRL          = 4'd0;
  localparam logic [3:0] STATUS        = 4'd1;
  localparam logic [3:0] FLAGS         = 4'd2;
  localparam logic [3:0] CODE_MASK     = 4'd3;
  localparam logic [3:0] SHIFT_TEST    = 4'd4;
  localparam logic [3:0] SCRAMBLE      = 4'd5;
  localparam logic [3:0] MIDAMBLE0     = 4'd6;
  localparam logic [3:0] MIDAMBLE1     = 4'd7;
  localparam logic [3:0] MIDAMBLE2     = 4'd8;
  localparam logic [3:0] MIDAMBLE3     = 4'd9;
  localparam logic [3:0] ACTIVE_SHIFTS = 4'd10;
  localparam logic [3:0] ENERGY_MAX    = 4'd11;
  localparam logic [3:0] NOISE         = 4'd12;
  localparam logic [3:0] ACTIVE_CODES  = 4'd13;
  localparam logic [3:0] VERDICT       = 4'd14;

  // DECODE
  // The slave has already refused sizes, alignments and addresses outside the map.
  logic       is_memory;
  logic [3:0] index;
  logic [2:0] memory;
  logic       locked;
  logic       refuse;
  logic       reg_write;
  logic       mem_access;

  assign is_memory = req_addr[15];
  assign index     = req_addr[5:2];
  assign memory    = req_addr[13:11];
  assign locked    = index >= CODE_MASK && index <= MIDAMBLE3;

  assign refuse     = slot_busy & (is_memory | (req_write & locked));
  assign reg_write  = req_valid & req_write & ~is_memory & ~refuse;
  assign mem_access = req_valid & is_memory & ~slot_busy;

  // CONFIGURATION
  logic ctrl_irq_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable    <= 1'b0;
      ctrl_irq_en   <= 1'b0;
      cfg_code_mask <= 16'hFFFF;
      cfg_scale     <= 8'h08;
      cfg_scramble  <= 16'h0000;
      cfg_midamble  <= 128'd0;
    end else if (reg_write) begin
      case (index)
        CTRL: begin
          cfg_enable  <= req_wdata[0];
          ctrl_irq_en <= req_wdata[1];
        end
        CODE_MASK: begin
          cfg_code_mask <= req_wdata[15:0];
        end
        SHIFT_TEST: begin
          cfg_scale <= req_wdata[7:0];
        end
        SCRAMBLE: begin
          cfg_scramble <= req_wdata[15:0];
        end
        MIDAMBLE0: begin
          cfg_midamble[31:0] <= req_wdata;
        end
        MIDAMBLE1: begin
          cfg_midamble[63:32] <= req_wdata;
        end
        MIDAMBLE2: begin
          cfg_midamble[95:64] <= req_wdata;
        end
        MIDAMBLE3: begin
          cfg_midamble[127:96] <= req_wdata;
        end
        default: begin
        end
      endcase
    end
  end

  // STATUS AND FLAGS
  logic       sym_valid;
  logic [1:0] sent;
  logic [2:0] flags;
  logic [2:0] flags_set;
  logic [2:0] flags_clear;

  assign flags_set   = {verdict_dropped, sof_dropped, slot_done};
  assign flags_clear = reg_write && index == FLAGS ? req_wdata[2:0] : 3'b000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
      sent      <= 2'b00;
      flags     <= 3'b000;
      irq       <= 1'b0;
    end else begin
      if (slot_start) begin
        sym_valid <= 1'b0;
      end else if (slot_done) begin
        sym_valid <= 1'b1;
      end
      // hyp_sent also ends a hypothesis whose code mask is empty, which has no last beat.
      if (slot_start) begin
        sent <= 2'b00;
      end else if (cfg_code_mask != 16'd0) begin
        sent <= sent | hyp_sent;
      end
      flags <= (flags & ~flags_clear) | flags_set;
      irq   <= ctrl_irq_en & |flags;
    end
  end

  // REGISTER READ
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    case (index)
      CTRL:          read_value = {30'd0, ctrl_irq_en, cfg_enable};
      STATUS:        read_value = {26'd0, sent, kept_hyp, kept_valid, sym_valid, slot_busy};
      FLAGS:         read_value = {29'd0, flags};
      CODE_MASK:     read_value = {16'd0, cfg_code_mask};
      SHIFT_TEST:    read_value = {24'd0, cfg_scale};
      SCRAMBLE:      read_value = {16'd0, cfg_scramble};
      MIDAMBLE0:     read_value = cfg_midamble[31:0];
      MIDAMBLE1:     read_value = cfg_midamble[63:32];
      MIDAMBLE2:     read_value = cfg_midamble[95:64];
      MIDAMBLE3:     read_value = cfg_midamble[127:96];
      ACTIVE_SHIFTS: read_value = {16'd0, active_shifts};
      ENERGY_MAX:    read_value = {5'd0, energy_max};
      NOISE:         read_value = {5'd0, noise};
      ACTIVE_CODES:  read_value = {codes_h1, codes_h0};
      VERDICT:       read_value = {28'd0, verdict_status};
      default:       read_value = 32'd0;
    endcase
  end

  // MEMORY REQUEST
  // The request goes out in the cycle of req_valid, so an access that meets an accepted smp_sof
  // reaches the memory before the capture does.
  logic [3:0] byte_mask;

  always_comb begin
    case (req_size)
      2'd0:    byte_mask = 4'b0001 << req_addr[1:0];
      2'd1:    byte_mask = req_addr[1] ? 4'b1100 : 4'b0011;
      default: byte_mask = 4'b1111;
    endcase
  end

  for (genvar m = 0; m < 8; m++) begin : g_request
    logic selected;

    assign selected = mem_access && memory == 3'(m);

    assign mem_req[m].en    = selected;
    assign mem_req[m].we    = selected & req_write;
    assign mem_req[m].wmask = selected & req_write ? byte_mask : 4'b0000;
    assign mem_req[m].addr  = selected ? req_addr[10:2] : 9'd0;
    assign mem_req[m].wdata = selected & req_write ? req_wdata : 32'd0;
  end

  // RESPONSE
  // A register access answers in the next cycle, a memory access once its read data is out.
  logic [2:0] mem_wait;
  logic [2:0] mem_selected;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_wait     <= 3'b000;
      mem_selected <= 3'd0;
      rsp_valid    <= 1'b0;
      rsp_error    <= 1'b0;
      rsp_rdata    <= 32'd0;
    end else begin
      mem_wait <= {mem_wait[1:0], mem_access};
      if (mem_access) begin
        mem_selected <= memory;
      end
      rsp_valid <= (req_valid & ~mem_access) | mem_wait[2];
      if (req_valid) begin
        rsp_error <= refuse;
        rsp_rdata <= read_value;
      end else if (mem_wait[2]) begin
        rsp_error <= 1'b0;
        rsp_rdata <= mem_rdata[mem_selected];
      end
    end
  end

endmodule
