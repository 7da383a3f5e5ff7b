// ============================================================================
// icg_asap7.v : behavioural clock gates for local simulation
// ============================================================================

// Every size of the kit's RVT clock gate behaves alike: the latch is
// transparent while the clock is low. The DC sizes bring the latch out on IQ.
`define RFA_ICG_MODEL(name) \
module name ( \
  output GCLK, \
  input  ENA, \
  input  SE, \
  input  CLK \
); \
  reg enable_latch; \
  always @(CLK or ENA or SE) begin \
    if (!CLK) begin \
      enable_latch = ENA | SE; \
    end \
  end \
  assign GCLK = CLK & enable_latch; \
endmodule

`define RFA_ICG_DC_MODEL(name) \
module name ( \
  output GCLK, \
  output IQ, \
  input  ENA, \
  input  SE, \
  input  CLK \
); \
  reg enable_latch; \
  always @(CLK or ENA or SE) begin \
    if (!CLK) begin \
      enable_latch = ENA | SE; \
    end \
  end \
  assign IQ = enable_latch; \
  assign GCLK = CLK & enable_latch; \
endmodule

`RFA_ICG_MODEL(ICGx1_ASAP7_75t_R)
`RFA_ICG_MODEL(ICGx2_ASAP7_75t_R)
`RFA_ICG_MODEL(ICGx3_ASAP7_75t_R)
`RFA_ICG_MODEL(ICGx4_ASAP7_75t_R)
`RFA_ICG_MODEL(ICGx5_ASAP7_75t_R)
`RFA_ICG_DC_MODEL(ICGx2p67DC_ASAP7_75t_R)
`RFA_ICG_DC_MODEL(ICGx4DC_ASAP7_75t_R)
`RFA_ICG_DC_MODEL(ICGx5p33DC_ASAP7_75t_R)
`RFA_ICG_DC_MODEL(ICGx6p67DC_ASAP7_75t_R)
`RFA_ICG_DC_MODEL(ICGx8DC_ASAP7_75t_R)

`undef RFA_ICG_MODEL
`undef RFA_ICG_DC_MODEL
