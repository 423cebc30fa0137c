// Four-phase request and acknowledge between clk_fabric and clk_core.
module cdc_bridge (
  input  logic        clk_fabric,
  input  logic        fabric_rst_n,
  input  logic        f_req_valid,
  input  logic        f_req_write,
  input  logic [15:0] f_req_addr,
  input  logic [1:0]  f_req_size,
  input  logic [31:0] f_req_wdata,
  output logic        f_rsp_valid,
  output logic        f_rsp_error,
  output logic [31:0] f_rsp_rdata,
  output logic        f_busy,
  output logic        f_core_ready,
  output logic        f_irq,

  input  logic        clk_core,
  input  logic        core_rst_n,
  output logic        c_req_valid,
  output logic        c_req_write,
  output logic [15:0] c_req_addr,
  output logic [1:0]  c_req_size,
  output logic [31:0] c_req_wdata,
  input  logic        c_rsp_valid,
  input  logic        c_rsp_error,
  input  logic [31:0] c_rsp_rdata,
  input  logic        c_irq
);

  // After its own reset each side acts only once the other side's signal has been low for this
  // many of its own cycles. A request raised on a stale ready level, or an acknowledge raised
  // just before a fabric reset, can still be in a synchronizer when the first low is seen.
  // Either arrives within about 95 ns, against 146 ns for twelve core cycles and 231 ns for
  // twelve fabric cycles.
  localparam int ARM_CYCLES = 12;

  // CROSSINGS
  logic fabric_req;
  logic core_req;
  logic core_ack;
  logic fabric_ack;
  logic core_ready;

  sync_2ff u_sync_req (
    .clk (clk_core),
    .d   (fabric_req),
    .q   (core_req)
  );

  sync_2ff u_sync_ack (
    .clk (clk_fabric),
    .d   (core_ack),
    .q   (fabric_ack)
  );

  sync_2ff u_sync_ready (
    .clk (clk_fabric),
    .d   (core_ready),
    .q   (f_core_ready)
  );

  sync_2ff u_sync_irq (
    .clk (clk_fabric),
    .d   (c_irq),
    .q   (f_irq)
  );

  // FABRIC SIDE
  typedef enum logic [2:0] {
    F_ARM,
    F_IDLE,
    F_REFUSE,
    F_LAUNCH,
    F_WAIT,
    F_DONE
  } fabric_state_t;

  fabric_state_t fabric_state;
  logic [3:0]    fabric_count;

  always_ff @(posedge clk_fabric or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      fabric_state <= F_ARM;
      fabric_count <= 4'd0;
      fabric_req   <= 1'b0;
    end else begin
      case (fabric_state)
        F_ARM: begin
          if (fabric_ack) begin
            fabric_count <= 4'd0;
          end else if (fabric_count == 4'(ARM_CYCLES - 1)) begin
            fabric_state <= F_IDLE;
          end else begin
            fabric_count <= fabric_count + 4'd1;
          end
        end
        F_IDLE: begin
          if (f_req_valid) begin
            fabric_state <= f_core_ready ? F_LAUNCH : F_REFUSE;
          end
        end
        F_LAUNCH: begin
          if (f_core_ready) begin
            fabric_req   <= 1'b1;
            fabric_state <= F_WAIT;
          end else begin
            fabric_state <= F_REFUSE;
          end
        end
        F_WAIT: begin
          // A core that went into reset never answers, so its ready level ends the wait.
          if (fabric_ack || !f_core_ready) begin
            fabric_req   <= 1'b0;
            fabric_state <= F_DONE;
          end
        end
        F_REFUSE: begin
          fabric_state <= F_DONE;
        end
        default: begin
          if (!fabric_ack) begin
            fabric_state <= F_IDLE;
          end
        end
      endcase
    end
  end

  // Request fields are bundled data. They have no reset, so a fabric reset in the middle of
  // a handshake leaves them as the core may still read them.
  logic        hold_write;
  logic [15:0] hold_addr;
  logic [1:0]  hold_size;
  logic [31:0] hold_wdata;

  always_ff @(posedge clk_fabric) begin
    if (fabric_state == F_IDLE && f_req_valid) begin
      hold_write <= f_req_write;
      hold_addr  <= f_req_addr;
      hold_size  <= f_req_size;
      hold_wdata <= f_req_wdata;
    end
  end

  // FABRIC RESPONSE
  logic        answer_error;
  logic [31:0] answer_rdata;
  logic        answered;

  assign answered    = fabric_state == F_WAIT && fabric_ack;
  assign f_rsp_valid = fabric_state == F_REFUSE || (fabric_state == F_WAIT && (fabric_ack || !f_core_ready));
  assign f_rsp_error = !answered || answer_error;
  assign f_rsp_rdata = answer_rdata;
  assign f_busy      = fabric_state != F_IDLE;

  // CORE SIDE
  typedef enum logic [2:0] {
    C_ARM,
    C_IDLE,
    C_BUSY,
    C_HOLD,
    C_ACK
  } core_state_t;

  core_state_t core_state;
  logic [3:0]  core_count;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_state  <= C_ARM;
      core_count  <= 4'd0;
      core_ready  <= 1'b0;
      core_ack    <= 1'b0;
      c_req_valid <= 1'b0;
    end else begin
      c_req_valid <= 1'b0;
      case (core_state)
        C_ARM: begin
          if (core_req) begin
            core_count <= 4'd0;
          end else if (core_count == 4'(ARM_CYCLES - 1)) begin
            core_ready <= 1'b1;
            core_state <= C_IDLE;
          end else begin
            core_count <= core_count + 4'd1;
          end
        end
        C_IDLE: begin
          if (core_req) begin
            c_req_valid <= 1'b1;
            core_state  <= C_BUSY;
          end
        end
        C_BUSY: begin
          if (c_rsp_valid) begin
            core_state <= C_HOLD;
          end
        end
        C_HOLD: begin
          // A request withdrawn by a fabric reset gets no acknowledge, which keeps it from
          // reaching the fabric after that side has started over.
          if (core_req) begin
            core_ack   <= 1'b1;
            core_state <= C_ACK;
          end else begin
            core_state <= C_IDLE;
          end
        end
        default: begin
          if (!core_req) begin
            core_ack   <= 1'b0;
            core_state <= C_IDLE;
          end
        end
      endcase
    end
  end

  assign c_req_write = hold_write;
  assign c_req_addr  = hold_addr;
  assign c_req_size  = hold_size;
  assign c_req_wdata = hold_wdata;

  // Response fields are bundled data like the request, loaded a cycle before the acknowledge.
  always_ff @(posedge clk_core) begin
    if (core_state == C_BUSY && c_rsp_valid) begin
      answer_error <= c_rsp_error;
      answer_rdata <= c_rsp_rdata;
    end
  end

endmodule
