// Twiddles of group 1, W256^e = cs(16 e), from 33 constants of the W4096 table.
//
// A tick enters the position of the sample that reaches the multiplier four cycles later.
// The exponent e = q * kk is formed first, then split into table index, octant swap and
// quarter turns, and the last step looks up the table and rotates into the coefficient.
module isic_twiddle_w256 #(
  parameter int START = 16
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        tick,
  output logic [15:0] coefficient_re,
  output logic [15:0] coefficient_im
);

  logic [7:0]  position;
  logic [7:0]  exponent;
  logic [5:0]  index;
  logic        swap;
  logic [1:0]  turns;
  logic [29:0] table_value;
  logic signed [15:0] cosine;
  logic signed [15:0] sine;
  logic signed [15:0] octant_cosine;
  logic signed [15:0] octant_sine;

  always_ff @(posedge clk) begin
    if (rst) begin
      position <= 8'(START);
    end else if (tick) begin
      position <= position + 1'b1;
    end
  end

  // e = q * kk, with kk the reversed top four position bits
  always_ff @(posedge clk) begin
    exponent <= 8'(position[3:0]) * 8'({position[4], position[5], position[6], position[7]});
  end

  // octant
  always_ff @(posedge clk) begin
    index <= exponent[5] ? 6'(6'd32 - 6'(exponent[4:0])) : 6'(exponent[4:0]);
    swap <= exponent[5];
    turns <= exponent[7:6];
  end

  // T[16 m] for m = 0..32, {sin, cos}
  always_comb begin
    case (index)
      6'd0: table_value = {15'd0, 15'd16384};
      6'd1: table_value = {15'd402, 15'd16379};
      6'd2: table_value = {15'd804, 15'd16364};
      6'd3: table_value = {15'd1205, 15'd16340};
      6'd4: table_value = {15'd1606, 15'd16305};
      6'd5: table_value = {15'd2006, 15'd16261};
      6'd6: table_value = {15'd2404, 15'd16207};
      6'd7: table_value = {15'd2801, 15'd16143};
      6'd8: table_value = {15'd3196, 15'd16069};
      6'd9: table_value = {15'd3590, 15'd15986};
      6'd10: table_value = {15'd3981, 15'd15893};
      6'd11: table_value = {15'd4370, 15'd15791};
      6'd12: table_value = {15'd4756, 15'd15679};
      6'd13: table_value = {15'd5139, 15'd15557};
      6'd14: table_value = {15'd5520, 15'd15426};
      6'd15: table_value = {15'd5897, 15'd15286};
      6'd16: table_value = {15'd6270, 15'd15137};
      6'd17: table_value = {15'd6639, 15'd14978};
      6'd18: table_value = {15'd7005, 15'd14811};
      6'd19: table_value = {15'd7366, 15'd14635};
      6'd20: table_value = {15'd7723, 15'd14449};
      6'd21: table_value = {15'd8076, 15'd14256};
      6'd22: table_value = {15'd8423, 15'd14053};
      6'd23: table_value = {15'd8765, 15'd13842};
      6'd24: table_value = {15'd9102, 15'd13623};
      6'd25: table_value = {15'd9434, 15'd13395};
      6'd26: table_value = {15'd9760, 15'd13160};
      6'd27: table_value = {15'd10080, 15'd12916};
      6'd28: table_value = {15'd10394, 15'd12665};
      6'd29: table_value = {15'd10702, 15'd12406};
      6'd30: table_value = {15'd11003, 15'd12140};
      6'd31: table_value = {15'd11297, 15'd11866};
      6'd32: table_value = {15'd11585, 15'd11585};
      default: table_value = '0;
    endcase
  end

  assign cosine = 16'(table_value[14:0]);
  assign sine = 16'(table_value[29:15]);
  assign octant_cosine = swap ? sine : cosine;
  assign octant_sine = swap ? cosine : sine;

  // quarter turns, then the coefficient (c, -s)
  always_ff @(posedge clk) begin
    case (turns)
      2'd0: begin
        coefficient_re <= octant_cosine;
        coefficient_im <= -octant_sine;
      end
      2'd1: begin
        coefficient_re <= -octant_sine;
        coefficient_im <= -octant_cosine;
      end
      2'd2: begin
        coefficient_re <= -octant_cosine;
        coefficient_im <= octant_sine;
      end
      default: begin
        coefficient_re <= octant_sine;
        coefficient_im <= octant_cosine;
      end
    endcase
  end

endmodule
