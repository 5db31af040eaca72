// Fails on any unknown control output of raisin_dec once both resets have acted
module x_monitor (
  input logic        clk_adc,
  input logic        rst_adc_n,
  input logic        pclk,
  input logic        presetn,
  input logic        apb_psel,
  input logic        apb_penable,
  input logic        apb_pwrite,
  input logic [31:0] apb_prdata,
  input logic        apb_pready,
  input logic        apb_pslverr,
  input logic        ddc_valid,
  input logic [3:0]  mod_dither
);

  // A reset has acted two edges after the first edge that saw its port low.
  // The synchronizer passes it on at the next edge, and the registers take it
  // at the one after.
  bit adc_seen = 1'b0;
  bit pclk_seen = 1'b0;
  int adc_edges = 0;
  int pclk_edges = 0;
  bit adc_acted = 1'b0;
  bit pclk_acted = 1'b0;
  int adc_checks = 0;
  int pclk_checks = 0;
  int read_checks = 0;
  int unknowns = 0;

  always @(posedge clk_adc) begin
    if (adc_seen)
      adc_edges++;
    if (rst_adc_n === 1'b0)
      adc_seen = 1'b1;
    if (adc_edges >= 2)
      adc_acted = 1'b1;
  end

  always @(posedge pclk) begin
    if (pclk_seen)
      pclk_edges++;
    if (presetn === 1'b0)
      pclk_seen = 1'b1;
    if (pclk_edges >= 2)
      pclk_acted = 1'b1;
  end

  function automatic void unknown(string port, string value);
    unknowns++;
    if (unknowns <= 20)
      $display("XCHECK FAIL %s is %s at %0t ps", port, value, $realtime);
  endfunction

  // Sampled mid-cycle, away from the edges that move them
  always @(negedge clk_adc)
    if (adc_acted && pclk_acted) begin
      adc_checks++;
      if ($isunknown(ddc_valid))
        unknown("ddc_valid", $sformatf("%b", ddc_valid));
      if ($isunknown(mod_dither))
        unknown("mod_dither", $sformatf("%b", mod_dither));
    end

  always @(negedge pclk)
    if (adc_acted && pclk_acted) begin
      pclk_checks++;
      if ($isunknown(apb_pready))
        unknown("apb_pready", $sformatf("%b", apb_pready));
      if ($isunknown(apb_pslverr))
        unknown("apb_pslverr", $sformatf("%b", apb_pslverr));
      if (apb_psel && apb_penable && !apb_pwrite && apb_pready === 1'b1) begin
        read_checks++;
        if ($isunknown(apb_prdata))
          unknown("apb_prdata", $sformatf("%h", apb_prdata));
      end
    end

  final
    if (unknowns == 0 && adc_checks > 0 && pclk_checks > 0 && read_checks > 0)
      $display("XCHECK PASS %0d clk_adc and %0d pclk cycles, %0d reads", adc_checks, pclk_checks, read_checks);
    else
      $display("XCHECK FAIL %0d unknowns in %0d clk_adc and %0d pclk cycles, %0d reads",
               unknowns, adc_checks, pclk_checks, read_checks);

endmodule

bind raisin_dec x_monitor monitor (.*);
