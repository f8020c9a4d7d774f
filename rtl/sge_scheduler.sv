module sge_scheduler
  import sge_pkg::*;
(
  input  logic                               clk,
  input  logic                               scan_en,
  input  logic                               clear,

  input  logic [ROWS-1:0][POSITION_BITS-1:0] window_position,
  input  logic [ROWS-1:0]                    window_valid,
  input  logic                               window_end,
  output logic [2:0]                         window_take,
  output logic                               window_take_end,

  input  logic [ROWS-1:0][7:0]               gradient_window,
  input  logic [2:0]                         gradient_available,
  output logic [2:0]                         gradient_take,
  output logic                               gradient_skip,

  output logic [BANKS-1:0]                   bank_read,
  output logic [BANKS-1:0][7:0]              bank_read_address,
  output logic [ROWS-1:0][1:0]               word_select,
  output logic [ROWS-1:0][2:0]               byte_shift,
  output logic [ROWS-1:0]                    mac_valid,
  output logic [ROWS-1:0][7:0]               mac_gradient,
  output logic                               mac_marker,

  input  logic                               writeback_release,
  output logic [2:0]                         issue_count,
  output logic                               pass_issued
);

  // two halves of ROWS slots, so that a full window is queued in the cycle that a full front is granted
  // slot r of either half always feeds row r, and the head pointer's row is the row rotation
  localparam int SLOTS = 2 * ROWS;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int INDEX_BITS = $clog2(ROWS + 1);
  localparam int DEPTH = 5;

  // position queue, pointers as a half and a row
  logic [SLOTS-1:0][POSITION_BITS-1:0] slot_position;
  logic [SLOTS-1:0][ROWS-1:1]          slot_near;
  logic                                head_half;
  logic [INDEX_BITS-1:0]               head_row;
  logic                                tail_half;
  logic [INDEX_BITS-1:0]               tail_row;
  logic                                head_half_next;
  logic [INDEX_BITS-1:0]               head_row_next;
  logic                                tail_half_next;
  logic [INDEX_BITS-1:0]               tail_row_next;
  logic [SLOTS-1:0]                    filled;
  logic [SLOTS:0]                      count_is;
  logic [ROWS-1:0]                     front_valid;
  logic [ROWS-1:1]                     front_near;
  logic [ROWS-1:0]                     room;
  logic [ROWS-1:1][9:0]                recent_word;

  // word distance checks
  logic [ROWS-1:0][9:0]          window_word;
  logic [ROWS-1:0][ROWS-1:0]     window_near;
  logic [ROWS-1:1][ROWS-1:0]     recent_near;

  // take from the compressor
  logic [ROWS-1:0]               take_mask;
  logic [ROWS:0]                 take_is;
  logic [2:0]                    take_count;
  logic [SLOTS-1:0]              filled_taken;

  // grant
  logic [ROWS-1:0]               available;
  logic [ROWS-1:0]               allowed;
  logic [ROWS-1:0]               grant;
  logic [2:0]                    grant_count;
  logic [ROWS:0]                 grant_is;
  logic                          marker;
  logic                          busy;

  // next front
  logic [ROWS:0][ROWS-1:1]       stream_near;
  logic [ROWS:0][9:0]            stream_word;
  logic [9:0]                    front_word;
  logic [9:0]                    front_word_next;
  logic [SLOTS-1:0][1:0]         stream_bank;
  logic [ROWS-1:0][1:0]          front_bank;
  logic [ROWS-1:0][1:0]          front_bank_next;
  logic [ROWS-1:1]               front_near_next;
  logic [SLOTS-1:0]              filled_next;
  logic [SLOTS-1:0]              slot_append;
  logic [SLOTS-1:0][INDEX_BITS-1:0] slot_append_index;

  // banks
  logic [7:0]                         base_address;
  logic [7:0]                         base_address_next;
  logic [ROWS-1:0][BANKS-1:0]         bank_need;
  logic [BANKS-1:0]                   bank_read_next;
  logic [BANKS-1:0][7:0]              bank_address_next;

  // rows
  logic [ROWS-1:0][INDEX_BITS-1:0]    row_index;
  logic [ROWS-1:0][POSITION_BITS-1:0] row_position;
  logic [ROWS-1:0]                    row_valid;
  logic [ROWS-1:0][7:0]               row_gradient;

  // delay line
  logic [DEPTH:1][ROWS-1:0]      stage_valid;
  logic [DEPTH:1]                stage_marker;
  logic [DEPTH:1][ROWS-1:0][7:0] stage_gradient;
  logic [3:1][ROWS-1:0][1:0]     stage_word;
  logic [4:1][ROWS-1:0][2:0]     stage_shift;
  logic [DEPTH:1]                stage_clock;
  logic [DEPTH:1]                stage_enable;

  // queue in order for the checks
  logic [SLOTS-1:0][POSITION_BITS-1:0] queue_position;
  logic [ROWS-1:0][POSITION_BITS-1:0]  front_position;
  logic [SLOTS-1:0]                    slot_filled;
  logic [POSITION_BITS-1:0]            granted_last;

  // pointer some places on, its row kept below ROWS
  // no caller moves it by more than the queue length, so two wraps are enough
  function automatic logic [INDEX_BITS:0] pointer_after(input logic half, input logic [INDEX_BITS-1:0] row,
                                                        input int unsigned places);
    logic        upper;
    int unsigned column;
    upper = half;
    column = int'(row) + places;
    for (int wrap = 0; wrap < 2; wrap++) begin
      if (column >= ROWS) begin
        column = column - ROWS;
        upper = ~upper;
      end
    end
    return {upper, INDEX_BITS'(column)};
  endfunction

  // slot of the entry some places after a pointer
  function automatic logic [SLOT_BITS-1:0] slot_at(input logic half, input logic [INDEX_BITS-1:0] row,
                                                    input int unsigned places);
    logic                  upper;
    logic [INDEX_BITS-1:0] column;
    {upper, column} = pointer_after(half, row, places);
    return upper ? SLOT_BITS'(column) + SLOT_BITS'(ROWS) : SLOT_BITS'(column);
  endfunction

  // high_word - low_word below 3, split at the bank bits so that no borrow runs through the word
  function automatic logic words_near(input logic [9:0] low_word, input logic [9:0] high_word);
    logic       same_group;
    logic       next_group;
    logic [1:0] low_bank;
    logic [1:0] high_bank;
    logic       same_near;
    logic       next_near;
    same_group = (high_word[9:2] == low_word[9:2]);
    next_group = (high_word[9:2] == 8'(low_word[9:2] + 8'd1));
    low_bank = low_word[1:0];
    high_bank = high_word[1:0];
    same_near = (high_bank >= low_bank) & ~((high_bank == 2'd3) & (low_bank == 2'd0));
    next_near = (low_bank[1] & (high_bank == 2'd0)) | ((low_bank == 2'd3) & (high_bank == 2'd1));
    return (same_group & same_near) | (next_group & next_near);
  endfunction

  // distance checks from registers only
  always_comb begin
    for (int entry = 0; entry < ROWS; entry++) begin
      window_word[entry] = window_position[entry][POSITION_BITS-1:3];
    end
    window_near = '0;
    for (int low = 0; low < ROWS; low++) begin
      for (int high = low + 1; high < ROWS; high++) begin
        window_near[low][high] = words_near(window_word[low], window_word[high]);
      end
    end
    recent_near = '0;
    for (int back = 1; back < ROWS; back++) begin
      for (int entry = 0; entry < ROWS - back; entry++) begin
        recent_near[back][entry] = words_near(recent_word[back], window_word[entry]);
      end
    end
  end

  // queue fill as a thermometer code
  assign front_valid = filled[ROWS-1:0];
  assign count_is = {1'b0, filled} ^ {filled, 1'b1};

  for (genvar entry = 0; entry < ROWS; entry++) begin : g_room
    assign room[entry] = ~filled[SLOTS-1-entry];
  end

  // take as much of the window as the queue has room for
  assign take_mask = window_valid & room;

  always_comb begin
    take_is[0] = ~take_mask[0];
    for (int size = 1; size < ROWS; size++) begin
      take_is[size] = take_mask[size-1] & ~take_mask[size];
    end
    take_is[ROWS] = take_mask[ROWS-1];
    take_count = '0;
    for (int size = 1; size <= ROWS; size++) begin
      take_count = take_count | (take_is[size] ? 3'(size) : 3'd0);
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      filled_taken[slot] = 1'b0;
      for (int size = 0; size <= ROWS; size++) begin
        if (slot < size) begin
          filled_taken[slot] = filled_taken[slot] | take_is[size];
        end else begin
          filled_taken[slot] = filled_taken[slot] | (take_is[size] & filled[slot-size]);
        end
      end
    end
  end

  // grant: longest prefix that fits four words and has gradients
  always_comb begin
    for (int entry = 0; entry < ROWS; entry++) begin
      available[entry] = gradient_available > 3'(entry);
    end
  end

  assign allowed = front_valid & available & {front_near, 1'b1};

  for (genvar entry = 0; entry < ROWS; entry++) begin : g_grant
    assign grant[entry] = &allowed[entry:0];
  end

  always_comb begin
    grant_is[0] = ~grant[0];
    for (int size = 1; size < ROWS; size++) begin
      grant_is[size] = grant[size-1] & ~grant[size];
    end
    grant_is[ROWS] = grant[ROWS-1];
    grant_count = '0;
    for (int size = 1; size <= ROWS; size++) begin
      grant_count = grant_count | (grant_is[size] ? 3'(size) : 3'd0);
    end
  end

  assign marker = ~busy & ~front_valid[0] & (window_valid == '0) & window_end;

  assign window_take = take_count;
  assign window_take_end = marker;
  assign gradient_take = grant_count;
  assign gradient_skip = marker;

  // distance flags of each possible next front entry
  // the fill count is one-hot, so its cases are ORed in parallel rather than chained
  always_comb begin
    for (int step = 0; step <= ROWS; step++) begin
      logic [ROWS-1:1] held_near;
      logic [ROWS-1:1] update_hit;
      logic [ROWS-1:1] update_near;
      logic [ROWS-1:1] taken_near;
      held_near = slot_near[slot_at(head_half, head_row, step)];
      update_hit = '0;
      update_near = '0;
      for (int back = 1; back < ROWS; back++) begin
        for (int gap = back; gap < ROWS; gap++) begin
          update_hit[gap] = update_hit[gap] | (count_is[step+back] & take_mask[gap-back]);
          update_near[gap] = update_near[gap] | (count_is[step+back] & take_mask[gap-back] & recent_near[back][gap-back]);
        end
      end
      taken_near = '0;
      for (int entry = 0; (entry <= step) && (entry < ROWS); entry++) begin
        for (int gap = 1; gap < ROWS - entry; gap++) begin
          taken_near[gap] = taken_near[gap] |
            (count_is[step-entry] & take_mask[entry] & take_mask[entry+gap] & window_near[entry][entry+gap]);
        end
      end
      stream_near[step] = filled[step] ? ((held_near & ~update_hit) | update_near) : taken_near;
    end
  end

  // word of each possible next front entry
  always_comb begin
    for (int step = 0; step <= ROWS; step++) begin
      logic [9:0] taken_word;
      taken_word = '0;
      for (int entry = 0; (entry <= step) && (entry < ROWS); entry++) begin
        taken_word = taken_word | (count_is[step-entry] ? window_word[entry] : '0);
      end
      stream_word[step] = filled[step] ? slot_position[slot_at(head_half, head_row, step)][POSITION_BITS-1:3] : taken_word;
    end
  end

  // low word bank of the entries that can reach the front
  always_comb begin
    for (int step = 0; step < SLOTS; step++) begin
      logic [1:0] taken_bank;
      taken_bank = '0;
      for (int entry = 0; (entry <= step) && (entry < ROWS); entry++) begin
        taken_bank = taken_bank | (count_is[step-entry] ? window_position[entry][4:3] : 2'd0);
      end
      stream_bank[step] = filled[step] ? slot_position[slot_at(head_half, head_row, step)][4:3] : taken_bank;
    end
  end

  always_comb begin
    front_near_next = '0;
    front_word_next = '0;
    front_bank_next = '0;
    for (int size = 0; size <= ROWS; size++) begin
      front_near_next = front_near_next | (grant_is[size] ? stream_near[size] : '0);
      front_word_next = front_word_next | (grant_is[size] ? stream_word[size] : '0);
      for (int entry = 0; entry < ROWS; entry++) begin
        front_bank_next[entry] = front_bank_next[entry] | (grant_is[size] ? stream_bank[size+entry] : 2'd0);
      end
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      filled_next[slot] = 1'b0;
      for (int size = 0; size <= ROWS; size++) begin
        if (slot + size < SLOTS) begin
          filled_next[slot] = filled_next[slot] | (grant_is[size] & filled_taken[slot+size]);
        end
      end
    end
  end

  // pointers after each grant and take size, so that the grant only selects
  always_comb begin
    {head_half_next, head_row_next} = '0;
    {tail_half_next, tail_row_next} = '0;
    for (int size = 0; size <= ROWS; size++) begin
      {head_half_next, head_row_next} = {head_half_next, head_row_next} |
        (grant_is[size] ? pointer_after(head_half, head_row, size) : '0);
      {tail_half_next, tail_row_next} = {tail_half_next, tail_row_next} |
        (take_is[size] ? pointer_after(tail_half, tail_row, size) : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      head_half <= 1'b0;
      head_row <= '0;
      tail_half <= 1'b0;
      tail_row <= '0;
      filled <= '0;
      front_near <= '0;
    end else begin
      head_half <= head_half_next;
      head_row <= head_row_next;
      tail_half <= tail_half_next;
      tail_row <= tail_row_next;
      filled <= filled_next;
      front_near <= front_near_next;
    end
  end

  // queue storage
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_append[slot] = 1'b0;
      slot_append_index[slot] = '0;
      for (int entry = 0; entry < ROWS; entry++) begin
        if ((slot_at(tail_half, tail_row, entry) == SLOT_BITS'(slot)) & take_mask[entry]) begin
          slot_append[slot] = 1'b1;
          slot_append_index[slot] = INDEX_BITS'(entry);
        end
      end
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    always_ff @(posedge clk) begin
      if (slot_append[slot]) begin
        slot_position[slot] <= window_position[slot_append_index[slot]];
      end
    end

    always_ff @(posedge clk) begin
      if (slot_append[slot]) begin
        for (int gap = 1; gap < ROWS; gap++) begin
          slot_near[slot][gap] <= 1'b0;
          for (int entry = 0; entry < ROWS - gap; entry++) begin
            if (slot_append_index[slot] == INDEX_BITS'(entry)) begin
              slot_near[slot][gap] <= take_mask[entry+gap] & window_near[entry][entry+gap];
            end
          end
        end
      end else begin
        for (int back = 1; back < ROWS; back++) begin
          if (slot_at(tail_half, tail_row, SLOTS - back) == SLOT_BITS'(slot)) begin
            for (int gap = back; gap < ROWS; gap++) begin
              if (take_mask[gap-back]) begin
                slot_near[slot][gap] <= recent_near[back][gap-back];
              end
            end
          end
        end
      end
    end
  end

  // words of the last appended entries
  always_ff @(posedge clk) begin
    for (int back = 1; back < ROWS; back++) begin
      for (int size = 1; size <= ROWS; size++) begin
        if (take_count == 3'(size)) begin
          if (back <= size) begin
            recent_word[back] <= window_word[size-back];
          end else begin
            recent_word[back] <= recent_word[back-size];
          end
        end
      end
    end
  end

  // bank addresses from the front entry
  always_ff @(posedge clk) begin
    front_word <= front_word_next;
    front_bank <= front_bank_next;
  end

  assign base_address = front_word[9:2];
  assign base_address_next = base_address + 8'd1;

  always_comb begin
    for (int entry = 0; entry < ROWS; entry++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        bank_need[entry][bank] = (front_bank[entry] == 2'(bank)) | (2'(front_bank[entry] + 2'd1) == 2'(bank));
      end
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_read_next[bank] = 1'b0;
      for (int entry = 0; entry < ROWS; entry++) begin
        bank_read_next[bank] = bank_read_next[bank] | (grant[entry] & bank_need[entry][bank]);
      end
      bank_address_next[bank] = (2'(bank) < front_word[1:0]) ? base_address_next : base_address;
    end
  end

  // rows in rotating order from head_row, each reading its own slot in the half that holds its entry
  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      if (INDEX_BITS'(row) >= head_row) begin
        row_index[row] = INDEX_BITS'(row) - head_row;
        row_position[row] = slot_position[head_half ? row + ROWS : row];
      end else begin
        row_index[row] = INDEX_BITS'(row + ROWS - int'(head_row));
        row_position[row] = slot_position[head_half ? row : row + ROWS];
      end
      row_valid[row] = 1'b0;
      row_gradient[row] = gradient_window[0];
      for (int entry = 0; entry < ROWS; entry++) begin
        if (row_index[row] == INDEX_BITS'(entry)) begin
          row_valid[row] = grant[entry];
          row_gradient[row] = gradient_window[entry];
        end
      end
    end
  end

  // issue registers
  always_ff @(posedge clk) begin
    if (clear) begin
      bank_read <= '0;
      issue_count <= '0;
      pass_issued <= 1'b0;
      busy <= 1'b0;
      stage_valid <= '0;
      stage_marker <= '0;
    end else begin
      bank_read <= bank_read_next;
      issue_count <= grant_count;
      pass_issued <= marker;
      busy <= marker | (busy & ~writeback_release);
      stage_valid[1] <= row_valid;
      stage_marker[1] <= marker;
      for (int stage = 2; stage <= DEPTH; stage++) begin
        stage_valid[stage] <= stage_valid[stage-1];
        stage_marker[stage] <= stage_marker[stage-1];
      end
    end
  end

  // delay line data, clocked only behind a valid entry
  assign stage_enable[1] = grant[0] | clear;

  for (genvar stage = 2; stage <= DEPTH; stage++) begin : g_stage_enable
    assign stage_enable[stage] = (|stage_valid[stage-1]) | clear;
  end

  for (genvar stage = 1; stage <= DEPTH; stage++) begin : g_stage_gate
    sge_clock_gate u_gate (
      .clk_in      (clk),
      .enable      (stage_enable[stage]),
      .test_enable (scan_en),
      .clk_out     (stage_clock[stage])
    );
  end

  for (genvar stage = 1; stage <= DEPTH; stage++) begin : g_stage
    logic [ROWS-1:0][7:0] gradient;

    if (stage == 1) begin : g_first
      logic [ROWS-1:0][1:0] word;
      logic [ROWS-1:0][2:0] shift;

      always_ff @(posedge stage_clock[stage]) begin
        bank_read_address <= bank_address_next;
        gradient <= row_gradient;
        for (int row = 0; row < ROWS; row++) begin
          word[row] <= row_position[row][4:3];
          shift[row] <= row_position[row][2:0];
        end
      end

      assign stage_word[stage] = word;
      assign stage_shift[stage] = shift;
    end else begin : g_later
      always_ff @(posedge stage_clock[stage]) begin
        gradient <= stage_gradient[stage-1];
      end

      if (stage <= 3) begin : g_word
        logic [ROWS-1:0][1:0] word;

        always_ff @(posedge stage_clock[stage]) begin
          word <= stage_word[stage-1];
        end

        assign stage_word[stage] = word;
      end

      if (stage <= 4) begin : g_shift
        logic [ROWS-1:0][2:0] shift;

        always_ff @(posedge stage_clock[stage]) begin
          shift <= stage_shift[stage-1];
        end

        assign stage_shift[stage] = shift;
      end
    end

    assign stage_gradient[stage] = gradient;
  end

  assign word_select = stage_word[3];
  assign byte_shift = stage_shift[4];
  assign mac_valid = stage_valid[DEPTH];
  assign mac_gradient = stage_gradient[DEPTH];
  assign mac_marker = stage_marker[DEPTH];

  // checks
  always_comb begin
    slot_filled = '0;
    for (int place = 0; place < SLOTS; place++) begin
      queue_position[place] = slot_position[slot_at(head_half, head_row, place)];
      slot_filled[slot_at(head_half, head_row, place)] = filled[place];
    end
    front_position = queue_position[ROWS-1:0];
    granted_last = queue_position[0];
    for (int size = 2; size <= ROWS; size++) begin
      if (grant_is[size]) begin
        granted_last = queue_position[size-1];
      end
    end
  end

  window_thermometer : assert property (@(posedge clk) disable iff (clear !== 1'b0)
    (window_valid & (window_valid + 1'b1)) == '0);

  no_marker_while_busy : assert property (@(posedge clk) disable iff (clear !== 1'b0)
    !(marker && busy));

  gradient_for_every_position : assert property (@(posedge clk) disable iff (clear !== 1'b0)
    grant_count <= gradient_available);

  grant_within_rows : assert property (@(posedge clk) disable iff (clear !== 1'b0)
    grant_count <= 3'(ROWS));

  marker_alone : assert property (@(posedge clk) disable iff (clear !== 1'b0)
    marker |-> (grant_count == 3'd0) && (take_count == 3'd0));

  // queue pointers, fill and room
  pointers_in_range : assert property (@(posedge clk) disable iff (clear !== 1'b0)
    (head_row < INDEX_BITS'(ROWS)) && (tail_row < INDEX_BITS'(ROWS)));

  queue_thermometer : assert property (@(posedge clk) disable iff (clear !== 1'b0)
    (filled & (filled + 1'b1)) == '0);

  queue_count : assert property (@(posedge clk) disable iff (clear !== 1'b0)
    {tail_half, tail_row} == pointer_after(head_half, head_row, $countones(filled)));

  take_within_room : assert property (@(posedge clk) disable iff (clear !== 1'b0)
    $countones(filled) + int'(take_count) <= SLOTS);

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot_check
    no_overwrite : assert property (@(posedge clk) disable iff (clear !== 1'b0)
      slot_append[slot] |-> !slot_filled[slot]);

    append_index_in_range : assert property (@(posedge clk) disable iff (clear !== 1'b0)
      slot_append[slot] |-> slot_append_index[slot] < INDEX_BITS'(ROWS));
  end

  // queue order: entries held, appended and issued in ascending position
  for (genvar place = 1; place < SLOTS; place++) begin : g_queue_order
    queue_ascending : assert property (@(posedge clk) disable iff (clear !== 1'b0)
      filled[place] |-> queue_position[place-1] < queue_position[place]);
  end

  append_ascending : assert property (@(posedge clk) disable iff (clear !== 1'b0)
    (take_mask[0] && filled[0]) |-> window_position[0] > slot_position[slot_at(tail_half, tail_row, SLOTS - 1)]);

  issue_ascending : assert property (@(posedge clk) disable iff (clear !== 1'b0)
    (grant_count != 3'd0) |=> !front_valid[0] || (front_position[0] > $past(granted_last)));

  // row rotation
  rows_rotate : assert property (@(posedge clk) disable iff (clear !== 1'b0)
    $countones(row_valid) == int'(grant_count));

  // the antecedent leaves out the clear cycle, since the disable term reads the current clear, which has fallen by the next edge
  rotation_continues : assert property (@(posedge clk) disable iff (clear !== 1'b0)
    !clear |=> int'(head_row) == (int'($past(head_row)) + int'($past(grant_count))) % ROWS);

  for (genvar row = 0; row < ROWS; row++) begin : g_row_check
    row_index_in_range : assert property (@(posedge clk) disable iff (clear !== 1'b0)
      row_index[row] < INDEX_BITS'(ROWS));
  end

  for (genvar entry = 0; entry < ROWS; entry++) begin : g_rotation_check
    logic [INDEX_BITS-1:0] entry_row;

    assign entry_row = INDEX_BITS'(pointer_after(head_half, head_row, entry));

    entry_to_row : assert property (@(posedge clk) disable iff (clear !== 1'b0)
      (row_valid[entry_row] == grant[entry]) &&
      (grant[entry] -> (row_position[entry_row] == front_position[entry]) &&
                       (row_gradient[entry_row] == gradient_window[entry])));
  end

  for (genvar entry = 0; entry < ROWS; entry++) begin : g_bank_check
    logic [9:0] low_word;
    logic [9:0] high_word;

    assign low_word = front_position[entry][POSITION_BITS-1:3];
    assign high_word = low_word + 10'd1;

    one_address_per_bank : assert property (@(posedge clk) disable iff (clear !== 1'b0)
      grant[entry] |->
        bank_read_next[low_word[1:0]] && (bank_address_next[low_word[1:0]] == low_word[9:2]) &&
        bank_read_next[high_word[1:0]] && (bank_address_next[high_word[1:0]] == high_word[9:2]));
  end

endmodule
