`timescale 1ns/1ps

// Core resets in the reciprocal phase of a slot, each followed by word writes and read-backs of every memory.
//
// The divider writes one reciprocal word every STEP cycles, to xc0 for hypothesis 0 and to xc1 for hypothesis 1.
// A unit's memory request that outlived a core reset would stay on its port while the engine's clock is stopped and
// join the AHB accesses there. Memory contents are undefined after a core reset, but a word written after it must
// read back. Run +hyp=H starts STEP slots of full16a at one sample per cycle and resets the core CUT[H] + k cycles
// after the cycle in which the k-th slot's smp_sof is taken, so that one reset falls in the cycle of a reciprocal
// write of hypothesis H whatever its phase. CUT is the middle of the span of those writes (see the run record
// reciprocal_resets), so the sweep stays inside the span if the schedule moves by up to MARGIN cycles.
module recip_reset_tb;

  // TIMING
  localparam real FABRIC_PERIOD_NS = 19.23;
  localparam real FABRIC_START_NS  = 7.31;   // odd phase against clk_core
  localparam real DRIVE_NS         = 1.0;
  localparam real RESET_DRIVE_NS   = 3.0;
  localparam int  READY_POLLS      = 40;     // CTRL reads after a core reset before the core must answer
  localparam int  ERROR_LIMIT      = 20;

  // SWEEP
  localparam int STEP   = 23;
  localparam int MARGIN = 150;
  localparam int CUT [0:1] = '{6947, 10441};

  // REGISTER MAP
  localparam logic [15:0] A_CTRL   = 16'h0000;
  localparam logic [15:0] A_STATUS = 16'h0004;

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
  logic        scan_en      = 1'b0;
  logic        test_mode    = 1'b0;
  logic [7:0]  scan_in      = '0;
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

  // Single slave on the bus, so the bus's HREADY is the slave's own HREADYOUT.
  assign ahb_hready = ahb_hreadyout;

  bauchi_jd dut (.*);

  // RUN STATE
  int          errors         = 0;
  int          hyp            = 1;
  real         core_period_ns = 12.207;
  logic [31:0] rng            = 32'h1F2E3D4C;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR at %0t ps: %s", $time, message);
    if (errors >= ERROR_LIMIT) begin
      $display("too many errors, run stopped");
      $display("BENCH FAIL");
      $finish(0);
    end
  endfunction

  // Own xorshift generator, so that the stimulus does not change when the simulator reseeds $urandom.
  function automatic logic [31:0] rnd();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever begin
      #(core_period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    #(FABRIC_START_NS);
    forever begin
      clk_fabric = ~clk_fabric;
      #(FABRIC_PERIOD_NS / 2.0);
    end
  end

  // WATCHDOG
  initial begin
    #(1.0e7);
    $display("ERROR watchdog: the run did not finish within 10 ms");
    $display("BENCH FAIL");
    $finish(0);
  end

  // CASE DATA
  logic [47:0] case_regs    [0:511];
  logic [23:0] case_samples [0:863];
  int          case_nregs = 0;

  task automatic load_case(input string name);
    int fd;
    string dir;
    dir = {"tests/cases/", name, "/"};
    for (int i = 0; i < 512; i++) case_regs[i] = '1;
    for (int i = 0; i < 864; i++) case_samples[i] = 'x;
    fd = $fopen({dir, "regs.hex"}, "r");
    if (fd == 0) fail({"case file ", dir, "regs.hex is missing"});
    else $fclose(fd);
    fd = $fopen({dir, "samples.hex"}, "r");
    if (fd == 0) fail({"case file ", dir, "samples.hex is missing"});
    else $fclose(fd);
    $readmemh({dir, "regs.hex"}, case_regs);
    $readmemh({dir, "samples.hex"}, case_samples);
    case_nregs = 0;
    while (case_nregs < 512 && case_regs[case_nregs] !== 48'hFFFF_FFFF_FFFF) case_nregs++;
    if (case_nregs == 0 || case_nregs == 512) fail($sformatf("case %s has no register list", name));
    for (int i = 0; i < 864; i++)
      if ($isunknown(case_samples[i])) begin
        fail($sformatf("case %s has no sample %0d", name, i));
        break;
      end
  endtask

  // AHB MASTER
  // One transfer at a time: the address phase waits for HREADY, the data phase ends in the cycle with HREADYOUT
  // high, which gives the response and the read data.
  task automatic fabric_sync();
    @(posedge clk_fabric);
    #(DRIVE_NS);
  endtask

  task automatic ahb(input logic write, input logic [15:0] addr, input logic [31:0] wdata, output logic [31:0] rdata,
                     output logic error);
    int waits;
    fabric_sync();
    ahb_hsel = 1'b1;
    ahb_htrans = T_NONSEQ;
    ahb_haddr = addr;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    while (ahb_hreadyout !== 1'b1) fabric_sync();
    fabric_sync();
    ahb_hsel = 1'b0;
    ahb_htrans = T_IDLE;
    ahb_haddr = '0;
    ahb_hwrite = 1'b0;
    ahb_hsize = '0;
    ahb_hwdata = write ? wdata : '0;
    waits = 0;
    while (ahb_hreadyout !== 1'b1 && waits < 200) begin
      fabric_sync();
      waits++;
    end
    if (waits == 200) fail($sformatf("transfer to 0x%04h held for 200 wait states", addr));
    rdata = ahb_hrdata;
    error = ahb_hresp;
    if ($isunknown({ahb_hresp, ahb_hrdata}) && !write) fail($sformatf("read of 0x%04h: unknown response or data", addr));
  endtask

  task automatic wr(input logic [15:0] addr, input logic [31:0] data, input string what);
    logic [31:0] rdata;
    logic        error;
    ahb(1'b1, addr, data, rdata, error);
    if (error !== 1'b0) fail($sformatf("write of 0x%08h to 0x%04h (%s) ended with ERROR", data, addr, what));
  endtask

  task automatic rd(input logic [15:0] addr, output logic [31:0] data, input string what);
    logic error;
    ahb(1'b0, addr, 32'h0, data, error);
    if (error !== 1'b0) fail($sformatf("read of 0x%04h (%s) ended with ERROR", addr, what));
  endtask

  function automatic logic [15:0] mem_addr(input int memory, input int word);
    return 16'h8000 + 16'(memory * 16'h800) + 16'(word * 4);
  endfunction

  // RESETS
  // Polls CTRL until the core answers with OKAY. The core is ready about 230 ns after the release of rst_core_n.
  task automatic wait_core_ready();
    logic [31:0] data;
    logic        error;
    int          polls;
    polls = 0;
    do begin
      ahb(1'b0, A_CTRL, 32'h0, data, error);
      polls++;
    end while (error !== 1'b0 && polls < READY_POLLS);
    if (error !== 1'b0) fail($sformatf("the core does not answer %0d reads after its reset", READY_POLLS));
    else if (data !== 32'h0) fail($sformatf("CTRL reads 0x%08h after a core reset, expected 0", data));
  endtask

  task automatic setup_case();
    for (int i = 0; i < case_nregs; i++) wr(case_regs[i][47:32], case_regs[i][31:0], "from regs.hex");
  endtask

  // SLOT
  // Sends chips 0 to 863 at one per cycle and returns in the cycle in which chip 0 with smp_sof is taken.
  task automatic start_slot();
    fork
      begin
        for (int chip = 0; chip < 864; chip++) begin
          @(posedge clk_core);
          #(DRIVE_NS);
          smp_valid = 1'b1;
          smp_sof = chip == 0;
          {smp_q, smp_i} = case_samples[chip];
        end
        @(posedge clk_core);
        #(DRIVE_NS);
        smp_valid = 1'b0;
        smp_sof = 1'b0;
      end
    join_none
    @(posedge clk_core);
    @(posedge clk_core);
  endtask

  // One reset, CUT[hyp] + k cycles after the cycle in which smp_sof was taken, then two word writes to every memory
  // and their read-backs.
  task automatic reset_and_check(input int k);
    logic [8:0]  word [0:7][0:1];
    logic [31:0] data [0:7][0:1];
    logic [31:0] value;
    logic [31:0] r;
    int          cut;
    cut = CUT[hyp] + k;
    setup_case();
    start_slot();
    repeat (cut) @(posedge clk_core);
    #(RESET_DRIVE_NS);
    rst_core_n = 1'b0;
    repeat (4) @(posedge clk_core);
    #(RESET_DRIVE_NS);
    rst_core_n = 1'b1;
    wait_core_ready();
    rd(A_STATUS, value, "STATUS after a core reset");
    if (value[0] !== 1'b0) fail($sformatf("STATUS.BUSY set after a core reset (0x%08h)", value));
    for (int m = 0; m < 8; m++) begin
      r = rnd();
      word[m][0] = r[8:0];
      word[m][1] = r[8:0] ^ (9'd1 + 9'(r[16:9]));
      for (int i = 0; i < 2; i++) begin
        data[m][i] = rnd();
        wr(mem_addr(m, int'(word[m][i])), data[m][i], "memory word after a core reset");
      end
    end
    for (int m = 0; m < 8; m++)
      for (int i = 0; i < 2; i++) begin
        rd(mem_addr(m, int'(word[m][i])), value, "memory word after a core reset");
        if (value !== data[m][i])
          fail($sformatf("memory %0d word %0d: read 0x%08h, expected 0x%08h, after a core reset %0d cycles after smp_sof in the reciprocals of hypothesis %0d",
                         m, word[m][i], value, data[m][i], cut, hyp));
      end
  endtask

  // MAIN
  initial begin : main
    void'($value$plusargs("hyp=%d", hyp));
    if (hyp < 0 || hyp > 1) begin
      fail($sformatf("+hyp=%0d names no hypothesis", hyp));
      hyp = 0;
    end
    load_case("full16a");
    rst_fabric_n = 1'b0;
    rst_core_n = 1'b0;
    repeat (6) fabric_sync();
    rst_fabric_n = 1'b1;
    repeat (2) fabric_sync();
    @(posedge clk_core);
    #(RESET_DRIVE_NS);
    rst_core_n = 1'b1;
    wait_core_ready();
    for (int k = 0; k < STEP; k++) reset_and_check(k);
    $display("%0d core resets from %0d to %0d cycles after smp_sof, each followed by 16 memory writes and read-backs",
             STEP, CUT[hyp], CUT[hyp] + STEP - 1);
    repeat (10) fabric_sync();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish(0);
  end

endmodule
