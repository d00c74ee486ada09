// Memory faults for the BIST bench, bound into every SRAM simulation model
package sram_fault_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  typedef enum int {
    NO_FAULT,
    STUCK_AT_0,
    STUCK_AT_1,
    NO_RISE,
    NO_FALL,
    RISE_SETS_CELL,
    WRITE_ALIAS,
    SHARED_WORD
  } fault_kind_t;

  // A coupling fault (RISE_SETS_CELL) uses address as the aggressor and
  // other_address as the victim, both at bit_index. WRITE_ALIAS writes
  // other_address along with address; SHARED_WORD does it both ways.
  typedef struct {
    fault_kind_t kind;
    int          address;
    int          bit_index;
    int          other_address;
  } fault_t;

  // In the order of the BIST_STATUS fail bits
  localparam int MACROS = 7;
  localparam string MACRO_NAMES[MACROS] = '{"u_pbuf0", "u_pbuf1", "u_pbuf2", "u_pbuf3", "u_stats", "u_hopmap", "u_context"};
  localparam int MACRO_WORDS[MACROS] = '{512, 512, 512, 512, 512, 64, 64};
  localparam int MACRO_BITS[MACROS] = '{32, 32, 32, 32, 64, 64, 64};

  fault_t      plan[MACROS];
  int unsigned injectors[MACROS];
  int unsigned unplaced_injectors;
  int unsigned fault_hits[MACROS];

  function automatic bit has_text(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part) return 1;
    return 0;
  endfunction

  function automatic int macro_of_path(string path);
    int found = -1;
    foreach (MACRO_NAMES[m])
      if (has_text(path, {MACRO_NAMES[m], ".u_macro"}) || has_text(path, {MACRO_NAMES[m], "/u_macro"}))
        found = m;
    return found;
  endfunction

endpackage

module sram_fault_inject #(
  parameter int WIDTH = 32,
  parameter int ADDR_WIDTH = 9
) (
  input logic                  clk,
  input logic                  men,
  input logic                  wen,
  input logic [ADDR_WIDTH-1:0] addr,
  input logic [WIDTH-1:0]      din,
  input logic [WIDTH-1:0]      bm
);
  timeunit 1ns;
  timeprecision 1ps;

  import sram_fault_pkg::*;

  int              macro = -1;
  bit              written;
  int              written_address;
  logic [WIDTH-1:0] written_data;
  logic [WIDTH-1:0] written_mask;
  logic            old_bit;
  fault_t          fault;

  initial begin
    macro = macro_of_path($sformatf("%m"));
    if (macro >= 0) injectors[macro]++;
    else unplaced_injectors++;
  end

  // The write as the model takes it, with the faulty cell before the write
  always @(posedge clk) begin
    written = (men === 1'b1) && (wen === 1'b1);
    written_address = int'(addr);
    written_data = din;
    written_mask = bm;
    if (macro >= 0) begin
      fault = plan[macro];
      if (fault.kind != NO_FAULT)
        old_bit = SRAM_1P_behavioral_bm_bist.memory[fault.address][fault.bit_index];
    end
  end

  // The model writes its array at the rising edge, so the fault is applied
  // at the falling edge, before the next read can see the cell.
  always @(negedge clk) begin
    if (macro >= 0 && plan[macro].kind != NO_FAULT) begin
      fault = plan[macro];
      case (fault.kind)
        STUCK_AT_0, STUCK_AT_1: begin
          logic stuck;
          stuck = (fault.kind == STUCK_AT_1);
          if (SRAM_1P_behavioral_bm_bist.memory[fault.address][fault.bit_index] !== stuck) begin
            SRAM_1P_behavioral_bm_bist.memory[fault.address][fault.bit_index] <= stuck;
            fault_hits[macro]++;
          end
        end
        NO_RISE, NO_FALL: begin
          logic held;
          held = (fault.kind == NO_FALL);
          if (written && written_address == fault.address && old_bit === held &&
              SRAM_1P_behavioral_bm_bist.memory[fault.address][fault.bit_index] === !held) begin
            SRAM_1P_behavioral_bm_bist.memory[fault.address][fault.bit_index] <= held;
            fault_hits[macro]++;
          end
        end
        RISE_SETS_CELL: begin
          if (written && written_address == fault.address && old_bit === 1'b0 &&
              SRAM_1P_behavioral_bm_bist.memory[fault.address][fault.bit_index] === 1'b1 &&
              SRAM_1P_behavioral_bm_bist.memory[fault.other_address][fault.bit_index] !== 1'b1) begin
            SRAM_1P_behavioral_bm_bist.memory[fault.other_address][fault.bit_index] <= 1'b1;
            fault_hits[macro]++;
          end
        end
        WRITE_ALIAS, SHARED_WORD: begin
          int target;
          target = -1;
          if (written && written_address == fault.address) target = fault.other_address;
          else if (written && fault.kind == SHARED_WORD && written_address == fault.other_address) target = fault.address;
          if (target >= 0) begin
            logic [WIDTH-1:0] word;
            word = (SRAM_1P_behavioral_bm_bist.memory[target] & ~written_mask) | (written_data & written_mask);
            if (word !== SRAM_1P_behavioral_bm_bist.memory[target]) begin
              SRAM_1P_behavioral_bm_bist.memory[target] <= word;
              fault_hits[macro]++;
            end
          end
        end
        default: ;
      endcase
    end
  end

endmodule

bind SRAM_1P_behavioral_bm_bist sram_fault_inject #(
  .WIDTH      (P_DATA_WIDTH),
  .ADDR_WIDTH (P_ADDR_WIDTH)
) u_fault_inject (
  .clk  (CLK_MUX),
  .men  (MEN_MUX),
  .wen  (WEN_MUX),
  .addr (ADDR_MUX),
  .din  (DIN_MUX),
  .bm   (BM_MUX)
);
