// The DUMP value the register bank hands to the crossing
module regs_dump #(
  parameter int DUMP_MIN = 255
) (
  input logic        pclk,
  input logic        rst_n,
  input logic        apb_psel,
  input logic        apb_penable,
  input logic        apb_pwrite,
  input logic [7:0]  apb_paddr,
  input logic [31:0] apb_pwdata,
  input logic [17:0] mirror_g,
  input logic [15:0] mirror_c,
  input logic        overflow_set
);

  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [4:0]  cfg_step;
  logic [15:0] cfg_dump;
  logic [3:0]  cfg_delay;
  logic        cfg_freeze;
  logic        cfg_changed;

  dec_apb_regs registers (.*);

  // Reset at the first edge, any bus traffic after it
  logic started = 1'b0;

  always_ff @(posedge pclk)
    started <= 1'b1;

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end else begin
      assert (cfg_dump >= 16'(DUMP_MIN));
    end
  end

endmodule
