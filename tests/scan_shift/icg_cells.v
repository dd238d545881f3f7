// Integrated clock gate cells for the scan shift simulation

/* verilator lint_off DECLFILENAME */

// Latch the enable while CLK is low
// Yosys leaves the kit's clock-gating cells out of read_liberty, so every drive and threshold is modelled here.
`define DIT_ICG_CELL(name) \
  module name (output GCLK, input ENA, input SE, input CLK); \
    reg enable_latch; \
    always @(CLK or ENA or SE) if (!CLK) enable_latch = ENA | SE; \
    assign GCLK = CLK & enable_latch; \
  endmodule

`DIT_ICG_CELL(ICGx1_ASAP7_75t_L)
`DIT_ICG_CELL(ICGx2_ASAP7_75t_L)
`DIT_ICG_CELL(ICGx2p67DC_ASAP7_75t_L)
`DIT_ICG_CELL(ICGx3_ASAP7_75t_L)
`DIT_ICG_CELL(ICGx4_ASAP7_75t_L)
`DIT_ICG_CELL(ICGx4DC_ASAP7_75t_L)
`DIT_ICG_CELL(ICGx5_ASAP7_75t_L)
`DIT_ICG_CELL(ICGx5p33DC_ASAP7_75t_L)
`DIT_ICG_CELL(ICGx6p67DC_ASAP7_75t_L)
`DIT_ICG_CELL(ICGx8DC_ASAP7_75t_L)
`DIT_ICG_CELL(ICGx1_ASAP7_75t_SL)
`DIT_ICG_CELL(ICGx2_ASAP7_75t_SL)
`DIT_ICG_CELL(ICGx2p67DC_ASAP7_75t_SL)
`DIT_ICG_CELL(ICGx3_ASAP7_75t_SL)
`DIT_ICG_CELL(ICGx4_ASAP7_75t_SL)
`DIT_ICG_CELL(ICGx4DC_ASAP7_75t_SL)
`DIT_ICG_CELL(ICGx5_ASAP7_75t_SL)
`DIT_ICG_CELL(ICGx5p33DC_ASAP7_75t_SL)
`DIT_ICG_CELL(ICGx6p67DC_ASAP7_75t_SL)
`DIT_ICG_CELL(ICGx8DC_ASAP7_75t_SL)
