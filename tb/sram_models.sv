// Own simulation models of the three SRAM macros, with memory faults for BIST
module sram_model_core #(
  parameter int WORDS = 512,
  parameter int BITS = 32,
  parameter int ADDR_BITS = 9
) (
  input  logic                 A_CLK,
  input  logic                 A_MEN,
  input  logic                 A_WEN,
  input  logic                 A_REN,
  input  logic [ADDR_BITS-1:0] A_ADDR,
  input  logic [BITS-1:0]      A_DIN,
  input  logic [BITS-1:0]      A_BM,
  output logic [BITS-1:0]      A_DOUT,
  input  logic                 A_BIST_CLK,
  input  logic                 A_BIST_EN,
  input  logic                 A_BIST_MEN,
  input  logic                 A_BIST_WEN,
  input  logic                 A_BIST_REN,
  input  logic [ADDR_BITS-1:0] A_BIST_ADDR,
  input  logic [BITS-1:0]      A_BIST_DIN,
  input  logic [BITS-1:0]      A_BIST_BM
);
  timeunit 1ns;
  timeprecision 1ps;

  typedef enum int {
    STUCK_AT_0,
    STUCK_AT_1,
    NO_RISE,
    NO_FALL,
    COUPLING,
    WRITE_ALIAS,
    SHARED_WORD
  } fault_kind_t;

  // A coupling fault sets the bit in other when the same bit of word rises.
  // A write alias also writes other, and a shared word does so both ways.
  typedef struct {
    int          number;
    fault_kind_t kind;
    int          word;
    int          bit_index;
    int          other;
    realtime     from_ns;
    realtime     to_ns;
    int unsigned hits;
  } fault_t;

  localparam int MAX_FAULTS = 16;
  localparam string MEMORIES[7] = '{"pbuf0", "pbuf1", "pbuf2", "pbuf3", "stats", "hopmap", "context"};
  localparam string KINDS[7] = '{"stuck0", "stuck1", "norise", "nofall", "coupling", "alias", "shared"};

  logic [BITS-1:0] memory[WORDS];
  logic [BITS-1:0] read_data;
  fault_t          faults[$];
  string           path;

  // Port selection
  logic                 clock;
  logic                 enable;
  logic                 write;
  logic                 read;
  logic [ADDR_BITS-1:0] address;
  logic [BITS-1:0]      data_in;
  logic [BITS-1:0]      mask;

  assign clock   = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign enable  = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign write   = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign read    = A_BIST_EN ? A_BIST_REN : A_REN;
  assign address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign data_in = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign mask    = A_BIST_EN ? A_BIST_BM : A_BM;
  assign A_DOUT  = read_data;

  //--------------------------------------------------------------------------
  // Fault plan

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part) return 1;
    return 0;
  endfunction

  // The RTL path reads u_hopmap.u_macro, a flat netlist u_core/u_hopmap/u_macro
  function automatic bit is_memory(string name);
    return contains(path, {"u_", name, ".u_macro"}) || contains(path, {"u_", name, "/u_macro"});
  endfunction

  function automatic void split(string text, ref string fields[$]);
    int start = 0;
    fields.delete();
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ":") begin
        fields.push_back(i > start ? text.substr(start, i - 1) : "");
        start = i + 1;
      end
  endfunction

  function automatic void take_fault(int number, string text);
    string  fields[$];
    fault_t fault;
    int     memory_index = -1;
    int     kind_index = -1;
    split(text, fields);
    if (fields.size() != 7) begin
      $error("sram_fault%0d=%s: seven fields expected, MEMORY:KIND:WORD:BIT:OTHER:FROM_US:TO_US", number, text);
      return;
    end
    foreach (MEMORIES[m])
      if (fields[0] == MEMORIES[m]) memory_index = m;
    foreach (KINDS[k])
      if (fields[1] == KINDS[k]) kind_index = k;
    if (memory_index < 0 || kind_index < 0) begin
      $error("sram_fault%0d=%s: unknown memory or fault kind", number, text);
      return;
    end
    if (!is_memory(fields[0])) return;
    fault.number = number;
    fault.kind = fault_kind_t'(kind_index);
    fault.word = fields[2].atoi();
    fault.bit_index = fields[3].atoi();
    fault.other = fields[4].atoi();
    fault.from_ns = 1000.0 * fields[5].atoreal();
    fault.to_ns = 1000.0 * fields[6].atoreal();
    fault.hits = 0;
    if (fault.word >= WORDS || fault.other >= WORDS || fault.bit_index >= BITS || fault.to_ns <= fault.from_ns ||
        (fault.kind >= COUPLING && fault.word == fault.other)) begin
      $error("sram_fault%0d=%s: word, bit or window outside this %0dx%0d memory", number, text, WORDS, BITS);
      return;
    end
    $display("%s: fault %0d %s at word %0d bit %0d, other word %0d, from %0.1f to %0.1f us",
             path, number, KINDS[kind_index], fault.word, fault.bit_index, fault.other,
             fault.from_ns / 1000.0, fault.to_ns / 1000.0);
    faults.push_back(fault);
  endfunction

  // Faults from +sram_faultN=MEMORY:KIND:WORD:BIT:OTHER:FROM_US:TO_US
  initial begin
    string text;
    path = $sformatf("%m");
    for (int n = 0; n < MAX_FAULTS; n++)
      if ($value$plusargs($sformatf("sram_fault%0d=%%s", n), text)) take_fault(n, text);

    // A fault that changed neither a cell nor a read has missed its BIST.
    foreach (faults[f])
      fork
        automatic int index = f;
        begin
          #(faults[index].to_ns - $realtime);
          if (faults[index].hits == 0)
            $error("%s: fault %0d changed nothing in its window", path, faults[index].number);
        end
      join_none
  end

  function automatic bit active(int f);
    return $realtime >= faults[f].from_ns && $realtime < faults[f].to_ns;
  endfunction

  //--------------------------------------------------------------------------
  // Access

  always @(posedge clock) begin
    if (enable === 1'b1 && write === 1'b1 && !$isunknown(address)) begin
      int              written;
      int              other;
      logic [BITS-1:0] old_word;
      logic [BITS-1:0] word;
      written = int'(address);
      old_word = memory[written];
      word = (old_word & ~mask) | (data_in & mask);

      // Faults on the written word, and the writes that they add elsewhere
      foreach (faults[f])
        if (active(f)) begin
          other = -1;
          case (faults[f].kind)
            STUCK_AT_0, STUCK_AT_1: begin
              if (written == faults[f].word && word[faults[f].bit_index] !== (faults[f].kind == STUCK_AT_1)) begin
                word[faults[f].bit_index] = (faults[f].kind == STUCK_AT_1);
                faults[f].hits++;
              end
            end
            NO_RISE, NO_FALL: begin
              if (written == faults[f].word && old_word[faults[f].bit_index] === (faults[f].kind == NO_FALL) &&
                  word[faults[f].bit_index] === (faults[f].kind == NO_RISE)) begin
                word[faults[f].bit_index] = old_word[faults[f].bit_index];
                faults[f].hits++;
              end
            end
            COUPLING: begin
              if (written == faults[f].word && old_word[faults[f].bit_index] === 1'b0 && word[faults[f].bit_index] === 1'b1 &&
                  memory[faults[f].other][faults[f].bit_index] !== 1'b1) begin
                memory[faults[f].other][faults[f].bit_index] <= 1'b1;
                faults[f].hits++;
              end
            end
            default: begin
              if (written == faults[f].word) other = faults[f].other;
              else if (faults[f].kind == SHARED_WORD && written == faults[f].other) other = faults[f].word;
              if (other >= 0 && ((memory[other] & ~mask) | (data_in & mask)) !== memory[other]) begin
                memory[other] <= (memory[other] & ~mask) | (data_in & mask);
                faults[f].hits++;
              end
            end
          endcase
        end

      memory[written] <= word;
      if (read === 1'b1) read_data <= faulty_read(written, word);
      else if (read !== 1'b0) read_data <= 'x;
    end
    else if (enable === 1'b1 && write === 1'b0 && read === 1'b1 && !$isunknown(address)) begin
      read_data <= faulty_read(int'(address), memory[address]);
    end
    else if (enable !== 1'b0 && !(write === 1'b0 && read === 1'b0)) begin
      // An unknown control or address leaves the read unknown, and every
      // cell that the write may have reached.
      if (write !== 1'b0) begin
        if ($isunknown(address))
          foreach (memory[w]) memory[w] <= memory[w] ^ (mask & 'x);
        else
          memory[address] <= memory[address] ^ (mask & 'x);
      end
      if (read !== 1'b0) read_data <= 'x;
    end
  end

  // A stuck cell reads as stuck, whatever it held when the window opened
  function automatic logic [BITS-1:0] faulty_read(int word_address, logic [BITS-1:0] word);
    foreach (faults[f])
      if (active(f) && (faults[f].kind == STUCK_AT_0 || faults[f].kind == STUCK_AT_1) && word_address == faults[f].word) begin
        logic stuck = (faults[f].kind == STUCK_AT_1);
        if (word[faults[f].bit_index] !== stuck) begin
          word[faults[f].bit_index] = stuck;
          faults[f].hits++;
        end
      end
    return word;
  endfunction

endmodule

module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);
  timeunit 1ns;
  timeprecision 1ps;

  sram_model_core #(.WORDS(512), .BITS(32), .ADDR_BITS(9)) u_array (.*);
endmodule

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
  timeunit 1ns;
  timeprecision 1ps;

  sram_model_core #(.WORDS(512), .BITS(64), .ADDR_BITS(9)) u_array (.*);
endmodule

module RM_IHPSG13_1P_64x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [5:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [5:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);
  timeunit 1ns;
  timeprecision 1ps;

  sram_model_core #(.WORDS(64), .BITS(64), .ADDR_BITS(6)) u_array (.*);
endmodule
