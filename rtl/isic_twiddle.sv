// Twiddles of group 0, W4096^e with e = q * kk, from the octant table in the twiddle macro.
//
// A tick enters the position of the sample that reaches the multiplier six cycles later.
// The coefficient is built in five steps: exponent, octant and word address, macro read,
// read register, then the octant mapping cs(e). Exponent 0 and the entry at pi/4 need no
// read. A host write is taken in any cycle without a read and acknowledged one cycle later.
module isic_twiddle #(
  parameter int START = 256
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        tick,
  output logic [15:0] coefficient_re,
  output logic [15:0] coefficient_im,
  input  logic        write_request,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data,
  output logic        write_ack
);

  logic [11:0]        position;
  logic [11:0]        exponent;
  logic [9:0]         index;
  logic               exponent_valid;
  logic               read_valid;
  logic               read_enable;
  logic               write_enable;
  logic               read_done;
  logic [7:0]         word;
  logic [63:0]        read_word;
  logic [63:0]        table_word;

  // {exponent 0, pi/4, odd entry, odd octant, quarter turns} at the read, then the mapping
  logic [5:0]         read_control;
  logic [5:0]         held_control;
  logic [5:0]         map_control;

  logic signed [15:0] entry_cosine;
  logic signed [15:0] entry_sine;
  logic signed [15:0] octant_cosine;
  logic signed [15:0] octant_sine;

  always_ff @(posedge clk) begin
    if (rst) begin
      position <= 12'(START);
    end else if (tick) begin
      position <= position + 1'b1;
    end
  end

  // e = q * kk, with kk the reversed top four position bits
  always_ff @(posedge clk) begin
    exponent <= 12'(position[7:0]) * 12'({position[8], position[9], position[10], position[11]});
  end

  // octant, table index and word
  assign index = exponent[9] ? 10'(10'd512 - 10'(exponent[8:0])) : 10'(exponent[8:0]);

  always_ff @(posedge clk) begin
    word <= index[8:1];
    read_control <= {exponent == '0, index[9], index[0], exponent[9], exponent[11:10]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      exponent_valid <= 1'b0;
      read_valid <= 1'b0;
      read_done <= 1'b0;
      write_ack <= 1'b0;
    end else begin
      exponent_valid <= tick;
      read_valid <= exponent_valid;
      read_done <= read_enable;
      write_ack <= write_enable;
    end
  end

  // macro access
  assign read_enable = read_valid & ~read_control[5] & ~read_control[4];
  assign write_enable = write_request & ~read_enable & ~write_ack;

  isic_sram_sp #(.DEPTH(256), .WIDTH(64)) u_table (
    .clk(clk),
    .scan_en(scan_en),
    .ce(read_enable | write_enable),
    .we(write_enable),
    .addr(write_enable ? write_address : word),
    .wdata(write_data),
    .rdata(read_word)
  );

  always_ff @(posedge clk) begin
    held_control <= read_control;
    map_control <= held_control;
    if (read_done) begin
      table_word <= read_word;
    end
  end

  // octant mapping cs(e)
  always_comb begin
    if (map_control[4]) begin
      entry_cosine = 16'sd11585;
      entry_sine = 16'sd11585;
    end else if (map_control[3]) begin
      entry_cosine = table_word[47:32];
      entry_sine = table_word[63:48];
    end else begin
      entry_cosine = table_word[15:0];
      entry_sine = table_word[31:16];
    end
  end

  assign octant_cosine = map_control[2] ? entry_sine : entry_cosine;
  assign octant_sine = map_control[2] ? entry_cosine : entry_sine;

  // quarter turns, then the coefficient (c, -s)
  always_ff @(posedge clk) begin
    if (map_control[5]) begin
      coefficient_re <= 16'sd16384;
      coefficient_im <= 16'sd0;
    end else begin
      case (map_control[1:0])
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
  end

endmodule
