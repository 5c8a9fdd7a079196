// Tail buffer: picks the IFFT tails off the engine output and forms d in two 128-word regions.
// A raw tail is stored by the first IFFT of a pair and combined by the second with a
// read-modify-write, after which the word's written bit is set. Pick-off traffic always wins
// the macro port, and the convolver read waits behind it.
module isic_tail_buffer (
  input  logic        clk,
  input  logic        rst,
  input  logic        ifc_enable,
  input  logic        scan_en,

  input  logic        eng_valid,
  input  logic [11:0] eng_pos,
  input  logic [31:0] eng_data,
  input  logic [7:0]  eng_tag,

  input  logic        region_clear,
  input  logic        clear_region,

  input  logic        read_request,
  input  logic        read_region,
  input  logic [6:0]  read_index,
  output logic        read_grant,
  output logic [31:0] read_data
);

  localparam logic [1:0] KIND_FIRST = 2'd1;
  localparam logic [1:0] KIND_FINAL = 2'd2;

  // pick-off decode
  logic [11:0] natural_index;
  logic [12:0] tail_start;
  logic [12:0] offset;
  logic        picked;

  always_comb begin
    for (int b = 0; b < 12; b++) begin
      natural_index[b] = eng_pos[11 - b];
    end
  end

  // j = tail_start - nidx, picked for j in 1..128
  always_comb begin
    if (eng_tag[2:1] == KIND_FINAL) begin
      tail_start = 13'd4096;
    end else if (eng_tag[4]) begin
      tail_start = 13'd4096 - 13'd352;
    end else begin
      tail_start = 13'd4096 - 13'd288;
    end
  end

  assign offset = tail_start - {1'b0, natural_index} - 13'd1;
  assign picked = eng_valid & (eng_tag[2:1] == KIND_FIRST || eng_tag[2:1] == KIND_FINAL) & (offset[12:7] == '0);

  // negated tail for a symbol without predecessor
  function automatic logic [15:0] negate_sat(input logic [15:0] value);
    if (value == 16'h8000) begin
      return 16'h7fff;
    end
    return -value;
  endfunction

  // Pick register. Modes: 0 store raw, 1 combine, 2 store d directly.
  logic        pick_valid;
  logic [1:0]  pick_mode;
  logic        pick_final;
  logic        pick_region;
  logic [6:0]  pick_index;
  logic [31:0] pick_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= picked;
    end
  end

  // loaded every cycle, so the pick decode only reaches pick_valid
  always_ff @(posedge clk) begin
    pick_final <= eng_tag[2:1] == KIND_FINAL;
    pick_region <= eng_tag[3];
    pick_index <= offset[6:0];
    pick_data <= eng_data;
    if (eng_tag[2:1] == KIND_FIRST && eng_tag[6]) begin
      pick_mode <= 2'd2;
    end else begin
      pick_mode <= eng_tag[5] ? 2'd1 : 2'd0;
    end
  end

  // Pick queue. Picks come at most every second cycle and take one or two macro cycles,
  // so four entries never fill. A pick that finds the queue empty and the port free goes to
  // the macro at once, except a negated one, whose negation is done on the way into the queue.
  localparam int QUEUE_DEPTH = 4;

  logic [1:0]  queue_mode [QUEUE_DEPTH];
  logic        queue_final [QUEUE_DEPTH];
  logic        queue_region [QUEUE_DEPTH];
  logic [6:0]  queue_index [QUEUE_DEPTH];
  logic [31:0] queue_data [QUEUE_DEPTH];
  logic [1:0]  queue_write_pointer;
  logic [1:0]  queue_read_pointer;
  logic [2:0]  queue_count;
  logic        queue_pop;
  logic        queue_push;
  logic        direct;
  logic        write_pending;

  assign direct = pick_valid && queue_count == '0 && !write_pending && pick_mode != 2'd2;
  assign queue_push = pick_valid && !direct;

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_mode[queue_write_pointer] <= pick_mode;
      queue_final[queue_write_pointer] <= pick_final;
      queue_region[queue_write_pointer] <= pick_region;
      queue_index[queue_write_pointer] <= pick_index;
      if (pick_mode == 2'd2) begin
        queue_data[queue_write_pointer] <= {negate_sat(pick_data[31:16]), negate_sat(pick_data[15:0])};
      end else begin
        queue_data[queue_write_pointer] <= pick_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_write_pointer <= queue_write_pointer + 2'd1;
      end
      if (queue_pop) begin
        queue_read_pointer <= queue_read_pointer + 2'd1;
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  // combine pipeline: read raw, register it, form d, write
  logic        combine_read;
  logic        combine_stage1;
  logic        combine_stage2;
  logic        combine_final;
  logic        combine_region;
  logic [6:0]  combine_index;
  logic [31:0] combine_data;
  logic [31:0] raw_data;
  logic        write_region;
  logic [6:0]  write_index;
  logic [31:0] write_data;

  function automatic logic [15:0] subtract_sat(input logic [15:0] left, input logic [15:0] right);
    logic signed [16:0] difference;
    difference = $signed({left[15], left}) - $signed({right[15], right});
    if (difference > 17'sd32767) begin
      return 16'h7fff;
    end
    if (difference < -17'sd32768) begin
      return 16'h8000;
    end
    return difference[15:0];
  endfunction

  // port arbitration: pending combine write, then the pick at the head, then the convolver
  logic [127:0] written [2];
  logic        head_valid;
  logic [1:0]  head_mode;
  logic        head_final;
  logic        head_region;
  logic [6:0]  head_index;
  logic [31:0] head_data;
  logic        head_write;
  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [31:0] macro_wdata;
  logic [31:0] macro_rdata;

  assign queue_pop = queue_count != '0 && !write_pending;
  assign head_valid = queue_pop || direct;

  always_comb begin
    if (queue_count != '0) begin
      head_mode = queue_mode[queue_read_pointer];
      head_final = queue_final[queue_read_pointer];
      head_region = queue_region[queue_read_pointer];
      head_index = queue_index[queue_read_pointer];
      head_data = queue_data[queue_read_pointer];
    end else begin
      head_mode = pick_mode;
      head_final = pick_final;
      head_region = pick_region;
      head_index = pick_index;
      head_data = pick_data;
    end
  end

  assign combine_read = head_valid && head_mode == 2'd1;
  assign head_write = head_valid && head_mode != 2'd1;
  assign read_grant = read_request && !write_pending && queue_count == '0 && !pick_valid && written[read_region][read_index];

  always_comb begin
    macro_ce = 1'b0;
    macro_we = 1'b0;
    macro_addr = {read_region, read_index};
    macro_wdata = write_data;
    if (write_pending) begin
      macro_ce = 1'b1;
      macro_we = 1'b1;
      macro_addr = {write_region, write_index};
    end else if (head_valid) begin
      macro_ce = 1'b1;
      macro_we = head_write;
      macro_addr = {head_region, head_index};
      macro_wdata = head_data;
    end else if (read_grant) begin
      macro_ce = 1'b1;
    end
    macro_ce = macro_ce & (ifc_enable | ~macro_we);
    macro_we = macro_we & ifc_enable;
  end

  isic_sram_sp #(.DEPTH(256), .WIDTH(32)) u_macro (
    .clk(clk),
    .scan_en(scan_en),
    .ce(macro_ce),
    .we(macro_we),
    .addr(macro_addr),
    .wdata(macro_wdata),
    .rdata(macro_rdata)
  );

  // read registers at the macro pins, one for each reader
  logic read_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      combine_stage1 <= 1'b0;
      combine_stage2 <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      read_pending <= read_grant;
      combine_stage1 <= combine_read;
      combine_stage2 <= combine_stage1;
      write_pending <= combine_stage2;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= macro_rdata;
    end
    if (combine_stage1) begin
      raw_data <= macro_rdata;
    end
  end

  // The head entry moves with the combine pipeline, because the queue may refill meanwhile.
  logic        combine_final_1;
  logic        combine_region_1;
  logic [6:0]  combine_index_1;
  logic [31:0] combine_data_1;

  always_ff @(posedge clk) begin
    if (combine_read) begin
      combine_final_1 <= head_final;
      combine_region_1 <= head_region;
      combine_index_1 <= head_index;
      combine_data_1 <= head_data;
    end
    if (combine_stage1) begin
      combine_final <= combine_final_1;
      combine_region <= combine_region_1;
      combine_index <= combine_index_1;
      combine_data <= combine_data_1;
    end
  end

  // d = xp - xc, whichever of the two came second
  always_ff @(posedge clk) begin
    if (combine_stage2) begin
      write_region <= combine_region;
      write_index <= combine_index;
      if (combine_final) begin
        write_data[15:0] <= subtract_sat(combine_data[15:0], raw_data[15:0]);
        write_data[31:16] <= subtract_sat(combine_data[31:16], raw_data[31:16]);
      end else begin
        write_data[15:0] <= subtract_sat(raw_data[15:0], combine_data[15:0]);
        write_data[31:16] <= subtract_sat(raw_data[31:16], combine_data[31:16]);
      end
    end
  end

  // written bits
  always_ff @(posedge clk) begin
    if (rst) begin
      written[0] <= '0;
      written[1] <= '0;
    end else begin
      if (region_clear) begin
        written[clear_region] <= '0;
      end
      if (write_pending) begin
        written[write_region][write_index] <= 1'b1;
      end else if (head_write && head_mode == 2'd2) begin
        written[head_region][head_index] <= 1'b1;
      end
    end
  end

endmodule
