`timescale 1ns/1ps

module gating_tb;

  // TIMING
  localparam real CORE_PERIOD_NS   = 12.207;
  localparam real FABRIC_PERIOD_NS = 19.23;
  localparam real SHIFT_PERIOD_NS  = 50.0;
  localparam real FABRIC_START_NS  = 7.31;   // odd phase against clk_core
  localparam real SAMPLE_DRIVE_NS  = 0.5;
  localparam real DECODER_DRIVE_NS = 1.0;
  localparam real MASTER_DRIVE_NS  = 1.0;
  localparam real RESET_DRIVE_NS   = 3.0;
  localparam real PROBE_NS         = 1.0;    // gated clocks are read this long after the clk_core edge
  localparam int  ERROR_LIMIT      = 40;

  // GATE FIGURES
  localparam int ENGINE_TAIL = 31;   // cycles that the engine gate stays open after done
  localparam int MEMORY_HOLD = 2;    // cycles that a memory gate stays open after a request

  // RUN LENGTHS
  localparam int SUBFRAME    = 409600;   // clk_core cycles from one smp_sof to the next
  localparam int SLOT_LIMIT  = 150000;

  // REGISTER MAP
  localparam logic [15:0] A_CTRL          = 16'h0000;
  localparam logic [15:0] A_STATUS        = 16'h0004;
  localparam logic [15:0] A_CODE_MASK     = 16'h000C;
  localparam logic [15:0] A_ACTIVE_SHIFTS = 16'h0028;
  localparam logic [15:0] A_ENERGY_MAX    = 16'h002C;
  localparam logic [15:0] A_NOISE         = 16'h0030;
  localparam logic [15:0] A_ACTIVE_CODES  = 16'h0034;

  localparam int M_SMP0 = 0;
  localparam int M_SMP1 = 1;
  localparam int M_SYM0 = 6;
  localparam int M_SYM1 = 7;

  localparam logic [1:0] T_IDLE   = 2'd0;
  localparam logic [1:0] T_NONSEQ = 2'd2;

  // Trigger of chip 0
  localparam int SOF_NOW     = 0;
  localparam int SOF_REQUEST = 1;   // cycle of an AHB request at the core, plus an offset
  localparam int SOF_LAST    = 2;   // cycle of the last beat of the slot before
  localparam int SOF_CYCLE   = 3;   // a given core cycle

  // SHARED INPUTS
  logic        clk_core     = 1'b0;
  logic        clk_fabric   = 1'b0;
  logic        rst_core_n   = 1'b0;
  logic        rst_fabric_n = 1'b0;
  logic        ahb_hsel     = 1'b0;
  logic [15:0] ahb_haddr    = '0;
  logic [1:0]  ahb_htrans   = T_IDLE;
  logic        ahb_hwrite   = 1'b0;
  logic [2:0]  ahb_hsize    = '0;
  logic [31:0] ahb_hwdata   = '0;
  logic        scan_en      = 1'b0;
  logic        test_mode    = 1'b0;
  logic        smp_valid    = 1'b0;
  logic        smp_sof      = 1'b0;
  logic [11:0] smp_i        = '0;
  logic [11:0] smp_q        = '0;
  logic        sb_ready     = 1'b1;
  logic        vd_valid     = 1'b0;
  logic        vd_hyp       = 1'b0;
  logic        vd_pass      = 1'b0;

  // OUTPUTS, INDEX 0 GATED AND 1 REFERENCE
  wire [1:0]  hreadyout_out;
  wire [1:0]  hresp_out;
  wire [31:0] hrdata_out [2];
  wire [1:0]  irq_out;
  wire [7:0]  scan_out_out [2];
  wire [1:0]  sb_valid_out;
  wire [1:0]  sb_hyp_out;
  wire [3:0]  sb_code_out [2];
  wire [5:0]  sb_sym_out [2];
  wire [5:0]  sb_soft_i_out [2];
  wire [5:0]  sb_soft_q_out [2];
  wire [1:0]  sb_last_out;
  wire [1:0]  kept_valid_out;
  wire [1:0]  kept_hyp_out;

  bauchi_jd dut (
    .clk_core      (clk_core),
    .clk_fabric    (clk_fabric),
    .rst_core_n    (rst_core_n),
    .rst_fabric_n  (rst_fabric_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (hreadyout_out[0]),
    .ahb_hreadyout (hreadyout_out[0]),
    .ahb_hresp     (hresp_out[0]),
    .ahb_hrdata    (hrdata_out[0]),
    .irq           (irq_out[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (8'h00),
    .scan_out      (scan_out_out[0]),
    .smp_valid     (smp_valid),
    .smp_sof       (smp_sof),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .sb_valid      (sb_valid_out[0]),
    .sb_ready      (sb_ready),
    .sb_hyp        (sb_hyp_out[0]),
    .sb_code       (sb_code_out[0]),
    .sb_sym        (sb_sym_out[0]),
    .sb_soft_i     (sb_soft_i_out[0]),
    .sb_soft_q     (sb_soft_q_out[0]),
    .sb_last       (sb_last_out[0]),
    .vd_valid      (vd_valid),
    .vd_hyp        (vd_hyp),
    .vd_pass       (vd_pass),
    .kept_valid    (kept_valid_out[0]),
    .kept_hyp      (kept_hyp_out[0])
  );

  bauchi_jd reference (
    .clk_core      (clk_core),
    .clk_fabric    (clk_fabric),
    .rst_core_n    (rst_core_n),
    .rst_fabric_n  (rst_fabric_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (hreadyout_out[1]),
    .ahb_hreadyout (hreadyout_out[1]),
    .ahb_hresp     (hresp_out[1]),
    .ahb_hrdata    (hrdata_out[1]),
    .irq           (irq_out[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (8'h00),
    .scan_out      (scan_out_out[1]),
    .smp_valid     (smp_valid),
    .smp_sof       (smp_sof),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .sb_valid      (sb_valid_out[1]),
    .sb_ready      (sb_ready),
    .sb_hyp        (sb_hyp_out[1]),
    .sb_code       (sb_code_out[1]),
    .sb_sym        (sb_sym_out[1]),
    .sb_soft_i     (sb_soft_i_out[1]),
    .sb_soft_q     (sb_soft_q_out[1]),
    .sb_last       (sb_last_out[1]),
    .vd_valid      (vd_valid),
    .vd_hyp        (vd_hyp),
    .vd_pass       (vd_pass),
    .kept_valid    (kept_valid_out[1]),
    .kept_hyp      (kept_hyp_out[1])
  );

  // REFERENCE WITH THE NEW GATES OPEN
  initial begin
    force reference.u_jd_engine.u_cg_engine.en = 1'b1;
    force reference.u_cg_alloc.en = 1'b1;
  end

  for (genvar m = 0; m < 8; m++) begin : g_open
    initial force reference.g_mem[m].u_cg.en = 1'b1;
  end

  // GATE PROBES
  // New gates: 0 engine, 1 code_alloc, 2 to 9 memories 0 to 7.
  localparam int NEW_GATES = 10;
  localparam int OLD_GATES = 6;
  localparam int G_ENGINE  = 0;
  localparam int G_ALLOC   = 1;
  localparam int G_MEMORY  = 2;

  string new_name [NEW_GATES];
  string old_name [OLD_GATES];

  wire [NEW_GATES-1:0] new_en;
  wire [NEW_GATES-1:0] new_test_en;
  wire [NEW_GATES-1:0] new_clk;
  wire [NEW_GATES-1:0] new_gclk;

  assign new_en[G_ENGINE]      = dut.u_jd_engine.u_cg_engine.en;
  assign new_test_en[G_ENGINE] = dut.u_jd_engine.u_cg_engine.test_en;
  assign new_clk[G_ENGINE]     = dut.u_jd_engine.u_cg_engine.clk;
  assign new_gclk[G_ENGINE]    = dut.u_jd_engine.u_cg_engine.gclk;
  assign new_en[G_ALLOC]       = dut.u_cg_alloc.en;
  assign new_test_en[G_ALLOC]  = dut.u_cg_alloc.test_en;
  assign new_clk[G_ALLOC]      = dut.u_cg_alloc.clk;
  assign new_gclk[G_ALLOC]     = dut.u_cg_alloc.gclk;

  // Requests at each wrapper, as the memory sees them
  wire [7:0] request;

  for (genvar m = 0; m < 8; m++) begin : g_memory_probe
    assign new_en[G_MEMORY + m]      = dut.g_mem[m].u_cg.en;
    assign new_test_en[G_MEMORY + m] = dut.g_mem[m].u_cg.test_en;
    assign new_clk[G_MEMORY + m]     = dut.g_mem[m].u_cg.clk;
    assign new_gclk[G_MEMORY + m]    = dut.g_mem[m].u_cg.gclk;
    assign request[m] = dut.g_mem[m].u_sram.p0_req.en | dut.g_mem[m].u_sram.p1_req.en;
  end

  // Older gates of both instances: chan_est, shift_test, resp_build and the three lanes
  wire [OLD_GATES-1:0] old_en   [2];
  wire [OLD_GATES-1:0] old_gclk [2];

  assign old_en[0]   = {dut.u_jd_engine.g_lane[2].u_cg.en, dut.u_jd_engine.g_lane[1].u_cg.en,
                        dut.u_jd_engine.g_lane[0].u_cg.en, dut.u_cg_build.en, dut.u_cg_test.en, dut.u_cg_est.en};
  assign old_gclk[0] = {dut.u_jd_engine.g_lane[2].u_cg.gclk, dut.u_jd_engine.g_lane[1].u_cg.gclk,
                        dut.u_jd_engine.g_lane[0].u_cg.gclk, dut.u_cg_build.gclk, dut.u_cg_test.gclk, dut.u_cg_est.gclk};
  assign old_en[1]   = {reference.u_jd_engine.g_lane[2].u_cg.en, reference.u_jd_engine.g_lane[1].u_cg.en,
                        reference.u_jd_engine.g_lane[0].u_cg.en, reference.u_cg_build.en, reference.u_cg_test.en,
                        reference.u_cg_est.en};
  assign old_gclk[1] = {reference.u_jd_engine.g_lane[2].u_cg.gclk, reference.u_jd_engine.g_lane[1].u_cg.gclk,
                        reference.u_jd_engine.g_lane[0].u_cg.gclk, reference.u_cg_build.gclk, reference.u_cg_test.gclk,
                        reference.u_cg_est.gclk};

  // Unit pulses that open the gates
  wire engine_start = dut.u_jd_engine.start;
  wire engine_done  = dut.u_jd_engine.done;
  wire alloc_start  = dut.u_code_alloc.start;
  wire alloc_done   = dut.u_code_alloc.done;
  wire bus_request  = dut.u_csr.req_valid;
  wire core_reset_n = dut.core_rst_n;

  initial begin
    new_name[G_ENGINE] = "u_jd_engine.u_cg_engine";
    new_name[G_ALLOC]  = "u_cg_alloc";
    for (int m = 0; m < 8; m++) new_name[G_MEMORY + m] = $sformatf("g_mem[%0d].u_cg", m);
    old_name[0] = "u_cg_est";
    old_name[1] = "u_cg_test";
    old_name[2] = "u_cg_build";
    for (int l = 0; l < 3; l++) old_name[3 + l] = $sformatf("u_jd_engine.g_lane[%0d].u_cg", l);
  end

  // RUN STATE
  string       scenario = "power-up";
  int          errors   = 0;
  int unsigned cycle    = 0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %s, cycle %0d: %s", scenario, cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("too many errors, run stopped");
      $display("GATING FAIL");
      $finish(0);
    end
  endfunction

  // Each kind of check counts its evaluations, and a kind that never ran fails the run.
  int checks_enable  = 0;
  int checks_edge    = 0;
  int checks_wiring  = 0;
  int checks_old     = 0;
  int checks_ports   = 0;
  int checks_beats   = 0;
  int checks_access  = 0;
  int checks_waiting = 0;
  int checks_tail    = 0;
  int checks_shift   = 0;
  int checks_reset   = 0;
  int checks_data    = 0;

  // CLOCKS
  real core_half_ns   = CORE_PERIOD_NS / 2.0;
  real fabric_half_ns = FABRIC_PERIOD_NS / 2.0;

  initial begin
    forever begin
      #(core_half_ns);
      clk_core = ~clk_core;
    end
  end

  initial begin
    #(FABRIC_START_NS);
    forever begin
      clk_fabric = ~clk_fabric;
      #(fabric_half_ns);
    end
  end

  always @(posedge clk_core) cycle <= cycle + 1;

  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic core_tick(input real delay_ns);
    @(posedge clk_core);
    #(delay_ns);
  endtask

  // ENABLE MODEL
  // The expected enable of each new gate, from the pulses and requests at the units' boundaries.
  bit   [NEW_GATES-1:0] model_en;
  bit                   model_on         = 1'b1;
  bit                   engine_busy      = 1'b0;
  int                   engine_close     = -1;
  bit                   alloc_busy       = 1'b0;
  bit   [7:0]           request_one_ago  = '0;
  bit   [7:0]           request_two_ago  = '0;
  int                   engine_last_open = -1;
  int                   done_cycle       = -1;
  int                   done_count       = 0;
  int                   request_cycle    = -1;   // last AHB request at the core
  int                   pulses      [NEW_GATES];   // edges passed
  int                   open_cycles [NEW_GATES];   // cycles with the enable high
  int                   old_open    [2];
  logic [NEW_GATES-1:0] seen_en;
  logic [NEW_GATES-1:0] seen_test_en;
  logic [OLD_GATES-1:0] seen_old_en [2];
  logic                 seen_scan_en;
  bit                   judge            = 1'b0;

  initial begin
    for (int g = 0; g < NEW_GATES; g++) begin
      pulses[g] = 0;
      open_cycles[g] = 0;
    end
    old_open[0] = 0;
    old_open[1] = 0;
  end

  always @(negedge clk_core) begin
    if (core_reset_n !== 1'b1) begin
      model_on = 1'b1;
      engine_busy = 1'b0;
      engine_close = -1;
      alloc_busy = 1'b0;
      request_one_ago = '0;
      request_two_ago = '0;
    end

    model_en[G_ENGINE] = engine_start === 1'b1 || engine_busy || int'(cycle) <= engine_close;
    model_en[G_ALLOC]  = alloc_start === 1'b1 || alloc_busy;
    for (int m = 0; m < 8; m++)
      model_en[G_MEMORY + m] = bus_request === 1'b1 || request[m] === 1'b1 || request_one_ago[m] || request_two_ago[m];

    seen_en = new_en;
    seen_test_en = new_test_en;
    seen_old_en[0] = old_en[0];
    seen_old_en[1] = old_en[1];
    seen_scan_en = scan_en;
    judge = 1'b1;

    for (int g = 0; g < NEW_GATES; g++) begin
      if (new_en[g] !== 1'b0) open_cycles[g]++;
      if (new_test_en[g] !== scan_en || new_clk[g] !== clk_core)
        fail($sformatf("%s: test_en %b and clk %b, expected scan_en %b and clk_core %b", new_name[g], new_test_en[g],
                       new_clk[g], scan_en, clk_core));
      checks_wiring++;
      if (model_on) begin
        checks_enable++;
        if (new_en[g] !== model_en[g])
          fail($sformatf("%s: enable %b, expected %b", new_name[g], new_en[g], model_en[g]));
      end
    end
    if (new_en[G_ENGINE] === 1'b1) engine_last_open = cycle;
    if (bus_request === 1'b1) request_cycle = cycle;

    // older gates, against the reference
    for (int g = 0; g < OLD_GATES; g++) begin
      checks_old++;
      if (old_en[0][g] !== old_en[1][g])
        fail($sformatf("%s: enable %b, with the new gates open %b", old_name[g], old_en[0][g], old_en[1][g]));
    end
    if (old_en[0] != '0) old_open[0]++;
    if (old_en[1] != '0) old_open[1]++;

    if (engine_start === 1'b1) engine_busy = 1'b1;
    if (engine_done === 1'b1) begin
      engine_busy = 1'b0;
      engine_close = cycle + ENGINE_TAIL;
      done_cycle = cycle;
      done_count++;
    end
    if (alloc_start === 1'b1) alloc_busy = 1'b1;
    if (alloc_done === 1'b1) alloc_busy = 1'b0;
    request_two_ago = request_one_ago;
    for (int m = 0; m < 8; m++) request_one_ago[m] = request[m] === 1'b1;
  end

  // GATED EDGES
  // A gate passes the edge that ends a cycle exactly when its enable or test enable was high in that cycle.
  always @(posedge clk_core) begin
    logic [NEW_GATES-1:0] passed;
    logic [OLD_GATES-1:0] old_passed [2];
    #(PROBE_NS);
    passed = new_gclk;
    old_passed[0] = old_gclk[0];
    old_passed[1] = old_gclk[1];
    if (judge) begin
      for (int g = 0; g < NEW_GATES; g++) begin
        checks_edge++;
        if (passed[g] !== (seen_en[g] | seen_test_en[g]))
          fail($sformatf("%s: gated clock %b after the edge, with enable %b and test enable %b before it", new_name[g],
                         passed[g], seen_en[g], seen_test_en[g]));
        if (passed[g] === 1'b1) pulses[g]++;
      end
      for (int g = 0; g < OLD_GATES; g++) begin
        if (old_passed[0][g] !== old_passed[1][g])
          fail($sformatf("%s: gated clock %b after the edge, with the new gates open %b", old_name[g], old_passed[0][g],
                         old_passed[1][g]));
        if (old_passed[0][g] !== (seen_old_en[0][g] | seen_scan_en))
          fail($sformatf("%s: gated clock %b after the edge, with enable %b before it", old_name[g], old_passed[0][g],
                         seen_old_en[0][g]));
      end
    end
  end

  // OUTPUT COMPARISON
  function automatic void compare_port(input string port, input logic [31:0] gated, input logic [31:0] open);
    if (gated !== open) fail($sformatf("port %s is 0x%h, with the new gates open 0x%h", port, gated, open));
  endfunction

  always @(negedge clk_core) begin
    checks_ports++;
    compare_port("sb_valid", sb_valid_out[0], sb_valid_out[1]);
    compare_port("sb_hyp", sb_hyp_out[0], sb_hyp_out[1]);
    compare_port("sb_code", sb_code_out[0], sb_code_out[1]);
    compare_port("sb_sym", sb_sym_out[0], sb_sym_out[1]);
    compare_port("sb_soft_i", sb_soft_i_out[0], sb_soft_i_out[1]);
    compare_port("sb_soft_q", sb_soft_q_out[0], sb_soft_q_out[1]);
    compare_port("sb_last", sb_last_out[0], sb_last_out[1]);
    compare_port("kept_valid", kept_valid_out[0], kept_valid_out[1]);
    compare_port("kept_hyp", kept_hyp_out[0], kept_hyp_out[1]);
    compare_port("scan_out", scan_out_out[0], scan_out_out[1]);
  end

  always @(negedge clk_fabric) begin
    checks_ports++;
    compare_port("ahb_hreadyout", hreadyout_out[0], hreadyout_out[1]);
    compare_port("ahb_hresp", hresp_out[0], hresp_out[1]);
    compare_port("ahb_hrdata", hrdata_out[0], hrdata_out[1]);
    compare_port("irq", irq_out[0], irq_out[1]);
  end

  // CASE DATA
  string       case_root = "tests/cases/";
  string       case_name = "";
  logic [47:0] case_regs    [0:511];
  logic [23:0] case_samples [0:863];
  logic [23:0] case_beats   [0:2047];
  logic [31:0] case_status  [0:3];
  logic [31:0] case_mem     [0:7][0:511];
  logic [31:0] case_mask    [0:7][0:511];
  int          case_register_count = 0;
  int          case_beat_count = 0;
  string       memory_name [8] = '{"smp0", "smp1", "rsp0", "rsp1", "xc0", "xc1", "sym0", "sym1"};

  task automatic load_case(input string name);
    string       directory;
    logic [31:0] words [0:511];
    case_name = name;
    directory = {case_root, name, "/"};
    for (int i = 0; i < 512; i++) case_regs[i] = '1;
    for (int i = 0; i < 2048; i++) case_beats[i] = '1;
    $readmemh({directory, "regs.hex"}, case_regs);
    $readmemh({directory, "samples.hex"}, case_samples);
    $readmemh({directory, "beats.hex"}, case_beats);
    $readmemh({directory, "status.hex"}, case_status);
    for (int m = 0; m < 8; m++) begin
      $readmemh({directory, "mem_", memory_name[m], ".hex"}, words);
      for (int w = 0; w < 512; w++) case_mem[m][w] = words[w];
      $readmemh({directory, "mask_", memory_name[m], ".hex"}, words);
      for (int w = 0; w < 512; w++) case_mask[m][w] = words[w];
    end
    case_register_count = 0;
    while (case_register_count < 511 && case_regs[case_register_count] !== 48'hFFFF_FFFF_FFFF) case_register_count++;
    case_beat_count = 0;
    while (case_beat_count < 2047 && case_beats[case_beat_count] !== 24'hFFFFFF) case_beat_count++;
    if (case_register_count == 0 || $isunknown(case_samples[863]))
      fail($sformatf("case %s did not load from %s", name, directory));
    $display("case %s: %0d register writes, %0d beats", name, case_register_count, case_beat_count);
  endtask

  // AHB MASTER
  // One transfer at a time. The master's HREADY is the gated block's HREADYOUT.
  task automatic fabric_tick();
    @(posedge clk_fabric);
    #(MASTER_DRIVE_NS);
  endtask

  task automatic bus_transfer(input bit write, input logic [15:0] address, input logic [31:0] write_data,
                              output bit error, output logic [31:0] read_data);
    fabric_tick();
    ahb_hsel = 1'b1;
    ahb_htrans = T_NONSEQ;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    fabric_tick();
    ahb_hsel = 1'b0;
    ahb_htrans = T_IDLE;
    ahb_haddr = '0;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? write_data : 32'h0;
    for (int wait_states = 0; hreadyout_out[0] !== 1'b1; wait_states++) begin
      if (wait_states == 400) begin
        fail($sformatf("transfer to 0x%04h held for 400 wait states", address));
        break;
      end
      fabric_tick();
    end
    error = hresp_out[0] === 1'b1;
    read_data = hrdata_out[0];
    ahb_hwdata = '0;
  endtask

  // Pulses of every new gate over one transfer, on a block with nothing else to do. A register access
  // passes one edge at each memory, and a memory access two more at the memory it selects.
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] write_data,
                        output logic [31:0] read_data);
    int start [NEW_GATES];
    int expected;
    bit error;
    for (int g = 0; g < NEW_GATES; g++) start[g] = pulses[g];
    bus_transfer(write, address, write_data, error, read_data);
    if (error)
      fail($sformatf("%s of 0x%04h ended with ERROR", write ? "write" : "read", address));
    else begin
      core_wait(2);
      for (int g = 0; g < NEW_GATES; g++) begin
        if (g < G_MEMORY) expected = 0;
        else if (address[15] && address[13:11] == 3'(g - G_MEMORY)) expected = 1 + MEMORY_HOLD;
        else expected = 1;
        checks_access++;
        if (pulses[g] - start[g] != expected)
          fail($sformatf("%s of 0x%04h: %s passed %0d edges, expected %0d", write ? "write" : "read", address,
                         new_name[g], pulses[g] - start[g], expected));
      end
    end
  endtask

  task automatic write_word(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored);
  endtask

  task automatic read_check(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    access(1'b0, address, 32'h0, data);
    checks_data++;
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s (0x%04h) read 0x%08h, expected 0x%08h under mask 0x%08h", what, address, data, expected, mask));
  endtask

  function automatic logic [15:0] memory_address(input int memory, input int word);
    return 16'h8000 + 16'(memory * 16'h800) + 16'(word * 4);
  endfunction

  task automatic setup_case();
    for (int i = 0; i < case_register_count; i++)
      write_word(case_regs[i][47:32], case_regs[i][31:0]);
  endtask

  // Polls CTRL until the core answers after its reset.
  task automatic wait_core_ready();
    bit          error;
    logic [31:0] data;
    int          polls;
    polls = 0;
    do begin
      bus_transfer(1'b0, A_CTRL, 32'h0, error, data);
      polls++;
    end while (error && polls < 100);
    if (error) fail("the core does not answer after its reset");
  endtask

  task automatic core_reset(input int cycles);
    core_tick(RESET_DRIVE_NS);
    rst_core_n = 1'b0;
    for (int c = 0; c < cycles; c++) begin
      @(negedge clk_core);
      checks_reset++;
      if (new_en !== '0) fail($sformatf("new gate enables %b during the core reset", new_en));
    end
    core_tick(RESET_DRIVE_NS);
    rst_core_n = 1'b1;
    core_wait(3);
    wait_core_ready();
  endtask

  // SAMPLE PORT
  bit                   sender_busy = 1'b0;
  int                   sof_cycle   = -1;
  logic [NEW_GATES-1:0] en_at_sof;

  task automatic send_slot(input int gap, input int trigger, input int when = 0);
    core_tick(SAMPLE_DRIVE_NS);
    case (trigger)
      SOF_REQUEST: begin
        while (bus_request !== 1'b1) core_tick(SAMPLE_DRIVE_NS);
        repeat (when) core_tick(SAMPLE_DRIVE_NS);
      end
      SOF_LAST: begin
        while (!(sb_valid_out[0] === 1'b1 && sb_ready && sb_last_out[0] === 1'b1 && sb_hyp_out[0] === 1'b1))
          core_tick(SAMPLE_DRIVE_NS);
      end
      SOF_CYCLE: begin
        while (cycle < when) core_tick(SAMPLE_DRIVE_NS);
      end
      default: begin
      end
    endcase
    sof_cycle = cycle;
    en_at_sof = new_en;
    for (int chip = 0; chip < 864; chip++) begin
      if (chip > 0) core_tick(SAMPLE_DRIVE_NS);
      smp_valid = 1'b1;
      smp_sof = chip == 0;
      {smp_q, smp_i} = case_samples[chip];
      for (int g = 1; g < gap; g++) begin
        core_tick(SAMPLE_DRIVE_NS);
        smp_valid = 1'b0;
        smp_sof = 1'b0;
        smp_i = '0;
        smp_q = '0;
      end
    end
    core_tick(SAMPLE_DRIVE_NS);
    smp_valid = 1'b0;
    smp_sof = 1'b0;
    smp_i = '0;
    smp_q = '0;
    sender_busy = 1'b0;
  endtask

  // DECODER READY
  // Held high, or from a fixed xorshift sequence so that the stimulus does not depend on the seed.
  bit          ready_random = 1'b0;
  logic [31:0] ready_state  = 32'h2545_F491;

  always @(posedge clk_core) begin
    #(DECODER_DRIVE_NS);
    if (ready_random) begin
      ready_state = ready_state ^ (ready_state << 13);
      ready_state = ready_state ^ (ready_state >> 17);
      ready_state = ready_state ^ (ready_state << 5);
      sb_ready = ready_state[7:6] != 2'b00;
    end else begin
      sb_ready = 1'b1;
    end
  end

  // SOFT BITS
  // Beats are compared with the case by their tag {hyp, code, sym}.
  bit          beats_armed = 1'b0;
  bit          expected_beat [0:2047];
  bit          seen_beat [0:2047];
  logic [11:0] expected_soft [0:2047];
  int          expected_count [2];
  int          received_count [2];
  int          last_beat_cycle = -1;
  int          done_due = -1;
  int          done_mark = 0;    // done pulses counted before the slot

  task automatic arm_beats();
    int tag;
    for (int t = 0; t < 2048; t++) begin
      expected_beat[t] = 1'b0;
      seen_beat[t] = 1'b0;
    end
    expected_count[0] = 0;
    expected_count[1] = 0;
    received_count[0] = 0;
    received_count[1] = 0;
    for (int i = 0; i < case_beat_count; i++) begin
      tag = int'(case_beats[i][22:12]);
      expected_beat[tag] = 1'b1;
      expected_soft[tag] = case_beats[i][11:0];
      expected_count[tag >> 10]++;
    end
    last_beat_cycle = -1;
    done_mark = done_count;
    beats_armed = 1'b1;
  endtask

  always @(negedge clk_core) begin
    int tag;
    int hyp;
    if (done_due == int'(cycle)) begin
      checks_tail++;
      if (engine_done !== 1'b1) fail("engine done did not pulse in the cycle after the last beat");
    end
    if (core_reset_n !== 1'b1) begin
      beats_armed = 1'b0;
    end else if (sb_valid_out[0] === 1'b1 && sb_ready && model_on) begin
      hyp = int'(sb_hyp_out[0]);
      tag = int'({sb_hyp_out[0], sb_code_out[0], sb_sym_out[0]});
      checks_beats++;
      if (!beats_armed) begin
        fail($sformatf("beat with tag 0x%03h and no slot", tag));
      end else if (!expected_beat[tag] || seen_beat[tag]) begin
        fail($sformatf("beat with tag 0x%03h is %s", tag, seen_beat[tag] ? "sent twice" : "not expected"));
      end else begin
        seen_beat[tag] = 1'b1;
        received_count[hyp]++;
        if ({sb_soft_i_out[0], sb_soft_q_out[0]} !== expected_soft[tag])
          fail($sformatf("beat with tag 0x%03h has soft bits 0x%03h, expected 0x%03h", tag,
                         {sb_soft_i_out[0], sb_soft_q_out[0]}, expected_soft[tag]));
        if (hyp == 1 && received_count[0] != expected_count[0]) fail("beat of hypothesis 1 before hypothesis 0 ended");
        if (sb_last_out[0] !== (received_count[hyp] == expected_count[hyp]))
          fail($sformatf("sb_last %b on beat %0d of %0d", sb_last_out[0], received_count[hyp], expected_count[hyp]));
        if (hyp == 1 && received_count[1] == expected_count[1]) begin
          last_beat_cycle = cycle;
          done_due = cycle + 1;
          beats_armed = 1'b0;
        end
      end
    end
  end

  // SLOTS
  task automatic launch_sender(input int gap, input int trigger, input int when = 0);
    sender_busy = 1'b1;
    fork
      send_slot(gap, trigger, when);
    join_none
  endtask

  task automatic start_slot(input int gap, input int trigger, input int when = 0);
    arm_beats();
    launch_sender(gap, trigger, when);
  endtask

  task automatic wait_last_beat();
    int unsigned start;
    start = cycle;
    while (last_beat_cycle < 0) begin
      @(negedge clk_core);
      if (cycle - start > SLOT_LIMIT) begin
        fail($sformatf("slot of %s not ended after %0d cycles (beats %0d of %0d and %0d of %0d)", case_name, SLOT_LIMIT,
                       received_count[0], expected_count[0], received_count[1], expected_count[1]));
        beats_armed = 1'b0;
        break;
      end
    end
  endtask

  task automatic wait_done();
    int unsigned start;
    start = cycle;
    while (done_count == done_mark && cycle - start < SLOT_LIMIT) @(negedge clk_core);
    if (done_count == done_mark) fail("engine done did not pulse");
  endtask

  task automatic finish_slot();
    wait_last_beat();
    wait_done();
    while (sender_busy) @(posedge clk_core);
    $display("%s: slot of %s from smp_sof in cycle %0d to the last beat in cycle %0d", scenario, case_name, sof_cycle,
             last_beat_cycle);
  endtask

  // One slot of the loaded case. It returns once the last beat of hypothesis 1 has been taken.
  task automatic run_slot(input int gap, input int trigger, input int when = 0);
    start_slot(gap, trigger, when);
    finish_slot();
  endtask

  // After the engine's done the gate stays open through the tail, and then every new gate stays shut,
  // as do the older ones, while the block waits with the bus idle.
  task automatic check_waiting(input int cycles);
    int start_pulses [NEW_GATES];
    int start_open [NEW_GATES];
    int start_old [2];
    if (done_cycle < 0) begin
      fail("no slot to wait after");
      return;
    end
    while (cycle < done_cycle + ENGINE_TAIL + 2) @(negedge clk_core);
    checks_tail++;
    if (engine_last_open != done_cycle + ENGINE_TAIL)
      fail($sformatf("engine gate last open %0d cycles after done, expected %0d", engine_last_open - done_cycle,
                     ENGINE_TAIL));
    for (int g = 0; g < NEW_GATES; g++) begin
      start_pulses[g] = pulses[g];
      start_open[g] = open_cycles[g];
    end
    start_old[0] = old_open[0];
    start_old[1] = old_open[1];
    core_wait(cycles);
    @(negedge clk_core);
    for (int g = 0; g < NEW_GATES; g++) begin
      checks_waiting++;
      if (pulses[g] != start_pulses[g] || open_cycles[g] != start_open[g])
        fail($sformatf("%s passed %0d edges and was enabled in %0d cycles of %0d while waiting", new_name[g],
                       pulses[g] - start_pulses[g], open_cycles[g] - start_open[g], cycles));
    end
    checks_waiting++;
    if (old_open[0] != start_old[0] || old_open[1] != start_old[1])
      fail($sformatf("older gates enabled in %0d cycles (reference %0d) while waiting", old_open[0] - start_old[0],
                     old_open[1] - start_old[1]));
  endtask

  // Every new gate stays shut for the given cycles, with the block idle and the bus quiet.
  task automatic check_shut(input int cycles, input string what);
    int start_pulses [NEW_GATES];
    for (int g = 0; g < NEW_GATES; g++) start_pulses[g] = pulses[g];
    repeat (cycles) begin
      @(negedge clk_core);
      checks_waiting++;
      if (new_en !== '0) fail($sformatf("new gate enables %b %s", new_en, what));
    end
    for (int g = 0; g < NEW_GATES; g++)
      if (pulses[g] != start_pulses[g])
        fail($sformatf("%s passed %0d edges %s", new_name[g], pulses[g] - start_pulses[g], what));
  endtask

  task automatic check_results();
    read_check(A_ACTIVE_SHIFTS, case_status[0], 32'hFFFF_FFFF, "ACTIVE_SHIFTS");
    read_check(A_ENERGY_MAX, case_status[1], 32'hFFFF_FFFF, "ENERGY_MAX");
    read_check(A_NOISE, case_status[2], 32'hFFFF_FFFF, "NOISE");
    read_check(A_ACTIVE_CODES, case_status[3], 32'hFFFF_FFFF, "ACTIVE_CODES");
  endtask

  // The first and last defined words of each memory, read while its gate is shut.
  task automatic check_memories(input int words);
    int found;
    for (int m = 0; m < 8; m++) begin
      found = 0;
      for (int w = 0; w < 512 && found < words; w++)
        if (case_mask[m][w] != 0) begin
          read_check(memory_address(m, w), case_mem[m][w], case_mask[m][w], $sformatf("%s word %0d", memory_name[m], w));
          found++;
        end
      found = 0;
      for (int w = 511; w >= 0 && found < words; w--)
        if (case_mask[m][w] != 0) begin
          read_check(memory_address(m, w), case_mem[m][w], case_mask[m][w], $sformatf("%s word %0d", memory_name[m], w));
          found++;
        end
    end
  endtask

  task automatic verdict(input bit hyp, input bit pass);
    int unsigned sent;
    core_tick(DECODER_DRIVE_NS);
    vd_valid = 1'b1;
    vd_hyp = hyp;
    vd_pass = pass;
    sent = cycle;
    core_tick(DECODER_DRIVE_NS);
    vd_valid = 1'b0;
    while (cycle < sent + 3) @(negedge clk_core);
    checks_data++;
    if (kept_valid_out[0] !== pass || (pass && kept_hyp_out[0] !== hyp))
      fail($sformatf("kept_valid %b and kept_hyp %b 3 cycles after a verdict for hypothesis %0d", kept_valid_out[0],
                     kept_hyp_out[0], hyp));
  endtask

  // SCENARIOS
  task automatic power_up();
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    repeat (6) fabric_tick();
    rst_fabric_n = 1'b1;
    repeat (2) fabric_tick();
    core_tick(RESET_DRIVE_NS);
    rst_core_n = 1'b1;
    core_wait(3);
    wait_core_ready();
    check_shut(200, "after power-up");
  endtask

  // A whole slot at the front end's rate, a verdict and a memory read in the engine's tail, and the
  // wait after them
  task automatic test_whole_slot();
    logic [31:0] data;
    bit          error;
    scenario = "whole slot";
    load_case("full16a");
    setup_case();
    run_slot(64, SOF_NOW);
    $display("%s: %0d cycles from chip 863 to the last beat", scenario, last_beat_cycle - (sof_cycle + 863 * 64));
    fork
      verdict(1'b1, 1'b1);
      begin
        bus_transfer(1'b0, memory_address(M_SYM1, 0), 32'h0, error, data);
        checks_data++;
        if (error || (data & case_mask[M_SYM1][0]) !== (case_mem[M_SYM1][0] & case_mask[M_SYM1][0]))
          fail($sformatf("read of sym1 word 0 in the engine's tail: %s 0x%08h, expected OKAY 0x%08h",
                         error ? "ERROR" : "OKAY", data, case_mem[M_SYM1][0]));
        checks_tail++;
        if (request_cycle <= done_cycle || request_cycle > done_cycle + ENGINE_TAIL)
          fail($sformatf("read of sym1 word 0 reached the core %0d cycles after done, not in the tail",
                         request_cycle - done_cycle));
      end
    join
    check_waiting(SUBFRAME - (done_cycle + ENGINE_TAIL + 2 - sof_cycle));
    $display("%s: gates shut until cycle %0d, the next smp_sof of the subframe", scenario, cycle);
    check_results();
    check_memories(4);
  endtask

  // An AHB memory access while the memory gates are shut: a write, a read of it, and a slot word
  task automatic test_read_while_shut();
    logic [31:0] value;
    scenario = "memory access while shut";
    check_shut(50, "before the access");
    value = 32'h5A3C_0F96 ^ cycle;
    write_word(memory_address(M_SMP1, 400), value);
    check_shut(20, "after a memory write");
    read_check(memory_address(M_SMP1, 400), value, 32'hFFFF_FFFF, "smp1 word 400 after its write");
    check_shut(20, "after a memory read");
    read_check(memory_address(M_SYM0, 0), case_mem[M_SYM0][0], case_mask[M_SYM0][0], "sym0 word 0");
    read_check(A_STATUS, 32'h0000_003E, 32'hFFFF_FFFF, "STATUS after the slot and its verdict");
    check_shut(20, "after a register read");
  endtask

  // smp_sof in the first cycle of waiting, once the engine gate has shut, then in the cycle of the
  // last beat, which is the first in which the block takes a new slot
  task automatic test_sof_at_wait();
    int first_shut;
    int last_beat;
    scenario = "smp_sof in the first cycle of waiting";
    load_case("codes8");
    setup_case();
    run_slot(1, SOF_NOW);
    first_shut = done_cycle + ENGINE_TAIL + 1;
    start_slot(1, SOF_CYCLE, first_shut);
    while (sender_busy) @(posedge clk_core);
    checks_tail++;
    if (sof_cycle != first_shut) fail($sformatf("smp_sof sent in cycle %0d, not %0d", sof_cycle, first_shut));
    if (en_at_sof !== '0) fail($sformatf("new gate enables %b in the cycle of smp_sof", en_at_sof));

    // the next slot's smp_sof goes out with this slot's last beat
    launch_sender(1, SOF_LAST);
    wait_last_beat();
    wait_done();
    last_beat = last_beat_cycle;
    $display("%s: slot of %s from smp_sof in cycle %0d to the last beat in cycle %0d", scenario, case_name, first_shut,
             last_beat);
    scenario = "smp_sof with the last beat";
    arm_beats();
    checks_tail++;
    if (sof_cycle != last_beat) fail($sformatf("smp_sof sent in cycle %0d, the last beat in %0d", sof_cycle, last_beat));
    finish_slot();
    check_waiting(200);
    check_results();
    read_check(memory_address(M_SMP0, 0), case_mem[M_SMP0][0], case_mask[M_SMP0][0], "smp0 word 0 (chip 0)");
    read_check(memory_address(M_SMP1, 367), case_mem[M_SMP1][367], case_mask[M_SMP1][367], "smp1 word 367 (chip 863)");
  endtask

  // smp_sof in the cycle in which an AHB memory read, then a register write, reaches the core
  task automatic test_sof_with_access();
    logic [31:0] pattern;
    logic [31:0] data;
    bit          error;
    scenario = "smp_sof with a memory read";
    load_case("codes1");
    setup_case();
    pattern = 32'hC3A5_0001 ^ cycle;
    write_word(memory_address(M_SMP0, 0), pattern);
    check_shut(100, "before the read");
    fork
      run_slot(1, SOF_REQUEST);
      begin
        bus_transfer(1'b0, memory_address(M_SMP0, 0), 32'h0, error, data);
        checks_data++;
        if (error || data !== pattern)
          fail($sformatf("read of smp0 word 0 with smp_sof: %s 0x%08h, expected OKAY 0x%08h", error ? "ERROR" : "OKAY",
                         data, pattern));
      end
    join
    check_waiting(200);
    read_check(memory_address(M_SMP0, 0), case_mem[M_SMP0][0], case_mask[M_SMP0][0], "smp0 word 0 (chip 0)");

    scenario = "smp_sof with a register write";
    check_shut(100, "before the write");
    fork
      run_slot(1, SOF_REQUEST);
      begin
        bus_transfer(1'b1, A_CODE_MASK, 32'h0000_FFFF, error, data);
        checks_data++;
        if (error) fail("write of CODE_MASK with smp_sof ended with ERROR");
      end
    join
    check_waiting(200);
    check_results();

    // the memory read again, one and two cycles ahead of smp_sof
    for (int offset = 1; offset <= 2; offset++) begin
      scenario = $sformatf("smp_sof %0d cycles after a memory read", offset);
      write_word(memory_address(M_SMP0, 0), pattern ^ offset);
      fork
        run_slot(1, SOF_REQUEST, offset);
        begin
          bus_transfer(1'b0, memory_address(M_SMP0, 0), 32'h0, error, data);
          checks_data++;
          if (error || data !== (pattern ^ offset))
            fail($sformatf("read of smp0 word 0 before smp_sof: %s 0x%08h", error ? "ERROR" : "OKAY", data));
        end
      join
      check_waiting(100);
    end
  endtask

  // A slot whose code mask is empty sends no beat, and its done comes at the end of the passes.
  task automatic test_empty_mask();
    scenario = "slot with an empty code mask";
    load_case("emptymask");
    setup_case();
    start_slot(1, SOF_NOW);
    wait_done();
    while (sender_busy) @(posedge clk_core);
    beats_armed = 1'b0;
    $display("%s: slot of %s from smp_sof in cycle %0d to done in cycle %0d", scenario, case_name, sof_cycle, done_cycle);
    check_waiting(200);
    check_results();
  endtask

  // Core resets while gated, with code_alloc running, with beats going out and in the engine's tail,
  // each followed by a slot. The slot after the third takes its beats with sb_ready going up and down.
  task automatic test_core_resets();
    scenario = "core reset while gated";
    check_shut(100, "before the reset");
    core_reset(6);
    check_shut(200, "after the reset");
    load_case("codes1");
    setup_case();
    run_slot(1, SOF_NOW);
    check_waiting(200);
    check_results();

    scenario = "core reset with code_alloc running";
    start_slot(1, SOF_NOW);
    while (alloc_start !== 1'b1) @(negedge clk_core);
    repeat (4) @(negedge clk_core);
    checks_reset++;
    if (new_en[G_ALLOC] !== 1'b1) fail("code_alloc gate not open before the reset");
    core_reset(4);
    while (sender_busy) @(posedge clk_core);
    check_shut(200, "after a reset with code_alloc running");
    setup_case();
    run_slot(1, SOF_NOW);
    check_waiting(200);
    check_results();

    scenario = "core reset with beats going out";
    load_case("codes8");
    setup_case();
    start_slot(1, SOF_NOW);
    while (received_count[0] < 40) @(negedge clk_core);
    checks_reset++;
    if (new_en[G_ENGINE] !== 1'b1) fail("engine gate not open before the reset");
    core_reset(3);
    check_shut(200, "after a reset with beats going out");
    setup_case();
    ready_random = 1'b1;
    run_slot(1, SOF_NOW);
    ready_random = 1'b0;

    scenario = "core reset in the engine's tail";
    while (cycle < last_beat_cycle + 12) @(negedge clk_core);
    checks_reset++;
    if (new_en[G_ENGINE] !== 1'b1) fail("engine gate not open in its tail");
    core_reset(2);
    check_shut(200, "after a reset in the engine's tail");
    setup_case();
    run_slot(1, SOF_NOW);
    check_waiting(200);
    check_results();
  endtask

  // Shift mode with junk in the enable flags, then func mode, a core reset and a slot
  task automatic deposit(input logic run, input logic [4:0] tail, input logic [7:0] access_flags,
                         input logic [7:0] capture_flags);
    force dut.u_jd_engine.engine_run = run;
    force dut.u_jd_engine.engine_tail = tail;
    force dut.mem_access = access_flags;
    force dut.mem_capture = capture_flags;
    force reference.u_jd_engine.engine_run = run;
    force reference.u_jd_engine.engine_tail = tail;
    force reference.mem_access = access_flags;
    force reference.mem_capture = capture_flags;
    #(0.1);
    release dut.u_jd_engine.engine_run;
    release dut.u_jd_engine.engine_tail;
    release dut.mem_access;
    release dut.mem_capture;
    release reference.u_jd_engine.engine_run;
    release reference.u_jd_engine.engine_tail;
    release reference.mem_access;
    release reference.mem_capture;
  endtask

  task automatic test_shift_to_func();
    localparam logic [7:0] ACCESS_FLAGS  = 8'b1010_0110;
    localparam logic [7:0] CAPTURE_FLAGS = 8'b0101_0011;
    int   start_pulses [NEW_GATES];
    int   start_open [NEW_GATES];
    logic expected;
    scenario = "shift mode";
    check_shut(50, "before shift");
    core_half_ns = SHIFT_PERIOD_NS / 2.0;
    fabric_half_ns = SHIFT_PERIOD_NS / 2.0;
    core_wait(2);
    core_tick(SAMPLE_DRIVE_NS);
    test_mode = 1'b1;
    scan_en = 1'b1;
    @(negedge clk_core);
    for (int g = 0; g < NEW_GATES; g++) start_pulses[g] = pulses[g];
    repeat (40) @(negedge clk_core);
    for (int g = 0; g < NEW_GATES; g++) begin
      checks_shift++;
      if (pulses[g] - start_pulses[g] != 40)
        fail($sformatf("%s passed %0d of 40 edges in shift mode", new_name[g], pulses[g] - start_pulses[g]));
    end

    // The last shift edge leaves the deposited values in the flags, and the gates follow them from the
    // first cycle with scan_en low. The units' own state is not reset either. resp_build, clocked while
    // idle in shift, pulses done every four cycles, so the engine runs and requests memories.
    scenario = "func mode after shift";
    model_on = 1'b0;
    core_tick(0.1);
    deposit(1'b1, 5'd19, ACCESS_FLAGS, CAPTURE_FLAGS);
    #(SAMPLE_DRIVE_NS - 0.2);
    scan_en = 1'b0;
    @(negedge clk_core);
    for (int g = 0; g < NEW_GATES; g++) begin
      if (g == G_ENGINE) expected = 1'b1;
      else if (g == G_ALLOC) expected = alloc_start === 1'b1 || dut.u_code_alloc.busy === 1'b1;
      else expected = ACCESS_FLAGS[g - G_MEMORY] | CAPTURE_FLAGS[g - G_MEMORY] | request[g - G_MEMORY] | bus_request;
      checks_shift++;
      if (new_en[g] !== expected)
        fail($sformatf("%s: enable %b in the first cycle after shift, its flags and requests ask for %b", new_name[g],
                       new_en[g], expected));
    end
    for (int g = 0; g < NEW_GATES; g++) begin
      start_pulses[g] = pulses[g];
      start_open[g] = open_cycles[g];
    end
    repeat (10) @(negedge clk_core);
    for (int g = 0; g < NEW_GATES; g++) begin
      checks_shift++;
      if (pulses[g] - start_pulses[g] != open_cycles[g] - start_open[g])
        fail($sformatf("%s passed %0d edges in func mode after shift, with its enable high in %0d cycles", new_name[g],
                       pulses[g] - start_pulses[g], open_cycles[g] - start_open[g]));
    end
    test_mode = 1'b0;
    core_half_ns = CORE_PERIOD_NS / 2.0;
    fabric_half_ns = FABRIC_PERIOD_NS / 2.0;
    repeat (4) @(negedge clk_core);
    checks_shift++;
    if (new_en[G_ENGINE] !== 1'b1) fail("engine gate shut before the core reset, although its run flag holds 1");

    scenario = "core reset after shift";
    core_reset(4);
    check_shut(200, "after the core reset that follows shift");
    load_case("codes1");
    setup_case();
    run_slot(1, SOF_NOW);
    check_waiting(200);
    check_results();
  endtask

  // MAIN
  initial begin : main
    string root;
    if ($value$plusargs("cases=%s", root)) case_root = {root, "/"};
    power_up();
    test_whole_slot();
    test_read_while_shut();
    test_sof_at_wait();
    test_sof_with_access();
    test_empty_mask();
    test_core_resets();
    test_shift_to_func();
    scenario = "end";
    core_wait(20);

    $display("checks: enable %0d, gated edge %0d, wiring %0d, older gates %0d, ports %0d, beats %0d,", checks_enable,
             checks_edge, checks_wiring, checks_old, checks_ports, checks_beats);
    $display("checks: access %0d, waiting %0d, tail %0d, shift %0d, reset %0d, data %0d", checks_access, checks_waiting,
             checks_tail, checks_shift, checks_reset, checks_data);
    if (checks_enable == 0 || checks_edge == 0 || checks_wiring == 0 || checks_old == 0 || checks_ports == 0 ||
        checks_beats == 0 || checks_access == 0 || checks_waiting == 0 || checks_tail == 0 || checks_shift == 0 ||
        checks_reset == 0 || checks_data == 0)
      fail("a kind of check never ran");
    if (errors == 0) $display("GATING PASS");
    else $display("GATING FAIL");
    $finish(0);
  end

  // WATCHDOG
  initial begin
    #(40.0e6);
    fail("the run did not finish within 40 ms");
    $display("GATING FAIL");
    $finish(0);
  end

endmodule
