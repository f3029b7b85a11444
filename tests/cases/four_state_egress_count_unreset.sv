module mayfly_egress
  import mayfly_pkg::*;
(
  input  logic                                     core_clk,
  input  logic                                     rst_n,

  input  logic                                     result_valid,
  input  logic [RESULTS_PER_BEAT*RESULT_WIDTH-1:0] result_data,
  input  logic [RESULTS_PER_BEAT-1:0]              result_keep,
  input  logic                                     result_last,
  input  logic [TAG_WIDTH-1:0]                     result_tag,
  output logic                                     result_ready,

  output logic [511:0]                             m_r_tdata,
  output logic [63:0]                              m_r_tkeep,
  output logic [TAG_WIDTH-1:0]                     m_r_tuser,
  output logic                                     m_r_tlast,
  output logic                                     m_r_tvalid,
  input  logic                                     m_r_tready,

  output logic                                     busy
);

  localparam int BEAT_WIDTH = RESULTS_PER_BEAT * RESULT_WIDTH;
  localparam int KEEP_BYTES = RESULT_WIDTH / 8;
  localparam int DATA_SLICES = 8;
  localparam int SLICE_WIDTH = BEAT_WIDTH / DATA_SLICES;
  localparam int SIDE_WIDTH = TAG_WIDTH + RESULTS_PER_BEAT + 1;

  logic [BEAT_WIDTH-1:0]       data_out;
  logic [SIDE_WIDTH-1:0]       side_out;
  logic [RESULTS_PER_BEAT-1:0] keep_out;
  logic                        write_pointer;
  logic [1:0]                  count;
  logic [1:0]                  count_next;
  logic                        write;
  logic                        read;

  assign write = result_valid && result_ready;
  assign read = m_r_tvalid && m_r_tready;
  assign count_next = count + 2'(write) - 2'(read);

  // m_r_tready loads only the slices' read selects, the count and the two ready flags
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      // count left without its reset, so m_r_tvalid never leaves the unknown state
      m_r_tvalid <= 1'b0;
      result_ready <= 1'b0;
    end else begin
      if (write)
        write_pointer <= !write_pointer;
      count <= count_next;
      m_r_tvalid <= count_next != '0;
      result_ready <= count_next < 2'd2;
    end
  end

  // two entries, in slices along the result pins
  for (genvar s = 0; s < DATA_SLICES; s++) begin : g_data
    mayfly_egress_slice #(
      .WIDTH (SLICE_WIDTH)
    ) u_slice (
      .core_clk      (core_clk),
      .rst_n         (rst_n),
      .write         (write),
      .write_pointer (write_pointer),
      .read          (read),
      .write_data    (result_data[s*SLICE_WIDTH +: SLICE_WIDTH]),
      .read_data     (data_out[s*SLICE_WIDTH +: SLICE_WIDTH])
    );
  end

  mayfly_egress_slice #(
    .WIDTH (SIDE_WIDTH)
  ) u_side (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .write         (write),
    .write_pointer (write_pointer),
    .read          (read),
    .write_data    ({result_tag, result_keep, result_last}),
    .read_data     (side_out)
  );

  assign keep_out = side_out[RESULTS_PER_BEAT:1];

  always_comb begin
    m_r_tdata = '0;
    m_r_tdata[BEAT_WIDTH-1:0] = data_out;
    m_r_tkeep = '0;
    for (int j = 0; j < RESULTS_PER_BEAT; j++)
      m_r_tkeep[KEEP_BYTES*j +: KEEP_BYTES] = {KEEP_BYTES{keep_out[j]}};
  end

  assign m_r_tuser = side_out[SIDE_WIDTH-1 -: TAG_WIDTH];
  assign m_r_tlast = side_out[0];
  assign busy = m_r_tvalid;

endmodule
