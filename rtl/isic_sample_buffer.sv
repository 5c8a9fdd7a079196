// Sample buffer: two symbol slots of 4096 samples in four 256x256 macros, eight samples a word.
// Slot s lives in macro pair s (word a in macro 2s + a[8], row a[7:0]), so the packer filling
// one slot and the FFT read and head correction of the other never meet on a macro port.
// Within a pair the packer goes first, then the correction's write and read, then the FFT read.
module isic_sample_buffer (
  input  logic        clk,
  input  logic        rst,
  input  logic        ifc_enable,
  input  logic        scan_en,

  // samples in
  input  logic        wr_valid,
  output logic        wr_ready,
  input  logic        wr_slot,
  input  logic        wr_last,
  input  logic [31:0] wr_data,

  // corrections in
  input  logic        corr_valid,
  input  logic [6:0]  corr_index,
  input  logic [31:0] corr_data,
  input  logic        corr_slot,
  input  logic        corr_done,

  // FFT read
  input  logic        fft_start,
  input  logic        fft_slot,
  input  logic        fft_wait_corr,
  output logic        fft_valid,
  input  logic        fft_ready,
  output logic [31:0] fft_data,
  output logic        fft_last,
  output logic        fft_busy,

  output logic [1:0]  slot_free
);

  // packer
  logic [31:0] pack [8];
  logic [11:0] wr_count;
  logic        wr_accept;
  logic        pack_pending;
  logic        pack_slot;
  logic [8:0]  pack_word;
  logic [1:0]  slot_reset;

  assign wr_ready = ifc_enable;
  assign wr_accept = wr_valid & wr_ready;

  always_ff @(posedge clk) begin
    if (wr_accept) begin
      pack[wr_count[2:0]] <= wr_data;
    end
    if (wr_accept && wr_count[2:0] == 3'd7) begin
      pack_slot <= wr_slot;
      pack_word <= wr_count[11:3];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_count <= '0;
      pack_pending <= 1'b0;
    end else begin
      pack_pending <= wr_accept && wr_count[2:0] == 3'd7;
      if (wr_accept) begin
        wr_count <= wr_last ? '0 : wr_count + 12'd1;
      end
    end
  end

  always_comb begin
    slot_reset = '0;
    if (wr_accept && wr_count == '0) begin
      slot_reset[wr_slot] = 1'b1;
    end
  end

  // correction
  logic         cor_read_request;
  logic         cor_write_request;
  logic         cor_slot;
  logic [3:0]   cor_word;
  logic         cor_read_grant;
  logic         cor_write_grant;
  logic [255:0] cor_write_data;
  logic [255:0] head_word;
  logic [4:0]   words_done [2];
  logic [1:0]   slot_complete;

  isic_correction u_correction (
    .clk(clk),
    .rst(rst),
    .corr_valid(corr_valid),
    .corr_index(corr_index),
    .corr_data(corr_data),
    .corr_slot(corr_slot),
    .corr_done(corr_done),
    .slot_reset(slot_reset),
    .read_request(cor_read_request),
    .access_slot(cor_slot),
    .access_word(cor_word),
    .read_grant(cor_read_grant),
    .head_word(head_word),
    .write_request(cor_write_request),
    .write_data(cor_write_data),
    .write_grant(cor_write_grant),
    .words_done(words_done),
    .slot_complete(slot_complete)
  );

  // FFT read requests
  logic       fft_active;
  logic       job_slot;
  logic       job_wait;
  logic [9:0] read_word;
  logic       head_ready;
  logic       fft_request;
  logic       fft_grant;
  logic [1:0] occupancy;

  always_comb begin
    head_ready = 1'b1;
    if (job_wait && read_word < 10'd16) begin
      head_ready = slot_complete[job_slot] || words_done[job_slot] > 5'(read_word);
    end
  end

  assign fft_request = fft_active && !read_word[9] && occupancy < 2'd2 && head_ready;

  // port arbitration per macro
  logic [1:0]   pack_macro;
  logic [1:0]   cor_macro;
  logic [1:0]   fft_macro;
  logic         macro_ce [4];
  logic         macro_we [4];
  logic [7:0]   macro_addr [4];
  logic [255:0] macro_wdata [4];
  logic [255:0] macro_rdata [4];
  logic         pack_write;

  assign pack_macro = {pack_slot, pack_word[8]};
  assign cor_macro = {cor_slot, 1'b0};
  assign fft_macro = {job_slot, read_word[8]};
  assign pack_write = pack_pending & ifc_enable;

  assign cor_write_grant = cor_write_request && ifc_enable && !(pack_pending && pack_macro == cor_macro);
  assign cor_read_grant = cor_read_request && !(pack_pending && pack_macro == cor_macro);
  assign fft_grant = fft_request && !(pack_pending && pack_macro == fft_macro) && !((cor_read_request || cor_write_request) && cor_macro == fft_macro);

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      macro_ce[m] = 1'b0;
      macro_we[m] = 1'b0;
      macro_addr[m] = read_word[7:0];
      macro_wdata[m] = cor_write_data;
      if (pack_pending && pack_macro == 2'(m)) begin
        macro_ce[m] = pack_write;
        macro_we[m] = pack_write;
        macro_addr[m] = pack_word[7:0];
        macro_wdata[m] = {pack[7], pack[6], pack[5], pack[4], pack[3], pack[2], pack[1], pack[0]};
      end else if ((cor_read_request || cor_write_request) && cor_macro == 2'(m)) begin
        macro_ce[m] = cor_read_grant | cor_write_grant;
        macro_we[m] = cor_write_grant;
        macro_addr[m] = {4'd0, cor_word};
      end else if (fft_grant && fft_macro == 2'(m)) begin
        macro_ce[m] = 1'b1;
      end
    end
  end

  // macros and their read registers
  logic         read_issued [4];
  logic [255:0] read_register [4];

  for (genvar m = 0; m < 4; m++) begin : g_macro
    isic_sram_sp #(.DEPTH(256), .WIDTH(256)) u_macro (
      .clk(clk),
      .scan_en(scan_en),
      .ce(macro_ce[m]),
      .we(macro_we[m]),
      .addr(macro_addr[m]),
      .wdata(macro_wdata[m]),
      .rdata(macro_rdata[m])
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        read_issued[m] <= 1'b0;
      end else begin
        read_issued[m] <= macro_ce[m] & ~macro_we[m];
      end
    end

    always_ff @(posedge clk) begin
      if (read_issued[m]) begin
        read_register[m] <= macro_rdata[m];
      end
    end
  end

  assign head_word = read_register[cor_macro];

  // FFT word registers, filled in turn two cycles after the read
  logic         fetch_1;
  logic         fetch_2;
  logic [1:0]   fetch_macro_1;
  logic [1:0]   fetch_macro_2;
  logic [255:0] fft_word [2];
  logic [1:0]   word_full;
  logic         fill_select;
  logic         drain_select;
  logic [2:0]   unpack_index;
  logic [11:0]  sample_count;
  logic         drain;
  logic         drain_done;

  assign occupancy = 2'(word_full[0]) + 2'(word_full[1]) + 2'(fetch_1) + 2'(fetch_2);
  assign drain = word_full[drain_select] && (!fft_valid || fft_ready);
  assign drain_done = drain && unpack_index == 3'd7;

  always_ff @(posedge clk) begin
    if (fft_start && !fft_busy) begin
      job_slot <= fft_slot;
      job_wait <= fft_wait_corr;
      read_word <= '0;
    end else if (fft_grant) begin
      read_word <= read_word + 10'd1;
    end
    if (drain) begin
      fft_data <= fft_word[drain_select][32*unpack_index +: 32];
    end
  end

  always_ff @(posedge clk) begin
    fetch_macro_1 <= fft_macro;
    fetch_macro_2 <= fetch_macro_1;
    if (fetch_2) begin
      fft_word[fill_select] <= read_register[fetch_macro_2];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fft_active <= 1'b0;
      fft_busy <= 1'b0;
      fetch_1 <= 1'b0;
      fetch_2 <= 1'b0;
      word_full <= '0;
      fill_select <= 1'b0;
      drain_select <= 1'b0;
      unpack_index <= '0;
      sample_count <= '0;
      fft_valid <= 1'b0;
      fft_last <= 1'b0;
      slot_free <= 2'b11;
    end else begin
      fetch_1 <= fft_grant;
      fetch_2 <= fetch_1;

      if (fft_start && !fft_busy) begin
        fft_active <= 1'b1;
        fft_busy <= 1'b1;
        sample_count <= '0;
      end else if (fft_grant) begin
        if (read_word == 10'd511) begin
          fft_active <= 1'b0;
          slot_free[job_slot] <= 1'b1;
        end
      end

      if (fetch_2) begin
        word_full[fill_select] <= 1'b1;
        fill_select <= ~fill_select;
      end

      if (drain) begin
        fft_last <= sample_count == 12'd4095;
        fft_valid <= 1'b1;
        unpack_index <= unpack_index + 3'd1;
        sample_count <= sample_count + 12'd1;
        if (drain_done) begin
          word_full[drain_select] <= 1'b0;
          drain_select <= ~drain_select;
        end
      end else if (fft_ready) begin
        fft_valid <= 1'b0;
      end

      if (fft_valid && fft_ready && fft_last) begin
        fft_busy <= 1'b0;
      end

      if (slot_reset[0]) begin
        slot_free[0] <= 1'b0;
      end
      if (slot_reset[1]) begin
        slot_free[1] <= 1'b0;
      end
    end
  end

endmodule
