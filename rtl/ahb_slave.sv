// AHB-Lite slave that refuses bad transfers at once and carries the rest to the core domain.
module ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        req_valid,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [1:0]  req_size,
  output logic [31:0] req_wdata,
  input  logic        rsp_valid,
  input  logic        rsp_error,
  input  logic [31:0] rsp_rdata,
  input  logic        bridge_busy,
  input  logic        core_ready
);

  typedef enum logic [2:0] {
    S_IDLE,
    S_DATA,
    S_WAIT,
    S_ERROR1,
    S_ERROR2
  } state_t;

  state_t state;
  state_t state_next;

  // ADDRESS PHASE CHECKS
  logic take;
  logic size_bad;
  logic misaligned;
  logic register_space;
  logic memory_space;
  logic refuse;

  assign take = hsel & hready & htrans[1] & (state == S_IDLE || state == S_ERROR2);

  assign size_bad       = hsize[2] | (hsize[1:0] == 2'b11);
  assign misaligned     = (hsize[1:0] == 2'b01 && haddr[0]) || (hsize[1:0] == 2'b10 && haddr[1:0] != 2'b00);
  assign register_space = haddr[15:6] == 10'd0;
  assign memory_space   = haddr[15:14] == 2'b10;

  assign refuse = size_bad | misaligned | ~(register_space | memory_space) | (register_space & hsize[1:0] != 2'b10) | ~core_ready;

  // TRANSFER STATE
  always_comb begin
    state_next = state;
    case (state)
      S_IDLE, S_ERROR2: begin
        if (take) begin
          state_next = refuse ? S_ERROR1 : S_DATA;
        end else begin
          state_next = S_IDLE;
        end
      end
      S_DATA: begin
        if (!bridge_busy) begin
          state_next = S_WAIT;
        end
      end
      S_WAIT: begin
        if (rsp_valid) begin
          state_next = rsp_error ? S_ERROR1 : S_IDLE;
        end
      end
      S_ERROR1: begin
        state_next = S_ERROR2;
      end
      default: begin
        state_next = S_IDLE;
      end
    endcase
  end

  // Outputs have flops of their own, so nothing of the bus reaches them through logic.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= S_IDLE;
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
      hrdata    <= 32'd0;
    end else begin
      state     <= state_next;
      hreadyout <= state_next == S_IDLE || state_next == S_ERROR2;
      hresp     <= state_next == S_ERROR1 || state_next == S_ERROR2;
      if (state == S_WAIT && rsp_valid && !rsp_error) begin
        hrdata <= rsp_rdata;
      end
    end
  end

  // REQUEST
  always_ff @(posedge clk) begin
    if (take) begin
      req_write <= hwrite;
      req_addr  <= haddr;
      req_size  <= hsize[1:0];
    end
  end

  // Write data is read in the data phase, where the master holds it until the transfer ends.
  assign req_valid = state == S_DATA && !bridge_busy;
  assign req_wdata = hwdata;

endmodule
