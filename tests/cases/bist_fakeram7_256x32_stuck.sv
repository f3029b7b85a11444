module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  logic [31:0] mem [0:255];
  logic [31:0] stuck = '0;

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1;
    end
    return 0;
  endfunction

  // bit 5 reads 1 in the one copy whose instance path holds the text of +stuck_macro
  initial begin
    string target;
    if ($value$plusargs("stuck_macro=%s", target) && contains($sformatf("%m"), target)) begin
      stuck[5] = 1'b1;
      $display("fault: bit 5 of %m stuck at 1");
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in] | stuck;
    end
  end

endmodule
