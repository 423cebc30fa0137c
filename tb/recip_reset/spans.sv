  // SPANS
  // Appended to recip_reset_tb by make recip-reset-spans for the run record alone: it reaches inside the design,
  // which a bench that the sign-off command runs must not do. Edges are counted on clk_core from the start.
  int unsigned span_edge = 0;
  always @(posedge clk_core) begin
    span_edge <= span_edge + 1;
    if (smp_valid && smp_sof && rst_core_n) $display("SPAN sof %0d", span_edge + 1);
    if (dut.u_jd_engine.recip_xc0_p0.en && dut.u_jd_engine.recip_xc0_p0.we) $display("SPAN write 0 %0d", span_edge + 1);
    if (dut.u_jd_engine.recip_xc1_p0.en && dut.u_jd_engine.recip_xc1_p0.we) $display("SPAN write 1 %0d", span_edge + 1);
  end
  always @(negedge rst_core_n) if (span_edge > 0) $display("SPAN reset %0d", span_edge);
