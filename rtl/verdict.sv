// Decoder verdict to the kept hypothesis.
module verdict (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       vd_valid,
  input  logic       vd_hyp,
  input  logic       vd_pass,
  input  logic       slot_start,
  input  logic [1:0] hyp_sent,
  output logic       kept_valid,
  output logic       kept_hyp,
  output logic       dropped,
  output logic [3:0] status
);

  // PORT REGISTERS
  logic port_valid;
  logic port_hyp;
  logic port_pass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_hyp   <= 1'b0;
      port_pass  <= 1'b0;
    end else begin
      port_valid <= vd_valid;
      port_hyp   <= vd_hyp;
      port_pass  <= vd_pass;
    end
  end

  // ALIGNMENT
  // A verdict of port cycle c is judged in cycle c + 2, where the slot_start of a smp_sof of the
  // same port cycle falls. hyp_sent comes one cycle after its beat, so it is delayed by one.
  logic       judge_valid;
  logic       judge_hyp;
  logic       judge_pass;
  logic [1:0] sent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      judge_valid <= 1'b0;
      judge_hyp   <= 1'b0;
      judge_pass  <= 1'b0;
      sent        <= 2'b00;
    end else begin
      judge_valid <= port_valid;
      judge_hyp   <= port_hyp;
      judge_pass  <= port_pass;
      sent        <= hyp_sent;
    end
  end

  // STATE AFTER THE EVENTS OF THIS CYCLE
  logic [1:0] eligible;
  logic [1:0] received;
  logic [1:0] passed;
  logic [1:0] eligible_now;
  logic [1:0] received_now;
  logic [1:0] passed_now;
  logic       kept_now;
  logic [1:0] judged;
  logic       accept;

  assign eligible_now = slot_start ? 2'b00 : (eligible | sent);
  assign received_now = slot_start ? 2'b00 : received;
  assign passed_now   = slot_start ? 2'b00 : passed;
  assign kept_now     = kept_valid & ~slot_start;

  assign judged = judge_hyp ? 2'b10 : 2'b01;
  assign accept = judge_valid & |(judged & eligible_now & ~received_now) & ~kept_now;

  // VERDICT STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eligible   <= 2'b00;
      received   <= 2'b00;
      passed     <= 2'b00;
      kept_valid <= 1'b0;
      kept_hyp   <= 1'b0;
      dropped    <= 1'b0;
    end else begin
      eligible   <= eligible_now;
      received   <= received_now | (accept ? judged : 2'b00);
      passed     <= passed_now | (accept & judge_pass ? judged : 2'b00);
      kept_valid <= kept_now | (accept & judge_pass);
      dropped    <= judge_valid & ~accept;
      if (accept & judge_pass) begin
        kept_hyp <= judge_hyp;
      end
    end
  end

  assign status = {passed[1], received[1], passed[0], received[0]};

endmodule
