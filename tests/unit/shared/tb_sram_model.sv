// Behavioural single-port SRAM with the wrappers' functional timing: a read
// taken at one edge appears on dout after the next edge.
module tb_sram_model #(
  parameter int WORDS = 64,
  parameter int ADDR_BITS = 6
) (
  input  logic                 clk,
  input  logic                 men,
  input  logic                 wen,
  input  logic                 ren,
  input  logic [ADDR_BITS-1:0] addr,
  input  logic [63:0]          din,
  input  logic [63:0]          bm,
  output logic [63:0]          dout
);
  logic [63:0] mem [WORDS];
  logic [63:0] macro_out;

  initial begin
    for (int word = 0; word < WORDS; word++) mem[word] = 64'd0;
    macro_out = 64'd0;
    dout = 64'd0;
  end

  always @(posedge clk) begin
    if (men && wen && ren) $error("tb_sram_model: read and write together");
    if (men && wen) mem[addr] <= (mem[addr] & ~bm) | (din & bm);
    if (men && ren) macro_out <= mem[addr];
    dout <= macro_out;
  end
endmodule
