// March C- collar for one single-port macro, driving its BIST port.
// A start takes the macro from the functional port, switches A_BIST_EN with
// both memory enables low for a cycle on either side, and runs the six march
// elements, one access a cycle. Reads are checked two cycles after they are
// issued, against the wrapper's registered output. The last element leaves
// every word zero before the macro is handed back.
module bist_collar #(
  parameter int ADDR_WIDTH = 9,
  parameter int DATA_WIDTH = 32
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  start,
  input  logic                  invert,
  output logic                  busy,
  output logic                  done,
  output logic                  fail,

  input  logic                  func_men,
  output logic                  macro_men,
  input  logic [DATA_WIDTH-1:0] dout,

  output logic                  bist_en,
  output logic                  bist_men,
  output logic                  bist_wen,
  output logic                  bist_ren,
  output logic [ADDR_WIDTH-1:0] bist_addr,
  output logic [DATA_WIDTH-1:0] bist_din
);

  localparam logic [ADDR_WIDTH-1:0] LastAddr = '1;

  typedef enum logic [2:0] {
    StateIdle,
    StateQuietIn,
    StateEnter,
    StateSettle,
    StateRun,
    StateDrain,
    StateExit,
    StateExitSettle
  } state_t;

  state_t                state;
  logic [2:0]            element;
  logic [ADDR_WIDTH-1:0] address;
  logic                  write_half;
  logic                  drain_count;
  logic                  invert_q;
  logic                  din_bit;
  logic                  expect_bit;
  logic                  check1;
  logic                  check2;
  logic                  expect1;
  logic                  expect2;

  logic                  down;
  logic                  op_read;
  logic                  op_write_one;
  logic                  op_expect_one;
  logic                  last_op;
  logic                  element_end;
  logic                  next_down;
  logic [DATA_WIDTH-1:0] expected;
  logic                  access;
  logic                  collar_en;
  logic                  collar_clk;

  // Current march position
  assign down          = (element == 3'd3) || (element == 3'd4);
  assign next_down     = (element == 3'd2) || (element == 3'd3);
  assign op_read       = (element == 3'd5) || ((element != 3'd0) && !write_half);
  assign op_write_one  = (element == 3'd1) || (element == 3'd3);
  assign op_expect_one = (element == 3'd2) || (element == 3'd4);
  assign element_end   = down ? (address == '0) : (address == LastAddr);
  assign last_op       = (element == 3'd5) && element_end;

  // Collar clock
  assign collar_en = start || busy || check2;

  clock_gate u_collar_gate (
    .clk     (clk),
    .en      (collar_en),
    .scan_en (scan_en),
    .gclk    (collar_clk)
  );

  // Sequence
  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= StateIdle;
      element     <= 3'd0;
      address     <= '0;
      write_half  <= 1'b0;
      drain_count <= 1'b0;
      invert_q    <= 1'b0;
      bist_en     <= 1'b0;
      bist_addr   <= '0;
      din_bit     <= 1'b0;
      expect_bit  <= 1'b0;
      done        <= 1'b0;
    end else begin
      case (state)
        StateIdle: begin
          if (start) begin
            state      <= StateQuietIn;
            done       <= 1'b0;
            invert_q   <= invert;
            element    <= 3'd0;
            address    <= '0;
            write_half <= 1'b0;
          end
        end
        StateQuietIn: begin
          state   <= StateEnter;
          bist_en <= 1'b1;
        end
        StateEnter: begin
          state <= StateSettle;
        end
        StateSettle, StateRun: begin
          state     <= last_op ? StateDrain : StateRun;
          bist_addr <= address;
          din_bit    <= op_write_one;
          expect_bit <= op_expect_one;
          if ((element != 3'd0) && (element != 3'd5) && !write_half) begin
            write_half <= 1'b1;
          end else begin
            write_half <= 1'b0;
            if (element_end) begin
              element <= element + 3'd1;
              address <= next_down ? LastAddr : '0;
            end else if (down) begin
              address <= address - 1'b1;
            end else begin
              address <= address + 1'b1;
            end
          end
          drain_count <= 1'b0;
        end
        StateDrain: begin
          drain_count <= 1'b1;
          if (drain_count) begin
            state   <= StateExit;
            bist_en <= 1'b0;
          end
        end
        StateExit: begin
          state <= StateExitSettle;
        end
        default: begin
          state <= StateIdle;
          done  <= 1'b1;
        end
      endcase
    end
  end

  // Macro enables
  assign access = (state == StateSettle) || (state == StateRun);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
    end else begin
      bist_men <= access;
      bist_wen <= access && !op_read;
      bist_ren <= access && op_read;

      // Gated loads
      assert (!(((state == StateIdle) && start) || (state != StateIdle) || (check2 && (dout != expected))) || collar_en)
        else $error("bist_collar: a collar register loads with its gate closed");
    end
  end

  // Expected data follows each read by two cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check1  <= 1'b0;
      check2  <= 1'b0;
      expect1 <= 1'b0;
      expect2 <= 1'b0;
    end else begin
      check1  <= bist_men && bist_ren;
      check2  <= check1;
      expect1 <= expect_bit;
      expect2 <= expect1;
    end
  end

  assign expected = {DATA_WIDTH{expect2 ^ invert_q}};

  always_ff @(posedge collar_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else begin
      if ((state == StateIdle) && start) begin
        fail <= 1'b0;
      end else if (check2 && (dout != expected)) begin
        fail <= 1'b1;
      end
    end
  end

  assign busy      = (state != StateIdle);
  assign macro_men = func_men && !busy;
  assign bist_din  = {DATA_WIDTH{din_bit}};

  // No access in the cycle before, of and after each A_BIST_EN change
  logic any_men;
  assign any_men = macro_men || bist_men;

  quiet_before_bist_en_change: assert property (@(posedge clk) disable iff (!rst_n)
    $changed(bist_en) |-> !any_men && !$past(any_men));
  quiet_after_bist_en_change: assert property (@(posedge clk) disable iff (!rst_n)
    ($past(bist_en) != $past(bist_en, 2)) |-> !any_men);

endmodule
