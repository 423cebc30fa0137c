`timescale 1ns/1ps

module slot_end_tb;

  // TIMING
  localparam real CORE_PERIOD_NS   = 12.207;
  localparam real FABRIC_PERIOD_NS = 19.23;
  localparam real FABRIC_START_NS  = 7.31;   // odd phase against clk_core
  localparam real SAMPLE_DRIVE_NS  = 0.5;
  localparam real MASTER_DRIVE_NS  = 1.0;
  localparam int  CHIP_GAP         = 64;
  localparam int  SLOT_LIMIT       = 150000;  // cycles from smp_sof to the last beat
  localparam int  ERROR_LIMIT      = 40;

  // SLOT END
  // An aimed access should reach the core AIM cycles after the last beat of hypothesis 1. One whose
  // OKAY reaches it more than LATE cycles after that beat has missed the end of the slot. The core
  // may still refuse an access for GRACE cycles after the beat, while the end of the slot reaches
  // its status.
  localparam int AIM   = 3;
  localparam int LATE  = 7;
  localparam int GRACE = 2;
  localparam int TRIES = 20;
  localparam int EARLY = 60;   // cycles before the last beat of the first, refused access
  localparam int QUIET = 16;   // fabric cycles without a transfer before each bridge measurement

  // LANE SEGMENTS
  localparam int LANES   = 3;
  localparam int BLOCKS  = 44;
  localparam int SEGMENT = (BLOCKS + LANES - 1) / LANES;

  // REGISTER MAP
  localparam logic [15:0] A_CTRL      = 16'h0000;
  localparam logic [15:0] A_STATUS    = 16'h0004;
  localparam logic [15:0] A_FLAGS     = 16'h0008;
  localparam logic [15:0] A_CODE_MASK = 16'h000C;

  localparam logic [31:0] STATUS_FIELDS = 32'h0000_0033;  // BUSY, SYM_VALID, H0_SENT, H1_SENT
  localparam logic [31:0] STATUS_IDLE   = 32'h0000_0032;
  localparam logic [31:0] STATUS_NEW    = 32'h0000_0001;
  localparam logic [31:0] FLAGS_SOF_DROPPED = 32'h0000_0002;

  localparam int M_SYM0 = 6;
  localparam int M_SYM1 = 7;

  localparam logic [1:0] T_IDLE   = 2'd0;
  localparam logic [1:0] T_NONSEQ = 2'd2;

  localparam logic [15:0] ONE_CODE   = 16'h0001;
  localparam logic [15:0] OTHER_CODE = 16'h0004;
  localparam logic [15:0] LAST_CODE  = 16'h8000;
  localparam logic [15:0] ALL_CODES  = 16'hFFFF;
  localparam logic [31:0] PATTERN    = 32'hA55A_3CC3;

  // PORTS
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
  wire         kept_valid;
  wire         kept_hyp;

  // The bench is the only master and the block the only slave.
  bauchi_jd #(
    .NUM_LANES (LANES)
  ) dut (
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
    .ahb_hready    (ahb_hreadyout),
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
    .vd_valid      (1'b0),
    .vd_hyp        (1'b0),
    .vd_pass       (1'b0),
    .kept_valid    (kept_valid),
    .kept_hyp      (kept_hyp)
  );

  // MEMORY PORT 0 PROBES
  wire [7:0] bus_request;
  wire [7:0] unit_request;

  for (genvar m = 0; m < 8; m++) begin : g_probe
    assign bus_request[m]  = dut.csr_p0_req[m].en;
    assign unit_request[m] = dut.p0_unit_req[m].en;
  end

  // RUN STATE
  string       scenario = "power-up";
  int          errors   = 0;
  int          repeats  = 0;
  int          cycle    = 0;
  real         edge_time = 0.0;   // last rising edge of clk_core
  real         core_period = CORE_PERIOD_NS;
  int          seen [string];
  string       memory_name [8] = '{"smp0", "smp1", "rsp0", "rsp1", "xc0", "xc1", "sym0", "sym1"};

  // A failure is printed once in each scenario. Repeats are only counted.
  function automatic void fail(input string message);
    string key;
    key = {scenario, ": ", message};
    if (seen.exists(key)) begin
      seen[key]++;
      repeats++;
      return;
    end
    seen[key] = 1;
    errors++;
    $display("ERROR %s, cycle %0d: %s", scenario, cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("too many errors, run stopped");
      $display("SLOT END FAIL");
      $finish(0);
    end
  endfunction

  // Each kind of check counts its evaluations, and a kind that never ran fails the run.
  int checks_beats     = 0;
  int checks_quiet     = 0;
  int checks_collision = 0;
  int checks_reach     = 0;
  int checks_data      = 0;
  int checks_status    = 0;

  // CLOCKS
  initial begin
    forever begin
      #(CORE_PERIOD_NS / 2.0);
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

  always @(posedge clk_core) begin
    if (cycle > 0) core_period = $realtime - edge_time;
    edge_time = $realtime;
    cycle = cycle + 1;
  end

  task automatic core_tick();
    @(posedge clk_core);
    #(SAMPLE_DRIVE_NS);
  endtask

  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // Time of the falling edge in core cycle n, from the last rising edge
  function automatic real falling_time(input int n);
    return edge_time + (n - cycle) * core_period + core_period / 2.0;
  endfunction

  // CASE DATA
  string       case_root = "tests/cases/";
  logic [47:0] case_regs    [0:511];
  logic [23:0] case_samples [0:863];
  logic [23:0] case_beats   [0:2047];
  logic [31:0] case_sym     [2][0:511];
  logic [31:0] case_defined [2][0:511];
  int          case_register_count = 0;
  int          case_beat_count = 0;

  task automatic load_case(input string name);
    string       directory;
    logic [31:0] words [0:511];
    directory = {case_root, name, "/"};
    for (int i = 0; i < 512; i++) case_regs[i] = '1;
    for (int i = 0; i < 2048; i++) case_beats[i] = '1;
    $readmemh({directory, "regs.hex"}, case_regs);
    $readmemh({directory, "samples.hex"}, case_samples);
    $readmemh({directory, "beats.hex"}, case_beats);
    for (int h = 0; h < 2; h++) begin
      $readmemh({directory, "mem_", memory_name[M_SYM0 + h], ".hex"}, words);
      for (int w = 0; w < 512; w++) case_sym[h][w] = words[w];
      $readmemh({directory, "mask_", memory_name[M_SYM0 + h], ".hex"}, words);
      for (int w = 0; w < 512; w++) case_defined[h][w] = words[w];
    end
    while (case_register_count < 511 && case_regs[case_register_count] !== 48'hFFFF_FFFF_FFFF) case_register_count++;
    while (case_beat_count < 2047 && case_beats[case_beat_count] !== 24'hFFFFFF) case_beat_count++;
    if (case_register_count == 0 || case_beat_count != 2 * 16 * BLOCKS || $isunknown(case_samples[863]))
      fail($sformatf("case %s did not load from %s", name, directory));
    $display("case %s: %0d register writes, %0d beats", name, case_register_count, case_beat_count);
  endtask

  // SYMBOL MEMORY MAP
  // The accesses at the slot end go to code 15 of lane 1's last block (29). Lane 2's segment is a
  // block shorter, so only lanes 0 and 1 work in the final block step, and lane 1 drains last.
  function automatic int symbol_memory(input int block);
    return block < 22 ? M_SYM0 : M_SYM1;
  endfunction

  function automatic int symbol_word(input int block, input int code);
    return 16 * (block < 22 ? block : block - 22) + code;
  endfunction

  function automatic int last_block(input int lane);
    return ((lane + 1) * SEGMENT < BLOCKS ? (lane + 1) * SEGMENT : BLOCKS) - 1;
  endfunction

  function automatic logic [15:0] memory_address(input int memory, input int word);
    return 16'h8000 + 16'(memory * 16'h800) + 16'(word * 4);
  endfunction

  // AHB MASTER
  // One transfer at a time. Each starts right after a fabric tick, and the next may start in the
  // cycle in which the last one completes.
  task automatic fabric_tick();
    @(posedge clk_fabric);
    #(MASTER_DRIVE_NS);
  endtask

  task automatic bus_transfer(input bit write, input logic [15:0] address, input logic [31:0] write_data,
                              output bit error, output logic [31:0] read_data, output real address_time);
    ahb_hsel = 1'b1;
    ahb_htrans = T_NONSEQ;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    fabric_tick();
    address_time = $realtime - MASTER_DRIVE_NS;
    ahb_hsel = 1'b0;
    ahb_htrans = T_IDLE;
    ahb_haddr = '0;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? write_data : 32'h0;
    for (int wait_states = 0; ahb_hreadyout !== 1'b1; wait_states++) begin
      if (wait_states == 400) begin
        fail($sformatf("transfer to 0x%04h held for 400 wait states", address));
        break;
      end
      fabric_tick();
    end
    error = ahb_hresp === 1'b1;
    read_data = ahb_hrdata;
    ahb_hwdata = '0;
  endtask

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] write_data,
                        output logic [31:0] read_data, output bit error, input string what);
    real address_time;
    fabric_tick();
    bus_transfer(write, address, write_data, error, read_data, address_time);
    if (error) fail($sformatf("%s of %s ended with ERROR", write ? "write" : "read", what));
  endtask

  task automatic write_word(input logic [15:0] address, input logic [31:0] data, input string what);
    logic [31:0] ignored;
    bit          error;
    access(1'b1, address, data, ignored, error, what);
  endtask

  task automatic read_check(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    bit          error;
    access(1'b0, address, 32'h0, data, error, what);
    checks_data++;
    if (!error && (data & mask) !== (expected & mask))
      fail($sformatf("%s read 0x%08h, expected 0x%08h under mask 0x%08h", what, data, expected, mask));
  endtask

  // BRIDGE LATENCY
  // Time from the fabric edge that takes an address phase to the falling clk_core edge in whose
  // cycle the request reaches a memory. It is measured on the idle block over several phases of
  // the two clocks, each transfer after a quiet bus as at the end of a slot, and aims the
  // accesses there.
  real reach_min = 1.0e9;
  real reach_max = 0.0;
  int  request_cycle [8];
  real request_time  [8];

  always @(negedge clk_core) begin
    for (int m = 0; m < 8; m++) begin
      if (bus_request[m] === 1'b1) begin
        request_cycle[m] = cycle;
        request_time[m] = $realtime;
      end
    end
  end

  task automatic measure_bridge();
    bit          error;
    logic [31:0] data;
    real         address_time;
    real         reach;
    for (int phase = 0; phase < 16; phase++) begin
      repeat (QUIET + phase) fabric_tick();
      request_time[M_SYM1] = -1.0;
      bus_transfer(1'b0, memory_address(M_SYM1, 511), 32'h0, error, data, address_time);
      reach = request_time[M_SYM1] - address_time;
      if (error || request_time[M_SYM1] < address_time) begin
        fail("a read of sym1 on the idle block reached no memory request");
        continue;
      end
      if (reach < reach_min) reach_min = reach;
      if (reach > reach_max) reach_max = reach;
    end
    $display("%s: address phase to memory request %.2f to %.2f ns", scenario, reach_min, reach_max);
  endtask

  // SAMPLE PORT
  // A new slot's beats are armed at the end of the cycle of its smp_sof, so a beat in that cycle
  // still belongs to the slot before.
  int          sof_cycle      = -1;
  int          slots_launched = 0;
  bit          sender_busy    = 1'b0;
  bit          arm_pending    = 1'b0;
  logic [15:0] next_mask;

  task automatic send_slot(input bit with_last_beat);
    core_tick();
    if (with_last_beat)
      while (!(sb_valid === 1'b1 && sb_ready && sb_last === 1'b1 && sb_hyp === 1'b1)) core_tick();
    sof_cycle = cycle;
    arm_pending = 1'b1;
    for (int chip = 0; chip < 864; chip++) begin
      smp_valid = 1'b1;
      smp_sof = chip == 0;
      {smp_q, smp_i} = case_samples[chip];
      core_tick();
      smp_valid = 1'b0;
      smp_sof = 1'b0;
      smp_i = '0;
      smp_q = '0;
      if (chip < 863) repeat (CHIP_GAP - 1) core_tick();
    end
    sender_busy = 1'b0;
  endtask

  task automatic launch_slot(input logic [15:0] mask, input bit with_last_beat);
    slots_launched++;
    next_mask = mask;
    sender_busy = 1'b1;
    fork
      send_slot(with_last_beat);
    join_none
  endtask

  // SOFT BITS
  // Beats are compared with the case by their tag {hyp, code, sym}. A slot is open from its smp_sof
  // to its beat with sb_last in hypothesis 1, and no beat may come while none is open.
  logic [15:0] slot_mask;
  bit          slot_open = 1'b0;
  bit          expected_beat [0:2047];
  bit          seen_beat [0:2047];
  logic [11:0] expected_soft [0:2047];
  int          expected_count [2];
  int          received_count [2];
  int          last_beat_cycle = -1;
  int          slot_count = 0;

  function automatic void arm_beats(input logic [15:0] mask);
    int tag;
    for (int t = 0; t < 2048; t++) begin
      expected_beat[t] = 1'b0;
      seen_beat[t] = 1'b0;
    end
    expected_count = '{0, 0};
    received_count = '{0, 0};
    for (int i = 0; i < case_beat_count; i++) begin
      tag = int'(case_beats[i][22:12]);
      if (mask[tag[9:6]]) begin
        expected_beat[tag] = 1'b1;
        expected_soft[tag] = case_beats[i][11:0];
        expected_count[tag >> 10]++;
      end
    end
    slot_mask = mask;
    slot_open = 1'b1;
    slot_count++;
  endfunction

  function automatic void close_slot();
    slot_open = 1'b0;
    last_beat_cycle = cycle;
    for (int h = 0; h < 2; h++)
      if (received_count[h] != expected_count[h])
        fail($sformatf("slot ended with %0d of %0d beats of hypothesis %0d", received_count[h], expected_count[h], h));
  endfunction

  always @(negedge clk_core) begin
    int tag;
    int hyp;
    int code;
    if (!slot_open) checks_quiet++;
    if (sb_valid === 1'b1 && sb_ready) begin
      hyp = int'(sb_hyp);
      code = int'(sb_code);
      tag = int'({sb_hyp, sb_code, sb_sym});
      if (!slot_open) begin
        if (last_beat_cycle < 0)
          fail($sformatf("beat of hypothesis %0d, code %0d, symbol %0d before the first slot", hyp, code, sb_sym));
        else
          fail($sformatf("beat of hypothesis %0d, code %0d, symbol %0d, sb_last %b, %0d cycles after the last beat %s",
                         hyp, code, sb_sym, sb_last, cycle - last_beat_cycle, "of hypothesis 1, before the next slot"));
      end else begin
        checks_beats++;
        if (!slot_mask[code]) begin
          fail($sformatf("beat of hypothesis %0d, code %0d outside CODE_MASK 0x%04h", hyp, code, slot_mask));
        end else if (seen_beat[tag]) begin
          fail($sformatf("beat of hypothesis %0d, code %0d, symbol %0d sent twice", hyp, code, sb_sym));
        end else if (!expected_beat[tag]) begin
          fail($sformatf("beat of hypothesis %0d, code %0d, symbol %0d is not expected", hyp, code, sb_sym));
        end else begin
          seen_beat[tag] = 1'b1;
          if ({sb_soft_i, sb_soft_q} !== expected_soft[tag])
            fail($sformatf("beat of hypothesis %0d, code %0d, symbol %0d has soft bits 0x%03h, expected 0x%03h", hyp,
                           code, sb_sym, {sb_soft_i, sb_soft_q}, expected_soft[tag]));
        end
        received_count[hyp]++;
        if (hyp == 1 && received_count[0] != expected_count[0])
          fail("beat of hypothesis 1 before the last beat of hypothesis 0");
        if (sb_last !== (received_count[hyp] == expected_count[hyp]))
          fail($sformatf("sb_last %b on beat %0d of %0d of hypothesis %0d", sb_last, received_count[hyp],
                         expected_count[hyp], hyp));
        if (hyp == 1 && sb_last === 1'b1) close_slot();
      end
    end
    if (arm_pending) begin
      if (slot_open) fail("smp_sof sent while the bench still counts beats of the slot before");
      arm_beats(next_mask);
      arm_pending = 1'b0;
    end
  end

  // PORT 0 COLLISIONS
  // An AHB access and a unit may never request one memory's port 0 in the same cycle.
  always @(negedge clk_core) begin
    for (int m = 0; m < 8; m++) begin
      if (bus_request[m] === 1'b1) begin
        checks_collision++;
        if (unit_request[m] !== 1'b0)
          fail($sformatf("%s: AHB request and unit request on port 0 in the same cycle", memory_name[m]));
      end
    end
  end

  // SLOT CONTROL
  int duration = -1;   // cycles from smp_sof to the last beat, for the CODE_MASK in use

  task automatic wait_slot_end();
    int start;
    start = cycle;
    while (slot_count < slots_launched || slot_open) begin
      @(negedge clk_core);
      if (cycle - start > SLOT_LIMIT) begin
        fail($sformatf("slot not ended after %0d cycles (beats %0d of %0d and %0d of %0d)", SLOT_LIMIT,
                       received_count[0], expected_count[0], received_count[1], expected_count[1]));
        slot_open = 1'b0;
        break;
      end
    end
    while (sender_busy) @(posedge clk_core);
  endtask

  task automatic run_slot(input logic [15:0] mask);
    launch_slot(mask, 1'b0);
    wait_slot_end();
    $display("%s: CODE_MASK 0x%04h, smp_sof in cycle %0d, last beat in cycle %0d", scenario, mask, sof_cycle,
             last_beat_cycle);
  endtask

  // A slot whose length is measured, and a second one started by a smp_sof in the cycle of its last beat
  task automatic test_sof_with_last_beat(input logic [15:0] mask);
    int first_sof;
    scenario = $sformatf("first slot with CODE_MASK 0x%04h", mask);
    launch_slot(mask, 1'b0);
    while (slot_count < slots_launched || sender_busy) @(posedge clk_core);
    first_sof = sof_cycle;
    launch_slot(mask, 1'b1);
    while (slot_count < slots_launched) @(negedge clk_core);
    duration = last_beat_cycle - first_sof;
    $display("%s: smp_sof in cycle %0d, last beat in cycle %0d, %0d cycles", scenario, first_sof, last_beat_cycle,
             duration);

    scenario = $sformatf("smp_sof with the last beat, CODE_MASK 0x%04h", mask);
    checks_status++;
    if (sof_cycle != last_beat_cycle)
      fail($sformatf("smp_sof sent in cycle %0d, the last beat was in cycle %0d", sof_cycle, last_beat_cycle));
    core_wait(100);
    check_status(STATUS_NEW, "after a smp_sof with the last beat");
    read_check(A_FLAGS, 32'h0, FLAGS_SOF_DROPPED, "FLAGS after a smp_sof with the last beat");
  endtask

  // An access sent at once, which the slot in progress must refuse, then repeated until OKAY from the
  // earliest fabric edge from which the request cannot reach the core before cycle target
  task automatic aimed_access(input bit write, input logic [15:0] address, input logic [31:0] write_data,
                              input int target, output logic [31:0] read_data, output real okay_time,
                              output real refused_time, output int refused, input string what);
    bit  error;
    real address_time;
    fabric_tick();
    bus_transfer(write, address, write_data, error, read_data, address_time);
    refused = error ? 1 : 0;
    refused_time = address_time;
    if (!error)
      fail($sformatf("%s completed with OKAY %0d cycles before the predicted last beat", what, target - AIM - cycle));

    fabric_tick();
    while ($realtime - MASTER_DRIVE_NS + FABRIC_PERIOD_NS + reach_min < falling_time(target)) fabric_tick();
    do begin
      bus_transfer(write, address, write_data, error, read_data, address_time);
      if (error) begin
        refused++;
        refused_time = address_time;
      end
    end while (error && refused < TRIES);
    okay_time = address_time;
    if (error) fail($sformatf("%s ended with ERROR %0d times in a row", what, TRIES));
  endtask

  // An access aimed AIM cycles past the last beat of the slot in progress, predicted from the first
  // slot with the same CODE_MASK. The access returns once the slot has ended.
  task automatic access_at_end(input bit write, input logic [15:0] address, input logic [31:0] write_data,
                               output logic [31:0] read_data, output real okay_time, output int refused,
                               input string what);
    int  predicted;
    real refused_time;
    real after;
    while (slot_count < slots_launched || sender_busy) @(posedge clk_core);
    predicted = sof_cycle + duration;
    while (cycle < predicted - EARLY) @(posedge clk_core);
    aimed_access(write, address, write_data, predicted + AIM, read_data, okay_time, refused_time, refused, what);
    wait_slot_end();
    if (last_beat_cycle != predicted)
      $display("%s: last beat in cycle %0d, %0d cycles from the prediction", scenario, last_beat_cycle,
               last_beat_cycle - predicted);
    if (refused > 0) begin
      after = (refused_time + reach_min - falling_time(last_beat_cycle)) / core_period;
      if (after > GRACE)
        fail($sformatf("%s ended with ERROR although it reached the core at least %.1f cycles after the last beat",
                       what, after));
    end
  endtask

  // The first OKAY access must reach the memory after the last beat, and soon enough to meet the
  // slot's end.
  function automatic void check_reach(input int memory, input int refused, input string what);
    int after;
    checks_reach++;
    after = request_cycle[memory] - last_beat_cycle;
    $display("%s: %s reached %s %0d cycles after the last beat, after %0d refused", scenario, what,
             memory_name[memory], after, refused);
    if (after <= 0)
      fail($sformatf("%s reached %s %0d cycles before the last beat, while the slot was in progress", what,
                     memory_name[memory], -after));
    else if (after > LATE)
      fail($sformatf("%s reached %s %0d cycles after the last beat, too late to meet the end of the slot", what,
                     memory_name[memory], after));
  endfunction

  // A register write makes no memory request, so its arrival is bounded from its address phase.
  function automatic void check_register_reach(input real okay_time, input int refused, input string what);
    real earliest;
    real latest;
    checks_reach++;
    earliest = (okay_time + reach_min - falling_time(last_beat_cycle)) / core_period;
    latest = (okay_time + reach_max - falling_time(last_beat_cycle)) / core_period;
    $display("%s: %s reached the core %.1f to %.1f cycles after the last beat, after %0d refused", scenario, what,
             earliest, latest, refused);
    if (latest <= 0.0)
      fail($sformatf("%s completed with OKAY although it reached the core before the last beat", what));
    else if (latest > LATE)
      fail($sformatf("%s reached the core up to %.1f cycles after the last beat, too late to meet the end of the slot",
                     what, latest));
  endfunction

  task automatic check_status(input logic [31:0] expected, input string what);
    checks_status++;
    read_check(A_STATUS, expected, STATUS_FIELDS, $sformatf("STATUS %s", what));
  endtask

  function automatic string word_name(input int memory, input int word);
    return $sformatf("%s word %0d (block %0d, code %0d)", memory_name[memory], word,
                     word / 16 + (memory == M_SYM1 ? 22 : 0), word % 16);
  endfunction

  task automatic check_symbol(input int memory, input int word);
    read_check(memory_address(memory, word), case_sym[memory - M_SYM0][word], case_defined[memory - M_SYM0][word],
               word_name(memory, word));
  endtask

  // Every word of the lanes' last blocks in both symbol memories
  task automatic check_last_blocks();
    for (int lane = 0; lane < LANES; lane++)
      for (int code = 0; code < 16; code++)
        check_symbol(symbol_memory(last_block(lane)), symbol_word(last_block(lane), code));
  endtask

  // Every defined word of both symbol memories but one
  task automatic check_symbols(input int skip_memory, input int skip_word);
    for (int memory = M_SYM0; memory <= M_SYM1; memory++)
      for (int word = 0; word < 512; word++)
        if (case_defined[memory - M_SYM0][word] != 0 && !(memory == skip_memory && word == skip_word))
          check_symbol(memory, word);
  endtask

  // SCENARIOS
  task automatic wait_core_ready();
    logic [31:0] data;
    bit          error;
    real         address_time;
    int          polls;
    polls = 0;
    do begin
      fabric_tick();
      bus_transfer(1'b0, A_CTRL, 32'h0, error, data, address_time);
      polls++;
    end while (error && polls < 100);
    if (error) fail("the core does not answer after its reset");
  endtask

  task automatic power_up();
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    repeat (6) fabric_tick();
    rst_fabric_n = 1'b1;
    repeat (2) fabric_tick();
    core_tick();
    rst_core_n = 1'b1;
    wait_core_ready();
  endtask

  // The second round starts from a core reset, so that the beat count of a faulty first round does
  // not carry over.
  task automatic core_reset();
    core_tick();
    rst_core_n = 1'b0;
    core_wait(8);
    core_tick();
    rst_core_n = 1'b1;
    wait_core_ready();
  endtask

  task automatic setup_case(input logic [15:0] mask);
    logic [15:0] address;
    logic [31:0] data;
    for (int i = 0; i < case_register_count; i++) begin
      {address, data} = case_regs[i];
      if (address == A_CODE_MASK) data = {16'h0, mask};
      write_word(address, data, $sformatf("register 0x%04h", address));
    end
    read_check(A_CODE_MASK, {16'h0, mask}, 32'hFFFF_FFFF, "CODE_MASK after the set-up");
  endtask

  // Reads of sym1 and sym0 in the first cycles after the last beat of the slot in progress
  task automatic test_read_at_end();
    logic [31:0] data;
    real         okay_time;
    int          refused;
    int          word;
    scenario = "read at the slot end";
    word = symbol_word(last_block(1), 15);
    access_at_end(1'b0, memory_address(M_SYM1, word), 32'h0, data, okay_time, refused,
                  $sformatf("read of sym1 word %0d", word));
    check_reach(M_SYM1, refused, "read");
    checks_data++;
    if ((data & case_defined[1][word]) !== (case_sym[1][word] & case_defined[1][word]))
      fail($sformatf("%s read 0x%08h at the slot end, final estimate 0x%08h", word_name(M_SYM1, word), data,
                     case_sym[1][word]));
    check_symbol(M_SYM0, symbol_word(last_block(0), 15));
    check_status(STATUS_IDLE, "after the slot");
    check_last_blocks();
  endtask

  // A write to sym1 in the first cycles after the last beat of a new slot
  task automatic test_write_at_end();
    logic [31:0] data;
    real         okay_time;
    int          refused;
    int          word;
    scenario = "write at the slot end";
    word = symbol_word(last_block(1), 15);
    launch_slot(slot_mask, 1'b0);
    access_at_end(1'b1, memory_address(M_SYM1, word), PATTERN, data, okay_time, refused,
                  $sformatf("write of sym1 word %0d", word));
    check_reach(M_SYM1, refused, "write");
    core_wait(300);
    read_check(memory_address(M_SYM1, word), PATTERN, 32'hFFFF_FFFF,
               $sformatf("%s after its write at the slot end", word_name(M_SYM1, word)));
    check_status(STATUS_IDLE, "after the slot");
    check_symbols(M_SYM1, word);
  endtask

  // CODE_MASK rewritten in the first cycles after the last beat, then a slot with the new mask
  task automatic test_mask_at_end(input logic [15:0] mask, input bit new_slot);
    logic [31:0] data;
    real         okay_time;
    int          refused;
    scenario = $sformatf("CODE_MASK 0x%04h at the slot end", mask);
    if (new_slot) launch_slot(slot_mask, 1'b0);
    access_at_end(1'b1, A_CODE_MASK, {16'h0, mask}, data, okay_time, refused, "write of CODE_MASK");
    check_register_reach(okay_time, refused, "write of CODE_MASK");
    core_wait(300);
    read_check(A_CODE_MASK, {16'h0, mask}, 32'hFFFF_FFFF, "CODE_MASK after its write at the slot end");
    check_status(STATUS_IDLE, "after the slot");
    check_last_blocks();

    scenario = $sformatf("slot with the new CODE_MASK 0x%04h", mask);
    run_slot(mask);
    core_wait(300);
    check_status(STATUS_IDLE, "after the slot");
    check_last_blocks();
  endtask

  // MAIN
  initial begin : main
    string root;
    if ($value$plusargs("cases=%s", root)) case_root = {root, "/"};
    for (int m = 0; m < 8; m++) begin
      request_cycle[m] = -1;
      request_time[m] = -1.0;
    end
    power_up();
    load_case("full16a");
    setup_case(ONE_CODE);
    scenario = "bridge";
    measure_bridge();

    test_sof_with_last_beat(ONE_CODE);
    test_read_at_end();
    test_write_at_end();
    test_mask_at_end(ALL_CODES, 1'b1);

    scenario = "core reset";
    core_reset();
    setup_case(OTHER_CODE);
    test_sof_with_last_beat(OTHER_CODE);
    test_mask_at_end(LAST_CODE, 1'b0);

    scenario = "end";
    core_wait(100);
    $display("checks: beats %0d, quiet cycles %0d, collision %0d, reach %0d, data %0d, status %0d, slots %0d",
             checks_beats, checks_quiet, checks_collision, checks_reach, checks_data, checks_status, slot_count);
    if (checks_beats == 0 || checks_quiet == 0 || checks_collision == 0 || checks_reach == 0 || checks_data == 0 ||
        checks_status == 0)
      fail("a kind of check never ran");
    if (repeats > 0) $display("%0d repeated failures not printed again", repeats);
    if (errors == 0) $display("SLOT END PASS");
    else $display("SLOT END FAIL");
    $finish(0);
  end

  // WATCHDOG
  initial begin
    #(12.0e6);
    fail("the run did not finish within 12 ms");
    $display("SLOT END FAIL");
    $finish(0);
  end

endmodule
