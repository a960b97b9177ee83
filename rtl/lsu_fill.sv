// ----------------------------------------------------------------------
// lsu_fill.sv  Fill, evict, miss table and tag updates
// ----------------------------------------------------------------------

module lsu_fill
  import lsu_pkg::*;
(
  input  logic                         clk,
  input  logic                         core_reset,
  input  logic                         scan_en,

  // Fill port
  input  logic                         fill_valid,
  output logic                         fill_ready,
  input  logic                         fill_evict,
  input  logic [SET_BITS-1:0]          fill_set,
  input  logic [1:0]                   fill_way,
  input  logic                         fill_beat,
  input  logic [TAG_BITS-1:0]          fill_tag,
  input  logic [255:0]                 fill_data,

  // Evict port
  output logic                         evict_valid,
  input  logic                         evict_ready,
  output logic                         evict_beat,
  output logic [SET_BITS-1:0]          evict_set,
  output logic [1:0]                   evict_way,
  output logic [TAG_BITS-1:0]          evict_tag,
  output logic                         evict_line_valid,
  output logic                         evict_dirty,
  output logic [255:0]                 evict_data,

  // Miss port
  output logic                         miss_valid,
  input  logic                         miss_ready,
  output logic [LINE_BITS-1:0]         miss_line,

  // Command guard
  input  logic                         l0_conflict,
  input  logic                         store_conflict,
  output logic [SET_BITS-1:0]          command_set,
  output logic [1:0]                   command_way,
  output logic [WAYS-1:0]              way_select,
  output logic                         command_held,
  output logic                         store_hold_accept,
  output logic                         store_hold_continue,

  // Pipe holds
  output logic                         tag_clear,
  output logic                         tag_hold,
  output logic                         bank_hold,

  // Tag macros, the same controls for both pipes
  output logic                         tag_select,
  output logic [1:0]                   tag_enable,
  output logic                         tag_write,
  output logic [SET_BITS-1:0]          tag_address,
  output logic [1:0][63:0]             tag_write_data,
  input  logic [1:0][63:0]             tag_read_data,

  // Banks
  output logic                         bank_active,
  output logic                         bank_write,
  output logic [ROW_BITS-1:0]          bank_row,
  output logic [COLUMNS-1:0][63:0]     bank_data,
  input  logic [COLUMNS-1:0][63:0]     bank_evict_data,

  // Dirty bits set by L0 merges
  input  logic [1:0]                   dirty_set,
  input  logic [1:0][SET_BITS-1:0]     dirty_set_index,
  input  logic [1:0][1:0]              dirty_set_way,

  // Missing probes, cycle 3
  input  logic [1:0]                   probe_miss,
  input  logic [1:0][LINE_BITS-1:0]    probe_line,
  input  logic                         probe_pair,
  output logic [1:0][MISS_ENTRIES-1:0] wait_mask,
  output logic                         replay_high,
  output logic [MISS_ENTRIES-1:0]      line_cleared
);

  typedef enum logic [2:0] {
    FILL_IDLE          = 3'd0,
    FILL_WAIT          = 3'd1,
    FILL_TAG_READ      = 3'd2,
    FILL_TAG_WRITE     = 3'd3,
    FILL_EVICT_READ    = 3'd4,
    FILL_EVICT_CAPTURE = 3'd5,
    FILL_EVICT_PRESENT = 3'd6
  } fill_state_t;

  localparam int SETS_TOTAL = 1 << SET_BITS;

  fill_state_t                            state;
  logic                                   line_arriving;
  logic [1:0]                             probe_arriving;
  logic                                   allocate_arriving;
  fill_state_t                            state_next;
  logic                                   accept;
  logic                                   command_evict;
  logic                                   command_beat;
  logic [TAG_BITS-1:0]                    command_tag;
  logic                                   fill_data_clk;
  logic                                   evict_data_clk;
  logic                                   capture_beat;
  logic                                   read_beat;
  logic [31:0]                            old_tag_field;
  logic                                   old_dirty;
  logic [SET_BITS-1:0]                    clear_count;
  logic                                   install;
  logic [WAYS-1:0]                        field_replace;
  logic [WAYS-1:0]                        field_keep;
  logic [WAYS-1:0]                        field_keep_tag;
  logic [WAYS-1:0][31:0]                  old_fields;
  logic [WAYS-1:0][31:0]                  new_fields;
  logic [31:0]                            old_field;
  logic [SETS_TOTAL*WAYS-1:0]             dirty;
  logic                                   clear_dirty;
  logic [1:0]                             mark_valid;
  logic [1:0][SET_BITS-1:0]               mark_set;
  logic [1:0][1:0]                        mark_way;
  logic                                   clear_line;

  // Miss table
  logic [MISS_ENTRIES-1:0]                entry_valid;
  logic [MISS_ENTRIES-1:0]                entry_sent;
  logic [MISS_ENTRIES-1:0][LINE_BITS-1:0] entry_line;
  logic [1:0][MISS_ENTRIES-1:0]           table_match;
  logic [1:0]                             table_hit;
  logic [1:0]                             wants;
  logic [1:0]                             needs_entry;
  logic [MISS_ENTRIES-1:0]                first_free;
  logic                                   any_free;
  logic [MISS_ENTRIES-1:0]                allocate;
  logic [LINE_BITS-1:0]                   allocate_line;
  logic [MISS_ENTRIES-1:0]                unsent;
  logic [MISS_ENTRIES-1:0]                first_unsent;
  logic [MISS_ENTRIES-1:0]                send;
  logic [LINE_BITS-1:0]                   first_unsent_line;
  logic                                   port_free;

  // ---- Command register ------------------------------------------------

  assign accept = fill_valid & fill_ready;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      command_evict <= 1'b0;
      command_set   <= '0;
      command_way   <= '0;
      command_beat  <= 1'b0;
    end else if (accept) begin
      command_evict <= fill_evict;
      command_set   <= fill_set;
      command_way   <= fill_way;
      command_beat  <= fill_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (accept)
      command_tag <= fill_tag;
  end

  // ---- Command sequence ------------------------------------------------

  always_comb begin
    state_next = state;
    case (state)
      FILL_IDLE:
        if (accept)
          state_next = FILL_WAIT;
      FILL_WAIT:
        if (!l0_conflict && !store_conflict)
          state_next = FILL_TAG_READ;
      FILL_TAG_READ:
        state_next = FILL_TAG_WRITE;
      FILL_TAG_WRITE:
        if (command_evict)
          state_next = FILL_EVICT_READ;
        else
          state_next = FILL_IDLE;
      FILL_EVICT_READ:
        state_next = FILL_EVICT_CAPTURE;
      FILL_EVICT_CAPTURE:
        state_next = FILL_EVICT_PRESENT;
      default:
        if (evict_ready && read_beat)
          state_next = FILL_IDLE;
        else if (evict_ready)
          state_next = FILL_EVICT_READ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      state      <= FILL_IDLE;
      fill_ready <= 1'b0;
    end else begin
      state      <= state_next;
      fill_ready <= (state_next == FILL_IDLE) & ~tag_clear;
    end
  end

  assign command_held = (state != FILL_IDLE);

  // Stores to the command's set are held from acceptance to the last tag write
  assign store_hold_accept   = accept;
  assign store_hold_continue = (state == FILL_WAIT) | (state == FILL_TAG_READ);

  // ---- Pipe holds ------------------------------------------------------

  // Registered from the next state, because they reach the arbiter and the
  // drain choice, whose results cross the die to the banks
  always_ff @(posedge clk) begin
    if (core_reset) begin
      tag_hold    <= 1'b1;
      bank_hold   <= 1'b0;
      bank_active <= 1'b0;
    end else begin
      tag_hold    <= (tag_clear & (clear_count != '1))
                   | (state_next == FILL_TAG_READ)
                   | (state_next == FILL_TAG_WRITE);
      bank_hold   <= (state_next == FILL_EVICT_READ);
      bank_active <= ((state_next == FILL_TAG_WRITE) & ~command_evict) | (state_next == FILL_EVICT_READ);
    end
  end

  // ---- Tag clear after reset -------------------------------------------

  always_ff @(posedge clk) begin
    if (core_reset) begin
      tag_clear   <= 1'b1;
      clear_count <= '0;
    end else if (tag_clear) begin
      tag_clear   <= (clear_count != '1);
      clear_count <= clear_count + 1'b1;
    end
  end

  // ---- Tag read-modify-write -------------------------------------------

  // The field controls are registered from the held command, so the write
  // cycle only merges each half's read word with registered values. The
  // read uses pipe 0's copy and the write goes to both copies.
  always_ff @(posedge clk) begin
    for (int w = 0; w < WAYS; w++) begin
      way_select[w]     <= (command_way == 2'(w));
      field_replace[w]  <= ~tag_clear & install & (command_way == 2'(w));
      field_keep[w]     <= ~tag_clear & (command_way != 2'(w));
      field_keep_tag[w] <= ~tag_clear & ~(install & (command_way == 2'(w)));
    end
  end

  assign install = ~command_evict & command_beat;

  for (genvar w = 0; w < WAYS; w++) begin : gen_field
    assign old_fields[w] = tag_read_data[w / 2][32*(w%2) +: 32];
    assign new_fields[w] = {(old_fields[w][31] & field_keep[w]) | field_replace[w],
                            (old_fields[w][30:0] & {31{field_keep_tag[w]}}) | (command_tag & {31{field_replace[w]}})};
  end

  assign tag_write_data[0] = {new_fields[1], new_fields[0]};
  assign tag_write_data[1] = {new_fields[3], new_fields[2]};

  always_comb begin
    old_field = '0;
    for (int w = 0; w < WAYS; w++) begin
      old_field |= way_select[w] ? old_fields[w] : '0;
    end
  end

  assign tag_select     = tag_hold;
  assign tag_enable[0]  = (tag_clear & ~core_reset) | (tag_select & ~tag_clear & ~command_way[1]);
  assign tag_enable[1]  = (tag_clear & ~core_reset) | (tag_select & ~tag_clear & command_way[1]);
  assign tag_write      = tag_clear | (state == FILL_TAG_WRITE);
  assign tag_address    = tag_clear ? clear_count : command_set;

  // ---- Banks -----------------------------------------------------------

  // A fill beat is written in its tag write cycle, so no probe sees new
  // data under the old tag.
  assign bank_write  = ~command_evict;
  assign bank_row    = {command_set, command_evict ? read_beat : command_beat};

  // The beat register loads in every cycle that the port is ready, so it
  // holds the accepted beat until its bank write. The late fill valid thus
  // stays off the gate enable, whose clock arrives a tree level early.
  lsu_clock_gate u_fill_data_gate (
    .clk       (clk),
    .enable    (fill_ready),
    .scan_en   (scan_en),
    .gated_clk (fill_data_clk)
  );

  always_ff @(posedge fill_data_clk)
    bank_data <= fill_data;

  // ---- Evict port ------------------------------------------------------

  // The old tag, line valid and dirty bits are kept from the tag write until
  // the beats go out, because the payload may change only with a new beat.
  always_ff @(posedge clk) begin
    if (state == FILL_TAG_WRITE) begin
      old_tag_field <= old_field;
      old_dirty     <= dirty[{command_set, command_way}];
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset)
      read_beat <= 1'b0;
    else if (state == FILL_TAG_WRITE)
      read_beat <= 1'b0;
    else if (evict_valid & evict_ready)
      read_beat <= 1'b1;
  end

  assign capture_beat = (state == FILL_EVICT_CAPTURE);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      evict_valid      <= 1'b0;
      evict_beat       <= 1'b0;
      evict_set        <= '0;
      evict_way        <= '0;
      evict_tag        <= '0;
      evict_line_valid <= 1'b0;
      evict_dirty      <= 1'b0;
    end else begin
      evict_valid <= (state_next == FILL_EVICT_PRESENT);
      if (capture_beat) begin
        evict_beat       <= read_beat;
        evict_set        <= command_set;
        evict_way        <= command_way;
        evict_tag        <= old_tag_field[30:0];
        evict_line_valid <= old_tag_field[31];
        evict_dirty      <= old_dirty;
      end
    end
  end

  // The reset reaches the gated data register through its enable
  lsu_clock_gate u_evict_data_gate (
    .clk       (clk),
    .enable    (capture_beat | core_reset),
    .scan_en   (scan_en),
    .gated_clk (evict_data_clk)
  );

  always_ff @(posedge evict_data_clk)
    evict_data <= core_reset ? '0 : bank_evict_data;

  // ---- Dirty bits ------------------------------------------------------

  // A merge sets its bit one cycle late, from registers, to keep the late
  // cancel off the 512 bits. A command reaches its tag write no earlier
  // than two cycles after a merge to its set, because the merged entry
  // holds it off, so it always sees the bit.
  always_ff @(posedge clk) begin
    if (core_reset)
      mark_valid <= '0;
    else
      mark_valid <= dirty_set;
  end

  always_ff @(posedge clk) begin
    mark_set <= dirty_set_index;
    mark_way <= dirty_set_way;
  end

  // FILL beat 0 and EVICT clear the way's bit in their tag write cycle
  assign clear_dirty = (state == FILL_TAG_WRITE) & (command_evict | ~command_beat);

  for (genvar s = 0; s < SETS_TOTAL; s++) begin : gen_dirty_set
    for (genvar w = 0; w < WAYS; w++) begin : gen_dirty_way
      logic set_bit;
      logic clear_bit;

      assign set_bit = (mark_valid[0] & (mark_set[0] == SET_BITS'(s)) & (mark_way[0] == 2'(w)))
                     | (mark_valid[1] & (mark_set[1] == SET_BITS'(s)) & (mark_way[1] == 2'(w)));
      assign clear_bit = (clear_dirty & (command_set == SET_BITS'(s)) & (command_way == 2'(w)))
                       | (tag_clear & (clear_count == SET_BITS'(s)));

      logic dirty_bit;

      // Cleared by the tag clear sweep rather than by the reset, which
      // keeps the reset off 512 flip-flops. No command can read a bit
      // before the sweep has passed its set.
      always_ff @(posedge clk)
        dirty_bit <= (dirty_bit & ~clear_bit) | set_bit;

      assign dirty[s * WAYS + w] = dirty_bit;
    end
  end

  // ---- Outstanding-line table ------------------------------------------

  // A split missing on both halves asks for its low line only
  assign wants[0] = probe_miss[0];
  assign wants[1] = probe_miss[1] & ~(probe_pair & probe_miss[0]);

  for (genvar p = 0; p < 2; p++) begin : gen_probe
    for (genvar e = 0; e < MISS_ENTRIES; e++) begin : gen_entry
      assign table_match[p][e] = entry_valid[e] & (entry_line[e] == probe_line[p]);
    end

    assign table_hit[p]   = |table_match[p];
    assign needs_entry[p] = wants[p] & ~table_hit[p];
  end

  always_comb begin
    first_free = '0;
    for (int e = MISS_ENTRIES - 1; e >= 0; e--) begin
      if (!entry_valid[e]) begin
        first_free    = '0;
        first_free[e] = 1'b1;
      end
    end
  end

  assign any_free = ~&entry_valid;

  // One new line a cycle. Pipe 1 replays when pipe 0 takes the slot, and a
  // probe that finds the table full waits for any entry to clear.
  assign allocate      = (|needs_entry) ? first_free : '0;
  assign allocate_line = needs_entry[0] ? probe_line[0] : probe_line[1];

  // A held FILL beat 1 brings its line whether or not it was requested. A
  // probe that misses on that line takes an entry already marked sent, so
  // no miss request goes out for a line about to become valid, and the
  // beat's tag write releases it. Grants stop during the tag update, so no
  // probe allocates in the tag write cycle and misses the release.
  assign line_arriving = ((state == FILL_WAIT) | (state == FILL_TAG_READ))
                       & ~command_evict
                       & command_beat;

  for (genvar p = 0; p < 2; p++) begin : gen_arriving
    assign probe_arriving[p] = line_arriving & (probe_line[p] == {command_tag, command_set});
  end

  assign allocate_arriving = needs_entry[0] ? probe_arriving[0] : probe_arriving[1];
  assign replay_high   = needs_entry[1] & needs_entry[0] & any_free;

  for (genvar p = 0; p < 2; p++) begin : gen_wait
    assign wait_mask[p] = table_hit[p] ? table_match[p] : any_free ? first_free : '1;
  end

  // The beat 1 tag write ends the line's entry and releases its waiters
  assign clear_line = (state == FILL_TAG_WRITE) & ~command_evict & command_beat;

  for (genvar e = 0; e < MISS_ENTRIES; e++) begin : gen_clear
    assign line_cleared[e] = clear_line & entry_valid[e] & (entry_line[e] == {command_tag, command_set});
  end

  // Entries
  for (genvar e = 0; e < MISS_ENTRIES; e++) begin : gen_table
    logic                 line_clk;
    logic [LINE_BITS-1:0] line_field;

    always_ff @(posedge clk) begin
      if (core_reset) begin
        entry_valid[e] <= 1'b0;
        entry_sent[e]  <= 1'b0;
      end else begin
        entry_valid[e] <= (entry_valid[e] & ~line_cleared[e]) | allocate[e];
        entry_sent[e]  <= allocate[e] ? allocate_arriving : (entry_sent[e] | send[e]);
      end
    end

    lsu_clock_gate u_line_gate (
      .clk       (clk),
      .enable    (allocate[e]),
      .scan_en   (scan_en),
      .gated_clk (line_clk)
    );

    always_ff @(posedge line_clk)
      line_field <= allocate_line;

    assign entry_line[e] = line_field;
  end

  // ---- Miss port -------------------------------------------------------

  assign unsent    = entry_valid & ~entry_sent;
  assign port_free = ~miss_valid | miss_ready;

  // The next line is chosen from registers, so miss_ready only enables the load
  always_comb begin
    first_unsent = '0;
    for (int e = MISS_ENTRIES - 1; e >= 0; e--) begin
      if (unsent[e]) begin
        first_unsent    = '0;
        first_unsent[e] = 1'b1;
      end
    end
  end

  always_comb begin
    first_unsent_line = '0;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      first_unsent_line |= first_unsent[e] ? entry_line[e] : '0;
    end
  end

  assign send = first_unsent & {MISS_ENTRIES{port_free}};

  always_ff @(posedge clk) begin
    if (core_reset)
      miss_valid <= 1'b0;
    else if (port_free)
      miss_valid <= |unsent;
  end

  always_ff @(posedge clk) begin
    if (core_reset)
      miss_line <= '0;
    else if (port_free & (|unsent))
      miss_line <= first_unsent_line;
  end

endmodule
