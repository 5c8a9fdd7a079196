// Tap packet framing: sets of at most 128 taps into the convolver's shadow set.
module isic_tap_in (
  input  logic        clk,
  input  logic        rst,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,
  input  logic        in_last,
  input  logic [3:0]  in_user,

  output logic        tap_valid,
  input  logic        tap_ready,
  output logic [31:0] tap_data,
  output logic        tap_last,
  output logic [3:0]  tap_user,

  output logic        flag_long
);

  logic       cutting;
  logic [6:0] count;
  logic       first_beat;
  logic [3:0] packet_user;
  logic       write;
  logic       take;

  // The set keeps the index of its first beat.
  assign tap_valid = in_valid & ~cutting;
  assign tap_data = in_data;
  assign tap_last = in_last | (count == 7'd127);
  assign tap_user = first_beat ? in_user : packet_user;
  assign in_ready = cutting | tap_ready;

  assign write = tap_valid & tap_ready;
  assign take = in_valid & in_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      cutting <= 1'b0;
      count <= 7'd0;
      first_beat <= 1'b1;
      packet_user <= 4'd0;
    end else begin
      if (write) begin
        count <= tap_last ? 7'd0 : count + 7'd1;
        first_beat <= tap_last;
        if (first_beat) begin
          packet_user <= in_user;
        end
      end
      if (write & tap_last & ~in_last) begin
        cutting <= 1'b1;
      end else if (take & cutting & in_last) begin
        cutting <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flag_long <= 1'b0;
    end else begin
      flag_long <= write & tap_last & ~in_last;
    end
  end

endmodule
