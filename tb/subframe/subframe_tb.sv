`timescale 1ns/1ps

module subframe_tb;

  // TIMING
  localparam real CORE_HIGH_NS     = 6.103;   // 12.207 ns with the 1 ps step
  localparam real CORE_LOW_NS      = 6.104;
  localparam real FABRIC_PERIOD_NS = 19.23;
  localparam real FABRIC_START_NS  = 7.31;
  localparam real SAMPLE_DRIVE_NS  = 0.5;
  localparam real DECODER_DRIVE_NS = 1.0;
  localparam real MASTER_DRIVE_NS  = 1.0;
  localparam real RESET_DRIVE_NS   = 3.0;
  localparam int  SUBFRAME_CYCLES  = 409600;  // 5 ms of clk_core
  localparam int  CHIP_GAP         = 64;
  localparam int  LATENCY_BUDGET   = 30000;
  localparam int  SETUP_LIMIT      = 20000;   // clk_core cycles for power-up and configuration
  localparam int  PROCESS_LIMIT    = 200000;
  localparam int  WAIT_STATE_LIMIT = 200;
  localparam int  KEPT_DELAY       = 3;
  localparam int  ERROR_LIMIT      = 30;

  // REGISTER MAP
  localparam logic [15:0] A_CTRL   = 16'h0000;
  localparam logic [15:0] A_STATUS = 16'h0004;
  localparam int          M_SYM0   = 6;

  localparam logic [1:0] T_IDLE   = 2'd0;
  localparam logic [1:0] T_NONSEQ = 2'd2;

  // DUT PORTS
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
  wire         ahb_hready;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;
  wire         irq;
  wire  [7:0]  scan_out;
  logic        smp_valid    = 1'b0;
  logic        smp_sof      = 1'b0;
  logic [11:0] smp_i        = '0;
  logic [11:0] smp_q        = '0;
  wire         sb_valid;
  logic        sb_ready     = 1'b1;
  wire         sb_hyp;
  wire  [3:0]  sb_code;
  wire  [5:0]  sb_sym;
  wire  [5:0]  sb_soft_i;
  wire  [5:0]  sb_soft_q;
  wire         sb_last;
  logic        vd_valid     = 1'b0;
  logic        vd_hyp       = 1'b0;
  logic        vd_pass      = 1'b0;
  wire         kept_valid;
  wire         kept_hyp;

  assign ahb_hready = ahb_hreadyout;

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
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out),
    .smp_valid     (smp_valid),
    .smp_sof       (smp_sof),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .sb_valid      (sb_valid),
    .sb_ready      (sb_ready),
    .sb_hyp        (sb_hyp),
    .sb_code       (sb_code),
    .sb_sym        (sb_sym),
    .sb_soft_i     (sb_soft_i),
    .sb_soft_q     (sb_soft_q),
    .sb_last       (sb_last),
    .vd_valid      (vd_valid),
    .vd_hyp        (vd_hyp),
    .vd_pass       (vd_pass),
    .kept_valid    (kept_valid),
    .kept_hyp      (kept_hyp)
  );

  // The harness closes the open activity file and opens NAME.saif, or none for an empty name.
  import "DPI-C" function void activity_window(input string name);
  import "DPI-C" function void activity_sample();

  // RUN STATE
  int          errors = 0;
  int unsigned cyc    = 0;
  int          waiting_cycles = 16384;

  function automatic void finish_run();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    activity_window("");
    $finish(0);
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("ERROR at %0t ps, core cycle %0d: %s", $time, cyc, message);
    if (errors >= ERROR_LIMIT) begin
      $display("too many errors, run stopped");
      finish_run();
    end
  endfunction

  // CLOCKS
  initial begin
    forever begin
      #(CORE_LOW_NS);
      clk_core = 1'b1;
      #(CORE_HIGH_NS);
      clk_core = 1'b0;
    end
  end

  initial begin
    #(FABRIC_START_NS);
    forever begin
      clk_fabric = ~clk_fabric;
      #(FABRIC_PERIOD_NS / 2.0);
    end
  end

  always @(posedge clk_core) cyc <= cyc + 1;
  always @(clk_core) activity_sample();

  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic fabric_tick();
    @(posedge clk_fabric);
    #(MASTER_DRIVE_NS);
  endtask

  // WATCHDOG
  int unsigned cycle_limit;

  initial begin
    void'($value$plusargs("waiting_cycles=%d", waiting_cycles));
    cycle_limit = SETUP_LIMIT + 864 * CHIP_GAP + PROCESS_LIMIT + waiting_cycles;
  end

  always @(posedge clk_core) begin
    if (cyc > cycle_limit) begin
      fail($sformatf("watchdog: the run did not finish within %0d clk_core cycles", cycle_limit));
      finish_run();
    end
  end

  // CASE DATA
  string       case_dir = "tests/cases/full16a/";
  logic [47:0] case_regs    [0:511];
  logic [23:0] case_samples [0:863];
  logic [23:0] case_beats   [0:2047];
  logic [31:0] case_mem     [0:511];
  logic [31:0] case_mask    [0:511];
  int          case_nregs  = 0;
  int          case_nbeats = 0;

  function automatic bit read_case_file(input string name);
    int fd;
    fd = $fopen({case_dir, name}, "r");
    if (fd == 0) begin
      fail($sformatf("case file %s%s is missing", case_dir, name));
      return 0;
    end
    $fclose(fd);
    return 1;
  endfunction

  task automatic load_case();
    for (int i = 0; i < 512; i++) case_regs[i] = '1;
    for (int i = 0; i < 2048; i++) case_beats[i] = '1;
    for (int i = 0; i < 512; i++) begin
      case_mem[i] = '0;
      case_mask[i] = '0;
    end
    if (read_case_file("regs.hex")) $readmemh({case_dir, "regs.hex"}, case_regs);
    if (read_case_file("samples.hex")) $readmemh({case_dir, "samples.hex"}, case_samples);
    if (read_case_file("beats.hex")) $readmemh({case_dir, "beats.hex"}, case_beats);
    if (read_case_file("mem_sym0.hex")) $readmemh({case_dir, "mem_sym0.hex"}, case_mem);
    if (read_case_file("mask_sym0.hex")) $readmemh({case_dir, "mask_sym0.hex"}, case_mask);
    while (case_nregs < 511 && case_regs[case_nregs] != 48'hFFFF_FFFF_FFFF) case_nregs++;
    while (case_nbeats < 2047 && case_beats[case_nbeats] != 24'hFFFFFF) case_nbeats++;
    $display("case %s: %0d register writes, %0d beats", case_dir, case_nregs, case_nbeats);
  endtask

  // AHB MASTER
  // One word transfer at a time, driven 1 ns after the clk_fabric edge. The
  // slave's outputs are read in the same cycle, before the edge that takes them.
  task automatic ahb_transfer(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error);
    int waits;
    fabric_tick();
    if (ahb_hreadyout !== 1'b1) fail($sformatf("HREADYOUT %b with no transfer in progress", ahb_hreadyout));
    ahb_hsel = 1'b1;
    ahb_htrans = T_NONSEQ;
    ahb_haddr = addr;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;

    fabric_tick();
    ahb_hsel = 1'b0;
    ahb_htrans = T_IDLE;
    ahb_haddr = '0;
    ahb_hwrite = 1'b0;
    ahb_hsize = '0;
    ahb_hwdata = write ? wdata : '0;
    waits = 0;
    while (ahb_hreadyout !== 1'b1 && waits <= WAIT_STATE_LIMIT) begin
      waits++;
      fabric_tick();
    end
    if (waits > WAIT_STATE_LIMIT) fail($sformatf("transfer to 0x%04h held for %0d wait states", addr, WAIT_STATE_LIMIT));
    error = ahb_hresp !== 1'b0;
    rdata = ahb_hrdata;

    fabric_tick();
    ahb_hwdata = '0;
  endtask

  task automatic ahb_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit          error;
    ahb_transfer(1'b1, addr, data, rdata, error);
    if (error) fail($sformatf("write of 0x%08h to 0x%04h: ERROR response", data, addr));
  endtask

  task automatic ahb_read_check(input logic [15:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                                input string what);
    logic [31:0] rdata;
    bit          error;
    ahb_transfer(1'b0, addr, 32'h0, rdata, error);
    if (error) fail($sformatf("read of %s at 0x%04h: ERROR response", what, addr));
    else if ((rdata & mask) !== (expected & mask))
      fail($sformatf("read of %s at 0x%04h: 0x%08h, expected 0x%08h under mask 0x%08h", what, addr, rdata, expected, mask));
    else $display("read of %s at 0x%04h: 0x%08h as expected", what, addr, rdata);
  endtask

  // POWER-UP
  // The bus reset is held for six clk_fabric cycles. The core then answers
  // with ERROR until it has left its reset, so CTRL is polled.
  task automatic power_up();
    logic [31:0] rdata;
    bit          error;
    int          polls;
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    repeat (6) fabric_tick();
    rst_fabric_n = 1'b1;
    repeat (2) fabric_tick();

    @(posedge clk_core);
    #(RESET_DRIVE_NS);
    rst_core_n = 1'b1;

    polls = 0;
    do begin
      ahb_transfer(1'b0, A_CTRL, 32'h0, rdata, error);
      polls++;
    end while (error && polls < 200);
    if (error) fail("the core does not answer after its reset");
  endtask

  task automatic configure();
    logic [15:0] addr;
    logic [31:0] data;
    for (int i = 0; i < case_nregs; i++) begin
      {addr, data} = case_regs[i];
      ahb_write(addr, data);
    end
    {addr, data} = case_regs[case_nregs - 1];
    if (addr != A_CTRL || !data[0]) fail("the case's last register write does not set CTRL.ENABLE");
  endtask

  // SAMPLE PORT
  // Chips 0 to 863, one every 64 cycles, with the front end quiet between them.
  task automatic send_slot();
    for (int chip = 0; chip < 864; chip++) begin
      @(posedge clk_core);
      #(SAMPLE_DRIVE_NS);
      smp_valid = 1'b1;
      smp_sof = chip == 0;
      {smp_q, smp_i} = case_samples[chip];
      @(posedge clk_core);
      #(SAMPLE_DRIVE_NS);
      smp_valid = 1'b0;
      smp_sof = 1'b0;
      core_wait(CHIP_GAP - 2);
    end
  endtask

  // DECODER SIDE
  // sb_ready stays high. One verdict is offered for one cycle on request.
  bit vd_request  = 1'b0;
  bit vd_req_hyp  = 1'b0;
  bit vd_req_pass = 1'b0;

  initial begin : decoder
    forever begin
      @(posedge clk_core);
      #(DECODER_DRIVE_NS);
      vd_valid = vd_request;
      vd_hyp = vd_request ? vd_req_hyp : 1'b0;
      vd_pass = vd_request ? vd_req_pass : 1'b0;
      vd_request = 1'b0;
    end
  end

  // PHASES AND BEATS
  // Events are seen at the falling edge before the rising edge that takes
  // them, and cycle numbers are those of that falling edge.
  logic [11:0] expected_soft [0:2047];   // by tag {hyp, code, sym}
  bit          expected_has  [0:2047];
  bit          seen          [0:2047];
  int          expected_count [0:1];
  int          beat_count     [0:1];
  bit          slot_started   = 1'b0;
  bit          slot_ended     = 1'b0;
  int          chip_index     = -1;
  int unsigned sof_cycle      = 0;
  int unsigned chip863_cycle  = 0;
  int unsigned last_cycle     = 0;
  int unsigned verdict_cycle  = 0;
  bit          verdict_sent   = 1'b0;
  bit          kept_expected  = 1'b0;
  bit          kept_hyp_expected = 1'b0;

  task automatic arm_beats();
    int h;
    int tag;
    for (int t = 0; t < 2048; t++) begin
      expected_has[t] = 1'b0;
      seen[t] = 1'b0;
    end
    expected_count[0] = 0;
    expected_count[1] = 0;
    beat_count[0] = 0;
    beat_count[1] = 0;
    for (int i = 0; i < case_nbeats; i++) begin
      h = int'(case_beats[i][22]);
      tag = int'(case_beats[i][22:12]);
      if (expected_has[tag]) fail($sformatf("beats.hex lists tag 0x%03h twice", tag));
      expected_has[tag] = 1'b1;
      expected_soft[tag] = case_beats[i][11:0];
      expected_count[h]++;
    end
    if (expected_count[0] != 44 * 16 || expected_count[1] != 44 * 16)
      fail($sformatf("beats.hex has %0d and %0d beats, expected %0d per hypothesis", expected_count[0], expected_count[1], 44 * 16));
  endtask

  function automatic void take_beat();
    int h;
    int tag;
    bit last_expected;
    h = int'(sb_hyp);
    tag = {sb_hyp, sb_code, sb_sym};
    if (!slot_started || slot_ended) begin
      fail($sformatf("beat hyp %0d code %0d sym %0d outside the slot", h, sb_code, sb_sym));
      return;
    end
    if (!expected_has[tag]) begin
      fail($sformatf("beat hyp %0d code %0d sym %0d is not expected", h, sb_code, sb_sym));
      return;
    end
    if (seen[tag]) begin
      fail($sformatf("beat hyp %0d code %0d sym %0d sent twice", h, sb_code, sb_sym));
      return;
    end
    seen[tag] = 1'b1;
    beat_count[h]++;
    if ({sb_soft_i, sb_soft_q} !== expected_soft[tag])
      fail($sformatf("beat hyp %0d code %0d sym %0d: soft %0d %0d, expected %0d %0d", h, sb_code, sb_sym,
                     $signed(sb_soft_i), $signed(sb_soft_q),
                     $signed(expected_soft[tag][11:6]), $signed(expected_soft[tag][5:0])));
    if (h == 0 && beat_count[1] > 0) fail("beat of hypothesis 0 after a beat of hypothesis 1");
    if (h == 1 && beat_count[0] < expected_count[0]) fail("beat of hypothesis 1 before the last beat of hypothesis 0");
    last_expected = beat_count[h] == expected_count[h];
    if (sb_last !== last_expected)
      fail($sformatf("sb_last %b on beat %0d of %0d of hypothesis %0d", sb_last, beat_count[h], expected_count[h], h));
    if (h == 1 && last_expected) begin
      slot_ended = 1'b1;
      last_cycle = cyc;
      activity_window("waiting");
    end
  endfunction

  always @(negedge clk_core) begin
    if (rst_core_n === 1'b1) begin
      if (smp_valid && smp_sof && !slot_started) begin
        slot_started = 1'b1;
        chip_index = 0;
        sof_cycle = cyc;
        activity_window("capture");
      end else if (smp_valid && slot_started && chip_index < 863) begin
        chip_index++;
        if (chip_index == 863) begin
          chip863_cycle = cyc;
          activity_window("processing");
        end
      end

      if (sb_valid === 1'b1 && sb_ready) take_beat();
      else if (sb_valid !== 1'b0) fail($sformatf("sb_valid is %b", sb_valid));

      if (vd_valid) begin
        verdict_cycle = cyc;
        verdict_sent = 1'b1;
      end
      if (verdict_sent && cyc - verdict_cycle >= KEPT_DELAY) begin
        if (kept_valid !== kept_expected || (kept_expected && kept_hyp !== kept_hyp_expected))
          fail($sformatf("kept_valid %b kept_hyp %b, %0d cycles after the verdict, expected %b %b", kept_valid, kept_hyp,
                         cyc - verdict_cycle, kept_expected, kept_hyp_expected));
      end else if (kept_valid !== 1'b0) begin
        fail($sformatf("kept_valid %b before any verdict", kept_valid));
      end
    end
  end

  // MAIN
  initial begin : main
    int unsigned start;
    int          memory_word;
    int          latency;
    activity_window("setup");
    load_case();
    arm_beats();
    power_up();
    configure();
    if (cyc > SETUP_LIMIT) fail($sformatf("power-up and configuration took %0d cycles", cyc));

    // capture and processing
    fork
      send_slot();
    join_none
    start = cyc;
    while (!slot_ended && cyc - start < 864 * CHIP_GAP + PROCESS_LIMIT) @(posedge clk_core);
    if (!slot_ended) begin
      fail($sformatf("slot did not end (beats %0d and %0d of %0d and %0d)", beat_count[0], beat_count[1],
                     expected_count[0], expected_count[1]));
      finish_run();
    end
    latency = int'(last_cycle - chip863_cycle);
    if (latency > LATENCY_BUDGET) fail($sformatf("slot latency of %0d cycles is over the budget of %0d", latency, LATENCY_BUDGET));

    // verdict: hypothesis 0 passes and is kept
    @(posedge clk_core);
    vd_req_hyp = 1'b0;
    vd_req_pass = 1'b1;
    vd_request = 1'b1;
    kept_expected = 1'b1;
    kept_hyp_expected = 1'b0;

    // waiting, with one memory read and one status read
    memory_word = 0;
    while (memory_word < 511 && case_mask[memory_word] == 32'h0) memory_word++;
    if (case_mask[memory_word] == 32'h0) fail("mask_sym0.hex defines no word");
    while (cyc - last_cycle < waiting_cycles / 4) @(posedge clk_core);
    ahb_read_check(16'h8000 + 16'(M_SYM0 * 16'h800) + 16'(memory_word * 4), case_mem[memory_word], case_mask[memory_word],
                   $sformatf("sym0 word %0d", memory_word));
    while (cyc - last_cycle < waiting_cycles / 2) @(posedge clk_core);
    ahb_read_check(A_STATUS, {26'h0, 1'b1, 1'b1, kept_hyp_expected, kept_expected, 1'b1, 1'b0}, 32'hFFFF_FFFF, "STATUS");
    while (cyc - last_cycle < waiting_cycles) @(posedge clk_core);
    activity_window("");

    // phase boundaries in clk_core cycles from the cycle that took smp_sof
    $display("PHASE capture %0d %0d", 0, chip863_cycle - sof_cycle);
    $display("PHASE processing %0d %0d", chip863_cycle - sof_cycle, last_cycle - sof_cycle);
    $display("PHASE waiting %0d %0d simulated %0d", last_cycle - sof_cycle, SUBFRAME_CYCLES, waiting_cycles);
    $display("FIGURE slot_latency_cycles %0d", latency);
    if (last_cycle - sof_cycle + waiting_cycles > SUBFRAME_CYCLES)
      fail($sformatf("the simulated waiting window of %0d cycles runs past the subframe", waiting_cycles));
    finish_run();
  end

endmodule
