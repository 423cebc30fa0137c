// HS-SCCH joint detector with blind midamble-allocation detection.
module bauchi_jd
  import jd_pkg::*;
#(
  parameter int NUM_LANES = 3
) (
  input  logic        clk_core,
  input  logic        clk_fabric,
  input  logic        rst_core_n,
  input  logic        rst_fabric_n,

  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        irq,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic        smp_valid,
  input  logic        smp_sof,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,

  output logic        sb_valid,
  input  logic        sb_ready,
  output logic        sb_hyp,
  output logic [3:0]  sb_code,
  output logic [5:0]  sb_sym,
  output logic [5:0]  sb_soft_i,
  output logic [5:0]  sb_soft_q,
  output logic        sb_last,

  input  logic        vd_valid,
  input  logic        vd_hyp,
  input  logic        vd_pass,
  output logic        kept_valid,
  output logic        kept_hyp
);

  // SCAN PORTS
  // The chains are stitched after placement, which connects scan_in and drives scan_out.
  assign scan_out = '0;

  // RESETS
  logic core_rst_n;

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  // CONFIGURATION AND STATUS
  logic         cfg_enable;
  logic [15:0]  cfg_code_mask;
  logic [7:0]   cfg_scale;
  logic [15:0]  cfg_scramble;
  logic [127:0] cfg_midamble;

  logic         slot_start;
  logic         slot_busy;
  logic         midamble_done;
  logic         capture_done;
  logic         sof_dropped;
  logic         engine_done;
  logic [1:0]   hyp_sent;
  logic         verdict_dropped;
  logic [3:0]   verdict_status;

  logic [15:0]  active_shifts;
  logic [26:0]  energy_max;
  logic [26:0]  noise;
  logic [15:0]  codes_h0;
  logic [15:0]  codes_h1;
  logic [63:0]  code_shift_h0;
  logic [63:0]  code_shift_h1;
  logic [63:0]  code_count_h0;
  logic [63:0]  code_count_h1;

  // MEMORY PORTS
  mem_req_t [7:0]    p0_req;
  mem_req_t [7:0]    p1_req;
  logic [7:0][31:0]  p0_rdata;
  logic [7:0][31:0]  p1_rdata;

  mem_req_t [7:0]    csr_p0_req;
  mem_req_t          capture_smp0_p0;
  mem_req_t          capture_smp1_p0;
  mem_req_t          est_smp0_p1;
  mem_req_t          est_rsp0_p0;
  mem_req_t          test_rsp0_p1;
  mem_req_t          alloc_rsp1_p1;
  mem_req_t          build_rsp0_p1;
  mem_req_t          build_rsp0_p0;
  mem_req_t          build_rsp1_p0;
  mem_req_t          engine_smp0_p1;
  mem_req_t          engine_smp1_p1;
  mem_req_t          engine_rsp0_p0;
  mem_req_t          engine_rsp0_p1;
  mem_req_t          engine_rsp1_p0;
  mem_req_t          engine_rsp1_p1;
  mem_req_t          engine_xc0_p0;
  mem_req_t          engine_xc0_p1;
  mem_req_t          engine_xc1_p0;
  mem_req_t          engine_xc1_p1;
  mem_req_t          engine_sym0_p0;
  mem_req_t          engine_sym0_p1;
  mem_req_t          engine_sym1_p0;
  mem_req_t          engine_sym1_p1;

  // Phases never overlap on a port, so the requests are ORed.
  mem_req_t [7:0] p0_unit_req;

  assign p0_unit_req[SMP0] = capture_smp0_p0;
  assign p0_unit_req[SMP1] = capture_smp1_p0;
  assign p0_unit_req[RSP0] = est_rsp0_p0 | build_rsp0_p0 | engine_rsp0_p0;
  assign p0_unit_req[RSP1] = build_rsp1_p0 | engine_rsp1_p0;
  assign p0_unit_req[XC0]  = engine_xc0_p0;
  assign p0_unit_req[XC1]  = engine_xc1_p0;
  assign p0_unit_req[SYM0] = engine_sym0_p0;
  assign p0_unit_req[SYM1] = engine_sym1_p0;

  assign p0_req = csr_p0_req | p0_unit_req;

  assign p1_req[SMP0] = est_smp0_p1 | engine_smp0_p1;
  assign p1_req[SMP1] = engine_smp1_p1;
  assign p1_req[RSP0] = test_rsp0_p1 | build_rsp0_p1 | engine_rsp0_p1;
  assign p1_req[RSP1] = alloc_rsp1_p1 | engine_rsp1_p1;
  assign p1_req[XC0]  = engine_xc0_p1;
  assign p1_req[XC1]  = engine_xc1_p1;
  assign p1_req[SYM0] = engine_sym0_p1;
  assign p1_req[SYM1] = engine_sym1_p1;

  // AHB SLAVE AND CLOCK-DOMAIN BRIDGE
  logic        fabric_req_valid;
  logic        fabric_req_write;
  logic [15:0] fabric_req_addr;
  logic [1:0]  fabric_req_size;
  logic [31:0] fabric_req_wdata;
  logic        fabric_rsp_valid;
  logic        fabric_rsp_error;
  logic [31:0] fabric_rsp_rdata;
  logic        fabric_busy;
  logic        fabric_core_ready;

  logic        core_req_valid;
  logic        core_req_write;
  logic [15:0] core_req_addr;
  logic [1:0]  core_req_size;
  logic [31:0] core_req_wdata;
  logic        core_rsp_valid;
  logic        core_rsp_error;
  logic [31:0] core_rsp_rdata;
  logic        core_irq;

  ahb_slave u_ahb_slave (
    .clk            (clk_fabric),
    .rst_n          (rst_fabric_n),
    .hsel           (ahb_hsel),
    .haddr          (ahb_haddr),
    .htrans         (ahb_htrans),
    .hwrite         (ahb_hwrite),
    .hsize          (ahb_hsize),
    .hwdata         (ahb_hwdata),
    .hready         (ahb_hready),
    .hreadyout      (ahb_hreadyout),
    .hresp          (ahb_hresp),
    .hrdata         (ahb_hrdata),
    .req_valid      (fabric_req_valid),
    .req_write      (fabric_req_write),
    .req_addr       (fabric_req_addr),
    .req_size       (fabric_req_size),
    .req_wdata      (fabric_req_wdata),
    .rsp_valid      (fabric_rsp_valid),
    .rsp_error      (fabric_rsp_error),
    .rsp_rdata      (fabric_rsp_rdata),
    .bridge_busy    (fabric_busy),
    .core_ready     (fabric_core_ready)
  );

  cdc_bridge u_cdc_bridge (
    .clk_fabric       (clk_fabric),
    .fabric_rst_n     (rst_fabric_n),
    .f_req_valid      (fabric_req_valid),
    .f_req_write      (fabric_req_write),
    .f_req_addr       (fabric_req_addr),
    .f_req_size       (fabric_req_size),
    .f_req_wdata      (fabric_req_wdata),
    .f_rsp_valid      (fabric_rsp_valid),
    .f_rsp_error      (fabric_rsp_error),
    .f_rsp_rdata      (fabric_rsp_rdata),
    .f_busy           (fabric_busy),
    .f_core_ready     (fabric_core_ready),
    .f_irq            (irq),
    .clk_core         (clk_core),
    .core_rst_n       (core_rst_n),
    .c_req_valid      (core_req_valid),
    .c_req_write      (core_req_write),
    .c_req_addr       (core_req_addr),
    .c_req_size       (core_req_size),
    .c_req_wdata      (core_req_wdata),
    .c_rsp_valid      (core_rsp_valid),
    .c_rsp_error      (core_rsp_error),
    .c_rsp_rdata      (core_rsp_rdata),
    .c_irq            (core_irq)
  );

  csr u_csr (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .req_valid       (core_req_valid),
    .req_write       (core_req_write),
    .req_addr        (core_req_addr),
    .req_size        (core_req_size),
    .req_wdata       (core_req_wdata),
    .rsp_valid       (core_rsp_valid),
    .rsp_error       (core_rsp_error),
    .rsp_rdata       (core_rsp_rdata),
    .irq             (core_irq),
    .mem_req         (csr_p0_req),
    .mem_rdata       (p0_rdata),
    .cfg_enable      (cfg_enable),
    .cfg_code_mask   (cfg_code_mask),
    .cfg_scale       (cfg_scale),
    .cfg_scramble    (cfg_scramble),
    .cfg_midamble    (cfg_midamble),
    .slot_start      (slot_start),
    .slot_busy       (slot_busy),
    .slot_done       (engine_done),
    .sof_dropped     (sof_dropped),
    .verdict_dropped (verdict_dropped),
    .hyp_sent        (hyp_sent),
    .active_shifts   (active_shifts),
    .energy_max      (energy_max),
    .noise           (noise),
    .codes_h0        (codes_h0),
    .codes_h1        (codes_h1),
    .kept_valid      (kept_valid),
    .kept_hyp        (kept_hyp),
    .verdict_status  (verdict_status)
  );

  // MEMORY CLOCK GATES
  // A memory's clock runs in the cycle of a request and in the two after it, in which the
  // macro takes the request and the wrapper captures the read data. Any AHB request opens
  // every gate, because the register file's address decode would reach the gates too late.
  logic [7:0] mem_request;
  logic [7:0] mem_wake;
  logic [7:0] mem_access;   // request one cycle ago
  logic [7:0] mem_capture;  // request two cycles ago
  logic [7:0] mem_clk;

  for (genvar m = 0; m < 8; m++) begin : g_wake
    assign mem_request[m] = p0_req[m].en | p1_req[m].en;
    assign mem_wake[m]    = core_req_valid | p0_unit_req[m].en | p1_req[m].en;
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      mem_access  <= '0;
      mem_capture <= '0;
    end else begin
      mem_access  <= mem_request;
      mem_capture <= mem_access;
    end
  end

  for (genvar m = 0; m < 8; m++) begin : g_mem
    cg_cell u_cg (
      .clk     (clk_core),
      .en      (mem_wake[m] | mem_access[m] | mem_capture[m]),
      .test_en (scan_en),
      .gclk    (mem_clk[m])
    );

    sram_512x32 u_sram (
      .clk      (mem_clk[m]),
      .p0_req   (p0_req[m]),
      .p0_rdata (p0_rdata[m]),
      .p1_req   (p1_req[m]),
      .p1_rdata (p1_rdata[m])
    );
  end

  // SLOT CAPTURE
  slot_capture u_slot_capture (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .smp_valid     (smp_valid),
    .smp_sof       (smp_sof),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .cfg_enable    (cfg_enable),
    .engine_done   (engine_done),
    .slot_start    (slot_start),
    .busy          (slot_busy),
    .midamble_done (midamble_done),
    .capture_done  (capture_done),
    .sof_dropped   (sof_dropped),
    .smp0_p0       (capture_smp0_p0),
    .smp1_p0       (capture_smp1_p0)
  );

  // CHANNEL ESTIMATE
  logic est_busy;
  logic est_done;
  logic clk_est;

  cg_cell u_cg_est (
    .clk     (clk_core),
    .en      (midamble_done | est_busy),
    .test_en (scan_en),
    .gclk    (clk_est)
  );

  chan_est u_chan_est (
    .clk          (clk_est),
    .rst_n        (core_rst_n),
    .start        (midamble_done),
    .cfg_midamble (cfg_midamble),
    .busy         (est_busy),
    .done         (est_done),
    .smp0_p1      (est_smp0_p1),
    .smp0_p1_rdata(p1_rdata[SMP0]),
    .rsp0_p0      (est_rsp0_p0)
  );

  // SHIFT ENERGY TEST
  logic test_busy;
  logic test_done;
  logic clk_test;

  cg_cell u_cg_test (
    .clk     (clk_core),
    .en      (est_done | test_busy),
    .test_en (scan_en),
    .gclk    (clk_test)
  );

  shift_test u_shift_test (
    .clk           (clk_test),
    .rst_n         (core_rst_n),
    .start         (est_done),
    .cfg_scale     (cfg_scale),
    .busy          (test_busy),
    .done          (test_done),
    .rsp0_p1       (test_rsp0_p1),
    .rsp0_p1_rdata (p1_rdata[RSP0]),
    .active_shifts (active_shifts),
    .energy_max    (energy_max),
    .noise         (noise)
  );

  // CODE ALLOCATION
  logic alloc_done;
  logic alloc_busy;
  logic clk_alloc;

  cg_cell u_cg_alloc (
    .clk     (clk_core),
    .en      (test_done | alloc_busy),
    .test_en (scan_en),
    .gclk    (clk_alloc)
  );

  code_alloc u_code_alloc (
    .clk           (clk_alloc),
    .rst_n         (core_rst_n),
    .start         (test_done),
    .active_shifts (active_shifts),
    .done          (alloc_done),
    .busy          (alloc_busy),
    .rsp1_p1       (alloc_rsp1_p1),
    .rsp1_p1_rdata (p1_rdata[RSP1]),
    .codes_h0      (codes_h0),
    .codes_h1      (codes_h1),
    .code_shift_h0 (code_shift_h0),
    .code_shift_h1 (code_shift_h1),
    .code_count_h0 (code_count_h0),
    .code_count_h1 (code_count_h1)
  );

  // RESPONSE BUILDER
  logic build_busy;
  logic build_done;
  logic clk_build;

  cg_cell u_cg_build (
    .clk     (clk_core),
    .en      (alloc_done | build_busy),
    .test_en (scan_en),
    .gclk    (clk_build)
  );

  resp_build u_resp_build (
    .clk           (clk_build),
    .rst_n         (core_rst_n),
    .start         (alloc_done),
    .codes_h0      (codes_h0),
    .codes_h1      (codes_h1),
    .code_shift_h0 (code_shift_h0),
    .code_shift_h1 (code_shift_h1),
    .code_count_h0 (code_count_h0),
    .code_count_h1 (code_count_h1),
    .cfg_scramble  (cfg_scramble),
    .busy          (build_busy),
    .done          (build_done),
    .rsp0_p1       (build_rsp0_p1),
    .rsp0_p1_rdata (p1_rdata[RSP0]),
    .rsp0_p0       (build_rsp0_p0),
    .rsp1_p0       (build_rsp1_p0)
  );

  // JOINT DETECTION ENGINE
  jd_engine #(
    .NUM_LANES (NUM_LANES)
  ) u_jd_engine (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .start          (build_done),
    .capture_done   (capture_done),
    .codes_h0       (codes_h0),
    .codes_h1       (codes_h1),
    .code_mask      (cfg_code_mask),
    .smp0_p1        (engine_smp0_p1),
    .smp1_p1        (engine_smp1_p1),
    .rsp0_p0        (engine_rsp0_p0),
    .rsp0_p1        (engine_rsp0_p1),
    .rsp1_p0        (engine_rsp1_p0),
    .rsp1_p1        (engine_rsp1_p1),
    .xc0_p0         (engine_xc0_p0),
    .xc0_p1         (engine_xc0_p1),
    .xc1_p0         (engine_xc1_p0),
    .xc1_p1         (engine_xc1_p1),
    .sym0_p0        (engine_sym0_p0),
    .sym0_p1        (engine_sym0_p1),
    .sym1_p0        (engine_sym1_p0),
    .sym1_p1        (engine_sym1_p1),
    .smp0_p1_rdata  (p1_rdata[SMP0]),
    .smp1_p1_rdata  (p1_rdata[SMP1]),
    .rsp0_p0_rdata  (p0_rdata[RSP0]),
    .rsp0_p1_rdata  (p1_rdata[RSP0]),
    .rsp1_p0_rdata  (p0_rdata[RSP1]),
    .rsp1_p1_rdata  (p1_rdata[RSP1]),
    .xc0_p0_rdata   (p0_rdata[XC0]),
    .xc0_p1_rdata   (p1_rdata[XC0]),
    .xc1_p0_rdata   (p0_rdata[XC1]),
    .xc1_p1_rdata   (p1_rdata[XC1]),
    .sym0_p1_rdata  (p1_rdata[SYM0]),
    .sym1_p1_rdata  (p1_rdata[SYM1]),
    .sb_valid       (sb_valid),
    .sb_ready       (sb_ready),
    .sb_hyp         (sb_hyp),
    .sb_code        (sb_code),
    .sb_sym         (sb_sym),
    .sb_soft_i      (sb_soft_i),
    .sb_soft_q      (sb_soft_q),
    .sb_last        (sb_last),
    .hyp_sent       (hyp_sent),
    .done           (engine_done)
  );

  // VERDICT
  verdict u_verdict (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .vd_valid   (vd_valid),
    .vd_hyp     (vd_hyp),
    .vd_pass    (vd_pass),
    .slot_start (slot_start),
    .hyp_sent   (hyp_sent & {2{|cfg_code_mask}}),
    .kept_valid (kept_valid),
    .kept_hyp   (kept_hyp),
    .dropped    (verdict_dropped),
    .status     (verdict_status)
  );

endmodule
