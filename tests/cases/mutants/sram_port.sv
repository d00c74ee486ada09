// Statistics macro for the mutant proofs: the access it makes, cut out as a box
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  // Port in use
  logic        men;
  logic        wen;
  logic        ren;
  logic [8:0]  addr;
  logic [63:0] din;
  logic [63:0] bm;

  assign men  = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign wen  = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign ren  = A_BIST_EN ? A_BIST_REN : A_REN;
  assign addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign din  = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign bm   = A_BIST_EN ? A_BIST_BM : A_BM;

  // The kit's model writes (din & bm) under men && wen and reads under men && ren,
  // and changes nothing else, so two macros that see the same access hold the same
  // words and give the same output.
  logic        write;
  logic        read;

  assign write = men && wen;
  assign read  = men && ren;

  sram_access u_access (
    .write (write),
    .read  (read),
    .addr  ((write || read) ? addr : 9'd0),
    .bm    (write ? bm : 64'd0),
    .data  (write ? (din & bm) : 64'd0),
    .dout  (A_DOUT)
  );

endmodule

(* blackbox *)
module sram_access (
  input  logic        write,
  input  logic        read,
  input  logic [8:0]  addr,
  input  logic [63:0] bm,
  input  logic [63:0] data,
  output logic [63:0] dout
);
endmodule
