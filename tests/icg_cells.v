// The kit's Liberty gives its clock gates as a state table, which Yosys does not turn into a model, so this
// model is the project's own. The latch is open while CLK is low and holds ENA or SE.
`define icg_cell(name) \
module name (ENA, SE, CLK, GCLK); \
  input ENA; \
  input SE; \
  input CLK; \
  output GCLK; \
  reg enable_held; \
  always @(CLK or ENA or SE) \
    if (!CLK) enable_held = ENA | SE; \
  assign GCLK = CLK & enable_held; \
endmodule

`icg_cell(ICGx1_ASAP7_75t_L)
`icg_cell(ICGx1_ASAP7_75t_R)
`icg_cell(ICGx1_ASAP7_75t_SL)
`icg_cell(ICGx2_ASAP7_75t_L)
`icg_cell(ICGx2_ASAP7_75t_R)
`icg_cell(ICGx2_ASAP7_75t_SL)
`icg_cell(ICGx2p67DC_ASAP7_75t_L)
`icg_cell(ICGx2p67DC_ASAP7_75t_R)
`icg_cell(ICGx2p67DC_ASAP7_75t_SL)
`icg_cell(ICGx3_ASAP7_75t_L)
`icg_cell(ICGx3_ASAP7_75t_R)
`icg_cell(ICGx3_ASAP7_75t_SL)
`icg_cell(ICGx4_ASAP7_75t_L)
`icg_cell(ICGx4_ASAP7_75t_R)
`icg_cell(ICGx4_ASAP7_75t_SL)
`icg_cell(ICGx4DC_ASAP7_75t_L)
`icg_cell(ICGx4DC_ASAP7_75t_R)
`icg_cell(ICGx4DC_ASAP7_75t_SL)
`icg_cell(ICGx5_ASAP7_75t_L)
`icg_cell(ICGx5_ASAP7_75t_R)
`icg_cell(ICGx5_ASAP7_75t_SL)
`icg_cell(ICGx5p33DC_ASAP7_75t_L)
`icg_cell(ICGx5p33DC_ASAP7_75t_R)
`icg_cell(ICGx5p33DC_ASAP7_75t_SL)
`icg_cell(ICGx6p67DC_ASAP7_75t_L)
`icg_cell(ICGx6p67DC_ASAP7_75t_R)
`icg_cell(ICGx6p67DC_ASAP7_75t_SL)
`icg_cell(ICGx8DC_ASAP7_75t_L)
`icg_cell(ICGx8DC_ASAP7_75t_R)
`icg_cell(ICGx8DC_ASAP7_75t_SL)
