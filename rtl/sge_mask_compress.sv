module sge_mask_compress
  import sge_pkg::*;
(
  input  logic                               clk,
  input  logic                               scan_en,
  input  logic                               clear,

  input  logic                               mask_write,
  input  logic                               mask_write_bank,
  input  logic [7:0]                         mask_write_address,
  input  logic [31:0]                        mask_write_data,
  input  logic                               mask_loaded,
  input  logic                               mask_loaded_bank,
  output logic [1:0]                         mask_bank_free,

  output logic [ROWS-1:0][POSITION_BITS-1:0] window_position,
  output logic [ROWS-1:0]                    window_valid,
  output logic                               window_end,
  input  logic [2:0]                         window_take,
  input  logic                               window_take_end
);

  localparam int FIFO_DEPTH = 4;

  // bank flags and read sequencer
  logic [1:0]       bank_full;
  logic             read_active;
  logic             read_bank;
  logic [7:0]       read_word;
  logic             read_start;
  logic             read_start_bank;
  logic             read_now;
  logic             read_last;
  logic             read_pending;
  logic             read_pending_bank;

  // mask banks
  logic [1:0]       bank_enable;
  logic [1:0]       bank_write;
  logic [1:0][7:0]  bank_address;
  logic [1:0][31:0] bank_data;

  // word fifo
  logic [FIFO_DEPTH-1:0][31:0] fifo_word;
  logic [FIFO_DEPTH-1:0]       fifo_load;
  logic [FIFO_DEPTH-1:0]       fifo_clock;
  logic [1:0]                  fifo_write_pointer;
  logic [1:0]                  fifo_read_pointer;
  logic [2:0]                  fifo_count;
  logic                        fifo_room;
  logic                        fifo_empty;
  logic                        fifo_pop;
  logic [31:0]                 head_word;

  // half splitter
  logic       split_high;
  logic [7:0] split_word;
  logic       head_last;
  logic       low_set;
  logic       high_needed;
  logic       emit_low;
  logic       emit_high;
  logic       emit;
  logic       split_step;

  // half stage
  logic        half_valid;
  logic [15:0] half_bits;
  logic [8:0]  half_index;
  logic        half_last;
  logic        half_ready;

  // byte lists
  logic [3:0][2:0]      nibble_count;
  logic [3:0][3:0][1:0] nibble_offset;
  logic [1:0][3:0]      byte_count;
  logic [1:0][7:0][2:0] byte_offset;
  logic                 pair_valid;
  logic [1:0][3:0]      pair_count;
  logic [1:0][7:0][2:0] pair_offset;
  logic [8:0]           pair_index;
  logic                 pair_last;
  logic                 pair_ready;
  logic                 pair_clock;

  // half lists
  logic [4:0]       merged_count;
  logic [15:0][3:0] merged_offset;
  logic             list_valid;
  logic [4:0]       list_count;
  logic [15:0][3:0] list_offset;
  logic [8:0]       list_index;
  logic             list_last;
  logic             list_ready;
  logic             list_clock;

  // next half
  logic             next_valid;
  logic [4:0]       next_count;
  logic [15:0][3:0] next_offset;
  logic [8:0]       next_index;
  logic             next_last;
  logic             next_ready;
  logic             next_clock;

  // current half
  logic             current_valid;
  logic [4:0]       current_pointer;
  logic [4:0]       current_remaining;
  logic [15:0][3:0] current_offset;
  logic [8:0]       current_index;
  logic             current_last;
  logic             current_clock;

  // window
  logic [2:0]                         window_count;
  logic                               pass_done;
  logic [2:0]                         kept;
  logic [4:0]                         current_left;
  logic                               span;
  logic [4:0]                         next_left;
  logic [5:0]                         supply_total;
  logic [2:0]                         supply;
  logic [ROWS:0][2:0]                 fill_after;
  logic [ROWS:0]                      done_after;
  logic [ROWS:0]                      end_after;
  logic [ROWS:0][4:0]                 pointer_after;
  logic [ROWS:0][4:0]                 remaining_after;
  logic [ROWS:0][2:0]                 count_after;
  logic                               current_done;
  logic                               pass_end;
  logic [4:0]                         current_pointer_next;
  logic [4:0]                         current_remaining_next;
  logic [ROWS-1:0][POSITION_BITS-1:0] stream;
  logic [ROWS-1:0][POSITION_BITS-1:0] window_next;
  logic [2:0]                         window_count_next;

  // bank flags
  assign read_start = ~read_active & (bank_full != 2'b00);
  assign read_start_bank = (bank_full == 2'b11) ? ~read_bank : bank_full[1];
  assign read_now = read_active & fifo_room;
  assign read_last = read_now & (read_word == 8'd255);

  always_ff @(posedge clk) begin
    if (clear) begin
      read_active <= 1'b0;
      read_bank <= 1'b1;
      read_word <= '0;
    end else if (read_start) begin
      read_active <= 1'b1;
      read_bank <= read_start_bank;
      read_word <= '0;
    end else if (read_now) begin
      read_active <= ~read_last;
      read_word <= read_word + 8'd1;
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank_flag
    always_ff @(posedge clk) begin
      if (clear) begin
        bank_full[bank] <= 1'b0;
      end else if (mask_loaded & (mask_loaded_bank == 1'(bank))) begin
        bank_full[bank] <= 1'b1;
      end else if (read_last & (read_bank == 1'(bank))) begin
        bank_full[bank] <= 1'b0;
      end
    end
  end

  assign mask_bank_free = ~bank_full;

  always_ff @(posedge clk) begin
    if (clear) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_now;
    end
  end

  always_ff @(posedge clk) begin
    read_pending_bank <= read_bank;
  end

  // mask banks
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank_port
    assign bank_write[bank] = mask_write & (mask_write_bank == 1'(bank));
    assign bank_enable[bank] = bank_write[bank] | (read_now & (read_bank == 1'(bank)));
    assign bank_address[bank] = bank_write[bank] ? mask_write_address : read_word;
  end

  sge_sram_1rw #(
    .BITS (32)
  ) u_ram_mask_0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (mask_write_data),
    .read_data  (bank_data[0])
  );

  sge_sram_1rw #(
    .BITS (32)
  ) u_ram_mask_1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (mask_write_data),
    .read_data  (bank_data[1])
  );

  // word fifo
  assign fifo_room = (fifo_count + {2'b00, read_pending}) < 3'(FIFO_DEPTH);
  assign fifo_empty = (fifo_count == 3'd0);

  always_ff @(posedge clk) begin
    if (clear) begin
      fifo_write_pointer <= '0;
      fifo_read_pointer <= '0;
      fifo_count <= '0;
    end else begin
      if (read_pending) begin
        fifo_write_pointer <= fifo_write_pointer + 2'd1;
      end
      if (fifo_pop) begin
        fifo_read_pointer <= fifo_read_pointer + 2'd1;
      end
      if (read_pending & ~fifo_pop) begin
        fifo_count <= fifo_count + 3'd1;
      end else if (fifo_pop & ~read_pending) begin
        fifo_count <= fifo_count - 3'd1;
      end
    end
  end

  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_fifo
    assign fifo_load[entry] = read_pending & (fifo_write_pointer == 2'(entry));

    sge_clock_gate u_gate (
      .clk_in      (clk),
      .enable      (fifo_load[entry] | clear),
      .test_enable (scan_en),
      .clk_out     (fifo_clock[entry])
    );

    logic [31:0] word;

    always_ff @(posedge fifo_clock[entry]) begin
      word <= read_pending_bank ? bank_data[1] : bank_data[0];
    end

    assign fifo_word[entry] = word;
  end

  assign head_word = fifo_word[fifo_read_pointer];

  // half splitter, zero halves skipped except the end of a mask
  assign head_last = (split_word == 8'd255);
  assign low_set = |head_word[15:0];
  assign high_needed = (|head_word[31:16]) | head_last;
  assign emit_low = ~split_high & low_set;
  assign emit_high = (split_high | ~low_set) & high_needed;
  assign emit = ~fifo_empty & (emit_low | emit_high);
  assign split_step = ~fifo_empty & (~(emit_low | emit_high) | half_ready);
  assign fifo_pop = split_step & ~(emit_low & high_needed);

  always_ff @(posedge clk) begin
    if (clear) begin
      split_high <= 1'b0;
      split_word <= '0;
    end else begin
      if (split_step) begin
        split_high <= emit_low & high_needed;
      end
      if (fifo_pop) begin
        split_word <= split_word + 8'd1;
      end
    end
  end

  // half stage
  assign half_ready = ~half_valid | pair_ready;

  always_ff @(posedge clk) begin
    if (clear) begin
      half_valid <= 1'b0;
    end else if (half_ready) begin
      half_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (half_ready & emit) begin
      half_bits <= emit_low ? head_word[15:0] : head_word[31:16];
      half_index <= {split_word, ~emit_low};
      half_last <= ~emit_low & head_last;
    end
  end

  // nibble lists
  always_comb begin
    for (int nibble = 0; nibble < 4; nibble++) begin
      nibble_count[nibble] = '0;
      nibble_offset[nibble] = '0;
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        if (half_bits[4*nibble+bit_index]) begin
          nibble_offset[nibble][nibble_count[nibble][1:0]] = 2'(bit_index);
          nibble_count[nibble] = nibble_count[nibble] + 3'd1;
        end
      end
    end
  end

  // byte lists
  always_comb begin
    for (int half_byte = 0; half_byte < 2; half_byte++) begin
      byte_count[half_byte] = {1'b0, nibble_count[2*half_byte]} + {1'b0, nibble_count[2*half_byte+1]};
      for (int unsigned slot = 0; slot < 8; slot++) begin
        byte_offset[half_byte][slot] = '0;
        for (int unsigned low = 0; low <= 4; low++) begin
          if (nibble_count[2*half_byte] == 3'(low)) begin
            if (slot < low) begin
              byte_offset[half_byte][slot] = {1'b0, nibble_offset[2*half_byte][2'(slot)]};
            end else if (slot - low < 4) begin
              byte_offset[half_byte][slot] = {1'b1, nibble_offset[2*half_byte+1][2'(slot+4-low)]};
            end
          end
        end
      end
    end
  end

  assign pair_ready = ~pair_valid | list_ready;

  always_ff @(posedge clk) begin
    if (clear) begin
      pair_valid <= 1'b0;
    end else if (pair_ready) begin
      pair_valid <= half_valid;
    end
  end

  sge_clock_gate u_pair_gate (
    .clk_in      (clk),
    .enable      ((pair_ready & half_valid) | clear),
    .test_enable (scan_en),
    .clk_out     (pair_clock)
  );

  always_ff @(posedge pair_clock) begin
    pair_count <= byte_count;
    pair_offset <= byte_offset;
    pair_index <= half_index;
    pair_last <= half_last;
  end

  // half lists
  always_comb begin
    merged_count = {1'b0, pair_count[0]} + {1'b0, pair_count[1]};
    for (int unsigned slot = 0; slot < 16; slot++) begin
      merged_offset[slot] = '0;
      for (int unsigned low = 0; low <= 8; low++) begin
        if (pair_count[0] == 4'(low)) begin
          if (slot < low) begin
            merged_offset[slot] = {1'b0, pair_offset[0][3'(slot)]};
          end else if (slot - low < 8) begin
            merged_offset[slot] = {1'b1, pair_offset[1][3'(slot+8-low)]};
          end
        end
      end
    end
  end

  assign list_ready = ~list_valid | next_ready;

  always_ff @(posedge clk) begin
    if (clear) begin
      list_valid <= 1'b0;
    end else if (list_ready) begin
      list_valid <= pair_valid;
    end
  end

  sge_clock_gate u_list_gate (
    .clk_in      (clk),
    .enable      ((list_ready & pair_valid) | clear),
    .test_enable (scan_en),
    .clk_out     (list_clock)
  );

  always_ff @(posedge list_clock) begin
    list_count <= merged_count;
    list_offset <= merged_offset;
    list_index <= pair_index;
    list_last <= pair_last;
  end

  // window refill from the current and next half
  assign kept = window_count - window_take;
  assign current_left = current_valid ? current_remaining : 5'd0;
  assign span = next_valid & ~(current_valid & current_last);
  assign next_left = span ? next_count : 5'd0;
  assign supply_total = {1'b0, current_left} + {1'b0, next_left};
  assign supply = (supply_total > 6'(ROWS)) ? 3'(ROWS) : supply_total[2:0];

  // next state for each take, so that the take only selects
  always_comb begin
    for (int take = 0; take <= ROWS; take++) begin
      logic [2:0] need;
      logic [4:0] from_next;
      need = pass_done ? 3'd0 : 3'(ROWS) - window_count + 3'(take);
      fill_after[take] = (need < supply) ? need : supply;
      from_next = ({2'b00, fill_after[take]} > current_left) ? {2'b00, fill_after[take]} - current_left : 5'd0;
      done_after[take] = ~pass_done & (~current_valid | ({2'b00, fill_after[take]} >= current_left));
      end_after[take] = ~pass_done & current_valid & current_last & ({2'b00, fill_after[take]} >= current_left);
      count_after[take] = window_count - 3'(take) + fill_after[take];
      if (done_after[take]) begin
        pointer_after[take] = from_next;
        remaining_after[take] = next_count - from_next;
      end else begin
        pointer_after[take] = current_pointer + {2'b00, fill_after[take]};
        remaining_after[take] = current_remaining - {2'b00, fill_after[take]};
      end
    end
  end

  always_comb begin
    current_done = done_after[0];
    pass_end = end_after[0];
    current_pointer_next = pointer_after[0];
    current_remaining_next = remaining_after[0];
    window_count_next = count_after[0];
    for (int take = 1; take <= ROWS; take++) begin
      if (window_take == 3'(take)) begin
        current_done = done_after[take];
        pass_end = end_after[take];
        current_pointer_next = pointer_after[take];
        current_remaining_next = remaining_after[take];
        window_count_next = count_after[take];
      end
    end
  end

  always_comb begin
    for (int unsigned slot = 0; slot < ROWS; slot++) begin
      stream[slot] = {next_index, next_offset[4'(slot)]};
      for (int unsigned left = 0; left <= slot; left++) begin
        if (current_left == 5'(left)) begin
          stream[slot] = {next_index, next_offset[4'(slot+16-left)]};
        end
      end
      if (current_left > 5'(slot)) begin
        stream[slot] = {current_index, current_offset[4'(current_pointer + 5'(slot))]};
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < ROWS; slot++) begin
      window_next[slot] = stream[0];
      for (int left = 0; left <= slot; left++) begin
        if (kept == 3'(left)) begin
          window_next[slot] = stream[slot-left];
        end
      end
      for (int take = 0; take < ROWS - slot; take++) begin
        if ((kept > 3'(slot)) & (window_take == 3'(take))) begin
          window_next[slot] = window_position[slot+take];
        end
      end
    end
  end


  always_ff @(posedge clk) begin
    window_position <= window_next;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      window_count <= '0;
      window_valid <= '0;
      pass_done <= 1'b0;
    end else begin
      window_count <= window_count_next;
      for (int slot = 0; slot < ROWS; slot++) begin
        window_valid[slot] <= window_count_next > 3'(slot);
      end
      pass_done <= pass_end | (pass_done & ~window_take_end);
    end
  end

  assign window_end = pass_done;

  // next half
  assign next_ready = ~next_valid | current_done;

  always_ff @(posedge clk) begin
    if (clear) begin
      next_valid <= 1'b0;
    end else if (next_ready) begin
      next_valid <= list_valid;
    end
  end

  sge_clock_gate u_next_gate (
    .clk_in      (clk),
    .enable      ((next_ready & list_valid) | clear),
    .test_enable (scan_en),
    .clk_out     (next_clock)
  );

  always_ff @(posedge next_clock) begin
    next_count <= list_count;
    next_offset <= list_offset;
    next_index <= list_index;
    next_last <= list_last;
  end

  // current half
  always_ff @(posedge clk) begin
    if (clear) begin
      current_valid <= 1'b0;
    end else begin
      if (current_done) begin
        current_valid <= next_valid;
      end
      current_pointer <= current_pointer_next;
      current_remaining <= current_remaining_next;
    end
  end

  sge_clock_gate u_current_gate (
    .clk_in      (clk),
    .enable      ((current_done & next_valid) | clear),
    .test_enable (scan_en),
    .clk_out     (current_clock)
  );

  always_ff @(posedge current_clock) begin
    current_offset <= next_offset;
    current_index <= next_index;
    current_last <= next_last;
  end

  // checks
  window_thermometer : assert property (@(posedge clk) disable iff (clear !== 1'b0)
    (window_valid & (window_valid + 1'b1)) == '0);

  window_count_bound : assert property (@(posedge clk) disable iff (clear !== 1'b0)
    window_count <= 3'(ROWS));

  window_take_bound : assert property (@(posedge clk) disable iff (clear !== 1'b0)
    window_take <= window_count);

  for (genvar slot = 1; slot < ROWS; slot++) begin : g_order
    window_ascending : assert property (@(posedge clk) disable iff (clear !== 1'b0)
      window_valid[slot] |-> window_position[slot-1] < window_position[slot]);
  end

  take_end_empty : assert property (@(posedge clk) disable iff (clear !== 1'b0)
    window_take_end |-> (window_count == 3'd0) && pass_done && (window_take == 3'd0));

  mask_write_to_free_bank : assert property (@(posedge clk) disable iff (clear !== 1'b0)
    mask_write |-> !bank_full[mask_write_bank]);

  mask_bank_single_access : assert property (@(posedge clk) disable iff (clear !== 1'b0)
    !(bank_write[0] && read_now && !read_bank) && !(bank_write[1] && read_now && read_bank));

  fifo_bound : assert property (@(posedge clk) disable iff (clear !== 1'b0)
    fifo_count + {2'b00, read_pending} <= 3'(FIFO_DEPTH));

endmodule
