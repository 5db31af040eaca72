// APB3 register bank
//
// We answer every access on the first cycle in which psel is high and no
// response is pending, so a normal setup and access pair has no wait state and
// a write lands at the end of the setup phase. Read data and the error flag are
// registered at that same edge. The configuration bank kept here is copied to
// clk_adc by dec_cfg_sync, which also supplies the coefficient mirror read
// through GAIN and COUPLING and the requests that set OVERFLOW.
module dec_apb_regs (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        apb_psel,
  // The response ignores penable, and no register uses the upper write bits
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        apb_penable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        apb_pwrite,
  input  logic [7:0]  apb_paddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic [4:0]  cfg_step,
  output logic [15:0] cfg_dump,
  output logic [3:0]  cfg_delay,
  output logic        cfg_freeze,
  output logic        cfg_changed,
  input  logic [17:0] mirror_g,
  input  logic [15:0] mirror_c,
  input  logic        overflow_set
);

  localparam logic [31:0] BLOCK_ID = 32'h5244_0100;

  localparam logic [2:0] ADDRESS_ID       = 3'd0;
  localparam logic [2:0] ADDRESS_STEP     = 3'd1;
  localparam logic [2:0] ADDRESS_DUMP     = 3'd2;
  localparam logic [2:0] ADDRESS_DELAY    = 3'd3;
  localparam logic [2:0] ADDRESS_FREEZE   = 3'd4;
  localparam logic [2:0] ADDRESS_GAIN     = 3'd5;
  localparam logic [2:0] ADDRESS_COUPLING = 3'd6;
  localparam logic [2:0] ADDRESS_STATUS   = 3'd7;

  localparam logic [4:0]  STEP_RESET  = 5'd10;
  localparam logic [15:0] DUMP_RESET  = 16'd4095;
  localparam logic [15:0] DUMP_MIN    = 16'd255;
  localparam logic [3:0]  DELAY_RESET = 4'd4;

  logic        ready;
  logic [15:0] coupling_hold;
  logic        overflow;

  // Address decode
  logic       mapped;
  logic [2:0] index;
  logic       accept;

  assign mapped = apb_paddr[7:5] == 3'd0 && apb_paddr[1:0] == 2'd0;
  assign index  = apb_paddr[4:2];
  assign accept = apb_psel && !ready;

  logic write;
  logic read;

  assign write = accept && apb_pwrite && mapped;
  assign read  = accept && !apb_pwrite && mapped;

  // Read mux
  logic [31:0] read_value;

  always_comb begin
    case (index)
      ADDRESS_ID:       read_value = BLOCK_ID;
      ADDRESS_STEP:     read_value = {27'd0, cfg_step};
      ADDRESS_DUMP:     read_value = {16'd0, cfg_dump};
      ADDRESS_DELAY:    read_value = {28'd0, cfg_delay};
      ADDRESS_FREEZE:   read_value = {31'd0, cfg_freeze};
      ADDRESS_GAIN:     read_value = {14'd0, mirror_g};
      ADDRESS_COUPLING: read_value = {{16{coupling_hold[15]}}, coupling_hold};
      ADDRESS_STATUS:   read_value = {31'd0, overflow};
    endcase
  end

  // Response
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      apb_prdata <= 32'd0;
      apb_pslverr <= 1'b0;
    end else begin
      ready <= accept;
      if (accept) begin
        apb_prdata <= mapped ? read_value : 32'd0;
        apb_pslverr <= !mapped;
      end
    end
  end

  assign apb_pready = ready && rst_n;

  // Configuration bank
  logic [15:0] dump_written;

  assign dump_written = apb_pwdata[15:0] < DUMP_MIN ? DUMP_MIN : apb_pwdata[15:0];

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      cfg_step <= STEP_RESET;
      cfg_dump <= DUMP_RESET;
      cfg_delay <= DELAY_RESET;
      cfg_freeze <= 1'b0;
      cfg_changed <= 1'b0;
    end else begin
      cfg_changed <= 1'b0;
      if (write) begin
        case (index)
          ADDRESS_STEP: begin
            cfg_step <= apb_pwdata[4:0];
            cfg_changed <= 1'b1;
          end
          ADDRESS_DUMP: begin
            cfg_dump <= dump_written;
            cfg_changed <= 1'b1;
          end
          ADDRESS_DELAY: begin
            cfg_delay <= apb_pwdata[3:0];
            cfg_changed <= 1'b1;
          end
          ADDRESS_FREEZE: begin
            cfg_freeze <= apb_pwdata[0];
            cfg_changed <= 1'b1;
          end
          default: ;
        endcase
      end
    end
  end

  // Coupling holding register
  always_ff @(posedge pclk) begin
    if (!rst_n)
      coupling_hold <= 16'd0;
    else if (read && index == ADDRESS_GAIN)
      coupling_hold <= mirror_c;
  end

  // Overflow status, set wins over the clear
  logic overflow_clear;

  assign overflow_clear = write && index == ADDRESS_STATUS && apb_pwdata[0];

  always_ff @(posedge pclk) begin
    if (!rst_n)
      overflow <= 1'b0;
    else if (overflow_set)
      overflow <= 1'b1;
    else if (overflow_clear)
      overflow <= 1'b0;
  end

endmodule
