module four_state_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import mayfly_pkg::*;

  localparam int CORE_RESET_CYCLES = 24;
  localparam int AHB_RESET_CYCLES = 10;
  localparam int LANE_RESET_CYCLES = 40;
  localparam int CHECK_CYCLES = 800;

  real core_period_ns = 0.8889;
  real hclk_period_ns = 2.5;

  // unit ports, inputs at their idle values
  logic core_clk = 0;
  logic core_rst_n = 0;
  logic hclk = 0;
  logic hresetn = 0;

  logic [511:0] s_a_tdata = '0;
  logic [63:0] s_a_tkeep = '0;
  logic s_a_tlast = 0;
  logic s_a_tvalid = 0;
  wire s_a_tready;
  logic [511:0] s_b_tdata = '0;
  logic [63:0] s_b_tkeep = '0;
  logic s_b_tlast = 0;
  logic s_b_tvalid = 0;
  wire s_b_tready;

  wire [511:0] m_r_tdata;
  wire [63:0] m_r_tkeep;
  wire [15:0] m_r_tuser;
  wire m_r_tlast;
  wire m_r_tvalid;
  logic m_r_tready = 1;

  logic hsel = 0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 0;
  logic [2:0] hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic ahb_data_phase = 0;
  wire hready;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;
  wire irq;
  assign hready = !ahb_data_phase || hreadyout === 1'b1;

  logic scan_en = 0;
  logic scan_mode = 0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;

  mayfly_sju u_unit (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .s_a_tdata  (s_a_tdata),
    .s_a_tkeep  (s_a_tkeep),
    .s_a_tlast  (s_a_tlast),
    .s_a_tvalid (s_a_tvalid),
    .s_a_tready (s_a_tready),
    .s_b_tdata  (s_b_tdata),
    .s_b_tkeep  (s_b_tkeep),
    .s_b_tlast  (s_b_tlast),
    .s_b_tvalid (s_b_tvalid),
    .s_b_tready (s_b_tready),
    .m_r_tdata  (m_r_tdata),
    .m_r_tkeep  (m_r_tkeep),
    .m_r_tuser  (m_r_tuser),
    .m_r_tlast  (m_r_tlast),
    .m_r_tvalid (m_r_tvalid),
    .m_r_tready (m_r_tready),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .irq        (irq),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // one lane on its own, inputs at their idle values
  logic lane_rst_n = 0;
  logic [HALF_BEAT_ELEMENTS*ELEMENT_WIDTH-1:0] lane_idle_data = '0;
  wire lane_in_a_ready;
  wire lane_in_b_ready;
  wire lane_out_valid;
  wire [RESULTS_PER_BEAT*RESULT_WIDTH-1:0] lane_out_data;
  wire [RESULTS_PER_BEAT-1:0] lane_out_keep;
  wire lane_out_end;
  wire lane_bist_done;
  wire [LANE_MACROS-1:0] lane_bist_fail;
  wire [LANE_SCAN_CHAINS-1:0] lane_scan_out;

  mayfly_lane u_lane (
    .core_clk   (core_clk),
    .rst_n      (lane_rst_n),
    .scan_en    (1'b0),
    .scan_in    ({LANE_SCAN_CHAINS{1'b0}}),
    .scan_out   (lane_scan_out),
    .in_a_valid (1'b0),
    .in_a_ready (lane_in_a_ready),
    .in_a_data  (lane_idle_data),
    .in_a_keep  ({HALF_BEAT_ELEMENTS{1'b0}}),
    .in_a_end   (1'b0),
    .in_union   (1'b0),
    .in_b_valid (1'b0),
    .in_b_ready (lane_in_b_ready),
    .in_b_data  (lane_idle_data),
    .in_b_keep  ({HALF_BEAT_ELEMENTS{1'b0}}),
    .in_b_end   (1'b0),
    .out_valid  (lane_out_valid),
    .out_ready  (1'b1),
    .out_data   (lane_out_data),
    .out_keep   (lane_out_keep),
    .out_end    (lane_out_end),
    .bist_start (1'b0),
    .bist_done  (lane_bist_done),
    .bist_fail  (lane_bist_fail)
  );

  // clocks
  initial begin
    void'($value$plusargs("core_period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  // hclk starts at an odd phase to the core clock
  initial begin
    void'($value$plusargs("hclk_period_ns=%f", hclk_period_ns));
    #(0.37);
    forever #(hclk_period_ns / 2.0) hclk = ~hclk;
  end

  // checks
  bit core_checking = 0;
  bit ahb_checking = 0;
  int unknown_samples = 0;
  int core_samples = 0;
  int ahb_samples = 0;
  bit reported [20];

  function automatic string bits(logic [1023:0] value, int width);
    string text = "";
    for (int k = width - 1; k >= 0; k--) text = {text, $sformatf("%b", value[k])};
    return text;
  endfunction

  // narrower values arrive zero-extended, so only their own bits can be unknown
  function automatic void judge(int index, string name, logic [1023:0] value, int width, bit qualified);
    if (!qualified) return;
    if ($isunknown(value)) begin
      unknown_samples++;
      if (!reported[index]) begin
        reported[index] = 1;
        $display("FOUR-STATE FAIL %s is %s at %0.3f ns", name, bits(value, width), $realtime);
      end
    end
  endfunction

  // Sampled on the falling edge, away from the edges that change the outputs.
  // Beat sidebands are judged only with their valid, as AXI4-Stream allows any value without it.
  // Every flop starts unknown, so the outputs must be unknown before any reset acts.
  // Known values here would mean a two-state start that proves nothing.
  initial begin
    @(negedge core_clk);
    if (!$isunknown(s_a_tready) && !$isunknown(m_r_tvalid) && !$isunknown(hreadyout) && !$isunknown(lane_out_valid)) begin
      unknown_samples++;
      $display("FOUR-STATE FAIL control outputs known before any reset acted");
    end
  end

  always @(negedge core_clk) begin
    if (core_checking) begin
      core_samples++;
      judge(0, "s_a_tready", s_a_tready, 1, 1);
      judge(1, "s_b_tready", s_b_tready, 1, 1);
      judge(2, "m_r_tvalid", m_r_tvalid, 1, 1);
      judge(3, "m_r_tlast", m_r_tlast, 1, m_r_tvalid === 1'b1);
      judge(4, "m_r_tkeep", m_r_tkeep, 64, m_r_tvalid === 1'b1);
      judge(5, "m_r_tuser", m_r_tuser, 16, m_r_tvalid === 1'b1);
      judge(6, "scan_out", scan_out, SCAN_CHAINS, 1);
      judge(7, "lane in_a_ready", lane_in_a_ready, 1, 1);
      judge(8, "lane in_b_ready", lane_in_b_ready, 1, 1);
      judge(9, "lane out_valid", lane_out_valid, 1, 1);
      judge(10, "lane out_keep", lane_out_keep, RESULTS_PER_BEAT, lane_out_valid === 1'b1);
      judge(11, "lane out_end", lane_out_end, 1, lane_out_valid === 1'b1);
      judge(12, "lane bist_done", lane_bist_done, 1, 1);
      judge(13, "lane bist_fail", lane_bist_fail, LANE_MACROS, 1);
      judge(14, "lane scan_out", lane_scan_out, LANE_SCAN_CHAINS, 1);
    end
  end

  always @(negedge hclk) begin
    if (ahb_checking) begin
      ahb_samples++;
      judge(15, "hreadyout", hreadyout, 1, 1);
      judge(16, "hresp", hresp, 1, 1);
      judge(17, "irq", irq, 1, 1);
    end
  end

  // one job through both operand ports and the result port
  localparam logic [11:0] DESCRIPTOR_ONE = 12'h404;
  localparam logic [15:0] JOB_TAG = 16'd1;
  localparam logic [15:0] OUTPUT_TAG = 16'h5a01;
  localparam logic [31:0] A_VALUES = 32'h0000_1000;
  localparam logic [31:0] B_VALUES = 32'h0000_2000;

  bit job_start = 0;
  bit a_sent = 0;
  bit b_sent = 0;
  int result_beats = 0;
  int job_errors = 0;

  function automatic logic [511:0] full_beat(logic [31:0] values);
    logic [511:0] data;
    for (int k = 0; k < 8; k++) data[64*k +: 64] = {JOB_TAG, values + 32'(k), 16'(k)};
    return data;
  endfunction

  task automatic job_error(string text);
    job_errors++;
    $display("FOUR-STATE FAIL %s at %0.3f ns", text, $realtime);
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] value);
    @(posedge hclk);
    #(0.2);
    hsel = 1;
    htrans = 2'b10;
    haddr = address;
    hwrite = 1;
    @(posedge hclk);
    #(0.2);
    hsel = 0;
    htrans = 2'b00;
    hwrite = 0;
    hwdata = value;
    ahb_data_phase = 1;
    do @(posedge hclk); while (hreadyout !== 1'b1);
    if (hresp !== 1'b0) job_error($sformatf("write of %h to %h ended with hresp %b", value, address, hresp));
    #(0.2);
    ahb_data_phase = 0;
  endtask

  initial begin
    wait (job_start);
    @(posedge core_clk);
    #(0.1);
    s_a_tdata = full_beat(A_VALUES);
    s_a_tkeep = '1;
    s_a_tlast = 1;
    s_a_tvalid = 1;
    do @(posedge core_clk); while (s_a_tready !== 1'b1);
    #(0.1);
    s_a_tvalid = 0;
    s_a_tkeep = '0;
    s_a_tlast = 0;
    a_sent = 1;
  end

  initial begin
    wait (job_start);
    @(posedge core_clk);
    #(0.1);
    s_b_tdata = full_beat(B_VALUES);
    s_b_tkeep = '1;
    s_b_tlast = 1;
    s_b_tvalid = 1;
    do @(posedge core_clk); while (s_b_tready !== 1'b1);
    #(0.1);
    s_b_tvalid = 0;
    s_b_tkeep = '0;
    s_b_tlast = 0;
    b_sent = 1;
  end

  // the intersection of coordinates 0 to 7 with themselves, four results a beat
  always @(posedge core_clk) begin : results
    int coordinate;
    if (core_checking && m_r_tvalid === 1'b1 && m_r_tready) begin
      if (result_beats >= 2) job_error("a result beat after the job's last");
      else begin
        if (m_r_tkeep !== 64'h0000_00ff_ffff_ffff) job_error($sformatf("result beat %0d has m_r_tkeep %h", result_beats, m_r_tkeep));
        if (m_r_tuser !== OUTPUT_TAG) job_error($sformatf("result beat %0d has m_r_tuser %h", result_beats, m_r_tuser));
        if (m_r_tlast !== (result_beats == 1)) job_error($sformatf("result beat %0d has m_r_tlast %b", result_beats, m_r_tlast));
        for (int j = 0; j < 4; j++) begin
          coordinate = 4 * result_beats + j;
          if (m_r_tdata[80*j +: 80] !== {B_VALUES + 32'(coordinate), A_VALUES + 32'(coordinate), 16'(coordinate)})
            job_error($sformatf("result %0d of beat %0d is %h", j, result_beats, m_r_tdata[80*j +: 80]));
        end
      end
      result_beats++;
    end
  end

  // hresetn rises just after an hclk edge, as AHB-Lite requires
  initial begin
    repeat (AHB_RESET_CYCLES) @(posedge hclk);
    #(0.2);
    hresetn = 1;
  end

  initial begin
    repeat (LANE_RESET_CYCLES) @(posedge core_clk);
    #(0.1);
    lane_rst_n = 1;
  end

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #(0.1);
    core_rst_n = 1;
    wait (hresetn);
    core_checking = 1;
    ahb_checking = 1;
    repeat (10) @(posedge hclk);
    ahb_write(DESCRIPTOR_ONE, {OUTPUT_TAG, 8'h00, 4'hf, 2'b00, 1'b0, 1'b1});
    job_start = 1;
    repeat (CHECK_CYCLES) @(posedge core_clk);
    core_checking = 0;
    ahb_checking = 0;
    $display("four-state: sidebands without valid: m_r_tlast %b, m_r_tkeep %s, m_r_tuser %s, lane out_end %b, lane out_keep %b",
             m_r_tlast, $isunknown(m_r_tkeep) ? "unknown" : "known", $isunknown(m_r_tuser) ? "unknown" : "known",
             lane_out_end, lane_out_keep);
    $display("four-state: %0d core and %0d hclk samples after reset, %0d unknown", core_samples, ahb_samples, unknown_samples);
    if (!a_sent || !b_sent) job_error($sformatf("operand beats not taken (A %b, B %b)", a_sent, b_sent));
    if (result_beats != 2) job_error($sformatf("%0d result beats where the job gives 2", result_beats));
    $display("four-state: job on tag %0d gave %0d result beats", JOB_TAG, result_beats);
    if (unknown_samples == 0 && job_errors == 0 && core_samples > 0 && ahb_samples > 0) $display("FOUR-STATE PASS");
    else $display("FOUR-STATE FAIL");
    $finish;
  end

endmodule
