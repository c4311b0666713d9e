// Simulation model of the kit's 256x64 macro. Unlike the kit's own model a
// write replaces the word, and the output is random after a cycle without
// ce_in and at power-up, as on silicon.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [0:255];

  initial begin
    for (int i = 0; i < 256; i++)
      mem[i] = {$urandom, $urandom};
    rd_out = {$urandom, $urandom};
  end

  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end else begin
      rd_out <= {$urandom, $urandom};
    end
  end

endmodule
