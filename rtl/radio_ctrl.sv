// Radio control bus: one 16-bit frame per radio that is not held, radio 0 first.
// rctl_data and rctl_le change only at the edge that ends an rctl_fall cycle,
// which is the edge at which rctl_clk falls. A frame is followed by two rctl_clk
// periods with rctl_le low before the next one.
module radio_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rctl_fall,
  input  logic        start,
  input  logic [3:0]  send,
  input  logic [3:0]  rx_on,
  input  logic [3:0]  le,
  input  logic [27:0] channel,
  output logic        rctl_data,
  output logic        rctl_le
);

  localparam logic [1:0] GAP_PERIODS = 2'd2;

  logic [3:0]  pending;
  logic [14:0] shift;
  logic [3:0]  bits_left;
  logic [1:0]  gap_left;

  // Next radio
  logic [1:0] radio;

  always_comb begin
    radio = 2'd3;
    if (pending[0]) begin
      radio = 2'd0;
    end else if (pending[1]) begin
      radio = 2'd1;
    end else if (pending[2]) begin
      radio = 2'd2;
    end
  end

  logic [15:0] frame;

  assign frame = {radio, rx_on[radio], le[radio], channel[7*radio +: 7], 5'd0};

  // Frame shifter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 4'd0;
      shift <= 15'd0;
      bits_left <= 4'd0;
      gap_left <= 2'd0;
      rctl_data <= 1'b0;
      rctl_le <= 1'b0;
    end else begin
      if (start) begin
        pending <= send;
      end
      if (rctl_fall) begin
        if (bits_left != 4'd0) begin
          rctl_data <= shift[14];
          shift <= {shift[13:0], 1'b0};
          bits_left <= bits_left - 4'd1;
        end else if (rctl_le) begin
          rctl_data <= 1'b0;
          rctl_le <= 1'b0;
          gap_left <= GAP_PERIODS - 2'd1;
        end else if (gap_left != 2'd0) begin
          gap_left <= gap_left - 2'd1;
        end else if (pending != 4'd0 && !start) begin
          rctl_data <= frame[15];
          rctl_le <= 1'b1;
          shift <= frame[14:0];
          bits_left <= 4'd15;
          pending[radio] <= 1'b0;
        end
      end
    end
  end

endmodule
