`timescale 1ns / 1ps

// Self-checking top-level testbench of the ISI canceller.
module isic_tb;

  // block constants
  localparam int N = 4096;
  localparam int SLOT_SYMBOLS = 14;
  localparam int TAPS_MAX = 128;

  // register map
  localparam logic [7:0] ADDR_CAPABILITY = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h04;
  localparam logic [7:0] ADDR_FLAGS = 8'h08;
  localparam logic [7:0] ADDR_TWIDDLE_ADDR = 8'h0C;
  localparam logic [7:0] ADDR_TWIDDLE_DATA = 8'h10;
  localparam logic [7:0] ADDR_DEADLINE = 8'h14;
  localparam logic [7:0] ADDR_TONE_SYMBOLS = 8'h18;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_0001;
  localparam logic [31:0] DEADLINE_RESET = 32'h0000_4000;
  localparam logic [31:0] DEADLINE_MASK = 32'h000F_FFFF;
  localparam int FLAG_TAP_LONG = 8;

  // Minimum reset lengths from the specification, in cycles of each reset's own clock.
  // Ports close after the first four edges.
  localparam int CORE_RESET_CYCLES = 8;
  localparam int REG_RESET_CYCLES = 8;
  localparam int CORE_CLOSE_EDGES = 4;
  localparam int REG_CLOSE_EDGES = 4;
  localparam real EDGE_LEAD_NS = 0.02;

  // Procedural code drives the ports this long after a clock edge, since Verilator runs a nonblocking
  // assignment in an initial block as a blocking one and would race the flops on that edge.
  localparam real DRIVE_NS = 0.1;

  // reg_clk runs 0.04% slow so that its phase against clk drifts through every value
  localparam real REG_HALF_NS = 2.501;
  localparam real REG_PHASE_NS = 1.3819;

  // modem timing at live rate
  localparam int LIVE_INTERVAL = 28500;
  localparam int LIVE_FIRST_DELAY = 14000;
  localparam int LIVE_FINAL_DELAY = 12000;

  // stream numbers
  localparam int SAMPLES = 0;
  localparam int FIRST = 1;
  localparam int FINAL = 2;
  localparam int TAPS = 3;
  localparam int STREAMS = 4;

  localparam int MAX_BEATS = 1 << 16;
  localparam int MAX_TAP_BEATS = 4096;
  localparam int MAX_PACKETS = 64;
  localparam int REG_TIMEOUT = 50000;

  // ports
  logic        clk;
  logic        rst_n;
  logic        reg_clk;
  logic        reg_rst_n;
  logic [31:0] s_smp_tdata;
  logic [4:0]  s_smp_tuser;
  logic        s_smp_tlast;
  logic        s_smp_tvalid;
  logic        s_smp_tready;
  logic [31:0] s_tap_tdata;
  logic [3:0]  s_tap_tuser;
  logic        s_tap_tlast;
  logic        s_tap_tvalid;
  logic        s_tap_tready;
  logic [15:0] s_dec_first_tdata;
  logic [3:0]  s_dec_first_tuser;
  logic        s_dec_first_tlast;
  logic        s_dec_first_tvalid;
  logic        s_dec_first_tready;
  logic [15:0] s_dec_final_tdata;
  logic [3:0]  s_dec_final_tuser;
  logic        s_dec_final_tlast;
  logic        s_dec_final_tvalid;
  logic        s_dec_final_tready;
  logic [31:0] m_tone_tdata;
  logic [11:0] m_tone_tuser;
  logic        m_tone_tlast;
  logic        m_tone_tvalid;
  logic        m_tone_tready;
  logic        reg_req;
  logic        reg_we;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  isic dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .reg_clk            (reg_clk),
    .reg_rst_n          (reg_rst_n),
    .s_smp_tdata        (s_smp_tdata),
    .s_smp_tuser        (s_smp_tuser),
    .s_smp_tlast        (s_smp_tlast),
    .s_smp_tvalid       (s_smp_tvalid),
    .s_smp_tready       (s_smp_tready),
    .s_tap_tdata        (s_tap_tdata),
    .s_tap_tuser        (s_tap_tuser),
    .s_tap_tlast        (s_tap_tlast),
    .s_tap_tvalid       (s_tap_tvalid),
    .s_tap_tready       (s_tap_tready),
    .s_dec_first_tdata  (s_dec_first_tdata),
    .s_dec_first_tuser  (s_dec_first_tuser),
    .s_dec_first_tlast  (s_dec_first_tlast),
    .s_dec_first_tvalid (s_dec_first_tvalid),
    .s_dec_first_tready (s_dec_first_tready),
    .s_dec_final_tdata  (s_dec_final_tdata),
    .s_dec_final_tuser  (s_dec_final_tuser),
    .s_dec_final_tlast  (s_dec_final_tlast),
    .s_dec_final_tvalid (s_dec_final_tvalid),
    .s_dec_final_tready (s_dec_final_tready),
    .m_tone_tdata       (m_tone_tdata),
    .m_tone_tuser       (m_tone_tuser),
    .m_tone_tlast       (m_tone_tlast),
    .m_tone_tvalid      (m_tone_tvalid),
    .m_tone_tready      (m_tone_tready),
    .reg_req            (reg_req),
    .reg_we             (reg_we),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // run options
  string test;
  string case_name;
  string cases_dir;
  real period_ns;
  int seed;
  int errors;

  // case contents
  logic [31:0] params [16];
  logic [31:0] twiddle [512];
  logic [31:0] sample_beats [MAX_BEATS];
  logic [31:0] first_beats [MAX_BEATS];
  logic [31:0] final_beats [MAX_BEATS];
  logic [31:0] tap_beats [MAX_TAP_BEATS];
  logic [31:0] tone_words [MAX_BEATS];
  logic [31:0] sample_meta [MAX_PACKETS];
  logic [31:0] first_meta [MAX_PACKETS];
  logic [31:0] final_meta [MAX_PACKETS];
  logic [31:0] tap_meta [MAX_PACKETS];

  int packet_count [STREAMS];
  int packet_length [STREAMS][MAX_PACKETS];
  int packet_offset [STREAMS][MAX_PACKETS];
  logic [4:0] packet_user [STREAMS][MAX_PACKETS];
  int serve [STREAMS][MAX_PACKETS];
  bit has_predecessor [MAX_PACKETS];
  int symbols;
  int released [STREAMS];
  int first_checked;
  bit flags_subset;

  // cycle count and restarts
  longint cycle;
  int restart_epoch;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // source control, written by the sequence
  int allowed [STREAMS];
  longint earliest [STREAMS];
  int stop_word [STREAMS];
  int gap_percent [STREAMS];
  bit scramble_user;

  // source state
  logic source_valid [STREAMS];
  logic [31:0] source_data [STREAMS];
  logic [4:0] source_user [STREAMS];
  logic source_last [STREAMS];
  logic source_ready [STREAMS];
  int source_epoch [STREAMS];
  int source_packet [STREAMS];
  int source_beat [STREAMS];
  int source_word [STREAMS];
  int source_done [STREAMS];
  longint done_cycle [STREAMS][MAX_PACKETS];

  // tone sink, compared with the model, or captured, or compared with the captured symbol
  localparam int FROM_MODEL = 0;
  localparam int CAPTURE = 1;
  localparam int FROM_CAPTURE = 2;
  int tone_reference;
  logic [31:0] captured [N];
  int tone_epoch;
  int tone_symbol;
  int tone_position;
  int tone_ready_percent;
  bit tone_hold;
  longint tone_done_cycle [MAX_PACKETS];
  logic held_valid;
  logic [44:0] held_beat;

  // checks
  bit live_check;
  bit out_of_reset;
  int core_low_edges;
  int reg_low_edges;
  int macs;

  // stream ports
  assign s_smp_tvalid = source_valid[SAMPLES];
  assign s_smp_tdata = source_data[SAMPLES];
  assign s_smp_tuser = source_user[SAMPLES];
  assign s_smp_tlast = source_last[SAMPLES];
  assign s_dec_first_tvalid = source_valid[FIRST];
  assign s_dec_first_tdata = source_data[FIRST][15:0];
  assign s_dec_first_tuser = source_user[FIRST][3:0];
  assign s_dec_first_tlast = source_last[FIRST];
  assign s_dec_final_tvalid = source_valid[FINAL];
  assign s_dec_final_tdata = source_data[FINAL][15:0];
  assign s_dec_final_tuser = source_user[FINAL][3:0];
  assign s_dec_final_tlast = source_last[FINAL];
  assign s_tap_tvalid = source_valid[TAPS];
  assign s_tap_tdata = source_data[TAPS];
  assign s_tap_tuser = source_user[TAPS][3:0];
  assign s_tap_tlast = source_last[TAPS];
  assign source_ready[SAMPLES] = s_smp_tready;
  assign source_ready[FIRST] = s_dec_first_tready;
  assign source_ready[FINAL] = s_dec_final_tready;
  assign source_ready[TAPS] = s_tap_tready;

  // clocks
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.25;
    end
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  initial begin
    reg_clk = 1'b0;
    #(REG_PHASE_NS);
    forever begin
      #(REG_HALF_NS) reg_clk = ~reg_clk;
    end
  end

  // Random choices come from one xorshift generator for each user (streams, tone sink, sequence), so that
  // a seed gives the same traffic in every simulator whatever order it runs processes in.
  localparam int TONE_RANDOM = STREAMS;
  localparam int SEQUENCE_RANDOM = STREAMS + 1;
  logic [31:0] random_state [STREAMS + 2];

  function automatic logic [31:0] next_random(input int user);
    logic [31:0] state;
    state = random_state[user];
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    random_state[user] = state;
    return state;
  endfunction

  // failures
  task automatic fail(input string message);
    errors++;
    $error("%s (cycle %0d)", message, cycle);
  endtask

  function automatic logic [11:0] bitrev12(input int value);
    logic [11:0] result;
    for (int bit_index = 0; bit_index < 12; bit_index++) begin
      result[11 - bit_index] = value[bit_index];
    end
    return result;
  endfunction

  function automatic logic [31:0] beat_word(input int stream, input int word);
    case (stream)
      SAMPLES: return sample_beats[word];
      FIRST: return first_beats[word];
      FINAL: return final_beats[word];
      default: return tap_beats[word];
    endcase
  endfunction

  // stream sources
  function automatic bit may_offer(input int stream);
    int packet;
    packet = source_packet[stream];
    if (packet >= packet_count[stream] || packet >= allowed[stream]) begin
      return 0;
    end
    if (source_word[stream] >= stop_word[stream]) begin
      return 0;
    end
    if (source_beat[stream] == 0 && cycle < earliest[stream]) begin
      return 0;
    end
    if (gap_percent[stream] != 0 && next_random(stream) % 100 < gap_percent[stream]) begin
      return 0;
    end
    return 1;
  endfunction

  always @(posedge clk) begin
    for (int stream = 0; stream < STREAMS; stream++) begin
      bit pick;
      pick = 0;
      if (source_epoch[stream] != restart_epoch) begin
        source_epoch[stream] = restart_epoch;
        source_packet[stream] = 0;
        source_beat[stream] = 0;
        source_word[stream] = 0;
        source_done[stream] = 0;
        pick = 1;
      end else if (source_valid[stream] && source_ready[stream]) begin
        source_word[stream]++;
        if (source_last[stream]) begin
          done_cycle[stream][source_packet[stream]] = cycle;
          source_packet[stream]++;
          source_beat[stream] = 0;
          source_done[stream]++;
        end else begin
          source_beat[stream]++;
        end
        pick = 1;
      end else if (!source_valid[stream]) begin
        pick = 1;
      end
      if (pick) begin
        if (may_offer(stream)) begin
          source_valid[stream] <= 1'b1;
          source_data[stream] <= beat_word(stream, source_word[stream]);
          source_user[stream] <= packet_user[stream][source_packet[stream]]
                                  ^ ((scramble_user && source_beat[stream] != 0) ? 5'h1F : 5'h00);
          source_last[stream] <= (source_beat[stream] == packet_length[stream][source_packet[stream]] - 1);
        end else begin
          source_valid[stream] <= 1'b0;
        end
      end
    end
  end

  // tone sink
  always @(posedge clk) begin
    if (tone_epoch != restart_epoch) begin
      tone_epoch = restart_epoch;
      tone_symbol = 0;
      tone_position = 0;
      held_valid = 0;
    end

    if (rst_n === 1'b1 && held_valid
        && (m_tone_tvalid !== 1'b1 || {m_tone_tlast, m_tone_tuser, m_tone_tdata} !== held_beat)) begin
      fail($sformatf("tone changed while held: symbol %0d position %0d", tone_symbol, tone_position));
    end
    held_valid = rst_n === 1'b1 && m_tone_tvalid === 1'b1 && m_tone_tready !== 1'b1;
    held_beat = {m_tone_tlast, m_tone_tuser, m_tone_tdata};

    // The state is unknown until the power-up reset has closed the ports, so beats count from its release.
    if (restart_epoch > 0 && m_tone_tvalid === 1'b1 && m_tone_tready === 1'b1) begin
      if (tone_symbol >= symbols) begin
        fail($sformatf("tone beyond the %0d expected symbols", symbols));
      end else begin
        if (tone_reference == CAPTURE) begin
          captured[tone_position] = m_tone_tdata;
        end else if (tone_reference == FROM_CAPTURE && m_tone_tdata !== captured[tone_position]) begin
          fail($sformatf("tone position %0d: got %08h, captured %08h", tone_position, m_tone_tdata,
                         captured[tone_position]));
        end else if (tone_reference == FROM_MODEL && tone_symbol >= first_checked
                     && m_tone_tdata !== tone_words[tone_symbol * N + tone_position]) begin
          fail($sformatf("tone symbol %0d position %0d index %0d: got %08h, expected %08h", tone_symbol,
                         tone_position, bitrev12(tone_position), m_tone_tdata,
                         tone_words[tone_symbol * N + tone_position]));
        end
        if (m_tone_tuser !== bitrev12(tone_position)) begin
          fail($sformatf("tone symbol %0d position %0d: tuser %0d, expected %0d", tone_symbol, tone_position,
                         m_tone_tuser, bitrev12(tone_position)));
        end
        if (m_tone_tlast !== (tone_position == N - 1)) begin
          fail($sformatf("tone symbol %0d position %0d: tlast %b", tone_symbol, tone_position, m_tone_tlast));
        end
      end
      tone_position++;
      if (tone_position == N) begin
        if (tone_symbol < MAX_PACKETS) begin
          tone_done_cycle[tone_symbol] = cycle;
        end
        tone_symbol++;
        tone_position = 0;
      end
    end

    if (tone_hold) begin
      m_tone_tready <= 1'b0;
    end else if (tone_ready_percent >= 100) begin
      m_tone_tready <= 1'b1;
    end else begin
      m_tone_tready <= next_random(TONE_RANDOM) % 100 < tone_ready_percent;
    end
  end

  // closed ports in reset, no unknown outputs
  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      if (core_low_edges >= CORE_CLOSE_EDGES
          && (s_smp_tready !== 1'b0 || s_tap_tready !== 1'b0 || s_dec_first_tready !== 1'b0
              || s_dec_final_tready !== 1'b0 || m_tone_tvalid !== 1'b0)) begin
        fail("a stream handshake is open during core reset");
      end
      core_low_edges++;
    end else begin
      core_low_edges = 0;
    end
    if (out_of_reset && rst_n === 1'b1
        && $isunknown({s_smp_tready, s_tap_tready, s_dec_first_tready, s_dec_final_tready, m_tone_tvalid})) begin
      fail("unknown handshake output");
    end
    if (out_of_reset && m_tone_tvalid === 1'b1 && $isunknown({m_tone_tlast, m_tone_tuser, m_tone_tdata})) begin
      fail("unknown tone beat");
    end
    if (live_check && s_smp_tvalid && s_smp_tready !== 1'b1) begin
      fail("sample stream back-pressured at live rate");
    end
  end

  // Four-phase order of reg_ack. The order checks resume on the third edge after reg_rst_n was last low,
  // because a pulse shorter than the synchronizer leaves the port open for two more edges, and an
  // acknowledge may still rise there after the host has abandoned its access.
  logic previous_ack;
  logic previous_req;
  int reg_high_edges;

  always @(posedge reg_clk) begin
    if (reg_rst_n === 1'b0) begin
      if (reg_low_edges >= REG_CLOSE_EDGES && reg_ack !== 1'b0) begin
        fail("reg_ack high during register-port reset");
      end
      reg_low_edges++;
      reg_high_edges = 0;
    end else begin
      if (out_of_reset && reg_high_edges >= 2) begin
        if (reg_ack === 1'b1 && previous_ack === 1'b0 && previous_req !== 1'b1) begin
          fail("reg_ack rose without a request");
        end
        if (reg_ack === 1'b0 && previous_ack === 1'b1 && previous_req !== 1'b0) begin
          fail("reg_ack fell while the request was still high");
        end
      end
      reg_low_edges = 0;
      reg_high_edges++;
    end
    previous_ack = reg_ack;
    previous_req = reg_req;
    if (out_of_reset && reg_rst_n === 1'b1 && $isunknown(reg_ack)) begin
      fail("unknown reg_ack");
    end
  end

  // Register port host, four-phase on reg_clk. An access that meets a register-port reset is abandoned,
  // as the host is reset with the port.
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] result, output bit completed, input bit immediate = 0);
    int waited;
    completed = 0;
    result = 'x;
    if (!immediate) begin
      @(posedge reg_clk);
      #(DRIVE_NS);
    end
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;

    waited = 0;
    forever begin
      @(posedge reg_clk);
      #(DRIVE_NS);
      if (reg_rst_n !== 1'b1) begin
        reg_req = 1'b0;
        return;
      end
      if (reg_ack === 1'b1) begin
        break;
      end
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("no reg_ack for address %02h", address));
        reg_req = 1'b0;
        return;
      end
    end
    result = reg_rdata;
    reg_req = 1'b0;

    waited = 0;
    forever begin
      @(posedge reg_clk);
      #(DRIVE_NS);
      if (reg_rst_n !== 1'b1) begin
        return;
      end
      if (reg_ack === 1'b0) begin
        break;
      end
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("reg_ack stuck high for address %02h", address));
        return;
      end
    end
    completed = 1;
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit completed;
    reg_access(1, address, data, unused, completed);
    if (!completed) begin
      fail($sformatf("write to %02h did not complete", address));
    end
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    bit completed;
    reg_access(0, address, 0, data, completed);
    if (!completed) begin
      fail($sformatf("read of %02h did not complete", address));
    end
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] expected,
                            input string what);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register %02h reads %08h, expected %08h under mask %08h", what, address, value,
                     expected, mask));
    end
  endtask

  task automatic load_twiddles(input int first_word, input int words);
    reg_write(ADDR_TWIDDLE_ADDR, first_word);
    for (int word = first_word; word < first_word + words; word++) begin
      reg_write(ADDR_TWIDDLE_DATA, twiddle[2 * word]);
      reg_write(ADDR_TWIDDLE_DATA, twiddle[2 * word + 1]);
    end
  endtask

  // Case files. A missing file leaves the array untouched and only warns, so each file is read over two
  // different markers and counts as missing when both survive.
  logic [31:0] staging [MAX_BEATS];

  task automatic read_case_file(input string name);
    string file;
    file = {cases_dir, "/", case_name, "/", name};
    staging[0] = 32'h0BAD_F00D;
    $readmemh(file, staging);
    if (staging[0] === 32'h0BAD_F00D) begin
      staging[0] = 32'h600D_F00D;
      $readmemh(file, staging);
      if (staging[0] === 32'h600D_F00D) begin
        fail($sformatf("missing case file %s", file));
      end
    end
  endtask

  task automatic load_case();
    int previous_index;
    int head [STREAMS];

    read_case_file("params.hex");
    foreach (params[index]) params[index] = staging[index];
    read_case_file("twiddle.hex");
    foreach (twiddle[index]) twiddle[index] = staging[index];
    read_case_file("samples_meta.hex");
    foreach (sample_meta[index]) sample_meta[index] = staging[index];
    read_case_file("first_meta.hex");
    foreach (first_meta[index]) first_meta[index] = staging[index];
    read_case_file("final_meta.hex");
    foreach (final_meta[index]) final_meta[index] = staging[index];
    read_case_file("taps_meta.hex");
    foreach (tap_meta[index]) tap_meta[index] = staging[index];
    read_case_file("taps.hex");
    foreach (tap_beats[index]) tap_beats[index] = staging[index];
    read_case_file("samples.hex");
    sample_beats = staging;
    read_case_file("first.hex");
    first_beats = staging;
    read_case_file("final.hex");
    final_beats = staging;
    read_case_file("tones.hex");
    tone_words = staging;
    if (twiddle[0] !== 32'h0000_4000 || twiddle[24] !== 32'h025B_3FF5) begin
      fail($sformatf("twiddle table starts %08h, entry 24 is %08h", twiddle[0], twiddle[24]));
    end
    if (errors != 0) begin
      return;
    end

    for (int stream = 0; stream < STREAMS; stream++) begin
      int offset;
      packet_count[stream] = params[stream];
      if (packet_count[stream] > MAX_PACKETS) begin
        fail($sformatf("stream %0d has %0d packets, more than the bench holds", stream, packet_count[stream]));
        packet_count[stream] = MAX_PACKETS;
      end
      offset = 0;
      for (int packet = 0; packet < packet_count[stream]; packet++) begin
        logic [31:0] word;
        case (stream)
          SAMPLES: word = sample_meta[packet];
          FIRST: word = first_meta[packet];
          FINAL: word = final_meta[packet];
          default: word = tap_meta[packet];
        endcase
        packet_length[stream][packet] = word[15:0];
        packet_user[stream][packet] = stream == SAMPLES ? word[20:16] : {1'b0, word[19:16]};
        packet_offset[stream][packet] = offset;
        serve[stream][packet] = 0;
        offset += word[15:0];
      end
      if (offset > (stream == TAPS ? MAX_TAP_BEATS : MAX_BEATS)) begin
        fail($sformatf("stream %0d has %0d beats, more than the bench holds", stream, offset));
      end
    end
    if (params[4] != params[0]) begin
      fail($sformatf("case expects %0d tone symbols from %0d sample packets", params[4], params[0]));
    end
    if (params[4] * N > MAX_BEATS) begin
      fail("case has more tones than the bench holds");
    end

    // Pair decision packets with symbols the way the block does, so that a run can hold back the packets
    // of later symbols. A packet that will be dropped counts for the symbol whose turn drops it.
    previous_index = -1;
    head[FIRST] = 0;
    head[FINAL] = 0;
    for (int symbol = 0; symbol < packet_count[SAMPLES]; symbol++) begin
      int index;
      index = packet_user[SAMPLES][symbol][3:0];
      has_predecessor[symbol] = previous_index >= 0 && !packet_user[SAMPLES][symbol][4]
                                && index == (previous_index + 1) % SLOT_SYMBOLS;
      for (int stream = FIRST; stream <= FINAL; stream++) begin
        int expected;
        if (stream == FINAL && !has_predecessor[symbol]) begin
          continue;
        end
        expected = stream == FIRST ? index : previous_index;
        while (head[stream] < packet_count[stream]) begin
          int carried;
          carried = packet_user[stream][head[stream]][3:0];
          if (carried == (expected + 1) % SLOT_SYMBOLS) begin
            break;
          end
          serve[stream][head[stream]] = symbol;
          head[stream]++;
          if (carried == expected) begin
            break;
          end
        end
      end
      previous_index = index;
    end
    for (int stream = FIRST; stream <= FINAL; stream++) begin
      for (int packet = head[stream]; packet < packet_count[stream]; packet++) begin
        serve[stream][packet] = packet_count[SAMPLES];
      end
    end

    first_checked = params[8];
  endtask

  // packets serving the first symbols
  function automatic int packets_for(input int stream, input int symbol_limit);
    int count;
    count = 0;
    if (stream == SAMPLES) begin
      return symbol_limit;
    end
    if (stream == TAPS) begin
      return packet_count[TAPS];
    end
    for (int packet = 0; packet < packet_count[stream]; packet++) begin
      if (serve[stream][packet] < symbol_limit) begin
        count = packet + 1;
      end
    end
    return count;
  endfunction

  // traffic control
  task automatic release_all();
    for (int stream = 0; stream < STREAMS; stream++) begin
      released[stream] = packets_for(stream, symbols);
      allowed[stream] = released[stream];
      earliest[stream] = 0;
    end
  endtask

  task automatic hold_all();
    for (int stream = 0; stream < STREAMS; stream++) begin
      released[stream] = packets_for(stream, symbols);
      allowed[stream] = 0;
      earliest[stream] = 0;
      stop_word[stream] = MAX_BEATS;
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Waits look at the bench's own counters on the falling edge, after every rising-edge block has updated
  // them, so that a run takes the same course in every simulator.
  task automatic wait_packets(input int stream, input int count, input int limit);
    int waited;
    waited = 0;
    while (source_done[stream] < count) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("stream %0d: packet %0d not accepted within %0d cycles", stream, count - 1, limit));
        return;
      end
    end
  endtask

  task automatic wait_tones(input int count, input int limit);
    int waited;
    waited = 0;
    while (tone_symbol < count) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("tone symbol %0d not complete within %0d cycles", count - 1, limit));
        return;
      end
    end
  endtask

  // Resets are asserted just before a clock edge and held for exactly the minimum length. The sources
  // restart at packet 0 in the first cycle after a core reset ends.
  task automatic assert_core_reset_before_edge();
    @(posedge clk);
    #(period_ns - EDGE_LEAD_NS);
    rst_n = 1'b0;
  endtask

  task automatic finish_core_reset();
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #(DRIVE_NS);
    rst_n = 1'b1;
    restart_epoch++;
  endtask

  // The sources and the tone sink see a restart on the next rising edge, so the bench's counters are
  // stale until then.
  task automatic core_reset();
    assert_core_reset_before_edge();
    finish_core_reset();
    @(posedge clk);
    @(negedge clk);
  endtask

  task automatic reg_reset_before_edge(input bit access_after, input logic [31:0] expected_deadline);
    logic [31:0] value;
    bit completed;
    @(posedge reg_clk);
    #(2.0 * REG_HALF_NS - EDGE_LEAD_NS);
    reg_rst_n = 1'b0;
    repeat (REG_RESET_CYCLES) @(posedge reg_clk);
    #(DRIVE_NS);
    reg_rst_n = 1'b1;
    if (access_after) begin
      reg_access(0, ADDR_DEADLINE, 0, value, completed, 1);
      if (!completed || (value & DEADLINE_MASK) !== (expected_deadline & DEADLINE_MASK)) begin
        fail($sformatf("first access after register-port reset: DEADLINE %08h, expected %08h", value,
                       expected_deadline));
      end
    end
  endtask

  // first access after a core reset
  task automatic first_access_after_core_reset();
    logic [31:0] value;
    bit completed;
    @(posedge reg_clk);
    #(DRIVE_NS);
    reg_access(0, ADDR_CONTROL, 0, value, completed, 1);
    if (!completed || value !== CONTROL_RESET) begin
      fail($sformatf("first access after core reset: CONTROL %08h", value));
    end
  endtask

  task automatic program_case_registers();
    if (params[6] !== CONTROL_RESET) begin
      reg_write(ADDR_CONTROL, params[6]);
    end
    if (params[7] != 0) begin
      reg_write(ADDR_DEADLINE, params[7]);
      reg_expect(ADDR_DEADLINE, DEADLINE_MASK, params[7], "DEADLINE");
    end
  endtask

  task automatic check_reset_values(input string what);
    logic [31:0] value;
    reg_read(ADDR_CAPABILITY, value);
    if (value[31:4] !== 0 || value[3:0] < 2 || value[3:0] > 4) begin
      fail($sformatf("%s: CAPABILITY %08h", what, value));
    end
    reg_expect(ADDR_CONTROL, '1, CONTROL_RESET, {what, ": CONTROL"});
    reg_expect(ADDR_FLAGS, '1, 0, {what, ": FLAGS"});
    reg_expect(ADDR_TWIDDLE_ADDR, '1, 0, {what, ": TWIDDLE_ADDR"});
    reg_expect(ADDR_DEADLINE, '1, DEADLINE_RESET, {what, ": DEADLINE"});
    reg_expect(ADDR_TONE_SYMBOLS, '1, 0, {what, ": TONE_SYMBOLS"});
  endtask

  // end of a pass: every tone, every packet, TONE_SYMBOLS and FLAGS
  task automatic check_pass(input int limit);
    logic [31:0] value;
    wait_tones(symbols, limit);
    wait_cycles(300);
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (source_done[stream] != released[stream]) begin
        fail($sformatf("stream %0d: %0d of %0d packets accepted", stream, source_done[stream], released[stream]));
      end
    end
    reg_expect(ADDR_TONE_SYMBOLS, '1, symbols, "TONE_SYMBOLS");
    reg_read(ADDR_FLAGS, value);
    if (flags_subset ? (value & ~params[5]) != 0 : value !== params[5]) begin
      fail($sformatf("FLAGS %08h, expected %08h", value, params[5]));
    end
  endtask

  // RW1C, one bit at a time
  task automatic check_flags_clear();
    logic [31:0] remaining;
    reg_read(ADDR_FLAGS, remaining);
    reg_write(ADDR_FLAGS, 0);
    reg_expect(ADDR_FLAGS, '1, remaining, "FLAGS after writing 0");
    for (int flag = 0; flag < 32; flag++) begin
      if (remaining[flag] === 1'b1) begin
        reg_write(ADDR_FLAGS, 1 << flag);
        remaining[flag] = 1'b0;
        reg_expect(ADDR_FLAGS, '1, remaining, $sformatf("FLAGS after clearing bit %0d", flag));
      end
    end
  endtask

  // runs
  task automatic run_free(input int limit);
    release_all();
    check_pass(limit);
  endtask

  task automatic run_workload();
    longint longest;
    longint interval;
    int bound;
    release_all();
    check_pass(symbols * 40000);
    if (symbols < 4) begin
      fail("the workload needs four symbols to measure");
      return;
    end
    longest = 0;
    for (int symbol = 3; symbol < symbols; symbol++) begin
      interval = tone_done_cycle[symbol] - tone_done_cycle[symbol - 1];
      $display("symbol %0d: %0d cycles after symbol %0d", symbol, interval, symbol - 1);
      if (interval > longest) longest = interval;
    end
    bound = 12288 + 8192 / macs;
    $display("FIGURE macs %0d", macs);
    $display("FIGURE symbol_cycles %0d", longest);
    if (longest > bound) begin
      fail($sformatf("%0d cycles per symbol, bound %0d", longest, bound));
    end
  endtask

  // exact loop lengths at M = 2 with 128 taps
  localparam int LOOP_NORMAL_CYCLES = 16310;
  localparam int LOOP_LONG_CYCLES = 13300;
  localparam int LOOP_UNCORRECTED_CYCLES = 4131;

  task automatic check_exact_loop(input int symbol, input longint loop_cycles);
    int expected;
    if (macs != 2 || packet_count[TAPS] != 1 || packet_length[TAPS][0] != TAPS_MAX) begin
      fail("no exact loop length for this MAC count or tap set");
      return;
    end
    expected = packet_user[SAMPLES][symbol][3:0] == 0 ? LOOP_LONG_CYCLES : LOOP_NORMAL_CYCLES;
    if (loop_cycles != expected) begin
      fail($sformatf("symbol %0d: decision loop %0d cycles, exactly %0d expected", symbol, loop_cycles, expected));
    end
  endtask

  // One symbol of a loop run: its inputs are held until the previous symbol's tones are out, and its final packet
  // for hold cycles more. Gives the cycles from the last final decision to the last tone, or -1 for a symbol
  // without a predecessor.
  task automatic loop_symbol(input int symbol, input int hold, output longint loop_cycles);
    longint start;
    loop_cycles = -1;
    if (symbol > 0) begin
      wait_tones(symbol, 60000);
    end
    allowed[SAMPLES] = symbol + 1;
    allowed[FIRST] = packets_for(FIRST, symbol + 1);
    wait_packets(SAMPLES, symbol + 1, 60000);
    wait_packets(FIRST, allowed[FIRST], 60000);
    if (!has_predecessor[symbol]) begin
      return;
    end
    wait_cycles(hold);
    allowed[FINAL] = packets_for(FINAL, symbol + 1);
    wait_packets(FINAL, allowed[FINAL], 60000);
    start = done_cycle[FINAL][allowed[FINAL] - 1];
    wait_tones(symbol + 1, 60000);
    loop_cycles = tone_done_cycle[symbol] - start;
  endtask

  // The loop with CONTROL[0] = 0, from a core reset, with the final packets held 500 + offset cycles. Run at
  // offsets 0 and 1, it meets each sample slot's last decision at both parities of the cycles since its symbol
  // began. Tones are captured, not compared: the regs run checks the values of an uncorrected symbol.
  task automatic run_loop_uncorrected(input int offset);
    longint loop_cycles;
    int measured;
    hold_all();
    core_reset();
    reg_write(ADDR_CONTROL, 0);
    tone_reference = CAPTURE;
    allowed[TAPS] = released[TAPS];
    measured = 0;
    for (int symbol = 0; symbol < symbols; symbol++) begin
      loop_symbol(symbol, 500 + offset, loop_cycles);
      if (loop_cycles < 0) begin
        continue;
      end
      $display("uncorrected, offset %0d, symbol %0d: %0d cycles from the last final decision to the last tone",
               offset, symbol, loop_cycles);
      if (loop_cycles != LOOP_UNCORRECTED_CYCLES) begin
        fail($sformatf("uncorrected symbol %0d: decision loop %0d cycles, exactly %0d expected", symbol, loop_cycles,
                       LOOP_UNCORRECTED_CYCLES));
      end
      measured++;
    end
    check_pass(60000);
    if (measured == 0) begin
      fail("no uncorrected symbol with a predecessor to measure the loop on");
    end
  endtask

  // decision loop without contention, then the same uncorrected
  task automatic run_loop();
    longint longest;
    longint loop_cycles;
    int bound;
    hold_all();
    allowed[TAPS] = released[TAPS];
    longest = 0;
    for (int symbol = 0; symbol < symbols; symbol++) begin
      loop_symbol(symbol, 500, loop_cycles);
      if (loop_cycles < 0) begin
        continue;
      end
      $display("symbol %0d: %0d cycles from the last final decision to the last tone", symbol, loop_cycles);
      check_exact_loop(symbol, loop_cycles);
      if (loop_cycles > longest) longest = loop_cycles;
    end
    check_pass(60000);
    if (longest == 0) begin
      fail("no symbol with a predecessor to measure the loop on");
      return;
    end
    run_loop_uncorrected(0);
    run_loop_uncorrected(1);
    bound = 12900 + 8192 / macs;
    $display("FIGURE macs %0d", macs);
    $display("FIGURE loop_cycles %0d", longest);
    if (longest > bound) begin
      fail($sformatf("decision loop %0d cycles, bound %0d", longest, bound));
    end
  endtask

  // live rate, decisions at the modem's latest
  task automatic run_live();
    longint start;
    hold_all();
    allowed[TAPS] = released[TAPS];
    start = cycle + 100;
    live_check = 1;
    fork
      begin
        for (int symbol = 0; symbol < symbols; symbol++) begin
          earliest[SAMPLES] = start + symbol * LIVE_INTERVAL;
          allowed[SAMPLES] = symbol + 1;
          wait_packets(SAMPLES, symbol + 1, 2 * LIVE_INTERVAL);
        end
      end
      begin
        for (int packet = 0; packet < released[FIRST]; packet++) begin
          int symbol;
          symbol = serve[FIRST][packet];
          wait_packets(SAMPLES, symbol + 1, (symbol + 2) * LIVE_INTERVAL);
          earliest[FIRST] = done_cycle[SAMPLES][symbol] + LIVE_FIRST_DELAY - (packet_length[FIRST][packet] - 1);
          allowed[FIRST] = packet + 1;
          wait_packets(FIRST, packet + 1, 2 * LIVE_INTERVAL);
        end
      end
      begin
        for (int packet = 0; packet < released[FINAL]; packet++) begin
          int symbol;
          symbol = serve[FINAL][packet];
          wait_tones(symbol, (symbol + 2) * LIVE_INTERVAL);
          earliest[FINAL] = tone_done_cycle[symbol - 1] + LIVE_FINAL_DELAY - (packet_length[FINAL][packet] - 1);
          allowed[FINAL] = packet + 1;
          wait_packets(FINAL, packet + 1, 2 * LIVE_INTERVAL);
        end
      end
    join
    check_pass(3 * LIVE_INTERVAL);
    live_check = 0;
    for (int symbol = 1; symbol < symbols; symbol++) begin
      $display("symbol %0d: last tone %0d cycles after the previous one", symbol,
               tone_done_cycle[symbol] - tone_done_cycle[symbol - 1]);
    end
  endtask

  // For every symbol one decision stream is held until the first beat of the other's packet is accepted,
  // which fixes the order of the two IFFTs. Holding it until the whole packet is in would keep that stream
  // idle for longer than DEADLINE while the engine is busy, and the symbol would be left uncorrected.
  task automatic run_order(input bit final_first);
    int leader;
    int follower;
    int waited;
    hold_all();
    allowed[SAMPLES] = released[SAMPLES];
    allowed[TAPS] = released[TAPS];
    leader = final_first ? FINAL : FIRST;
    follower = final_first ? FIRST : FINAL;
    for (int symbol = 0; symbol < symbols; symbol++) begin
      allowed[leader] = packets_for(leader, symbol + 1);
      if (allowed[leader] > 0) begin
        waited = 0;
        while (source_word[leader] <= packet_offset[leader][allowed[leader] - 1] && waited < 60000) begin
          @(negedge clk);
          waited++;
        end
      end
      allowed[follower] = packets_for(follower, symbol + 1);
      wait_packets(leader, allowed[leader], 60000);
      wait_packets(follower, allowed[follower], 60000);
    end
    check_pass(60000);
  endtask

  // The final stream stops after its first packet, so the third symbol waits out DEADLINE and is left
  // uncorrected, and the stream resumes once TONE_SYMBOLS reads 3. The FFT and flush of that symbol take
  // at least 2N cycles after the decision, which bounds its last tone from below.
  task automatic run_deadline();
    logic [31:0] value;
    int polls;
    release_all();
    allowed[FINAL] = 1;
    polls = 0;
    do begin
      reg_read(ADDR_TONE_SYMBOLS, value);
      polls++;
      if (polls > 20000) begin
        fail("TONE_SYMBOLS never reached 3");
        break;
      end
    end while (value < 3);
    allowed[FINAL] = released[FINAL];
    check_pass(symbols * 40000);
    $display("symbol 2: last sample at cycle %0d, last tone at cycle %0d", done_cycle[SAMPLES][2], tone_done_cycle[2]);
    if (tone_done_cycle[2] < done_cycle[SAMPLES][2] + params[7] + 2 * N - 1) begin
      fail("the symbol left uncorrected did not wait DEADLINE cycles for its final decisions");
    end
  endtask

  // The final packet of the second symbol stops after STALL_BEATS beats, and the block waits on it for
  // ten DEADLINE periods. The FFT of the first symbol ran just before, so its tones stop after
  // STALL_BEATS + 1. After a core reset the later symbols of the channel follow from a packet boundary.
  localparam int STALL_BEATS = 1000;
  localparam int STALL_DEADLINES = 10;

  task automatic load_named_case(input string name);
    hold_all();
    core_reset();
    case_name = name;
    load_case();
    symbols = packet_count[SAMPLES];
    program_case_registers();
  endtask

  task automatic run_stall();
    int waited;
    int position;
    load_named_case("stall");
    release_all();
    stop_word[FINAL] = packet_offset[FINAL][0] + STALL_BEATS;
    waited = 0;
    while (source_word[FINAL] < stop_word[FINAL] && waited < 60000) begin
      @(negedge clk);
      waited++;
    end
    if (source_word[FINAL] < stop_word[FINAL]) begin
      fail($sformatf("final stream took %0d of the %0d beats before the stop", source_word[FINAL], STALL_BEATS));
    end
    $display("final packet stopped after %0d beats at cycle %0d", STALL_BEATS, cycle);

    wait_cycles(STALL_DEADLINES * params[7] / 2);
    position = tone_position;
    wait_cycles(STALL_DEADLINES * params[7] / 2);
    $display("after %0d cycles: %0d tone symbols and %0d tones", STALL_DEADLINES * params[7], tone_symbol,
             tone_position);
    if (tone_symbol != 0 || tone_position != STALL_BEATS + 1 || position != tone_position) begin
      fail($sformatf("tones during the stop: %0d symbols and %0d tones, expected 0 and %0d", tone_symbol,
                     tone_position, STALL_BEATS + 1));
    end
    if (source_word[FINAL] != STALL_BEATS || s_dec_final_tready !== 1'b1) begin
      fail("the block does not wait on the rest of the stopped final packet");
    end
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (stream != FINAL && source_done[stream] != released[stream]) begin
        fail($sformatf("stream %0d: %0d of %0d packets accepted during the stop", stream, source_done[stream],
                       released[stream]));
      end
    end
    reg_expect(ADDR_TONE_SYMBOLS, '1, 0, "TONE_SYMBOLS during the stop");
    reg_expect(ADDR_FLAGS, '1, params[5], "FLAGS during the stop");

    load_named_case("stall_resume");
    release_all();
    check_pass(symbols * 40000);
  endtask

  // Two symbols of the deadline case from sample packet base on, with the tap set of packet tap_set. The
  // first-pass packet of symbol lost (0 or 1, which is also its sample slot) is never sent, so that symbol
  // finds the next index at its head. It is left uncorrected and the packet is kept. The second symbol gets
  // no final packet either, so it also waits out DEADLINE, and the first-pass packet after its own stays
  // offered. Tone values are not checked, since the case expects them corrected. The runs lose index 8
  // (next 9) in slot 1, index 9 (next 10) in slot 0 and index 10 (next 11) in slot 1, so that the expected
  // next index has bit 1 set in both slots.
  localparam int LOST_POLLS = 3000;

  task automatic start_at(input int stream, input int packet);
    source_packet[stream] = packet;
    source_word[stream] = packet_offset[stream][packet];
  endtask

  task automatic run_lost_first(input int base, input int lost, input int tap_set);
    logic [31:0] value;
    int polls;
    load_named_case("deadline");
    symbols = 2;
    first_checked = symbols;
    start_at(SAMPLES, base);
    start_at(TAPS, tap_set);
    allowed[SAMPLES] = base + 2;
    allowed[TAPS] = tap_set + 1;
    if (lost == 0) begin
      start_at(FIRST, base + 1);
    end else begin
      start_at(FIRST, base);
      allowed[FIRST] = base + 1;
      wait_packets(FIRST, 1, 60000);
      start_at(FIRST, base + 2);
    end
    allowed[FIRST] = base + 3;

    polls = 0;
    do begin
      reg_read(ADDR_TONE_SYMBOLS, value);
      polls++;
      if (polls > LOST_POLLS) begin
        fail("TONE_SYMBOLS never reached 2 after a lost first-pass packet and a missing final packet");
        break;
      end
    end while (value < 2);
    wait_cycles(300);
    reg_expect(ADDR_FLAGS, '1, 32'h0000_0200,
               $sformatf("FLAGS after a lost first-pass packet of index %0d and a missing final packet",
                         packet_user[SAMPLES][base + lost][3:0]));
    if (source_done[FIRST] != 1 || source_done[FINAL] != 0 || tone_symbol != 2 || s_dec_first_tvalid !== 1'b1) begin
      fail($sformatf("lost first-pass packet: %0d first-pass packets, %0d final packets, %0d tone symbols",
                     source_done[FIRST], source_done[FINAL], tone_symbol));
    end
  endtask

  // core reset during a transfer
  bit access_busy;

  task automatic reset_during_transfer(input string interface_name);
    int waited;
    bit busy;
    while (access_busy) @(posedge clk);
    waited = 0;
    forever begin
      @(posedge clk);
      #(period_ns / 2.0);
      case (interface_name)
        "samples": busy = s_smp_tvalid && s_smp_tready;
        "taps": busy = s_tap_tvalid && s_tap_tready;
        "first": busy = s_dec_first_tvalid && s_dec_first_tready;
        "final": busy = s_dec_final_tvalid && s_dec_final_tready;
        default: busy = m_tone_tvalid && m_tone_tready;
      endcase
      if (busy) break;
      waited++;
      if (waited > 100000) begin
        fail($sformatf("no transfer on %s to reset into", interface_name));
        return;
      end
    end
    #(period_ns / 2.0 - EDGE_LEAD_NS);
    rst_n = 1'b0;
    $display("core reset during a %s transfer at cycle %0d", interface_name, cycle);
    finish_core_reset();
    access_busy = 1;
    fork
      begin
        first_access_after_core_reset();
        access_busy = 0;
      end
    join_none
  endtask

  // Core reset at every clock of a register access. The read goes to CONTROL, which holds its reset value
  // before and after, so that a repeated access that lost its address would return CAPABILITY instead.
  task automatic reset_during_register_access(input int offset, input bit write);
    logic [31:0] value;
    bit completed;
    fork
      reg_access(write, write ? ADDR_DEADLINE : ADDR_CONTROL, DEADLINE_RESET, value, completed);
      begin
        @(posedge clk);
        while (reg_req !== 1'b1) @(posedge clk);
        repeat (offset) @(posedge clk);
        #(period_ns - EDGE_LEAD_NS);
        rst_n = 1'b0;
        finish_core_reset();
      end
    join
    if (!completed) begin
      fail($sformatf("register access cut by a core reset %0d cycles into it did not finish", offset));
    end else if (!write && value !== CONTROL_RESET) begin
      fail($sformatf("CONTROL read with a core reset %0d cycles into it gave %08h", offset, value));
    end
  endtask

  // A core reset pulse that spans one rising edge must still run the whole reset
  task automatic core_reset_pulse();
    reg_write(ADDR_CONTROL, 0);
    reg_write(ADDR_DEADLINE, 32'h0000_0123);
    reg_write(ADDR_TWIDDLE_ADDR, 32'h0000_0042);
    @(posedge clk);
    #(period_ns - EDGE_LEAD_NS);
    rst_n = 1'b0;
    @(posedge clk);
    #(DRIVE_NS);
    rst_n = 1'b1;
    restart_epoch++;
    wait_cycles(16);
    check_reset_values("after a one-cycle core reset");
  endtask

  task automatic run_reset_core();
    hold_all();
    core_reset_pulse();
    for (int offset = 0; offset < 48; offset++) begin
      reset_during_register_access(offset, offset % 2);
    end
    reg_expect(ADDR_DEADLINE, '1, DEADLINE_RESET, "DEADLINE after the register sweep");

    // A twiddle load cut by a core reset goes on at the wrong addresses and is then loaded again.
    fork
      load_twiddles(0, 256);
      begin
        wait_cycles(4000);
        core_reset();
      end
    join
    load_twiddles(0, 256);

    release_all();
    access_busy = 0;
    reset_during_transfer("taps");
    reset_during_transfer("samples");
    reset_during_transfer("first");
    reset_during_transfer("final");
    reset_during_transfer("tones");
    while (access_busy) @(posedge clk);
    program_case_registers();
    check_pass(symbols * 40000);
  endtask

  // One-edge register-port reset during a read. The host abandons the read, and from the third edge
  // after the pulse its acknowledge must not appear, which needs the port to run its whole reset.
  task automatic reg_reset_pulse(input int offset, input logic [31:0] deadline);
    logic [31:0] value;
    bit completed;
    fork
      reg_access(0, ADDR_DEADLINE, 0, value, completed);
      begin
        @(posedge reg_clk);
        while (reg_req !== 1'b1) @(posedge reg_clk);
        repeat (offset) @(posedge reg_clk);
        #(REG_HALF_NS);
        reg_rst_n = 1'b0;
        @(posedge reg_clk);
        #(REG_HALF_NS);
        reg_rst_n = 1'b1;
      end
    join
    repeat (2) @(posedge reg_clk);
    repeat (40) begin
      @(posedge reg_clk);
      #(DRIVE_NS);
      if (reg_ack !== 1'b0) begin
        fail($sformatf("reg_ack for a read abandoned by a one-cycle register-port reset %0d cycles in", offset));
        break;
      end
    end
    reg_expect(ADDR_DEADLINE, '1, deadline, "DEADLINE after a one-cycle register-port reset");
  endtask

  // A twiddle word is written again with its own value in mid-traffic, and a register-port reset lands
  // while the commit of its high half waits for the engine. The core must still commit that half as it
  // was written, or the tones that follow go wrong. A commit waits at most 256 cycles in a frame.
  localparam int COMMIT_WORD = 100;
  localparam int COMMIT_WAIT = 300;

  // Known miss of the design (test=reset_reg_commit, outside the sign-off runs): with an access in the first
  // cycle after that reset, the register side passes it on while the core side still waits for the commit, and
  // the commit's acknowledge answers it.
  bit commit_access_after;

  task automatic reg_reset_during_commit(input bit access_after, input logic [31:0] deadline);
    logic [31:0] unused;
    bit completed;
    reg_write(ADDR_TWIDDLE_ADDR, COMMIT_WORD);
    reg_write(ADDR_TWIDDLE_DATA, twiddle[2 * COMMIT_WORD]);
    fork
      reg_access(1, ADDR_TWIDDLE_DATA, twiddle[2 * COMMIT_WORD + 1], unused, completed);
      begin
        @(posedge reg_clk);
        while (reg_req !== 1'b1) @(posedge reg_clk);
        repeat (3) @(posedge reg_clk);
        reg_reset_before_edge(access_after, deadline);
      end
    join
    wait_cycles(COMMIT_WAIT);
  endtask

  // The open edge of the register port (interface specification, "Register-port reset alone"). After a reset,
  // reg_req is ignored up to the fourth rising edge of reg_clk at which reg_rst_n is high, and a request that is high
  // at that edge is handled as one raised just before it. So with the core side idle, a read raised with the end of a
  // reset is acknowledged exactly three reg_clk cycles later than the same read raised from idle at the clk phase at
  // which it is handled: that of the third rising edge of reg_clk after the one it is raised with. The clk phase of a
  // request is the time from the last rising edge of clk to the rising edge of reg_clk after which the request goes
  // up, as a fraction of the clk period. The step measures both clock periods from their edges and finds every edge
  // that it uses from them. Three reg_clk periods are 12.0 clk periods at 1.25 ns but 13.5 at 1.111 ns, so at 900 MHz
  // the edge at which the request is handled meets clk about half a period away from the one it is raised with.
  // Each pair first raises the tested read with the end of a reset, aimed to within OPEN_EDGE_AIM at one of
  // OPEN_EDGE_PAIRS phases spread evenly from OPEN_EDGE_FIRST_PHASE, so that the pairs include phases half a clk
  // period apart at any core period. It then raises the reference read from idle at the first reg_clk edge, after
  // OPEN_EDGE_SETTLE_EDGES edges of idle, whose clk phase is within OPEN_EDGE_PHASE_TOLERANCE of a clk period (2.5 ps
  // at 1.25 ns) of the phase at which the tested read is handled. The step fails if the aimed edge or the reference
  // edge does not come within OPEN_EDGE_SEARCH_EDGES edges of reg_clk; the bench's reg_clk edges come to within the
  // tolerance of any clk phase within 625 edges at 1.25 ns and within 280 at 1.111 ns.
  localparam int OPEN_EDGE_PAIRS = 4;
  localparam real OPEN_EDGE_FIRST_PHASE = 0.125;
  localparam real OPEN_EDGE_AIM = 0.05;
  localparam real OPEN_EDGE_PHASE_TOLERANCE = 0.002;
  localparam int OPEN_EDGE_SETTLE_EDGES = 8;
  localparam int OPEN_EDGE_SEARCH_EDGES = 2000;
  localparam int OPEN_EDGE_HANDLED = 3;

  // The clk phase of a time, from a rising edge of clk and the clk period
  function automatic real clk_phase(input realtime at, input realtime clk_edge, input realtime clk_period);
    real cycles;
    cycles = (at - clk_edge) / clk_period;
    return cycles - $floor(cycles);
  endfunction

  // The distance between two clk phases, either way round, as a fraction of the clk period
  function automatic real phase_distance(input real a, input real b);
    real difference;
    difference = a - b;
    difference = difference - $floor(difference);
    return difference > 0.5 ? 1.0 - difference : difference;
  endfunction

  // Waits for the first rising edge of reg_clk, after OPEN_EDGE_SETTLE_EDGES edges, such that the clk phase a time
  // ahead of it is within tolerance of phase; found is low if no such edge comes within OPEN_EDGE_SEARCH_EDGES edges.
  task automatic edge_at_phase(input real phase, input real tolerance, input realtime ahead, input realtime clk_edge,
                               input realtime clk_period, output bit found);
    found = 1'b0;
    for (int searched = 1; searched <= OPEN_EDGE_SEARCH_EDGES && !found; searched++) begin
      @(posedge reg_clk);
      found = searched > OPEN_EDGE_SETTLE_EDGES
              && phase_distance(clk_phase($realtime + ahead, clk_edge, clk_period), phase) <= tolerance;
    end
  endtask

  // reg_clk edges from a read request to its acknowledge. The task starts at a rising edge of reg_clk. From idle the
  // read is raised with that edge; after a reset, reg_rst_n falls just before the next edge and the read is raised
  // with the end of the reset, REG_RESET_CYCLES edges later. request_edge is the time of the edge it is raised with.
  task automatic timed_read(input bit after_reset, output int edges, output realtime request_edge);
    if (after_reset) begin
      #(2.0 * REG_HALF_NS - EDGE_LEAD_NS);
      reg_rst_n = 1'b0;
      repeat (REG_RESET_CYCLES) @(posedge reg_clk);
    end
    request_edge = $realtime;
    #(DRIVE_NS);
    reg_rst_n = 1'b1;
    reg_we = 1'b0;
    reg_addr = ADDR_DEADLINE;
    reg_req = 1'b1;
    edges = 0;
    do begin
      @(posedge reg_clk);
      #(DRIVE_NS);
      edges++;
    end while (reg_ack !== 1'b1 && edges < REG_TIMEOUT);
    reg_req = 1'b0;
    repeat (REG_TIMEOUT) begin
      if (reg_ack === 1'b0) break;
      @(posedge reg_clk);
      #(DRIVE_NS);
    end
  endtask

  // The port opens at a fixed edge after a register-port reset, three cycles after an idle request at the clk phase
  // at which it is handled would be taken. Each pair prints the phases of the tested request, of the edge at which it
  // is handled and of the reference read, and the edges that each read took.
  task automatic reg_reset_open_edge();
    realtime clk_edge;
    realtime clk_period;
    realtime reg_edge;
    realtime reg_period;
    realtime request_edge;
    real aim;
    real phase;
    real handled_phase;
    real reference_phase;
    int idle_edges;
    int reset_edges;
    bit found;
    @(posedge clk);
    clk_edge = $realtime;
    @(posedge clk);
    clk_period = $realtime - clk_edge;
    @(posedge reg_clk);
    reg_edge = $realtime;
    @(posedge reg_clk);
    reg_period = $realtime - reg_edge;
    $display("open edge: clk period %.3f ns, reg_clk period %.3f ns", clk_period, reg_period);
    for (int pair = 0; pair < OPEN_EDGE_PAIRS; pair++) begin
      // the tested read, started at an edge whose request edge comes at the aimed phase
      aim = OPEN_EDGE_FIRST_PHASE + real'(pair) / real'(OPEN_EDGE_PAIRS);
      edge_at_phase(aim, OPEN_EDGE_AIM, REG_RESET_CYCLES * reg_period, clk_edge, clk_period, found);
      if (!found) begin
        fail($sformatf("no reg_clk edge within %0d edges starts a read after a reset at clk phase %.3f",
                       OPEN_EDGE_SEARCH_EDGES, aim));
        continue;
      end
      timed_read(1, reset_edges, request_edge);
      phase = clk_phase(request_edge, clk_edge, clk_period);
      handled_phase = clk_phase(request_edge + OPEN_EDGE_HANDLED * reg_period, clk_edge, clk_period);
      // the reference read from idle, at the first edge with the phase at which the tested read is handled
      edge_at_phase(handled_phase, OPEN_EDGE_PHASE_TOLERANCE, 0.0, clk_edge, clk_period, found);
      if (!found) begin
        fail($sformatf("no reg_clk edge within %0d edges has the clk phase %.4f of the read after a reset",
                       OPEN_EDGE_SEARCH_EDGES, handled_phase));
        continue;
      end
      timed_read(0, idle_edges, request_edge);
      reference_phase = clk_phase(request_edge, clk_edge, clk_period);
      $display("open edge: read raised with the end of a register-port reset at clk phase %.4f, handled at %.4f, %s",
               phase, handled_phase, $sformatf("read from idle at %.4f: %0d edges from idle, %0d after the reset",
                                               reference_phase, idle_edges, reset_edges));
      if (reset_edges != idle_edges + 3) begin
        fail($sformatf("read raised with the end of a register-port reset at clk phase %.4f took %0d edges, %s %0d",
                       phase, reset_edges, "expected", idle_edges + 3));
      end
    end
  endtask

  // register-port reset at every cycle of an access
  task automatic run_reset_reg();
    logic [31:0] deadline;
    logic [31:0] value;
    bit completed;
    deadline = params[7] != 0 ? params[7] : 32'h0000_5A5A;
    reg_write(ADDR_DEADLINE, deadline);
    release_all();
    wait_cycles(200);
    reg_reset_during_commit(commit_access_after, deadline);
    for (int offset = 0; offset < 16; offset++) begin
      fork
        reg_access(offset % 2, ADDR_DEADLINE, deadline, value, completed);
        begin
          @(posedge reg_clk);
          while (reg_req !== 1'b1) @(posedge reg_clk);
          repeat (offset) @(posedge reg_clk);
          reg_reset_before_edge(1, deadline);
        end
      join
    end
    for (int offset = 0; offset < 8; offset++) begin
      reg_reset_pulse(offset, deadline);
    end
    reg_reset_open_edge();
    if (source_word[SAMPLES] == 0 || tone_symbol >= symbols) begin
      fail("register-port resets did not land in mid-traffic");
    end
    check_pass(symbols * 40000);
  endtask

  // both resets from random contents
  task automatic run_reset_both();
    for (int round = 0; round < 2; round++) begin
      int delay;
      release_all();
      reg_write(ADDR_CONTROL, next_random(SEQUENCE_RANDOM));
      reg_write(ADDR_DEADLINE, next_random(SEQUENCE_RANDOM));
      reg_write(ADDR_TWIDDLE_ADDR, next_random(SEQUENCE_RANDOM));
      reg_write(ADDR_TWIDDLE_DATA, next_random(SEQUENCE_RANDOM));
      delay = 1000 + next_random(SEQUENCE_RANDOM) % 14000;
      wait_cycles(delay);
      $display("both resets at cycle %0d", cycle);
      @(posedge clk);
      #(period_ns - EDGE_LEAD_NS);
      rst_n = 1'b0;
      reg_rst_n = 1'b0;
      fork
        repeat (REG_RESET_CYCLES) @(posedge reg_clk);
        repeat (CORE_RESET_CYCLES) @(posedge clk);
      join
      @(posedge clk);
      #(DRIVE_NS);
      rst_n = 1'b1;
      reg_rst_n = 1'b1;
      restart_epoch++;
      hold_all();
      first_access_after_core_reset();
      check_reset_values("after both resets");
    end
    release_all();
    check_pass(symbols * 40000);
  endtask

  localparam int HOLD_FROM_END = 26;
  localparam int HOLD_CYCLES = 24000;

  task automatic run_backpressure();
    for (int stream = 0; stream < STREAMS; stream++) begin
      gap_percent[stream] = 20;
    end
    tone_ready_percent = 60;
    run_free(symbols * 80000);

    // Tones held from the last beats of a tone frame until past the next FFT, so that the FFT's last
    // sample finds the FIFO full and must wait for room.
    check_flags_clear();
    hold_all();
    core_reset();
    for (int stream = 0; stream < STREAMS; stream++) begin
      gap_percent[stream] = 0;
    end
    tone_ready_percent = 100;
    release_all();
    while (tone_symbol < 1 || (tone_symbol == 1 && tone_position < N - HOLD_FROM_END)) @(negedge clk);
    tone_hold = 1;
    wait_cycles(HOLD_CYCLES);

    // IFFT frames never wait for tone room
    if (source_done[FIRST] != released[FIRST]) begin
      fail($sformatf("first-pass packets taken while tones were held: %0d of %0d", source_done[FIRST],
                     released[FIRST]));
    end
    tone_hold = 0;
    check_pass(symbols * 40000);
  endtask

  // core reset behind closed clock gates
  task automatic run_gate_freeze();
    release_all();
    stop_word[FIRST] = packet_length[FIRST][0] / 2;
    while (source_word[FIRST] < stop_word[FIRST]) @(negedge clk);
    wait_cycles(3000);
    $display("core reset with the engine frozen mid-frame at cycle %0d", cycle);
    hold_all();
    core_reset();
    release_all();
    while (tone_position < 100) @(negedge clk);
    tone_hold = 1;
    wait_cycles(3000);
    $display("core reset with the tone output held at cycle %0d", cycle);
    hold_all();
    core_reset();
    tone_hold = 0;
    release_all();
    check_pass(symbols * 40000);

    // The same freezes with test_mode high, where the open gate clocks the engine throughout and every
    // tone must still match.
    hold_all();
    core_reset();
    #(DRIVE_NS);
    test_mode = 1'b1;
    release_all();
    stop_word[FIRST] = packet_length[FIRST][0] / 2;
    while (source_word[FIRST] < stop_word[FIRST]) @(negedge clk);
    wait_cycles(3000);
    stop_word[FIRST] = MAX_BEATS;
    while (tone_position < 100) @(negedge clk);
    tone_hold = 1;
    wait_cycles(3000);
    tone_hold = 0;
    check_pass(symbols * 40000);
    #(DRIVE_NS);
    test_mode = 1'b0;
  endtask

  // Register map. The twiddle table is loaded upper half first, with an abandoned half-write that the
  // following TWIDDLE_ADDR write must discard.
  task automatic run_regs();
    logic [31:0] value;
    int extra;
    bit differ;
    check_reset_values("after reset");

    for (int address = 'h1C; address < 'h100; address += 4) begin
      reg_expect(address, '1, 0, "unmapped address");
    end
    for (int address = 'h1C; address < 'h100; address += 4) begin
      reg_write(address, '1);
    end
    reg_write(ADDR_CAPABILITY, '1);
    reg_write(ADDR_TONE_SYMBOLS, '1);
    reg_write(ADDR_FLAGS, '1);
    check_reset_values("after writes to read-only and unmapped addresses");
    reg_expect('h1C, '1, 0, "unmapped address after a write");
    reg_expect('hFC, '1, 0, "unmapped address after a write");

    // reserved bits read 0
    reg_write(ADDR_CONTROL, 0);
    reg_expect(ADDR_CONTROL, '1, 0, "CONTROL");
    reg_write(ADDR_CONTROL, '1);
    reg_expect(ADDR_CONTROL, '1, 1, "CONTROL");
    reg_write(ADDR_DEADLINE, 32'h000A_5A5A);
    reg_expect(ADDR_DEADLINE, '1, 32'h000A_5A5A, "DEADLINE");
    reg_write(ADDR_DEADLINE, '1);
    reg_expect(ADDR_DEADLINE, '1, DEADLINE_MASK, "DEADLINE");
    reg_expect(ADDR_DEADLINE | 8'h3, '1, DEADLINE_MASK, "DEADLINE at a byte address");
    reg_write(ADDR_DEADLINE | 8'h2, DEADLINE_RESET);
    reg_expect(ADDR_DEADLINE, '1, DEADLINE_RESET, "DEADLINE written at a byte address");
    reg_write(ADDR_CONTROL | 8'h1, CONTROL_RESET);
    reg_expect(ADDR_CONTROL | 8'h2, '1, 1, "CONTROL at a byte address");
    reg_write(ADDR_TWIDDLE_ADDR, 32'hFFFF_FF37);
    reg_expect(ADDR_TWIDDLE_ADDR, '1, 32'h37, "TWIDDLE_ADDR");
    reg_expect(ADDR_TWIDDLE_DATA, '1, 0, "TWIDDLE_DATA");

    load_twiddles(128, 128);
    reg_expect(ADDR_TWIDDLE_ADDR, '1, 0, "TWIDDLE_ADDR after word 255");
    reg_write(ADDR_TWIDDLE_DATA, 32'h7FFF_8000);
    reg_write(ADDR_TWIDDLE_ADDR, 0);
    reg_expect(ADDR_TWIDDLE_ADDR, '1, 0, "TWIDDLE_ADDR");
    for (int word = 0; word < 128; word++) begin
      reg_write(ADDR_TWIDDLE_DATA, twiddle[2 * word]);
      reg_write(ADDR_TWIDDLE_DATA, twiddle[2 * word + 1]);
      if (word == 0 || word == 126) begin
        reg_expect(ADDR_TWIDDLE_ADDR, '1, word + 1, "TWIDDLE_ADDR after a word");
      end
    end
    reg_expect(ADDR_TWIDDLE_ADDR, '1, 128, "TWIDDLE_ADDR after word 127");

    // Words are rewritten with their own values while symbols are in flight, which keeps the tones exact
    // although a transform may span the commit. The acks wait for the engine to stand idle.
    release_all();
    wait_cycles(2000);
    load_twiddles(200, 4);

    // long tap packet
    check_pass(symbols * 40000);
    extra = packet_count[TAPS];
    packet_offset[TAPS][extra] = packet_offset[TAPS][extra - 1] + packet_length[TAPS][extra - 1];
    packet_length[TAPS][extra] = TAPS_MAX + 1;
    packet_user[TAPS][extra] = 0;
    for (int beat = 0; beat <= TAPS_MAX; beat++) begin
      tap_beats[packet_offset[TAPS][extra] + beat] = beat;
    end
    packet_count[TAPS]++;
    released[TAPS] = packet_count[TAPS];
    allowed[TAPS] = packet_count[TAPS];
    wait_packets(TAPS, packet_count[TAPS], 2000);
    wait_cycles(100);
    reg_read(ADDR_FLAGS, value);
    if (value !== (params[5] | (1 << FLAG_TAP_LONG))) begin
      fail($sformatf("FLAGS %08h after a long tap packet", value));
    end
    check_flags_clear();

    // CONTROL[0] = 0 and a missing tap set must both leave the first symbol uncorrected, with equal tones.
    hold_all();
    core_reset();
    reg_write(ADDR_CONTROL, 0);
    tone_reference = CAPTURE;
    release_all();
    wait_tones(1, 40000);
    differ = 0;
    for (int position = 0; position < N; position++) begin
      differ |= captured[position] !== tone_words[position];
    end
    if (!differ) begin
      fail("the symbol was corrected with CONTROL[0] = 0");
    end
    hold_all();
    core_reset();
    tone_reference = FROM_CAPTURE;
    allowed[SAMPLES] = released[SAMPLES];
    allowed[FIRST] = released[FIRST];
    wait_tones(1, 40000);
    wait_cycles(300);
  endtask

  // watchdog
  longint watchdog_cycles;

  initial begin
    watchdog_cycles = 0;
    wait (watchdog_cycles != 0);
    while (cycle < watchdog_cycles) begin
      #(1000.0 * period_ns);
    end
    fail($sformatf("watchdog: test %s still running after %0d cycles", test, watchdog_cycles));
    $display("BENCH FAIL");
    $finish;
  end

  // sequence
  initial begin
    logic [31:0] value;
    int symbol_limit;

    errors = 0;
    cycle = 0;
    restart_epoch = 0;
    live_check = 0;
    out_of_reset = 0;
    core_low_edges = 0;
    reg_low_edges = 0;
    reg_high_edges = 0;
    tone_epoch = -1;
    tone_symbol = 0;
    tone_position = 0;
    tone_ready_percent = 100;
    tone_reference = FROM_MODEL;
    tone_hold = 0;
    held_valid = 0;
    macs = 0;
    flags_subset = 0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      source_valid[stream] = 0;
      source_data[stream] = 0;
      source_user[stream] = 0;
      source_last[stream] = 0;
      source_epoch[stream] = -1;
      source_packet[stream] = 0;
      source_beat[stream] = 0;
      source_word[stream] = 0;
      source_done[stream] = 0;
      allowed[stream] = 0;
      released[stream] = 0;
      earliest[stream] = 0;
      stop_word[stream] = MAX_BEATS;
      gap_percent[stream] = 0;
      packet_count[stream] = 0;
    end
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    m_tone_tready = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 0;
    reg_wdata = 0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 0;

    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    foreach (random_state[user]) begin
      random_state[user] = 32'h9E37_79B9 * (seed + 1) + 32'h85EB_CA6B * user;
      if (random_state[user] == 0) random_state[user] = 1;
    end
    if (!$value$plusargs("cases=%s", cases_dir)) begin
      cases_dir = "tests/cases";
    end
    case (test)
      "workload", "loop", "reset_core": case_name = "sustained";
      "live": case_name = "live";
      "order": case_name = "order";
      "errors": case_name = "errors";
      "deadline": case_name = "deadline";
      "backpressure": case_name = "long_only";
      "reset_reg", "reset_reg_commit", "reset_both", "gate_freeze", "regs": case_name = "first";
      default: begin
        case_name = "first";
        fail($sformatf("unknown test %s", test));
      end
    endcase
    void'($value$plusargs("case=%s", case_name));
    $display("test %s, case %s, clock %0.3f ns, seed %0d", test, case_name, period_ns, seed);

    load_case();
    symbols = packet_count[SAMPLES];
    if ($value$plusargs("symbols=%d", symbol_limit) && symbol_limit < symbols) begin
      symbols = symbol_limit;
      flags_subset = 1;
    end
    watchdog_cycles = 100000 + symbols * (test == "live" ? 40000 : 30000)
                      + (test inside {"reset_core", "gate_freeze", "order", "reset_both", "backpressure"}
                         ? symbols * 40000 + 80000 : 0)
                      + (test == "deadline" ? 200000 : 0);
    if (errors != 0) begin
      $display("BENCH FAIL");
      $finish;
    end

    // power-up reset of both domains
    fork
      repeat (CORE_RESET_CYCLES) @(posedge clk);
      repeat (REG_RESET_CYCLES) @(posedge reg_clk);
    join
    @(posedge clk);
    #(DRIVE_NS);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    restart_epoch++;
    wait_cycles(8);
    out_of_reset = 1;

    reg_read(ADDR_CAPABILITY, value);
    macs = value[3:0];
    $display("CAPABILITY %08h", value);
    if (value[31:4] !== 0 || macs < 2 || macs > 4) begin
      fail($sformatf("CAPABILITY %08h gives no MAC count from 2 to 4", value));
      macs = 2;
    end
    if (test == "regs") begin
      run_regs();
    end else begin
      load_twiddles(0, 256);
      program_case_registers();
      case (test)
        "workload": run_workload();
        "loop": run_loop();
        "live": run_live();
        "order": begin
          run_order(0);
          hold_all();
          core_reset();
          run_order(1);
        end
        "errors": begin
          scramble_user = 1;
          run_free(symbols * 40000);
        end
        "deadline": begin
          run_deadline();
          check_flags_clear();
          run_stall();
          run_lost_first(0, 1, 0);
          run_lost_first(2, 0, 1);
          run_lost_first(2, 1, 1);
        end
        "reset_core": run_reset_core();
        "reset_reg": run_reset_reg();
        "reset_reg_commit": begin
          commit_access_after = 1;
          run_reset_reg();
        end
        "reset_both": run_reset_both();
        "backpressure": run_backpressure();
        "gate_freeze": run_gate_freeze();
        default: ;
      endcase
    end
    check_flags_clear();

    $display("%s: %0d tone symbols, %0d cycles", test, tone_symbol, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
