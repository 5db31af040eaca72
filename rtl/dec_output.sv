// Output stage: rounds v to 16 bits with saturation and keeps the samples in a
// two-entry buffer, the output register and one skid register behind it. At
// each edge a transfer leaves first and then the new sample is taken, so a
// full buffer drops the new sample only when no transfer happens at that edge.
// ddc_ready does nothing but pick between two precomputed next states.
module dec_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [41:0] in_data,
  input  logic        ddc_ready,
  output logic        ddc_valid,
  output logic [15:0] ddc_data,
  output logic        drop
);

  // Extra stages after saturation that bring the decimator to 23 edges
  localparam int DELAY = 3;

  function automatic logic [15:0] saturate(input logic [22:0] value);
    if (value[22:15] == {8{value[22]}})
      return value[15:0];
    return value[22] ? 16'h8000 : 16'h7fff;
  endfunction

  // Round to nearest, ties up
  logic        round_valid;
  logic [42:0] biased;
  logic [22:0] rounded;

  assign biased = {in_data[41], in_data} + 43'd524288;

  always_ff @(posedge clk) begin
    if (!rst_n)
      round_valid <= 1'b0;
    else
      round_valid <= in_valid;
  end

  always_ff @(posedge clk)
    rounded <= 23'(signed'(biased) >>> 20);

  // Saturate, then delay
  logic [DELAY:0] delay_valid;
  logic [15:0]    delay_data [DELAY+1];

  always_ff @(posedge clk) begin
    if (!rst_n)
      delay_valid <= '0;
    else
      delay_valid <= {delay_valid[DELAY-1:0], round_valid};
  end

  always_ff @(posedge clk) begin
    delay_data[0] <= saturate(rounded);
    for (int index = 1; index <= DELAY; index++)
      delay_data[index] <= delay_data[index-1];
  end

  logic        sample_valid;
  logic [15:0] sample;

  assign sample_valid = delay_valid[DELAY];
  assign sample       = delay_data[DELAY];

  // Buffer state
  logic        out_full;
  logic        skid_full;
  logic [15:0] out_sample;
  logic [15:0] skid_sample;

  // Next state with no transfer
  logic        stay_out_full;
  logic        stay_skid_full;
  logic [15:0] stay_out_sample;
  logic [15:0] stay_skid_sample;
  logic        stay_drop;

  assign stay_out_full    = out_full || sample_valid;
  assign stay_skid_full   = skid_full || (out_full && sample_valid);
  assign stay_out_sample  = out_full ? out_sample : sample;
  assign stay_skid_sample = skid_full ? skid_sample : sample;
  assign stay_drop        = out_full && skid_full && sample_valid;

  // Next state with a transfer. With the output register empty it equals the
  // one above, so ddc_ready can select without being ANDed with ddc_valid.
  logic        move_out_full;
  logic        move_skid_full;
  logic [15:0] move_out_sample;

  assign move_out_full   = skid_full || sample_valid;
  assign move_skid_full  = skid_full && sample_valid;
  assign move_out_sample = skid_full ? skid_sample : sample;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_full  <= 1'b0;
      skid_full <= 1'b0;
      drop      <= 1'b0;
    end else if (ddc_ready) begin
      out_full  <= move_out_full;
      skid_full <= move_skid_full;
      drop      <= 1'b0;
    end else begin
      out_full  <= stay_out_full;
      skid_full <= stay_skid_full;
      drop      <= stay_drop;
    end
  end

  always_ff @(posedge clk) begin
    if (ddc_ready) begin
      out_sample  <= move_out_sample;
      skid_sample <= sample;
    end else begin
      out_sample  <= stay_out_sample;
      skid_sample <= stay_skid_sample;
    end
  end

  assign ddc_valid = out_full && rst_n;
  assign ddc_data  = out_sample;

endmodule
