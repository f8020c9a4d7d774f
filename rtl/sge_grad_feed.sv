module sge_grad_feed
  import sge_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 clear,

  input  logic                 gradient_write_valid,
  output logic                 gradient_write_ready,
  input  logic [127:0]         gradient_write_data,

  output logic [ROWS-1:0][7:0] gradient_window,
  output logic [2:0]           gradient_available,
  input  logic [2:0]           gradient_take,
  input  logic                 gradient_skip
);

  // read-out words, and the words held, in flight included, before refill goes first
  localparam int SLOTS = 4;
  localparam int RESERVE = 3;

  // A take of ROWS at byte offset 7 starts the next window at byte 7 + ROWS, so with
  // five rows the window reaches byte 16, in the third head word.
  localparam int WINDOW_WORDS = (2 * ROWS + 14) / 8;
  localparam int BYTE_INDEX_BITS = $clog2(8 * WINDOW_WORDS);

  // beat buffer
  logic [127:0] beat_data;
  logic         beat_valid;
  logic         beat_half;
  logic         beat_accept;
  logic         beat_clock;

  // ring pointers in words
  logic [8:0] write_pointer;
  logic [8:0] read_pointer;
  logic [8:0] ring_used;
  logic       ring_full;
  logic       ring_unread;

  // port arbitration
  logic [2:0] words_held;
  logic       can_read;
  logic       can_write;
  logic       do_write;
  logic       do_read;

  // port registers
  logic        port_enable;
  logic        port_write;
  logic [7:0]  port_address;
  logic [63:0] port_data;
  logic        port_read;
  logic        port_clock;
  logic        read_return;
  logic [63:0] ram_data;

  // read-out words
  logic [SLOTS-1:0][63:0] slot_word;
  logic [SLOTS-1:0]       slot_load;
  logic [SLOTS-1:0]       slot_clock;
  logic [1:0]             slot_head;
  logic [1:0]             slot_tail;
  logic [2:0]             slot_count;
  logic [2:0]             byte_offset;
  logic                   head_odd;
  logic [1:0]             drop_count;
  logic [1:0]             skip_words;
  logic                   dropping;
  logic                   drop_now;
  logic [2:0]             advance;
  logic [ROWS:0]          pop_after;
  logic                   pop;

  // next window
  logic [8*WINDOW_WORDS-1:0][7:0] head_bytes;
  logic [2*ROWS-1:0][7:0]         ahead;
  logic [5:0]                     present;
  logic [ROWS:0][2:0]             available_after;
  logic [ROWS-1:0][7:0]           window_next;
  logic [2:0]                     available_next;

  // beat buffer
  assign gradient_write_ready = ~beat_valid;
  assign beat_accept = gradient_write_valid & ~beat_valid;

  always_ff @(posedge clk) begin
    if (clear) begin
      beat_valid <= 1'b0;
      beat_half <= 1'b0;
    end else begin
      beat_valid <= beat_accept | (beat_valid & ~(do_write & beat_half));
      beat_half <= beat_half ^ do_write;
    end
  end

  sge_clock_gate u_beat_gate (
    .clk_in      (clk),
    .enable      (beat_accept | clear),
    .test_enable (scan_en),
    .clk_out     (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_data <= gradient_write_data;
  end

  // ring occupancy
  assign ring_used = write_pointer - read_pointer;
  assign ring_full = ring_used[8];
  assign ring_unread = (write_pointer != read_pointer);

  // refill first while the read-out holds enough words, else read
  assign words_held = slot_count + {2'b00, port_read} + {2'b00, read_return};
  assign can_read = ring_unread & (words_held < 3'(SLOTS));
  assign can_write = beat_valid & ~ring_full;
  assign do_write = can_write & ((words_held >= 3'(RESERVE)) | ~can_read);
  assign do_read = can_read & ~do_write;

  always_ff @(posedge clk) begin
    if (clear) begin
      write_pointer <= '0;
      read_pointer <= '0;
      port_enable <= 1'b0;
      port_write <= 1'b0;
      read_return <= 1'b0;
    end else begin
      if (do_write) begin
        write_pointer <= write_pointer + 9'd1;
      end
      if (do_read) begin
        read_pointer <= read_pointer + 9'd1;
      end
      port_enable <= do_write | do_read;
      port_write <= do_write;
      read_return <= port_read;
    end
  end

  always_ff @(posedge clk) begin
    port_address <= do_write ? write_pointer[7:0] : read_pointer[7:0];
  end

  sge_clock_gate u_port_gate (
    .clk_in      (clk),
    .enable      (do_write | clear),
    .test_enable (scan_en),
    .clk_out     (port_clock)
  );

  always_ff @(posedge port_clock) begin
    port_data <= beat_half ? beat_data[127:64] : beat_data[63:0];
  end

  assign port_read = port_enable & ~port_write;

  sge_sram_1rw #(
    .BITS (64)
  ) u_ram_grad (
    .clk        (clk),
    .enable     (port_enable),
    .write      (port_write),
    .address    (port_address),
    .write_data (port_data),
    .read_data  (ram_data)
  );

  // read-out words
  assign slot_tail = slot_head + slot_count[1:0];

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    assign slot_load[slot] = read_return & (slot_tail == 2'(slot));

    sge_clock_gate u_gate (
      .clk_in      (clk),
      .enable      (slot_load[slot] | clear),
      .test_enable (scan_en),
      .clk_out     (slot_clock[slot])
    );

    logic [63:0] word;

    always_ff @(posedge slot_clock[slot]) begin
      word <= ram_data;
    end

    assign slot_word[slot] = word;
  end

  // padding skip to the next beat boundary, one word per cycle
  assign skip_words = ((byte_offset == 3'd0) & ~head_odd) ? 2'd0 : (head_odd ? 2'd1 : 2'd2);
  assign dropping = (drop_count != 2'd0);
  assign drop_now = dropping & (slot_count != 3'd0);
  assign advance = byte_offset + gradient_take;

  // head word used up, for each take
  always_comb begin
    pop_after[0] = 1'b0;
    for (int take = 1; take <= ROWS; take++) begin
      pop_after[take] = byte_offset >= 3'(8 - take);
    end
  end

  always_comb begin
    pop = drop_now;
    for (int take = 1; take <= ROWS; take++) begin
      if (gradient_take == 3'(take)) begin
        pop = drop_now | pop_after[take];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      slot_head <= '0;
      slot_count <= '0;
      byte_offset <= '0;
      head_odd <= 1'b0;
      drop_count <= '0;
    end else begin
      if (pop) begin
        slot_head <= slot_head + 2'd1;
      end
      if (read_return & ~pop) begin
        slot_count <= slot_count + 3'd1;
      end else if (pop & ~read_return) begin
        slot_count <= slot_count - 3'd1;
      end
      byte_offset <= drop_now ? 3'd0 : advance;
      head_odd <= head_odd ^ pop;
      if (dropping) begin
        drop_count <= drop_count - {1'b0, drop_now};
      end else if (gradient_skip) begin
        drop_count <= skip_words;
      end
    end
  end

  // next window from the head words
  always_comb begin
    for (int word = 0; word < WINDOW_WORDS; word++) begin
      head_bytes[8*word +: 8] = slot_word[2'(slot_head + 2'(word))];
    end
  end

  assign present = {slot_count, 3'b000} - {3'b000, byte_offset};

  always_comb begin
    for (int index = 0; index < 2 * ROWS; index++) begin
      ahead[index] = head_bytes[BYTE_INDEX_BITS'(byte_offset) + BYTE_INDEX_BITS'(index)];
    end
    for (int take = 0; take <= ROWS; take++) begin
      if (present >= 6'(take + ROWS)) begin
        available_after[take] = 3'(ROWS);
      end else begin
        available_after[take] = 3'(present - 6'(take));
      end
    end
    window_next = ahead[ROWS-1:0];
    available_next = available_after[0];
    for (int take = 1; take <= ROWS; take++) begin
      if (gradient_take == 3'(take)) begin
        for (int entry = 0; entry < ROWS; entry++) begin
          window_next[entry] = ahead[take+entry];
        end
        available_next = available_after[take];
      end
    end
  end

  always_ff @(posedge clk) begin
    gradient_window <= window_next;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      gradient_available <= '0;
    end else if (gradient_skip | dropping) begin
      gradient_available <= '0;
    end else begin
      gradient_available <= available_next;
    end
  end

  // checks
  take_within_available : assert property (@(posedge clk) disable iff (clear !== 1'b0)
    gradient_take <= gradient_available);

  ring_bound : assert property (@(posedge clk) disable iff (clear !== 1'b0)
    ring_used <= 9'd256);

  slot_bound : assert property (@(posedge clk) disable iff (clear !== 1'b0)
    words_held <= 3'(SLOTS));

  written_before_read : assert property (@(posedge clk) disable iff (clear !== 1'b0)
    do_read |-> ring_unread);

  skip_without_take : assert property (@(posedge clk) disable iff (clear !== 1'b0)
    gradient_skip |-> (gradient_take == 3'd0));

  // every byte handed to a granted row comes from a loaded word at its place in the ring
  logic [SLOTS-1:0] slot_loaded;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_loaded
    assign slot_loaded[slot] = {1'b0, 2'(2'(slot) - slot_head)} < slot_count;
  end

  for (genvar entry = 0; entry < ROWS; entry++) begin : g_window_check
    logic [BYTE_INDEX_BITS-1:0] byte_index;
    logic [1:0]                 source_slot;
    logic [7:0]                 source_byte;

    assign byte_index = BYTE_INDEX_BITS'(byte_offset) + BYTE_INDEX_BITS'(entry);
    assign source_slot = slot_head + 2'(byte_index[BYTE_INDEX_BITS-1:3]);
    assign source_byte = slot_word[source_slot][8 * byte_index[2:0] +: 8];

    window_byte_loaded : assert property (@(posedge clk) disable iff (clear !== 1'b0)
      (gradient_take > 3'(entry)) |-> slot_loaded[source_slot] && (gradient_window[entry] == source_byte));
  end

endmodule
