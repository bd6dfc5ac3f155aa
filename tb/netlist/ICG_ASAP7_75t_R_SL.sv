// ============================================================================
// ICG_ASAP7_75t_R_SL.sv : models of the RVT and SLVT clock gates of the tree
// ============================================================================
// The routed repair moves a root clock gate's whole branch by changing the
// gate's threshold flavour (flow/route_eco.tcl), so the final netlist can
// hold these flavours of the gates sized at the tree. Same function as the
// LVT models (ICG_ASAP7_75t_L.sv).

`timescale 1ns/1ps

module ICGx2_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  /*verilator tracing_off*/
  logic enable_latched;
  /*verilator tracing_on*/

  // transparent while the clock is low
  always_latch begin
    if (!CLK)
      enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule

module ICGx4_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  /*verilator tracing_off*/
  logic enable_latched;
  /*verilator tracing_on*/

  // transparent while the clock is low
  always_latch begin
    if (!CLK)
      enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule

module ICGx2_ASAP7_75t_SL (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  /*verilator tracing_off*/
  logic enable_latched;
  /*verilator tracing_on*/

  // transparent while the clock is low
  always_latch begin
    if (!CLK)
      enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule

module ICGx4_ASAP7_75t_SL (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  /*verilator tracing_off*/
  logic enable_latched;
  /*verilator tracing_on*/

  // transparent while the clock is low
  always_latch begin
    if (!CLK)
      enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
