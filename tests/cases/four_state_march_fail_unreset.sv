module mayfly_march_engine #(
  parameter int ADDRESS_WIDTH = 8,
  parameter int DATA_WIDTH = 32,
  parameter int MEMORIES = 1,
  parameter int TWO_PORT = 0
) (
  input  logic                                 clk,
  input  logic                                 rst_n,

  // one-cycle pulse, ignored while busy
  input  logic                                 start,
  output logic                                 busy,
  output logic                                 done,
  output logic [MEMORIES-1:0]                  fail,

  // single-port wrappers
  output logic                                 bist_enable,
  output logic                                 bist_write,
  output logic [ADDRESS_WIDTH-1:0]             bist_address,
  output logic [DATA_WIDTH-1:0]                bist_write_data,

  // two-port wrappers
  output logic                                 bist_write_enable,
  output logic [ADDRESS_WIDTH-1:0]             bist_write_address,
  output logic                                 bist_read_enable,
  output logic [ADDRESS_WIDTH-1:0]             bist_read_address,

  input  logic [MEMORIES-1:0][DATA_WIDTH-1:0]  read_data
);

  // The 256-bit compare is too deep for one cycle after the macro's
  // clock-to-output, so mismatches are first folded into groups of this
  // many bits and registered.
  localparam int GROUP_WIDTH = 16;
  localparam int GROUPS = (DATA_WIDTH + GROUP_WIDTH - 1) / GROUP_WIDTH;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic                               running;
  logic [2:0]                         element;
  logic                               second;
  logic [ADDRESS_WIDTH-1:0]           address;
  logic                               single_operation;
  logic                               descending;
  logic                               next_descending;
  logic                               operation_write;
  logic                               operation_value;
  logic                               element_end;
  logic                               address_end;
  logic                               compare;
  logic                               expected;
  logic                               check;
  logic [MEMORIES-1:0][GROUPS-1:0]    mismatch;
  logic [MEMORIES-1:0][GROUPS-1:0]    mismatch_q;
  logic [MEMORIES-1:0]                mismatch_any;

  // march elements
  // 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  assign single_operation = element == 3'd0 || element == LAST_ELEMENT;
  assign descending = element == 3'd3 || element == 3'd4;
  assign next_descending = element == 3'd2 || element == 3'd3;
  assign operation_write = element == 3'd0 || (!single_operation && second);
  assign operation_value = !single_operation && (second ^ !element[0]);
  assign element_end = single_operation || second;
  assign address_end = descending ? address == '0 : address == '1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      running <= 1'b0;
      element <= '0;
      second <= 1'b0;
      address <= '0;
    end else if (start && !busy) begin
      busy <= 1'b1;
      done <= 1'b0;
      running <= 1'b1;
      element <= '0;
      second <= 1'b0;
      address <= '0;
    end else begin
      if (running) begin
        second <= !element_end;
        if (element_end && address_end) begin
          running <= element != LAST_ELEMENT;
          element <= element + 3'd1;
          address <= next_descending ? '1 : '0;
        end else if (element_end) begin
          address <= descending ? address - 1'b1 : address + 1'b1;
        end
      end

      // the last read has left the compare pipeline
      if (busy && !running && !compare && !check) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // memory ports
  if (TWO_PORT != 0) begin : two_port
    assign bist_enable = 1'b0;
    assign bist_write = 1'b0;
    assign bist_address = '0;
    assign bist_write_enable = running && operation_write;
    assign bist_write_address = address;
    assign bist_read_enable = running && !operation_write;
    assign bist_read_address = address;
  end else begin : single_port
    assign bist_enable = running;
    assign bist_write = operation_write;
    assign bist_address = address;
    assign bist_write_enable = 1'b0;
    assign bist_write_address = '0;
    assign bist_read_enable = 1'b0;
    assign bist_read_address = '0;
  end

  assign bist_write_data = {DATA_WIDTH{operation_value}};

  // compare pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare <= 1'b0;
      check <= 1'b0;
    end else begin
      compare <= running && !operation_write;
      check <= compare;
    end
  end

  always_ff @(posedge clk) begin
    expected <= operation_value;
  end

  for (genvar m = 0; m < MEMORIES; m++) begin : memory
    for (genvar g = 0; g < GROUPS; g++) begin : group
      localparam int LOW = g * GROUP_WIDTH;
      localparam int HIGH = (LOW + GROUP_WIDTH > DATA_WIDTH) ? DATA_WIDTH - 1 : LOW + GROUP_WIDTH - 1;

      assign mismatch[m][g] = |(read_data[m][HIGH:LOW] ^ {(HIGH - LOW + 1){expected}});
    end
  end

  always_ff @(posedge clk) begin
    mismatch_q <= mismatch;
  end

  for (genvar m = 0; m < MEMORIES; m++) begin : memory_result
    assign mismatch_any[m] = |mismatch_q[m];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      // fail left without its reset, so the lane's bist_fail stays unknown until a start
    end else if (start && !busy) begin
      fail <= '0;
    end else begin
      fail <= fail | ({MEMORIES{check}} & mismatch_any);
    end
  end

endmodule
