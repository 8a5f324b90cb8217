// ============================================================================
// dcf_cfg.sv
// Configuration packets, frame registers and status packets
// ============================================================================

module dcf_cfg (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                cfg_in_valid,
  output logic                cfg_in_ready,
  input  logic [15:0]         cfg_in_data,

  output logic                cfg_out_valid,
  input  logic                cfg_out_ready,
  output logic [15:0]         cfg_out_data,

  input  logic                p1_accept,
  output dcf_pkg::frame_cfg_t frame_cfg,
  output logic [7:0]          p1_threshold,

  input  logic                fifo_overflow_a,
  input  logic                fifo_overflow_b,
  input  logic                p1_found_a,
  input  logic                p1_found_b,
  input  logic                branch_missing,
  input  logic                fft_overrun,
  input  logic                void_symbol,
  input  logic                tag_missing,
  input  logic                tag_overflow,
  input  logic [15:0]         offset_a,
  input  logic [15:0]         offset_b
);

  import dcf_pkg::*;

  // ==========================================================================
  // Codes
  // ==========================================================================

  localparam logic [3:0] OP_WRITE     = 4'h1;
  localparam logic [3:0] OP_READ      = 4'h2;
  localparam logic [3:0] OP_READ_DATA = 4'h8;
  localparam logic [3:0] OP_EVENT     = 4'h9;

  localparam logic [3:0] ADDR_MODE            = 4'h0;
  localparam logic [3:0] ADDR_SYMBOLS         = 4'h1;
  localparam logic [3:0] ADDR_THRESHOLD       = 4'h2;
  localparam logic [3:0] ADDR_APPLIED_MODE    = 4'h3;
  localparam logic [3:0] ADDR_APPLIED_SYMBOLS = 4'h4;
  localparam logic [3:0] ADDR_STATUS          = 4'h5;
  localparam logic [3:0] ADDR_OFFSET_A        = 4'h6;
  localparam logic [3:0] ADDR_OFFSET_B        = 4'h7;

  localparam logic [1:0]  DEFAULT_FFT_SIZE  = FFT_8K;
  localparam logic [2:0]  DEFAULT_GUARD     = GI_1_8;
  localparam logic [2:0]  DEFAULT_PILOT     = 3'd1;
  localparam logic [11:0] DEFAULT_SYMBOLS   = 12'd60;
  localparam logic [7:0]  DEFAULT_THRESHOLD = 8'd96;

  localparam int EV_P1_FOUND_A      = 0;
  localparam int EV_P1_FOUND_B      = 1;
  localparam int EV_P1_ACCEPT       = 2;
  localparam int EV_CFG_APPLIED     = 3;
  localparam int EV_BRANCH_MISSING  = 4;
  localparam int EV_VOID_SYMBOL     = 5;
  localparam int EV_TAG_MISSING     = 6;
  localparam int EV_FIFO_OVERFLOW_A = 7;
  localparam int EV_FIFO_OVERFLOW_B = 8;
  localparam int EV_FFT_OVERRUN     = 9;
  localparam int EV_TAG_OVERFLOW    = 10;
  localparam int EV_CFG_REFUSED     = 11;
  localparam int EV_BAD_PACKET      = 12;
  localparam int EVENTS             = 13;

  localparam logic [1:0] PACKET_IDLE   = 2'd0;
  localparam logic [1:0] PACKET_HEADER = 2'd1;
  localparam logic [1:0] PACKET_DATA   = 2'd2;

  // ==========================================================================
  // Input capture
  // ==========================================================================

  // Valid and data are captured raw, and the word counts only if ready was
  // high at the same edge, so no logic stands between the pins and the flops.
  logic        word_valid;
  logic [15:0] word_data;
  logic        word_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_data  <= '0;
      word_ready <= 1'b0;
    end else begin
      word_valid <= cfg_in_valid;
      word_data  <= cfg_in_data;
      word_ready <= cfg_in_ready;
    end
  end

  // ==========================================================================
  // Word decode
  // ==========================================================================

  logic       expect_data;
  logic [3:0] write_address;

  logic       word_taken;
  logic [3:0] word_opcode;
  logic [3:0] word_address;
  logic       header_taken;
  logic       data_taken;
  logic       write_header;
  logic       read_header;
  logic       readable;
  logic       header_bad;

  assign word_taken   = word_valid & word_ready;
  assign word_opcode  = word_data[15:12];
  assign word_address = word_data[11:8];
  assign header_taken = word_taken & ~expect_data;
  assign data_taken   = word_taken & expect_data;
  assign write_header = header_taken & (word_opcode == OP_WRITE);
  assign readable     = (word_address <= ADDR_OFFSET_B);
  assign read_header  = header_taken & (word_opcode == OP_READ);
  assign header_bad   = header_taken & ~write_header & ~(read_header & readable);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_data   <= 1'b0;
      write_address <= '0;
    end else if (write_header) begin
      expect_data   <= 1'b1;
      write_address <= word_address;
    end else if (data_taken) begin
      expect_data   <= 1'b0;
    end
  end

  // ==========================================================================
  // Register writes
  // ==========================================================================

  logic [1:0] data_fft_size;
  logic [2:0] data_guard;
  logic [2:0] data_pilot;
  logic       guard_served;
  logic       symbols_legal;

  assign data_fft_size   = word_data[1:0];
  assign data_guard      = word_data[6:4];
  assign data_pilot      = word_data[10:8];
  assign symbols_legal   = (word_data[11:0] != 12'd0) & (word_data[11:0] <= MAX_DATA_SYMBOLS);

  // served guard intervals by FFT size
  always_comb begin
    case (data_fft_size)
      FFT_1K:  guard_served = (data_guard == GI_1_16) | (data_guard == GI_1_8) |
                              (data_guard == GI_1_4);
      FFT_2K,
      FFT_4K:  guard_served = (data_guard == GI_1_32) | (data_guard == GI_1_16) |
                              (data_guard == GI_1_8) | (data_guard == GI_1_4);
      default: guard_served = (data_guard != 3'd7);
    endcase
  end

  logic       write_mode;
  logic       write_symbols;
  logic       write_threshold;
  logic       write_refused;
  logic       write_bad;

  assign write_mode      = data_taken & (write_address == ADDR_MODE) & guard_served;
  assign write_symbols   = data_taken & (write_address == ADDR_SYMBOLS) & symbols_legal;
  assign write_threshold = data_taken & (write_address == ADDR_THRESHOLD);
  assign write_refused   = data_taken & (((write_address == ADDR_MODE) & ~guard_served) |
                                         ((write_address == ADDR_SYMBOLS) & ~symbols_legal));
  assign write_bad       = data_taken & (write_address > ADDR_THRESHOLD);

  logic [1:0]  pending_fft_size;
  logic [2:0]  pending_guard;
  logic [2:0]  pending_pilot;
  logic [11:0] pending_symbols;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_fft_size <= DEFAULT_FFT_SIZE;
      pending_guard    <= DEFAULT_GUARD;
      pending_pilot    <= DEFAULT_PILOT;
    end else if (write_mode) begin
      pending_fft_size <= data_fft_size;
      pending_guard    <= data_guard;
      pending_pilot    <= data_pilot;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_symbols <= DEFAULT_SYMBOLS;
    end else if (write_symbols) begin
      pending_symbols <= word_data[11:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_threshold <= DEFAULT_THRESHOLD;
    end else if (write_threshold) begin
      p1_threshold <= word_data[7:0];
    end
  end

  // ==========================================================================
  // Apply at an accepted P1
  // ==========================================================================

  logic update_waiting;
  logic apply;

  assign update_waiting = (pending_fft_size != frame_cfg.fft_size) |
                          (pending_guard    != frame_cfg.guard) |
                          (pending_pilot    != frame_cfg.pilot) |
                          (pending_symbols  != frame_cfg.data_symbols);
  assign apply          = p1_accept & update_waiting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_cfg.fft_size     <= DEFAULT_FFT_SIZE;
      frame_cfg.guard        <= DEFAULT_GUARD;
      frame_cfg.pilot        <= DEFAULT_PILOT;
      frame_cfg.data_symbols <= DEFAULT_SYMBOLS;
      frame_cfg.generation   <= 1'b0;
    end else if (apply) begin
      frame_cfg.fft_size     <= pending_fft_size;
      frame_cfg.guard        <= pending_guard;
      frame_cfg.pilot        <= pending_pilot;
      frame_cfg.data_symbols <= pending_symbols;
      frame_cfg.generation   <= ~frame_cfg.generation;
    end
  end

  // ==========================================================================
  // Read values
  // ==========================================================================

  logic [15:0] read_value;

  always_comb begin
    read_value = '0;
    case (word_address)
      ADDR_MODE: begin
        read_value[1:0]  = pending_fft_size;
        read_value[6:4]  = pending_guard;
        read_value[10:8] = pending_pilot;
      end
      ADDR_SYMBOLS: begin
        read_value[11:0] = pending_symbols;
      end
      ADDR_THRESHOLD: begin
        read_value[7:0] = p1_threshold;
      end
      ADDR_APPLIED_MODE: begin
        read_value[1:0]  = frame_cfg.fft_size;
        read_value[6:4]  = frame_cfg.guard;
        read_value[10:8] = frame_cfg.pilot;
        read_value[15]   = frame_cfg.generation;
      end
      ADDR_APPLIED_SYMBOLS: begin
        read_value[11:0] = frame_cfg.data_symbols;
      end
      ADDR_OFFSET_A: begin
        read_value = offset_a;
      end
      ADDR_OFFSET_B: begin
        read_value = offset_b;
      end
      default: begin
        read_value[EV_FIFO_OVERFLOW_A] = fifo_overflow_a & readable;
        read_value[EV_FIFO_OVERFLOW_B] = fifo_overflow_b & readable;
        read_value[EV_FFT_OVERRUN]     = fft_overrun & readable;
        read_value[EV_TAG_OVERFLOW]    = tag_overflow & readable;
        read_value[15]                 = update_waiting & readable;
      end
    endcase
  end

  // ==========================================================================
  // Status events
  // ==========================================================================

  logic [3:0]        level_seen;
  logic [EVENTS-1:0] new_events;
  logic [EVENTS-1:0] events;
  logic              take_event;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_seen <= '0;
    end else begin
      level_seen <= {tag_overflow, fft_overrun, fifo_overflow_b, fifo_overflow_a};
    end
  end

  always_comb begin
    new_events                     = '0;
    new_events[EV_P1_FOUND_A]      = p1_found_a;
    new_events[EV_P1_FOUND_B]      = p1_found_b;
    new_events[EV_P1_ACCEPT]       = p1_accept;
    new_events[EV_CFG_APPLIED]     = apply;
    new_events[EV_BRANCH_MISSING]  = branch_missing;
    new_events[EV_VOID_SYMBOL]     = void_symbol;
    new_events[EV_TAG_MISSING]     = tag_missing;
    new_events[EV_FIFO_OVERFLOW_A] = fifo_overflow_a & ~level_seen[0];
    new_events[EV_FIFO_OVERFLOW_B] = fifo_overflow_b & ~level_seen[1];
    new_events[EV_FFT_OVERRUN]     = fft_overrun & ~level_seen[2];
    new_events[EV_TAG_OVERFLOW]    = tag_overflow & ~level_seen[3];
    new_events[EV_CFG_REFUSED]     = write_refused;
    new_events[EV_BAD_PACKET]      = header_bad | write_bad;
  end

  // An event that arrives in the cycle its flags are sent stays for the next
  // packet, so no event is lost.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events <= '0;
    end else if (take_event) begin
      events <= new_events;
    end else begin
      events <= events | new_events;
    end
  end

  // ==========================================================================
  // Read queue
  // ==========================================================================

  // Two entries cover the word being decoded and the one captured behind it,
  // because cfg_in_ready is set one edge before the words it admits are seen.
  logic [1:0]  queue_count;
  logic [3:0]  queue_address [2];
  logic [15:0] queue_value [2];
  logic        take_read;
  logic [1:0]  queue_count_next;

  always_comb begin
    queue_count_next = queue_count;
    if (read_header & ~take_read) begin
      queue_count_next = queue_count + 2'd1;
    end else if (take_read & ~read_header) begin
      queue_count_next = queue_count - 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_address[0] <= '0;
      queue_value[0]   <= '0;
    end else if (read_header & ((queue_count == 2'd0) | ((queue_count == 2'd1) & take_read))) begin
      queue_address[0] <= word_address;
      queue_value[0]   <= read_value;
    end else if (take_read) begin
      queue_address[0] <= queue_address[1];
      queue_value[0]   <= queue_value[1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_address[1] <= '0;
      queue_value[1]   <= '0;
    end else if (read_header & (queue_count != 2'd0) & ~((queue_count == 2'd1) & take_read)) begin
      queue_address[1] <= word_address;
      queue_value[1]   <= read_value;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_in_ready <= 1'b0;
    end else begin
      cfg_in_ready <= (queue_count_next == 2'd0);
    end
  end

  // ==========================================================================
  // Packet builder
  // ==========================================================================

  logic [1:0]  packet_state;
  logic [3:0]  packet_opcode;
  logic [3:0]  packet_address;
  logic [15:0] packet_data;
  logic        last_event;

  logic        skid_valid;
  logic [15:0] skid_data;

  logic        up_valid;
  logic [15:0] up_data;
  logic        push;
  logic        load;
  logic        read_waiting;
  logic        event_waiting;

  assign up_valid      = (packet_state != PACKET_IDLE);
  assign up_data       = (packet_state == PACKET_HEADER) ?
                         {packet_opcode, packet_address, 8'h00} : packet_data;
  assign push          = up_valid & ~skid_valid;
  assign load          = (packet_state == PACKET_IDLE) | ((packet_state == PACKET_DATA) & push);
  assign read_waiting  = (queue_count != 2'd0);
  assign event_waiting = |events;

  // Read responses and event packets take turns when both wait, so neither
  // kind can hold the other off.
  assign take_read  = load & read_waiting & (~event_waiting | last_event);
  assign take_event = load & event_waiting & ~take_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_state   <= PACKET_IDLE;
      packet_opcode  <= OP_READ_DATA;
      packet_address <= '0;
      packet_data    <= '0;
      last_event     <= 1'b1;
    end else if (take_read) begin
      packet_state   <= PACKET_HEADER;
      packet_opcode  <= OP_READ_DATA;
      packet_address <= queue_address[0];
      packet_data    <= queue_value[0];
      last_event     <= 1'b0;
    end else if (take_event) begin
      packet_state   <= PACKET_HEADER;
      packet_opcode  <= OP_EVENT;
      packet_address <= '0;
      packet_data    <= {{(16 - EVENTS){1'b0}}, events};
      last_event     <= 1'b1;
    end else if (push) begin
      packet_state   <= (packet_state == PACKET_HEADER) ? PACKET_DATA : PACKET_IDLE;
    end
  end

  // ==========================================================================
  // Skid and output registers
  // ==========================================================================

  // The output word loads through its own clock gate, so cfg_out_ready
  // drives that gate's enable and the 2:1 choices of the two flags, three
  // inputs instead of 18 multiplexer selects. The port budget leaves this
  // path only 2.72 ns.
  logic ready_valid;
  logic wait_valid;
  logic wait_skid;
  logic word_load;
  logic word_clock;

  assign ready_valid = skid_valid | push;
  assign wait_valid  = cfg_out_valid | ready_valid;
  assign wait_skid   = cfg_out_valid & ready_valid;
  assign word_load   = (cfg_out_ready | ~cfg_out_valid) & ready_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_out_valid <= 1'b0;
      skid_valid    <= 1'b0;
    end else begin
      cfg_out_valid <= cfg_out_ready ? ready_valid : wait_valid;
      skid_valid    <= cfg_out_ready ? 1'b0 : wait_skid;
    end
  end

  dcf_clock_gate u_word_gate (
    .clk     (clk),
    .enable  (word_load),
    .scan_en (scan_en),
    .gclk    (word_clock)
  );

  always_ff @(posedge word_clock or negedge rst_n) begin
    if (!rst_n) begin
      cfg_out_data <= '0;
    end else if (skid_valid) begin
      cfg_out_data <= skid_data;
    end else begin
      cfg_out_data <= up_data;
    end
  end

  // The skid word loads at every push, since a push always finds the skid
  // entry empty. Ready then stays off its enable.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_data <= '0;
    end else if (push) begin
      skid_data <= up_data;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // read queue never overruns
  always_ff @(posedge clk) begin
    if (rst_n & read_header) assert (~((queue_count == 2'd2) & ~take_read));
  end

endmodule
